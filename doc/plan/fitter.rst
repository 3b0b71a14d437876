Echo fitter
===========

The echo fitter (``echo_fitter``) finds the bottom echo in the deconvolved
waveforms of one shot. It reads the shot's ``u_dcv_*`` memory one word a cycle,
so both green channels arrive together, and runs two identical datapaths, one per
channel. Each datapath fits the exponential decay of the water column by a
log-linear least-squares fit, removes the fit from the waveform and takes the
largest residual as the bottom. The fit and the search are repeated in sweeps
until the bottom settles. One channel's result is then reported.

Every long computation is iterative and every path closes in one cycle, so the
unit has no multicycle path.

Ports
-----

The ports are listed in the following table. All are synchronous to ``clk``.

=====================  =====  =====  ===============================================================
Port                   Dir    Bits   Function
=====================  =====  =====  ===============================================================
``start``              in     1      one-cycle pulse that starts a shot, ignored while busy
``set``                in     1      memory set that holds the shot (``u_dcv_0`` or ``u_dcv_1``)
``skip``               in     1      no surface: return at once without a fit
``surface``            in     13     surface sample index, Q9.4
``cfg_fit_offset``     in     9      start of the first window after the surface, samples
``cfg_fit_length``     in     9      length of the first window, samples
``cfg_guard``          in     4      guard distance, samples
``cfg_min_echo``       in     16     smallest residual accepted as a bottom, unsigned
``done``               out    1      one-cycle pulse, results valid
``bottom``             out    9      bottom sample index
``channel``            out    1      channel reported (0 shallow, 1 deep)
``found``              out    1      bottom found
``settled``            out    1      bottom settled before the last sweep
``sweeps``             out    3      sweeps done by the reported channel, 0 to 6
``dcv_en``             out    1      memory read request
``dcv_set``            out    1      memory set read
``dcv_addr``           out    9      sample index read
``dcv_q``              in     64     registered read data, set 1 in bits 63:32, set 0 in 31:0
``scan_en``            in     1      unused by the fitter
=====================  =====  =====  ===============================================================

``set``, ``skip``, ``surface`` and the four ``cfg_*`` inputs are sampled in the
cycle in which ``start`` is high and held for the whole shot. The results are
loaded in the cycle in which ``done`` is high and held until the next ``done``.
They are zero after reset. The read bundle is zero in every cycle without a read.
Read data appears on ``dcv_q`` two cycles after the request, as for every memory
of the block. Each word holds the shallow channel (channel 0) in bits 15:0 and the
deep channel (channel 1) in bits 31:16, as signed 16-bit samples.

Sweeps
------

The integer part of ``surface`` is the surface sample s. The fit window and the
bottom search start at sample w0 = s + ``cfg_fit_offset`` (up to 1,022), and no
sample before w0 is read. Within a shot, time is the relative index t = n - w0 of
sample n. Every sweep reads the waveform once, in order of rising address.

Sweep 1 fits only. It reads L1 = min(``cfg_fit_length``, 512 - w0) samples (none
when w0 is 512 or more), and fit 1 is solved from all of them. No peak is
searched, because the waveform then still contains the column and its largest
value is the column start.

Each later sweep k (2 to 6) reads every sample from w0 to 511, which is
L = 512 - w0 samples. For every sample it computes the residual, which is the
sample less the value of fit k-1 at that time, and it keeps the first largest
residual. Its index is the bottom estimate b(k). In the same pass the fit sums are
accumulated a guard distance g = ``cfg_guard`` behind the read, and copied into a
snapshot each time the largest residual moves. At the end of the pass the
snapshot holds the sums over the samples t with 0 <= t < p - g, where p is the
relative index of b(k). Fit k is solved from the snapshot, so it covers the column
from the window start up to a guard distance before the bottom that the same pass
found.

Every fit sum is taken over the samples in its window that are above zero. A
sample of zero or less is not counted, although it still takes part in the
bottom search.

Each channel decides at the end of each sweep, in the order of the following
table. A channel that has finished keeps its results, and the sweeps go on while
either channel still needs a fit.

