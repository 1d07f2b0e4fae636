=======================================================
Run 017: one clean sign-off of all eight, release 1.2
=======================================================

Release 1.2 asks for one ``make signoff`` from a clean checkout that covers
all eight configurations in one call, one top sign-off at a time. Until this
run, both revisions had been signed off in the working build (run 016), and
a clean clone had rebuilt all eight databases to the same bytes without
signing them off.

The run
=======

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone at commit
``03f7521`` into an empty build folder (a new folder under the cache, linked
as ``build/``), with the updated kit's platform copy made by the run itself.
It started at 05:43:20 and ended at 09:00:28 UTC on 25 December 2026, 3 h 17
min at 8 threads in the flow and the ECO stages and 6 jobs in each sign-off
run. Each sign-off run ran alone; the make target runs them one after the
other. Commits after ``03f7521`` change documents and records only.

======================  ==============================  ==================  =================
configuration           verdict                         report written      sha256 of
                                                        (UTC)               ``6_final.odb``
======================  ==============================  ==================  =================
desp_lane               SIGNOFF PASS, 28 checks         05:57:12            ``327e363d878d8e64``
markab_desp             SIGNOFF PASS, 30 checks         06:26:41            ``1aabf2aa11ddba3f``
desp_lane_eco           SIGNOFF PASS, 29 checks         06:42:41            ``b26934e373877932``
markab_desp_eco         SIGNOFF PASS, 31 checks         07:12:49            ``daea3db687523dd1``
desp_lane_115           SIGNOFF PASS, 29 checks         07:32:54            ``f03f6ae7a445e2aa``
markab_desp_115         SIGNOFF PASS, 31 checks         07:58:50            ``75dd1deabd41458a``
markab_desp_revb        SIGNOFF PASS, 31 checks         08:24:51            ``9316231db07e78fb``
markab_desp_115_revb    SIGNOFF PASS, 31 checks         08:56:55            ``79da23d7c57ebdc1``
======================  ==============================  ==================  =================

The grade top's checksum is that of its timing ECO's database
(``results/.../timing/6_final.odb``), and each revision's that of its
``revb`` stage; these are the databases their configurations sign off. The
six released databases have the checksums of runs 010, 013 and 015, and
both revisions those of run 016.

The call ended with exit 2, for one reason only: our leaf arrival check of
the 1.0 ECO (``make eco-leaf``) failed as listed in ``signoff/pending``
(``leaf_arrival``), with the same counts as runs 010 and 015: 2,814 and 164
lane sinks, 3,615 and 3,658 top sinks over 0.030 ns at the slow and fast
corner. The four-state run on the routed netlists of the three released
tops ended OPEN, as listed in ``signoff/pending`` (``xcheck_gates``), and
passed on both revisions under their own key. Every other step passed.

``--record`` wrote each configuration's figures to ``runs/signoff.csv``.
The file came out byte for byte as committed at ``03f7521``, so every
recorded figure of the eight configurations (slack, power, area, cell
count, wire length, bench cycles) equals the figures of runs 015 and 016.

Figures
=======

From each run's ``report.json``:

======================  =========  =========  ==========  ==========  ==========  ========  ===============
configuration           setup,     hold,      port skew,  clock       power       IR drop   mutants
                        slow (ns)  fast (ns)  slow (ns)   latency     (mW)        (static)  (all, control)
                                                          (ns)
======================  =========  =========  ==========  ==========  ==========  ========  ===============
desp_lane               +0.322     +0.153     0.056       1.751       2.66        0.015%    28/30, 18/20
markab_desp             +0.307     +0.128     0.354       4.137       113.84      0.42%     26/30, 18/20
desp_lane_eco           +0.195     +0.162     0.086       1.823       2.69        0.016%    28/30, 18/20
markab_desp_eco         +0.245     +0.113     0.400       4.340       115.58      0.43%     26/30, 18/20
desp_lane_115           +0.206     +0.142     0.036       2.173       2.87        0.004%    28/30, 18/20
markab_desp_115         +0.199     +0.136     0.442       4.986       123.73      0.49%     26/30, 18/20
markab_desp_revb        +0.245     +0.113     0.400       4.341       115.59      0.43%     26/30, 18/20
markab_desp_115_revb    +0.198     +0.136     0.442       4.986       123.74      0.49%     26/30, 18/20
======================  =========  =========  ==========  ==========  ==========  ========  ===============

