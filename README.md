# Multipath spray controller

The spray controller of a 1.6 Tb/s AI-fabric NIC picks a fabric path for
every packet that the NIC transmits and learns from every acknowledgment.
It holds 1,024 flows in eight identical slices (`spray_slice`) around a
crossbar in the top (`spray_top`), sprays each flow over six paths, cuts a
path's weight on marks and RTT rises, cuts the flow's rate when most paths
rise, and requests retransmissions from a 256-packet window of
acknowledgment bits. It is built in ASAP7 at 1 GHz and 850 MHz, from RTL to GDS.

<img src="runs/pictures/16_top.png" width="300" alt="spray_top layout: eight slices in two banks along the spine, with its worst 1 GHz setup path">

## Status

This is release 1.6 (run 16, `runs/16_release_1_6.rst`). One netlist and
one pair of layouts serve both speed grades: 1 GHz (`clk` 1.000 ns) and
850 MHz (1.176 ns), both at SS 0.63 V 100 C with 5% OCV and 35 ps
uncertainty. The flow closes the 1 GHz constraints
(`constraints/spray_*_1ghz.func.sdc`); `signoff/spray_slice_1ghz.toml` and
`signoff/spray_top_1ghz.toml` judge that grade, `signoff/spray_slice.toml`
and `signoff/spray_top.toml` the 850 MHz one. `tb/` equals the
specification's locked bench, whose run `workload` draws each request's
flow at random from all 1,024 flows.

