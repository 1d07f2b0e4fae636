==========================================
Run 014: release runs of release 1.1
==========================================

``signoff run --release`` judges every check with the release bars and the
record, and nothing may be open. Run 010 had left the ECO top's release run
unfinished: a first attempt was stopped by the out-of-memory killer beside
another top run, and the second had not ended when release 1.0 landed.

The ECO top's release run ran alone among top runs, on the ECO database of
run 010 rebuilt from commit ``c072d66`` in this work's build folder (the
same ``6_final.odb``, sha256 ``daea3db687523dd1...``), with the SRAM views
without their own power (run 012) and ``runs/signoff.csv`` holding run
012's power figures. It started at 17:01:39 and ended at 17:40:16 UTC on 24
December 2026::

  PASS  drc          3 of 3 items passed, 2306 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS markab_desp_eco: 32 passed; not applicable: rebuilt, faults

==================  ==================================  ===============  ==========================
configuration       verdict                             checks passed    database
==================  ==================================  ===============  ==========================
markab_desp_eco     SIGNOFF PASS, release               32               run 010's ECO top
desp_lane_115       SIGNOFF PASS, release               30               run 013's lane
markab_desp_115     SIGNOFF PASS, release               32               run 013's top after its ECO
==================  ==================================  ===============  ==========================

The grade lane's release run ran from 16:11:52 to 16:30:39 UTC on the
database of run 013, after its whole run with ``--record``. The grade top's
ran from 18:33:47 to 19:06:24 UTC on the database of its timing ECO
(sha256 ``75dd1deabd41458a...``), after its whole run with ``--record``,
and its record check passed 22 of 22 items.

Rebuilds
========

A clean clone at ``864407a`` in an empty build folder ran CI (``.ci/run``,
empty HOME, 25 minutes, every step passed) and then ``make eco``. Its
databases equal the signed-off ones byte for byte:

====================  ====================  =========================
database              sha256 of             equal to
                      ``6_final.odb``
====================  ====================  =========================
desp_lane             ``327e363d878d8e64``  run 010
markab_desp           ``1aabf2aa11ddba3f``  run 010
desp_lane_eco         ``b26934e373877932``  run 010
markab_desp_eco       ``daea3db687523dd1``  run 010
desp_lane_115         ``f03f6ae7a445e2aa``  run 013
markab_desp_115       ``75dd1deabd41458a``  run 013 (after its ECO)
====================  ====================  =========================

Not run here
============

The release runs of the 105 MHz lane, the frozen top and the ECO lane are
those of run 010. They were not repeated after run 012 moved the top's power
figures, which the lane configurations do not read.
