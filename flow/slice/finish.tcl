# Slice results: final database, DEF, netlist and parasitics for flat timing

source flow/slice/settings.tcl
source flow/slice/load.tcl
source flow/spares.tcl

read_db $build/eco.odb

# Spare cells as placed, counted by kind against the plan
spares_check finish
spares_report

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_cells $build/final.v

# The kit has one set of extraction rules, so both corners' files hold the same parasitics.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $build/final_slow.spef
file copy -force $build/final_slow.spef $build/final_fast.spef
