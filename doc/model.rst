Bit-exact model
===============

The Python package ``model/`` computes what the delay engine, the channel pairs and the
link put out, bit for bit, following the arithmetic in ``specification.rst``. It uses
numpy and nothing else. The RTL testbenches compare against the vectors it writes, and
the accuracy bars of the image are measured on it.

========================= ==================================================================
Module                    Contents
========================= ==================================================================
``law.py``                law record fields, pack and unpack
``engine.py``             integer geometry, seed table, six passes, delays, rejects,
                          rotation onto channels, exact focal delays in floating point
``trims.py``              trim set addresses and SDRAM image, the trims an event plays,
                          expected engine results of a run whose passes change set
``datapath.py``           template reads, Farrow Horner steps, gain, FIR, rounding
``link.py``               CRC-16, control payload, sample, safe and control frames,
                          stretch, receiver decoder
``lawgen.py``             physical laws to records, design review cases, random laws
``gen_tables.py``         ``rtl/generated/rsqrt_seed_table.svh``
``gen_cases.py``          ``tests/cases/engine``, ``pair`` and ``top_short``
``gen_rewrite.py``        ``tests/cases/top_rewrite``, the template rewrite case
``gen_base_switch.py``    the template base switch case, written to ``build/`` at run time
``gen_full_rate.py``      the 1,024-law full-rate set, written to ``build/`` at run time,
                          with trim sets behind ``--trims`` and host uploads behind
                          ``--host``
``figures.py``            the accuracy figures below
========================= ==================================================================

Commands
--------

All commands run from the top of the checkout.

- ``python3 -m model.gen_tables`` rewrites the seed table include.
- ``python3 -m model.gen_cases`` and then ``python3 -m model.gen_rewrite`` rewrite every
  committed vector file.
- ``python3 -m model.figures`` prints every figure in this note and writes the law set to
  ``build/model/accuracy/``.
- ``python3 -m pytest tests/model`` runs the checks (about 25 s on one core). It needs
  pytest and Icarus Verilog.

The seed is 20240611 and lives in ``model/lawgen.py``. The vectors and the figures
depend on nothing else.

Law set
-------

A physical law is a pitch in mm, a sound velocity in mm/µs, the first element e0, a
focal depth and a steering angle. A focus sits at zf = depth and xf = xc + depth tan(angle),
where xc is the centre of the aperture. A virtual source sits at zf = -depth and
xf = xc - depth tan(angle). The record holds pitch, xf and zf rounded to 2^-14 step, at
2^14 / (v x 0.3125 ns) units per mm. The exact delay is taken from the unrounded
physical geometry with every element at e x pitch.

The accuracy set has 11,278 laws:

- DR-1: 0.6 mm at 3.24 mm/µs and 1.0 mm at 5.92 mm/µs, ±45 degrees, e0 = 0, 48, 96,
  depths of 10, 40 and 100 mm (36 laws).
- DR-3: a focus one pitch in front of and a virtual source one pitch behind aperture
  positions 1, 8, 15 and 30, five pitch and velocity pairs, e0 = 0, 40, 96 (120 laws).
- DR-10: the largest accepted focal part, 81,919 steps, at e0 = 0 and 96 (2 laws).
- Both probe ends (e0 = 0 and 96) at -70, -60, 0, 60 and 70 degrees, depths of 2, 20
  and 60 mm (120 laws).
- 11,000 random laws: pitch 0.3 to 1.2 mm, velocity 1.48 to 6.3 mm/µs, depth 2 to
  150 mm, steering -70 to +70 degrees, any e0, one in five a virtual source.

A focal part can never exceed 81,919 steps within these ranges. Two element delays
differ by at most their distance, so the largest focal part is 31 x 1.2 mm / 1.48 mm/µs
= 25.14 µs (80,433 steps). The DR-10 law therefore uses a 1.25 mm pitch in water with
the focus 0.87 mm in front of the last aperture element, found by bisection on zf.

Deep or steep laws in slow media exceed 2^18 steps (81.9 µs) of path and are geometry
rejects. They are counted and left out of the accuracy figure.

Trims
~~~~~

The engine takes the trims of an event as 32 values in aperture order, which the
prefetch reads from the event's trim set (``interface.rst``, "Trim sets"). The law
record no longer carries them, and its words 32 to 63 are written as zero and ignored
on reading. ``model/trims.py`` lays out a trim set image at TRIM_BASE + 32,768 set +
32 entry + i, and ``expected_events`` gives the engine result of every event of a run
from the law of each entry and the TRIM_CONTROL value that each pass takes at entry 0.
The generators build their expected frames with it.

