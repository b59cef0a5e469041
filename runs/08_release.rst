Release 1.0: post-route ECO, outline goals, hand-off views
==========================================================

Run: ``make signoff`` in a clean clone. The clone was built at commit
9e2fcd3 and then moved to commit 7bcf933, which changes only the options of
the sign-off target, so ``make`` found every stage up to date there. It
ran ``signoff run signoff/spray_slice.toml --release -j 8``, which passed,
and ``signoff run signoff/spray_top.toml --release -j 12``, which failed
only on ``record`` (see Top sign-off). The top's figures were renewed with
``signoff run signoff/spray_top.toml --record --only placement,slack``
on the same layout and committed (02d7744), and the top's release run was
repeated at that commit. ``make handoff`` and the own checks ran in the
same clone beside the sign-off runs. Release 1.0 is commit 02d7744, which
differs from 7bcf933 only in the top's rows of ``runs/signoff.csv``.

.. image:: pictures/08_top.png

.. image:: pictures/08_slice.png

What changed
------------

Post-route ECO. Both levels now pass through ``flow/eco.tcl`` between
routing and finish (commit f483eec). It reads the routed database,
extracts the wires, and repairs slew, load, fanout, setup and hold in
modes ``func`` and ``shift`` at the slow and fast corners at once, with
mode ``shift`` in scenes of its own. It keeps the route stage's setup
margin (10 ps) and half its hold margin (5 ps). The full 10 ps of hold
took some 570 buffers in the slice for 3 ps, in a trial on run 07's
routed slice. Changed cells are legalised, only the nets whose pins
changed or moved are routed again, and the fill goes back in. The stage
lists every added, resized and moved cell and every changed net, and
writes ``eco.odb``, ``eco.def`` and ``eco.spef``.

Outline goals. The locked limits now bound the die area at 17,700 um2 for
the slice and 184,100 um2 for the top. The floorplan script still derives
both outlines from the netlist (17,611 and 183,213 um2).

Tests for the surviving mutants. New bench cases catch the two gaps of
run 07 (the scanner's lower-half leaves 220 and 234, a source's
``in_use[2]``). The specification now fixes the idle decision latency at
exactly 9 cycles, the LFSR's taps and seed, the return merge's turns and
the register access bound, and the bench checks each. The three slice
survivors that remain are argued from the RTL in the verification plan.

Hand-off. ``make handoff`` writes the top's abstract and Liberty at three
corners, standalone SDCs for each level, mode and corner with a check
against the project's constraints, the flat timing reports with a summary,
and a table of the top's Liberty arcs beside flat timing.

CI. The parts of ``make ci`` run side by side in three lanes on 12
threads.

Stages
------

Flow extraction, as in run 07.

=====================  =========  ====  ========  ======  ==========
Slice stage            Setup WNS  TNS   Hold WNS  Cells   Router DRC
=====================  =========  ====  ========  ======  ==========
Synthesis              met        0               38,180
Placement              -41.6 ps   -228  +10.0 ps  43,906
Clock tree             -13.6 ps   -23   +10.0 ps  43,299
Global route           +4.1 ps    0     -0.9 ps   43,299
Global route repaired  +17.8 ps   0     +10.0 ps  43,628
Detailed route         +24.5 ps   0     +9.4 ps   43,628  0
ECO                    +24.5 ps   0     +9.6 ps   43,656  0
=====================  =========  ====  ========  ======  ==========

=====================  =========  ====  ========  ======  ==========
Top stage              Setup WNS  TNS   Hold WNS  Cells   Router DRC
=====================  =========  ====  ========  ======  ==========
Placement              +150.3 ps  0               34,060
Clock tree             +225.6 ps  0     +10.0 ps  35,222
Global route repaired  +166.2 ps  0     +10.0 ps  40,198
Detailed route         +174.0 ps  0     +4.7 ps   40,198  0
ECO                    +174.0 ps  0     +10.5 ps  40,440  0
=====================  =========  ====  ========  ======  ==========

