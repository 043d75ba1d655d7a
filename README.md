# Fosston-VCS

Fosston-VCS is the egress VOQ credit scheduler of a fabric-attached packet processor. It takes VOQ
status words (empty, slow, normal, fast) from the fabric on a 64-bit status link and returns one
64-bit credit message for every 2 KB credit it grants, for 8,192 VOQs (16 egress ports, 8 classes,
64 source devices). Each port is paced by a token bucket, classes 7 and 6 have strict priority over
a weighted round robin of classes 5 to 0, and the sources of a class share by deficit round robin
weighted by status. Configuration arrives in band as CRC-checked packets on the status link, and
read responses return on the credit link. The block is one flat level, `fosston_vcs`, in ASAP7 on an
L-shaped outline, with a 900 MHz core clock, a 625 MHz fabric clock and ten SRAM macros.

![Routed Fosston-VCS](runs/routed_r1.png)

The routed block of the first pass (run R1): the eight flow-state banks (dark) stand in two rows in the west part with
their engines (blue) in the shared channels, the bitmap and the status FIFO macro sit by the notch,
the receiver (red) and status FIFO logic (pink) run along the notch's west-facing edge, the credit
output (brown) lies under its south-facing edge, and the schedulers and configuration (greens and
purple) fill the southeast arm.

## RTL freeze

The RTL is frozen at commit 04bf6cc, together with the outline of 248.40 x 124.20 um and its notch
of 99.36 x 62.10 um (30,851 um2 of box). That RTL passes every bench run and meets the coverage and
mutant bars, and neither the first routed pass nor the second pass up to global routing called
for another RTL change. From here on an RTL change needs a cause from a report, a review finding
or a failing test, named in its commit message.

## Targets and results

Routed and sign-off figures come from run R1, the first routed pass, built from the RTL before
the WRR fix (commit bae927c) with the flow of commit 27e0ba3. Placement and global-route figures of
the current RTL come from run R2 (RTL of commit 04bf6cc, flow of commit b46f4e3) and from runs I3
and G5, which took R2's placement with the grid of commit 49dbf32, the grid of the flow now. Bench, coverage
and mutant figures come from `signoff run --only lock,design,bench,coverage,mutants` on commit
c51c0e2. The records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 900 MHz, 33 ps uncertainty | met, +22.8 ps (R1); +0.3 ps at global route (R2) | R1 sign-off, R2 |
| Fabric clock, setup at SS | 625 MHz, 48 ps uncertainty | met (R1); +39.9 ps at global route (R2) | R1 sign-off, R2 |
| Hold at SS and FF, functional | 8 ps uncertainty | met, +2.8 ps at FF (R1); +5.0 ps at global route (R2) | R1 sign-off, R2 |
| Hold in shift mode | 8 ps uncertainty | -14.1 ps at FF (R1); +5.3 ps at global route after the shift-mode repair (R2) | R1 sign-off, R2 |
| Status input, credit output, `crd_ready` budgets | 720, 640, 800 ps | met (port skew 21 ps) | R1 sign-off |
| Skew per domain | 80 ps | core 52.0 ps, fabric 29.5 ps | R1 clock report |
| Core insertion delay | 350 ps | 301.1 ps | R1 clock report |
| SLVT share of cells | at most 28% | 0.7% (R1), 0.7% at global route (R2) | R1 cell report, R2 |
| Static IR drop per rail | 2% | VDD 4.59%, VSS 4.86% (R1); with the bundles over the macros 1.48% and 1.04% on the placed block, OpenROAD's analysis, not sign-off | R1 sign-off, I3 |
| Reserved M6 and M7 tracks, padding | no signal wire, padding held | met | R1 rule report |
| Clock trunk on M6 and M7 only | no trunk below M6 | R1: 179 segments below M6; every trunk net on M6 and M7 at global route with the current grid | R1 rule report, G5 |
| DRC | no class beyond a stock block's | 6 markers of V7.M7.EN.1 (R1); the grid's V7 now keeps its line-end enclosure | R1 sign-off |
| Outline | at most 30,852 um2 of box | 30,851 um2 (248.40 x 124.20 um), fixed | floorplan check |
| Status throughput | 625 M/s | 625 M/s | bench `workload` |
| Credit throughput | 450 M/s | 622.4 M/s | bench `workload` |
| 16 ports paced at port rate | 390.6 M/s | 390.4 M/s | bench `paced` |
| Link rate at `BANK_QUEUE_DEPTH` 2, 4, 8 | 625 M/s | 625 M/s at each | `tb/depth_sweep.sh` |
| Size | about 50,000 instances (an estimate) | 44,913 placed, 48,367 at global route (R2), at depth 8, the setting nearest the estimate; not padded | R2 |
| Starting utilization after the scan swap | 52% | 51.8% of the L | R2 placement, floorplan check |
| Coverage | 90% of lines and branches | 99.1% and 98.7% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off mutants |

