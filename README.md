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

The routed block (run R1): the eight flow-state banks (dark) stand in two rows in the west part with
their engines (blue) in the shared channels, the bitmap and the status FIFO macro sit by the notch,
the receiver (red) and status FIFO logic (pink) run along the notch's west-facing edge, the credit
output (brown) lies under its south-facing edge, and the schedulers and configuration (greens and
purple) fill the southeast arm.

## Targets and results

Bench figures come from `make ci` on commit 27e0ba3. Layout figures come from run R1, the first
routed pass, built from the RTL of commit bae927c (before the WRR fix) with the flow of commit
27e0ba3, and from run P3, the placement that `make ci` built on commit 27e0ba3. The records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 900 MHz, 33 ps uncertainty | met, +22.8 ps | R1 sign-off |
| Fabric clock, setup at SS | 625 MHz, 48 ps uncertainty | met | R1 sign-off |
| Hold at SS and FF, functional | 8 ps uncertainty | met, +2.8 ps at FF | R1 sign-off |
| Hold in shift mode | 8 ps uncertainty | -14.1 ps at FF, one path | R1 sign-off, open |
| Status input, credit output, `crd_ready` budgets | 720, 640, 800 ps | met (port skew 21 ps) | R1 sign-off |
| Skew per domain | 80 ps | core 52.0 ps, fabric 29.5 ps | R1 clock report |
| Core insertion delay | 350 ps | 301.1 ps | R1 clock report |
| SLVT share of cells | at most 28% | 0.7% | R1 cell report |
| Static IR drop per rail | 2% | VDD 4.59%, VSS 4.86% | R1 sign-off, open |
| Reserved M6 and M7 tracks, padding | no signal wire, padding held | met | R1 rule report |
| Clock trunk on M6 and M7 only | no trunk below M6 | 179 segments on 123 nets below M6 | R1 rule report, open |
| DRC | no class beyond a stock block's | 6 markers of V7.M7.EN.1 | R1 sign-off, open |
| Status throughput | 625 M/s | 625 M/s | bench `workload` |
| Credit throughput | 450 M/s | 622.4 M/s | bench `workload` |
| 16 ports paced at port rate | 390.6 M/s | 390.4 M/s | bench `paced` |
| Link rate at `BANK_QUEUE_DEPTH` 2, 4, 8 | 625 M/s | 625 M/s at each | `tb/depth_sweep.sh` |
| Size | about 50,000 instances | 45,100 placed (P3), 48,370 routed (R1), at depth 8 | P3, R1 |
| Starting utilization after the scan swap | 52% | 51.8% of the L | P3 |
| Coverage | 90% of lines and branches | 99.1% and 98.7% | R1 sign-off |
| Mutants | 26 of 30, 14 of 20 | cannot run yet | open |

## Status

The design is **not signed off**. The RTL, the testbench (nine runs, all passing), the flow to
GDS and one whole sign-off run are in place. That run ended with SIGNOFF FAIL, and every miss is
listed with its figure in `signoff/pending`:

- the routed database predates the fix that gives a bounced pick its WRR turn back, so `equiv`,
  `rtl` and gate simulation of `hazard` fail until the block is rebuilt on the current RTL;
- shift-mode hold on the reset synchronizer input (-14.1 ps), 8 slew misses at FF, static IR drop
  of 4.6% and 4.9% against 2%, and 6 DRC markers from the grid's M7 to M8 vias;
- clock trunk segments below M6 on the nets that also feed macro clock taps;
- the mutant check cannot run, because the `config` run fails on the RTL as Yosys reads it
  while it passes on the RTL itself;
- the placed size stays about 5,000 instances under the estimate at the largest accepted
  `BANK_QUEUE_DEPTH`, and the design is not padded to reach it;
- the locked limits give 100,000 as the planned cell count, twice the specification's estimate, so
  the block is held to the estimate by its own count;
- the hand-off views other than the GDS (LEF, Liberty, SPEF, SDC copies) are not written yet, and
  RTL freeze has not been declared.

Where `signoff` cannot judge a target, the project's own scripts stand in: the clock report
(skew and insertion), the cell report (SLVT share, utilization of the L), the rule report
(reserved tracks, trunk layers, padding), the floorplan check, the scan shift simulation through
all eight chains and the four-state reset check. Each is seen to fail on a bad input.

## Documents

- `doc/specification.rst`: the specification, with the pipeline, memories, clocks, resets,
  floorplan and the sizes and margins behind them.
- `doc/interface.rst`: ports, message formats, registers, scheduling rules, ordering outcomes and
  resets, as verification sees them.
- `doc/design_review.rst`: the review findings with their fixes and the tests that cover them.
- `runs/`: the run table and the records of the runs that decided something.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command, which judges the
design and is the only source of a sign-off verdict), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the unit tests, `signoff run signoff/fosston_vcs.toml --only lock,design,bench,mutants`,
and the flow through global placement with the floorplan check and `signoff run --early` on the
placed database. It took 21 minutes on 6 threads for commit 27e0ba3. Other targets: `make synth`, `floorplan`,
`pdn`, `place`, `clock`, `route`, `finish`, `gds`, `check-floorplan`, and `make signoff`, which
rebuilds the block from a clean checkout to GDS and runs the whole sign-off.

`build/` may be a link to a scratch folder. Every stage writes its database under
`build/fosston_vcs/` and reruns only when the content of its inputs changes.
