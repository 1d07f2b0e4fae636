=====================================================
Run 015: one clean sign-off of all six, release 1.1
=====================================================

Release 1.1 asks for one ``make signoff`` from a clean checkout that covers
all six configurations in one call, one top sign-off at a time. Until this
run, the grade's databases had been signed off in the working build (run
013) and a clean clone had rebuilt them to the same bytes without signing
them off (run 014), and the frozen top had no whole sign-off run on the
SRAM power views of run 012.

The run
=======

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone at commit
``26af4c8`` into an empty build folder (a new folder under the cache, linked
as ``build/``), with the updated kit's platform copy made by the run
itself. It started at 20:02:22 and ended at 22:37:47 UTC on 24 December
2026, 2 h 35 min at 8 threads in the flow and 6 jobs in each sign-off run.
Each sign-off run ran alone; the make target runs them one after the
other.

==================  ==============================  ==================  =================
configuration       verdict                         report written      sha256 of
                                                    (UTC)               ``6_final.odb``
==================  ==============================  ==================  =================
desp_lane           SIGNOFF PASS, 28 checks         20:16:04            ``327e363d878d8e64``
markab_desp         SIGNOFF PASS, 30 checks         20:42:53            ``1aabf2aa11ddba3f``
desp_lane_eco       SIGNOFF PASS, 29 checks         20:58:05            ``b26934e373877932``
markab_desp_eco     SIGNOFF PASS, 31 checks         21:31:57            ``daea3db687523dd1``
desp_lane_115       SIGNOFF PASS, 29 checks         21:54:28            ``f03f6ae7a445e2aa``
markab_desp_115     SIGNOFF PASS, 31 checks         22:34:31            ``75dd1deabd41458a``
==================  ==============================  ==================  =================

The grade top's checksum is that of its timing ECO's database
(``results/.../timing/6_final.odb``), which its configuration signs off.
All six equal the checksums of runs 010 and 013. The call ended with exit
2, for one reason only: our leaf arrival check of the 1.0 ECO (``make
eco-leaf``) failed as listed in ``signoff/pending`` (``leaf_arrival``), with
the same counts as run 010: 2,814 and 164 lane sinks, 3,615 and 3,658 top
sinks over 0.030 ns at the slow and fast corner. Every other step passed.

``--record`` wrote each configuration's figures to ``runs/signoff.csv``.
The file came out byte for byte as committed at ``26af4c8``, so every
recorded figure of the six configurations (slack, power, area, cell count,
wire length, bench cycles) equals the figures of runs 010, 012 and 013.

Figures
=======

From each run's ``report.json``:

==================  =========  =========  ==========  ==========  ==========  ========
configuration       setup,     hold,      port skew,  clock       power       IR drop
                    slow (ns)  fast (ns)  slow (ns)   latency     (mW)        (static)
                                                      (ns)
==================  =========  =========  ==========  ==========  ==========  ========
desp_lane           +0.322     +0.153     0.056       1.751       2.66        0.015%
markab_desp         +0.307     +0.128     0.354       4.137       113.84      0.42%
desp_lane_eco       +0.195     +0.162     0.086       1.823       2.69        0.016%
markab_desp_eco     +0.245     +0.113     0.400       4.340       115.58      0.43%
desp_lane_115       +0.206     +0.142     0.036       2.173       2.87        0.004%
markab_desp_115     +0.199     +0.136     0.442       4.986       123.73      0.49%
==================  =========  =========  ==========  ==========  ==========  ========

Top power counts each SRAM at 4 mW with the SRAM views' own power left out
(run 012) and each lane at the power of its own run. The frozen top's
sign-off here is its first whole run on those SRAM views; run 012 had rerun
only its slack, power and IR drop.

The bench's figures: ``fft_cycles`` 5,238 at 105 MHz and 5,247 in the
grade, ``lane_pass_cycles`` 8,192, ``writeback_cycles`` 6 with spread 0,
symbol latency 7 at every level.

Own checks in the same call
===========================

=======================================  ==========================  ==========================  ==========================
check                                    frozen                      ECO                         115 MHz grade
=======================================  ==========================  ==========================  ==========================
floorplan and scan check (in the flow)   pass (874 lane, 1,624 top)  not run (1)                 pass (874 lane, 1,624 top)
four-state check                         pass                        not run (2)                 pass
scan flush, every chain from func mode   pass, 5 and 16 chains       pass, 5 and 16 chains       pass, 5 and 16 chains
equivalence with the RTL                 pass, both levels           pass, both levels           pass, both levels
flat timing, ss and ff, func and shift   setup +0.306, hold +0.128   setup +0.193, hold +0.113   setup +0.194, hold +0.136
banned instances                         not applicable (3)          0 (lane and top)            0 (lane and top)
ECO budget                               not applicable (4)          0.54% lane, 0.39% top       not applicable (5)
macros, die and pins against 1.0         not applicable (4)          0 differences               0 differences
leaf arrival against frozen              not applicable (4)          fails (listed)              not applicable (5)
=======================================  ==========================  ==========================  ==========================

(1) The ECO keeps the frozen placement and scan chains, and the check reads
the placed database, so ``make signoff`` does not run it on the ECO.

(2) The four-state check simulates the RTL of a grade, and the ECO has the
frozen RTL, so ``make signoff`` does not run it again for the ECO.

(3) The ban comes with the kit update. The frozen database is on the kit
before it and holds 111 lane and 271 top instances that the updated list
bans, which the ECO replaced.

(4) The frozen database is the reference of these comparisons.

(5) The grade is built afresh, not by ECO, so it has no ECO budget and no
leaf arrival against a frozen tree.

The grade top's skew report from the flow reads 0.584 ns of port skew by
its placement-based clock estimate; sign-off reads 0.442 ns on extracted
wires. Its trunk report puts the longest trunk at 1,068.7 um for a span of
1,067.4 um.

Hand-off views
==============

After the sign-off call, ``make views-eco`` in the same clone built the
hand-off views of all six databases from 22:51:22 to 22:53:35 UTC (exit 0):
13 files for each (GDS, abstract LEF, logical and physical netlist, Liberty
and SPEF at the slow, typical and fast corner, SDC of each mode and the pin
table), 78 in all, each with its size and sha256 in
``build/views/manifest.txt``. Each corner's Liberty view
is written in a session with that corner alone.

After the run
=============

The four-state bench was then run on the routed netlists as well
(``make xcheck-gates``, in a build whose six databases have this run's
checksums). It fails on all three tops: hreadyout and hresp stay unknown
after reset, because the AHB slave keeps its reset-wait state through reset
(Own checks, "The AHB slave's reset"). The check is listed in
``signoff/pending`` as ``xcheck_gates`` and runs in CI and in ``make
signoff`` as an open item. It changes no database.

A trial of CI (``.ci/run``) from a clean clone at ``74b6d47``, with an empty
HOME and an empty build folder, ran from 23:05:01 to 23:32:27 UTC and passed
every step, with ``xcheck_gates`` open at both grades.

Not run here
============

The release runs (``signoff run --release``) were not repeated: those of
run 010 (105 MHz lane, frozen top, ECO lane) and run 014 (ECO top and both
grade levels) stand, on the same databases.
