========================
Markab-DESP interface
========================

This is what Markab-DESP shows at its ports and registers. The algorithms
behind the figures are in the Markab-DESP plan. The block has three lanes
(``LANES`` = 3). The top writes its lanes out one by one and asserts
``LANES`` == 3, so it is built with that value only.

Ports
=====

=======================  =====  ====  =========  ======================================
port                     dir    bits  clock      function
=======================  =====  ====  =========  ======================================
core_clk                 in     1     -          core clock, 105 MHz
core_rst_n               in     1     async      core reset, active low
s_axis_tdata             in     16    core_clk   sample, I in 7:0, Q in 15:8
s_axis_tvalid            in     1     core_clk
s_axis_tready            out    1     core_clk
s_axis_tlast             in     1     core_clk   marks sample 8,191
m_axis_sym_tdata         out    48    core_clk   soft symbol
m_axis_sym_tvalid        out    1     core_clk
m_axis_sym_tready        in     1     core_clk
m_axis_sym_tlast         out    1     core_clk   marks a user's symbol 31
m_axis_rpt_tdata         out    64    core_clk   detection report
m_axis_rpt_tvalid        out    1     core_clk
m_axis_rpt_tready        in     1     core_clk
m_axis_rpt_tlast         out    1     core_clk   marks an iteration's last report
hclk                     in     1     -          fabric clock, 50 MHz
hresetn                  in     1     async      fabric reset, active low
hsel                     in     1     hclk       AHB-Lite slave
haddr                    in     12    hclk
htrans                   in     2     hclk
hwrite                   in     1     hclk
hsize                    in     3     hclk
hwdata                   in     32    hclk
hready                   in     1     hclk
hreadyout                out    1     hclk
hresp                    out    1     hclk
hrdata                   out    32    hclk
irq                      out    1     hclk       interrupt, active high
scan_en                  in     1     -          scan shift enable
test_mode                in     1     -          test mode (clock gates open, SRAMs off)
scan_in                  in     16    -          scan chain inputs
scan_out                 out    16    -          scan chain outputs
=======================  =====  ====  =========  ======================================

In functional mode scan_en and test_mode are 0, and scan_out is held low.

Samples in
==========

s_axis is an AXI4-Stream slave. A beat transfers when tvalid and tready are
both high at a rising edge of core_clk. tready is high only in the ingest
phase, and low while the core is in reset and for the cycle after. Sample
``n`` of the frame is the ``n``-th beat after ingest opens (``n`` from 0).

Framing errors:

* tlast high on a beat other than sample 8,191: the beat is stored, the frame
  is dropped, ingest restarts at sample 0 with the next beat, and the
  framing-error event is raised.
* tlast low on sample 8,191: the frame is dropped, the framing-error event is
  raised, and every following beat up to and including the next one with tlast
  high is discarded. Ingest then restarts at sample 0.

A dropped frame is not processed and does not count as a frame.

Symbols out
===========

m_axis_sym is an AXI4-Stream master. Once tvalid is high, tdata, tlast and
tvalid hold until the beat transfers.

=======  ====================================================
bits     field
=======  ====================================================
15:0     I, two's complement (``sat16(S >>> 2)``)
31:16    Q, two's complement
36:32    symbol index, 0 to 31
43:37    user index (table entry), 0 to 127
44       lock flag of the lane before this symbol's own loop
         update, so symbol 9 is the first that can carry it
47:45    lane index
=======  ====================================================

tlast is high on symbol 31 of each user. A user's symbols leave in symbol
order. Symbols of different lanes interleave in the order in which the lanes
finish them. With tready high and the FIFO empty, a symbol is valid 7 cycles
after the read of its last sample (limit 8, testbench figure
``symbol_latency_cycles``). Under backpressure up to 16 symbols queue, the
one on the port included, and one entry per lane is reserved for its last
symbol. A symbol other than a last one that finds no free unreserved entry is
dropped, counted in DROPS and raises the symbol-drop event. A last symbol is
never dropped.

