Multipath spray controller: specification
==========================================

The spray controller picks a fabric path for every packet that the NIC
transmits and learns from every acknowledgment. A path is one of ``PATHS``
entropy values of a flow, which the fabric's ECMP hashing turns into a
route. The controller holds 1,024 flows in eight identical slices of 128
flows. Slice ``k`` holds the flows whose number ends in ``k``, so
``flow[2:0]`` selects the slice and ``flow[9:3]`` is the flow's address in
it.

The ideas come from the Scalable Reliable Datagram paper (sections
"Multipath load balancing", "Out-of-order delivery" and "Congestion
control"): a flow is sprayed over many paths, delivery is out of order, a
retransmission leaves on another path than its original, and a rise of the
round-trip time on most paths is congestion of the whole flow, which cuts
its rate rather than its path weights.

The port words, handshakes and usage rules are in the interface
document. This document describes what happens inside, and what the
testbench and the reference model must accept.

Levels, clocks and resets
-------------------------

=================  =================  ===============================================
Item               Name               Notes
=================  =================  ===============================================
Top level          ``spray_top``      Ingress, dispatch, return merge, registers
Partition          ``spray_slice``    Hardened once, placed as ``u_slice0`` to
                                      ``u_slice7``
Core clock         ``clk``            1.000 ns (1 GHz) or 1.176 ns (850 MHz)
                                      in ``func``, 10 ns in ``shift``
Register clock     ``reg_clk``        10 ns, asynchronous to ``clk``
Core reset         ``rst_n``          Asynchronous assertion, synchronised to
                                      ``clk``, used as a synchronous reset
Register reset     ``reg_rst_n``      The same for ``reg_clk``, and synchronised
                                      to ``clk`` for the core side of the
                                      register handshake
Modes              ``func``,          ``shift`` holds ``scan_en`` at 1 and runs both
                   ``shift``          clocks at 100 MHz
=================  =================  ===============================================

From release 1.5 the block comes in two speed grades, 1 GHz and 850 MHz,
built as one netlist and one pair of layouts. Only the constraints differ
between them, and every cycle count in this document holds for both.

ASAP7 scan flip-flops have no asynchronous reset, so every register is
reset synchronously behind its domain's two-stage reset synchroniser.
Synchronisers, clock gates and SRAMs sit behind wrapper modules
(``spray_sync``, ``spray_clock_gate``, ``spray_sram``). ``PATHS`` is a
parameter of ``spray_pkg``. It is 6, chosen by trial synthesis at 6, 8 and
10 (see Sizes), and the RTL also builds with 8 and 10.
A path index is four bits wide so that 10 paths fit.

Event order and latency
-----------------------

Each cycle the top accepts up to four requests, one a port. Requests
accepted in one cycle are processed in the port order ``ack0``, ``ack1``,
``txreq0``, ``txreq1``, and requests of earlier cycles go first. The order
of events on one flow is therefore fixed by what is seen at the ports,
and every rule below is stated in that order. A decision leaves on the
decision port with the number of the transmit-request port that caused it,
and a retransmit request on the retransmit port with the number of the
acknowledgment port.

The crossbar dispatches all requests accepted in one cycle together and
never stalls one port alone. A transmit request on an idle controller
moves as follows. Cycle 0 is the cycle after the clock edge that accepts
it.

=====  ===========================================================
Cycle  Where the transmit request is
=====  ===========================================================
0      Top input register on the west edge
1      Dispatch register at the west end of the spine (compression,
       RTT sample, slice select)
2      Slice input register. With the queue empty it falls through,
       and the macros take the flow address at the end of the cycle
3      Macro read data, with the bypass, into the read register
4      Selection, first stage
5      Selection, second stage
6      Update. The decision is taken into the slice result register
7      Column merge register in the spine
8      East merge, into the top output register
9      ``dec*_valid`` is high
=====  ===========================================================

On an idle controller a decision takes exactly these 9 cycles. The limit
is 12 cycles, so up to three repeater stages can be added where a hop
turns out too long for one cycle, and the table then changes with them.
Acknowledgments take the same
path to cycle 6 and then two scan stages whose result is registered, so a
retransmit request is pushed into the slice's retransmit FIFO in cycle 9
and ``rtx*_valid`` rises in cycle 12. Retransmit requests have no latency
limit of their own.

Slice
-----

A slice holds 128 flows. Its state is in four places.

==================  ========================================  ================
State               Content                                   Where
==================  ========================================  ================
Scoreboard          One 32-bit entry per path and flow        ``PATHS/2``
                                                              macros
Bitmap              256 bits per flow, bit ``psn mod 256``    Four macros
Flow state          ``rate`` (8), ``base_rtt`` (8),           One macro
                    ``floor`` (12), ``limit`` (12)
Cursor              ``cursor`` (12)                           Flip-flops
==================  ========================================  ================

Every macro is a ``fakeregfile_128x64`` (one 128x64 array, one read and one
write port on the same clock), addressed by ``flow[9:3]``. Scoreboard macro
``m`` holds paths ``2m`` (bits 31:0) and ``2m+1`` (bits 63:32). Bitmap macro
``m`` holds bits ``64m`` to ``64m+63``. The flow-state macro holds ``rate``
in bits 39:32, ``base_rtt`` in 31:24, ``floor`` in 23:12 and ``limit`` in
11:0, and the reroute guard in 63:40 (see Drain rule). The write mask is tied
to all ones, so every write is a whole word. A slice therefore holds
``PATHS/2 + 5`` macros, eight at ``PATHS = 6``.

The cursor stays in flip-flops because it is read at the update stage and
written three cycles later at addresses of its own, while the macro has one
read port, which the issue stage already uses. A second flow-state macro
for the cursor alone would cost a ninth macro a slice for 1,536 bits.

A path entry holds:

==================  =====  =============================================
Field               Bits   Meaning
==================  =====  =============================================
``entropy_offset``  5:0    Selects the route (the decision's entropy)
``weight``          17:6   Preference, 0 to 4095
``srtt``            25:18  Smoothed RTT in sample units, 0 means no sample
``inflight``        31:26  Packets sent on the path and not yet
                           acknowledged, saturating at 0 and 63
==================  =====  =============================================

``floor``, ``cursor`` and ``limit`` are PSNs modulo 4096. ``floor`` is the
highest ``cum_psn`` seen. Positions are compared by their signed distance
from ``floor``, ``(x - floor) mod 4096`` read as a 12-bit two's-complement
number. A value is at or above ``floor`` when that distance is not
negative, and "the later of" two values is the one with the greater signed
distance, so a value below ``floor`` is never later than ``floor`` itself.
When ``floor`` itself moves, the distances are taken from the old
``floor``. The interface rules keep every PSN that the controller sees
within 2,048 of ``floor``.

Pipeline
~~~~~~~~

Every event takes the same pipeline. There is no stall after issue.

======  ==========  ===========================================================
Stage   Cycle       Work
======  ==========  ===========================================================
Issue   2           Oldest event of the input register and queue; macro read
                    address
Read    3           Macro data, then the read bypass, into the read register
Select  4, 5        Scores, exclusions, best path with a rotating tie-break
Update  6           Update bypass, path updater, bitmap update, decision
Write   7           Write-back register writes the macros; scan stage 1
Scan    8           Scan stage 2, retransmit request, cursor write
======  ==========  ===========================================================

A macro word is written five cycles after it was read. An event ``E`` is
read at the end of cycle 2. The events ahead of it, ``E-1`` to ``E-5``, have
not all written their words by then, so two bypasses make ``E`` see every
earlier update on its flow:

* The read register takes, for a matching flow address, the update output
  (``E-3``), the write-back register (``E-4``) or the last completed write
  (``E-5``), the youngest match first, in place of the macro data. The
  macro's own data is undefined when ``E-5`` writes the same word on the
  edge that ``E`` reads it, so this bypass is required, not an
  optimisation.
* The update stage takes, for a matching address, the write-back register
  (``E-1``) or the last completed write (``E-2``), the youngest first, in
  place of the read register.

The flow state takes the same path as the scoreboard: its macro is read
at the end of cycle 2, written from the write-back register, and its word
replaced by the same bypass. The read register then holds the flow state
after every event up to ``E-3``, as flip-flop rows read in cycle 3 and
replaced by the update output or the write-back register would give it.
Each write that the read can miss is covered as follows.

=====================  =======================================  ==============
Write                  When, against the read edge              Covered by
=====================  =======================================  ==============
``E-5``                On the read edge (the macro's word is    Last-write leg
                       undefined)
``E-4``                One cycle after it                       Write-back leg
``E-3``                Two cycles after it                      Update leg
``E-2``, ``E-1``       Three and four cycles after it           Update-stage
                                                                bypass
Reset sweep            Never: no event issues before            None needed
                       ``init_done``
=====================  =======================================  ==============

Back-to-back events of one flow are the cases ``E-1`` to ``E-5`` in
turn. The assertion ``flow_state_read`` in the scoreboard, outside
synthesis, keeps flip-flop rows written on the macro's edges and checks in
every bench run that, for each issued event, the read register takes the
rows' word of cycle 3 with the update and write-back legs applied. ``make bypass-probe`` runs the bench on a copy of the RTL without
the last-write leg and passes only when that assertion stops it.

Register-file clocks
~~~~~~~~~~~~~~~~~~~~

Each register file has a clock gate in front of ``rclk`` and another in
front of ``wclk``, the kit's ICG with its test enable on ``scan_en``. The
macro's ``ren_in`` and ``wen_in`` carry exactly the two gates' enables,
because the macro's model judges a read of the word being written by
``wen_in`` whether or not ``wclk`` was clocked. The model charges its
internal energy to every edge of both clock pins, enabled or not, so a
port that is not clocked spends nothing there.

A register file is clocked only for the event classes that use it:

======================  =====================  ==================  ===========
Event class             Scoreboard             Bitmap              Flow state
======================  =====================  ==================  ===========
Transmit request        Read; write the pairs  Read; write the     Read
                        of ``path`` and the    word of
                        chosen path            ``psn[7:6]``
Open transmit request   Write all              Write all           Write
Acknowledgment          Read; write the pair   Read; write the     Read, write
                        of ``path``            word of
                                               ``psn[7:6]``
Retransmission scan     None                   None                None
Reset sweep             Write all              Write all           Write
Register access         None                   None                None
Idle or waiting head    None                   None                None
======================  =====================  ==================  ===========

The read gates open on ``macro_read``, which is ``issue`` for every event
but an open request. A head that waits for result space is therefore not
read. Over the whole workload run of run 10, from ``init_done`` to the
end of its drain (8,210 cycles, with the flows taken in turn), a slice
issues in 0.44 of the cycles while its queue head is valid in 0.44 to
0.70 of them, so gating on the issue decision saves more than gating on
the head. That average lies below the sustained rate of the block,
3.998 events a cycle on the locked bench's run workload at both grades
(run 19), with every request port offered on every cycle, each request's
flow drawn at random from all flows, and every result port ready. The
retransmission scan
works from the write-back register and reads no register file, and the
configuration registers live at the top.

An open request starts from the initial state of its flow, so nothing
that it reads is used, and it writes every word. Any other event changes
at most the entries of its ``path`` (the acknowledged path, or for a
transmit request the avoided or retransmitted one) and of the path that a
transmit request takes, and one bitmap bit. Only an acknowledgment
changes ``rate``, ``base_rtt``, ``floor`` and ``limit``, and a transmit
request writes the flow state only when it quarantines an offset group.
The update stage marks the words that the event can change
(``new_words``), the write-back register carries the marks, and each
write gate opens for the marked words only.

The read bypass and the read-modify-write stay right for three reasons.
A word that an event does not write back is one that it did not change,
so the register file still holds the value that the event read, and the
write-back and last-write registers hold that same value. By induction
from the reset sweep, which writes every word, every word of a register
file always equals the flow's current word, less the writes still in the
pipeline, which the bypass legs carry whole as before. Finally, the one
event class whose read data is stale, the open request, writes only words
built from the initial state, never from that data.

A transmit request uses one bit of the bitmap. Reading only that word
would need a mark for each word through the read, carry, held, write-back
and last-write registers, and a select for each word in both bypasses, one
of which is on the update loop. It would save three bitmap reads for each
transmit request, about 1.5 mW a slice at the model's energy, so all four
words are read.

Assertions outside synthesis check the gates in every bench run, after a
real reset like the others. ``macro_read_clocked`` requires a clocked read
of the read stage's address on the previous edge of every register file
whenever the read register takes the macros' data for an event that reads
them (a valid read stage that is not an open request, with no bypass leg
matching).
``macro_write_clocked`` keeps rows as ungated register files written on
every write-back would hold them, and requires a clocked write of the
address whenever a write-back or the sweep changes one of those words.
``read_port_enabled`` and ``write_port_enabled`` in each register file
require that a port is clocked only with its enable or ``scan_en`` high.
``flow_state_read`` runs as before for the events that read the flow
state. ``make access-probe`` runs the bench on three copies of the RTL
(an open request that writes only its own bitmap word, a transmit request
that reads no register file, a read gate that is always enabled) and
passes only when the matching assertion stops each run.

Other clock gates. The power report of the slice with the register-file
gates alone (run 10) showed the flip-flops at 6.95 mW, most of them loaded
every cycle with nothing to do. Each group was gated where its enable is
a register or one gate. None of these flip-flops takes a reset value.
Each stage register is enabled by the valid of the event that enters it,
so it holds the data of the last event that passed, and every bypass
compare is qualified by the valid of its stage, as before.

====================  ==========  ====================  =================
Group                 Flip-flops  Enable                Power, mW
====================  ==========  ====================  =================
Stage registers       2,464       The stage's valid     2.80 to 1.30
(read to last write)
Result FIFO entries   1,040       The entry's write     1.09 to 0.11
Queue slots           976         The slot's write      0.99 to 0.16
Cursor rows           1,536       The row's write       Gated since 1.1
Port and other        1,182       None                  1.75, kept
registers
====================  ==========  ====================  =================

The port registers take the pins every cycle with no enable, so that only
buffers stand between the pins and them.

While ``scan_en`` is high every gate passes the clock, and the register
files are written wherever the shifted state points their enables, as
before. Both resets must therefore follow each return from shift before
traffic. ``rst_n`` sweeps every word and resets the core, and ``reg_rst_n``
resets the register port and the core side of its handshake, whose
shifted state can hold an access in flight. ``reg_rst_n`` must have
acted before ``rst_n`` rises, or the core performs that access when its
reset ends. The run ``make
shift-traffic`` shows both on the final netlists (integration notes,
Resets). The other registers are control
and counters whose enables would be as deep as their data. The clock
buffers fell from 2.98 to 1.64 mW with the gated branches, and the slice
from 49.1 to 44.1 mW.

The cursor is read at the update stage (see the cursor loop below). The
update
of weights, ``srtt``, ``inflight``, rate and the bitmap is a one-cycle loop:
the flow compare, the bypass select and the 12-bit weight update. Whatever
else the update needs (the count of risen paths, the count of active paths,
the offsets in use) is computed from each bypass source in parallel and
taken by the same select.

Weights, RTTs, in-flight counts, rate, offsets, bitmap, ``floor``, ``limit``
and ``cursor`` are exact: each event sees every earlier event on its flow.
Only the selection sees older state, as described next.

Selection
~~~~~~~~~

Selection runs on the read register, which lacks exactly the same-flow
events that are in the two selection stages ahead. For a transmit request
``E`` a path ``p`` is eligible when

* ``p < PATHS``,
* ``p`` is active in the selection state (``weight >= weight_floor``),
* ``p`` is not ``avoid_path`` when ``retx`` is set, and
* ``p`` was not chosen by a transmit request on the same flow that is one
  or two stages ahead of ``E``.

The score of a path is ``weight - (inflight << inflight_shift)``, a signed
number. The selector takes the eligible path with the highest score. Ties
go to the first tied path at or after a rotating pointer. The pointer is at
path 0 after a core reset and moves on by one path, modulo ``PATHS``, with
every decision of the slice.

A cut never leaves a flow with fewer than four active paths (see Path
updater), so some path is eligible unless ``weight_floor`` has been raised
above weights that were already cut. If no path is eligible, the paths
chosen one or two stages ahead are no longer excluded, and if still none
is, draining paths are allowed too. A retransmission never takes
``avoid_path``.

For an ``open`` request the selection state is the initial state of the
flow (all paths active, equal weights, no packets in flight), and only the
``avoid_path`` exclusion applies.

The reference model cannot see the spacing of events inside the slice, so
it accepts a path when, for some ``k`` of 0, 1 or 2, the path is a best
eligible path in the flow's state without its last ``k`` events, with the
paths chosen by the transmit requests among those ``k`` events excluded.
It then applies the update with the chosen path, exactly.

Transmit request update
~~~~~~~~~~~~~~~~~~~~~~~

For a transmit request with PSN ``P`` on path ``c``:

#. For ``open``, the flow state first becomes the initial state at ``P``
   (see Reset and open).
#. When ``retx`` is set and ``avoid_path < PATHS``, ``inflight[avoid_path]``
   falls by one, saturating at 0. The count is an estimate, because a
   packet lost without a trace is never acknowledged on its path, and this
   keeps it from growing without limit.
#. ``inflight[c]`` rises by one, saturating at 63.
#. When ``P`` is at or above ``floor``, bitmap bit ``P mod 256`` is cleared
   (the packet is outstanding). Otherwise the bitmap is left alone.
#. The drain rule below is applied to ``avoid_path`` when it is below
   ``PATHS``, with or without ``retx``.

The decision carries ``flow``, ``psn`` and ``retx`` of the request, the
path ``c``, ``entropy = entropy_base ^ {flow, entropy_offset[c]}`` with the
offset after the update, the flow's ``rate`` and ``congested``, which is set
when more than ``PATHS/2`` of the active paths have risen (see below) in
the state after the update.

Acknowledgment update
~~~~~~~~~~~~~~~~~~~~~

An acknowledgment carries ``psn`` (P), ``cum_psn`` (C), ``path`` (p), the RTT
sample (r, from the top) and the ``ecn`` and ``trimmed`` marks. Its update
runs in this order.

#. ``floor`` becomes the later of ``floor`` and ``C``.
#. ``base_rtt`` becomes the smaller of ``base_rtt`` and ``r``.
#. When ``p < PATHS`` and path ``p`` is active, the path updater runs (next
   section).
#. ``inflight[p]`` falls by one, saturating at 0, when ``p < PATHS``.
#. The drain rule is applied to ``p``.
#. The bitmap and the scanner run (see Bitmap and scanner).

Path updater
~~~~~~~~~~~~

``srtt[p]`` takes the sample: it becomes ``r`` when it was 0, and otherwise
``srtt + ((r - srtt) >>> srtt_shift)`` with a signed difference and an
arithmetic shift.

A path has risen when it is active and its ``srtt`` exceeds ``base_rtt``
by more than ``rise_threshold``. The count uses the new ``srtt[p]`` and the
new ``base_rtt``. When more than ``PATHS/2`` paths have risen, the
congestion is flow-wide: the rate is cut to
``max(rate_min, rate - (rate >> rate_cut_shift))`` and no weight changes.
From release 1.4 (commit 435cc4b, change ``eco/trimmed_cut``) an
acknowledgment with ``trimmed`` set also cuts the weight of its own path
``p`` under flow-wide congestion, as a cut does without it: to
``weight - (weight >> weight_cut_shift)``, held at ``weight_floor`` where
the flow would keep fewer than four active paths, and the path drains
when the cut leaves it below the floor (the drain rule below, reroute
included). The rate is cut once. An ``ecn`` mark or a rise alone still
changes no weight under flow-wide congestion, and a clean acknowledgment
raises nothing. Releases 1.0 to 1.3 change no weight under flow-wide
congestion, and release 1.5 has the rule in its RTL rather than in metal.
The ``congested`` flag of a decision follows the same rule as in 1.3, on
the new weights, so a trimmed cut that drains a risen path can
clear ``congested`` on the flow's next decisions and end flow-wide
congestion for its next acknowledgments.

Otherwise ``ecn``, ``trimmed`` or a rise of path ``p`` cuts its weight to
``weight - (weight >> weight_cut_shift)``, and a clean acknowledgment
raises it by ``weight_step`` (saturating at 4095) and the rate by
``rate_step`` (saturating at 255).

A weight below ``weight_floor`` makes its path draining: it is no longer
selected, and acknowledgments on it change only its in-flight count,
because they describe the old route. A cut never leaves the flow with
fewer than four active paths. When it would, the weight stops at
``weight_floor`` instead.

Drain rule
~~~~~~~~~~

When, after an update, the path that the event touched (the
acknowledgment's ``path``, or the transmit request's ``avoid_path``) is
draining and has no packets in flight, it is rerouted. It gets a new
``entropy_offset``, ``weight_init`` and ``srtt`` 0. The new offset is the
first of eight candidates from the slice's LFSR that is not in use. A
candidate is in use when any path of the flow holds it, the rerouted
path's old offset included, or when its group of four offsets
(``offset[5:2]``) is quarantined (see Reroute guard). With an empty
quarantine only the paths' offsets count.

Each slice has its own 16-bit LFSR with the taps 16, 15, 13 and 4. Every
cycle it shifts left by one bit and takes ``s[15] ^ s[14] ^ s[12] ^ s[3]``
into bit 0. During the core reset it holds ``0xACE1`` with the slice number
XORed into its low three bits, and it makes one step a cycle after that.
Candidate ``k`` is bits ``k+5:k`` of the state in the cycle in which the
rerouting event is in the update stage.

Seen from the ports, the first clock edge after a core reset at which
``ready`` is high finds the LFSR 131 steps past its seed. An event accepted
on that edge that does not wait in its slice's queue therefore reroutes
with the state 137 steps past the seed, and every cycle later adds one
step. For example, an acknowledgment accepted 1,000 cycles after that
edge, on an idle slice, uses the state 1,137 steps past the seed.

Reroute guard
^^^^^^^^^^^^^

The quarantine covers offsets that a retransmission of the flow may
still repeat after a reroute. Its state is kept in bits 63:40 of the flow-state word:

===================  =====  ===================================================
Field                Bits   Meaning
===================  =====  ===================================================
``quarantine``       56:41  One bit for each group of four offsets
``quarantine_base``  63:57  A PSN position in units of 32
===================  =====  ===================================================

Bit 40 is reserved and written 0. The initial state (an open request, or
the sweep after the core reset) has both fields at 0.

Every reroute sets the group of the path's old offset in ``quarantine``,
and ``quarantine_base`` becomes ``floor[11:5] + 9`` modulo 128, from the
new ``floor``. This holds for the event's own reroute and for one in
which the path keeps its offset (see Spare offset). A count of 0 shows
only that the path has no packet in flight that the controller knows of.
It does not show that no retransmission will repeat a packet sent on the
old offset, since the usage rules let a retransmission follow the
acknowledgment of its original. A hole that the scan requested and whose
original then arrives late is the ordinary case, and a timer
retransmission that crosses the acknowledgment is another. Every packet
sent so far lies below ``floor + 256`` (usage rule 2 of the interface
document), so it lies below ``quarantine_base * 32``. A later quarantine
moves the base up, which keeps the older groups longer.

The candidate check takes the quarantine as the event found it. An
acknowledgment then clears the whole mask when the distance
``(floor[11:5] - quarantine_base) mod 128``, from the new ``floor``, lies
in [64, 112). This is the first event at which ``floor`` is at least
2,048 above ``quarantine_base * 32``, and from then on no packet sent
before the base can be retransmitted (usage rule 4). For example, a
quarantine set with ``floor`` at 100 has its base at 12 and is cleared by
the first acknowledgment that takes ``floor`` to 2,432 or beyond. A fresh
base starts at a distance of 119 (-9), outside the window, and ``floor``
rises by at most 8 units in one event, so it cannot step over the window.
Since ``floor`` never moves back, the window never clears the mask early,
whatever the traffic.

Spare offset
^^^^^^^^^^^^

When all eight candidates are in use and the quarantine is not empty,
the path takes offset ``4 * g`` for the lowest group ``g`` that is
neither quarantined nor holds the offset of any path. With a busy
quarantine all eight candidates are often blocked, and the spare offset
still gives the rerouted path a new route. If there is no such group, the
path keeps its old offset, as it does when every candidate is held by a
path. It still takes ``weight_init`` and ``srtt`` 0.

The spare offset does not come from the LFSR. A spare group always exists
while at most ``15 - PATHS`` groups are quarantined (9 at 6 paths),
because the paths hold at most ``PATHS`` groups. Each reroute adds at
most one group, so a flow needs at least ``16 - PATHS`` reroutes (10 at 6
paths) after its mask was last cleared to run out of spare groups. Such a
flow reroutes in place until the mask is cleared, at most 2,048 PSNs
after its latest base.

Why the offsets stay apart
^^^^^^^^^^^^^^^^^^^^^^^^^^

The flow's offsets stay distinct, and a retransmission never leaves with
the entropy of the transmission that it repeats, given that
``entropy_base`` does not change in between and that usage rules 1, 2, 4
and 5 hold.

The argument is short. Let the transmission T of PSN ``q`` take path
``p`` with offset ``o``. Its retransmission R never takes ``p``, because
``avoid_path`` names ``p`` (usage rule 5). If ``p`` keeps ``o`` until R,
no other path can hold ``o``, because neither a candidate nor a spare
offset is one that a path holds. Otherwise take the first reroute E after
T that gives ``p`` another offset. E quarantines the group of ``o``, as
every reroute does, whether or not T has been acknowledged. Neither a
candidate nor a spare offset lies in a quarantined group, and a path that
keeps its offset keeps one other than ``o``, so another path can take
``o`` only after the mask is cleared, with ``floor`` at least 2,048 above
the base. R then carries ``q`` above the base (usage rule 4), while T
carried ``q`` below it (usage rule 2), which cannot both hold.

Traffic that breaks these rules is not covered. For example, with usage
rule 2 or 4 broken a quarantine can be cleared too early.

Bitmap and scanner
~~~~~~~~~~~~~~~~~~

Bit ``x mod 256`` of the bitmap is 1 when packet ``x`` was received, or is
not sent yet. The scanner looks for holes between the scan start, the
later of ``floor`` and ``cursor``, and ``limit``, never further than 256
above ``floor``. An acknowledgment whose ``psn`` is below the new ``floor``
is stale: it acknowledges a packet that is already counted in ``cum_psn``,
and its bit may already stand for a newer packet. It sets no bit and
requests nothing, and its limit and cursor only follow the floor.

For an acknowledgment that is not stale:

#. Without ``trimmed``, bit ``P mod 256`` is set.
#. ``limit`` becomes the latest of ``limit``, ``P - reorder_threshold`` and
   ``floor``.
#. With ``trimmed``, the packet is requested at once (reason ``trimmed``),
   and the cursor does not move. The request does not wait behind older
   holes, and older packets are not requested early. If the packet is
   still missing when ``limit`` passes it, the scanner requests it once
   more.
#. Without ``trimmed``, the scanner requests the first 0 bit from the scan
   start up to, but not including, ``limit`` (reason ``hole``), at most one
   per acknowledgment, and moves ``cursor`` just past it. Holes are
   therefore requested in PSN order, each once.

The retransmit request carries the flow, the full PSN of the hole (the
hole lies within 256 of ``P``, which gives its upper bits) and the ``path``
of the acknowledgment that exposed it. After every acknowledgment,
``cursor`` and ``limit`` are at least ``floor``.

A retransmission that is lost again is not requested a second time by
the scanner, since its cursor has passed it. It is recovered by the port
pipeline's retransmission timer, which sends a transmit request with
``retx`` for the oldest unacknowledged PSN. The same timer covers a loss at
the tail of a flow, where no later acknowledgment arrives to raise
``limit``.

The cursor is a second same-flow loop, two stages long. It is read at the
update stage, so it lacks the two same-flow events ahead, and the scanner
makes up for each:

* In scan stage 1 the cursor in effect is the one that the same-flow event
  two ahead has just written, and the ``floor`` of a same-flow ``open`` one
  ahead, since the open replaces the old flow's cursor.
* Scan stage 1 finds the first two holes in the range. Scan stage 2 drops
  the first when the acknowledgment on the same flow one stage ahead has
  just requested it as a hole (reason ``hole``). A trimmed request one
  ahead drops nothing.
* An acknowledgment that requests no hole (stale, trimmed, or none found)
  writes the later of its own scan start and the cursor that the same-flow
  acknowledgment one ahead has written, so the cursor never moves back.

The two flow compares of scan stage 1 (same flow one ahead, same flow two
ahead) select the cursor that the hole search starts from, so they lie
ahead of the search in the same cycle. From release 1.5 they are made a
cycle early on the address that enters stage 1 next, which is the update
stage's address (the scanner's input ``s0_addr``), and registered. That
address is compared with the one in stage 1 and the one in stage 2,
which are one and two ahead of it once it has moved in. Two assertions
check in every bench run that the registered compares equal the address
compares they replace, so only the timing changes.

