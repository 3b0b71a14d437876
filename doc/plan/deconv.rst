Deconvolution
=============

The ``deconv`` unit passes both 512-sample green waveforms of one input set
through a 24-tap kernel and writes the results to the deconvolved memory of one
output set. It reads the raw memories of set ``in_set`` and writes ``u_dcv_0`` or
``u_dcv_1`` (set ``out_set``), channel 0 (green shallow) first and channel 1
(green deep) second. The filter runs on an output-stationary array of N MAC
columns, where N is the parameter ``MAC_COLUMNS``. Every value of N from 8 to 16
is supported, and the top level sets 8 (the specification, section Size).

Ports
-----

The ports of ``deconv`` are listed in the following table. Every output of a
memory bundle is zero in any cycle in which the unit does not access that
memory.

============  =====  ======  ===============================================================
Port          Dir    Width   Function
============  =====  ======  ===============================================================
``clk``       in     1       core clock
``rst_n``     in     1       core reset, active low
``scan_en``   in     1       scan shift, opens the clock gates
``start``     in     1       starts a shot, taken only while the unit is idle
``in_set``    in     1       raw memory set read by the shot, sampled with ``start``
``out_set``   in     1       deconvolved memory set written by the shot, sampled with ``start``
``done``      out    1       one-cycle pulse after the last write of a shot
``kernel``    in     384     24 coefficients, tap k in bits 16k+15 to 16k
``ref_tap``   in     5       reference tap, 0 to 23
``raw_en``    out    1       raw read request
``raw_set``   out    1       set of the raw read
``raw_addr``  out    9       sample index of the raw read
``raw_q``     in     64      registered read data of both channels of both sets
``dcv_en``    out    1       deconvolved write request
``dcv_set``   out    1       set of the write
``dcv_addr``  out    9       sample index of the write
``dcv_din``   out    32      output sample, repeated in both halves
``dcv_bm``    out    32      bit mask, bits 15 to 0 for channel 0, 31 to 16 for channel 1
============  =====  ======  ===============================================================

The kernel and the reference tap are held in the register bank, so the unit
reads them directly during the whole shot and keeps no copy. The kernel changes
only at the edge that ends the ``start`` cycle. The unit loads its first read
address from ``ref_tap`` at that same edge, so the register bank already shows
the committing reference tap during the ``start`` cycle and holds it for the
shot.

Kernel and output
-----------------

Each coefficient h[k] is a signed 16-bit number in Q2.14, so it covers -2.0 to
2.0 minus 2^-14. The identity kernel, which is the reset value of the register
bank, has h[0] = 0x4000 (1.0), every other coefficient zero and a reference tap of
0. Only bits 11 to 0 of a raw word are used.

For a reference tap T, output n is computed for n = T to T + 511 and written at
address n - T. Samples below index 0 and above index 511 are taken as zero. The
output at address a is

.. math::

   s(a) = \sum_{k=0}^{23} h[k] \, x[a + T - k]

   y(a) = \mathrm{sat}\left(\left\lfloor \frac{s(a) + 2^{13}}{2^{14}} \right\rfloor\right)

where sat limits the value to -32,768 to 32,767. The rounding is half up, so 2.5
becomes 3 and -2.5 becomes -2. The sum s(a) is exact, because
24 x 32,768 x 4,095 is less than 2^32. Every shot writes all 512 addresses of
both channels, and a peak that the kernel delays by T samples keeps its raw
sample index. Channel 0 is written to bits 15 to 0 of the word and channel 1 to
bits 31 to 16, each under its half of the bit mask.

MAC array
---------

Each column computes one output of a block of N consecutive addresses. Block b
covers addresses Nb to Nb + N - 1, and there are B = ceil(512 / N) blocks per
channel. A block takes 24 cycles, one per tap, with tap 23 first and tap 0 last.
The coefficient of the current tap is registered once and sent to every column.
Each column then multiplies its 12-bit sample by the coefficient into a 28-bit
product register, and adds the product into a 33-bit accumulator in the next
cycle. The first product of a block is added to 2^13 instead of the accumulator,
which applies the rounding of the output. After the last tap, bits 32 to 14 of
every accumulator are copied into the column's result register, from which the
block's outputs are saturated and written one per cycle while the next block is
computed.

The accumulator is 33 bits wide, the exact width of the largest sum. Any
further upper bit would only repeat the sign.