The mutant scores are the sign-off runs' own draws (93.3% and 90.0% at the
lanes, 86.7% and 90.0% at the tops). Top power counts each SRAM at 4 mW with
the SRAM views' own power left out (run 012) and each lane at the power of
its own run. The revisions' [frozen] figures are those of run 016: 86 cells
added and 57 removed, none resized or moved, 244 nets rerouted at 105 MHz
and 260 at 115 MHz.

The bench's figures: ``fft_cycles`` 5,238 at 105 MHz and 5,247 in the
grade, ``lane_pass_cycles`` 8,192, ``writeback_cycles`` 6 with spread 0,
symbol latency 7 at every level.

Own checks in the same call
===========================

=======================================  ===================  ===================  ===================  ===================  ===================
check                                    frozen               ECO                  115 MHz grade        revision B, 105      revision B, 115
=======================================  ===================  ===================  ===================  ===================  ===================
floorplan and scan check                 pass (in the flow)   not run (1)          pass (in the flow)   pass against base    pass against base
four-state check, RTL                    pass                 not run (2)          pass                 pass                 pass
four-state check, routed netlists        open (listed)        open (listed)        open (listed)        pass                 pass
scan flush, every chain from func mode   pass, 5 and 16       pass, 5 and 16       pass, 5 and 16       pass, chain 15 338   pass, chain 15 338
equivalence with the RTL                 pass, both levels    pass, both levels    pass, both levels    pass, top            pass, top
AHB probe, idle slave after reset        not applicable (3)   not applicable (3)   not applicable (3)   pass                 pass
flat timing, ss and ff, func and shift   +0.306, +0.128       +0.193, +0.113       +0.194, +0.136       +0.193, +0.113       +0.194, +0.136
banned instances                         not applicable (4)   0 (lane and top)     0 (lane and top)     0                    0
ECO budget                               not applicable (5)   0.54% lane,          not applicable (6)   not applicable (7)   not applicable (7)
                                                              0.39% top
macros, die and pins                     not applicable (5)   0 differences        0 differences        0 differences        0 differences
leaf arrival                             not applicable (5)   fails (listed)       not applicable (6)   pass, 0.015 ns       pass, 0.010 ns
AHB slave's own test                     not applicable (3)   not applicable (3)   not applicable (3)   7 of 7 pass          7 of 7 pass
released slave fails its own test        pass, 6 of 7 fail    (same run)           (same run)           (same run)           (same run)
=======================================  ===================  ===================  ===================  ===================  ===================

(1) The ECO keeps the frozen placement and scan chains, and the check reads
the placed database, so ``make signoff`` does not run it on the ECO.

(2) The four-state check simulates the RTL of a grade, and the ECO has the
frozen RTL, so ``make signoff`` does not run it again for the ECO.

(3) The released slave is the one of record in the released databases; its
test fails there by design and is recorded by ``make
ahb-unit-released-fails``, which ran once after each revision's sign-off.

(4) The ban comes with the kit update. The frozen database is on the kit
before it.

(5) The frozen database is the reference of these comparisons.

(6) The grade is built afresh, not by ECO.

(7) A revision's change is bounded by its [frozen] table, which the
sign-off run judges.

The revisions' comparisons (macros and pins, leaf arrival, floorplan and
scan) are against their bases: markab_desp_eco and markab_desp_115.

Masks and hand-off views
========================

``make revb-masks`` and ``make revb-masks GRADE=115`` in the same build gave
the same tables as run 016, word for word but for the build folder's path:
24 of 54 layers changed on each revision, met5, via4 and nwell unchanged.

After the sign-off call, ``make views-eco`` in the same clone built the
hand-off views of all eight databases from 09:02:00 to 09:04:35 UTC (exit
0): 13 files for each, 104 in all, each with its size and sha256 in
``build/views/manifest.txt``. ``make pin-compare`` then found every pin
shape of the other six databases equal to the frozen lane's (306 shapes)
or the frozen top's (604 shapes), exit 0.

CI
==

A trial of ``.ci/run`` from a clean clone at ``03f7521``, with an empty HOME
and an empty build folder, ran from 09:03:34 to 09:30:34 UTC beside the
hand-off views and passed every step (exit 0), ``ci-revb`` included, with
the four-state run on the routed netlists of the released tops open as
listed.

Not run here
============

The release runs (``signoff run --release``) were not repeated: those of
run 010 (105 MHz lane, frozen top, ECO lane), run 014 (ECO top and both
grade levels) and run 016 (both revisions) stand, on the same databases.