The limit rule measures the reorder point (``P - reorder_threshold``) and
the old ``limit`` from the new ``floor``, which is either the old
``floor`` or ``cum_psn``. In release 1.5 the update source makes both
sets of compares at once and picks one with ``cum_later``, the choice of
the new floor, so the compares no longer wait for the floor's
subtraction. A SAT miter on the module proved the new logic equal to
release 1.4's.

Reset and open
~~~~~~~~~~~~~~

The initial state of a flow at PSN ``P`` is: every path with
``entropy_offset = p``, ``weight_init``, ``srtt`` 0 and ``inflight`` 0;
``rate_init``; ``base_rtt`` 255; ``floor``, ``cursor`` and ``limit`` at ``P``;
the reroute guard at 0; every bitmap bit 1. An ``open`` request then clears bit ``P mod 256`` as
its own packet.

After the core reset, each slice writes the initial state at PSN 0 to all
128 addresses, one a cycle, and then raises ``init_done``. The top holds
every request port not ready until all eight slices have done so. Events
on a flow that has not been opened since reset act on this state.

Slice queue and results
~~~~~~~~~~~~~~~~~~~~~~~

The input register takes up to four events a cycle, one per lane, and the
queue behind it holds 16 events. Events are issued oldest first, lane
order within a cycle, one a cycle. Each issue is returned to the top as a
queue credit.

