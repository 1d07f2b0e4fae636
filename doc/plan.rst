=====================
Markab-DESP plan
=====================

Markab-DESP is the despreader of the access point's receive channel. It
stores one frame of 8,192 samples from the digital front end, finds the users
in it with an FFT correlator, despreads up to ``LANES`` users at a time in
parallel lanes, and subtracts each despread user from the stored frame before
it searches the residual again. Soft symbols and detection reports leave on
two AXI4-Stream ports to the decoder. Software sets the block up and reads the
user table over AHB-Lite.

The block is built from sky130_fd_sc_hd cells and fifteen sky130 SRAM macros.
It is closed at 105 MHz in the slow corner (ss, 1.60 V, 100 C), with hold also
checked at the fast corner. What is seen at the ports and registers is given
in the interface specification (Markab-DESP interface, all sections). This
document is the design: numbers, formats and algorithms that the reference
model (``model/``) and the RTL share bit for bit.

Signal and code
===============

A frame is 8,192 chips at one sample per chip. Every endpoint sends the same
extended Gold code of 8,192 chips, cyclically shifted by a code phase ``p``
that it picks from 0 to 1,023. A user's symbol ``i`` (0 to 31, BPSK, 256
chips) starts at sample ``(p + 256 i) mod 8192``.

Code generator
--------------

Two 13-bit Fibonacci LFSRs run side by side.

========  ==================================  ===========
LFSR      feedback taps (polynomial)          seed
========  ==================================  ===========
A         x^13 + x^4 + x^3 + x + 1            0x0001
B         x^13 + x^12 + x^10 + x^9 + 1        0x1FFF
========  ==================================  ===========

For a state ``s`` the output bit is ``s[12]``, the feedback bit is the XOR of
``s[t-1]`` over the taps ``t`` of the polynomial (13, 4, 3, 1 for A; 13, 12,
10, 9 for B), and the next state is ``{s[11:0], feedback}``. Chip ``k`` for
``k`` from 0 to 8,190 is ``a[12] XOR b[12]`` of the states after ``k`` steps
from the seeds. Chip 8,191 is the appended chip and is always 0. The LFSRs do
not step when they leave chip 8,191, because after 8,191 steps they are back
at their seeds. Chip bit 0 stands for +1 and bit 1 for -1.

A generator that must start at chip ``k`` takes the states ``M^(k mod 8191)``
applied to the seeds, where ``M`` is the one-step matrix over GF(2). The RTL
computes this by left-to-right square-and-multiply, one bit of ``k`` per cycle
(13 cycles): each cycle squares the state's matrix power with a constant
squaring map and, when the bit is 1, steps once by ``M``. This needs one
constant map instead of thirteen constant matrices, about a third of the
cells.

Frame processing
================

One frame goes through these phases. Each phase owns the frame buffer.

=========  ===================================================  ===================
phase      what happens                                         frame buffer use
=========  ===================================================  ===================
ingest     8,192 samples from the west port, two to a word      port 0 writes
search     FFT correlation for one frequency hypothesis          port 1 reads
detect     peaks of the accumulator into the user table          none
report     one report per user found in this iteration          none
pass       each lane cancels its previous user, despreads a      port 1 reads,
           new one                                               port 0 writes
=========  ===================================================  ===================

Search and detect alternate once for each of the ``hyp_count`` hypotheses.
Reports leave after the last hypothesis, so that a user's entry holds its best
hypothesis when it is reported and despread (see Detect). Passes then repeat
until every user found in this iteration has been despread, plus one more
pass that cancels the last group. Search then runs on the residual, up to
``max_iter`` iterations or until an iteration finds no new user. The block
then raises the frame-done event and, while running, reopens ingest.

Frame buffer
============

Eight ``sram_512x32`` banks hold 8,192 samples. Sample ``n`` lives in bank
``(n >> 1) mod 8``, word ``n >> 4``, half ``n & 1`` (half 0 in bits 15:0).
In each half-word, I is in bits 7:0 and Q in bits 15:8, both two's
complement. A half-word is written with byte-mask bits 1:0 (half 0) or 3:2
(half 1).

Lane schedule
-------------

A lane reads the frame circularly, one sample per cycle, starting at the code
phase ``p`` of the user it despreads (of its cancel user in the last pass of a
group). If lane ``k`` reads its first sample at cycle ``s_k`` of the pass, it
reads sample ``n`` at cycle ``s_k + ((n - p_k) mod 8192)``. With ``e_k = (s_k
- p_k) mod 8192``, the scheduler picks ``s_k`` for lanes in index order, each
the smallest value in 0 to 255 for which, against every lane already placed:

1. ``e_k`` is even and ``(e_k / 2) mod 8`` differs,
2. ``|e_k - e_j|`` modulo 8,192 (the shorter way round) is at least 8,
3. ``s_k`` differs.

A choice always exists for up to eight lanes. Cycle 0 of a pass is the cycle
after the pass's set-up ends (see Pass timing).

Read and write-back pipeline
----------------------------

Counting rising edges from the one at which a bank samples a lane's read
address:

====  ====================================================================
edge  register
====  ====================================================================
0     bank samples the read address on port 1
1     bank read register (in ``sram_512x32``, next to the macro)
2     read crossbar register, next to the lane column
3     lane input register ``smp_*`` at the lane's pins
4     lane residual register ``res_*`` at the lane's pins
5     write crossbar register, next to the bank
6     bank samples write address, half and byte mask on port 0
====  ====================================================================

Write-back is exactly 6 cycles after the read in every lane. At each cycle a
lane writes to the bank three behind the one it reads. A lane with no cancel
user writes nothing back.

FFT engine
==========

Number format
-------------

Work and code-spectrum words hold one complex value: real part in bits 15:0,
imaginary part in bits 31:16, both 16-bit two's complement. Element ``a``
(0 to 1,023) lives in bank ``parity(a)`` (XOR of its ten bits), word ``a >>
1``. Accumulator bin ``k`` lives in accumulator bank ``k & 1``, word ``k >>
1``, as an unsigned 32-bit sum.

``round1(v) = (v + 1) >>> 1`` and ``roundn(v, n) = (v + 2^(n-1)) >>> n``, with
``>>>`` an arithmetic shift. ``sat16`` clamps to -32,768 .. 32,767.

Twiddle table
-------------

The table holds ``c(k) = round(32767 cos(2 pi k / 1024))`` and ``s(k) =
round(32767 sin(2 pi k / 1024))`` for ``k`` = 0 to 128 (``round`` to nearest,
half away from zero). For ``k`` from 0 to 511 the cosine ``C(k)`` and sine
``S(k)`` are

==============  ==============  ==============
k               C(k)            S(k)
==============  ==============  ==============
0 .. 128        c(k)            s(k)
129 .. 256      s(256 - k)      c(256 - k)
257 .. 384      -s(k - 256)     c(k - 256)
385 .. 511      -c(512 - k)     s(512 - k)
==============  ==============  ==============

The forward twiddle is ``W(k) = C(k) - j S(k)`` and the inverse ``C(k) + j
S(k)``.

Transforms
----------

Both transforms work in place, one butterfly per cycle, and let the pipeline
drain between stages.

The forward transform is decimation in frequency, natural order in and
bit-reversed order out. In stage ``t`` (0 to 9) the span is ``h = 512 >>
t``. Butterfly ``j`` (0 to 511) takes ``i = ((j >> (9 - t)) << (10 - t)) + (j
& (h - 1))`` and ``i + h``, with twiddle index ``(i & (h - 1)) << t``::

    s = a + b                  d = a - b              (17 bits)
    A = round1(s)              B = sat16(roundn(d * W, 16))

where ``d * W`` is the complex product of the 17-bit ``d`` and the 16-bit
twiddle, each part rounded on its own.

The inverse transform is decimation in time, bit-reversed order in and natural
order out. In stage ``t`` the span is ``h = 1 << t``; butterfly ``j`` takes ``i
= ((j >> t) << (t + 1)) + (j & (h - 1))`` and ``i + h``, with twiddle index
``(i & (h - 1)) << (9 - t)`` and the inverse twiddle::

    u = roundn(b * W, 15)                             (17 bits)
    A = sat16(round1(a + u))   B = sat16(round1(a - u))

Each transform therefore divides by 1,024. The pipeline drains for 6 cycles
after each stage, so a transform takes 10 x (512 + 6) = 5,180 cycles, against
the limit of 5,400 from the first read of stage 0 to the last
write of stage 9 (testbench figure ``fft_cycles``).

Search
------

