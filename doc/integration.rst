===============================
Markab-DESP integration notes
===============================

Markab-DESP (top cell ``markab_desp``) is the despreader of the access point's
receive channel. It holds three instances of the hardened lane ``desp_lane``
(``u_lane0`` to ``u_lane2``) and fifteen sky130 SRAM macros, and it is built
on sky130 high-density cells. Ports, registers and behaviour are given in the
Markab-DESP interface, and the design behind them in the Markab-DESP plan.

What is delivered
=================

Each level is handed over as two databases, and as a third in the 115 MHz
grade (see "The 115 MHz grade" below). The frozen database is the layout
signed off on the installed kit. The ECO database is a copy of the frozen one
brought to the updated kit (see "Frozen and ECO databases" below), and it is
the one for a chip built on the updated kit. The ECO top holds the ECO lane.

===================  =====  =========  =======================================  ==================================
database             level  kit        routed database, then GDS and DEF        sign-off configuration
===================  =====  =========  =======================================  ==================================
``desp_lane``        lane   installed  ``build/flow_lane/results/sky130hd/``    ``signoff/desp_lane.toml``
                                       ``desp_lane/base/6_final.odb``,
                                       ``build/flow_lane/final/``
``markab_desp``      top    installed  ``build/flow_top/results/sky130hd/``     ``signoff/markab_desp.toml``
                                       ``markab_desp/base/6_final.odb``,
                                       ``build/flow_top/final/``
``desp_lane_eco``    lane   updated    ``build/flow_lane/results/sky130hd/``    ``signoff/desp_lane_eco.toml``
                                       ``desp_lane/eco/6_final.odb``,
                                       ``build/flow_lane/final_eco/``
``markab_desp_eco``  top    updated    ``build/flow_top/results/sky130hd/``     ``signoff/markab_desp_eco.toml``
                                       ``markab_desp/eco/6_final.odb``,
                                       ``build/flow_top/final_eco/``
===================  =====  =========  =======================================  ==================================

All four configurations include the same limits
(``signoff/desp_lane.limits.toml`` and ``signoff/markab_desp.limits.toml``),
so the frozen and the ECO databases are held to the same clocks, port
budgets, IR drop, cell count and outline. The frozen top is signed off with the frozen lane's timing views and GDS, and
the ECO top with the ECO lane's views, GDS and sign-off report. The ECO
configurations read the updated kit's technology LEF and extraction rules at
all three corners, and they keep the frozen database's ports, pins, pin order
and outline (their ``[frozen]`` table). The ECO changes no function, so the
frozen synthesis netlist stays the reference for equivalence.

The verdict of each database is that of its sign-off record in ``runs/``.
The 115 MHz grade's two databases are described in "The 115 MHz grade"
below, and the revisions of the production tops after it. Since run 019
sign-off holds the SRAMs' address and mask pins to the views' 0.5 ns (see
"Timing estimates"), which every top before revision D misses; each such
miss is listed in the sign-off's open items. A chip should take the
revision D tops.

==========================  ==========================  ==========
database                    verdict                     run
==========================  ==========================  ==========
``desp_lane``               PASS                        010
``markab_desp``             open: SRAM pin slew         010, 019
``desp_lane_eco``           PASS                        010, 019
``markab_desp_eco``         open: SRAM pin slew         010, 014, 019
``desp_lane_115``           PASS                        013, 014, 019
``markab_desp_115``         open: SRAM pin slew         013, 019
``markab_desp_revb``        open: SRAM pin slew         016, 019
``markab_desp_115_revb``    open: SRAM pin slew         016, 019
``markab_desp_revd``        PASS                        019
``markab_desp_115_revd``    PASS                        019
==========================  ==========================  ==========

Hand-off views
--------------

``make views`` writes the views of both frozen databases and of both grade
databases, and ``make views-eco`` those of all six and of both revisions. Each database gets a folder of its own under
``build/views/`` (``desp_lane``, ``markab_desp``, ``desp_lane_eco`` and
``markab_desp_eco``), whose files are named after the cell. A manifest of
every file with its size and SHA-256 hash is written to
``build/views/manifest.txt``.

========================  ====================================================
file                      content
========================  ====================================================
``CELL.gds``              the layout, as signed off
``CELL.lef``              abstract. An input pin without antenna data is
                          given a gate area of 0.06 um2, so that the level
                          above checks the net into it
``CELL.v``                netlist without fill, decap and tap cells (antenna
                          diodes stay)
``CELL_physical.v``       netlist of every cell, with supply pins
``CELL_slow.lib``,        timing model at ss_100C_1v60, tt_025C_1v80 and
``CELL_typical.lib``,     ff_n40C_1v95, with the clock latency to the
``CELL_fast.lib``         registers and no source latency
``CELL_slow.spef`` and    parasitics of the same corners, extracted with the
the others                maximum, nominal and minimum rules of the
                          database's kit
