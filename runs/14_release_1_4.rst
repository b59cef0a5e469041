Run 14: release 1.4, the change trimmed_cut in metal only
==========================================================

Release 1.4 is release 1.3 (commit 7c2de92, run 13) with one change of
function, ``eco/trimmed_cut``, made in the metal and via layers alone with
spare cells on 1.3's layouts: an acknowledgment with ``trimmed`` set cuts
its own path's weight also under flow-wide congestion, and register
``ID`` reads version 2 (``0x5350_0602``). The release run is ``make
signoff`` in a clean clone at commit 435cc4b. The record runs and the drc
seeds ran in the first clone on the same layouts (equal DEF and GDS
checksums, below).

.. image:: pictures/14_slice.png
   :width: 300
   :alt: the changed slice, drawn from its final DEF

The change
----------

``eco/trimmed_cut`` holds ``rtl.patch`` (RTL, model and bench), the change
list of each level, the port-trace list of the runs where the change acts,
and the sign-off designs of the patched sources. ``make eco-change
ECO=eco/trimmed_cut`` checks the rebuilt base against
``eco/release_1_3.sha256``, applies the patch to a copy of the sources,
synthesises both levels from it, applies each change list to the
released DEF, routes only the changed nets, writes the changed slice's
views, and checks the base's checksums again.

Slice: the flow-wide decision reaches the weight update and the drain
decisions through ``_17492_`` and its copies ``net2005``, ``net1722`` and
``_15240_`` (the drain decisions of paths 2 to 5); the drains of paths 0
and 1 are built from two of its terms. The change takes them through
eight spare cells of groups 17 and 22 (two inverters, two NAND2, three
NOR2 and an OAI22 used as a NAND2), with the late inputs on the faster
pin; 18 nets change. Top: the version bits of ``ID`` enter the read data
at the inputs of the released inverters ``_22850_`` and ``_22887_``
through five spare cells of group 03 (two inverters, a NOR2, a NAND2 and
an OAI22 used as an inverter); 9 nets change. The change lists carry the
derivation of each term in comments.

==========================  ==============================  ==============================
Figure                      1.3 (run 13)                    1.4 (this run)
==========================  ==============================  ==============================
Spare cells used, slice     none of 330                     8 (inv 2, nand2 2, nor2 3,
                                                            oai22 1); 322 left
Spare cells used, top       none of 297                     5 (inv 2, nand2 1, nor2 1,
                                                            oai22 1); 292 left
Changed nets                none                            slice 18, top 9
``nets_rerouted``           trial change 2                  slice 18 (max 18), top 9 (max 9)
Cells added, removed,       0                               0, 0, 0, 0 at both levels
resized, moved
Mask layers touched         none                            slice M1-M5, V1-V4; top M1-M5,
                                                            V1-V4 (M5 removed wiring only)
Smallest distance to a      none                            slice 1.320 um to a ruled clock
clock wire                                                  wire (rule 0.048 um), top
                                                            0.106 um (rule 0.036 um)
Setup at SS, sign-off       slice +56.3 ps, top +164.8 ps   slice +17.1 ps, top +164.8 ps
Hold at FF, sign-off        slice +9.5 ps, top +7.0 ps      slice +9.5 ps, top +7.0 ps
Flat, func at SS / FF       setup +45.0 ps, hold +8.5 ps    setup +5.7 ps, hold +8.5 ps
Clock insertion SS/TT/FF    350.6 / 276.7 / 243.9 ps        350.6 / 276.7 / 243.9 ps
Clock skew SS/TT/FF         32.6 / 28.6 / 35.7 ps           32.6 / 28.6 / 35.7 ps
Power, slice / block        43.63 / 356.18 mW               43.63 / 356.18 mW
Cells, flat                 280,861                         280,861
Cell area, slice / top      5,102.3 / 4,967.1 um2           5,102.3 / 4,967.1 um2
SLVT share, flat            7.3%                            7.3%
IR drop, slice / top        0.491% / 0.561%                 0.491% / 0.561%
Mutants, slice / top        28/30, 17/20 / 27/30, 18/20     29/30, 17/20 / 27/30, 18/20
Coverage lines / branches   100% / 99.0%                    100% / 99.0%
CI time                     10.4 minutes (46a77a7)          not run in this session
==========================  ==============================  ==============================

