Run 19: release 1.9, M2 and M3 gaps that the sign-off's deck did not see
========================================================================

Release 1.8's top (fcf32a2) broke the design rule manual's M2 spacing in
13 places, the first at (110.025, 170.434) um. The sign-off passed it:
its drc reads a fifth of the top's windows, and on the draw of seed 1,
which covers that place, it passed again on fcf32a2's layouts
(``signoff run signoff/spray_top.toml --only drc --seed 1``, 312 of 1,558
windows, no judged marker). The flow's KLayout deck, which it runs, drops
every M1 to M3 spacing marker that touches an edge of the other length
class, so a gap beside a line end or a short pad side goes unseen.

Measure
-------

``scripts/metal_spacing.py`` (``make metal-spacing``) reads a level's GDS
flat, merges M1, M2 and M3, and measures every pair of facing edges under
31 nm with their whole lengths against the manual's S.1 to S.5 (ASAP7 PDK
Design Rule Manual, Table 3.12.1), and corners under 20 nm against S.6.
M1.S.2, S.4, S.5 and S.6, which the kit's cells break, are counted and not
judged. On fcf32a2's layouts (M2 and M3 only):

.. code-block:: text

   top    M2.S.1  18 nm  found at 17.0 nm      13  (110.011, 170.425, 133.151, 170.442); ...
          M3.S.2  25 nm  found at 21.0 nm  18,818  (141.498, 199.783, 141.519, 199.817); ...
   slice  M3.S.2  25 nm  found at 21.0 nm   1,704  (65.034, 82.063, 65.055, 82.097); ...

The M2 gaps lie between each south-bank slice's VSS rail, which reaches
9 nm past the slice's outline into the spine, and the top's wires on the
first M2 track of the spine. The slice's rails and the grid's vias on
them reach up to 9 nm (M1, M2), 17 nm (M3), 12 nm (M4) and 23 nm (M5)
past its south and north edges, and its abstract clipped every
obstruction to the outline, so the top's router kept its 18 nm from the
outline. The M3 gaps lie between the 34 nm side of each M3 pad of the
grid's M2-to-M5 via stacks and the long side of a wire on the track
beside it: the manual asks 25 nm there (S.2, one edge of 36 nm or less),
and the technology LEF gives the router 18 nm. A stock asap7 gcd, built
by the platform's own flow outside the repository, shows the same 21 nm
M3 gaps (8 of them).

``make metal-spacing-probe`` draws one layout with each judged rule
broken once and one with every pair at its spacing; the check fails on
the first, naming all seven rules, and passes on the second.

.. image:: pictures/19_m2_gap_before.png
   :width: 400
   :alt: fcf32a2's top at (110.0, 170.43) um: the top's M2 wire 17 nm above the slice's rail

.. image:: pictures/19_m2_gap_after.png
   :width: 400
   :alt: run 19's top at the same place: the first spine track beside the rail is free

The close-ups (``scripts/zoom_picture.py``, window 109.9 to 110.3 by
170.35 to 170.55 um; M2 red, V1 white, M3 green) show fcf32a2's top and
run 19's at the first M2 gap, and ``pictures/19_m3_pad_before.png`` and
``_after.png`` the slice's pad at (65.055, 82.603) um (window 64.90 to
65.30 by 82.55 to 82.75 um).

Mends
-----

