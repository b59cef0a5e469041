Example change lists for the metal-only ECO mode, not a change of the design: each swaps the two inputs of one NAND2, in the slice and at the top, which leaves the function as it is (make eco-metal-slice ECO=eco/example, make eco-metal-top ECO=eco/example).
