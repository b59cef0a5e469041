Slice clock tree and SLVT share
===============================

Runs: the slice from release 1.2's placement (``place.odb`` of the
release build, so floorplan and placement are unchanged) through
``make finish-slice views-slice`` at 4 threads, at commits d29e0b0,
66f548b and 747afe0, with trials between them in build folders of their
own. The last layout was built twice from 747afe0 with the same
``final.def``. Sign-off ran as ``signoff run signoff/spray_slice.toml
--only slack,clocks,electrical -j 4`` on d29e0b0 and 747afe0, and with
further ``--only`` lists (power, then the checks named at the end) on
747afe0, each into a folder of its own.

Flip-flop arrival spread
------------------------

Release 1.2 took each register-file gate off ``clk`` before the tree was
built and hung it afterwards on the input net of the leaf buffer nearest
its macro pin, halfway between the two, and then moved a gate one level
up where that brought its pin nearer the flops' mean arrival. We timed
the flops after each step of a copy of the tree stage, with the
``clock_arrival`` procedure of the flow's reports (slow corner, both
sides of the derates):

====================================  ===========  ===========
Step                                  Flops        Spread
====================================  ===========  ===========
Tree                                  151.0-197.4  46.4 ps
Buffer at the ``clk`` pin             153.4-200.9  47.6 ps
Gates hung on the leaf nets           153.4-220.3  66.9 ps
Twelve gates moved a level up         153.4-224.9  71.5 ps
====================================  ===========  ===========

Eight of the sixteen gates (both ports of bitmaps 0 and 1 and of
scoreboards 0 and 1) landed on one leaf net, ``clknet_leaf_15_clk``,
each with 18 to 28 um of wire, and that net also drives the leaf buffers
of ``u_selector``. Its flops became the latest at 220 ps. The move a
level up then put twelve gates on the two first-level nets, which made
half the tree later. Neither step was needed. Left on ``clk``, the gates
are balanced by the tree builder like the RTL's other 165 gates, each
with a BUFx16f behind it for the 25 fF pin. The register-file pins now
arrive at 158 to 197 ps against the flops' 152 to 195 ps, with edges of
22 to 33 ps where the BUFx8 gave 37 to 49 ps.

Per group of sinks after the ECO stage (slow corner, buffers above the
gate, mean arrival at the gates' clock pins, and the sinks' earliest and
latest arrival):

=====================  =====  =====  ================  ================
Group                  Gates  Sinks  Release 1.2       747afe0
=====================  =====  =====  ================  ================
Cursor rows            128    1,536  4, 148, 157-218   5, 145, 154-195
Queue slots            16     976    3, 104, 150-195   4, 116, 154-195
FIFO entries           16     1,040  3, 102, 151-195   4, 113, 155-195
Scoreboard registers   5      2,462  2, 64, 150-195    2, 65, 152-191
Register-file ports    16     16     3, 116, 151-199   4-5, 125, 158-197
Ungated flops                 1,184  148-207           152-193
=====================  =====  =====  ================  ================

The late end of release 1.2 sat in the cursor rows, whose gates hang
below ``clknet_1_1__f_clk``, the first-level net that carried eight of
the register-file gates.

SLVT share
----------

Synthesis gives about 8% SLVT cells in both releases, placement 12.6%
(1.1) and 14.1% (1.2), and the tree stage 14.4% and 15.3%. In release 1.1
the routing stage's setup repair brought the share back to 8.3%, and in
release 1.2 it did not. That repair sizes all cells for slack and area
together, and LVT and SLVT cells have the same area, so which way it
swaps thresholds is left to chance. Trials with small changes before
routing ended that stage between 7.8% and 12.6%.

A third of the cells that stayed were on the ``scan_en`` network. The
stage repairs free ``scan_en`` to time the scan paths, and it kept mode
func's input budget of 70%, so the tree to 7,198 SE pins had some 320
ps, and 110 ps less at the five scoreboard gates, which are clocked that
much before the flops. The tree stage of release 1.2 began its repair at
-72 ps on ``u_scoreboard.u_wb_register_gate.u_icg/SE``. After the ECO
stage, 1,477 SLVT cells lay on paths to flop SE pins and 69 on paths to
gate SE pins. Sign-off never times ``scan_en`` that tightly. It holds
the port at 0 in mode func and gives it 4 ns inside the slice in mode
shift.