=======  ==================================================  ===============================================
Sweep    Condition                                           Result
=======  ==================================================  ===============================================
1        fewer than 2 samples in the window                  finished, bottom 0, not found
1        otherwise                                           fit 1 solved, next sweep
2 to 6   k >= 3 and b(k) = b(k-1)                            finished, settled
6        (b(6) differs from b(5))                            finished, not settled
2 to 5   fewer than 2 samples in the snapshot                finished, not found, not settled
2 to 5   otherwise                                           fit k solved, next sweep
=======  ==================================================  ===============================================

A channel that finishes at sweep k reports b(k) as its bottom and k as its sweeps,
and one that finishes at sweep 1 reports bottom 0 and one sweep. Its bottom is
found when its last largest residual is ``cfg_min_echo`` or more, and never in the
cases that the table gives as not found. A window of two or more samples has at
least two distinct times, so the denominator of the fit is never zero.

Channel selection
~~~~~~~~~~~~~~~~~

Both channels are fitted on every shot, and the channel reported is chosen by the
following rules, applied in order:

1. A channel whose bottom is found is chosen over one whose bottom is not.
2. If both are found, a settled channel is chosen over one that is not settled.
3. If both are found and alike in settling, the channel with the larger last
   residual peak is chosen.
4. Otherwise channel 0 is chosen.

A settled bottom has been found by two fits in a row, which is why it is preferred
to one that was still moving at the sixth sweep.

``bottom``, ``found``, ``settled`` and ``sweeps`` are those of the chosen channel.
The number of sweeps read is that of the channel that finished last, so it can
exceed ``sweeps``.

Skip
~~~~

A start with ``skip`` high reads nothing. ``done`` follows one cycle after
``start``, with ``bottom``, ``channel``, ``found``, ``settled`` and ``sweeps`` all
zero.

Arithmetic
----------

All arithmetic is in integers, and every right shift rounds toward minus infinity.

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

The formats of the quantities of one datapath are given in the following table. A
format Qm.f has m integer and f fraction bits. The bounds follow from at most 512
samples, t of at most 511 and a logarithm of at most 15.

===================================  ========================  ================  ==============================
Quantity                             Symbol                    Format            Bound
===================================  ========================  ================  ==============================
Sample                               y                         signed 16         -32,768 to 32,767
Relative time                        t                         unsigned 9        511
Logarithm of a sample                l = log2 y                unsigned Q4.8     3,840
Sample count                         N                         unsigned 10       512
Sum of t                             St                        unsigned 17       130,816
Sum of t squared                     Stt                       unsigned 26       44,608,256
Sum of l                             Sl                        unsigned 21       1,966,080
Sum of t times l                     Stl                       unsigned 29       502,333,440
Products N Stl, St Sl                                          unsigned 38       257,194,721,280
Products N Stt, St St                                          unsigned 35       22,839,427,072
Denominator N Stt - St St            D                         unsigned 35       D > 0
Numerator N Stl - St Sl              M                         signed 39
Slope                                b                         signed Q4.20      magnitude 15 x 2^20
Mean time                            mt                        unsigned Q9.8     511 x 2^8
Mean logarithm                       ml                        unsigned Q4.20    15 x 2^20
Intercept with rounding offset       a                         signed Q14.20     2^33 + 2^24 + 2^12
Exponent                             e                         signed Q15.20     below 2^35
Fit value                            F                         unsigned 16       65,535
Residual                             r = y - F                 signed 18         -98,303 to 32,767
===================================  ========================  ================  ==============================

The sums are accumulated in one cycle each, at most 29 bits wide, which is inside
the 40 bits that the block's timing budget allows for this path. The logarithm
keeps 8 fraction bits because the table steps are 1/128 octave, so further bits
would carry only the table's own rounding.

Logarithm
~~~~~~~~~

The logarithm is taken of samples from 1 to 32,767. With k the position of the
leading one (0 to 14), the 14 bits below it are m = (y << (14 - k)) mod 2^14, and
the table index is i = (m + 64) >> 7, from 0 to 128. The result is::

  l = 256 k + LOG[i],   LOG[i] = floor(256 log2(1 + i/128) + 1/2).

