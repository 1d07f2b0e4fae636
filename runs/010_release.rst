==========================================================
Run 010: the frozen database rebuilt, its ECO, release 1.0
==========================================================

Run 008 left the frozen top one item short of sign-off: four scan chain ends
sat 0.864 ns after the mean of the port registers at the slow corner,
against 0.5 ns. Their leaf buffers hang below a clkbuf_16 whose net the
router took round the frame banks, 3.45 mm of wire for a span of 1.06 mm,
so that its slew was 0.80 ns and the next stage took 0.90 ns. The placement
estimate after the tree had put the same flops within 0.05 ns of the mean,
so no repair at the tree could have seen it. The fix is in the design
instead: each top scan output is now the AND of its chain's last flop and
test_mode (``flow/hooks/scan_stitch_top.tcl``). In func mode the pins stay
low and no chain end is a port register. In shift mode the limit is 1.2 ns.

Three more changes went in ahead of this run. The ECO sizes each clock tree
replacement to its frozen stage delay (``doc/plan.rst``, "Kit update ECO").
The floorplan and scan check follows a chain through the new gate, requires
it on every top scan output and catches a third planted fault. A first
clean run had stopped on exactly that (32 misses). The extraction that
hands parasitics to the layout tool's timer now lives in ``tools/``.

The clean run
=============

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone at commit
``22b0864`` into an empty build folder, starting at 05:05:51 UTC on 24
December 2026. The frozen part ended at 07:03 and the ECO part at
08:34:47 UTC. The call ended with exit 2, because the leaf arrival check fails at both levels (see below). Every other step passed.

============================  ========================================  ====================
level                         verdict                                   sha256 of 6_final.odb
============================  ========================================  ====================
desp_lane                     SIGNOFF PASS, 28 checks                   ``327e363d878d8e64...``
markab_desp                   SIGNOFF PASS, 30 checks                   ``1aabf2aa11ddba3f...``
desp_lane_eco                 SIGNOFF PASS, 29 checks                   ``b26934e373877932...``
markab_desp_eco               SIGNOFF PASS, 31 checks                   ``daea3db687523dd1...``
============================  ========================================  ====================

The lane's frozen database is the same file as in run 008, since nothing
that builds it changed. The top's is new. A second build of the same
commit in another folder gave the same databases and DEF files byte for
byte. The GDS files carry a time stamp and differ.

The frozen database
===================

The frozen database is now the one of this run: commit ``22b0864``, rebuilt
by ``make flow``. Its RTL is that of run 008. Its scripts differ from run
008's only in the top's scan output gate.

================================  ====================  ====================
figure                            desp_lane             markab_desp
================================  ====================  ====================
setup slack, slow corner          +0.322 ns             +0.307 ns
hold slack, fast corner           +0.153 ns             +0.128 ns
port skew at the slow corner      0.056 ns              0.354 ns (func),
                                                        same in shift
clock latency (mean, slow)        1.751 ns              4.137 ns
static IR drop                    0.02%                 0.69%
cell area                         327,916 um2           405,439 um2
wire length                       984,162 um            4,178,280 um
power at the workload             2.66 mW               196.2 mW (SRAMs at
                                                        4 mW each, estimate)
DRC, LVS, antenna                 clean                 clean
================================  ====================  ====================

Own checks in the same call: ``xcheck`` passes, ``scanflush`` passes at both
levels (all 6,009 lane flops in 5 chains, all 24,524 flops of the top with
its lanes in 16 chains, entered from func mode), ``equiv`` proves both
levels, and flat timing passes::

  func ss_100C_1v60: setup WNS 0.306 ns, TNS 0.000 ns; hold WNS 0.530 ns
  func ff_n40C_1v95: setup WNS 3.144 ns, TNS 0.000 ns; hold WNS 0.128 ns
  shift ss_100C_1v60: setup WNS 6.705 ns, TNS 0.000 ns; hold WNS 0.530 ns

Before the kit update
=====================