For each code segment ``i`` (0 to ``segments - 1``) and each lag block ``b``
(0 and 1), search correlates 256 code chips against 1,024 samples:

1. Code load: work element ``m`` gets ``+16384`` or ``-16384`` (chip bit 0 or
   1) of chip ``256 i + m`` for ``m < 256``, and 0 above. The forward
   transform's last stage writes into the code-spectrum banks instead of the
   work banks. This runs once per segment.
2. Sample load: work element ``m`` gets ``I << 7`` (real) and ``Q << 7``
   (imaginary) of sample ``(256 i + 512 b + m) mod 8192``; forward transform.
3. Product: for each position ``q`` holding ``X[k]`` (``k = bitrev(q)``), with
   ``h`` the hypothesis, ``Z = X[k] * conj(C[(k - h) mod 1024])``, each part
   ``sat16(roundn(., 6))``, written back to ``q``. One element per cycle.
4. Inverse transform.
5. Magnitude: for ``l`` from 0 to 511 (to 512 in lag block 1), ``mag =
   max(|re|, |im|) + (min(|re|, |im|) >> 1)`` of element ``l`` is added to
   accumulator bin ``512 b + l``.

Applying the hypothesis to the code spectrum's index moves the correlation
output only by a phase per lag, which the magnitude removes. A segment takes
30,564 cycles, so a
hypothesis with 32 segments takes about 9.3 ms at 105 MHz.

Hypotheses are ``hyp_first + n`` bins for ``n`` from 0 to ``hyp_count - 1``.
One bin is 1/1,024 cycle per chip, or 90 degrees per symbol.

Detect
------

Detect reads the bins twice. The first scan sums bins 0 to 1,023, so ``mean =
sum >> 10`` and the threshold is ``T = (mean * threshold) >> 4``
(``threshold`` is unsigned Q4.4). The second scan clears every bin and finds
the peaks in bins 0 to 1,024: bin ``k`` is a peak when ``v[k] >= T``, ``v[k] >
v[k-1]`` and ``v[k] >= v[k+1]``, where bins outside 0 to 1,024 read 0. The
user's pair of taps is the peak and its stronger neighbour, so ``p = k - 1``
if ``v[k-1] > v[k+1]``, else ``p = k``, and ``p`` is then limited to 1,023. The
amplitude is ``min(v[k], 65535)``.

Bin 1,024 (lag 1,024) is needed because a user at phase 1,023 puts part of
its energy there. It comes from element 512 of lag block 1, which is still a
valid lag, and the engine keeps it in a register next to the accumulator
banks.

For each peak in bin order the table is searched in index order for an entry
that is not FREE and lies within one chip (``|p - p_entry| <= 1``). The first
such entry, the one of lowest index, decides:

* none, and the table has a free entry: the lowest free entry gets state
  DETECTED, lock flag 0, ``p``, the amplitude, the hypothesis and its
  frequency word ``h << 14``;
* none, and the table is full: the peak is dropped and counted, and the
  table-full event is raised;
* an entry in state DETECTED of this iteration whose amplitude is lower: the
  entry takes ``p``, amplitude, hypothesis and frequency word of the peak;
* any other entry: nothing (a duplicate, or a residual of a cancelled user).

Report
------

After the last hypothesis each DETECTED entry of this iteration, in index
order, gives one report (format in the interface specification). The report
FIFO holds 8 reports; when it is full the report step waits. tlast marks the
last report of the iteration. An iteration that found nobody sends nothing.

Lane
====

A lane serves two users in a pass. It cancels the user it despread in the
previous pass (the cancel user) and despreads a new one (the despread user)
from the residual. Read index ``r`` runs from 0 to 8,191 in the pass; the lane
reads sample ``(p_read + r) mod 8192``.

NCOs
----

Phases are 24-bit, in units of 2^-24 cycle. Frequency words are signed 24-bit,
in cycles per chip times 2^24. The cosine and sine of phase ``phi`` are
``round(127 cos(2 pi m / 256))`` and ``round(127 sin(2 pi m / 256))`` with ``m
= phi[23:16]``, from a quarter-wave table of 65 entries.

Despreading
-----------

Residual sample ``x = xI + j xQ`` (8-bit parts) is derotated by the despread
NCO phase ``phi``::

    yI = roundn(xI cos + xQ sin, 7)      yQ = roundn(xQ cos - xI sin, 7)

Tap 0 correlates with chip ``r`` of the despread user's code and tap 1 with
chip ``r - 1`` (chip 8,191 for ``r = 0``). Each tap sums ``+y`` for chip bit 0
and ``-y`` for bit 1 over the 256 chips of a symbol, giving 17-bit parts
``S0`` and ``S1``. The combined symbol is ``S = S0 + S1`` (18 bits).

Despread NCO
------------

The despread NCO starts each pass at phase 0 with the user's frequency word
``F`` from the table. It adds ``F`` after every chip. The add into a
symbol's first chip uses the previous symbol's ``F_i``, and the adds after
that chip use the new ``F`` from the loop. When the lane reads
sample 0 (read index ``w = 8192 - p``, for ``p > 0``) the phase is set by the
wrap rule below instead.

Loop
----

After each symbol ``i >= 1`` the loop forms ``P = s_i conj(s_(i-1))`` from
``s = S >>> 6`` (12-bit parts) and the error ``e = sign(Re P) Im P`` (24-bit;
sign of 0 is +1). The error is normalised by ``L``, the bit length of
``max(|Re s_(i-1)|, |Im s_(i-1)|)``: ``en = e >>> (2L - 10)`` when ``2L >=
10``, else ``e << (10 - 2L)``, clamped to +-32,767. The second-order filter
is::

    rate = rate + (en >>> ki)
    F    = F + (en << kp) + rate

with ``rate`` 24-bit, both reset to 0 at pass start, and ``kp`` and ``ki``
from the configuration. The new ``F`` applies to the next symbol (see
Despread NCO). The loop does not update after the symbol that contains the
wrap and the one after it, because their phases straddle the wrap step. The
lane is locked after 8 consecutive symbols with ``|en| < lock_threshold``,
and the lock flag is sticky for the rest of the pass. A symbol without an
update (symbol 0 and the two at the wrap) neither counts toward the 8 nor
breaks the run.

Wrap rule
---------

Reading sample 0 goes back 8,192 chips in time. Subtracting ``8192 F`` there
would multiply any frequency error by 8,192 chips, so the lane measures the
step instead. After each symbol ``i >= 1`` it takes the loop's ``P_i = s_i
conj(s_(i-1))``, negated when its real part is negative (the data sign
removed), and the angle ``alpha_i`` of that value in units of 2^-16 cycle by a
16-step CORDIC. The angles add up to the phase that the signal has turned
since symbol 0, ``theta_i = theta_(i-1) + alpha_i`` with ``theta_0 = 0``
(16-bit, wrapping). Each step lies within a quarter cycle, so the sum has no
180-degree ambiguity, which a direct comparison of ``s_i`` with ``s_0`` after
sign removal would have. ``theta_i`` is ready 24 cycles after the symbol's
last chip. At read index ``w`` the NCO phase becomes::

    phi = ((-theta) << 8) - F * p        (24-bit, wrapping)

where ``theta`` is the latest ``theta_i`` that was ready at ``w`` (0 if none)
and ``F`` the frequency word in use. This extrapolates only ``p`` chips back
from symbol 0, and keeps the symbol that straddles the wrap coherent.

The wrap also holds in the symbol that contains it: its chips before ``w``
take ``phi_i + m F_i``, chip ``w`` takes the phase above, and each later chip
adds ``F_i`` to it. For ``p = 0`` there is no wrap and the phase is never set.

Wrap CORDIC
~~~~~~~~~~~

The angle comes from a CORDIC in vectoring mode on the sign-corrected ``P_i =
x + j y``, whose parts are 25-bit two's complement (at most 2^23 in
magnitude). The data-sign
removal above is the pre-rotation into the right half plane, so ``x >= 0`` on
entry, and the angle accumulator ``z`` starts at 0. Step ``i`` (0 to 15) is::

    y >= 0:   x' = x + (y >>> i)   y' = y - (x >>> i)   z' = z + A(i)
    y <  0:   x' = x - (y >>> i)   y' = y + (x >>> i)   z' = z - A(i)

where ``A(i) = round(65536 atan(2^-i) / (2 pi))``, rounded half away from
zero:

=====  =====  =====  =====  =====  =====  =====  =====
i      0      1      2      3      4      5      6      7
A(i)   8192   4836   2555   1297   651    326    163    81
i      8      9      10     11     12     13     14     15
A(i)   41     20     10     5      3      1      1      0
=====  =====  =====  =====  =====  =====  =====  =====

