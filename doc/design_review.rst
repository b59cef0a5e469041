Design review
=============

The architecture was reviewed before design work by reviewers who had no
part in it and saw only the requirements and the plan. Each finding below
came with a concrete failing case. A second set of cases was later
worked against the plan and the requirements alone, without a run. The
fixes are part of the specification and the interface document. The last
column names the testbench run (``+test=NAME``) or the layout run (see
``runs/``) that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A transmit request for flow f issues at T, two other flows follow,
       and an acknowledgment for f issues at T+3. Without a bypass its read
       misses the request's write (landing at T+5), so its own write erases
       the in-flight increment and the bitmap clear. A second request at
       T+5 reads the word on the edge that writes it and gets undefined
       data.
     - serious
     - Read bypass from the update output, the write-back register and the
       last completed write, and update bypass from the write-back register
       and the last completed write. Selection lacks exactly the two events
       in the select stages, and excludes the paths they chose.
     - Pipeline model; run ``pairs`` (spacings 0 to 7, every pair of event
       types); the register-file model corrupts a colliding read
   * - 2
     - Acknowledgments for PSN 30 and 31, both with ``cum_psn`` 10 and PSNs
       10 and 12 lost, are accepted in one cycle. The second reads the cursor
       before the first has written it, so PSN 10 is requested twice and 12
       never.
     - serious
     - The cursor is a second same-flow loop. Scan stage 1 finds two holes,
       stage 2 drops the first when the acknowledgment one stage ahead took
       it, and the event two ahead is bypassed.
     - Pipeline model; run ``recovery`` (bursts over five holes, and holes
       at every bitmap position taken by acknowledgment pairs)
   * - 3
     - With an 8-bit cursor, PSN 200 is requested, ``cum_psn`` later passes
       351 and PSN 360 is lost. Read modulo 256 the cursor looks ahead of
       360, which is never requested.
     - serious
     - ``floor``, ``cursor`` and ``limit`` are 12-bit positions, and every
       acknowledgment raises the cursor and the limit to at least ``floor``.
     - Message model; run ``recovery`` (``cum_psn`` 370 and 2,200 past the
       cursor, then a loss)
   * - 4
     - PSN 3 is lost and PSN 5 trimmed, and the trimmed acknowledgment
       arrives first. Requesting 5 through the cursor skips 3 for good, and
       leaving the cursor requests 5 twice.
     - serious
     - A trimmed packet is requested directly without moving the cursor
       (see second review, case 4). Holes are requested in PSN order, each
       once.
     - Message model with trimming; run ``recovery`` (with and without a
       later acknowledgment)
   * - 5
     - With one absolute RTT threshold, a flow with a long base RTT is
       always in flow-wide congestion while a short one can double its RTT
       unseen.
     - serious
     - Each flow keeps ``base_rtt`` (least sample since ``open``), and a path
       has risen when its ``srtt`` exceeds it by the threshold.
     - Run ``paths`` (base RTTs of 10 and 100, a rise on one path and on
       most paths)
   * - 6
     - A silently lost packet never lowers ``inflight``, which wraps at 64,
       and an old acknowledgment after a reopen takes 0 to 63.
     - serious
     - Counts saturate at 0 and 63, a retransmission lowers the count of its
       original path, and the port pipeline writes off a flow before
       reopening it (usage rule 1).
     - Run ``paths`` (silent loss, counts driven past 63 and 0)
   * - 7
     - With results blocked and ready computed from counts three cycles
       old, four ports can deliver 12 events into 8 free slots.
     - serious
     - Slice queues of 20 events and ready only when every slice has 12
       free slots.
     - Run ``blocking`` with the queue and slot-count assertions; run
       ``workload`` (3.907 events a cycle, with the flows taken in turn)
   * - 8
     - The core acknowledges a register read and then ``rst_n`` falls. The
       acknowledge is already in the synchroniser, so ``reg_ack`` rises after
       the read data was cleared.
     - serious
     - The core side of the handshake is reset by ``reg_rst_n`` through its
       own ``clk`` synchroniser, and a core reset only stops new accesses.
     - Run ``resets`` (core reset at each step of a read and a write,
       register reset at each step)
   * - 9
     - A path is rerouted to an offset that another path of the flow already
       uses, so a retransmission that avoids that path can take the
       original's route.
     - serious
     - The new offset is the first of eight LFSR candidates that no path of
       the flow uses.
     - Run ``paths`` (sixteen rounds of rerouting on one flow)
   * - 10
     - At the planned power, one feed point per 50 um bump gives about 4.7%
       static drop in the top's mesh, over its share.
     - serious
     - Bumps are modelled as 16 um pads on the M9 straps, and the drop limit
       is split as 2.3% top and 0.7% slice.
     - Sign-off drop check at both levels (slice 0.65% in its sign-off run)
   * - 11
     - A spine sized at its middle carries, near the east end, six slices'
       return lanes beside the broadcast, about 880 wires against 1,450
       tracks.
     - serious
     - Each column merge puts its two slices onto one decision and one
       retransmit lane, and the spine is sized at its busiest cross-section
       with wires on at most half the tracks.
     - Run 03 (spine rows 31.9% used, no overflow after global route)
   * - 12
     - At ``PATHS = 10`` five scoreboard macros stack to 168 um against a
       148 um slice.
     - serious
     - The slice height is the larger of the area figure and the macro
       column with halos, derived from ``PATHS`` by the floorplan script.
     - Floorplan check in CI (height against the macro column)
   * - 13
     - Hold repair of every live SRAM input at five buffers an input would
       add about 46,000 cells to the die.
     - minor
     - One delay cell per live input is counted in the slice area before the
       outline is fixed, and the write mask is tied.
     - Run 02 (560 delay cells counted in the outline)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Nothing keeps a flow inside the 256-packet bitmap. With about 490
       packets outstanding, PSN 300 clears bit 44, is lost, and the late
       acknowledgment of PSN 44 sets the bit again. PSN 300 looks received
       and the flow hangs.
     - serious
     - Usage rule 2: no new PSN at or above the highest ``cum_psn`` plus 256.
       The slice asserts it in simulation.
     - Run ``recovery`` (the last PSN inside the window); slice assertion
   * - 2
     - A resent PSN 10 is acknowledged after PSN 266, which reuses bit 10,
       was sent and lost. Setting bit 10 marks 266 received and the flow
       hangs.
     - serious
     - Each flow keeps ``floor``, its highest ``cum_psn``. An acknowledgment
       below it is stale and changes neither bitmap, limit nor cursor, and a
       retransmission below it leaves the bitmap alone.
     - Message model; run ``recovery`` (late duplicate below ``floor``)
   * - 3
     - The sender holds ``rtx0_ready`` low until it can send transmit
       requests, which wait for ``ready``, which waits for the slice whose
       retransmit FIFO is full. The controller hangs.
     - serious
     - The interface requires every result port to drain without waiting for
       a request port or another result port, and the controller keeps the
       same rule.
     - Run ``blocking`` (request ports idle while results are released)
   * - 4
     - PSNs 100 to 131 are in flight and only 131 is trimmed. Raising the
       scan limit to 132 requests 100, which is not lost, and then every
       later packet in turn: 31 needless retransmissions.
     - serious
     - A trimmed packet is requested at once without moving the cursor, and
       the limit rises only to ``psn`` minus the reorder threshold. The
       scanner requests it once more if it is still missing when the limit
       passes it.
     - Run ``recovery`` (trimmed acknowledgment ahead of 31 packets)
   * - 5
     - A path falls below its weight floor with 20 marked packets in flight.
       It gets a new offset, and the old route's marks drive the new weight
       below the floor five more times before the new route is measured.
     - serious
     - A path below its floor drains: it is not selected, acknowledgments
       change only its in-flight count, and it is rerouted when that count
       reaches 0. A cut never leaves fewer than four active paths.
     - Run ``paths`` (acknowledgments from a drained path's old route)

Review of release 1.1
---------------------

Moving the flow state into a register file changed the architecture, so
the plan was reviewed again in the same way, by a reviewer who saw only the
requirements and the specification with the change. The cases that held
were back-to-back events of one flow from ``E-1`` to ``E-5``, a write on
the read edge, the reset sweep and the first event after ``init_done``, a
core reset in mid-traffic, an ``open`` one to five events ahead, the
update-stage bypass of the flow fields, the cursor loop and the macro count.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The outline figures of Sizes still count seven macros (1,966 um2),
       560 delay cells and 12,556 flip-flops a slice. With eight macros,
       616 delay cells and 7,436 flip-flops the old outline would sit near
       44% utilisation, not 54%.
     - moderate
     - Sizes is derived again from the synthesis of release 1.1, and the
       floorplan counts the live inputs of every macro it finds.
     - Run 09 (outline at 54%, floorplan check in CI)
   * - 2
     - With ``E-4`` on the same flow, flip-flop rows read in cycle 3 lack
       its write, yet the read register takes its word through the
       write-back leg, so the rule "the read register holds what the rows
       read in cycle 3 would hold" is false for legal traffic.
     - minor
     - The rule names the rows' word of cycle 3 with the update and
       write-back legs applied, which is what the assertion
       ``flow_state_read`` checks.
     - Every bench run (assertion); ``make bypass-probe``
   * - 3
     - A trimmed acknowledgment one ahead on the same flow requests PSN
       106, and the next acknowledgment finds 106 as its first hole. "Drops
       the first when the acknowledgment one ahead has just requested it"
       could mean it drops 106, where the RTL and the model request it.
     - minor
     - Scan stage 2 drops the first hole only after a hole request (reason
       ``hole``) one ahead. The rule is older than release 1.1.
     - Not covered by a directed case: the bench is locked for this
       release, and no run is known to contain this pair

The slice queue cut (20 to 16 events, ready reserve 12 to 8) was reviewed
in the same way on its own. The cases that held were four requests a
cycle to one slice from idle and right after ``ready`` rises, a slice
stalled behind a full result FIFO, and ``ready`` itself, which is the same
test of the count as before.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 4
     - The plan stated the loop twice, once as "a request reaches the count
       two cycles after it is accepted", which read with a registered
       ``ready`` lets 20 events into 16 slots when a slice stalls.
     - serious
     - The loop is stated once: the count's next value holds the debit of
       the input register, and ``ready`` is loaded from it on the same
       edge, so only the acceptances of the next two edges are uncounted.
       That is what the RTL does (``spray_dispatch``).
     - Assertions ``overdraw`` and ``overflow`` in every bench run;
       ``make queue-full``
   * - 5
     - The ring can now be full, which the bench does not reach (14 of
       16), so a fault at exactly full would go unseen.
     - moderate
     - A unit test holds issue until the ring holds 16 and the count is 0,
       then drains it in order, and a copy with a reserve of 7 makes it
       fail.
     - ``make queue-full``, ``make queue-full-probe``
   * - 6
     - A one-cycle core reset could leave a queue credit of an event issued
       before it arriving after it, so the count would read 17.
     - minor
     - None needed: the core reset lasts at least four cycles, which holds
       the count and its credit register over the slice's port register
       and credit flop. The specification now says so.
     - Run ``resets`` (core reset in mid-traffic), with the count
       assertions
   * - 7
     - The queue section argued with release 1.0's figures (a count that
       never falls below 4).
     - minor
     - The section states the loop with 1.1's sizes and keeps 1.0's
       figures for the decision only.
     - Specification, Queues and FIFOs

