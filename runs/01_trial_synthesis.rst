Trial synthesis and the choice of PATHS
=======================================

Run: slow-corner synthesis of ``spray_slice`` at ``PATHS`` 6, 8 and 10 from
one snapshot of the RTL (commit 07743a3 with the slice pipeline edits then
in the working tree), 2 threads, LVT and SLVT, and of ``spray_top`` with the slices
as black boxes. The tool's own estimate met 1,176 ps in every case.

=========  ===========  =========  =======  ====================  ===========
``PATHS``  Slice cells  Flip-flops  Macros   Top cells (own)       Total
=========  ===========  =========  =======  ====================  ===========
6          37,940       12,556     7        29,649                333,169
8          39,786       12,906     8        29,649                347,937
10         43,051       13,264     9        29,649                374,057
=========  ===========  =========  =======  ====================  ===========

The total is eight slices plus the top's own cells. The plan's estimate
was 24,000 cells a slice and 16,000 at the top, 208,000 in all. Every
choice is well above it, and ``PATHS`` moves the total by only about 6% a
step, because flip-flops dominate. Per slice they are the flow registers
(52 bits for each of 128 flows, 6,656), the 20-event queue, the two result
FIFOs, and the 512-bit words that the read, update and write-back stages
hold. At the top they are the merge FIFOs with their credits (8,765
flip-flops in all).

``PATHS`` is set to 6, the choice nearest 208,000 cells. The slice then has
three scoreboard macros and four bitmap macros, 56 macros in the design.
The size against the estimate stays an open point of the plan.
