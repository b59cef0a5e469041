# Port timing of the top in one mode at one corner (MODE, CORNER), from its Liberty view or flat (VIEW model or flat)

foreach {name value} {SLICE_BUILD build/spray_slice TOP_BUILD build/spray_top} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set view $::env(VIEW)
set top_build $::env(TOP_BUILD)
set slice_build $::env(SLICE_BUILD)
set model $::env(TOP_MODEL)
set slices 8
set parasitics [dict get {slow slow fast fast typical slow} $corner]
set libraries [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIB)]

if {$view eq "model"} {
    set inputs [list $top_build/final.v $model]
} else {
    set inputs [list $top_build/final.v $slice_build/final.v $top_build/final_$parasitics.spef $slice_build/final_$parasitics.spef]
}
foreach path $inputs {
    if {![file readable $path]} {
        puts "port arcs: no $path"
        exit 2
    }
}

# Design
# The model stands in a netlist of its own, whose ports are the top's, copied from the header of
# the top's netlist.
if {$view eq "model"} {
    read_liberty $model
    set file [open $top_build/final.v]
    set text [read $file]
    close $file
    if {![regexp {module\s+spray_top\s*\(([^;]*)\)\s*;} $text -> ports]} {
        puts "port arcs: no module header in $top_build/final.v"
        exit 2
    }
    set declarations [join [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $text] \n]
    set names [lmap port [split $ports ,] { string trim $port }]
    set connections [join [lmap port $names { format ".%s(%s)" $port $port }] ",\n    "]
    set wrapper [file rootname $::env(ARCS_OUT)]_wrapper.v
    set file [open $wrapper w]
    puts $file "module spray_model ($ports);\n$declarations"
    puts $file "  spray_top u_top (\n    $connections);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design spray_model
} else {
    foreach library $libraries { read_liberty $library }
    read_verilog $slice_build/final.v
    read_verilog $top_build/final.v
    link_design spray_top
    read_spef $top_build/final_$parasitics.spef
    for {set k 0} {$k < $slices} {incr k} { read_spef -path u_slice$k $slice_build/final_$parasitics.spef }
}

# Port arcs alone
# Ports switch at the clock edge with an ideal slew and drive 10 fF, as the model was written.
# The model's delays carry no derate, so both views take the 5% derates, as the level above would.
if {$mode eq "func"} {
    create_clock -name clk -period 1176 [get_ports clk]
    set groups {
        ack      clk     {ack0_valid ack0_data* ack1_valid ack1_data*}        {ack0_ready ack1_ready}
        txreq    clk     {txreq0_valid txreq0_data* txreq1_valid txreq1_data*} {txreq0_ready txreq1_ready}
        dec_rtx  clk     {dec0_ready dec1_ready rtx0_ready rtx1_ready}         {dec0_valid dec0_data* dec1_valid dec1_data* rtx0_valid rtx0_data* rtx1_valid rtx1_data*}
        register reg_clk {reg_req reg_write reg_addr* reg_wdata*}             {reg_ack reg_rdata*}
    }
} else {
    # Chains 0 to 15 shift on clk and chain 16 on reg_clk. As in the shift SDC, the flat view holds
    # the scan flops' SE pins at 1 rather than scan_en, which would also hold the clock gates' test
    # enables and stop the clock behind them. The model has no gates inside.
    create_clock -name clk -period 10000 [get_ports clk]
    if {$view eq "model"} {
        set_case_analysis 1 [get_ports scan_en]
    } else {
        set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
    }
    set scan_inputs {}
    set scan_outputs {}
    for {set chain 0} {$chain < 16} {incr chain} {
        lappend scan_inputs "scan_in\[$chain\]"
        lappend scan_outputs "scan_out\[$chain\]"
    }
    set groups [list scan clk $scan_inputs $scan_outputs scan_reg reg_clk {scan_in[16]} {scan_out[16]}]
}
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_load 10 [all_outputs]
foreach {group clock inputs outputs} $groups {
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
}

# Figures
# Setup and hold of an input are the period less its slack and the negated hold slack; an
# output's clock-to-out is its latest and earliest arrival.
proc value {pin property} {
    set value [get_property $pin $property]
    expr {[string is double -strict $value] ? $value : "nan"}
}
set file [open $::env(ARCS_OUT) w]
foreach {group clock inputs outputs} $groups {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $inputs] {
        set setup [expr {$period - [value $port slack_max]}]
        set hold [expr {-[value $port slack_min]}]
        puts $file [format "%s input %s %.2f %.2f" $group [get_full_name $port] $setup $hold]
    }
    foreach port [get_ports $outputs] {
        set pin [sta::get_port_pin $port]
        set late [expr {max([value $pin arrival_max_rise], [value $pin arrival_max_fall])}]
        set early [expr {min([value $pin arrival_min_rise], [value $pin arrival_min_fall])}]
        puts $file [format "%s output %s %.2f %.2f" $group [get_full_name $port] $late $early]
    }
}
close $file
puts "port arcs $view $mode $corner: $::env(ARCS_OUT)"
