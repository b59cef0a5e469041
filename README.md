# Multipath spray controller

The spray controller of a 1.6 Tb/s AI-fabric NIC picks a fabric path for
every packet that the NIC transmits and learns from every acknowledgment.
It holds 1,024 flows in eight identical slices (`spray_slice`) around a
crossbar in the top (`spray_top`), sprays each flow over six paths, cuts a
path's weight on marks and RTT rises, cuts the flow's rate when most paths
rise, and requests retransmissions from a 256-packet window of
acknowledgment bits. It is built in ASAP7 at 850 MHz, from RTL to GDS.

<img src="runs/pictures/07_top.png" width="300" alt="spray_top layout: eight slices in two banks along the spine">

**Signed off.** Both levels are built from the committed files and pass
the sign-off command whole: the slice (`SIGNOFF PASS spray_slice`, 27
checks) and then the top with its eight slices (`SIGNOFF PASS spray_top`,
29 checks), each from a clean clone at commit d333f39 (run 07).
`signoff/pending` is empty. What the sign-off's checks leave out, and the
weaknesses found, are listed below.

## Targets and results

Figures come from run 07 (`runs/07_port_budgets.rst`) at commit d333f39,
the sign-off runs and the own checks on the same layouts. "Flat" means
both levels with extracted parasitics, all eight slices in place.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns | flat +27.9 ps; slice sign-off +36.2 ps; top sign-off +138.0 ps (slices by their views) | `make flat-timing`; sign-off |
| Hold at FF (and SS) | 0 ps | flat +9.1 ps; slice sign-off +9.2 ps; top sign-off +8.6 ps | same |
| Transmit request to decision, farthest slice | 12 cycles | 9 cycles | bench `latency`, sign-off |
| Sustained events per cycle, flows spread evenly | 3.6 | 3.917 | bench `workload`, sign-off |
| Clock insertion, `clk` to every flop and macro | 595 ps | 372.3 ps (SS), 298.1 ps (TT), 260.7 ps (FF) | `make clock-insertion` |
| Clock skew over both levels | 100 ps | 40.9 ps (SS), 32.1 ps (TT), 28.1 ps (FF) | same |
| SLVT share | 25% | slice 9.4%, top 2.7%, flat 8.7% | `make slvt-share` |
| Slice utilisation | 54% | 55.8% placed, 56.4% routed | `make check-floorplan`; sign-off |
| Channels between slices | 12 um | 11.6 um | top floorplan |
| Spine wires on M4 and M6 | half the tracks | 46.7% (M6 alone 49.4%) | `make spine-tracks` |
| Slice port budgets (top's share) | inputs 70%, outputs 80% | top uses 63.3% before inputs; slices use 12.9% before outputs | `make flat-timing` |
| Static IR drop | slice 0.7%, top 2.3% | slice 0.648%, top 0.52% (VDD), 0.83% (VSS) | sign-off |
| Slice routing layers | M1 to M5 | signals M2 to M5, supply pins M6 | flow |
| Top routing layers | M1 to M7, M8/M9 power | as planned | flow |
| Mutants caught, all / control | 85% / 70% | slice 27 of 30 / 17 of 20, top 27 of 30 / 18 of 20 | sign-off |
| Line and branch coverage | 90% | 100% / 99.5% (slice), 100% / 99.7% (top) | sign-off |
| Cells | about 208,000 (estimate) | 387,640 placed flat | `make slvt-share` |

## Not checked, and weaknesses

* The top's drc runs the kit's deck on a fifth of the die's 10 um windows
  (370 of 1,848), drawn by the command. LVS traces metal and vias to the
  cells' pins and extracts no devices, since the kit has no LVS deck.
* The top is signed off with the slices' Liberty views. Flat timing is the
  own `make flat-timing`, which the command does not run.
* Setup margin is thin: +27.9 ps flat and +36.2 ps in the slice's
  sign-off, both on the scanner's hole registers. Hold is +8.6 to +9.2 ps
  at the fast corner. The slice's static drop (0.648%) is close to its
  0.7% share.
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
* hand-off: `views-top handoff handoff-sdc handoff-check handoff-flat
  handoff-arcs`
* `model` runs the protocol models (outside CI, needs the `rumur` package).

`make finish-top` builds both levels from RTL to GDS, with the slice's
views, in about 7 minutes on 4 threads. `make signoff` runs the sign-off
command whole on the slice and then on the top, then the own checks. In
run 07 the two sign-off runs took 33 and 58 minutes with `-j 8` and
`-j 12`.

`make handoff` fills `build/handoff/` from the final layouts of both
levels. Beside the layouts, netlists, parasitics and project SDCs it holds
the top's abstract (`spray_top.lef`, pins on the west, east and south
edges, obstructions up to M7, the M8 and M9 grid as VDD and VSS pins) and
its Liberty at the slow, typical and fast corners, timed with the slices'
Liberty views of the same corner. For every level, mode and corner it
writes a standalone SDC (`spray_slice.func.slow.sdc` and so on), in which
each port delay is a number with the reference register's clock arrival
folded in. Since that arrival moves with the corner, every corner has a
file of its own. `handoff-check` times each level, mode and corner once
with the project's SDC and once with the standalone one and fails unless
the worst setup and hold slacks and every port's slacks agree within
1 ps. `flat_summary.txt` holds the flat timing of the die, each slice's
worst boundary paths against its budget and the clock insertion and skew
at every corner, and `port_arcs.txt` sets the top's Liberty figures beside
the flat timing of the same ports. The sessions run one thread each, four
at a time, and two at a time for the whole die (about 6.5 GB each).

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