A slice issues an event only when its result FIFO can take that event's
result behind all events still in the pipeline, so the pipeline itself
never stalls. Decisions and retransmit requests have separate FIFOs and
separate result lanes to the top. A lane sends a result only against a
credit from the top, and the top returns the credit when the result has
left the slice's buffer in the column merge.

Top
---

Ingress
~~~~~~~

Each request port has an input register, loaded on ``valid && ready``. The
next cycle the request is compressed into a slice event in the dispatch
register: ``flow[2:0]`` selects the slice, ``flow[9:3]`` is the address, and
for an acknowledgment the two timestamps become one RTT sample,
``min(255, (ack_ts - send_ts) >> rtt_shift)``, with a 32-bit modular
difference. Reserved input bits are dropped.

The input registers enter and leave reset one edge after the rest of the
core. The registered ``ready`` is still high on the first edge of the core
reset, so a request taken there lands in a live input register, and the
dispatch register, which is in reset on the next edge, drops it.

Dispatch and ready
~~~~~~~~~~~~~~~~~~

The four lanes of the dispatch register are broadcast along the spine to
all eight slices, each with its slice number. The top keeps a count of free
queue slots for each slice. It is debited as events enter the dispatch
register and credited by the slice's queue credits. The count's next
value already holds the debit of the requests in the input register, and
``ready`` is loaded from that value, so only the acceptances on the next
two edges, up to eight requests, are not yet in the count that kept
``ready`` high. ``ready`` of all four ports is therefore high only when every slice
has at least 8 free slots. The ready of the four ports is one signal. It
is low during the core reset and until every slice has raised
``init_done``.