``CELL_func.sdc``,        the routed constraints of each mode. The port
``CELL_shift.sdc``        delays name their reference register (see "Clocks
                          and port budgets")
``pins.rst``              the pin table of the database
========================  ====================================================

The timing models are written from the functional constraints without
driving cells and derates, which the level above applies itself. The ECO
views are extracted with the updated kit's layer RC and rules, and the ECO
top's views are timed with the ECO lane's models. ``make views-eco`` reads
the ECO stage's results (``make eco``), and ``ECO_LANE_DB``,
``ECO_LANE_GDS``, ``ECO_TOP_DB`` and ``ECO_TOP_GDS`` can name other ones.

Rebuilding
----------

====================  ========================================================
target                what it does
====================  ========================================================
``make flow``         both frozen levels from the RTL to GDS, lane first
``make eco``          the ECO of the lane and then of the top, each on a copy
                      of its frozen routed database, with the updated kit
                      derived first under ``build/kit/``
``make views``        the hand-off views of the frozen and grade databases
``make views-eco``    the same for all six databases and both revisions
``make flow-115``     both levels of the 115 MHz grade, with the top's
                      timing ECO
``make signoff-115``  the grade's flow, sign-off and our own checks
``make pin-compare``  every pin of each ECO database against its frozen one
                      (ECO variables as for ``views-eco``)
``make signoff``      ``make flow``, the sign-off of the lane and then of the
                      top, our own checks with flat timing across the
                      levels, and then the ECO of both levels with their
                      sign-off and the same checks on the ECO databases. It
                      runs outside CI and takes about three hours
====================  ========================================================

Pins
====

The top has 262 signal pins. The AHB-Lite slave and ``hclk`` are on met2 at
the middle of the north edge (88 pins), and the scan pins, ``test_mode``,
``core_clk``, ``core_rst_n`` and ``irq`` on met2 at the south edge (37). The
samples come in on met3 at the west edge (19) and the symbols and reports
leave on met3 at the east edge (118). VDD and VSS are met5 pins at both ends
of every met5 strap on the west and east edges (see "Power").

The lane has 208 signal pins on met3. Its west edge (126) faces the read
crossbar and carries the clock, reset, configuration, samples, residuals and
scan pins, and its east edge (82) carries the symbols and the end-of-pass
status. VDD and VSS are the lane's met4 straps, which are listed by their
shapes at the north and south edges.

The tables below are written by ``make pin-docs`` from the frozen final DEFs.
Positions are of each shape's centre in um from the die's origin. The ECO
keeps every pin of both levels where the frozen database has it, on the same
edge, layer and position and in the same order, and ``make pin-compare``
checks this pin by pin against the ECO's DEF. So these tables hold for the
ECO databases too.

.. include:: pins_markab_desp.rst

.. include:: pins_desp_lane.rst

Clocks and port budgets
=======================

=========  ==========  =====================  ==============  ===========================
clock      port        functional             scan shift      uncertainty, setup and hold
=========  ==========  =====================  ==============  ===========================
core_clk   core_clk    105 MHz (9.52 ns)      25 MHz (40 ns)  0.285 ns and 0.05 ns
hclk       hclk        50 MHz (20 ns)         25 MHz (40 ns)  0.6 ns and 0.05 ns
=========  ==========  =====================  ==============  ===========================

The two clocks are asynchronous. Every path between them passes a
synchronizer or a held handshake register, and is bounded by 9.52 ns
(``set_max_delay``) with no hold check. Setup is signed off at the slow
corner (ss, 1.60 V, 100 C) and hold at the fast corner, with 5% on-chip
derates on cells and wires and 10% on the SRAMs' own delays.

The port delays below are what lies outside the block. Inputs are driven by
``sky130_fd_sc_hd__buf_2`` and the clock ports by ``clkbuf_4``.

=====================================  ============  ============  ==========
ports (top)                            clock         delay         output
                                                     outside (ns)  load (fF)
=====================================  ============  ============  ==========
``s_axis_*`` (west)                    core_clk      3.8           10
``m_axis_*`` (east)                    core_clk      4.3           30
AHB-Lite, ``hresetn``, ``irq``         hclk          10.0          15
``core_rst_n``, ``scan_en``,           core_clk      4.76          10
``test_mode``, ``scan_in[14:0]``,
``scan_out[14:0]``
``scan_in[15]``, ``scan_out[15]``      hclk          10.0          10
every port, shift mode                 either        20.0          10
=====================================  ============  ============  ==========

Each lane port has 6.0 ns outside the lane in functional mode and 20 ns in
shift mode, with a 10 fF load. These leave the top its crossbar wires to the
frame banks and its merge to the east strip.

Every budget counts from the clock arrival at one register, the reference of
its clock. At the top it is the top-level register whose arrival lies nearest
the mean arrival over the top's own clock pins, at every corner. Each lane and
each SRAM counts as one clock pin in that mean, and the flip-flops inside the
lanes do not count. The top's sign-off picks the register from the top's
netlist with the lanes' timing views, and our flat timing of the top with its
lanes counts from the same register, so the chip sees one reference for each
clock. Inside a lane the same rule applies to the lane's own flip-flops. The
views' SDC names the reference of every port delay explicitly
(``-reference_pin``), so the chip's timing does not need to find it again.

Resets
======

``core_rst_n`` and ``hresetn`` are active low. Each one is brought into its
own domain by a two-stage synchronizer, and the other domain takes its copy
from that synchronized reset through a second one. Every flip-flop has a
synchronous reset or none, and the synchronizers also take the assertion
synchronously, so both clocks must run while either reset is low.

Each reset must be held low for at least 6 hclk periods (120 ns, 12.6 core
cycles). This covers the trip into the other domain through both
synchronizers (2 cycles of its own clock and up to 3 of the other, about
80 ns), a clock gate opening one cycle after the reset reaches it and its
registers resetting on the next edge (2 core cycles), and a handshake in
flight, which is abandoned only once both sides have seen the reset.

Neither the plan nor the interface specification asks for an order between
the two resets, and either may be applied alone (the interface
specification, "Resets"). After release:

=============================  ================================================
after                          what the block does
=============================  ================================================
``hresetn`` rises              An AHB access may start in the first hclk cycle.
                               One taken at the first or second rising edge
                               waits until the slave's synchronized reset has
                               ended.
``core_rst_n`` rises           The core sets every user table entry FREE (256
                               core cycles) and is then idle. Core resources
                               answer with ERROR, and commands are lost, until
                               4 hclk cycles after the fabric domain sees the
                               core reset end.
the start command, once the    Ingest opens, and the west port may take its
core is out of reset           first sample. A start written during the table
                               clear is kept and taken when the clear ends.
=============================  ================================================

Erratum: the AHB slave's state through reset
--------------------------------------------

This applies to every database of releases 1.0 and 1.1, frozen, ECO and
115 MHz alike. Revision B of the two production tops fixes it (see
"Revision B of the production tops" below), and the released databases keep
it. In its reset branch the AHB slave keeps its reset-wait state,
the state that holds a transfer taken in the last cycles of a reset, and
does not clear that transfer's address and type. If the slave's state
register powers up, or is left by a scan test, in that state, a reset does
not leave it. When the synchronized reset ends, the slave then answers the
held transfer as if the bus had just issued it, whatever the bus does:

* an illegal held transfer gives the two-cycle ERROR response on an idle
  bus (seen in an RTL simulation that starts the slave in that state, our
  check ``xcheck-probe``);
* a legal one, by reading the RTL, is carried out: a register write or read
  at the held address, a command write, or a core access with the held
  address and direction.

A warm reset is not affected, since the slave is in the reset-wait state
only between a reset and its end. The gate-level four-state check, which
starts every register unknown, shows hreadyout and hresp unknown after
reset on the routed netlists of all three released tops
(``signoff/pending``, ``xcheck_gates``). On a released database, firmware
should treat every register as unknown after a power-up or a scan test:
wait for the slave to be idle, write the stop and clear table commands,
clear IRQ_STATUS (write ones) and write every register before the start
command. The number of
hclk cycles for which the slave may be busy with the held transfer has not
been worked out.

Erratum: a stop near the start of a frame
-----------------------------------------

This applies to every database before revision D. The sequencer decides
whether a stop closes ingest only in the stop's own cycle, from a flag that
lags the west port by two edges, and tready stays high for one cycle after
ingest closes. So:

* a stop that meets the first one to three samples of a frame (right after
  a start, or when the front end already offers the next frame as ingest
  reopens) lets them transfer and then closes ingest, and they are lost;
* a stop after an early tlast, once sample 0 of the next frame has
  transferred, closes ingest and loses that sample;
* a stop after a discard (a missing tlast) that has ended leaves tready
  high and STATUS at phase 1 for good, and a second stop, table writes and
  clear table are ignored until a whole frame arrives or a core reset.

Firmware on these databases should write stop only while the front end
holds tvalid low, and read STATUS for the idle phase afterwards, applying a
core reset if it stays at phase 1.

Erratum: the core's reset copy of lock_threshold
------------------------------------------------

This applies to every database before revision D. After a core reset the
core's copy of LOOP's lock_threshold is 256, not the register's 384, so a
frame that runs on the reset copy (a fabric reset over the end of ingest,
which interrupts the copy) judges lock against 256. Only frames before the
first completed copy after a core reset are affected, since each completed
copy takes the register's value. Avoiding a fabric reset during the first
frame after a core reset avoids it.

Test mode and scan
==================

The block has two timed modes. In ``func`` mode ``scan_en`` and ``test_mode``
are 0, and in ``shift`` mode both are 1, with both clocks at 25 MHz. A
capture cycle with ``test_mode`` high and ``scan_en`` low is not a mode of
its own in the constraints and is not timed. ``test_mode`` opens every clock
gate and holds both chip selects of every SRAM inactive, so the SRAMs are
neither read nor written and their read registers hold. The SRAMs are in no
chain, and the block has no memory test of its own.

Every flip-flop is a scan flip-flop. Chains never mix clock domains and never
end on a synchronizer's first stage. The top has 16 chains on
``scan_in[15:0]`` and ``scan_out[15:0]``.

=======  ========  =====================================================  =============
chain    clock     content                                                flops
=======  ========  =====================================================  =============
0 to 14  core_clk  one lane chain and about 411 of the top's 6,161 core   1,611 to 1,613
                   flip-flops each
15       hclk      the top's 336 hclk flip-flops                          336
=======  ========  =====================================================  =============

Each lane has five chains of its own (``scan_in[4:0]``, ``scan_out[4:0]``),
one of 1,201 and four of 1,202 of its 6,009 flip-flops, and the 15 lane
chains of the three lanes are carried one each by top chains 0 to 14. A
pattern therefore takes about 1,613 shift cycles. The top and its lanes hold
24,524 flip-flops in all. The chains are stitched after global placement, so
their order is that of the hand-off netlist and not of the RTL. No separate
chain description is delivered, and a chain is traced in the netlist from
its ``scan_in`` buffer through each flip-flop's scan input to its
``scan_out`` buffer. In the lane, ``scan_en`` and ``test_mode`` are only
buffered at the pins and are not registered.

The scan pins sit in pairs on the south edge, ``scan_in[k]`` beside
``scan_out[k]``, from 1,684.8 to 1,783.2 um, in the channel between the FFT
cluster and the frame banks. ``scan_en`` and ``test_mode`` sit just west of
them. Each core chain begins and ends on the flip-flop nearest its own pins,
within 1,000 um of Manhattan distance, since in shift mode ``scan_out[k]``
is a port path from the chain's last flip-flop with 4.76 ns of output delay.
Chain 15 is exempt, since its flip-flops sit with the AHB slave on the north
edge and its ports have the fabric clock's budget.

Each ``scan_out[k]`` of the top is the AND of its chain's last flip-flop and
``test_mode``, so all 16 scan outputs are low in functional mode and need no
functional timing at the chip. In test mode they follow the chains. The
lanes' scan outputs are not gated, since they only feed the top's chains.

Power
=====

The top's grid has met1 rails, met4 straps running north to south (1.6 um at
a 27.14 um pitch) and met5 straps running west to east (1.6 um at a 27.2 um
pitch), joined met1 to met4 and met4 to met5. The met5 straps run out to the
west and east edges of the die. There VDD (85 straps) and VSS (86 straps) each
have a pin shape of 3.2 um at both ends of every strap, 342 shapes in all, and
the chip must connect its supply to these shapes on both edges. The grid is
fed there and not along the straps. The top's sign-off configuration names no
``[power]`` sources, so its IR check feeds each net at these pins. The same
feed points are listed by ``make supply-feeds`` in
``build/flow_top/reports/supply_feeds.json``.

