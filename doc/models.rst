Models of the acknowledgment rules and the slice pipeline
=========================================================

Two parts of the specification are checked by exhaustive state exploration
with rumur. The first model holds the acknowledgment and retransmission rules of
one flow, with the sender, the fabric and the receiver around the
controller. The second follows the slice pipeline cycle by cycle, with its
bypasses and the scanner's cursor loop. Both are cut down to the smallest
sizes at which requests still collide. ``make -C model`` builds and runs
them.

Acknowledgment rules
--------------------

``model/ack_rules.m`` holds one flow. The port pipeline opens the flow,
sends new packets with consecutive PSNs under the window rule, and
retransmits the packets that the controller requests, oldest first. It
keeps ``cum_psn`` and the acknowledged PSNs above it, and drops a request for a
packet that is already acknowledged. Its retransmission timer resends the
oldest unacknowledged PSN. The fabric holds up to three messages, at most
two of each kind, and delivers them in any order, loses them or trims a
packet. The receiver acknowledges every packet it gets, duplicates
included, with psn and its ``cum_psn``, and answers a trimmed packet with a
trimmed acknowledgment. The controller applies the transmit-request rule of
the bitmap and the acknowledgment rules of floor, limit, bitmap and scanner.

================================  ======  =====
Quantity                          Design  Model
================================  ======  =====
Bitmap bits, window in packets    256     4
PSN modulus of floor and cursor   4096    12
Reach of "at or above floor"      2048    6
``reorder_threshold``             32      1
Messages in the fabric                    3
================================  ======  =====

The model checks the following.

=========================================================  ===============
Check                                                      Kind
=========================================================  ===============
No packet is marked received before the receiver has it    Invariant
Every sent packet at or above floor owns its bitmap bit    Invariant
No hole is passed over: every sent PSN from floor to the   Invariant
scan start was received or requested by the scanner
Holes are requested once, in PSN order, behind the         Assertions at
reorder threshold and within the bitmap                    each request
floor never moves back                                     Assertion
No unexpected message: a packet beyond the window, an      Assertions
acknowledgment or retransmit request of a PSN never sent
Every packet sent can still be acknowledged                Liveness
Some move is always possible                               Deadlock check
=========================================================  ===============

Rumur's liveness property holds when, from every reachable state, a state
with nothing outstanding is reachable. This is how the model states that every
packet is eventually received.

The models take these decisions.

* "The later of" two positions compares their signed distance from floor,
  so a value below floor is never later than floor.
* Every acknowledgment raises cursor and limit to floor, stale ones
  included.
* The scanner stops below limit. An inclusive range would request floor
  itself on the first acknowledgment after an open.
* Each trimmed acknowledgment that is not stale gives one request. The
  scanner adds at most one request for each PSN.
* A message that would fall 6 or more PSNs below ``cum_psn`` is lost on the
  way, which keeps usage rule 4.
* The timer fires only when nothing of the flow is left in the fabric, as a
  timeout much longer than a round trip does.
* A flow is opened again only once every packet is acknowledged, at the next
  PSN. Both ends drop the closed flow's messages, so the model drops them at once.
  Only the ``OLD_ACKS`` run keeps them, and it reopens at any PSN.
* Every state is rebased on the sender's ``cum_psn``, which rotates the PSNs and
  the bitmap and divides the state count by 12.

The model leaves out paths, ``avoid_path`` and everything that they drive
(selection, path updater, drain), ECN, RTT and rate. It also leaves out
other flows, writing off a flow before it completes, the delay of the
result ports (a retransmit request reaches the port pipeline at once, which
marks the packet) and the 24-bit port PSNs, since usage rule 4 keeps the
modular PSNs unambiguous.

Slice pipeline
--------------

``model/slice_pipeline.m`` follows one slice through issue, read, select 1,
select 2, update, write-back with scan stage 1, and scan stage 2. An event
may issue in any cycle, so events arrive in any order and spacing, and
nothing stalls after issue. The tables are the macro word of each flow
address, the flow registers, the write-back register, the last completed
write, the cursor registers and the registered result of scan stage 2. The
scoreboard and bitmap macros form one word, since they share address and
timing. There are two flow addresses and two paths.

The model runs in two parts, because all stages times all scanner values
is far too many states.

The versions part takes every stage and reduces each word to its age, the
number of updates of its flow since it was written. An event must see age
0, the state of a sequential model, in its read register and again at
update. Since the bypasses select whole words, an event sees the exact
state exactly when it sees the newest version. The flow registers are read at issue and written with the macros,
so they take the same bypasses without the collision. The last completed
write is the write-back register one cycle later. Scores are left out, so
the selector takes the first eligible path at or after the rotating
pointer.

The scanner part feeds each event straight into the update stage. This
loses nothing because the stages before it never stall and never look at
the scanner's values. It follows the bitmap (4 bits), floor, limit and
cursor of flow 0 (PSNs modulo 16) through both scan stages, next to a
sequential model of the same rules. Flow 1 only occupies stages. Flow 0
takes transmit requests of PSNs floor to floor+3, opens at floor-2, floor
or floor+2, and acknowledgments with psn floor-1 to floor+3, ``cum_psn`` floor
or floor+1, trimmed or not.

