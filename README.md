# Fosston-VCS

Fosston-VCS is the egress VOQ credit scheduler of a fabric-attached packet processor. It takes VOQ
status words (empty, slow, normal, fast) from the fabric on a 64-bit status link and returns one
64-bit credit message for every 2 KB credit it grants, for 8,192 VOQs (16 egress ports, 8 classes,
64 source devices). Each port is paced by a token bucket, classes 7 and 6 have strict priority over
a weighted round robin of classes 5 to 0, and the sources of a class share by deficit round robin
weighted by status. Configuration arrives in band as CRC-checked packets on the status link, and
read responses return on the credit link. The block is one flat level, `fosston_vcs`, in ASAP7 on an
L-shaped outline, with a 900 MHz core clock, a 625 MHz fabric clock and ten SRAM macros.

**Release 1.1 is commit 9680ac9, and it is signed off.** A whole `make signoff THREADS=8
SIGNOFF_FLAGS=--release` of a clean checkout of it from an empty build folder (run R13) gave
SIGNOFF PASS from the sign-off command under its release bars, and every one of the project's own
checks passed, the rule report among them with no clock trunk segment below M6. Every figure of
the targets table comes from that run, but for the bank queue depth sweep (run S13, on another
clean checkout of the same commit); where the status names an earlier run, its figures are that
run's. The commits from 9680ac9 to bf775f2 change only the documents, the run records and the
pictures (with their drawing script under `runs/`). The later ones add release 1.2's files
(`eco/`, its sign-off configuration, the patched copy's targets) and move the final-database
targets of the Makefile into `flow/final.mk`; release 1.1's RTL, flow scripts, constraints, views
and sign-off files stay as they were, and so do its stage inputs, so make rebuilds its database
unchanged (runs R14, a whole `make signoff` of bf775f2, and R15, one of 9e53356, each rebuilt every
stage database byte for byte as R13's; R16, one of e25b872 on a new machine, rebuilt it with R13's
figures and views). Release 1.0 (commit 3b1c87b) is not signed off: the sign-off
command passes it, but its rule report fails on 1,103 clock trunk segments below M6. Release 1.0
stays buildable from commit 3b1c87b.

**Release 1.2, the `PORT_STOP` register as a functional ECO on release 1.1's final database, is
not signed off.** Its patches, ECO stage and sign-off configuration are in. Its second whole run,
R16 (`make signoff THREADS=8 SIGNOFF_FLAGS=--release` of a clean checkout of e25b872, 4 h 20 min),
rebuilt release 1.1 with R13's figures and views and gave SIGNOFF PASS for it with every project
check passing; the ECO stage then gave run K3's result (93 cells added, none moved or removed, 177
nets routed again), and the ECO level's sign-off passed 30 checks (`frozen`, `equiv`,
`slack` with setup +3.4 ps and hold +2.6 ps, `lvs`, `drc`, `gatesim`, `bench`, `coverage`,
`mutants`, `record` among them) and failed `rtl` alone, as in run K4; every project check passed
on the ECO database. The same `rtl` check, run on R16's own ECO build without the other checks,
passed (runs Q8 and Q9, 44 of 24,957 compare points on random cycles), and failed again with only
`gatesim` beside it (Q11). So the sign-off command gives two verdicts on the same files, and the cause is not found (see Status). Release 1.1
(9680ac9) stays signed off by R13, and R16 passed it again from e25b872.

![Routed Fosston-VCS](runs/routed_r13.png)

The routed block of release 1.1 (run R13, drawn by `flow/picture.tcl` and `flow/picture.py`): the
eight flow-state banks (dark) stand in two rows in the west part with their engines (blue) in the
shared channels, the bitmap and the status FIFO macro sit by the notch, the receiver (red) and
status FIFO logic (pink) run along the notch's west-facing edge, the credit output (brown) lies
under its south-facing edge, and the schedulers and configuration (greens and purple) fill the
southeast arm.

## RTL freeze

The RTL is frozen at commit 04bf6cc, together with the outline of 248.40 x 124.20 um and its notch
of 99.36 x 62.10 um (30,851 um2 of box). That RTL passes every bench run and meets the coverage and
mutant bars, and neither the first routed pass nor the second pass up to global routing called
for another RTL change. From here on an RTL change needs a cause from a report, a review finding
or a failing test, named in its commit message.

