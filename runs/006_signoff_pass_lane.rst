=============================================
Run 006: lane signed off, top within one check
=============================================

The layouts were rebuilt at commit ``bbcc8c1`` by ``make flow`` on 8
threads. A build into an empty folder gave the same top database byte for
byte. Against run 005 the top's flow adds a buffer beside each SRAM output
whose nearest load lies over 40 um away (143 buffers), repairs slew with a
50% margin before routing and to 1.0 ns from the tree on, joins the cells
that the tree's hook adds to their regions before legalizing, and names the
new buffers' nets apart from the buffers. The testbench gained the runs
``report_fifo`` and ``frame_count`` and the cases ``nine_users`` and
``wrap_offsets``, and the lane's bench now takes all twelve top runs.

``signoff run signoff/desp_lane.toml --record`` gave SIGNOFF PASS, 27
checks passed. The top's whole run, started beside it, passed 28 checks and
failed two that look for the lane's own passing run: ``lvs`` at 955 s, while
the lane's run had emptied its folder and not yet written its report, and
``levels``. A check of ``levels`` alone then passed, and the top was run
whole again once the lane's report stood (run 007).

================================  ===================  ===================
                                  lane                 top
================================  ===================  ===================
verdict                           PASS                 FAIL (lvs, levels)
setup slack, slow corner          +0.274 ns            +0.344 ns
hold slack, fast corner           +0.146 ns            +0.128 ns
mutants caught, all               28 of 30             26 of 30
power (workload)                  2.69 mW              188.9 mW
cell area                         328,830 um2          404,270 um2
================================  ===================  ===================

The SRAM output buffers moved the top's slow-corner setup in the flow's own
routed check from +0.478 to +0.108 ns once slew was held to 1.0 ns. Sign-off
reads +0.344 ns.

Flat timing (``make flat-timing``) on these runs' netlists and parasitics
misses setup by 0.050 ns at the slow corner on one port path::

  FAIL func ss_100C_1v60: setup slack -0.050 ns at u_users/host_state[1]$_SDFFE_PP0P_ -> scan_out[7]

Flat, the port budgets count from a mean clock arrival that includes the
lanes' registers (4.112 ns at the slow corner). The top's own sign-off meets
the same path, and no other endpoint fails flat. Hold flat is +0.128 ns at
the fast corner, +0.169 ns inside a lane and at least +0.382 ns across a lane's
boundary. The miss is listed as ``flat_timing`` in ``signoff/pending``.