The met4 straps of the top stop at every SRAM and lane. The lane has its own
grid of met1 rails and met4 straps (1.6 um at a 27.14 um pitch) over its
whole outline, and those straps are its supply pins (VDD 24, VSS 25). The
top's met5 straps cross them and are joined to them by met4 to met5 vias, and
the SRAMs are joined from met5 in the same way. The lane's sign-off
configuration names no ``[power]`` sources either, so the lane's own IR check
feeds its grid at its met4 pins.

The static drop limit is 3% per rail over both levels. The top's grid may
take 2% and each lane 1%, and these are the ``ir_drop_pct`` limits of the two
sign-off configurations.

==========================  =====  =============  =============  =============
level                       limit  frozen, run    ECO, run       115 MHz, run
==========================  =====  =============  =============  =============
top (``markab_desp``)       2%     0.42%, 012     0.43%, 012     0.49%, 013
lane (``desp_lane``)        1%     0.02%, 010     0.02%, 010     0.004%, 013
==========================  =====  =============  =============  =============

The top's drop is taken at the power given below. Run 010 gave 0.69% at
both databases, while the SRAM views' own power was still counted.

Power at the workload
---------------------

The sign-off command measures power on the final netlist with extracted
wires, at the typical corner in functional mode, with the activity of the
top's workload run of the testbench (4.36 ms at the 9.52 ns core clock).
Glitches are not counted. Each lane counts with the power of its own
sign-off run, and each SRAM with 4 mW (see "SRAM power" below).

