# Multipath spray controller

The spray controller of a 1.6 Tb/s AI-fabric NIC picks a fabric path for
every packet that the NIC transmits and learns from every acknowledgment.
It holds 1,024 flows in eight identical slices (`spray_slice`) around a
crossbar in the top (`spray_top`), sprays each flow over six paths, cuts a
path's weight on marks and RTT rises, cuts the flow's rate when most paths
rise, and requests retransmissions from a 256-packet window of
acknowledgment bits. It is built in ASAP7 at 1 GHz and 850 MHz, from RTL to GDS.

<img src="runs/pictures/17_top.png" width="300" alt="spray_top layout: eight slices in two banks along the spine, with its worst 1 GHz setup path">

## Status

This is release 1.7 (run 17, `runs/17_release_1_7.rst`). One netlist and
one pair of layouts serve both speed grades: 1 GHz (`clk` 1.000 ns) and
850 MHz (1.176 ns), both at SS 0.63 V 100 C with 5% OCV and 35 ps
uncertainty. The flow closes the 1 GHz constraints
(`constraints/spray_*_1ghz.func.sdc`); `signoff/spray_slice_1ghz.toml` and
`signoff/spray_top_1ghz.toml` judge that grade, `signoff/spray_slice.toml`
and `signoff/spray_top.toml` the 850 MHz one. `tb/` equals the
specification's locked bench.