``alpha_i`` is ``z`` after step 15, a 16-bit two's complement value that never
exceeds 18,182 in magnitude. ``x`` and ``y`` grow by at most a factor 1.65, so
26-bit registers hold them. A zero ``P_i`` gives 18,182, which only a lane
without a signal sees. For inputs of 10,000 and more the angle is within 5
units (0.03 degrees) of the exact one.

``theta_i`` counts as ready at ``w`` when ``256 i + 255 + 24 <= w``, in read
indices. For ``p = 300`` (``w = 7,892``) the wrap uses ``theta_29``, because
symbol 30 ends at read index 7,935.

Symbol store
------------

For each symbol ``i`` the store keeps ``S0`` and ``S1`` cut to 12-bit parts
(``>>> 5``), the phase ``phi_i`` applied to the symbol's first chip and the
frequency word ``F_i`` used through the symbol (96 bits). It also keeps the
phase ``phi_w`` applied to sample 0. The store has 33 entries: the cancel
user's symbol that straddles the pass start is needed at both ends of the
pass, while the despread user fills the entries the cancel user has finished
with.

Regeneration and cancellation
-----------------------------

For the cancel user the lane knows the chip ``c = (p_read - p_cancel + r) mod
8192`` at each read index, its symbol ``c >> 8`` and offset ``c & 255``. The
cancel NCO loads ``phi_i`` at each symbol's first chip, loads ``phi_w`` when
the lane reads sample 0, and otherwise adds ``F_i``. At pass set-up it starts
at ``phi_i + m F_i`` for the offset ``m`` of the first chip, or at ``phi_w +
(m - m_w) F_i`` when sample 0 lies at offset ``m_w <= m`` of the same symbol.
Its code generator jumps to chip ``c`` of read index 0 and to ``c - 1`` for
tap 1. With ``T0`` and ``T1`` the stored taps::

    u  = (+-T0) + (+-T1)                       (chip bits of c and c - 1)
    gI = roundn(uI cos - uQ sin, 10)    gQ = roundn(uQ cos + uI sin, 10)
    residual = sat8(x - g)                      (each part)

The regenerated sample is ready before the frame sample arrives, so the
subtraction fits between edges 3 and 4.

End of pass
-----------

At the end of a pass the lane returns the final ``F``, the lock flag and the
amplitude ``(sum over the 32 symbols of max(|SI|, |SQ|) + (min >> 1)) >> 5``,
cut to 16 bits. The user table takes them and sets the user's state to
DESPREAD. In the next pass the same lane cancels the user, which is then set
to CANCELLED.

Soft symbols
------------

The soft symbol sent for symbol ``i`` is ``sat16(S >>> 2)`` of each part, with
the fields given in the interface specification.

Pass timing
===========

The scheduler plans the next pass while the current one runs. Each pass
takes the next ``LANES`` DETECTED entries of the iteration in index order,
and the k-th of them goes to lane k. A pass has a set-up of 256 cycles (code
jump-ahead, cancel phase and lane configuration), after which lanes start at
their ``s_k`` (at most 255) and read for 8,192 cycles. The pass ends at its
cycle 8,202 + max ``s_k``, when the last write-back has landed, and lane
``k`` returns its end-of-pass results at cycle 8,208 + ``s_k``.

The next set-up waits until the scheduler has written these results and the
cancellations into the user table. It writes them one at a time, results
first. A result takes 3 cycles (both words) and can start in the cycle after
it arrives, and a cancellation takes 2 cycles (the state byte) and can start
in the cycle after the pass ends. The next set-up starts 3 cycles after the
last write ends, so the pass period is 8,458 + max ``s_k`` cycles plus the
time from the end of the pass to that point. For example, with three despread
users, no cancel user and ``s_k`` = 1, 3 and 7, the results arrive 0, 2 and 6
cycles after the pass ends and are written back to back from the cycle after,
the next set-up starts 12 cycles after the end, and the period is 8,477
cycles. With three despread and three cancel users and ``s_k`` = 0, 2 and 1,
the next set-up starts 18 cycles after the end and the period is 8,478
cycles. The testbench figure ``pass_cycles`` counts from first read to first
read, so it also moves with the next pass's smallest ``s_k``. It is not a
limit. With ``N`` users in an iteration there are ``ceil(N / LANES) + 1``
passes.

Symbol FIFO
-----------

Symbols from the lanes are merged into a 16-entry FIFO with a bypass. Rule 3
of the schedule means no two lanes finish a symbol in the same cycle. One
entry is reserved for each lane's last symbol (tlast) of the pass: a symbol
that is not a user's last is dropped, counted and raises the symbol-drop
event unless more entries are free than there are lanes with a despread user
still to send their last symbol, so a packet never loses its end. The set-up
of a pass runs in any case, and the lanes start reading (cycle 0 of the pass)
only once the FIFO has at least ``LANES`` free entries, the one on the port
counted. A set-up that waits for them lengthens the pass period by the
wait.

Clocks, resets and modes
========================

=========  ==========  =====================  =============
clock      port        functional             scan shift
=========  ==========  =====================  =============
core_clk   core_clk    105 MHz (9.52 ns)      25 MHz (40 ns)
hclk       hclk        50 MHz (20 ns), async  25 MHz (40 ns)
=========  ==========  =====================  =============

Modes are ``func`` (scan_en = 0, test_mode = 0) and ``shift`` (scan_en = 1,
test_mode = 1). Every flip-flop has a synchronous reset or none.

Each reset input is brought into its own domain by a two-stage
``sync_reset``. The other domain takes its copy from that synchronized reset
through a second two-stage ``sync_reset``, so a raw reset pin meets one
synchronizer only. The receivers of the configuration copy, the commands and
the status and table accesses ignore their inputs while either reset they
see is active and for two cycles after (the synchronizer depth), while their
last-seen registers follow the synchronizer outputs. The interrupt crossing
drops no event. The core holds each event's request until the fabric
side acknowledges it, which it does only once out of reset and past the same
two cycles, so an event raised during a fabric reset sets its IRQ_STATUS bit
after the reset ends.

Port budgets
------------

Port delays are set on the clock of each interface and leave this much of
the period to the block:

=====================  ==================  ==========================
ports                  delay outside (ns)  left inside at 9.52 or 20 ns
=====================  ==================  ==========================
s_axis (west)          3.8                 5.72 less uncertainty
m_axis (east)          4.3                 5.22 less uncertainty
AHB-Lite, irq          10.0                10.0 less uncertainty
core_rst_n, scan pins  4.76                4.76 less uncertainty
scan_in[15],           10.0                10.0 less uncertainty
scan_out[15]
=====================  ==================  ==========================

A top-level port budget counts from the clock arrival at one register, the
reference. It is the top-level register whose arrival is nearest the mean
over the top's own clock pins at every corner, where each lane and each SRAM
counts as one clock pin and the lanes' inner flip-flops do not count. The
top's sign-off picks it from the top's netlist with the lanes' timing views,
and the flat timing of the top with its lanes counts from that same
register. A chip integrator therefore sees one reference for each clock.
Inside a lane the same rule applies to the lane's own flip-flops.

Minimum reset length
--------------------

A reset must reach both domains and every gated register:

* the reset reaches the other domain through both synchronizers, 2 cycles of
  its own clock and up to 3 of the other (about 80 ns for either reset);
* a clock gate opens one cycle after the reset reaches it, and its registers
  reset on the next edge (2 core cycles);
* a handshake in flight is abandoned only once both sides have seen the reset.

The minimum length of core_rst_n and of hresetn is therefore 6 hclk periods,
120 ns (12.6 core cycles). The testbench applies resets of exactly that
length.

Floorplan
=========

The top is a rectangle twice as wide as it is tall, sized at the trial
synthesis so that its own cells, its fifteen SRAMs and the three lane outlines
fill 55% of the core. With LANES = 3 that is:

==========================  ===============
content of the top's core   area (mm2)
==========================  ===============
standard cells (21,953)     0.258
SRAMs (14 of 0.285, 1 of    4.174
0.191)
lane outlines (3)           1.522
sum                         5.954
core at 55%                 10.826
==========================  ===============

A core of 10.826 mm2 at 2 to 1 is 4,649.7 x 2,328.3 um, and the die with
its 20 um margin is 4,689.7 x 2,369.1 um. The lane's height is the top's core
height, less the halos and the 40 um channels between lanes, divided by
LANES, and its width gives 55% for its 0.270 mm2 of cells: the lane die is
683.1 x 742.6 um.