LOG has 129 entries, from 0 to 256. The last entry carries the rounded mantissa
into the next octave, so 32,767 gives exactly 15.0. Every power of two and every
sample below 256 is exact to the table's rounding.

Exponential
~~~~~~~~~~~

The fit value is computed from an exponent e in Q.20 that already contains the
rounding offset of the table index (2^12, half a table step). With k = e >> 20 and
i = (e >> 13) mod 128, the value is::

  F = 65,535                                     if k >= 16,
  F = 0                                          if k <= -2,
  F = ((((EXP[i] << 1) >> (15 - k)) + 1) >> 1)   otherwise,

  EXP[i] = floor(32768 x 2^(i/128) + 1/2)

which is 2^(e/2^20) rounded to the nearest integer, to the table's precision.
EXP has 128 entries from 32,768 to 65,182. Neither table has a tie to round. Both
are generated by the reference model, which also prints the case items of the RTL.
The tables' steps are 1/128 octave, so the fit value of a clean column is within
0.3% of the true exponential.

Solve
~~~~~

A fit is solved from the five sums as follows, with every division a truncating
unsigned division:

1. D = N Stt - St St and M = N Stl - St Sl.
2. ``|b|`` = (``|M|`` << 12) / D, and b takes the sign of M.
3. mt = (St << 8) / N and ml = (Sl << 12) / N.
4. p = (``|b|`` mt) >> 8.
5. a = ml - p + 2^12 if b >= 0, else ml + p + 2^12.

The fit of sweep k is then evaluated incrementally, e(0) = a and e(t + 1) = e(t)
+ b, so F(t) is computed from e(t) = a + b t. The sample at relative time t is
compared with F(t).

The quotients are bounded as follows. ``|b|`` is at most 15 x 2^20 because the
least-squares slope is a weighted mean of the slopes between pairs of samples,
and no pair differs by more than 15 in l. mt is below 2^17 and ml at most
15 x 2^20. Each quotient therefore has at most 24 bits, which radix-4 restoring
division produces in 12 steps (9 steps for mt). Each step compares the partial
remainder with D, 2D and 3D at once.

Solve schedule
~~~~~~~~~~~~~~

The solve takes 22 cycles and is the same in both datapaths. It uses one
multiplier of 17 by 29 bits, pipelined in two stages, and three dividers. Every
operation reads registers only, so each closes in one cycle. The cycles are
counted from the first cycle after the pass has drained, when the sums are final,
as given in the following table.

========  ================================================================================
Cycle     Operation
========  ================================================================================
0         St St into the multiplier, mean dividers loaded
1         N Stt into the multiplier
2         St Sl into the multiplier
3         N Stl into the multiplier, D formed
4         St Sl held, 3D formed
5         M formed
6         slope divider loaded with ``|M|`` << 12
7 to 18   slope divider, 12 steps (mean dividers end at cycles 9 and 12)
19        ``|b|`` mt into the multiplier, ml + 2^12 formed
21        a and b formed, fit ready
========  ================================================================================

The multiplier's operands are chosen by a one-hot select registered in each
datapath, decoded from the step that the sequencer loads next, so that the
select is a register output beside the multiplier. It equals the decoded step
in every cycle, which an assertion holds.

Pass pipeline
-------------

A read is requested in cycle c of the sweep for relative time t = c. The snapshot
rule needs the peak decision for sample t to see the sums of the samples up to
t - g - 1 exactly. The datapath arranges this with a delay line on the logarithm
and fixed pipeline stages, as given in the following table.

=============  =================================================================
Cycle          Work on sample t
=============  =================================================================
t              read requested
t + 2          read data on ``dcv_q``
t + 3          sample registered, leading one found
t + 4          logarithm registered, residual formed from F(t)
t + 5          residual compared with the largest so far
t + 6          snapshot loaded if the largest moved
t + 5 + g      logarithm taken from the delay line, products t l and t t formed
t + 6 + g      sums updated
=============  =================================================================

