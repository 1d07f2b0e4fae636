=====================================================
Run 016: revision B of both production tops
=====================================================

Revision B fixes the AHB slave's reset (review row X1) in the two tops that
the chip is built from, as a functional ECO on each one's signed-off routed
database: ``markab_desp_revb`` on markab_desp_eco and
``markab_desp_115_revb`` on markab_desp_115 after its timing ECO. The lanes
are not touched. The ECO, our own checks and the sign-off runs below ran in
the working build, which holds the databases of run 015, on 25 December
2026. The released databases were rebuilt from a clean clone beside it.

The patch
=========

Synthesis of the fixed RTL on the updated kit gives the reference netlist.
The registers whose next state the fix changes are the slave's state,
hreadyout and the held address and type (19 registers, 23 data and enable
pins), and two registers are new (``started[0]``, ``started[1]``). Their
fan-in cones, 84 gates down to registers and ports, were copied into each
base.

=====================================  ==================  ===================
figure (sign-off's [frozen] check)     markab_desp_revb    markab_desp_115_revb
=====================================  ==================  ===================
cells added                            86                  86
cells removed (dead after the patch)   57                  57
cells resized                          0                   0
cells moved                            0                   0
nets rerouted                          244                 260
of them routed by the scratch session  187                 205
held nets over a new cell, rerouted    29                  40
fillers removed, added (not counted)   141, 103            161, 124
top scan chain 15                      338 flops           338 flops
=====================================  ==================  ===================

The removed cells are the slave's old next-state logic, with two hold
buffers and one slew buffer (105 MHz) or two and three (115 MHz) that sat on
the old data nets. Nets rerouted counts the removed cells' output nets, which
go with them. At 115 MHz two of the routed nets came out with the wiring
they had, so the frozen table leaves them out; with them listed, the first
whole run of markab_desp_115_revb failed its frozen check alone ("2
frozen.except names that match no change").

Three trials shaped the stage. In the first, the new cells sat under held
wires on li1 and met1 that shut in their pins (DRT-0073), so a held net with
such a wire over a new cell is routed again too. The second sign-off trial
found 1.62 ns of slew on two patch nets against 1.5 ns, so repair now sizes
the patch's own drivers with every other cell and net held (one cell was
resized). In the third, our leaf arrival check moved 586 sinks by up to
0.120 ns at 105 MHz: new wires ran beside a core_clk trunk at the least
spacing, where its non-default rule had kept neighbours off. Held clock
wires on met2 to met4 are now kept one pitch (or their rule's spacing) from
new routes, and the worst move is 0.015 ns.

Timing against the base
=======================

Worst paths of each check, base against revision, from the two sign-off
reports (``report.json``, slack items). Every path that does not touch the
slave keeps its slack within 1 ps. The paths through the slave's own
registers move because their clock leaf and output nets were routed again.

==================================  ========  ========  =========  =========================
check (105 MHz)                     base      revision  change     worst path
==================================  ========  ========  =========  =========================
setup, func, ss                     0.245     0.245     +0.0 ps    same (butterfly)
hold, func, ff                      0.113     0.113     +0.7 ps    same (hwdata[25])
hold, func, tt                      0.217     0.217     +0.0 ps    same
output hold, func, ss               0.885     0.903     +18.5 ps   same (hresp)
output setup, shift, ss             13.351    13.288    -63.0 ps   addr_q[6] then addr_q[3]
                                                                   to hrdata[12]
every other setup and hold item                         < 1.0 ps   same
==================================  ========  ========  =========  =========================

==================================  ========  ========  =========  =========================
check (115 MHz)                     base      revision  change     worst path
==================================  ========  ========  =========  =========================
setup, func, ss                     0.199     0.198     -0.4 ps    same (report FIFO)
hold, func, ff                      0.136     0.136     +0.2 ps    same (hwdata[11])
output hold, func, ss               0.880     0.883     +2.5 ps    same (hresp)
setup, shift, ss                    5.393     5.371     -22.6 ps   same (u_cdc table write
                                                                   data, beside the slave)
output setup, shift, ss             14.077    14.089    +12.0 ps   same
every other setup and hold item                         < 1.1 ps   same
==================================  ========  ========  =========  =========================

The 115 MHz shift-mode setup path runs from the crossing's held write data
to its table write data register, both beside the slave, where new wires
now run. Shift mode at 40 ns leaves it 5.37 ns.

The ECO's own timing on the updated kit's rules, before the flow's final
report, read setup +0.072 ns and hold +0.121 ns (105 MHz, the layout tool's
extraction) and +0.185 ns and +0.151 ns (115 MHz).

Masks
=====

``make revb-masks`` compares each revision's GDS with its base's. Both
change 24 of the 54 layers. Nothing changes on met5, via4, nwell, nsdm or
hvtp, and the front-end layers change only in the patch
window on the north edge.

==============  ======================  ======================
layer           105 MHz, um2            115 MHz, um2
==============  ======================  ======================
diff            344.4                   352.2
poly            200.8                   204.8
licon1          69.3                    68.0
li1             334.7                   338.7
mcon            21.3                    21.0
met1            1,217.9                 1,203.9
via             32.6                    32.8
met2            620.8                   616.7
via2            21.7                    23.4
met3            2,440.4                 2,651.8
via3            9.0                     7.5
met4            319.6                   251.0
npc             106.5                   110.5
psdm            13.9                    12.2
==============  ======================  ======================

The patch window is x 2,190 to 2,412 um, y 2,290 to 2,345 um at 105 MHz
(2,170 to 2,489 and 2,304 to 2,350 um at 115 MHz). The metal changes reach
further, to x 1,661 to 3,067 um (554 to 2,681 um), along the rerouted port
and register nets. Pin, label and boundary layers are listed in the full
report (``build/flow_top*/revb/mask_diff/mask_diff.rst``).

Sign-off
========

Both revisions were signed off in the working build. Their lanes' own runs
were repeated first (desp_lane_eco and desp_lane_115, SIGNOFF PASS, 30
checks each), because an earlier make call in that build had written the
lanes' GDS files again, with a new time stamp, so that the first run of
markab_desp_revb failed levels and lvs on a lane GDS that no run of its own
had judged (its power also left the lanes out, 107.5 mW).

======================  ===================================  ==================
configuration           whole run, ``--record``              ``--release``
======================  ===================================  ==================
markab_desp_revb        SIGNOFF PASS, 31 checks              PASS, 32 checks
markab_desp_115_revb    SIGNOFF PASS, 31 checks              PASS, 32 checks
======================  ===================================  ==================

============================  ==================  ==================  ====================  ====================
figure                        markab_desp_eco     markab_desp_revb    markab_desp_115       markab_desp_115_revb
============================  ==================  ==================  ====================  ====================
setup, slow corner            +0.245 ns           +0.245 ns           +0.199 ns             +0.198 ns
hold, fast corner             +0.113 ns           +0.113 ns           +0.136 ns             +0.136 ns
port skew, core_clk           0.400 ns            0.400 ns            0.442 ns              0.442 ns
port skew, hclk               0.082 ns            0.081 ns            0.016 ns              0.015 ns
flat timing setup, hold       +0.193, +0.113 ns   +0.193, +0.113 ns   +0.194, +0.136 ns     +0.194, +0.136 ns
static IR drop, VDD           0.43%               0.43%               0.49%                 0.49%
power at the workload         115.58 mW           115.59 mW           123.73 mW             123.74 mW
mutants (all, control)        26/30, 18/20        26/30, 18/20        26/30, 18/20          26/30, 18/20
DRC and LVS                   clean               clean               clean                 clean
============================  ==================  ==================  ====================  ====================

The bases' figures are those of run 015. Neither revision's mutant draw put
a mutant in the new logic (one fell in the slave's old decode and was
caught, one was proved equivalent). The draws of both fixed RTLs had also
run before the sign-off runs, with the same scores.

Own checks
==========

``make checks-revb`` passed on both revisions: the four-state run on the
routed netlists, scan flush through every chain (chain 15 at 338 flops),
equivalence with the fixed RTL, the AHB probe with an idle slave after
reset, no banned cell, macros, die and pins against the base, clock arrival
at every leaf against the base, the floorplan and scan check against the
base, the [frozen] table's source and flat timing (``tests/checks.rst``,
"Revision B"). ``make ahb-unit`` passed all seven checks on the fixed slave,
and the released slave failed six of them (``make ahb-unit-released-fails``).
The four-state run on the three released tops still fails, as listed.

Rebuilt from a clean clone
==========================

A clean clone at ``e9d4454``, with an empty build folder, ran ``make flow
eco flow-115 revb`` and ``make revb GRADE=115`` (02:38 to 02:53 UTC). All
six released databases came out with the checksums of run 015, and both
revisions with those of the working build.

=========================  ======================
database                   sha256 of 6_final.odb
=========================  ======================
desp_lane                  ``327e363d878d8e64``
markab_desp                ``1aabf2aa11ddba3f``
desp_lane_eco              ``b26934e373877932``
markab_desp_eco            ``daea3db687523dd1``
desp_lane_115              ``f03f6ae7a445e2aa``
markab_desp_115 (timing)   ``75dd1deabd41458a``
markab_desp_revb           ``9316231db07e78fb``
markab_desp_115_revb       ``79da23d7c57ebdc1``
=========================  ======================

CI
==

A trial of ``.ci/run`` from a clean clone at ``8c0698e``, with an empty HOME
and an empty build folder, passed in 29 minutes (04:34 to 05:03 UTC), the
new ``ci-revb`` step included: the slave's test (7 of 7, and the released
slave failing six), the 115 MHz revision's ECO with its frozen table
matching the change list, and its four-state, scan flush, equivalence,
probe and banned-cell checks.

Not done in this run
====================

A first ``make signoff SIGNOFF_ARGS=--record`` of all eight configurations
from that clean clone was started and stopped after its first lane
sign-off, since it could not end within the session; it ran as
run 017 (``runs/017_release_1_2.rst``), after which release 1.2 was tagged.
