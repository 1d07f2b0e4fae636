====================================
Run 008: the frozen database
====================================

The frozen database is the one that ``make signoff`` built from a clean
clone at commit ``515f535``, into an empty build folder, between 01:03 and
02:35 UTC on 24 December 2026 (``make signoff SIGNOFF_ARGS=--record``, with
an empty HOME). ``make flow`` rebuilds it. A second build of the same commit
in another folder gave the same databases byte for byte.

=====================  ==================================================================
level                  sha256 of ``6_final.odb``, final DEF and GDS
=====================  ==================================================================
desp_lane              odb ``327e363d878d8e64...``, def ``b567ead9ef79fe4b...``,
                       gds ``5b860d8e20f39ac2...``
markab_desp            odb ``bb29b939619d7f82...``, def ``93007da3051496f3...``,
                       gds ``cb9cf780b31b868d...``
=====================  ==================================================================

Sign-off
========

The lane gave SIGNOFF PASS with 27 checks passed. The top gave SIGNOFF FAIL
with 28 checks passed and one failed item, port skew at the slow corner::

  fail port_skew/func/ss_100C_1v60/core_clk: 0.86448 ns (at most 0.5),
  u_frame/g_bank[0].u_bank/write_mask[1]$_DFF_P_/CLK at 5.265, mean 4.4;
  4 of 218 port registers over

The four registers are scan chain ends. The stitch now begins and ends each
core chain on the flop nearest its scan pins, and scan_out makes the last
one a port register in func mode. The flops nearest the pins are bank
registers of ``g_bank[0]``, on a branch of the tree that arrives late. The
item stands in ``signoff/pending``. The ECO top, whose tree was rebuilt
below its banned cells, passes the same check (run 009).

================================  ====================  ====================
figure                            desp_lane             markab_desp
================================  ====================  ====================
setup slack, slow corner          +0.322 ns             +0.514 ns
hold slack, fast corner           +0.153 ns             +0.114 ns
cell area                         327,920 um2           408,090 um2
wire length                       984,162 um            4,205,400 um
power at the workload             2.66 mW               196.4 mW (SRAMs at
                                                        4 mW each, estimate)
synthesized cells                 20,826                22,331
DRC, LVS, antenna                 clean                 clean
================================  ====================  ====================

Own checks
==========

On the same databases, in the same call: ``xcheck`` passes, ``scanflush``
passes at both levels (5 lane chains of 1,201 or 1,202 flops, and 16 top
chains of 1,611 to 1,613 flops for the core chains and 336 for the hclk
chain, all 24,524 flops, entered from func mode), and ``equiv`` proves both
levels. Flat timing passes at ss and ff in func and shift, with the port
budgets counted from the top's own reference register::

  func ss_100C_1v60: setup WNS 0.321 ns, TNS 0.000 ns; hold WNS 0.517 ns
  func ff_n40C_1v95: setup WNS 3.178 ns, TNS 0.000 ns; hold WNS 0.114 ns
  func ss_100C_1v60: port budgets from core_clk at
  u_frame/g_lane[1].u_addr/in_flight[4]$_SDFF_PP0_/CLK (mean arrival 4.399 ns
  at the top alone, 4.308 ns flat)

The floorplan and scan check holds the core chains within 10% of their mean
and their ends within 472 um of their pins.

Before the kit update
=====================

The census of banned cells (``make census``), which the ECO replaces:

===========  =====================================================================
level        banned instances by type
===========  =====================================================================
desp_lane    111: inv_16 92, clkinv_16 12, a2111oi_0 4, a2111oi_1 1, buf_16 1,
             xnor3_1 1
markab_desp  269: clkbuf_16 95, inv_16 78, buf_16 56, bufinv_16 13, a2111oi_2
             11, clkinv_16 7, bufbuf_16 4, xnor3_1 3, a2111o_1 1, a2111oi_1 1
===========  =====================================================================

The logic instances that the ECO budget counts from are 22,884 in the lane
and 37,034 at the top.

The crossbar hops (review row R12) at the slow corner, from ``make
crossbar-report`` on the installed kit, and with the updated kit's
extraction rules before any fix:

==============  =======  ============  ============  =========
hop             lane     slack (ns)    updated kit   wire (um)
==============  =======  ============  ============  =========
bank to lane    0        4.352         4.176         879
bank to lane    1        4.183         3.999         1,566
bank to lane    2        4.042         3.840         1,703
lane to bank    u_lane0  2.509         2.244         3,771
lane to bank    u_lane1  3.355         3.166         1,910
lane to bank    u_lane2  2.169         1.867         3,868
==============  =======  ============  ============  =========

Timed on the updated kit before any fix (``make kit-timing``), no class of
path fails. The lane's register-to-register setup falls from +0.172 ns to
+0.008 ns and the top's butterfly from +0.518 ns to +0.375 ns; hold
changes by under 0.01 ns. The lane's clock latency rises by 0.047 ns.

Not run here: the ECO part of the same ``make signoff`` call, which was
stopped once the frozen part had ended, since run 009 ran it on the same
commit's databases.
