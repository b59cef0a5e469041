# Multipath spray controller

The spray controller of a 1.6 Tb/s AI-fabric NIC picks a fabric path for
every packet that the NIC transmits and learns from every acknowledgment.
It holds 1,024 flows in eight identical slices (`spray_slice`) around a
crossbar in the top (`spray_top`), sprays each flow over six paths, cuts a
path's weight on marks and RTT rises, cuts the flow's rate when most paths
rise, and requests retransmissions from a 256-packet window of
acknowledgment bits. It is built in ASAP7 at 850 MHz, from RTL to GDS.

<img src="runs/pictures/09_top.png" width="300" alt="spray_top layout: eight slices in two banks along the spine">

**Release 1.1, commit eb6ecff.** Each slice keeps the flow state of its
128 flows in a register file instead of flip-flops, which takes a slice
from 38,180 to 29,130 cells at synthesis and the die from 183,213 to
145,249 um2, with every cycle at the ports as in release 1.0 (the bench's
twelve runs give port traces equal to 1.0's line for line, `make
port-trace`). Both levels
are built from the committed files in a clean clone with `make signoff`
and pass the sign-off command whole with its release bars, the slice
(`SIGNOFF PASS spray_slice`) and then the top with its eight slices
(`SIGNOFF PASS spray_top`), in run 09 (`runs/09_release_1_1.rst`). The
bench under `tb/` is the locked one, unchanged. `tb/pending`, the one
list of open items, was empty for the release runs and now holds one row,
an own check of the hand-off (`make handoff-arcs`, below), which the
sign-off command does not run. `make handoff` writes the views of both
levels. Release 1.0 (commit 02d7744, run 08) still builds from its
commit. What the checks leave out, and the weaknesses found, are listed
below.

## Targets and results

Release 1.1 figures come from run 09: the release sign-off and the own
checks of `make signoff` at commit eb6ecff, `make handoff` and the drc
seeds in a clone at commit 8be27e4 with the same layouts (equal DEFs), the
port traces at commit ccad635 and the clean-clone CI run at commit
b2f678a. Release 1.0 figures come from run 08 (commit 02d7744). "Flat"
means both levels with extracted parasitics, all eight slices in place.

Closed: both levels pass the sign-off whole with the release bars, every
own check of `make signoff` passes, and the ports keep release 1.0's
cycles. Open: one own check of the hand-off, `make handoff-arcs`, which
stands in `tb/pending`, and the weaknesses listed below, none of which
fails a sign-off check.

| Target | Limit | 1.0 (run 08) | 1.1 (run 09) | Where |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns | flat +27.9 ps; slice +36.2 ps; top +177.5 ps | flat +25.6 ps; slice +32.6 ps; top +145.0 ps | `make handoff` (flat); sign-off |
| Hold at FF (and SS) | 0 ps | flat +9.6 ps; slice +9.2 ps; top +10.3 ps | flat +10.1 ps; slice +9.8 ps; top +10.0 ps | same |
| Transmit request to decision, idle controller | 12 cycles | exactly 9 cycles | exactly 9 cycles | bench `latency`, sign-off |
| Sustained events per cycle, flows spread evenly | 3.6 | 3.917 | 3.917 | bench `workload`, sign-off |
| Clock insertion, `clk` to every flop and macro | 595 ps | 374.0 / 299.0 / 261.5 ps (SS / TT / FF) | 322.7 / 261.9 / 231.6 ps | `make handoff` (`flat_summary.txt`) |
| Clock skew over both levels | 100 ps | 41.8 / 33.1 / 31.7 ps | 33.5 / 34.9 / 40.9 ps | same |
| SLVT share | 25% | slice 9.3%, top 2.7%, flat 8.7% | slice 8.3%, top 2.7%, flat 7.6% | `make slvt-share` |
| Slice outline (goal) | 17,700 um2 | 17,611 um2 (93.85 by 187.65 um) | 13,545 um2 (82.24 by 164.70 um) | sign-off `goals` |
| Top outline (goal) | 184,100 um2 | 183,213 um2 (419.9 by 436.3 um) | 145,249 um2 (371.5 by 391.0 um) | sign-off `goals` |
| Slice utilisation | 54% | 55.8% placed, 56.4% routed | 55.4% placed, 56.7% routed | `make check-floorplan`; sign-off |
| Channels between slices | 12 um | 11.6 um | 11.07 um | top floorplan |
| Spine wires on M4 and M6 | half the tracks | 45.9% (M6 alone 48.8%) | 47.0% (M4 47.7%, M6 47.6%) | `make spine-tracks` |
| Slice port budgets (top's share) | inputs 70%, outputs 80% | top 58.3% before inputs; slices 12.8% before outputs | top 60.1% before inputs; slices 12.2% before outputs | `make handoff` (flat) |
| Static IR drop | slice 0.7%, top 2.3% | slice 0.648%, top 0.52% (VDD), 0.83% (VSS) | slice 0.643%, top 1.00% (VDD), 0.85% (VSS) | sign-off |
| Slice routing layers | M1 to M5 | signals M2 to M5, supply pins M6 | same | flow |
| Top routing layers | M1 to M7, M8/M9 power | as planned | as planned | flow |
| Mutants caught, all / control | 85% / 70% | slice 29/30, 18/20; top 30/30, 20/20 | slice 28/30, 18/20; top 27/30, 19/20 | sign-off |
| Line and branch coverage | 90% | 100% / 99.5% (slice), 100% / 99.7% (top) | the same | sign-off |
| Standalone SDC against the project's | 1 ps | within 0.002 ps | within 0.002 ps | `make handoff-check` |
| Shift views against flat timing | 1 ps (own bar) | no scan arcs | MISS: 3 of 204 arcs beyond, widest 1.58 ps (`tb/pending`) | `make handoff-arcs` |
| Cells | about 208,000 (estimate) | 389,688 placed flat | 319,515 placed flat | `make slvt-share` |
| Register files | 64 (plan) | 56 | 64 | floorplan |
| Port traces against release 1.0, twelve bench runs | equal | (reference) | 12 of 12 equal | `make port-trace` |
| Power in the workload (estimate) | none | 69.1 mW a slice, 570 mW in all | 74.5 mW a slice, 613 mW in all | sign-off `power` |
| Scan shift cycles a pattern | none | 6,816 | 4,133 | `make scan-flush` |

## Not checked, and weaknesses

* Open item (`tb/pending`): the own check `make handoff-arcs` fails on
  release 1.1. Three of the 204 scan-port arcs of the top's shift views
  differ from flat timing by more than its 1 ps bar (widest 1.58 ps, the
  hold of `scan_in[11]` at SS; one of the three, the setup of
  `scan_in[4]`, is on the optimistic side by 1.3 ps). The cause is the
  slice's own Liberty: at its scan inputs it asks for 1.2 to 1.6 ps more
  hold and 0.9 to 1.3 ps less setup than its netlist does at SS, and a session
  of the top's netlist with the slice Liberty reproduces the top's view
  within 0.15 ps. The sign-off command does not run this check, so both
  levels still pass it with the release bars.
* Power rose with the register file: 74.5 mW a slice against 69.1 mW in
  release 1.0. The eighth register file costs about 7.7 mW at its model's
  typical power plus the 3 mW that the limits add, more than the gated
  flip-flop rows it replaced. Register-file figures rest on a typical
  model and are estimates.
* The locked bench samples flows, so faults on one cursor row or one
  register-file bit survive it: one new slice mutant (stored bit 7 of
  cursor row 46) and four top mutants (a flow-state data bit, cursor rows
  95, 118 and 69). The bench stays unchanged in this release. The unit
  test `make flow-rows` checks every address and bit of both and catches
  all five (`make flow-rows-probe`). 1.0's three argued slice survivors
  remain. The queue now fills to exactly 16 events, which the bench does
  not reach (it reaches 14), so `make queue-full` covers it.
* One earlier commit message (29eb154) names the equivalence tool, which
  the tools rule keeps to `tools/`. The history is not rewritten, because
  the commit ids of release 1.0 and of every record after it would
  change.
* The drc runs the kit's deck on a fifth of the windows in each draw. Run
  09 ran both levels with the release's draw and two further seeds, all
  clean, which cover 541 of the top's 1,520 windows and 79 of the
  slice's 153. LVS traces metal and vias to the cells' pins and extracts no devices,
  since the kit has no LVS deck.
* The top is signed off with the slices' Liberty views. Flat timing is the
  own check of `make handoff` and `make flat-timing`, which the command
  does not run.
* Setup margin is thin: +25.6 ps flat and +32.6 ps in the slice's
  sign-off, on the selection into the decision FIFO. Hold is +9.8 to
  +10.1 ps at the fast corner. The slice's static drop (0.643%) is close
  to its 0.7% share.
* The slice's proof against the RTL leaves 30 of 22,872 compare points
  (read-register bits of the scoreboard) to 20,000 random cycles.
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
* The cell count is still about 1.5 times the plan's estimate as placed
  (319,515 against 208,000) and 1.26 times at synthesis (262,456).
  `PATHS` stays 6, the lowest setting and the nearest to it.
* With four events of one flow in a row the RTL sustains 3.45 events a
  cycle. The 3.6 target holds for flows spread evenly.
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
of release 1.2).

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
  state and the cursor), `port-trace` and `port-trace-probe` (port traces
  of the bench's runs against release 1.0, `TRACE_REF`)
* hand-off: `handoff`, and its parts `handoff-files handoff-sdc
  handoff-check handoff-flat handoff-arcs`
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
views, in about 3.5 minutes on 8 threads (run 09). `make signoff` is the
release run: it builds both levels, runs the sign-off command whole with its
release bars on the slice (`-j 8`) and then on the top (`-j 12`), then
the own checks. A release compares its figures with `runs/signoff.csv`,
which a run with `--record` renews. In run 09 the slice's release run
took 13 minutes and the top's 23 minutes, after a build of 3.5 minutes.

`make handoff` fills `build/handoff/` from the final layouts of both
levels: the GDS, netlists, parasitics, abstracts and Liberty (slow,
typical and fast, and for the top also of mode `shift`) of both levels,
the project SDCs, a standalone SDC for each level, mode and corner with
the clock arrival folded into every port delay, the flat timing reports with a summary of each slice's boundary
paths against its budget, and a table of the top's Liberty beside flat
timing. `handoff-check` fails unless the standalone SDCs give the same
worst setup and hold slacks and every port's slack as the project's within
1 ps, and `handoff-arcs` fails unless the top's shift views time every
scan port within 1 ps of flat timing, which it does not on release 1.1
(open item above; `make -k handoff` still writes the package). The
integration notes (`doc/integration.rst`) describe the views. The
whole-die timing sessions take about 6.5 GB each and run two at a time.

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

The last clean-clone run, at commit b2f678a (release 1.1 with its
documents) with `bash .ci/run` and an empty HOME, passed in 9.7 minutes
on an otherwise idle machine. Its lanes took 579 s (top function run),
369 s (slice function run) and 45 + 147 + 138 s (slice placement, slice
early sign-off beside the own checks of 84 s, top early sign-off). An
earlier run at cad60e5, with a drc run of 3 threads beside it (load 7.8
at the start), took 9.9 minutes. The top's function run is now the longest
lane. Release 1.0's CI took 16.0 minutes on an idle machine and 26.5 to
32.5 minutes with other jobs beside it (run 08), so the time follows the
load.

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