Review of release 1.2
---------------------

Release 1.2 clocks each register-file port only for the accesses that need
it, writes back only the words an event can change, and gates the slice's
stage registers, result FIFO entries and queue slots and most of the top's
merge registers. The specification with these changes was reviewed in the
same way, by a reviewer who saw only the requirements and the
specification. The cases that held were back-to-back events of one flow
at every bypass distance with partial write-backs, including a write of
one pair, of all pairs and of the bitmap word alone on the read edge, an
open request followed by an acknowledgment one, three, five and six events
later, chosen and avoided paths in the same pair and in different pairs,
a ``path`` field that is no valid path, the reset sweep and the first
events after it, a core reset in mid-traffic, the queue slots and FIFO
rows on gated clocks, and the top's gated configuration, counters and
read-data register around both resets and a write in the first cycle
after reset.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A slice issuing 0.44 events a cycle gives 3.52 for the block, below
       the 3.6 required, and the decisions on the gates rest on that
       workload.
     - moderate
     - The 0.44 is an average over the whole workload run from
       ``init_done`` to the end of its drain, not the sustained rate. The
       bench's measuring window, with the flows taken in turn, gave
       3.917 events a cycle. The specification states the 0.44 as that
       average.
     - Bench ``workload`` (3.917, sign-off ``bench``)
   * - 2
     - The top's flat timing and block power were stated with release
       1.1's slices, while the same release changes the slices.
     - moderate
     - The figures are stated again from run 10, with the gated slices.
     - Run 10 (``make signoff``, ``make handoff``)
   * - 3
     - The event table had a transmit request write the flow state, which
       it never changes, against the rule that a write gate opens only for
       words the event can change.
     - minor
     - The RTL writes the flow state only for acknowledgments and open
       requests (commit 1501f70), and the table follows.
     - ``macro_write_clocked`` in every bench run
   * - 4
     - ``macro_read_clocked`` as worded fires on an open request with no
       bypass leg matching, which reads nothing.
     - minor
     - The wording now excludes open requests, as the RTL's assertion
       always did.
     - Every bench run; ``make access-probe``
   * - 5
     - "The stage's valid" could mean the valid of the stage that a
       register feeds; the last-write register would then miss the event
       entering it, and a gated address register left unqualified would
       match a stale event.
     - minor
     - The specification states that each stage register is enabled by
       the valid of the event that enters it and that every bypass compare
       is qualified by its stage's valid, which is what the RTL does.
     - ``flow_state_read``, ``macro_read_clocked`` and
       ``macro_write_clocked`` in every bench run; ``make flow-rows``
   * - 6
     - Sizes still gave 1.1's 7,190 flip-flops a slice and the chain
       lengths that follow, and one hold-buffer count did not add up.
     - minor
     - Sizes and the top's figures are stated again from run 10.
     - Specification, Sizes and margins
   * - 7
     - Nothing said that a core reset must follow scan shift, although the
       register files are written from shifted state while the gates pass
       every edge.
     - minor
     - The specification and the integration notes now require a core
       reset after each return from shift, as was already so in release
       1.1.
     - Not covered by a test: no run takes traffic after shift

