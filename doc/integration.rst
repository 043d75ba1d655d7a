Fosston-VCS integration guide
=============================

Fosston-VCS (``fosston_vcs``) goes onto the packet processor's die as a hard macro, with the
fabric interface block in its notch. It takes VOQ status words and returns credits on two links
to that block, both on ``clk_fab``, and runs its schedulers on ``clk_core``. How the block works
inside is in the Fosston-VCS specification, and what it does at its ports is in the Fosston-VCS
interface specification.

Outline
-------

The block is an L in a bounding box of 248.40 x 124.20 um, with a notch of 99.36 x 62.10 um cut out
of the northeast corner. The notch's inner corner is at (149.04, 62.10) um from the block's
origin, which is the southwest corner of the box. The L covers 24,681 um2 of the 30,851 um2 box.
The outline is frozen, and the derivation of its size is in the Fosston-VCS specification,
section Floorplan.

LEF has no way to give a macro an L. SIZE is therefore the bounding box, and the L is carried by
the obstructions, which cover the L and leave the notch empty on every layer. The kit's technology
LEF defines no OVERLAP layer, so the L cannot be given as an overlap shape either. The chip's
placer will see the whole box as taken. The fabric interface block has to be placed FIXED in the
notch, and the overlap check has to be told that the two boxes may overlap there.

Pins
----

Every signal pin sits on the outline, 0.24 um deep, on one of three edges:

===============  ======================================  =====  =========================================
Edge             Position                                Layer  Pins, in order
===============  ======================================  =====  =========================================
``notch_south``  y = 62.10 um, x from 149.04 to 248.40   M7     ``clk_core``, ``clk_fab``
``notch_south``  as above                                M5     ``rst_core_n``, ``rst_fab_n``,
                                                                ``crd_ready``, ``crd_valid``,
                                                                ``crd_data[0]`` to ``crd_data[63]``
``notch_west``   x = 149.04 um, y from 62.10 to 124.20   M4     ``stat_ready``, ``stat_valid``,
                                                                ``stat_sof``, ``stat_eof``,
                                                                ``stat_data[0]`` to ``stat_data[63]``
``west``         x = 0, y from 45.08 to 79.12            M4     ``scan_en``, ``test_mode``,
                                                                ``scan_in[0:7]``, ``scan_out[0:7]``
===============  ======================================  =====  =========================================

The ``notch_south`` edge is the notch's south side, so its pins face north into the notch, and the
``notch_west`` pins face east into it. On the notch edges the order runs from the inner corner
outwards, and on the west edge from south to north. The credit pins (which also carry the read
responses) are about 1.39 um apart and the status pins 0.864 um, so the fabric interface block can
face them with a plain bus of the same order. The clock pins are on M7, each midway between two reserved M7 tracks. Every pin, with its
side, layer, position and direction, is listed in the pin table at the end of this guide.

Clocks
------

==========  ================  =====================  ===========================================
Clock pin   Functional mode   Shift mode             Uncertainty (setup, hold)
==========  ================  =====================  ===========================================
clk_core    1,111 ps          10 ns                  33 ps, 8 ps
clk_fab     1,600 ps          10 ns                  48 ps, 8 ps
==========  ================  =====================  ===========================================

The two functional clocks are asynchronous to each other, and the chip may drive them from
unrelated sources. Every crossing inside the block goes through a Gray-coded FIFO pointer or a
two-stage synchronizer. In the constraints each crossing is bounded to 1,111 ps and has no hold
check. The bound is kept rather than cut by a clock group, so that it still holds where the chip
times the block flat. During shift both pins carry the 10 ns shift clock, and no chain crosses
between them.

Inside the block the trees are built and propagated. At the boundary the clocks are ideal at the
block's clock pins, because the timing model already contains the insertion delay in each of its
arcs. The model also carries the tree's latency as clock tree path arcs on each clock pin, for a
chip tree that balances against the block.

Port budgets and the outside
----------------------------

All link ports are on ``clk_fab``. Each budget counts from the mean clock arrival at the block's
port registers, as in the block's own sign-off:

===========================================  =========  ============================  =======
Ports                                        Direction  Budget from the mean arrival  Minimum
===========================================  =========  ============================  =======
``stat_valid``, ``stat_sof``, ``stat_eof``,  input      arrive by 720 ps              0 ps
``stat_data``
``crd_ready``                                input      arrive by 800 ps              0 ps
``crd_valid``, ``crd_data``, ``stat_ready``  output     640 ps before the next edge   0 ps
===========================================  =========  ============================  =======

The test ports and the resets have 30% of their clock's period (334 ps on ``clk_core``, 480 ps
on ``clk_fab``) in the functional mode, and every port has 3,000 ps in shift.

At the boundary there is no register to refer to, so the constraints give each clock a virtual
twin, ``clk_core_registers`` and ``clk_fab_registers``, and put the port delays on it. The twin's
latency is the block's mean arrival: the late figure from SS for setup and the early one from FF
for hold. The constraint files (``integration_func.sdc`` and ``integration_shift.sdc``) carry
zero there, and the SDC views carry the figures measured on the routed block. For example, with a
mean arrival of 300 ps at SS, a status input must reach the pin within 1,020 ps of the
``clk_fab`` edge at the block's clock pin. Hold at SS is then judged against the FF figure, which
is the pessimistic side.

The block was signed off with a ``BUFx4_ASAP7_75t_R`` driving each input and a 5 fF load on each
output, and the SDC views say the same. A chip driver must be at least as strong, and a chip load
no larger. Every output comes straight from a flip-flop. The clock pins have no driver in the
views, because the chip's own tree drives them.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low and asynchronous at the pins. Each must be held for
at least 128 ``clk_fab`` cycles (204.8 ns), and both clocks must run while either is asserted. The
two may be asserted and released in any order, and together they act as each alone. The length
and the handshake behind it are derived in the Fosston-VCS specification, section Resets.

=============  ==============================================  ====================================
Reset alone    Clears                                          At the links
=============  ==============================================  ====================================
rst_core_n     flow state of every VOQ, active bitmap,         ``stat_ready`` and ``crd_valid`` fall
               round-robin state, pacer buckets, every         within 10 ``clk_fab`` cycles of the
               register and counter except ``RX_DROP``, both   assertion; ``stat_ready`` rises
               FIFOs                                           within 400 ns of the release, after
                                                               the memories are cleared
rst_fab_n      the receiver's framing state, ``RX_DROP``,      ``stat_ready`` and ``crd_valid`` are
               both FIFOs; the core keeps its state            low from 4 ``clk_fab`` cycles after
                                                               the assertion until after the
                                                               release; ``stat_ready`` rises within
                                                               32 cycles of the release
=============  ==============================================  ====================================

Status words already accepted and credits not yet taken are lost in both cases. After
``rst_fab_n`` the receiver drops words up to the first end-tagged word, so a sender that was not
reset with the block sends one word with ``stat_eof`` alone before its status messages. The
Fosston-VCS interface specification, section Resets, gives the full behaviour.

In ``test_mode`` the reset synchronizers are bypassed and the reset pins reach the flops directly.

Supply
------

The block has one supply, VDD and VSS, with its pins on M9. The grid inside has M1 and M2 rails,
M5 straps, M6 and M7 straps between the reserved tracks, and M8 and M9 straps; the Fosston-VCS
specification, section Power grid, describes it. The M9 pins are north-south straps:

=====  =====  ==========  =====  ============  ==========  ===================================
Net    Layer  Width (um)  Count  First x (um)  Pitch (um)  y (um)
=====  =====  ==========  =====  ============  ==========  ===================================
VSS    M9     1.600       24     2.128         10.240      1.071 to 123.129, 1.071 to 61.100
VDD    M9     1.600       24     7.248         10.240      1.071 to 123.129, 1.071 to 61.100
=====  =====  ==========  =====  ============  ==========  ===================================

Positions are strap centres. Straps west of the notch run the full height of the core, and those
east of x = 149.04 um stop at the arm's north edge. The chip must join every strap of both nets
from its own grid, by M9 straps over them or by vias from above, along their length and not only at
their ends, because M9 is thin.

