Both levels rebuilt from the frozen RTL, and their sign-off
===========================================================

Run: ``make finish-top`` (which builds the slice and its views first) at
commit 41beee8, 4 threads, from an empty build folder. Then
``signoff run signoff/spray_slice.toml -j 8 --record`` from a clean clone
at commit 760a29e, ``signoff run signoff/spray_top.toml -j 12 --record``
from a clean clone at commit aabac47, and the own checks on the same
layouts.

.. image:: pictures/06_top.png

.. image:: pictures/06_slice.png

Why the rebuild
---------------

Runs 02 to 05 kept the slice layout of run 02, whose netlist came from the
RTL before the queue's pointer change (2fef9d4). The checks compared that
layout with the RTL as it stood, but the committed files no longer built
it. Built again from the frozen RTL, the slice did not close routing:

.. code-block:: text

   violation type: Short
     srcs: net:_12813_ net:VSS
     bbox = (85.4760, 49.7280) - (85.5120, 49.7520) on Layer M4

The router reached the bitmap register file's ``rdata_out[0]`` by a via at
the pin's inner end. The kit's register-file pins are 24 nm squares at the
macro edge, 24 nm from the M4 supply rails inside it, so the via's M4
enclosure touched VSS. The slice's routing now puts a V4 obstruction over
every register file, so their pins are reached on M4 from outside (commit
335d1d6). Run 02's layout had reached the same pin from outside by chance.

The top's routing check of run 05 had 16 end-of-line markers on M5 at the
slices' ``rst`` pins. The slice abstract cut its obstructions 24 nm clear
of each pin, which left a 24 nm wide sliver in line with ``rst`` whose end
faced the pin's end. The router's own check counts the pin and the sliver
as one slice and reports nothing. The abstract now keeps obstructions
48 nm (the M5 end-of-line keep-out) beyond each pin's inner end, as wide
as the pin's own clearing. A first version as wide as the pin alone left
slivers between pins 48 nm apart and gave 8 new markers at ``cfg`` pins
(commit 41beee8 fixed those). The top's routing check then passed.

Stages
------

=====================  =========  ====  ========  ======  ==========
Slice stage            Setup WNS  TNS   Hold WNS  Cells   Router DRC
=====================  =========  ====  ========  ======  ==========
Synthesis              met        0                38,113
Placement              +44.0 ps   0     +10.0 ps  41,761
Clock tree             +45.2 ps   0     +10.0 ps  42,830
Global route           +41.5 ps   0     +0.3 ps   42,830
Global route repaired  +48.0 ps   0     +10.0 ps  43,096
Detailed route         +51.8 ps   0     +9.6 ps   43,096  0
=====================  =========  ====  ========  ======  ==========

=====================  =========  ====  ========  ======  ==========
Top stage              Setup WNS  TNS   Hold WNS  Cells   Router DRC
=====================  =========  ====  ========  ======  ==========
Placement              +140.0 ps  0               34,121
Clock tree             +190.1 ps  0     +10.0 ps  35,317
Global route repaired  +95.2 ps   0     +10.0 ps  39,580
Detailed route         +164.9 ps  0     +7.5 ps   39,580  0
=====================  =========  ====  ========  ======  ==========

Flow extraction, setup at the slow corner and hold the worse of slow and
fast. Global routing left no overflow at either level. The slice outline
grew to 93.80 by 187.65 um with the larger netlist (run 02: 93.69), so the
channels between slices are 11.6 um. The whole two-level build took 7
minutes on 4 threads.

Slice sign-off
--------------

SIGNOFF PASS, 27 checks passed, 7 not applicable.

==========================  ============  ==========================
Figure                      Value         Limit
==========================  ============  ==========================
Setup slack, func SS        +64.0 ps      0
Hold slack, func FF         +9.1 ps       0
Clock latency, SS           184 ps
Clock skew                  22.5 ps
Port skew                   5.5 ps
Clock slew                  36.5 ps       60 ps
Utilisation                 56.1%
Router violations, DRC      0, 0          0
Static IR drop              0.648%        0.7%
Power (workload)            69.1 mW
Lines, branches covered     100%, 99.5%   90%
Mutants caught              27 of 30      85%
Control mutants caught      17 of 20      70%
==========================  ============  ==========================

