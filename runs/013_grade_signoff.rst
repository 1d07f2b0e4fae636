====================================================
Run 013: the 115 MHz grade built and signed off
====================================================

After the trial (run 011) the grade got its fifth butterfly stage, its
synthesis margin and its own flow settings, and both levels were built with
``make flow GRADE=115`` (8 threads) and signed off with whole ``signoff run
--record`` runs, lane first. Every figure below is from those runs unless a
row names another.

On the way
==========

Five things went wrong between the trial and the signed-off databases.

* Sign-off's frozen check failed the first grade lane on 195 moved pins and
  175 changes of pin order. The pin placer places pins within the edge
  regions of ``flow/pins_lane.tcl`` by the cells' places, so a new netlist
  moves them. The grade's floorplan now records every signal pin of the 105
  MHz routed database (``flow/pins_record.tcl``) and recreates it with its
  exact box and a fixed status (``flow/pins_frozen.tcl``). A first try with
  ``place_pin`` moved two top pins by 2 nm.
* The grade top's final netlist held 14 banned 16x cells (9 buf_16, 4
  clkbuf_16, 1 inv_16). The flow's detailed-routing step sets no do-not-use
  list, so the repair after it was free to use them. The grade's hook for
  that step now sets the list.
* With the clock trunks under a wide rule, the east report port missed by
  2.30 ns (flow's extraction) after routing: the report FIFO's output
  registers sit west of the lane column, and their wires to the east pins
  found its channels crowded. Holding those registers east of the lanes
  made 675 nets cross the lane column, which has 319 tracks, and global
  routing failed. Both were dropped (plan, "Clock trunks").
* Sign-off of the lane first failed its design check on 13 bench runs, one
  over the limit of 12, so the new wrap and handover cases joined the first
  case run.
* The routed top (``6_final.odb`` sha256 ``c155b6e234ba18fe...``) gave
  SIGNOFF PASS in a whole run with 0.052 ns of setup slack, but our flat
  timing failed it by 0.059 ns on ``m_axis_rpt_tdata[11]``. The path ran
  from the report FIFO's output register west of the lane column through 12
  buffers in series, each driving 5 to 20 fF, to the east pin: repair before
  routing had split the 1 mm net to meet the flow's slew target. The timing
  ECO on the routed database (plan, "Timing ECO") took 24 such buffers off
  the three report pins under 0.2 ns. Its first version left the inverters
  between them driving the whole net, and sign-off's electrical check found
  4 pins over the slew limit (1.853 ns against 1.5) and 2 over their
  capacitance. It now repairs slew and capacitance first and again on
  extracted wires once routed. The layout tool then read setup +0.185 ns and
  hold +0.151 ns with no router violation, and sign-off's slack, clocks and
  electrical checks passed (setup +0.199 ns).

Trunk routing
=============

``make trunk-report`` on the routed tops, longest trunk net first:

=====================================  ===========  ==========  =========
top                                    longest      its span    worst
                                       trunk        (um)        detour
=====================================  ===========  ==========  =========
trial (run 011), stock routing         3,595.9 um   918.5       3.92 x
wide rule, trunks first                3,883.1 um   918.0       4.23 x
trunks first, no wide rule (this run)  1,068.7 um   1,067.4     1.00 x
=====================================  ===========  ==========  =========

In this run every trunk longer than 500 um lies within 1.19 times its span.

Sign-off
========

The final databases are the lane of ``make flow GRADE=115`` and the top of
its timing ECO (``make grade-eco GRADE=115``), both at 8 threads. A clean
clone at ``52e79d7`` in an empty build folder (CI's trial) built the same
lane and the same top before its ECO, byte for byte.

==================  =========================  ======================  ===============
level               verdict                    sha256 of 6_final.odb   release run
==================  =========================  ======================  ===============
desp_lane_115       SIGNOFF PASS, 29 checks    ``f03f6ae7a445e2aa``    PASS, 30 checks
markab_desp_115     SIGNOFF PASS, 31 checks    ``75dd1deabd41458a``    run 014
==================  =========================  ======================  ===============

================================  ====================  ====================
figure                            desp_lane_115         markab_desp_115
================================  ====================  ====================
setup slack, slow corner          +0.206 ns             +0.199 ns
hold slack, fast corner           +0.142 ns             +0.136 ns
port skew at the port registers   0.036 ns              0.442 ns
clock latency (mean, slow)        2.173 ns              4.986 ns
register skew (slow)              0.073 ns              0.853 ns
static IR drop                    0.004%                0.49%
power at the workload             2.87 mW               123.73 mW
cells after synthesis             22,062                23,632
cell area                         336,408 um2           422,526 um2
wire length                       986,051 um            4,133,572 um
transform (``fft_cycles``)        5,247                 5,247
symbol latency                    7 cycles              7 cycles
write-back, spread                6 cycles, 0           6 cycles, 0
================================  ====================  ====================

The top's power splits into 18.25 mW of clock tree, 23.38 mW of registers,
13.44 mW of logic, 8.62 mW for the three lanes (their own runs) and 60.03 mW
for the 15 SRAMs at 4 mW each, with the SRAM views' own power left out
(run 012). Before the ECO the top had passed sign-off with setup +0.052 ns.

Own checks
==========

``make checks-115`` on these databases and sign-off runs:

========================================  =====================================
check                                     result
========================================  =====================================
four-state run of the grade's RTL         pass, 400 core cycles after both
                                          resets
scan flush, lane                          pass, 5 chains, all 6,009 flops
scan flush, top with its lanes            pass, 16 chains of 336 to 1,631
                                          flops, all 24,796
equivalence with the grade's RTL          pass at both levels
banned cells                              0 in the lane (25,062 logic
                                          instances), 0 at the top (38,206)
macros, die and pins against the 105      0 differences at both levels
MHz databases
flat timing, ss and ff, func and shift    pass: setup +0.194 ns, hold
                                          +0.136 ns
floorplan and scan check (``make flow``)  pass, 874 checks in the lane and
                                          1,624 at the top
========================================  =====================================

Not checked here
================

* Metal density, since the block is delivered without fill.
* The grade's gate-level netlists in the simulator beyond sign-off's own
  gate-level runs and our scan flush.