The static drop limit is 2% of the supply on each rail, for the block fed at its M9 pins, with the
macro powers of the Fosston-VCS specification, section Power grid. The sign-off command's ``ir`` check on
release 1.3 (run R17, on the bench workload) gives 1.18% on VDD (8.3 mV) and 0.88% on VSS (6.2 mV),
so the block takes a little over half of the 2% and leaves 0.82% of the supply to the chip's grid
down to the block's M9 pins (release 1.1, run R13: 1.10% and 0.97%). The figure rests on the
typical-only macro models and is an estimate.

Reserved tracks
---------------

Every fifth M6 track and every fourth M7 track, counted on the kit's track grid from the block's
origin, carries no wire of the block, signal or supply. They are left open for the chip's routes
across the block:

=====  ===========  ======================  =====================  =====  ====================
Layer  Direction    Track grid (um)         Reserved               Count  Opening in the LEF
=====  ===========  ======================  =====================  =====  ====================
M6     east-west    y = 0.016 + 0.064 k     k = 4, 9, 14, ...      389    0.096 um wide
M7     north-south  x = 0.016 + 0.064 k     k = 3, 7, 11, ...      971    0.096 um wide
=====  ===========  ======================  =====================  =====  ====================

The first reserved M6 track is at y = 0.272 um and the first M7 track at x = 0.208 um. Over the
arm the tracks stop at the notch. In the LEF each reserved track is an opening that reaches to the
wires of its neighbouring tracks, so a chip wire of the minimum width (0.032 um) on the track keeps
the layer's spacing to the block. Everything else on M1 to M8 over the L is obstructed, and M9 is
open between the supply pins. The rule report of each routed pass confirms that no wire of the
block lies on a reserved track.

Scan and test
-------------

The block has eight scan chains of SDFH flops. Chain 0 runs on ``clk_fab`` from ``scan_in[0]`` to
``scan_out[0]``, and chains 1 to 7 run on ``clk_core`` from ``scan_in[1:7]`` to ``scan_out[1:7]``.
In the routed block of release 1.3 (run R17) chain 0 holds 314 flops and each ``clk_core`` chain
1,148 or 1,149, and the scan shift simulation passes on all eight. The scan report of each build
gives the figures. SDFHx1 has only an inverted output, so each chain inverts at every flop, and a
pattern comes out inverted or not by the parity of the chain's length. Chains never mix the two
clocks, so they need no lockup latches.

==========  ===========  =============  ===============================================
Mode        ``scan_en``  ``test_mode``  Effect
==========  ===========  =============  ===============================================
functional  0            0              scan multiplexers select D, reset synchronizers
                                        in use
shift       1            1              scan multiplexers select SI, clock gates open,
                                        10 ns clock on both clock pins
capture     0            1              reset synchronizers and handshake bypassed, so
                                        the reset pins act directly
==========  ===========  =============  ===============================================

The Fosston-VCS specification, section Scan and test, describes how the chains are built.

Views
-----

``make views`` writes the views from the final database under the build folder's ``views``
folder. Each view has its own target and a content stamp over its scripts and inputs, so it is
rebuilt only when one of them changes and can be rebuilt alone. The runs use four threads,
whatever the build's thread setting, and a rebuild gives the same files.

==========================  =======================  ================================================
File                        Target                   Content
==========================  =======================  ================================================
``fosston_vcs.lef``         ``views-lef``            abstract: pins, M9 supply pins, obstructions
                                                     over the L with the reserved tracks and pins
                                                     opened
``fosston_vcs_ss.lib``      ``views-liberty-ss``     timing model at SS, functional mode
``fosston_vcs_ff.lib``      ``views-liberty-ff``     timing model at FF, functional mode
``fosston_vcs.v``           ``views-netlist``        final netlist
``fosston_vcs_ss.spef``     ``views-spef-ss``        parasitics, extracted with the kit's rules
``fosston_vcs_tt.spef``     ``views-spef-tt``        the same, for TT
``fosston_vcs_ff.spef``     ``views-spef-ff``        the same, for FF
``fosston_vcs_func.sdc``    ``views-sdc-func``       boundary constraints of the functional mode,
                                                     with the measured mean arrivals