West to east the top holds these regions, with 10 um halos round every macro
and each macro flush with a channel edge, so that no row shorter than 14 um
is left beside it.

==================  ======================================================
region              content
==================  ======================================================
ingest strip        s_axis pins at mid-height, ingest registers (120 um)
FFT cluster         code, work and accumulator banks in two columns of
                    three, user table at the north end, engine logic in the
                    channel between the columns
frame banks         eight banks in two columns of four, alternate rows
                    mirrored so that facing port edges share a channel,
                    bank registers in the channels
lane column         three lanes stacked north to south with 40 um
                    channels, read crossbar registers on their west side
output strip        symbol merge, FIFOs and m_axis pins
==================  ======================================================

The AHB slave, registers and crossings sit at the middle of the north edge,
and scan pins, irq, core_clk and core_rst_n on the south edge. Signals route
on met1 to met4. The top's grid has met4 vertical and met5 horizontal straps,
fed at both ends of every met5 strap on the west and east edges. The lane has
its own met1 and met4 grid with supply pins on met4, joined from the top's
met5. The static drop limit of 3% per rail is split into 2% for the top and
1% inside each lane, and each SRAM is taken as 4 mW when active, since the
macros have no characterized power. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

RTL freeze
----------

The RTL is frozen at commit 4368cb8, the last change to ``rtl/``. The outline
above was derived from that RTL's synthesis and both levels are built at it:
the top's die is 4,689.7 x 2,369.1 um (11.110 mm2) with a core of
4,649.7 x 2,328.3 um, and the lane's die is 683.1 x 742.6 um (0.507 mm2)
with a core of 672.1 x 731.7 um. From now on an RTL change needs a
reason from a report, a review finding or a failing test, and its commit
says which.

One such change followed. Commit f4f516b widens the lane's scan ports from two
chains to five, so that the top's core chains can be of equal length (see
Scan and clock gating). It changes no function.

The block is delivered without metal fill. The chip's own fill step adds it,
so metal density was not checked at block level.

Scan and clock gating
=====================

Every flip-flop is a scan flip-flop after the floorplan. Chains never mix
clock domains and never end on a synchronizer's first stage.

Each lane has five chains on its own ports (scan_in[4:0], scan_out[4:0]),
1,201 or 1,202 of its 6,009 flip-flops each. The top has 16 chains. Chains 0
to 14 run on core_clk, and each carries one lane chain and about 411 of the
top's 6,161 core flip-flops, about 1,613 in all. Chain 15 holds the top's 336
hclk flip-flops. The longest core chain must be within 10% of the mean core
chain, so a pattern takes about 1,613 shift cycles.

The stitch begins and ends every core chain on the flip-flop nearest its own
scan_in and scan_out pins, once global placement has given every cell its
place. The scan pins sit in pairs (scan_in[k] beside scan_out[k]) in the
channel between the FFT cluster and the frame banks. This matters in func
mode, where scan_out[k] is a port path from the chain's last flip-flop with
4.76 ns of output delay, so 9.52 - 4.76 - 0.285 = 4.48 ns are left after the
clock. A chain that ended across the die, about 3 mm from its pin, used all
of that. The row of SRAMs along the south edge starts 122 um above it and is
417 um tall, so outside the channels no register lies within about 550 um of
a south pin. We hold each end to 1,000 um of Manhattan distance from its pin.
In the frozen layout the ends lie 700 to 860 um from their pins, and their
scan_out paths keep 1.9 to 3.1 ns of slack at the slow corner, so the limit
leaves at least a third of the budget for flat timing and the kit update.
Chain 15 is exempt, because its flip-flops sit with the AHB slave on the
north edge and its ports have the fabric clock's 9.4 ns budget.

At the top each chain's last flip-flop reaches its scan_out buffer through
an AND with test_mode, so the scan outputs stay low in func mode. No chain
end is then a port register in func mode, and its clock arrival only counts
against shift mode's wider port skew. The first frozen top missed func
mode's port skew by 0.364 ns at the slow corner, on four chain ends in the
channel whose clock branch the router had taken round the frame banks
(3.45 mm of wire for a span of 1.06 mm). The lane's scan outputs are not
gated, since they only feed top flip-flops.

scan_en and test_mode are constant in each mode, so the lane only buffers
them at its pins. A registered scan enable would still be 0 at the first
shift edge after the change from func and every lane chain would lose the
bit of that edge. The scan flush of the routed netlists therefore starts in
func mode and checks each chain from the bit of its first shift edge.

Clock gates are ``clock_gate`` wrappers around ``sky130_fd_sc_hd__sdlclkp``,
one for each of ingest, FFT engine, peak detector and output, and one inside
each lane. The gate's enable is the unit enable OR its domain's synchronous
reset, and the test enable is test_mode.

Units and their interfaces
==========================

=========  ===============  ==================================================
unit       module           function
=========  ===============  ==================================================
ingest     ``desp_ingest``  AXI4-Stream slave, sample pairs, tlast check
frame      ``desp_frame``   8 banks, read and write crossbars, lane rotation
FFT        ``desp_fft``     transforms, product, magnitudes; 6 SRAMs
code       ``desp_code``    Gold code generator with jump-ahead
peak       ``desp_peak``    threshold, peaks, duplicate check, reports
users      ``desp_users``   user table (``sram_256x32``) and its arbiter
scheduler  ``desp_sched``   groups, lane set-up, start cycles ``s_k``
lane       ``desp_lane``    NCOs, despreading, loop, store, regeneration
output     ``desp_out``     symbol merge, FIFOs, AXI4-Stream masters
sequencer  ``desp_seq``     phases of a frame
registers  ``desp_regs``    hclk registers, with ``desp_ahb`` as bus slave
crossings  ``desp_cdc``     configuration, commands, status, table, events
=========  ===============  ==================================================

Wrappers: ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``sync_bit``,
``sync_reset``. The top instantiates the clock gates of ingest, FFT, peak and
output and gives each unit its gated clock.

Memory wrappers
---------------

``sram_512x32`` and ``sram_256x32`` use port 0 for writes only and port 1 for
reads only. ``rd_data`` comes from the bank read register and is valid the
cycle after ``rd_en`` (edge 1); it holds until the next read. In test mode both
chip selects are inactive.

============  ====  =========================================
port          dir   function
============  ====  =========================================
clk           in    core clock
test_mode     in    holds both chip selects inactive
wr_en         in    write on port 0
wr_addr       in    9 (8) bits
wr_mask       in    4 bits, one per byte
wr_data       in    32 bits
rd_en         in    read on port 1
rd_addr       in    9 (8) bits
rd_data       out   32 bits, from the bank read register
============  ====  =========================================

desp_code
---------

=============  ====  ======================================================
port           dir   function
=============  ====  ======================================================
clk, rst_n     in    clock, synchronous reset
load           in    pulse: jump to chip ``index_in`` (13 cycles)
index_in       in    13 bits
ready          out   high once the jump is done, until the next load
step           in    advance one chip (ignored while not ready)
chip           out   chip bit of the current index
index          out   current chip index, 13 bits
=============  ====  ======================================================

desp_lane
---------

Every input and output of the lane is registered next to its pin, except
scan_en and test_mode, which are constant in each mode and only buffered, and
scan_in and scan_out, whose registers are the first and last flip-flop of
each chain. The top adds the lane index and user index to its symbols.

=================  ====  ====  ==============================================
port               dir   bits  function
=================  ====  ====  ==============================================
core_clk           in    1     core clock
rst_n              in    1     synchronous reset, from the top's synchronizer
lane_en            in    1     enable of the lane's own clock gate
scan_en            in    1
test_mode          in    1
scan_in            in    5
scan_out           out   5
cfg_load           in    1     pulse: set up the next pass (done in 64 cycles)
cfg_desp_valid     in    1     the pass has a despread user
cfg_desp_phase     in    13    its code phase
cfg_desp_freq      in    24    its frequency word
cfg_cancel_valid   in    1     the pass has a cancel user
cfg_cancel_phase   in    13    its code phase
cfg_kp             in    4     loop gains and lock threshold
cfg_ki             in    4
cfg_lock_thr       in    16
smp_valid          in    1     a sample of this lane's pass, in read order
smp_data           in    16    I in 7:0, Q in 15:8
res_valid          out   1     a residual to write back
res_data           out   16
sym_valid          out   1     a soft symbol
sym_i              out   16
sym_q              out   16
sym_index          out   5
sym_lock           out   1
sym_last           out   1     symbol 31
stat_valid         out   1     end of pass, with the results below
stat_freq          out   24
stat_amp           out   16
stat_lock          out   1
=================  ====  ====  ==============================================

