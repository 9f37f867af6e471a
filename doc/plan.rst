dpd_lse specification
=====================

dpd_lse is the sub-band least-squares estimator of the transmit predistorter.
For every block it captures 512 samples of the reference stream with the
time-aligned feedback, transforms the feedback and each of the K basis
functions of the reference with one 512-point FFT, keeps 128 in-band bins of
every spectrum, and folds weighted Gram and cross products of those bins into
exact 48-bit sums over up to eight blocks. Software loads the weight table,
starts a run and reads the sums over AHB-Lite. The block is hardened flat in
ASAP7 at 1228.8 MHz.

The ports, registers and the outcome of colliding requests are specified in
the dpd_lse interface. This document covers the
function, the arithmetic, the pipeline and the physical plan. The reference
model in ``model/`` is the executable form of the arithmetic below.

Parameters
----------

==============  =========  ==============================================
name            default    meaning
==============  =========  ==============================================
``NUM_BASIS``   5          K, number of basis functions, 3 to 5
==============  =========  ==============================================

The number of sums is E = K(K+1)/2 + K (9, 14 or 20).

Operation
---------

A run is ``BLOCKS`` folded blocks (1 to 8). Sums are cleared when a run
starts. For each block:

1. Capture, 512 cycles. Reference sample n (n = 0..511) is written to the
   capture buffer. Feedback sample m arrives with reference sample 4m and
   enters the FFT as position 4m of a 512-point frame, with zeros at the
   three positions after it.
2. Basis passes, K x 512 cycles. The capture buffer is read once for each
   basis function and the result streams through the basis generator into
   the FFT, frame after frame with no gap.
3. The FFT output is in bit-reversed order. Bins ``BIN_OFFSET`` to
   ``BIN_OFFSET`` + 127 (modulo 512) of every frame are written into the
   spectra store at address bin - ``BIN_OFFSET``.
4. The Gram lane folds one complex product a cycle. When a spectrum is
   complete in the store, its entries are queued and run in order, 128
   cycles each, with no idle cycle between entries.
5. After the last entry of the block has been added into the sums, the
   block is folded and the capture is armed for the next block.

After ``BLOCKS`` folded blocks the engine stops and sets ``DONE``.

Stream pairing
~~~~~~~~~~~~~~

Pairing follows the transfer order. After a core reset the capture unit is
unaligned and holds both treadys high. Beats taken alone are dropped, and
the first cycle with a transfer on both streams pairs reference beat 0 with
feedback beat 0. From then on reference beat 4m is the partner of feedback
beat m, counted in transfers, whatever the cycle in which either arrives.

Once aligned, the unit keeps a signed count D = 4F - R of the transfers
taken (F feedback, R reference) and drives both treadys from registers
computed a cycle ahead:

* ``ref_tready`` is high while D >= 0 (the reference is not ahead);
* ``fb_tready`` is high while D <= 0 (the next reference beat needs its
  partner, or the feedback is behind).

In normal flow D steps 3, 2, 1, 0, 3, ... and both streams are taken at the
rate of the reference, the feedback every fourth cycle. The unit accepts and
discards beats in this order whether or not a block is being captured, so a
source that cannot pause is never held between blocks and no old beat is
left waiting when the next block starts.

A block starts (pair 0) at the first cycle in which the capture is armed,
D = 0, and both streams transfer. During the 512 capture cycles every
reference beat and every fourth feedback beat must arrive in its cycle. A
tvalid that is low while its tready is high aborts the block. An aborted
block is not folded, the error counter and ``STREAM_ERROR`` are set, D
keeps counting, and the capture is armed again at once.

Arithmetic
----------

All samples are signed 16-bit I/Q in two's complement, with I in bits 15:0
and Q in bits 31:16 of a stream word.

``rnd(v, s)`` is convergent rounding of the integer v by s bits: q =
floor(v / 2^s), r = v - q 2^s; the result is q + 1 when r > 2^(s-1), or
when r = 2^(s-1) and q is odd, else q. ``sat16`` and ``sat18`` clamp to
the signed 16-bit and 18-bit range.

Basis functions
~~~~~~~~~~~~~~~

Frames are numbered from 0 in the order they enter the FFT. Frame 0 is the
zero-stuffed feedback Y. Frame k (k = 1..K) is basis function k:

=====  ====================  =====================================
frame  function              per sample
=====  ====================  =====================================
1      x(n)                  x
2      x(n) abs(x(n))^2      c2(x)
3      x(n-1)                x(n-1), with x(-1) = 0
4      x(n-1) abs(x(n-1))^2  c2(x(n-1))
5      x(n) abs(x(n))^4      c4(x)
=====  ====================  =====================================

For a sample with components I and Q:

* m2 = I^2 + Q^2 (unsigned, at most 2^31),
* g = rnd(m2, 15) (unsigned, at most 2^16),
* c2 = (sat16(rnd(I g, 15)), sat16(rnd(Q g, 15))),
* h = rnd(g^2, 15) (unsigned, at most 2^17),
* c4 = (sat16(rnd(I h, 15)), sat16(rnd(Q h, 15))).

FFT
~~~

The FFT is the radix-2^2 decimation-in-frequency signal-flow graph of 512
points in nine butterfly stages, with a twiddle multiplier after stages 2,
4, 6 and 8. The data X(q), q = 0..511, enter in natural order. With
P_p = 512 / 4^(p-1) for p = 1..5:

* stage 2p-1 (BF2I): in each block of P_p points, for q < P_p/2,
  a = X(q), b = X(q + P_p/2); out(q) = a + b, out(q + P_p/2) = a - b;
* stage 2p (BF2II, p <= 4): in each half-block of P_p/2 points, for
  r < P_p/4, a = X(r), b = X(r + P_p/4); in the upper half-block of each
  P_p block b is first multiplied by -j, that is (b_re, b_im) becomes
  (b_im, -b_re); out(r) = a + b, out(r + P_p/4) = a - b;
* twiddle after stage 2p (p <= 4): point q of each P_p block, with
  t = floor(q / (P_p/4)) and u = q mod (P_p/4), is multiplied by
  W = exp(-2 pi j e / P_p), e = u * bitrev2(t).

Every butterfly result is formed exactly in 17 bits and then scaled:
y = sat16(rnd(v, 1)) when bit s-1 of ``SHIFT_SCHED`` is set for stage s,
else y = sat16(v). The twiddle ROM holds W_re = round(32767 cos(2 pi e /
P_p)) and W_im = round(-32767 sin(2 pi e / P_p)), rounded to nearest, so
e = 0 gives (32767, 0). A twiddle product is y_re = sat16(rnd(x_re W_re -
x_im W_im, 15)), y_im = sat16(rnd(x_re W_im + x_im W_re, 15)).

Output position n (n = 0..511 in time) carries bin bitrev9(n). Without
rounding the graph equals the discrete Fourier transform, which the model's
own self-test checks.

Bins and spectra
~~~~~~~~~~~~~~~~

