Multipath spray controller: integration
=======================================

``spray_top`` is a hard block in ASAP7 with two speed grades, 1 GHz
(``clk`` at 1,000 ps) and 850 MHz (1,176 ps), which share one netlist and
one pair of layouts. It contains eight hardened ``spray_slice``
partitions, placed in two banks of four along a horizontal spine, with 64
register files (``fakeregfile_128x64``, eight a slice). Requests enter on
the west edge and results leave on the east edge, while the register and
scan ports sit on the south edge. Signals are routed up to M7, and M8 and
M9 carry the power mesh over the whole block.

Release 1.5 (run 15) builds the function of release 1.4 from its RTL and
adds the 1 GHz grade. The flow closes the 1 GHz constraints, and the
850 MHz constraints are judged on the same layouts. Ports, pin edges and
layers, modes, the ``ID`` value and the cycle behaviour are those of
release 1.4, and only the budgets that follow from the period differ
between the grades. The layouts are built anew, so the outline, cell
count, slacks, clock insertion, power and IR drop of release 1.5 are those
of run 15, for each grade. The figures from a layout in this note are
release 1.3's, on a die of 364.6 by 382.3 um with slices of 80.51 by
161.19 um and 280,861 cells in all, spare cells included. The section
"Release 1.5 against release 1.4" lists what changed for the chip team.

Release 1.4 (commit 435cc4b,
run 14) is release 1.3 with the change ``eco/trimmed_cut`` made in metal
only: its ports, pins, abstracts, clock tree and every figure below are
1.3's except the slice's setup margin (+17.1 ps at SS, flat +5.7 ps), the
slice Liberty arcs that the change moves (largest: the minimum period,
1,131.7 to 1,175.2 ps at SS; every other arc within 0.52 ps) and the
``ID`` version (2). The hand-off package of 1.4 adds each level's change
list, the cells whose connections changed and the mask layers touched.
Release 1.3 (commit 7c2de92)
passed the sign-off of both levels whole with its release bars in run 13,
and every figure below comes from that run unless a constraint or
settings file is named instead. Releases 1.2 (commit a713936, run 10),
1.1 (commit eb6ecff, run 09) and 1.0 (commit 02d7744, run 08) had the
same ports, pins and cycle behaviour, 1.1 and 1.0 in larger dies, and
their figures stand beside 1.3's under Release 1.3 against earlier
releases.

Release 1.9 (run 19) has release 1.8's RTL and netlists of the same
synthesis, on new layouts of both levels: the section "Release 1.9
against release 1.8" lists what the chip team sees change.

What the controller does is in the specification (*Multipath spray
controller: specification*), and what is seen at its ports is in the
interface document (*Multipath spray controller: interface*). This note
covers what the chip team needs to place the block and close timing,
power and test around it.

Views and corners
-----------------

``make handoff`` builds both levels from RTL to GDS, as ``make
finish-top`` does, and writes the views into ``build/handoff/spray_slice``
and ``build/handoff/spray_top``. The files are copied ahead of the checks,
so a failing check leaves the package in place.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - View
     - Files
     - Levels
   * - GDS
     - ``final.gds``. The top level holds the slices and the kit cells.
     - both
   * - Netlist
     - ``final.v``, without tap, filler and decap cells. The top netlist
       refers to ``spray_slice`` by name.
     - both
   * - SPEF
     - ``final_slow.spef``, ``final_fast.spef``
     - both
   * - LEF abstract
     - ``spray_top.lef``: the outline, the signal pins on the west, east
       and south edges as placed, obstructions on M1 to M7, and the M8 and
       M9 mesh as ``VDD`` and ``VSS`` pins. ``spray_slice.lef`` for the
       slice, with its M6 straps as supply pins. Obstructions reach past
       the outline where the layout's metal does: the slice's rails and
       the grid's vias on them stand up to 9 nm (M1, M2), 17 nm (M3),
       12 nm (M4) and 23 nm (M5) beyond its south and north edges, and
       the cells' own layers at those row edges up to 22 nm (gate cut).
       The top's layout stays inside its outline.
     - both
   * - Liberty
     - ``spray_top_slow.lib``, ``_typical.lib``, ``_fast.lib`` for mode
       ``func`` and ``spray_top_shift_slow.lib``, ``_typical.lib``,
       ``_fast.lib`` for mode ``shift``. ``spray_slice_slow.lib`` and so
       on serve both modes of the slice. Each mode and corner is written
       in a session of its own with that corner's libraries alone,
       without the driving cell of the constraints. The top's arcs time
       the slices through their Liberty of the same corner. The func
       files are written once, with the 1 GHz constraints, and serve
       both grades, since their arcs do not depend on the period. See
       Derates for what each file holds of the derates.
     - both
   * - SDC, project
     - ``spray_top_1ghz.func.sdc`` (1 GHz), ``spray_top.func.sdc``
       (850 MHz), ``spray_top.shift.sdc`` (both grades) and the slice's
       three. These source the sign-off's SDC procedures for
       ``at_mean_arrival``.
     - both
   * - SDC, standalone
     - ``spray_top.func.slow.sdc`` and so on, one for each level, mode
       and corner. The modes are ``func`` (850 MHz), ``func_1ghz`` and
       ``shift``, as in ``spray_top.func_1ghz.slow.sdc``. They need no
       other file. Every port delay is a number with the clock arrival
       of the routed design folded in, and a comment gives the budget,
       the arrival and the reference pin.
     - both
   * - Timing reports
     - ``flat_timing/`` and ``flat_summary.txt`` (flat timing of the die
       in mode ``func`` of both grades and in mode ``shift``, at SS and
       FF, each slice's worst boundary paths against its budget, clock
       insertion and skew at every corner),
       ``port_arcs.txt`` (the top's Liberty of both modes beside flat
       timing),
       ``sdc_check.txt`` (standalone against project SDC)
     - top

The clock arrival that the port budgets count from moves with the corner,
so one number cannot be exact at every corner, and each standalone SDC
serves one corner. ``make handoff-check`` times every level, mode and
corner, ``func_1ghz`` included, once with the project's SDC and once with
the standalone one, and fails unless the worst setup and hold slacks and
every port's slacks agree within 1 ps. The standalone files keep the
constraints' Tcl variables and ``delete_from_list``, so they are written
for the open static timer that the project uses and may need a small edit
for another timer.

========  =================  ====================  ==================
Corner    Cells              Parasitics            Used for
========  =================  ====================  ==================
slow      SS, 0.63 V, 100 C  one rule set          setup
typical   TT                 the slow file         slice Liberty,
                                                   clock insertion,
                                                   power