``smp_data`` is driven by the read crossbar register from edge 2 and captured
at edge 3, and ``res_data`` leaves its register at edge 4, so ``res_valid``
follows ``smp_valid`` by two cycles at the ports. The
lane's read index counts ``smp_valid`` beats from the first after
``cfg_load``. A soft symbol leaves the lane's symbol register at edge 6 after
the read of its last sample.

desp_fft
--------

The top starts a hypothesis's search and the engine reads the frame through
the frame buffer. Detect reaches the accumulator through the engine while
the engine is idle.

=================  ====  ====  ==============================================
port               dir   bits  function
=================  ====  ====  ==============================================
clk, rst_n         in    1     gated core clock, synchronous reset
test_mode          in    1
start              in    1     pulse: search one hypothesis
hyp                in    8     hypothesis, signed bins
segments           in    6     1 to 32
busy, done         out   1     done is a pulse
frm_rd_en          out   1     frame read: one word, two samples
frm_rd_bank        out   3
frm_rd_word        out   9
frm_rd_data        in    32    two cycles after the request
acc_rd_en          in    1     accumulator access for detect
acc_rd_bin         in    11
acc_rd_data        out   32    two cycles after the request
acc_wr_en          in    1
acc_wr_bin         in    11
acc_wr_data        in    32
=================  ====  ====  ==============================================

desp_cdc
--------

Core side (core_clk):

===================  ====  ====  ============================================
port                 dir   bits  function
===================  ====  ====  ============================================
core_rst_n           in    1     core reset, synchronized
core_hrst_n          in    1     fabric reset as seen in the core
cfg_req              in    1     pulse: take a configuration copy
cfg_done             out   1     pulse: copy taken or abandoned
cfg_hyp_count        out   5     the shadow configuration, clamped
cfg_hyp_first        out   8
cfg_segments         out   6
cfg_max_iter         out   4
cfg_threshold        out   8
cfg_kp, cfg_ki       out   4
cfg_lock_thr         out   16
cmd_start            out   1     command pulses
cmd_stop             out   1
cmd_clear            out   1
status               in    32    STATUS word
drops                in    32    DROPS word
frames               in    32    FRAMES word
tbl_req              out   1     held until tbl_ack
tbl_addr             out   8     table word
tbl_write            out   1
tbl_wdata            out   32
tbl_ack              in    1     pulse, with tbl_rdata
tbl_rdata            in    32
evt_frame_done       in    1     event pulses
evt_sym_drop         in    1
evt_table_full       in    1
evt_framing          in    1
===================  ====  ====  ============================================

Fabric side (hclk), to ``desp_regs``:

===================  ====  ====  ============================================
port                 dir   bits  function
===================  ====  ====  ============================================
hrst_n               in    1     fabric reset, synchronized
hcore_rst_n          in    1     core reset as seen in the fabric domain
h_cfg_live           in    64    SEARCH (31:0) and DETECT/LOOP packed (63:32):
                                 7:0 threshold, 11:8 kp, 15:12 ki, 31:16
                                 lock_thr
h_cmd                in    3     pulses: start, stop, clear
h_req                in    1     core access, held until h_ack
h_addr               in    9     word offset: 2 STATUS, 8 DROPS, 9 FRAMES,
                                 256 to 511 TABLE
h_write              in    1
h_wdata              in    32
h_ack                out   1     pulse, with h_rdata and h_error
h_rdata              out   32
h_error              out   1
h_core_down          out   1     the core is in reset, or was within 4 cycles
h_irq_set            out   4     pulses: set IRQ_STATUS bits
===================  ====  ====  ============================================

desp_ingest
-----------

Ingest packs two samples into a word and writes it on frame port 0 at the
second of them (mask 1111). ``open`` is high in the ingest phase; tready is
``open`` while the unit is not in reset, but for the cycle after the last
sample and, in revision D, while ``stop`` and ``empty`` are both high.

==============  ====  ====  ==================================================
port            dir   bits  function
==============  ====  ====  ==================================================
clk, rst_n      in    1     gated core clock, synchronous reset
open            in    1     ingest phase
stop            in    1     revision D: the core is stopped
empty           out   1     revision D: no sample of a frame taken and no
                            discard running
s_axis_*        -     -     the west port
wr_en           out   1     frame port 0 write
wr_bank         out   3
wr_word         out   9
wr_data         out   32
done            out   1     pulse: sample 8,191 stored with tlast
framing_error   out   1     pulse: framing-error event
==============  ====  ====  ==================================================

desp_frame
----------

The frame unit owns the eight banks. ``mode`` gives port 0 and port 1 to
ingest (1), search (2) or the lanes (5), as the phase codes of STATUS.

==================  ====  ==========  ==========================================
port                dir   bits        function
==================  ====  ==========  ==========================================
clk, rst_n          in    1
test_mode           in    1
mode                in    3           phase code
ing_wr_*            in    -           from ingest (en, bank, word, data)
fft_rd_en           in    1           search reads (port 1)
fft_rd_bank         in    3
fft_rd_word         in    9
fft_rd_data         out   32          two cycles after the request
pass_start          in    1           pulse: cycle 0 of the pass is the next
lane_active         in    LANES       lane reads in this pass
lane_write          in    LANES       lane writes back (has a cancel user)
lane_start          in    8 x LANES   ``s_k``
lane_phase          in    13 x LANES  ``p_read`` of the lane
smp_valid           out   LANES       read crossbar registers (edge 2)
smp_data            out   16 x LANES
res_valid           in    LANES       from the lanes' residual registers
res_data            in    16 x LANES
pass_done           out   1           pulse: last write-back has landed
==================  ====  ==========  ==========================================

desp_out
--------

==================  ====  ==========  ==========================================
port                dir   bits        function
==================  ====  ==========  ==========================================
clk, rst_n          in    1
pass_start          in    1           pulse, as for the frame unit
lane_desp           in    LANES       lanes with a despread user in this pass
lane_user           in    7 x LANES   their user index
sym_*               in    per lane    from the lanes' symbol registers
fifo_room           out   1           at least LANES free symbol entries
rpt_valid           in    1           report step
rpt_data            in    64
rpt_last            in    1
rpt_ready           out   1           report FIFO not full
m_axis_sym_*        -     -           east port
m_axis_rpt_*        -     -           east port
evt_sym_drop        out   1           pulse
drop_count          out   16          saturating
==================  ====  ==========  ==========================================

Kit update ECO
==============

After the frozen design signed off, the kit was updated: xor3, xnor3, mux4,
a2111o and a2111oi at every drive, and every 16x buffer, inverter and clock
buffer, may no longer be used, and wire capacitance rises by 12% on met1 to
met3 and by 8% on met4 and met5. ``make kit`` applies the update to a copy of
the installed kit under ``build/kit``: the list of banned cells, found by
query of the Liberty files, the technology LEF's layer capacitance, the
flow's layer RC and the three extraction rules. ``make kit-check`` compares
every scaled figure with the installed one. Nothing derived from the kit is
committed.

The ECO is a scripted stage (``eco/eco.tcl``, ``make eco``) on a copy of each
level's frozen routed database, lane first, since the top is timed with the
ECO lane's timing views. The frozen design's RTL and scripts stay as they
are, so that make still rebuilds the frozen databases.

Replacements
------------

=====================  ====================================================
banned cell            replacement
=====================  ====================================================
buf_16, bufbuf_16      buf_12 in place
inv_16, bufinv_16      inv_12 in place
clkinv_16              inv_12 in place, the inverter the tree builder uses
                       beside it
clkbuf_16              buf_12 in place where it has one load (a trunk stage)
xor3                   xor2 then xor2
xnor3                  xor2 then xnor2
a2111o                 a211o then or2 with D1
a2111oi                a211o then nor2 with D1
mux4                   none in either level
=====================  ====================================================

A banned cell of the clock tree that drives two or more other clock cells
becomes two cells of half its drive side by side (clkbuf_8, clkinv_8, inv_8
or buf_8), each driving the loads on its side, so that the branches below
keep their arrival. One that drives sinks keeps every sink on its net and
takes the replacement in place. New cells are named after the banned cell
with ``_eco_<n>``.

