===============================
Run 007: the top signed off
===============================

With the lane's passing run 006 in place, ``signoff run
signoff/markab_desp.toml -j 8 --record`` ran whole on the same top layout as
run 006 (commit ``bbcc8c1``) and gave SIGNOFF PASS with 30 checks passed, in
36 minutes. DRC took 30 minutes of it, beside the other checks.

================================  ==========================================
figure                            run 007
================================  ==========================================
setup slack, slow corner          +0.344 ns (func), +4.034 ns (shift)
hold slack, fast corner           +0.128 ns
clock skew, port skew             0.418 ns, 0.222 ns
IR drop                           0.69% (12.4 mV, at u_frame/g_bank[2])
power at the workload             196.9 mW, 150.5 mW of it in the SRAMs
mutants, all and control          26 of 30, 18 of 20
coverage, lines and branches      98.3%, 97.5%
LVS                               628,207 instances, 38,275 nets, 264 ports
cells over all levels             84,826
================================  ==========================================

Then our own checks ran on the same databases: ``xcheck``, ``scanflush``
(16 chains, all 24,524 flops of the top with its lanes) and ``equiv`` pass at
both levels. ``flat-timing`` passes with its one listed miss, setup -0.050 ns
at the slow corner on ``u_users/host_state[1]`` to ``scan_out[7]``, as in run
006.

The skew report of the routed top (``make skew-report``, slow corner on
extracted wires) gives the core clock's 304 port registers within 0.310 ns
of each other (4.134 to 4.445 ns), and every SRAM's read clock between
0.208 ns ahead of and 0.042 ns behind the mean of its capture registers::

  core_clk all port registers                    304 pins  arrival 4.134 to 4.445 ns, mean 4.343, skew 0.310 ns
  u_frame/g_bank[2].u_bank/u_sram              SRAM clk1 4.045 ns, -0.208 ns against the capture mean
  u_frame/g_bank[4].u_bank/u_sram              SRAM clk1 4.248 ns, +0.042 ns against the capture mean

Not run: ``make signoff`` in one call, and a metal density check (DRC noted
that density was not checked).