Bin b of frame f is in band when a = (b - ``BIN_OFFSET``) mod 512 < 128,
and is then stored as S_f(a) (Y(a) for f = 0). Spectrum slot f lives in
macro floor(f/2), in bits 31:0 for even f and 63:32 for odd f, as
{Q, I}, written with the bit mask.

While spectrum k is written, the lane reads older spectra, and with five
or six slots in three macros it can read the other half of the word being
written in the same cycle. The macro does not define that read, so the
store holds such a write for one cycle. One hold register is enough:

* outputs n and n + 1 with n even carry bins 256 apart, so at most one of
  them is in band;
* a pair of in-band writes in consecutive cycles (n odd) lies 3 x 2^m
  addresses apart, so it is never at the lane's next read address, and
  three in a row cannot occur.

The 18-bit clamp of C(k) cannot act for any Y that the FFT produces, since
the last stage leaves Y within -32767 to 32766. It is kept so that the lane
does not depend on that property.

Gram lane
~~~~~~~~~

Entries are taken in spectrum order. Spectrum k (k = 1..K) brings the
entries G(1,k), G(2,k), ..., G(k,k) and C(k), k + 1 of them. The entry
index e counts from 0 in that order; for K = 4 it runs G(1,1), C(1),
G(1,2), G(2,2), C(2), G(1,3), ... up to C(4) = 13.

For bin a of an entry the weight word of bin a gives Wg (unsigned 16 bits),
Wc_re and Wc_im (signed 16 bits each).

* G(i,k): A = (rnd(Wg S_k,re(a), 14), rnd(Wg S_k,im(a), 14)), which fits
  in 18 bits without clamping.
* C(k): A = (sat18(rnd(Wc_re Y_re - Wc_im Y_im, 14)),
  sat18(rnd(Wc_re Y_im + Wc_im Y_re, 14))).
* The product P = conj(S_i(a)) A (S_k for C(k)) is exact:
  P_re = S_re A_re + S_im A_im, P_im = S_re A_im - S_im A_re.

The 128 products of an entry are summed exactly in a bin accumulator and
the sum is added into the entry's 48-bit stored sum. A product component
fits in 35 bits, 128 bins add 7 bits and 8 blocks 3 more, so the 48-bit
sums never wrap.

Units and their boundaries
--------------------------

Every core unit runs on its own gated copy of clk_core and takes its own
synchronous, active-high reset copy ``rst``. Units with macros take
``scan_en``, which holds the macro enables low during shift. All boundary
signals are registered on the driving side.

Counters travel with the data as local copies: each unit keeps its own
12-bit frame count {frame[2:0], position[8:0]} and derives it every cycle
from its upstream copy by a constant offset, so no stage reads a shared
counter. A count is valid while the block runs, because the upstream count
then steps by one every cycle. Frames 6 and 7 mark no data.

``fft512`` (FFT)
  In: ``in_count[11:0]``, ``in_re[15:0]``, ``in_im[15:0]``,
  ``shift_sched[8:0]``. Out: ``out_count[11:0]``, ``out_re``, ``out_im``.
  out_count(t) = in_count(t - ``FFT_LATENCY``) and the data at out_count
  is output position out_count[8:0] of frame out_count[11:9]. The FFT
  runs every cycle while its clock runs and needs no start signal.

``capture`` and ``basis_gen`` (front end)
  Drive the FFT input: frame 0 during the capture, then frames 1..K back to
  back, then frames counting on (unused) until the FFT is stopped. Report
  ``block_start`` (pair 0 taken) and ``block_abort`` to the sequencer.

``bin_select``, ``spectra_store``, ``weight_table``, ``gram_lane``, ``gram_sums`` (back end)
  Take ``out_count`` and the FFT data. A spectrum is complete when its
  frame's last position has been written. ``block_folded`` is reported when
  the last entry of the block is in the sums.

Pipeline and latency
--------------------

L is counted from the cycle in which the capture buffer is read for sample
n of frame k to the cycle in which that sample's bin is written into the
spectra store. It must not exceed 554 cycles, because bin select and the
weight table are addressed from the read counter by a constant offset.

=========================================  ===============  ==================================
step                                       cycles           note
=========================================  ===============  ==================================
capture-buffer read and output register    2
unpack and delay select                    1
basis generator                            5 (7 at K = 5)   multipliers split over stages
FFT input register                         1
FFT structural delay                       511
FFT butterfly registers                    9
twiddle multipliers                        4 x 4
bin select and store write                 3                4 when the write is held
total                                      550              551 with a held write, K = 5
=========================================  ===============  ==================================

``scripts/measure_latency`` binds a probe into the top, runs the short case
and reports 550 to 551 cycles at K = 5. The feedback enters the FFT at the
same pipeline position as the basis generator's output.

Block timeline
~~~~~~~~~~~~~~

Counted from the edge T0 at which pair 0 is taken, at K = 5:

* frame k position 0 enters the FFT at T0 + 12 + 512k;
* capture-buffer writes fall on even cycles T0 + 2 to T0 + 512, reads of
  sample n of frame k on cycle T0 + 514 + 512(k - 1) + n, so the single
  port never sees both;
* the lane takes spectrum k's k + 1 entries as soon as it is complete;
  spectrum 4 brings five entries (640 cycles), 128 more than the next pass,
  and the lane runs without a break from there on;
* ``block_folded`` comes at T0 + 4533 and the capture is armed one cycle
  later.

The workload run of the testbench measures 4,542 cycles from pair 0 to
``DONE`` and spaces its blocks 4,550 cycles apart, against the limit of
4,600. At K = 4 a block takes 3,766 cycles and at K = 3 3,126.

Size and NUM_BASIS
------------------

The requirements ask for about 52,000 placed cells with NUM_BASIS set
within 3 to 5 after trial synthesis. Synthesis at K = 4 gave 44,583 cells
and placement 47,023 to 47,598 (runs p4 to p6, as the RTL settled). At
K = 5 synthesis gave 49,032 cells, placement 51,431 (run p7) and the final
placement 51,513 (run r2). We set NUM_BASIS = 5, which leaves 50 cycles of
the throughput margin and 3 cycles of the latency bound.

Clocking, gating and reset
--------------------------

Each unit has one root clock gate on clk_core (capture, basis, FFT, store,
weights, lane, sums, csr, and a run gate for the sequencer). The enable of
each gate comes from a register in the sequencer computed a cycle early
and is ORed with that unit's reset copy, so a synchronous reset reaches
every gated flop. Synthesis adds leaf gates on register banks with a shared
enable. The gate's test enable is ``scan_en``.

A gate is open only while its unit has work, which the idle-power target
rests on. The engine is idle from the end of the core reset (at most 24
clk_core cycles after ``rst_core_n`` rises) until ``START`` is written,
and again from 2 clk_core cycles after ``DONE`` is set until the next
``START``. While it is idle, with ``scan_en`` low:

* the run, capture, basis, FFT, store and lane gates are closed in every
  cycle, whatever the streams and the bus do;
