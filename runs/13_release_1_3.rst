Release 1.3: spare cells, hold repair at its cause, metal-only changes
======================================================================

Runs: a build of both levels (``make finish-top views-slice views-top``,
4 threads) in a clone holding the files of commit 207177c, whose records
were renewed by a whole ``signoff run signoff/spray_slice.toml --record
-j 8`` and then ``signoff run signoff/spray_top.toml --record -j 11`` in
the same clone. Then ``make signoff`` in a clean clone at commit 7c2de92,
which adds those records only. The drc draws with further seeds, the
trial metal-only change and ``make handoff`` ran in the first clone on
the same layouts (equal DEFs), and the port traces in the clean clone
after the release run. Release 1.3 is commit 7c2de92. A first candidate,
at commits 9397448 and ef15aa9, passed the sign-off and failed the
hand-off (Runs that failed on the way). Release 1.2 (a713936) still
builds from its commit, and its figures below are those of run 10 unless
a row says otherwise.

.. image:: pictures/13_top.png

.. image:: pictures/13_slice.png

What changed
------------

The function, the RTL and the locked bench are those of release 1.2.
The changes are in the flow and its checks.

Spare cells. Both levels carry groups of eleven spare cells, placed once
on the first global placement and ``LOCKED`` from there to the GDS:
30 groups (330 cells) in each slice and 27 (297) at the top. The
specification (Spare cells) gives the kinds, the placement and the ties,
and the integration notes (Spare cells) how a change uses them. The
scan stage's sweep and the chain stitching skip the ``spare_`` prefix,
every stage checks the spares against the record of their placement, and
the finish stage counts them by kind and stops on a loss
(``make spares-probe`` shows it stopping).

Top hold. Run 11 found why the merge FIFO rows took 4,967 hold cells in
release 1.2 and brought them to 1,543 in its fourth build. On this
release's slices the top ends with 928 hold cells and 496 lane delay
cells, 1,424 in all, against the target of 2,092 that run 11 derived from
release 1.2's hold report (specification, Hold at the merge FIFO rows).

Slice tree and SLVT share. Run 12 traced the spread of the slice's
flip-flop arrivals to the register-file gates hooked onto leaf nets and
the SLVT share to repairs that timed ``scan_en`` with mode func's budget
and swapped thresholds at random. The gates now stay on ``clk`` for the
tree builder, the repairs time ``scan_en`` from the clock edge, and a pass
after the routing stage's setup repair swaps cells back to LVT where
20 ps of setup stays. Placement now times ``scan_en`` from the clock edge
as well (commit e92179c), which took the SLVT share after routing from
12.7% to 7.8% and the slice's cells after routing from 32,322 to 31,611.

