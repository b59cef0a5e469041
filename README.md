# Multipath spray controller

The spray controller of a 1.6 Tb/s AI-fabric NIC picks a fabric path for
every packet that the NIC transmits and learns from every acknowledgment.
It holds 1,024 flows in eight identical slices (`spray_slice`) around a
crossbar in the top (`spray_top`), sprays each flow over six paths, cuts a
path's weight on marks and RTT rises, cuts the flow's rate when most paths
rise, and requests retransmissions from a 256-packet window of
acknowledgment bits. It is built in ASAP7 at 850 MHz, from RTL to GDS.

<img src="runs/pictures/05_top.png" width="300" alt="spray_top layout: eight slices in two banks along the spine">

**Not signed off.** Closed: both levels reach GDS with their views, the
slice's whole sign-off passes every check but mutants (run 04, commit
4d61dbe), and the top's run passes 24 checks including IR drop and the
gate-level runs (run 05, commit 5df8bd6). Open, each in `signoff/pending`
with its figure: mutants at both levels (23 and 24 of 30 caught, 85%
required), 16 M5 end-of-line markers at the top where wires meet the
column-0 slices' pin edges, and the top's `levels` check. The top's DRC
and mutant checks had not finished in run 05, so top DRC is unchecked.

## Targets and results

Figures come from the runs named beside them (`runs/index.rst`). "Flat"
means both levels with extracted parasitics, all eight slices in place.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns | flat +42.5 ps; slice sign-off +52.2 ps; top alone +150.2 ps (flow extraction) | `make flat-timing` on run 05's layout (5df8bd6); run 04 (4d61dbe) |
| Hold at FF (and SS) | 0 ps | flat +9.3 ps; slice sign-off +9.3 ps | same |
| Transmit request to decision, farthest slice | 12 cycles | 9 cycles | bench `latency`, commit 4d61dbe |
| Sustained events per cycle, flows spread evenly | 3.6 | 3.917 | bench `workload`, commit 4d61dbe |
| Clock insertion, `clk` to every flop and macro | 595 ps | 392.9 ps (SS), 313.5 ps (TT), 276.4 ps (FF) | `make clock-insertion` on run 05's layout, commit 5df8bd6 |
| Clock skew over both levels | 100 ps | 38.5 ps (SS), 29.5 ps (TT), 30.6 ps (FF) | same |
| SLVT share | 25% | slice 9.9%, top 2.5%, flat 9.1% | `make slvt-share` on run 05's layout, commit 5df8bd6 |
| Slice utilisation | 54% | 53.3% at floorplan, 56.1% routed | run 02, commit ee8ea86 |
| Channels between slices | 12 um | 11.7 um | run 03, commit ee8ea86 |
| Spine wires on M4 and M6 | half the tracks | 47.8% (M6 alone 49.9%) | `make spine-tracks` on run 05's layout, commit 5df8bd6 |
| Static IR drop | slice 0.7%, top 2.3% | slice 0.65%, top 0.22% (VDD), 0.24% (VSS) | run 04 (4d61dbe), run 05 (5df8bd6) |
| Slice routing layers | M1 to M5 | signals M2 to M5, supply pins M6 | run 02, commit ee8ea86 |
| Top routing layers | M1 to M7, M8/M9 power | as planned | run 05, commit 5df8bd6 |
| Cells | about 208,000 (estimate) | 385,000 placed flat (333,000 synthesized) | `make slvt-share` at 5df8bd6; run 01 (07743a3) |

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