Banned instances of the frozen database (``make census``): 111 in the lane
as in run 008, and 271 at the top (clkbuf_16 81, inv_16 86, buf_16 60,
clkinv_16 13, bufinv_16 11, a2111oi_2 11, bufbuf_16 4, a2111o_1 2,
a2111oi_1 1, xnor3_1 1, xor3_1 1). The ECO budget counts from 22,884 logic
instances in the lane and 36,299 at the top.

Crossbar hops at the slow corner (review row R12), ``make crossbar-report``:

==============  =======  ==========  =========
hop             lane     slack (ns)  wire (um)
==============  =======  ==========  =========
bank to lane    0        3.620       1,838
bank to lane    1        3.571       1,837
bank to lane    2        3.171       1,913
lane to bank    u_lane0  2.561       3,072
lane to bank    u_lane1  3.103       2,508
lane to bank    u_lane2  2.635       3,299
==============  =======  ==========  =========

Timed on the updated kit before any fix (``make kit-timing``, run on the
same databases built in another folder), the top's butterfly reopens, as
the requirements' known risks foresee::

  top  func  setup butterfly    installed    0.140  updated   -0.104  change   -0.244  reopens
  top  func  setup crossbar     installed    2.561  updated    2.273  change   -0.288
  lane func  setup reg_to_reg   installed    0.172  updated    0.008  change   -0.164

Hold changes by under 0.01 ns in every class.

The kit-update ECO
==================

The ECO part of the same call built the updated kit (``make kit``, whose
check passed), ran ``make eco`` on the frozen databases above, and signed
off both ECO levels. The ECO's own log, lane then top::

  ECO: 100 banned tree cells timed on the frozen wires
  ECO: 111 banned instances replaced, 111 new cells
  ECO route: overflow 3.0 edges 3 violations 0 setup -0.164 hold 0.131
  ECO: 124 of 199 tree replacements resized, worst stage delay change 0.060 ns before, 0.035 ns after
  ECO: 74 of 199 tree replacements resized, worst stage delay change 0.056 ns before, 0.056 ns after
  ECO: 115 banned tree cells timed on the frozen wires
  ECO: 271 banned instances replaced, 140 new cells
  ECO route: overflow 216.0 edges 205 violations 0 setup -0.088 hold 0.062
  ECO: 141 of 223 tree replacements resized, worst stage delay change 0.134 ns before, 0.086 ns after
  ECO: 33 of 223 tree replacements resized, worst stage delay change 0.097 ns before, 0.097 ns after

So the replacements alone, routed on the updated kit, missed setup by
0.164 ns in the lane and 0.088 ns at the top, and repair by resizing and
buffering closed both.

================================  ====================  ====================
figure                            desp_lane_eco         markab_desp_eco
================================  ====================  ====================
verdict                           SIGNOFF PASS,         SIGNOFF PASS,
                                  29 checks             31 checks
setup slack, slow corner          +0.195 ns             +0.245 ns
hold slack, fast corner           +0.162 ns             +0.113 ns
port skew at the slow corner      0.086 ns              0.400 ns
clock latency (mean, slow)        1.823 ns              4.340 ns
static IR drop                    0.02%                 0.69%
frozen table (ports, pins, pin    passed                passed
order, outline)
banned instances replaced         111                   271
banned instances left             0                     0
resized and added, of the frozen  124 (0.54%)           141 (0.39%)
logic instances (limit 8%)
untouched cells moved             0                     0
power at the workload             2.69 mW               198.0 mW (estimate)
================================  ====================  ====================

