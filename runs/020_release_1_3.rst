===========================================================
Run 020: one clean sign-off of all ten, release 1.3
===========================================================

Release 1.3 asks, as release 1.2 did, for one ``make signoff`` from a clean
checkout that covers every configuration in one call, one top sign-off at a
time: the eight of release 1.2 and both revision D tops. Until this run the
revision D tops had been signed off in the working build (run 019) only.

The run
=======

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone at commit
``d76387f`` into an empty build folder (a new folder under the cache,
linked as ``build/``), with the updated kit's platform copy made by the run
itself. It started at 06:32:33 and ended at 11:30:00 UTC on 26 December 2026,
4 h 57 min at 8 threads in the flow and the ECO stages and 6 jobs in each
sign-off run. The make target runs the sign-off runs one after the other.
Each ran alone but the last: from 11:12 to 11:42, while the 115 MHz
revision D top's run was under way, a second sign-off run of the same
configuration ran in the working build at 4 jobs, started by mistake by a
dry run of make (``make -n``, which still runs the recipe lines that call
make) and stopped by its process group. It shared the machine's cores, not
the clean build's folder. The commits after ``d76387f`` change documents, records
and own checks that this call did not run (see "Checks added after the
call").

======================  ==============================  ==================  =================
configuration           verdict                         report written      sha256 of
                                                        (UTC)               ``6_final.odb``
======================  ==============================  ==================  =================
desp_lane               SIGNOFF PASS, 28 checks         06:51:18            ``327e363d878d8e64``
markab_desp             SIGNOFF OPEN, 29 passed,        07:19:32            ``1aabf2aa11ddba3f``
                        electrical open (listed)
desp_lane_eco           SIGNOFF PASS, 29 checks         07:38:37            ``b26934e373877932``
markab_desp_eco         SIGNOFF OPEN, 30 passed,        08:06:19            ``daea3db687523dd1``
                        electrical open (listed)
desp_lane_115           SIGNOFF PASS, 29 checks         08:29:39            ``f03f6ae7a445e2aa``
markab_desp_115         SIGNOFF OPEN, 30 passed,        09:00:10            ``75dd1deabd41458a``
                        electrical open (listed)
markab_desp_revb        SIGNOFF OPEN, 30 passed,        09:32:34            ``9316231db07e78fb``
                        electrical open (listed)
markab_desp_115_revb    SIGNOFF OPEN, 30 passed,        10:05:01            ``79da23d7c57ebdc1``
                        electrical open (listed)
markab_desp_revd        SIGNOFF PASS, 31 checks         10:45:32            ``033ea12f5a54e471``
markab_desp_115_revd    SIGNOFF PASS, 31 checks         11:28:21            ``3f4858efe0850538``
======================  ==============================  ==================  =================

Every database came out with the checksum of its earlier runs (010, 013,
015 and 016 for the eight, 019 for both revision D tops). The grade top's
checksum is that of its timing ECO's database, and each revision's that of
its own stage.

The five earlier tops end OPEN for one reason: the SRAM address and mask
pins over the views' 0.5 ns of slew at the slow corner, in func and shift
mode, each listed in ``signoff/pending`` with its figure from run 019. The
counts and worst pins equal run 019's: 8 pins on ``markab_desp`` (worst
``u_fft/u_spec1/u_macro/addr0[4]``, 0.619 ns), 18 on ``markab_desp_eco``
and ``markab_desp_revb`` (0.674 ns), 9 on ``markab_desp_115`` and
``markab_desp_115_revb`` (``u_fft/u_spec0/u_macro/addr0[8]``, 0.708 ns).
Every other check of those five passed.

The call ended with exit 2. Apart from the sign-off verdicts above, the
steps that failed are our own checks listed in ``signoff/pending``, with
the counts of their earlier runs:

* the leaf arrival check of the 1.0 ECO (``make eco-leaf``,
  ``leaf_arrival``): 3,615 and 3,658 top sinks over 0.030 ns at the slow
  and fast corner, as in runs 010, 015 and 017;
* the four-state run on the routed netlists of the three released tops
  (``xcheck_gates``), which ended OPEN as listed, and passed on both
  revisions B and both revisions D under their own keys;
* on both revision D tops, the leaf arrival check against revision B
  (``leaf_arrival_revd``) and the floorplan and scan check
  (``floorplan_revd``): 6 flip-flops over 0.030 ns at both corners at 105 MHz and one sink at the slow corner at 115 MHz, and 6 and 5 patch cells of ``u_ingest`` outside ``ingest_strip``, as in run 019.

``--record`` wrote each configuration's figures to ``runs/signoff.csv``,
which came out byte for byte as committed at ``d76387f``: every recorded
figure of the ten configurations equals those of runs 017 and 019.

Figures
=======

From each run's ``report.json``; short excerpts of all ten, written by
``scripts/signoff_excerpt.py``, are in ``runs/020_excerpts``.