The slice's stages repeat run 07's to the picosecond until the ECO. The
top's differ from run 07's (placement +96.6 ps, detailed route +129.1 ps
and +9.1 ps) although its scripts and RTL did not change: its inputs are
the slice's views, which the slice's ECO moved by a few hold buffers, and
the top's placement follows such small changes. Its hold after detailed
routing was 4.7 ps, on the scan input of ``u_port_rtx0.skid_data[19]``.

ECO stage
---------

.. code-block:: text

   slice                                   top
   before  func fast  hold   9.4 ps        before  func fast  hold   4.7 ps
   after   func fast  hold   9.6 ps        after   func fast  hold  10.5 ps
   84 changes, 56 nets routed again        742 changes, 503 nets routed again

   cell resized  rebuffer5316 BUFx4_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
   net added     net11680: hold11749/Y u_port_rtx0.skid_data\[19\]$_DFFE_PP_/SI

Setup slack, the limits (no violation before or after) and the slow
corner's setup did not move at either level. In the slice the ECO added
28 hold buffers, all at scan inputs and register inputs that met 5 ps
already: the repair pads endpoints that meet hold narrowly
(``tools/README.rst``). In the top it added 242 hold buffers, 64 of them
on scan inputs in the east merge, and resized 10 buffers that drive nets
into the slices. Incremental routing of the changed nets left no router
marker at either level and took under 15 s.

Slice sign-off
--------------

SIGNOFF PASS with the release bars, 29 checks passed, 5 not applicable,
in 45 minutes beside the hand-off run.

==========================  ============  ==========================
Figure                      Value         Limit
==========================  ============  ==========================
Setup slack, func SS        +36.2 ps      0
Hold slack, func FF         +9.2 ps       0
Clock latency, SS           183 ps
Clock skew                  13.7 ps
Port skew                   5.1 ps
Clock slew                  35.5 ps       60 ps
Utilisation                 56.4%
Die area                    17,611 um2    17,700 um2 (goal)
Router violations, DRC      0, 0          0
Static IR drop              0.648%        0.7%
Power (workload)            69.1 mW
Lines, branches covered     100%, 99.5%   90%
Mutants caught              29 of 30      85%
Control mutants caught      18 of 20      70%
==========================  ============  ==========================

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1083 s
           note: not a full proof: 20 of 38824 compare points rest on 20000 random cycles
           (u_scoreboard.read_limit[0], u_scoreboard.read_limit[1], u_scoreboard.read_limit[2] and 17 more)
   PASS  drc          3 of 3 items passed, 2163 s
           note: the deck ran on 38 of the die's 190 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2511 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS spray_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's sign-off figures equal run 07's: the hold buffers that the ECO
added sit on paths with more than the worst slack.

Top sign-off
------------

The first release run of the top, at 7bcf933, passed every check but the
record:

.. code-block:: text

   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 6205.7, recorded as 6079.4 (within 122)
           fail setup_slack_ns: 0.17746, recorded as 0.13804 (within 0.0235)
   SIGNOFF FAIL spray_top (not signed off): 29 passed; failed: record

The ECO's 242 hold buffers and the resized drivers added 2.1% of cell
area, and the new placement gave 39 ps more setup slack. A release
compares its figures with ``runs/signoff.csv`` and cannot write it in the
same run, so the figures were renewed by a run of their own and the
release run repeated on the same layout.

The release run at 02d7744 on the same layout:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3988 s
           note: the deck ran on 370 of the die's 1848 windows; --seed draws others
           note: 561611 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spray_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 67 minutes with ``-j 12`` beside CI. ``levels`` read the slice's
release report in the same clone.