fast      FF                 same values as slow   hold
========  =================  ====================  ==================

ASAP7 has one set of extraction rules, so the slow and fast SPEF files
hold the same values. Both grades are checked at these corners: setup at
SS with 5% OCV and 35 ps of uncertainty, and hold at FF and SS with
10 ps, in modes ``func`` and ``shift``, at both levels and flat.

The register file has a typical Liberty only, and the kit has no layout
for it. Every corner times it with that view, derated by 10% either way,
and the GDS holds its 64 instances as empty cells, which the chip team
must fill with the real register file. The figures that rest on this
model are estimates:

* setup and hold slack at SS and FF on paths that start or end at a
  register file, in the sign-off and in the flat timing,
* the arcs through register files in the slow and fast slice Liberty,
* power (43.6 mW a slice and 356.2 mW for the block, run 13), in which
  each register file counts at the typical power of the model plus the
  3.0 mW that the slice sign-off limits add to each instance (see Power),
* the static IR drop, which is computed at that power.

Derates
-------

The project's constraints derate every cell and net by 5% early and
late, and the register file by 10% either way, at every corner
(``set_timing_derate`` in each of the six SDCs). The views hold these
derates in different ways, and the chip team should add its own where
the table says so.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - View
     - Derates inside
     - Derates of the level above
   * - Liberty, delay arcs (clock to output, clock tree paths)
     - None
     - The chip's own OCV on the block, as on any cell
       (``set_timing_derate -cell_delay``)
   * - Liberty, constraint arcs (setup, hold, minimum period and pulse
       width)
     - The project's. The writer times the block's clock and data paths
       with the constraints of the view, and these keep the derate
       lines, so every check holds the spread inside the block, with the
       register file's 10%.
     - None. A ``-cell_check`` derate would count the spread inside the
       block twice.
   * - SDC, project and standalone
     - The project's, as ``set_timing_derate`` lines
     - None when the block is timed alone with them. When the chip
       times the block's netlist and SPEF, its own derates replace
       these lines, and the register file should keep its extra 5%.
   * - Netlist and SPEF
     - None
     - The chip's own

The split between the two kinds of arc was seen on the slow shift view
of the top. Written again without the derate lines, it has the same delay
tables and different setup, hold, period and pulse-width tables. The
slice's views are written by the same steps from their own constraints,
so the same is expected of them, which was not compared.

The own checks apply the derates as follows. Flat timing reads the
project's SDC of each grade and mode on both levels, so it uses 5% on
cells and nets and 10% on the register file. Clock insertion and the port-arc
check use 5% on every cell and net, the register file included. The
port-arc check applies that 5% to the Liberty as the level above would,
with ``set_timing_derate -early 0.95`` and ``-late 1.05``, which derate
the delay arcs and leave the constraint arcs as written.

Pins and port budgets
---------------------

Every ``valid`` and ``ready`` that the block drives comes from a register.
The budgets below are the share of the period left to the outside
logic, counted from the mean clock arrival at the port registers
(``constraints/spray_top_1ghz.func.sdc`` and
``constraints/spray_top.func.sdc``, and the same figures in
``signoff/spray_top_1ghz.limits.toml`` and
``signoff/spray_top.limits.toml``). At 1 GHz each request and result
port keeps its share of the 850 MHz period, rounded up to the
picosecond. In mode ``shift``, which has one SDC for both grades, these
ports keep the 850 MHz budgets. The minimum delay is 0 on every port,
so hold is checked with no outside delay. The constraints drive every
input with ``BUFx4_ASAP7_75t_L`` and load every output with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 8 40 7 10 12 23

   * - Edge
     - Ports
     - Pins
     - Layers
     - Clock
     - Outside budget
   * - West
     - ``clk``, ``rst_n``
     - 2
     - M4, M6
     -
     - see Clock and Resets
   * - West
     - ``ack0_*``, ``ack1_*`` (``valid`` and 128-bit ``data`` in,
       ``ready`` out)
     - 260
     - M4, M6
     - ``clk``
     - 400 ps at 1 GHz, 470 ps at
       850 MHz, in and out
   * - West
     - ``txreq0_*``, ``txreq1_*`` (``valid`` and 64-bit ``data`` in,
       ``ready`` out)
     - 132
     - M4, M6
     - ``clk``
     - 451 ps at 1 GHz, 530 ps at
       850 MHz, in and out
   * - East
     - ``dec0_*``, ``dec1_*``, ``rtx0_*``, ``rtx1_*`` (``valid`` and
       64-bit ``data`` out, ``ready`` in)
     - 264
     - M4, M6
     - ``clk``
     - 502 ps at 1 GHz, 590 ps at
       850 MHz, in and out
   * - South
     - ``reg_clk``, ``reg_rst_n``
     - 2
     - M3, M5
     -
     - see Register port and Resets
   * - South
     - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
       in, ``reg_ack``, ``reg_rdata[31:0]`` out
     - 83
     - M3, M5
     - ``reg_clk``
     - 4,000 ps in and out
   * - South
     - ``scan_en``
     - 1
     - M3, M5
     -
     - constant in each mode
   * - South
     - ``scan_in[16:0]``, ``scan_out[16:0]``
     - 34
     - M3, M5
     - ``clk``, ``reg_clk`` for index 16
     - 4,000 ps of 10 ns, mode ``shift``

The west and east pins lie at the height of the spine. The south pins come
up through the channel between the second and third columns of slices
(``south_channel`` in ``flow/top/settings.tcl``). Inside the block a
request path has 600 ps (``ack*``) or 549 ps (``txreq*``) left at 1 GHz,
and a result path 498 ps. At 850 MHz these are 706, 646 and 586 ps. With
the 850 MHz budgets the top sign-off of release 1.3 closed at +164.8 ps
setup and +7.0 ps hold, and the flat timing of both levels at +45.0 ps
and +8.5 ps (run 13). The worst flat setup path of release 1.3 lies
inside a slice, from the scoreboard's write-back floor to the scanner's
hole search. Run 15 gives release 1.5's slacks for each grade.

The standalone SDCs in ``build/handoff`` give every port delay against
the clock port. At SS the ``clk`` ports count from a late arrival of
345.0 ps at a register near the mean, and the register port from
117.9 ps on ``reg_clk``. At FF the ``clk`` ports count from 226.3 ps.
The mean arrival of ``clk`` at all registers of both levels, midway
between early and late, is 316.3 ps at SS and 216.9 ps at FF (flat
timing, run 13). These arrivals are release 1.3's. On release 1.5's
layouts they come from run 15, and they are the same for both grades,
since the grades share the clock tree.

