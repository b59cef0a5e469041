Verification
============

The testbench ``spray_tb`` (``tb/spray_tb.sv``) drives the four request
ports of ``spray_top``, drains its four result ports and runs the register
port on its own clock. A reference model written from the specification
(``spray_model_pkg`` in ``tb/spray_model.sv``) checks every result. The
model holds the exact state of all 1,024 flows (path entries, ``rate``,
``base_rtt``, ``floor``, ``cursor``, ``limit`` and the bitmap) and takes
requests in the order that the specification fixes, by acceptance cycle
and then in the port order ``ack0``, ``ack1``, ``txreq0``, ``txreq1``. Each
request carries the configuration that was in force when it was accepted.
The bench uses no DPI, writes no files and does not look inside the
design.

Checking
--------

Results are compared per result port and flow, in request order. The
order between flows and between ports is free.

Everything in a decision except the path is predicted exactly: ``flow``,
``psn``, ``retx``, ``entropy``, ``rate`` and ``congested``, with the
exception for rerouted offsets below. So is every retransmit request (its
``psn``, ``path`` and ``reason``) and whether an acknowledgment yields one
at all. The model then
applies each update with the path that the decision shows, so an error in
a weight, RTT, in-flight count or bitmap bit shows up in a later result.

A decision's path is accepted when, for some ``k`` of 0, 1 or 2, it is a
best eligible path in the flow's state without its last ``k`` events, with
the paths chosen by the transmit requests among those events excluded. The
model does not follow the rotating pointer, so ties are free, with one
exception. An ``open`` without ``retx`` ties every path, so when the transmit
request before it in the same slice was such an open too, its path must be
the next one after that open's path, modulo ``PATHS``. The bench narrows
``k`` where it can prove more. Events leave a slice's pipeline in issue
order, so once a decision of some event in a slice has been seen, every
event accepted before it in that slice has passed the update stage. Runs
that wait for each decision before the next request therefore have their
selection checked against the exact state.

The model steps each slice's LFSR as the specification gives it, from
the first edge after a core reset at which ``ready`` is high. The bench
knows the cycle in which a rerouting event is in the update stage while
no generated traffic runs and every result port has been ready for 100
cycles: an event then reaches the update stage six cycles after it was
accepted, or one cycle after the event before it in its slice, whichever
is later. The model does not keep the flow's quarantine. Instead it
notes every group of four offsets that the flow has left by a reroute
since its initial state, since only those can be quarantined. With the
cycle and every offset of the flow known, the new offset is predicted
exactly when the first candidate that no path holds lies outside those
groups, and when every candidate is held and the flow has left no group
yet, so that the path keeps its offset. Otherwise the quarantine or a spare offset can change the choice,
and the new offset is learned from the next decision on the path, as it
is in the runs where the cycle is not known. A learned offset may be the
path's old one, and it must differ from every offset that the flow's
other paths hold.

The model also keeps the entropy of every decision by PSN and path. A
retransmission must not leave with the entropy of the last transmission
of its PSN on ``avoid_path`` while ``entropy_base`` is the same. Requests
accepted while an ENTROPY write was in flight are left out. This checks
at the ports what *Multipath spray controller: specification*, section
"Why the offsets stay apart", states.

The bench also checks, every cycle:

* the four request ``ready`` outputs are equal, and no output is unknown
  once the core reset has acted,
* a result word that is valid and not taken stays, unchanged, until it is
  taken,
* reserved bits of retransmit words are 0,
* no port is ready or valid from the fourth ``clk`` edge after ``rst_n``
  falls, and ``ready`` rises 128 to 170 cycles after ``rst_n`` rises,
* ``reg_ack`` rises only with a request and falls only after it, and from
  the fourth ``reg_clk`` edge of ``reg_rst_n`` both ``reg_ack`` and
  ``reg_rdata`` are 0,
* every register access outside both resets is acknowledged within the
  bound of the interface document (``reg_ack`` seen high on the fifth
  ``reg_clk`` edge after the one that raised ``reg_req``). Accesses that
  start within 35 ns of a ``reg_rst_n`` edge or 20 ns of a core reset are
  left out.

At the end of most runs the statistics counters are read and compared with
the bench's own count of transfers. Every run has a watchdog on its cycle
count and ends with ``BENCH PASS``, or with ``BENCH FAIL`` and an error.

Stimulus
--------

Directed runs build their sequences from single requests and wait for the
design where a later request needs an earlier decision, because an
acknowledgment must name the path that its packet took.

The random, workload, register and reset runs use a model of the port
pipelines, the fabric and the receivers (``spray_traffic_pkg`` in
``tb/spray_traffic.sv``). It keeps the usage rules: every flow is opened
first, new PSNs are consecutive and stay below the highest accepted
``cum_psn`` plus the window, acknowledgments follow their decision and
name its path, and late ones are dropped before they fall 1,700 below the
highest ``cum_psn``. The fabric loses, trims, marks and duplicates packets
and reorders acknowledgments. It also delivers some packets late, so that
later packets are acknowledged with an older ``cum_psn`` and reach the
scanner. An acknowledgment in order is always stale, since its own
``cum_psn`` passes its PSN. A packet's RTT comes from a hash of its
entropy, so a reroute changes it, and some routes and some flows run hot
for a while. Retransmit requests are answered with a retransmission that
avoids the original's path, and a timer resends the oldest unacknowledged
packet after a quiet spell. Transmit requests without ``retx`` carry a
random ``avoid_path``, which exercises the drain rule on every
``avoid_path`` below ``PATHS``. Flows are reopened now and then, but
never while one of their acknowledgments waits on a port. The bench fails
when a transmit request it sends breaks usage rule 2, so that a fault of
the bench is not taken for one of the design.

Runs
----