The highest changed mask at both levels is M5, where only released wiring
was removed: the router reroutes a changed net whole, so the old M5
wires of ``_00781_``, ``_15239_`` and ``_17492_`` (slice) and of
``_12158_`` and ``_12210_`` (top) went while the new wiring keeps to
``route_layers`` M2 to M4 (slice) and M2 to M3 (top). An earlier top
change list that rewired the read-data nets themselves touched M6; it was
replaced by the one at the inverters' inputs. The nearest clock wire of
any kind is 0.018 um away on M3 at both levels, a clock wire under the
default rule.

Slack of the changed paths
--------------------------

Read with OpenSTA on the change's extracted parasitics before the sign-off
runs, in an earlier session: the paths through the released gates that
the change rewires had 57 to 79 ps of setup at SS in 1.3 (the draining
AO32s 57 to 66 ps, ``remap4380`` 78.6 ps, ``remap4387`` 78.7 ps,
``_33830_`` 74.8 ps), and the worst path through the new cells has
+17.1 ps in the sign-off (ending at the decision FIFO's result word, where
a drain's reroute enters the decision's entropy); hold at FF stays
+9.5 ps. A per-path table of the same paths after the change was not
written in this run. The spares lie about 12.5 um from the flow-wide
logic; of the structures tried, the one committed was the only one with
positive setup (others ranged from -17.2 to -0.2 ps, among them an AOI22
in group 22 and a buffer copy of the decision).

Sign-off
--------

Release run, ``make signoff`` in a clean clone at 435cc4b (40.9 minutes
whole, the slice at ``-j 8`` and the top at ``-j 12``):

.. code-block:: text

   SIGNOFF PASS spray_slice_trimmed_cut: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS spray_top_trimmed_cut: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       26 of 26 items passed, 68 s     (slice)
   PASS  frozen       26 of 26 items passed, 81 s     (top)
   PASS  drc          3 of 3 items passed, 899 s      (top)
           note: the deck ran on 289 of the die's 1443 windows; --seed draws others
   PASS  record       18 of 18 items passed, 0 s      (top)

The own checks on the changed layouts and patched sources that follow in
the same target all passed:

.. code-block:: text

   flat timing func slow   setup wns 5.7 ps, hold wns 8.6 ps
   flat timing func fast   setup wns 342.7 ps, hold wns 8.5 ps
   skew 32.6 ps (SS), 28.6 ps (TT), 35.7 ps (FF), limit 100
   xcheck PASS
   shift-traffic PASS: the trace after shift equals the trace from X, 41979 lines from cycle 23
   shift-traffic-probe PASS
   port-trace PASS: 8 of 12 traces equal to 02d7744, 4 changed as listed

The record runs before it: the slice whole with ``--record`` (``SIGNOFF
PASS spray_slice_trimmed_cut``, 8.8 minutes at ``-j 6``), and the top
with ``--record`` on every check but ``drc`` and ``levels`` (the slice's
report was not yet written, so ``power`` and ``ir`` ran again after it).

Port traces
-----------

Patched RTL and bench against release 1.0 (02d7744) with the same bench:
eight runs are equal line for line; the four listed in
``eco/trimmed_cut/port_trace.txt`` differ, and each first difference is
one of the two changes:

.. code-block:: text

   paths: differs at line 6399 (02d7744: 6013 dec0 1 820391100148cc39; design: 6013 dec0 1 020392100148cc39)
   registers: differs at line 213 (... rdata 53500601; design: ... rdata 53500602)
   resets: differs at line 10198 (... rdata 53500601; design: ... rdata 53500602)
   random.1: differs at line 6671 (02d7744: 2783 dec1 1 850181d2aaabfa8f; design: 2783 dec1 1 85018196aaabfa8f)

