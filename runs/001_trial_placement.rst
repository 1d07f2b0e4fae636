=====================================
Run 001: trial placement, three lanes
=====================================

This was the first placement of both levels at full size with the lane count
fixed. It was made by ``make flow`` at commit ``ae6fb3c`` on 6 threads, in
1 minute 50 seconds from an empty build folder.

Size
====

The first synthesis with five lanes gave 25,053 cells for the top's own logic
and 20,398 for a lane. Five lanes would have come to 126,523 cells, three to
85,727 and two to 65,329, so LANES was set to 3, the value nearest 82,000.
The lane is almost twice the planned 11,000 cells. Its 33-entry symbol store
of 96-bit entries is about 7,000 cells of flip-flops and read multiplexers, and
the catch-up path that lets a new frequency word apply from a symbol's first
chip about 1,900.

=================  ===========  ==========  ==================
level              cells        flops       die (um)
=================  ===========  ==========  ==================
markab_desp        21,952       6,497       4,689.7 x 2,369.1
desp_lane          20,838       6,009       683.1 x 742.6
all levels         84,466
=================  ===========  ==========  ==================

Timing
======

Slow corner setup and fast corner hold, estimated wires, ideal clocks, 5%
derates and 10% on the typical-only SRAMs (SRAM figures are estimates)::

    lane   worst slack max  0.367   hold  0.044
    top    worst slack max -0.114   tns -0.457   hold 0.082
    top    Startpoint: u_fft/u_butterfly/op_w_im[10]
           Endpoint:   u_fft/u_butterfly/part_re_y_high[23]

Both levels are within 5% of the 9.52 ns period (-0.48 ns). The earlier run
with five lanes and the old constraints read -1.83 ns in functional mode
because the hresetn input ran into the core's synchronizer against the
9.52 ns crossing bound, and -3.29 ns in the flow because the scan enable was
timed at 9.52 ns. The core's copy of the fabric reset now starts at the
fabric's synchronized reset, and the functional SDC holds scan_en low.

========================  ============  ===========
top, slow corner setup    before        after
========================  ============  ===========
WNS (flow SDC)            -3.289 ns     -0.114 ns
TNS (flow SDC)            -7,924 ns     -0.457 ns
========================  ============  ===========

Not run: clock tree, routing and sign-off. The butterfly's partial-product
stage is the path to watch once wires are routed.
