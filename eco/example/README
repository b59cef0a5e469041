Example change lists for the metal-only ECO mode, not a change of the design: in the slice and at the top, a spare inverter drives one input of a spare NAND2 in its group, whose other input stays tied low, so the function is as before (make eco-metal-slice ECO=eco/example, make eco-metal-top ECO=eco/example). They name spare cells, whose names every build keeps.