In ``paths`` and ``random.1`` the decision differs in its path and
entropy after a trimmed cut under flow-wide congestion drained and
rerouted a path; ``registers`` and ``resets`` read ``ID``. The
comparison was seen to fail with ``paths`` left off the list and with an
equal run put on it. The patched bench on release 1.3's RTL and final
netlists fails on the ``paths`` run (the trimmed cut) and on the ``ID``
read, as recorded with the change in the earlier session.

DRC on the changed windows
--------------------------

``scripts/changed_windows.py`` maps each changed net's wires onto the
drc's windows (the die cut into cells of about 10 um, each drawn with a
halo). The slice's changed nets cross 14 windows; the release draw covers
5 of them, and five further seeds, 2, 3, 8, 13 and 26, cover the other
nine, all clean (``signoff run signoff/spray_slice_trimmed_cut.toml --only
drc --seed N -j 2``, 335 to 376 s each). The seeds were chosen by the
windows that each draw writes at its start: draws of seeds 4 to 7, 9 to
12 and 14 to 30 were stopped once their windows were written, before the
deck ran, and are not counted as checks. The top's changed nets cross 4
windows, and the release draw covers all four, so no further top seed
was run. No crossed window is left unchecked.

.. code-block:: text

   slice: 18 changed nets cross 14 windows; covered 14 of 14 (net3764 has no wiring: its load moved away)
   top: 9 changed nets cross 4 windows; covered 4 of 4 by the release draw

Determinism
-----------

The change built in the first clone from an empty build folder and in the
clean clone of the release run gives the same DEF and GDS at both levels
(MD5 slice DEF 1fb2fe3f, GDS b62fd616; top DEF 31b53f59, GDS 70cd9698),
and the base equals ``eco/release_1_3.sha256`` before and after the
change in both.

Hand-off
--------

``make handoff`` in the first clone on the changed layouts passed whole
in 17.5 minutes (standalone SDCs 75 s, their check 67 s, flat timing and
clock insertion 552 s, port arcs 346 s), with the change package
(``build/handoff/change/``: each level's change list, the cells whose
connections changed and the mask layers touched):

.. code-block:: text

   shift: widest gap 0.53 ps (typical, clock-to-out of scan_out[1]) of every port, tolerance 1.0 ps
   port arcs PASS

Not run in the release's session
--------------------------------

CI (``bash .ci/run``) with the change's function lanes and its time was
not run for release 1.4 and is not recorded. The per-path slack table was
added later, from a build of 435cc4b in a worktree of its own (below).

Slack of the changed paths
--------------------------

