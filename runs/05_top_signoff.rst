Top with the full grid, and its sign-off
========================================

Run: ``make floorplan-top place-top cts-top route-top finish-top`` at
commit 5df8bd6 around the slice views of run 02, 4 threads, then
``signoff run signoff/spray_top.toml -j 4 --record`` from a clean clone at
commit 5df8bd6, and the own checks on the same layout.

.. image:: pictures/05_top.png

==============  =========  ====  ========  ======  ==========
Stage           Setup WNS  TNS   Hold WNS  Cells   Router DRC
==============  =========  ====  ========  ======  ==========
Placement       +139.7 ps  0               34,001
Clock tree      +202.6 ps  0     +10.0 ps  34,982
Global route    +84.4 ps   0     +10.0 ps  42,125
Detailed route  +150.2 ps  0     +9.3 ps   42,125  0
==============  =========  ====  ========  ======  ==========

Run 03's top read 2.54% static drop on VDD and 2.51% on VSS at sign-off,
against 2.3%, worst in the spine at (271, 237) um. The spine had one M6
supply pair, at its south edge. The floorplan script reused the grid's
name for the M6 strap pitch as a track pitch in database units, so the
straps came out 64 um apart instead of 10.8 um. M6 is the only layer that
joins the vertical M7 straps to the spine's vertical M5 straps, so all of
the spine's current entered along that one edge. With the setting renamed
the spine has five M6 pairs, and the drop is 0.22% on VDD and 0.24% on VSS.

Run 03 also had no buffer on 255 ports, and the scan stitching left each
slice's scan output on a net with its port's name, which the written
netlist joined to the port with a second driver. Both were fixed in the
flow before this layout (commits 424b29f and 4db82dd).

Sign-off, as far as the run had come after 55 minutes: lock, placement,
size, structure, design, grid, equiv, crossings, parasitics, electrical,
slack, corners, rtl, macros, lvs, coverage, power, bench, exceptions,
clocks, constrained, sdc, ir and gatesim pass. Routing fails with 16
end-of-line markers on M5 (Lef58EolKeepOut) where top wires end at the pin
edges of the slices in column 0, which the router's own check does not
report. drc (a fifth of the die's 10 um windows) and mutants were still
running, so levels and record were not reached and the run wrote no
figures. The top's mutants (24 of 30 in CI's draw), the routing markers
and levels stand in ``signoff/pending``. drc of this layout is unchecked.

Own checks on this layout:

===============================  ========================  =========
Check                            Result                    Limit
===============================  ========================  =========
Flat setup, func SS              +42.5 ps (inside slices)  0
Flat hold, func FF               +9.3 ps                   0
Clock insertion SS / TT / FF     392.9 / 313.5 / 276.4 ps  595 ps
Clock skew SS / TT / FF          38.5 / 29.5 / 30.6 ps     100 ps
Spine tracks, M4 and M6          47.8% (M6 alone 49.9%)    50%
SLVT share, flat                 9.1%                      25%
===============================  ========================  =========

At the slow corner the top uses at most 636 ps (54%) of a path into a
slice and the slice at most 164 ps (14%) of a path out of it, against the
60% and 40% of the budgets, and every boundary path keeps at least 250 ps.