==========================  ==========  ==========  ==========
part                        frozen      ECO         115 MHz
==========================  ==========  ==========  ==========
clock tree                  15.00 mW    15.96 mW    18.25 mW
registers                   19.98 mW    20.04 mW    23.38 mW
logic                       10.85 mW    11.47 mW    13.44 mW
lanes (3)                   7.99 mW     8.08 mW     8.62 mW
SRAMs (15)                  60.03 mW    60.03 mW    60.03 mW
total                       113.84 mW   115.58 mW   123.73 mW
==========================  ==========  ==========  ==========

The frozen and ECO figures are from run 012, on the databases of run 010,
and the 115 MHz figures from run 013, with the workload at 8.70 ns. Run 015,
one clean sign-off of all six databases, gave the same figures. The lane
row is three times the lane's own figure (2.663 mW frozen, 2.694 mW ECO,
2.874 mW for the grade's lane). The SRAM row is 15 x 4 mW and the switching
power of the nets that the SRAMs drive (25 uW for all 15).

SRAM power
----------

The SRAM macros have no characterized power, so each active SRAM is taken as
4 mW. The top's sign-off configurations give 4 mW to each of the two SRAM
types (``macro_mw``), which the sign-off command adds to each instance.

The kit's Liberty views of the SRAMs hold power of their own as well: a
fixed internal energy on both clock pins (13.8 pJ an edge for the 2 kbyte
macro and 9.59 pJ for the 1 kbyte one, the same with the chip select active
or inactive) and a small leakage. Release 1.0 was signed off on those views,
so its recorded 196.2 mW (frozen) and 198.0 mW (ECO) count 82.4 mW of SRAM
Liberty power on top of the 60 mW. The top's configurations (frozen, ECO
and 115 MHz) now name a copy of each view as the SRAMs' ``lib``, written by
``make sram-power-views`` under ``build/power/views/`` with the
``internal_power`` and ``leakage_power`` groups and ``cell_leakage_power``
left out. Every other group is the kit's, and ``make
sram-power-views-check`` compares the two views group by group (20 timing
groups in each macro). The copy stands for every corner with the SDC's 10%
derate, as the kit's view did. On the frozen top, all 36 slack items of the
timing check read the same with either view, and the power on the same
database fell from 196.23 to 113.84 mW (run 012). The ECO top's worst setup
and hold slack with the copy equal those recorded in run 010.

The figure counts all 15 SRAMs as active for the whole workload (60 mW),
which is more than any single phase uses. A chip power budget can take the
table below instead.

Every SRAM is selected only in a cycle in which its wrapper reads or writes
(``wr_en`` for port 0, ``rd_en`` for port 1), and never in test mode. From
the plan's frame processing phases and the RTL of the frame, FFT, peak,
scheduler and user table units, the SRAMs are used as follows.

==============  ========================  ==============================  ===========================
phase           frame banks (8)           FFT work, code-spectrum and     user table (1)
                                          accumulator banks (2 each)
==============  ========================  ==============================  ===========================
table clear     none                      none                            written, 256 words in 256
                                                                          cycles (after core reset
                                                                          and the clear command)
ingest          written, one word per     none                            none
                two samples, so each
                bank once in 16 samples