Run 17 signed off every level at both grades with the release bars:
`SIGNOFF PASS` for `spray_slice_1ghz`, `spray_top_1ghz`, `spray_slice` and
`spray_top`. At 1 GHz the slice has setup +33.0 ps and hold +9.4 ps, and
the top +115.0 ps and +6.6 ps; at 850 MHz setup is +58.6 ps and
+203.0 ps. The block draws 392.5 mW in the workload at 1 GHz and
365.5 mW at 850 MHz. Every own check that `make signoff` runs passed on
the same layouts (run 17), `make spine-tracks` included (48.8% of the
spine's tracks against 50%), so the block is signed off in release 1.7
by the sign-off command and the checks of `make signoff`. The runs were
started one at a time in the target's order, not through `make signoff`
itself. `make handoff` fails one check of its own: the
top's shift views put the setup and hold of three scan inputs 1.8 to
3.1 ps above flat timing, on the pessimistic side, against a tolerance of
1 ps (`tb/pending`).

Release 1.7 mends the reroute guard of the drain rule, so that no offset
that a retransmission may still repeat goes to another path of the flow
(specification, Drain rule). Each case has a directed test of its own in
`tests/faults/` that fails on release 1.6's RTL (3b9a78b) and passes now:

| Fault in release 1.6 | Mend | Test |
|---|---|---|
| A trimmed packet's path rerouted with the flow's `doubt` clear released its offset unguarded, and the retransmission could leave with its original's entropy | Every acknowledgment with `trimmed` sets `doubt`, so the reroute quarantines the group of the offset it leaves | `fault-trim-route` |
| With every group quarantined or held, the last fallback handed a quarantined offset to another path | With all eight candidates blocked and no spare group, the path keeps its own offset | `fault-full-quarantine` |

`make faults` runs all seven directed tests, five for release 1.5's faults
and these two, and `make faults-probe` sees each fail on the RTL of the
release with its fault (476ea5f and 3b9a78b). The ports keep their cycle
timing: a transmit request on an idle controller is decided in exactly 9
cycles, the shared `ready` is one registered signal, and results of one
flow on one port stay in request order. `make port-trace` runs the
bench's twelve runs on this RTL and on release 1.6's: eleven give equal
port traces line for line, and `paths`, which
`tests/ports/release_1_7.txt` lists, differs where a trimmed
acknowledgment's reroute now quarantines its group. `ID` still reads
version 2 (`0x5350_0602`), which the locked bench checks.

The locked bench has sixteen runs, and the sign-off's bench holds at most
twelve. Each design's bench (`designs/*.json`) holds latency, pairs,
recovery, paths, blocking, registers, resets, workload, cases, flows,
random seed 1 and rows. Random seed 2, stale_far, reset_unopened and
reset_reads run in every sign-off configuration as an extra bench of the
same top, which counts for coverage and mutants but not at a release.

Each release builds and signs off from its own commit: 1.6 at 3b9a78b
(run 16), 1.5 at 476ea5f (run 15), 1.4 at 435cc4b, 1.3 at 7c2de92, 1.2
at a713936, 1.1 at eb6ecff, 1.0 at 02d7744. The metal-only changes
`eco/example` (release 1.3 and 1.5 layouts) and `eco/trimmed_cut`
(release 1.4's change, on 1.3) and the base checksums
`eco/release_1_3.sha256` and `eco/release_1_5.sha256` stay in the tree
for those releases: the `eco-*` targets run at 476ea5f (`eco/example`,
`make eco-base`) and 435cc4b (`eco/trimmed_cut`). Release 1.7 is a new
layout run, since the slice's update stage and the top's floorplan
changed, and needs no ECO.

## Targets and results

Release 1.7 at both grades beside release 1.6 (run 16). Sign-off figures
come from run 17's sign-off runs on the layouts of commit 3c021b8 (RTL of
0778dc3); flat figures (both levels with extracted parasitics, all eight
slices in place) from `make flat-timing` on the same layouts.

| Target | Limit | 1.6 at 1 GHz (run 16) | 1.7 at 1 GHz | 1.7 at 850 MHz |
|---|---|---|---|---|
| Sign-off verdict, slice / top | SIGNOFF PASS | PASS / FAIL (mutants) | PASS / PASS | PASS / PASS |
| Setup at SS, sign-off | 0 ps | slice +41.4, top +91.9 ps | slice +33.0, top +115.0 ps | slice +58.6, top +203.0 ps |
| Hold, sign-off | 0 ps | slice +9.1, top +7.5 ps | slice +9.4, top +6.6 ps | slice +9.4, top +6.6 ps |
| Sustained events a cycle, every request port offered on every cycle, each request's flow drawn at random from all flows, every result port ready | 3.6 | 3.998 | 3.998 | 3.998 |
| Transmit request to decision, idle controller | 12 cycles | exactly 9 | exactly 9 | exactly 9 |
| Workload power, slice / block | 59.0 / 490 mW | 47.93 / 393.2 mW | 47.83 / 392.5 mW | 44.63 / 365.5 mW |
| Static IR drop, slice / top | 0.7 / 2.3% | not recorded here | 0.42 / 0.69% | 0.38 / 0.65% |
| Outline, slice / top | 17,700 / 184,100 um2 | 13,863 / 148,770 um2 | 13,782 / 151,569 um2 | one layout |
| Cells at synthesis, slice / top | 48,000 / 32,000 | 29,618 / 22,778 | 29,006 / 22,778 | one netlist |
| Mutants, all / control | 26 / 14 of 30 / 20 | slice 26, 16; top 25, 20 | slice 26, 16; top 26, 20 | slice 28, 16; top 26, 20 |
| Line and branch coverage | 90% | slice 100 / 99.1%, top 100 / 99.1% | slice 100 / 99.1%, top 100 / 99.0% | the same |
| Setup / hold, flat, at SS, hold at FF | 0 ps | +35.4 / +10.6, +7.9 ps | +32.9 / +15.6, +7.3 ps | +196.5 / +15.6, +7.3 ps |
| Clock insertion / skew, flat at SS | 595 / 100 ps | not recorded here | 358.1 / 41.6 ps (skew 44.9 ps at FF) | one tree |
| SLVT share, flat | 25% | 16.0% | 17.7% | one netlist |
| Spine tracks at the busiest cross-section | 50% | 54.6% | 48.8% | one layout |
| Bench runs | 12 pass | 12 | 12, and 4 in the extra bench | 12, and 4 in the extra bench |
| Spare cells, slice / top | about 1% | 363 (1.01%) / 297 (0.95%) | 363 (1.03%) / 396 (1.25%) | one layout |

## Not checked, and weaknesses

* The reroute guard keeps a retransmission off its original's entropy
  under the conditions that the specification states (Drain rule, Why the
  offsets stay apart), which include interface usage rules 1, 2, 4 and 5.
  Traffic that breaks them is not covered. When the quarantine leaves
  no spare group and all eight candidates are blocked, a rerouted path
  keeps its offset, so the flow reroutes in place until the mask clears,
  at most 2,048 PSNs after its latest base. Every trimmed acknowledgment
  leaves the flow's `doubt` set until the flow is opened again, so such
  flows quarantine at every later reroute.
* Mutant survivors within the bars (run 17): at 1 GHz slice 8, 13, 21
  and 26, and in control logic 90, 104, 106 and 108, top 6, 17, 19 and
  28; at 850 MHz slice 8 and 13 with the same four in control logic, top
  6, 17, 28 and 29.
  Slice 104 and 106 are caught by the extra bench's runs. Applied in
  every instance on copies of the RTL, 13, 21 and 28 are caught by `make
  fault-retx-route`, `fault-trim-route` or `fault-full-quarantine`,
  29 by `fault-full-quarantine` and `mutant-held-top`, and top 6 and 19
  by `make mutant-held-top` and `mutant-transmit-pending`
  (`make mutants-probe`). Neither the extra bench nor the project's own
  tests count at a release. Top 17, an inverted clock at a FIFO entry's
  gate, shows no change in a simulation without delays.
* Under back-pressure on a result port, the column merge's shared slice
  FIFOs still hold a result for the other port behind a blocked head (on
  about 45% of column-lane cycles in the `random` runs, run 16). Splitting
  them per port raised the decisions passed in those runs by 4 to 8% for
  about 4,300 flip-flops and was not taken, since no requirement covers
  back-pressure.
* At `PATHS` = 10 the locked bench's run `paths` fails on release 1.6's
  RTL and on this one alike: its check takes four risen paths for more
  than half. Every other run passes there.
* The sign-off's bench is built without assertions, so the RTL's
  assertions run only on the four-state simulator (`make port-trace`, the
  unit tests and probes).
* A `reg_rst_n` pulse over fewer than two rising `reg_clk` edges, which
  the interface forbids, can make the core repeat an access and reload
  the read data while the `reg_clk` side takes it.
* The spine meets its share with a thin margin: the busiest cross-section
  uses 48.8% of its M4 and M6 tracks against 50% (run 17).
* `make handoff` ran on release 1.7's layouts in 44 minutes (run 17).
  Its standalone SDCs agree with the project SDCs within 1 ps, and flat
  timing and clock insertion pass, but its port-arc check fails on the
  top's shift views: the Liberty's setup of `scan_in[1]` and hold of
  `scan_in[9]` and `scan_in[11]` lie 1.8 to 3.1 ps above flat timing
  against the 1 ps tolerance. The views are pessimistic there, and the
  cause was not traced. Release 1.3 met a similar gap at the slices' scan
  inputs and mended it with a buffer beside each pin.
* Spare cells: the groups hold the likeliest units' logic within 15.0 um
  in the slice and 23.6 um at the top (held to 17 and 24 um), not the
  planned 9 and 18 um, and the top's repair adds cells up to 29.7 um away
  that are not held (`tb/pending`). Every logic cell lies within 17.2 um
  (slice) and 32.2 um (top) of a group. The trial metal-only change was
  last made on release 1.5's layouts, where it stopped at the top on three
  router markers; it was not tried on later layouts.
* Power is an estimate of a particular kind. The register file's model
  charges a fixed energy to every edge of its clock pins, with no
  condition on its enables, and the limits add 3 mW to each instance. The
  activity comes from a run without cell delays, so glitches are left out.
* The drc runs the kit's deck on a fifth of the windows in each draw, and
  run 17 ran the release draw alone. LVS traces metal and vias to the
  cells' pins and extracts no devices, since the kit has no LVS deck.
* The top is signed off with the slices' Liberty views. Flat timing is the
  own check of `make flat-timing` and `make handoff`, which the command
  does not run. The Liberty views hold no derate on their delay arcs, so
  the level above applies its own OCV (integration notes, Derates).
* Rerouted offsets are predicted only where the bench knows when the
  event reached the update stage and no quarantine can change the choice,
  which leaves out the random and register runs. The LFSR's 131 steps from
  reset to the first ready edge were fitted to the simulation, not traced
  through the reset chain.
* Both resets must follow every return from scan shift, and `reg_rst_n`
  must have acted before `rst_n` rises (integration notes, Resets). `make
  shift-traffic` runs traffic on the final netlists after one shift
  pattern; it does not shift the RTL or capture between shifts.
* The cursor and limit rules, and the quarantine's release, rely on
  interface usage rules 2 and 4.
* The cell count is above the plan's estimate of 208,000 (317,633 placed
  flat, run 17). `PATHS` stays 6, the lowest setting and the nearest to
  it. The locked `cells` limits (48,000 slice, 32,000 top) are twice the
  requirements' estimates; nothing fails on them.