Return merge
~~~~~~~~~~~~

Each column of two slices has a column merge unit in the spine. It holds a
FIFO of four results for each slice and lane, and puts the two slices onto
one decision lane and one retransmit lane through a lane register. The
east merge holds a FIFO of four results for each column, lane and port, 16
in all, and writes each arriving result into the FIFO of the port that its
port bit names. Each port takes one result a cycle, round-robin over its
four column FIFOs, so a result at the east end never waits behind one for
the other port. Each result port has an output register and a skid
register, so that its ``ready`` input only reaches a flip-flop. Every FIFO
falls through when empty, and an uncontended result takes one cycle a
stage. Results of one flow stay in order on each port, because the flow
belongs to one slice and every FIFO on the way is first in, first out.

A stage sends a result only against a credit for the place it will take in
the next stage. A slice has four credits for each lane, and the column
merge returns one when the result leaves the slice's FIFO there. The
column merge keeps four credits for each lane and port, one for each place
in the matching east merge FIFO, and the east merge returns each credit on
a wire of that port when the entry leaves. The lane register takes a
slice's head only while the head's port has a credit left. When both
slices have such a head they take turns, so a waiting result lets at most
one result of the other slice pass.

A head whose port has run out of credits also holds back the results
behind it in the same FIFO, those for the other port included. With every
result port ready this wait is rare, so the column merge keeps one FIFO a
slice rather than twice the rows. While one port stalls, though, results
for the other port can wait behind heads for the stalled one.