* the csr, weights and sums gates are closed too, except while a register
  access is in flight: they may open from the address phase of an AHB-Lite
  transfer to the block until 2 clk_core cycles after its last data phase
  ends (``hreadyout`` high).

Stream beats offered while the engine is idle are discarded on the free
clock and open no gate.

An aborted block leaves the basis and FFT gates open for a flush. If A is
the clk_core edge at which the missing beat was due, both gates pass every
edge from A + 1 to A + 16 and then no edge up to the one at which the next
pair 0 is taken. In those 16 edges the capture unit's count, which rests at
frame 7 position 511 after an abort, is carried through the basis generator
into the FFT's count copies, so that when the clocks stop every copy reads
frame 6 or 7 and none holds a count of the aborted frame 0.

About 85 flops stay on the free clock: the reset pipeline and stretcher,
the gate-enable registers, the pairing count of the capture unit and the
core side of the bridge. The pairing count must run whenever the core is
out of reset, because beats are accepted and discarded in pair order even
with no run.

``rst_core_n`` is registered at the port, stretched to at least 16 cycles
and distributed as registered per-unit copies. The stream treadys are
cleared one stage ahead of the capture logic. ``rst_fab_n`` is the
fabric's HRESETn and is used directly in the fabric domain.

The clocks are asynchronous. Every crossing is in the register bridge: the
request, acknowledge, busy, core-reset and interrupt levels pass through
two-flop synchronizers, and the held address, data and read result are
sampled only while their handshake level says they are stable.

Release 1.1 changes the bridge so that nothing in it rests on the ratio of
the two clocks:

* After a fabric reset the fabric runs a flush with the core. ``flush``
  stays low until the core's ``flushed`` is seen low, rises until
  ``flushed`` is seen high, and falls again, and no request rises until
  ``flushed`` is seen low once more. The core raises ``flushed`` only while
  it sees ``flush``, is idle and sees the request low, so nothing that the
  reset cut is left in it. The synchronizer of ``flushed`` resets to 1, so
  every level the fabric acts on was set by the core after the reset. The
  four steps take at most 14 clk_fab plus 12 clk_core cycles.
* ``core_held`` replaces the stretched core reset on its way to the fabric.
  It is high from the internal core reset until the core side has re-armed.
  The fabric raises no request while it sees it, and ends only accesses
  that it has not raised. A raised request is always answered by the core:
  after a core reset, a request still up is answered with an error and not
  carried out. The request synchronizer is not reset, so the core sees at
  once after its reset whether a request is up.

Release 1.0 waited 7 clk_fab cycles after a fabric reset instead of the
flush handshake. That needed at least three clk_core edges in every
clk_fab cycle, which the clocks' frequencies gave (3.07) but their
independence does not promise.

Floorplan
---------

The core is sized from the synthesized netlist with every flop counted as
its scan flop, plus the taps and 2,735 um2 of macros, divided by 0.54, at
1.4:1 and snapped to 0.27 um rows and 0.054 um sites. For the K = 5 netlist
that is 8,177 um2 of cells and 117.6 um2 of taps, so the core is 169.1 x
121.0 um (53.9%). The core edges sit 2.16 um inside the die, on the common
grid of the rows and the M4 tracks, so that the macros' M4 pins, flush with
the core edges, lie on tracks. The die is 173.4 x 125.3 um. The outline was
fixed at RTL freeze in ``flow/floorplan.tcl``.

Data flows from west to east:

* the stream pins sit in the middle third of the west edge, and the capture
  buffer is flush with the south-west corner, pins facing east;
* the three FFT delay-line macros stand on the south edge in stage order,
  then the weight macro, all with their pins facing east toward their logic;
* the three spectra macros are stacked on the east edge (100.8 um of the
  121 um height), pins facing west toward the Gram lane;
* AHB-Lite and ``irq`` pins are in the east half of the north edge, scan
  pins in the west half, clocks and resets between.

Every pin edge has a channel of at least 14 um, so the rows there keep their
taps, and every macro has a halo.

Power grid
----------

M1 and M2 carry the rails, M5, M6 and M7 carry straps at a 5.4 um pitch,
and the block's supply pins are the M7 straps. M8 and M9 stay empty for the
top's grid. The macros' supply pins run on M4, so M5 and M6 straps cross
every macro. The vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um
for the deck's V6 spacing. Sign-off counts each SRAM at 2 mW.

Scan
----

Full scan, with synchronous resets only. Flops are swapped for SDFH after
the floorplan and stitched by location after the first global placement
into eight chains: ``scan_in[0..6]`` on clk_core flops and ``scan_in[7]``
on clk_fab flops, so no chain mixes clocks and none ends on a synchronizer's
first stage. ASAP7's SDFHx1 has only QN, so each chain inverts at every
flop. ``scan_en`` reaches every flop through a buffer tree and holds the
macro enables low.

Release 2.0: the 1474.56 MHz grade
----------------------------------

Release 2.0 is a second speed grade of the block, level ``dpd_lse_1475``,
for a transmit sample clock of 1474.56 MHz (678.17 ps), so that one engine
serves two chains at that rate. Its function is release 1.1's exactly: the
same model, NUM_BASIS = 5, the same macros, ports and register map, and the
release 1.1 testbench, run with clk_core at 678.17 ps. Every other figure
of this specification stands. Its sources are release 1.1's with the
grade's own modules in place of the ones it changes, so that releases 1.0
and 1.1 still rebuild as they were.

Stage budget
~~~~~~~~~~~~

On the worst path of release 1.0 at sign-off, clock-to-output, setup,
uncertainty, OCV and skew take about 141 ps of the period. At 678.17 ps
that leaves about 535 ps of logic inside a unit and about 510 ps between
units under different gates, where the gated branches add about 20 ps of
skew.

A root gate's enable is budgeted from the gate's own clock pin, which the
tree reaches about 200 ps before the registers: with the gate's enable
setup of about 85 ps, some 250 ps are left for the enable register's
clock-to-output and the NAND with the unit's reset copy, and nothing else
is on that path. The tree step places both beside the gate and takes off
any buffers that repair put on the path.

A stream input keeps 678.17 - 330 - 25 ps, less the capture flop's setup
(about 35 ps) and about 38 ps of early derate and skew against the
reference register, which sits on another gated branch: about 250 ps from
the port to its first register. Hold repair at 0 ps of minimum input delay
puts 90 to 115 ps of buffers on each stream input, so about 150 ps remain
for the handshake logic.

clk_fab is timed at three clk_core periods, 2,034.5 ps, for the reason that
release 1.0 gives. An AHB-Lite port path keeps 2,034.5 - 1,250 - 75 ps,
less the capturing gate's or flop's setup and the clk_fab tree, about
585 ps. Each crossing is bounded to one clk_core period, 678.17 ps. Scan
shift stays at 4 ns on both clocks. In the flow's own mode ``scan_en`` has
no outside budget, because both signed-off modes hold it constant and its
tree to about 10,400 pins has no room inside a 678.17 ps period.

What misses
~~~~~~~~~~~