The cursor loop is modelled as follows.

=============  =====  ========================================================
Step           Cycle  Work
=============  =====  ========================================================
Read           6      Cursor registers, which hold every earlier event of the
                      flow except the two just ahead
Scan stage 1   7      Cursor in effect: the floor of an open one ahead, else
                      the registered result of the event two ahead, else the
                      value read. Scan start and the first two holes
Scan stage 2   8      Drop the first hole when the acknowledgment one ahead
                      requested it as a hole. Request, and write the cursor
=============  =====  ========================================================

An open writes its floor into the cursor in scan stage 2, as the
acknowledgments write theirs. Two rules beyond the specification's text are
needed, and the model holds both:

* An acknowledgment that requests no hole (stale, trimmed, or none found)
  writes the later of its scan start and the cursor written by the
  same-flow acknowledgment one ahead. Otherwise it writes back a cursor from
  before that request, and the next scan requests the same hole again.
* An acknowledgment right behind an open of its flow takes the open's floor
  as its cursor in scan stage 1. Otherwise it scans from the closed flow's
  cursor, which may lie up to 2047 above the new floor, and later scans pass
  over holes.

=============================================================  ==========
Check                                                          Kind
=============================================================  ==========
Read register misses an update                                 Assertion
Macro data used although it was written on the edge it was     Assertion
read
Update stage sees an old word                                  Assertion
Selection state lacks more than the two events ahead, or the   Assertions
exclusions differ from the transmit requests that it lacks
Retransmit request or cursor differs from the sequential       Assertions
model
Some move is always possible                                   Deadlock
                                                               check
=============================================================  ==========

Order needs no check of its own. Every event moves one stage a cycle, so
results leave in event order, and each event's request equals the
sequential model's, which the first model shows to be in PSN order.

The model leaves out the input register and queue, the result FIFOs and
their credits, the arithmetic of the path updater, weights, offsets, the
LFSR and the drain rule (their words are covered by the versions),
configuration writes and the reset sweep.

Readings of the specification
-----------------------------

Where the text of the specification, read literally, fails, the models take
the reading given above and keep the literal one as a fault run.

===================  =========================================================
Run                  Literal text and what fails
===================  =========================================================
UNSIGNED_DISTANCE    "The later of" two values by their distance above floor
                     as it stands. A value below floor then ranks latest:
                     after acknowledgments 1/2 and then 0/1, floor moves back
                     to 1, and ``P - reorder_threshold`` below floor becomes
                     the limit, so a hole is requested at once.
NO_CLAMP             A stale acknowledgment "changes nothing in ... the limit
                     or the cursor". After 2048 PSNs acknowledged in order,
                     every acknowledgment is stale and cursor and limit look
                     1995 above floor, so the scanner passes over the next
                     hole.
TRIMMED_TWICE        "A trimmed packet at most twice" (usage rule 6). A
                     retransmission that is trimmed again gives a third
                     request.
SPEC_CURSOR          Scan stage 2 only drops the first hole. A trimmed
                     acknowledgment right behind a hole request moves the
                     cursor back, and the hole is requested twice.
SPEC_OPEN            No rule for an open one ahead. An acknowledgment right
                     behind an open keeps the closed flow's cursor.
===================  =========================================================

The specification also counts the cursor among the flow registers that are
read at issue. The model reads it in the update stage instead, which is
what the scanner's two-stage loop with the bypass of the event two ahead
requires.

Faults and testbench cases
--------------------------

``make -C model faults`` runs each weakened rule and passes only when the
named check catches it. Every counterexample is also a testbench case at
the design's sizes (bitmap 256, ``reorder_threshold`` 32, reset
configuration). Below, "tx P" is a transmit request of PSN P, "open at P"
one with ``open``, "ack P/C" an acknowledgment with psn P and ``cum_psn``
C, and "rtx" a retransmit request of flow 5. "Back to back" means issued in
consecutive cycles of one slice.

======================  =====================================  ==============================================
Fault                   Change                                 Caught by
======================  =====================================  ==============================================
NO_STALE_CHECK          A stale acknowledgment sets its bit    No packet is marked received before the
                                                               receiver has it
WIDE_WINDOW             One PSN beyond the window rule         Every sent packet owns its bitmap bit
NO_TIMER                No retransmission timer                Deadlock
FIXED_CURSOR            Scanner leaves the cursor              Hole requested twice
OLD_ACKS                Acknowledgments of a closed flow are   Every sent packet owns its bitmap bit
                        presented
UNSIGNED_DISTANCE       Literal "later of"                     floor moves back
NO_CLAMP                Stale acknowledgments leave cursor     No hole is passed over
                        and limit
TRIMMED_TWICE           Checks "a trimmed packet at most       Trimmed packet requested more than twice
                        twice"
TIMER_NEWEST            Timer resends the newest packet        Liveness
NO_LAST_WRITE_READ      Read bypass without the last write     Macro data used although written on the edge
NO_LAST_WRITE_UPDATE    Update bypass without the last write   Update stage sees an old word
NO_EXCLUSION            No selection exclusions                Exclusions differ
NO_TWO_AHEAD            Scan stage 1 without the event two     Cursor differs from the sequential model
                        ahead
