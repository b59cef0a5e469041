Multipath spray controller: interface
======================================

The controller sits between the NIC's two 800G port pipelines and its
packet builder. Acknowledgments and transmit requests come in on the west
edge, decisions and retransmit requests leave on the east edge, and a
register port on its own clock configures it. This document gives what
is seen at the ports. The internal rules that decide each result are in
the specification.

Ports
-----

=================  =====  ===========  =========================================
Port               Width  Direction    Notes
=================  =====  ===========  =========================================
``clk``            1      in           Core clock, 1 GHz or 850 MHz by
                                       speed grade
``rst_n``          1      in           Core reset, active low, asynchronous
                                       to ``clk``
``reg_clk``        1      in           Register clock, 100 MHz, asynchronous to
                                       ``clk``
``reg_rst_n``      1      in           Register reset, active low, asynchronous
                                       to ``reg_clk``
``ack0_valid``     1      in           Acknowledgment port 0
``ack0_ready``     1      out
``ack0_data``      128    in
``ack1_*``                             Acknowledgment port 1, as port 0
``txreq0_valid``   1      in           Transmit-request port 0
``txreq0_ready``   1      out
``txreq0_data``    64     in
``txreq1_*``                           Transmit-request port 1, as port 0
``dec0_valid``     1      out          Decision port 0
``dec0_ready``     1      in
``dec0_data``      64     out
``dec1_*``                             Decision port 1, as port 0
``rtx0_valid``     1      out          Retransmit port 0
``rtx0_ready``     1      in
``rtx0_data``      64     out
``rtx1_*``                             Retransmit port 1, as port 0
``reg_req``        1      in           Register request (``reg_clk``)
``reg_ack``        1      out          Register acknowledge
``reg_write``      1      in           1 for a write
``reg_addr``       16     in           Byte address
``reg_wdata``      32     in           Write data
``reg_rdata``      32     out          Read data, valid while ``reg_ack`` is high
``scan_en``        1      in           Scan shift enable, 0 in functional mode
``scan_in``        17     in           Scan chain inputs
``scan_out``       17     out          Scan chain outputs
=================  =====  ===========  =========================================

The block comes in two speed grades, 1 GHz (``clk`` at 1.000 ns) and
850 MHz (1.176 ns), which behave the same cycle for cycle. Timing at the
ports is given as budgets of the outside logic, in and out, from the
clock's mean arrival at the port registers:

=========================  ========  ==============  ==============
Ports                      Clock     1 GHz           850 MHz
=========================  ========  ==============  ==============
``ack*``                   ``clk``   400 ps          470 ps
``txreq*``                 ``clk``   451 ps          530 ps
``dec*``, ``rtx*``         ``clk``   502 ps          590 ps
``reg_*``                  reg_clk   4 ns            4 ns
``scan_in``, ``scan_out``  10 ns     4 ns (shift)    4 ns (shift)
=========================  ========  ==============  ==============

At 1 GHz each request and result port keeps its share of the 850 MHz
period, rounded up to the picosecond. For example, 470 ps of 1,176 ps is
399.7 ps of 1,000 ps, which gives 400 ps. In shift mode, where both clocks
run at 10 ns, the request and result ports keep the 850 MHz budgets in
both grades. The budget of an interface applies in both directions, so
the ``ready`` of a request port has the same budget as its data.

Request and result handshake
----------------------------

Every request and result port is valid/ready. A word is transferred on a
rising edge of ``clk`` where ``valid`` and ``ready`` are both high. A source
must hold ``valid`` and the data until the transfer, and may not make
``valid`` depend on ``ready``. The controller drives every ``ready`` and
every ``valid`` from a register.

The four request ports share one ready signal. It is low while the core is
in reset, during the 128-cycle initialisation after the core reset, and
whenever a slice might not have room for the requests that can still
arrive. A request presented while ``ready`` is low is not taken and stays
presented.

A core reset releases the port pipelines from holding ``valid`` and the
data, and a request presented when ``rst_n`` falls may be withdrawn.

The controller never waits for a request port to move a result. The
packet builder and the port pipelines must do the same. Each result port
must be drained without waiting for any request port to accept, and
without waiting for another result port. The sender can, for example,
mark a retransmit request on the packet that it still buffers and move
on. A port pipeline that holds back transmit requests until a
retransmit request is taken can deadlock the controller, because
requests and results share the slice queues.

Acknowledgment word
~~~~~~~~~~~~~~~~~~~

=========  =========  ======================================================
Bits       Field      Meaning
=========  =========  ======================================================
9:0        flow       Flow number
33:10      psn        PSN of the acknowledged packet
57:34      cum_psn    Every packet below it was received
61:58      path       Path index that the packet took
93:62      send_ts    Send timestamp, echoed by the receiver
125:94     ack_ts     Arrival timestamp, stamped by the port pipeline
126        ecn        Congestion mark
127        trimmed    The payload was cut in the fabric, the packet is lost
=========  =========  ======================================================