The accuracy set has a calibration of ±300 steps per element and a trim entry per law,
each drawn from its own seed so that the laws stay as they were:

- Every trim is within ±400 steps.
- Every fifth law has cal + trim of exactly +2,048 at the position of its largest exact
  delay and -2,048 at its smallest, and the law after it the other way round.
- One law in fifty has cal + trim of +2,049 at its largest delay, and another -2,049 at
  its smallest. They are correction range rejects.

The delay bar is taken on the delay words. For aperture position i of element e on
channel e mod 32, the error is word - 2,048 - cal[e] - trim_i against the exact focal
delay of position i, so a trim added to the wrong position, channel or sign fails it.

Results
-------

Every figure below comes from one run of ``python3 -m model.figures`` on commit 950f102,
which added the trims. The operand bounds are also checked by ``tests/model``. Before the
trims the set had zero calibration and 10,800 accepted laws, with the same worst errors.

============================================ ================= ====================
Figure                                       Result            Bar or budget
============================================ ================= ====================
Laws run, accepted                           11,278, 10,367    10,000 accepted
Geometry rejects, correction range rejects   478, 433          counted
Accepted laws with cal + trim at +2,048      4,317             present
Accepted laws with cal + trim at -2,048      4,317             present
Worst \|delay error\| against exact          0.5045 step       0.6 step
Worst \|root error\|                         0.0039 step       0.04 step
Worst delay error from geometry rounding     0.0065 step
Worst residual \|U - 2^35\|                  9                 4,096
Seeds refused by the check                   3,319 of 331,744
Interpolation error, Z / 24                  -48.99 dB         -40 dB
Cubic Lagrange error alone                   -49.03 dB
============================================ ================= ====================

The worst delay error falls on a 0.3 mm pitch in water focused 2 mm below the last
aperture, where rounding to whole steps gives nearly all of it. The root error is the
floor truncation of R to 2^-8 step. The geometry rounding error exceeds the 0.001 step
that 31 rounded pitches would give, because positions are measured from element 0, so a
rounded pitch moves element 127 by up to 127 x 2^-15 step. It stays far inside the 0.1 step recursion budget.

Interpolation
~~~~~~~~~~~~~

We measure Z / 24 against the exact template value at n - 1 - mu/64 for whole delay 0
and output samples 3 to 511, where all four reads lie inside the template. The
templates are a 5 MHz tone and six sums of eight tones up to 5 MHz with random phases,
each scaled to 0.9 of full scale and rounded to 16 bits. The worst of all 64 fractions
is at mu = 32. The truncations of the Horner steps add only 0.04 dB to the Lagrange
error, so the 9 dB margin belongs to the cubic interpolator.

Gain, FIR and rounding are reported beside it. The measured figure is the error of the
12-bit output against the unrounded chain (Z / 8 x g / 256 x tap / 2^17), for a 1 MHz
tone at 0.95 of full scale, worst over the fractions, with the unity FIR. The full-scale
sine floor is 10 log(A^2 / 2 x 12) with A = 32,767 g / 2,048 codes.

========= ================== ======================
Gain code Measured at 0.95   Full-scale sine floor
========= ================== ======================
128       -72.22 dB          -74.01 dB
32        -60.42 dB          -61.97 dB
2         -36.48 dB          -37.88 dB
========= ================== ======================

At gain code 2 the floor is above the 40 dB bar, which is why the bar is taken at the
Farrow output.

Residual rejection
~~~~~~~~~~~~~~~~~~

The normal recursion leaves a residual of at most 9 over the whole set. We force it past
the limit in three ways, each on the first 2,000 laws of the set (74 of them are
geometry rejects).

======================================== ======================
Forcing option                           Residual rejects
======================================== ======================
Seed table scaled by 1.6                 1,926 of 2,000
Three passes (one Newton pass)           1,926 of 2,000
Five passes (one Newton pass short)      50 of 2,000
======================================== ======================

The five-pass case shows that the sixth pass is needed. A candidate at the edge of the
seed check (relative error 0.29) is still about 5e-7 off after four Newton passes, which
is a residual near 32,000. The review laws show the seed check at work. With the check
skipped (``EngineOptions(skip_seed_check=True)``) the near-field laws come out up to
3,926 steps wrong, and every one of them is then rejected for residual. With the check
they are accepted within 0.51 step.

Operand widths
~~~~~~~~~~~~~~

Delay engine operands are the largest seen over the whole set, against 2^36 - 1.

=========================== ================ ==========
Operand                     Largest          Bits
=========================== ================ ==========
m (in m x T and m x Y5)     0xffff86cb0      36.000
Y (in Y x Y, Y x H, m x Y5) 0x7ffff97d8      35.000
T                           0x7ffff2fb0      35.000
H                           0x9fff362c7      35.322
=========================== ================ ==========

