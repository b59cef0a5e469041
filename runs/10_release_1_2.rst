Release 1.2: clock gates on the register files and the idle flip-flops
======================================================================

Runs: the slice's record renewed by a whole ``signoff run ... --record``
run (``-j 8``) in a clean clone at commit 1501f70, and the top's
(``-j 12``) in the same clone at commit a5e23e2, on the slice that the
slice run had judged (the slice's DEF is the same at both commits). Then
``make signoff`` in a clean clone at commit a713936, which adds the top's
record only. ``make handoff``, the drc draws with further seeds and the
port traces ran in the working tree on the same layouts (equal DEFs).
Release 1.2 is commit a713936. Releases 1.1 (eb6ecff) and 1.0 (02d7744)
still build from their commits, and their power breakdowns below were
measured again in clean clones of those commits (``signoff run ... --only
power``), whose totals equal their release records.

.. image:: pictures/10_top.png

.. image:: pictures/10_slice.png

What changed
------------

Register files. Each of the slice's eight register files has a clock gate
in front of ``rclk`` and another in front of ``wclk`` (commit dc3fa5c),
and the macro's ``ren_in`` and ``wen_in`` carry exactly the gates'
enables. A read is clocked when an event issues and is not an open
request. A write-back writes only the words that its event can change,
marked at the update stage: the entry pairs of its ``path`` and of the
path it takes, the bitmap word of its PSN, and the flow state for an
acknowledgment (commit 1501f70, after the review found that a transmit
request never changes the flow state). Four assertions check the gates in
every bench run, and ``make access-probe`` shows three of them stopping
copies with an enable term removed or a gate always enabled
(specification, Register-file clocks).

Clock tree. The slice's tree step takes the gates off ``clk`` before the
tree is built and feeds each from the net of the leaf buffer nearest its
macro pin, halfway between them, as the macro clock buffers were (commit
b4977e2). The gate (ICGx2, SLVT) drives a BUFx8 that takes the pin's
25 fF. Placement gives the gates' clock pins a latency of -70 ps, their
earliness in the first built tree. After the tree, the gates' enables had
168 ps of setup at the slow corner (the worst from the issue decision)
and the macros' ``ren_in`` 224 ps, so no enable path came near the period.
A buffer at the slice's ``clk`` pin (commit 17d9ffd) takes the 70 um of
wire to the tree's root inside the slice, which closes the miss of
``make handoff-arcs`` in release 1.1.

Other gates. The power report of the slice with the register-file gates
alone showed the flip-flops at 6.95 mW, most of them loaded every cycle
with nothing to do. The stage registers, the result FIFO entries and the
queue slots are now clocked through gates enabled by their stage's valid
or their own write (commit 2babe2d), and at the top the merge FIFO rows,
lane registers, configuration, three counters and the read-data register
(commits d4a14f4 and 3069a49). The specification lists every group looked
at and the figure that decided it.

Runs that failed on the way
---------------------------

The first record run of the top, at 1501f70, failed its routing check
and was stopped after it:

.. code-block:: text

   FAIL  routing      5 of 9 items passed, 680 s
           fail rules/Metal_Spacing/M5: 208 in .../routing/violations.txt: _08694_ and inst:u_slice0 at 59.844 216.042 um

The top's router had left 176 markers with a warning only. Each lay
between the top's wire on a slice pin beside an M5 strap and the
abstract's obstruction over that strap, 24 nm from the pin, where the M5
spacing table asks 72 nm beside a shape wider than 25 nm. The abstract now
cuts such pieces back to 72 nm, and each level's routing stage stops when
markers remain (commit ff1c981). The second, at 3271f59, passed routing
and failed three other checks:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 58 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   ERROR ir           1 of 2 items passed, 474 s
           error drop/VDD: power.sources: ['M9', 361.184, 12.48] lies on no wire of VDD
   FAIL  levels       0 of 1 items passed, 0 s

The gated lane registers and counters of the top had been read as
memories whose write ports have different clocks, which the RTL check's
reader cannot map; each now stands in a variable of its own (commit
627ba3c). The bump sources were those of release 1.1's larger die and
were generated again (commit 88e9ecd). ``levels`` had no slice run of its
own in that clone. In the third record run, at a5e23e2, every check
passed but ``levels``, which found the slice's run made at 1501f70, whose
RTL differs in the two top files; the release run has both levels at one
commit.

Power
-----

The sign-off's ``power`` check, with the bench's workload at the
signed-off period and the typical corner, as in releases 1.0 and 1.1.
Figures in mW. The top's own row leaves out the slices, which its
sign-off counts at their own run's figure.

=============================  =======  =======  =======
Slice                          1.0      1.1      1.2
=============================  =======  =======  =======
Total                          69.10    74.51    43.55
Register files (3 mW each      54.01    61.73    35.91
included)
Sequential                     8.08     6.95     3.54
Clock tree                     3.52     3.11     1.66
Combinational                  3.49     2.72     2.44
Leakage                        1.06     1.12     1.14
=============================  =======  =======  =======

=============================  =======  =======  =======
Top's own                      1.0      1.1      1.2
=============================  =======  =======  =======
Total                          17.17    16.98    7.32
Sequential                     9.62     9.61     2.83
Clock tree                     3.62     3.55     1.37
Combinational                  3.93     3.82     3.08
Leakage                        0.06     0.06     0.07
Block (eight slices and top)   570      613      355.7
=============================  =======  =======  =======

The slice's 30.96 mW fall comes in three steps, each measured on a
routed layout: the register-file gates alone took it to 49.1 mW (the
register files from 61.7 to 36.4 mW), the gates on the stage registers,
result FIFO entries and queue slots to 44.1 mW (flip-flops 6.95 to
3.53 mW, clock buffers 2.98 to 1.64 mW), and writing the flow state only
for acknowledgments and open requests to 43.5 mW. The register files'
24 mW of the limits' 3 mW an instance does not move with activity, so
their model's part fell from 37.7 to 11.9 mW. Both goals hold, the slice
with 15.5 mW and the block with 134 mW to spare.

Stages
------

Flow extraction, working tree, on the release layouts.

=====================  =========  ====  ========  ======  ==========
Slice stage            Setup WNS  TNS   Hold WNS  Cells   Router DRC
=====================  =========  ====  ========  ======  ==========
Synthesis              met        0               25,513
Placement              +44.8 ps   0     +10.0 ps  29,503
Clock tree             +30.9 ps   0     +8.9 ps   31,377
Global route repaired  +30.6 ps   0     +10.0 ps  32,410
Detailed route         +32.2 ps   0     +8.3 ps   32,410  0
ECO                    +41.2 ps   0     +9.8 ps   32,626  0
=====================  =========  ====  ========  ======  ==========

=====================  =========  ====  ========  ======  ==========
Top stage              Setup WNS  TNS   Hold WNS  Cells   Router DRC
=====================  =========  ====  ========  ======  ==========
Synthesis              met        0               19,408
Placement              +107.1 ps  0               22,641
Clock tree             +100.5 ps  0     +10.0 ps  25,092
Global route           +83.2 ps   0     +10.0 ps  30,260
Detailed route         +108.9 ps  0     +6.7 ps   30,260  0
ECO                    +109.0 ps  0     +8.8 ps   30,719  0
=====================  =========  ====  ========  ======  ==========

Cells exclude taps. The slice's ECO made 648 changes (setup and hold),
the top's 1,459, most of them hold buffers between the slices' result
outputs and the merge FIFO rows. The slice outline is 80.51 by 161.19 um,
the die 364.61 by 382.32 um, and the channels between slices 11.07 um. A
full build of both levels took about 4 minutes on 8 threads.