Slice port budgets
------------------

Each slice is timed on its own, with budgets at its pins that the top's
paths must fit. The budgets count from the mean clock arrival at the
slice's registers (``constraints/spray_slice_1ghz.func.sdc``,
``constraints/spray_slice.func.sdc`` and
``constraints/spray_slice.shift.sdc``, the same in
``signoff/spray_slice_1ghz.toml`` and ``signoff/spray_slice.toml``).
Every slice port is registered next to its pin, so the top takes most of
each crossing path.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 22 30

   * - Pins
     - Top's share
     - Outside
     - Slice part
     - Used
     - Set by
   * - Inputs, ``func``, 1 GHz
     - 70%
     - 700.0 ps
     - 300.0 ps
     - top at most 627.5 ps (62.8%), flat timing of the 1 GHz trial
     - The 850 MHz grade's share, which leaves 72.5 ps.
   * - Inputs, ``func``, 850 MHz
     - 70%
     - 823.2 ps
     - 352.8 ps
     - top 679.1 ps (57.7%), run 13
     - The request lanes from the dispatch register to the east column's
       slices (``u_slice6`` and ``u_slice7``). The configuration words
       into ``u_slice0`` follow at 592.8 ps (50.4%). In run 10, 708.7 ps
       (60.3%), in run 09, 707.0 ps (60.1%), and in run 08 the
       configuration words to the east column set the figure at 685.9 ps
       (58.3%).
   * - Outputs, ``func``, 1 GHz
     - 76.5%
     - 765.0 ps
     - 235.0 ps
     - top about 665 ps after the pin, flat timing of the 1 GHz trial
     - The slice keeps the 235 ps of the 850 MHz grade after its
       outputs, so the two grades cannot part on a slice output path.
       The top then has about 100 ps to spare.
   * - Outputs, ``func``, 850 MHz
     - 80%
     - 940.8 ps
     - 235.2 ps
     - slices 120.2 ps (10.2%), run 13
     - A result FIFO's ``valid`` into its column merge (``u_slice7``).
       In run 10, 117.6 ps (10.0%), in run 09, 143.2 ps (12.2%), and in
       run 08, 150.3 ps (12.8%).
   * - Both, ``shift``, both grades
     - 60%
     - 6,000 ps
     - 4,000 ps
     - not measured by pin
     -

The "used" figures are the time from the mean clock arrival to where the
worst path crosses the slice edge (flat timing at SS, in
``flat_summary.txt`` of ``make handoff``), except for the outputs at
1 GHz, where the trial measured the top's side after the pin. The
figures of release 1.5's layouts are in run 15. The part
of an input inside the slice covers the hold buffer at the pin and the
setup of the register behind it.

Clock
-----

``clk`` enters on the west edge at the spine. Its trunk runs along the
spine to the eight slice clock pins and the top flops. The tree of the top
is balanced against the insertion inside each slice, which the slice
Liberty carries. The slice sign-off gives a clock latency of 172 ps at SS
(run 13), which includes the buffer at the slice's ``clk`` pin and, for
the gated flip-flops and register files, their clock gates.

The port budgets count from the mean clock arrival at the port
registers, so the chip clock tree should reach the registers of the port
pipelines and the packet builder at that arrival, corner by corner. Any
difference between the two arrivals comes straight off the budget of one
side. The table gives the latest arrival at any sink, which bounds the
arrival at the port registers from above.

=======  ==============  ========  =======================
Corner   Insertion       Skew      Trunk to slice pins
=======  ==============  ========  =======================
SS       350.6 ps        32.6 ps   146.2 ps
TT       276.7 ps        28.6 ps   120.9 ps
FF       243.9 ps        35.7 ps   108.2 ps
Limit    595 ps          100 ps    300 ps
=======  ==============  ========  =======================

These are run 13's flat figures from ``make clock-insertion`` in the
release run (the same script as ``make handoff``), from the ``clk`` port
to every flop and register-file clock pin of both levels, on the late
side of the derates. Release 1.2 gave 367.8, 287.0 and 248.8 ps of
insertion with a skew of 52.0, 35.9 and 33.3 ps, and release 1.1 322.7,
261.9 and 231.6 ps. The gates of release 1.2 add a level to each gated
branch, and the buffer at each slice's ``clk`` pin one more. In release
1.3 the slice's tree balances its gates with the other sinks, and the
buffers that drive the slice clock pins are sized to bring the pins
together. The slices' flip-flops now arrive within 19.3 ps of each other
at SS, and the top's flip-flops (318.1 to 350.6 ps) set the skew around
them. At FF the top's flip-flops start 11.5 ps before the slices'. The
top sign-off, with the slices as their Liberty, gives a clock latency of
325 ps at SS, the registers on port paths within 13.2 ps of their mean
arrival, and a clock slew of 37.3 ps against 60 ps (run 13). Release
1.5 has one clock tree for both grades, built against the 1 GHz
constraints, with the same limits, and run 15 gives its insertion and
skew. The clock uncertainty in every SDC is 35 ps for setup and 10 ps
for hold, in both grades.

Resets
------

Both resets are active low and asynchronous, and each enters only
two-stage synchronisers, so its clocks must run while it is low. Each
reset must stay low over at least two rising edges of its own clock
(``reg_clk`` for ``reg_rst_n``). The constraints bound each from its port
to the first stage at one ``clk`` period, 1,000 ps at 1 GHz and 1,176 ps
at 850 MHz, with no hold check.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Synchronised on
     - Effect alone
   * - ``rst_n``
     - ``clk``
     - Every request and result inside is dropped, and the flow state,
       configuration and counters return to their reset values. The core
       stretches a shorter pulse to four cycles (4.0 ns at 1 GHz, 4.7 ns
       at 850 MHz). After release each slice writes the initial state of
       its 128 flows, and ``ready`` of the request ports rises about 132
       ``clk`` cycles after ``rst_n`` rises, about 132 ns at 1 GHz and
       155 ns at 850 MHz (STATUS bit 0 shows it). A register access
       already acknowledged completes. A new one waits without
       ``reg_ack`` until the core leaves reset.
   * - ``reg_rst_n``
     - ``reg_clk`` and ``clk``
     - The register port is idle with ``reg_ack`` low and ``reg_rdata``
       0 from the third ``reg_clk`` edge after ``reg_rst_n`` falls. An
       acknowledge already on its way can rise before that, with the read
       data (interface document, section "Resets"). A write seen just
       before may or may not have taken effect. Traffic, flow state,
       configuration and counters are untouched.