Reports out
===========

m_axis_rpt is an AXI4-Stream master with the same holding rule.

=======  ====================================================
bits     field
=======  ====================================================
9:0      code phase p (lower tap)
15:10    0
31:16    amplitude
39:32    hypothesis, two's complement bins
46:40    user index, 0 to 127
47       0
51:48    iteration, from 0
63:52    frame count: frames completed since core reset
         before this one, modulo 4,096
=======  ====================================================

tlast is high on the last report of an iteration. Reports wait in an 8-entry
FIFO; none is dropped, and the block waits while the FIFO is full.

Interrupt
=========

irq is high while any bit of IRQ_STATUS is set whose IRQ_ENABLE bit is set.
It changes on hclk.

AHB-Lite slave
==============

The slave decodes haddr[11:0]. A transfer starts when hsel, hready and
htrans[1] are high. Only word transfers (hsize = 2, haddr[1:0] = 0) are
legal. Any other size or alignment gets a two-cycle ERROR response. Reads
and writes of the hclk registers have no wait state, with two exceptions: a
transfer taken at the first or second rising edge of hclk after hresetn rises
waits until the slave's synchronized reset has ended, and a CMD write waits
while the four-entry command queue has fewer than two free entries. Accesses
to core resources (marked core below) wait until the core answers. Writes to
STATUS, DROPS and FRAMES also go to the core and are ignored there.

While hresetn is low, hreadyout is high and hresp is OKAY from the third
rising edge of hclk after hresetn falls. Up to that edge the slave carries on
as before the reset, so a transfer that was waiting still shows hreadyout low.
The reset reaches the slave through a two-stage synchronizer and every output
comes from a register, because the AHB input and output budgets leave no time
for a path from hresetn to an output. Where hresetn changes within the setup
time before an edge, that edge may or may not count.

Reset of the slave
------------------

The synchronized reset ends two rising edges of hclk after hresetn rises, or
three where hresetn rises inside the setup window of an edge and the first
synchronizer stage resolves late. A transfer that the master starts after
hresetn rises is therefore taken at one of the last three edges of the
synchronized reset. The slave holds it with hreadyout low and carries it out
with its normal response when the reset ends. Nothing older is held.

At every other edge of the synchronized reset the slave goes idle, from any
state: its state register, the held transfer's address and type, hreadyout
(1), hresp (0), the core request and any register write or command. The
write-data and read-data registers have no reset, since each is written
before it is read. This needs hresetn sampled low at three rising edges of
hclk, which four hclk periods (80 ns) always give. The minimum length of
the fabric reset stays 120 ns (see Resets).

This is the behaviour of revision B (``markab_desp_revb`` and
``markab_desp_115_revb``). The slave of releases 1.0 and 1.1 keeps its
reset-wait state through a reset, as the Markab-DESP integration notes,
section "Erratum: the AHB slave's state through reset", describe.

While the core is in reset, and for 4 hclk cycles after the fabric domain sees
its reset end, an access to a core resource gets an ERROR response with no
effect. An access to a core resource that sees a core reset at any point ends
with ERROR.

Register map
------------

=======  ============  ======  =============================================
offset   name          access  content
=======  ============  ======  =============================================
0x000    ID            RO      31:16 0x4D44, 15:0 revision field (below)
0x004    CMD           WO      bit 0 start, bit 1 stop, bit 2 clear table
0x008    STATUS        RO      core: 2:0 phase, 3 running, 11:4 users in
                               table (entries not FREE), 15:12 iteration
                               (from 0), 19:16 passes of the iteration
                               ended so far, modulo 16 (the number of the
                               pass that runs, from 0)
0x00C    IRQ_STATUS    RW1C    0 frame done, 1 symbol drop, 2 table full,
                               3 framing error
