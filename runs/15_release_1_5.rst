Run 15: release 1.5, release 1.4's function in the RTL, closed at 1 GHz
=======================================================================

Release 1.5 takes release 1.4's change of function (``eco/trimmed_cut``)
into the RTL and the bench and closes the block at a second, faster
speed grade: ``clk`` at 1.000 ns (1 GHz) at the same slow corner, with
the same uncertainty, OCV, scan flops and clock gates, while the same
netlist and layouts keep the 850 MHz grade (1.176 ns). The flow closes
the 1 GHz constraints, and both grades are judged on one pair of
layouts. The layouts were built at commit 58029a4, in a clean clone and
again in a worktree, with equal DEF and GDS (below).

The 850 MHz grade is signed off: ``SIGNOFF PASS spray_slice`` and
``SIGNOFF PASS spray_top`` with the release bars. The 1 GHz grade is not:
both its configurations end ``SIGNOFF OPEN``, every check passing but the
locked bench's run ``resets``, which fails at a 1.000 ns clock on release
1.4's RTL as well, and the checks that need that run (``tb/pending``).
Timing closes at 1 GHz at both levels and flat: slice setup +46.3 ps and
hold +9.8 ps, top +118.3 ps and +6.6 ps, flat +42.8 ps and +7.0 ps.

.. image:: pictures/15_slice.png
   :width: 300
   :alt: the slice with its worst 1 GHz setup path, from u_scoreboard.wb_limit[4] to u_scanner.s2_holes_q[0]

.. image:: pictures/15_top.png
   :width: 300
   :alt: the top with its worst 1 GHz setup path, from u_ingress_txreq0.lane_valid to u_registers.g_counter[2].count[31]

The pictures draw each level's worst setup path at 1 GHz (mode ``func``,
SS, on the flow's extraction) over the layout (``make path-pictures``).
In the slice it runs from ``u_scoreboard.wb_limit[4]`` to
``u_scanner.s2_holes_q[0]`` (+42.8 ps), the scanner's search from the
flow's limit. At the top it runs from ``u_ingress_txreq0.lane_valid`` to
``u_registers.g_counter[2].count[31]`` (+111.9 ps), a counter's
increment in the register block.

The base of the spin
--------------------

Commit edc4adc copies the whole lock, the two 1 GHz limits files
included, applies ``eco/trimmed_cut/rtl.patch`` to ``rtl/`` and ``tb/`` (so
``tb/`` equals the locked bench) and points ``make signoff``, ``make
handoff``, ``make port-trace`` and CI at this tree with the 850 MHz
configurations. ``signoff lock`` passed, and ``bash .ci/run`` in a clean
clone of edc4adc passed in 872 s, with other runs on the machine. The
port traces of the twelve runs take release 1.4 (435cc4b with its patch)
as their reference and were equal at every RTL change of this run
(``port-trace PASS: 12 of 12 traces equal to 435cc4b with
eco/trimmed_cut/rtl.patch``, also in the release build).

