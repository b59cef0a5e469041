# Synthesis of one level: gatesyn tools/synth.tcl KEY VALUE .. -- SOURCES

set split [lsearch -exact $argv --]
set sources [lrange $argv [expr {$split + 1}] end]
array set option {blackbox {} dont_use {} lefs {} stages {} threads 1}
array set option [lrange $argv 0 [expr {$split - 1}]]
foreach key {top out sdc libs tie_high tie_low} {
    if {![info exists option($key)]} { error "synth.tcl: no value for $key" }
}
set reports $option(out)/reports
file mkdir $option(out) $reports

set_thread_count $option(threads)

# Libraries
foreach lib $option(libs) { read_liberty $lib }
foreach lef $option(lefs) { read_lef $lef }
set_dont_use $option(dont_use)
set_tie_cells -high $option(tie_high) -low $option(tie_low) -per_port

# Sources
# Module fakeregfile_128x64 and the clock gate cell are library cells, so the RTL's instances of them stay.
read_rtl -top $option(top) -ignore_assertions {*}$sources
foreach box $option(blackbox) { read_rtl -blackbox $box }

# Registers as written
# Registers keep their names and polarity, and equal or constant ones stay, so that the sign-off's
# register match and the equivalence check can pair every one of them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $option(sdc)

# The stages lead the equivalence check from the RTL to this netlist and leave the netlist as it is.
if {$option(stages) ne ""} {
    file delete -force $option(stages)
    synthesize -effort high -stages $option(stages)
} else {
    synthesize -effort high
}

# Results
write_netlist $option(out)/synth.v
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
write_register_record $option(out)/synth_registers.tsv

# Cell count by flavour and kind
array set count {all 0 L 0 R 0 SL 0 other 0 flops 0 macros 0 gates 0 boxes 0}
array set area {all 0.0 L 0.0 R 0.0 SL 0.0 other 0.0}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set size [get_property $cell area]
    if {$size eq ""} { set size 0.0 }
    incr count(all)
    set area(all) [expr {$area(all) + $size}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        incr count($flavour)
        set area($flavour) [expr {$area($flavour) + $size}]
    } else {
        incr count(other)
        set area(other) [expr {$area(other) + $size}]
    }
    if {[string match DFF* $name] || [string match SDF* $name]} { incr count(flops) }
    if {[string match ICG* $name]} { incr count(gates) }
    if {[get_property $cell liberty_cell] eq ""} {
        incr count(boxes)
    } elseif {[get_property $cell is_macro]} {
        incr count(macros)
    }
}
set file [open $reports/synth_count.txt w]
puts $file [format "%-10s %8s %10s %6s" kind cells area_um2 share]
foreach kind {all L R SL other} {
    set share [expr {$count(all) ? 100.0 * $count($kind) / $count(all) : 0}]
    puts $file [format "%-10s %8d %10.1f %5.1f%%" $kind $count($kind) $area($kind) $share]
}
foreach kind {flops gates macros boxes} { puts $file [format "%-10s %8d" $kind $count($kind)] }
close $file