Column j holds its sample in a chain register. At step s of block b (tap 23 - s)
it needs sample x[Nb + T - 23 + s + j]. Every cycle the chain shifts by one
toward column 0, and a new sample enters at column N - 1. At step N, every
column's sample is the one that the same column needs at step 0 of the next
block, and the whole chain is copied into a register of N samples. At the end of
step 23 the chain is loaded from that copy instead of shifting. The sample
window is thus held in 2N registers (16 at N = 8) rather than N + 23, and every
sample that is not copied is read again from the raw memory.

Before the first block of each channel, a preamble of N shifts fills the chain
with samples T - 23 to T - 24 + N.

The registers of one column are listed in the following table, 104 bits in all.

=================  ======  =====================================================
Register           Bits    Content
=================  ======  =====================================================
chain              12      sample of the current step
copy               12      sample of step 0 of the next block
product            28      sample times coefficient, signed
accumulator        33      rounded partial sum, signed
result             19      accumulator bits 32 to 14 of the finished block
=================  ======  =====================================================

Schedule
--------

The unit issues one chain update per cycle from the cycle after ``start``, first
the N preamble slots and the B blocks of channel 0, then those of channel 1. The
read of each slot is requested two cycles before the chain takes its data, as
the memory latency requires. The slots of one channel are listed in the
following table.

===================  ============  ===============================  ====================
Slot                 Count         Chain update                     Raw read index
===================  ============  ===============================  ====================
preamble p           N             shift in sample                  T - 23 + p
block b, step s<23   23 per block  shift in sample                  Nb + T - 23 + N + s
block b, step 23     1 per block   load from the copy               none
===================  ============  ===============================  ====================

A read whose index lies outside 0 to 511 is not issued, and a zero is shifted in
instead. A channel therefore makes N + 23B read slots (1,480 at N = 8), fewer
at the ends of the waveform.

The writes of block b start four cycles after its last step and take one cycle
per address, in ascending order. Outputs beyond address 511 in the last block
(columns 8 to 11 at N = 12, none at N = 8) are not written. Each channel writes every address
exactly once.

Cycle count
-----------

The time from ``start`` to ``done`` is 2(N + 24B) + 7 + L cycles, where L is the
last column written in the last block, 511 - N(B - 1). The seven cycles cover
the memory read, the multiplier and accumulator stages, the result copy, the
write register and ``done``. Three cases are given in the following table, with
``start`` high in cycle 0 and ``done`` high in the cycle listed.

======  ======  ===================  ============  ====================
N       B       Blocks, 48B cycles   Overhead      ``done`` in cycle
======  ======  ===================  ============  ====================
8       64      3,072                30            3,102
12      43      2,064                38            2,102
16      32      1,536                54            1,590
======  ======  ===================  ============  ====================

Even at N = 8 the shot finishes within the fitter's longest shot, given in the
section Echo fitter.

Clock gating
------------

Three clock gates are used, each with ``scan_en`` on its test enable. The first
clocks the chain, the coefficient, the products and the accumulators, and is
open from ``start`` to ``done``. The second clocks the sample copy and opens once
per block, at step N. The third clocks the result registers and opens once per
block, when the accumulators hold the finished sums. The copy and the result
registers therefore need no load enable.

Start, done and reset
---------------------

A ``start`` that arrives while a shot is in progress is ignored. The cycle in
which ``done`` is high is the first in which a new ``start`` is taken. A core
reset stops a shot at once, clears every control register and drives every
memory bundle to zero. The data registers are not reset, and a shot that starts
after the reset does not depend on them.

Worked example
--------------

A kernel with its main tap at k = 11 delays the waveform by 11 samples, and a
reference tap of 11 removes that delay. The kernel has h[10] = h[12] = -0.25
(0xF000) and h[11] = 1.5 (0x6000), and every other coefficient is zero. The raw
waveform has x[299] = 1,000, x[300] = 2,000 and x[301] = 1,000, and zeros
elsewhere. The output near the peak is given in the following table for both
values of the reference tap.

==============  ==========  ==========  ==========  ==========  ==========
Reference tap   Address     Address     Address     Address     Address
==============  ==========  ==========  ==========  ==========  ==========
11              298: -250   299: 1,000  300: 2,500  301: 1,000  302: -250
0               309: -250   310: 1,000  311: 2,500  312: 1,000  313: -250
==============  ==========  ==========  ==========  ==========  ==========

With the reference tap at 11 the sharpened peak stays at the raw sample index
300, and every other address is zero.
