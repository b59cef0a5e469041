Release 1.2: clock gates on the register files and the idle flip-flops
======================================================================

Runs: the slice's record renewed by a whole ``signoff run ... --record``
run (``-j 8``) in a clean clone at commit 1501f70, and the top's
(``-j 12``) in the same clone at commit a5e23e2, on the slice that the
slice run had judged (the slice's DEF is the same at both commits). Then
``make signoff`` in a clean clone at commit a713936, which adds the top's
record only. ``make handoff``, the drc draws with further seeds and the
port traces ran in the working tree on the same layouts (equal DEFs).
Release 1.2 is commit a713936. Releases 1.1 (eb6ecff) and 1.0 (02d7744)
still build from their commits, and their power breakdowns below were
measured again in clean clones of those commits (``signoff run ... --only
power``), whose totals equal their release records.

.. image:: pictures/10_top.png

.. image:: pictures/10_slice.png

What changed
------------

Register files. Each of the slice's eight register files has a clock gate
in front of ``rclk`` and another in front of ``wclk`` (commit dc3fa5c),
and the macro's ``ren_in`` and ``wen_in`` carry exactly the gates'
enables. A read is clocked when an event issues and is not an open
request. A write-back writes only the words that its event can change,
marked at the update stage: the entry pairs of its ``path`` and of the
path it takes, the bitmap word of its PSN, and the flow state for an
acknowledgment (commit 1501f70, after the review found that a transmit
request never changes the flow state). Four assertions check the gates in
every bench run, and ``make access-probe`` shows three of them stopping
copies with an enable term removed or a gate always enabled
(specification, Register-file clocks).

Clock tree. The slice's tree step takes the gates off ``clk`` before the
tree is built and feeds each from the net of the leaf buffer nearest its
macro pin, halfway between them, as the macro clock buffers were (commit
b4977e2). The gate (ICGx2, SLVT) drives a BUFx8 that takes the pin's
25 fF. Placement gives the gates' clock pins a latency of -70 ps, their
earliness in the first built tree. After the tree, the gates' enables had
168 ps of setup at the slow corner (the worst from the issue decision)
and the macros' ``ren_in`` 224 ps, so no enable path came near the period.
A buffer at the slice's ``clk`` pin (commit 17d9ffd) takes the 70 um of
wire to the tree's root inside the slice, which closes the miss of
``make handoff-arcs`` in release 1.1.

Other gates. The power report of the slice with the register-file gates
alone showed the flip-flops at 6.95 mW, most of them loaded every cycle
with nothing to do. The stage registers, the result FIFO entries and the
queue slots are now clocked through gates enabled by their stage's valid
or their own write (commit 2babe2d), and at the top the merge FIFO rows,
lane registers, configuration, three counters and the read-data register
(commits d4a14f4 and 3069a49). The specification lists every group looked
at and the figure that decided it.

Runs that failed on the way
---------------------------

The first record run of the top, at 1501f70, failed its routing check
and was stopped after it:

.. code-block:: text

   FAIL  routing      5 of 9 items passed, 680 s
           fail rules/Metal_Spacing/M5: 208 in .../routing/violations.txt: _08694_ and inst:u_slice0 at 59.844 216.042 um

The top's router had left 176 markers with a warning only. Each lay
between the top's wire on a slice pin beside an M5 strap and the
abstract's obstruction over that strap, 24 nm from the pin, where the M5
spacing table asks 72 nm beside a shape wider than 25 nm. The abstract now
cuts such pieces back to 72 nm, and each level's routing stage stops when
markers remain (commit ff1c981). The second, at 3271f59, passed routing
and failed three other checks:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 58 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   ERROR ir           1 of 2 items passed, 474 s
           error drop/VDD: power.sources: ['M9', 361.184, 12.48] lies on no wire of VDD
   FAIL  levels       0 of 1 items passed, 0 s

The gated lane registers and counters of the top had been read as
memories whose write ports have different clocks, which the RTL check's
reader cannot map; each now stands in a variable of its own (commit
627ba3c). The bump sources were those of release 1.1's larger die and
were generated again (commit 88e9ecd). ``levels`` had no slice run of its
own in that clone. In the third record run, at a5e23e2, every check
passed but ``levels``, which found the slice's run made at 1501f70, whose
RTL differs in the two top files; the release run has both levels at one
commit.

Power
-----

The sign-off's ``power`` check, with the bench's workload at the
signed-off period and the typical corner, as in releases 1.0 and 1.1.
Figures in mW. The top's own row leaves out the slices, which its
sign-off counts at their own run's figure.

=============================  =======  =======  =======
Slice                          1.0      1.1      1.2
=============================  =======  =======  =======
Total                          69.10    74.51    43.55
Register files (3 mW each      54.01    61.73    35.91
included)
Sequential                     8.08     6.95     3.54
Clock tree                     3.52     3.11     1.66
Combinational                  3.49     2.72     2.44
Leakage                        1.06     1.12     1.14
=============================  =======  =======  =======

=============================  =======  =======  =======
Top's own                      1.0      1.1      1.2
=============================  =======  =======  =======
Total                          17.17    16.98    7.32
Sequential                     9.62     9.61     2.83
Clock tree                     3.62     3.55     1.37
Combinational                  3.93     3.82     3.08
Leakage                        0.06     0.06     0.07
Block (eight slices and top)   570      613      355.7
=============================  =======  =======  =======

The slice's 30.96 mW fall comes in three steps, each measured on a
routed layout: the register-file gates alone took it to 49.1 mW (the
register files from 61.7 to 36.4 mW), the gates on the stage registers,
result FIFO entries and queue slots to 44.1 mW (flip-flops 6.95 to
3.53 mW, clock buffers 2.98 to 1.64 mW), and writing the flow state only
for acknowledgments and open requests to 43.5 mW. The register files'
24 mW of the limits' 3 mW an instance does not move with activity, so
their model's part fell from 37.7 to 11.9 mW. Both goals hold, the slice
with 15.5 mW and the block with 134 mW to spare.

Stages
------

Flow extraction, working tree, on the release layouts.

=====================  =========  ====  ========  ======  ==========
Slice stage            Setup WNS  TNS   Hold WNS  Cells   Router DRC
=====================  =========  ====  ========  ======  ==========
Synthesis              met        0               25,513
Placement              +44.8 ps   0     +10.0 ps  29,503
Clock tree             +30.9 ps   0     +8.9 ps   31,377
Global route repaired  +30.6 ps   0     +10.0 ps  32,410
Detailed route         +32.2 ps   0     +8.3 ps   32,410  0
ECO                    +41.2 ps   0     +9.8 ps   32,626  0
=====================  =========  ====  ========  ======  ==========

=====================  =========  ====  ========  ======  ==========
Top stage              Setup WNS  TNS   Hold WNS  Cells   Router DRC
=====================  =========  ====  ========  ======  ==========
Synthesis              met        0               19,408
Placement              +107.1 ps  0               22,641
Clock tree             +100.5 ps  0     +10.0 ps  25,092
Global route           +83.2 ps   0     +10.0 ps  30,260
Detailed route         +108.9 ps  0     +6.7 ps   30,260  0
ECO                    +109.0 ps  0     +8.8 ps   30,719  0
=====================  =========  ====  ========  ======  ==========

Cells exclude taps. The slice's ECO made 648 changes (setup and hold),
the top's 1,459, most of them hold buffers between the slices' result
outputs and the merge FIFO rows. The slice outline is 80.51 by 161.19 um,
the die 364.61 by 382.32 um, and the channels between slices 11.07 um. A
full build of both levels took about 4 minutes on 8 threads.

Sign-off
--------

The release run, ``make signoff`` in a clean clone at a713936 (beside
the drc draws and the hand-off below):

.. code-block:: text

   PASS  power        3 of 3 items passed, 575 s
           note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  rtl          7 of 7 items passed, 670 s
           note: not a full proof: 31 of 22912 compare points rest on 20000 random cycles
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS spray_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  power        4 of 4 items passed, 330 s
   PASS  drc          3 of 3 items passed, 1286 s
           note: the deck ran on 289 of the die's 1443 windows; --seed draws others
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spray_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals hold 43.5 mW against 59.0 and 355.7 mW against 490, and the
outlines 12,978 um2 against 17,700 and 139,397 um2 against 184,100. Both
levels' DEFs equal those of the working tree on which the hand-off and
the drc draws ran. Its own checks (floorplan, placed slice,
equivalence of the placed slice, flat timing, clock insertion, spine
tracks, SLVT share, scan flush of every chain, four-state runs) all
passed, and the whole target took 54.5 minutes, 3.2 of them in the
build, 11.6 in the slice's run and 21.4 in the top's.

=======================================  ==============  ==============
Figure                                   Slice           Top
=======================================  ==============  ==============
Setup slack, func SS                     +55.0 ps        +116.0 ps
Hold slack, func FF                      +9.5 ps         +8.7 ps
Clock latency, SS                        175 ps          335 ps
Clock slew                               36.7 ps         36.8 ps
Die area (goal)                          12,978 um2      139,397 um2
                                         (17,700)        (184,100)
Static IR drop                           0.491%          0.560% VDD,
                                                         0.535% VSS
Power in the workload (goal)             43.5 mW (59.0)  355.7 mW (490)
Lines, branches covered                  100%, 99.0%     100%, 99.0%
Mutants, all / control                   28 of 30,       27 of 30,
                                         17 of 20        18 of 20
=======================================  ==============  ==============

Release 1.0 and 1.1 beside 1.2
------------------------------

==================================  ===============  ===============  ===============
Figure                              1.0 (run 08)     1.1 (run 09)     1.2 (run 10)
==================================  ===============  ===============  ===============
Power, slice / block                69.1 / 570 mW    74.5 / 613 mW    43.5 / 355.7 mW
Cells at synthesis, slice / top     38,180 / 29,435  29,130 / 29,416  25,513 / 19,408
Cells placed, slice / top           43,656 / 40,440  35,175 / 38,115  32,626 / 30,719
Cells placed, flat                  389,688          319,515          290,815
Flip-flops, slice / top             12,556 / 8,693   7,190 / 8,693    7,198 / 8,693
Clock gates, slice / top            256 / 0          128 / 0          181 / 109
Slice outline                       17,611 um2       13,545 um2       12,978 um2
Die                                 183,213 um2      145,249 um2      139,397 um2
Setup, slice / top sign-off         +36.2 / +177.5   +32.6 / +145.0   +55.0 / +116.0
                                    ps               ps               ps
Hold, slice / top sign-off          +9.2 / +10.3 ps  +9.8 / +10.0 ps  +9.5 / +8.7 ps
Setup / hold, flat                  +27.9 / +9.6 ps  +25.6 / +10.1    +44.9 / +8.8 ps
                                                     ps
IR drop, slice                      0.648%           0.643%           0.491%
IR drop, top VDD / VSS              0.52 / 0.83%     1.00 / 0.85%     0.560 / 0.535%
Clock insertion, SS / TT / FF       374.0 / 299.0 /  322.7 / 261.9 /  367.8 / 287.0 /
                                    261.5 ps         231.6 ps         248.8 ps
Clock skew, SS / TT / FF            41.8 / 33.1 /    33.5 / 34.9 /    52.0 / 35.9 /
                                    31.7 ps          40.9 ps          33.3 ps
SLVT share, slice / top / flat      9.3 / 2.7 /      8.3 / 2.7 /      14.6 / 4.2 /
                                    8.7%             7.6%             13.6%
Shift cycles a pattern              6,816            4,133            4,137
CI, clean clone                     16.0 min (idle)  9.7 min (idle)   9.3 min (idle,
                                                                      7f2300a)
==================================  ===============  ===============  ===============

The flat setup path is now the scanner's hole search in slice 0
(``u_scanner.s2_addr_q`` to ``s2_holes_q``), and the selection into the
decision FIFO, 1.1's worst, has more room. The flat hold path is a
result lane from slice 6 into a merge FIFO row. The slices' port budgets
hold from the worst of the eight placements: the top takes at most
708.7 ps (60.3%) before a slice input against its 70%, and no slice more
than 117.6 ps (10.0%) before its outputs against its 20%. The slice's
SLVT share rose from 8.3% to 14.6%, within the 25%. Synthesis gives about
8% in both releases, and the tree stage about 15%, but in 1.1 the routing
stage ended with 2,902 SLVT cells after 5,015 at the tree, while in 1.2 it
keeps 4,779; why the routing stage's repair kept them was not traced. The
clock insertion rose by 45 ps at
SS with a gate level on each gated branch and the buffer at each slice's
``clk`` pin, and the skew to 52.0 ps, both within their limits.

Function
--------

The locked bench passes at both levels, unchanged. ``make port-trace``
(twelve bench runs against release 1.0, 02d7744) gives 12 of 12 traces
equal at every RTL commit of this release, the last at 627ba3c.
``make access-probe``, ``bypass-probe``, ``flow-rows-probe``,
``queue-full-probe`` and ``read-hold-probe`` each see their check fail on
the copy they make. The mutants and their tests are in the verification
plan (Mutants).

DRC on more windows
-------------------

The drc checks a fifth of each level's windows in one draw. On the
release layouts it also ran with two further seeds at each level in the
working tree, ``signoff run signoff/spray_slice.toml --only drc --seed 2
-j 2`` and ``--seed 3``, and ``--seed 2 -j 3`` and ``--seed 3 -j 2`` for
``signoff/spray_top.toml``, beside the other runs (the top's draws took
52 and 75 minutes).

.. code-block:: text

   slice seed 2  PASS  drc  3 of 3 items passed, 800 s
   slice seed 3  PASS  drc  3 of 3 items passed, 635 s
   top seed 2    PASS  drc  3 of 3 items passed, 3140 s
                 note: 423572 markers lie in 15 rules that stock blocks break too, and are not judged
   top seed 3    PASS  drc  3 of 3 items passed, 4477 s
                 note: 421513 markers lie in 15 rules that stock blocks break too, and are not judged

No judged rule has a marker in any draw. The maps below
(``scripts/drc_windows.py``, one character a window of about 10 um, the
die's top row first) place each draw's window layouts by the centre of
their short shapes: ``r`` the release's draw, ``s`` seed 2, ``t`` seed 3,
``+`` more than one, ``.`` none. Together the three draws cover 536 of the
top's 1,443 windows and 74 of the slice's 153.

Top:

.. code-block:: text

   release: 289 window layouts in 289 cells of the map
   second: 289 window layouts in 285 cells of the map
   third: 289 window layouts in 285 cells of the map
   together: 536 of 1443 cells
   .r.....r...s....+..s.r...............
   ...ts.sr.........r.s..t.....ss.....t.
   .s...r.s..s...t.s...........s....r.s.
   .tr.r...tt...t.t.t...+r..r.......r.+.
   .+sr.t...+.s....t......r.....s.s+....
   .s..+.+..s.r.s...s.....rtt....s...+..
   .+.+.....+...s...t.t+.r..t..r......t.
   .rt..s.....+....s....r....t.t..t.+r+.
   ....+....s.t....r.......sst..tt.t..r.
   ..t..st.r.r..s.r.............t.t.t...
   ..........s....rr.........s....st..r.
   .ts........rr..s...+s.......s..s..r..
   .ss........r+s...r..ts....r..s..sr...
   .t..t.....t.r............t...t.rs....
   .......+..r.ss......rr...rt.r.r....st
   .+.r..t..t.t....r.s..+....r.tr.r.ssrr
   .s..s+t...rt..r.............+.rs.....
   .t...ssrst.r.rs+++r...rt++tr+++++++..
   ...+.r+++s..+++++++.+++++++++++++++r.
   ++++++++++.r+++++++++++++++++++++++++
   ++++s+++++++++++++++r+++++++++++++++r
   ++++.+++++++.+++++++++++++++++++++++.
   ..++......s.+s++r.+.r+s+.ts.r+.t.t...
   .....ts...tr..t...t.r+...r..ts..r....
   ...s.++....r+...s...t+.r...tttt......
   .+tt..s.t.....s.+.t.trts.s...........
   ..s....+s...........t.....s.....rts..
   .t.......r....t.t...r..tts.s.t.+.sr..
   ..tr.+..........t...+.rs...........+.
   ..t..r....r...r.+r..r.t......srs...+.
   ....t...++.+r.......t....t...rts...t.
   ...t...t...........r.rt.t......t.ts..
   .rs..........t..ts...s......s..s..r..
   ...sr.r..t.+....s....t.t.r.rt...r..s.
   .sst..+.s..t.......r.ssstt..t....t...
   .ss........r...r...r.r...t..rs..s....
   .+r.rs.......r........r...s....tr.s..
   ..r.....tst..rts......r.....s.r.t....
   ..rt...tr........+......r...tst......

Slice:

.. code-block:: text

   release: 36 window layouts in 36 cells of the map
   second: 36 window layouts in 35 cells of the map
   third: 36 window layouts in 35 cells of the map
   together: 74 of 153 cells
   .........
   ss+s+..t.
   .++rt.s+.
   ..+r.....
   .+...ss+s
   .+s..s.r.
   ..r++r++.
   ..+r..s..
   ..+++++s.
   .t+ttss+.
   ....s.rt.
   ...+s.r+.
   ..tt.t...
   .rttr+...
   ..t++....
   sr.t+r.t.
   .tsr..+r.

Hand-off
--------

``make handoff`` in the working tree on the release layouts (equal
DEFs). The standalone SDCs give the project's worst setup and hold slacks
and every port's slack within 0.001 ps at both levels, in both modes and
at every corner. Flat timing passes in both modes at SS and FF (func
setup +44.9 ps at SS, hold +8.8 ps at FF, shift setup +3,996.7 ps at SS),
and the clock insertion is 367.8, 287.0 and 248.8 ps with a skew of 52.0,
35.9 and 33.3 ps at SS, TT and FF. The first run failed its port arcs:

.. code-block:: text

   shift  slow     scan      output           1 of 16 ports untimed in a view FAIL
   port arcs FAIL

``scan_out[15]`` was untimed in the flat view, which held ``scan_en`` at
1 and so also the test enables of the top's new clock gates, where the
timer passes no clock; chain 15 now ends behind such a gate. The flat view
now holds the scan flip-flops' SE pins, as the shift SDC does (commit
41feee0), and the check passes: every scan port is timed in both views,
and the widest gap is 0.55 ps, the clock-to-output of ``scan_out[14]`` at
TT, against the 1 ps bar. Release 1.1's three arcs beyond the bar are
gone with the buffer at the slice's ``clk`` pin.

Not run, and open
-----------------

* No scan test patterns were generated, and no run takes traffic after
  scan shift, which the documents now require to be followed by a core
  reset.
* The top's drc draws with further seeds ran beside the record and
  release runs at two and three threads, which set their times.
* Why the slice's routing stage keeps more SLVT cells than in 1.1 was not
  traced.
* The power figures rest on the register file's typical model, which
  charges every clock edge alike, and on the 3 mW an instance of the
  limits. The saving is an estimate of that kind (integration notes,
  Power).
