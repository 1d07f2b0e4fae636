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

Not run: ``make signoff`` in one call, and a metal density check (DRC noted
that density was not checked).
