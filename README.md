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
| Mutants caught, all / control | 85% / 70% | slice 29 of 30 / 18 of 20, top 30 of 30 / 20 of 20 | function checks at 65abbb4 (`doc/verification.rst`, Mutants) |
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
* Three slice mutants survive the bench (`transmit_stages` reset
  constant, `open_request` on acknowledgments, `out_cursor_write_q` stuck
  at 1). The verification plan argues from the RTL that no sequence at
  the ports reaches them. Rerouted offsets are predicted only where the
  bench knows when the event reached the update stage, which leaves out
  the random and register runs.
* The bench's twelve runs take about 31.5 s of their 40 s budget (28.6 s
  before the mutant cases), and the slice's function run at 65abbb4
  measured 41.2 s on a heavily loaded machine. The
  register port's held-request mutant shows at two neighbouring `rst_n`
  phases of the `resets` run only.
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
  eco-slice finish-slice views-slice`
* top: `synth-top floorplan-top place-top cts-top route-top eco-top
  finish-top` (needs the slice's views)

The ECO stage (`flow/eco.tcl`) starts from the routed database of either
level. It extracts the wires, repairs slew, load, fanout, setup and hold in
both modes at the slow and fast corners, routes again only the nets that
changed, refills, and writes `eco.odb`, `eco.def` and `eco.spef`. Every
added, resized or moved cell and every changed net is listed in
`reports/eco_changes.txt`, with the slacks before and after in
`reports/eco_figures.txt`. A later metal-only or functional ECO starts from
the same database.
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
`make ci`: the bench with its coverage and mutants at both levels, the
slice through placement with its own checks and the equivalence proof, and
the early sign-off of both levels. The parts run side by side in three
lanes, on 12 threads in all, and each part has a fixed thread count:

| Lane | Parts, in order | Threads |
|---|---|---|
| 1 | top bench, coverage and mutants | 6 |
| 2 | slice bench, coverage and mutants | 3 |
| 3 | slice synthesis and placement | 3 |
| 3 | then the slice's early sign-off, beside the slice's own checks and proof followed by the top's synthesis and early sign-off | 2 and 1 |

Each part writes its log to `build/ci/logs/` and prints one line with its
verdict and time, and the last 40 lines of its log when it fails. A failed
part fails the run once the other lanes have finished. With the setup
uncertainty of the top's shift SDC lowered to 5 ps in a clone of commit
7f906bc, the top's early sign-off failed on it (sdc, uncertainty/shift),
the other four parts passed, and `bash .ci/run` ended with exit status 2.
The placed slice is the same at 3 threads as at the default 4 (synthesis
netlist and placed DEF compared at commit fdf3a26), and so is the top's
netlist at 1 thread (7f906bc), so CI judges what `make` builds.

Clean clones at commit 7f906bc took 32.5 and 32.0 minutes on a machine
shared with other jobs, at load averages of 21.7 and 29.1 at the start,
about 31 and 33 during the runs, and 18.8 and 15.9 at the end (15 cores).
The two function runs were the longest lanes (top 1948 and 1919 s, slice
1856 and 1827 s), and the third lane took about 1630 s in both. The same
top function run on the same 6 threads took 1421 s in the first layout of
the lanes (commit fdf3a26, 26.5 minutes at a load of 5 rising to 20), so
the figures follow the load more than the lanes. The failing run above,
whose parts all ran to the end, took 26.0 minutes at a load of 16 to 34.
The serial CI before took 28 and 31 minutes. The aim of 20 minutes was
not reached under these loads.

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