0x010    IRQ_ENABLE    RW      same bits, reset 0
0x014    SEARCH        RW      4:0 hyp_count (1 to 16, reset 5), 15:8
                               hyp_first (signed, reset -2), 21:16 segments
                               (1 to 32, reset 32), 27:24 max_iter (1 to 15,
                               reset 2)
0x018    DETECT        RW      7:0 threshold, Q4.4 (reset 0x60)
0x01C    LOOP          RW      3:0 kp (reset 3), 7:4 ki (reset 6), 23:8
                               lock_threshold (reset 384)
0x020    DROPS         RO      core: 15:0 symbols dropped, 31:16 peaks
                               dropped on a full table
0x024    FRAMES        RO      core: 15:0 frames completed, 31:16 framing
                               errors
0x400    TABLE         RW      core: user table, words 0x400 to 0x7FC
=======  ============  ======  =============================================

Other offsets read 0 and ignore writes, with OKAY. CMD and every reserved
bit read 0, and a write to ID is ignored, with OKAY. Out-of-range SEARCH
fields are clamped when the configuration is copied (hyp_count 0 as 1 and
above 16 as 16, segments 0 as 1 and above 32 as 32, max_iter 0 as 1). The
hypotheses ``hyp_first + n`` are computed in 8 bits, so a search that goes
past +127 continues at -128.

ID and its revision field
-------------------------

ID[31:16] reads 0x4D44 in every database. ID[15:0] is the revision field.
From revision C on, each of its bits is the HI or LO output of a tie cell of
its own, so a later metal revision can change any bit with mcon and met1
alone. The field is encoded as follows.

=======  ==========================================================
bits     content
=======  ==========================================================
3:0      design version, 1
7:4      metal revision: 0 none (releases 1.0 to 1.2, revisions A
         and B), 1 revision C, 2 the next metal revision, and so on
11:8     speed grade: 0 not given, 1 105 MHz, 2 115 MHz
15:12    0
=======  ==========================================================

========================================  ===========
database                                  ID
========================================  ===========
markab_desp, markab_desp_eco              0x4D44_0001
markab_desp_115                           0x4D44_0001
markab_desp_revb, markab_desp_115_revb    0x4D44_0001
markab_desp_revc                          0x4D44_0111
markab_desp_115_revc                      0x4D44_0211
========================================  ===========

Revision B cannot be told from the released tops by its ID. A field of
0x0001 therefore means that the AHB slave's reset erratum may apply, and a
metal revision of 1 or more means that the slave is fixed.

Counters saturate at 65,535 and are cleared by core reset. Phase codes: 0
idle, 1 ingest, 2 search, 3 detect, 4 report, 5 pass.

Commands
--------

CMD bits cross to the core as toggles, one event per write. start makes the
core run: it opens ingest, processes the frame and opens ingest again until
stop. stop lets the frame in progress finish and then idles the core. A frame
is in progress once one of its samples has transferred, or while beats are
discarded after a missing tlast. An ingest with no frame in progress closes
within a few cycles of the stop. tready is withdrawn first, and a beat that
still transfers at that edge starts a frame, which is then taken whole and
processed. A stop written during a discard closes ingest when the discard
ends. A start written after a stop, before the frame has finished, cancels
the stop, while stop and start in one write idle the core. This stop rule is
that of revision D.

clear table sets every entry FREE. It is taken in the idle phase or in the
same write as a stop that closes an empty ingest, and ignored otherwise. A
command written while the fabric domain sees the core in reset, or within 4
hclk cycles after it sees the reset end, is lost.

Configuration
-------------

SEARCH, DETECT and LOOP live in the hclk domain. When a frame's ingest ends,
the core takes a copy of them through a handshake and uses it for the whole
frame. If either reset interrupts that handshake, the core keeps the copy of
the previous frame (after a core reset: the reset values).

User table
----------

Entry ``u`` (0 to 127) is two words at 0x400 + 8u (word 0) and 0x404 + 8u
(word 1).