m is below 2^36 by normalization. Y never exceeds 2^35 (1 / sqrt(x) for x >= 1) after
the first pass, and H stays under 1.25 x 2^35 because the seed check bounds U below by
2^34. The geometry inputs p, \|dx_0\| and \|zf\| are below 2^32 after the geometry check.

Channel datapath operands are taken over all 16 worst-sign full-scale input sets and all
64 fractions (bit-exact) and bounded for any input. The bound takes the extremes of each
value without its floor shifts, which are linear in the inputs and so lie at the
corners, and widens the lower end by the largest amount that the floors can remove.

======== ===================== ===================== ===========
Operand  Full-scale corners    Bound                 Margin
======== ===================== ===================== ===========
K3       -65,535 to 65,535     -65,536 to 65,535     65,536
K2       -49,152 to 49,151     -49,153 to 49,151     81,919
K1       -27,648 to 27,647     -27,649 to 27,647     103,423
Kg       -122,884 to 122,873   -122,886 to 122,876   8,186
s        -122,404 to 122,393   -122,407 to 122,396   8,665
======== ===================== ===================== ===========

Margins are counted to -131,072 and 131,071. mu (0 to 63), the gain code (0 to 255) and
the FIR taps (18 bits by register) fit by definition. Kg is the tightest, because the
cubic Lagrange interpolator overshoots by up to 1.25 at mu = 32 on alternating
full-scale input. No bound fails, so the specification needs no change here.

Seeing each check fail
----------------------

Every check in ``tests/model`` has a companion test that feeds it a bad input and
passes only if the check reports a failure.

=========================================== ==================================================
Check                                       Injected fault
=========================================== ==================================================
Delay error within 0.6 step                 one delay word per law made one step late
Delay error with trims                      the trim of position i added on channel i
Trims at both limits and beyond             every trim and the calibration set to zero
Root error within 0.04 step                 every root raised by 11 units of 2^-8 step
At least 10,000 accepted laws               a count of 9,999
Residual rejects a bad root                 the limit raised to 2^40 with three passes
Residual within the limit over the set      five passes with no limit
Engine operands within 36 bits              seed table scaled by 3
Datapath operands within 18 bits            K3 taken without its shift by 2
Farrow form equals Lagrange formula         C1 with an extra +a
Interpolation error below -40 dB            the same wrong C1
Rounding floor near 12-bit theory           truncation in place of rounding half up
Vector model equals scalar model            the same wrong C1
Law record layout                           the two pitch words swapped
CRC check value 0x29B1                      initial value 0 in place of 0xFFFF
Control frame CRC                           one payload bit flipped in the beat stream
Frame decoder                               strobe 1 on the fourth beat
Committed vectors equal the generator       one bit of ``pair/expected.hex`` flipped
Vector file shapes                          last line of ``engine/laws.hex`` removed
Top-level replay from its own files         one gain byte of law 3 changed in ``sdram.hex``
Engine vectors reach the trim limits        the trim words of ``engine/laws.hex`` zeroed
Trim set image layout                       sets 0 and 1 swapped
Full-rate replay with trims                 the second pass given set 0 in ``passes.hex``
Host-upload delays from ``uploads.hex``     one uploaded word raised by ``--plant``, found
                                            at event 1,029 and nowhere else
Seed table include                          entry 40 raised by one
=========================================== ==================================================

The seed table is also compiled by Icarus Verilog and read back for all 64 indices. A
missing tool or file makes the test fail, never skip.

Decisions on the specification
------------------------------

The arithmetic leaves a few points open. We settled them as follows, and the vector
rules are repeated in ``test_vectors.rst``.

- A geometry reject stops the law with bits 1 to 3 zero. The other three checks are all
  made, so one law can carry several reasons.
- A rejected law reports an all-zero multiplexer select, matching its control frames.
- A first element above 96 is a geometry reject in the model, because element
  e0 + 31 would leave the probe. No vector contains one.
- Residual rejects cannot be reached at the reset limit, so the engine vectors carry a
  per-law RESIDUAL_LIMIT in ``limits.hex``.
- Register data in ``top_short/registers.hex`` is sign-extended to 32 bits.
- Law record words 32 to 63 are reserved. The model ignores them, so a record with
  non-zero words there plays as if they were zero.
- The focal depth of a generated law is zf, not the path length along the beam.

What was not run
----------------

The engine bench (``make -C tb engine``) passed 1,155 checks on the 383 laws of the
vectors with trims. The top-level vectors and the full-rate set with ``--trims`` have not
been run on RTL, because the prefetch does not read trim sets yet.