Release 1.1's RTL, synthesized and placed at 678.17 ps with the grade's
constraints, scan flops, clock gates, 5% OCV and uncertainty, and SLVT
free up to the cap (run t1), misses by 26.9 ps after the placer's repair,
with 243 endpoints below zero, 14.2% SLVT and 57,310 cells. All of them
are in the multipliers: 233 in product stages, where one stage recodes or
selects the rows, reduces them and adds the result, and 10 in the sum
stages behind them:

=====================================  =========  =======  ===================================
class                                  endpoints  worst    start
=====================================  =========  =======  ===================================
twiddle products, multipliers 1 to 4   88         -26.9    coefficient register ``w_re``, ``w_im``
twiddle full sum                       2          -8.4     half sum ``imag_high``
Gram lane weighted operands            41         -25.6    weights, second spectrum operand
Gram lane conjugate products           29         -16.7    first spectrum operand
basis squares                          10         -22.3    ``u_capture.sample_re``, ``sample_im``
basis cubes                            34         -23.1    ``g_floor_re``, ``g_floor_im``
basis fifth-order products             39         -21.7    ``h_floor_re``, ``g_floor_square``
=====================================  =========  =======  ===================================

The butterflies, delay lines, sums, capture handshake, register file and
gate enables meet at placement once repaired. Much of the repair in t1 went
into ``scan_en``, which the flow's own mode timed with 330 ps of input
delay; with no outside budget there (run t2) the same RTL places at
+15.4 ps and meets sign-off by 23.5 ps, with the product stages still the
worst, at +15 to +22 ps placed.

Changes
~~~~~~~

Every product stage of the three multiplier units ends after its reduction
tree, with the partial products in carry-save form in the stage register,
and every receiving stage is built for the vectors it gets:

=========================  ===============================  =========================================
unit                       product stage                    receiving stages
=========================  ===============================  =========================================
twiddle multipliers        AND rows of the coefficient,     half sum: both products' rows of an
                           no recoding; a 24-bit sum and    output to one sum and carry pair;
                           an 18-bit carry vector           full sum: one 33-bit add; rounding as before
basis generator            rows of each square and          magnitude and x g, x h sums split at bit 16
                           product to four vectors          with the carry registered; round-up bits
                                                            from their own 16-bit sums
Gram lane                  radix-4 Booth rows, recoded a    weighted operand: six vectors to two, then
                           stage early, to three vectors    two halves, the upper with rounding and
                                                            clamp; bin accumulator in carry-save form,
                                                            resolved in the fold
Gram sums                  (none)                           48-bit add split at bit 24, carry registered
=========================  ===============================  =========================================

No vector is ever sign-extended on its own, since a vector alone has no
sign: each row's sign bit is inverted, one constant row per product makes
up the difference, and each vector is kept at the width of its final sum,
leaving out the bits that are zero for every input.

The operand that selects a product's rows is registered once for each
product, and in the lane once for each half of the rows, so that no
register bit drives more than one product's select logic. These copies are
the grade's register clones (Register clones).

A stage inside L costs a cycle of L and a cycle of the block; a stage
outside L costs a cycle of the block only. L has 3 spare cycles, which only
the basis generator may take, but the twiddle multipliers keep their 4
stages and the basis generator its 7, so L stays at 551. The lane gains one
stage and the sums one, so a block takes 4,556 cycles in the testbench,
against 4,600.

The butterflies, delay lines, capture handshake, register file and gate
enables are release 1.1's: once repaired at 678.17 ps they meet with the
rest (runs t1 and t2).

Clocks, resets and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.1's register bridge, AHB-Lite slave, reset
pipeline and register file unchanged. So it keeps their behaviour: the
bridge rests on no ratio between clk_core and clk_fab, a reset of either
domain alone behaves as the interface's Resets section states for release
1.1 (the flush handshake after a fabric reset, the core's held reset level
and its error answer to a request that a core reset left unarmed), and no
port accepts a transfer while the logic behind it is in reset. Every
crossing is release 1.1's: the request, acknowledge, busy, held reset,
flush and interrupt levels through two-flop synchronizers, and the held
address, data and result sampled only behind their handshake level. The
constraints bound each crossing to one clk_core period, now 678.17 ps; the
bridge's own timing does not rest on that bound, since the held fields are
stable for several cycles of both clocks. ``make grade-bridge-proof`` runs
release 1.1's two-clock proof of the bridge on the grade's sources.

Outline
~~~~~~~

The grade's floorplan is derived as release 1.0's: the core is sized from
the grade's own synthesized netlist with every flop counted as its scan
flop, plus taps and macros, at 54% and 1.4:1, with the same edges, pin
order and macro arrangement scaled to the new outline. The height is a
whole number of 8-row grids and the width 8n + 4 sites, so that the east
edge, where the spectra stack stands flush, falls on the M3 and M5 tracks
as in release 1.0; of the outlines next to the ideal one, the nearest to 54%
with its aspect within 1% of 1.4 is taken. At the grade's RTL freeze the
netlist had 55,827 cells and 12,888 flops (runs g1 and s9: 58,527 placed
and 62,015 routed, against an estimate of about 56,000 placed), which gives
a core of 179.928 x 127.440 um at 53.96% and a die of 184.248 x 131.760 um,
11.7% larger than release 1.1's. The stream pins start 15.12 um
above the capture buffer, inside the middle third of the west edge, so
that every pin keeps a 14 um channel. The outline is fixed at the grade's RTL freeze, and its die area
then becomes a goal of the grade's sign-off. The grade is not a drop-in
for release 1.1's outline.

Release 2.1: area and power recovery of the grade
-------------------------------------------------

Release 2.1 is a second spin of the 1474.56 MHz grade (level
``dpd_lse_1475``) with the function, ports, registers, macros, clocks and
targets of release 2.0, and less area and power. Its sign-off
configuration is ``dpd_lse_1475_r21``, with the grade's limits. It adds two
goals, both
measured by sign-off on the workload test at TT: standard-cell power (clock,
sequential and combinational together) at most 26.0 mW, 15% below release
2.0's 30.68 mW, and standard-cell area at most 9,450 um2, 8% below release
2.0's 10,278 um2. The SRAMs' figure is not part of either goal, and a saving
there counts only where a macro is enabled in fewer cycles. Sign-off holds
the total, 76.0 mW, with the SRAMs' 49.95 mW of release 2.0 in it. Its
sources are
release 1.1's with a patch of its own on three FFT modules
(``grade21/rtl.patch``), so that releases 1.0, 1.1 and 2.0 still rebuild as
they were.

Where release 2.0's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown of run s9 by unit and kind of cell (run record "Power of
release 2.0 by unit and kind") gives:

==============  =====  =====  =========
kind            cells  mW     area, um2
==============  =====  =====  =========
flops           12888  13.89  4,709
tree buffers     1281   7.37    347
combinational   41981   7.60  4,586
clock gates       834   0.84    219
repair buffers   1769   0.57    160
hold buffers     2809   0.42    237
==============  =====  =====  =========

Three items make up most of what can be recovered:

* The carry-save stages of the twiddle multipliers, basis generator, lane
  and sums hold 4,584 flops and take 5.90 mW in them. Release 1.1's RTL met
  sign-off at 678.17 ps by 23.5 ps once ``scan_en`` had no outside budget in
  the flow (run t2), with 2,389 fewer flops, 12% less cell area and 3.7 mW
  less at full load than the grade's RTL in the same flow (run t3), at an
  SLVT share of 16.6% against a cap of 32%.
* The FFT's flop delay lines of 32, 16 and 8 samples (``u_delay4`` to
  ``u_delay6``) shift all 1,792 of their flops at every edge, and those
  flops take 2.74 mW. Each sample is only written once and read once.
* The clock tree has one buffer for every ten sinks. Its leaves aim at a
  clock-pin slew of 37.5 ps at SS, so 683 of its 1,136 leaf buffers drive
  seven registers (tree step of run g1), and most leaf gates that synthesis
  put on a bank of six or seven registers have a buffer of their own behind
  them. The lane's part of the tree alone is 412 buffers and 2.56 mW, more
  than its 2,255 flops take. Sign-off allows 60 ps of clock-pin slew at TT,
  and release 2.0 has 34.4 ps.

Changes
~~~~~~~

* The twiddle multipliers, basis generator, Gram lane and sums are release
  1.1's again. L is back to 550 to 551 cycles and a block to 4,552 cycles
  in the testbench.
* A flop delay line of D = 8 samples or more is a ring: an input register,
  D - 2 words of 32 bits written in turn by a pointer, and an output
  register that loads, at each edge, the word that the same edge
  overwrites. Only three words load in a cycle, so synthesis gates the
  clocks of each word by its write enable, with five leaf gates to a word
  (seven, seven, six, six and six registers, as far as one ``ICGx1``
  drives). The 250 ring gates and 45 gates of the memory delay lines are
  295 leaf gates in the FFT, which had none, and each of their clock pins
  toggles in every FFT cycle. One gate to a word would need a larger gate
  and a limit on the bits behind it in synthesis settings that every
  release shares, so we keep five. Each sample still comes out
  exactly D cycles after it went in, so the butterflies, counts and L are
  unchanged. Lines of 4, 2 and 1 samples stay shift registers, where a ring
  saves nothing. The pointer is reset with the FFT's reset copy, so that
  four-state simulation leaves reset with a known pointer.
* In each memory delay line the first sample of a word pair is loaded only
  at the edge before the write, and the read word only at the edge after
  the read, and the output takes the upper half straight from the read
  word. This saves 32 flops and half the loads of 96 others per line.
* The clock tree's leaves aim at 55 ps at SS (about 40 ps at TT), which
  allows more registers per leaf buffer.
* Each gated branch of the tree starts with a ``BUFx4`` in place of the
  ``BUFx16f`` of the tree's root. With 55 ps leaves, 390 leaf gates of six
  or seven registers drove a ``BUFx16f`` each (run t5).

The first estimate of the gains, from release 2.0's breakdown and runs t2
and t3, gave about 23.9 mW and 9,010 um2; it left out the larger clock trunk
and counted the tree's saving twice (the lane's buffers go with the lane).
Measured by unit, freeze run g2 against run s9 (run records "Power of
release 2.0 by unit and kind" and "Power of release 2.1 by unit and kind"):

==================================================  ==========  ==========
units                                               mW          um2
==================================================  ==========  ==========
lane, basis generator, twiddle multipliers, sums    -3.89       -1,253
flop delay lines 4 to 6 (rings)                     -2.13       +148
memory delay lines 1 to 3                           -0.35       -31
clock trunk (more gated branches)                   +0.54       +18
all other units                                     +0.01       -37
total                                               24.86       9,123
==================================================  ==========  ==========

The tree settings alone (trials t7 against t6) save 1.02 mW and 235 um2,
spread over the units. Against the goals this leaves 1.14 mW and 327 um2,
with glitch power not counted.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

The data paths of the rings start and end at registers of one FFT delay
line, under the FFT's unit gate, and leave the butterflies' paths as they
were: the butterfly still writes one input register and reads one output
register. The new paths are these:

* Pointer to output register: the pointer's low bit selects among 32 x 15
  pairs of inputs, so it is buffered in about three levels (45 ps at SS),
  and a 30-to-1 selection is five levels (about 125 ps). With about 50 ps
  of clock-to-output and 30 ps of setup this is about 250 ps of the 535 ps
  that a stage inside a unit has.
* Input register to the words: one bit drives 30 data pins, two buffer
  levels (about 40 ps).
* Pointer to the word gates: a compare of five bits that drives the
  enables of a word's five gates, and the gate's enable setup (about
  85 ps), from a register whose clock arrives with the registers' while the
  leaf gates sit a level above them.
* Stage count to the memory delay lines' gates: bit 0 of the stage's count
  register drives the enables of 15 leaf gates per line (the read word and
  the first sample), with the same budget.
* Unit gates: with ``BUFx4`` at the head of each gated branch, the tree
  reaches the unit gates about 250 ps before the last register (tree step
  of run g2), against about 200 ps in release 2.0. The enable register's
  path to its gate then has about 678 - 250 - 85 - 25 = 318 ps less the
  early and late derates, for about 45 ps of clock-to-output and the NAND
  with the reset copy, and nothing else is on it (specification, Release
  2.0, Stage budget).

Outline
~~~~~~~

The outline is derived from release 2.1's netlist as the grade's was, at
54% and 1.4:1 on release 1.0's row, site and track grids with the same
edges, pin order and macro arrangement. Where neither grid next to the
ideal height has a width near the ideal area within 1% of the aspect, every
width of those two grids within 1% of the aspect is tried and the one
nearest 54% is taken. Release 2.1's netlist gives a core of 170.856 x
123.120 um (456 rows of 3,164 sites) at 53.60% and 1.388:1 and a die of
175.176 x 127.440 um, 22,324.4 um2, 8.0% smaller than release 2.0's. It is
fixed at release 2.1's RTL freeze, and its die area is then a goal of its
sign-off. Release 2.1 is not a drop-in for release 2.0's outline, so the
top needs its new abstract.

Register clones
~~~~~~~~~~~~~~~

The operand copies of release 2.0 go with its carry-save modules. Release
2.1 has release 1.1's registers in those units and clones none (run record
"Register clones of release 2.1").

Release 2.2: spare cells
------------------------

Release 2.2 is release 2.1 with spare cells in its base layers, so that a
later fix can change metal and vias only. Its RTL, constraints, outline,
pins, macro placement, power grid and flow settings are release 2.1's; the
spares are added in the layout only, and its sign-off configuration
``dpd_lse_1475_r22`` holds release 2.1's three goals (``power_mw`` at most
76.0, ``cell_area_um2`` at most 9,450 with the spares in, ``die_area_um2``
at most 22,325) and proves ports, pins, pin order and outline unchanged
against release 2.1's final layout, so that it drops in for release 2.1.

Spare plan
~~~~~~~~~~