The two resets need no release order. At power-up both are asserted with both
clocks running and can be released in either order. Until ``rst_n`` has
been released and the initialisation has ended, the request ports stay
not ready and a register access waits.

After scan shift both resets are needed, and their order matters. Each
returns only its own flip-flops to a known state: ``rst_n`` the core,
including the sweep of every register-file word, and ``reg_rst_n`` the
register port and the core side of its handshake. The shifted register
port can hold a request with any address, write bit and data, and the
core performs it as soon as its own reset ends unless ``reg_rst_n`` has
cleared it first. So, with ``scan_en`` back at 0 and the clocks running,
``reg_rst_n`` must have been low for three ``reg_clk`` edges before
``rst_n`` rises. Both resets falling together meets this, and they can
then be released in either order. ``make shift-traffic`` runs traffic on the final netlists
after a shift and compares its port trace with the same run from X:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Resets after the shift (``SHIFT_RESETS``)
     - Port trace, commit cea8c0d
   * - Both fall together, ``reg_rst_n`` rises 2.1 ns before ``rst_n``
       (``together``, the default)
     - equal
   * - Both fall together, ``rst_n`` rises 100 ns before ``reg_rst_n``
       (``core_released_first``)
     - equal
   * - A ``reg_rst_n`` pulse, then ``rst_n`` falls 100 ns after the
       clocks start (``register_first``)
     - equal
   * - An ``rst_n`` pulse, then ``reg_rst_n`` falls 300 ns after the
       clocks start (``core_first``)
     - differs: the core performs the write left in the register port,
       and WEIGHT reads 0x048e_02fa
   * - ``rst_n`` alone or ``reg_rst_n`` alone
     - differs (``make shift-traffic-probe``)

Note that the ``core_first`` sequence fails from X as well, where the
configuration reads unknown, so it is not a safe power-up sequence either.

Register port
-------------

The register port runs on ``reg_clk`` at 100 MHz, asynchronous to
``clk``. An access is a four-phase handshake. The master holds
``reg_write``, ``reg_addr`` and ``reg_wdata`` with ``reg_req`` until
``reg_ack`` rises, and ``reg_rdata`` is valid while ``reg_ack`` is high.
With ``clk`` at either grade, ``reg_ack`` rises by the fourth rising edge
of ``reg_clk`` after the edge on which ``reg_req`` rises, with the
exceptions after a reset that the interface document gives (section "Register
access"). The ports have 4,000 ps of
the 10 ns period outside, counted from the mean ``reg_clk`` arrival. Inside,
every crossing to and from ``clk`` is a synchronised request or
acknowledge, or a word held still while its request is synchronised, and
each such path is bounded to one ``clk`` period, 1,000 ps at 1 GHz and
1,176 ps at 850 MHz. The register map is in the
interface document, section "Registers".

Scan
----

Full scan uses 17 chains, and chains 0 to 15 run on ``clk``. Chain
``k`` enters at ``scan_in[k]``, passes through chain ``k mod 2`` of slice
``k/2``, picks up the top flops around the column of that slice and
leaves at ``scan_out[k]``. Chain 16 holds the ``reg_clk`` flops between
``scan_in[16]`` and ``scan_out[16]``. No chain mixes clocks or ends on the
first stage of a synchroniser.

==========================  ======================================
Item                        Value
==========================  ======================================
Shift                       ``scan_en`` at 1, both clocks at 10 ns
                            (100 MHz), mode ``shift``, in both
                            grades
Port budget                 4,000 ps in and out
Clock gates                 test enable on ``scan_en``
Flat shift setup, SS        +3,561.9 ps (run 13)
Flat shift hold, SS / FF    +8.6 / +8.5 ps (run 13)
Scan flush                  2 slice chains and 17 top chains pass
                            (run 13, ``make scan-flush``)
Chain length                4,136 or 4,137 flops (0 to 15): 3,599
                            in the slice and 537 or 538 in the top;
                            87 flops (16)
Shift cycles a pattern      4,137, which is 41.4 us at 100 MHz (4,133
                            in release 1.1, 6,816 in release 1.0)
==========================  ======================================

The figures in the table are release 1.3's. Release 1.5 adds two
registers to each slice's scanner (the early flow compares of scan stage
1), and run 15 gives its chain lengths and shift slacks.

A pattern shifts for as many cycles as the longest chain holds flops, and
the next pattern's load overlaps the last one's unload. The chains of
``clk`` differ by one flop at most. Chain 16 is short because the
``reg_clk`` domain holds only the register port's 87 flops, and no chain
mixes clocks.

Capture runs with ``scan_en`` at 0, which mode ``func`` times at the
grade's full clock rate. Every clock gate passes the clock while
``scan_en`` is high, so the chains shift through the gated flip-flops.
Mode ``shift`` holds the scan flip-flops' SE pins at 1 rather than the
``scan_en`` port, since a timer passes no clock through a gate whose test
enable is held at 1, and gives ``scan_en`` the scan ports' 4,000 ps budget
on ``clk``, so its paths into the gates and the slices are timed in that
mode. It should still change only with the clocks stopped. While
``scan_en`` is high the register files are written wherever the shifted
state points their enables, so both resets must follow each return from
shift before traffic (see Resets).

The chip times shift with the top's shift views
(``spray_top_shift_slow.lib`` and so on). They hold ``scan_en`` at 1 and
give every ``scan_in`` a setup and hold arc and every ``scan_out`` a
clock-to-output arc, on ``clk`` for chains 0 to 15 and on ``reg_clk`` for
chain 16. The func views have no arcs on ``scan_in``, because the func
SDC declares the paths from the scan ports false. The Liberty writer
keeps a false path from a port but drops one to a port, so the func
views still show ``scan_out`` arcs, which mode ``func`` does not time.