search          read in each sample       work banks read and written     none
                load (512 words per lag   at every butterfly, code-
                block)                    spectrum banks written by the
                                          code load and read in the
                                          product, accumulator banks
                                          read and written in the
                                          magnitude step
detect          none                      accumulator banks read in the   read and written at each
                                          first scan, read and cleared    peak (duplicate check and
                                          in the second                   new entries)
report          none                      none                            read, one entry per user
                                                                          found
pass            each lane with a user     none                            read for the next group,
                reads one word a cycle,                                   written with each lane's
                and each lane with a                                      results and cancellations
                cancel user writes one
                back, in different banks
idle            none                      none                            none
==============  ========================  ==============================  ===========================

The user table is also read by the AHB slave at any time and written in the
idle phase. Within a pass, up to three banks are read and three written in
any cycle, so each bank is selected on about three eighths of the cycles on
each port.

Some of this we could not establish. The plan does not say whether "active"
means selected in a cycle or used in a phase, and the table gives phases, not
duty cycles over a frame, which depend on the number of users and hypotheses.

Timing estimates
================

The SRAMs have a typical Liberty view only (TT, 1.8 V, 25 C). The flow uses
copies of it for the slow and fast corners, and sign-off the copy without
power (see "SRAM power") at all three. Both derate the SRAMs' own delays by
10% each way. The view holds the address and mask pins (addr0, addr1,
wmask0) to 0.04 ns of slew, which no cell of the kit drives over a placed
wire, and its setup and hold tables at these pins are indexed by input slew
up to 0.04 ns only, with one flat value (setup 0.103 ns and hold -0.056 ns
for the 512-word macro). Sign-off holds these pins to 0.5 ns, the view's
default_max_transition, which its other inputs have. Revision D meets that
limit. The released databases and revision B were laid out against the
cells' 1.5 ns at these pins and do not, which is listed in the sign-off's
open items with each database's worst pin. Setup and hold at these pins
therefore come from tables that end below the slew that reaches them, and
every slack of a path that passes an SRAM is an estimate. The capture class
below comes from ``make kit-timing``, our own timing by path class on
extracted wires (frozen on the installed kit, ECO on the
updated kit, on the databases of run 010). Paths from registers into the
SRAMs' ports are not reported apart. They lie within each sign-off run's
worst slack, +0.307 ns frozen and +0.245 ns ECO for setup, and
+0.128 ns and +0.113 ns for hold.

====================================  ====================  ==============  ==============
SRAM path class                       check                 frozen (ns)     ECO (ns)
====================================  ====================  ==============  ==============
read data from an SRAM to the         setup, slow corner    +1.388          +1.005       
register that captures it (480
registers, 32 per SRAM)
the same                              hold, fast corner     +0.182          +0.186       
====================================  ====================  ==============  ==============

The read data leave an SRAM after the falling edge of its clock, so only the
wrapper's read register may load them. The SRAMs sit inside the top, so the
chip's timing of the top on its timing model needs no SRAM view and sees none
of these paths. They are covered by the block's own sign-off alone.

Frozen and ECO databases
========================

The kit update changes two things. The wire capacitance of the routing layers
grows (met1 to met3 by a factor of 1.12, met4 and met5 by 1.08, li1
unchanged) in the technology LEF, the layer RC and the extraction rules of all
three corners, and 22 cells are banned: xor3, xnor3, mux4, a2111o and
a2111oi at every drive, and buf_16, bufbuf_16, bufinv_16, clkbuf_16,
clkinv_16 and inv_16. The updated kit is derived from the installed one by
``make kit`` under ``build/kit/`` (Own checks, "Kit update").

The ECO works on a copy of each level's frozen routed database, lane first,
since the top is timed with the ECO lane's views.

* A banned buffer or inverter is swapped in place for the strongest allowed
  cell of its kind (buf_12, inv_12 or clkbuf_8), which is narrower, so no
  cell moves.
* A banned cell of the clock tree that drives two or more other clock cells
  becomes two cells of half its drive side by side, each driving the loads on
  its own side. Every clock sink stays on its frozen leaf net.
* Each replacement in the clock tree then takes the buffer or inverter size
  whose stage delay, timed on the routed edit, comes nearest that of the
  frozen stage on the updated kit, so that the sinks below keep their
  arrival as far as the sizes allow.
* A banned logic cell becomes two allowed cells of the same function, named
  ``<banned name>_eco_0`` and ``_eco_1`` (xor3 and xnor3 as two two-input
  cells, a2111o and a2111oi as a211o with or2 or nor2). There is no
  replacement for mux4, and the ECO stops if it meets one.
* The new cells are legalized with every frozen cell locked, the changed nets
  are routed, and timing is repaired on the updated kit's wires with 0.05 ns
  of setup and hold margin. Every untouched cell is then put back at its
  frozen place and locked, a last repair runs, and fill is placed.

The ECO keeps the pins (``make pin-compare``), the outline and the ports, and
the places of the SRAMs and the lanes (the macro placement check against the
frozen database). Apart from the replacements, at most 8% of the frozen
instances may be resized or added, and no clock sink may move by more than
0.030 ns of arrival against the frozen database on the updated kit. The ECO
top is built and signed off on the frozen lane's abstract, since the lane's
pins and outline stay.

==========================================  ===========  ===========
figure                                      lane         top
==========================================  ===========  ===========
banned instances replaced                   111          271
instances resized or added (limit 8%)       0.54%        0.39%
largest clock sink move, slow corner        0.116 ns     0.152 ns
(limit 0.030 ns)
largest clock sink move, fast corner        0.038 ns     0.091 ns
setup slack, slow corner                    +0.195 ns    +0.245 ns
hold slack, fast corner                     +0.162 ns    +0.113 ns
==========================================  ===========  ===========