## Status

The design is **not signed off**. The RTL, the testbench (ten runs, all passing), the flow to
GDS, the hand-off view scripts and one whole sign-off run of the first pass are in place. The
second pass on the current RTL (run R2) reached global routing with timing met, and its detailed
routing had not finished when these figures were taken. Every miss of the last whole run stands with its figure in
`signoff/pending`:

- the routed database of run R1 predates the WRR fix, so `equiv`, `rtl` and gate simulation of
  `hazard` fail on it until run R2 completes;
- shift-mode hold (-14.1 ps), 8 slew misses at FF and 6 DRC markers of V7.M7.EN.1 on run R1, each
  fixed in the flow since (shift-mode hold repair, a tie cell for each constant, vias placed
  inside both wires) and not yet confirmed on a routed block;
- static IR drop of 4.6% and 4.9% against 2% on run R1: the grid now has bundles of
  minimum-width M6 and M7 wires over the macros, which give 1.48% and 1.04% on the placed block
  (run I3) and keep every clock trunk net on M6 and M7 at global routing (run G5), not yet
  confirmed by sign-off on a routed block;
- clock trunk segments below M6 on run R1; run R2 keeps every trunk net on M6 and M7 at global
  routing, not yet confirmed on a routed block;
- `runs/signoff.csv` has no recorded row, since no whole run has passed.

The hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, boundary SDC) are built by
`make views` and read back by `make views-readback`, so far only on a placed stand-in database.

Where `signoff` cannot judge a target, the project's own scripts stand in: the clock report
(skew, insertion delay and each macro's clock lead), the cell report (SLVT share, utilization of
the L), the rule report (reserved tracks, trunk layers with pin access, padding), the floorplan
check (including the frozen outline), the scan shift simulation through all eight chains and the
four-state reset check. Each is seen to fail on a bad input.

## Documents

- `doc/specification.rst`: the specification, with the pipeline, memories, clocks, resets,
  floorplan, power grid and the sizes and margins behind them, and the verification results.
- `doc/interface.rst`: ports, message formats, registers, scheduling rules, ordering outcomes and
  resets, as verification sees them.
- `doc/integration.rst`: what chip integration needs: outline, pins and their order, clocks,
  budgets, resets, supplies, reserved tracks, scan and the known limits.
- `doc/design_review.rst`: the review findings with their fixes and the tests that cover them.
- `runs/`: the run table and the records of the runs that decided something.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command, which judges the
design and is the only source of a sign-off verdict), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the unit tests, the four-state reset check, `signoff run signoff/fosston_vcs.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check and
`signoff run --early` on the placed database, and the scan shift simulation, each with its
bad-input case. Other targets: `make synth`, `floorplan`, `pdn`, `place`, `clock`, `global-route`,
`route`, `eco`, `finish`, `gds`, `views` (LEF, Liberty at SS and FF, netlist, SPEF, boundary SDC),
`views-readback`, `layout-checks`, and `make signoff`, which rebuilds the block from a clean
checkout to GDS and runs the whole sign-off with the project's own checks.

`build/` may be a link to a scratch folder. Every stage writes its database under
`build/fosston_vcs/` and reruns only when the content of its inputs changes.
