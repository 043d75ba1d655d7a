# Fosston-VCS

Fosston-VCS is the egress VOQ credit scheduler of a fabric-attached packet processor. It takes VOQ
status words (empty, slow, normal, fast) from the fabric on a 64-bit status link and returns one
64-bit credit message for every 2 KB credit it grants, for 8,192 VOQs (16 egress ports, 8 classes,
64 source devices). Each port is paced by a token bucket, classes 7 and 6 have strict priority over
a weighted round robin of classes 5 to 0, and the sources of a class share by deficit round robin
weighted by status. Configuration arrives in band as CRC-checked packets on the status link, and
read responses return on the credit link. The block is one flat level, `fosston_vcs`, in ASAP7 on an
L-shaped outline, with a 900 MHz core clock, a 625 MHz fabric clock and ten SRAM macros.

![Routed Fosston-VCS](runs/routed_r3.png)

The routed block of the frozen RTL (run R3a): the eight flow-state banks (dark) stand in two rows in the west part with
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

The figures come from run R3a, the whole sign-off of the frozen RTL (commit 04bf6cc), built from an
empty build folder with the flow of commit 55fa2b1 up to detailed routing and of commit fe370f8
from the finish stage on, with the ECO stage passed over because it did not finish (run R3). The
record is `runs/r3_third_pass.rst`.

| Target | Specification | Measured (R3a) | Source |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 900 MHz, 33 ps uncertainty | met, +18.2 ps | sign-off `slack` |
| Fabric clock, setup at SS | 625 MHz, 48 ps uncertainty | met, +61.5 ps | sign-off `slack` |
| Hold at SS and FF, functional | 8 ps uncertainty | SS +1.1 ps; FF -1.2 ps on 4 scan inputs | sign-off `slack` |
| Hold in shift mode | 8 ps uncertainty | SS +1.1 ps; FF -1.2 ps on the same 4 scan inputs | sign-off `slack` |
| Status input, credit output, `crd_ready` budgets | 720, 640, 800 ps | met, port skew 26.6 ps | sign-off `sdc`, `clocks` |
| Skew per domain | 80 ps | core 62.9 ps, fabric 15.3 ps | clock report |
| Core insertion delay | 350 ps | 301.1 ps | clock report |
| SLVT share of cells | at most 28% | 0.8% | cell report |
| Static IR drop per rail | 2% | VDD 1.12%, VSS 1.00% | sign-off `ir` |
| Reserved M6 and M7 tracks, padding | no signal wire, padding held | met | rule report |
| Clock trunk on M6 and M7 only | no trunk below M6 | 1,191 segments below M6 | rule report |
| DRC | no class beyond a stock block's | 0 | sign-off `drc` |
| LVS | clean | clean | sign-off `lvs` |
| Outline | at most 30,852 um2 of box | 30,851 um2 (248.40 x 124.20 um) | sign-off `goals` |
| Status throughput | 625 M/s | 625 M/s | bench `workload` |
| Credit throughput | 450 M/s | 622.4 M/s | bench `workload` |
| 16 ports paced at port rate | 390.6 M/s | 390.4 M/s | bench `paced` |
| Link rate at `BANK_QUEUE_DEPTH` 2, 4, 8 | 625 M/s | 625 M/s at each | `tb/depth_sweep.sh`, earlier run |
| Size | about 50,000 instances (an estimate) | 42,558 cells synthesized, 48,353 instances routed, at depth 8, the setting nearest the estimate; not padded | sign-off `size`, R3 |
| Starting utilization after the scan swap | 52% | 51.7% of the L | floorplan report, R3 |
| Coverage | 90% of lines and branches | 99.1% and 98.7% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |

## Status

The design is **not signed off**. Run R3a ended with SIGNOFF FAIL, and every miss stands in
`signoff/pending` with its figure:

- hold at FF misses by up to 1.2 ps on four scan inputs fed straight from the previous flop of a
  chain, in both modes; the ECO stage that buffers them stopped in detailed routing twice (runs R3
  and E1), and finding why its router starts from 298 M1 spacing markers is the next step;
- `rtl`: 4,030 registers are not proved against the RTL, every one through 23 RTL registers and 21
  netlist registers without a partner that synthesis recoded (the credit FIFO write pointer among
  them), while `equiv`, gate simulation and the bench on both netlists pass;
- 1,191 clock trunk segments below M6 on the routed block (rule report);
- the clock leads of two banks (2.1 and 10.4 ps) lie under the 30 ps that the specification
  accepts, with hold at their inputs met;
- `runs/signoff.csv` has no recorded row, since no whole run has passed.

The hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, boundary SDC) are built by
`make views` and read back by `make views-readback`: on R3a's routed block the LEF and the SS model
read back with no difference. They are not committed yet, because the ECO will change the database
they come from; `make views-commit` copies them into `views/`.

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
