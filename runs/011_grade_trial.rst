===============================================
Run 011: trial of the 115 MHz grade at placement
===============================================

Before any RTL change we synthesized and placed both levels of the grade at
8.70 ns on the updated kit (its banned cells left out of synthesis, placement,
the tree and every repair, its layer RC and extraction rules), with scan,
clock gates, 5% OCV and the 285 ps setup uncertainty in. The RTL was the
105 MHz RTL, the outlines, macro places and unit regions were the 105 MHz
floorplan's, and the flow settings were 1.0's (``make place-lane place-top
GRADE=115`` at commit ``42f3a53``, 8 threads). Slacks are the placement
estimate at the slow corner with ideal clocks, in func mode.

Worst paths by class
====================

==============================  ===========  ===============================================
class                           slack (ns)   worst path
==============================  ===========  ===============================================
top: scheduler                  -0.626       ``u_sched/cursor`` back to itself, through the
                                             128-way pick of ``fresh`` and four long wires
                                             (0.19 to 0.27 pF each)
top: FFT butterfly              -0.591       ``op_w_im`` to ``part_re_y_high``: the partial
                                             products, a ripple of four full adders
                                             (0.94 ns each); 102 ends within 0.3 ns
top: peak detector              -0.439       ``value_next`` to ``not_below_next``: a 32-bit
                                             compare built as a chain of 20 o221ai cells
top: FFT write data into the    -0.149       ``u_control/pipe`` through the write mux to
code spectrum SRAM (``din0``)                ``u_spec0`` pins over 0.2 pF wires
top: SRAM read capture          +1.234       bank 4 ``dout1`` into its read register
                                             (typical-only view, an estimate)
top: bank to read crossbar      +2.433
top: crossbar to lane           +3.702
top: lane to write crossbar     +2.143
top: ports                      over +0.3    no port path within 0.3 ns
lane: despread (derotation)     +0.095       ``u_despread/sin_a`` to ``y_i_b``: the NCO's sine
                                             through the derotation multiply
lane: ports                     +1.267 out,
                                +1.395 in
==============================  ===========  ===============================================

The top had 58 failing ends and -13.4 ns of total slack. The lane met at
placement, and routed at +0.107 ns by the flow's own extraction (hold
+0.160 ns). Synthesis had estimated the top's clock as met with 0.04 ns to
spare, with the butterfly as its latest path, so its estimate of placed
wires and scan flops was about 0.6 ns short at this period.

What followed
=============

The paths fall into two kinds. The butterfly's partial products are the
plan's own case, a stage of logic too deep for 8.70 ns, so the grade's
butterfly got a fifth stage (``rtl/g115``). The scheduler, the peak detector
and the spectrum write data are shallow enough in their logic but were built
for area, because synthesis believed them met. The grade's top synthesis now
aims 0.6 ns short of the period (``constraints/markab_desp_115_synth.sdc``),
which is a setting of the grade alone. With that margin and the 105 MHz RTL
the placed top reads:

==============================  ===========  ============
class                           trial        with margin
==============================  ===========  ============
scheduler                       -0.626       over +0.3
FFT butterfly                   -0.591       +0.285
peak detector                   -0.439       over +0.3
spectrum SRAM write data        -0.149       over +0.3
lane ``sym_valid`` into the     over +0.3    -0.615
symbol FIFO's output register
failing ends                    58           2
cells after synthesis           22,683       23,680
==============================  ===========  ============

The one new miss runs from the lane's ``sym_valid`` over 2.3 mm to the
symbol FIFO's bypass, whose select fans out to 48 bits. After the tree and
routing this path closed, and the routed top read +0.175 ns by the flow's
own extraction.

The lane's despread, regeneration and loop classes all met, at placement
and routed, so the lane keeps the 105 MHz RTL. Its regeneration and loop
read +0.216 and +0.126 ns at placement on the later lane with its pins held
(despread -0.071 ns there, +0.055 ns once routed and repaired), which is
why the regeneration stage ahead of edge 3 and the despread stage that the
plan allows were not added.

The routed trial top ran one clock trunk (``clknet_19_1_0_core_clk``) 3.60
mm for a 0.92 mm span, down to the die's south edge and back past frame
bank 0, as the 105 MHz top once did. The trunk work that followed is in the
grade's record.

Not checked here
================

Hold at the fast corner was read at placement only (+0.045 ns in the lane,
+0.091 ns at the top). Nothing of this run went to sign-off.
