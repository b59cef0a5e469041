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

Not run in this session
-----------------------

CI (``bash .ci/run``) with the change's function lanes and its time, and
a per-path slack table after the change. They stay open in the README.
