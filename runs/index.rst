Runs
====

Every run that decided something has a record here. Timing is in
picoseconds at the slow corner for setup and the worse corner for hold,
from the flow's own extraction unless the record says sign-off. The
SIGNOFF PASS rows are the sign-off's figures.

===  ==============================  ==============  =========  ====  ========  ========  ===  ==============
Run  What                            Stage reached   Setup WNS  TNS   Hold WNS  Overflow  DRC  Cell area
===  ==============================  ==============  =========  ====  ========  ========  ===  ==============
01   Trial synthesis, PATHS 6/8/10   synthesis       met        0                              8,342 um2
02   Slice, PATHS 6                  GDS and views   +35.2      0     +9.7      0         0    7,896 um2
03   Top around run 02's views       GDS             +118.8     0     +8.4      0         0    6,272 um2
04   Slice sign-off, whole           sign-off        +52.2      0     +9.3      0         0    7,831 um2
05   Top with the full grid          GDS, sign-off   +150.2     0     +9.3      0         0    6,421 um2
06   Slice rebuilt, no V4 rule       route                                                3    not kept
06   Top, narrow pin clearing        route, routing                                       8    not kept
06   Slice from the frozen RTL       SIGNOFF PASS    +64.0      0     +9.1      0         0    7,845 um2
06   Top around it                   SIGNOFF PASS    +183.5     0     +7.7      0         0    6,151 um2
07   Slice, budgets 70/80            route                                                2    not kept
07   Slice, V4 inset half a cut      route                                                2    not kept
07   Slice, V4 inset 46 nm           SIGNOFF PASS    +36.2      0     +9.2      0         0    7,904 um2
07   Top around it                   SIGNOFF PASS    +138.0     0     +8.6      0         0    6,079 um2
08   Slice with the ECO, release     SIGNOFF PASS    +36.2      0     +9.2      0         0    7,906 um2
08   Top, first release run          record failed   +177.5     0     +10.3     0         0    6,206 um2
08   Top, record renewed, release    SIGNOFF PASS    +177.5     0     +10.3     0         0    6,206 um2
09   Trial synthesis, PATHS 6/8/10   synthesis       met        0                              6,687 um2
09   Slice, east column 36 nm        route                                                6    not kept
09   Slice, first whole sign-off     electrical      +40.6      0     +8.6      0         0    5,514 um2
09   Top, first whole sign-off       gatesim, ir     +145.0     0     +10.0     0         0    6,021 um2
09   Slice, record                   SIGNOFF PASS    +32.6      0     +9.8      0         0    5,378 um2
09   Top, record                     SIGNOFF PASS    +145.0     0     +10.0     0         0    6,021 um2
09   Slice, release 1.1              SIGNOFF PASS    +32.6      0     +9.8      0         0    5,378 um2
09   Top, release 1.1                SIGNOFF PASS    +145.0     0     +10.0     0         0    6,021 um2
10   Slice, register-file gates      route           +29.7      0     +9.9      0         0    5,396 um2
10   Slice, all slice gates          slack, power    +32.2      0     +9.2      0         0    5,204 um2
10   Slice, record                   SIGNOFF PASS    +55.0      0     +9.5      0         0    5,124 um2
10   Top, first record run           routing failed                                       208  not kept
10   Top, second record run          rtl, ir failed  +111.4     0     +9.3      0         0    5,095 um2
10   Top, record                     levels failed   +116.0     0     +8.7      0         0    5,241 um2
10   Slice, release 1.2              SIGNOFF PASS    +55.0      0     +9.5      0         0    5,124 um2
10   Top, release 1.2                SIGNOFF PASS    +116.0     0     +8.7      0         0    5,241 um2
11   Top, pins and gate sizes        GDS             +103.0     0     +8.4      0         0    not kept
11   Top, pins, lane delay cells     GDS             +105.1     0     +8.8      0         0    not kept
11   Top, estimates from the rules   GDS             +157.2     0     +8.9      0         0    not kept
11   Top, repair to the margin       GDS, slack      +183.8     0     +5.6      0         0    5,000 um2
12   Slice tree, SLVT share          some checks     +55.1      0     +9.2                     5,111 um2
13   Slice, first candidate          SIGNOFF PASS    +56.0      0     +9.4                0    5,107 um2
13   Top, first candidate            handoff failed  +114.2     0     +6.4      0         0    4,937 um2
13   Slice, record                   SIGNOFF PASS    +56.3      0     +9.5                0    5,102 um2
13   Top, record                     SIGNOFF PASS    +164.8     0     +7.0      0         0    4,967 um2
13   Slice, release 1.3              SIGNOFF PASS    +56.3      0     +9.5                0    5,102 um2
13   Top, release 1.3                SIGNOFF PASS    +164.8     0     +7.0      0         0    4,967 um2
13   Slice, trial metal-only change  frozen, slack   +56.3      0     +9.5                0    5,102 um2
13   Top, trial metal-only change    frozen, slack   +164.8     0     +7.0                0    4,967 um2
14   Slice, trimmed_cut record       SIGNOFF PASS    +17.1      0     +9.5                0    5,102 um2
14   Top, trimmed_cut record         no drc, levels  +164.8     0     +7.0      0         0    4,967 um2
14   Slice, release 1.4              SIGNOFF PASS    +17.1      0     +9.5                0    5,102 um2
14   Top, release 1.4                SIGNOFF PASS    +164.8     0     +7.0      0         0    4,967 um2
15   Slice trial, 1 GHz (flow)       ECO             +15.7      0     +9.9                0    5,258 um2
15   Top trial, 1 GHz (flow)         ECO             +107.2     0     +7.1      0         0    5,045 um2
15   Slice, scanner and budget       ECO             +37.2      0     +9.8                0    not kept
15   Slice, update source            ECO             +34.7      0     +9.9                0    not kept
15   Slice, 1 GHz record             SIGNOFF OPEN    +46.3      0     +9.8                0    5,291 um2
15   Top, 1 GHz record               SIGNOFF OPEN    +118.3     0     +6.6      0         0    5,006 um2
15   Slice, 850 MHz release          SIGNOFF PASS    +62.1      0     +9.8                0    5,291 um2
15   Top, 850 MHz release            SIGNOFF PASS    +227.7     0     +6.6      0         0    5,006 um2
17   Slice, release 1.7, 1 GHz       SIGNOFF PASS    +33.0      0     +9.4                0    5,572 um2
17   Top, 1 GHz, mutant row left     SIGNOFF FAIL    +115.0     0     +6.6      0         0    6,094 um2
17   Slice, release 1.7, 850 MHz     SIGNOFF PASS    +58.6      0     +9.4                0    5,572 um2
17   Top, release 1.7, 850 MHz       SIGNOFF PASS    +203.0     0     +6.6      0         0    6,094 um2
17   Top, release 1.7, 1 GHz         SIGNOFF PASS    +115.0     0     +6.6      0         0    6,094 um2
18   Top, spares off the row bins    placement                                                 not kept
18   Slice, release 1.8, 1 GHz       SIGNOFF PASS    +39.3      0     +9.6                0    5,574 um2
18   Slice, release 1.8, 850 MHz     SIGNOFF PASS    +66.4      0     +9.6                0    5,574 um2
18   Top, release 1.8, 1 GHz         SIGNOFF PASS    +124.0     0     +7.3      0         0    6,139 um2
18   Top, release 1.8, 850 MHz       SIGNOFF PASS    +219.4     0     +7.3      0         0    6,139 um2
19   Top, spares on 1st placement    finish, spares                                            not kept
19   Top, spares after TD placement  finish, spares                                            not kept
19   Top, spares after repair        GDS, spine      +27.1      0     +6.7      0         0    not kept
19   Slice, release 1.9, 1 GHz       SIGNOFF PASS    +30.0      0     +9.1                0    5,582 um2
19   Slice, release 1.9, 850 MHz     SIGNOFF PASS    +56.7      0     +9.1                0    5,582 um2
19   Top, release 1.9, 1 GHz         SIGNOFF PASS    +110.5     0     +7.9      0         0    6,212 um2
19   Top, release 1.9, 850 MHz       SIGNOFF PASS    +210.9     0     +7.9      0         0    6,212 um2
===  ==============================  ==============  =========  ====  ========  ========  ===  ==============