======================  =========  =========  ==========  ==========  ==========  ========  ===============
configuration           setup,     hold,      port skew,  clock       power       IR drop   mutants
                        slow (ns)  fast (ns)  slow (ns)   latency     (mW)        (static)  (all, control)
                                                          (ns)
======================  =========  =========  ==========  ==========  ==========  ========  ===============
desp_lane               +0.322     +0.153     0.056       1.751       2.66        0.015%    93.3%, 90.0%
markab_desp             +0.307     +0.128     0.354       4.137       113.84      0.42%     86.7%, 90.0%
desp_lane_eco           +0.195     +0.162     0.086       1.823       2.69        0.016%    93.3%, 90.0%
markab_desp_eco         +0.245     +0.113     0.400       4.340       115.58      0.43%     86.7%, 90.0%
desp_lane_115           +0.206     +0.142     0.036       2.173       2.87        0.004%    93.3%, 90.0%
markab_desp_115         +0.199     +0.136     0.442       4.986       123.73      0.49%     86.7%, 90.0%
markab_desp_revb        +0.245     +0.113     0.400       4.341       115.59      0.43%     86.7%, 90.0%
markab_desp_115_revb    +0.198     +0.136     0.442       4.986       123.74      0.49%     86.7%, 90.0%
markab_desp_revd        +0.237     +0.113     0.404       4.343       115.54      0.43%     86.7%, 90.0%
markab_desp_115_revd    +0.049     +0.136     0.437       4.988       123.78      0.49%     86.7%, 90.0%
======================  =========  =========  ==========  ==========  ==========  ========  ===============

Checks added after the call
===========================

Three own checks came in after ``d76387f`` and ran in the working build on
revision D's RTL, not in this call:

* ``make bench-fault``: the top-level testbench on a planted fault of the
  west port's tready (high whenever ingest is closed and the core is
  stopped) fails with the miss of its monitor of tready after an idle
  STATUS read, once among 55 failures, in 3.7 s; with the line unchanged
  (``BENCH_FAULT=none``) the check fails, since the bench passes.
* ``make cdc-unit-revd`` also runs the crossing unit test's four seeds in
  four states: 12,121 to 12,208 checks a seed pass, and the released RTL
  fails there on the reset copy.
* ``scripts/signoff_excerpt.py`` wrote the excerpts; on a report without
  its sections it fails.

The same three targets passed from a fresh clone with an empty HOME, in 29
s. ``make signoff`` and CI run the first two from now on.

After the call
==============

On both revision D tops the call stopped each revision's own checks at the
first listed miss: ``checks-revd`` ran its layout checks as prerequisites,
so once the leaf arrival and floorplan checks failed, the flat timing check
after them, and ``signoff-revd``'s crossing unit tests, did not run.
``7b2f1d8`` makes every part its own call. In the same clone, pulled to
``7b2f1d8``, and the same build, from 11:43 UTC:

==============================  ==================================  ==================================
check                           ``markab_desp_revd``                ``markab_desp_115_revd``
==============================  ==================================  ==================================
``make checks-revd``            exit 2: leaf arrival (6 flip-flops  exit 2: leaf arrival (1 sink, slow
                                at both corners) and floorplan (6   corner) and floorplan (5 cells of
                                cells of ``u_ingest`` outside       ``u_ingest``), both listed; every
                                ``ingest_strip``), both listed;     other part passed
                                every other part passed
flat timing, ss and ff, func    pass: setup +0.194 ns, hold +0.113  pass: setup +0.048 ns, hold +0.136
and shift                       ns                                  ns
four-state, RTL and gates       pass (key ``xcheck_gates_revd``)    pass
scan flush                      16 chains of 338 to 1,613 flops     16 chains of 338 to 1,632 flops
equivalence, top                pass                                pass
no banned cell, macros, pins    pass (0 of 36,787; 0 differences)   pass (0 of 38,564; 0 differences)
==============================  ==================================  ==================================

``make cdc-unit-revd cdc-unit-released-fails bench-fault`` (exit 0): the
crossing unit test passes on revision D's RTL, four seeds in two states
(12,107 to 12,209 checks) and in four (12,121 to 12,208); the released RTL
fails on the reset copy as recorded; the planted tready fault is caught.

Then ``make views-eco`` in the same clone wrote the hand-off views of all
ten databases from 11:43 to 11:47:25 UTC (exit 0): 13 files for each, 130
in all, each with its size and sha256 in ``build/views/manifest.txt``. Of
the 40 files that the working build also holds from run 019 (both revision
D tops, the ECO lane and the grade's lane), 36 are byte for byte the same;
the pin tables differ in the build path of their header line alone, and the
two GDS files have the same size with 3,240 bytes differing, which we take
to be the records' time stamps (not compared record by record).

Figures in the README and the integration notes are those of this run
unless a row names another; they equal runs 017 and 019.

