# Worst setup path of each path class, with its logic depth and wire delay

# A class is a name and a regular expression on the endpoint's full name, and the first class that
# matches takes the path. Paths whose endpoint no class matches go to "other". Slack, data time and
# wire delay are in ps; the wire delay is the sum of the steps into cell inputs and ports.
proc report_path_classes {file_name classes corner {path_count 20000}} {
    set worst [dict create]
    set count [dict create]
    set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set ends [find_timing_paths -path_delay max {*}$scene -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        set class other
        foreach {name pattern} $classes {
            if {[regexp -- $pattern $pin]} {
                set class $name
                break
            }
        }
        if {![dict exists $worst $class]} { dict set worst $class $end }
        dict incr count $class
    }

    set file [open $file_name w]
    puts $file [format "%-26s %7s %5s %6s %6s %6s  %s" class slack depth data wire share "start -> end (endpoints)"]
    foreach {name pattern} [concat $classes {other {}}] {
        if {![dict exists $worst $name]} {
            puts $file [format "%-26s %7s" $name none]
            continue
        }
        set end [dict get $worst $name]

        # The path starts at the launching register's output or at the port; the arrival of the
        # point ahead of it (the register's clock pin) is its start time.
        set points [get_property $end points]
        set start [get_property $end startpoint]
        set first 0
        foreach point $points {
            if {[get_property $point pin] eq $start} break
            incr first
        }
        if {$first == [llength $points]} { set first 0 }
        set origin [get_property [lindex $points [expr {max($first - 1, 0)}]] arrival]

        set depth 0
        set wire 0.0
        set previous [get_property [lindex $points $first] arrival]
        foreach point [lrange $points [expr {$first + 1}] end] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set step [expr {$arrival - $previous}]
            set previous $arrival
            if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $step}]
            } else {
                incr depth
            }
        }
        set data [expr {$previous - $origin}]
        set share [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]
        puts $file [format "%-26s %7.1f %5d %6.1f %6.1f %5.1f%%  %s -> %s (%d)" $name \
            [get_property $end slack] $depth $data $wire $share [get_full_name $start] \
            [get_full_name [$end pin]] [dict get $count $name]]
    }
    close $file
}
