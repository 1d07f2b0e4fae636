=====================================
Runs 002 and 003: both levels routed
=====================================

Both levels were taken through clock tree, global and detailed routing,
fillers and GDS by ``make gds-lane views-lane gds-top`` on 8 threads, in about
3 minutes from the lane's synthesis to the top's GDS. The top used the views
of the routed lane. Routed timing is read in a session per mode and corner on
extracted wires (slow corner with the maximum-RC rules, fast with the
minimum-RC rules), and the SRAM figures rest on their typical-only view, so
they are estimates.

In run 002 the flow had repaired timing on estimated wires only, and both
levels missed setup at the slow corner once extracted: the lane by 0.087 ns
(``u_despread/u_wrap_product/product[0]`` to ``u_despread/handover_phase[23]``)
and the top by 0.228 ns. Run 003 adds a timing repair on extracted wires
after detailed routing, with 0.03 ns setup and 0.1 ns hold margin.

==============  ==================  ==================
                run 002             run 003
==============  ==================  ==================
lane setup      -0.087 ns           +0.041 ns
lane hold       +0.148 ns           +0.158 ns
top setup       -0.228 ns           +0.161 ns
top hold        +0.128 ns           +0.146 ns
router DRC      0 / 0               0 / 0
==============  ==================  ==================

Global routing keeps to the tracks. Without that, the first top route laid
45.7% of its wire off the tracks (GRT-9013). On tracks no gcell edge is short
of tracks at either level, while the capacity held back for detailed routing
is exceeded on 229 edges in the lane and about 9,600 at the top. The top's
tree balanced the lane pins about 2.8 ns ahead of its registers, which
matches the lane's own insertion delay, and the SRAM clock pins came within
0.3 ns of the registers' mean.

Not run: sign-off itself, metal density fill (only filler cells are placed),
and a flat timing run across the levels. The pictures in ``doc/`` were made
from the run 003 DEFs by ``flow/picture.tcl`` and reduced to 64 colours.