The plan follows from the block's own cell mix and the clock period, not
from any one fix.

*Reach.* A fix most often puts a gate in series with existing logic, in
front of a register or behind one. We require that a path with a fifth of
the period spare (135.6 ps at SS) can take one spare gate. In release 2.1's
sign-off at SS, 7,438 of the 10,249 clk_core register inputs (72.6%) have
that much. Of the others, 1,587 are in the FFT, 471 in the Gram lane and
449 in the basis generator; a fix there needs a group within about 10 um,
or it is not a metal-only fix. An x1 spare gate of the AO21 class takes
about 33 ps at SS in LVT and 42 ps in RVT with a short wire, which leaves
about 100 ps in LVT for the detour: the net from the old driver to the
group and the net from the group back to the old load. In the SS Liberty an
x1 output's delay rises by about 6.4 ps a fF of load, and the flow's wire
model gives 0.173 fF and 32 ohm a um, so a wire of L um behind an x1 costs
about 1.1 L + 0.0028 L^2 ps. Two nets of up to L each within 100 ps give L
= 40 um. That leaves out the slew at the end of such a wire (117 to 124 ps
at SS), which slows the gate behind it. Timed insertions into release 2.2's
first layout (review row K1) put an RVT ``AOI21x1`` 40 um away from a path
with 139.3 ps of slack 7.5 ps short, a ``NAND2x1`` 16.2 ps and an
``AO22x1`` 40.8 ps short. We therefore make the spare logic LVT and require
a group of every spare kind within 35 um of every point of the core's rows,
measured as the Manhattan distance from the point to the spare.

*Spacing.* Groups sit at the centres of a grid of tiles over the core, 6
columns of 28.48 um by 4 rows of 30.78 um, so that a tile's farthest point
is 29.6 um from its centre. A centre that falls on a macro or its halo
moves to the nearest point of the tile with standard-cell rows; a tile with
none drops its group. The margin between 29.6 and 35 um covers such moves.
The clk_fab spares go only to the 4 groups that are nearest to the most
clk_fab flops, since every clk_fab flop of the block sits by the bridge and
the AHB slave, and clk_fab spares spread over the core stretched the
clk_fab tree (run k1: mean latency at SS 218 ps against release 2.1's 144
ps). Their reach is measured from each clk_fab flop. A check on the final
layout measures the worst distance for each kind.

*Count.* About 1% of the cells: release 2.1 has 57,109 placed cells. 24
groups of 22 and 3 more in each of the 4 groups by the fabric logic make
540 spare cells (0.95%).

*Kinds* follow from what a fix to this block is made of: its registers (18%
of its cells are flops), its clock gating (99% of clk_core flops sit behind
leaf gates), two-input and AOI/OAI logic, and buffers for hold.

==========================  ======  ===================================================
kind                        count   cell and reason
==========================  ======  ===================================================
clk_core flops              3       ``SDFHx1``, scanned; a register of up to three bits or
                                    a two-flop synchronizer with a register
clock gate                  1       ``ICGx1``, tied off
two-input gates             7       2 ``NAND2x1``, 2 ``NOR2x1``, ``AND2x2``, ``OR2x2``,
                                    ``XOR2x2``
inverters                   2       ``INVx1``
AOI/OAI and mux             4       ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``AO22x1``
                                    (a mux with one inverter)
buffers and hold            3       ``BUFx4`` for a longer net, 2 ``BUFx2`` for hold; the
                                    kit's delay cells are ``xp`` sizes, which the flow
                                    never uses, and hold repair uses ``BUFx2``
ties                        2       ``TIELOx1`` and ``TIEHIx1``
clk_fab flops               2       ``SDFHx1``, scanned, in the 4 groups by the fabric
                                    logic; a two-flop synchronizer in one group
clk_fab clock gate          1       ``ICGx1``, tied off, in the same 4 groups
==========================  ======  ===================================================

Gates, buffers, clock gates and ties are LVT, for the reach above. Flops
are RVT, as 8,652 of the block's 10,415 flops are.

A hold fix beside a macro input is not always possible: a ``BUFx2`` 9.8 um
from an input of the third spectra store (M4, west edge) adds 29.3 ps of
hold at FF and costs 75.6 ps of setup at SS, and that macro has 14 inputs
with less than 100 ps of setup slack (review row K7).

*Ties.* Every input of a group's spares is tied to the group's
``TIELOx1``, but the clock, scan input and scan enable of a flop. The
``TIEHIx1`` output is left open for a fix to use, as are all spare
outputs. Spare gates, clock gates and ties are marked dont_touch, so that
repair neither sizes nor buffers them.

*Clocking.* Spare flops hang on their clock's tree with the data input
tied low. The tree builder
builds and balances their clock pins as it does the block's own, so a
register that a fix makes from them gets a built leaf, and each holds 0
from its first clock edge. They cost the clock power of 80 flop clock pins
(72 of clk_core, 8 of clk_fab) and their share of the tree (figures
below). The first layout of release
2.2 (run k1) hung them behind a closed spare clock gate of their clock
instead, to save that power. A flop that is never clocked keeps whatever
state it powered up in, so sign-off's equivalence could not decide the
next state of the 46 spare flops that drive a functional flop's scan
input, and the 48 scan inputs and outputs behind them were timed in no
mode. Tying their clocks off has the same fault, and a fix would then have
to hang the flop on a leaf net that was not built for it. The spare clock
gates have every input tied low. A fix that needs a
clock gate moves its clock pin onto a nearby leaf net of its clock and its
output onto the flops it gates.

*Scan.* Spare flops are scanned and join the chains of their clock when
the chains are stitched by place, so that a register that a fix makes
from them is in a chain at once and the chains need no change. No chain
ends on a spare flop, since a fix may make it a synchronizer's first stage
or a register that drives a port. The block's own flops keep full scan in
eight chains, none mixing clocks, none ending on a synchronizer's first
stage.

*Placement.* The spares are created after global placement, as one
cluster at each group's centre, before the chains are stitched; the
detailed placer then legalizes them with the rest. The flops stay free for
the tree builder, and every other spare is marked dont_touch.