Commit 63fb1f1 adds the 1 GHz grade: ``signoff/spray_slice_1ghz.toml``
and ``signoff/spray_top_1ghz.toml`` include the locked limits unchanged,
``designs/*_1ghz.json`` give ``clk`` 1.000 ns, the func SDCs
``constraints/spray_*_1ghz.func.sdc`` hold the top's port budgets of 400,
451 and 502 ps, and each top configuration names its own grade's slice
report. Without the 1 GHz limits files the lock check fails (``fail
files: 2 of 8 locked files are missing or changed``, ``LOCK FAIL``), and
a top whose grade's slice report is missing fails its power check
(``macro.report: there is no file build/signoff/spray_slice/report.json``,
seen in a record run of the 850 MHz top below).

The trial, by path class
------------------------

The folded RTL with the 1 GHz constraints went through the whole flow
(placement takes 2 minutes for the slice, the top's about 3), and every
placement and ECO stage now writes the worst path of each path class with
its logic depth and wire delay (``reports/place_classes.txt`` and
``eco_classes.txt``). The arithmetic of the issue (1.3's slacks less
176 ps) gave about -120 ps in the slice; the flow, now repairing against
1 GHz, closed the slice at +15.7 ps after the ECO with 15.3% SLVT cells
(7.6% in 1.3) and the top at +107.2 ps. Flat timing of the trial at 1 GHz
read +27.4 ps setup and +25.4 ps hold at SS. The slice's classes after
the ECO (ps, depth in cells, data time and wire delay in ps):

.. code-block:: text

   class                        slack depth   data   wire  share  start -> end (endpoints)
   read register, bypass         41.5    25  829.7   12.8   1.5%  u_scoreboard.wb_addr[6] -> u_scoreboard.read_entries[70] (976)
   selection, score stage        37.5    24  834.8   24.9   3.0%  u_selector.score_event[0] -> u_selector.choose_equal[8] (196)
   selection, choose stage      146.2    17  719.7   28.4   4.0%  u_selector.update_event[53] -> u_selector.update_path[2] (167)
   update                        28.6    23  815.1    4.6   0.6%  u_scoreboard.held_floor[2] -> u_scoreboard.wb_limit[2] (2000)
   scanner                       27.2    32  833.3   10.5   1.3%  u_path_update.scan_addr[0] -> u_scanner.s2_holes_q[1] (472)
   result fifo                   15.7     3   83.4    1.9   2.3%  u_dec_fifo.out_result[27] -> dec_result[27] (2356)
   macro inputs                  93.3    10  652.2   88.6  13.6%  u_queue.count_q[0] -> u_scoreboard.g_bitmap[0]...u_icg/ENA (632)
   queue and issue               44.7     4  179.3    0.5   0.3%  req_event[18] -> u_queue.lane_event_q[0][18] (6158)
   other                         22.8     2   66.7    6.7  10.0%  u_issue.init_done -> init_done (225)

At placement the same classes read +49.5 (bypass), +76.6, +182.0, +62.8
(update), +54.4 (scanner) and +25.1 ps (result FIFO, on the output
budget). The top's classes after the ECO, all above 100 ps:

.. code-block:: text

   class                        slack depth   data   wire  share  start -> end (endpoints)
   ingress into dispatch        118.4    23  736.7    3.2   0.4%  u_ingress_ack0.held[97] -> u_dispatch.req_event[10] (572)
   spine to the slices          164.6     9  544.5   74.0  13.6%  u_dispatch.req_event[39] -> u_slice6/req_event[39] (2936)
   column merges                143.4    14  636.8   23.0   3.6%  u_slice1/rtx_valid -> g_column[0]...lane_result[21] (9426)
   east merge                   147.5    21  711.3    9.6   1.3%  u_east_merge...used[0] -> u_east_merge...used[2] (4261)
   result ports                 123.2     8  260.3   14.4   5.5%  dec1_ready -> u_port_dec1.out_valid (1312)
   ingress                      155.1     7  340.5   10.5   3.1%  ack0_valid -> u_ingress_ack0.held[45] (625)
   register block               107.2    20  742.6    6.7   0.9%  u_ingress_ack0.lane_valid -> u_registers.g_counter[0].count[31] (1473)

Every slice class is logic-bound (wire delay 1 to 4% of the data time
on the register paths), so the fixes went into the RTL and the budgets,
not the floorplan. The slice's worst, the result FIFO's output, is set by
the output budget rather than by logic (three cells, 83 ps of data).

Fixes, and what each gained
---------------------------

==============================================  ============  ===========  =========
Step (commit)                                   Slice setup   Slice SLVT   Top setup
                                                after ECO     share        after ECO
==============================================  ============  ===========  =========
Trial: folded RTL, 1 GHz constraints (63fb1f1)  +15.7 ps      15.3%        +107.2 ps
Scanner compares a cycle early, slice output    +37.2 ps      15.4%        +52.0 ps
budget 76.5%
Update source judges both floors at once        +34.7 ps      11.5%        +113.0 ps
(093cfc7, both changes)
Spare cells on the focus units' logic (58029a4  +42.4 ps      15.9%        +111.0 ps
release layouts)
==============================================  ============  ===========  =========

* Slice outputs: the trial's flat timing showed the top using at most
  627.5 ps (62.8%) before a slice input and about 665 ps after a slice
  output, against budgets of 700 and 800 ps. The 1 GHz slice SDC now
  gives the top 76.5% after an output (765 ps), which keeps inside the
  slice the 235 ps that the 850 MHz grade gives it after its outputs, so
  the grades cannot part on an output path. The result FIFO class went
  from +15.7 to +37.2 ps.
* Scanner (``spray_scanner.sv``): stage 1 compared the address entering it
  with the addresses one and two events ahead, and those compares selected
  the cursor ahead of the subtraction and the hole search (XNOR, AND4 and a
  fan-out of 13, about 90 ps). They are now registered a cycle early on
  the address that enters stage 1 next (``s0_addr``, the selector's update
  address), with assertions that check them against the address
  compares. The scanner class went from +27.2 to +41.4 ps; its worst path
  now starts at the write-back floor.
* Update source (``spray_update_source.sv``): the reorder point was compared
  with the limit after a multiplexer that waited for the floor
  subtraction. Both choices of the new floor are now judged at once and
  ``cum_later`` picks one. A SAT miter of the old and new module
  (the synthesis front end's ``miter -equiv`` and ``sat -prove-asserts``)
  proved them equal, and failed on a copy with the last multiplexer's
  arms swapped. The slice's SLVT share fell from 15.4% to 11.5%.
* Spare cells (below) moved every slice cell again and took the SLVT
  share back to 15.9%, with +42.4 ps after the ECO. The share stays within
  the 25% limit but above 1.3's 7.6%; the 1 GHz period needs the faster
  cells on the scanner, update and bypass cones, and the LVT recovery
  after routing keeps only cells with 20 ps of slack.

Each RTL change kept both mutant bars of both levels, checked with the
850 MHz configurations before it landed (the 1 GHz mutant check cannot
run, below): slice 28 of 30 and 16 of 20, top 27 of 30 and 18 of 20
(1.4: 29/30 and 17/20, 27/30 and 18/20). The bypass class (+46.7 ps in
the release) and the two selection stages were left as they are, so
the three attempts of the issue's plan were not needed: 1 GHz closed at
the first.

Spare cells
-----------

In 1.4 the nearest spare groups lay 12.5 um from the flow-wide logic that
the change rewired, and the change cost 39 ps of setup. The cause was that
the focus units (where a change is likeliest) were matched by instance
name, which in the flat netlist matches only their registers, so their
logic never pulled a group near. The focus now also takes the fan-in cone
of every focus register's data pins (the update stage into
``u_scoreboard.wb_*`` and ``u_selector.update_*``, the path updater and the
scanner in the slice; the register block and the merges at the top),
computed after the first global placement. Every focus cell is held to
the focus reach from insertion to the finish, which fails on a miss and
lists, for the farthest cells, their distance after each stage.

The planned 9 um (slice) and 18 um (top) were not reached. The cones hold
12,406 cells in the slice and 14,299 at the top, about half of each
level's row area, and covering them within 9 and 18 um took 84 and 40
groups (2.8% and 1.7% of the cells, against the plan's 1%), after which
timing-driven placement still moved 19 slice cells out to 9.9 um and rows
of the east merge's FIFOs out to 21.2 um (trial builds, not kept). At
1%, 30 and 27 groups hold the cones within 17 and 24 um:

.. code-block:: text

   slice: farthest focus unit cell from a group 14.3 um (_30295_), planned within 17.0 um
          focus cells 12406 listed at insertion, 559 removed since, 0 beyond 17.0 um
          focus cells beyond 17.0 um by stage: insertion 0, place 0, cts 0, route 0, eco 0, finish 0
   top:   farthest focus unit cell from a group 21.5 um (g_column[2]...row_data[18]), planned within 24.0 um
          focus cells 14299 listed at insertion, 14 removed since, 0 beyond 24.0 um

Over the same cone cells, release 1.4's groups reached 16.6 um in the
slice and 20.9 um at the top, so the change bounds the reach and traces
it rather than shortening it much. The trial metal-only change
(``eco/example``) passed its metal ECO in the slice, and its changed
slice's views equal the release's abstract and differ from its Liberty
by at most 0.011 ps. At the top the router left three end-of-line
markers on M2 between the spare group's tie net and the new net at
``spare_g01_inv_1`` (``Lef58EolKeepOut``, ``Lef58SpacingEndOfLine`` at
(61.06, 169.97) um) after its three reroute rounds, so the top's trial
change stopped there. The slice's changed layout passed ``frozen`` with
``base_layers`` and ``clock_tree`` kept (27 of 27 items, in a trial
configuration that is not committed, as in run 13, with the except list
``spare_g07_low`` and ``eco_spare_inverted``); no other check ran on it. A trial of the
reroute with a reach doubling each round took in no further net (the
group's own cells fill 4 um around the marker) and was not kept.
``eco/release_1_5.sha256`` holds the checksums of 1.5's final DEFs and
GDS, and ``make eco-base`` checks a later change's base against it.

The locked bench at 1 GHz
-------------------------

The locked bench fails run ``resets`` at a 1.000 ns clock, on release
1.4's RTL (commit edc4adc, before any RTL change of this run) as on
1.5's, while it passes at 1.176 ns:

.. code-block:: text

   MISMATCH bench broke usage rule 2: txreq0#2785@1250 flow 566 psn 306254 lookback 0 above the highest cum_psn 0 (cycle 1250)
   %Error: spray_path_update.sv:448: Assertion failed in spray_tb.dut.u_slice6.u_path_update.new_packet_in_window

A request that the random traffic left on a transmit-request port
through the core reset is taken in the first ready cycle after it, when
the bench has already written off its flow, so the bench stops on its
own usage rule 2. The same failure ends the 1 GHz coverage and mutant
checks, which need every run to pass, and the gate-level runs of
``resets``. ``tb/pending`` lists them under ``spray_*_1ghz``, and
``tests/proposed/bench_reset_withdraws_traffic.patch`` takes the
generated words off the ports on the first reset edge; with it the
twelve runs passed at both periods on this RTL (``signoff run --only
bench`` of ``spray_slice_1ghz`` and ``spray_slice``, 15 of 15 items each).
Until the lock takes it, the coverage and mutant bars are measured with
the 850 MHz configurations on the same RTL and bench.

Mutants
-------

Six slice and five top mutants survive the 850 MHz draw (slice 28 of 30
and 16 of 20, top 27 of 30 and 18 of 20, bars 85% and 70%). Each was read
against the RTL and the bench and run on copies of the RTL with the
mutant applied, on the twelve locked runs and on four proposed runs
(``tests/proposed/bench_survivor_cases.patch``; each proposed run passes
on this RTL and fails on its mutant in the simulator, seed 1). Slice 104
is new with this release's update-source change: the old text drew its
stale term through a multiplexer, the new one in each of the two
branches, and the write-back branch's term needs an acknowledgment
2,017 to 2,047 below the floor right behind its flow's previous event,
which usage rule 4 allows but the bench's random traffic never sends.
``tb/pending`` lists the four proposed runs under project keys until
the lock takes them.

.. list-table::
   :header-rows: 1
   :widths: 6 5 8 30 10 41

   * - Level
     - No.
     - Kind
     - Site
     - Verdict
     - Case or argument
   * - slice
     - 6
     - all
     - ``spray_cursor_registers.sv:46``, bit 7 of cursor row 46 inverted at the flop output
     - real
     - ``rows``, whose second hole in every flow is found from the stored cursor
   * - slice
     - 8
     - all
     - ``spray_issue.sv:59``, reset value of ``transmit_stages`` is ``4'b0001``
     - equivalent
     - The stray bit shifts out four edges after reset, and ``issue`` waits 128 edges for
       ``init_done``
   * - slice
     - 90
     - control
     - ``spray_path_update.sv:151``, ``open_request`` is the ``open`` bit for acknowledgments too
     - invisible
     - The ingress never sets ``open`` in an acknowledgment's event
   * - slice
     - 104
     - control
     - ``spray_update_source.sv:145``, stale term of ``reorder_later_floor`` stuck at 1 in the
       write-back source
     - real
     - ``stale_far``, an acknowledgment 2,040 below the floor right behind its flow's previous
       event
   * - slice
     - 106
     - control
     - ``spray_scoreboard.sv:260``, ``wb_valid`` stuck at 1
     - real
     - ``reset_unopened``, a flow used without an open after a core reset
   * - slice
     - 108
     - control
     - ``spray_scanner.sv:311``, ``out_cursor_write_q`` stuck at 1
     - invisible
     - A transmit request's forwarded value never moves a later event's scan start
   * - top
     - 7
     - all
     - ``spray_sram.sv:34``, bit 2 of slice 6's flow-state write word (limit bit 2) stuck at 0
       at the macro's ``wdata_in``
     - real
     - ``rows``, whose second hole in every flow is found from the stored limit
   * - top
     - 10
     - all
     - ``spray_cursor_registers.sv:41``, slice 4's cursor row 95 written for address 91
     - real
     - ``rows``
   * - top
     - 18
     - all
     - ``spray_clock_gate.sv:9``, clock of slice 4's retransmit FIFO entry 2 inverted at the
       gate cell's ``CLK``
     - invisible
     - The entry is written half a cycle early and read in that cycle only when the FIFO is
       full, which issue prevents
   * - top
     - 93
     - control
     - ``spray_register_access.sv:47``, read-data gate always enabled (reset term stuck at 1)
     - real
     - ``reset_reads``, where a read that the core took before ``rst_n`` fell returns the old value
   * - top
     - 99
     - control
     - ``spray_cursor_registers.sv:41``, slice 7's cursor row 69 never written
     - real
     - ``rows``

Survivors 8, 90, 108 and 18 were argued from the RTL and not proved.
Slice 6 and top 7, 10 and 99 are the kinds that ``make flow-rows`` already
targets; that own test was not run on these mutants in this run.

Sign-off
--------

The layouts of 58029a4 were built in a clean clone (``make signoff``,
about 8 minutes to both GDS and views on 8 threads) and again in a
worktree at the same commit. Both builds gave the same bytes:

.. code-block:: text

   82913af0...  build/spray_slice/final.def    1d37f667...  build/spray_slice/final.gds
   325da8e9...  build/spray_top/final.def      3d662dc1...  build/spray_top/final.gds

(full checksums in ``eco/release_1_5.sha256``). That ``make signoff`` ran
its four configurations with ``--release --record``, which the command
refuses (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), and its target ended with status 0
because the list of failed runs was removed by hand while the own checks
ran; only its build and its own checks count here. The sign-off then ran
in the same clone: both 1 GHz configurations whole with ``--record``, the
850 MHz figure checks with ``--record`` and ``--only``, and, once the
record was committed (17c975d), both 850 MHz configurations whole with
the release bars. The 1 GHz configurations were not run with the release
bars, since their open items fail there by construction.

.. code-block:: text

   SIGNOFF OPEN spray_slice_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=13311 cell_area_um2=5290.9 power_mw=47.162 period_ns=1 setup_slack_ns=0.04625 hold_slack_ns=0.009797
   SIGNOFF OPEN spray_top_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... die_area_um2=1.4364e+05 cell_area_um2=5005.9 power_mw=385.8 period_ns=1 setup_slack_ns=0.11826 hold_slack_ns=0.006556
   PASS  drc          3 of 3 items passed, 3316 s
         note: the deck ran on 297 of the die's 1482 windows; --seed draws others
   SIGNOFF PASS spray_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=44.049 period_ns=1.176 setup_slack_ns=0.062053 hold_slack_ns=0.009797
   PASS  mutants      2 of 2 items passed, 1097 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spray_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... die_area_um2=1.4364e+05 cell_area_um2=5005.9 power_mw=359.69 period_ns=1.176 setup_slack_ns=0.22767 hold_slack_ns=0.006556
   PASS  drc          3 of 3 items passed, 2661 s
   PASS  levels       1 of 1 items passed, 0 s

The slice at 1 GHz took 29 minutes at ``-j 8`` and the top 56 minutes at
``-j 10``, 55 of them in the drc; under the release bars at 850 MHz the
slice took 26 minutes at ``-j 12`` and the top 45 at ``-j 14``, with the
hand-off and CI on the machine beside them. The 850 MHz top passed
``levels`` on its own grade's slice report. The 1 GHz top read its own grade's slice
report, and the 850 MHz top's first record run, made before the 850 MHz
slice report existed, stopped its power check on that (``macro.report:
there is no file build/signoff/spray_slice/report.json``).

Own checks
----------

In the clean clone, on the release layouts:

.. code-block:: text

   flat timing 1ghz func slow      setup +42.8 ps  hold +7.0 ps   u_slice0/u_scoreboard.wb_limit[4] > u_slice0/u_scanner.s2_holes_q[0]
   flat timing 1ghz func fast      setup +272.1 ps hold +7.3 ps
   flat timing 850mhz func slow    setup +218.8 ps hold +7.0 ps
   flat timing 850mhz func fast    setup +360.1 ps hold +7.3 ps
   flat timing 850mhz shift slow   setup +3896.3 ps hold +7.0 ps
   flat timing 850mhz shift fast   setup +4792.5 ps hold +7.3 ps
   top before the slice inputs at most 620.0 ps (62.0%, budget 70.0%)     (1 GHz, SS)
   slice before its outputs at most 121.7 ps (12.2%, budget 23.5%)       (1 GHz, SS)
   clock insertion 360.0 / 284.2 / 249.5 ps, skew 33.0 / 31.9 / 39.5 ps (SS / TT / FF, limits 595 and 100)
   spine M4 48.1%, M6 48.5% of the tracks at most (limit 50%)
   slvt share: slice 15.9%, top 5.9%, flat 15.0% of 296,312 cells (limit 25%)
   scan flush: slice 2 chains of 3,600, top 17 chains of up to 4,138, every scan flop on a chain, spares off them
   xcheck PASS; shift-traffic PASS (41,979 lines from cycle 23); shift-traffic-probe PASS
   check-placed-slice 14 passed; equiv-slice: place.v equals the RTL of spray_slice
   port-trace PASS: 12 of 12 traces equal to 435cc4b with eco/trimmed_cut/rtl.patch

Hand-off
--------

``make handoff`` in the worktree on the same layouts passed whole in
6,010 s with CI and the 850 MHz sign-off beside it (standalone SDCs 528 s,
their check 346 s, flat timing and clock insertion 3,430 s, port arcs
1,705 s). The package holds a standalone SDC for each level, mode
(``func``, ``func_1ghz``, ``shift``) and corner, and the project SDCs of
both grades:

.. code-block:: text

   top    func_1ghz slow            111.937     111.937         6.800       6.800    780           0.000  ok
   top    func   fast            372.018     372.018         7.342       7.342    780           0.000  ok
   standalone SDC check PASS (slacks within 1 ps)
   shift: widest gap 0.54 ps (typical, clock-to-out of scan_out[13]) of every port, tolerance 1.0 ps
   port arcs PASS

Release 1.5 against 1.4
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 21 21

   * - Target
     - Limit
     - 1.4 (run 14, 850 MHz)
     - 1.5 at 1 GHz
     - 1.5 at 850 MHz
   * - Setup at SS, sign-off
     - 0 ps
     - slice +17.1, top +164.8 ps
     - slice +46.3, top +118.3 ps
     - slice +62.1, top +227.7 ps
   * - Setup at SS, flat
     - 0 ps
     - +5.7 ps
     - +42.8 ps
     - +218.8 ps
   * - Hold at FF (and SS), sign-off
     - 0 ps
     - slice +9.5, top +7.0 ps
     - slice +9.8, top +6.6 ps
     - the same netlist and hold
   * - Hold, flat, SS / FF
     - 0 ps
     - +8.6 / +8.5 ps
     - +7.0 / +7.3 ps
     - +7.0 / +7.3 ps
   * - Clock insertion, flat, SS / TT / FF
     - 595 ps
     - 350.6 / 276.7 / 243.9 ps
     - 360.0 / 284.2 / 249.5 ps
     - the same
   * - Clock skew, flat, SS / TT / FF
     - 100 ps
     - 32.6 / 28.6 / 35.7 ps
     - 33.0 / 31.9 / 39.5 ps
     - the same
   * - Workload power, slice / block
     - 59.0 / 490 mW
     - 43.63 / 356.18 mW
     - 47.16 / 385.8 mW
     - 44.05 / 359.69 mW
   * - SLVT share, slice / top / flat
     - 25%
     - 7.6 / 4.5 / 7.3%
     - 15.9 / 5.9 / 15.0%
     - one netlist
   * - Static IR drop, slice / top
     - 0.7 / 2.3%
     - 0.491 / 0.561%
     - 0.607 / 0.617%
     - slice 0.579%, top 0.576%
   * - Outline, slice / top
     - 17,700 / 184,100 um2
     - 12,978 / 139,397 um2
     - 13,311 / 143,644 um2 (slice 81.49 by 163.35 um, top 371.5 by 386.6 um)
     - one layout
   * - Slice utilisation, routed
     - 54% (plan)
     - 57.0%
     - 57.0%
     - one layout
   * - Top port budgets (ack, txreq, dec and rtx)
     - specification
     - 470, 530, 590 ps
     - 400, 451, 502 ps
     - 470, 530, 590 ps
   * - Slice budgets outside, before inputs / after outputs
     - top's share
     - 70 / 80%
     - 70 / 76.5% (top uses at most 62.0% before inputs; slice 12.2% before outputs, flat)
     - 70 / 80%
   * - Cells placed, flat
     - about 208,000
     - 280,861
     - 296,312
     - one netlist
   * - Hold and delay cells at the top
     - 2,092
     - 1,424 (928 and 496)
     - 1,063 (841 hold, 222 lane delay)
     - one netlist
   * - Spare cells, focus units and their logic within
     - slice 9, top 18 um (plan)
     - registers only: 13.4 / 25.5 um
     - logic included: 14.3 / 21.5 um (held to 17 / 24 um)
     - one layout
   * - Mutants, all / control
     - 85% / 70%
     - slice 29/30, 17/20; top 27/30, 18/20
     - not run (bench run ``resets`` open)
     - slice 28/30, 16/20; top 27/30, 18/20
   * - Line and branch coverage
     - 90%
     - 100% / 99.0%
     - not run (bench run ``resets`` open)
     - 100% / 99.0% at both levels
   * - Bench runs
     - 12 pass
     - 12 pass
     - 11 pass, ``resets`` fails (locked bench)
     - 12 pass
   * - Port traces against release 1.4
     - equal
     - (reference)
     - 12 of 12 equal
     - one RTL
   * - CI (``bash .ci/run``)
     - about 20 minutes, idle machine
     - not run
     - passed in 24.0 minutes on an idle machine (c018930)
     - (both grades in one run)

CI
--

``bash .ci/run`` at 6a02ee4 in a clean clone with an empty HOME passed in
4,641 s, at the lowest priority beside the 850 MHz release sign-off and
the hand-off; that time measures the load, not CI. Its lanes: top
function at 1 GHz 1,279 s (``SIGNOFF PARTIAL`` with bench, coverage and
mutants open on the pending run), top function at 850 MHz 4,116 s, slice
placement 876 s, the slice's early sign-off 479 s beside its own checks
292 s and the top's early sign-off 269 s, then the slice's function runs
at 1 GHz 814 s and at 850 MHz 2,390 s.

Again at c018930 (the same code) on an otherwise idle machine it passed
in 1,437 s (24.0 minutes): top 1 GHz 411 s, top 850 MHz 1,050 s, slice
placement 132 s, the slice's early sign-off 306 s beside its checks
136 s and the top's early sign-off 268 s, the slice function runs 310 s
and 591 s. That is above the 20 minutes aimed at, because both grades run
the whole function set while the 1 GHz bench run is open; once the lock
takes the bench change, the 850 MHz lane can go back to lock and design.

Not checked
-----------

* The 1 GHz grade under the release bars: its open items fail there, and
  it was not run so. The drc ran the release draw at both levels in the
  1 GHz runs and no further seed.
* The 850 MHz function checks at gate level and the bench ran in the
  850 MHz runs only; the proposed bench changes were run in the
  simulator and, for the reset change, by ``signoff run --only bench``,
  not through a whole sign-off.
* The mutant survivors 8, 90, 108 and 18 are argued, not proved.
* The trial metal-only change at the top stopped on three router
  markers; ``routing``, ``equiv`` and ``slack`` were not run on the
  changed slice.
* The path classes come from the flow's own timing; only the worst path
  of each class is listed.
