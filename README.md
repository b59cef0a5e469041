# Multipath spray controller

The spray controller of a 1.6 Tb/s AI-fabric NIC picks a fabric path for
every packet that the NIC transmits and learns from every acknowledgment.
It holds 1,024 flows in eight identical slices (`spray_slice`) around a
crossbar in the top (`spray_top`), sprays each flow over six paths, cuts a
path's weight on marks and RTT rises, cuts the flow's rate when most paths
rise, and requests retransmissions from a 256-packet window of
acknowledgment bits. It is built in ASAP7 at 850 MHz, from RTL to GDS.

<img src="runs/pictures/08_top.png" width="300" alt="spray_top layout: eight slices in two banks along the spine">

**Release 1.0, commit 02d7744.** Both levels are built from the committed
files in a clean clone with `make signoff` and pass the sign-off command
whole with its release bars: the slice (`SIGNOFF PASS spray_slice`, 29
checks, at 7bcf933, which differs only in the top's rows of the record)
and then the top with its eight slices (`SIGNOFF PASS spray_top`,
30 checks), in run 08. `signoff/pending` is empty. `make handoff`
in the same clone writes the views of both levels. What the checks leave
out, and the weaknesses found, are listed below.

## Targets and results

Figures come from run 08 (`runs/08_release.rst`) on one layout: the top's
sign-off at commit 02d7744, the slice's sign-off, the own checks and the
hand-off run (flat timing, clock insertion, standalone SDCs) at commit
7bcf933, and the clean-clone CI run at commit 1608014. Closed: both
levels pass the sign-off with the release bars, `signoff/pending` is
empty and there is no `tb/pending`. Open: the weaknesses below, none of which
fails a check. "Flat" means both levels with extracted parasitics, all
eight slices in place.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns | flat +27.9 ps; slice sign-off +36.2 ps; top sign-off +177.5 ps (slices by their views) | `make handoff` (flat); sign-off |
| Hold at FF (and SS) | 0 ps | flat +9.6 ps; slice sign-off +9.2 ps; top sign-off +10.3 ps | same |
| Transmit request to decision, idle controller | 12 cycles | exactly 9 cycles | bench `latency`, sign-off |
| Sustained events per cycle, flows spread evenly | 3.6 | 3.917 | bench `workload`, sign-off |
| Clock insertion, `clk` to every flop and macro | 595 ps | 374.0 ps (SS), 299.0 ps (TT), 261.5 ps (FF) | `make handoff` (`flat_summary.txt`) |
| Clock skew over both levels | 100 ps | 41.8 ps (SS), 33.1 ps (TT), 31.7 ps (FF) | same |
| SLVT share | 25% | slice 9.3%, top 2.7%, flat 8.7% | `make slvt-share` |
| Slice outline (goal) | 17,700 um2 | 17,611 um2 (93.85 by 187.65 um) | sign-off `goals` |
| Top outline (goal) | 184,100 um2 | 183,213 um2 (419.9 by 436.3 um) | sign-off `goals` |
| Slice utilisation | 54% | 55.8% placed, 56.4% routed | `make check-floorplan`; sign-off |
| Channels between slices | 12 um | 11.6 um | top floorplan |
| Spine wires on M4 and M6 | half the tracks | 45.9% (M6 alone 48.8%) | `make spine-tracks` |
| Slice port budgets (top's share) | inputs 70%, outputs 80% | top uses 58.3% before inputs; slices use 12.8% before outputs | `make handoff` (flat) |
| Static IR drop | slice 0.7%, top 2.3% | slice 0.648%, top 0.52% (VDD), 0.83% (VSS) | sign-off |
| Slice routing layers | M1 to M5 | signals M2 to M5, supply pins M6 | flow |
| Top routing layers | M1 to M7, M8/M9 power | as planned | flow |
| Mutants caught, all / control | 85% / 70% | slice 29 of 30 / 18 of 20, top 30 of 30 / 20 of 20 | sign-off |
| Line and branch coverage | 90% | 100% / 99.5% (slice), 100% / 99.7% (top) | sign-off |
| Standalone SDC against the project's | 1 ps | within 0.002 ps at every level, mode and corner | `make handoff-check` |
| Cells | about 208,000 (estimate) | 389,688 placed flat | `make slvt-share` |

## Not checked, and weaknesses

* The top's drc runs the kit's deck on a fifth of the die's 10 um windows
  (370 of 1,848) in each draw. Run 08 ran it with the release's draw and
  two further seeds (697 of 1,848 windows in all). LVS traces metal and
  vias to the cells' pins and extracts no devices, since the kit has no
  LVS deck.
* The top is signed off with the slices' Liberty views. Flat timing is the
  own check of `make handoff` and `make flat-timing`, which the command
  does not run.
* Setup margin is thin: +27.9 ps flat and +36.2 ps in the slice's
  sign-off, both on the scanner's hole registers. Hold is +9.2 to +10.3 ps
  at the fast corner. The slice's static drop (0.648%) is close to its
  0.7% share.
* The slice's proof against the RTL leaves 20 of 38,824 compare points
  (the scoreboard's `read_limit` registers) to 20,000 random cycles.
* Three slice mutants survive the bench (`transmit_stages` reset
  constant, `open_request` on acknowledgments, `out_cursor_write_q` stuck
  at 1). The verification plan argues from the RTL that no sequence at
  the ports reaches them. Rerouted offsets are predicted only where the
  bench knows when the event reached the update stage, which leaves out
  the random and register runs. The LFSR's 131 steps from reset to the
  first ready edge were fitted to the simulation, not traced through the
  reset chain.
* The register port's held-request mutant shows at two neighbouring
  `rst_n` phases of the `resets` run only, and the `in_use[2]` and
  column-turn cases run in slice 0 and column 0 only.
* The bench's twelve runs take about 31.5 s of their 40 s budget, and
  over 40 s on a loaded machine.
* The top's Liberty holds no derates, and its writer drops exceptions
  with `-through` or `-to`, so `scan_in` has no arcs in it. The top's
  abstract was read back but not routed against.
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
* CI meets its aim of 20 minutes only on an idle machine (16.0 minutes).
  With other jobs on the machine it took 26.5 to 32.5 minutes (see
  Continuous integration).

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
  finish-top views-top` (needs the slice's views)
* own checks: `check-placed-slice equiv-slice check-floorplan flat-timing
  clock-insertion spine-tracks slvt-share scan-flush xcheck`
* hand-off: `handoff`, and its parts `handoff-sdc handoff-check
  handoff-flat handoff-arcs`
* `model` runs the protocol models (outside CI, needs the `rumur` package).

The ECO stage (`flow/eco.tcl`) starts from the routed database of either
level. It extracts the wires, repairs slew, load, fanout, setup and hold in
both modes at the slow and fast corners, routes again only the nets that
changed, refills, and writes `eco.odb`, `eco.def` and `eco.spef`. Every
added, resized or moved cell and every changed net is listed in
`reports/eco_changes.txt`, with the slacks before and after in
`reports/eco_figures.txt`. A later metal-only or functional ECO starts from
the same database.

`make finish-top` builds both levels from RTL to GDS, with the slice's
views, in about 10 minutes on 4 threads. `make signoff` is the release
run: it builds both levels, runs the sign-off command whole with its
release bars on the slice (`-j 8`) and then on the top (`-j 12`), then
the own checks. A release compares its figures with `runs/signoff.csv`,
which a run with `--record` renews. In run 08 the slice's release run
took 45 minutes and the top's 67 minutes, beside the hand-off run.

`make handoff` fills `build/handoff/` from the final layouts of both
levels: the GDS, netlists, parasitics, abstracts and Liberty (slow,
typical and fast) of both levels, the project SDCs, a standalone SDC for
each level, mode and corner with the clock arrival folded into every port
delay, the flat timing reports with a summary of each slice's boundary
paths against its budget, and a table of the top's Liberty beside flat
timing. `handoff-check` fails unless the standalone SDCs give the same
worst setup and hold slacks and every port's slack as the project's within
1 ps. The integration notes (`doc/integration.rst`) describe the views.
The whole-die timing sessions take about 6.5 GB each and run two at a
time.

## Continuous integration

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the bench with its coverage and mutants at both levels, the
slice through placement with its own checks and the equivalence proof, and
the early sign-off of both levels. The parts run side by side in three
lanes on 12 threads, each part at a fixed thread count:

| Lane | Parts, in order | Threads |
|---|---|---|
| 1 | top bench, coverage and mutants | 6 |
| 2 | slice bench, coverage and mutants | 3 |
| 3 | slice synthesis and placement | 3 |
| 3 | then the slice's early sign-off, beside the slice's own checks and proof followed by the top's synthesis and early sign-off | 2 and 1 |

Each part writes its log to `build/ci/logs/` and prints one line with its
verdict and time, and the tail of its log when it fails. A failed part
fails the run once the other lanes have finished (seen with the top's
shift uncertainty lowered to 5 ps in a clone of 7f906bc: exit status 2).
The placed slice and the top's netlist are the same at CI's thread counts
as at the default 4, so CI judges what `make` builds.

The last clean-clone run, at commit 1608014 with `bash .ci/run` and an
empty HOME, passed in 16.0 minutes on an otherwise idle machine (load
2.6 at the start). Its lanes took 773 s (top function run), 962 s (slice
function run) and 162 + 612 + 360 s (slice placement, slice early
sign-off beside the own checks, top early sign-off). The slice's function
run is the longest lane. On the shared machine with other jobs, clean
clones of the same lanes took 26.5 to 32.5 minutes (commits fdf3a26 and
7f906bc, load averages up to 33 on 15 cores), so the time follows the
load. The serial CI before took 28 and 31 minutes.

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