A weaker cell or a half-drive pair still changes the delay of its stage, and
the changes add up along the tree. Before any edit, each banned tree cell's
stage (its input pin to its loads) is timed on the frozen wires under the
updated kit, on the edge that reaches the registers as their rising edge.
Once the edit is routed, each replacement, earliest stage first, takes the
buffer or inverter size (2x to 12x, clock or plain) whose stage delay comes
nearest its frozen one at the slow corner. This is done again once the
untouched cells are back in place.

Steps
-----

The database takes the updated layer capacitance and wire values, and the
banned tree cells' stages are timed. The replacements are made, and the new
cells are legalized with every cell of the frozen database locked. The
changed nets are routed and the tree replacements are sized to their frozen
stage delays. The design is then repaired under the updated extraction rules
by resizing and buffering. Any untouched cell that repair pushed aside goes
back to its frozen place and is locked, the changed cells are legalized
around it, the tree replacements are sized again, and a last repair runs
with every untouched cell locked. Macros, pins and the outline never move.

Instances and the budget
------------------------

For the ECO budget an instance is any cell of the database with a logic
function: every standard cell other than the physical-only ones, and every
macro (SRAM or lane). Tap, fill, decap and antenna diode cells are
physical-only and do not count. Apart from the replacements themselves, at
most 8% of the frozen database's instances may be resized or added.
``scripts/eco_budget.py`` matches cells by name against the frozen
database and counts replacements, resized, added, removed and moved cells.

Clock leaves
------------

A scan hop between two flip-flops fails hold once their clock arrivals
part by more than its hold slack. If every leaf moves by at most t, two
leaves part by up to 2t. With the smallest frozen hold slack at the fast
corner (0.114 ns at the top in run 008) and 0.05 ns kept for the new wire
delays, t = (0.114 - 0.05) / 2 = 0.032 ns, rounded down to 0.030 ns. The
rebuilt frozen top of run 010 holds 0.128 ns, so the tolerance stays on the
safe side. ``make eco-leaf`` compares
the rising clock arrival at every sink, lane clock pins and port registers
included, of the ECO and the frozen database, both timed on the updated kit
at the slow and the fast corner.

Speed grade 115 MHz
===================

The 115 MHz grade is the same block with its core clock at 8.70 ns (114.9
MHz) in func mode, built afresh on the updated kit (see Kit update ECO): its
banned cells are left out of synthesis, placement, the clock tree and every
repair, and its layer RC and extraction rules hold at every step and
corner. Every other target stays: 285 and 50 ps of core clock uncertainty,
the west, east and AHB budgets in absolute ns (3.8, 4.3 and 10), hclk at 20
ns, shift at 40 ns, the 2% and 1% split of IR drop, 4 mW for each active
SRAM, a transform of at most 5,400 cycles, a pass of 8,192 cycles,
write-back in exactly 6 cycles in every lane and a symbol latency of at most
8 cycles. The levels are ``desp_lane_115`` and ``markab_desp_115``.

