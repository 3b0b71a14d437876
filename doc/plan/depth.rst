Depth unit
==========

The depth unit (``depth_unit``) turns the surface and bottom times of a shot into
the depth below the water surface and the horizontal offset of the bottom point
from the point where the beam enters the water. It takes the incidence angle from
the scan angle and the committed roll and pitch, refracts the beam by Snell's law
with the refractive index register, and scales the two-way travel time in water.
The arithmetic is iterative on one CORDIC, one square root and one shared
multiplier, and every shot takes the same 101 cycles.

Ports
-----

The ports are listed in the following table. ``depth`` and ``offset`` hold their
values from ``done`` until the next shot ends.

=======================  =====  ======  ==========================================================
Port                     Dir    Width   Function
=======================  =====  ======  ==========================================================
``start``                in     1       pulse, starts one shot
``surface``              in     13      surface time, Q9.4 sample index
``bottom``               in     9       bottom time, sample index
``angle``                in     16      scan angle (transmit header word 2), binary angle
``cfg_roll``             in     16      committed roll, binary angle
``cfg_pitch``            in     16      committed pitch, binary angle
``cfg_index``            in     16      refractive index of water, unsigned Q1.15
``cfg_range_scale``      in     17      ``RANGE_SCALE`` register, range of one sample, Q3.14
``done``                 out    1       pulse, results valid
``depth``                out    16      depth, unsigned, 2^-10 m
``offset``               out    16      horizontal offset, two's complement, 2^-10 m
=======================  =====  ======  ==========================================================

``surface``, ``bottom`` and ``angle`` are taken in the ``start`` cycle. The roll
and pitch are committed on the clock edge that ends the ``start`` cycle, so the
unit takes ``cfg_roll``, ``cfg_pitch``, ``cfg_index`` and ``cfg_range_scale`` one
cycle later, and a shot always uses the attitude committed with it.

Formats
-------

Angles are 16-bit two's complement binary angles, 2^-16 turn (0.00549 degrees)
per LSB, so that +/-180 degrees spans the whole word. The refractive index is an
unsigned Q1.15 number. Its reset value is 0xAAA0 (1.33301). An index below 1.0
(0x8000) is taken as 1.0, because refraction into a slower medium needs an index
of at least one. Times are counted in samples of the green time base.

Geometry
--------

The scan mirror tilts the beam across the track by the scan angle, and the roll
adds to it. The pitch tilts it along the track. With

   alpha = angle + roll, psi = pitch

the beam leaves the aircraft at an angle theta from the vertical, with

   sin theta = sqrt(sin^2 alpha + cos^2 alpha sin^2 psi)

The angle in water follows from Snell's law, sin theta_w = sin theta / n. The
slant range in water and the results are

   L = c (16 bottom - surface) T / (32 n)

   depth = L cos theta_w, offset = L sin theta_w

where T is the sample period. The offset is measured in the plane of incidence.
Its sign is that of sin alpha, so it is positive on the side of positive scan
angles and at nadir. A bottom before the surface (16 bottom < surface) gives a
depth and offset of 0. The 512-sample green window limits the slant range to
511 samples, 31.2 m at an index of 1.333.

Constants
---------

The constants and their fixed-point values are given in the following table.

================  ==============================  ==========  =====================
Name              Value                           Fixed       Format
================  ==============================  ==========  =====================
c                 299,792,458 m/s                 --          --
T (115 MHz)       1/1.84 GHz = 0.543478 ns        --          --
T (125 MHz)       1/2.0 GHz = 0.5 ns              --          --
``RANGE_SCALE``   c T / 32 = 5.2137819 x 2^-10 m  85423       Q3.14, 2^-10 m per
(115 MHz)                                                     Q9.4 LSB
``RANGE_SCALE``   c T / 32 = 4.7966793 x 2^-10 m  78589       Q3.14
(125 MHz)
``CORDIC_X0``     1/K = 0.6072529                 159188      Q1.18
``INVERSE_GAIN``  1/K = 0.6072529                 39797       Q1.16
K                 1.6467603 (17 iterations)       --          --
================  ==============================  ==========  =====================

``RANGE_SCALE`` is a register of the register bank, reset to the 115 MHz
value, so that a 115 MHz chip needs no write, and written with the 125 MHz
value by a chip of that grade. The 125 MHz part resets it to the 125 MHz
value (section The 125 MHz part). The sample period is the core period divided
by 16 at both grades.