Review of release 1.4
---------------------

Release 1.4 adds one change of function in metal only,
``eco/trimmed_cut``: a trimmed acknowledgment cuts its path's weight also
under flow-wide congestion, and ``ID`` reads version 2. The change, its
change lists and its checks were read against the specification's path
updater and drain rule and the requirements' ECO rule. The cases below
were found in that reading; each names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Case
     - Severity
     - Answer
     - Covered by
   * - 1
     - The bench keeps twelve runs under 40 seconds, so the change's
       directed cases can't take a run of their own.
     - minor
     - They go into ``paths``, which already drives flow-wide congestion
       and the four-path floor; only that run prints the
       ``trimmed_flow_wide_cuts`` figure.
     - ``bench`` of both change configurations (12 runs, figure 12);
       run 14
   * - 2
     - On a flow with four active paths a trimmed cut under flow-wide
       congestion must stop at ``weight_floor`` and leave the path
       selected.
     - major
     - The model holds the floor as for any cut; the ``paths`` run sends
       such cuts to a four-path flow and checks that the path is still
       selected.
     - ``bench`` run ``paths``; mutants of the patched RTL
   * - 3
     - A trimmed drain of a risen path changes the flow's ``congested``
       flag on its next decisions and can end flow-wide congestion for its
       next acknowledgments.
     - major
     - The model applies 1.3's rule to the new weights; the port traces
       of ``paths`` and ``random.1`` first differ at such a decision.
     - ``bench`` runs ``paths`` and ``random``; ``make port-trace`` in
       ``make signoff`` (run 14)
   * - 4
     - The spare groups' tie nets are rerouted when a spare's input moves
       off them, so ``nets_rerouted`` must count them.
     - minor
     - The ``frozen`` except lists and the goals include
       ``spare_g17_low``, ``spare_g22_low`` and ``spare_g03_low``
       (slice 18, top 9).
     - ``frozen`` and ``goals`` of both change configurations (run 14)
   * - 5
     - Giving the changed slice's GDS or views to the top as its
       ``SLICE_*`` inputs would rebuild release 1.3's top with changed
       slices inside.
     - major
     - The top's change takes them through ``ECO_SLICE_*`` variables of
       its own commands, and ``make eco-change`` checks the released DEFs
       and GDS against ``eco/release_1_3.sha256`` after both changes.
     - ``make eco-change`` in ``make signoff`` (run 14)