Run 06's first two rows are the tries that its record describes: the
slice built again from the frozen RTL before the V4 rule (three router
markers at a register-file pin), and the top around the first abstract
fix (eight end-of-line markers in the sign-off's routing check). Their
databases were overwritten by the next build, so only the counts are
kept.

Run 07's first two rows are the slice with the new port budgets, whose
placement moved so that the full-outline V4 obstruction blocked two legal
vias at scoreboard pins, and the same with the obstruction inset by half
a cut, which still broke the cut spacing to them.

Run 08's first top row is the release run at commit 7bcf933, which passed
every check but ``record``: the ECO's hold buffers and a new placement had
moved the top's cell area and setup slack past the 2% that a release
compares with the figures of run 07. The third row is the release run
again on the same layout, at commit 02d7744 with the renewed figures.

Run 09's second row is the first slice build at a width of 82.242 um,
whose east macro column stood 36 nm past an M5 track, where the router
left six markers and did not converge; the build was stopped. The next
two rows are the first whole sign-off runs of 1.1: the slice before the
queue cut, which failed ``electrical`` on an unbuffered scan output, and
the top, which failed ``gatesim`` on the new assertion before reset,
``ir`` on bump points of the old die and ``levels`` for want of a slice
run beside it. The record and release rows are the layouts of release
1.1.

Run 10's first two rows are the slice with the register-file gates alone
(flow figures; its power run gave 49.1 mW) and with the gates on the stage
registers, FIFO entries and queue slots as well (sign-off slack and power
checks, 44.1 mW). The three top rows before the release are the record
runs that its record describes: routing failed on 208 M5 spacing markers
at the slices' pins, then the RTL check and the IR check failed, and the
third passed every check but ``levels``, which found the slice's run made
at another commit. Its figures are the record that the release compares
with.

Run 11's rows are the four top builds of its record, each from the release
1.2 floorplan and slices. The first three were overwritten by the next, and
the last is commit cb1ebe4.

Run 12's row is the slice built again from release 1.2's placement with
the new tree and routing stages (commit 747afe0), checked with partial
sign-off runs and flat timing against release 1.2's top.

Run 13's first two rows are the first candidate of release 1.3, built at
commit 9397448 and signed off whole at both levels, also by ``make
signoff`` at commit ef15aa9, whose ``make handoff`` then failed its port
arcs on a slice scan input; its layouts were replaced. The next rows are
the record runs on the build of commit 207177c, the release run (``make
signoff``) at commit 7c2de92 on the same layouts, and the trial
metal-only change of ``eco/example`` on those layouts, judged by the
sign-off's ``frozen``, ``routing``, ``equiv`` and ``slack`` checks in a
configuration that is not committed. The slice's routing stage writes no
global-route overflow figure, so that column is empty for the slice.

Run 15's first four rows are the flow's own figures after the ECO of the
1 GHz trial and of each fix that its record describes (the slice's hold at
FF, the top's setup at SS); the later rows are the sign-off of release
1.5's layouts, the 1 GHz configurations whole with ``--record``, whose only
open items are the locked bench's run ``resets`` and the checks that
follow from it, and the 850 MHz configurations whole with the release bars.


Run 16 is release 1.6: the five RTL mends in a new layout (aaede7e RTL, af3185f flow), the slice signed off at 1 GHz, the top failing mutants at 25 of 30 (``runs/16_release_1_6.rst``).

Run 17 is release 1.7: the reroute guard's two open cases mended, the spine resized and the top's spares regrouped, in a new layout (0778dc3 RTL, 3c021b8 flow), with every level signed off at both grades (``runs/17_release_1_7.rst``). Its second top row is the 1 GHz release run with run 16's pending mutant row still in place, which failed ``mutants`` on that row alone.

Run 18 is release 1.8: the reroute guard quarantines at every reroute, in a new layout (9eebc60 RTL, 2e80a05 flow), with every level signed off at both grades (``runs/18_release_1_8.rst``). Its first row is the top's placement before the spare planner counted focus cells off the row bins, which stopped at the spare check with one cell 24.3 um from a group.

Run 19 is release 1.9: release 1.8's RTL in new layouts that keep the design rule manual's M2 and M3 spacing at short edges, which the sign-off's deck does not check (abc1fa1 and 1b95efd flow), with every level signed off at both grades (``runs/19_release_1_9.rst``). Its first three rows are the top with the abstract and pad mends: the first two, with the spare groups on the first and on the timing-driven placement, stopped at the finish's spare check (focus cells 26.3 and 27.0 um from a group, 24 um held), and the third (abc1fa1), whose figures are the flow's after the ECO, took 50.2% of the spine's tracks against 50%.