The delay line holds 15 logarithms and their valid bits behind the logarithm
register, entry i delayed by i + 1 cycles, so ``cfg_guard`` can take any value
from 0 to 15 and a guard of 0 takes the logarithm register itself. Sweep 1
takes the logarithm register, because its window needs no guard. The line is not cleared between passes. A
later sweep starts at least 28 cycles after the last read of the sweep before it,
so its tap never reaches an older sample, and a new shot starts with sweep 1.

Each datapath takes its tap from a one-hot register of its own, bit 0 for the
logarithm register and bit i + 1 for entry i, loaded on the events that load
the sweep counter and the guard (a shot's start, the set-up cycle and the last
solve step of a pass). The copy equals the tap from the cycle after a shot's
start on, which an assertion holds while the fitter is not idle, and the
delay-line multiplexer is an AND-OR of the entries with the one-hot bits.

Cycle budget
------------

A shot's cycles are counted from the cycle in which ``start`` is high, as cycle 0,
to the cycle in which ``done`` is high. The phases are given in the following
table.

=========================  =====================================  ==================
Phase                      Cycles                                 Longest
=========================  =====================================  ==================
Set-up                     2                                      2
Reads, sweep 1             min(``cfg_fit_length``, 512 - w0)      511
Reads, sweeps 2 to 6       512 - w0                               512
Drain, every sweep         6                                      6
Solve, every sweep but     22                                     22
the last
Finish                     2                                      2
Skip, whole shot           1                                      1
=========================  =====================================  ==================

A sweep that is followed by another takes its reads plus 28 cycles, so the longest
sweep is 512 + 6 + 22 = 540 cycles. The last sweep takes its reads plus 6. The
longest shot has w0 = 0, ``cfg_fit_length`` = 511 and six sweeps, and takes
2 + 539 + 4 x 540 + 518 + 2 = 3,221 cycles. A shot without a sample in the
first window takes 2 + 6 + 2 = 10 cycles.

Reset values
------------

The register bank should reset the fitter's configuration to the values in the
following table, which let the worked cases below run as given.

=====================  =======
Register               Reset
=====================  =======
``fit_offset``         10
``fit_length``         100
``guard``              4
``min_echo``           50
=====================  =======

Worked cases
------------

The cases below use the reset values, a surface at sample 100 (``surface`` =
1,600) and a water column 1000 exp(-(n - 100)/100) from sample 100 on, so w0 is
110 and the first window covers samples 110 to 209. The figures are those of the
reference model, for the channel that carries the waveform.

Column start
~~~~~~~~~~~~

A bottom echo adds 200 at sample 300 and nothing else is in the waveform. A first
sweep that removed nothing would take the column start, sample 110, as its peak.
Its window would then be empty and no decay would ever be fitted. Here fit 1 is
solved from the first window and gives a slope of -0.01441 per sample
(the true value is -0.01443). Sweep 2 finds the largest residual, 200, at sample
300. Fit 2 then covers samples 110 to 295, sweep 3 finds sample 300 again, and the
bottom settles after three sweeps. The shot takes 128 + 430 + 408 + 4 = 970
cycles.

Strong shallow bottom
~~~~~~~~~~~~~~~~~~~~~

The column decays with a time constant of 60 samples, and an echo of 3,000 with a
width (sigma) of 3 samples lies at sample 130, inside the first window, with
noise of 5. Fit 1 is drawn up by the echo. Sweep 2 still finds sample 130, because
the echo is far above the column. Fit 2 covers only samples 110 to 125, which are
mostly column, and sweep 3 finds sample 130 again, so the bottom settles after
three sweeps with a residual peak of 2,597. Because a bottom settles at sweep 3 at
the earliest, the fit that confirms it never contains the echo itself.

Weak deep bottom
~~~~~~~~~~~~~~~~

The column is that of the first case, and an echo of 40 with a width of 3 samples
lies at sample 450, where the column has fallen to about 30, with noise of 5.
Sweeps 2 and 3 find sample 450 with residuals of 41 and 42, so the bottom settles
after three sweeps. At the reset ``min_echo`` of 50 it is not found, and at 30 it
is. If the largest residual fell within g samples of w0, for instance because a
noisy first window gave a poor fit, the snapshot would hold fewer than two samples
and the channel would finish as not found, without a division.
