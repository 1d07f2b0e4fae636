====================================================
Run 012: the top's power with each SRAM at 4 mW
====================================================

The specification takes each SRAM as 4 mW when active, and the top's limits
give that figure as ``macro_mw`` for both SRAM masters. Sign-off adds it to
every SRAM instance, but it also counted the power that the SRAMs' Liberty
views state. Their ``[[macro]]`` entries named no Liberty, so sign-off took
the kit's typical views itself, in all six timing sessions and in the power
session. Those views hold a fixed internal energy on both clock pins at
every edge (13.8 pJ for the 2 kbyte macro, 9.59 pJ for the 1 kbyte one,
selected or not) and a small leakage. On the frozen top that came to
82.4 mW of the recorded 196.2 mW.

We now write a copy of each view under ``build/power/views/`` with the
``internal_power`` and ``leakage_power`` groups and ``cell_leakage_power``
left out (``make sram-power-views``), and the three top configurations name
it as the SRAMs' ``lib``. ``make sram-power-views-check`` parses both views
and finds no power left and the other groups equal, 20 timing groups in each
macro. ``make sram-power-views-fault`` plants a clock power group put back
and a delay raised by half in each copy. The check failed on each of the
four bad copies with exactly its own miss, for example::

  power_left.lib: MISS 1 power groups or attributes left, first library(sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib)/cell(sky130_sram_1kbyte_1rw1r_32x256_8)/pin(clk0)/internal_power
  FAIL

Runs
====

All runs read the databases of run 010 (``6_final.odb`` sha256
``1aabf2aa11ddba3f...`` frozen, ``daea3db687523dd1...`` ECO). The top was run
only with ``--only``, one run at a time. The "before" runs used the
configuration of commit ``42f3a53`` with the kit's views, and the others the
copies.

=================  ===============  ===========================  ================================
configuration      SRAM view        checks                       result
=================  ===============  ===========================  ================================
desp_lane          none placed      whole run                    SIGNOFF PASS, 2.663 mW
desp_lane_eco      none placed      whole run                    SIGNOFF PASS, 2.694 mW
markab_desp        kit's            slack                        setup +0.30701, hold +0.12842 ns
markab_desp        copy             slack, sdc, macros           the same, sdc and macros pass
markab_desp_eco    copy             slack                        setup +0.24489, hold +0.11281 ns
markab_desp        kit's            power                        196.233 mW
markab_desp        copy             power                        113.840 mW
markab_desp        copy             power, ``--record``          113.840 mW
markab_desp_eco    copy             power, ``--record``          115.582 mW
markab_desp        copy             ir                           0.418% (limit 2%)
markab_desp_eco    copy             ir                           0.426%
=================  ===============  ===========================  ================================

With the copy, all 36 items of the frozen top's slack check have the same
text as with the kit's view, and its 14 slack figures are equal. The sdc
check still finds the 10% derate on the SRAMs, which hold a typical view
only. From the power run::

  PASS  power        4 of 4 items passed, 256 s
          note: each desp_lane counts with the 2.663 mW of its own run
  figures: power_mw=113.84

The frozen top, same database, in mW:

=====================  ===========  ==========
part                   kit's view   copy
=====================  ===========  ==========
clock tree             15.00        15.00
registers              19.98        19.98
logic                  10.85        10.85
lanes (3)              7.99         7.99
SRAMs (15)             142.42       60.03
total                  196.23       113.84
=====================  ===========  ==========

Only the SRAM row moves. With the kit's views, ``power/instances.tsv`` gave
5.82 mW to each frame bank, 5.30 mW to each FFT work, code-spectrum and
accumulator bank (their clocks are gated part of the time) and 4.04 mW to
the user table, 82.4 mW in all. With the copies each SRAM keeps only the
switching power of the nets it drives (25 uW for all 15), beside its 4 mW.
Internal power falls from 108.23 to 26.10 mW and leakage from 0.258 to
0.000 mW.

The ECO top gives 115.58 mW against 197.97 mW in run 010 (clock tree 15.96,
registers 20.04, logic 11.47, lanes 8.08, SRAMs 60.03). The record now holds
113.84 and 115.582 mW for the two tops.

Not checked
===========

* The 115 MHz grade's top was not run for power. Its configuration names the
  same copies.
* No whole run of either top was made with the copies. The checks not run
  here (among them electrical, clocks and levels) keep their run 010 results
  on the kit's views.
* The ECO top's slack was not run again with the kit's views. It was
  compared with its recorded figures of run 010 (+0.244892 and +0.112814 ns),
  which it equals.
* The figure still counts every SRAM as active for the whole workload, which
  no phase does. The integration notes give the phases instead.