``fosston_vcs_shift.sdc``   ``views-sdc-shift``      the same for shift
``fosston_vcs_pins.rst``    ``views-pins``           the pin and supply tables of this guide
==========================  =======================  ================================================

The timing model is written from the functional constraints with no driver on any pin, since its
arcs count from the pins. With a driver on the clock pins every arc would carry the driver's
delay. Its check arcs are scalars, so they are taken with the edge that a ``BUFx4_ASAP7_75t_R``
gives at each input. An ideal edge made setup 4 ps short and hold 4 ps long on the placed block.
Each corner is written in a session of its own, because with both loaded the fast model takes the
slow corner's clock-to-output, which hides hold misses at the chip.

``make views-readback`` reads the views back as the chip would:

* The LEF is read in OpenROAD and compared pin by pin with the database (direction, use, layer,
  box and side, exact to the database unit). Its obstructions are checked to leave the notch, every
  reserved track and every pin clear. Any difference fails the check.
* The SS model is read in OpenSTA, in a netlist of one instance, under the functional SDC view.
  Setup and hold from each status input and ``crd_ready``, and clock to output at ``crd_valid``,
  ``crd_data`` and ``stat_ready``, are compared with the database timed at SS under the same SDC,
  for rising and falling edges. With the same constraints, a slack difference is an arc
  difference. The tolerance is 1 ps.

``make views-readback-bad`` shows each readback failing: on the LEF with ``stat_valid`` moved to
M5, on a model whose ``stat_valid`` setup arcs are 25 ps short (as a driver on the clock pin
makes them), and on views that are not there.

On the routed block of release 1.3 (run R17) the LEF read back with no difference (158 pins, 1,360
reserved tracks) and the SS model with every one of its 368 port checks within 1 ps (the worst
0.35 ps). The LEF and the SS and FF models under ``views/`` were written by run R17 and held equal
to its rebuild by the sign-off command's ``rebuilt`` check. Against release 1.1's views the LEF is
unchanged, and the models differ in their arcs' timing. Every whole sign-off run holds the
committed views equal to the ones that it rebuilds.

Release 1.3 is commit dee9e04. Run R17 built it from a clean checkout to GDS and views with
``make``, and the project's checks of ``make signoff`` passed on it but for the clock report, whose
80 ps skew target the core clock misses over every sink (154.4 ps at SS, 63.5 ps over registers).
The sign-off command's whole runs on that build (R17s, R17r and R17f) failed ``rtl``,
which passes on the same files when run alone, a fault of the command seen before on release 1.2.
The project's lockstep of the RTL and the final netlist under the testbench stands in for it and
passed (run R17f). With the skew miss and that fault open, release 1.3 is not signed off. Where these notes give a run's figure, they name the run; release 1.3's come from
run R17. Against release 1.1 (run R13) the block keeps its outline,
pins, pin order, clocks, budgets and supply, and it adds the ``PORT_STOP`` register (interface
specification, sections Registers and Port stop), a credit rate of one credit every two core cycles
when every pick meets in one bank, and the waiting of a pick whose bank is full. Setup at SS is +16.5 ps (release 1.1: +13.7 ps),
hold at FF +1.7 ps (+2.6 ps), insertion delay 315.0 ps (306.5 ps), and the core registers span
63.5 ps (60.9 ps).

Release 1.2 (commit a0682bc) added ``PORT_STOP`` as a functional ECO on release 1.1's final database
and is not signed off. Release 1.1 (commit 9680ac9) is signed off by its release run R13. Release
1.0 (commit 3b1c87b) is not signed off, because the project's rule report fails on its 1,103 clock
trunk segments below M6. Each stays buildable from its commit with ``make signoff``.

Known limits
------------

* The SRAM macros have a typical-only Liberty, so every figure that rests on them is an estimate,
  in the block's sign-off and in the model alike. The block's sign-off derates them by 10%.
