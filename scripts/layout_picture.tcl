# Picture of the top's final layout

set build $::env(TOP_BUILD)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SLICE_LEF)] { read_lef $lef }
read_def $build/final.def
save_image -resolution 0.5 $build/reports/top.png