Registers
~~~~~~~~~

The register block in the ``clk`` domain holds the configuration, which is
broadcast statically to the slices, and the statistics counters. Its map
is in the interface document.

The register port logic in the ``reg_clk`` domain forwards an access
through a four-phase request and acknowledge handshake with two-stage
synchronisers. Address, write flag and write data are taken into
``reg_clk`` registers with the request and stay stable while the
synchronised request is high, and the core takes them only then. The read
data is taken into a core register by the access and stays there until the
next access. The core starts no new access until it sees the request fall
or ``reg_rst_n`` resets its side of the handshake.

An acknowledge already inside a synchroniser cannot be withdrawn. The
request synchroniser and the acknowledge on the core side are therefore
reset by ``reg_rst_n`` through their own ``clk`` synchroniser, not by
``rst_n``. A core reset only stops a new access from starting, and an
access already acknowledged completes with its data. The read-data
register has no reset. ``reg_rst_n`` reaches the core side two ``clk``
edges after it falls, but the ``reg_clk`` side only two ``reg_clk`` edges
after, and until then the ``reg_clk`` side can still take the read data
behind an acknowledge already in its synchroniser. The ``reg_clk`` side
clears ``reg_rdata`` itself.

Floorplan
---------

The slices stand in two banks of four along a horizontal spine that holds
the crossbar and the merge. The north bank is placed R0 with its pin edge
south, the south bank MX with its pin edge north, so the short pin edge of
every slice faces the spine and one abstract serves all eight. Slice ``2c``
is in column ``c`` of the north bank and slice ``2c+1`` below it. The
channels between the slices of a bank are at most 12 um wide and carry
only routing and power. Requests enter the west edge at the spine's height,
results leave the east edge, and the register and scan ports sit on the
south edge.

In the slice the pins lie on the south edge (in R0): event inputs, then
clock, reset, configuration and scan in the middle, then results. The
macros stand along the two long edges and hang from the north edge, so
that the pipeline runs south toward the pins. The scoreboard macros and,
at the south end, the flow-state macro form the west column, and the
bitmap macros the east column. Both columns are oriented with their pins
facing inward. The slice height is the larger of the area figure and the
taller column with its halos, which the floorplan script derives from
``PATHS``.

Clocking and power
------------------

The clock insertion limit of 595 ps from ``clk`` to every flop and macro
clock pin is split as at most 300 ps from the port to a slice's clock pin
and at most 220 ps inside a slice, which leaves 75 ps. All eight slice
clock pins face the spine, which keeps the trunk short. Skew is held
within 100 ps over both levels.

Full scan uses two chains per slice, continued at the top through nearby
top flip-flops into ``scan_in[15:0]`` and ``scan_out[15:0]``, and one chain
for the ``reg_clk`` flip-flops on index 16. In release 1.1 a slice chain
holds 3,595 flip-flops and the top adds 537 or 538, so a pattern shifts in
4,133 cycles (run 09). No chain mixes clocks or ends on
a synchroniser's first stage. Clock gates have their test enable on
``scan_en``.

The static IR-drop limit of 3% is split as 0.7% in the slice and 2.3% in the
top, since the top's mesh carries the whole die's current over thin M9.

Clock gating at the top
~~~~~~~~~~~~~~~~~~~~~~~

Most of the top's flip-flops hold results that wait in the return merge,
and in release 1.1 every one of them was clocked in every cycle behind a
hold multiplexer. In release 1.2 the registers below are clocked
through clock gates (``spray_clock_gate``), each opened by the load enable
that the registers already had. Where the registers take a reset, the
reset is part of the enable, so a gated register loads in the same cycles
as before. The merge FIFO rows take no reset, as before.

=====================  ==========  =====  ==============================
Registers              Flip-flops  Gates  Enable
=====================  ==========  =====  ==============================
Merge FIFO rows        8,256       128    A push to the row
Column lane registers  520         8      A launch on the lane
Configuration          108         1      Core reset or a register write
Counters 6 to 8        96          3      Core reset, a clear or a step
Read-data register     32          1      An access
=====================  ==========  =====  ==============================

Every gate takes ``scan_en`` as its test enable, so the chains shift
through the gated flip-flops. A chain takes all flip-flops of one gate
before it moves on. The four rows of a FIFO are placed interleaved bit by
bit, and a chain that always went on to the nearest flip-flop crossed
between gates at nearly every step. A trial build with that order needed
9,653 hold buffers at the top, against 3,167 with the chains kept within
each gate. In mode ``shift`` the case analysis holds the scan flip-flops'
SE pins at 1 and not the ``scan_en`` port, because the timer passes no
clock through a gate whose SE is held at 1.

Each group of the top's flip-flops was judged on the power check of the
sign-off in its workload run. A group was gated where its enable already
exists, as a register, one gate or a signal that the logic computes
anyway, and where its paths had slack. The table gives each group's power
in mW in release 1.1 and with the gates, measured on a trial build of the
gated top around release 1.1's slices, whose own total was 7.28 mW
against 7.32 mW in run 10. For a gated group the second figure includes
its gates and the clock buffers behind them.

========================  ==========  ====  =====  ============================================
Group                     Flip-flops  1.1   Gated  Decision
========================  ==========  ====  =====  ============================================
Merge FIFO rows           6,240       6.55  0.62   Gated, one gate a row
Column lane registers     520         0.60  0.26   Gated on the lane's launch, which the grants
                                                   already use. The registers had 265 ps of
                                                   setup slack in release 1.1.
Configuration             108         0.12  0.00   Gated
Counters 6 to 8           96          0.10  0.00   Gated. They count retransmit requests and
                                                   flagged decisions, and stay idle in the
                                                   workload.
Read-data register        32          0.04  0.00   Gated
Counters 0 to 5           192         0.22  0.22   Not gated. They step in 85% of the cycles.
                                                   In a trial build with gates the top drew
                                                   0.16 mW more.
Ingress input registers   312         0.51  0.51   Not gated. They load in 86% of the cycles,
                                                   so a gate would save under 0.07 mW, and they
                                                   sit on the request port paths, whose
                                                   registers must be clocked near the mean
                                                   arrival.
Dispatch register         256         0.37  0.36   Not gated. It has no load enable and loads
                                                   in every cycle.
Result port data          512         0.67  0.66   Not gated. ``ready`` is high throughout the
                                                   workload, so both load enables stay high.
FIFO pointers and counts  168         0.20  0.20   Not gated. A register holds two or three
                                                   flip-flops, for which a gate costs about
                                                   what it saves.
``reg_clk`` flip-flops    87          0.01  0.01   Not gated, at 100 MHz
========================  ==========  ====  =====  ============================================

The power figures are those of release 1.2's return merge, whose FIFO rows
held 6,240 flip-flops behind 96 gates. The power of the 8,256 rows behind
128 gates was not measured.

With the gates the top's own power in the workload run falls from 17.0 to
7.3 mW, and the hold multiplexers are gone (run 10, with the gated slices
of this release). Each gate drives two to six clock buffers in one or two
levels. The hold buffers at the top rose from 1,378 to 4,967, most of
them between the slices' result outputs and the merge FIFO rows, where
the hold multiplexers' delay used to be, and the cell area still fell.