Transmit-request word
~~~~~~~~~~~~~~~~~~~~~

=========  ===========  ======================================================
Bits       Field        Meaning
=========  ===========  ======================================================
9:0        flow         Flow number
33:10      psn          PSN of the packet
34         retx         The packet is a retransmission
38:35      avoid_path   Path of the transmission that it repeats, with
                        ``retx``
39         open         First packet of a new flow, which reinitialises it
63:40      reserved     Ignored
=========  ===========  ======================================================

Decision word
~~~~~~~~~~~~~

=========  ===========  ======================================================
Bits       Field        Meaning
=========  ===========  ======================================================
9:0        flow         As in the request
33:10      psn          As in the request
37:34      path         Chosen path index
53:38      entropy      Entropy value of the outer UDP header
61:54      rate         The flow's rate setting
62         retx         As in the request
63         congested    The flow sees congestion on most of its paths
=========  ===========  ======================================================

Retransmit word
~~~~~~~~~~~~~~~

=========  ===========  ======================================================
Bits       Field        Meaning
=========  ===========  ======================================================
9:0        flow         Flow number
33:10      psn          PSN to retransmit
37:34      path         Path of the acknowledgment that exposed the hole
39:38      reason       0: hole behind the reorder threshold, 1: trimmed packet
63:40      reserved     Zero
=========  ===========  ======================================================

Reserved input bits are ignored and reserved output bits are zero.

Order of results
----------------

A request on the ``ack0`` port yields at most one retransmit request, on
``rtx0``. An ``ack1`` request likewise yields at most one on ``rtx1``.
Every transmit request yields exactly one decision, on ``dec0`` for
``txreq0`` and ``dec1`` for ``txreq1``.

Requests accepted in one cycle are processed in port order ``ack0``,
``ack1``, ``txreq0``, ``txreq1``, after all requests of earlier cycles.
Two requests on one flow in one cycle, or back to back, are therefore
processed in that order, and the second sees every effect of the first.
On one result port, the results of one flow leave in the order of their
requests. The order between different flows, and between different
result ports, is free.

Usage rules
-----------

The controller keeps no timer and a 256-packet window of received bits per
flow. The port pipelines must keep these rules. The results for traffic
that breaks them are undefined, but the controller never hangs or loses
its ports.

#. A flow is opened by a transmit request with ``open``, which carries its
   first PSN. Before a flow number is opened again, the port pipeline
   writes off the old flow's packets and drops any later acknowledgment of
   the closed flow.
#. New packets of a flow carry consecutive PSNs from the opening PSN. A
   transmit request without ``retx`` never carries a PSN at or above the
   highest ``cum_psn`` presented for the flow so far, plus 256.
#. An acknowledgment is presented only after the transmit request of its
   PSN has been taken, which may be before that request's decision.
#. The ``psn`` and ``cum_psn`` of an acknowledgment, and the ``psn`` of a
   retransmission, lie less than 2,048 below the highest ``cum_psn``
   presented for the flow. In practice this bounds how late an
   acknowledgment can be at seven windows of the flow.
#. A retransmission carries ``retx`` and, in ``avoid_path``, the path of
   the transmission that it repeats.
#. A retransmission that is lost again, and a loss at the tail of a flow,
   are the port pipeline's to recover by its retransmission timer, with a
   transmit request with ``retx`` for the oldest unacknowledged PSN. The
   controller requests each hole once from its scan, and a trimmed packet
   once for each trimmed acknowledgment and at most once more from the scan.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4. A
read of an address not in the table returns 0, and a write to it is
ignored. Reserved bits read as 0.

========  ===============  ======  ===========  ==========================================
Address   Name             Access  Reset        Fields
========  ===============  ======  ===========  ==========================================
0x0000    ID               RO      0x5350_0602  [31:16] 0x5350, [15:8] ``PATHS``, [7:0]
                                                version: 1 in releases 1.0 to 1.3
                                                (0x5350_0601), 2 from release 1.4
                                                on
0x0004    STATUS           RO      0            [0] every slice has finished its
                                                initialisation
0x0010    WEIGHT           RW      0x0100_0800  [11:0] ``weight_init``, [27:16]
                                                ``weight_floor``, which must not
                                                exceed ``weight_init``
0x0014    WEIGHT_STEP      RW      0x0501_0010  [11:0] ``weight_step``, [18:16]
                                                ``weight_cut_shift``, [26:24]
                                                ``inflight_shift``
0x0018    RTT              RW      0x0010_0304  [3:0] ``rtt_shift``, [10:8] ``srtt_shift``,
                                                [23:16] ``rise_threshold``