========  =====  ==========================================================
word      bits   field
========  =====  ==========================================================
0         9:0    code phase p
0         10     lock flag (after despreading)
0         13:12  state: 0 FREE, 1 DETECTED, 2 DESPREAD, 3 CANCELLED
0         31:16  amplitude (detect's, then the lane's)
1         23:0   frequency word (hypothesis, then the lane's final)
1         31:24  hypothesis, two's complement
========  =====  ==========================================================

Other bits read 0. After a core reset and after clear table, both words of
every entry read 0. Software may read the table at any time and write it in
the idle phase. A write outside the idle phase is ignored (OKAY). A new frame
starts from the table as it stands, so software clears it between frames
(clear table) when each frame is independent. Entries from earlier frames in
state CANCELLED or DESPREAD count as found for the duplicate check.

Where requests meet
===================

================================  ==========================================
case                              outcome
================================  ==========================================
AHB and the engine on the table   The engine has priority. An AHB access
                                  waits (hreadyout low) until the table is
                                  free in a cycle; it then completes, and
                                  its word is the table's before or after the
                                  engine's write of that cycle, never a
                                  mixture.
two lanes on one bank             cannot happen (schedule rule 1)
read and write of one word        cannot happen (schedule rule 2); the
                                  testbench flags it
two lanes finishing a symbol      cannot happen (schedule rule 3)
symbol FIFO full                  as under Symbols out
report FIFO full                  the report step waits
commands during a frame           start has no effect, unless it follows a
                                  stop (see Commands). stop takes effect at
                                  frame end. clear is ignored.
clear table, then a table access  For an access right behind the CMD
                                  write, the order is free. The access may
                                  be served before the clear starts (a read
                                  returns the old word and a write is then
                                  cleared) or wait until the clear has
                                  ended.
two commands in one CMD write     taken in the order start, stop, clear
configuration written mid-frame   takes effect at the next frame
================================  ==========================================

Resets
======

==========================  =================================================
while                       at the ports
==========================  =================================================
core_rst_n low              s_axis_tready, m_axis_sym_tvalid and
                            m_axis_rpt_tvalid low. Core accesses get ERROR.
                            hclk registers work. irq may stay high on
                            hclk pending bits.
hresetn low                 From the third rising edge of hclk after the
                            fall, hreadyout is high, hresp OKAY and irq low,
                            and the hclk registers hold their reset values.
                            The core finishes its frame with the
                            configuration it took. An interrupt event
                            raised meanwhile sets its IRQ_STATUS bit once
                            the reset has ended.
==========================  =================================================

After core_rst_n rises the core sets every table entry FREE (256 cycles) and
is then idle. Counters read 0. The minimum length of each reset
is 120 ns (6 hclk periods). An AHB access may start in the first hclk cycle
after hresetn rises. The west port may first accept a sample once the core
has seen start after its reset ends.

115 MHz grade
=============

The 115 MHz grade (Markab-DESP plan, Speed grade 115 MHz) has the same
ports, pins, registers, formats and orderings. Its core_clk runs at 114.9
MHz (8.70 ns), and every other clock, reset length and port budget is as
above. For the same frame, configuration and stall pattern it gives the same
symbols, reports, table contents and residual frame as the 105 MHz block,
in the same order. Only the FFT engine's pipeline is one cycle deeper, so
search takes longer in cycles:

=====================================  ============  ============
figure                                 105 MHz       115 MHz
=====================================  ============  ============
transform, first read to last write    5,180 cycles  5,190 cycles
testbench ``fft_cycles``               5,238         5,247
one code segment of search             30,564        30,621
symbol latency (tready high, FIFO      7 cycles      7 cycles
empty)
write-back after a read                6 cycles      6 cycles
=====================================  ============  ============

At 8.70 ns a segment takes 266 us, against 291 us at 9.52 ns.
