# Picture of the routed slice, drawn from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] { read_lef $lef }
read_def $::env(SLICE_BUILD)/final.def
save_image -width 600 $::env(SLICE_BUILD)/reports/slice.png