=================================  ===================  ===================
Top                                Release 1.1          Release 1.2
=================================  ===================  ===================
Own power in the workload (mW)     16.98                7.32
Sequential (mW)                    9.61                 2.83
Clock tree (mW)                    3.55                 1.37
Combinational (mW)                 3.82                 3.08
Cells at synthesis                 29,416               19,408
Cells placed                       38,115               30,719
Cell area (um2)                    6,021                5,241
Hold buffers                       1,378                4,967
Clock buffers                      217                  445
Setup slack at SS (ps)             145.0                116.0
Hold slack at FF (ps)              10.0                 8.7
Flat insertion at SS, TT, FF (ps)  322.7, 261.9, 231.6  367.8, 287.0, 248.8
Flat skew at SS, TT, FF (ps)       33.5, 34.9, 40.9     52.0, 35.9, 33.3
=================================  ===================  ===================

The insertion also carries the slices' own gates and the buffer at each
slice's ``clk`` pin.

Hold at the merge FIFO rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances every top register against a slice's clock pin
plus the slice's largest insertion from its views (200 ps at SS). The
flip-flops that launch the lane bits, the slices' result FIFO outputs, sit
earlier in the slice's tree, so on the release 1.2 layout the rows were
clocked on average 20.6 ps after them at SS and 3.3 ps after them at FF
(flat, late arrivals). The two clocks also part at the second level of the
trunk. From there a lane bit comes through one leaf buffer and the slice's
own tree, and the row's clock through five more trunk levels, its gate and
two levels behind the gate, 150 to 165 ps on either side at FF, and the
5% derates on these branches take some 13 ps of hold at FF. A bit needs
about 40 ps at FF from its flip-flop to the row, which does not cover that,
the lateness, the 10 ps uncertainty and the row's hold time. On the release
1.2 layout 723 of the 1,040 lane bits missed the ECO's 5 ps margin without
hold cells, by at most 19 ps. The bits differ mostly in the slices' output
paths, not in the rows' clocks (standard deviations of 11.7 and 4.9 ps at
FF).

Most of release 1.2's 4,967 hold cells came from the flow rather than
from that need. The repair gave each row cells of its own, three or four a
bit where one ahead of the rows would do. Its estimates put the rows'
clock 11 to 37 ps later than extraction at FF. And it padded ends that
already met the margin, which gave all 459 hold cells of the ECO. The tree
step now works as follows:

* The buffers that drive the slice clock pins are sized so that every pin
  comes nearest the latest one, which removes most of the top's share of
  the flat skew.
* Estimates after the tree and after global routing use the extraction
  rules.
* Each lane bit that misses the hold margin after the tree gets one delay
  cell ahead of its four rows, the smallest that meets the margin. The
  fall-through multiplexer stays on the slice pin.
* Hold repair stops at the margin.

The rows are still clocked after the result flip-flops at SS. Moving them
earlier moves the mean register arrival that the port budgets follow, and
in a trial that cost 400 hold cells at the ingress registers, so the
ingress registers would have to move with them. Every clock gate and
enable stays as it was. The figures come from run 11 (commit cb1ebe4) on
the release 1.2 floorplan and slices, the sign-off slack and power from
its ``slack`` and ``power`` checks alone.

================================  ==============  ==============
Top                               Release 1.2     Run 11
================================  ==============  ==============
Hold cells after the ECO          4,967           971
Lane delay cells                  0               572
Cell area, flow count (um2)       5,288           5,000
Setup slack at SS after the ECO   +109.0 ps       +183.8 ps
Hold slack at FF after the ECO    +8.8 ps         +5.5 ps
Sign-off setup and hold slack     +116.0, +8.7    +194.4, +7.1
                                  ps              ps
Own power in the workload (mW)    7.32            7.16
Flat setup at SS, hold at SS/FF   +44.9, +21.3,   +44.9, +5.3,
                                  +8.8 ps         +6.3 ps
Flat skew at SS, TT, FF (ps)      52.0, 35.9,     48.8, 32.5,
                                  33.3            30.2
================================  ==============  ==============

The flat skew at SS is now set by the slices. Within one slice, from its
earliest register-file clock pin to its latest flip-flop, the arrivals
span 41.9 ps. The other 6.9 ps of the 48.8 come from the slices' clock
pins, which lie 3.3 ps apart (146.2 to 149.5 ps, against 7.7 ps in release
1.2), and from the edge at each pin, since a slice whose pin sees a slower
edge is clocked up to 3.5 ps later inside. The top's flip-flops (339.4 to
366.9 ps) fall within the slices' span.

Release 1.3 builds the top around the slices of the new slice tree
(run 12), whose flip-flops span 19.3 ps at SS over all eight slices. On
them the top ends with 928 hold cells (140 of them on the lane paths) and
496 lane delay cells, 1,424 against the target of 2,092, with setup
+164.8 ps and hold +7.0 ps at sign-off, and the flat skew is 32.6, 28.6
and 35.7 ps at SS, TT and FF (run 13). At SS the top's own flip-flops
(318.1 to 350.6 ps) now set the skew around the slices' span; at FF,
where the tree is not balanced, they start 11.5 ps before the slices'.

Spare cells
-----------

Both levels carry spare cells, so that a later change of function can be
made in the metal layers alone. They stand in groups of eleven, each group
side by side in one row, and every cell is LVT like most of the design.
The groups take AOI22 and OAI22 in turn, so each level holds both.

==========  =======================  =====  ==========================================
Kind        Cell                     Count  Notes
==========  =======================  =====  ==========================================
``nand2``   ``NAND2x1_ASAP7_75t_L``  2
``nor2``    ``NOR2x1_ASAP7_75t_L``   2
``inv``     ``INVx1_ASAP7_75t_L``    2
``aoi22``   ``AOI22x1_ASAP7_75t_L``  1      Even-numbered groups
``oai22``   ``OAI22x1_ASAP7_75t_L``  1      Odd-numbered groups
``xor2``    ``XOR2x2_ASAP7_75t_L``   1
``buf``     ``BUFx6f_ASAP7_75t_L``   1      Drives a long net across the level
``flop``    ``SDFHx1_ASAP7_75t_L``   1      The design's scan flop
``tielo``   ``TIELOx1_ASAP7_75t_L``  1      Holds every input of the group low
==========  =======================  =====  ==========================================

A cell is named ``spare_gNN_KIND_I`` (``spare_g07_nand2_1``), the tie cell
``spare_gNN_tielo`` and its net ``spare_gNN_low``. The flow and the project's
checks know the spares by that prefix only.

A group is enough for one register bit with its write decode. In a group
with an AOI22, a NOR2 decodes a 2-bit address, a NAND2 takes the write
strobe with it to give the enable low, and one inverter gives the enable
high. The other inverter gives the write data low, and the AOI22 then
selects between the write data and the flop's own ``QN``, so that
``D = we ? wdata : Q``. Two neighbouring groups hold a 2-bit register. The
XOR2 with a NOR2 gives one bit of an equality comparator, and the buffer
can carry a result to a unit some distance away.

Placement
~~~~~~~~~

The groups are placed once and stay ``LOCKED``. In the slice they go in
on the first global placement, before the timing-driven placement and any
repair. At the top they go in on the repaired, legal placement, and the
legaliser then runs once more to clear the sites that they take, since
there the timing-driven placement and the repair move the focus units'
cells by more than the margin between the planned reach and the focus
limit. They cover the level's whole row area rather than the cells placed
so far, so that cells moved later stay within reach. The flow looks for the smallest reach (in steps of 2 um in
the slice and 4 um at the top) that the planned count of groups covers,
and asks the bins of the units where a change is likeliest to be within
half of it. Those are the update stage, the path updater and the scanner
in the slice (cells ``u_selector.update_*``, ``u_path_update.*`` and
``u_scanner.*``), and at the top the register block on both clock sides
and the return merge (``u_registers.*``, ``u_register_port.*``,
``u_register_access.*``, ``g_column*.u_column_merge.*`` and
``u_east_merge.*``). A focus cell that the placement leaves over a
block or off the rows counts in the nearest row bin, where legalisation
takes it. Groups left over go where the rows are farthest from one. Each
group then takes the nearest free run of sites.

