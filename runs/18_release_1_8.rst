Run 18: release 1.8, every reroute quarantined, one layout, both grades
=======================================================================

Release 1.7 left one legal case in which a retransmission leaves with
the entropy of the transmission that it repeats. The scan requests
packet X as a hole, and X's original then arrives after all and is
acknowledged with a mark. The mark drains X's path ``a`` and its count
falls to 0, so ``a`` is rerouted, and with the flow's ``doubt`` clear the
reroute released X's offset without a quarantine. Another path ``b`` was
rerouted to that offset, and X's retransmission, the answer to the hole
request, avoided ``a``, took ``b`` and left with X's entropy. The cause
was the guard's premise that a count of 0 means no retransmission of
the path's packets is still to come. The usage rules let a retransmission
follow its original's acknowledgment, so that premise does not hold.

The fix (9eebc60) quarantines the group of the released offset at every
reroute, with or without ``doubt``. ``doubt``, the lowered and held-at-63
terms that raised it and its write of the flow state were removed, and
bit 40 of the flow-state word is reserved. The directed test
``fault-late-original`` runs the case on flow 735 from PSN 0x410CA0.

.. code-block:: text

   fault-late-original  d9e8fbb: X's retransmission on path 1 with entropy b7c0, its original's   now: b7e0
   make faults          8 of 8 pass (about 17 s);  make faults-probe: all 8 fail on the RTL with their fault
   make port-trace      against d9e8fbb: 10 of 12 runs equal, paths and random.1 changed as listed
   four-state simulator 16 locked runs and random seeds 1-24 pass with assertions at 1.176 and 1.0 ns
   PATHS 8 and 10       all 16 locked runs pass at both periods on copies of the RTL; the three
                        guard tests pass at 10

The locked bench changed as well: run ``paths`` now expects flow-wide
congestion from four risen paths only while four is more than half of
``PATHS``. With the mended RTL it passes at ``PATHS`` 6, 8 and 10.

Layout
------

The slice's synthesis gave 28,932 cells (29,006 in run 17), and its
outline narrowed from 82.998 to 82.836 um. The top's first placement
around it stopped at its spare check:

.. code-block:: text

   Error: place.tcl, ... 35 of them reaching 16804 focus cells within 16.2 um ...;
   as placed, focus cells lie within 24.3 um of a group ..., beyond 24.0 um or 40.0 um

One cell was far: ``g_column[3].u_column_merge.slice_credit[0][0]`` at
24.28 um, with every other focus cell within 17 um. The spare planner
marks the row bins that hold focus cells, and that flop lay over a
slice after the first global placement, in no row bin, so no group was
planned for it. A focus cell off the rows now counts in the nearest row
bin (2e80a05). The top then planned all 36 groups over the focus cells,
and the slice's plan was unchanged.

.. code-block:: text

                                   run 17                 run 18
   slice after ECO, 1 GHz SS       setup +32.5, hold +9.6  setup +32.7, hold +9.9 ps
   top after ECO, 1 GHz SS         setup +111.5, hold +7.3 setup +98.2, hold +7.2 ps
   flat 1 GHz SS setup / FF hold   +32.9 / +7.3 ps         +33.3 / +7.2 ps (u_slice0 update_event[52] -> u_dec_fifo entry[40])
   flat 850 MHz SS setup           +196.5 ps               +209.3 ps
   clock insertion / skew, SS      358.1 / 41.6 ps         357.6 / 50.2 ps (skew 46.7 ps at FF)
   busiest spine cross-section     1,157 of 2,370 (48.8%)  1,068 of 2,370 (45.1%; M4 584, M6 484)
   flat cells, SLVT share          317,633, 17.7%          319,901, 19.2%
   spares, focus reach slice / top 15.0 / 23.6 um          14.8 / 23.1 um (363 and 396 cells)

Sign-off
--------

The runs and checks that ``make signoff`` makes were started one at a
time, in its order, on the build that ``make views-slice finish-top
views-top`` left, not through the target itself. Record runs of bench,
size, placement, routing, power, slack, constrained and exceptions
renewed ``runs/signoff.csv``, the slice's before its whole runs and the
top's after them, so that the top's power reads the slices' reports.
Then, whole with the release bars:

.. code-block:: text

   SIGNOFF PASS spray_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup +39.3 ps, hold +9.6 ps, 47.72 mW, IR 0.40%, mutants 27/30 and 16/20, coverage 100% / 99.06%  (735 s)
   SIGNOFF PASS spray_slice: 29 passed
     setup +66.4 ps, hold +9.6 ps, 44.53 mW, IR 0.38%, mutants 29/30 and 16/20                          (710 s)
   SIGNOFF PASS spray_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     setup +124.0 ps, hold +7.3 ps, 391.7 mW, IR 0.68%, mutants 27/30 and 20/20, coverage 100% / 99.04% (1,549 s)
   SIGNOFF PASS spray_top: 30 passed
     setup +219.4 ps, hold +7.3 ps, 364.8 mW, IR 0.64%, mutants 27/30 and 20/20                        (1,378 s)