## Targets and results

The figures come from run R13, the release run: a clean checkout of commit 9680ac9, an empty
build folder and `make signoff THREADS=8 SIGNOFF_FLAGS=--release`, which builds the block from
synthesis to GDS, writes the views and runs the whole sign-off with the project's own checks.
Its sign-off's `record` check held it to the figures in `runs/signoff.csv`, which run R11 (the
same flow, from a clean clone of commit 2f26a9b) wrote, and its `rebuilt` check held the committed
views equal to the ones that it wrote. The record is `runs/r11_trunk_hold.rst`, with the table of
release 1.0 (run R5) against release 1.1.

| Target | Specification | Measured (R13) | Source |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 900 MHz, 33 ps uncertainty | met, +13.7 ps (paths through a macro are estimates: typical-only macro Liberty) | sign-off `slack` |
| Fabric clock, setup at SS | 625 MHz, 48 ps uncertainty | met, +49.5 ps (paths through a macro are estimates, as above) | sign-off `slack` |
| Hold at SS and FF, functional | 8 ps uncertainty | met, SS +13.8 ps, FF +2.6 ps (macro pins are estimates, as above) | sign-off `slack` |
| Hold in shift mode | 8 ps uncertainty | met, SS +13.8 ps, FF +2.6 ps | sign-off `slack` |
| Status input, credit output, `crd_ready` budgets | 720, 640, 800 ps | met, port skew 25.5 ps | sign-off `sdc`, `clocks` |
| Skew per domain | 80 ps | core 60.9 ps, fabric 19.1 ps | clock report |
| Core insertion delay | 350 ps | 306.5 ps | clock report |
| Macro clock leads | 30 to 100 ps (specification, Macro taps) | 43.6 to 71.3 ps on the 11 `clk_core` pins, 47.9 ps on the status FIFO's `clk_fab` write clock | clock report |
| SLVT share of cells | at most 28% | 0.8% | cell report |
| Static IR drop per rail | 2% | VDD 1.10%, VSS 0.97% (estimate: the macros draw only the specification's stated powers) | sign-off `ir` |
| Reserved M6 and M7 tracks, padding | no signal wire, padding held | met | rule report |
| Clock trunk on M6 and M7 only | no trunk below M6 | met, 0 segments below M6 outside pin access (release 1.0: 1,103) | rule report |
| DRC | no class beyond a stock block's | 0 in R13's draw of 65 of the die's 325 windows; 0 in the 156 distinct windows of that draw and six more on R13's GDS (seeds 7 to 12), and in 175 with seven draws on R11's GDS, which holds the same layout; the other 150 windows not checked | sign-off `drc` |
| LVS | clean | clean: 0 shorts, 0 opens (the kit has no LVS deck, so the GDS's metal and vias are traced to the cells' pins and no device is extracted) | sign-off `lvs` |
| RTL against the final netlist | proved | not a full proof: 44 of 24,909 compare points rest on 20,000 random cycles, the rest proved (scan_en held at 0) | sign-off `rtl` |
| Outline | at most 30,852 um2 of box | 30,851 um2 (248.40 x 124.20 um) | sign-off `goals` |
| Status throughput | 625 M/s | 625 M/s | bench `workload` |
| Credit throughput | 450 M/s | 622.4 M/s | bench `workload` |
| 16 ports paced at port rate | 390.6 M/s | 390.4 M/s | bench `paced` |
| Link rate at `BANK_QUEUE_DEPTH` 2, 4, 8 | 625 M/s | 625 M/s at each | `tb/depth_sweep.sh` on a clean checkout of 9680ac9 (run S13) |
| Size | about 50,000 instances (an estimate) | 42,558 cells synthesized, 49,867 instances routed, at depth 8, the setting nearest the estimate; not padded | sign-off `size`, cell report |
| Starting utilization after the scan swap | 52% | 51.7% of the L | floorplan report |
| Coverage | 90% of lines and branches | 99.1% and 98.7% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |

## Status

### Release 1.2 (in progress)

Release 1.2 adds the `PORT_STOP` register (address 0x0002, one stop bit per port) as a functional
ECO on release 1.1's final database; the interface specification gives its rules and the
specification the ECO's design. The ECO is mapped by hand: 16 scan flops with a load-enable mux
each, the address decode, a read term into each `response_data` bit and a term into each port's
pacer ready input of the eligibility gate, 87 cells found and wired by query, plus the hold
buffers that the stage's own repair adds. On release 1.1's final database (runs K2 and K3,
`runs/k2_port_stop_eco.rst`) the stage added 93 cells (6 of them hold buffers), moved and
removed none, rerouted the 177 nets of the new cells and left the router's report empty; the
16 flops joined the seven core chains, which hold 1,085 or 1,086 flops. The worst row-active to
grant path through an eligibility gate is the same before and after (142.5 ps of slack at SS).

The level's sign-off (run K4, `make signoff-port-stop SIGNOFF_FLAGS=--record` on K3's build) passed
28 checks, among them `slack` (36 of 36: setup +3.4 ps at SS on the pacer's ready path, which now
passes the stop term, against +13.7 ps in release 1.1; hold +2.6 ps at FF as before), `frozen`
(on K2's database, the same layout: cells added 93, moved 0, removed 0, resized 0), `equiv`
against the patched RTL's synthesis, `routing`, `drc`, `lvs`, `gatesim`, `bench`, `coverage`,
`mutants`, `goals` and `rebuilt` against the views now under `views/port_stop/`, and wrote the
level's figures to `runs/signoff.csv`. It failed `rtl`, with registers left unmatched as in
release 1.1's R14 and R4b when the machine was busy beside it; run alone on K4's build, `rtl`
passed 7 of 7 (44 of 24,957 compare points on random cycles), so K4 is not a pass of the level,
but no check found a fault in the ECO. Every project check passed on the
ECO database: rule report (0 trunk segments below M6, reserved tracks and padding held), clock
report (core skew 60.9 ps, insertion 306.7 ps, macro leads 43.4 to 71.3 ps), cell report, scan
shift through all eight chains, the four-state reset check of the patched RTL and the view
readback (within 0.33 ps). The patched bench adds two runs (`port_stop`, and the workload with
five ports stopped); on it the patched RTL reached 99.1% of lines and 98.7% of branches and the
mutant check caught every mutant drawn (run B1).

The first whole run of release 1.2, R15 (a clean checkout of 9e53356), rebuilt release 1.1's
databases byte for byte as R13's, failed release 1.1's `rtl` and gave K3's ECO database; it ended
with the session before the ECO level's verdict. The second, R16 (a clean checkout of e25b872, an
empty build folder, `make signoff THREADS=8 SIGNOFF_FLAGS=--release` on cores 0 to 7, from 11:38 to
15:58), is the run whose figures this section and the release 1.2 paragraph at the top give. e25b872
pins the sign-off command's concurrency to the thread count (`-j $(THREADS)`) and changes nothing
else:

