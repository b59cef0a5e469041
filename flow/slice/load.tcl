# Libraries and constraints for every stage

define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIB)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIB)] { read_liberty -corner fast $lib }
