# Multipath spray controller

The spray controller of a 1.6 Tb/s AI-fabric NIC picks a fabric path for
every packet that the NIC transmits and learns from every acknowledgment.
It holds 1,024 flows in eight identical slices (`spray_slice`) around a
crossbar in the top (`spray_top`), sprays each flow over six paths, cuts a
path's weight on marks and RTT rises, cuts the flow's rate when most paths
rise, and requests retransmissions from a 256-packet window of
acknowledgment bits. It is built in ASAP7 at 1 GHz and 850 MHz, from RTL to GDS.

<img src="runs/pictures/15_top.png" width="300" alt="spray_top layout: eight slices in two banks along the spine, with its worst 1 GHz setup path">

**Release 1.5 (run 15).** Release 1.5 takes release 1.4's change of
function into the RTL and the bench and closes the block at two speed
grades from one netlist and one pair of layouts: 1 GHz (`clk` 1.000 ns)
and 850 MHz (1.176 ns), both at SS 0.63 V 100 C with 5% OCV and 35 ps
uncertainty. `tb/` equals the specification's locked bench of 1.4, `ID`
keeps version 2 (`0x5350_0602`), and the port traces of the bench's twelve
runs equal release 1.4's line for line (`make port-trace`, reference
435cc4b with `eco/trimmed_cut/rtl.patch`). The flow closes the 1 GHz
constraints (`constraints/spray_*_1ghz.func.sdc`), and
`signoff/spray_slice_1ghz.toml` and `signoff/spray_top_1ghz.toml` judge
that grade, `signoff/spray_slice.toml` and `signoff/spray_top.toml` the
850 MHz one. Two RTL changes shorten the slice's scanner and update paths
without changing a cycle, and the slice's 1 GHz output budget keeps the
235 ps that the 850 MHz grade gives it (run 15).

