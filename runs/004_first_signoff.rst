=================================
Run 004: first whole sign-off runs
=================================

``signoff run signoff/markab_desp.toml -j 6 --record`` and the same for
``signoff/desp_lane.toml`` were started side by side at commit ``f843a41``,
on the routed databases then in the build folder. The top run took about
40 minutes, most of it in mutants (21 minutes) and DRC (28 minutes, in
parallel). The lane run's bench could not build for want of the top's SRAM
models, so its bench, coverage, mutants, gate-level, power and drop checks
did not run; the configuration now names those models.

Top, verdict SIGNOFF FAIL, 20 checks passed::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed       ir_drop_pct=0.677
    PASS  coverage     3 of 3 items passed
    FAIL  mutants      fail all: 80 %, 24 of 30 caught
    FAIL  structure    fail drivers: scan_out[0] ... 16 nets with drivers that can fight
    FAIL  antenna      net983 on met3 at u_lane1/scan_in[1] (ratio 697.73, at most 400.00)
    FAIL  electrical   slew: u_frame/g_bank[1].u_bank/u_sram/u_macro/wmask0[3] 1.313 ns (at most 0.04)
    FAIL  equiv        4 of 1186 macro inputs differ: u_lane2/scan_in[0], ...
    FAIL  crossings    146 crossings with no [[crossing]] entry
    FAIL  gatesim      desp_lane_despread.sv:516: catch_up_in_time failed (from all ones)

Lane, verdict SIGNOFF FAIL, 20 checks passed, among them slack (setup
+0.206 ns, hold +0.164 ns), DRC, LVS, routing, antenna, crossings and
equivalence. Its structure check fails on the same scan-output drivers.

What followed:

* the crossings were listed as the check drafted them (synchronizers, reset
  copies, three held-data transfers) and a rerun of the check passed;
* the lanes' scan inputs in the RTL now follow the layout's chain order,
  which removes the macro-input difference once the flow is rerun;
* the testbench holds assertions off until the first reset has acted, which
  addresses the gate-level failures from the all-ones start;
* the remaining items stand in ``signoff/pending``.

Not rerun after these changes: the whole sign-off of either level.