The locked bench has sixteen runs. The sign-off's design check allows at
most twelve runs in a design's bench, so the bench of every design
(``designs/*.json``) holds twelve: ``latency``, ``pairs``, ``recovery``,
``paths``, ``blocking``, ``registers``, ``resets``, ``workload``,
``cases``, ``flows``, random seed 1 and ``rows``. Every sign-off
configuration runs the other four (random seed 2, ``stale_far``,
``reset_unopened`` and ``reset_reads``) as an extra bench of the same top
(``[[extra_bench]]`` in ``signoff/*.toml``). The extra bench counts for
coverage and mutants, but a release run judges the design's bench alone.

The sign-off command passes ``+period_ns`` last, and ``clk`` uses it.
``reg_clk`` runs at 10 ns. Cycles are ``clk`` cycles from time 0 in the
sign-off's 1 GHz runs, rounded to 100, at commit cc203ad and, for the
four runs added in release 1.7, at commit 0778dc3. Times are for single
runs of the Verilator build on this machine. The Seconds column keeps
the times of the sign-off's build at commit 65abbb4 (the mean of four
passes), where the twelve runs of that bench, with random seed 2 in place
of ``rows``, took about 31.5 s together. The bench of commit d08ee88 took
28.6 s in the same passes, each run timed next to its new counterpart, so
the cases added for the mutants cost about 3 s, most of it in ``resets``
and ``flows``. The four runs added in release 1.7 have the times of a
build of commit 0778dc3 with other jobs on the machine, in which the
twelve runs of the design's bench took 29.3 s together and the extra
bench 5.9 s. Other jobs can add a fifth to these times, which still stays
under the limit of 40 s. The sign-off itself measured 41.2 s in the
slice's run and 32.5 s in the top's at commit 65abbb4, with 30 to 40
jobs' load on 15 cores, so the limit is not kept on a crowded machine.
At commit cc203ad the sign-off's 1 GHz bench reported 17.1 s of
simulation for its twelve runs, four at a time.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Run
     - Cycles
     - Seconds
     - Covers
   * - ``+test=latency``
     - 2,000
     - 0.7
     - Each request port alone: opens and transmit requests to flows 0 to
       15 (every slice, twice) one at a time, and a trimmed
       acknowledgment on each acknowledgment port. Decisions and retransmit
       requests leave on the port of the same number. Prints
       ``FIGURE tx_latency_max_cycles`` and fails unless every decision
       takes exactly 9 cycles, the figure for an idle controller.
   * - ``+test=pairs``
     - 9,900
     - 3.7
     - Two events on one flow at every spacing from 0 to 7 cycles, for the
       pairs tx/tx, tx/ack, ack/tx, ack/ack, retx/tx, tx/retx, retx/ack,
       ack/retx, retx/retx, open/tx, tx/open, open/ack, ack/open and
       open/open, on varied ports. The flow has holes, so two
       acknowledgments in a row each request the next hole (the cursor
       loop). Spaced decisions and the remaining acknowledgments follow.
       One flow crosses the 24-bit PSN wrap.
   * - ``+test=recovery``
     - 8,900
     - 3.4
     - Bursts of acknowledgments over five holes at spacings 0, 1 and 2,
       each hole requested once and in order. ``cum_psn`` 370 past the
       cursor and then a loss. A trimmed packet behind an older loss, without a later
       acknowledgment, with one, and with its retransmission acknowledged
       first. A late duplicate below the highest ``cum_psn`` whose bit
       stands for a lost newer packet, and a retransmission below
       ``floor``. A trimmed acknowledgment ahead of 31 packets in flight.
       The last PSN inside the window and the reuse of its bits. In every
       slice, holes at every bitmap position, each exposed by one of two
       acknowledgments taken in the same cycle, so that the second relies
       on the scanner's second hole. A ``cum_psn`` 2,100 past a cursor that
       stood still is case A7 of the ``cases`` run.
   * - ``+test=paths``
     - 7,300
     - 1.7
     - One flow in every slice, with base RTTs of 10 and 100 under one
       configuration, an RTT rise on one path (weight cut) and then on
       most paths (rate cut, ``congested``), with a rate cut shift whose
       bits all differ from the reset value. Silent loss, a
       retransmission lost again, an acknowledgment on a path number of
       ``PATHS`` or more and a ``retx`` request with such an
       ``avoid_path``. In-flight counts driven to 63 and past it, and to
       0 and past it, with the saturation visible in the selection and
       the drain. A cut that would leave three active paths, which stops
       at ``weight_floor``. Sixteen rounds of marked acknowledgments on one
       flow under a high weight floor, which reroute its paths again and
       again. Acknowledgments from a drained path's old route after the
       reroute. A reroute that takes its state from the same-flow event two
       ahead, with another flow's event between, timed by the LFSR so that
       candidates 0 and 1 are taken and candidate 2 is free. At commit
       0778dc3 the model predicts the offset of 21 of its 55 reroutes, and
       the others are learned from the next decision where one follows.
   * - ``+test=blocking``
     - 4,100
     - 1.3
     - All four request ports on the flows of slice 3 while the results
       are blocked. ``ready`` must fall and nothing may be lost. The
       request ports then offer nothing while the results are released,
       retransmit ports first. Next comes traffic over every slice with
       many trimmed packets while the retransmit ports, and then all
       result ports, are blocked. Last, a bounded burst into one slice is
       taken, waits behind blocked results and drains when they are
       released, with the request ports idle. Last, 16 results of slice 0
       and then 8 of slice 1 wait for one port, decisions on ``dec0`` and
       then retransmit requests on ``rtx0``. Once the port is released, at
       most 8 results of slice 0 may leave before the first of slice 1.
       That is what the buffers behind the column merge hold (four in the
       east merge's FIFO of the column and port, the lane register, and
       the port's output and skid registers) and one more, so a fixed
       priority fails with 16.
   * - ``+test=registers``
     - 9,000
     - 2.8
     - Reset values, ID and STATUS, writes to read-only and unmapped
       addresses (including one that is not a multiple of 4), four
       ENTROPY writes during traffic, every counter against the bench's
       count, their clear, all-ones and zero in every field register, and
       traffic under new settings.
   * - ``+test=resets``
     - 13,900
     - 4.4
     - ``rst_n`` alone in mid-traffic, with requests waiting on both
       transmit ports, which must be taken in the first ready cycle, and
       the flow state, configuration and counters back at their reset
       values. ``reg_rst_n`` alone in mid-traffic, traffic checked
       throughout and a read in the first ``reg_clk`` cycle after it.
       ``rst_n`` falling before and at each of seven ``reg_clk`` steps of a
       read and of a write. ``reg_rst_n`` at each of eight steps of a read
       and of a write. A read of ID presented during a short core reset,
       with ``rst_n`` rising at sixteen phases 1.25 ns apart, which must be
       acknowledged by the fifth ``reg_clk`` edge after ``rst_n`` rises.
   * - ``+test=workload``
     - 8,400
     - 3.6
     - All four request ports offered every cycle, each request's flow
       drawn at random from all 1,024 flows, and the results always ready.
       Prints ``FIGURE events_per_cycle`` over 4,000 cycles after the
       first 1,200 and fails below 3.6. The figure is 3.998 at both grades
       (run 16). This run gives the activity for power. Afterwards each
       flow in turn gets four packets in a row, two in five of them
       delivered late, so that its
       acknowledgments meet packets still in flight. This shows a wrong
       ``limit`` or cursor in any flow's registers.
   * - ``+test=cases``
     - 5,200
     - 1.9
     - The cases A1 to A9 and P1 to P7 of the protocol models (models
       document, "Faults and testbench cases"), at the reset
       configuration, each on a flow of its own. Besides the model's checks, each case ends with a check
       of the number of retransmit requests of its flow, with the PSN,
       reason and causing acknowledgment of each, as the case states.
       Case A7, with 2,100 packets acknowledged in order, runs alongside
       the others on the second port of each kind.
   * - ``+test=flows``
     - 8,300
     - 2.8
     - Every flow in turn: an open at a PSN whose position is 0, two
       packets, a trimmed acknowledgment and a clean one, which must give
       exactly the trimmed request. A floor or limit bit held at 1 in any
       row of any slice shows as a lost or an extra request, and the 128
       opens in a row in each slice check the tie-break rotation. Then, in
       every slice and with the deciding acknowledgment right behind
       another event of its flow, two behind it or further back: a fourth
       path rising after three (flow-wide congestion exactly at its
       boundary), and a ``cum_psn`` that raises the floor while the
       reorder point lands 6 above or 4 below the old limit with a hole
       between (reorder threshold 8). Next, with the scan range wrapped
       past bitmap index 255 and no hole above the cursor, two
       acknowledgments back to back take the first two holes below it,
       at index pairs 3/4, 9/10, 69/70, 98/104, 116/117 and 197/203, so
       that the pairs meet at several levels of the scanner's search, in
       every slice. The pairs 220/221 and 234/235 follow under a reorder
       threshold of 12, since with the floor at index 254 the second
       acknowledgment of 234/235 only stays inside the window with a
       threshold of 17 or less. Last, a weight step of 1,024, whose raise
       must show in the next selections.
   * - ``+test=random +seed=1``, ``+seed=2`` (extra bench)
     - 8,300 and 8,400
     - 2.6 and 2.6
     - Random traffic on all flows, then on 24 of them so that holes and
       reroutes pile up, with random back-pressure and stalls on every
       result port. Odd seeds use a window of 64 packets, a reorder
       threshold of at most 6 and every other field away from its reset
       value. Even seeds randomise the whole configuration.
   * - ``+test=rows``
     - 24,100
     - 5.8
     - Every flow opened at a position of its own with 20 packets, so
       that the cursor rows and flow-state words of each slice hold
       distinct values. Acknowledgments up to a hole at +4 and then on to
       +12, one at +18 under a reorder threshold of 4, which raises the
       limit to +14 and requests +4, and one at +14, which must request
       +13. That second hole is found only from the stored cursor and
       limit, so a fault on one cursor row or one flow-state bit shows as
       a lost or an extra request.
   * - ``+test=stale_far`` (extra bench)
     - 13,400
     - 3.0
     - In three flows, 2,100 packets acknowledged in order, and then an
       acknowledgment 2,040 below the floor, right behind another
       acknowledgment of its flow or with one or two events of another
       flow between. It is stale, so its limit only follows the floor,
       and the flow's next acknowledgment must request nothing.
   * - ``+test=reset_unopened`` (extra bench)
     - 400
     - 0.2
     - A flow of slice 6 with two packets and an acknowledgment, a core
       reset, and the same flow used again without an open, at the
       address of the slice's last event before the reset. Its requests
       must see the initial state that the sweep wrote.
   * - ``+test=reset_reads`` (extra bench)
     - 1,200
     - 0.3
     - Reads of REORDER with ``rst_n`` falling 1, 2 and 3 ``reg_clk``
       cycles after the request. From step 2 on the core has taken the
       read before the reset, so it must return the old value.

Running the bench
-----------------

The design's files, then ``tb/spray_tb.f``, are built with
``verilator --binary --timing --top spray_tb`` together with the
register-file and clock-gate models in ``rtl/models``. A run takes
``+test=NAME``, ``+seed=N`` for the random runs and ``+period_ns``. Two
more options help to read a failure: ``+trace_flow=N`` prints every
request and result of flow ``N`` with its cycle, and
``+trace_registers`` prints every register access. A mismatch names the
result port and cycle, the request that caused the result with its
acceptance cycle and sequence number, and the expected and seen fields.
For a path that is not accepted it lists, for each ``k`` tried, the
weight and in-flight count of every path.

The bench also runs in the four-state simulator, where it checks as well
that no valid or ready output is unknown after the reset has acted. The
sign-off's bench is built without assertions, and the RTL's assertions
run on the four-state simulator. At commit 9eebc60 all sixteen runs pass
there with assertions at both periods, and so do random seeds 1 to 24.

Directed fault tests
--------------------

Eight faults show at the ports of ``spray_top``, five in release 1.5's
RTL, two in release 1.6's and one in release 1.7's (*Design review*,
sections "Review of release 1.6", "Review of release 1.7" and "Review of
release 1.8"). Each has a directed test of
its own in ``tests/faults``, built on a shared harness that drives
``spray_top`` on the bench's clocks and records the ports. The tests run
in the four-state simulator with ``clk`` at 1.176 ns, one thread each.
``make fault-NAME`` runs one test and ``make faults`` runs all eight. Each
prints a PASS or FAIL line, and a test passes only when its simulation
prints its own PASS verdict. The three tests of release 1.6's and 1.7's
faults follow the LFSR from the seed and the reroute rules of the
specification, and fail with an error of their own when the case is not
reached, for example when the retransmission does not take the rerouted
path. They also pass with ``PATHS`` at 10, on a copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Target
     - Drives
     - Checks
   * - ``fault-read-reset``
     - RTT written with 0x0029_0506, then 64 reads of it, each with
       ``reg_rst_n`` falling 0.3 to 9.7 ns after one of the four
       ``reg_clk`` edges that follow the one raising ``reg_req`` (40 reads
       after the second, 8 after each other) and low over three edges.
     - Every ``reg_clk`` edge with ``reg_ack`` high carries 0x0029_0506 on
       ``reg_rdata``, every read is acknowledged within 40 edges, and RTT
       still reads its value after the resets. A ``reg_rst_n`` pulse over
       fewer than two edges stops the test.
   * - ``fault-spread-rate``
     - Every request port offered on every cycle and every result port
       ready. Each acknowledgment takes the oldest decided packet of a flow
       drawn at random (2% marked, 0.4% trimmed), and each transmit request
       a new packet of a flow drawn at random, or the retransmission of a
       trimmed one. 12,000 cycles are measured on 64 flows, eight a slice,
       and then on all 1,024 after a core reset.
     - At least 3.6 events a cycle in both, printed as ``FIGURE
       events_per_cycle_64_flows`` and ``events_per_cycle_1024_flows``, and
       every transmit request decided.
   * - ``fault-retx-route``
     - Flows 746 and 747 with 13 packets each, a weight cut shift of 0
       and an in-flight shift of 7, so that one path ``a`` carries three
       packets. The second packet on ``a`` is retransmitted and then
       acknowledged with a mark (746), or acknowledged trimmed and then
       retransmitted (747), which drains and reroutes ``a`` while X, the
       first, is still unacknowledged. A second path ``b`` is then
       rerouted on an edge whose first free LFSR candidate is ``a``'s old
       offset, and X is retransmitted avoiding ``a``.
     - Every retransmission leaves with another entropy than the decision
       it repeats.
   * - ``fault-fallback``
     - Flow 300 with two packets on each path, every packet marked but one
       on path 5, whose other packet stays in flight. ``weight_floor`` and
       ``weight_init`` are then raised to 1,088, so that path 5 alone is
       active, and that packet is retransmitted avoiding path 5.
     - The retransmission takes a path other than path 5 with the best
       score of the others, from the test's own copy of the weights.
   * - ``fault-reset-take``
     - Eight core resets in mid-traffic over 64 flows, with all four
       result ports busy and held for four cycles before the fall, and
       ``rst_n`` falling at eight phases over a ``clk`` period after an
       edge that takes a transmit request.
     - ``ready`` and every result ``valid`` are low from the fourth
       ``clk`` edge after the fall, every transfer lands in its port's
       input register with its word, and a request is decided after the
       last reset. The input registers are read inside the design, since
       at the ports a request dropped by the reset looks the same.
   * - ``fault-trim-route``
     - Flow 421 with 13 packets, so that one path ``a`` carries three and
       the others two. Every packet of ``a`` but X, and of a second path
       ``b`` but Z, is acknowledged clean, and X is then acknowledged
       trimmed, which drains and reroutes ``a`` while X's retransmission
       is still to come. Z is acknowledged with a mark on an edge whose
       first LFSR candidate that no path holds is X's old offset, which
       reroutes ``b``, and X is retransmitted avoiding ``a``.
     - The retransmission, which takes ``b``, leaves with another entropy
       than X's original, and a new packet on ``a`` shows the offset of
       its reroute by the trim.
   * - ``fault-full-quarantine``
     - Flow 613 with 13 packets as above. A packet Y of ``a`` is
       retransmitted, and its original's marked acknowledgment then
       reroutes ``a`` while X is still out. One packet and a marked
       acknowledgment at a time then reroute paths until every group of
       offsets is quarantined or held (17 reroutes at 6 paths). With a
       packet in flight on every path but ``b``, Z is acknowledged with a
       mark on an edge where all eight candidates are held or quarantined
       and the first that no path holds is X's old offset, and X is
       retransmitted avoiding ``a``.
     - The retransmission, which takes ``b``, leaves with another entropy
       than X's original. Every new packet shows the offset that the
       test's own copy of the reroute rules gives its path.
   * - ``fault-late-original``
     - Flow 735 from PSN 0x410CA0 with 13 packets, ``reorder_threshold``
       0, and the weights of ``fault-trim-route``. X, the open's packet,
       takes path ``a``. Every packet of ``a`` but X, and of a second path
       ``b`` but Z, is acknowledged clean, and the first of these
       acknowledgments requests X as a hole. X's original then arrives
       after all and is acknowledged with a mark, which drains and
       reroutes ``a`` with nothing trimmed and no retransmission yet. Z
       is acknowledged with a mark on an edge whose first LFSR candidate
       that no path holds is X's old offset, which reroutes ``b``, and X
       is retransmitted for its hole request, avoiding ``a``.
     - Exactly one retransmit request for X, with reason ``hole``. The
       retransmission, which takes ``b``, leaves with another entropy
       than X's original, and a new packet on ``a`` shows the offset of
       its reroute by X's acknowledgment.

``make faults-probe`` runs each test on the RTL of the release with its
fault, taken with ``git archive``: the first five on release 1.5 (commit
476ea5f), the next two on release 1.6 (commit 3b9a78b) and the last on
release 1.7 (commit d9e8fbb). It passes only when all eight fail there.
Results at commit 9eebc60:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Target
     - RTL with the fault
     - 9eebc60
   * - ``fault-read-reset``
     - Fails on 476ea5f with 52 edges of ``reg_ack`` high and
       ``reg_rdata`` 0, in 46 of 64 reads, all with the fall after the
       second or third edge
     - Passes, with 88 acknowledged edges checked
   * - ``fault-spread-rate``
     - Fails on 476ea5f with 3.536 events a cycle on 64 flows and 3.533 on
       1,024, ``ready`` low in 11.6% and 11.7% of the cycles
     - Passes with 3.996 and 3.993
   * - ``fault-retx-route``
     - Fails on 476ea5f, as X leaves with its original's entropy in both
       flows
     - Passes, with 4 retransmissions checked
   * - ``fault-fallback``
     - Fails on 476ea5f, as the retransmission takes path 5
     - Passes with path 0, at the best score of the others (993)
   * - ``fault-reset-take``
     - Fails on 476ea5f, as the 16 transfers on the third edge after the
       fall (both transmit ports in every reset) are not in the input
       registers
     - Passes, with 4,729 transfers checked, 48 of them after a fall
   * - ``fault-trim-route``
     - Fails on 3b9a78b. The trim reroutes ``a`` from offset 0 to 47 with
       ``doubt`` clear, ``b`` then takes offset 0, and X leaves on ``b``
       with its original's entropy 6940.
     - Passes. ``b`` takes offset 32, since the trim quarantined the
       group of offset 0, and X leaves with entropy 6960.
   * - ``fault-full-quarantine``
     - Fails on 3b9a78b. The last fallback gives ``b`` the quarantined
       offset 0, and X leaves on ``b`` with its original's entropy 9940.
     - Passes. ``b`` keeps its offset 1, and X leaves with entropy 9941.
   * - ``fault-late-original``
     - Fails on d9e8fbb. X's acknowledgment reroutes ``a`` from offset 0
       to 45 with ``doubt`` clear, ``b`` then takes offset 0, and X leaves
       on ``b`` with its original's entropy b7c0.
     - Passes. ``b`` takes offset 32, since the reroute by X's
       acknowledgment quarantined the group of offset 0, and X leaves
       with entropy b7e0.
   * - ``make faults-probe``
     - Passes, since all eight fail
     - Not applicable

``make faults`` took about 17 s at commit 9eebc60. The figures of ``fault-spread-rate`` come
from its own workload and are not the bench's throughput figure, which is
that of run ``workload``.

Continuous integration
----------------------

CI runs the sign-off's lock, design, bench, coverage and mutant checks of
both levels in the 1 GHz configurations only. Both grades judge the same
RTL and the bench counts cycles, so the 850 MHz configurations run lock,
design and bench alone. ``make faults`` runs beside them, in the lane of
the 850 MHz benches. The coverage and mutant checks count the extra
bench of each configuration as well (see Runs).

Slice queue test
----------------

``make queue-full`` joins the dispatch to slice 0's queue as the top does
and offers four requests a cycle to slice 0 with issue held, until the
queue holds 16 events and the slot count is 0. No request may be taken
while it stays full, and every event must then leave once and in order, at
one issue a cycle and under 600 cycles of random stalls. At commit 1e7556a
it passes with 320 events and a full queue four times.
``make queue-full-probe`` sets the ready reserve to 7 in a copy, and the
test fails there when the ring takes a 17th event.

Flow-state and cursor rows test
-------------------------------

A slice keeps the flow state of its 128 flows (rate, base_rtt, floor and
limit, 40 bits, and the 24-bit reroute guard) in the register file
``u_flow_state`` of the scoreboard,
and each flow's 12-bit cursor in a row of flip-flops with a clock gate of
its own (``spray_cursor_registers``). The system bench's run ``rows``
finds a hole in every flow from the stored cursor and limit, and ``make
flow-rows`` tests both stores on their own, every bit both ways and every
leg of the bypass. ``tests/rows/flow_rows_tb.sv`` joins
``spray_scoreboard`` and ``spray_cursor_registers`` as ``spray_slice``
does, with the read stage one cycle after the read and the write-back
one cycle after the update, and drives their ports on the rising edge.
The bench keeps its own model of both stores and judges only by the
ports. A state read is compared at the ``held_*`` outputs three cycles
after its read stage, and the cursor at ``cursor_read`` in every cycle
before that cycle's write.

The run goes through these steps in order, with a read of every flow
from the register file after each of them:

#. A sweep with ``rate_init`` at 0xA5.
#. An address-dependent pattern written to every flow, then its
   complement, each read back with no write within four cycles.
#. One update and one read a cycle over all flows, with every read
   placed to meet its own flow's update on the update, write-back or
   last-write leg of the bypass. Each update writes the complement of the
   flow's state, and each leg is run twice.
#. Three updates of one flow on successive cycles, read on six cycles
   from the first, so that the read stage finds the flow on up to three
   legs at once and must take the youngest.
#. Every cursor written with a distinct value and read in its write
   cycle, where it must still give the old value, and then at all 128
   addresses. The values are then written again inverted.
#. A second sweep, with ``rate_init`` at 0x5A, over the written state.

Every state bit of every flow is thus read at 0 and at 1 from the
register file and from each leg, and every cursor bit is written both
ways. Note that the read in the write cycle is what shows a row clocked
on the falling edge. Such a row takes its value in the middle of the
write cycle, and ``cursor_read`` comes straight from the rows, so the
change is visible at cycle level in a zero-delay run.

``make flow-rows-probe`` copies the RTL under ``build/flow_rows_probe``
once for each mutant, applies it with ``scripts/flow_rows_mutant.py`` and
runs the test on the copy. It passes only when every run ends with the
bench's own mismatches. The test has one scoreboard, so the flow-state
mutant of slice 6 is placed on the write word of ``u_flow_state``, which
``spray_sram`` passes unchanged to the macro's ``wdata_in``. The
inverted clock is placed on the gate's ``clk`` input of row 118 for the
same reason. The assertion ``flow_state_read`` also fires on the
flow-state mutant, and the probe does not count it.

At commit aaede7e (run 16) the test passes in 36,583 cycles with 2,432 state reads
(512 on the update leg, 384 on the write-back leg, 384 on the last-write
leg and 1,152 from the register file) and 36,569 cursor reads. The probe
passes, and every mutant is caught:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Mutant
     - Mismatches
     - First mismatch
   * - ``u_flow_state.write_data[2]`` stuck at 0
     - 448
     - Flow 0 reads 1fe03f01fe0fe01b from the register file, expected
       1fe03f01fe0fe01f (cycle 413).
   * - ``u_flow_state.write_data[50]`` (a quarantine bit) stuck at 0
     - 448
     - Flow 16 reads 1be02f21de0de20f, expected 1be42f21de0de20f
       (cycle 429).
   * - The update leg carries the write-back register's reroute guard
     - 512
     - Flow 0 reads 1fc03f01fe0fe01f on the update leg, expected
       1fe03f01fe0fe01f (cycle 809).
   * - Bit 2 of the row constant inverted in ``g_row[95]``
     - 168
     - Cursor 95 holds 0xb64, the value written to flow 91, expected 0
       (cycle 14902).
   * - ``g_row[69].u_cursor_gate.enable`` stuck at 0
     - 265
     - Cursor 69 reads x after the sweep (cycle 214).
   * - ``clk`` inverted at the clock gate of ``g_row[118]``
     - 2
     - Cursor 118 reads its new value 0xec9 in its write cycle, expected
       the old 0 (cycle 18381).
   * - ``g_row[46].cursor_row[7]`` inverted
     - 265
     - Cursor 46 reads 0x080 after the sweep (cycle 191).

Flow-state read check
---------------------

The assertion ``flow_state_read`` in ``spray_scoreboard`` keeps, outside
synthesis, the flow state in flip-flop rows written on the register file's
own edges, and checks for every issued event that the read register takes
the rows' word of the read cycle, with the update and write-back legs
applied. It runs in every bench run on the four-state simulator (the
sign-off's bench is built without assertions). ``make bypass-probe`` runs the ``pairs`` test on a copy
of the RTL without the last-write leg of the read bypass and passes only
when the assertion stops it. At commit dc6b24e it stopped at 805 ns, before
the bench's first mismatch. The sign-off's bench on a copy of the project
with the same cut (``signoff run signoff/spray_slice.toml --only
design,bench``) failed 11 of its 12 runs, each on ``flow_state_read``.

Register-file access checks
---------------------------

Release 1.2 clocks each register-file port through a gate enabled only by
the accesses that need it (specification, Register-file clocks). Four
assertions outside synthesis check the gates in every bench run on the
four-state simulator (the sign-off's bench is built without assertions). They wait for a real
reset, as the others do, and the two in ``spray_sram`` also wait until
the enables have been known on two edges, since a gate holds an unknown
enable from before reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Assertion
     - Requires
   * - ``macro_read_clocked``
     - When the read register takes the register files' data (a valid
       read stage, not an open request, no bypass leg matching), every
       register file was clocked for a read of that address on the
       previous edge.
   * - ``macro_write_clocked``
     - Rows kept as ungated register files would hold them, written on
       every write-back and sweep. When a write-back or the sweep changes
       a word of those rows, that register file was clocked for a write
       of the address on that edge.
   * - ``read_port_enabled``, ``write_port_enabled``
     - In each register file, a port is clocked only on an edge where its
       enable or ``scan_en`` is high.

``make access-probe`` runs the ``pairs`` test on three copies of the RTL
and passes only when the matching assertion stops each: an open request
that writes only the bitmap word of its PSN (``macro_write_clocked``), a
transmit request that reads no register file (``macro_read_clocked``),
and a read gate that is always enabled (``read_port_enabled``). All three
stopped their runs at commit dc3fa5c. ``flow_state_read`` now checks the
events that read the flow state, which excludes open requests.

Port traces against the last release
------------------------------------

A change of the RTL must show every cycle at the ports as the last
release does, except in the runs where a mend acts. ``make port-trace``
checks this. It exports ``rtl/`` and ``designs/`` of the reference commit
(``TRACE_REF``, release 1.6 at 3b9a78b) into ``build/port_trace/source``
with ``git archive`` and runs the twelve bench runs of
``designs/spray_top.json`` in the four-state simulator, once on the
reference's RTL and once on the working tree's. Both builds take this
tree's ``tb/`` and ``tests/ports/port_trace.sv``, which is bound into
``spray_top`` and writes one trace per run. It samples the ports on the
rising edge of ``clk``, before that edge's updates, and numbers the lines
by ``clk`` cycle:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Line
     - Written
   * - ``level``
     - When ``rst_n``, ``reg_rst_n`` or any valid or ready changes, with
       all of them.
   * - ``reg``
     - When the register port's request, write, address, write data,
       ``reg_ack`` or ``reg_rdata`` changes, with all of them.
   * - ``ack0`` to ``txreq1``
     - Every request taken, with its data.
   * - ``dec0`` to ``rtx1``
     - Every cycle a result is offered, with ready and the data.
   * - ``scan``
     - If ``scan_en`` or ``scan_out`` is ever not 0.

A run passes when both of its simulations end with ``BENCH PASS`` and
exit 0, report the test and seed that were asked for, and leave a
non-empty trace, and when the design's trace equals the reference's line
for line. ``tests/ports/release_1_7.txt`` names the runs in which a mend
acts, with the reason. Such a run passes only when its traces differ. The
target prints a line for every run and a PASS or FAIL line. One
simulation runs at a time by default (``TRACE_JOBS``), since each keeps
two threads busy.

At commit e28d8c3 eleven traces equal those of 3b9a78b, and ``paths``
differs as listed. The 24 simulations took 28 s at three jobs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Trace lines
     - Result
   * - ``latency``
     - 633
     - equal
   * - ``pairs``
     - 20,440
     - equal
   * - ``recovery``
     - 23,595
     - equal
   * - ``paths``
     - 6,607
     - differs from line 6,405 (cycle 6,025), where a decision on
       ``dec1`` carries another entropy, since a trimmed
       acknowledgment's reroute quarantined its group
   * - ``blocking``
     - 12,891
     - equal
   * - ``registers``
     - 19,175
     - equal
   * - ``resets``
     - 10,997
     - equal
   * - ``workload``
     - 44,712
     - equal
   * - ``cases``
     - 12,045
     - equal
   * - ``flows``
     - 39,388
     - equal
   * - ``random`` seed 1
     - 28,644
     - equal
   * - ``rows``
     - 69,819
     - equal

``make port-trace-probe`` runs the comparison on a copy of ``rtl/`` and
``designs/`` in which the slice queue's ready reserve is 12 at a depth of
16, so ready falls once a slice owes four events instead of eight. It
passes only when ``make port-trace`` fails there on a trace that differs.
At commit e28d8c3 eleven traces differ, and all twelve runs still pass
the bench on the copy.

Note that the traces are only compared within one simulator. Earlier
traces of the same runs from the sign-off's simulator, kept outside the
repository in another format, give the same requests and results on the
same cycles in six runs (``latency``, ``pairs``, ``recovery``,
``blocking``, ``workload`` and ``cases``). In the other six they part. In
``paths``, for example, ``reg_ack`` of the first register write falls one
``reg_clk`` cycle later in the four-state simulator, and every later
cycle moves with it.

Traffic after scan shift
------------------------

While ``scan_en`` is high the register files are written from whatever
the chains hold, and every flip-flop, the reset synchronisers included,
takes shifted data. ``make shift-traffic`` checks that both resets bring
the final netlists back to the behaviour of a normal start. It runs
``tests/shift/shift_traffic_tb.sv`` twice on the flat top netlist with
its eight slices, in the four-state simulator with the cell models of
``make xcheck``. The run after shift goes through these steps:

#. The 17 chains are traced from the netlists with the scan flush's
   tracer (``scripts/shift_traffic.py``). The longest holds 4,137 flops,
   so 4,201 cycles are shifted with ``scan_en`` at 1 and both clocks at
   10 ns. Every chain must show a known ``scan_out`` at the end, which
   proves that it is full.
#. ``scan_en`` returns to 0 with the clocks stopped. The func clocks start
   with both resets low, ``reg_rst_n`` rises after 63.3 ns and ``rst_n``
   2.1 ns later.
#. The workload reads ID, STATUS and the six settings registers at their
   reset values, writes the settings of the bench's ``workload`` run and
   reads two back. It then sends 8,000 cycles of generated traffic over
   all 1,024 flows from the bench's traffic package
   (``tb/spray_traffic.sv``) with random stalls on the result ports and
   an ENTROPY write halfway, drains for 1,500 cycles and reads the nine
   counters and STATUS. The run fails if a slice gives no decision or no
   retransmit request, or a result port takes nothing.

The other run is the same without the shift, from X. The port trace of
``make port-trace`` (``tests/ports/port_trace.sv``) is bound into both and
started again when the resets fall. Both traces are compared from the
cycle in which both resets have acted, the third ``reg_clk`` edge
(cycle 23), and the reset inputs are left out of the level lines, so that
a run without a reset is judged by what the design drives. In the scan
lines an unknown digit of the run from X matches either value, because
in mode ``func`` each ``scan_out`` shows the last flop of its chain, and
some of those take no reset and stay unknown from X until the workload
writes them (cycle 1,309). Every other line must be equal. The target
fails on a difference, or when a run ends without its verdict or with an
error. A 1 s time-out (``SIM_TIMEOUT=1``) was seen to fail it.

The shift is random but for 46 flops. The 26 that carry a reset (the
stages of the three reset synchronisers, the core reset's hold history,
the top's copies ``slice_rst`` and each slice's ``reset``) are left at
their released values. A first version shifted random bits there too, and
its probe without ``reg_rst_n`` passed, because the shifted port-reset
synchroniser held a 0 and reset the register port by itself, as it does
in three patterns of four. The other 20 leave a write to WEIGHT in flight
in the register port with no acknowledge seen, which only ``reg_rst_n``
clears.

``make shift-traffic-probe`` runs the comparison on two copies of the
bench, one without the ``rst_n`` pulse after the shift and one without
the ``reg_rst_n`` pulse, and passes only when both traces differ while
the run from X passes. Figures at commit cea8c0d, on the final netlists
of release 1.2 (run 10, ``final.v`` of the slice with MD5 199fb96a and of
the top with MD5 077de36e), 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Shift cycles
     - 4,201, with 46 flops pinned
   * - Cycles after the resets
     - 11,510, compared from cycle 23 (41,979 trace lines)
   * - Requests taken
     - 7,830 acknowledgments and 8,038 transmit requests
   * - Results
     - 8,038 decisions (767 to 1,341 a slice) and 119 retransmit
       requests (7 to 28 a slice)
   * - Register accesses
     - 27
   * - ``make shift-traffic``
     - PASS, both runs in 9 s
   * - Probe without ``rst_n``
     - Caught. At cycle 23 the shifted result path offers a decision on
       ``dec0`` where the run from X offers nothing, and ``ready`` never
       rises (the bench stops at cycle 455).
   * - Probe without ``reg_rst_n``
     - Caught. ``reg_rdata`` holds 0xacfa_2e42 from the shift instead of 0,
       ``reg_ack`` rises at cycle 82 with no request as the core performs
       the write left in flight, and WEIGHT then reads 0x048e_02fa.
   * - ``make shift-traffic-probe``
     - PASS, 18 s

In the release run of 1.3 (run 13, ``make signoff`` at 7c2de92), on its
final netlists with the spare cells, ``make shift-traffic`` passed with
the same counts of requests, decisions, retransmit requests, register
accesses and trace lines, both runs in 5 s.

``SHIFT_SEED`` draws both the shift pattern and the traffic. Seeds 2 to 5
pass as well, with 7 to 35 retransmit requests a slice, and the probe
passes with seeds 2 and 3, each at commit c749ed5. The orders of the two
resets that were run are listed in the integration notes (Resets). The boundary of the rule there, ``reg_rst_n``
low for exactly three ``reg_clk`` edges before ``rst_n`` rises, was not
run. The tightest sequence run holds it low for six.

Readings of the specification
-----------------------------

Where the specification leaves room, the model takes these readings.

* A position is compared with ``floor`` by its distance modulo 4096, taken
  as signed from -2048 to 2047. "The later of" and "the latest of" pick the
  greatest such distance, so a value below ``floor`` never wins over it.
* The scanner looks at positions from the scan start up to but not
  including ``limit``. A hole at ``x`` is requested by the first
  acknowledgment with ``psn`` above ``x + reorder_threshold``.
* The cursor moves only when a hole is requested.
* An acknowledgment whose path is 0 but whose packet took another path
  (used in the open/ack pairs, where the open's path is not out yet) is
  processed as if the packet had taken path 0.
* A register address that is not a multiple of 4 is not in the table, so
  it reads 0 and ignores writes.
* A core reset acts by the third ``clk`` edge after ``rst_n`` falls.
  Transfers on those edges are neither checked nor counted.
* A register access around a core reset returns, or leaves, either the
  value before the reset or the reset value. A read acknowledged before
  ``rst_n`` falls must return the old value, and a write started while the
  core is in reset must take effect after it.

Not covered
-----------

* Scan in the bench. ``scan_en`` and ``scan_in`` are held at 0. Shifting
  through every chain of the final netlists is the own check
  ``make scan-flush``, ``make xcheck`` runs the RTL and the flat top
  netlist from unknown state in the four-state simulator, and ``make
  shift-traffic`` runs traffic on the final netlists after a shift. That
  run uses one shift pattern (seed 1, with seeds 2 to 5 run once by
  hand), shifts only on the netlists, not on the RTL, and never captures
  with ``scan_en`` at 0 between shifts.
* ``PATHS`` other than the package value (6). The model and the bench
  follow the package. At 8 and 10, on copies of the RTL at commit
  9eebc60, all sixteen runs pass at both periods in the sign-off's
  two-state build, and the three directed tests of the reroute guard pass
  at 10. No layout is built at either.
* The rotating tie-break outside runs of opens. The model leaves those
  ties free and does not follow the pointer.
* A rerouted offset while generated traffic runs or within 100 cycles of
  a held result port, where the bench cannot tell the cycle of the update
  stage (the random and register runs), and any reroute whose choice a
  quarantine can change. It is only checked to differ from the offsets of
  the flow's other paths there. The retransmission's entropy is checked
  in every run.
* Configuration writes other than ENTROPY while requests are in flight.
  The specification lets those requests see either value.
* Traffic that breaks the usage rules.
* The exact count of a transfer in the cycle of a counter clear.
  Counters are compared only while the ports are idle.
* The east merge's turns over the columns. Only the column merge's turns
  have a check.

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 in
control logic at each level, with its fixed default seed, so the draws
follow the RTL and the grade. A mutant acts in one instance. On release
1.9 (run 19), as on release 1.8 with the same RTL (run 18), the design's
bench catches 27 of 30 and 16 of 20 at the slice at 1 GHz, 29 and 16 at
850 MHz, and 27 of 30 and 20 of 20 at the top at both grades, with the
same survivors. Of the survivors, slice 104 and 106 are caught by the
extra bench's ``stale_far`` and ``reset_unopened``, and slice 8, 90 and
108 (release 1.0's three) and top 17 are argued below. Five tests of the
project's own answer the others, and one answers a survivor of release
1.7's draw:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Test
   * - Slice 20: in the write-back source (``g_source[2]``), the
       quarantine release from ``cum_psn`` with its bit 5 and 4 term
       inverted
     - ``make mutant-released-cum``: after a reroute quarantines group 0,
       two clean acknowledgments of the flow are taken on one edge, the
       second reading the write-back register with ``cum_psn`` 9 units
       below the base. The mutant clears the mask, a later reroute takes
       offset 0 and a retransmission leaves with its original's entropy.
   * - Slice 25: in the write-back source, bit 1 of the reorder point
       stuck at 1 in its distance from the old floor
     - ``make mutant-reorder-floor``: an acknowledgment with ``cum_psn``
       below the floor, right behind another of its flow, with its
       reorder point one below the limit. The mutant moves the limit back
       and the hole at 1008 is never requested.
   * - Top 19: stage 1 of ``transmit_pending`` inverted at issue in slice
       0, so the slice reserves one decision too few
     - ``make mutant-transmit-pending``: both decision ports stall for
       300 cycles while both transmit ports push 48 packets of flow 264.
       Every PSN must get exactly one decision, in order on its port.
       The mutant overflows the decision FIFO and 16 of 48 decisions
       leave.
   * - Top 28: candidate 6's quarantine test inverted in slice 7's
       write-back source
     - ``make mutant-candidate-quarantine``: a clean acknowledgment and the
       marked one that drains path ``b`` are taken on one edge, so that
       ``b``'s reroute reads the write-back register on an edge whose
       first free candidate is 6. The mutant takes offset 48 instead of
       32.
   * - Top 29 (850 MHz): path 0's match of candidate 1 inverted in slice
       3's held-register source
     - ``make mutant-held-candidate``: path ``b`` of flow 627 is rerouted
       by a lone marked acknowledgment, which reads the held register,
       on an edge whose candidates 0 and 1 are held by paths 1 and 0 and
       candidate 2 is offset 32. The mutant takes offset 0, which path 0
       holds, and a new packet on ``b`` shows entropy 9cc0 instead of
       9ce0.
   * - Release 1.7's ``held_at_top`` stuck at 0, so a count held at 63
       raised no ``doubt``. The signal left the RTL with release 1.8.
     - ``make mutant-held-top``: 66 packets on one path hold its count
       at 63, and after the path is rerouted with three of them still
       out, another path is rerouted on an edge whose first free
       candidate is the old offset. The retransmission of one of the
       three must not leave with its original's entropy. It still runs
       on the current RTL as a port-level check.

``make mutants-probe`` applies the ``held_at_top`` mutant to release
1.7's RTL (commit d9e8fbb) and each other one to a copy of the current
RTL. A mutant that acts in one instance gets a parameter in the copy,
passed down the hierarchy and set on that instance alone, so the copy
holds exactly the sign-off's mutant. The probe passes only when each test
prints its own FAIL on its copy. No directed fault test failed on the
single-instance copies of slice 20 and 25 and top 28 and 29, while slice 20 in
every instance fails ``fault-retx-route`` and ``fault-full-quarantine``,
so the tests above were added for them. Neither the extra bench nor the
project's own tests count at a release.

Earlier releases drew other mutants. On release 1.2 (run 10) the bench catches 28 of 30 and 17
of 20 at the slice, and 27 of 30 and 18 of 20 at the top. Four survivors
are new, and each has a test of its own or an argument below. Release 1.3
(run 13) has the same RTL and bench, and its record and release runs drew
the same mutants and left the same survivors at both levels.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Level
     - Mutant
     - Caught by
   * - slice
     - ``u_scoreboard.wb_valid`` stuck at 1
     - ``make flow-rows``: after its second sweep, flow 127 reads the
       words of the last write-back from before it. Run
       ``reset_unopened``.
   * - top
     - Read-data gate of the register port always enabled (the reset
       term of its enable stuck at 1)
     - ``make read-hold``: ``ack_data`` follows a counter that steps while
       the acknowledge is up. Run ``reset_reads``.
   * - top
     - Clock of slice 4's retransmit FIFO entry 2 inverted at its gate
     - Survives, argued below.
   * - slice, top
     - Release 1.1's survivors: stored bit 7 of cursor row 46, a
       flow-state data bit, cursor rows 95 and 69
     - ``make flow-rows``, as in release 1.1. Run ``rows``.

The locked bench holds runs for every line of the table but the FIFO
entry's clock, and the sign-off's mutant check counts them: ``rows`` in the design's bench, ``reset_unopened`` and
``reset_reads`` in the extra bench (see Runs). Each of them passed on
release 1.5's RTL and failed on its mutant in the simulator (run 15).
``stale_far`` answers a survivor of release 1.5's draw, the stale term of
``reorder_later_floor`` stuck at 1 in the update source's write-back
branch, which only an acknowledgment 2,017 to 2,047 below the floor right
behind its flow's previous event shows.

The stage registers are gated since 1.2, so a write-back register that
is always valid holds the last event that passed, whose words are
current, and the bench cannot tell it apart until a core reset, after
which it writes that event's words over the sweep. ``make flow-rows-probe``
and ``make read-hold-probe`` apply the two mutants and pass only when the
tests fail on them.

An inverted clock at a result FIFO entry's gate writes the entry at the
falling edge of the cycle in which the write is enabled, half a cycle
early, with the same data. The entry is read in that cycle only if the
read pointer also points at it while the FIFO stores a result, which
means the FIFO holds all eight entries. A push into a full FIFO never
happens, because the slice issues an event only when the FIFO has room
for its result behind every event in flight. So no sequence at the ports
shows the mutant. Its half-cycle path is a timing fault, which the
sign-off's timing checks, not the bench, would find in a layout.

On release 1.1 (release sign-off of run 09, commit
eb6ecff) the bench catches 28 of 30 and 18 of 20 at the slice, and 27 of
30 and 19 of 20 at the top, where one more draw was proved to change no
output. The survivors new in 1.1 are real faults on one cursor row or
one flow-state bit, which the bench, unchanged for this release, does not
reach because it samples flows:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Level
     - Mutant
     - Caught by
   * - slice
     - Stored bit 7 of cursor row 46 inverted
     - ``make flow-rows``
   * - top
     - Flow-state write data bit 2 stuck at 0 in slice 6
     - ``make flow-rows``
   * - top
     - Cursor row 95 of slice 4 written for address 91
     - ``make flow-rows``
   * - top
     - Cursor row 118 of slice 4 clocked on the falling edge
     - ``make flow-rows`` (a read in the write cycle)
   * - top
     - Cursor row 69 of slice 7 never written
     - ``make flow-rows``

``make flow-rows-probe`` applies each of the five to a copy of the RTL
and passes only when the unit test fails on every one. The locked run
``rows`` catches the cursor rows 46, 95 and 69 and the flow-state bit as
well (run 15), which did not try it on the row clocked on the falling
edge. The other slice survivors are release 1.0's three, argued below.

On release 1.0 the bench caught 29 of 30 and 18 of 20 at the slice, and
30 of 30 and 20 of 20 at the top. These figures come from
``signoff run signoff/spray_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/fn_slice``
and the same command for ``signoff/spray_top.toml`` with
``--out build/fn_top``, at commit 65abbb4. One of the top's first 30
draws was proved to change no output and was replaced. At commit 1382e2f,
whose bench stayed unchanged up to d08ee88, the bench caught 27 and 17 at
the slice and 27 and 18 at the top. The mutants that survived there, and
what catches them now:

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Level
     - Mutant
     - Now
   * - slice
     - Queue fall-through off (``arrival != '0`` stuck at 0 in the head's
       valid)
     - Caught by ``latency``: the idle latency grows to 10 cycles.
   * - slice
     - LFSR ``state[1]`` stuck at 0
     - Caught by ``paths``: a predicted offset differs.
   * - slice
     - ``in_use[2]`` inverted in the source two events ahead
     - Caught by ``paths``, in the reroute timed by the LFSR.
   * - top
     - LFSR feedback term ``state[15] ^ state[14]`` inverted
     - Caught by ``paths``: a predicted offset differs.
   * - top
     - Scanner's lower-half merge terms at 220 (inverted) and 234 (stuck
       at 0)
     - Caught by ``flows``, in the wrapped pairs 220/221 and 234/235.
   * - top
     - Column merge ``second_first`` of the retransmit lane stuck at 0
     - Caught by ``blocking``: 16 retransmit requests of slice 0 leave
       ``rtx0`` before the first of slice 1.
   * - top
     - Register port request held for one ``reg_clk`` cycle
     - Caught by ``resets``. The request then pulses every other
       ``reg_clk`` cycle until the core acknowledges. Out of reset the core
       catches the first pulse, so only an access that waits on a core
       reset can finish later. Two of the sixteen phases, with ``rst_n``
       rising 17.7 and 18.95 ns after the second edge of the request,
       show it: ``reg_ack`` is seen on the sixth edge instead of the fifth.
       The window is about 2.5 ns wide and moves with the clock periods
       of the bench.
   * - slice
     - ``transmit_stages`` reset constant, bit 0 inverted
     - Survives, argued below.
   * - slice
     - ``open_request`` taken on acknowledgments (``~update_event.is_ack``
       stuck at 1)
     - Survives, argued below.
   * - slice
     - ``out_cursor_write_q`` stuck at 1
     - Survives, argued below.

Each of the three survivors changes a term that no sequence at the ports
can bring to a result.

``transmit_stages`` (``spray_issue``). The register is read only through
``transmit_pending``, which feeds ``decision_room`` and through it
``issue``, and ``issue`` is gated by ``init_done``. Every edge with the
slice's reset high loads the mutant's ``4'b0001``, clears ``init_done`` and
restarts the sweep, so ``init_done`` rises only after 128 edges without
reset. Meanwhile the register shifts in ``issue & ~is_ack``, which is 0
while ``init_done`` is 0, so the extra bit has left after four edges. Up to
then ``issue`` is 0 in both designs, whatever ``transmit_pending`` is, and
from then on the two designs hold the same state.

``open_request`` (``spray_path_update``). The changed term differs only for
an acknowledgment, where ``open_request`` becomes the event's ``open`` bit.
``spray_ingress`` builds an acknowledgment's event from ``'0`` and never
sets ``open`` in it, and dispatch, the slice queue, issue and the
selector only move whole event words. So every acknowledgment reaches the
update stage with ``open`` at 0. The update stage's outputs count only
with ``update_valid`` (the write-back, the bypass hits and ``scan_valid``),
so an idle cycle's stale event does not matter either.

``out_cursor_write_q`` (``spray_scanner``). The register marks the event in
the output register as a cursor writer for scan stage 1
(``write_two_ahead``) and scan stage 2 (``write_one_ahead``). Every event
but a transmit request without ``open`` writes the cursor in the design
(``scan_write_cursor`` is ``is_ack | open_request``), so the mutant only
adds such a request ``T``. ``T``'s ``cursor_value`` is its own scan start,
the later of ``C``, the flow's cursor before ``T``, and ``floor`` as ``T``
saw it (``F_T``). We show that every event keeps the design's scan start,
in issue order:

* An event ``E`` two behind ``T`` takes ``later(C, F_T)`` as its cursor in
  place of the cursor read at the update stage. That read holds every
  write up to ``E-3`` and ``T`` writes nothing, so the design uses ``C``.
  ``E``'s start is ``later(cursor, F_E)``. An open at ``E-1`` takes
  precedence (``open_one_ahead``), and otherwise ``F_E`` is not below
  ``F_T``, since the floor only rises between two events of a flow without
  an open between them. Both starts are ``later(C, F_E)``.
* An event ``E`` one behind ``T`` moves its start to ``T``'s value only when
  that lies above its own start. ``E``'s start is ``later(C, F_E)``, with
  ``F_E`` not below ``F_T``, so it never does.

An open computes a start too, but writes its ``floor`` as the cursor and
requests nothing, so its start is not used. The cursor registers are
written from ``cursor_write``, which the mutant leaves alone, and usage
rule 4 keeps every position within 2,048 of the floor, where the RTL's
signed distances order positions as "later" does.