- Release 1.1: R13's figures (`record` 20 of 20) and views (`rebuilt` 3 of 3); R13's databases
  were not on this machine to compare byte for byte, but a 4-thread rebuild beside R16 (E2) gave
  R16's databases and netlists byte for byte; **SIGNOFF PASS** (30 checks, `rtl` 7 of 7) and every project check passed with R13's figures.
- ECO stage: K3's result (93 cells added, 0 moved or removed, 177 nets routed again; stage timing
  setup +11.9 ps, hold +2.4 ps, as K3).
- ECO level's sign-off: 30 checks passed, `frozen` 5 of 5 (added 93, moved 0, removed 0, resized
  0, nets rerouted 223), `equiv`, `slack` 36 of 36 (setup +3.4 ps at SS, hold +2.6 ps at FF, SS
  hold +13.9 ps), `lvs`, `drc`, `routing`, `gatesim`, `bench`, `coverage`, `mutants`, `goals` and
  `record` 24 of 24 against K4's figures; `rtl` failed as in K4 (2,249 of 8,137 registers
  unproved, 19 RTL registers without partner: the credit FIFO's write pointer and its merged Gray
  bit, `u_config.index_q`, `u_status_fifo.slots_q`), so the level is not signed off.
- Project checks on the ECO database: all passed (readback within 0.33 ps, core skew 60.9 ps,
  insertion 306.7 ps, macro leads 43.4 to 71.3 ps, 0 trunk segments below M6, SLVT 0.8%, scan
  shift through all eight chains, four-state reset check, assertion cases).

