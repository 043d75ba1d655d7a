# Fosston-VCS

Fosston-VCS is the egress VOQ credit scheduler of a fabric-attached packet processor. It takes VOQ
status words (empty, slow, normal, fast) from the fabric on a 64-bit status link and returns one
64-bit credit message for every 2 KB credit it grants, for 8,192 VOQs (16 egress ports, 8 classes,
64 source devices). Each port is paced by a token bucket and can be stopped, classes 7 and 6 have
strict priority over a weighted round robin of classes 5 to 0, and the sources of a class share by
deficit round robin weighted by status. Configuration arrives in band as CRC-checked packets on the
status link, and read responses return on the credit link. The block is one flat level,
`fosston_vcs`, in ASAP7 on an L-shaped outline, with a 900 MHz core clock, a 625 MHz fabric clock
and ten SRAM macros.

**Release 1.3 (design of commit dee9e04) is not signed off.** It is release 1.2's function (the
`PORT_STOP` register) built from synthesis, with three scheduler faults repaired: a WRR weight
lowered inside a turn gave the class up to 16 extra picks, a bank fed only with picks completed two
read-modify-writes in five cycles (360 M credits/s where 450 M/s is required), and ports whose picks
met a full bank could be left without credits. Run R17 built it from a clean clone to GDS and
views, the ECO stage repairing slew and two macro leads on the routed database. Later commits add
bench tests, the lockstep check and documents, and change no RTL, flow script or constraint.