Release 1.4 rewires release 1.3's layouts in metal through spare cells.
In the slice the flow-wide decision reaches the weight update and the
drain decisions through eight spares of groups 17 and 22, and at the top
the ``ID`` read enters the read data ahead of the inverters ``_22850_``
and ``_22887_`` through five spares of group 03. The table gives the
worst path through every input pin that the change lists connect, before
the change on 1.3's layouts and after it on the changed ones, with setup
at SS and hold at FF in mode ``func``. Both states were read in a
worktree at 435cc4b after ``make finish-top views-slice views-top`` and
``make eco-change ECO=eco/trimmed_cut`` (``eco-base: 4 files are release
1.3's`` before and after the change), and the two builds gave the DEFs
and GDS of run 14. ``$RELEASE_1_4`` below is that worktree and ``$OUT``
a results folder outside it.

How the slacks were read
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/changed_path_slacks.tcl`` loads one level's ``final.def`` with
the flow's ``final_slow.spef`` or ``final_fast.spef``, the kit's Liberty of
that corner and ``constraints/spray_<level>.func.sdc`` with the clock tree
taken as built and the clocks propagated, as ``handoff_timing.tcl`` does.
The top reads the slice's own abstract and Liberty views, 1.3's before
the change and the changed slice's after it. For every pin of each cell
in the level's ``changed_cells.txt`` the script writes the worst setup
(slow corner) or hold (fast corner) path through that pin, with its start
and end points, and the worst slack of the whole design. It stops with
exit code 2 when a listed cell is not in the DEF, when a driver on a
changed cell's net has no parasitics, when a path report fails, or when
no listed cell carries a timed path.

Every session ran on one thread, four at a time. All twelve took 5.0
minutes, and the sign-off slack run on the changed slice took 307 s at
``-j 4``. The sessions ran twice, the second time after a reworded stop
message in the script, and gave identical result files.

Changed paths
~~~~~~~~~~~~~

One row for each input pin that the change lists connect (ps). For a
released cell, "before" is the same pin on the net that the change
disconnects it from (``rebuffer2005/A`` was on ``_17492_``, for example).
A spare has no path before the change, because its inputs sit on its
group's tie-low net (``spare_g17_low``, ``spare_g22_low``,
``spare_g03_low``) and its output drives nothing. Registers are named
without the ``$_DFF_P_`` or ``$_DFFE_PP_`` suffix and the pin. The full pin
names, the spares' outputs and the pins that the change leaves in place
are in the result files.

