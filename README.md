# Multipath spray controller

The spray controller of a 1.6 Tb/s AI-fabric NIC picks a fabric path for
every packet that the NIC transmits and learns from every acknowledgment.
It holds 1,024 flows in eight identical slices (`spray_slice`) around a
crossbar in the top (`spray_top`), sprays each flow over six paths, cuts a
path's weight on marks and RTT rises, cuts the flow's rate when most paths
rise, and requests retransmissions from a 256-packet window of
acknowledgment bits. It is built in ASAP7 at 1 GHz and 850 MHz, from RTL to GDS.

<img src="runs/pictures/19_top.png" width="300" alt="spray_top layout: eight slices in two banks along the spine, with its worst 1 GHz setup path">

## Status

This is release 1.9 (run 19, `runs/19_release_1_9.rst`). One netlist and
one pair of layouts serve both speed grades: 1 GHz (`clk` 1.000 ns) and
850 MHz (1.176 ns), both at SS 0.63 V 100 C with 5% OCV and 35 ps
uncertainty. The flow closes the 1 GHz constraints
(`constraints/spray_*_1ghz.func.sdc`); `signoff/spray_slice_1ghz.toml` and
`signoff/spray_top_1ghz.toml` judge that grade, `signoff/spray_slice.toml`
and `signoff/spray_top.toml` the 850 MHz one. `tb/` equals the
specification's locked bench.