==========================  ============  ==========================
Figure                      Value         Limit
==========================  ============  ==========================
Setup slack, func SS        +177.5 ps     0
Hold slack, func FF         +10.3 ps      0
Clock latency, SS           343 ps
Clock skew                  16.6 ps
Port skew                   11.0 ps
Clock slew                  39.5 ps       60 ps
Die area                    183,213 um2   184,100 um2 (goal)
Router violations, DRC      0, 0          0
Static IR drop, VDD / VSS   0.52%, 0.83%  2.3%
Power (workload)            570 mW
Lines, branches covered     100%, 99.7%   90%
Mutants caught              30 of 30      85%
Control mutants caught      20 of 20      70%
==========================  ============  ==========================

Against run 07 the top gained 39.5 ps of setup and 1.7 ps of hold. The
worst drop is the same as in run 07 to the hundredth of a percent, and
the segment carrying most current in the grid takes 4.8 mA on VDD and
2.5 mA on VSS. Every mutant of both draws is caught at this level.

Top drc on more windows
-----------------------

The top's drc checks 370 of the die's 1,848 windows in one draw. On the
release layout it also ran with two further seeds,
``signoff run signoff/spray_top.toml --only drc --seed 2 -j 4`` and
``--seed 3``, side by side in a clone at commit f483eec. Its DEFs equal
the release's but for the date line, and its top GDS equals the release's
but for the dates in the record headers, since the commits between changed
only the ECO's change list, documents and targets. Each took about
2.5 hours on 4 threads beside the other runs.

.. code-block:: text

   seed 2   PASS  drc  3 of 3 items passed, 8958 s
            note: 557761 markers lie in 14 rules that stock blocks break too, and are not judged
   seed 3   PASS  drc  3 of 3 items passed, 8926 s
            note: 557987 markers lie in 14 rules that stock blocks break too, and are not judged