* abc1fa1: the abstracts of both levels keep their obstruction pieces as
  drawn, past the outline too (the top's has none there). A routing
  obstruction over each M3 pad of the grid's via stacks, widened by 7 nm
  across its short sides (``flow/grid_pads.tcl``, 15,560 in the slice,
  76,134 at the top), keeps the router 25 nm from the pad's short sides.
* With these, the top's finish stopped at its spare check twice: the
  timing-driven placement and the repair carried focus cells 26.3 um
  (groups on the first placement) and 27.0 um (groups after the
  timing-driven placement) from their groups, against the 24 um held.
  The groups now go in on the repaired, legal placement, and the
  legaliser runs once more (abc1fa1); focus cells then lie within
  19.1 um.
* That layout passed its metal spacing, but the spine's busiest
  cross-section took 1,189 of 2,370 M4 and M6 tracks (50.2%, limit 50%),
  and the top's flow slack after the ECO fell from +98.2 ps (run 18) to
  +27.1 ps, lost at global route on the east merge to ``rtx1`` paths. Two
  trials from the same slice told which change moved it: without the
  top's pad obstructions the slack was +84.2 ps, and with the groups on
  the first placement +93.4 ps after routing (spine 48.6% and 48.3%), so
  neither alone. 1b95efd gives the global router half of the spine's M4
  and M6 tracks, the share that the spine's plan allows: it ends 1,393
  gcell edges above that share by 1,650 tracks, all with free tracks, the
  detailed router leaves no marker, the spine takes 1,155 tracks (48.7%),
  and the slack after the ECO is +95.6 ps. The route, ECO and finish
  stages gave the same final DEF on 4 and 8 threads.

.. code-block:: text

                                   run 18                   run 19
   slice after ECO, 1 GHz SS       setup +32.7, hold +9.9   setup +23.8, hold +9.6 ps
   top after ECO, 1 GHz SS         setup +98.2, hold +7.2   setup +95.6, hold +8.0 ps
   flat 1 GHz SS setup / FF hold   +33.3 / +7.2 ps          +24.1 / +7.9 ps (u_slice2 update_event[52] -> u_dec_fifo entry[40])
   flat 850 MHz SS setup           +209.3 ps                +200.1 ps
   clock insertion / skew, SS      357.6 / 50.2 ps          361.1 / 42.1 ps (skew 36.4 ps at FF)
   busiest spine cross-section     1,068 of 2,370 (45.1%)   1,155 of 2,370 (48.7%; M4 627, M6 528)
   flat cells, SLVT share          319,901, 19.2%           321,448, 20.4%
   spares, focus reach slice / top 14.8 / 23.1 um           14.8 / 19.1 um (363 and 396 cells)
   metal spacing, judged markers   top 18,831, slice 1,704  none (slice 110 s, top 1,128 s)

The ports and the pin shapes of both levels are release 1.8's. The router
notes each overlap of a pad obstruction with its supply pad without
counting it (76,134 at the top, 18,376 in the slice).

Sign-off
--------

The runs and checks that ``make signoff`` makes were started one at a
time, in its order, on the build that ``make views-slice finish-top
views-top PNR_THREADS=8 SYNTH_THREADS=8`` left, not through the target
itself. Record runs of bench, size, placement, routing, power, slack,
constrained and exceptions renewed ``runs/signoff.csv``, the slice's
before its whole runs and the top's after them. Then, whole with the
release bars:

.. code-block:: text

   SIGNOFF PASS spray_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup +30.0 ps, hold +9.1 ps, 47.75 mW, IR 0.40%, mutants 27/30 and 16/20, coverage 100% / 99.06%  (1,055 s)
   SIGNOFF PASS spray_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup +56.7 ps, hold +9.1 ps, 44.56 mW, IR 0.38%, mutants 29/30 and 16/20                          (933 s)
   SIGNOFF PASS spray_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     setup +110.5 ps, hold +7.9 ps, 392.2 mW, IR 0.68%, mutants 27/30 and 20/20, coverage 100% / 99.04% (1,570 s)
   SIGNOFF PASS spray_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     setup +210.9 ps, hold +7.9 ps, 365.2 mW, IR 0.64%, mutants 27/30 and 20/20                        (1,391 s)

The drc ran the release draw alone: 36 of the slice's 153 windows and
312 of the top's 1,558. The first record run of the top at 1 GHz ran on
abc1fa1's top and was replaced by the run on 1b95efd's.

Mutant survivors are those of run 18: at 1 GHz slice 8, 20, 25, 90, 104,
106 and 108, top 17, 19 and 28; at 850 MHz slice 8, 90, 104, 106 and 108,
top 17, 28 and 29.

Own checks
----------

``check-floorplan``, ``check-placed-slice``, ``equiv-slice``,
``flat-timing``, ``clock-insertion``, ``spine-tracks``, ``slvt-share``,
``metal-spacing``, ``metal-spacing-probe``, ``scan-flush``, ``xcheck``,
``shift-traffic``, ``shift-traffic-probe`` and ``port-trace`` passed on
these layouts. The slice's own checks ran on the slice of abc1fa1, which
1b95efd does not change.

Build and CI
------------

A build from scratch on the default 4 threads gave the same final DEF
and GDS of both levels as the 8-thread build signed off here. A clean
clone of 1ea3b6e passed ``bash .ci/run`` (machine environment, empty
HOME) in 801 s on an idle machine; the slice checks' part ran ``make
metal-spacing-probe``.

Not run
-------

``make handoff``, the drc beyond the release draw, the unit tests, fault
tests, mutant tests and their probes (the RTL is release 1.8's, where
they passed in run 18; CI runs the fault and mutant tests), and ``make
signoff`` as one target.