=====  ====================  ===================  ============  ===========  ===========  ==========  ===================================================================
Level  Pin                   Net after            Setup before  Setup after  Hold before  Hold after  Setup path after
=====  ====================  ===================  ============  ===========  ===========  ==========  ===================================================================
slice  spare_g17_inv_1/A     _00781_              no path       +510.9       no path      +137.1      u_selector.update_event[2] > u_scoreboard.read_entries[14]
slice  spare_g22_nor2_1/B    _15240_              no path       +12.9        no path      +151.7      u_scoreboard.last_addr[4] > u_scoreboard.read_entries[14]
slice  spare_g22_nor2_1/A    eco_trimmed          no path       +510.9       no path      +161.6      u_selector.update_event[2] > u_scoreboard.read_entries[14]
slice  rebuffer2005/A        eco_weight_held      +78.7         +12.9        +125.5       +158.3      u_scoreboard.last_addr[4] > u_scoreboard.read_entries[14]
slice  rebuffer1722/A        eco_weight_held      +99.9         +38.4        +122.3       +151.7      u_scoreboard.last_addr[4] > u_scoreboard.read_entries[78]
slice  _39343_/B1            net2005              +117.6        +20.2        +132.2       +178.0      u_scoreboard.last_addr[4] > u_scoreboard.read_entries[6]
slice  remap4395/B           net2005              +133.0        +34.8        +134.3       +181.8      u_scoreboard.last_addr[4] > u_scoreboard.read_entries[166]
slice  remap4411/B           net2005              +106.7        +15.1        +134.9       +182.3      u_scoreboard.wb_valid > u_scoreboard.read_entries[57]
slice  remap4413/C           net2005              +129.7        +32.1        +130.0       +177.2      u_scoreboard.last_addr[4] > u_scoreboard.read_entries[70]
slice  remap4415/C           net2005              +136.5        +39.0        +130.7       +177.8      u_scoreboard.last_addr[4] > u_scoreboard.read_entries[104]
slice  remap4417/B           net2005              +134.6        +36.6        +135.3       +182.9      u_scoreboard.last_addr[4] > u_scoreboard.read_entries[139]
slice  spare_g17_nand2_1/B   _17492_              no path       +9.2         no path      +139.9      u_scoreboard.wb_valid > u_dec_fifo.out_result[40]
slice  spare_g17_nand2_1/A   _00781_              no path       +644.6       no path      +92.5       u_selector.update_event[2] > u_dec_fifo.out_result[40]
slice  _33831_/A2            eco_weight_held_n    +76.5         +11.1        +117.1       +92.5       u_scoreboard.wb_valid > u_dec_fifo.out_result[40]
slice  _34893_/A2            eco_weight_held_n    +74.8         +9.2         +118.4       +93.9       u_scoreboard.wb_valid > u_dec_fifo.out_result[40]
slice  spare_g17_nand2_2/B   _17492_              no path       +5.7         no path      +143.4      u_scoreboard.last_addr[4] > u_dec_fifo.out_result[41]
slice  spare_g17_nand2_2/A   _00781_              no path       +630.3       no path      +96.3       u_selector.update_event[2] > u_dec_fifo.out_result[41]
slice  _34805_/A1            eco_weight_held_n2   +75.3         +5.7         +119.1       +96.3       u_scoreboard.last_addr[4] > u_dec_fifo.out_result[41]
slice  _34827_/A1            eco_weight_held_n2   +74.9         +6.3         +119.2       +96.3       u_scoreboard.last_addr[4] > u_dec_fifo.out_result[41]
slice  spare_g17_oai22_1/A1  net3755              no path       +16.2        no path      +150.3      u_scoreboard.last_addr[4] > u_dec_fifo.out_result[42]
slice  spare_g17_oai22_1/B1  _00781_              no path       +585.5       no path      +105.9      u_selector.update_event[2] > u_dec_fifo.out_result[42]
slice  remap4379/A2          eco_b_or_trimmed     +128.5        +45.0        +119.2       +105.9      u_scoreboard.last_addr[4] > u_dec_fifo.out_result[40]
slice  remap4324/C           eco_b_or_trimmed     +106.1        +16.2        +128.5       +113.9      u_scoreboard.last_addr[4] > u_dec_fifo.out_result[42]
slice  spare_g17_nor2_2/B    _15239_              no path       +43.7        no path      +126.8      u_scoreboard.wb_valid > u_dec_fifo.out_result[40]
slice  spare_g17_nor2_2/A    eco_trimmed          no path       +538.2       no path      +137.1      u_selector.update_event[2] > u_dec_fifo.out_result[40]
slice  remap4380/B           eco_c_or_trimmed_n   +78.6         +43.7        +114.8       +126.8      u_scoreboard.wb_valid > u_dec_fifo.out_result[40]
slice  _34989_/C             eco_c_or_trimmed_n   +155.1        +125.0       +136.5       +147.1      u_scoreboard.wb_valid > u_scoreboard.read_entries[38]
slice  spare_g17_nor2_1/B    _15239_              no path       +26.7        no path      +136.9      u_scoreboard.wb_valid > u_dec_fifo.out_result[42]
slice  spare_g17_nor2_1/A    eco_trimmed          no path       +521.0       no path      +144.7      u_selector.update_event[2] > u_dec_fifo.out_result[39]
slice  spare_g17_inv_2/A     eco_c_or_trimmed_n2  no path       +26.7        no path      +136.9      u_scoreboard.wb_valid > u_dec_fifo.out_result[42]
slice  remap4384/A           eco_c_or_trimmed     +73.8         +26.7        +119.3       +136.9      u_scoreboard.wb_valid > u_dec_fifo.out_result[42]
top    spare_g03_inv_1/A     _12210_              no path       +690.6       no path      +141.5      u_register_port.request_address[12] > u_register_access.ack_data[0]
top    spare_g03_nor2_1/A    eco_id_read          no path       +690.6       no path      +141.5      u_register_port.request_address[12] > u_register_access.ack_data[0]
top    spare_g03_nor2_1/B    _12121_              no path       +440.8       no path      +67.8       u_dispatch.init_seen[7] > u_register_access.ack_data[0]
top    spare_g03_oai22_1/A1  eco_ack_data0_n      no path       +440.8       no path      +67.8       u_dispatch.init_seen[7] > u_register_access.ack_data[0]
top    spare_g03_oai22_1/B1  eco_ack_data0_n      no path       +443.3       no path      +69.3       u_dispatch.init_seen[7] > u_register_access.ack_data[0]
top    _22850_/A             eco_ack_data0_or     +494.4        +440.8       +46.6        +67.8       u_dispatch.init_seen[7] > u_register_access.ack_data[0]
top    spare_g03_nand2_1/A   _12210_              no path       +673.2       no path      +146.2      u_register_port.request_address[12] > u_register_access.ack_data[1]
top    spare_g03_nand2_1/B   _12158_              no path       +486.6       no path      +89.5       u_register_port.request_address[12] > u_register_access.ack_data[1]
top    spare_g03_inv_2/A     eco_ack_data1_n      no path       +486.6       no path      +89.5       u_register_port.request_address[12] > u_register_access.ack_data[1]
top    _22887_/A             eco_ack_data1_and    +562.2        +486.6       +60.3        +89.5       u_register_port.request_address[12] > u_register_access.ack_data[1]
=====  ====================  ===================  ============  ===========  ===========  ==========  ===================================================================