The bench's runs on the RTL took 35.7 s together. The rtl check proves all
but 21 of 38,824 compare points and covers those with 20,000 random
cycles.

Top sign-off
------------

SIGNOFF PASS, 29 checks passed, 5 not applicable, in 58 minutes. The
``levels`` check found the slice's whole run above (PASS on the same GDS
and RTL).

==========================  ============  ==========================
Figure                      Value         Limit
==========================  ============  ==========================
Setup slack, func SS        +183.5 ps     0
Hold slack, func FF         +7.7 ps       0
Clock latency, SS           365 ps
Clock skew                  13.7 ps
Port skew                   6.5 ps
Clock slew                  37.2 ps       60 ps
Router violations, DRC      0, 0          0
Static IR drop, VDD / VSS    0.52%, 0.83%  2.3%
Power (workload)            570 mW
Lines, branches covered     100%, 99.7%   90%
Mutants caught              27 of 30      85%
Control mutants caught      18 of 20      70%
==========================  ============  ==========================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3470 s
           note: the deck ran on 370 of the die's 1848 windows; --seed draws others
           note: 561554 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS spray_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

What these checks leave out, from their notes: drc ran on a fifth of
the die's 10 um windows, drawn by the command. LVS traces the GDS's metal
and vias to the cells' pins and extracts no devices, and does not look
inside the slices, whose own run checked them. The top's slack is timed
with the slice's Liberty views, not flat, which the own flat check below
covers. The rtl and equiv checks compare with ``scan_en`` at 0, and the
scan chains are checked by ``make scan-flush``. Power leaves out glitches,
and the drop is static. Register-file power (553 of the 570 mW) comes from
the kit's model. The worst drop lies inside ``u_slice3`` at (157.5,
99.7) um. Run 05's 0.22% and 0.24% came from a run of the ir check alone,
whose grid analysis carried 17 mW (the top's own logic, by its log). This
run's carries 570 mW, the slices included, so its figure is the one to
hold against the limit.

Own checks
----------

On the layout of this run, with ``make flat-timing clock-insertion
spine-tracks slvt-share check-floorplan check-placed-slice scan-flush
xcheck equiv-slice`` at commit aabac47. Each exited 0.

===============================  ===========================  =========
Check                            Result                       Limit
===============================  ===========================  =========
Flat setup, func SS              +55.9 ps                     0
Flat hold, func SS / FF          +8.7 / +5.6 ps               0
Flat setup, shift SS             +5,374.7 ps                  0
Flat hold, shift SS / FF         +10.3 / +7.8 ps              0
Clock insertion SS / TT / FF     382.7 / 305.0 / 268.1 ps     595 ps
Clock skew SS / TT / FF          44.9 / 35.1 / 33.0 ps        100 ps
Trunk to the slice clock pins    167.6 ps (SS)                300 ps
Spine tracks, M4 and M6          47.0% (M6 alone 49.1%)       50%
SLVT share slice / top / flat    11.7% / 2.6% / 10.7%         25%
Cells placed, flat               384,348
Scan flush                       2 + 17 chains                all pass
Four-state check                 RTL and flat netlist         no X
Placed slice against RTL         equal
===============================  ===========================  =========

The flat fast-corner hold of 5.6 ps is on a top input
(``txreq1_data[36]`` to its ingress register), whose input delay the
constraints count from the mean clock arrival. The five worst hold paths
of that run, 5.6 to 7.7 ps, all end at the top's input registers.

Port budgets. At the slow corner the slices use at most 171 ps (14.5% of
the period) before their outputs, which confirms the 40% output budget.
On inputs the top takes up to 749 ps (63.7%) before the pins of the east
column's slices (``u_dispatch.req_event`` to the queue's lane registers
of ``u_slice6`` and ``u_slice7``), over the 60% that the slice's
constraints give the outside, with 221 ps of slack still left. The rest of
those paths, about 206 ps of the period less the slack, is the slice's
hold buffer at the pin and the register's setup. A split of 65% outside
and 35% inside fits both, so that is the corrected input budget. It moves
the slice's constraints and so its layout, and is left to the next slice
build.