Every GDS of both databases, the ECO top's included, carries a copy of each
pin on the drawing datatype beside the router's pin datatype.

The 115 MHz grade
=================

The 115 MHz grade is a third pair of databases, built afresh on the updated
kit with the core clock at 8.70 ns (Markab-DESP plan, Speed grade 115 MHz).
It drops into the chip where the 105 MHz block sits: the outline, the places
of the SRAMs and lanes, and every pin's layer, shape and place are those of
the frozen databases, and so is the pin order. The grade's sign-off
configurations check this in their ``[frozen]`` table against the frozen
databases (ports, pins, pin order, outline), which passed at both levels,
and ``make checks-115`` compares the macros, die and pins of both levels
with our own script (0 differences at both levels, run 013).

===================  =====  ===========================================  ==================================
database             level  routed database, then GDS and DEF            sign-off configuration
===================  =====  ===========================================  ==================================
``desp_lane_115``    lane   ``build/flow_lane_115/results/sky130hd/``    ``signoff/desp_lane_115.toml``
                            ``desp_lane/base/6_final.odb``,
                            ``build/flow_lane_115/final/``
``markab_desp_115``  top    ``build/flow_top_115/results/sky130hd/``     ``signoff/markab_desp_115.toml``
                            ``markab_desp/timing/6_final.odb``,
                            ``build/flow_top_115/final_timing/``
===================  =====  ===========================================  ==================================

