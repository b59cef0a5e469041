Port budgets from the flat timing, and sign-off again
====================================================

Run: ``make finish-top`` at commit d333f39, 4 threads, then
``signoff run signoff/spray_slice.toml -j 8 --record`` and
``signoff run signoff/spray_top.toml -j 12 --record`` from clean clones at
the same commit, and the own checks on the same layouts.

.. image:: pictures/07_top.png

.. image:: pictures/07_slice.png

What changed
------------

Run 06's flat timing found the request lanes reaching the east column's
slices 749 ps (63.7%) after the mean clock arrival, over the 60% that the
slice's constraints gave the top before an input, while no slice took more
than 171 ps (14.5%) before its outputs. The slice's constraints and its
sign-off configuration now give the top 70% before an input and 80% after
an output (commit f2c02f0), and the flat check reports against those
shares.

The new constraints moved the slice's placement, and the router left two
V4 cut markers at scoreboard register-file pins:

.. code-block:: text

   violation type: Cut Short
     srcs: net:net1183 obstruction:
     bbox = (8.3520, 138.8160) - (8.3600, 138.8400) on Layer V4

The V4 obstruction of run 06 covered each register file's whole outline,
so a via centred just outside a pin edge, which is legal, overlapped it.
Inset by half a cut (12 nm) the via then broke the cut spacing to it. The
obstruction now stands 46 nm inside the outline, half a cut and the 34 nm
cut spacing, so vias centred on the pin edge or outside it fit, and a via
on a pin's inner end is still kept off (commit d333f39). The slice then
routed with no marker.

Stages
------

=====================  =========  ====  ========  ======  ==========
Slice stage            Setup WNS  TNS   Hold WNS  Cells   Router DRC
=====================  =========  ====  ========  ======  ==========
Synthesis              met        0                38,180
Placement              -41.6 ps   -228  +10.0 ps  43,906
Clock tree             -13.6 ps   -23   +10.0 ps  43,299
Global route           +4.1 ps    0     -0.9 ps   43,299
Global route repaired  +17.8 ps   0     +10.0 ps  43,628
Detailed route         +24.5 ps   0     +9.4 ps   43,628  0
=====================  =========  ====  ========  ======  ==========

=====================  =========  ====  ========  ======  ==========
Top stage              Setup WNS  TNS   Hold WNS  Cells   Router DRC
=====================  =========  ====  ========  ======  ==========
Placement              +96.6 ps   0               34,057
Clock tree             +127.2 ps  0     +10.0 ps  35,263
Global route repaired  +96.9 ps   0     +10.1 ps  38,616
Detailed route         +129.1 ps  0     +9.1 ps   38,616  0
=====================  =========  ====  ========  ======  ==========

Flow extraction, as in run 06. The slice's worst paths at every stage end
at the scanner's hole registers (``u_scanner.s2_holes_q``). Placement
reads them 42 ps short with ideal clocks, and the repairs after the tree
and after global routing recover them. Global routing of the top left no
overflow, and the slice's wrote no congestion report. The slice outline
is 93.85 by 187.65 um, and the channels between slices 11.6 um.

Slice sign-off
--------------

SIGNOFF PASS, 27 checks passed, 7 not applicable.

==========================  ============  ==========================
Figure                      Value         Limit
==========================  ============  ==========================
Setup slack, func SS        +36.2 ps      0
Hold slack, func FF         +9.2 ps       0
Clock latency, SS           183 ps
Clock skew                  13.7 ps
Port skew                   5.1 ps
Clock slew                  35.5 ps       60 ps
Utilisation                 56.4%
Router violations, DRC      0, 0          0
Static IR drop              0.648%        0.7%
Power (workload)            69.1 mW
Lines, branches covered     100%, 99.5%   90%
Mutants caught              27 of 30      85%
Control mutants caught      17 of 20      70%
==========================  ============  ==========================

Setup slack is 28 ps below run 06's, on the same scanner path. The port
path closest to it is ``scan_out[0]`` at 27.8 ps in the flow's own
extraction, since outputs now have 20% of the period inside the slice.

Top sign-off
------------

SIGNOFF PASS, 29 checks passed, 5 not applicable, in 58 minutes, with
``levels`` on the slice's run above.

==========================  ============  ==========================
Figure                      Value         Limit
==========================  ============  ==========================
Setup slack, func SS        +138.0 ps     0
Hold slack, func FF         +8.6 ps       0
Clock latency, SS           354 ps
Clock skew                  11.1 ps
Port skew                   4.5 ps
Clock slew                  36.6 ps       60 ps
Router violations, DRC      0, 0          0
Static IR drop, VDD / VSS   0.52%, 0.83%  2.3%
Power (workload)            570 mW
Lines, branches covered     100%, 99.7%   90%
Mutants caught              27 of 30      85%
Control mutants caught      18 of 20      70%
==========================  ============  ==========================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3475 s
           note: the deck ran on 370 of the die's 1848 windows; --seed draws others
           note: 562346 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS spray_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The checks leave out what run 06's record lists: drc on a fifth of the
windows, no device extraction, the top timed with the slices' views, scan
compared only through ``make scan-flush``, no glitch power and a static
drop. The worst drop is again inside ``u_slice3``.

Own checks
----------

On the layout of this run, with ``make flat-timing clock-insertion
spine-tracks slvt-share check-floorplan check-placed-slice scan-flush
xcheck equiv-slice`` at commit d333f39. Each exited 0.

===============================  ===========================  =========
Check                            Result                       Limit
===============================  ===========================  =========
Flat setup, func SS              +27.9 ps                     0
Flat hold, func SS / FF          +25.4 / +9.1 ps              0
Flat setup, shift SS             +5,408.4 ps                  0
Flat hold, shift SS / FF         +25.4 / +9.1 ps              0
Clock insertion SS / TT / FF     372.3 / 298.1 / 260.7 ps     595 ps
Clock skew SS / TT / FF          40.9 / 32.1 / 28.1 ps        100 ps
Trunk to the slice clock pins    167.2 ps (SS)                300 ps
Spine tracks, M4 and M6          46.7% (M6 alone 49.4%)       50%
SLVT share slice / top / flat    9.4% / 2.7% / 8.7%           25%
Slice utilisation, placed        55.8%                        54 +- 3%
Cells placed, flat               387,640
Scan flush                       2 + 17 chains                all pass
Four-state check                 RTL and flat netlist         no X
Placed slice against RTL         equal
===============================  ===========================  =========

The flat setup worst path is the slice's scanner path, as in the slice's
own sign-off. Against the new shares, the top reaches the slice inputs at
most 744.9 ps (63.3%, share 70%) after the mean clock arrival, and the
slices reach their outputs at most 151.9 ps (12.9%, share 20%) after it.
Both sides keep margin, so the flat check confirms the budgets.
