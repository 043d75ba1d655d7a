Bench seeds of the reset runs
=============================

Run V1 ran the sign-off command's own build of the bench (R16's ``build/signoff/full/bench``,
release 1.1's RTL and model) outside the command, once for each seed from 1 to 200 in each of the
four reset runs, as ``bench +test=NAME +period_ns=1.111 +verilator+seed+N`` on cores 8 to 13.

================  ==========================  ==================================================
Run               Seeds of 1 to 200 failing   First failure printed
================  ==========================  ==================================================
``reset_fab``     21, 53, 90, 98, 113, 184    seed 21: credit for VOQ 17d7, empty for 645
                                              ``crd_ready`` cycles; seed 53: VOQ 15ca, 478 cycles
``reset_phase``   25, 100, 116, 140           seed 25: credit for VOQ 19c6, empty for 432 cycles
``reset_core``    none
``reset_both``    none
================  ==========================  ==================================================

Every failure is of one kind: the bench expects no more credits of a VOQ whose status it booked
as applied, while the block sent a credit for it. The sign-off command runs every bench run with
``+verilator+seed+1`` (its command lines in R16's and E2's sign-offs, 32 runs), so its bench
results repeat from run to run, and seed 1 passes in all four. The bench's booking of status words
around an ``rst_fab_n`` assertion, which the block may drop as the interface specification allows
(both FIFOs are emptied), is the suspected cause; it was not changed here, and the bench keeps
drawing its traffic and reset timing from the seed.
