Release 1.2: the PORT_STOP ECO
==============================

Release 1.2 adds the ``PORT_STOP`` register as a functional ECO on release 1.1's final database
(specification, section Release 1.2: port stop ECO). The runs below brought the ECO stage up on
run R13's final database, which every rebuild of release 1.1 gives byte for byte, and then built
and judged the level as ``make`` does it.

K1: the first whole ECO stage
-----------------------------

K1 ran ``eco/port_stop/eco.tcl`` on R13's final database (4 threads). Every query found exactly one
net: the core reset ``net2521``, ``register_write`` ``_39889_`` (an AND3) and the 16 eligibility
gates, 7 of them AND3 and 9 OR3. The
edit added the 87 cells of the mapped logic, and the detailed placer moved them by at most 4.6 um
into free sites. Hold after the edit, before repair:

::

    eco port_stop: after the edit setup 11.9 ps, hold -15.8 ps, scan hold -15.8 ps, shift hold -15.8 ps
    eco port_stop: after hold repair setup 11.9 ps, hold 2.4 ps, scan hold 2.4 ps, shift hold 4.7 ps

The misses were the new scan hops (``port_stop[14]`` into ``response_address[9]``, -15.0 ps in the
second try), which five and then six hold buffers mended. K1 was stopped twice in routing. First,
every instance that had not been ``PLACED`` at the start (taps, macros, the clock tree's fixed
cells) counted as new, and with the wire-altered flag, which is set on most nets of the start
database, 46,233 nets lost their wires. With the start cells listed by name and the flag still in,
the neighbours within 2 um of the 93 new cells (the rule of release 1.1's ECO stage) took 3,742
nets, and the router still had 1,154 violations at 80% of its second pass, 40 minutes in. The
stage now reroutes only the nets of the new cells, since every changed connection has a new cell
on it.

K2: nets of the new cells only
------------------------------

K2 is K1 with that change (4 threads, 52 minutes in all). It rerouted 177 nets. The router's passes
left 574, 81, 83 and 0 violations, in 36 minutes, and its report is empty. After extraction:

::

    eco port_stop: routed setup 11.9 ps, hold 2.4 ps, scan hold 2.4 ps, shift hold 4.6 ps

================================  ====================  ====================
Figure                            R13 (release 1.1)     K2
================================  ====================  ====================
instances (fill excluded)         49,867                49,960
flops                             7,899                 7,915
buffers                           6,345                 6,351
SLVT share                        0.8%                  0.8%
core chains (flops)               1,083 and 1,084       1,085 and 1,086
================================  ====================  ====================

The worst row-active to grant path through an eligibility gate is the same path before and after,
``row_active[106]`` through ``_57137_``, ``_57138_`` and the OR3 ``_57139_`` of port 13, with 142.5
ps of slack at SS on both sides: the stop bit enters that gate's pacer input, not its output.

A netlist of K2 did not read into the sign-off command's Yosys, because a new cell and a new net
had the same name (``eco_port_stop_address_hit``). The script now names new nets ``port_stop_*``
and new cells ``eco_port_stop_*``. With K2's 87 nets renamed so, the sign-off command passed
``frozen`` (5 of 5: cells added 93, removed 0, moved 0, resized 0, nets rerouted 223) and
``equiv`` against the synthesis of the patched RTL (6 of 6, with ``scan_en`` at 0). The hand
mapping therefore matches the patched RTL's synthesis register by register.
