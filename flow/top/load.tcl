# Libraries for every stage, the slice's own views included

define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIB) [dict get $slice_libs slow]] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIB) [dict get $slice_libs fast]] { read_liberty -corner fast $lib }
