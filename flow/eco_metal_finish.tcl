# Metal-only ECO results of either level: database, netlist and parasitics of the spliced DEF in ECO_OUT

set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
source flow/$level/load.tcl
source flow/routing.tcl
set out $::env(ECO_OUT)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] { read_lef $lef }
if {$level eq "top"} { read_lef $slice_lef }
read_def $out/final.def

# Router rules on the whole spliced layout
detailed_route -check_only -output_drc $out/final_drc.rpt
require_clean $out/final_drc.rpt

write_db $out/final.odb

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { lappend physical $name }
}
write_verilog -remove_cells [lsort -unique $physical] $out/final.v

# Parasitics
# The kit has one set of extraction rules, so both corners' files hold the same values.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final_slow.spef
file copy -force $out/final_slow.spef $out/final_fast.spef
