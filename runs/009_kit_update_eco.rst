=================================
Run 009: the kit-update ECO
=================================

``make eco`` ran the ECO of both levels on the frozen databases of run 008,
built again at the same commit ``515f535`` into another folder (the same
databases byte for byte), and ``signoff run signoff/NAME_eco.toml
--record`` then ran whole on each ECO level, lane first. Both gave SIGNOFF
PASS against the same locked limits as the frozen levels, with the updated
kit as variant platform and its extraction rules at every corner.

================================  ====================  ====================
figure                            desp_lane_eco         markab_desp_eco
================================  ====================  ====================
verdict                           PASS, 28 checks       PASS, 30 checks
setup slack, slow corner          +0.203 ns             +0.132 ns
hold slack, fast corner           +0.123 ns             +0.119 ns
frozen table (ports, pins, pin    passed                passed
order, outline)
banned instances replaced         111                   269
resized and added, of the frozen  130 (0.57%)           459 (1.24%)
logic instances (limit 8%)
untouched cells moved             0                     0
banned instances left             0                     0
power at the workload             2.71 mW               198.2 mW (estimate)
================================  ====================  ====================

The ECO's own steps, from ``eco.log`` of the lane and the top::

  ECO: 111 banned instances replaced, 111 new cells
  [INFO RCX-0910] Routed: setup slack -0.162, total -0.502, hold slack 0.131
  ECO: 269 banned instances replaced, 157 new cells
  ECO: 19 untouched cells put back, 37960 locked

So the replacements alone, routed on the updated kit, missed setup in the
lane by 0.162 ns, and repair by resizing and buffering closed it.

Own checks on the ECO databases: no banned instance at either level, the
budget above, macro placement of the 15 SRAMs and 3 lanes and all 264 top
pins unchanged (``make eco-checks``), scan flush of all chains at both
levels, and equivalence of both levels with the frozen RTL. Flat timing of
the ECO top with the ECO lanes passes at ss and ff in func and shift, setup
WNS +0.107 ns and hold WNS +0.119 ns.

The leaf arrival check fails. Against the frozen database on the updated
kit, rising clock arrivals moved by up to 0.145 ns in the lane and 0.505 ns
at the top at the slow corner, and 0.074 ns and 0.174 ns at the fast corner,
against a tolerance of 0.030 ns (``doc/plan.rst``, "Kit update ECO"). The
banned tree cells are replaced in place or split in two, and the repair's
routing reroutes clock nets, which moves whole branches. The check reads
its arrivals from an extraction that gives about twice the clock latency
that report_checks gives on plain extraction for the same sink, and that was
not resolved. The miss stands in ``signoff/pending`` as ``leaf_arrival``.
Hold at the fast corner, which that rule protects, passes in both ECO
sign-offs.

Crossbar hops at the slow corner after the ECO (review row R12): bank to
lane 3.732, 3.351 and 3.191 ns, lane to bank 2.202, 2.784 and 1.668 ns, on
1,566 to 4,009 um of wire. Timed by class on the updated kit, the ECO top's
worst setup is +0.055 ns on paths outside the named classes, the butterfly
+0.376 ns and SRAM capture +1.299 ns (an estimate on typical-only views).

The ECO rows of ``runs/signoff.csv`` were written from each run's
``report.json``, since the copy that ``--record`` wrote was lost when the
work folder was reset; they hold every figure of the report.