The reach is measured again at the finish, from each logic cell's centre
to the outline of the nearest group. The focus units are met where the
groups go in, by the bins of the units' cells. At the finish their
farthest cells lie 0.3 um (slice) and 1.6 um (top) beyond the reach
planned for them, within the focus limits of 17 and 24 um that the
finish holds (``reports/spares.txt`` traces each cell's distance after
every stage).

====================================  ==============  ==============
Figure                                Slice           Top
====================================  ==============  ==============
Groups                                33              36
Spare cells, ties included            363             396
Share of the level's logic cells      1.02%           1.23%
Planned reach, all rows               17.4 um         31.5 um
Farthest logic cell, at the finish    16.6 um         32.4 um
Limit                                 20 um           40 um
Planned reach, focus units            14.5 um         17.5 um
Farthest focus cell, at the finish    14.8 um         19.1 um
Limit, focus units                    17 um           24 um
====================================  ==============  ==============

The figures are those of the placement log and ``reports/spares.txt`` in
the build of release 1.9 (run 19), and the spares count in the cell
figures and the utilisation of every stage.

Timing closes at both levels. The placement around the locked groups
differs from that of release 1.2 throughout, and the worst paths were not
compared one by one. The table gives the flow's figures after the
post-route ECO (``eco_figures.txt``) and the sign-off's, release 1.2
(run 10) against release 1.3 (run 13).

=======================================  ===============  ===============
Figure                                   Release 1.2      Release 1.3
=======================================  ===============  ===============
Slice setup, func SS, flow (ps)          +41.2            +44.3
Slice hold, func FF, flow (ps)           +9.8             +10.0
Slice setup / hold, sign-off (ps)        +55.0 / +9.5     +56.3 / +9.5
Slice cell area, sign-off (um2)          5,123.6          5,102.3
Top setup, func SS, flow (ps)            +109.0           +156.8
Top hold, func FF, flow (ps)             +8.8             +8.4
Top setup / hold, sign-off (ps)          +116.0 / +8.7    +164.8 / +7.0
Top cell area, sign-off (um2)            5,241.2          4,967.1
=======================================  ===============  ===============

The flow reports no slew, capacitance or fanout violation at either level.

Ties, scan and clock
~~~~~~~~~~~~~~~~~~~~

Each group has one TIELOx1, which holds all 21 inputs of the group low.
The kit gives the tie cell no capacitance limit and neither Liberty nor
the SDC limits fanout, so one tie a group is the fewest the electrical
rules allow. Outputs are left open.

The spare flop's SE, SI, D and clock pins are on the tie net. It is in no
scan chain, so the chains and the 4,137 shift cycles of release 1.2 stand.
The shift SDC holds every SDFH's SE pin at 1, spares included, which
changes nothing for a flop with its clock tied.

We tie the clock pin low rather than hang it on a leaf of the tree.
Clocked spares would add 30 sinks to each slice's tree and 27 to the
top's now, with their power and a share of the balance, for flops that
may never be used. Tied, a spare flop costs the change that uses it one
more wire, from the nearest leaf net of the tree to its clock pin, and
that leaf's skew must be checked after the change. The project's
placement check lists the tied clock pins apart from the unclocked
registers it fails on, and the sign-off's clock and constraint checks
passed with them in the partial runs above.

The spare cells and their tie nets are ``dont_touch``, but for the flops,
which would stop the tree builder. The flops are held by their ``LOCKED``
placement and by the flow's own check. Every stage after placement checks
each spare against the record written when it was placed (name, cell,
location, orientation, ties), and the finish stage counts them by kind
into ``reports/spares.txt`` and stops if any kind differs from the plan
or a logic cell lies beyond the reach. ``make spares-probe`` shows the
finish stage stopping on a copy of the slice without one spare NAND2.

Sizes and margins
-----------------

The figures below come from the runs named with them (see ``runs/``).
This specification describes the RTL of release 1.6. Where no other run
is named, the layout figures are those of release 1.5 (run 15), whose
return merge held fewer flip-flops (see Cells below and Queues and
FIFOs). Release 1.5 builds the function
of release 1.4 from the RTL, with the two timing changes of the
scanner and the update source described under Bitmap and scanner, and
offers it in two speed grades from one netlist and one pair of layouts.
The flow closes the 1 GHz constraints, and the 850 MHz constraints are
judged on the same layouts. The layouts are built anew, so release 1.5's
cell counts, outlines, slacks and power are those of run 15. Release 1.4
(commit 435cc4b, run 14) is release 1.3 with one change of function made
in metal only (see Path updater). Release 1.3 (commit 7c2de92, run 13)
adds the spare cells to both levels and builds the top's tree and
hold repair as described under Hold at the merge FIFO rows, with the RTL
of release 1.2. Release 1.2 (commit a713936, run 10) gates the register
files' clocks by their accesses and the idle flip-flops of both levels.
Release 1.1 (commit eb6ecff, run 09) moved the flow state into a register
file and cut the slice queue. Release 1.0 (commit 02d7744, run 08) had the
flow state in flip-flops and a queue of 20 events. Releases 1.0 to 1.3
behave the same at the ports. Release 1.5 behaves as 1.4: the port
traces of the bench's twelve runs equal release 1.4's line for line.

Cells. The plan estimated 24,000 cells a slice and 16,000 at the top.
Trial synthesis of release 1.0 (run 01) gave 37,940 a slice at
``PATHS = 6`` and 29,649 at the top, about 333,000 in all. Flip-flops
dominated: each slice held 12,556, of which 6,656 were the flow registers
(52 bits for each of 128 flows), and the top held 8,693, most of them in
the merge FIFOs. Release 1.1 keeps only the cursor in flip-flops (1,536
bits a slice) and moves the rest of the flow state into the flow-state
macro. Trial synthesis of 1.1 with the flow state moved (run 09) gives:

=========  ============  ==========  ==========  ======
``PATHS``  Slice cells   Top cells   Block       Macros
=========  ============  ==========  ==========  ======
6          29,481        29,435      265,283     64
8          30,740        29,472      275,392     72
10         34,149        29,483      302,675     80
=========  ============  ==========  ==========  ======

Every setting lies above the plan's 208,000, and 6 lies nearest it, so
``PATHS`` stays 6, which also gives the plan's 64 macros. With the slice
queue cut as described under Queues and FIFOs, synthesis gives 29,130
cells and 7,190 flip-flops a slice and 29,416 cells at the top, 262,456 in
all (run 09). Release 1.2 replaces the hold multiplexers of the gated
flip-flops by clock gates and adds eight write marks, which gives 25,513
cells, 7,198 flip-flops and 181 clock gates a slice and 19,408 cells,
8,693 flip-flops and 109 clock gates at the top, 223,512 in all (run 10).
With a return merge FIFO for each port, synthesis of the top with the
1 GHz constraints (``make synth-top`` at commit cc203ad) gives 22,786
cells, 10,801 flip-flops and 141 clock gates.

Slice outline. The floorplan takes the synthesised cell area with every
flip-flop counted as its scan twin, one delay cell for each live input of
each macro (80 a scoreboard or bitmap macro and 56 for the flow-state
macro, whose upper 24 data bits are tied, 616 in all), the taps and the
macros, and sets the core to 54% utilisation with a height of twice the
width. For the slice of run 09 that is 4,898 um2 of cells and 2,247 um2 of
macros in an 82.24 by 164.70 um outline (13,545 um2, against 17,611 um2 in
release 1.0), and for run 10 an 80.51 by 161.19 um outline (12,978 um2). The taller macro column, four macros with their halos on
either side, is 141.3 um high, under the area's height, so area sets the
outline. At ``PATHS = 8`` the west column of five macros would stand
175.8 um high and set the height instead.