0x001C    RATE             RW      0x0802_0180  [7:0] ``rate_init``, [15:8] ``rate_step``,
                                                [18:16] ``rate_cut_shift``, [31:24]
                                                ``rate_min``
0x0020    REORDER          RW      0x0000_0020  [7:0] ``reorder_threshold``
0x0024    ENTROPY          RW      0            [15:0] ``entropy_base``
0x0040    ACK0_COUNT       RO/C    0            Acknowledgments accepted on ``ack0``
0x0044    ACK1_COUNT       RO/C    0            Acknowledgments accepted on ``ack1``
0x0048    TXREQ0_COUNT     RO/C    0            Transmit requests accepted on ``txreq0``
0x004C    TXREQ1_COUNT     RO/C    0            Transmit requests accepted on ``txreq1``
0x0050    DEC0_COUNT       RO/C    0            Decisions sent on ``dec0``
0x0054    DEC1_COUNT       RO/C    0            Decisions sent on ``dec1``
0x0058    RTX0_COUNT       RO/C    0            Retransmit requests sent on ``rtx0``
0x005C    RTX1_COUNT       RO/C    0            Retransmit requests sent on ``rtx1``
0x0060    CONGESTED_COUNT  RO/C    0            Decisions sent with ``congested`` set
========  ===============  ======  ===========  ==========================================

The version in ``ID`` follows the function, so a release that changes no
function keeps it. Release 1.5 has the function of release 1.4 and reads
0x5350_0602 in both speed grades.

The counters count transfers at the ports, wrap at 2^32, and are cleared by
a write of any value (RO/C). A transfer in the cycle of the clear may or
may not be counted.

Register access
~~~~~~~~~~~~~~~

An access is a four-phase handshake on ``reg_clk``. The master sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and
holds them all until ``reg_ack`` is high. The controller raises ``reg_ack``
when the access is done, with the read data on ``reg_rdata``. The master
then lowers ``reg_req``, and the controller lowers ``reg_ack``. A new access
may start once ``reg_ack`` is low.

An access crosses two synchronisers each way. With ``reg_clk`` at 100 MHz
and ``clk`` at either grade, ``reg_ack`` rises by the fourth rising edge of
``reg_clk`` after the edge on which ``reg_req`` rises. In the first four
``reg_clk`` cycles after ``reg_rst_n`` rises an access can take one cycle
more. An access that arrives during a core reset waits for it, and
``reg_ack`` then rises by the fourth rising edge of ``reg_clk`` after
``rst_n`` rises.

A configuration write takes effect for every request accepted at a
request port after ``reg_ack`` of the write has risen. Requests accepted
earlier, including those still in the slices, may see either value. A
write and traffic never lose a request or a result. Two accesses never
overlap, so register accesses have no order question among themselves.

Resets
------

=====================  =====================================================
Reset                  Effect
=====================  =====================================================
``rst_n`` alone        Every request and result in the controller is dropped.
                       The request ports are not ready and the result ports
                       not valid from the fourth rising edge of ``clk`` after
                       ``rst_n`` falls until the initialisation after the
                       reset has ended. A request taken on one of the three
                       edges before is dropped with the rest. Flow
                       state, configuration and counters return to their
                       reset values. After the reset every flow is opened
                       again before any other request on it. A register
                       access already acknowledged completes with its data.
                       A write whose ``reg_ack`` has not risen when ``rst_n``
                       falls may or may not take effect. An access requested
                       during the reset waits, without acknowledge, until the
                       core has left reset, and is then performed.
``reg_rst_n`` alone    An acknowledge already in its synchroniser can still
                       rise, with the register's data, on the first two
                       rising edges of ``reg_clk`` after ``reg_rst_n`` falls.
                       From the third edge the register port is idle with
                       ``reg_ack`` low and ``reg_rdata`` 0, and it
                       acknowledges nothing until the reset has ended. A
                       write whose request was seen before the reset may or
                       may not have taken effect. Traffic, flow state,
                       configuration and counters are untouched.
=====================  =====================================================

``rst_n`` is taken through a two-stage synchroniser of ``clk``.
``reg_rst_n`` is taken through one of ``reg_clk`` for the register port
and through one of ``clk`` for the core side of its handshake. Each acts
two cycles of its clock after it falls and needs that clock running. Each
reset must stay low over at least two rising edges of its own clock
(``reg_clk`` for ``reg_rst_n``). No port accepts a transfer while the
logic behind it is in reset. The first request after the initialisation
is accepted in the first cycle in which ``ready`` is high, and the first
register access after ``reg_rst_n`` rises is taken like any other.

After ``rst_n`` rises, ``ready`` rises about 132 ``clk`` cycles later. The
STATUS register shows when the initialisation has ended.