``make handoff-arcs`` checks the shift views against flat timing of both
levels in mode ``shift`` at every corner. It fails unless all 34 scan
ports are timed in both and every setup, hold and clock-to-output figure
agrees within 1 ps, the bar of the standalone SDC check. Its flat view
holds the scan flip-flops' SE pins at 1, as the shift SDC does. On release
1.3 every scan port is timed in both, and the widest gap is 0.53 ps, the
clock-to-output of ``scan_out[1]`` at TT (run 13); release 1.2's was
0.55 ps. The first build of 1.3 missed the bar
at ``scan_in[7]`` by 1.5 ps: chain 1 of the slice began some 50 um from its
pin, and that wire, which the slice's views take as driven from an ideal
source, hung on the top's BUFx2 in flat timing. Since then a buffer beside
each slice scan input drives the chain, as one beside each scan output
drives the pin. Release 1.1 missed the
bar on three arcs by up to 1.58 ps. Its slice Liberty gave ``clk`` as one
lumped pin capacitance of 11.0 fF, while behind the pin some 70 um of wire
ran to the tree's root, which flat timing sees through the wire's
resistance, so the top's clock leaf buffers switched 1.3 to 1.6 ps later
in the views than in flat timing. Since 1.2 a buffer at the slice's
``clk`` pin takes that wire inside the slice, and the pin shows 2.4 fF.

Spare cells
-----------

Both levels carry spare cells for a change of function in the metal
layers alone: 33 groups in each slice and 36 at the top, 11 cells a
group, 1.02% and 1.23% of each level's logic cells. A group holds two NAND2, two NOR2,
two inverters, an AOI22 or an OAI22, an XOR2, a BUFx6f, one SDFHx1 and
the TIELOx1 that holds all its inputs low. Every cell is LVT. The
specification's section on spare cells lists the kinds and what a group
can build.

