Run 16: release 1.6, five mends of the RTL in a new layout
==========================================================

Five faults of release 1.5's RTL were mended at their causes (register
read under ``reg_rst_n``, the east merge's shared FIFOs, a freed offset
taken by another path, the selection fallback, a request taken on a reset
edge), each with a directed test in ``tests/faults/`` that fails on
476ea5f (``make faults-probe``: all five fail) and passes now. Since the
return merge and the slice's update stage changed, both levels were laid
out again from RTL (flow at af3185f, RTL at aaede7e), not by ECO.

Fixes and what they gained
--------------------------

.. code-block:: text

   locked bench workload, random flows   3.514 -> 3.998 events a cycle (seeds 1-4: 3.998 3.998 3.999 4.000)
   fault-read-reset    40 of 40 reads with a bad edge -> 0
   fault-retx-route    2 of 4 retransmissions on their original's entropy -> 0
   fault-fallback      avoid_path taken -> best other path
   fault-reset-take    16 transfers on E3 not taken into the input register -> 0

The east merge grows from 2,152 to 4,232 flip-flops. The reroute guard
uses the flow-state word's 24 free bits. Thirty spare groups no longer
covered the slice's update cones, so the slice takes 33 (363 cells,
1.01%). The spine was sized for four credit wires a column.

Layout and timing
-----------------

.. code-block:: text

   slice after ECO, 1 GHz SS   setup +35.3 ps (read_guard[20])   hold FF +9.2 ps
   top after ECO, 1 GHz SS     setup +86.3 ps (txreq0_valid)     hold FF +7.8 ps
   top hold cells 960, lane delay cells 248
   flat 1 GHz  SS setup +35.4 ps, hold +10.6 ps; FF hold +7.9 ps; 321,107 cells, SLVT 16.0%

Sign-off
--------

Record runs (bench, size, placement, routing, power, slack, constrained,
exceptions) at both grades wrote ``runs/signoff.csv``; then, whole with
the release bars:

.. code-block:: text

   SIGNOFF PASS spray_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup +41.4 ps, hold +9.1 ps, 47.93 mW, mutants 26/30 and 16/20, coverage 100% / 99.1%
   SIGNOFF FAIL spray_top_1ghz (not signed off): 29 passed; failed: mutants
     setup +91.9 ps, hold +7.5 ps, 393.2 mW, mutants 25/30 and 20/20, coverage 100% / 99.1%

Top survivors: 6 (``held_at_top`` stuck at 0) and 28 (a candidate's
quarantine test inverted) in the reroute guard; 8, 10 and 17 as in 1.5.
Slice survivors 13 and 21 (guard logic) are caught by ``make
fault-retx-route`` on copies of the RTL with each mutant. The 850 MHz
configurations were not run whole.

Own checks
----------

``check-floorplan``, ``check-placed-slice``, ``equiv-slice``,
``flat-timing``, ``clock-insertion``, ``slvt-share``, ``scan-flush``,
``xcheck``, ``shift-traffic``, ``shift-traffic-probe``,
``port-trace-probe``, ``faults-probe``, ``read-hold`` and its probe,
``queue-full`` and its probe, ``bypass-probe``, ``access-probe`` and
``spares-probe`` passed. ``spine-tracks`` failed: the busiest cross-section
uses 1,024 of 1,877 tracks (54.6%, M4 593, M6 431) against 50%. ``make
port-trace`` against 476ea5f: 5 runs equal, 7 changed as listed.

Drain guard runs
----------------

On the simulator, the locked bench's runs but ``workload`` and random
seeds 1 to 24 (33 runs) passed; 1,574 reroutes, 601 with ``doubt``, 79
choices changed by the quarantine, 86 reroutes by a trimmed acknowledgment
with ``doubt`` clear, 46 quarantined offsets handed out (random seed 14),
no quarantine released; an entropy monitor saw 0 of 5,926 retransmissions
on their original's entropy.

Not run
-------

``make handoff``, CI, the 850 MHz whole runs and the drc beyond the
release draw.
