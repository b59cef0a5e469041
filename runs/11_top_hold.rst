Top hold cells at the merge FIFO rows
=====================================

Runs: four builds of the top with ``make finish-top``, each from the
release 1.2 floorplan and slice views, then ``make clock-insertion`` and
``make flat-timing`` on the layouts named below. The release 1.2 figures
were read from its own build, whose clock insertion gave the release's
52.0 ps at SS again, and its hold cells were counted with the stage
report that the builds use. The fourth build, built again at commit
cb1ebe4, gave the same DEF and SPEF.

Cause
-----

We read the hold paths into the rows at FF on the extracted layout of
release 1.2 and the clock arrival at every gate and row. A typical one,
from ``report_checks -path_delay min -format full_clock_expanded``:

.. code-block:: text

     90.9 ^ clkbuf_leaf_0_clk/Y (BUFx6f_ASAP7_75t_SL)
     93.2 ^ u_slice0/clk (spray_slice)
    240.8 v u_slice0/dec_result[3] (spray_slice)
    269.6 v hold5220/Y (HB2xp67_ASAP7_75t_L)
    ...
    179.1 ^ clkbuf_leaf_5_clk/Y (BUFx6f_ASAP7_75t_SL)
    197.0 ^ ...g_row[1].u_row_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    238.3 ^ ...g_row[1].row_data[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -8.5   clock reconvergence pessimism
     24.4   slack (MET)

The launch and capture clocks part at the second trunk level, 60 ps from
the port. The slice pin hangs on one leaf buffer below it, and the gates
hang five levels further down, where the trunk waits for the slice's
largest insertion from its views (200 ps at SS, 130.5 ps at FF). Flat
timing of the same path shows where the bit starts:

.. code-block:: text

    199.6 ^ u_slice0/u_dec_fifo.out_result[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
    240.8 v u_slice0/dec_result[3] (spray_slice)

The result FIFO outputs that launch the lane bits sit earlier in the
slice's tree than its largest insertion. Over all 1,040 of them and the
4,160 column rows, the rows' late arrival is on average 20.6 ps after
theirs at SS (352.3 against 331.7 ps) and 3.3 ps after at FF (230.1
against 226.8 ps). On this path the row is 16.9 ps late nominally, the
derates on the unshared branches take 13.4 ps after the reconvergence
credit, and with the 10 ps uncertainty and 5.6 ps of hold time that leaves
the bit's 41.2 ps 4.6 ps short. Across the 4,160 paths from the slices
into the rows, the slack without hold cells has a standard deviation of
12.2 ps at FF. The rows' capture clock varies by 4.9 ps of it, and the
bit's way from the launching clock to the row by 11.7 ps.

Three things in the flow then multiplied the cells. The repair added cells
at each row, 3,598 for 1,040 bits. The placement and global-route
estimates put the rows' clock 11 to 37 ps later than extraction at FF, and
the slice pins 11 to 24 ps later, so the rows got cells for slack they
had. And the repair padded ends that already met its margin, against
coupling that no check of the project reads. The ECO of release 1.2 found
no end short of its margin and still added 459 hold cells, for 455 ends
that met it narrowly.

After the ECO of release 1.2 the paths from the slices into the rows had
at least 18.9 ps of hold slack at FF, against the ECO's margin of 5 ps.

Target
------

From the hold report of release 1.2 after the ECO, extracted, at FF:

* 4,967 hold cells, of which 3,598 are driven by a slice's result pin and
  reach merge FIFO rows alone. The other 1,369 stay as they are.
* With its hold cells taken out, each lane bit's worst row slack. 723 of
  the 1,040 bits fall below the ECO's 5 ps (842 below the tree stage's
  10 ps), and the worst by 19.4 ps, which one delay cell covers.

The target is 1,369 + 723 = 2,092 hold and delay cells after the ECO, and
2,409 if every bit took one.

Attempts
--------

1. Slice clock pins evened out by sizing their leaf buffers, and every
   gate whose registers came later than the median gate's given a
   stronger gate. The gate sizes moved the rows earlier and the mean
   register arrival with them, so the port budgets, which follow that mean,
   took 400 more cells at the ingress registers. Not kept.
2. The pins as in 1, and one delay cell ahead of the rows for each bit
   short of the margin after the tree (448). Global routing still added
   2,130 cells.
3. As 2, with estimates from the extraction rules after the tree and after
   global routing (572 delay cells). The ECO still added 781 cells, all of
   them padding.
4. As 3, with hold repair stopping at the margin (commit cb1ebe4). This
   is one build more than the three attempts that were planned, made
   after the third build's log showed the padding.

Hold cells after each stage (``reports/*_hold.txt``), with lane delay
cells in brackets:

=========  =====  =============  =============  =============  =============
Stage      1.2    1              2              3              4
=========  =====  =============  =============  =============  =============
Place      6      6              6              6              6
Tree       2,043  1,783          1,495 (448)    1,152 (572)    848 (572)
Route      4,508  4,266          3,625 (448)    2,169 (572)    969 (572)
ECO        4,967  4,960          4,289 (448)    2,950 (572)    971 (572)
=========  =====  =============  =============  =============  =============

=================================  ===========  ========  ========  ========  ========
After the ECO                      1.2          1         2         3         4
=================================  ===========  ========  ========  ========  ========
Hold and delay cells               4,967        4,960     4,737     3,522     1,543
On lane paths                      3,598        3,189     3,401     2,264     774
Elsewhere                          1,369        1,771     1,336     1,258     769
Setup at SS (ps)                   +109.0       +99.4     +109.9    +157.2    +183.8
Hold at FF (ps)                    +8.8         +8.4      +8.8      +8.9      +5.5
Cell area (um2)                    5,288        5,286     5,263     5,115     5,000
Flat skew at SS, TT, FF (ps)       52.0, 35.9,  46.5,     48.4,     47.9,     48.8,
                                   33.3         33.3,     32.1,     32.3,     32.5,
                                                30.5      30.5      31.1      30.2
=================================  ===========  ========  ========  ========  ========

Build 4 meets the target with 1,543 cells. 572 of the 1,040 bits carry a
lane delay cell, and 202 hold cells still sit at single rows, for bits
whose need showed only after the tree. ``make flat-timing`` passes with
setup +44.9 ps at SS (as in release 1.2, a path inside slice 7) and hold
+5.3 ps at SS and +6.3 ps at FF, against +21.3 and +8.8 ps. Hold now sits
at the flow's margins, where release 1.2 kept the padding on top.

Skew
----

Within one slice at SS, from its earliest register-file clock pin to its
latest flip-flop, the arrivals span 41.9 ps, in release 1.2 and in build 4
alike. The rest of the flat skew is the spread of the slices' first
arrivals. In release 1.2 the slice clock pins lay 7.7 ps apart (141.4 to
149.1 ps), in build 4 3.3 ps (146.2 to 149.5 ps). Each slice also reaches
its first register up to 3.5 ps later when its pin sees a slower edge:
slices 2 and 3 hang on a BUFx4 and start at 176.7 ps after their pin,
slices 6 and 7 at 173.2 ps. The top's flip-flops lie between 339.4 and
366.9 ps, within the slices' span. The flat skew at SS therefore cannot
come below 41.9 ps from the top, and 33.5 ps needs the slice's own tree.
Sizing the pins' buffers for the pin plus the slice's insertion at the
pin's edge, rather than for the pin alone, would take build 4 from 48.8
toward 42 ps. That was not built.

Sign-off
--------

``signoff run signoff/spray_top.toml --only slack``, ``--only power`` and
``--only clocks,electrical`` on build 4, each with an output folder of its
own:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 128 s
           note: timed by the project's Liberty views as given, not flat: spray_slice
   figures: period_ns=1.176 setup_slack_ns=0.19444 hold_slack_ns=0.007089
   PASS  power        4 of 4 items passed, 166 s
   figures: power_mw=7.1627
   PASS  electrical   13 of 13 items passed, 130 s
   PASS  clocks       16 of 16 items passed, 348 s

Setup reads +194.4 ps and hold +7.1 ps, against +116.0 and +8.7 ps in
release 1.2. The top's own power in the workload is 7.16 mW against
7.32 mW, the clock tree's 1.37 mW as before and the combinational part
2.96 mW against 3.08 mW.

Not done
--------

The rows' clock was not moved toward the result flip-flops' at SS, the
lateness that the tree's target leaves. Build 1 showed the cost of moving
rows alone: the mean register arrival, which the port budgets follow,
moved with them, and the ingress registers took 400 more hold cells. Rows,
lane registers and ingress registers would have to move together, and the
top's requests into the slices would then be checked for hold. By the
release 1.2 slack without hold cells, rows 7 ps earlier at FF (about 10 ps
at SS) would leave 418 of the 1,040 bits short of the margin at FF instead
of 723.

No other check of the sign-off ran on build 4: neither the gate-level
simulation nor the equivalence of the netlist, nor the routing and drc
checks. Every gate and enable is as in release 1.2, and the cells fell by
3,881. The slice's ECO pads too (216 hold cells in release 1.2 with no
end short of the margin), which is for the slice's flow. Bits that become
short only after global routing get hold cells at each row, since the lane
delay cells are placed only after the tree.