Two things keep the release from sign-off. The core clock misses the 80 ps skew target over
every sink (154.4 ps at SS, clock report), and the sign-off command's `rtl` check gives two verdicts
on the same files: it fails in every whole run on R17's build (R17s, the release run R17r and the
final run R17f) and passes when run alone or beside `macros` only (R17a, Q13). Both are listed
under Open items, and the project's lockstep of the RTL and the final netlist stands in for `rtl`
(it passed in R17f's checks with no difference). The final run R17f (`make signoff`'s sign-off
command and project checks on R17's build at commit 161b76a) gave SIGNOFF OPEN: 29 checks passed, and `rtl`, the one that failed, is on the pending list. The figures below
come from R17 (design of commit dee9e04) and from R17f (commit 161b76a), as the table names.

![Routed Fosston-VCS](runs/routed_r17.png)

The routed block of release 1.3 (run R17, drawn by `flow/picture.tcl` and `flow/picture.py`): the
eight flow-state banks (dark) stand in two rows in the west part with their engines (blue) in the
shared channels, the bitmap and the status FIFO macro sit by the notch, the receiver (red) and
status FIFO logic (pink) run along the notch's west-facing edge, the credit output (brown) lies
under its south-facing edge, and the schedulers and configuration (greens and purple) fill the
southeast arm.

## Releases

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.3 | dee9e04 (design), 161b76a (bench and checks) | release 1.2's function with `PORT_STOP` in the RTL, built from synthesis; the WRR turn, a bank's rate under a stream of picks and the service of ports whose bank is full repaired; seeded bench | not signed off: core clock skew over every sink, and `rtl` gives two verdicts (see Open items) |
| 1.2 | a0682bc | `PORT_STOP` as a functional ECO on release 1.1's final database | not signed off: `rtl` gave two verdicts on the same files (runs R16, Q8 to Q11) |
| 1.1 | 9680ac9 | release 1.0's RTL with the clock trunk routed on M6 and M7 | SIGNOFF PASS and every project check (run R13) |
| 1.0 | 3b1c87b | first release | SIGNOFF PASS, but the rule report failed on 1,103 trunk segments below M6 (run R6) |

Each release builds from its own commit with `make signoff`. The ECO of release 1.2 (its script,
patches and level configuration under `eco/port_stop/`) is outside the build and CI from release
1.3 on. It runs at commit a0682bc (`make eco-port-stop`, `make signoff-port-stop`). Release 1.1's
scheduler has the three faults that release 1.3 repairs, and its clock report judged the skew over
registers only.

## Targets and results

The layout figures come from run R17 (design of commit dee9e04), the block built from synthesis
to GDS by the flow. The sign-off command's figures and the project's checks come from run R17f,
which ran `make signoff`'s sign-off command and project checks on R17's build at commit 161b76a;
the bench's link rate at each depth comes from run S15. The run records are
`runs/r17_release_1_3.rst` and `runs/r17f_lockstep_signoff.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 900 MHz, 33 ps uncertainty | met, +16.5 ps (paths through a macro are estimates: typical-only macro Liberty) | sign-off `slack` |
| Fabric clock, setup at SS | 625 MHz, 48 ps uncertainty | met, +59.2 ps (paths through a macro are estimates, as above) | sign-off `slack` |
| Hold at SS and FF, functional | 8 ps uncertainty | met, SS +4.5 ps, FF +1.7 ps (macro pins are estimates, as above) | sign-off `slack` |
| Hold in shift mode | 8 ps uncertainty | met, SS +4.5 ps, FF +1.7 ps | sign-off `slack` |
| Status input, credit output, `crd_ready` budgets | 720, 640, 800 ps | met (`sdc` 21 of 21, `clocks` 16 of 16) | sign-off `sdc`, `clocks` |
| Skew per domain | 80 ps | **missed on `clk_core`: 154.4 ps at SS over every clock sink** (63.5 ps over registers); `clk_fab` 61.7 ps | clock report |
| Core insertion delay | 350 ps | 315.0 ps | clock report |
| Macro clock leads | 30 to 100 ps (specification, Macro taps) | 40.0 to 72.9 ps on the 11 `clk_core` pins, 52.9 ps on the status FIFO's `clk_fab` write clock | clock report |
| SLVT share of cells | at most 28% | 0.8% | cell report |
| Static IR drop per rail | 2% | VDD 1.18% (8.3 mV), VSS 0.88% (6.2 mV) (estimate: the macros draw only the specification's stated powers) | sign-off `ir` |
| Reserved M6 and M7 tracks, padding | no signal wire, padding held | met | rule report |
| Clock trunk on M6 and M7 only | no trunk below M6 | met, 0 segments below M6 outside pin access | rule report |
| DRC | no class beyond a stock block's | no violation outside the 14 rule classes that stock blocks break too, in the deck's draw of 65 of the die's 325 windows; the other windows not checked | sign-off `drc` |
| LVS | clean | clean: 0 shorts, 0 opens (the kit has no LVS deck, so the GDS's metal and vias are traced to the cells' pins and no device is extracted) | sign-off `lvs` |
| RTL against the final netlist | proved | **not shown by the sign-off command**: `rtl` fails in whole runs and passes alone on the same files (see Open items); the lockstep under the bench passed 12 of 12 runs, 8,223,660 output compares, no difference (R17f) | sign-off `rtl`, `make rtl-lockstep` |
| Outline | at most 30,852 um2 of box | 30,851 um2 (248.40 x 124.20 um) | sign-off `goals` |
| Status throughput | 625 M/s | 625 M/s | bench `workload` |
| Link rate at `BANK_QUEUE_DEPTH` 2, 4 and 8, uniformly random flows | 625 M/s | met at each depth: 625.0 M/s of status and 623.1 M/s of credits, 37.3% bank use, the same figures at all three | `tb/depth_sweep.sh`, run S15 |
| Credit throughput | 450 M/s | 623.1 M/s on the workload (623.6 M/s with five ports stopped); 449.7 M/s with every port's VOQ in one bank, at depths 8 and 2 | bench `workload`, `one_bank` |
| 16 ports paced at port rate | 390.6 M/s | 390.4 M/s; every port at least 24.38 M/s (24.42 M/s target, 0.5% window allowance) with all 16 in one bank | bench `paced`, `one_bank` |
| Fair share of a busy bank | every port with work served (interface specification, Scheduling, Ports) | every port within one credit of the others in `starve`, at depths 8 and 2 | bench `starve` |
| Size | about 50,000 instances (an estimate) | 47,076 cells synthesized, 55,078 instances routed (51,526 cells, 3,542 taps, 10 macros), at depth 8, the setting nearest the estimate; not padded | sign-off `size`, cell report |
| Starting utilization after the scan swap | 52% | **54.0% of the L**: the outline is frozen at RTL freeze, and release 1.3's RTL synthesizes to 4,518 more cells than release 1.1's | floorplan report |
| Utilization of the L, routed | at most 65% | 56.7% | cell report |
| Coverage | 90% of lines and branches | 99.1% of lines and 98.8% of branches (R17f) | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 (R17f) | sign-off `mutants` |

## Open items

The sign-off command takes one list of open items, `signoff/pending`, which holds these rows:

- The core clock spans 154.4 ps at SS over every clock sink against the 80 ps target (run R17,
  clock report), while its registers alone span 63.5 ps. The macro clock pins take their tap 30
  to 100 ps ahead of the registers that drive them (specification, Macro taps), and each clock
  gate's pin sits ahead of its registers by the gate's delay and the tree below it, so the target
  cannot be met over every sink with the clock structure as it stands.
- `rtl` (`tool:` rows): in every whole run of the sign-off command on R17's build (R17s, R17r
  and R17f) `rtl` leaves 10 registers of the RTL and 16 of the netlist without a partner and then
  finds about 2,250 of 8,576 registers and one macro input differing. On the same files alone
  (R17a) or beside `macros` only (Q13) it matches 8,599 registers and passes 7 of 7 (117 of 26,277
  compare points on random cycles). The same fault was seen on release 1.2 (runs R16, Q8 to Q11).
  The project's lockstep of the RTL and the final netlist (`make rtl-lockstep`, below) stands in
  for it. On R17's database it passed every one of the 12 bench runs with 8,223,660 output
  compares and no difference (run R17f), and it rejects a netlist copy with one register bit
  inverted.
- An earlier `reset_phase` failure (a reset at one release phase left the tracked DRR order one
  step ahead of the model) has not been seen again in seeds 1 to 1,000 since the bench's booking of
  fabric reset losses was mended (run V2). Its cause is not found.

The starting utilization after the scan swap (54.0% against 52%) is in the table above.

## Documents

- `doc/specification.rst`: the specification, with the pipeline, memories, clocks, resets,
  floorplan, power grid and the sizes and margins behind them, and the verification results.
- `doc/interface.rst`: ports, message formats, registers, scheduling rules, ordering outcomes and
  resets, as verification sees them.
- `doc/integration.rst`: what chip integration needs: outline, pins and their order, clocks,
  budgets, resets, supplies, reserved tracks, scan and the known limits.
- `doc/design_review.rst`: the review findings with their fixes and the tests that cover them.
- `runs/`: the run table and the records of the runs that decided something. Release 1.3's are
  `runs/r17_release_1_3.rst` (the build R17) and `runs/r17f_lockstep_signoff.rst` (the depth
  sweep, the mutant tests, the lockstep and the sign-off runs on R17's build).

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command, which judges the
design and is the only source of a sign-off verdict), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the unit tests, the four-state reset check, `signoff run signoff/fosston_vcs.toml --only
lock,design,bench,coverage,mutants`, the bench's scheduler tests at `BANK_QUEUE_DEPTH` 2 (`make
bench-depths`), the flow through global placement with the floorplan check and `signoff run
--early` on the placed database, and the scan shift simulation, each with its bad-input case.
At commit 161b76a every target of `make ci` passed locally in two clean clones: the unit tests,
the four-state checks and the sign-off command's function checks on four to seven cores in about
two hours beside a whole sign-off run (the bench build is one large C++ file, and the mutants
rebuild it), and the depth 2 bench with its five tests, the flow through global placement and the
scan shift on eight cores in 37 minutes. Other targets: `make synth`, `floorplan`, `pdn`, `place`, `clock`, `global-route`,
`route`, `eco`, `finish`, `gds`, `views` (LEF, Liberty at SS and FF, netlist, SPEF, boundary SDC),
`views-readback`, `layout-checks`, `assertions-bad` (the testbench with assertions on, on the
intact RTL and on three broken copies, in each of which one named RTL assertion must fire),
`bench-seeds` (one bench test over a range of seeds), and `make signoff`, which rebuilds the block
from a clean checkout to GDS and runs the whole sign-off with the project's own checks. The
sign-off command writes the record of figures (`runs/signoff.csv`) only in a run of its own
(`signoff run signoff/fosston_vcs.toml --record`), and a release run (`SIGNOFF_FLAGS=--release`)
then holds the block to it. After a whole run, `make views-commit` copies the built LEF and models
into `views/`.

The lockstep check (`make rtl-lockstep`, `scripts/rtl_lockstep.sh`) is the project's own check
that the routed netlist behaves as the RTL, since the sign-off command's `rtl` verdict cannot be
relied on (see Open items). It writes the netlist of a copy of `7_final.odb` with
`scripts/scan_netlist.tcl`, models the cells from the kit's Liberty with `scripts/cell_models.py`
and builds the netlist and a copy of the RTL side by side in Verilator, their tops renamed
`fosston_vcs_gates` and `fosston_vcs_rtl`. In the testbench `tb/fvs_lockstep.sv` takes the place
of `fosston_vcs`. It gives both copies the same inputs and passes the netlist's outputs on, so the
testbench's own checks judge the netlist too. The outputs are compared at both edges of both
clocks, from the points below. Verilator starts every variable at 0 and the netlist's flops hold
QN, so a register without reset can start at opposite values in the two copies.

| Output | Compared from |
| --- | --- |
| `stat_ready`, `crd_valid` | the first edge after both reset pins have been low and are high again with `stat_ready` high in either copy, which ends the reset handshake |
| `crd_data` | the first edge with `crd_valid` high in either copy, because its flops have no reset and load only with a credit |
| `scan_out` | not compared |

The first difference prints `LOCKSTEP FAIL <time in ns> <port> rtl=<hex> gates=<hex>` and stops
the run. The check passes only when every one of the 12 runs of `design.json` prints `BENCH PASS`
with at least one compare and no difference. On R17's database in run R17f the build took 29
minutes (one large C++ file, as for the testbench alone) and the 12 runs 3 minutes, four at a
time, with 8,223,660 compares and no difference. `make rtl-lockstep-bad` edits the netlist copy with
`tests/cases/lockstep_bitmap_bit.sed`, which inverts the data input of bit 5 of the flow
scheduler's bitmap row register, and the workload run must fail. In R17f it fails at the first
credit (`LOCKSTEP FAIL 535.984 crd_valid rtl=1 gates=0`). Both targets read the final
database, so `make signoff` runs them and `make ci` does not.

The clock trunk is routed by the stacked-trunk scheme (`TRUNK_SCHEME=2`, the default since
release 1.1; `flow/trunk_stacks.tcl` and `flow/trunk_stacks_route.tcl`). `TRUNK_SCHEME=0` on
make's command line gives release 1.0's flow, and `TRUNK_SCHEME=1` the walled trunk pins of
`flow/trunk_walls.tcl`, which misses. `build/` may be a link to a scratch folder. Every stage
writes its database under `build/fosston_vcs/` and reruns only when the content of its inputs
changes.