Own checks on the ECO databases in the same call: the kit check passes
(5,142 capacitance figures and 22 banned cells), no banned instance is left
at either level, the budget above holds, the 15 SRAMs, the 3 lanes, the die
area and all 264 top pins and 210 lane pins are where the frozen database
has them, and no untouched cell moved. Scan flush passes at both levels (all
6,009 and 24,524 flops), and equivalence proves both levels against the
frozen RTL. Flat timing of the ECO top with the ECO lanes passes::

  func ss_100C_1v60: setup WNS 0.193 ns, TNS 0.000 ns; hold WNS 0.491 ns
  func ff_n40C_1v95: setup WNS 2.979 ns, TNS 0.000 ns; hold WNS 0.113 ns
  shift ss_100C_1v60: setup WNS 6.582 ns, TNS 0.000 ns; hold WNS 0.491 ns

Crossbar hops at the slow corner after the ECO, on the updated kit's
extraction (review row R12, ``make crossbar-report`` on the same databases
built in another folder): bank to lane 3.339, 3.264 and 2.873 ns, lane to
bank 2.236, 2.766 and 2.335 ns, on the same wire as before (1,837 to 3,299
um). Timed by class on the updated kit (``make kit-timing`` with the ECO
databases), the ECO top's butterfly, which the update had opened to
-0.104 ns, is at +0.072 ns, and SRAM capture at +1.005 ns setup and
+0.186 ns hold (estimates on typical-only views).

Clock leaves
------------

The leaf arrival check fails at both levels, against a tolerance of
0.030 ns. Three different approaches were tried, each on the lane first:

=================================================  =================  =================
approach                                           lane, slow / fast  top, slow / fast
=================================================  =================  =================
replacement in place, or two half-drive cells      0.145 / 0.074 ns   0.505 / 0.174 ns
(run 009)
each replacement sized once to its frozen stage    0.313 / 0.093 ns   not run
delay, rise and fall averaged
the same on the edge that reaches the registers    0.100 / 0.048 ns   not run
as their rising edge
each replacement sized twice to the frozen         0.168 / 0.042 ns   not run
arrival at its loads
each replacement sized twice to its frozen stage   0.116 / 0.038 ns   0.152 / 0.091 ns
delay on the registers' edge (this run)
=================================================  =================  =================

The last one gives the fewest moved sinks at the fast corner, where hold is
decided (164 of 6,009 in the lane), and is kept. What is left comes from
stages that no allowed size matches (a clkbuf_16 stage driving a long trunk
has no equal below 16x), from leaf buffers that see another input slew, and
from tree nets that the ECO's routing takes on another path. It stands in
``signoff/pending`` as ``leaf_arrival``. Hold passes in both ECO sign-offs.

Run 009 said that the check's extraction read about twice the clock latency
of report_checks on plain extraction. That is resolved: the plain
extraction gives the timer no parasitics at all, so its figure (1.39 ns in
the lane) was the one in error, and the check's figure (1.89 ns) agrees
with sign-off's mean clock arrival (1.82 ns in the lane).

Release runs
============

``signoff run --release`` cannot also record, so the release runs came after
the records: they ran in a worktree at ``c28f478`` and ``748f34e``, whose
``runs/signoff.csv`` already held this run's figures, on the same databases
built at ``22b0864`` in another folder (byte for byte the same ``6_final.odb``
files as above). Each judges every check, with the release bars and the
record.

==================  ==================================  ===============
configuration       verdict                             checks passed
==================  ==================================  ===============
desp_lane           SIGNOFF PASS, release               29
desp_lane_eco       SIGNOFF PASS, release               30
markab_desp         SIGNOFF PASS, release               31
markab_desp_eco     not ended (see below)               -
==================  ==================================  ===============

The first release run of the ECO top ran beside this run's own sign-off of
the same level. We gave it the highest out-of-memory score so that it, and
not the clean run, would go if memory ran out, and the kernel stopped it
after 985 s with every check so far passed. It was started again once the
clean run had ended (08:49). When this record was written it had passed
27 checks (slack, clocks, electrical, IR, mutants and the rest), and DRC,
LVS, levels, goals and the record check were still running.

Not checked here
================

* ``make views`` and ``make views-eco`` ran on the same databases built in
  another folder (52 files for the four databases), not in the clean
  build.
* Metal density, since the block is delivered without fill.