Metal-only changes. ``make eco-metal-slice`` and ``make eco-metal-top``
apply a change list from ``eco/NAME`` to a level's final DEF, route only
the changed nets with every other net held as it was, and write the
result under ``build/eco/NAME`` (integration notes, Metal-only changes).
``eco/example`` wires a spare inverter into a spare NAND2 at each level,
by names that every build keeps. ``make eco-rtl`` (commit 46a77a7,
after the release commit, with no effect on the release's build) applies
a change's ``rtl.patch`` to a copy of the sources and synthesises both
levels from it: a comment-only patch gave both released ``synth.v`` files
byte for byte in 47 s, and a patch whose context did not match stopped
it (``Hunk #1 FAILED at 1``).

Traffic after scan shift. ``make shift-traffic`` shifts random bits
through all 17 chains of the final netlists, applies both resets and runs
a workload whose port trace must equal the same run from X, and
``make shift-traffic-probe`` shows it failing without either reset
(verification plan, Traffic after scan shift). It is one of the own
checks of ``make signoff``.

Scan inputs. Each slice's scan stage puts a buffer beside each scan
input pin, which drives the first flop of the chain, as it did for the
scan outputs (commit 207177c). It was added after the first candidate of
this release failed ``make handoff`` on a scan input (below).

Runs that failed on the way
---------------------------

The first candidate was the build of commit 9397448. Its record runs and
the release run at commit ef15aa9 passed the sign-off whole at both
levels (slice setup +56.0 ps, hold +9.4 ps, 43.63 mW; top +114.2 ps,
+6.4 ps, 356.2 mW), its drc draws with seeds 2 and 3 were clean at both
levels, the trial metal-only change passed ``frozen``, ``routing``,
``equiv`` and ``slack``, and every own check of ``make signoff`` passed.
``make handoff`` then failed its port arcs:

.. code-block:: text

   shift  typical  scan      setup            scan_in[7]              -6.0      -8.6      2.5 FAIL: beyond 1.0 ps
   shift  typical  scan      hold             scan_in[7]              85.5      87.7     -2.2 FAIL: beyond 1.0 ps
   shift: widest gap 2.53 ps (typical, setup of scan_in[7]) of every port, tolerance 1.0 ps
   port arcs FAIL

``scan_in[7]`` enters slice 3 at its ``scan_in[1]`` pin. In that build
the tree walk began the slice's chain 1 at a flop whose first hold cell
stood 37.5 um north of the pin, so some 50 um of wire hung behind the
pin. The slice's Liberty takes that wire into its arcs as seen from an
ideal source at the pin, while flat timing drives it through the top's
BUFx2 (``input306``) and 12.7 fF of the top's own wire, and the two differ
as the wire grows. At TT the odd chains gave 2.53 ps (slice 3), 1.27 ps
(slice 5), 0.82 ps (slice 7) and 0.60 ps (slice 2), while chain 0 of each
slice, whose first cell stood about 20 um from its pin, stayed within
0.45 ps. It is the scan inputs' form of release 1.1's miss at the slice
clock pin. With the buffer beside each pin (commit 207177c), a build of
that commit gave every scan input within 0.18 ps of flat timing at every
corner, and the release was built, recorded and signed off again at the
new commit. The first candidate's figures are not carried further.

Top hold cells
--------------

Hold and delay cells at the top after each stage (``reports/*_hold.txt``
of the top's build; lane delay cells, one ahead of the four rows of a lane
bit, in brackets). Release 1.2 and run 11's fourth build were counted with
the same report in run 11.

=========  =====  ===========  ===========
Stage      1.2    Run 11, 4    1.3
=========  =====  ===========  ===========
Place      6      6            8
Tree       2,043  848 (572)    853 (496)
Route      4,508  969 (572)    928 (496)
ECO        4,967  971 (572)    928 (496)
=========  =====  ===========  ===========

Of the 928 hold cells, 140 lie between the slices' result outputs and
the rows and 788 elsewhere. With the 496 lane delay cells that is 1,424,
against the target of 2,092 (1,369 outside the row paths in release 1.2
and at most one delay for each of the 723 lane bits that then missed the
margin). How many lane bits need a delay cell follows the slices' result
flip-flops: 572 in run 11, 142 on the first candidate's slices and 496 on
the release's, whose layouts part from the tree stage on, where the two
scan-input buffers enter. The bits were not compared one by one. The
top's netlist holds 2,458 cells of the kit's hold-buffer family (HB) in
all: the 1,424 above and 1,034 that the repair of slew, load and fanout
placed (``load_slew``, ``input`` and ``rebuffer`` names), against 5,881 in
release 1.2.

The top's ECO made 8 changes (two load buffers with their nets and two
resized cells), where release 1.2's made 1,459. The slice's ECO made 477,
among them 152 added hold cells, although no end was below its 5 ps
margin before it (+8.1 ps at FF): the slice's hold repair still pads, as
run 11 found in release 1.2 (216 cells), and was left so.

Clock buffers and gates
-----------------------

=====================================  ==========  ==========
Cells in the final DEF                 1.2         1.3
=====================================  ==========  ==========
Clock buffers, slice                   323         335
Clock buffers, top                     445         449
Clock gates, slice / top               181 / 109   181 / 109
Hold cells, slice                      3,141       3,085
=====================================  ==========  ==========

Flat clock insertion and skew from ``make clock-insertion`` in the release
run (``clk`` to every flip-flop and register-file clock pin of both
levels, late side of the derates), against release 1.1 (run 09) and 1.2
(run 10):

=========  ==============  ==============  ==============  ==================
Corner     1.1             1.2             1.3             1.3 trunk to the
                                                           slice clock pins
=========  ==============  ==============  ==============  ==================
SS         322.7 / 33.5    367.8 / 52.0    350.6 / 32.6    146.2 ps
TT         261.9 / 34.9    287.0 / 35.9    276.7 / 28.6    120.9 ps
FF         231.6 / 40.9    248.8 / 33.3    243.9 / 35.7    108.2 ps
=========  ==============  ==============  ==============  ==================

Insertion / skew in ps. At SS the slices' flip-flops arrive between 321.9
and 341.2 ps, 19.3 ps over all eight slices, and their register-file pins
between 333.8 and 344.5 ps. The top's flip-flops (318.1 to 350.6 ps) now
set the skew around them: the latest is a merge FIFO row of column 3.
The tree is balanced at the slow corner, and at FF the top's flip-flops
(208.1 to 234.6 ps) start 11.5 ps before the slices' (219.6 to 240.9 ps),
which gives 35.7 ps, 2.4 ps more than in release 1.2 and below 1.1's
40.9 ps. On the first candidate the skew was 31.2, 31.2 and 39.3 ps.

Stages
------

Flow extraction, on the release layouts. Cells exclude taps and, from
placement on, include the spares.

=====================  =========  ====  ========  ======  ==========
Slice stage            Setup WNS  TNS   Hold WNS  Cells   Router DRC
=====================  =========  ====  ========  ======  ==========
Synthesis              met        0               25,513
Placement              +73.2 ps   0     +10.0 ps  28,635
Clock tree             +46.0 ps   0     +10.0 ps  30,741
Global route           +27.6 ps   0     +2.6 ps   30,741
Global route repaired  +27.8 ps   0     +10.0 ps  31,609
Detailed route         +37.9 ps   0     +8.9 ps   31,609  0
ECO                    +44.3 ps   0     +10.0 ps  31,761  0
=====================  =========  ====  ========  ======  ==========

=====================  =========  ====  ========  ======  ==========
Top stage              Setup WNS  TNS   Hold WNS  Cells   Router DRC
=====================  =========  ====  ========  ======  ==========
Synthesis              met        0               19,408
Placement              +104.2 ps  0               22,898
Clock tree             +123.6 ps  0     +10.0 ps  24,672
Global route           +157.5 ps  0     +10.0 ps  26,771
Detailed route         +156.8 ps  0     +7.6 ps   26,771  0
ECO                    +156.8 ps  0     +8.3 ps   26,773  0
=====================  =========  ====  ========  ======  ==========

The SLVT share after routing is 7.6% in the slice (2,392 cells; 12.7%
after placement) and 4.5% at the top. The top's global route ends with no
overflow; the slice's routing stage writes no overflow figure, as in run
12. The slice outline
is 80.51 by 161.19 um and the die 364.61 by 382.32 um, as in release 1.2.
A build of both levels with the slice's and the top's views took 4.1
minutes on 4 threads.

Sign-off
--------

The record runs in the first clone (``--record``), then the release run,
``make signoff`` in a clean clone at 7c2de92 (the top at ``-j 11``, beside
the drc draws):

.. code-block:: text

   slice, record run (-j 8)
   PASS  power        3 of 3 items passed, 740 s
   PASS  mutants      2 of 2 items passed, 831 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spray_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   top, record run (-j 11)
   PASS  mutants      2 of 2 items passed, 1312 s
   PASS  drc          3 of 3 items passed, 1520 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spray_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   make signoff, slice (-j 8)
   PASS  rtl          7 of 7 items passed, 401 s
           note: not a full proof: 17 of 22912 compare points rest on 20000 random cycles (u_scoreboard.wb_entries[5], u_scoreboard.wb_entries[69], u_selector.choose_greater[0] and 14 more)
   PASS  power        3 of 3 items passed, 614 s
           note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS spray_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   make signoff, top (-j 11)
   PASS  power        4 of 4 items passed, 395 s
           note: each spray_slice counts with the 43.63 mW of its own run
   PASS  drc          3 of 3 items passed, 1500 s
           note: the deck ran on 289 of the die's 1443 windows; --seed draws others
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spray_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=======================================  ==============  ==============
Figure                                   Slice           Top
=======================================  ==============  ==============
Setup slack, func SS                     +56.3 ps        +164.8 ps
Hold slack, func FF                      +9.5 ps         +7.0 ps
Clock latency, SS                        172 ps          325 ps
Clock slew                               37.2 ps         37.3 ps
Die area (goal)                          12,978 um2      139,397 um2
                                         (17,700)        (184,100)
Static IR drop                           0.443% VDD,     0.561% VDD,
                                         0.491% VSS      0.536% VSS
Power in the workload (goal)             43.6 mW (59.0)  356.2 mW (490)
Lines, branches covered                  100%, 99.0%     100%, 99.0%
Mutants, all / control                   28 of 30,       27 of 30,
                                         17 of 20        18 of 20
=======================================  ==============  ==============

The slice's worst setup path runs from the scoreboard's write-back valid
flag to its read register (``u_scoreboard.wb_valid`` to
``read_entries[145]``), and its worst hold path is a scan hop between two
entries of the decision FIFO. The top's worst setup path runs from the
acknowledgment ingress into the dispatch register, and its worst hold
path at FF is the input budget of ``txreq0_data[22]`` into its ingress
register (+7.0 ps); the lane paths into the merge FIFO rows keep +11.1 ps
at SS. The mutant survivors are those of release 1.2, with their tests
or arguments in the verification plan (Mutants). The slice's proof
against the RTL leaves 17 of 22,912 compare points to the random runs
(31 in release 1.2).

Power
-----

The sign-off's ``power`` check, with the bench's workload at the
signed-off period and the typical corner. Figures in mW. The top's own
row leaves out the slices, which its sign-off counts at their own run's
figure.

=============================  =======  =======
Slice                          1.2      1.3
=============================  =======  =======
Total                          43.55    43.63
Register files (3 mW each      35.91    35.91
included)
Sequential                     3.54     3.56
Clock tree                     1.66     1.72
Combinational                  2.44     2.45
Leakage                        1.14     1.11
=============================  =======  =======

=============================  =======  =======
Top's own                      1.2      1.3
=============================  =======  =======
Total                          7.32     7.16
Sequential                     2.83     2.83
Clock tree                     1.37     1.35
Combinational                  3.08     2.99
Leakage                        0.07     0.07
Block (eight slices and top)   355.7    356.2
=============================  =======  =======

The slice's clock tree takes 0.06 mW more, from the tree builder's leaf
buffers on the ungated flops (run 12), and the top's combinational part
0.09 mW less with the hold cells gone. The spare cells draw leakage only.
Both goals hold, the slice with 15.4 mW and the block with 134 mW to
spare.

Release 1.2 beside 1.3
----------------------

Release 1.2's figures are run 10's, but for the cell counts by kind,
which were read from a build of a713936 in a clean clone with the same
scripts (its top holds 4,967 hold cells, as run 11 counted).

==================================  ===============  ====================
Figure                              1.2 (run 10)     1.3 (run 13)
==================================  ===============  ====================
Spare cells, slice                  none             330 in 30 groups:
                                                     60 NAND2, 60 NOR2,
                                                     60 INV, 15 AOI22,
                                                     15 OAI22, 30 XOR2,
                                                     30 BUFx6f, 30 SDFHx1,
                                                     30 TIELO
Spare cells, top                    none             297 in 27 groups:
                                                     54 NAND2, 54 NOR2,
                                                     54 INV, 13 AOI22,
                                                     14 OAI22, 27 XOR2,
                                                     27 BUFx6f, 27 SDFHx1,
                                                     27 TIELO
Hold and delay cells, top           4,967            1,424 (928 hold, 496
                                                     lane delay)
Cells of the HB family, slice /     3,568 / 5,881    3,260 / 2,458
top
Hold cells, slice                   3,141            3,085
Clock buffers, slice / top          323 / 445        335 / 449
Clock gates, slice / top            181 / 109        181 / 109
Clock insertion, SS / TT / FF       367.8 / 287.0 /  350.6 / 276.7 /
                                    248.8 ps         243.9 ps
Clock skew, SS / TT / FF            52.0 / 35.9 /    32.6 / 28.6 /
                                    33.3 ps          35.7 ps
Setup, slice / top sign-off         +55.0 / +116.0   +56.3 / +164.8 ps
                                    ps
Hold, slice / top sign-off          +9.5 / +8.7 ps   +9.5 / +7.0 ps
Setup / hold, flat                  +44.9 / +8.8 ps  +45.0 / +8.5 ps
Power, slice / block                43.5 / 355.7 mW  43.6 / 356.2 mW
Cells at synthesis, slice / top     25,513 / 19,408  25,513 / 19,408
Cells placed, slice / top           32,626 / 30,719  31,761 / 26,773
Cells placed, flat                  290,815          280,861
Cell area, sign-off, slice / top    5,124 / 5,241    5,102 / 4,967 um2
                                    um2
Slice outline / die                 12,978 /         the same
                                    139,397 um2
SLVT share, slice / top / flat      14.6 / 4.2 /     7.6 / 4.5 / 7.3%
                                    13.6%
IR drop, slice                      0.491%           0.491%
IR drop, top VDD / VSS              0.560 / 0.535%   0.561 / 0.536%
Top before slice inputs, flat       708.7 ps         679.1 ps (57.7%)
                                    (60.3%)
Slice before its outputs, flat      117.6 ps         120.2 ps (10.2%)
                                    (10.0%)
Wire, slice / top                   219,034 /        230,577 /
                                    427,269 um       425,309 um
Shift cycles a pattern              4,137            4,137
CI, clean clone                     9.3 min (idle,   10.4 min (idle,
                                    7f2300a)         46a77a7)
==================================  ===============  ====================

The flat setup path is the scoreboard's write-back floor into the
scanner's hole search in slice 0 (+45.0 ps), as in release 1.2, and the
flat hold paths are result lane bits into merge FIFO rows (+8.6 ps at SS,
+8.5 ps at FF). The slice's cells fell by 865 with the SLVT share, and
its wire grew by 5%, around the locked spare groups. The top's cells
fell by 3,946, most of them hold cells. The block's power rose by
0.5 mW: the slice's clock tree, rebuilt in run 12, takes 0.06 mW more in
each slice, and the top's own power fell by 0.16 mW.

Trial metal-only change
-----------------------

``make eco-metal-slice eco-metal-top ECO=eco/example`` in the first
clone, on the release layouts, wired ``spare_g07_inv_1`` into input A of
``spare_g07_nand2_1`` in the slice and ``spare_g01_inv_1`` into
``spare_g01_nand2_1`` at the top (52 s for both levels with their GDS, 4
threads). Each level was judged by a trial configuration that is not
committed: the level's configuration with ``[files]`` on
``build/eco/example/<level>/final.def`` and ``final.gds``, and

.. code-block:: text

   [frozen]
   start = "build/spray_slice/final.def"
   keep = ["base_layers", "clock_tree", "placement", "logic", "ports", "pins", "pin_order", "outline"]
   layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
   except = ["spare_g07_low", "eco_spare_inverted"]
   reason = "the trial change cuts the spare NAND2 input from its group tie and wires it to a new net from the spare inverter"

(``spray_top`` and ``spare_g01_low`` at the top). ``frozen``,
``routing``, ``equiv`` and ``slack`` ran each with ``--only`` and an
output folder of its own. No other check ran on the changed layouts.

.. code-block:: text

   slice  PASS  frozen   27 of 27 items passed, 81 s
            note: layer/M1: frozen.except allows 2 changes (and M2 to M4, V1 to V3)
          PASS  routing   6 of 6 items passed, 295 s
          PASS  equiv     6 of 6 items passed, 28 s
          PASS  slack    36 of 36 items passed, 538 s
   top    PASS  frozen   27 of 27 items passed, 75 s
            note: layer/M1: frozen.except allows 2 changes (and M2 to M4, V1 to V3)
          PASS  routing   6 of 6 items passed, 730 s
          PASS  equiv     6 of 6 items passed, 27 s
          PASS  slack    36 of 36 items passed, 462 s

==========================  =======================  =======================
Trial on release 1.3        Slice                    Top
==========================  =======================  =======================
Nets routed / held          2 / 33,010               2 / 28,246
cells_added, _removed,      0, 0, 0, 0               0, 0, 0, 0
_resized, _moved
nets_rerouted               2                        2
Held by ``keep``            base_layers,             the same
                            clock_tree, placement,
                            logic, ports, pins,
                            pin_order, outline
Layers changed              M1 to M4, V1 to V3,      M1 to M4, V1 to V3,
                            the two nets only        the two nets only
Layers unchanged            M5 to M9, V4 to V9       M5 to M9, V4 to V9
routing                     0 violations, 0 opens    0 violations, 0 opens
equiv                       7,214 registers,         8,693 registers,
                            134 outputs              297 outputs
slack, setup / hold         +56.3 / +9.5 ps          +164.8 / +7.0 ps
Released, setup / hold      +56.3 / +9.5 ps          +164.8 / +7.0 ps
==========================  =======================  =======================

The same ``frozen`` run on the slice without ``except`` failed on exactly
the two nets, on M1 to M4 and V1 to V3:

.. code-block:: text

   FAIL  frozen       19 of 26 items passed, 69 s
           fail layer/M1: 2 changes: eco_spare_inverted (VIA12 new at 28.647 34.911), spare_g07_low (VIA12 new at 31.131 35.019)

The two nets are the new one and the group's tie net, which lost the
NAND2's input A and was routed again whole. Every wire of the other
33,010 and 28,246 nets, the clock nets and the supply grid among them,
and every cell and fill cell stayed as released. ``equiv`` compared as
many registers as on release 1.2's example (7,214 in the slice, of which
7,198 had their clocks compared, and 8,693 at the top).

Function
--------

The locked bench passes at both levels, unchanged, in the record and
release runs. ``make port-trace`` (twelve bench runs against release 1.0,
02d7744) gave 12 of 12 traces equal in the release run's clean clone at
7c2de92 (24 runs in 53 s, one thread), as it had in the first
candidate's clone; the RTL and bench are those of release 1.2. ``make shift-traffic`` passed on the
final netlists of this release in the release run: 4,201 shift cycles,
11,510 cycles after both resets, 8,038 decisions and 119 retransmit
requests in both runs, and 41,979 trace lines equal from cycle 23, as on
release 1.2's netlists.

DRC on more windows
-------------------

The drc checks a fifth of each level's windows in one draw. On the
release layouts it also ran with two further seeds at each level in the
first clone, ``signoff run signoff/spray_top.toml --only drc --seed 2 -j
2`` and ``--seed 3 -j 2``, and the same for ``signoff/spray_slice.toml``,
each into a folder of its own, beside the record and release runs (the
top's draws took 79 and 77 minutes, the slice's under 10).

.. code-block:: text

   slice seed 2  PASS  drc  3 of 3 items passed, 564 s
   slice seed 3  PASS  drc  3 of 3 items passed, 571 s
   top seed 2    PASS  drc  3 of 3 items passed, 4717 s
                 note: 422798 markers lie in 14 rules that stock blocks break too, and are not judged
   top seed 3    PASS  drc  3 of 3 items passed, 4628 s
                 note: 420060 markers lie in 15 rules that stock blocks break too, and are not judged

No judged rule has a marker in any draw. The maps below
(``scripts/drc_windows.py``, one character a window of about 10 um, the
die's top row first) place each draw's window layouts by the centre of
their short shapes: ``r`` the release's draw (that of the record runs),
``s`` seed 2, ``t`` seed 3, ``+`` more than one, ``.`` none. Together the
three draws cover 543 of the top's 1,443 windows and 74 of the
slice's 153.

Top:

.. code-block:: text

   release: 289 window layouts in 288 cells of the map
   second: 289 window layouts in 287 cells of the map
   third: 289 window layouts in 286 cells of the map
   together: 543 of 1443 cells
   .r.....r...s...stt.s.r...............
   ...ts.sr.........r.s..t.....ss.....t.
   .s...rs...s...t.s...........s....r.+.
   .tr.r...tt...t.t.+...+r..r.......r.+.
   .+sr.t...+.s.....t.....r.....s.s+....
   .s..+.+..s.r.s...s.....rtt....s..s+..
   .+.+.....+...s...t.t+.r..t..r......t.
   .rt..s.....+....ss...r....t.t..t.+rs.
   ....+....s.t....r.......sst..tt.t..r.
   ..t..st.r.r..srr.............t.t.t...
   ..........s....rr........s.....st..r.
   .ts....s...rr..s...+s.......s..s..r..
   .ss........r+s..r...ts....r..s..sr...
   .t..t.....t.r............t...t.rs....
   .......+...rss......rr...rt.r.r....st
   .+.r..t..t.t....r.s..+....r.tr.r.ssrr
   .s..s+t...rt..r.............+.rs.....
   .t...s.rst.r.rs+++rt..r+++tr+++++++..
   ...+.+++++..t++++++..++++++++++++++..
   ++++++++++.r++++++++t++++++++++++++++
   ++++s+++++++++++++++r+++++++++++++++r
   ++++.+++++++.++++++t++++++++++++r+++.
   ..++......s.+s+tr.+.r+s+.ts.r+...t...
   .....t.s..tr..t.....r+...r..ts..r....
   ...s.++....r+....s..t+.r...tttt......
   .+tt..s.t.s...s.+.t.trts.s...........
   ..s...+.s..........t......s.....rts..
   .t.......r....t.ts..r..tts.s.t.+.sr..
   ..tr.+..........t...+.rs...........+.
   ..t..r....r...r.+r..r.t......srs...+.
   ....t...+++.r.......t....t...rts...t.
   ...t...t...........r.rt.t......t.ts..
   .rs..........t..ts...s......s..s..r..
   ...sr.r..t.+...ts....t.t.r.rt...r..s.
   .sst..+.s..t.......r.ssstt..t....t...
   .ss........r...r....rr...t..rs..s....
   .+r.rs.......r........r...s....tr.s..
   .tr.....tst..rts......r.....s.r.t..t.
   ..rt...tr........+......r...tst......

Slice:

.. code-block:: text

   release: 36 window layouts in 36 cells of the map
   second: 36 window layouts in 35 cells of the map
   third: 36 window layouts in 36 cells of the map
   together: 74 of 153 cells
   .........
   ss+.+..t.
   .+++t.s+.
   ..+r.....
   ..+.+ss+.
   .+s..s.r.
   ..r++r++.
   ..+r.ss..
   .rs++++s.
   .t+tts++.
   ...rstrt.
   ...+s.r+.
   .....t...
   ..ttrt...
   ..t++....
   srt+sr+..
   tt..r..r.

Hand-off
--------

``make handoff`` in the first clone on the release layouts passed whole
in 33.5 minutes, beside the release run. The standalone SDCs give the
project's worst setup and hold slacks and every port's slack within
0.002 ps at both levels, in both modes and at every corner. Flat timing
passes in both modes at SS and FF (func setup +45.0 ps at SS, hold
+8.5 ps at FF, shift setup +3,561.9 ps at SS), and the clock insertion
and skew equal those of the release run above. Every scan port is timed
in both the shift views and flat timing, and the widest gap is 0.53 ps,
the clock-to-output of ``scan_out[1]`` at TT, against the 1 ps bar; the
scan inputs keep within 0.18 ps.

.. code-block:: text

   shift: widest gap 0.53 ps (typical, clock-to-out of scan_out[1]) of every port, tolerance 1.0 ps
   port arcs PASS

Determinism
-----------

The first clone (the files of 207177c) and the release run's clean clone
(at 7c2de92, whose flow is the same) built both levels to the same bytes:
``synth.v``, the DEFs of placement, tree, routing and finish, ``final.v``
and ``final.gds`` at both levels, compared by MD5 (slice ``final.def``
7ecd01b2, top ``final.def`` f58306e9). The first candidate's two clones
(9397448 and ef15aa9) had agreed in the same way. So the routed, ECO'd
databases that a metal-only change reads rebuild from the commit.

Not run, and open
-----------------

* The top's hold at sign-off is +7.0 ps at FF (+8.7 ps in release 1.2),
  on an input budget path, and +11.1 ps at SS on the lane paths into the
  merge FIFO rows, since the repair now stops at the flow's margins. Flat
  timing reads +8.5 ps at FF and +8.6 ps at SS, on lane paths.
* The slice's ECO still pads hold: 152 hold cells for ends that already
  met its 5 ps margin. It was left so, because the slice's sign-off hold
  of +9.5 ps partly rests on them.
* The top's hold target was met in the fourth of run 11's builds, where
  three attempts were planned.
* The flat skew at FF rose from 33.3 to 35.7 ps, because the top's tree
  is balanced at SS and its flip-flops run ahead of the slices' at FF. At
  SS the skew is 32.6 ps, near release 1.1's 33.5 ps, and set by the
  top's own flip-flops around the slices' 19.3 ps.
* The cells of the units where a change is likeliest end up 13.4 um
  (slice) and 25.5 um (top) from a group, beyond the 9 and 18 um asked for
  at placement. Which step moved them was not traced.
* Only the example change has been made in metal only, and only
  ``frozen``, ``routing``, ``equiv`` and ``slack`` ran on it. The mode's
  limits are in the integration notes (Metal-only changes). ``make
  eco-rtl`` has run only on the two trial patches.
* The slice's routing stage writes no global-route overflow figure.
* The top's drc draws ran at two threads beside the record and release
  runs, which set their times.
* The block's power is 0.5 mW above release 1.2's, from the slice's
  rebuilt clock tree (0.06 mW a slice), which was not worked on.
* The power figures rest on the register file's typical model, which
  charges every clock edge alike, and on the 3 mW an instance of the
  limits (integration notes, Power).
