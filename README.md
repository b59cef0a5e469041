# Multipath spray controller

The spray controller of a 1.6 Tb/s AI-fabric NIC picks a fabric path for
every packet that the NIC transmits and learns from every acknowledgment.
It holds 1,024 flows in eight identical slices (`spray_slice`) around a
crossbar in the top (`spray_top`), sprays each flow over six paths, cuts a
path's weight on marks and RTT rises, cuts the flow's rate when most paths
rise, and requests retransmissions from a 256-packet window of
acknowledgment bits. It is built in ASAP7 at 850 MHz, from RTL to GDS.

<img src="runs/pictures/06_top.png" width="300" alt="spray_top layout: eight slices in two banks along the spine">

**Signed off.** Both levels were built from the committed files and pass
the sign-off command whole: the slice (`SIGNOFF PASS spray_slice`, 27
checks, run 06 from a clean clone at commit 760a29e) and then the top with
its eight slices (`SIGNOFF PASS spray_top`, 29 checks, run 06 from a clean
clone at commit aabac47). `signoff/pending` is empty. What the sign-off's
checks leave out, and the weaknesses found, are listed below.

## Targets and results

Figures come from the runs named beside them (`runs/index.rst`). "Flat"
means both levels with extracted parasitics, all eight slices in place.
The own checks ran on run 06's layouts at commit aabac47.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns | flat +55.9 ps; slice sign-off +64.0 ps; top sign-off +183.5 ps (slices by their views) | `make flat-timing`; run 06 sign-off |
| Hold at FF (and SS) | 0 ps | flat +5.6 ps (top inputs); slice sign-off +9.1 ps; top sign-off +7.7 ps | same |
| Transmit request to decision, farthest slice | 12 cycles | 9 cycles | bench `latency`, run 06 sign-off |
| Sustained events per cycle, flows spread evenly | 3.6 | 3.917 | bench `workload`, run 06 sign-off |
| Clock insertion, `clk` to every flop and macro | 595 ps | 382.7 ps (SS), 305.0 ps (TT), 268.1 ps (FF) | `make clock-insertion` |
| Clock skew over both levels | 100 ps | 44.9 ps (SS), 35.1 ps (TT), 33.0 ps (FF) | same |
| SLVT share | 25% | slice 11.7%, top 2.6%, flat 10.7% | `make slvt-share` |
| Slice utilisation | 54% | 55.1% at floorplan, 56.1% routed | `make check-floorplan`; run 06 sign-off |
| Channels between slices | 12 um | 11.6 um | run 06 (top floorplan) |
| Spine wires on M4 and M6 | half the tracks | 47.0% (M6 alone 49.1%) | `make spine-tracks` |
| Static IR drop | slice 0.7%, top 2.3% | slice 0.648%, top 0.52% (VDD), 0.83% (VSS) | run 06 sign-off |
| Slice routing layers | M1 to M5 | signals M2 to M5, supply pins M6 | run 06 |
| Top routing layers | M1 to M7, M8/M9 power | as planned | run 06 |
| Mutants caught, all / control | 85% / 70% | slice 27 of 30 / 17 of 20, top 27 of 30 / 18 of 20 | run 06 sign-off |
| Line and branch coverage | 90% | 100% / 99.5% (slice), 100% / 99.7% (top) | run 06 sign-off |
| Cells | about 208,000 (estimate) | 384,348 placed flat (334,237 synthesized over both levels) | `make slvt-share`; run 06 sign-off |

## Not checked, and weaknesses

* The top's drc runs the kit's deck on a fifth of the die's 10 um windows
  (370 of 1,848), drawn by the command. LVS traces metal and vias to the
  cells' pins and extracts no devices, since the kit has no LVS deck.
* The top is signed off with the slices' Liberty views. Flat timing is the
  own `make flat-timing`, which the command does not run.
* Flat hold at the fast corner is 5.6 ps, on the top's own input
  registers, and 7.7 to 9.1 ps in the sign-off at either level.
* The east column's slices see 63.7% of the period used outside their
  inputs, over the 60% port budget, with 221 ps of slack left. The budget
  should be 65% outside on inputs at the next slice build (run 06 record).
* Two surviving mutants are gaps of the bench: the scanner's lower-half
  leaves 220 and 234 at the top, and a source's `in_use[2]` bit in the
  slice (`doc/verification.rst`).
* The cell count is about 1.8 times the plan's estimate. Flip-flops
  dominate (flow registers, queues, merge FIFOs), and `PATHS` moves the
  total only about 6% a step, so `PATHS = 6` gives 56 register files, not
  64 (run 01).
* With four events of one flow in a row the RTL sustains 3.45 events a
  cycle. The 3.6 target holds for flows spread evenly.
* The cursor and limit rules rely on interface usage rule 4 (PSNs within
  2,048 of the floor).
* The locked `cells` limits (48,000 slice, 32,000 top) are twice the
  requirements' estimates (24,000 and 16,000). Nothing fails on them.

## RTL freeze

The RTL is frozen at commit 6b1596a. After it, an RTL change needs a
reason from a report, a review or a failing test, written in its commit
message.

## Building

`make` targets build each level in stages, each restarting from the last
stage's database in `build/`:

* slice: `synth-slice floorplan-slice place-slice cts-slice route-slice
  finish-slice views-slice`
* top: `synth-top floorplan-top place-top cts-top route-top finish-top`
  (needs the slice's views)
* own checks: `check-placed-slice equiv-slice check-floorplan flat-timing
  clock-insertion spine-tracks slvt-share scan-flush xcheck`
* `model` runs the protocol models (outside CI, needs the `rumur` package).

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the bench with its mutants at both levels, the slice through
placement with its own checks and the equivalence proof, and the early
sign-off of both levels.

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
* `doc/design_review.rst`, `doc/models.rst`, `doc/verification.rst`.
* `runs/index.rst`: the table of runs and their records.
