Slice from synthesis to GDS
===========================

Run: ``make synth-slice floorplan-slice place-slice cts-slice route-slice
finish-slice views-slice`` at commit ee8ea86 with c93c66e's floorplan and
constraint fixes, ``PATHS = 6``, 4 threads.

.. image:: pictures/02_slice.png

=====================  =========  ====  ========  ======  =======  ==========
Stage                  Setup WNS  TNS   Hold WNS  Cells   Util.    Router DRC
=====================  =========  ====  ========  ======  =======  ==========
Synthesis              met        0                37,712
Placement              +44.0 ps   0     +10.0 ps  41,235  55.0%
Clock tree             +43.3 ps   0     +10.0 ps  42,519  56.0%
Global route           +34.4 ps   0     -2.0 ps   42,519  56.0%
Global route repaired  +34.4 ps   0     +10.1 ps  42,872  56.1%
Detailed route         +35.2 ps   0     +9.7 ps   42,872  56.1%    0
=====================  =========  ====  ========  ======  =======  ==========

Setup is at the slow corner, hold the worse of slow and fast, both in
``func`` with 5% derates, from the flow's own extraction. The outline is
93.69 by 187.65 um. Global routing left no overflow. SLVT is 9.9% of the
cells.

The clock tree reaches the flops in 182 to 233 ps at the slow corner
(mean 206 ps) and in 124 to 164 ps at the fast corner. The register files
hang on the register tree and sit within the same spread. The slow-corner
figure is over the plan's 220 ps share for the slice by 13 ps, which the
flat check of the 595 ps limit must absorb.

The worst setup endpoints are the scanner's hole registers
(``u_scanner.s2_holes_q``, +35 ps), fed from its stage-1 register.

Before this run the event carried the full 24-bit ``cum_psn``. The sign-off
structure check found its upper 12 bits unread on all four lanes (48
inputs), so the event now carries ``cum_psn`` modulo 4096.