The 1 GHz grade is not signed off. The locked bench fails its run `resets`
at a 1.000 ns clock on release 1.4's RTL as on 1.5's (a request left on a
port through the core reset breaks the bench's own usage rule 2), so both
1 GHz configurations end `SIGNOFF OPEN` with only that run and the checks
that need it open (`tb/pending`), and under the release bars an open item
fails. Every other check of both levels passes at 1 GHz: setup +46.3 ps in
the slice and +118.3 ps at the top, flat +42.8 ps, hold +9.8, +6.6 and
+7.0 ps, power 47.16 mW a slice and 385.8 mW for the block.
`tests/proposed/bench_reset_withdraws_traffic.patch` is the proposed
bench change, with which the twelve runs pass at both periods. The
850 MHz grade is signed off: `SIGNOFF PASS spray_slice` (setup +62.1 ps,
hold +9.8 ps, 44.05 mW) and `SIGNOFF PASS spray_top` (+227.7 ps, +6.6 ps,
359.69 mW for the block) with the release bars, on the same layouts
(run 15).

Each release builds and signs off from its own commit, and its sign-off
compares with the locked bench of its own day: 1.4 with `make signoff` at
435cc4b, 1.3 at 7c2de92, 1.2 at a713936, 1.1 at eb6ecff, 1.0 at 02d7744.
`eco/trimmed_cut` and `eco/release_1_3.sha256` stay as the record of 1.4,
whose change configurations are left at 435cc4b, since the change's patch
no longer applies to this tree's sources. `eco/release_1_5.sha256` holds
the checksums of 1.5's final DEFs and GDS for later changes.

**Release 1.4, commit 435cc4b.** Release 1.4 is release 1.3 with one
change of function made in the metal and via layers alone with spare
cells (`eco/trimmed_cut`): an acknowledgment with `trimmed` set cuts its
own path's weight also under flow-wide congestion, and register `ID`
reads version 2 (`0x5350_0602`). The RTL, bench, flow and settings of 1.3
stay as they are; the change lives in `eco/trimmed_cut` (RTL and bench
patch, change list of each level, port-trace list) and its own sign-off
configurations `signoff/spray_slice_trimmed_cut.toml` and
`signoff/spray_top_trimmed_cut.toml`. `make signoff` in a clean clone
builds release 1.3, checks it against `eco/release_1_3.sha256`, applies
the change at both levels, writes the changed slice's views and runs both
change configurations whole with the release bars: `SIGNOFF PASS
spray_slice_trimmed_cut` and `SIGNOFF PASS spray_top_trimmed_cut`, with
`frozen` passing at both levels (no cell added, removed, resized or
moved; `base_layers` and `clock_tree` kept), then the own checks on the
changed layouts (run 14, `runs/14_release_1_4.rst`). `make signoff` does
not run release 1.3's configurations; `make signoff-base` does.

**Release 1.3, commit 7c2de92.** Release 1.3 is the base for later
changes of function in the metal layers alone. Each slice carries 330
spare cells and the top 297, in groups of eleven (NAND2, NOR2, inverters,
AOI22 or OAI22, XOR2, a strong buffer, a scan flip-flop and a tie cell),
placed once after the first global placement and held to the GDS. The
post-route ECO has a metal-only mode (`make eco-metal-slice`, `make
eco-metal-top`) that applies a change list from `eco/` to a level's
released DEF and routes only the changed nets, and a trial change that
wires a spare inverter into a spare NAND2 passed the sign-off's `frozen`
check with `base_layers` and `clock_tree` held at both levels. The top's
hold repair now follows its cause, which takes its hold and delay cells
from 4,967 to 1,424, and with the slice's clock tree rebuilt the flat
clock skew at SS falls from 52.0 to 32.6 ps and the slice's SLVT
share from 14.6% to 7.6%. `make shift-traffic` runs traffic after
scan shift and both resets. The RTL, the function and the
locked bench are those of release 1.2: the bench's twelve runs give port
traces equal to release 1.0's line for line (`make port-trace`). Both
levels are built from the committed files in a clean clone with `make
signoff` and pass the sign-off command whole with its release bars and
the power goals (59.0 mW a slice, 490 mW for the block), the slice
(`SIGNOFF PASS spray_slice`) and then the top with its eight slices
(`SIGNOFF PASS spray_top`), in run 13 (`runs/13_release_1_3.rst`), and
two clean builds give the same DEFs. `tb/pending`, the one list of open
items, is empty. `make handoff` writes the views of both levels and
passes whole on the release layouts, after a first candidate of 1.3
failed its port arcs on a scan input, which a buffer beside each slice
scan input then closed (run 13). Releases 1.2 (commit a713936, run 10),
1.1 (commit eb6ecff, run 09) and 1.0 (commit 02d7744, run 08) still build
from their commits. What the checks leave out, and the weaknesses found,
are listed below.

## Targets and results

Release 1.5 against 1.4 (run 15; 1.5's layouts built at 58029a4, and
the sign-off figures from whole runs there). "Flat" means both levels
with extracted parasitics, all eight slices in place.

| Target | Limit | 1.4 (run 14, 850 MHz) | 1.5 at 1 GHz | 1.5 at 850 MHz |
|---|---|---|---|---|
| Setup at SS, sign-off | 0 ps | slice +17.1, top +164.8 ps | slice +46.3, top +118.3 ps | slice +62.1, top +227.7 ps |
| Setup at SS, flat | 0 ps | +5.7 ps | +42.8 ps | +218.8 ps |
| Hold at FF (and SS), sign-off | 0 ps | slice +9.5, top +7.0 ps | slice +9.8, top +6.6 ps | the same netlist and hold |
| Hold, flat, SS / FF | 0 ps | +8.6 / +8.5 ps | +7.0 / +7.3 ps | +7.0 / +7.3 ps |
| Clock insertion, flat, SS / TT / FF | 595 ps | 350.6 / 276.7 / 243.9 ps | 360.0 / 284.2 / 249.5 ps | the same |
| Clock skew, flat, SS / TT / FF | 100 ps | 32.6 / 28.6 / 35.7 ps | 33.0 / 31.9 / 39.5 ps | the same |
| Workload power, slice / block | 59.0 / 490 mW | 43.63 / 356.18 mW | 47.16 / 385.8 mW | 44.05 / 359.69 mW |
| SLVT share, slice / top / flat | 25% | 7.6 / 4.5 / 7.3% | 15.9 / 5.9 / 15.0% | one netlist |
| Static IR drop, slice / top | 0.7 / 2.3% | 0.491 / 0.561% | 0.607 / 0.617% | slice 0.579%, top 0.576% |
| Outline, slice / top | 17,700 / 184,100 um2 | 12,978 / 139,397 um2 | 13,311 / 143,644 um2 (slice 81.49 by 163.35 um, top 371.5 by 386.6 um) | one layout |
| Slice utilisation, routed | 54% (plan) | 57.0% | 57.0% | one layout |
| Top port budgets (ack, txreq, dec and rtx) | specification | 470, 530, 590 ps | 400, 451, 502 ps | 470, 530, 590 ps |
| Slice budgets outside, before inputs / after outputs | top's share | 70 / 80% | 70 / 76.5% (top uses at most 62.0% before inputs; slice 12.2% before outputs, flat) | 70 / 80% |
| Cells placed, flat | about 208,000 | 280,861 | 296,312 | one netlist |
| Hold and delay cells at the top | 2,092 | 1,424 (928 and 496) | 1,063 (841 hold, 222 lane delay) | one netlist |
| Spare cells, focus units and their logic within | slice 9, top 18 um (plan) | registers only: 13.4 / 25.5 um | logic included: 14.3 / 21.5 um (held to 17 / 24 um) | one layout |
| Mutants, all / control | 85% / 70% | slice 29/30, 17/20; top 27/30, 18/20 | not run (bench run `resets` open) | slice 28/30, 16/20; top 27/30, 18/20 |
| Line and branch coverage | 90% | 100% / 99.0% | not run (bench run `resets` open) | 100% / 99.0% at both levels |
| Bench runs | 12 pass | 12 pass | 11 pass, `resets` fails (locked bench) | 12 pass |
| Port traces against release 1.4 | equal | (reference) | 12 of 12 equal | one RTL |
| CI (`bash .ci/run`) | about 20 minutes, idle machine | not run | passed in 24.0 minutes on an idle machine (c018930) | (both grades in one run) |

Release 1.4 against 1.3 (run 14, `make signoff` at 435cc4b): slice setup
at SS +17.1 ps (1.3: +56.3 ps), flat func setup at SS +5.7 ps (1.3:
+45.0 ps); every other figure below is 1.3's to the digit on the changed
layouts: top setup +164.8 ps, hold slice +9.5 / top +7.0 / flat +8.5 ps,
clock insertion 350.6 / 276.7 / 243.9 ps and skew 32.6 / 28.6 / 35.7 ps
(SS / TT / FF), power 43.63 mW a slice and 356.18 mW the block, SLVT
7.3% flat, IR drop 0.491% slice and 0.561% top, 280,861 cells flat.
Mutants slice 29/30 and 17/20, top 27/30 and 18/20; coverage 100% lines,
99.0% branches. Spares used: 8 in the slice (322 left), 5 at the top (292
left); changed masks M1 to M5 and V1 to V4 at both levels (M5 only where
released wiring of a changed net was removed).

Release 1.3 figures come from run 13: the release sign-off and the own
checks of `make signoff` at commit 7c2de92, and `make handoff`, the drc
seeds and the trial metal-only change in a clone of 207177c on the same
layouts (equal DEFs). Release 1.2 figures come
from run 10 (commit a713936), 1.1's from run 09 (commit eb6ecff) and
1.0's from run 08 (commit 02d7744). "Flat" means both levels with
extracted parasitics, all eight slices in place.

Closed: both levels pass the sign-off whole with the release bars and
both power goals, every own check of `make signoff` and `make handoff`
passes, the ports keep release 1.0's cycles, and the trial metal-only
change passes `frozen`. Open: the weaknesses listed below, none of which
fails a check.

| Target | Limit | 1.0 (run 08) | 1.1 (run 09) | 1.2 (run 10) | 1.3 (run 13) | Where |
|---|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns | flat +27.9 ps; slice +36.2 ps; top +177.5 ps | flat +25.6 ps; slice +32.6 ps; top +145.0 ps | flat +44.9 ps; slice +55.0 ps; top +116.0 ps | flat +45.0 ps; slice +56.3 ps; top +164.8 ps | `make handoff` (flat); sign-off |
| Hold at FF (and SS) | 0 ps | flat +9.6 ps; slice +9.2 ps; top +10.3 ps | flat +10.1 ps; slice +9.8 ps; top +10.0 ps | flat +8.8 ps; slice +9.5 ps; top +8.7 ps | flat +8.5 ps; slice +9.5 ps; top +7.0 ps | same |
| Transmit request to decision, idle controller | 12 cycles | exactly 9 cycles | exactly 9 cycles | exactly 9 cycles | exactly 9 cycles | bench `latency`, sign-off |
| Sustained events per cycle, every request port offered on every cycle, each request's flow drawn at random from all flows, every result port ready | 3.6 | 3.917 (flows in turn) | 3.917 (flows in turn) | 3.917 (flows in turn) | 3.917 (flows in turn) | bench `workload`, sign-off |
| Power in the workload, slice (goal) | 59.0 mW | 69.1 mW | 74.5 mW | 43.5 mW | 43.6 mW | sign-off `power`, `goals` |
| Power in the workload, block (goal) | 490 mW | 570 mW | 613 mW | 355.7 mW | 356.2 mW | same |
| Clock insertion, `clk` to every flop and macro | 595 ps | 374.0 / 299.0 / 261.5 ps (SS / TT / FF) | 322.7 / 261.9 / 231.6 ps | 367.8 / 287.0 / 248.8 ps | 350.6 / 276.7 / 243.9 ps | `make handoff` (`flat_summary.txt`) |
| Clock skew over both levels | 100 ps | 41.8 / 33.1 / 31.7 ps | 33.5 / 34.9 / 40.9 ps | 52.0 / 35.9 / 33.3 ps | 32.6 / 28.6 / 35.7 ps | same |
| SLVT share | 25% | slice 9.3%, top 2.7%, flat 8.7% | slice 8.3%, top 2.7%, flat 7.6% | slice 14.6%, top 4.2%, flat 13.6% | slice 7.6%, top 4.5%, flat 7.3% | `make slvt-share` |
| Slice outline (goal) | 17,700 um2 | 17,611 um2 (93.85 by 187.65 um) | 13,545 um2 (82.24 by 164.70 um) | 12,978 um2 (80.51 by 161.19 um) | 12,978 um2 (80.51 by 161.19 um) | sign-off `goals` |
| Top outline (goal) | 184,100 um2 | 183,213 um2 (419.9 by 436.3 um) | 145,249 um2 (371.5 by 391.0 um) | 139,397 um2 (364.6 by 382.3 um) | 139,397 um2 (364.6 by 382.3 um) | sign-off `goals` |
| Slice utilisation | 54% | 55.8% placed, 56.4% routed | 55.4% placed, 56.7% routed | 55.3% placed, 57.2% routed | 55.1% placed, 57.0% routed | `make check-floorplan`; sign-off |
| Channels between slices | 12 um | 11.6 um | 11.07 um | 11.07 um | 11.07 um | top floorplan |
| Spine wires on M4 and M6 | half the tracks | 45.9% (M6 alone 48.8%) | 47.0% (M4 47.7%, M6 47.6%) | 44.0% (M4 44.9%, M6 46.4%) | 45.5% (M4 44.9%, M6 49.0%) | `make spine-tracks` |
| Slice port budgets (top's share) | inputs 70%, outputs 80% | top 58.3% before inputs; slices 12.8% before outputs | top 60.1% before inputs; slices 12.2% before outputs | top 60.3% before inputs; slices 10.0% before outputs | top 57.7% before inputs; slices 10.2% before outputs | `make handoff` (flat) |
| Static IR drop | slice 0.7%, top 2.3% | slice 0.648%, top 0.52% (VDD), 0.83% (VSS) | slice 0.643%, top 1.00% (VDD), 0.85% (VSS) | slice 0.491%, top 0.560% (VDD), 0.535% (VSS) | slice 0.491%, top 0.561% (VDD), 0.536% (VSS) | sign-off |
| Slice routing layers | M1 to M5 | signals M2 to M5, supply pins M6 | same | same | same | flow |
| Top routing layers | M1 to M7, M8/M9 power | as planned | as planned | as planned | as planned | flow |
| Mutants caught, all / control | 85% / 70% | slice 29/30, 18/20; top 30/30, 20/20 | slice 28/30, 18/20; top 27/30, 19/20 | slice 28/30, 17/20; top 27/30, 18/20 | slice 28/30, 17/20; top 27/30, 18/20 | sign-off |
| Line and branch coverage | 90% | 100% / 99.5% (slice), 100% / 99.7% (top) | the same | 100% / 99.0% (slice and top) | 100% / 99.0% (slice and top) | sign-off |
| Standalone SDC against the project's | 1 ps | within 0.002 ps | within 0.002 ps | within 0.001 ps | within 0.002 ps | `make handoff-check` |
| Shift views against flat timing | 1 ps (own bar) | no scan arcs | MISS: 3 of 204 arcs beyond, widest 1.58 ps | widest gap 0.55 ps, every scan port timed in both | widest gap 0.53 ps, every scan port timed in both (first candidate: MISS, 2.53 ps at scan_in[7]) | `make handoff-arcs` |
| Cells | about 208,000 (estimate) | 389,688 placed flat | 319,515 placed flat | 290,815 placed flat | 280,861 placed flat, spares included | `make slvt-share` |
| Flip-flops and clock gates, slice / top | none | 12,556 and 256 / 8,693 and 0 | 7,190 and 128 / 8,693 and 0 | 7,198 and 181 / 8,693 and 109 | 7,198 and 181 / 8,693 and 109, besides 30 / 27 spare flops | synthesis |
| Spare cells, about 1% of each level's cells | slice about 330, top about 300 | none | none | none | slice 330 (1.05%), top 297 (1.12%) | `reports/spares.txt` |
| Farthest logic cell from a spare group | slice 20 um, top 40 um | none | none | none | slice 17.5 um, top 34.3 um | same |
| Hold and delay cells at the top | 2,092 (derived in run 11) | not counted | 1,378 | 4,967 | 1,424 (928 hold, 496 lane delay) | `reports/eco_hold.txt` |
| Trial metal-only change, sign-off `frozen` with `base_layers` | pass | none | none | none | 27 of 27 at both levels, `nets_rerouted` 2 | trial configuration (run 13) |
| Register files | 64 (plan) | 56 | 64 | 64 | 64 | floorplan |
| Port traces against release 1.0, twelve bench runs | equal | (reference) | 12 of 12 equal | 12 of 12 equal | 12 of 12 equal | `make port-trace` |
| Scan shift cycles a pattern | none | 6,816 | 4,133 | 4,137 | 4,137 | `make scan-flush` |
| Traffic after scan shift and both resets, port trace against the run from X | equal | not run | not run | equal, 41,979 lines (at cea8c0d) | equal, 41,979 lines | `make shift-traffic` |

## Not checked, and weaknesses

* Release 1.5: the 1 GHz grade is not signed off. The locked bench fails
  run `resets` at 1.000 ns (on 1.4's RTL too), which leaves the 1 GHz
  bench, coverage, mutant and gate-level checks open and the top's levels
  check with them (`tb/pending`); under the release bars the 1 GHz
  configurations fail. The proposed bench change is in `tests/proposed/`.
  The coverage and mutant bars are measured at 850 MHz on the same RTL.
* Release 1.5: seven mutant survivors are real faults that the locked
  runs miss (slice 6, 104 and 106; top 7, 10, 93 and 99); the
  proposed runs that catch them are in
  `tests/proposed/bench_survivor_cases.patch` and listed in `tb/pending`.
  Four more are argued invisible at the ports, not proved (run 15).
* Release 1.5: the spare groups hold the likeliest units' logic within 17
  um in the slice and 24 um at the top, not the planned 9 and 18 um, which
  took 84 and 40 groups (2.8% and 1.7% of the cells) and still lost cells
  to timing-driven placement. The trial metal-only change passed `frozen`
  in the slice; at the top its router left three end-of-line markers on
  M2 at the spare inverter's pins, so it stopped (run 15).
* Release 1.5: the slice's SLVT share is 15.9% (1.3: 7.6%), within the
  25% limit; the 1 GHz period needs the faster cells on the scanner,
  update and bypass cones. Flat clock skew at FF rose from 35.7 to 39.5
  ps, and the slice's IR drop at 1 GHz is 0.607% of its 0.7% share.
* Release 1.5: the `make signoff` run in the clean clone at 58029a4 was
  given `--release --record`, which the command refuses; its own checks
  passed, and the sign-off runs were made again, the 1 GHz ones whole with
  `--record` and the 850 MHz ones whole with `--release` (run 15). The
  1 GHz configurations were not run under the release bars, which their
  open items fail by construction.
* Release 1.4: no CI time was recorded (run 14).
* The drc runs the kit's deck on a fifth of the windows in each draw; run
  15 ran the release draw at both levels and no further seed.

* Power is an estimate of a particular kind. The register file's model
  charges a fixed energy to every edge of its clock pins, with no
  condition on its enables, and the limits add 3 mW to each instance.
  Most of release 1.2's saving comes from edges that the model charged
  although nothing was read or written (integration notes, Power). The
  activity comes from a run without cell delays, so glitches are left
  out.
* Hold at the top is +7.0 ps at FF at sign-off (+8.7 ps in release 1.2),
  on the input budget of a transmit request bit, and +11.1 ps at SS on the
  lane paths into the merge FIFO rows, now that the repair stops at the
  flow's margins and no longer pads. Flat timing reads +8.5 ps at FF and
  +8.6 ps at SS, on lane paths.
* The block's workload power is 356.2 mW, 0.5 mW above release 1.2's:
  the slice's clock tree, rebuilt in run 12, takes 0.06 mW more a slice,
  and the top's own power fell by 0.16 mW. The slice's tree power was not
  worked on.
* The slice's post-route ECO still adds hold cells to ends that meet its
  5 ps margin (152 in release 1.3, with +8.1 ps at FF before it), which
  the top's repair no longer does. It was left so, since the slice's
  sign-off hold of +9.5 ps partly rests on them.
* The top's hold target of run 11 (2,092 hold and delay cells) is met with
  1,424, but it took four builds in run 11 where three were planned. The
  flat skew at SS is 32.6 ps, near 1.1's 33.5 ps, but at FF it rose from
  33.3 to 35.7 ps, since the top's tree is balanced at SS and its
  flip-flops run ahead of the slices' at FF.
* Spare cells: the groups meet the reach over every row (16.2 of 20 um in
  the slice, 30.6 of 40 um at the top, run 15). The spare flops are held by their `LOCKED` placement and the flow's own
  count, not by `dont_touch`, which would stop the tree builder. Their
  clock pins are tied low, so a change that uses one adds a clock wire
  from a leaf net and must check that leaf's skew.
* The metal-only mode routes a changed net whole, so its released wires
  move too. It does not check the held clock nets against their
  non-default spacing (the sign-off's routing check holds them to the
  LEF's spacing only), repairs no timing, writes no slice views after a
  slice change, and cannot rewire ports. Only the trial change of
  `eco/example` has been made, with `frozen`, `routing`, `equiv` and
  `slack` run on it (run 13), and `make eco-rtl` has been run only on a
  comment-only patch (both netlists as released) and on one that does not
  apply (stopped).
* The slice's LVT recovery after routing (20 ps) and the ECO's 45 ps
  setup margin were each set from single runs (run 12). The share of SLVT
  cells is sensitive to small changes before routing (7.8% to 12.6% in
  run 12's trials).
* Mutants that the locked bench misses: at the slice, the stored bit 7
  of cursor row 46 and the write-back register stuck valid; at the top,
  a flow-state data bit, cursor rows 95 and 69, and the register port's
  read-data gate always enabled. `make flow-rows` and `make read-hold`
  catch all of them (`make flow-rows-probe`, `make read-hold-probe`). One
  top survivor, an inverted clock at one result FIFO entry's gate, is
  argued to be unreachable from the ports (verification plan, Mutants),
  and 1.0's three argued slice survivors remain.
* Both resets must follow every return from scan shift, and
  `reg_rst_n` must have acted before `rst_n` rises. The shifted register
  port can hold a write in flight, and a core reset that ends first lets
  the core perform it (integration notes, Resets). `make shift-traffic`
  runs traffic on the final netlists after one shift pattern with its
  reset flops held released. It does not shift the RTL or capture between
  shifts, and the exact bound of three `reg_clk` edges was not run.
* One earlier commit message (29eb154) names the equivalence tool, which
  the tools rule keeps to `tools/`. The history is not rewritten, because
  the commit ids of the releases and of every record after them would
  change.
* The drc runs the kit's deck on a fifth of the windows in each draw. Run
  13 ran both levels with the release's draw and two further seeds,
  all clean, which cover 543 of the top's 1,443 windows and 74 of
  the slice's 153. LVS traces metal and vias to the cells' pins and extracts
  no devices, since the kit has no LVS deck.
* The top is signed off with the slices' Liberty views. Flat timing is the
  own check of `make handoff` and `make flat-timing`, which the command
  does not run.
* The slice's routing stage writes no global-route overflow figure; its
  detailed route ends with no marker.
* The slice's proof against the RTL leaves 21 of 22,912 compare points
  (the selector's 15 compare flags and six scoreboard limit and
  write-back bits, in the record run) to 20,000 random cycles.
* Rerouted offsets are predicted only where the bench knows when the
  event reached the update stage, which leaves out the random and
  register runs. The LFSR's 131 steps from reset to the first ready edge
  were fitted to the simulation, not traced through the reset chain. The
  register port's held-request mutant shows at two neighbouring `rst_n`
  phases of the `resets` run only.
* The Liberty views hold no derate on their delay arcs, so the level
  above applies its own OCV (integration notes, Derates). The top's
  abstract was read back but not routed against. The func views' hold
  gaps against flat timing are not held to a bar.
* The cell count is about 1.35 times the plan's estimate as
  placed (280,861 against 208,000) and 1.07 times at synthesis
  (223,512). `PATHS` stays 6, the lowest setting and the nearest to it.
* The sustained rate is measured only with the workload named in its row
  of the targets table. No run gives it for events of one flow in a row.
* The cursor and limit rules rely on interface usage rule 4 (PSNs within
  2,048 of the floor).
* The locked `cells` limits (48,000 slice, 32,000 top) are twice the
  requirements' estimates (24,000 and 16,000). Nothing fails on them.

## RTL freeze

The RTL of release 1.0 was frozen at commit 6b1596a. After it, an RTL
change needs a reason from a report, a review or a failing test, written
in its commit message. Release 1.1 changes the RTL for the area recovery:
the flow state in a register file (dc6b24e, with its assertion fixed in
228dfc6), the slice queue of 16 events (12f2b41), each reviewed against
the plan (`doc/design_review.rst`, Review of release 1.1). Release 1.2
changes it for power: clock gates on each register-file port with
class-based enables and write marks (dc3fa5c, 1501f70), on the slice's
stage registers, result FIFO entries and queue slots (2babe2d), and on the
top's merge FIFO rows, lane registers, configuration, three counters and
read-data register (d4a14f4, 3069a49), reviewed in the same way (Review
of release 1.2). Release 1.3 leaves the RTL as it is: its spare
cells, hold repair and checks are in the flow and the tests.

## Building

`make` targets build each level in stages, each restarting from the last
stage's database in `build/`:

* slice: `synth-slice floorplan-slice place-slice cts-slice route-slice
  eco-slice finish-slice views-slice`
* top: `synth-top floorplan-top place-top cts-top route-top eco-top
  finish-top views-top` (needs the slice's views)
* own checks: `check-placed-slice equiv-slice check-floorplan flat-timing
  clock-insertion spine-tracks slvt-share scan-flush xcheck`
* unit tests and probes: `bypass-probe` (the flow-state read assertion
  seen to fail), `access-probe` (the register-file access assertions seen
  to fail), `queue-full` and `queue-full-probe` (a full slice queue),
  `flow-rows` and `flow-rows-probe` (every address and bit of the flow
  state and the cursor), `read-hold` and `read-hold-probe` (register read
  data held through the acknowledge), `port-trace` and `port-trace-probe` (port traces
  of the bench's runs against release 1.0, `TRACE_REF`), `shift-traffic`
  and `shift-traffic-probe` (traffic on the final netlists after a scan
  shift and both resets, against the same run from X, `SHIFT_RESETS` for
  the order of the resets), `spares-probe`
  (the finish stage's spare-cell count seen to fail)
* hand-off: `handoff`, and its parts `handoff-files handoff-sdc
  handoff-check handoff-flat handoff-arcs`
* metal-only ECO: `eco-metal-slice eco-metal-top` with `ECO=eco/NAME`,
  and `eco-rtl` with `ECO=eco/NAME`, which applies `eco/NAME/rtl.patch` to
  a copy of the sources and synthesises both levels from it
* `model` runs the protocol models (outside CI, needs the `rumur` package).

The ECO stage (`flow/eco.tcl`) starts from the routed database of either
level. It extracts the wires, repairs slew, load, fanout, setup and hold in
both modes at the slow and fast corners, routes again only the nets that
changed, refills, and writes `eco.odb`, `eco.def` and `eco.spef`. Every
added, resized or moved cell and every changed net is listed in
`reports/eco_changes.txt`, with the slacks before and after in
`reports/eco_figures.txt`.

A metal-only ECO starts from a level's final DEF. `make eco-metal-slice
ECO=eco/NAME` (or `eco-metal-top`) applies the change list
`eco/NAME/spray_slice.changes` (or `spray_top.changes`), routes only the
nets it names and writes the DEF, database, netlist, parasitics and GDS
into `build/eco/NAME/spray_slice/` (or `spray_top/`), while the release's
own build folder is left as it is. The change list, what the mode holds
and how a change is judged are described in the integration notes
(*Multipath spray controller: integration*, section Metal-only changes).
`eco/example` holds a function-neutral example for each level.

`make finish-top` builds both levels from RTL to GDS, with the slice's
views, in about 8 minutes on 8 threads (run 15). `make signoff` is the
release run: it builds both levels, runs the sign-off command whole with
its release bars on `spray_slice_1ghz`, `spray_top_1ghz`, `spray_slice`
and `spray_top` (slice `-j 8`, top `-j 12`), each even when one before it
fails, then the own checks, and fails if any of them did. A release
compares its figures with `runs/signoff.csv`, which a run of its own with
`--record` renews. In run 15 a whole slice run took about 30 minutes and
a whole top run about 55, most of it in the top's drc, and the own
checks about 50 minutes. `make path-pictures` draws each level's worst 1 GHz
setup path over its layout.

`make handoff` fills `build/handoff/` from the final layouts of both
levels: the GDS, netlists, parasitics, abstracts and Liberty (slow,
typical and fast, and for the top also of mode `shift`) of both levels,
the project SDCs of both grades, a standalone SDC for each level, mode
(`func`, `func_1ghz`, `shift`) and corner with
the clock arrival folded into every port delay, the flat timing reports with a summary of each slice's boundary
paths against its budget, and a table of the top's Liberty beside flat
timing. `handoff-check` fails unless the standalone SDCs give the same
worst setup and hold slacks and every port's slack as the project's within
1 ps, and `handoff-arcs` fails unless the top's shift views time every
scan port within 1 ps of flat timing. The package is copied ahead of the
checks, so a failing check leaves it in place. The
integration notes (`doc/integration.rst`) describe the views. The
whole-die timing sessions take about 6.5 GB each and run two at a time.

## Continuous integration

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the bench with its coverage and mutants at both levels in both
grades, the slice through placement with its own checks and the
equivalence proof, and the early sign-off of both levels. The 850 MHz
function runs are there because the locked bench fails one run at 1 GHz
(`tb/pending`), so the coverage and mutant bars are measured at 850 MHz
meanwhile. The parts run in three lanes of four threads:

| Lane | Parts, in order | Threads |
|---|---|---|
| 1 | top bench, coverage and mutants, 1 GHz | 4 |
| 2 | top bench, coverage and mutants, 850 MHz | 4 |
| 3 | slice synthesis and placement, then the slice's early sign-off beside the slice's own checks and proof and the top's synthesis and early sign-off, then the slice's function runs of both grades | 4, then 2 and 1, then 4 |

Each part writes its log to `build/ci/logs/` and prints one line with its
verdict and time, and the tail of its log when it fails. The 1 GHz function
parts end `SIGNOFF OPEN` (exit 0) while their only failures are the
pending bench run and what follows from it.

The last clean-clone run, at commit c018930 (release 1.5's layouts and
checks) with `bash .ci/run` and an empty HOME, passed in 24.0 minutes
(1,437 s) on an otherwise idle machine, above the 20 minutes aimed at,
since both grades run the whole function set while the 1 GHz bench run is
open (lanes: top 1 GHz 411 s, top 850 MHz 1,050 s, slice placement 132 s,
then the slice's early sign-off 306 s beside its checks 136 s and the
top's early sign-off 268 s, then the slice function runs 310 s and
591 s). An earlier run at 6a02ee4 beside the release sign-off passed in
77.4 minutes. Release 1.3's took 10.4 minutes idle at 46a77a7 with one
grade.

## Tools

* `signoff`, the machine's sign-off command, is required. Its
  configuration is in `signoff/`, and only SIGNOFF PASS is signed off.
* Synthesis, place and route, simulation and equivalence run on the tools
  that `tools/README.rst` names, with their versions and the step each one
  runs. Only `tools/` names them.
* Open tools: OpenROAD (`openroad`, `sta`) for the own checks and
  pictures, KLayout for the GDS merge, Verilator for the bench, and rumur
  for the models.

## Documents

* `doc/spec.rst`: the specification, with its floorplan, clocking and the
  derivation of the main sizes.
* `doc/interface.rst`: ports, words, registers, resets and usage rules.
* `doc/integration.rst`: views, pins and budgets, clock, resets, scan and
  power for the chip team that takes the block.
* `doc/design_review.rst`, `doc/models.rst`, `doc/verification.rst`.
* `runs/index.rst`: the table of runs and their records.
