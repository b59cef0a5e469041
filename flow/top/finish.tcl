# Top finish: extracted parasitics for both corners, final timing, netlist and DEF

source flow/top/settings.tcl
source flow/top/load.tcl
source flow/top/reports.tcl
source flow/spares.tcl

read_db $build/eco.odb

# Spare cells as placed, counted by kind against the plan
spares_check finish
spares_report
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# The kit has one set of extraction rules, so both corners' files hold the same values.
extract_parasitics -ext_model_file $rc_rules
foreach corner {slow fast} {
    write_spef $build/final_$corner.spef
    read_spef -corner $corner $build/final_$corner.spef
}

report_clock_tree final
report_stage final

# Netlist without the cells that have no timing view
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { lappend physical $name }
}
write_verilog -remove_cells [lsort -unique $physical] $build/final.v
write_def $build/final.def
