Example change list for the metal-only ECO mode, not a change of the design: it swaps the two inputs of one NAND2 in the slice, which leaves the function as it is (make eco-metal-slice ECO=eco/example).
