====================================================
Run 005: whole sign-off after the flow fixes
====================================================

Both levels were rebuilt by ``make flow`` on 8 threads (3.5 minutes from the
lane's placement to the top's GDS) after three flow fixes: the scan stitch
now removes the RTL's tie cells on the scan outputs (their supply pins had
counted as other nets, so none was ever removed), every input of a macro or
hardened block at the top gets a diode beside its pin, and the top's SRAM
LEFs with antenna gate areas and its SRAM address and mask pins are named in
the sign-off configuration. ``signoff run`` then ran whole on the lane (started
at 16:18) and on the top (started at 16:31, commit ``354ced0``), with -j 4
and -j 6.

The top's first rebuild missed setup by 0.150 ns in the slow corner. The
path runs from ``u_fft/u_control/hyp_held[0]`` through a ripple adder of
seven full adders into ``u_fft/u_control/pipe[0][13]``, and the launching
register's clock arrived 1.19 ns after the capturing one inside the FFT's
gated branch. After the tree the same path had 0.45 ns in hand on estimated
wires, and the router's repair stopped after one round::

  [INFO RCX-0912] Round 2 undone: too little gain.

Repair before routing now aims 0.3 ns above zero at the top, and the repair
after routing takes any gain. The same build then met with 0.41 ns.

================================  ===================  ===================
                                  lane                 top
================================  ===================  ===================
verdict                           FAIL                 FAIL
setup slack, slow corner          +0.274 ns            +0.425 ns
hold slack, fast corner           +0.146 ns            +0.108 ns
clock skew                        0.062 ns             0.682 ns
power (workload)                  2.69 mW              196.1 mW
static IR drop                    0.01%                0.69%
mutants caught (all)              23 of 30             24 of 30
die area                          507,243 um2          11,110,462 um2
================================  ===================  ===================

Both levels pass DRC, LVS, routing, antennas, equivalence, crossings, the
bench at RTL and gate level, coverage, power and IR drop, and every mode and
corner of slack. The lane's LVS passes, so the top's LVS evidence for the
lane passes too. What was left:

* mutants below the 85% bar at both levels, since answered by the
  testbench runs ``report_fifo`` and ``frame_count`` and the cases
  ``nine_users`` and ``wrap_offsets`` (26 of 30 at the top and 28 of 30 in
  the lane in the testbench's own runs);
* one SRAM output over its load limit in the typical corner only::

    u_users/u_table/u_macro/dout1[28]      27.559999   27.647501   -0.087502 (VIOLATED)

* the top's ``levels`` check, which needs a passing lane run, and the
  ``record`` check at both levels, since neither run wrote its figures.

What followed
=============

The router's own repair holds neither the SRAM outputs' load limit nor, on
the longest repair trees, sign-off's reading of the SDC's 1.5 ns slew limit.
Three trial layouts were judged with ``signoff run --only
electrical,slack,antenna``:

==========================================  ==================================
change                                      electrical at the top
==========================================  ==================================
buffer beside each SRAM output whose        cap fixed; 9 pins over 1.5 ns
nearest load is over 40 um away             (up to 1.89 ns)
and a slew margin of 50% before routing     1 pin over (1.71 ns)
and repair to 1.2 ns from the tree on       2 SRAM outputs over their load
                                            (34.9 fF), 1 pin at 1.58 ns
and new cells joined to their region        see the next run
before legalizing
==========================================  ==================================

The third step showed that cells added before legalizing in the tree's hook
joined no region, so the legalizer moved the buffers of the user table's
SRAM outputs out of the table's region and away from their pins.