From the tree on, the repairs now time ``scan_en`` from the clock edge,
which still bounds it by the period. After setup repair on the global
routes a pass swaps cells back to LVT where 20 ps of setup stays. It may
size cells up, but not down, and adds and rebuilds nothing. The same
pass with all its moves rebuilt 118 logic cones and swapped no cell.
The ECO stage keeps 45 ps of setup (before, 10 ps), because the recovery
otherwise leaves 30.9 ps on the flow's extraction. No SLVT cell is now
on a path to an SE pin.

Figures
-------

SLVT counts are from the stage reports and ``make slvt-share``. Arrivals
are from ``report_clock_tree`` of the flow's reports procedures, run on
the ECO stage's database and extraction in a session of our own. Flat
figures are ``make clock-insertion`` and ``make flat-timing`` with
release 1.2's top, for release 1.2 and for the new slice, but release
1.2's TT insertion and flat timing, which are run 10's (``make
handoff``). The budgets are the worst of the eight slices against 70%
and 20% of the period. Release 1.2's sign-off figures are its record.

==================================  ==============  ==============
Figure                              Release 1.2     747afe0
==================================  ==============  ==============
SLVT after the tree stage           4,794 (15.3%)   4,056 (12.9%)
SLVT after routing                  4,779 (14.7%)   2,765 (8.5%)
SLVT share (``make slvt-share``)    14.6%           8.6%
Cells, slice                        32,626          32,668
Flop spread after the ECO, SS/FF    69.8 / 44.4 ps  43.1 / 33.5 ps
Register-file pins spread, SS/FF    47.8 / 37.2 ps  38.7 / 30.3 ps
Setup / hold after the ECO          +41.2 / +9.8    +44.4 / +9.7
ECO changes                         648             939
Sign-off setup / hold               +55.0 / +9.5    +55.1 / +9.2
Setup in mode shift after the ECO   +3,676 ps       +3,174 ps
Clock skew, sign-off                32.5 ps         15.1 ps
Power, sign-off workload            43.55 mW        43.84 mW
Flat setup SS / hold FF             +44.9 / +8.8    +46.5 / +8.8
Top before slice inputs, flat       708.7 ps        698.4 ps
Slice before its outputs, flat      117.6 ps        122.8 ps
Cell area, sign-off                 5,124 um2       5,111 um2
Flat insertion / skew, SS           367.8 / 52.0    366.3 / 46.8
Flat insertion / skew, FF           248.8 / 33.3    243.1 / 25.7
Flat insertion / skew, TT           287.0 / 35.9    285.7 / 33.7
==================================  ==============  ==============

The power rose by 0.29 mW, all of it in the clock buffers (1.56 to
1.84 mW). With the gates in its plan, the tree builder drives the
ungated flops from 75 leaf buffers on ``clk``, many of them BUFx16f,
where release 1.2 had 56, although it builds 287 buffers in all against
322. Leakage fell from 1.142 to 1.117 mW.

The flat skew at SS now lies between the top's latest flops (366.3 ps)
and the slice's earliest (319.5 ps). Within the slices the flops span
25.3 ps against 50.1 ps. The top's tree was built against release 1.2's
slice views and was not rebuilt here.

Not run, and open
-----------------

* Of the slice's sign-off, slack, clocks, electrical, power, equiv,
  routing, structure, placement, gatesim, corners, parasitics, sdc,
  constrained, exceptions, drc (36 of the 153 windows, the first draw),
  lvs, grid, macros and ir (0.491%, as before) ran and passed, and
  antenna is not applicable. The rtl and bench checks and a whole run did
  not run. Global routing reported no overflow figure. The top was not
  rebuilt against the new slice views, and ``make handoff`` and the top's
  sign-off did not run.
* Placement still times ``scan_en`` with mode func's budget and gives the
  gates' clock pins -70 ps. The tree now clocks them about 40 ps before
  the flops. A trial with -40 ps raised placement's SLVT share to 14.9%,
  left the ECO short of its 45 ps (+36.1 ps) and widened the spread to
  52.2 ps, so it was not kept.
* The added clock power was not worked on. The tree builder's choice of
  leaf buffers was left as it is.
* The routing stage's recovery and the ECO's margin were set from single
  runs at each value. With a recovery margin of 40 ps the share was 9.9%.
* The flow's extraction puts the slice's setup 11 to 16 ps below the
  sign-off's, which the ECO settings call within a picosecond.