Run 19 signed off every level at both grades with the release bars:
`SIGNOFF PASS` for `spray_slice_1ghz`, `spray_top_1ghz`, `spray_slice` and
`spray_top`. At 1 GHz the slice has setup +30.0 ps and hold +9.1 ps, and
the top +110.5 ps and +7.9 ps; at 850 MHz setup is +56.7 ps and
+210.9 ps, with the same hold. The block draws 392.2 mW in the workload at
1 GHz and 365.2 mW at 850 MHz. Every own check that `make signoff` runs
passed on the same layouts (run 19), `make metal-spacing` and `make
spine-tracks` (48.7% of the spine's tracks against 50%) included, so the
block is signed off in release 1.9 by the sign-off command and the checks
of `make signoff`. The runs were started one at a time in the target's
order, not through `make signoff` itself. `make handoff` was not run on
release 1.9's layouts; on release 1.8's it failed one check of its own,
the top's shift views putting the setup and hold of five scan inputs 1.6
to 7.3 ps above flat timing, on the pessimistic side, against a tolerance
of 1 ps (run 18, `tb/pending`).

Release 1.9 keeps release 1.8's RTL and mends its layouts, which broke the
design rule manual's M2 and M3 spacing:

| Fault in release 1.8 | Mend | Check |
|---|---|---|
| 13 M2 gaps of 17 nm at the top between each south-bank slice's VSS rail, which reaches 9 nm past the slice's outline, and the top's wires in the spine (the first at 110.025, 170.434 um), against 18 nm (M2.S.1): the slice's abstract clipped its obstructions to the outline | The abstracts of both levels keep their obstructions where the metal is, past the outline too | `make metal-spacing` |
| 18,818 M3 gaps of 21 nm in the top's GDS, 1,704 of them in each slice and 5,186 in the top's own grid, between the 34 nm side of a supply-grid via pad and a wire's long side, against 25 nm (M3.S.2) | A routing obstruction over each such pad, 7 nm wider across its short sides | `make metal-spacing` |

The sign-off's drc found neither: its deck drops every M1 to M3 spacing
marker that touches an edge of the other length class, and it reads a
fifth of a large die's windows (`tb/pending`, a `tool:` row). `make
metal-spacing` measures the M1 to M3 spacing rules of the design rule
manual at every edge length on the whole die of both levels and stands
in for them; it fails on release 1.8's layouts with the gaps above, and
`make metal-spacing-probe` sees it fail on a drawn layout that breaks
each rule once. The top's spare groups now go in after the placement's
repair, and the top's global router gets half of the spine's M4 and M6
tracks, so that the spare and spine checks hold on the new layouts. The
ports, the pin positions of both levels and the cycle timing are release
1.8's: a transmit request on an idle controller is decided in exactly 9
cycles and the locked workload runs at 3.998 events a cycle. `make
faults` runs all eight directed fault tests and `make faults-probe` sees
each fail on the RTL of the release with its fault (476ea5f, 3b9a78b and
d9e8fbb); both ran on this RTL in run 18. `make port-trace` runs the bench's twelve runs on this RTL and
on release 1.7's: ten give equal port traces line for line, and `paths`
and `random.1`, which `tests/ports/release_1_8.txt` lists, differ where a
reroute avoids a quarantined group (release 1.8's mend). `ID` still reads
version 2 (`0x5350_0602`), which the locked bench checks.

The locked bench has sixteen runs, and the sign-off's bench holds at most
twelve. Each design's bench (`designs/*.json`) holds latency, pairs,
recovery, paths, blocking, registers, resets, workload, cases, flows,
random seed 1 and rows. Random seed 2, stale_far, reset_unopened and
reset_reads run in every sign-off configuration as an extra bench of the
same top, which counts for coverage and mutants but not at a release.

Each release builds and signs off from its own commit: 1.8 at fcf32a2
(run 18), 1.7 at d9e8fbb
(run 17), 1.6 at 3b9a78b (run 16), 1.5 at 476ea5f (run 15), 1.4 at
435cc4b, 1.3 at 7c2de92, 1.2 at a713936, 1.1 at eb6ecff, 1.0 at 02d7744.
The metal-only changes `eco/example` (release 1.3 and 1.5 layouts) and
`eco/trimmed_cut` (release 1.4's change, on 1.3) and the base checksums
`eco/release_1_3.sha256` and `eco/release_1_5.sha256` stay in the tree
for those releases: the `eco-*` targets run at 476ea5f (`eco/example`,
`make eco-base`) and 435cc4b (`eco/trimmed_cut`). Release 1.9 builds new
layouts of both levels and needs no ECO.

## Targets and results

Release 1.9 at both grades beside release 1.8 (run 18). Sign-off figures
come from run 19's sign-off runs on the layouts of commit 1b95efd (RTL of
9eebc60); flat figures (both levels with extracted parasitics, all eight
slices in place) from `make flat-timing` on the same layouts.

| Target | Limit | 1.8 at 1 GHz (run 18) | 1.9 at 1 GHz | 1.9 at 850 MHz |
|---|---|---|---|---|
| Sign-off verdict, slice / top | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / PASS |
| Setup at SS, sign-off | 0 ps | slice +39.3, top +124.0 ps | slice +30.0, top +110.5 ps | slice +56.7, top +210.9 ps |
| Hold, sign-off | 0 ps | slice +9.6, top +7.3 ps | slice +9.1, top +7.9 ps | slice +9.1, top +7.9 ps |
| Sustained events a cycle, every request port offered on every cycle, each request's flow drawn at random from all flows, every result port ready | 3.6 | 3.998 | 3.998 | 3.998 |
| Transmit request to decision, idle controller | 12 cycles | exactly 9 | exactly 9 | exactly 9 |
| Workload power, slice / block | 59.0 / 490 mW | 47.72 / 391.7 mW | 47.75 / 392.2 mW | 44.56 / 365.2 mW |
| Static IR drop, slice / top | 0.7 / 2.3% | 0.40 / 0.68% | 0.40 / 0.68% | 0.38 / 0.64% |
| Outline, slice / top | 17,700 / 184,100 um2 | 13,755 / 151,569 um2 | 13,755 / 151,569 um2 | one layout |
| Cells at synthesis, slice / top | 48,000 / 32,000 | 28,932 / 22,778 | 28,932 / 22,778 | one netlist |
| Mutants, all / control | 26 / 14 of 30 / 20 | slice 27, 16; top 27, 20 | slice 27, 16; top 27, 20 | slice 29, 16; top 27, 20 |
| Line and branch coverage | 90% | slice 100 / 99.1%, top 100 / 99.0% | slice 100 / 99.1%, top 100 / 99.0% | the same |
| Setup / hold, flat, at SS, hold at FF | 0 ps | +33.3 / +15.0, +7.2 ps | +24.1 / +9.3, +7.9 ps | +200.1 / +9.3, +7.9 ps |
| Clock insertion / skew, flat at SS | 595 / 100 ps | 357.6 / 50.2 ps (skew 46.7 ps at FF) | 361.1 / 42.1 ps (skew 36.4 ps at FF) | one tree |
| SLVT share, flat | 25% | 19.2% | 20.4% | one netlist |
| Spine tracks at the busiest cross-section | 50% | 45.1% | 48.7% | one layout |
| M1 to M3 gaps below the design rule manual's spacing, whole die (`make metal-spacing`) | none | top 13 (M2) and 18,818 (M3), slice 1,704 (M3); M1 not measured | none | one layout |
| Bench runs | 12 pass | 12, and 4 in the extra bench | 12, and 4 in the extra bench | 12, and 4 in the extra bench |
| Spare cells, slice / top | about 1% | 363 (1.02%) / 396 (1.23%) | 363 (1.02%) / 396 (1.23%) | one layout |

## Not checked, and weaknesses

* The reroute guard keeps a retransmission off its original's entropy
  under interface usage rules 1, 2, 4 and 5 while `entropy_base` does not
  change (specification, Why the offsets stay apart). Traffic that breaks
  them is not covered. Every reroute quarantines a group, so a flow that
  reroutes ten times or more within 2,048 PSNs can run out of spare
  groups. With all eight candidates blocked as well, a rerouted path then
  keeps its offset, and the flow reroutes in place until the mask clears,
  at most 2,048 PSNs after its latest base.
* Mutant survivors within the bars (run 19): at 1 GHz slice 8, 20 and 25,
  and in control logic 90, 104, 106 and 108, top 17, 19 and 28; at
  850 MHz slice 8 with the same four in control logic, top 17, 28 and 29.
  Slice 104 and 106 are caught by the extra bench's runs, and slice 8, 90
  and 108 are argued in the verification plan (section Mutants). On
  copies of the RTL with each mutant in its one drawn instance, slice 20,
  slice 25, top 19, top 28 and top 29 are caught by `make
  mutant-released-cum`, `mutant-reorder-floor`, `mutant-transmit-pending`,
  `mutant-candidate-quarantine` and `mutant-held-candidate` (`make mutants-probe`).
  Neither the extra bench nor the project's own tests count at a release.
  Top 17, an inverted clock at a FIFO entry's gate, shows no change in a
  simulation without delays.
* Under back-pressure on a result port, the column merge's shared slice
  FIFOs still hold a result for the other port behind a blocked head (on
  about 45% of column-lane cycles in the `random` runs, run 16). Splitting
  them per port raised the decisions passed in those runs by 4 to 8% for
  about 4,300 flip-flops and was not taken, since no requirement covers
  back-pressure.
* `PATHS` stays 6. On copies of the RTL at 8 and 10 the whole locked
  bench passes at both periods, but no layout is built there.
* The sign-off's bench is built without assertions, so the RTL's
  assertions run only on the four-state simulator (`make port-trace`, the
  unit tests and probes).
* A `reg_rst_n` pulse over fewer than two rising `reg_clk` edges, which
  the interface forbids, can make the core repeat an access and reload
  the read data while the `reg_clk` side takes it.
* The spine's margin moves with the router: the busiest cross-section
  uses 48.7% of its M4 and M6 tracks against 50% (run 19), and 45.1% in
  run 18. The global router is held to half of those tracks in the spine
  and ends 1,393 gcell edges above that share (1,650 tracks, all free
  ones); the detailed routes are what `make spine-tracks` judges.
* `make handoff` was not run on release 1.9's layouts. It ran on release
  1.8's in 50 minutes (run 18).
  Its standalone SDCs agree with the project SDCs within 1 ps, and flat
  timing and clock insertion pass, but its port-arc check fails on the
  top's shift views: the Liberty's setup and hold at `scan_in[1]`, `[3]`,
  `[7]`, `[9]` and `[13]` lie 1.6 to 7.3 ps above flat timing against the
  1 ps tolerance (1.8 to 3.1 ps in run 17). The views are pessimistic
  there. On `scan_in[1]` at SS the gap comes from the slice's Liberty
  view: the top wire leaves a 68 ps slew at the slice's scan input, and
  the view's setup table is interpolated between its 40 and 80 ps points
  there, 4.7 ps above the slice's own paths. Release 1.3 met a similar gap
  inside the slices and mended it with a buffer beside each pin; a strong
  driver beside each slice scan input at the top would be the like mend,
  and was not made in releases 1.8 or 1.9.
* Spare cells: the groups hold the likeliest units' logic within 14.8 um
  in the slice and 19.1 um at the top (held to 17 and 24 um), not the
  planned 9 and 18 um, and the slice's repair adds cells up to 14.3 um
  and the top's after the groups go in up to 19.6 um away that are not
  held (`tb/pending`). Every logic cell lies within 16.6 um (slice) and
  32.4 um (top) of a group (run 19). The trial metal-only change was
  last made on release 1.5's layouts, where it stopped at the top on three
  router markers; it was not tried on later layouts.
* Power is an estimate of a particular kind. The register file's model
  charges a fixed energy to every edge of its clock pins, with no
  condition on its enables, and the limits add 3 mW to each instance. The
  activity comes from a run without cell delays, so glitches are left out.
* The drc runs the kit's deck on a fifth of the windows in each draw (run
  19 ran the release draw alone: 36 of the slice's 153 windows and 312 of
  the top's 1,558), and the deck's M1 to M3 spacing rules drop every
  marker that touches an edge of the other length class (`tb/pending`,
  `tool:` row). `make metal-spacing` stands in for the M1 to M3 spacing on
  the whole die; it does not judge M1.S.2, S.4, S.5 and S.6, which the
  kit's cells break, and the rules of M4 and above, the cuts and the
  device layers are judged only by the deck in its windows. The grid
  pads' obstructions lie over the supply pads, and the router notes each
  such overlap without counting it (76,134 at the top, 18,376 in the
  slice). LVS traces metal and vias to the cells' pins and extracts no
  devices, since the kit has no LVS deck.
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
* The cell count is above the plan's estimate of 208,000 (321,448 placed
  flat, run 19). `PATHS` stays 6, the lowest setting and the nearest to
  it. The locked `cells` limits (48,000 slice, 32,000 top) are twice the
  requirements' estimates; nothing fails on them.
* `ID` reads version 2, as in releases 1.4 to 1.8, although the mends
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
(`doc/design_review.rst`). Release 1.8 changed the RTL for the reroute
guard's fault (9eebc60), reviewed in "Review of release 1.8". Release 1.9
changes no RTL.

## Building

`make` targets build each level in stages, each restarting from the last
stage's database in `build/`:

* slice: `synth-slice floorplan-slice place-slice cts-slice route-slice
  eco-slice finish-slice views-slice`
* top: `synth-top floorplan-top place-top cts-top route-top eco-top
  finish-top views-top` (needs the slice's views)
* own checks: `check-placed-slice equiv-slice check-floorplan flat-timing
  clock-insertion spine-tracks slvt-share metal-spacing scan-flush xcheck
  shift-traffic`
* unit tests and probes: `faults` and `faults-probe` (the eight directed
  fault tests), `mutant-held-top`, `mutant-transmit-pending`,
  `mutant-released-cum`, `mutant-reorder-floor`, `mutant-candidate-quarantine`,
  `mutant-held-candidate` and
  `mutants-probe` (mutants that the bench leaves alive), `bypass-probe` and `access-probe` (the flow-state read and
  register-file access assertions seen to fail), `queue-full` and
  `queue-full-probe` (a full slice queue), `flow-rows` and
  `flow-rows-probe` (every address and bit of the flow-state word and the
  cursor), `read-hold` and `read-hold-probe` (register read data held
  through the acknowledge), `port-trace` and `port-trace-probe` (port
  traces of the bench's runs against release 1.7, `TRACE_REF`),
  `shift-traffic-probe`, `spares-probe`, `metal-spacing-probe` (the
  spacing check seen to fail on a drawn layout)
* hand-off: `handoff`, and its parts `handoff-files handoff-sdc
  handoff-check handoff-flat handoff-arcs`
* `path-pictures` draws each level's worst 1 GHz setup path over its layout
  (`scripts/zoom_picture.py` draws a close-up window of a GDS)
* `model` runs the protocol models (outside CI, needs the `rumur` package).

The ECO stage (`flow/eco.tcl`) starts from the routed database of either
level. It extracts the wires, repairs slew, load, fanout, setup and hold in
both modes at the slow and fast corners, routes again only the nets that
changed, refills, and writes `eco.odb`, `eco.def` and `eco.spef`, listing
every change in `reports/eco_changes.txt` and the slacks before and after
in `reports/eco_figures.txt`. The metal-only mode and its change lists are
described in the integration notes (section Metal-only changes).

`make finish-top views-slice views-top PNR_THREADS=8 SYNTH_THREADS=8`
builds both levels from RTL to GDS with their views on 8 threads, in
about 5 minutes in runs 17 to 19 (slice 2, top 3); the layouts of run 19
were built so. The default is 4 threads, on which a build from scratch
gave the same final DEF of both levels as run 19's. `make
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
| 2 | top and slice benches at 850 MHz, then `make faults` and every `mutant-*` test | 4, then 1 |
| 3 | slice synthesis and placement, then the slice's early sign-off beside the slice's own checks and proof and the top's synthesis and early sign-off, then the slice's bench, coverage and mutants at 1 GHz | 4, then 2 and 1, then 4 |

Both grades judge one RTL and the bench counts cycles, so coverage and
mutants run at 1 GHz alone. Each part writes its log to `build/ci/logs/`
and prints one line with its verdict and time.

A clean clone of 1ea3b6e passed `bash .ci/run` with the machine's
environment and an empty HOME in 801 s (13.4 minutes) on an otherwise
idle machine (run 19). The top's function lane took 801 s; the slice
placement took 49 s, its checks 83 s (the metal spacing probe among
them), the early sign-offs 162 s (slice) and 123 s (top), the slice's
function run 526 s, the 850 MHz benches 67 s (top) and 76 s (slice), and
the fault and mutant tests 18 s.

## Tools

* `signoff`, the machine's sign-off command, is required. Its
  configuration is in `signoff/`, and only SIGNOFF PASS is signed off.
* Synthesis, place and route, simulation and equivalence run on the tools
  that `tools/README.rst` names, with their versions and the step each one
  runs. Only `tools/` names them.
* Open tools: OpenROAD (`openroad`, `sta`) for the own checks and
  pictures, KLayout for the GDS merge, the metal spacing check and the
  close-ups, Verilator for the bench, and rumur
  for the models.

## Documents

* `doc/spec.rst`: the specification, with its floorplan, clocking and the
  derivation of the main sizes.
* `doc/interface.rst`: ports, words, registers, resets and usage rules.
* `doc/integration.rst`: views, pins and budgets, clock, resets, scan and
  power for the chip team that takes the block.
* `doc/design_review.rst`, `doc/models.rst`, `doc/verification.rst`.
* `runs/index.rst`: the table of runs and their records.