NO_DROP                 No drop rule                           Retransmit request differs
DROP_TRIMMED            Drop also after a trimmed request      Retransmit request differs
SPEC_CURSOR             No cursor of the acknowledgment one    Cursor differs from the sequential model
                        ahead
SPEC_OPEN               No open one ahead                      Cursor differs from the sequential model
======================  =====================================  ==============================================

The testbench plays every case in its ``cases`` run (see the verification
plan), each on a flow of its own rather than flow 5, and checks the
retransmit requests that the case names by PSN, reason and causing
acknowledgment, next to the reference model's checks. Events back to back
are presented on one port in consecutive cycles while the slice has
nothing else to do. Two cases cannot be played exactly as written, because
part of them belongs to the port pipeline. In A5 the late acknowledgment
of the closed flow is never presented, since the pipeline must drop it,
so the bench instead sends two more packets of the reopened flow and
acknowledges them. In A3 and A9 the bench resends the oldest packet
itself after a quiet spell, as the pipeline's timer would.

The testbench cases, in the order of the table, are the following.

A1
   Open at 0, tx 1, ack 1/2, tx 2 to 256, ack 0/1 (late), ack P/P+1 for P
   from 2 to 255, tx 257 to 289, ack P/256 for P from 257 to 289. One rtx,
   of 256, at ack 289.

A2
   Open at 0, tx 1 to 255, ack 0/1, tx 256, ack 256/1. One rtx, of 1, at ack
   256, and none of 256.

A3
   Open at 0, tx 1 to 3, every packet lost. No rtx. The port-pipeline model's
   timer resends 0 with ``avoid_path``.

A4
   Open at 0, tx 1 to 40, ack 33/0, ack 32/0. One rtx, of 0.

A5
   Open at 0, tx 1, ack 1/2, open at 100 again, then the late ack 0/1 of the
   closed flow, which the port-pipeline model must drop.

A6
   Open at 0, tx 1 to 3, ack 2/0: no rtx. And open at 0, tx 1, ack 1/2, ack 0/1,
   tx 2 to 257, ack 1/1, ack P/P+1 for P from 2 to 256, tx 258 to 290, ack
   P/257 for P from 258 to 290: one rtx, of 257, at ack 290.

A7
   Open at 0, tx and ack P/P+1 in order for P from 0 to 2100, tx 2101 to 2140
   (2101 lost), ack P/2101 for P from 2102 to 2140. One rtx, of 2101, at
   ack 2134.

A8
   Open at 0, packet 0 trimmed three times (trimmed ack 0/0, tx 0 retx, and
   so on). Three rtx of 0, reason trimmed.

A9
   Open at 0, tx 1 to 40 (0 lost), ack P/0 for P from 1 to 40: one rtx of 0 at
   ack 33. The retransmission is lost too, and no further rtx comes, so the
   port-pipeline model's timer must resend 0.

P1
   For k from 1 to 6, a clean acknowledgment and, k cycles after it, a
   transmit request on the same flow. The decision carries rate 0x81.

P2
   Open at 0, tx 1 and tx 2 back to back. Each decision avoids the paths of
   the one or two before it.

P3
   Flow 5 in order to PSN 300, then back to back: open at 200 again, one
   request of flow 13, ack 200/201. Then tx 201 to 260 (210 lost) and ack
   P/210 for P from 211 to 260. One rtx, of 210, at ack 243.

P4
   Open at 0, tx 1 to 40, ack P/0 for P from 1 to 32, then ack 33/0 and ack
   34/0 back to back. One rtx, of 0.

P5
   As P4, but trimmed ack 0/0 and ack 33/0 back to back. Two rtx of 0,
   reason trimmed and then hole.

P6
   As P4, but ack 33/0 and trimmed ack 34/0 back to back, then ack 35/0.
   The rtx of 0 and of 34 only.

P7
   As P3, without the request of flow 13. One rtx, of 210, at ack 243.

Results
-------

Each verifier runs on two threads and must finish within 300 s. The times
below are from a run on a busy 15-core machine.

==============  ========  ===========  ======
Run             States    Rules fired  Time
==============  ========  ===========  ======
ack_rules       781,011   4,082,326    84 s
slice_versions  974,806   6,823,642    73 s
slice_scanner   126,944   3,681,376    46 s
==============  ========  ===========  ======

Every fault run stops on its check within 10 s, except ``TIMER_NEWEST``,
which needs the whole liveness proof (about two minutes). With the
generation and compilation of 20 verifiers, ``make -C model`` takes seven
to nine minutes.

Running
-------

The models need rumur (Debian package ``rumur``) and a C compiler.
``make -C model`` runs the three checks and every fault run, and ends with
a line of passes and failures. ``make -C model check`` runs the checks
alone, and ``make -C model faults`` the fault runs. One run with a fault,
for example ``make -C model ack_rules FAULT=NO_CLAMP``, fails and leaves its
counterexample in ``build/model/ack_rules.log``. A run that does not finish
in time, or does not build, fails.