Run 16 signed off the slice at 1 GHz with the release bars: `SIGNOFF PASS
spray_slice_1ghz` (setup +41.4 ps, hold +9.1 ps, 47.93 mW, mutants 26 of
30 and 16 of 20, coverage 100% of lines and 99.1% of branches). The top at
1 GHz passes every check but one, `mutants`, which catches 25 of 30 against
26 (`SIGNOFF FAIL spray_top_1ghz`, setup +91.9 ps, hold +7.5 ps, 393.2 mW
for the block); the miss is listed in `tb/pending`. The 850 MHz
configurations were not run whole on release 1.6's layouts; their record
runs of bench, size, placement, routing, power, slack, constrained and
exceptions passed (slice setup +57.2 ps, 44.71 mW; top +188.9 ps). The
block is therefore not signed off in release 1.6. The own check `make
spine-tracks` fails (54.6% of the spine's tracks against 50%); the other
own checks that run 16 ran passed.

Release 1.6 mends five faults of release 1.5's RTL, each with a directed
test of its own in `tests/faults/` (`make faults`; `make faults-probe`
sees all five fail on release 1.5's RTL, commit 476ea5f):

| Fault in release 1.5 | Mend | Test |
|---|---|---|
| A register read acknowledged with `reg_rdata` 0 while `reg_rst_n` takes effect | The core's read-data register keeps no reset, so an acknowledge already in the `reg_clk` synchroniser carries the register's value | `fault-read-reset` |
| 3.514 events a cycle with each request's flow drawn at random (3.6 required) | The east merge keeps a FIFO and credits for each column, lane and result port, so a port never waits behind results for the other: 3.998 events a cycle | `fault-spread-rate`, bench `workload` |
| A retransmission leaving with its original's entropy after a reroute freed the offset | The drain rule's reroute guard quarantines the offsets that a flow may still have packets on (specification, Drain rule) | `fault-retx-route` |
| With only `avoid_path` active, a retransmission taking `avoid_path` | The selector's last fallback stage is every path but `avoid_path` | `fault-fallback` |
| A request taken on the clock edge where its input register is reset | The input registers leave service one edge after `ready` falls; `ready` and the result valids are low from the fourth `clk` edge after `rst_n` falls | `fault-reset-take` |

The ports keep their cycle timing: a transmit request on an idle
controller is decided in exactly 9 cycles, the shared `ready` is one
registered signal, and results of one flow on one port stay in request
order. `make port-trace` runs the bench's twelve runs on this RTL and on
release 1.5's: five give equal port traces line for line, and the seven
that `tests/ports/release_1_6.txt` lists differ where a mend acts.
`ID` still reads version 2 (`0x5350_0602`), which the locked bench
checks.

Each release builds and signs off from its own commit: 1.5 at 476ea5f
(run 15), 1.4 at 435cc4b, 1.3 at 7c2de92, 1.2 at a713936, 1.1 at eb6ecff,
1.0 at 02d7744. The metal-only changes `eco/example` (release 1.3 and 1.5
layouts) and `eco/trimmed_cut` (release 1.4's change, on 1.3) and the
base checksums `eco/release_1_3.sha256` and `eco/release_1_5.sha256` stay
in the tree for those releases: the `eco-*` targets run at 476ea5f
(`eco/example`, `make eco-base`) and 435cc4b (`eco/trimmed_cut`). Release
1.6 is a new layout run, since its RTL changes the return merge and the
slice's update stage, and needs no ECO.

## Targets and results

Release 1.6 at both grades beside release 1.5 (run 15). Sign-off figures
come from run 16's sign-off runs on the layouts of commit af3185f; flat
figures (both levels with extracted parasitics, all eight slices in place)
from `make flat-timing` on the same layouts.

| Target | Limit | 1.5 at 1 GHz (run 15) | 1.6 at 1 GHz | 1.6 at 850 MHz |
|---|---|---|---|---|
| Setup at SS, sign-off | 0 ps | slice +46.3, top +118.3 ps | slice +41.4, top +91.9 ps | slice +57.2, top +188.9 ps (record runs) |
| Hold, sign-off | 0 ps | slice +9.8, top +6.6 ps | slice +9.1, top +7.5 ps | the same netlist |
| Sustained events a cycle, every request port offered on every cycle, each request's flow drawn at random from all flows, every result port ready | 3.6 | 3.514 (locked bench of today) | 3.998 | 3.998 |
| Transmit request to decision, idle controller | 12 cycles | exactly 9 | exactly 9 | exactly 9 |
| Workload power, slice / block | 59.0 / 490 mW | 47.16 / 385.8 mW | 47.93 / 393.2 mW | 44.71 mW / not run whole |
| Outline, slice / top | 17,700 / 184,100 um2 | 13,311 / 143,644 um2 | 13,863 / 148,770 um2 | one layout |
| Cells at synthesis, slice / top | 48,000 / 32,000 | not recorded here | 29,618 / 22,778 | one netlist |
| Mutants, all / control | 26 / 14 of 30 / 20 | not run | slice 26, 16; top 25, 20 | not run |
| Line and branch coverage | 90% | not run | slice 100 / 99.1%, top 100 / 99.1% | not run |
| Setup / hold, flat, 1 GHz at SS, hold at FF | 0 ps | +42.8 / +7.0, +7.3 ps | +35.4 / +10.6, +7.9 ps | (`make flat-timing`) |
| SLVT share, flat | 25% | 15.0% | 16.0% | one netlist |
| Bench runs | 12 pass | 11 | 12 | 12 |
| Spare cells, slice / top | about 1% | 330 / 297 | 363 (1.01%) / 297 (0.95%) | one layout |

## Not checked, and weaknesses

* The drain rule's reroute guard keeps a retransmission off its
  original's offset only under the assumptions that the specification
  states (Drain rule, Why the offsets stay apart). Two cases stay open
  (`tb/pending`): a trimmed acknowledgment that reroutes its own path
  while the flow's `doubt` is clear releases the offset at once, and a
  flow that keeps rerouting with `doubt` fills its quarantine, after which
  the last fallback hands out a quarantined offset (46 times in one random
  run on the simulator). Closing either changes the reroute choice where
  the locked bench's reference model predicts the plain candidate, and its
  run `paths` then fails. The spare offset of the fallback does not come
  from the LFSR. No bench run releases a quarantine; only the directed
  runs of run 16 reached the release, which no committed test repeats.
* Under back-pressure on a result port, the column merge's shared slice
  FIFOs still hold a result for the other port behind a blocked head (on
  about 45% of column-lane cycles in the `random` runs). Splitting them
  per port raised the decisions passed in those runs by 4 to 8% for about
  4,300 flip-flops and was not taken, since no requirement covers
  back-pressure (run 16).
* At `PATHS` = 10 the locked bench's run `paths` fails on release 1.5's
  RTL and on this one alike: its check takes four risen paths for more
  than half. Every other run passes there, `workload` at 3.998.
* The sign-off's bench is built without assertions, so the RTL's
  assertions run only on the four-state simulator (`make port-trace`, the
  unit tests and probes).
* A `reg_rst_n` pulse over fewer than two rising `reg_clk` edges, which
  the interface now forbids, can make the core repeat an access and reload
  the read data while the `reg_clk` side takes it.
* Mutants at the top: 25 of 30 (`tb/pending`). Survivors 6 and 28 are
  in the reroute guard (a count held at 63, a candidate's quarantine test)
  and no locked run reaches them. In the slice, survivors 13 and 21 (the
  flow-state write on a rise of `doubt`, the release window) are caught by
  `make fault-retx-route`, run on copies of the RTL with each mutant (run
  16), but own tests do not count at a release. The proposed bench runs
  for the survivors of release 1.5 are in
  `tests/proposed/bench_survivor_cases.patch`.
* `make spine-tracks` fails: the spine's busiest cross-section uses 54.6%
  of its M4 and M6 tracks against the plan's 50%. It routed clean.
* `make handoff`, CI and the 850 MHz whole runs were not run on release
  1.6's layouts within run 16, so the README gives no figure of theirs.
* Spare cells: the groups hold the likeliest units' logic within 14.6 um
  in the slice and 21.8 um at the top (held to 17 and 24 um), not the
  planned 9 and 18 um, and the top's repair adds cells up to 27.9 um away
  that are not held (`tb/pending`). Every logic cell lies within 16.6 um
  (slice) and 35.8 um (top) of a group. The trial metal-only change was
  last made on release 1.5's layouts, where it stopped at the top on three
  router markers; it was not tried on release 1.6's.
* Power is an estimate of a particular kind. The register file's model
  charges a fixed energy to every edge of its clock pins, with no
  condition on its enables, and the limits add 3 mW to each instance. The
  activity comes from a run without cell delays, so glitches are left out.
* The drc runs the kit's deck on a fifth of the windows in each draw, and
  run 16 ran the release draw alone. LVS traces metal and vias to the
  cells' pins and extracts no devices, since the kit has no LVS deck.
* The top is signed off with the slices' Liberty views. Flat timing is the
  own check of `make flat-timing` and `make handoff`, which the command
  does not run. The Liberty views hold no derate on their delay arcs, so
  the level above applies its own OCV (integration notes, Derates).
* Rerouted offsets are predicted only where the bench knows when the
  event reached the update stage, which leaves out the random and
  register runs. The LFSR's 131 steps from reset to the first ready edge
  were fitted to the simulation, not traced through the reset chain.
* Both resets must follow every return from scan shift, and `reg_rst_n`
  must have acted before `rst_n` rises (integration notes, Resets). `make
  shift-traffic` runs traffic on the final netlists after one shift
  pattern; it does not shift the RTL or capture between shifts.
* The cursor and limit rules, and the quarantine's release, rely on
  interface usage rules 2 and 4.
* The cell count is above the plan's estimate of 208,000 (321,107
  placed flat, run 16). `PATHS` stays 6, the lowest setting and the nearest to it.
  The locked `cells` limits (48,000 slice, 32,000 top) are twice the
  requirements' estimates; nothing fails on them.
* `ID` reads version 2, as in releases 1.4 and 1.5, although the mends
  change the function at the ports, since the locked bench checks that
  value.
* One earlier commit message (29eb154) names the equivalence tool, which
  the tools rule keeps to `tools/`. The history is not rewritten, because
  the commit ids of the releases and of every record after them would
  change.

## RTL freeze

The RTL of release 1.0 was frozen at commit 6b1596a. After it, an RTL
change needs a reason from a report, a review or a failing test, written
in its commit message, and is reviewed against the plan
(`doc/design_review.rst`). Release 1.6 changes the RTL for the five faults
above (087fc8f, 3609168, 7718561), reviewed in "Review of release 1.6".

## Building

`make` targets build each level in stages, each restarting from the last
stage's database in `build/`:

* slice: `synth-slice floorplan-slice place-slice cts-slice route-slice
  eco-slice finish-slice views-slice`
* top: `synth-top floorplan-top place-top cts-top route-top eco-top
  finish-top views-top` (needs the slice's views)
* own checks: `check-placed-slice equiv-slice check-floorplan flat-timing
  clock-insertion spine-tracks slvt-share scan-flush xcheck shift-traffic`
* unit tests and probes: `faults` and `faults-probe` (the five directed
  fault tests), `bypass-probe` and `access-probe` (the flow-state read and
  register-file access assertions seen to fail), `queue-full` and
  `queue-full-probe` (a full slice queue), `flow-rows` and
  `flow-rows-probe` (every address and bit of the flow-state word and the
  cursor), `read-hold` and `read-hold-probe` (register read data held
  through the acknowledge), `port-trace` and `port-trace-probe` (port
  traces of the bench's runs against release 1.5, `TRACE_REF`),
  `shift-traffic-probe`, `spares-probe`
* hand-off: `handoff`, and its parts `handoff-files handoff-sdc
  handoff-check handoff-flat handoff-arcs`
* `path-pictures` draws each level's worst 1 GHz setup path over its layout
* `model` runs the protocol models (outside CI, needs the `rumur` package).

The ECO stage (`flow/eco.tcl`) starts from the routed database of either
level. It extracts the wires, repairs slew, load, fanout, setup and hold in
both modes at the slow and fast corners, routes again only the nets that
changed, refills, and writes `eco.odb`, `eco.def` and `eco.spef`, listing
every change in `reports/eco_changes.txt` and the slacks before and after
in `reports/eco_figures.txt`. The metal-only mode and its change lists are
described in the integration notes (section Metal-only changes).

`make finish-top views-slice views-top` builds both levels from RTL to
GDS with their views, in about 20 minutes on 8 threads (run 16). `make
signoff` is the release run: it builds both levels, runs the sign-off
command whole with its release bars on `spray_slice_1ghz`,
`spray_top_1ghz`, `spray_slice` and `spray_top`, each even when one before
it fails, then the own checks, and fails if any of them did. A release
compares its figures with `runs/signoff.csv`, which runs of their own with
`--record` renew.

`make handoff` fills `build/handoff/` from the final layouts of both
levels: GDS, netlists, parasitics, abstracts and Liberty of both levels,
the project SDCs of both grades, a standalone SDC for each level, mode and
corner, the flat timing reports, and a table of the top's Liberty beside
flat timing (integration notes).

## Continuous integration

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci` in three lanes of four threads:

| Lane | Parts, in order | Threads |
|---|---|---|
| 1 | top bench, coverage and mutants, 1 GHz | 4 |
| 2 | top and slice benches at 850 MHz, then `make faults` | 4, then 1 |
| 3 | slice synthesis and placement, then the slice's early sign-off beside the slice's own checks and proof and the top's synthesis and early sign-off, then the slice's bench, coverage and mutants at 1 GHz | 4, then 2 and 1, then 4 |

Both grades judge one RTL and the bench counts cycles, so coverage and
mutants run at 1 GHz alone. Each part writes its log to `build/ci/logs/`
and prints one line with its verdict and time.

A clean clone of c153896 ran `bash .ci/run` under `env -i` with only
`PATH` kept, which also dropped the machine's `FLOW_HOME`: its top
function lane, the 850 MHz benches (49 s and 50 s), `make faults` (12 s)
and the slice's function run (342 s) passed, and the slice placement lane
failed at once on the missing kit path, so CI is not shown passing on
release 1.6 (run 16). Run again with the machine's environment and an empty
HOME, every part of the slice and 850 MHz lanes passed (slice placement
42 s, checks 66 s, early sign-offs 131 s and 104 s, slice function 353 s,
benches 50 s and 59 s, faults 13 s); the top's 1 GHz function lane had not
ended when run 16 closed, so the run's verdict is not recorded.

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
