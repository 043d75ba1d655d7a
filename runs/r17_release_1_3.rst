Release 1.3: scheduler repairs, seeded bench and the whole run R17
==================================================================

Release 1.3 is release 1.2's function built from synthesis: the ``PORT_STOP`` register is part
of the RTL, and three scheduler faults found at the block's ports after release 1.1 are repaired
in the RTL. The bench gets seeds of its own, and the clock report judges the skew over every
clock sink and fails on a macro lead outside 30 to 100 ps.

Scheduler repairs
-----------------

**Lowered WRR weight.** The turn of a class passed at the pick whose count equalled the class's
weight. A weight written below the count inside a turn let the count run on to 15 and wrap, so
the class kept the turn for up to 16 more picks. The compare is now "at or above", and the
reference model ends the turn the same way (a flag set at the pick), so a lowered weight ends the
turn at the class's next pick, also when the write lands while ``CONTROL[0]`` is 0.

**One bank's credit rate.** A bank issued a read that returns a result only while fewer than two
results were queued or in flight, with a two-entry result queue. A stream of picks into one bank
then read at t and t+1, waited at t+2 for result room, wrote back at t+3 and t+4 and read again
at t+5: two read-modify-writes in five cycles, 360 M credits/s for 16 ports fed from their own
source. Each bank now has three result entries and an issue bound of three, so it reads three
picks in a row and writes them back, one read-modify-write every two core cycles.

**Starved ports.** A pick whose bank queue was full ended early at stage 5, and the port round
robin had already moved past its port. Under a steady overload the order in which picks reached
the full bank settled into a cycle in which the same ports always found it full. A pick that finds
its bank queue full now waits at the crossbar in a place of its port, and each bank takes its
waiting picks round robin over the ports ahead of any new pick, so a waiting pick enters its bank
before at most 15 picks of other ports.

The three bench runs ``wrr_lower``, ``one_bank`` and ``starve`` state the rules from the interface
specification, at seed 1, at depth 8 in the sign-off bench and at depth 2 by ``make
bench-depths``. Before is release 1.2's RTL (commit aa0fd2e), after is commit f818ade's.

==============================================  =====================  =====================
Run, figure                                     Before (depth 8 / 2)   After (depth 8 / 2)
==============================================  =====================  =====================
``wrr_lower``: class 4 picks after a lowering   11 to 16 / same        1 / 1
``one_bank``: 16 ports in one bank, unpaced     359.7 M/s / same       449.7 M/s / same
``one_bank``: lowest port paced at 1,778        22.11 M/s / 21.72 M/s  24.38 M/s / same
``starve`` (a): credits a port, 20,000 cycles   1 to 959 / 718 to 721  899 to 900 / same
``starve`` (b): statuses at random gaps         0 to 480 / 359 to 360  449 to 450 / same
``starve`` (c): twelve ports in bank 0          258 to 388 / 0 to 539  359 to 360 / same
==============================================  =====================  =====================

The paced figure is 0.2% under 24.42 M/s, inside the run's allowance of 0.5% for the window's
edges. Two older runs set their stage up through the early ends of a full bank and were adapted:
``turns`` now proves its bank pressure by the status link being held, and the ``config`` run's
stall case sends its packet three cycles later into each ``stat_ready`` high window, since the
FIFO now drains in bursts that a 10-word packet fitted into at every try (a word held for 5 cycles
at seed 1). The bank directed unit test follows the three-entry queue and puts four picks
in a row, so that a copy whose issue rule ignores the reads in flight owes four results at cycle
9 and fails (seen on such a copy).

Seeded bench
------------

The bench draws its traffic and reset timing with ``$urandom`` and used to take Verilator's seed,
which the sign-off command sets to 1 for every run. ``+seed=N`` now seeds every draw, and each
run in ``design.json`` names its seeds, several for each reset run. The sign-off command allows
twelve bench runs, so a run may list tests and seeds (``+test=A:B``, ``+seed=S:T``), run one after
the other in one simulation.