The slice's new gates cost the paths into the decision FIFO
(``u_dec_fifo.out_result[39]`` to ``[42]``) and the scoreboard's
``read_entries`` most of their margin. Setup at SS on the released pins
that the change reconnects was 73.8 to 155.1 ps before and is 5.7 to
125.0 ps after. The worst path runs through ``spare_g17_nand2_2/B`` into
the AO32 ``_34805_/A1`` (``_34827_/A1`` is next at +6.3 ps). The trimmed
input ``_00781_`` from ``u_selector.update_event[2]`` keeps 510 to 645 ps,
so the late input of every new gate is the flow-wide side, which the
NAND2s and NOR2s take on their faster pin B as the change list intends.
Hold at FF stays at +92.5 ps or more on every changed slice pin.

At the top the ``ID`` read adds the NOR2 and the OAI22 ahead of
``_22850_`` (setup +494.4 to +440.8 ps) and the NAND2 and the inverter
ahead of ``_22887_`` (+562.2 to +486.6 ps). Hold rises there, from +46.6 to
+67.8 ps and from +60.3 to +89.5 ps. No changed top path comes near the
top's worst.

Worst figures
~~~~~~~~~~~~~

The worst slack over every pin of the changed cells and over the whole
design, on the flow's parasitics unless the column says sign-off RC, with
the sign-off figures of runs 13 and 14 beside them (ps).

==============  =========  =========  ==============  ========  ========  ==============  ================
Level, check    Changed,   Changed,   Changed, 1.4,   Design,   Design,   Design, 1.4,    Sign-off
                1.3        1.4        sign-off RC     1.3       1.4       sign-off RC     1.3 / 1.4
==============  =========  =========  ==============  ========  ========  ==============  ================
Slice setup SS  +53.7      +5.7       +17.1           +45.0     +5.7      +17.1           +56.3 / +17.1
Slice hold FF   +98.2      +92.5      +89.8           +10.0     +10.0     +9.5            +9.5 / +9.5
Top setup SS    +494.4     +440.8     not run         +156.8    +156.8    not run         +164.8 / +164.8
Top hold FF     +46.6      +67.8      not run         +8.5      +8.5      not run         +7.0 / +7.0
==============  =========  =========  ==============  ========  ========  ==============  ================

The worst changed pins are ``remap4324/A`` (1.3) and ``_34805_/A1`` (1.4)
for slice setup, ``_34805_/B1`` and ``_33831_/A2`` for slice hold, and
``_22850_/A`` at the top in both checks. The setup lines of the changed
slice on the flow's SPEF, of the same slice on the sign-off's, and of the
changed top:

.. code-block:: text

   spray_slice func slow: 99 pins of 25 cells, 97 with a setup path
   worst setup through a changed cell 5.7 ps at _34805_/A1, u_scoreboard.last_addr[4]$_DFF_P_/QN > u_dec_fifo.out_result[41]$_DFFE_PP_/D
   worst setup of the design 5.7 ps
   spray_slice func slow: 99 pins of 25 cells, 97 with a setup path
   worst setup through a changed cell 17.1 ps at _34805_/A1, u_scoreboard.wb_valid$_DFF_P_/QN > u_dec_fifo.out_result[41]$_DFFE_PP_/D
   worst setup of the design 17.1 ps
   spray_top func slow: 19 pins of 7 cells, 17 with a setup path
   worst setup through a changed cell 440.8 ps at _22850_/A, u_dispatch.init_seen[7]$_DFF_P_/QN > u_register_access.ack_data[0]$_DFF_P_/D
   worst setup of the design 156.8 ps

Against sign-off
~~~~~~~~~~~~~~~~

On the sign-off's own parasitics the script gives the sign-off's figures.
``signoff run signoff/spray_slice_trimmed_cut.toml --only slack`` on the
changed slice extracted it afresh and reported ``setup_slack_ns=0.017087
hold_slack_ns=0.009502``, its worst setup path running from
``u_scoreboard.wb_valid`` to ``u_dec_fifo.out_result[41]``. Read on the SPEF
files of that run, the script finds the same path through ``_34805_/A1`` at
+17.1 ps, also the slice's worst, and a design hold of +9.5 ps. The
sign-off's own setup report shows that path through ``spare_g17_nand2_2``
and ``_34805_`` as well.

On the flow's own SPEF files the slice has less, +5.7 ps of setup (the
same figure as the flat timing in run 14) and +10.0 ps of hold. The
difference comes from the extraction and not from the script. Sign-off
extracts with the kit's RC rules and its own via resistances, and on this
slice it gives about 11 ps more setup than the flow's files, as it did on
1.3 (+45.0 against +56.3 ps). So the 17.1 ps that sign-off passes is
5.7 ps on the flow's extraction, which is worth keeping in mind for the
slice's setup margin.

At the top the changed paths have over 440 ps of setup and 67 ps of hold,
so the sign-off's +164.8 and +7.0 ps belong to other paths, which the
change leaves alone. The script's design figures there (+156.8 and
+8.5 ps, unchanged by the change) are on the flow's SPEF, and the top was
not read on a sign-off extraction.

The script seen to fail
~~~~~~~~~~~~~~~~~~~~~~~

Once with a made-up cell added to the slice's list, and once with 1.3's
slice SPEF read on the changed slice's DEF, where the new nets have no
parasitics. Both stop with exit code 2.

.. code-block:: text

   bad.made_up_cell exit 2
   changed path slacks: not in build/spray_slice/final.def: spare_g17_nand2_3
   bad.release_spef exit 2
   changed path slacks: no parasitics for the nets of spare_g17_nand2_1/Y, spare_g17_nand2_2/Y, spare_g17_nor2_2/Y,
   rebuffer2005/Y, spare_g22_nor2_1/Y, spare_g17_oai22_1/Y, spare_g17_inv_2/Y, spare_g17_inv_1/Y, spare_g17_nor2_1/Y,
   _36017_/Y, _33829_/Y, rebuffer3977/Y, _33830_/Y in build/spray_slice/final_slow.spef

Commands
~~~~~~~~

In the worktree at 435cc4b, with results in ``$OUT``
(one ``.txt`` and one ``.log`` for each session):

.. code-block:: text

   cd $RELEASE_1_4
   make --no-print-directory --eval='print-env: ; @$(foreach name,SLOW_LIBS FAST_LIBS MACRO_LIB TECH_LEF CELL_LEFS MACRO_LEF,echo "export $(name)=\"$(strip $($(name)))\"";)' \
       print-env > $OUT/kit.env
   { cat build/eco/trimmed_cut/spray_slice/changed_cells.txt; echo spare_g17_nand2_3; } > $OUT/bad_cells.txt
   signoff run signoff/spray_slice_trimmed_cut.toml --only slack -j 4 --out $OUT/signoff_slice
   . $OUT/kit.env
   xargs -P 4 -L 1 sh $OUT/run_one.sh < $OUT/jobs.txt

