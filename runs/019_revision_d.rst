=====================================================
Run 019: revision D of both production tops
=====================================================

Revision D mends the stop rule at the west port and the core's reset copy
of lock_threshold in the two tops that the chip is built from, as a
functional ECO on each revision B database, and brings every SRAM address
and mask pin within the views' 0.5 ns of slew. The machine was new, so every
base was rebuilt from an empty build folder first. Everything below ran on
26 December 2026 in the working build.

Bases
=====

``make revb`` and ``make revb GRADE=115`` rebuilt all eight bases with their
signed-off checksums (sha256 of ``6_final.odb``): desp_lane ``327e363d``,
desp_lane_eco ``b26934e3``, markab_desp ``1aabf2aa``, markab_desp_eco
``daea3db6``, markab_desp_revb ``9316231d``, desp_lane_115 ``f03f6ae7``,
markab_desp_115 (timing ECO) ``75dd1dea``, markab_desp_115_revb
``79da23d7``. A first try started both makes at once on the empty folder;
they raced on the shared RTL copy and the lane's stages, and the 105 MHz
top came out as ``98520de2``. The top was built again alone and matched.

The faults and the patches
==========================

The testbench's new runs were written from the specification and the
failing cases, by an author other than the RTL's. On revision B's RTL:

* ``stop_rule`` fails with 16 or 17 failures: beats that transferred and
  were dropped after a start and stop ("3 beats of the frame transferred ...
  then ingest stayed shut for 2000 cycles"), at ingest's reopening, after
  each early tlast, and ingest left open after a discard ("STATUS 00000001,
  expected idle").
* ``lock_reset`` fails with 28 failures: from user 0's symbol 10 on, the
  lock flag is 0 where the case has 1.
* The crossing unit test, with the specification's 384 in its reset
  vector, fails on the released RTL ("shadow configuration not at reset
  values after a core reset").

The first revision D RTL passed at 9.52 ns and failed one trial at 8.70 ns:
a stop in the cycle in which ingest reopened closed ingest while tready
rose at the same edge, and one sample was lost. Ingest now takes the stop
from the command's own cycle (``running_next``), and every run passes on
revision D's RTL at both periods, with the twelve earlier runs of each list.

The ECO
=======

Five trials on the 105 MHz top led to the flow in the plan.

==========================================  ==========  ==========  ================================
trial                                       setup (ns)  SRAM slew   what followed
==========================================  ==========  ==========  ================================
cones down to registers, repair on          -1.730      0.660       the patch hung on u_sched/done's
placement estimates                                                 net (clock-to-output 3.1 ns):
                                                                    a buffer beside each leaf
leaf buffers                                -1.027      0.660       the cone rebuilt the OR of all
                                                                    128 fresh bits: repair_timing
                                                                    on the patch
patch setup repair (+0.056 ns estimated)    -0.640      0.660       nets matched to the base by
                                                                    random simulation
matched nets (141 patch cells, from         -0.402      0.660       repair on extracted wires;
the 128-leaf cone)                                                  SRAM pins buffered from the
                                                                    base's extraction
both, with the base held and locked         +0.063      0.353       sign-off
==========================================  ==========  ==========  ================================

Routing with every other net held ended at 2 real violations in the first
trials (shorts to held nets), which revision C's release rounds cleared in
two or three rounds. A held clock net over a new cell stopped revision C's
routing script (FLW-0996), so revision D lets every tree net be routed
again, as revision B did. The repair on extracted wires first stopped on
the spliced database's missing global routes (ECO-0043) and on fillers
held as dont_touch (DPL-0038); held alone, one base cell moved by 0.46 um,
so base cells are locked as well. The grid check then found 2.1 million
supply pins of the fillers that the repair lays again on no net, which
revision C's supply step joins.

=====================================  ======================  ======================
figure                                 markab_desp_revd        markab_desp_115_revd
=====================================  ======================  ======================
nets of the patch matched to the base  39                      40
patch registers renamed with type      2                       2
cells added, removed                   400, 84                 412, 83
of them SRAM pin buffers               132                     132
cells resized, moved                   0, 0                    0, 0
nets routed in the ECO                 1,034                   1,045
routing rounds                         2                       3
setup, hold (ECO's own extraction)     +0.063, +0.119 ns       +0.067, +0.140 ns
worst SRAM address or mask pin slew    0.353 ns                0.354 ns
[frozen] except list                   89 cells, 1,111 nets    88 cells, 1,116 nets
=====================================  ======================  ======================

Sign-off
========

Both tops passed a whole sign-off run with ``--record`` on the first try,
each beside the other at four jobs (``build/signoff/markab_desp_revd`` and
``markab_desp_115_revd``; 50 and 48 minutes). Excerpts of the reports:

.. code-block:: text

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS markab_desp_revd: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS markab_desp_115_revd: 31 passed; not applicable: rebuilt, faults, record

=====================================  ======================  ======================
sign-off figure                        markab_desp_revd        markab_desp_115_revd
=====================================  ======================  ======================
setup, slow corner                     +0.237 ns (base         +0.049 ns (base
                                       +0.245)                 +0.198)
hold, fast corner                      +0.113 ns               +0.136 ns
port skew                              0.404 ns                0.437 ns
clock slew, typical                    116 ps                  112 ps
static IR drop                         0.43%                   0.49%
power at the workload                  115.54 mW               123.78 mW
mutants, all and control               86.7%, 90%              86.7%, 90%
bench run time (sign-off's count)      42 s                    43 s
flat timing (ours), setup and hold     +0.194, +0.113 ns       +0.048, +0.136 ns
DRC, LVS                               clean                   clean
=====================================  ======================  ======================

Both ``--release`` runs then passed too (``build/signoff/release_revd``
and ``release_115_revd``, three jobs each, about 62 minutes): SIGNOFF PASS,
32 checks, the record's 22 figures equal to those kept.

The grade's worst setup path is the patch's: from ``u_users/fresh[30]``
through a matched OR of the fresh bits and the sequencer's new state logic
to ``u_seq/state[0]``, with 0.049 ns to spare. The sign-off command notes
that the bench's runs take 42 and 43 s, over its guide of 40 s.

Our own checks on both tops: four-state runs on RTL and on the routed
netlists, scan flush through all 16 chains, our equivalence run, no banned
cell, macros and pins, and the [frozen] table's source pass. The clock
leaf arrival check and the floorplan and scan check against the base fail,
and both are listed in ``signoff/pending`` (``leaf_arrival_revd``,
``floorplan_revd``), see ``tests/checks.rst``. The mask report gives 25 and
24 of 54 layers changed, met5 and via4 unchanged at both.

The released tops
=================

With the SRAM pins held to 0.5 ns, ``signoff run --only timing`` on each
earlier top fails electrical at the slow corner alone, in func and shift
mode:

====================  ===========  ==========================================
database              pins over    worst
====================  ===========  ==========================================
markab_desp           8            u_fft/u_spec1/u_macro/addr0[4], 0.619 ns
markab_desp_eco       18           u_fft/u_spec1/u_macro/addr0[4], 0.674 ns
markab_desp_revb      18           the same
markab_desp_115       9            u_fft/u_spec0/u_macro/addr0[8], 0.708 ns
markab_desp_115_revb  9            the same
====================  ===========  ==========================================

Each is listed in ``signoff/pending``, and with the row markab_desp_revb's
run ends SIGNOFF PARTIAL with electrical open. Both lanes' sign-off runs
(``desp_lane_eco``, ``desp_lane_115``) passed again.

CI
==

A trial of CI from a clean clone at ``283505f`` with an empty HOME passed
every step before ``ci-revd`` in 1,881 s (31 minutes, beside both sign-off
runs) and stopped in ``ci-revd``: revision D's bench ran before the patched
RTL copy was made ("there is no file build/eco_rtl/revd/rtl/sram_512x32.sv").
``ci-revd`` now depends on the copy (``36a8952``). A second trial from a
clean clone at ``36a8952`` with an empty HOME passed every step in 2,441 s
(41 minutes, beside the flat timing, view and release runs). Its
``markab_desp_115_revd`` database has the working build's checksum,
``3f4858efe0850538``; the 105 MHz one, which CI does not build, is
``033ea12f5a54e471``.

Not run
=======

The clean ``make signoff`` of all ten configurations. ``make views-revd`` wrote both tops' hand-off views (GDS,
abstract LEF, Liberty and SPEF at each corner, netlists and SDC of each
mode) into ``build/views``.