Run V1 found ``reset_fab`` failing at 6 and ``reset_phase`` at 4 of seeds 1 to 200 ("credit for
VOQ 17d7, empty for 645 ``crd_ready`` cycles"). The bench booked a fabric reset's losses in its
first cycle, before that cycle's transfer, so a status word accepted in the first cycles of
``rst_fab_n`` counted as applied although the block may drop it. The losses are now booked once
``stat_ready`` must be low. Seed sweeps at depth 8 after the mend:

============  ===========  =======
Run           Seeds        Failing
============  ===========  =======
reset_fab     1 to 300     0
reset_phase   1 to 1,000   0
reset_core    1 to 100     0
reset_both    1 to 100     0
============  ===========  =======

An older failure of ``reset_phase`` ("port 2 credit 13 is VOQ 0480 where the model expects 04b6
once more", a DRR order one step ahead of the model after a reset at one release phase) did not
appear at any of these seeds, and its cause is not found. It stays listed in ``tb/pending``.

Clock report
------------

The report judged the 80 ps skew over registers only and printed the macro leads without a
verdict. It now takes every clock sink of a domain (registers, clock gates and macro clock pins,
the register files' write clocks included), names the sinks that set the earliest and latest
arrival, keeps the register-only span as an information line, and fails on a lead outside 30 to
100 ps. ``make layout-checks-bad`` taps bank 0's macro clock from the ``clk_core`` port net on a
copy of the clock tree database, and the report fails on its lead (159.5 ps). On release 1.1's
final database (run R16) the core clock spans 130.5 ps at SS over every sink, from bank 4's macro
data clock gate (176.1 ps) to a bank 5 register (306.5 ps), against 60.9 ps over registers.

Whole run R17
-------------

R17 is a clean clone of commit f818ade built with ``make views THREADS=8`` on cores 0 to 7 (17:55
to 19:08). Synthesis gave 47,086 cells (release 1.1: 42,568), and the start utilization after the
scan swap is 54.0% of the frozen L. Placement closed setup at +34.4 ps, the tree at -0.2 ps, global
routing at -0.5 ps with no overflow, and detailed routing left 0 violations. The ECO stage found
hold at -14.9 ps on scan paths and added 85 hold buffers.

A first sign-off pass on that build (``--only timing,layout,decks,logic``) failed ``electrical``:

::

    fail slew/func/FF: 3 pins over; worst _70442_/A2 0.3214 ns (at most 0.32), _70489_/A2 0.3213 ns

The three pins hang on ``net2054``, a BUFx10 driving 53 loads, whose far loads sit 26 um from the
driver behind 106 ps of wire at FF. The ECO stage now counts slew violations (19 on the routed
database with its own margins) and runs ``repair_design`` before the timing repairs (commit
e7b330b). After that ECO the flow saw no slew violation, setup +13.1 ps and hold +1.1 ps.

The clock report on that database then failed bank 2's macro lead:

::

    clk_core  macro  gen_bank[2].u_bank.u_ram.u_macro/clk at 233.3 (slow), ... lead 28.2 on 167 launch registers FAIL

The tree had given it 45.9 ps, and routing brought its launch registers 20.7 ps earlier (mean
arrival 282.2 ps at the tree, 261.5 ps at sign-off). The ECO stage now measures each macro's lead
on the routed wires and gives the clock buffer of a lead under 35 ps its SLVT flavour, which keeps
the footprint and the wires (commit ec7931c). It swapped banks 2 and 3 (28.1 and 32.5 ps), and
their leads became 40.0 and 42.7 ps. That ECO added 70 hold buffers and rerouted 3,893 nets.

==========================  ================  ================  ================
ECO stage of                f818ade           e7b330b           ec7931c (final)
==========================  ================  ================  ================
Cells added                 85                89                70
FF slew violations          3 (sign-off)      0 (flow)          0 (sign-off)
Bank 2 and 3 macro leads    not measured      28.2 and 32.8 ps  40.0 and 42.7 ps
Core skew, every sink, SS   not measured      154.3 ps          154.4 ps
Core skew, registers, SS    not measured      63.3 ps           63.5 ps
Insertion delay, SS         not measured      314.8 ps          315.0 ps
==========================  ================  ================  ================

Only the ECO stage's inputs changed after f818ade (the bench and design.json's bench runs aside),
so the stage databases up to routing are those that a clean build of the final commit makes, and
the ECO, finish and views were built again in the same folder. R17 is therefore a whole pass in
content, but not one uninterrupted ``make signoff`` of one checkout.

The sign-off command then ran on the build (R17s, ``signoff run signoff/fosston_vcs.toml -j 8
--record``, 21:05 to 22:43). A first try as part of ``make signoff SIGNOFF_FLAGS="--release
--record"`` stopped at once ("CI and releases compare figures with the record; write it in a run of
your own"), so the record is written first and the release bars are left for a later run.

::

    PASS  slack        36 of 36 items passed, 108 s
    PASS  lvs          7 of 7 items passed, 127 s
    PASS  bench        16 of 16 items passed, 3862 s
    PASS  coverage     3 of 3 items passed, 3932 s
    PASS  ir           2 of 2 items passed, 5563 s
    FAIL  rtl          4 of 6 items passed, 5649 s
            fail registers: 2250 of 8576 registers' next states differ from the RTL: crd_data[0], ...
            fail macros: 1 of 890 macro inputs differ from the RTL: u_status_fifo.u_ram.u_macro/ren_in
    PASS  drc          3 of 3 items passed, 5668 s
    PASS  gatesim      24 of 24 items passed, 5679 s
    SIGNOFF FAIL fosston_vcs (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record

Setup is +16.5 ps at SS and hold +1.7 ps at FF (+4.5 ps at SS), port skew 35.3 ps, IR drop 1.18%
on VDD and 0.88% on VSS, power 80.2 mW, coverage 99.1% of lines and 98.8% of branches, and the
mutant check caught 29 of 30 and 19 of 20. Its two survivors (the bank's result-room bound held
true, bank 4's forwarding flag held at 0) are weaknesses of the bench, not mended yet. The run wrote
its 22 figures to ``runs/signoff.csv``.

``rtl`` failed as in release 1.2's R16 and Q11, beside ``gatesim``. Run alone on the same build
(R17a, ``--only rtl -j 4``) it passed 7 of 7 in 275 s, with 117 of 26,277 compare points on 20,000
random cycles. ``tb/pending`` lists it as a ``tool:`` row. The own check that is to stand in (the
RTL against the final netlist outside the command) is not written, so release 1.3 has no shown
RTL-to-netlist match and is not signed off.

The project checks of ``make signoff`` on the build all passed but the clock report's skew: views
readback (LEF 0 differences, SS model within 0.35 ps) with its bad cases, the rule report (0 trunk
segments below M6), the cell report (SLVT 0.8%, 56.7% of the L), the layout checks' bad cases
(bank 0's macro tapped at the port fails on its lead, 161.0 ps), the scan shift through all eight
chains, the four-state reset check and the assertion cases. A local ``make ci`` of dee9e04 passed
in 96 minutes.

Not run: the release bars (``--release``) on release 1.3, and a DRC draw beyond the deck's own 65
windows.