In the slice the groups cover the standard-cell area between the macro
columns and along the south edge, and stand closer around the update
stage, the path updater and the scanner. At the top they stand in the
spine, closer around the register block and the return merge. No logic
cell is more than 16.6 um from a group in the slice or 32.4 um at the
top, and no cell of those units more than 14.8 um or 19.1 um (run 19,
``reports/spares.txt`` of each level's build).

==============================  ==========================================
Item                            Value
==============================  ==========================================
Cell names                      ``spare_gNN_KIND_I``, such as
                                ``spare_g07_nand2_1``
Tie cell and net                ``spare_gNN_tielo`` on ``spare_gNN_low``
Outputs                         Open
Spare flop pins                 SE, SI, D and CLK on the tie net, in no
                                scan chain
Placement                       ``LOCKED``, cells and tie nets
                                ``dont_touch`` (flops only ``LOCKED``)
Record                          ``reports/spares_placed.txt`` and
                                ``reports/spares.txt`` of each level's
                                build
==============================  ==========================================

The spares are in the final netlists (``final.v``) and in the layouts of
both levels, so the chip's own netlist and LVS see them as they are.

A metal-only change uses them as follows:

#. Pick the spares by name in the group nearest the logic to change.
   Every cell of a group sits in one row, with the tie cell at its east
   end.
#. Cut each input to be used from ``spare_gNN_low`` and connect it to its
   new net, and connect the outputs that are needed. Inputs left unused
   stay on the tie.
#. For a spare flop, take CLK off the tie net and onto the nearest leaf
   net of the clock tree, and check that leaf's skew and the flop's hold
   after the change. Leave SE and SI tied unless the flop is to join a
   chain, which would change the shift length.
#. Route the changed nets in the metal layers only, with every cell where
   it stands, and time both modes at both corners again.

The ``dont_touch`` marks on the spares and their tie nets must be lifted
by the change itself, since the database refuses to rewire or remove a
marked cell or net.

Power
-----

The top grid is a mesh of M8 and M9 straps over the whole die, with M7
straps down to the M6 supply pins of the slices and to the grid of the
spine.
The IR analysis assumes bumps directly above the block. The static drop
limit of 3% of the supply, from the bumps to any cell, is split as 2.3%
for the top mesh, which carries the current of the whole block, and 0.7%
inside a slice.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Value
     - Source
   * - M8 and M9 mesh
     - 1.6 um straps 1.6 um apart, one VDD and one VSS strap every
       6.4 um, on half of each layer
     - ``flow/top/settings.tcl``
   * - M7 straps
     - 0.544 um wide, every 5.4 um
     - ``flow/top/settings.tcl``
   * - Bumps
     - One array for each rail at 50 um pitch, the VSS array 25 um off
       the VDD array in x and y, pads of 16 um. The sign-off feeds each
       rail at points every 4 um along its straps under each pad, 640
       for VDD and 630 for VSS on this die (``make bump-sources``).
     - ``flow/top/bumps.tcl``
   * - Power, workload
     - 356.2 mW for the block, of which the eight slices make up
       349.1 mW at 43.6 mW each (slice sign-off) and the top 7.2 mW.
       Release 1.2 gave 355.7 mW, release 1.1 613 mW and release 1.0
       570 mW.
     - run 13
   * - Current on each rail
     - 0.51 A at the typical corner's 0.7 V. The largest current in
       one segment of the grid is 3.3 mA on VDD and 2.0 mA on VSS
     - run 13
   * - Static drop, top mesh
     - 0.561% (VDD), 0.536% (VSS) (limit 2.3%)
     - run 13
   * - Static drop, slice
     - 0.491% (limit 0.7%)
     - run 13

Added together, the worst drops give at most 1.05% from bump to cell,
within the 3% of the block. The drop is static and the power leaves out
glitches. The current on each rail is the block's power over the supply,
and the segment currents come from the sign-off's static analysis.

The table gives release 1.3's figures at 850 MHz. Release 1.5 is judged
for power in each grade at its own period, both against the goals of
59.0 mW a slice and 490 mW for the block, and run 15 gives its power,
currents and drop for each grade.

What the power figure counts. The sign-off's power check runs the bench's
workload on the routed netlists with their parasitics, at the typical
corner and the period of the configuration's grade, and takes each cell's
internal, switching and leakage power from its typical Liberty. Glitches
are left out, since the activity comes from a run without cell delays.
Each register file counts twice. Its model charges a fixed internal energy
to every rising and falling edge of ``rclk`` and ``wclk``, with no
condition on ``ren_in`` or ``wen_in``, so an edge that neither reads nor
writes costs as much as one that does. On top of that the slice's limits
add 3.0 mW to each instance, whatever it does. Since release 1.2 each
port's clock is gated by its accesses, and most of the saving of that
release comes from edges that the model charged although nothing was read
or written. A real register file spends less on an idle edge than this
model, and may spend differently on reads and writes, so both the figure
and its saving are estimates of this kind. The 3.0 mW a macro (24 mW a
slice, 192 mW for the block) is an assumption of the limits and does not
move with activity.

Decision latency
----------------

A transmit request on an idle controller leaves as a decision exactly 9
``clk`` cycles after it is accepted, 9 ns at 1 GHz and 10.6 ns at
850 MHz, against the limit of 12 cycles (bench run ``latency``, which
fails on any other count). The spare three cycles are kept for repeater
stages. By the pipeline of the specification, a retransmit request on
an idle controller is valid 12 cycles after its acknowledgment is
accepted (12 ns at 1 GHz, 14.1 ns at 850 MHz), and it has no limit of its
own. With every request port offered on every cycle, each request's flow
drawn at random from all flows, and every result port ready, the RTL of
release 1.8 sustains 3.998 events a cycle against the target of 3.6, on
the locked bench's run workload at both grades (run 18). Release 1.5's
RTL, whose east merge holds one FIFO for both ports of a lane, sustains
3.514 events a cycle on that workload (*Design review*, section "Review
of release 1.6"). These counts are in cycles, so they hold in both
grades.

Usage rules
-----------

The port pipelines and the packet builder must keep the rules of the
interface document, which are summarised here.

* Every request and result port is valid/ready. A source holds ``valid``
  and its data until the transfer or a core reset and does not make
  ``valid`` depend on ``ready``. The four request ports share one
  ``ready`` (section "Request and result handshake").
* Each result port must be drained without waiting for a request port to
  accept or for another result port. A port pipeline that holds back
  transmit requests until a retransmit request is taken can deadlock the
  controller, because requests and results share the slice queues
  (section "Request and result handshake").
* A flow is opened by a transmit request with ``open``. New PSNs are
  consecutive and stay below the highest ``cum_psn`` plus 256. An
  acknowledgment comes only after the transmit request of its PSN has
  been taken, which may be before that request's decision, and every PSN
  presented lies less than 2,048 below the highest ``cum_psn``. A
  retransmission carries ``retx`` and the path of the transmission that it
  repeats. The port pipeline recovers a retransmission lost again, and a
  loss at the tail of a flow, with its retransmission timer (section
  "Usage rules").
* Results of one flow on one result port leave in request order, and the
  order between flows and between ports is free (section "Order of
  results").
* A configuration write applies to requests accepted after its
  ``reg_ack`` rises (section "Register access").

Traffic that breaks these rules gives undefined results, but the
controller does not hang or lose its ports.

Metal-only changes
------------------

A change of function after release is made in the metal layers of the
released layout, with the spare cells that every release since 1.3
places at both levels (``spare_*``, their inputs held by the tie cells
``spare_*tie*``). Every cell keeps its place, fill included, no cell is added or removed,
and only the nets whose connections change are routed again. The wires of
every other net, clock nets included, stay exactly as released, so the
change reaches only the layers on which those few nets run, before or
after it. The released RTL
and flow scripts are not edited, so ``make`` still rebuilds the released
databases, and the change is a script on the final layout of a level.

The one change made so far, ``eco/trimmed_cut`` of release 1.4, is part
of release 1.5's RTL. Its folder, its sign-off configurations and the
release 1.3 checksums stay as the record of 1.4 at commit 435cc4b, where
its patch applies, and ``make eco-change`` still takes release 1.3's
layouts as its base.

Each change has a folder of its own under ``eco/``, with a change list
for each level that it touches (``spray_slice.changes``,
``spray_top.changes``). A functional change also needs a patch of the RTL
and the tests, applied to a copy of the sources, and a sign-off
configuration of its own. ``make eco-rtl ECO=eco/NAME`` applies
``eco/NAME/rtl.patch`` (paths from the checkout's root, as ``git diff``
writes them) to a copy of ``rtl``, ``tb``, ``tests``, ``designs`` and
``constraints`` in ``build/eco/NAME/source``, with no fuzz, so a patch
that does not apply whole stops it, and synthesises both levels from the
copy into ``build/eco/NAME/synth/spray_slice/synth.v`` and
``spray_top/synth.v``, the ``files.synth`` of the change's configuration.
A patch that only added a comment gave both released ``synth.v`` files
byte for byte in 47 s, and one whose context did not match stopped the
target (run 13). The mode below makes the layout part. The lines of a
change list are applied in order:

==========================  ==================================================
Line                        Effect
==========================  ==================================================
``create_net NET``          Adds a net of a new name, with no pins yet
``disconnect INST PIN``     Takes the pin off its net
``connect INST PIN NET``    Puts a free pin on an existing or created net
``route_layers LOW HIGH``   Routes the changed nets on LOW to HIGH only
                            (default: the level's signal layers)
==========================  ==================================================

Names are written as the DEF writes them, escapes included
(``u_rtx_fifo.out_result\[0\]$_DFFE_PP_``), and ``#`` starts a comment. A
pin that changes nets is disconnected first. ``route_layers`` keeps the
new wires off the upper layers, and the range must lie within the level's
signal layers. Note that a changed net is routed whole, so the layers of
its released wires change as well. The example in ``eco/example``
wires the spare inverter of one group into one input of the spare NAND2
beside it, at each level. The inverter's input and the NAND2's other
input stay on the group's tie net, so the function is as before. The
slice's list::

    create_net eco_spare_inverted
    connect spare_g07_inv_1 Y eco_spare_inverted
    disconnect spare_g07_nand2_1 A
    connect spare_g07_nand2_1 A eco_spare_inverted

The top's is the same for group 1 (``spare_g01_inv_1`` and
``spare_g01_nand2_1``). A real change connects the inverter's input to a
design net (``disconnect INV A`` and ``connect INV A SOURCE``) and takes
the NAND2's output to its load in the same way. The tie net keeps its
other spare inputs.

The change is made with ``make eco-metal-slice ECO=eco/NAME`` or ``make
eco-metal-top ECO=eco/NAME``. The whole list is checked against the
released DEF before anything is changed. An unknown command, instance,
pin or net, a supply pin, a connect on a pin that is still connected, or
a disconnect of a free pin stops the run with the file and line (for
example ``spray_slice.changes:2: no instance _99999_``). The router then
works in a scratch session read from the released DEF. Every
net outside the list is made special, with its wires turned into special
wires, so the router routes around it and cannot move it. The listed
nets lose their wires and are routed globally and in detail, and any
router marker is routed again as in the route stage or stops the run, as
does any cell that moved or changed. Only the listed nets, and any via
the router defined for them, are then spliced into a copy of the released
DEF. The splice stops if the scratch DEF's components or pins differ from
the release. A second session checks the spliced DEF with the router's
rule check and writes the results. The targets depend on the level's
released GDS, so in a build folder that is older than its checkout,
``make -o build/spray_slice/final.gds`` (or the top's) keeps the release
from being rebuilt.

The results go into ``build/eco/NAME/spray_slice/`` or
``build/eco/NAME/spray_top/``:

=======================  ==================================================
File                     Content
=======================  ==================================================
``final.def``            The released DEF with the changed nets spliced in
``final.odb``            Database read from that DEF
``final.v``              Netlist without taps and fill
``final_slow.spef``      Parasitics, extracted as in the finish stage
``final_fast.spef``      The same extraction, for the fast corner
``final.gds``            GDS, merged as in the finish stage
``changed_nets.txt``     Nets routed again
``routed.def``           The scratch session's DEF, held nets special
``eco_drc.rpt``          Router markers left in the scratch session
``final_drc.rpt``        Router markers on the spliced DEF
=======================  ==================================================

The mode repairs no timing and writes no abstract or timing views, so
the change's own ``slack`` run must show that it still meets timing. After
a slice change, the top's GDS takes the changed slice with
``SLICE_GDS=build/eco/NAME/spray_slice/final.gds``, and the top's timing
must be judged on views written from the changed slice.

A change is judged by its own sign-off configuration. It includes the
level's limits file, repeats the settings of the level's configuration
with ``[files]`` pointing at the change's outputs (``files.synth`` is the
resynthesised netlist for a functional change), and adds a ``[frozen]``
table against the released DEF. Every routing and via layer is listed,
and ``except`` names exactly the listed nets, as the check prints them.
For the slice example::

    [frozen]
    start = "build/spray_slice/final.def"
    keep = ["base_layers", "clock_tree", "placement", "logic", "ports",
            "pins", "pin_order", "outline"]
    layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
              "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
    except = ["spare_g07_low", "eco_spare_inverted"]
    reason = "the trial change cuts the spare NAND2 input from its group tie and wires it to a new net from the spare inverter"

``logic`` holds for a change that leaves the function as it is, but not
for a change of function, which drops it from ``keep``. The example was
run on the release 1.3 layouts (run 13), and ``frozen``, ``routing``,
``equiv`` and ``slack`` were run each on its own with ``--only``. No other
check was run on it. Without ``except``, ``frozen`` failed on exactly the
two nets, on M1 to M4 and V1 to V3 in the slice. The tie net
``spare_g07_low`` is one of them: it lost the NAND2's input and was routed
again whole.

==========================  =======================  =======================
Example on release 1.3      Slice                    Top
==========================  =======================  =======================
Nets routed / held          2 / 33,010               2 / 28,246
Both make targets, 4        52 s, GDS included
threads
frozen                      27 of 27 items,          27 of 27 items,
                            nets_rerouted = 2        nets_rerouted = 2
Cells changed               0                        0
Layers changed              M1 to M4, V1 to V3       M1 to M4, V1 to V3
routing                     Pass, 0 violations       Pass, 0 violations
equiv                       Pass, 7,214 registers    Pass, 8,693 registers
slack, setup / hold         +56.3 / +9.5 ps          +164.8 / +7.0 ps
Released, setup / hold      +56.3 / +9.5 ps          +164.8 / +7.0 ps
==========================  =======================  =======================

On release 1.2 the earlier example, a swap of one NAND2's inputs at each
level, passed the same checks with ``nets_rerouted = 2``, and with
``route_layers M2 M4`` its new wires stayed on M2 to M4, while M5 and V4
still changed where one of the nets lost its released M5 wires (run 10's
layouts).

Release 1.9 against release 1.8
-------------------------------

Release 1.9 keeps release 1.8's RTL, ports, pin positions of both levels
(the ``PINS`` of both DEFs and the pin shapes of both abstracts are the
same), modes, constraints and budgets. Its layouts are new:

* The slice's abstract carries the metal that reaches past its outline,
  at its south and north edges (Views and corners, LEF abstract). A
  level that places the slice must read the obstructions there as it
  reads those inside.
* The supply grids of both levels have a routing obstruction over each
  M3 via pad of their M2-to-M5 stacks, widened by 7 nm across its short
  sides, so that no wire passes a pad's short side closer than 25 nm
  (the design rule manual's M3.S.2). These obstructions stand in the
  DEF and the databases, not in the GDS.
* The top's spare groups stand in other places, and its global router is
  given half of the spine's M4 and M6 tracks. The spare names, kinds and
  counts are release 1.8's.

The timing, power and drop figures of release 1.9 are run 19's (README).

Release 1.5 against release 1.4
-------------------------------

Release 1.5 builds release 1.4's function from the RTL and adds the
1 GHz grade on one netlist and one pair of layouts. For the chip team
the ports, the pin edges and layers, the modes, the register map and the
cycles stay as they were, and the budgets and files below change.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Item
     - Release 1.4 (commit 435cc4b, run 14)
     - Release 1.5 (run 15)
   * - Function and ``ID``
     - Release 1.3's RTL with ``eco/trimmed_cut`` made in metal,
       0x5350_0602
     - The same function in the RTL and the bench, 0x5350_0602
   * - Core clock
     - 850 MHz (1,176 ps)
     - 1 GHz (1,000 ps) and 850 MHz (1,176 ps)
   * - Layouts
     - Release 1.3's, with the change's nets routed again
     - Built anew, the flow closing the 1 GHz constraints
   * - Top port budgets, ``ack*`` / ``txreq*`` / ``dec*`` and ``rtx*``
     - 470 / 530 / 590 ps
     - 400 / 451 / 502 ps at 1 GHz, 470 / 530 / 590 ps at 850 MHz and
       in mode ``shift``
   * - Slice budgets, top's share before an input / after an output
     - 70% / 80%
     - 70% / 76.5% at 1 GHz, 70% / 80% at 850 MHz
   * - Changes of timing in the RTL
     - None
     - The scanner's stage 1 flow compares registered a cycle early, and
       the update source's limit compares made for both choices of the
       new floor
   * - Project SDCs
     - ``func`` and ``shift`` for each level
     - ``func`` of each grade and one ``shift`` for each level
   * - Sign-off configurations
     - The change's two
     - ``spray_slice_1ghz``, ``spray_top_1ghz``, ``spray_slice`` and
       ``spray_top``, each with the locked limits file of its name
   * - Standalone SDC modes in the hand-off
     - ``func``, ``shift``
     - ``func``, ``func_1ghz``, ``shift``
   * - Port traces of the bench's twelve runs
     - Differ from release 1.0's in the four runs where the change acts
     - Equal to release 1.4's (435cc4b with its patch) in all twelve

``make signoff`` builds both levels once and runs ``spray_slice_1ghz``,
``spray_top_1ghz``, ``spray_slice`` and ``spray_top`` whole with the
release bars on the same layouts, then the own checks. Each top
configuration names the slice report of its own grade, so the top's
power and levels checks read the slice run of the same grade. ``make
handoff`` writes a standalone SDC for each grade, checks each against
the project's, and runs flat timing and clock insertion for both grades.
Run 15 holds the figures of release 1.5 that the table of the next
section gives for earlier releases.

Release 1.3 against earlier releases
------------------------------------

Release 1.3 adds the spare cells and the metal-only mode, and builds the
slice's clock tree and the top's hold repair anew, with the RTL of
release 1.2. Release 1.2 clocks each register-file port only for the
accesses that need it and gates the idle flip-flops of both levels.
Release 1.1 moved each slice's flow state from flip-flops into an eighth
register file and cut the slice queue to 16 events. Ports, pins, budgets,
modes and the cycle behaviour at the ports are those of release 1.0 in
all four.

==================================  ===============  ===============  ===============  ===============
Figure                              1.0 (run 08)     1.1 (run 09)     1.2 (run 10)     1.3 (run 13)
==================================  ===============  ===============  ===============  ===============
Power in the workload, block        570 mW           613 mW           355.7 mW         356.2 mW
Power in the workload, slice        69.1 mW          74.5 mW          43.5 mW          43.6 mW
Cells placed, flat                  389,688          319,515          290,815          280,861
Spare cells, slice / top            none             none             none             330 / 297
Clock gates, slice / top            256 / 0          128 / 0          181 / 109        181 / 109
Slice outline                       93.85 x 187.65   82.24 x 164.70   80.51 x 161.19   80.51 x 161.19
                                    um               um               um               um
Die                                 419.9 x 436.3    371.5 x 391.0    364.6 x 382.3    364.6 x 382.3
                                    um               um               um               um
Setup / hold, flat                  +27.9 / +9.6 ps  +25.6 / +10.1    +44.9 / +8.8 ps  +45.0 / +8.5 ps
                                                     ps
IR drop, slice / top VDD / top VSS  0.648 / 0.52 /   0.643 / 1.00 /   0.491 / 0.560 /  0.491 / 0.561 /
                                    0.83%            0.85%            0.535%           0.536%
Clock insertion, SS                 374.0 ps         322.7 ps         367.8 ps         350.6 ps
Clock skew, SS                      41.8 ps          33.5 ps          52.0 ps          32.6 ps
Shift cycles a pattern              6,816            4,133            4,137            4,137
==================================  ===============  ===============  ===============  ===============

Not checked
-----------

The sign-off and the checks leave these open for release 1.9. Each item
that gives a figure names its run.

* The flow closes only the 1 GHz constraints. The 850 MHz grade is
  judged on the same layouts, and nothing in the flow is tuned for it.
* The top floorplan sizes the spine so that its 926 long wires take 40%
  of the M4 and M6 tracks, which leaves room at the busiest cross-section
  for about 100 wires of the spine's own logic under the 50% that ``make
  spine-tracks`` allows for all wires there. The detailed router spreads
  into the tracks that it finds, so the margin moves from layout to
  layout, and since release 1.9 the global router is given only half of
  those tracks in the spine: the busiest cross-section uses 1,155 of
  2,370 tracks (48.7%) in run 19 and 1,068 (45.1%) in run 18.
* The package sets ``PATHS`` to 6. At 8 and 10, on copies of the RTL,
  the whole locked bench passes at both periods, and the directed tests
  of the reroute guard pass at 10, but no layout is built at either
  (*Verification*, section "Not covered").
* The drc runs the kit deck on a fifth of the windows in each draw, and
  the deck's M1 to M3 spacing rules drop every marker that touches an
  edge of the other length class, so gaps beside line ends and short pad
  sides go unseen (``tb/pending``, ``project:drc:short_edges``). ``make
  metal-spacing`` measures the M1 to M3 spacing of the design rule manual
  at every edge length on the whole die of both levels, and found no gap
  below it in run 19. The rules of other layers are judged only by the
  deck in its windows. LVS traces metal and vias to the cells' pins and
  extracts no devices, since the kit has no LVS deck.
* The top was signed off with the slice Liberty. Flat timing of both
  levels is the own check of ``make handoff`` and ``make flat-timing``,
  which the sign-off does not run.
* Hold is +7.0 ps (top) and +9.5 ps (slice) at FF in the sign-off, and
  +8.5 ps flat (run 13). The top's hold repair stops at the flow's
  margins and does not pad the lane paths into the merge FIFO rows.
* The register file is timed from a typical view and has no layout, and
  the slow and fast parasitics are the same extraction (see Views and
  corners). Its power sets most of the slice's and is charged to every
  clock edge with no condition on the enables, so the power, its saving
  in release 1.2 and the drop are estimates (see Power).
* The Liberty writer drops exceptions with ``-through`` or ``-to``, so a
  view may be tighter than its constraints. The port-arc check holds the
  shift views to 1 ps and the func views to no tolerance. The top's
  abstract was read back but not routed against.
* The standalone SDCs keep the constraints' Tcl variables and
  ``delete_from_list``, so they are written for the project's open
  static timer.
* The sustained rate is measured only with the workload of Decision
  latency and with that of the directed test ``make fault-spread-rate``
  (*Verification*, section "Directed fault tests"). No run gives it for
  events of one flow in a row.
* The cursor and limit rules rely on usage rule 4 (PSNs within 2,048 of
  the floor). The reroute guard keeps a retransmission off its
  original's entropy under usage rules 1, 2, 4 and 5 while
  ``entropy_base`` does not change (*Multipath spray controller:
  specification*, section "Why the offsets stay apart").
* The cell count is about 1.35 times the estimate of the plan as placed
  (run 13), and the locked ``cells`` limits (48,000 slice, 32,000 top)
  are twice the estimates of the requirements. Nothing fails on them.
* No test patterns were generated. ``make shift-traffic`` takes traffic
  after one shift pattern with both resets, on the final netlists.
* One metal-only change has been made on the release layouts, the
  function-neutral example of ``eco/example``, and only ``frozen``,
  ``routing``, ``equiv`` and ``slack`` ran on it. The mode routes a
  changed net whole, does not check the held clock nets against their
  non-default spacing (the sign-off's routing check holds them to the
  LEF's spacing only), repairs no timing, writes no views after a slice
  change and cannot rewire ports. ``make eco-rtl`` was run only on a
  comment-only patch and on one that does not apply.
* The spare flops' clock pins are tied low, so a change that uses one
  adds a clock wire from a leaf net of the tree, whose skew must then be
  checked.