`rtl` on R16's own ECO files passed when run without the other checks, on four cores and on one
(runs Q8 and Q9, 269 and 260 s, 44 of 24,957 compare points on random cycles), and on release 1.1's
(Q10). Over all runs it has passed each of the twelve times that it ran without `gatesim` in the
same run of the command (Q6 beside `mutants`) and failed in six of thirteen whole sign-offs; with
`gatesim` alone beside it (Q11, `--only rtl,gatesim` on R16's ECO build) it failed as in R16. On the
very same files it has given both verdicts: R16's ECO level failed, and Q8 and Q9 passed on R16's
build; on the previous machine R13 passed and R14 and R15 failed on databases equal byte for byte.
So the sign-off command gives two verdicts on the same inputs. Its own folder shows the difference:
in the fails it counts 22 to 27 fewer RTL registers, the recoded registers find no partner and the
random runs are not made. In whole runs its second, optimised reading of the RTL comes after
`gatesim` ends; neither pinning `-j 8` (R16) nor the order in which the checks end (Q7, a whole
sign-off that passed) decides it, and Q11 gives the fail in 39 minutes. The cause is not found, and
the sign-off command's code was not read; `runs/k2_port_stop_eco.rst` has the table of runs. A check
that gives two verdicts on the same inputs is a fault of the sign-off command; it belongs in
`signoff/pending` as a row whose reason starts with `tool:`, with the smallest own check standing in
for it (here a comparison of the patched RTL with the ECO netlist that does not go through the
command). Neither the row nor that check is written yet, so `signoff/pending` is empty, and release
1.2 stays not signed off until a whole run gives SIGNOFF PASS for both levels. Release 1.1 (9680ac9)
stays signed off and buildable, and release 1.0 (3b1c87b) buildable.

### Known faults, not yet repaired

These faults of release 1.1's RTL (and so of release 1.2), of its clock tree and of a project
check were found after release at the block's ports and in the scripts; none is mended yet, and
the targets table does not show them. The first three were not rerun here:

- Lowering a class's `WRR` weight below the picks it has already had in its turn gives the class
  up to 16 more picks in a row (the turn count's compare is an equality, so it counts on and wraps);
  the reference model passes the turn at once.
- When the picks of all ports meet in one bank (for example each port fed from its own source at
  one class), credits fall below the specification's 450 M/s and paced ports below their rate: a
  bank completes two read-modify-writes in five cycles when each produces a result, since its
  two-entry result queue stops the third read. The targets table's credit throughput (622.4 M/s) is the
  bench workload's figure, not a bound over all traffic.
- With one bank oversubscribed, some ports get almost no credits: their picks keep finding the
  bank's queue full and ending early, while the port round robin moves past them.
- The core clock misses the 80 ps skew once every sink is counted. The clock report now judges
  the skew over the registers, clock gates and macro clock pins, and fails on a macro lead outside
  30 to 100 ps. On R16's final database it gives 130.5 ps at SS, from bank 4's macro data
  clock gate (176.1 ps) to a bank 5 register (306.5 ps), while the registers alone span 60.9 ps.
  Every lead passes (43.6 to 71.3 ps).
- The bench's reset runs fail at some seeds (`reset_fab` at 6 and `reset_phase` at 4 of seeds 1 to
  200, run V1, `runs/v1_bench_seeds.rst`); the sign-off command runs every bench run at seed 1,
  which passes.

### Release 1.1

Release 1.1 (commit 9680ac9) is signed off. In its release run R13 the sign-off command gave
**SIGNOFF PASS** under the release bars (30 checks passed, `record` and `rebuilt` among them;
frozen, antenna, levels and faults not applicable), and every project check passed: the rule report
(0 clock trunk segments below M6 outside pin access, reserved tracks and padding held), the clock
report, the cell report, the scan shift simulation through all eight chains, the four-state reset
check and the view readback, with the bad-input cases of the readback, the layout checks and the RTL
assertions failing as they should. `make signoff` ended with status 0 after 3 h 05 min.
`signoff/pending` is empty.

An earlier release run of the same commit, R12, was ended while it wrote the views; run again in its
build folder from there, it gave SIGNOFF PASS and every project check passed with the same figures,
but it is not one whole run, so R13 is the release's sign-off.

Release 1.0 (commit 3b1c87b) is not signed off. The sign-off command gave SIGNOFF PASS on its
release run R6 (30 checks passed) as on R5, and the project's own checks passed but for the rule
report, which fails on the clock trunk rule; that miss stood listed in release 1.0's
`signoff/pending` with its figure and cause. Release 1.1 closes it with the same frozen RTL and a
new routing of the clock trunk. The miss, and the three attempts at full size that led there:

- The rule report finds 1,103 clock trunk segments below M6 outside pin access on the routed
  block (R5 and R6), against none allowed. They lie on 671 of the 1,430 trunk pins, 719 of them
  shorter than 0.5 um, and at most of them something stood in the way of a straight stack: a pin
  of another trunk net within 1.5 um (568), an M5 strap (166) or M6 supply (94) over the pin, or
  a second pin of the same net close by (118). Six changes to the router's inputs on a window of
  the block (runs T2 to T7) left 155 to 211 against the baseline's 190, and walling the pins off
  one colour group at a time (T8) would add hours at full size (probe F1); see
  `runs/r6_release.rst`.
- The first attempt at the cause is in the flow behind `TRUNK_SCHEME=1`: trunk cells placed clear of
  the supply and apart, and a ring of obstructions round each trunk pin for detailed routing. The
  router does not hold to such walls. It takes a short through them rather than climb to M6, so the
  window kept 306 trunk segments after 21 passes (baseline 169), and the full-size run R8 still had
  1,572 markers after four passes (R6: 22), so it was stopped there. The placement moves alone took
  the window from 169 to 151. See `runs/r8_trunk_walls.rst`.
- The second attempt is the flow behind `TRUNK_SCHEME=2` (the default since release 1.1): the trunk
  is routed apart from the other nets. Each trunk pin gets a two-pin stub to an M6 landing right
  above it, routed alone (a two-pin net climbs straight, where the router bends a whole trunk net's
  stacks); the trunk nets are then routed on M6 and M7 only between their landings, and the joined
  wiring is held while every other net is routed. On the window it leaves no trunk segment (baseline
  169). At full size, run R9 (the routing stage of commit 3024122 on R8's placement) cut the trunk
  segments from 1,103 to 28 and the routing stage from 2 h 14 min to 63 min, but it is not clean:
  the sign-off command's `routing` check found 148 router markers around the trunk, `lvs` 4 shorts
  between trunk nets, and hold missed by 3.1 ps on one scan path. Commits f3a93b1 and d158477 fix
  the causes found, and run R10 from commit d158477 passed `lvs` and `slack` (setup +8.2 ps, hold
  +2.6 ps) with 6 trunk segments left, but the `routing` check still found 62 router markers at the
  trunk and `drc` 9 markers in its sample: the other nets are routed round obstructions that stand
  in for the trunk's wires, and the router does not keep the end-of-line and corner rules from an
  obstruction. See `runs/r9_trunk_stacks.rst`.
- The third attempt (commit 2f26a9b) holds the trunk as special wires, which the router keeps its
  spacing, end-of-line and cut rules from, plus obstructions grown for the corner spacing that it
  keeps from no fixed shape; it keeps landings of different trunk nets off each other's corners
  and holds the stubs' V6 cuts while the tops are routed. Run R11, a whole `make signoff` of a
  clean clone of 2f26a9b with `TRUNK_SCHEME=2`, left 0 trunk segments below M6, and the sign-off
  command passed 28 checks (`routing`, `lvs`, `drc` and `slack` among them: setup +13.7 ps, hold
  +2.6 ps) and failed only `rebuilt`, whose committed models were still R5's; every project check
  passed (core skew 60.9 ps, insertion 306.5 ps). See `runs/r11_trunk_hold.rst`.

The stacked trunk costs setup and insertion delay against release 1.0 (setup +13.7 ps against
+22.8 ps, insertion 306.5 ps against 290.7 ps, core skew 60.9 ps against 55.4 ps), all inside the
specification's targets. It takes the routing stage from 2 h 14 min (R6) to 55 min (R13) and the
whole `make signoff` from 4 h 07 min to 3 h 05 min. The whole table of R5 against R13 is in
`runs/r11_trunk_hold.rst`.

![Clock trunk of release 1.1](runs/trunk_r11.png)

The clock trunk of release 1.1 (drawn by `runs/trunk_stacks/trunk_picture.py` from run R11's
final database; drawn from R13's, the picture is the same byte for byte): M6 wires red, M7 wires
blue, macros grey. No trunk wire runs below M6 outside its pins' access; in release 1.0
(`runs/trunk_r6.png`) 399 runs below M6 longer than 0.5 um are drawn black.

The hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, boundary SDC) are built by
`make views` and read back by `make views-readback`. The LEF and both models under `views/` are
run R11's; R13 rebuilt them equal (`rebuilt`), and on R13's block the LEF read back with no
difference (158 pins, 1,360 reserved tracks) and the SS model with its 368 port checks within
0.32 ps. Against release 1.0's views the LEF is unchanged, and the models differ on the clock
pins' timing and the trunk's wire (`clk_core` input capacitance 2.56 fF against 2.47 fF at SS).

Where `signoff` cannot judge a target, the project's own scripts stand in: the clock report
(skew over every clock sink, insertion delay and each macro clock pin's lead), the cell report
(SLVT share, utilization of the L), the rule report (reserved tracks, trunk layers with pin
access, padding), the floorplan check (including the frozen outline), the scan shift simulation
through all eight chains and the four-state reset check. Each is seen to fail on a bad input.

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
bad-input case, and then `signoff run signoff/fosston_vcs_port_stop.toml --only lock,design,bench`
on the patched copy of release 1.2. CI takes 35 to 55 minutes against an aim of 20. Most of it is the
sign-off command's function checks of release 1.1, which build the bench with Verilator and run it
on the RTL and on many mutants: in a local run on three cores (CI13) they ended after 24 minutes,
bench 13 minutes, coverage with it and mutants 11 minutes more. The rest is the flow through
global placement, the unit tests and the scan shift. Release 1.2 adds a second bench build and its
twelve runs on the patched copy (lock, design and bench only, 11 minutes on four cores); its
coverage and mutants run in the whole sign-off, not in CI. Other targets: `make synth`, `floorplan`, `pdn`, `place`, `clock`, `global-route`,
`route`, `eco`, `finish`, `gds`, `views` (LEF, Liberty at SS and FF, netlist, SPEF, boundary SDC),
`views-readback`, `layout-checks`, `assertions-bad` (the testbench with assertions on, on the
intact RTL and on three broken copies, in each of which one named RTL assertion must fire), and
`make signoff`, which rebuilds the block from a clean checkout to GDS and runs the whole sign-off
with the project's own checks
(`SIGNOFF_FLAGS=--record` makes the sign-off rewrite `runs/signoff.csv` from that run; without it,
the `record` check holds the run to the committed figures). After a whole run, `make views-commit`
copies the built LEF and models into `views/`.

Release 1.2 is built on top of release 1.1 by `make eco-port-stop`: it applies the patches in
`eco/port_stop/` to a copy of the RTL, model, testbench and scripts under
`build/fosston_vcs_port_stop/src/`, synthesizes the patched RTL (`make port-stop-synth`, for
equivalence only) and runs the ECO script `eco/port_stop/eco.tcl` on a copy of release 1.1's final
database in `build/fosston_vcs_port_stop/`. `make port-stop-final` adds its GDS and views,
`make signoff-port-stop` signs the level off as `fosston_vcs_port_stop`
(`signoff/fosston_vcs_port_stop.toml`), `make port-stop-checks` runs the project's own checks on
it, and `make port-stop-views-commit` copies its LEF and models into `views/port_stop/`. `make
signoff` runs all of these after release 1.1's sign-off, one sign-off after the other.

The clock trunk is routed by the stacked-trunk scheme (`TRUNK_SCHEME=2`, the default since
release 1.1; `flow/trunk_stacks.tcl` and `flow/trunk_stacks_route.tcl`). `TRUNK_SCHEME=0` on
make's command line gives release 1.0's flow, and `TRUNK_SCHEME=1` the walled trunk pins of
`flow/trunk_walls.tcl`, which misses (see the status above). `build/` may be a link to a scratch folder. Every stage writes its database under
`build/fosston_vcs/` and reruns only when the content of its inputs changes.