*Figures.* The spares' count, area and power are reported apart from the
function's, and the function's utilization (release 2.1's 53.60%) beside
the total.

Release 2.3: every core reset sets CORE_RESET_SEEN
---------------------------------------------------

Release 2.3 is release 2.2 with a fix on spare cells that changes only
metal and vias (level ``dpd_lse_1475_r23``). It closes the case that
release 1.1 left open (interface, Resets): with no access in flight, a
core reset at clk_fab below about a sixteenth of clk_core could pass
without the fabric sampling ``CORE_IN_RESET``, so ``CORE_RESET_SEEN`` and
its interrupt stayed clear. The requirements make the two clocks
asynchronous, so the fix rests on no ratio.

Change
~~~~~~

The level that the bridge sends to the fabric (``core_held``) is high while
the bridge's core side is in reset, while the stretched core reset lasts,
until the core side has re-armed, and now also until the core has seen,
through a new two-flop synchronizer into clk_core, that the fabric's own
synchronized copy of the level (``CORE_IN_RESET``) was high after the core
reset began:

* ``reset_shown`` (clk_core): cleared by the bridge's core reset, set once
  the synchronized fabric copy is seen high, and kept until the next core
  reset. ``core_held`` is high while ``reset_shown`` is low.
* ``u_shown_sync`` (clk_core, two flops, no reset): the fabric's
  ``CORE_IN_RESET`` (the output of the fabric's synchronizer of
  ``core_held``) into the core clock. It is the block's one new crossing,
  from clk_fab to clk_core, a level held until the core has seen it.

The fabric samples ``CORE_IN_RESET`` high at a clk_fab edge after each
core reset begins and ``CORE_RESET_SEEN`` is set at the next edge, except
in two cases that release 2.4 closes (below). Let E0 be the first clk_core edge that samples
``rst_core_n`` low. While clk_fab runs and no fabric reset falls in
between, ``CORE_RESET_SEEN`` is set no later than 2 clk_core cycles and 4
clk_fab cycles after E0. A ``FAB_STATUS`` write of 1 leaves it set when
``CORE_IN_RESET`` is 1 in the write's data phase. A second core reset
before the fabric has seen the first clears ``reset_shown`` again and
keeps the level up, so the fabric sees at least one high level after the
second reset begins; the two may set ``CORE_RESET_SEEN`` once. After
power-up ``CORE_RESET_SEEN`` reads 1 once the fabric has left reset,
whichever reset ends first.

A fabric reset clears ``CORE_RESET_SEEN`` and the fabric's synchronizers,
but not ``u_shown_sync``. A core reset that the fabric had already sampled
before its own reset may therefore leave no trace after it: at the
specified clocks, one whose E0 lies more than about 16 clk_core cycles
before the fabric reset's first edge. If clk_fab stops, the level stays
high; nothing on the core side waits for it.

``u_shown_sync`` may hold a copy that the fabric took before the core
reset, so the core can count the level as shown before the fabric has
sampled it. Where clk_fab is slower than about a nineteenth of clk_core,
release 2.3 loses a core reset in two cases, and ``CORE_RESET_SEEN`` and
its interrupt stay clear:

* At power-up, with the fabric's synchronizer of the level at 1 (as a
  flop may power up, or scan leave it) and clk_fab's first edge after the
  stretched reset.
* A core reset that comes while the fabric's copy still shows the one
  before, followed by a fabric reset whose first edge comes before the
  fabric has sampled the level again.

Seen by the fabric, ``CORE_IN_RESET`` lasts from the internal core reset
until the core has re-armed and has seen the fabric's copy high. With no
access in flight and no fabric reset within the level, it is seen for at
least 2 clk_fab cycles at any ratio; a fabric reset can cut that to one.
Let R1 be the first clk_core edge that samples ``rst_core_n`` high (E0 + 1
for a one-edge pulse). The level ends at the later of R1 + 19 clk_core
cycles and about E0 + 6 clk_core + 3 clk_fab cycles. At the specified
clocks the fabric's copy is high before the stretched reset ends, and the
level ends as in release 2.2, 3 clk_core cycles after the stretched
reset.

Access in the first cycle after a core reset ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access to the core window accepted in the first clk_fab cycle after the
core leaves reset is raised only if the fabric does not yet see
``CORE_IN_RESET``; otherwise it completes with ERROR and has no effect.
Where clk_fab is slow enough that the whole core reset falls between two
of its edges, the fabric may not see the level before it raises the
access. The core, re-armed, then carries the access out and answers it
normally, and the fabric completes it with the core's answer while it
already sees ``CORE_IN_RESET``: a raised request is never ended early
(release 1.1). ``CORE_RESET_SEEN`` is set all the same. Either way the
access is carried out at most once and its response says which.

What changes
~~~~~~~~~~~~

Ports, registers' names and reset values, the register map, the streams,
latency and throughput are release 2.2's. Three clk_core registers and a
few gates are added, all mapped onto spare cells of release 2.2, and the
fix changes no base layer (run record "Release 2.3's metal-only ECO").


Release 2.4: a core reset is counted only from fresh samples
------------------------------------------------------------

Release 2.4 is release 2.2 with a fix on spare cells that changes only
metal and vias (level ``dpd_lse_1475_r24``), and it supersedes release 2.3.
It keeps release 2.3's rule that the level stays up until the fabric has
taken it, but counts the level as taken only from samples that the fabric
took after the core reset, so that the two cases of release 2.3 are closed
at any ratio of the clocks.

Change
~~~~~~

The core can no longer learn from a copy of the level whether the fabric
has sampled it since the reset, since the copy may stand from before. The
bridge therefore runs a handshake with the fabric instead of
``u_shown_sync``:

* ``ask`` (clk_core, reset to 0): out of reset, with the stretched reset
  over, the core asks for the answers 0, 1, 0 and 1 in turn, each once the
  answer before is seen. ``asked_once`` and ``reset_shown`` (clk_core,
  reset to 0) count the answers of 1, and ``reset_shown`` is set by the
  second. ``core_held`` is high while ``reset_shown`` is low.
* ``u_ask_sync`` (clk_fab, two flops, no reset): ``ask`` into clk_fab.
* ``answer`` (clk_fab, no reset): takes the synchronized ``ask`` only at a
  clk_fab edge out of fabric reset at which the fabric's copy of the level
  (``CORE_IN_RESET``) is high, which is the edge at which
  ``CORE_RESET_SEEN`` is set.
* ``u_answer_sync`` (clk_core, two flops, no reset): ``answer`` into
  clk_core.

The copy of the level is high only two clk_fab edges out of fabric reset
after the edge that sampled the level, and ``u_ask_sync`` sampled ``ask`` at
that same edge. Samples taken before the core reset can change ``answer``
at most twice, so the fourth answer comes from ``ask`` high after the
reset, with the level high and taken through two edges without a fabric
reset, at an edge that set ``CORE_RESET_SEEN``. This holds at any ratio of
the clocks, from any power-up state of the synchronizers, where the
fabric's copy stays high from one core reset into the next, and across
fabric resets, which hold the answer where it is. The two new crossings
are ``ask`` into clk_fab and ``answer`` into clk_core, each a level held
until the other side has answered it.

The fabric samples ``CORE_IN_RESET`` high at a clk_fab edge after each
core reset, with a copy sampled after the core reset, and
``CORE_RESET_SEEN`` is set at that edge. While clk_fab runs and no fabric
reset falls in between, it is set no later than 2 clk_core cycles and 4
clk_fab cycles after E0. A ``FAB_STATUS`` write of 1 leaves it set when
``CORE_IN_RESET`` is 1 in the write's data phase. A second core reset
before the fabric has answered the first clears the count and keeps the
level up, and the two may set ``CORE_RESET_SEEN`` once. After power-up
``CORE_RESET_SEEN`` reads 1 once the fabric has left reset, whichever reset
ends first.