Review of release 1.5
---------------------

Release 1.5 folds release 1.4's change into the RTL and the bench, so
``tb/`` is the locked bench of 1.4 and ``ID`` keeps version 2, and adds a
1 GHz grade beside the 850 MHz one. Both grades come from one netlist and
one pair of layouts: the flow closes the 1 GHz constraints, and the
850 MHz constraints are judged on the same layouts. Two changes of the
RTL shorten slice paths without changing a cycle (*Multipath spray
controller: specification*, section "Bitmap and scanner"). The release's
configurations, constraints and make targets were read against the same
document's section "Sizes and margins" and against *Multipath spray
controller: integration*. The cases below were found in that reading,
and each names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Case
     - Severity
     - Answer
     - Covered by
   * - 1
     - The two 1 GHz limits files are new in the lock. A first commit
       of 1.5 that copies the lock without them must not pass the lock
       check.
     - major
     - The lock check compares every locked file. With the whole lock
       copied but the two 1 GHz limits files left out, it printed
       ``fail files: 2 of 8 locked files are missing or changed:
       signoff/spray_slice_1ghz.limits.toml,
       signoff/spray_top_1ghz.limits.toml`` and ``LOCK FAIL``. The
       first commit of 1.5 copies the whole lock and passes.
     - ``lock`` of all four configurations in CI and ``make signoff``,
       seen to fail as described
   * - 2
     - Both grades judge the same slice layout, so the 1 GHz top could
       take the slices' power and levels verdict from the 850 MHz slice
       run.
     - major
     - Each top configuration names its own grade's slice report
       (``report`` under the slice macro), so its power and levels
       checks read the slice run of the same grade.
     - Run 15 (each top read its own grade's report)
   * - 3
     - A change of the RTL under a locked bench can leave a mutant that
       no run catches, and the bench cannot take a new case.
     - major
     - Every RTL change of 1.5 was checked against both mutant bars of
       both levels before it went in: slice 28 of 30 over all modules
       and 16 of 20 in control logic, top 27 of 30 and 18 of 20, against
       bars of 85% and 70%, with the 850 MHz configurations. A survivor
       that only a new bench case would catch is written up as a
       proposed bench change outside ``tb/`` and listed in
       ``tb/pending``.
     - ``mutants`` of the 850 MHz configurations in CI; run 15 (each
       survivor's argument)
   * - 4
     - The layouts are closed at 1 GHz, so a regression of the 850 MHz
       grade on them could go unseen.
     - major
     - ``make signoff`` runs the 850 MHz configurations whole on the same
       layouts. Every 850 MHz budget is looser than or equal to its
       1 GHz one: the period of the internal paths (1,176 against
       1,000 ps), the time left inside the block on the request and
       result ports (706, 646 and 586 against 600, 549 and 498 ps) and
       the slice's side of an input (352.8 against 300 ps). The slice's
       side of an output is 235 ps in both grades. Flat timing runs
       both grades.
     - ``make signoff``, ``make flat-timing`` and ``make handoff``
       (run 15)
   * - 5
     - CI could run the function checks of one grade only and leave the
       other's coverage unseen.
     - moderate
     - CI runs lock, design, bench, coverage and mutants of both grades'
       configurations (``CI_FUNCTION_CHECKS`` in the Makefile), each top
       and each slice in a part of its own.
     - ``make ci`` (run 15)

The review also found that the locked bench fails run ``resets`` at a
1.000 ns clock, on release 1.4's RTL as on 1.5's. A request that the
random traffic leaves on a transmit-request port through the core reset
is taken in the first ready cycle after it, when the bench has already
written off its flow. The bench then stops on its own usage rule 2, and
the RTL's window assertion fires a cycle later. At 1.176 ns the traffic
happens to leave no generated word on a port at that edge, so the
850 MHz configurations pass the run. The fault lies in the bench, which
is locked, so ``tb/pending`` lists ``spray_*_1ghz:bench:run/test=resets``
with the 1 GHz coverage and mutant checks that need every run to pass.
The proposed bench change
(``tests/proposed/bench_reset_withdraws_traffic.patch``) takes the
generated words off the ports on the first reset edge, and with it all
twelve runs pass at both periods. The locked bench took the change in
for release 1.6 (64b369e), and the patch left the tree.

Review of release 1.6
---------------------

Five faults of release 1.5 show at the ports of ``spray_top``. Each has a
directed test that fails on release 1.5's RTL, commit 476ea5f
(*Verification*, section "Directed fault tests"). The locked bench shows
only the second, since on that RTL it fails run ``workload`` and passes
the other eleven. The fixes are
part of *Multipath spray controller: specification* and *Multipath spray
controller: interface*.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A read is in flight when ``reg_rst_n`` falls. The reset clears the
       core's read-data register two ``clk`` edges later, while the
       acknowledge is still on its way through the ``reg_clk``
       synchroniser, so ``reg_ack`` rises with ``reg_rdata`` 0 (52 edges
       in 46 of 64 reads).
     - major
     - The read-data register has no reset, and the ``reg_clk`` side clears
       ``reg_rdata`` itself. An acknowledge already in the synchroniser
       rises with the register's data on the first two ``reg_clk`` edges
       after ``reg_rst_n`` falls (interface document, section "Resets").
     - ``make fault-read-reset``; run ``resets``, which passes on both
       RTLs
   * - 2
     - With every request port offered on every cycle, each request's flow
       drawn at random from all 1,024 flows and every result port ready,
       the block sustains 3.514 events a cycle against the 3.6 required. A
       result port idles while results for it wait behind heads for the
       other port in the east merge's FIFOs, one for each column and lane.
     - major
     - The east merge keeps a FIFO for each column, lane and port, and the
       column merge counts its credits by port (specification, section
       "Return merge").
     - ``make fault-spread-rate``; run ``workload`` (3.998 at both grades,
       run 16)
   * - 3
     - A packet X is still unacknowledged on path ``a`` when a later
       packet on ``a`` lowers its in-flight count twice, once by its
       retransmission and once by its acknowledgment. ``a`` drains and is
       rerouted, another path is rerouted to ``a``'s old offset, and X's
       retransmission avoids ``a`` but takes that path, so it leaves on
       X's original route.
     - major
     - The drain rule's reroute guard (specification, see section "Drain
       rule").
     - ``make fault-retx-route``, which passes since the guard is in
       the RTL; runs ``paths`` and ``random``, which pass on both RTLs
   * - 4
     - ``weight_floor`` is raised above every weight of a flow but one
       path's, and a packet in flight on that path is retransmitted. No
       path is eligible, the last fallback allowed every path, and the
       retransmission took ``avoid_path``.
     - moderate
     - The last fallback allows every path but ``avoid_path`` of a
       retransmission (specification, section "Selection").
     - ``make fault-fallback``; the locked bench passes on both RTLs
   * - 5
     - ``rst_n`` falls while requests are offered. The registered
       ``ready`` is still high on the third ``clk`` edge after the fall,
       when the input registers are already in reset, so the requests
       transferred on that edge are not taken into them. At the ports
       they are dropped like the others.
     - minor
     - The input registers enter and leave reset one edge after the rest
       of the core, and the dispatch register's reset drops such a request
       (specification, section "Ingress"). The interface document states
       that a request taken on the first three ``clk`` edges after
       ``rst_n`` falls is dropped.
     - ``make fault-reset-take``; run ``resets``, which passes on both
       RTLs

Case 1 of the review of release 1.2 was closed on the bench's workload as
it then was, with the flows taken in turn (3.917 events a cycle). Taken in
turn, the flows spread the requests evenly over the slices in every
cycle, and that workload could not show the return merge's loss. The
locked bench's run ``workload`` now draws each request's flow at random.

The locked bench also takes its generated requests off the ports on the
first core-reset edge, the change proposed in the review of release 1.5,
and passes run ``resets`` at both periods. CI now measures coverage and
mutants with the 1 GHz configurations and runs the 850 MHz benches alone,
beside ``make faults`` (*Verification*, section "Continuous
integration").

Review of release 1.7
---------------------

Two faults of release 1.6 show at the ports of ``spray_top``. In both,
an offset that a retransmission may still repeat goes to another path of
the flow, so the retransmission avoids its original's path and still
leaves with its original's entropy. Each has a directed test that fails
on release 1.6's RTL, commit 3b9a78b (*Verification*, section "Directed
fault tests"). The fixes are part of *Multipath spray controller:
specification*, sections "Reroute guard" and "Spare offset".

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A packet X on path ``a`` is acknowledged with ``trimmed``, which
       takes it out of ``a``'s in-flight count while its retransmission is
       still to come. With the flow's ``doubt`` clear, ``a`` drains and is
       rerouted, by that acknowledgment or by a later event before the
       retransmission, and its old offset is released unguarded. Another
       path ``b`` is rerouted to that offset, and X's retransmission
       avoids ``a``, takes ``b`` and leaves with X's entropy (6940 in the
       directed test).
     - major
     - Every acknowledgment with ``trimmed`` sets the flow's ``doubt``, so
       the reroute that releases X's offset quarantines its group, and
       neither a candidate nor a spare offset is taken from that group
       until the mask is cleared.
     - ``make fault-trim-route``; the locked bench's entropy check in
       every run
   * - 2
     - A flow keeps rerouting with ``doubt`` set until every group of
       four offsets is quarantined or held by a path. A reroute of ``b``
       then finds all eight candidates held or quarantined and no spare
       group, and the last fallback gives it the first candidate that no
       path holds, a quarantined offset whose packet X is still to be
       retransmitted. X's retransmission takes ``b`` and leaves with X's
       entropy (9940 in the directed test).
     - major
     - With no spare group the path keeps its own offset, as it does when
       every candidate is held, and still takes ``weight_init`` and
       ``srtt`` 0. A flow with a fuller mask reroutes in place until the
       mask is cleared.
     - ``make fault-full-quarantine``; the locked bench's entropy check
       in every run

The locked bench checks at every decision that a retransmission never
leaves with the entropy of the transmission that it repeats. Its model
predicts a reroute's candidate only where no quarantine of a group that
the flow has left can change it, and lets a rerouted path keep its offset
(*Verification*, section "Checking"). All sixteen locked runs pass on the
mended RTL in the four-state simulator with assertions.

The four runs proposed for release 1.5's mutant survivors (answer 3 of
the review of release 1.5) are now locked: ``rows``, ``stale_far``,
``reset_unopened`` and ``reset_reads``. The sign-off's bench holds at
most twelve runs, so ``rows`` takes the place of random seed 2 in the
design's bench, and random seed 2 and the other three run as an extra
bench of every sign-off configuration, which counts for coverage and
mutants but not at a release (*Verification*, section "Runs").

Review of release 1.8
---------------------

One fault of release 1.7 shows at the ports of ``spray_top``, with the
cause of the two before it. The reroute guard took a count of 0 to mean
that no retransmission would repeat the drained path's offset, and
quarantined the old group only when the flow's ``doubt`` said otherwise.
The usage rules let a retransmission follow its original's
acknowledgment, so the guard could release an offset unguarded. The
directed test fails on release 1.7's RTL, commit d9e8fbb (*Verification*,
section "Directed fault tests"), and the fix is part of *Multipath spray
controller: specification*, section "Reroute guard".

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The scan requests packet X of path ``a`` as a hole, and X's
       original then arrives after all and is acknowledged with a mark.
       The mark drains ``a``, whose count falls to 0, and ``a`` is
       rerouted with ``doubt`` clear, so its old offset is released
       unguarded. Another path ``b`` is rerouted to that offset, and X's
       retransmission, the answer to the hole request, avoids ``a``,
       takes ``b`` and leaves with X's entropy (b7c0 in the directed
       test). A timer retransmission that crosses its original's
       acknowledgment meets the same case.
     - major
     - Every reroute quarantines the group of the offset that it leaves,
       so ``doubt`` and the terms that raised it are removed and bit 40
       of the flow-state word is reserved. The argument of "Why the
       offsets stay apart" now rests on usage rules 1, 2, 4 and 5 and an
       unchanged ``entropy_base`` alone.
     - ``make fault-late-original``; the locked bench's entropy check in
       every run

A flow now fills its quarantine after at least ten reroutes within
2,048 PSNs at 6 paths, and then reroutes in place until the mask is
cleared. Throughput does not depend on the offsets, and the locked
workload still runs at 3.998 events a cycle. The locked bench's run
``paths`` now expects flow-wide congestion from four risen paths only
while four is more than half of ``PATHS``, and the whole locked bench
passes on copies of the RTL at ``PATHS`` 8 and 10.