The drc ran the release draw alone: 36 of the slice's 153 windows and
312 of the top's 1,558.

Mutant survivors
----------------

Slice at 1 GHz: 8 (a reset constant of the issue stages), 20 (the
quarantine release from ``cum_psn`` in the write-back source), 25 (a
reorder point bit in the write-back source), and in control logic 90,
104, 106 and 108; at 850 MHz 8, 90, 104, 106 and 108. Top at 1 GHz: 17
(an inverted clock at a result FIFO entry's gate), 19 (a stage bit of
``transmit_pending`` in slice 0) and 28 (candidate 6's quarantine test in
slice 7's write-back source); at 850 MHz 17, 28 and 29 (path 0's match of
candidate 1 in slice 3's held-register source).

Each drawn mutant acts in one instance. Run 17 tested its survivors of
this kind on copies with the mutant in every instance, which is a
different fault. This time each was applied in its one instance, through
a parameter set only there. No directed test failed on slice 20 or 25
or on top 28 so, and tests were added: ``mutant-released-cum``
(the mutant clears the quarantine, and a retransmission leaves with
entropy 9a80, its original's), ``mutant-reorder-floor`` (the limit moves
back and the hole at 1008 is never requested) and
``mutant-candidate-quarantine`` (path ``b`` takes offset 48 instead of 32).
``mutant-transmit-pending`` fails on 19 in slice 0 alone (16 of 48
decisions). No test failed on top 29 in its one instance either, and ``mutant-held-candidate`` was added: path ``b`` takes offset 0, which path 0 holds. ``make mutants-probe`` sees every mutant test
fail on its copy. 104 and 106 are caught by the extra bench, which a
release does not count, and 8, 90, 108 and 17 are argued in the
verification plan.

Own checks
----------

``check-floorplan``, ``check-placed-slice``, ``equiv-slice``,
``flat-timing``, ``clock-insertion``, ``spine-tracks``, ``slvt-share``,
``scan-flush``, ``xcheck``, ``shift-traffic``, ``shift-traffic-probe``,
``port-trace``, ``port-trace-probe``, ``faults``, ``faults-probe``,
``read-hold`` and its probe, ``queue-full`` and its probe,
``flow-rows`` and its probe, ``bypass-probe``, ``access-probe``,
``spares-probe``, the mutant tests and ``mutants-probe`` passed.

Hand-off
--------

``make handoff`` on the same layouts took 3,007 s (standalone SDCs 266 s,
their check 210 s, flat timing and clock insertion 1,803 s, port arcs
728 s) beside the top's sign-off runs, and failed in its last part:

.. code-block:: text

   standalone SDC check PASS (slacks within 1 ps)
   shift  slow     scan  setup  scan_in[7]     6.9    -0.4  7.3 FAIL: beyond 1.0 ps
   shift  slow     scan  hold   scan_in[9]    46.3    43.9  2.3 FAIL: beyond 1.0 ps
   shift  typical  scan  setup  scan_in[1]   129.6   122.8  6.8 FAIL: beyond 1.0 ps
   shift  typical  scan  hold   scan_in[13]  -54.4   -56.1  1.6 FAIL: beyond 1.0 ps
   shift  fast     scan  setup  scan_in[3]    18.9    13.5  5.5 FAIL: beyond 1.0 ps
   port arcs FAIL

The top's shift views are pessimistic at five scan inputs, by up to
7.3 ps (3.1 ps in run 17). The gap was traced on ``scan_in[1]`` at SS in
two timing sessions on these layouts, one flat and one with the top's
netlist around the slices' Liberty. With the slices' Liberty the port's setup is
212.1 ps against 207.4 ps flat. The path reaches the slice's scan input
through five buffers with a slew of 68 ps, and the slice view's setup
table (index points 0, 5, 10, 20, 40, 80 ps of data slew) gives 11.3 ps
there by interpolation between 40 and 80 ps, where the slice's own paths
give 6.7 ps. ``tb/pending`` lists the miss with this cause. The mend
would be a strong driver beside each slice scan input at the top, which
this release does not make.

CI
--

A clean clone of eb0dc7f passed ``bash .ci/run`` (machine environment,
empty HOME) in 864 s on an idle machine, the top's function lane taking
802 s and the slice's function run 611 s. The fault part ran the eight
fault tests and the six mutant tests in 19 s.

Not run
-------

The drc beyond the release draw, and ``make signoff`` as one target.