``run_one.sh``:

.. code-block:: text

   #!/bin/sh
   # One session of scripts/changed_path_slacks.tcl on one thread: run_one.sh STEM NAME=VALUE ...
   out=$OUT
   stem=$1
   shift
   env "$@" MODE=func SLACKS_OUT=$out/$stem.txt \
       openroad -exit -no_splash -threads 1 scripts/changed_path_slacks.tcl > $out/$stem.log 2>&1
   echo "$stem exit $?"

``jobs.txt``, one session a line:

.. code-block:: text

   before.slice.slow LEVEL=slice CORNER=slow CELLS=build/eco/trimmed_cut/spray_slice/changed_cells.txt SLICE_BUILD=build/spray_slice
   before.slice.fast LEVEL=slice CORNER=fast CELLS=build/eco/trimmed_cut/spray_slice/changed_cells.txt SLICE_BUILD=build/spray_slice
   before.top.slow LEVEL=top CORNER=slow CELLS=build/eco/trimmed_cut/spray_top/changed_cells.txt SLICE_BUILD=build/spray_slice TOP_BUILD=build/spray_top
   before.top.fast LEVEL=top CORNER=fast CELLS=build/eco/trimmed_cut/spray_top/changed_cells.txt SLICE_BUILD=build/spray_slice TOP_BUILD=build/spray_top
   after.slice.slow LEVEL=slice CORNER=slow CELLS=build/eco/trimmed_cut/spray_slice/changed_cells.txt SLICE_BUILD=build/eco/trimmed_cut/spray_slice
   after.slice.fast LEVEL=slice CORNER=fast CELLS=build/eco/trimmed_cut/spray_slice/changed_cells.txt SLICE_BUILD=build/eco/trimmed_cut/spray_slice
   after.top.slow LEVEL=top CORNER=slow CELLS=build/eco/trimmed_cut/spray_top/changed_cells.txt SLICE_BUILD=build/eco/trimmed_cut/spray_slice TOP_BUILD=build/eco/trimmed_cut/spray_top
   after.top.fast LEVEL=top CORNER=fast CELLS=build/eco/trimmed_cut/spray_top/changed_cells.txt SLICE_BUILD=build/eco/trimmed_cut/spray_slice TOP_BUILD=build/eco/trimmed_cut/spray_top
   after.slice.slow.signoff_rc LEVEL=slice CORNER=slow CELLS=build/eco/trimmed_cut/spray_slice/changed_cells.txt SLICE_BUILD=build/eco/trimmed_cut/spray_slice SPEF=$OUT/signoff_slice/parasitics/SS.spef
   after.slice.fast.signoff_rc LEVEL=slice CORNER=fast CELLS=build/eco/trimmed_cut/spray_slice/changed_cells.txt SLICE_BUILD=build/eco/trimmed_cut/spray_slice SPEF=$OUT/signoff_slice/parasitics/FF.spef
   bad.made_up_cell LEVEL=slice CORNER=slow CELLS=$OUT/bad_cells.txt SLICE_BUILD=build/spray_slice
   bad.release_spef LEVEL=slice CORNER=slow CELLS=build/eco/trimmed_cut/spray_slice/changed_cells.txt SLICE_BUILD=build/eco/trimmed_cut/spray_slice SPEF=build/spray_slice/final_slow.spef

Not checked
~~~~~~~~~~~

Mode ``shift`` and the typical corner were not read. The sign-off
extraction was run for the changed slice alone, so 1.3's slice and both
tops have figures on the flow's SPEF only. The script gives the worst
path through each pin, so a second path close behind it does not show.
Paths that only share a changed net with the change's pins (the other
loads of ``_00781_``, ``_17492_``, ``_15239_`` and ``_15240_`` in the slice,
``_12121_``, ``_12158_`` and ``_12210_`` at the top) are not listed,
although their drivers now carry more load.