* `ID` reads version 2, as in releases 1.4 to 1.6, although the mends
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
(`doc/design_review.rst`). Release 1.7 changes the RTL for the two faults
above (0778dc3), reviewed in "Review of release 1.7".

## Building

`make` targets build each level in stages, each restarting from the last
stage's database in `build/`:

* slice: `synth-slice floorplan-slice place-slice cts-slice route-slice
  eco-slice finish-slice views-slice`
* top: `synth-top floorplan-top place-top cts-top route-top eco-top
  finish-top views-top` (needs the slice's views)
* own checks: `check-placed-slice equiv-slice check-floorplan flat-timing
  clock-insertion spine-tracks slvt-share scan-flush xcheck shift-traffic`
* unit tests and probes: `faults` and `faults-probe` (the seven directed
  fault tests), `mutant-held-top`, `mutant-transmit-pending` and
  `mutants-probe` (two mutants that the bench leaves alive), `bypass-probe` and `access-probe` (the flow-state read and
  register-file access assertions seen to fail), `queue-full` and
  `queue-full-probe` (a full slice queue), `flow-rows` and
  `flow-rows-probe` (every address and bit of the flow-state word and the
  cursor), `read-hold` and `read-hold-probe` (register read data held
  through the acknowledge), `port-trace` and `port-trace-probe` (port
  traces of the bench's runs against release 1.6, `TRACE_REF`),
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
GDS with their views on 8 threads, in about 5 minutes in run 17 (slice 2,
top 3) and 20 in run 16. `make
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
| 2 | top and slice benches at 850 MHz, then `make faults`, `mutant-held-top` and `mutant-transmit-pending` | 4, then 1 |
| 3 | slice synthesis and placement, then the slice's early sign-off beside the slice's own checks and proof and the top's synthesis and early sign-off, then the slice's bench, coverage and mutants at 1 GHz | 4, then 2 and 1, then 4 |

Both grades judge one RTL and the bench counts cycles, so coverage and
mutants run at 1 GHz alone. Each part writes its log to `build/ci/logs/`
and prints one line with its verdict and time.

A clean clone of 14340d8 passed `bash .ci/run` with the machine's
environment and an empty HOME in 830 s (13.8 minutes) on an otherwise
idle machine (run 17). The top's function lane took the whole 830 s; the
slice placement took 54 s, its checks 91 s, the early sign-offs 170 s
(slice) and 127 s (top), the slice's function run 491 s, the 850 MHz
benches 69 s and 81 s, and the fault and mutant tests 16 s.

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