Spine. Every long wire along the spine is counted at once: four request
lanes of 65 bits (valid, slice number and a 61-bit event), 104
configuration bits, reset and scan enable, four columns of two 66-bit
result lanes and four credits (one for each lane and port), and each
slice's queue credit and ``init_done``, 926 wires in all. The floorplan
script counts the same 926 from the slice's pins. All the wires at the
busiest cross-section, the spine's own logic included, must stay on half
of the M4 and M6 tracks, and the own logic adds about 100 wires there, so
the long wires are given 40% of the tracks. Then 14.6 wires fit in a
micron of spine height, the spine needs 63.5 um, and it is 65.07 um after
snapping to the row grid. The global router is given only half of the
spine's M4 and M6 tracks, and in run 19 the busiest cross-section of the
detailed routes uses 1,155 of its 2,370 tracks (48.7%). The channels
between slices are 10.48 um, and the die is 373.2 by 406.1 um
(151,569 um2, run 19).

Latency. A transmit request on an idle controller is decided in 9
cycles, against the limit of 12 (table above), which leaves three cycles
for repeater stages. That is 9 ns at 1 GHz and 10.6 ns at 850 MHz.

Clock insertion. The 595 ps from ``clk`` to any clock pin are split as at
most 300 ps to a slice's clock pin and at most 220 ps inside the slice,
which leaves 75 ps for corners and the flat assembly.

Port budgets. Every slice port is registered next to its pin, so a path
across the slice edge spends most of its time in the top. The slice's
constraints give the top 70% of the period before a slice input (823 ps)
and 80% after a slice output (941 ps), counted from the mean clock arrival
at the port registers. The flat timing of run 06 set these shares: the
request lanes reach the east column's slices 749 ps (64%) after the mean
arrival, and no slice takes more than 171 ps (15%) before its outputs, so
each side keeps at least 64 ps of its share. The first plan of 60% in the
top either way was short on inputs. In release 1.2 the worst of the eight
placements takes 708.7 ps (60.3%) in the top before a slice input, on the
request lanes into the east column, and 117.6 ps (10.0%) in a slice before
its outputs (flat timing of run 10, against 707.0 and 143.2 ps in run 09),
so the shares stay at 70% and 80%, with 114 ps left on the input side and
118 ps on the output side. In release 1.3 the figures are 679.1 ps
(57.7%) and 120.2 ps (10.2%) (run 13).

The 1 GHz grade of release 1.5 keeps 70% before a slice input (700 ps)
and gives the top 76.5% after a slice output (765 ps). In flat timing of
the 1 GHz trial build the top took at most 627.5 ps (62.8%) before a
slice input, which leaves 72.5 ps of the share, and about 665 ps after a
slice output, which leaves about 100 ps. With 765 ps the slice keeps the
235 ps after its outputs that the 850 MHz grade gives it (235 ps of
1,000 ps against 235.2 ps of 1,176 ps), so the two grades cannot part on a
slice output path. The slice's side of an input is 300 ps at 1 GHz and
352.8 ps at 850 MHz. Flat timing of the assembled die checks both grades
(``make flat-timing``).

IR drop. The 3% limit is split as 2.3% for the top's mesh, which carries
the whole die's current from the bumps, and 0.7% inside a slice.

Queues and FIFOs
~~~~~~~~~~~~~~~~

Every queue and FIFO in the slice and the top is filled against a credit
or slot count, and that loop sets the most it can ever hold. Each one was
compared with its loop, and with the highest occupancy seen in the bench's
twelve runs on release 1.0 (commit ``eed0719``), read by a probe bound to
the design outside the repository. Only the slice queue had slots that its
loop can never fill.

The slot count of a slice works as follows. A request accepted on edge
``X`` is in the input register in the next cycle, where the count's next
value already holds its debit, and ``ready`` is loaded from that next value
on edge ``X+1``. While ``ready`` is high after edge ``X+1``, the count
therefore lacks only the acceptances on edges ``X+1`` and ``X+2``, four at
most on each, so a reserve of 8 keeps the count at or above 0 and at most
16 events are owed to a slice. An event is written into the ring two cycles
after its debit, and its credit comes back three cycles after its issue, so
the ring holds at most the events owed. A core reset lasts at least four
cycles and holds the count and its credit register, which covers the
slice's port register and credit flop, so no credit of an event issued
before the reset reaches the count after it.

Release 1.0 had 20 slots and a reserve of 12, so its count never fell
below 4 and four slots of the ring were never written. The ``blocking`` run
took slice 3's count to exactly 4 and its ring to 14 events. Release 1.1
has 16 slots and a reserve of 8. ``ready`` depends only on their
difference, which stays 8, so it rises and falls on the same cycles as
before. The ring can now be full, when a slice stops issuing while
requests for it keep coming. The bench's runs reach 14 events, so a full
ring is exercised by a unit test of its own (``make queue-full``, see the
verification plan). Assertions on the count (``overdraw``, ``overflow``)
and on the ring's fill run in every bench run. Note that a register stage
added on ``ready`` or between the ingress and the dispatch register lets
four more requests in, and then needs four more slots and four more
reserve.

The port transfers, ``ready``, the result ``valid`` levels and the register
port were dumped every cycle for the twelve runs and for ``random`` seeds 3
to 10, on 1.0 and after the cut. The dumps are the same, line for line
(289,019 lines for the twelve runs). A queue of 16 with the reserve left
at 12 changes 11 of the 12 dumps, so the comparison does see a change of
``ready``.

==================  ===========  ==============================  ==================  =========
Structure           Size         Sized by                        Reached (run)       Decision
==================  ===========  ==============================  ==================  =========
Slice queue         20           Slot count, at most 16 owed     14 (``blocking``)   Cut to 16,
                                                                                     reserve 8
Slice decision      8            Places reserved for the 4       8 (``blocking``,    Kept
FIFO                             transmit stages                 ``random``,
                                                                 ``workload``)
Slice retransmit    8            Places reserved for the 7       8 (``blocking``)    Kept
FIFO                             acknowledgment stages
Column merge FIFOs  4 a slice    Slice's 4 result credits,       4 (``blocking``,    Kept
                    and lane     4-cycle return                  ``random``,
                                                                 ``workload``)
East merge FIFOs    4 a column,  Column merge's 4 credits a      4 (``blocking``,    Kept, one
                    lane and     port, 3-cycle return            ``random``), one    a port
                    port                                         FIFO for both
                                                                 ports
Output and skid     2 a port     ``ready`` reaches only load     2 (``blocking``,    Kept
registers                        enables                         ``random``)
==================  ===========  ==============================  ==================  =========

In the table, ``random`` stands for both of its seeds. Every FIFO that was
kept fills to its depth in the runs named, so no slot is idle. The
retransmit FIFO needs all 8 places to issue an acknowledgment every cycle,
since seven can be in flight. The slice's 4 result credits cover their
4-cycle return exactly. The east merge's credits return in three cycles,
so three would still carry one result a cycle, but its FIFOs filled to 4
behind a stalled port in these runs, when one FIFO served both ports. The
fill of the FIFOs of each port was not measured. With fewer credits a
stall would back up into the slices one result sooner, and from there
into the queues and ``ready``.
That variant was not simulated.

Trial synthesis of each module alone and of both levels, at ``eed0719`` and
after the cut, gives:

=========================  ==================  ==================  ==================
Module or level            Flip-flops          Cells               Area (um2)
=========================  ==================  ==================  ==================
Slice queue                1,557 to 1,311      4,715 to 4,381      869.7 to 754.4
Slice result FIFO (each)   600                 2,242               319.7
Column merge (each)        1,212               4,651               661.6
East merge                 2,152               8,975               1,282.9
Result port (each)         131                 399                 59.6
Dispatch                   317                 850 to 844          131.5 to 130.8
Slice                      12,556 to 12,310    38,180 to 36,966    8,370.6 to 8,229.3
Top without slices         8,693               29,435 to 29,416    4,667.5 to 4,665.9
=========================  ==================  ==================  ==================

The cut saves 246 flip-flops and 1,214 cells in each slice, about 1,970
flip-flops and 9,700 cells over the die. The merge and top rows of the
table are those of a return merge with one east merge FIFO for both
ports. With a FIFO for each port, synthesis of the top (``make
synth-top`` at commit cc203ad) gives the east merge 4,232 flip-flops
behind 64 clock gates and each column merge 1,218 flip-flops, and the
top's own figures are given under Cells above. The cells and area of the
merges alone were not measured.
