Run 17: release 1.7, the reroute guard's open cases closed, one layout, both grades
====================================================================================

Release 1.6 left two legal cases in which a retransmission leaves with
the entropy of the transmission that it repeats. In the first, a packet
X is acknowledged with ``trimmed``, which takes it out of its path's
count while its retransmission is still to come. With the flow's
``doubt`` clear, the path drains and is rerouted without a quarantine,
another path is rerouted to X's old offset, and X's retransmission takes
that path. In the second, a flow that keeps rerouting with ``doubt``
fills its quarantine until no spare group is left, and the last fallback
hands a quarantined offset to another path. Both came from the same
cause: an offset that a retransmission may still repeat could go to
another path of the flow.

The fix (0778dc3) sets ``doubt`` on every trimmed acknowledgment, so the
reroute that releases X's offset quarantines its group, and lets a path
keep its own offset when all eight candidates are blocked and no spare
group is left. Two directed tests fail on release 1.6 (3b9a78b) and pass
now. The locked bench changed with them: its model predicts a reroute's
candidate only where no quarantine can change it, accepts a path that
keeps its offset, and checks every retransmission's entropy.

.. code-block:: text

   fault-trim-route       3b9a78b: retransmission on path 1 with entropy 6940, its original's   now: 6960
   fault-full-quarantine  3b9a78b: path 1 given quarantined offset 0, entropy 9940 as original  now: keeps offset 1, 9941
   make faults            7 of 7 pass (about 15 s);  make faults-probe: all 7 fail on the RTL with their fault
   make port-trace        against 3b9a78b: 11 of 12 runs equal, paths changed as listed (differs at cycle 6,025)
   four-state simulator   16 locked runs and random seeds 1-24 pass with assertions, PATHS 6
   PATHS 10 (RTL copy)    both directed tests, random 1-24, cases, flows, rows pass; paths fails on 3b9a78b too

The sign-off's bench holds at most twelve runs (``design`` failed with
"16 runs (at most 12)"), so the design's bench keeps eleven of its runs
and adds ``rows``, and random seed 2, ``stale_far``, ``reset_unopened``
and ``reset_reads`` run as an extra bench, which does not count at a
release.

Spine and spares
----------------

``make spine-tracks`` failed on run 16 at 54.6%. The spine had been sized
for its 926 long wires at half the M4 and M6 tracks, and the spine's own
logic adds about 100 wires at the busiest cut. The long wires now get
40%, and the spine grows from about 54 to 65.07 um. The taller spine let
placement spread the east merge's FIFO rows, and 27 spare groups left a
focus cell 30.4 um from a group (33 groups: 24.1 um), against the 24 um
that the finish holds. 36 groups plan 17.5 um.

.. code-block:: text

                                   run 16            run 17
   spine height                    about 54 um       65.07 um
   busiest spine cross-section     1,024 of 1,877    1,157 of 2,370 tracks (48.8%; M4 631, M6 526)
   top die                         148,770 um2       151,569 um2 (373.2 x 406.1 um)
   top spare groups, focus reach   27, 21.8 um       36, 23.6 um (1.25% of logic cells)
   slice spare focus reach         14.6 um           15.0 um (33 groups)

Layout and timing
-----------------

.. code-block:: text

   slice after ECO, 1 GHz SS   setup +32.5 ps   hold FF +9.6 ps
   top after ECO, 1 GHz SS     setup +111.5 ps  hold FF +7.3 ps
   flat 1 GHz  SS setup +32.9 ps (u_slice2 update_event -> wb_guard[22]), FF hold +7.3 ps
   flat cells 317,633, SLVT 17.7%;  clock insertion 358.1 ps at SS, skew 41.6 ps (44.9 ps at FF)

The slice's worst path now ends in the reroute guard's word
(``wb_guard[22]``), as it did in run 16.

Sign-off
--------

The runs and checks that ``make signoff`` makes were started one at a
time, in its order, on the build that ``make finish-top views-slice
views-top`` left (rebuilt once after a comment change of the top's
settings, with an equal final DEF), not through the target itself.
Record runs of bench, size, placement, routing, power, slack,
constrained and exceptions at both grades renewed ``runs/signoff.csv``,
and the block's power was recorded again at each grade after that
grade's whole slice run. Then, whole with the release bars:

.. code-block:: text

   SIGNOFF PASS spray_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup +33.0 ps, hold +9.4 ps, 47.83 mW, mutants 26/30 and 16/20, coverage 100% / 99.06%  (951 s)
   SIGNOFF PASS spray_slice: 29 passed
     setup +58.6 ps, hold +9.4 ps, 44.63 mW, mutants 28/30 and 16/20                            (798 s)
   SIGNOFF FAIL spray_top_1ghz: 29 passed; failed: mutants
     fail pending/*: nothing fails under the pending row spray_top*:mutants: remove the row
     setup +115.0 ps, hold +6.6 ps, 392.5 mW, IR 0.69%, mutants 26/30 and 20/20 (1,725 s)

The top now catches 26 of 30, so the pending row of run 16 made the
check fail. The row went, and the top ran again at both grades.

.. code-block:: text

   SIGNOFF PASS spray_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     setup +203.0 ps, hold +6.6 ps, 365.5 mW, IR 0.65%, mutants 26/30 and 20/20 (1,652 s)
   SIGNOFF PASS spray_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     setup +115.0 ps, hold +6.6 ps, 392.5 mW, IR 0.69%, mutants 26/30 and 20/20,
     coverage 100% / 99.0% (1,479 s)

Every level passes at both grades with the release bars.

Mutant survivors
----------------

Slice at 1 GHz: 8 (a reset constant of the issue stages), 13 (the
flow-state write on a rise of ``doubt``), 21 (the release window), 26 (a
reorder point bit), and in control logic 90, 104, 106 and 108. 104 and
106 are caught by the extra bench's ``stale_far`` and ``reset_unopened``,
which a release does not count. Top at 1 GHz: 6 (``held_at_top`` stuck
at 0), 17 (an inverted clock at a result FIFO entry's gate), 19 (a stage
bit of ``transmit_pending``) and 28 (a candidate's quarantine test). At
850 MHz the draw differs: slice survivors 8, 13, 90, 104, 106 and 108,
top 6, 17, 28 and 29 (a path's match of candidate 1).

On copies of the RTL with the mutant applied in every instance, ``make
fault-retx-route`` and ``make fault-full-quarantine`` fail on 13 and 21,
``fault-trim-route`` and ``fault-full-quarantine`` on 28, and
``fault-full-quarantine`` and ``mutant-held-top`` on 29. Two new
tests answer 6 and 19 (84a1672): ``make mutant-held-top`` sends 66
packets on one path so that its count is held at 63, and on the mutant
copy a retransmission then leaves with its original's entropy (d180);
``make mutant-transmit-pending`` stalls both decision ports while both
transmit ports push, and on the mutant copy 32 of 48 decisions are lost
after the decision FIFO overflows. ``make mutants-probe`` sees both fail
on their mutants. 17 inverts a clock at a gate's input, which a
simulation without delays does not show.

Own checks
----------

``check-floorplan``, ``check-placed-slice``, ``equiv-slice``,
``flat-timing``, ``clock-insertion``, ``spine-tracks``, ``slvt-share``,
``scan-flush``, ``xcheck``, ``shift-traffic``, ``shift-traffic-probe``,
``port-trace``, ``port-trace-probe``, ``faults``, ``faults-probe``,
``read-hold`` and its probe, ``queue-full`` and its probe,
``flow-rows`` and its probe, ``bypass-probe``, ``access-probe`` and
``spares-probe`` passed.

CI
--

A clean clone of 14340d8 passed ``bash .ci/run`` (machine environment,
empty HOME) in 830 s, the top's function lane setting the time; the
slice's function run took 491 s.

Hand-off
--------

``make handoff`` on the same layouts took 2,657 s (standalone SDCs 221 s,
their check 150 s, flat timing and clock insertion 1,523 s, port arcs
762 s) and failed in its last part:

.. code-block:: text

   standalone SDC check PASS (slacks within 1 ps)
   shift  slow     scan  setup  scan_in[1]   234.3  232.1  2.2 FAIL: beyond 1.0 ps
   shift  slow     scan  hold   scan_in[11]  123.0  120.5  2.5 FAIL: beyond 1.0 ps
   shift  typical  scan  setup  scan_in[1]   131.0  127.9  3.1 FAIL: beyond 1.0 ps
   shift  fast     scan  setup  scan_in[1]    73.7   71.5  2.2 FAIL: beyond 1.0 ps
   shift  fast     scan  hold   scan_in[9]    57.0   55.2  1.8 FAIL: beyond 1.0 ps
   port arcs FAIL

The top's shift views are pessimistic at three scan inputs, by up to
3.1 ps. Release 1.5's hand-off passed this check (run 15), so the
taller spine may have lengthened those inputs' wires, but the cause was
not traced. ``tb/pending``
lists the miss.

Not run
-------

The drc beyond the release draw (the top's deck ran on 312 of 1,558
windows, the slice's on 36 of 153).