* The model's arcs carry no on-chip-variation derate. The chip applies its own to the block's
  arcs, as for any hard macro.
* Clock to output is a late figure at each corner. For hold at the chip, use the FF model.
* The model covers the functional mode only. Shift timing at the chip needs the netlist and SPEF.
* The kit has one set of extraction rules, so the SS, TT and FF SPEF carry the same parasitics.
* The LEF has no antenna data, so the chip's router cannot see the antenna ratio of the nets that
  cross the block's edge. ASAP7 has no antenna rules.
* The sign-off DRC checks a sample of the die's 325 windows. Release 1.1's GDS was checked on 175 of
  them (run R13's own draw and six more on its GDS, 156 windows, and seven draws on run R11's GDS,
  which holds the same layout), with no marker outside the classes that stock blocks break too. The
  other windows were not checked by the deck. Release 1.0's GDS was checked on 162 windows (run R6
  and six further draws, run D1), with the same outcome.
* In release 1.0 (runs R5 and R6), 1,103 clock trunk segments lie below M6 outside pin access,
  most of them via stacks that bend within about 0.5 um of a trunk pin; the rule report fails on
  them. They lie on the block's own trunk nets, away from the reserved tracks, which are clear.
  The stacked trunk of release 1.1 (``TRUNK_SCHEME=2``, the default from commit 9680ac9) routes
  each trunk pin straight up to M6 and the trunk on M6 and M7 only, and leaves none (runs R11,
  R13 and, in release 1.3, R17).
* Hold in the block is met with +1.7 ps of slack at FF (run R17; +2.6 ps in release 1.1), so
  a chip-level analysis that reads hold inside the block a few ps worse can show misses there.

Pin table
---------

Generated by ``flow/views_pins.tcl`` from the final database (``make views-pins``). Positions
are the centre of each pin where it meets the outline.