A fabric reset clears ``CORE_RESET_SEEN`` and the fabric's copy of the
level. A core reset whose fourth answer the fabric gave before its own
reset may leave no trace after it. Any other sets ``CORE_RESET_SEEN`` no
later than 4 clk_fab cycles after the fabric reset ends, or 2 clk_core and
4 clk_fab cycles after E0, whichever is later. If clk_fab stops or the
fabric stays in reset, the level stays high.

Seen by the fabric, ``CORE_IN_RESET`` lasts from the internal core reset
until the core has re-armed and counted the answers, and at least 2
clk_fab cycles where no fabric reset falls within the level. Release 2.5
ends the level earlier (below).

What changes
~~~~~~~~~~~~

Ports, registers' names and reset values, the register map, the streams,
latency and throughput are release 2.2's. Five clk_core and three clk_fab
registers and seventeen gates are added, all mapped onto spare cells of
three groups of release 2.2, and the fix changes no base layer (run record
"Release 2.4's metal-only ECO"). The spares left keep every kind within
35 um of every point of the rows.


Release 2.5: the level ends as in release 2.3
---------------------------------------------

Release 2.5 is release 2.2 with a fix on spare cells that changes only
metal and vias (level ``dpd_lse_1475_r25``), and it supersedes release 2.4.
It keeps release 2.4's rule that the level stays up until the fabric has
taken it from a sample that follows the core reset, and it ends the level
as release 2.3 did after a core reset that meets no earlier one.

Handshake
~~~~~~~~~

The bridge now also takes the core reset's port register (``rst_port`` of
``core_reset``), which is set from the clk_core edge after E0 up to R1.
Let E0 be the first clk_core edge that samples ``rst_core_n`` low and R1
the first that samples it high again (E0 + 1 for a one-edge pulse).

===============  =========  ===========================================================
Register         Clock      Use
===============  =========  ===========================================================
``port_seen``    clk_core   the port register one edge later
``ask``          clk_core   the answer that the core waits for
``one_change``   clk_core   the next change of the answer ends the handshake
``reset_shown``  clk_core   the fabric has taken the level since the core reset
``answer``       clk_fab    ``ask`` as the fabric took it with its copy of the level high
===============  =========  ===========================================================

None of them has a reset. ``u_ask_sync`` and ``u_answer_sync`` carry
``ask`` into clk_fab and ``answer`` into clk_core as in release 2.4, and the
fabric side is release 2.4's: ``answer`` takes the synchronized ``ask`` only
at a clk_fab edge out of fabric reset at which its copy of the level
(``CORE_IN_RESET``) is high, the edge at which ``CORE_RESET_SEEN`` is set.
A change of ``answer`` therefore comes from ``ask`` and the level as the
fabric sampled them at one clk_fab edge. No crossing is added: the port
register and ``port_seen`` are clk_core registers, and ``ask`` and
``answer`` cross through release 2.4's synchronizers under release 2.4's
constraints.

* While the port register is set, ``reset_shown`` is cleared, and
  ``one_change`` is set if the handshake of the core reset before had
  ended when the port register rose (``reset_shown`` was set), and cleared
  otherwise.
* At R1 + 1, the first clk_core edge after the port register falls, the
  core sets ``ask`` opposite to the answer that it sees.
* When the core sees the answer equal to ``ask``, the answer has changed
  since R1 + 1. With ``one_change`` set, that change ends the handshake
  and sets ``reset_shown``. Otherwise ``one_change`` is set and ``ask``
  turns over, and the next change ends it.

After a handshake that ended, the answer equals ``ask`` and every sample on
its way to the fabric carries that ``ask``, so the first change after R1 + 1
comes from a sample taken after R1. Where the core reset began before the
handshake of the one before had ended, one sample taken before the reset
can still change the answer, and the second change comes from a sample
taken after R1. The bridge proof checks this at any ratio of the clocks
and across fabric resets (run record "Release 2.5's bridge").

The one-change path rests on ``reset_shown``, the bridge's own record that
the handshake before has ended. After power-up or a scan test that record
and the synchronizers may hold any value, so the first core reset after
them can end its level on a sample that was already in the synchronizers.
``CORE_RESET_SEEN`` is still set at the clk_fab edge at which the answer
changes, after that core reset, but from a copy of the level that may be
older than it. The same registers start unknown in a four-state netlist
simulation and stay so, where the RTL's ``if`` statements take an unknown
as false, so such a simulation must give them a start value.

The level that the bridge sends to the fabric is high while the port
register is set, while the stretched reset lasts, until the core side has
re-armed, and until ``reset_shown`` is set.

Timing
~~~~~~

After a core reset that begins once the handshake of the one before has
ended, the level falls no later than the later of R1 + 19 clk_core cycles
and R1 + 5 clk_core + 3 clk_fab cycles, and the fabric may see it for up to
3 more clk_fab cycles. At the specified clocks it falls at R1 + 19, as in
releases 2.2 and 2.3. For a one-edge core reset, R1 + 5 clk_core + 3
clk_fab is release 2.3's E0 + 6 clk_core + 3 clk_fab. The core asks the
fabric only from R1 + 1, so that the change that ends the handshake comes
from a sample taken after the last edge that left the port register set,
as check 5 of the bridge proof requires of every such edge. For a core
reset of P edges the level may therefore fall up to P - 1 clk_core cycles,
and at most about 3 clk_fab cycles, after release 2.3's E0 + 6 clk_core +
3 clk_fab where clk_fab is slower than about a fifth of clk_core. Every
end that the bench run ``core_reset_end`` measured (core resets of 1 to 40
edges, clk_fab up to 64.5 clk_core periods) lies within release 2.3's
figure. With core resets of 40 to 300 edges at clk_fab 12 to 64.5 times
slower than clk_core, 132 of 192 ends fall after it, by up to about 2
clk_fab cycles (``make r25-reset-end-long``): release 2.5 does not meet
release 2.3's figure there.

A core reset that begins while the level of the one before is up and its
handshake has not ended needs the second change, and its level falls no
later than the later of R1 + 19 clk_core cycles and R1 + 8 clk_core + 6
clk_fab cycles.

``CORE_RESET_SEEN`` is set at the clk_fab edge at which the answer changes,
and the level is high at the fabric for at least 2 clk_fab cycles where no
fabric reset falls within it. A fabric reset clears ``CORE_RESET_SEEN``. A
core reset whose handshake ended before the fabric reset may leave no
trace after it. Any other sets ``CORE_RESET_SEEN`` no later than 4 clk_fab
cycles after the fabric reset ends, or 2 clk_core and 4 clk_fab cycles
after E0, whichever is later. If clk_fab stops or the fabric stays in
reset, the level stays up.

What changes
~~~~~~~~~~~~

Ports, registers' names and reset values, the register map, the streams,
latency and throughput are release 2.2's. Release 2.4's ``asked_once`` gives
way to ``port_seen`` and ``one_change``, and the fix is mapped onto spare
cells of release 2.2 with no change to a base layer (run record "Release
2.5's metal-only ECO").

