Top from synthesis to GDS
=========================

Run: ``make synth-top floorplan-top place-top cts-top route-top
finish-top`` at commit ee8ea86, around the slice views of run 02, 4
threads.

.. image:: pictures/03_top.png

==============  =========  ====  ========  ======  ==========
Stage           Setup WNS  TNS   Hold WNS  Cells   Router DRC
==============  =========  ====  ========  ======  ==========
Synthesis       met        0               29,435
Placement       +173.1 ps  0               34,103
Clock tree      +153.4 ps  0     +10.0 ps  35,269
Global route    +114.2 ps  0     +10.0 ps  40,532
Detailed route  +118.8 ps  0     +8.4 ps   40,532  0
==============  =========  ====  ========  ======  ==========

Timing here is the top alone, with the slices as their Liberty views:
paths inside a slice are not in it. The die is 419.9 by 436.3 um with a
52.1 um spine and channels of 11.7 um. The spine's rows are 31.9% used.
SLVT is 2.5% of the top's cells.

The top's own registers see the clock between 152 ps (the slice clock
pins) and 381 ps at the slow corner. Flat insertion and skew, from the
port to every flop of both levels, are measured by the project's own
flat check, which this run did not include.

Repair after global routing added 5,263 cells: 3,926 hold buffers and
1,337 buffers for slew and capacitance. Which paths took the hold buffers
was not examined in this run.