=============  =========  ===========  =====  =======  =======
Pin            Direction  Side         Layer  x (um)   y (um)
=============  =========  ===========  =====  =======  =======
clk_core       input      notch_south  M7     151.120  62.100
clk_fab        input      notch_south  M7     152.400  62.100
rst_core_n     input      notch_south  M5     153.804  62.100
rst_fab_n      input      notch_south  M5     155.196  62.100
crd_ready      input      notch_south  M5     156.588  62.100
crd_valid      output     notch_south  M5     157.932  62.100
crd_data[0]    output     notch_south  M5     159.324  62.100
crd_data[1]    output     notch_south  M5     160.716  62.100
crd_data[2]    output     notch_south  M5     162.108  62.100
crd_data[3]    output     notch_south  M5     163.500  62.100
crd_data[4]    output     notch_south  M5     164.844  62.100
crd_data[5]    output     notch_south  M5     166.236  62.100
crd_data[6]    output     notch_south  M5     167.628  62.100
crd_data[7]    output     notch_south  M5     169.020  62.100
crd_data[8]    output     notch_south  M5     170.364  62.100
crd_data[9]    output     notch_south  M5     171.756  62.100
crd_data[10]   output     notch_south  M5     173.148  62.100
crd_data[11]   output     notch_south  M5     174.540  62.100
crd_data[12]   output     notch_south  M5     175.932  62.100
crd_data[13]   output     notch_south  M5     177.276  62.100
crd_data[14]   output     notch_south  M5     178.668  62.100
crd_data[15]   output     notch_south  M5     180.060  62.100
crd_data[16]   output     notch_south  M5     181.452  62.100
crd_data[17]   output     notch_south  M5     182.844  62.100
crd_data[18]   output     notch_south  M5     184.188  62.100
crd_data[19]   output     notch_south  M5     185.580  62.100
crd_data[20]   output     notch_south  M5     186.972  62.100
crd_data[21]   output     notch_south  M5     188.364  62.100
crd_data[22]   output     notch_south  M5     189.756  62.100
crd_data[23]   output     notch_south  M5     191.100  62.100
crd_data[24]   output     notch_south  M5     192.492  62.100
crd_data[25]   output     notch_south  M5     193.884  62.100
crd_data[26]   output     notch_south  M5     195.276  62.100
crd_data[27]   output     notch_south  M5     196.668  62.100
crd_data[28]   output     notch_south  M5     198.012  62.100
crd_data[29]   output     notch_south  M5     199.404  62.100
crd_data[30]   output     notch_south  M5     200.796  62.100
crd_data[31]   output     notch_south  M5     202.188  62.100
crd_data[32]   output     notch_south  M5     203.580  62.100
crd_data[33]   output     notch_south  M5     204.924  62.100
crd_data[34]   output     notch_south  M5     206.316  62.100
crd_data[35]   output     notch_south  M5     207.708  62.100
crd_data[36]   output     notch_south  M5     209.100  62.100
crd_data[37]   output     notch_south  M5     210.444  62.100
crd_data[38]   output     notch_south  M5     211.836  62.100
crd_data[39]   output     notch_south  M5     213.228  62.100
crd_data[40]   output     notch_south  M5     214.620  62.100
crd_data[41]   output     notch_south  M5     216.012  62.100
crd_data[42]   output     notch_south  M5     217.356  62.100
crd_data[43]   output     notch_south  M5     218.748  62.100
crd_data[44]   output     notch_south  M5     220.140  62.100
crd_data[45]   output     notch_south  M5     221.532  62.100
crd_data[46]   output     notch_south  M5     222.924  62.100
crd_data[47]   output     notch_south  M5     224.268  62.100
crd_data[48]   output     notch_south  M5     225.660  62.100
crd_data[49]   output     notch_south  M5     227.052  62.100
crd_data[50]   output     notch_south  M5     228.444  62.100
crd_data[51]   output     notch_south  M5     229.836  62.100
crd_data[52]   output     notch_south  M5     231.180  62.100
crd_data[53]   output     notch_south  M5     232.572  62.100
crd_data[54]   output     notch_south  M5     233.964  62.100
crd_data[55]   output     notch_south  M5     235.356  62.100
crd_data[56]   output     notch_south  M5     236.748  62.100
crd_data[57]   output     notch_south  M5     238.092  62.100
crd_data[58]   output     notch_south  M5     239.484  62.100
crd_data[59]   output     notch_south  M5     240.876  62.100
crd_data[60]   output     notch_south  M5     242.268  62.100
crd_data[61]   output     notch_south  M5     243.612  62.100
crd_data[62]   output     notch_south  M5     245.004  62.100
crd_data[63]   output     notch_south  M5     246.396  62.100
stat_ready     output     notch_west   M4     149.040  64.092
stat_valid     input      notch_west   M4     149.040  64.956
stat_sof       input      notch_west   M4     149.040  65.820
stat_eof       input      notch_west   M4     149.040  66.684
stat_data[0]   input      notch_west   M4     149.040  67.548
stat_data[1]   input      notch_west   M4     149.040  68.412
stat_data[2]   input      notch_west   M4     149.040  69.324
stat_data[3]   input      notch_west   M4     149.040  70.188
stat_data[4]   input      notch_west   M4     149.040  71.052
stat_data[5]   input      notch_west   M4     149.040  71.916
stat_data[6]   input      notch_west   M4     149.040  72.780
stat_data[7]   input      notch_west   M4     149.040  73.644
stat_data[8]   input      notch_west   M4     149.040  74.508
stat_data[9]   input      notch_west   M4     149.040  75.372
stat_data[10]  input      notch_west   M4     149.040  76.236
stat_data[11]  input      notch_west   M4     149.040  77.100
stat_data[12]  input      notch_west   M4     149.040  77.964
stat_data[13]  input      notch_west   M4     149.040  78.828
stat_data[14]  input      notch_west   M4     149.040  79.692
stat_data[15]  input      notch_west   M4     149.040  80.556
stat_data[16]  input      notch_west   M4     149.040  81.420
stat_data[17]  input      notch_west   M4     149.040  82.332
stat_data[18]  input      notch_west   M4     149.040  83.196
stat_data[19]  input      notch_west   M4     149.040  84.060
stat_data[20]  input      notch_west   M4     149.040  84.924
stat_data[21]  input      notch_west   M4     149.040  85.788
stat_data[22]  input      notch_west   M4     149.040  86.652
stat_data[23]  input      notch_west   M4     149.040  87.516
stat_data[24]  input      notch_west   M4     149.040  88.380
stat_data[25]  input      notch_west   M4     149.040  89.244
stat_data[26]  input      notch_west   M4     149.040  90.108
stat_data[27]  input      notch_west   M4     149.040  90.972
stat_data[28]  input      notch_west   M4     149.040  91.836
stat_data[29]  input      notch_west   M4     149.040  92.700
stat_data[30]  input      notch_west   M4     149.040  93.564
stat_data[31]  input      notch_west   M4     149.040  94.428
stat_data[32]  input      notch_west   M4     149.040  95.340
stat_data[33]  input      notch_west   M4     149.040  96.204
stat_data[34]  input      notch_west   M4     149.040  97.068
stat_data[35]  input      notch_west   M4     149.040  97.932
stat_data[36]  input      notch_west   M4     149.040  98.796
stat_data[37]  input      notch_west   M4     149.040  99.660
stat_data[38]  input      notch_west   M4     149.040  100.524
stat_data[39]  input      notch_west   M4     149.040  101.388
stat_data[40]  input      notch_west   M4     149.040  102.252
stat_data[41]  input      notch_west   M4     149.040  103.116
stat_data[42]  input      notch_west   M4     149.040  103.980
stat_data[43]  input      notch_west   M4     149.040  104.844
stat_data[44]  input      notch_west   M4     149.040  105.708
stat_data[45]  input      notch_west   M4     149.040  106.572
stat_data[46]  input      notch_west   M4     149.040  107.436
stat_data[47]  input      notch_west   M4     149.040  108.348
stat_data[48]  input      notch_west   M4     149.040  109.212
stat_data[49]  input      notch_west   M4     149.040  110.076
stat_data[50]  input      notch_west   M4     149.040  110.940
stat_data[51]  input      notch_west   M4     149.040  111.804
stat_data[52]  input      notch_west   M4     149.040  112.668
stat_data[53]  input      notch_west   M4     149.040  113.532
stat_data[54]  input      notch_west   M4     149.040  114.396
stat_data[55]  input      notch_west   M4     149.040  115.260
stat_data[56]  input      notch_west   M4     149.040  116.124
stat_data[57]  input      notch_west   M4     149.040  116.988
stat_data[58]  input      notch_west   M4     149.040  117.852
stat_data[59]  input      notch_west   M4     149.040  118.716
stat_data[60]  input      notch_west   M4     149.040  119.580
stat_data[61]  input      notch_west   M4     149.040  120.444
stat_data[62]  input      notch_west   M4     149.040  121.356
stat_data[63]  input      notch_west   M4     149.040  122.220
scan_en        input      west         M4     0.000    45.084
test_mode      input      west         M4     0.000    47.100
scan_in[0]     input      west         M4     0.000    49.116
scan_in[1]     input      west         M4     0.000    51.084
scan_in[2]     input      west         M4     0.000    53.100
scan_in[3]     input      west         M4     0.000    55.116
scan_in[4]     input      west         M4     0.000    57.084
scan_in[5]     input      west         M4     0.000    59.100
scan_in[6]     input      west         M4     0.000    61.116
scan_in[7]     input      west         M4     0.000    63.084
scan_out[0]    output     west         M4     0.000    65.100
scan_out[1]    output     west         M4     0.000    67.116
scan_out[2]    output     west         M4     0.000    69.084
scan_out[3]    output     west         M4     0.000    71.100
scan_out[4]    output     west         M4     0.000    73.116
scan_out[5]    output     west         M4     0.000    75.084
scan_out[6]    output     west         M4     0.000    77.100
scan_out[7]    output     west         M4     0.000    79.116
=============  =========  ===========  =====  =======  =======
