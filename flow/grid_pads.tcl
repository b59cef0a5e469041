# Routing obstructions beside the supply grid's via pads on M3
#
# The grid's M2-to-M5 via stacks leave an M3 pad of 90 x 34 nm on each rail that they cross. Its
# 34 nm sides are short edges, which the ASAP7 PDK Design Rule Manual (Table 3.12.1, rule S.2)
# keeps 25 nm from the long side of a wire, while the technology LEF gives the router 18 nm, so
# that a wire may take the track beside the pad at 21 nm. An obstruction over the pad, widened
# across each short edge by the difference to the layer's LEF spacing, keeps the router's spacing
# from it and so the rule's from the pad. Run after pdngen; returns the number of obstructions.

proc clear_grid_pad_ends {layers rule_spacing short_edge} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set short [expr {round($short_edge * $dbu)}]
    set made 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} { set via [$sbox getTechVia] }
                lassign [$sbox getViaXY] x y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ni $layers} continue
                    set grow [expr {round($rule_spacing * $dbu) - [$layer getSpacing]}]
                    set x1 [expr {$x + [$box xMin]}]
                    set y1 [expr {$y + [$box yMin]}]
                    set x2 [expr {$x + [$box xMax]}]
                    set y2 [expr {$y + [$box yMax]}]
                    # Short sides are widened across their own direction
                    set across_x [expr {$y2 - $y1 <= $short ? $grow : 0}]
                    set across_y [expr {$x2 - $x1 <= $short ? $grow : 0}]
                    if {!$across_x && !$across_y} continue
                    odb::dbObstruction_create $block $layer [expr {$x1 - $across_x}] [expr {$y1 - $across_y}] \
                        [expr {$x2 + $across_x}] [expr {$y2 + $across_y}]
                    incr made
                }
            }
        }
    }
    return $made
}