Both include their own locked limits (``signoff/*_115.limits.toml``), which
are the 105 MHz limits with core_clk at 8.70 ns and the crossings bounded by
8.70 ns. ``make flow-115`` rebuilds both levels, the top's last step being a
timing ECO on its routed database (Markab-DESP plan, Speed grade 115 MHz,
Timing ECO), ``make signoff-115`` signs them off with our own checks, and
``make views`` writes their hand-off views to ``build/views/desp_lane_115``
and ``build/views/markab_desp_115`` beside the frozen ones.

What differs for the chip
-------------------------

==============================  ==========================  ==========================
item                            105 MHz (frozen, ECO)       115 MHz
==============================  ==========================  ==========================
core_clk                        9.52 ns                     8.70 ns
kit                             installed, updated          updated
timing views                    at 9.52 ns                  at 8.70 ns, on the updated
                                                            kit's extraction rules
top scan chains 0 to 14         1,611 to 1,613 flops        1,629 to 1,631 flops
top scan chain 15 (hclk)        336 flops                   336 flops
lane scan chains                1,201 or 1,202 flops        1,201 or 1,202 flops
flip-flops, top with lanes      24,524                      24,796
top clock latency, slow corner  4.137 ns, 4.340 ns          4.986 ns
power at the workload           113.84 mW, 115.58 mW        123.73 mW
==============================  ==========================  ==========================

The grade's FFT engine has one more pipeline stage, which adds 272 flip-flops
to the top, so every core chain is 18 flops longer and the chip's scan
patterns must be generated again for the grade. A pattern takes about 1,631
shift cycles. The lane is the 105 MHz lane's RTL on the updated kit, so its
chains keep their lengths. The grade's power is measured on the same workload
and basis as above, at its own clock.

Revision B of the production tops
=================================

Revision B replaces the AHB slave in the two tops that the chip is built
from: ``markab_desp_revb``, a functional ECO on ``markab_desp_eco``, and
``markab_desp_115_revb``, one on ``markab_desp_115`` after its timing ECO.
A reset of the specification's minimum length now defines the slave from any
state, and a transfer taken at one of the last three edges of the
synchronized reset is still held and carried out (Markab-DESP interface,
"Reset of the slave"). The erratum above is closed for these two databases.
Each is its base's routed database with the patch copied in and only the
patch's nets routed again (Markab-DESP plan, "Revision B: the AHB slave's
reset"), and each keeps its base's lane, whose views, GDS and sign-off
report it reads.

========================  =====================================================  =======================================
database                  routed database, then GDS and DEF                      sign-off configuration
========================  =====================================================  =======================================
``markab_desp_revb``      ``build/flow_top/results/sky130hd/markab_desp/``       ``signoff/markab_desp_revb.toml``
                          ``revb/6_final.odb``, ``build/flow_top/final_revb/``
``markab_desp_115_revb``  ``build/flow_top_115/results/sky130hd/``               ``signoff/markab_desp_115_revb.toml``
                          ``markab_desp/revb/6_final.odb``,
                          ``build/flow_top_115/final_revb/``
========================  =====================================================  =======================================

The configurations include the locked limits of markab_desp and
markab_desp_115. Their ``[frozen]`` table against the base database keeps
ports, pins, pin order, outline, placement, the clock tree and the wires and
vias of every layer, with only the patch's removed cells, its two new
registers and its rerouted nets excepted by name, and it passes on both.
``make revb`` (with ``GRADE=115`` for the grade) rebuilds a revision from its
base, ``make signoff-revb`` signs it off with our own checks, and ``make
views-eco`` writes the hand-off views of both to
``build/views/markab_desp_revb`` and ``build/views/markab_desp_115_revb``.

What differs for the chip
-------------------------

=======================================  =====================================================
item                                     revision B against its base
=======================================  =====================================================
AHB slave                                reset defines it from any state (the erratum closed)
top scan chain 15 (hclk)                 338 flops, two more: ``u_regs/u_ahb/started[0]`` and
                                         ``[1]`` follow ``u_regs/u_ahb/legal_q``
flip-flops, top with lanes               24,526 (105 MHz), 24,798 (115 MHz)
timing views                             written again from the revision; the slow view's
                                         entries of 232 of the 264 pins differ from the
                                         base's (run 016, sizes not tabulated), so the chip
                                         must take the revision's views
masks                                    24 of 54 layers: front-end and local layers in the
                                         patch window on the north edge, met1 to met4 along
                                         the rerouted nets; met5, via4 and nwell unchanged
                                         (run 016 gives the area of each)
=======================================  =====================================================

The pins, pin order, outline, the places of every macro and cell outside the
patch, the clock tree but for the two new sinks, the lane and its views do
not change, which the ``[frozen]`` table and ``make checks-revb`` (macros,
die and pins against the base, clock arrival at every leaf) show. The chip's
scan patterns must be generated again for chain 15.


Revision D of the production tops
=================================

Revision D mends the stop rule and the core's reset copy of lock_threshold
(the two errata above) in the two tops that the chip is built from:
``markab_desp_revd``, a functional ECO on ``markab_desp_revb``, and
``markab_desp_115_revd``, one on ``markab_desp_115_revb`` (Markab-DESP
plan, "Revision D: the stop rule and the lock threshold's reset copy"). It
also puts a buffer beside each SRAM address and mask pin that the base
drove slower than 0.35 ns, so that every such pin meets the views' 0.5 ns.
It keeps the released ID, 0x4D44_0001, so firmware cannot tell it from
revision B by ID.

========================  =====================================================  =======================================
database                  routed database, then GDS and DEF                      sign-off configuration
========================  =====================================================  =======================================
``markab_desp_revd``      ``build/flow_top/results/sky130hd/markab_desp/``       ``signoff/markab_desp_revd.toml``
                          ``revd/6_final.odb``, ``build/flow_top/final_revd/``
``markab_desp_115_revd``  ``build/flow_top_115/results/sky130hd/``               ``signoff/markab_desp_115_revd.toml``
                          ``markab_desp/revd/6_final.odb``,
                          ``build/flow_top_115/final_revd/``
========================  =====================================================  =======================================

Each keeps its base's lane, whose views, GDS and sign-off report it reads,
and the locked limits of markab_desp and markab_desp_115. ``make revd``
(``GRADE=115`` for the grade) rebuilds a revision from its base, ``make
signoff-revd`` signs it off with our own checks, and ``make views-revd``
(and ``make views-eco``) writes its hand-off views.

=======================================  =====================================================
item                                     revision D against revision B
=======================================  =====================================================
stop rule, reset copy of lock_threshold  as the Markab-DESP interface gives them (errata closed)
SRAM address and mask pins               at most 0.353 ns (105 MHz) and 0.354 ns (115 MHz)
                                         of slew at the slow corner, against 0.674 and
                                         0.708 ns before
scan chains                              ``u_seq/started`` and ``ingest_beat`` leave chain 0
                                         (105 MHz) or 2 (115 MHz), ``u_seq/clear_held``
                                         joins chain 5 or 6 behind ``u_seq/running``
pins, pin order, outline, macros, lane   unchanged
=======================================  =====================================================

The chip's scan patterns must be generated again for the changed chains,
and the chip takes the revision's timing views.

Revision C of the production tops and their lanes
=================================================

Revision C was built and did not pass sign-off (run 018), so the chip is
not built from it. Its flow stays in the tree outside ``make signoff`` and
CI and runs at commit ``ca9f851``; this section describes it as built
there.

Revision C adds a revision field to the ID register and spare cells at
both levels, as functional ECOs on the databases that the chip is built
from (Markab-DESP plan, "Revision C: a revision field and spare cells"). It
changes no other function, no pin and no outline.

========================  =====================================================  =======================================
database                  routed database, then GDS and DEF                      sign-off configuration
========================  =====================================================  =======================================
``desp_lane_revc``        ``build/flow_lane/results/sky130hd/desp_lane/``        ``signoff/desp_lane_revc.toml``
                          ``revc/6_final.odb``, ``build/flow_lane/final_revc/``
``desp_lane_115_revc``    ``build/flow_lane_115/results/sky130hd/``              ``signoff/desp_lane_115_revc.toml``
                          ``desp_lane/revc/6_final.odb``,
                          ``build/flow_lane_115/final_revc/``
``markab_desp_revc``      ``build/flow_top/results/sky130hd/markab_desp/``       ``signoff/markab_desp_revc.toml``
                          ``revc/6_final.odb``, ``build/flow_top/final_revc/``
``markab_desp_115_revc``  ``build/flow_top_115/results/sky130hd/``               ``signoff/markab_desp_115_revc.toml``
                          ``markab_desp/revc/6_final.odb``,
                          ``build/flow_top_115/final_revc/``
========================  =====================================================  =======================================

``desp_lane_revc`` is built on the kit-update ECO lane and
``desp_lane_115_revc`` on the grade's lane; ``markab_desp_revc`` on
``markab_desp_revb`` and ``markab_desp_115_revc`` on
``markab_desp_115_revb``. Each revision C top holds its grade's revision C
lanes and is signed off on their views. The configurations include the
locked limits of desp_lane, desp_lane_115, markab_desp and markab_desp_115.
``make revc`` (``GRADE=115`` for the grade) rebuilds both levels from their
bases, ``make signoff-revc`` signs them off with our own checks, and ``make
views-revc`` (and ``make views-eco``) writes their hand-off views.

What firmware learns from ID
----------------------------

ID[15:0] is the revision field (Markab-DESP interface, "ID and its revision
field"). A value of 0x0001 is a released top or revision B, whose AHB slave
may carry the reset erratum above; firmware on such a part keeps the
workaround. A metal revision of 1 or more (ID[7:4]) means the fixed slave,
and ID[11:8] gives the speed grade, 1 for 105 MHz and 2 for 115 MHz, so
that firmware can choose the core clock without a board strap.

========================================  ===========
database                                  ID
========================================  ===========
markab_desp, markab_desp_eco              0x4D44_0001
markab_desp_115                           0x4D44_0001
markab_desp_revb, markab_desp_115_revb    0x4D44_0001
markab_desp_revc                          0x4D44_0111
markab_desp_115_revc                      0x4D44_0211
========================================  ===========

Spare cells
-----------

Each group holds thirteen cells of the updated kit's allowed set, chosen from
the functions that the netlists use most: ``inv_1``, ``inv_4``, ``buf_1``,
``buf_4``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1``,
``mux2_1``, ``sdfxtp_1``, ``sedfxtp_1`` and the ``conb_1`` whose LO output
ties the group's inputs (net ``spare_N_low``). Outputs are open. Instance
names are ``spare_N_CELL``. Each spare flip-flop's clock is on a leaf net of
the clock that the registers around it use; at the top, a group whose
flip-flops would take a branch longer than 50 um has a feed buffer
(``spare_N_clkfeed``, ``clkbuf_4``) on that leaf, beside its nearest sink,
which drives the group's clock net ``spare_N_clk``. No spare is in a scan
chain.

=======================  ======  ===========  ==============  ============  ==========================
database                 groups  spare cells  of which feed   share of      map
                                              buffers         placed cells
=======================  ======  ===========  ==============  ============  ==========================
desp_lane_revc           43      559          none            2.37%         ``doc/spares_desp_lane_revc.png``
desp_lane_115_revc       46      598          none            2.33%         ``doc/spares_desp_lane_115_revc.png``
markab_desp_revc         229     3,130        153             7.65%         ``doc/spares_markab_desp_revc.png``
markab_desp_115_revc     216     2,945        137             6.94%         ``doc/spares_markab_desp_115_revc.png``
=======================  ======  ===========  ==============  ============  ==========================

Figures from run 018. The lanes keep their spares off the port registers'
rows (10 um each side) and off every port path's li1 and met1, so that no
port net is routed again; no group at either level sits under a clock
net's li1 or met1.

Every standard cell of a level's own logic has a complete group within 150
um (Manhattan distance between cell origins), measured on the final DEF by
``scripts/spare_coverage.py`` (``make spare-coverage``), which fails on a
planted gap. Its maps, written by the same script, show the groups as
squares over the cells:

.. image:: spares_desp_lane_revc.png
   :width: 300

.. image:: spares_markab_desp_revc.png
   :width: 600

Using a spare: the metal-only ECO
---------------------------------

``eco/metal.tcl``, with the targets of ``eco/revc.mk``, turns a changed RTL
into a metal-only change of a revision C top.

#. Write the change as a patch of the RTL and list it after revision C's
   patches in ``eco/sources.mk``.
#. Synthesize the patched RTL with the spare mix alone allowed (with the
   clock gate and the plain twins of the two spare flip-flops); a gate that
   the mix lacks cannot be placed.
#. ``scripts/eco_roots.py`` compares the revision C netlist with the new
   one; the revision field's outputs are left to the tie cells. Each bit of
   the field that changes moves from one output of its tie cell to the other
   (mcon and met1 only).
#. ``eco/revc_extract.tcl`` takes the roots' cones from the new netlist, and
   ``eco/metal.tcl`` maps each gate onto the nearest free spare of its
   master, each new register onto a free spare flip-flop on a leaf of its
   own clock, stitched into that clock's scan chain after the nearest chain
   register. No cell is added, moved or resized.
#. The changed nets are routed with every other wire held
   (``eco/revc_route.tcl``), and the layer report
   (``scripts/mask_diff.py``) must show no mask below li1 changed.

``make metal-test GRADE=115`` runs this on a copy of
``markab_desp_115_revc``: the revision field set to 0x0221 and one planted
fix of the size of a metal change (``tests/metal_eco``). The copy is a test
of the stage. It is never signed off and is delivered as no database.

The stage and its test are written (``eco/metal.tcl``, ``make metal-test``)
but were not run to the end in run 018: the new netlist synthesizes with
the spare mix, and the steps after it have not run. The test's result,
equivalence, layer report, router check and timing, is open.

What differs for the chip
-------------------------

=======================================  =====================================================
item                                     revision C against its base
=======================================  =====================================================
ID                                       0x4D44_0111 (105 MHz), 0x4D44_0211 (115 MHz)
pins, pin order, outline                 unchanged ([frozen] of each configuration)
placement and clock tree                 every start cell in place; the spares, feed
                                         buffers and the patch's cells added, their clock
                                         pins on existing leaves
lane views                               abstract equal to the base's; Liberty within
                                         0.020 ns or 2.5% and 12% of capacitance of the
                                         base's at its index points, so the chip takes the
                                         revision's views
masks                                    the front-end and local layers where the groups
                                         and the patch stand, and the metal and via layers
                                         along the rerouted nets; ``make revc-masks``
                                         reports each layer against the base
scan                                     no spare is in a chain (the spare connection
                                         check), so no chain changes; patterns must be
                                         generated again for the revision's netlist
=======================================  =====================================================

A metal fix that uses a spare flip-flop adds it to a chain and needs new
patterns for that chain.


Metal fill
==========

The block is delivered without metal fill. The chip's own fill step adds it,
so metal density was not checked at block level at either level or in either
database. Only filler cells are placed in the rows.
