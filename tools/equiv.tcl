# Equivalence of a netlist with its RTL: tclsh tools/equiv.tcl KEY VALUE .. -- SOURCES

set split [lsearch -exact $argv --]
set sources [lrange $argv [expr {$split + 1}] end]
array set option {constants {} remove {} budget 900 threads 4 synth gatesyn equiv eqcheck}
array set option [lrange $argv 0 [expr {$split - 1}]]
foreach key {top build netlist libs clocks} {
    if {![info exists option($key)]} { error "equiv.tcl: no value for $key" }
}

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# real build folder and its inputs lie one folder below, with the stages of the synthesis.
set build [exec realpath $option(build)]
set work $build/equiv
file delete -force $work
file mkdir $work
if {![file exists $build/stages/hints.lec]} {
    puts "FAIL  no synthesis stages in $build/stages; synthesize again with a stages folder"
    exit 1
}
if {![file readable $option(netlist)]} {
    puts "FAIL  no netlist at $option(netlist)"
    exit 1
}

# Reference
set command [list $option(synth) ref --top $option(top) --ignore-assertions -o $work/ref.v --findings $work/ref.findings]
foreach lib $option(libs) { lappend command --lib $lib }
foreach port $option(remove) { lappend command --remove-port $port }
if {[catch {exec {*}$command {*}$sources > $work/ref.log 2>@1}]} {
    puts "FAIL  the reference was not written, see $work/ref.log"
    exit 1
}
set file [open $work/ref.findings]
set notes [lsearch -all -inline -regexp [split [read $file] \n] {^(x|z|undriven|full_case|parallel_case|latch|stop) }]
close $file
foreach note $notes { puts "note  reference: $note" }

# Netlist copy
# Ports that the reference leaves out become wires of the copy, so that their drivers stay.
set file [open $option(netlist)]
set text [read $file]
close $file
set header [format {module\s+%s\s*\(([^;]*)\)\s*;} $option(top)]
if {![regexp -indices $header $text -> list]} {
    puts "FAIL  no module $option(top) in $option(netlist)"
    exit 1
}
set ports [lmap name [split [string range $text {*}$list] ,] { string trim $name }]
foreach port $option(remove) {
    set at [lsearch -exact $ports $port]
    set declaration [format {\n(\s*)output(\s+\[[^]]*\])?\s+%s\s*;} $port]
    if {$at < 0 || ![regsub $declaration $text "\n\\1wire\\2 $port;" text]} {
        puts "FAIL  $option(netlist) has no output $port to leave out"
        exit 1
    }
    set ports [lreplace $ports $at $at]
}
regexp -indices $header $text -> list
set text [string replace $text {*}$list "[join $ports ",\n    "]"]
set file [open $work/netlist.v w]
puts -nonewline $file $text
close $file

# Job
proc quoted {items} { join [lmap item $items { format '%s' $item }] ", " }
set file [open $work/job.yaml w]
puts $file "input_paths:"
puts $file "  - \['equiv/ref.v', 'equiv/ref.v.boxes'\]"
puts $file "  - \['equiv/netlist.v', 'equiv/ref.v.boxes'\]"
puts $file "verilog_design1_top: '$option(top)'"
puts $file "verilog_design2_top: '$option(top)'"
puts $file "liberty_files: \[[quoted $option(libs)]\]"
puts $file "mode: replace"
puts $file "golden_x: free"
puts $file "coarse_cells: true"
puts $file "clock: \[[quoted $option(clocks)]\]"
if {[llength $option(constants)]} {
    puts $file "constants: {[join [lmap {name value} $option(constants) { format "%s: %s" $name $value }] ", "]}"
}
puts $file "hints: \['stages'\]"
puts $file "budget_wall_s: $option(budget)"
puts $file "threads: $option(threads)"
puts $file "report_json: equiv/report.json"
puts $file "log_file: equiv/eqcheck.log"
close $file

# Proof
# Only exit 0 is a proof. A difference ends as 1, and a run out of time or memory as 2.
cd $build
set status [catch {exec $option(equiv) --config equiv/job.yaml > $work/run.log 2>@1} result options]
set code 0
if {$status} {
    set code 5
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} { set code [lindex [dict get $options -errorcode] 2] }
}
set file [open $work/run.log]
set verdict [lsearch -all -inline [split [read $file] \n] *Verdict:*]
close $file
foreach line $verdict { puts [regsub {^.*Verdict: } $line ""] }
if {$code != 0} {
    puts "FAIL  eqcheck ended with $code, see $work/run.log and $work/report.json"
    exit 1
}
puts "ok    $option(netlist) equals the RTL of $option(top)"