The grade drops into the chip where the 105 MHz block sits. It keeps the
clocks, modes, ports, port prefixes, outlines, macro places, unit regions
and every signal pin's shape, layer and place of the 105 MHz databases, and
the same 16 top chains and 5 lane chains on the same ports under the same
10% balance rule. ``make flow GRADE=115`` builds it in ``build/flow_lane_115``
and ``build/flow_top_115``, from ``rtl/files_115.f``, the grade's constraints
(``constraints/*_115*.sdc``) and the grade's flow settings
(``flow/lane/config_115.mk``, ``flow/top/config_115.mk``), which include the
105 MHz ones and change only what is listed below. The 105 MHz sources,
settings and stage stamps are unchanged, so ``make flow`` and ``make eco``
still rebuild the 105 MHz databases.

RTL differences
---------------

The grade's RTL is the 105 MHz RTL with two files replaced in its file list,
both under ``rtl/g115``:

==========================  ==========================  ==========================
                            105 MHz                     115 MHz
==========================  ==========================  ==========================
butterfly stages            4: operand, partial         5: operand, partial
                            products (coefficient in    products (coefficient in
                            two bytes), sums with the   a signed 6-bit and two
                            rounding constant, shift,   unsigned 5-bit pieces),
                            add and saturate            real products, sums,
                                                        rounding, add and saturate
engine pipeline depth       6                           7 (``DEPTH = 2 +
                                                        LATENCY`` of the
                                                        butterfly's package)
drain after each stage      6 cycles                    7 cycles
transform, first read to    5,180 cycles                5,190 cycles
last write
testbench ``fft_cycles``    5,238                       5,247
lane                        as built                    the 105 MHz lane
symbol latency              7 cycles                    7 cycles
write-back                  6 cycles, spread 0          6 cycles, spread 0
==========================  ==========================  ==========================

The fifth stage adds 272 flip-flops to the FFT engine, so the top's 15 core
scan chains hold 1,629 to 1,631 flops each (1,611 to 1,613 at 105 MHz), the
hclk chain keeps its 336 and the lane's five chains their 1,201 or 1,202.

The grade's butterfly gives the 105 MHz butterfly's outputs one cycle later
in every mode. Its rounding is a carry at the highest dropped bit in a stage
of its own, together with the inverse's sum and difference and the
saturation. The drain length is derived from the butterfly's latency in one
place, so no stage reads a word before the previous stage has written it.
The testbench's ``fft_cycles`` runs from the code transform's first read to
64 cycles after its last, while the sample load writes, so it holds nine of
the ten drains. The model predicts both figures for either latency
(``model/fft.py``).

The lane keeps the 105 MHz RTL. The trial of the grade (run 011) found its
despread, regeneration and loop paths met at 8.70 ns, so neither the
regeneration stage ahead of edge 3 nor a despread stage was added. The
loop's deadlines therefore hold as in the 105 MHz lane: counting from the
read of a symbol's last chip (edge 0), the new phase theta_i reaches the NCO
at edge 26, as the wrap rule needs with no cycle to spare, and the handover
phase for chip 20 of the next symbol is written at edge 19 and taken by the
NCO at edge 24. The cases ``wrap_theta_chip23``, ``wrap_theta_chip24`` and
``handover_every_symbol`` hold both deadlines at 8.70 ns on either grade's
RTL (tests/cases/README.rst).

Flow settings
-------------

======================================  =================================================
setting                                 why
======================================  =================================================
synthesis aims 0.6 ns short of the      the trial's top missed by up to 0.63 ns at
period (top only,                       placement on paths that synthesis had judged met
``markab_desp_115_synth.sdc``)          and built for area (scheduler, peak detector,
                                        spectrum write data)
pins recreated from the 105 MHz         the pin placer otherwise moves pins within their
databases (``flow/pins_frozen.tcl``)    edge regions (195 of the lane's moved)
do-not-use list in the repair after     the flow's routing step sets none, and the repair
detailed routing                        had added 14 banned 16x cells
clock trunks first in detailed          see Clock trunks
routing
a timing ECO on the routed top          see Timing ECO
======================================  =================================================

Placement density, timing-driven placement and the repair margins are the
105 MHz settings. None of the grade's paths at placement pointed at them.

Clock trunks
------------

The 105 MHz top once had a trunk net of its clock tree routed round the
frame banks, 3.45 mm of wire for a 1.06 mm span. On the grade's trial the
router did the same to the trunk that runs up the channel between the FFT
cluster and the frame banks (3.60 mm for 0.92 mm). Its global route was
straight, and the detour came from detailed routing, which found no room in
that channel beside frame bank 0 and went round the bank by the die's south
edge. The grade's detailed routing therefore takes every trunk net first
(``tools/detail_route_trunks.tcl``), before the signals fill the
channels, and the trunks then give way last. In the grade's database the
longest trunk is 1,068.7 um for a span of 1,067.4 um (run 012, ``make
trunk-report``, which lists every clock net's routed length against its
span).

A non-default rule on every trunk (double width on met3 and met4, double
spacing), as the tree's root nets already have, was tried first and made
things worse. The global router dropped the rule on the congested trunk,
which came out at 3.88 mm, a second trunk ran 2.56 mm, and the wider
trunks crowded the lane column's channels so that the east port paths
missed by 2.3 ns. Only the root nets keep the tree builder's own rule.

Holding the FIFOs' output registers in a strip east of the lanes, next to
the east pins, was tried too. With those registers there 675 nets had to
cross the lane column, whose channels hold 319 tracks, and global routing
failed.

Timing ECO
----------

Repair before routing keeps long nets within the flow's slew target with
many small buffers, and on the east data nets, which run about 1 mm from the
FIFOs' output registers west of the lane column to the east pins, a dozen of
them in series cost more than the port budget of 8.70 - 4.3 - 0.285 = 4.115
ns allowed. The routed top passed sign-off alone but missed flat timing by
0.059 ns on ``m_axis_rpt_tdata[11]``. The last step of the grade's top is
therefore a scripted ECO on a copy of the routed database
(``eco/grade_eco.tcl``, ``make grade-eco``). From every east data pin whose
path keeps less than 0.2 ns, it follows the net back to its register and
takes out the buffers on the way (the inverters stay, in pairs). The nets are
then buffered anew for 0.15 ns of setup margin, only they are routed again,
and the gaps are filled. On the grade's top this took 24 buffers off three
report pins.

Revision B: the AHB slave's reset
=================================

The gate-level four-state check found a fault in every database of releases
1.0 and 1.1. In its reset branch the released AHB slave keeps its reset-wait
state, and the transfer that it holds, whenever it is already in that state.
A slave that powers up in reset-wait, or is left there by a scan test,
therefore survives any reset and then answers the held transfer whatever the
bus does. Every tested chip goes from scan to a functional reset, so the
fault is not only a power-up one.

Revision B replaces the slave by a patch of ``rtl/desp_ahb.sv``
(``eco/patches/revb/desp_ahb.patch``), which make applies to a copy of
``rtl/`` under ``build/eco_rtl/revb``. The revisions' synthesis, simulation
and design descriptions read that copy. ``rtl/`` itself stays frozen, so the
released databases keep the RTL that they were built from and rebuild to
their checksums.

Behaviour of record
-------------------

The Markab-DESP interface, section "AHB-Lite slave", gives the behaviour.
In short, a reset of the specification's minimum length defines the slave's
state register, its held-transfer registers and its outputs from any state,
and leaves it idle. A transfer taken at any of the last three edges of the
synchronized reset is held and carried out when the reset ends, and nothing
older is held. The write-data and read-data registers have no reset, since
each is written before it is read.

The slave cannot read hresetn or the synchronizer's first stage, so it keeps
a record of the transfers taken at the last two edges of its synchronized
reset, two flip-flops (``started``) that shift in the start of a transfer at
each edge of the reset and a zero at every other edge. At each edge of the
reset the slave enters reset-wait and keeps its held transfer if a transfer
starts at that edge or the record holds one, and otherwise goes idle and
clears the held transfer. While hresetn is low the bus is idle, so the
record is zero and defined from the third edge after hresetn falls. A
counter would not do, because it stays unknown in a four-state run.

The least reset that this needs is hresetn sampled low at three rising
edges of hclk: two fill the record with zeros and the third is the first
edge of the synchronized reset. An edge inside the setup window may not
count, so hresetn low for four hclk periods (80 ns) always gives three. The
specification's minimum of 120 ns, which the rest of the fabric domain
needs, covers it with 5 to 7 edges of synchronized reset.

Databases
---------

The chip is built from the 105 MHz kit-update ECO top and the 115 MHz grade
top, so these two are revised: ``markab_desp_revb`` from markab_desp_eco
and ``markab_desp_115_revb`` from markab_desp_115 after its timing ECO.
Their levels and locked limits stay those of markab_desp and
markab_desp_115. The slave lies in the top only, so both read the same lane
views, GDS and sign-off reports as their bases. The 1.0 frozen top, on the
kit before the update, stays as released with its erratum.

The ECO
-------

Each revision is a functional ECO, a scripted stage on its base's signed-off
routed database (``eco/revb.mk``, ``make revb`` and ``make revb GRADE=115``).

#. Synthesis of the fixed RTL with the updated kit's banned cells gives the
   reference netlist for equivalence.
#. ``eco/revb_extract.tcl`` takes from it the fan-in cones of the registers
   whose next state the fix changes (state, hreadyout, the held address and
   type) and of the two new ones, down to registers, blocks and ports.
#. ``eco/revb.tcl`` copies the cones into the database. The changed
   registers keep their names, places and scan wiring and take the new
   data and enable nets. The new registers are scan flip-flops, stitched
   into chain 15 behind ``legal_q`` and clocked from its hclk leaf net. The
   old logic that no longer drives anything is swept. Only the new cells are
   legalized, in a window where fillers give way, with every other cell
   locked, and repair then sizes the patch's drivers with every other cell
   and net held.
#. ``eco/revb_route.tcl`` routes, in a scratch session on the patched DEF,
   every net whose pins changed. The router moves neighbouring wires and
   clock trunks unless they are held, so every other net becomes special
   wiring there, fixed metal to the router. A held net with wire on li1 or
   met1 over a new cell would shut in its pins, and is routed too.
   ``scripts/def_splice.py`` takes the routed nets' wiring into the patched
   DEF, and ``eco/revb_final.tcl`` reads it back, checks the wiring and
   timing and writes the database that the flow's final report and GDS
   steps take.

The revision's [frozen] table keeps ports, pins, pin order, outline,
placement, the clock tree and the wires and vias of every layer against its
base. Its except list, written by ``scripts/revb_frozen.py`` from the ECO's
change list (``make revb-frozen``), names the removed cells, the added
registers and the rerouted nets, so a cell moved or a wire changed outside
the patch fails. ``make revb-frozen-check`` fails when the committed table
no longer matches the ECO.

Tests and checks
----------------

* The top-level testbench takes a transfer at each edge after hresetn rises
  that the synchronized reset still covers, on both RTLs and at both core
  periods.
* ``make ahb-unit`` tests the slave alone: every state code with each kind
  of held transfer through a reset of minimum length, the synchronizer
  ending one edge late with a transfer at the first edge after hresetn
  rises, and a bounded proof from a free and from an unknown start state.
  ``make ahb-unit-released-fails`` shows that the released slave fails it.
* ``make checks-revb`` (with ``GRADE=115`` for the grade) runs the grade's
  own checks on a revision: no banned cell, scan flush through every chain
  from func mode, the gate-level four-state run, equivalence with the fixed
  RTL, the AHB probe, macro and pin places and clock arrival at every leaf
  against the base, the floorplan and scan check and flat timing.
* ``scripts/mask_diff.py`` reports the masks that changed between the base's
  GDS and the revision's, layer by layer, with the area of the change.

Revision C: a revision field and spare cells
============================================

Revision C was built on both grades and did not pass sign-off (run 018), so
the chip is not built from it. Its flow, the metal-only stage included,
stays in the tree outside ``make signoff`` and CI, and runs at commit
``ca9f851``. This section describes it as built there.

Revision B reads the released ID (0x4D44_0001), so software cannot tell
whether the AHB slave's erratum applies, and no database has a spare cell,
so any fix after tape-out needs every mask. Revision C adds a revision field
in the ID register and spare groups at both levels, as functional ECOs on
the production databases. It changes no other function, no pin and no
outline.

Behaviour of record
-------------------

ID[31:16] stays 0x4D44. ID[15:0] is a revision field whose bits each come
from the HI or LO output of a tie cell of their own
(``sky130_fd_sc_hd__conb_1``) inside ``desp_revision``, which carries
``keep_hierarchy`` so that synthesis keeps its borders and no constant
reaches the read multiplexer. Both outputs of the tie cell are li1 pins, so
a later metal revision changes a bit with mcon and met1 alone. The encoding
and each database's value are in the Markab-DESP interface, section "ID and
its revision field": 0x4D44_0111 for the 105 MHz revision C top and
0x4D44_0211 for the 115 MHz one. The changes are patches
(``eco/patches/revc``) applied after revision B's slave patch.

Spare groups of one mix stand at both levels: ``inv_1``, ``inv_4``,
``buf_1``, ``buf_4``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``,
``xor2_1``, ``mux2_1``, ``sdfxtp_1``, ``sedfxtp_1`` and a ``conb_1`` that
ties the group's inputs, thirteen cells of the updated kit's allowed set.
Outputs are open. A spare flip-flop's clock joins a leaf net of the clock
that its neighbours use, directly or through its group's feed buffer (see
below), since a tied clock would leave an unclocked register; its data, scan
input and enables are tied. Every spare's name
starts with ``spare_``. Every standard cell of a level's own logic has a
complete group within 150 um (Manhattan distance between cell origins) on
the legalized DEF.

Databases
---------

``desp_lane_revc`` from desp_lane_eco, ``desp_lane_115_revc`` from
desp_lane_115, ``markab_desp_revc`` from markab_desp_revb and
``markab_desp_115_revc`` from markab_desp_115_revb. Each revision C top
holds its grade's revision C lanes and is timed and signed off on their
views. Levels and locked limits stay those of desp_lane, desp_lane_115,
markab_desp and markab_desp_115. The lanes change no function, so their
synthesis stays the reference for equivalence.

The ECO
-------

``eco/revc.mk`` (``make revc``, ``make revc GRADE=115``) runs each step on
the base's signed-off routed database.

#. Synthesis of the patched RTL with the updated kit's banned cells.
#. ``scripts/eco_roots.py`` compares the base's routed netlist with the new
   one, register by register and output by output, with registers and
   macro pins as cut points and scan held off. The ID reaches hrdata with no
   register on the way, and at 105 MHz only hrdata[4] and hrdata[8] change
   value, so every output that a tie cell reaches is a root as well
   (``scripts/tie_check.tcl`` lists them).
#. ``eco/revc_extract.tcl`` and ``eco/revc_patch.tcl`` copy the roots'
   fan-in cones into the database, sweep the dead logic and legalize the new
   cells in a window where fill gives way, every other cell locked.
#. ``scripts/spare_plan.py`` chooses the groups greedily until every cell
   of the level's own logic is covered, and packs each group into the free
   sites nearest its centre, wholly inside a placement region or wholly
   outside. Lane groups keep 10 um off the port registers in their rows and
   off every port path's wires, and no group sits under a clock net's li1
   or met1. ``eco/spares.tcl`` places the groups, ties their inputs and
   joins each spare flip-flop to a leaf of the clock root that its nearest
   register uses, the leaf with the nearest sink, counting 25 um for each
   spare already on it. Many of the top's groups stand in channels and
   beside the lanes, up to 1.2 mm from the nearest register; there a group
   whose flip-flops would take a branch longer than 50 um gets a clock feed
   buffer of its own (``spare_N_clkfeed``, ``clkbuf_4``) on the free sites
   nearest the leaf's nearest sink, so that the leaf takes one input pin
   and the buffer drives the long wire. Without them, the first routed top
   had leaves up to 1.4 mm longer and missed setup by 0.79 ns at 105 MHz and
   hold by 0.81 ns at 115 MHz.
#. ``eco/revc_route.tcl`` routes in a scratch session on the patched DEF,
   every other net held as special wiring, in two stages: first the patch's
   nets and the tie nets, with the spare flip-flops' clock pins off their
   leaves; then the leaves that take those pins, as one incremental edit in
   which each leaf keeps its wires and gains its branches. A held net whose
   li1 or met1 wire shuts in a new cell's pins is routed too, and each round
   releases the held nets that its violations name, until none touches a
   routed net. Nets of the lane's port paths and clock nets above the
   leaves are never routed again. ``scripts/def_splice.py`` takes each
   stage's routed nets into the DEF, and ``eco/revb_final.tcl`` writes the
   database that the flow's final report and GDS steps take.

The [frozen] table of each configuration, written by
``scripts/revb_frozen.py`` from the change list (``make revc-frozen``),
keeps ports, pins, pin order, outline, placement, the clock tree and every
routing layer against the base, with the patch's cells, the spares and every
net routed again under except. A revision C lane's abstract must equal its
base's, and its Liberty views are compared with the base's arc by arc
(``make revc-views-compare``, tolerance in the integration notes).

The metal-only ECO stage
------------------------

``eco/metal.tcl`` turns a changed netlist into a metal-only change of a
revision C database: revision bits move between the outputs of their tie
cells, the patch's gates take the nearest free spares of their masters, a
new register takes a spare flip-flop on a leaf of its clock and joins that
clock's scan chain after the nearest chain register, and the changed nets
are routed as above. The new netlist is synthesized with the spare mix alone
allowed. ``make metal-test GRADE=115`` tests the stage on a copy of
markab_desp_115_revc with the revision field set to 0x0221 and one planted
fix, a register that holds the interrupt line high for two cycles
(``tests/metal_eco``). The copy is a test of the stage; it is never signed
off and delivered as no database.


Revision D: the stop rule and the lock threshold's reset copy
==============================================================

Revision D mends two faults of the revision B tops, and of every released
top, that the top-level testbench found. A stop written in the first cycles
of an ingest, or after an early tlast or a discard, could lose samples or
leave ingest open for good, because the sequencer decided the close only in
the stop's own cycle and from a flag that lagged the port by two edges. And
the core's reset copy of LOOP's lock_threshold was 256, where the register
resets to 384. It also brings every SRAM address and mask pin within 0.5 ns
of slew (see "Timing estimates" in the integration notes).

Behaviour of record
-------------------

The Markab-DESP interface, section "Commands", gives the stop rule. Ingest
keeps a flag of its own, ``empty``, which is high while no sample of a frame
has transferred and no discard runs. While the core is stopped ingest
withdraws tready as soon as ``empty`` is high, and the sequencer closes
ingest at an edge where ``empty`` is high and tready was low in the cycle
before, so no beat transfers at the closing edge and tready can't rise at
it. A beat that transfers at the edge where tready falls starts a frame,
which then runs to its end. The decision holds in every cycle while the core
is stopped, so a stop written during a discard closes ingest when the discard
ends, and a start written before then cancels it. A clear written together
with the stop is taken once the empty ingest has closed. The reset copy of
lock_threshold in ``desp_cdc`` is 384.

The changes are patches (``eco/patches/revd``) applied after revision B's
slave patch, to ``desp_seq``, ``desp_ingest``, ``markab_desp`` and
``desp_cdc``. The registers ``started`` of the sequencer and ``ingest_beat``
of the top go, and ``clear_held`` of the sequencer is new.

Databases
---------

``markab_desp_revd`` is a functional ECO on ``markab_desp_revb`` and
``markab_desp_115_revd`` one on ``markab_desp_115_revb``, with the locked
limits of markab_desp and markab_desp_115 and the lanes and lane views of
their bases. Revision D keeps the released ID (0x4D44_0001), so software
cannot tell it from revision B.

The ECO
-------

``eco/revd.mk`` (``make revd``, ``make revd GRADE=115``) builds each one on
its base's routed database.

#. Synthesis of the patched RTL with the updated kit's banned cells gives the
   reference netlist for equivalence.
#. ``scripts/eco_match.py`` simulates the base's netlist and the patched
   one on 4,096 random patterns with equal values on registers, blocks and
   ports, and names the patched netlist's nets whose values equal a base
   net's. Only nets with no register of the changed units in their fan-in
   are matched, since random patterns can miss a change that shows on few
   input combinations, such as a state decode. The equivalence runs prove
   the result.
#. ``eco/revd_extract.tcl`` takes the fan-in cones of the changed registers
   (the sequencer's state, clr_addr and clear_held, ingest's tready and the
   reset copy's bit 7), down to registers, blocks, ports and matched nets.
   Without the matches the cone rebuilt the OR of all 128 fresh bits, and
   the first trial missed setup by 1.0 ns on it.
#. ``eco/revd.tcl`` copies the cones into the database as revision B's ECO
   does, with these additions. Registers whose synthesized name changed
   with their type take the new name. Each leaf and matched net reaches the
   patch through a buffer beside its driver, so that no kept net carries
   the patch's wires. The dropped registers leave their chains, which take
   their scan inputs. ``clear_held`` is stitched behind ``running`` in its
   chain. The base's wires are extracted, and each SRAM address or mask pin over
   0.35 ns gets a buffer beside it. Repair then sizes the patch for slew,
   capacitance and setup, with every other cell and net held.
#. ``eco/revc_route.tcl`` routes the changed nets with every other net held,
   in rounds that release the held nets that a round could not pass, as
   for revision C, and ``eco/revd_final.tcl`` reads the spliced DEF back and
   checks its wiring, timing and SRAM pin slew.
#. ``eco/revd_timing.tcl`` repairs the patch once more on extracted wires,
   with the base held, and routes what it changed.

The [frozen] table keeps ports, pins, pin order, outline, placement, the
clock tree and every routing layer against the revision B base. Its except
list (``make revd-frozen``) names the removed cells, the registers added to
or taken off a leaf net, and every net whose wiring differs from the base's.

Tests and checks
----------------

* The top-level testbench's runs ``stop_rule`` and ``lock_reset`` fail on
  revision B's RTL and pass on revision D's (``tb/README.rst``).
* ``make cdc-unit-revd`` runs the crossing's unit test on revision D, and
  ``make cdc-unit-released-fails`` shows that the released RTL fails it on
  the reset copy.
* ``make checks-revd`` runs the checks of revision B on a revision D top:
  no banned cell, scan flush, the gate-level four-state run, our own
  equivalence run, macro and pin places and clock arrival at every leaf
  against the base, the floorplan and scan check, flat timing and the
  [frozen] table's source.