The arctangent table holds atan(2^-i) for i = 0 to 16 in 2^-18 turn: 32768,
19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1.

Datapath
--------

The CORDIC has 20-bit x and y registers with 18 fraction bits and an 18-bit z
register. It runs exactly 17 iterations (i = 0 to 16) in each of three modes:

* Rotation of (1/K, 0) by an angle, giving the cosine and the sine. An angle of
  90 degrees or more in magnitude is first turned by 180 degrees and the start
  vector negated, so every 16-bit angle is valid.
* Vectoring of (abs(sin alpha), cos alpha sin psi) onto the x axis, giving
  K sin theta.
* Linear vectoring of (n, 1), giving 1/n in z, which moves by 2^-i per step.

The square root gives floor(sqrt(v 2^16)) for a Q1.16 value v by the restoring
digit method, one result bit per step, in 17 steps. The multiplier takes two
18-bit signed operands from registers and registers the 36-bit product, so a
product can be used two cycles after its operands are chosen. Each product is
taken as bits 33:16, truncated towards minus infinity. Every intermediate value
is a Q1.16 number unless stated. The schedule is given in the following table,
with the cycle counted from the ``start`` cycle as 0.

=======  =================================================================
Cycle    Operation
=======  =================================================================
0        delta = 8 max(0, 16 bottom - surface), angle
1        alpha = angle + roll, psi = pitch, n = max(index, 1.0)
2        CORDIC rotation by alpha
20       CORDIC rotation by psi, cos alpha and sin alpha kept
38       multiply cos alpha by sin psi
40       CORDIC vectoring of (abs(sin alpha), cos alpha sin psi)
58       multiply K sin theta by ``INVERSE_GAIN``, CORDIC 1/n
76       multiply sin theta by 1/n, giving sin theta_w
77       multiply ``RANGE_SCALE`` by 1/n, the product saturating at 131,071
78       multiply sin theta_w by itself
79       multiply delta by the scale, giving L in 2^-11 m
80       square root of max(0, 1 - sin^2 theta_w), giving cos theta_w
81       multiply L by sin theta_w
83       offset = sign(sin alpha) min((product + 1) / 2, 32767)
98       multiply L by cos theta_w
100      depth = (product + 1) / 2, ``done`` in cycle 101
=======  =================================================================

Only the product of cycle 77 can leave the 18-bit signed range. With
``RANGE_SCALE`` at its largest value, 131,071, and n = 1.0, the reciprocal ends
at 65,537, and the truncated product would be 131,072. It is therefore held
at 131,071, which is the exact scale at n = 1.0, instead of wrapping to a
negative value, so every value of the register is legal. From 131,070 down the product is exact
as truncated. The scale is at most 131,071, so the slant range L stays below
2^17 (64 m) and the depth field holds it.

The bit-exact reference is the depth model of the reference model package, which
follows this schedule operation by operation.

Reset
-----

A core reset ends a shot in progress without ``done``. ``depth`` and ``offset``
are 0 after the reset, and the first ``start`` may follow in the first cycle
after its release. The unit keeps no state from one shot to the next.

Accuracy
--------

The results were compared with the exact floating-point geometry in double
precision over the operating range: scan angles of -25 to +25 degrees in steps of
1 degree, roll and pitch of -10 to +10 degrees in steps of 5 degrees, bottoms at
every seventh sample from 0 to 511 and surfaces at 0 and 0.5625 samples. The
errors, in millimetres, are given in the following table for three indices,
188,700 points each.

=======  ===========  ===========  ============  ============  ===========
Index    Depth max    Depth RMS    Depth mean    Offset max    Offset RMS
=======  ===========  ===========  ============  ============  ===========
1.30     1.46         0.49         -0.35         2.58          0.44
1.333    1.94         0.76         -0.64         2.69          0.53
1.36     1.21         0.36         -0.13         2.03          0.40
=======  ===========  ===========  ============  ============  ===========

The truncating multiplier and the reciprocal, which ends within 2^-16 of 1/n,
bias the depth slightly low. All errors are below 3 LSB of the record, far
below the range resolution of a sixteenth of a sample (3.8 mm in water). Depths
from 31.2 m to 50 m cannot arise from a 512-sample window, so they were not
compared, but the datapath and the depth field hold up to 64 m. The offset
saturates at 32,767 LSB (32 m), which only an incidence far beyond the
operating range can reach.