No judged rule has a marker in any of the three draws. The map below
(``scripts/drc_windows.py``, one character a window of about 10 um, the
die's top row first) places each draw's window layouts by the centre of
their short shapes: ``r`` the release's draw, ``s`` seed 2, ``t`` seed 3,
``+`` more than one, ``.`` none. The draws favour the spine, where the
wiring is densest, and together cover 697 of the 1,848 windows.

.. code-block:: text

   release: 370 window layouts in 369 cells of the map
   second: 370 window layouts in 368 cells of the map
   third: 370 window layouts in 368 cells of the map
   together: 697 of 1848 cells
   ......t.t..........r..tr....trs..+....t...
   ..r....rt...t+..srs.rsr.s.......t..r.s..t.
   .t..t..+...s...r.......s.rr........s......
   ...rrs........t...r.r.+.sr.s..s..++..s.sr.
   ...t.......+s...t..++s.+..t.t....s..t.....
   .r.....r...s...stts..r....................
   ...ts.sr..........rs..t.....ss.....t.rt.s.
   .s...r.s...s..tr.s..........s....r..+t..t.
   .tr.r...tt...t.t.st..+r..r.......r.+tr....
   .+sr.t...+.s.....t.....r.....ss.+.....s...
   .s..+.+..sr..s....s....rtt....s..s+....t..
   rt.+....r+...s....tt+.r..t..r......t.+....
   .rt..s.....+....ss...r....t.t..t.+rrss..r.
   ....+r..s..t....r.r.....sst..tt.t...r.....
   ..t..s+.r.r..srr.............t.t.t.....t..
   ..........s....rr.........s....st..r......
   .ts....s...rr..s...+s.......s..s..r..r....
   .ss........r+s...r..ts....r..s..sr....+...
   .t..t.....t.r............t...t.r.s......s.
   .....s++s+++++r++++rrrs++++++++r.+++++++.t
   ts.r.+++++.t.++++++s.++++++++++++++++++..+
   rs.+s+++++rt.r++++++..++++++++++++++++++.+
   +++++s++++tr.+++++++++r++++++++++++.r+++s+
   ++++sr++++..+++++++++t.++++++++++++..+++r+
   +++s++++++.r++++++++++r+++++++++++t+++++..
   .s...........+.........r....rt..........r.
   .rt...r+.r.s..........s.s++.....rsr..rs...
   .rrs......s...t.r...r.s.....rs...t...+....
   .....t.s..tr..t.....r+...r..ts..r.t.......
   ...s.++....r+....s..t+.r...tttt.......s.s.
   .+tt...st.s...s.rst.trts.s...........rt.s.
   ..s....+s..........t......s.....rts..t....
   t........r....t.t...r..tts.s.t.+.sr....s..
   ..tr.+...........t..+.rs...........+t.....
   ..t..r.....r..r.+.r.r.t......s+.t..sr..r..
   ....t...++.+r....s..t....t...r+.....t..r..
   ...tr..t...r.......+.rt.t.....t..ts.......
   .rs..........t..trs..s......s.s...r..s.tt.
   ...sr.r..t.+...tsr...t.t.r.rt...r..s.s....
   .sst..+.s..t..r....r.ss+tt..t...rt...t....
   .ss........r...r...r.r...t..rs..s....s....
   .+r.rs.......r........r...s...t.r.s..s....
   .trt....ts.t.rts......r.r...+.r.t..t...r+.
   ..r...t.r........s...+......tst...........


Own checks
----------

On the release layout, in the same clone at commit 7bcf933: ``make
check-floorplan check-placed-slice equiv-slice spine-tracks slvt-share
scan-flush xcheck`` beside the slice's sign-off, and the flat timing and
clock insertion of ``make handoff``. Each exited 0.

===============================  ===========================  =========
Check                            Result                       Limit
===============================  ===========================  =========
Flat setup, func SS              +27.9 ps                     0
Flat hold, func SS / FF          +28.2 / +9.6 ps              0
Flat setup, shift SS             +5,357.0 ps                  0
Flat hold, shift SS / FF         +28.2 / +10.3 ps             0
Clock insertion SS / TT / FF     374.0 / 299.0 / 261.5 ps     595 ps
Clock skew SS / TT / FF          41.8 / 33.1 / 31.7 ps        100 ps
Trunk to the slice clock pins    169.4 / 138.2 / 123.3 ps     300 ps
Mean clk arrival, SS / FF        340.1 / 234.1 ps
Spine tracks, M4 and M6          45.9% (M6 alone 48.8%)       50%
SLVT share slice / top / flat    9.3% / 2.7% / 8.7%           25%
Slice utilisation, placed        55.8%                        54 +- 3%
Cells placed, flat               389,688
Scan flush                       2 + 17 chains                all pass
Four-state check                 RTL and flat netlist         no X
Placed slice against RTL         equal
===============================  ===========================  =========

The flat setup path is again the slice's scanner path
(``u_path_update.scan_addr[1]`` to ``u_scanner.s2_holes_q[5]`` in
``u_slice0``). The flat hold at FF rose from run 07's +9.1 ps to +9.6 ps,
on a scan input inside ``u_slice0``. Against the port budgets, the top
reaches the slice inputs at most 685.9 ps (58.3%, share 70%) after the
mean clock arrival, on a configuration word into ``u_slice6``, and the
slices reach their outputs at most 150.3 ps (12.8%, share 20%). Scan
chains 0 to 15 are 6,815 or 6,816 flops long and chain 16 is 87.

``make signoff`` ends in the top's sign-off when that fails, so in this
run its own-check step did not start. The checks above ran by hand in the
same clone, with the same targets.

Hand-off
--------

``make handoff`` at commit 7bcf933, in the same clone, took 116 minutes
beside the sign-off runs (standalone SDCs 586 s, their check 390 s, flat
timing and clock insertion 4,330 s, port arcs 1,606 s). It wrote every
view that the integration notes list: the GDS, netlist and SPEF of both
levels, the slice's abstract and Liberty, the top's abstract
(``spray_top.lef``) and Liberty at three corners, the project SDCs, twelve
standalone SDCs, the flat timing reports and their summary, and the
tables below.

Standalone SDCs against the project's, in fresh timing sessions on the
final netlists and parasitics (``sdc_check.txt``, slacks in ps):

.. code-block:: text

   level  mode   corner    setup project  standalone  hold project  standalone  ports  worst port gap  result
   slice  func   slow             27.949      27.949        28.240      28.240    512           0.000  ok
   slice  func   fast            103.915     103.915         9.641       9.641    512           0.000  ok
   slice  shift  slow           3674.333    3674.334        28.240      28.240    512           0.001  ok
   top    func   slow            170.807     170.807        28.556      28.556    780           0.001  ok
   top    func   fast            360.187     360.187        10.508      10.508    780           0.000  ok
   top    shift  slow           5358.676    5358.676        28.556      28.556    780           0.002  ok
   standalone SDC check PASS (slacks within 1 ps)

The typical corner and the other shift rows agree as closely. With one
number of the slice's func slow file raised by 5 ps, the check failed on
373 ports while the worst slack stayed (commit 756971f).

The top's Liberty beside flat timing of the same ports, for the worst
flat port of each group (``port_arcs.txt``, ps):

.. code-block:: text

   corner   group     arc            port                 Liberty      flat      gap
   slow     ack       setup          ack0_valid             135.2     134.8      0.4
   slow     ack       hold           ack0_valid             197.9     193.1      4.8
   slow     ack       clock-to-out   ack1_ready             574.9     574.5      0.5
   slow     dec_rtx   setup          rtx1_ready             -56.1     -56.5      0.4
   slow     dec_rtx   hold           rtx1_ready             229.4     224.2      5.3
   slow     dec_rtx   clock-to-out   dec0_data[30]          666.2     665.8      0.5
   slow     register  setup          reg_req                264.5     264.2      0.3
   slow     register  clock-to-out   reg_rdata[21]          343.9     344.1     -0.2
   typical  txreq     setup          txreq1_valid            10.8      10.7      0.2
   typical  txreq     hold           txreq1_valid           176.6     173.9      2.7
   fast     ack       hold           ack0_valid             157.4     155.8      1.6
   fast     dec_rtx   clock-to-out   dec0_data[12]          393.8     393.5      0.3

Setup and clock-to-out agree within 0.5 ps at every corner, and the hold
requirements of the Liberty lie up to 5.3 ps above flat timing, on the
safe side. The setup figures are the arcs' own requirements, not slacks,
so a negative value means that data may arrive after the clock edge.
24 of the 258 ``ack`` inputs and 48 of the 130 ``txreq`` inputs have no
path in one of the two views and are only counted.

Not checked
-----------

* The top's drc ran on 370 windows a draw, three draws in all (697 of
  1,848 windows). LVS traces metal and vias to the cells' pins and
  extracts no devices. The top is signed off with the slices' Liberty
  views, and flat timing is the own check.
* The slice's proof against the RTL leaves 20 of 38,824 compare points
  (the scoreboard's ``read_limit`` registers) to 20,000 random cycles.
* ``make signoff`` stopped at the top's first release run, so its
  own-check step ran by hand in the same clone (see Own checks), and the
  flat timing and clock insertion came from ``make handoff``, not from
  ``make flat-timing clock-insertion``.
* The slice's release run is the one at 7bcf933. Release 1.0 (02d7744)
  differs from it only in the top's rows of the record, which the slice's
  run does not read.
* CI ran on a clean clone at 02d7744 beside the top's second release run,
  at the lowest priority, and passed in 56 minutes. On a clean clone of
  this record's commit (1608014) on an idle machine it passed in 16.0
  minutes (see the README).
* The ECO's hold margin of 5 ps and the router's padding add buffers where
  nothing fails. Its setup and limit repairs had nothing to do on these
  layouts, so their change path was exercised only by the hold buffers
  and the 10 resized drivers.

