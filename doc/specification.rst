diorite-paut specification
==========================

diorite-paut is the transmit image of a 32-channel phased-array ultrasonic board on an
LFE5U-85F (grade 7, CABGA554). For every event it computes 32 focal delays, plays one of
four 512-sample templates on each channel with its delay, applies apodization gain and a
three-tap predistortion FIR, and sends 12-bit samples at 50 MS/s to four front-end
connectors. The main board controls it over gigabit Ethernet.

This note fixes the formats, the arithmetic and the event timing. Ports, registers and
requests are in ``interface.rst``; clocks, resets and crossings in ``clock_reset.rst``;
pins in ``pinout.rst``.

Units
-----

=========================================== ===== ======= ===== ====== ==================
Unit                                        Count LUTs    EBR   MULT18 Clock
=========================================== ===== ======= ===== ====== ==================
Channel pair (Farrow, gain, FIR)            16    1,500   0     7      clk_dp
Template bank replica and crossbar slice    8     1,100   8     0      clk_dp
Focal-law delay engine                      1     4,500   2     4      clk_dp
Event sequencer and prefetch                1     2,500   4     0      clk_dp, clk_host
SDRAM controller                            1     1,500   4     0      clk_sdram
Ethernet MAC and register protocol          1     3,000   8     0      clk_rx, clk_host
Front-end link transmitter                  4     600     0     0      clk_dp, clk_link
Transmit monitor                            1     1,500   32    0      clk_dp, clk_host
Control, watchdog, interlock                1     1,300   0     0      clk_host, clk_osc
=========================================== ===== ======= ===== ====== ==================

The figures in this table are estimates made before the design was written. Totals are
49,500 LUTs of 83,640 (59%), 114 EBR of 208 (55%) and 116 MULT18 of 156 (74%).

Measured resources
~~~~~~~~~~~~~~~~~~

``make unit-resources`` prints the table below with ``flow/unit_resources.py``. It counts
the cells of the flattened synthesis (``make synth``) by the instance that begins each
cell's name and reads the estimates from the table above. LUT4 is counted in the
TRELLIS_COMB sites that nextpnr-ecp5 packs each cell into: one for a LUT4, two for a
carry cell (CCU2C) and six for a distributed RAM (TRELLIS_DPR16X4). The total after
packing comes from the ``make pack`` log. The figures are from commit d6b8e1d.

======================================== ===== ========= ========= ======== ======== === =========== ======
Unit                                     Count LUT4 est. LUT4 each LUT4 all EBR est. EBR MULT18 est. MULT18
======================================== ===== ========= ========= ======== ======== === =========== ======
Channel pair (Farrow, gain, FIR)         16    1,500     591       9,460    0        0   7           7
Template bank replica and crossbar slice 8     1,100     98        788      8        8   0           0
Focal-law delay engine                   1     4,500     3,313     3,313    2        2   4           4
Focal-law engine with the trim (ae65941)       4,500     3,374
Event sequencer and prefetch             1     2,500     746       746      4        1   0           0
SDRAM controller                         1     1,500     1,489     1,489    4        1   0           0
Ethernet MAC and register protocol       1     3,000     2,582     2,582    8        1   0           0
Front-end link transmitter               4     600       358       1,430    0        0   0           0
Transmit monitor                         1     1,500     1,522     1,522    32       32  0           0
Control, watchdog, interlock             1     1,300     1,163     1,163    0        0   0           0
Flash controller                                                   618               0               0
Encoder counters                                                   317               0               0
Clocks and frame timer                                             7                 0               0
Top level and unit boundaries                                      617               0               0
Total before packing                           49,500              24,052   114      101 116         116
Added by nextpnr in packing                                        1,924
Total after packing (TRELLIS_COMB)                                 25,976
======================================== ===== ========= ========= ======== ======== === =========== ======

The row under the engine is the engine with the per-element trim, from ``make
unit-resources`` on commit ae65941 of the second release. It grows by 61 LUT4 (1.8%) over
release 1.0's 3,313, within the tenth allowed. Most of it is the 32 by 16 trim table in
distributed RAM and the adder of cal[e] + trim_i, which the release 1.0 netlist had
removed because its trims were constant zero. The other rows are those of release 1.0.
The same run on commit ae65941 gave the sequencer 821 LUT4 (the trim sets and the trim
burst), the SDRAM controller 1,501, the MAC 2,563, the transmit monitor 1,523, control,
watchdog and interlock 1,218 (the monitor and safe state on clk_host) and 26,468 in all
after packing. The SDRAM controller and the transmit monitor are above their estimates
by 1 and 23 LUT4.

Because the netlist is optimized across unit boundaries, a LUT that joins two units
counts towards the one it is named after. Between commits b57786d and d6b8e1d, whose RTL
differs only inside the MAC, rows outside the MAC moved by up to 112 LUT4 (control), so a
row is good to about 150 LUT4.

The design packs into 25,976 LUT4, about 23,500 fewer than the 49,500 estimated. Run F
(commit 6bc5178, before the MAC changes of d6b8e1d) packed into 26,036. The gap to the estimate comes from these rows:

- Channel pairs, 591 LUT4 each against 1,500, 14,500 fewer in all. One datapath serves
  both channels of a pair on alternate cycles, and the Farrow, gain and FIR products sit
  in its seven MULT18X18D, so the fabric holds the coefficient sums, the adders between
  the products and the template addressing.
- Template replicas, 98 LUT4 each against 1,100, 8,000 fewer in all. The four slot
  memories are EBR, and the crossbar is one registered word select per pair.
- Event sequencer, 746 against 2,500, with the sequence table in one EBR.
- Focal-law engine, 3,313 against 4,500, with the 36 by 36 products built in its four
  MULT18X18D.
- MAC and register protocol (2,582 against 3,000), link transmitters (358 each against
  600) and control (1,163 against 1,300) are each a few hundred below.

The transmit monitor (1,522 against 1,500) and the SDRAM controller (1,489 against 1,500)
are at their estimates. Logic that the table does not list adds 1,559 LUT4: the flash
controller (618), the two encoder counters (317), the clock and frame timer glue (7) and
the top level with the unit boundaries (617). Packing adds 1,924. In the routed
``host_proto`` of ``make ooc`` the same step added 198, of which 196 are the carry cells
with which nextpnr enters and leaves each carry chain.

EBR comes to 101 against 114. The sequencer (1 of 4), the SDRAM controller (1 of 4, the
prefetch FIFO, with its two host FIFOs in distributed RAM) and the MAC (1 of 8, the payload
buffer, with its receive FIFO in distributed RAM) each use fewer blocks than estimated.
MULT18 comes to exactly the 116 estimated. No unit was padded or cut to meet its
estimate.

Sample timing
-------------

clk_dp runs at 100 MHz and a sample lasts two cycles (20 ns). The sample phase is 0 on
the first cycle of a sample and 1 on the second. A channel pair processes channel A
(even channel) on phase 0 and channel B (odd channel) on phase 1. The sample phase and
the link frame phase are the same signal.

Delay word
----------

A delay is a 17-bit unsigned word in steps of 1/64 sample (0.3125 ns).

========= ====== ==========================================
Bits      Name   Meaning
========= ====== ==========================================
[16:6]    whole  whole samples (20 ns), 0 to 1,343
[5:0]     mu     fraction of a sample in 1/64 steps
========= ====== ==========================================

word = focal + 2,048 + correction, where focal is the geometric focal part in steps
(0 to 81,919, that is 25.6 µs), 2,048 steps is the fixed pedestal of 32 samples, and
correction is the element calibration plus the per-event trim in steps. The correction
must lie within -2,048 to +2,048 steps (±32 samples), so the word lies in 0 to 86,015
(1,344 samples less one step). A law whose focal part or correction falls outside these
ranges is rejected.

Law record
----------

A law record is 64 little-endian 16-bit words (128 bytes) at SDRAM word address
``law_base + 64 * law``. Multi-word fields are stored low word first.

======== ===================================================================================
Words    Field
======== ===================================================================================
0        bit 0 mode (0 focus in front of the array, 1 virtual source behind it);
         bits 15:8 first element e0 of the aperture (0 to 96); bits 7:1 zero
1-2      pitch p, unsigned 32 bits, in units of 2^-14 step
3-5      focal point xf along the array, signed 48 bits, in units of 2^-14 step,
         measured from element 0
6-8      focal depth zf, signed 48 bits, in units of 2^-14 step
9-12     template slot of aperture position i (2 bits) at word 9 + i/8, bits 2(i mod 8)+1:2(i mod 8)
13       template number of slot 0 (bits 7:0) and slot 1 (bits 15:8)
14       template number of slot 2 (bits 7:0) and slot 3 (bits 15:8)
15       zero
16-31    apodization gain of aperture position i, 8 bits unsigned (value/128), at
         word 16 + i/2, low byte for even i
32-63    reserved, written as zero. Trims come from the trim sets
         (``interface.rst``, "Trim sets").
======== ===================================================================================

Aperture position i (0 to 31) is element e = e0 + i of the 128-element probe. Element e
drives channel e mod 32 through the 32:128 multiplexer, whose select for that channel
is e div 32.

Template
--------

A template is 512 samples of 16-bit two's complement at SDRAM word address
``template_base + 512 * number``, sample 0 first. Template numbers run from 0 to 255.
With a 512-column SDRAM row a template fills exactly one row.

Focal-law delay arithmetic
--------------------------

Every quantity below is an integer. ``>>`` is a floor shift. The engine and the model
compute exactly these steps, and the RTL is checked bit-exactly against the model.

Geometry. Element e sits at x_e = e * p. For each aperture position i,
dx_i = x_e - xf. The law is rejected (geometry) if zf = 0, if abs(zf) >= 2^32 or if any
abs(dx_i) >= 2^32. The squared distance S_i = dx_i^2 + zf^2 (up to 66 bits) is computed
exactly. The engine updates it with integer differences:
S_(i+1) = S_i + D_i with D_i = 2 p dx_i + p^2 and D_(i+1) = D_i + 2 p^2.

Normalization. E_i is the largest integer with 4^E_i <= S_i. The mantissa is
m_i = S_i << (34 - 2 E_i) when 2 E_i <= 34, else S_i >> (2 E_i - 34), so
2^34 <= m_i < 2^36 and m_i / 2^34 lies in [1, 4).

Seed table. TAB[j] = round(2^35 / sqrt((j + 0.5) / 16)) for j = 16 to 63, indexed by
m >> 30. The file ``rtl/generated/rsqrt_seed_table.svh`` is written from this formula
by ``model/gen_tables.py``.

Newton pass. With Y an inverse root scaled by 2^35 (36 bits):

- T = (Y * Y) >> 35
- U = (m * T) >> 34
- H = (3 * 2^35 - U) >> 1, or 0 if U >= 3 * 2^35
- Y' = (Y * H) >> 35, saturated to 2^36 - 1

Every product is a 36 by 36 unsigned product built from four 18 by 18 products.

Seed. Aperture positions are taken in four interleaved slots, i mod 4. For i >= 4 with
E_i = E_(i-4), the candidate seed is the final Y of position i - 4. Otherwise there is
no candidate.

Passes. Every element runs six passes, so the time per law is constant.

1. Seed check. With a candidate, T and U are computed from it. If 2^34 <= U < 3 * 2^34
   (that is, m y^2 within [0.5, 1.5)), the pass completes as a Newton pass. Otherwise,
   or without a candidate, the pass yields Y1 = TAB[m >> 30].
2. Newton pass.
3. Newton pass.
4. Newton pass.
5. Newton pass.
6. Residual and root. T and U are computed from Y5. The law is rejected (residual)
   if abs(U - 2^35) > 2^12. The root is R_i = (m * Y5) >> (75 - E_i), in units of
   2^-8 step.

From a check-passing seed (relative error within 0.29) five passes reach about 4e-13, and
from the table (error <= 0.016) four passes reach below 1e-12. The root budget of 0.04
step at 2^18 steps is a relative error of 1.5e-7. A residual of 2^12 in U is a relative
root error of 6e-8, which is 0.016 step at 2^18 steps.

Delays. For a focus, d_i = R_max - R_i; for a virtual source, d_i = R_i - R_min.
The focal part f_i = (d_i + 128) >> 8 is rounded half up to whole steps. The law is
rejected (focal range) if any f_i > 81,919 and (correction range) if any
abs(cal[e] + trim_i) > 2,048, where cal is the 16-bit signed calibration of element e in
steps. word_i = f_i + 2,048 + cal[e] + trim_i.

Channel datapath arithmetic
---------------------------

For output sample n of the event window (n = 0 to 1,874), a channel with delay word
(w, mu) and template u reads a = u[n - w], b = u[n - w - 1], c = u[n - w - 2],
d = u[n - w - 3], where a read outside 0 to 511 gives 0. The channel's output therefore
approximates u(n - w - 1 - mu/64). The one-sample offset is common to every channel.

Farrow coefficients of the cubic Lagrange interpolator at D = 1 + mu/64, scaled by 6:

- C0 = 6 b
- C1 = -2 a - 3 b + 6 c - d
- C2 = 3 a - 6 b + 3 c
- C3 = -a + 3 b - 3 c + d

The Lagrange coefficients are h(n) = prod over k not equal to n of (D - k)/(n - k) for
n = 0 to 3. The product excludes k = n. Equation 1 of "Development of a Real-Time,
High-Frequency Ultrasound Digital Beamformer for High-Frequency Linear Array
Transducers" (section II-B) prints the product without that condition.

Horner evaluation with each multiplier operand within 18 bits signed (mu unsigned, 0 to
63):

======================= =================================== =======================
Step                    Value                               Unit
======================= =================================== =======================
K3 = C3 >> 2            operand                             4 LSB
P3 = K3 * mu                                                1/16 LSB
A2 = 16 C2 + P3
K2 = A2 >> 7            operand                             8 LSB
P2 = K2 * mu                                                1/8 LSB
A1 = 8 C1 + P2
K1 = A1 >> 7            operand                             16 LSB
P1 = K1 * mu                                                1/4 LSB
Z = 4 C0 + P1           Farrow output                       1/4 LSB, six times scale
======================= =================================== =======================

LSB is the template's least significant bit. The interpolation accuracy is measured on
Z / 24 against the exactly delayed template.

Gain and FIR:

- Kg = Z >> 3 (18 bits signed)
- s = (Kg * g) >> 8, where g is the channel's 8-bit gain code. s is 1.5 g/128 times
  the interpolated sample, in template LSB.
- acc = f0 s[n] + f1 s[n-1] + f2 s[n-2], with s[-1] = s[-2] = 0 at the window start
  and f0 to f2 the signed 18-bit FIR taps.
- out = saturate((acc + 2^16) >> 17) to -2,048 to +2,047 (round half up, then saturate).

A unity FIR is f = (1, 0, 0) * round(2^17 / 24) = 5,461. The taps therefore carry the
datapath's factor of 24 (six from the Farrow form, four from the 16 to 12-bit step),
so that out = u * (g/128) * h_fir / 16. The host computes the taps from the wanted
response h_fir.

Event window
------------

An event window is 1,875 samples (37.5 µs). It holds the largest delay word
(1,344 samples), the template (512), the interpolator and FIR tails (5) and 14 samples
of margin. At 20,000 events a second the trigger period is 2,500 samples, so at least
625 samples (12.5 µs) separate two windows.

Front-end link frame
--------------------

Each connector carries channels 8X to 8X+7 (X = 0 to 3 for A to D) on 24 DDR data lines
and a DDR strobe, with the forwarded clock clk_link. A frame lasts one sample (two clk_dp
cycles, four beats). Beat 0 goes out on the rising half of the frame's first cycle.

===== ======== ============================================
Beat  Strobe   Data[23:0]
===== ======== ============================================
0     1        {sample of channel 1, sample of channel 0}
1     enable   {channel 3, channel 2}
2     control  {channel 5, channel 4}
3     0        {channel 7, channel 6}
===== ======== ============================================

Frame kinds:

- Sample frame: control 0. Enable is 1 only inside the window of a fired event.
- Safe frame: strobe 1, 0, 0, 0 and every data bit 0 (midscale, enable low).
- Control frame: enable 0, control 1. The 96 data bits carry a payload, bit j at beat
  j/24, data bit j mod 24.
- Stretch: one cycle with strobe 0, 0 and data 0, inserted between two frames.
- Test pattern frame: strobe 1, 0, 0, 1 and PRBS-7 data, sent only in the link test
  pattern mode (``interface.rst``, Link test pattern). Beat 3 is never 1 in another frame.

Control frame payload:

======= ==========================================================
Bits    Field
======= ==========================================================
15:0    multiplexer select of connector channel j at bits 2j+1:2j
47:16   event number (32 bits)
59:48   law number (12 bits)
69:60   sequence index (10 bits)
71:70   connector (0 to 3)
79:72   zero
95:80   CRC-16 over bits 79:0
======= ==========================================================

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no reflection,
no final XOR), fed bit 79 first. An all-zero payload has a non-zero CRC, so a frame of
zeros is never a valid control frame.

The receiver aligns on a strobe 1 in the rising half of a cycle that follows a frame's
beat 3 or a stretch. After a stretch it waits for the next 1.

Trigger, latency and frame phase
--------------------------------

The trigger is registered in its I/O cell on clk_dp. Cycle t0 is the clk_dp edge at
which that register first holds 1 after holding 0. The first frame of the window (output
sample n = 0) begins at the connector pins at edge t0 + T_LAT, with T_LAT = 64 cycles,
on every channel. The pipeline from the trigger register to the pins is shorter than
T_LAT, and a pad of the event start makes up the difference. A stage added for timing
lengthens the pipeline and shortens the pad by the same count, so T_LAT never changes.

The latency is made up as follows, in clk_dp cycles from t0. Every stage is the same on
every channel.

=========================================== ======= ===========================================
Stage                                       Cycles  Set by
=========================================== ======= ===========================================
Fire decision and fire                      2       ``event_sequencer`` (t0+1, t0+2)
Start pad, to sample 0 out of the sequencer 35      the rest of ``START_OFFSET`` = 37
Broadcast to the pairs                      2       ``diorite_top`` (centre, then each quarter)
Channel pair, template read included        20      ``PAIR_LATENCY`` (``TEMPLATE_RD_LAT`` = 4)
Pair outputs to the links                   2       ``diorite_top``
Link transmitter to beat 0 at the pins      3       ``LINK_LATENCY``
Total                                       64      ``T_LAT``
=========================================== ======= ===========================================

``START_OFFSET`` is computed in the top level as T_LAT less the stages after it, so a
stage added for timing shortens the pad and leaves T_LAT alone. The sequencer checks at
elaboration that the pad leaves room for the fire decision and the frame alignment.

The frame phase runs free and is never reset by the clk_dp reset. When the trigger
requires a frame start on the other parity, the frame in progress is completed and one
stretch cycle follows it. A frame is never shortened, so a partial frame can never be
read as a control frame.

Events
------

Event N owns template bank N mod 2 and delay set N mod 2 from the start of its
preparation until the end of its window, or until it is discarded. Preparation of N+1
starts when window N-1 has ended (or N-1 was discarded), and must finish by trigger
N+1.

Preparation, in order: read the sequence entry, fetch the law record and then the
entry's 32 trim words, start the delay engine, stream the four templates into the bank,
and (after window N has ended) send the control frames of N+1 on all four connectors.
The event becomes ready when the control frames have left every connector unforced and
the multiplexer settling time (register ``mux_settle``) has passed. A forced safe frame
(reference loss, interlock, watchdog) at any time from the control frames until the event
fires clears readiness, and the control frames are sent again. Outside a window, a
trigger decided while the sequencer sees the force counts an underrun. A fire decided
before the force goes ahead.

A trigger that arrives during a window fires nothing and counts an overrun. A trigger
that finds no ready event fires nothing and counts an underrun, and the event that was
not ready is fired by the first trigger after it becomes ready. No law of the sequence
is skipped, and the receive side learns which law each window carries from the event
number and law number of the control frame that precedes it.

A rejected law makes a silent event. It still becomes ready (its control frames carry
its number and an all-zero multiplexer select), its trigger consumes it and runs a
normal window with every output at midscale and enable low, the rejection counter
increments, and its bank and delay set are released at the window end. A bad law
therefore costs exactly one event.

The rules below were settled with the ownership and preparation models (Murphi, in
``murphi/``). The sequencer follows them exactly.

- One preparation runs at a time, in event order. The prefetch starts event E when no
  preparation is running and slot E mod 2 (bank and delay set together) is free.
- The law record is read first, because it names the templates. The trim burst is
  asked for right behind it, so its words arrive before any template word. The delay
  engine and the template stream then run side by side, and the event is loaded when
  both are done.
- The control frames of E are sent only when E-1 has fired and its window has ended,
  that is, when E is the next event to fire and no window is open.
- A control frame has left a connector when its last beat has passed the link output
  stage with the force low. The settling count starts at that point. A force in any
  cycle from the first beat of the control frames to the end of the count sends the
  frames again, and in a cycle where both happen the force wins. ``mux_settle`` may be
  zero. The sequencer sees the force through a two-flop synchronizer, so its count runs
  two cycles past ``mux_settle`` to cover a force that reaches the pins in the last
  cycles of settling. Counting a frame as sent when it enters the link lets a force that reaches the
  pins later destroy it after the event has become ready.
- The rejection counter increments when the silent window starts. A rejected event
  that a reset discards is therefore counted once, when it is prepared again and played.

The sequencer keeps an ownership table with one entry per slot (state, event number,
law number) and the pointers next_prep (event number and sequence index of the next
preparation) and next_fire (event number of the next fire). Each step below is
registered at the clk_dp edge given in its cycle column, from the table values that
stood before that edge.

==================== ======== ==============================================================
Step                 Cycle    Action
==================== ======== ==============================================================
Preparation select   p        reads the slot of next_prep as free, starts the issue
Sequence table read  p+1      EBR read of the entry at the sequence index
Allocation           p+2      writes the slot (owner, law), advances next_prep and the index
                              (SEQ_LENGTH), takes the three bases and the residual limit
Trigger register     t0       the trigger I/O register first holds 1
Fire decision        t0+1     reads window open, slot of next_fire ready and no force seen
Fire                 t0+2     writes the slot playing, opens the window, advances next_fire
Window end           t0+3,811 frees the slot and closes the window
==================== ======== ==============================================================

- The select stalls while an issue is in the read or allocation step, because next_prep
  moves only at allocation. No other stall or bypass is used.
- A trigger whose decision cycle reads the event as not yet ready counts an underrun,
  even when readiness is written at that same edge. A trigger one cycle later fires it.
- Nothing may be inserted between the fire decision and the fire. Two trigger edges are
  at least two cycles apart, and with one more step the second trigger would read the
  old next_fire and fire the same event again. A stage added for timing goes after the
  fire and comes out of the pad.
- The window is open from the fire until its last sample has entered the link
  transmitters, and it closes at edge t0 + 3,811 (START_OFFSET 37, 2 x 1,875 cycles of
  samples and the 24 cycles from the sequencer to the links), one cycle before that
  sample's frame begins at the pins. A trigger whose t0 lies 2 to 3,810 cycles after the
  t0 of the window's own trigger therefore counts an overrun, in the gap before the first
  sample too. The control frames of the next event may follow at once.

Trims
-----

With the event's trim enable set, the prefetch reads the entry's 32 trim words
(``interface.rst``, "Trim sets") as one burst behind the law record, at
``TRIM_BASE + 32,768 * set + 32 * entry`` with the event's set. The words go into the
engine's aperture table on a strobe of their own, and the engine is started only after
the last of them, so the trims are in place long before the final sum reads them (about
600 cycles after the start). The engine's schedule and the time per law do not change.
With the enable clear no trim word is read and the engine adds zero trims. The SDRAM
traffic of an event grows from 4,224 to 4,288 bytes, 85.8 MB/s at 20,000 events a
second (``sdram.rst``, "Throughput").

Each set below is a set bit with its enable. The sequencer keeps two of them in clk_dp
registers that the clk_dp reset leaves alone (power-up value 0), and the ownership table
holds one more per slot:

=========== ======================================================================
Set         Written
=========== ======================================================================
pass set    at every start (after a reset or a stop) from the status set, and at
            every allocation with the set that the allocation gives its event
slot set    at the allocation of the slot's event. Entry 0 takes TRIM_CONTROL from
            the configuration copy, every other entry the pass set.
status set  at every fire, from the slot of the event that fires. While the sequencer
            is idle, from TRIM_CONTROL on a snapshot whose stopped flag is set.
=========== ======================================================================

TRIM_STATUS reads the status set through one two-flop synchronizer in clk_host for each
bit. An event discarded by a reset is prepared again from the status set, which is the
set of its own pass, because the window that started last belongs to that pass.

clk_host sets the stopped flag of a snapshot when run is 0 and STATUS running reads 0.
A write that sets run counts as a new start (counters and sequence position cleared) only
when STATUS running reads 0 in the cycle that sets run, the same cycle and bit that the
snapshot uses. A start written while STATUS running still reads 1 leaves the position and
EVENTS_FIRED as they are, so the sequencer resumes the pass at the entry after the last
window started.

Reference loss
--------------

The reference monitor runs on clk_host (125 MHz), which PLL_B makes from the local
oscillator, so its counts are timed on the oscillator. It has a reset of its own
(rst_monitor) that only the power-on counter asserts, and a clk_host reset does not
disturb it. It watches a divide-by-8 toggle of clk_ref and the lock of PLL_A. Forty
clk_host cycles (320 ns) without a toggle edge, or lock low, declare the reference lost. The monitor then switches both DCSCs to the backup
clocks in non-glitchless mode and asserts the clk_dp reset asynchronously. The reset
forces the sample, enable and control fields of every link to zero but not the frame
phase or strobe generator, so every frame from the first backup cycle on is a safe frame.
The pins are safe at most 370 ns after the last reference edge (``clock_reset.rst``,
Reference monitor), against the 1 µs limit. The limit holds during and after a clk_host
reset, because neither the monitor nor the field reset path takes rst_host.
When the reference has toggled and PLL_A has held lock for 100 µs, the monitor switches
back in glitchless mode and releases the reset. The sequencer resumes with the next law
of the sequence, and the aborted event is counted.

The reset aborts the open window, discards every prepared event and stops the delay
engine and the template stream. The rules that follow were settled with the ownership
model.

- clk_host counts window starts (``EVENTS_FIRED``) from a notice sent by the sequencer
  at each fire. After the reset the sequencer reloads next_prep and next_fire from that
  count and the matching sequence index, so the next law is the one after the last
  window that started. The notice toggle is kept out of the clk_dp reset, like the frame
  phase, so a reset neither adds nor loses a count.
- The window cut short was counted as fired at its start and is counted again in
  ``ABORTS``. Discarded events are not counted, and their laws are prepared again.
- The reset is released only after every crossing out of clk_dp has settled: the last
  notice counted in clk_host and the prefetch command handshake idle on both sides. The
  100 µs lock hold covers this for reference loss, a host ``dp_reset`` command holds
  the reset for at least 16 clk_host cycles, and a clk_sdram reset holds it for 32
  clk_sdram cycles after its own release. A release while the SDRAM side still
  acknowledges an old command lets the new sequencer take that acknowledge for its own
  request.
- The SDRAM side treats the reset as a cancel. It stops the prefetch read in progress,
  including one that the reset caught half issued (the SDRAM side then reads the reset
  value of the command), and clears the read FIFO. The prefetch port accepts no request,
  and the sequencer reads no FIFO word, until that clear has been acknowledged back in
  clk_dp. Without the cancel, words of the old stream reach the next preparation.
- Triggers during the reset are not counted, because the trigger register is held in
  reset. Triggers are counted only while the sequence runs, and after the release the
  sequence runs again once the configuration copy has brought run back (about ten clk_dp
  cycles). Triggers after that which find nothing ready count as underruns.

Interlock and watchdog
----------------------

The interlock and the host watchdog force the same safe frames as a reference loss, through
the field reset, and hold hv_enable low. The force lasts while the interlock is open or the
watchdog stays tripped, and play then goes on as after any force: the control frames of the
next event are sent again and it fires once they have settled. A window that the force
meets runs on, and its frames are safe while the force lasts. The rest of its samples
play with enable once the force has been released, so a window whose sample 0 falls
under the force has no first sample at T_LAT.

=============================== ========================================================
Fault                           Pins safe and hv_enable low
=============================== ========================================================
interlock_ok falls              within 200 ns of the pin change
watchdog trips                  within 200 ns of the trip
=============================== ========================================================

The interlock passes a two-flop synchronizer and the interlock_open register in
clk_host, three edges or at most 24 ns after the change. interlock_open asserts the field
reset asynchronously, and the next clk_dp edge (10 ns) puts zero fields on the pins.
hv_enable is a clk_host register fed by the same synchronizer, so it falls at that third
edge. The worst case is 34 ns. The interlock logic and hv_enable take rst_monitor, so a
clk_host reset leaves the interlock force in place.

With WATCHDOG_TIMEOUT set to T µs, the watchdog trips between T - 1 and T µs after the
last WATCHDOG_KICK write takes effect (the cycle after the register file takes the
access), because its microsecond tick runs free and the first microsecond after a kick is
partial. The trip asserts the field reset asynchronously (pins safe within 10 ns) and
clears hv_enable at the next clk_host edge (8 ns). The pins are therefore safe at most
T µs + 10 ns after the kick. A clk_host reset disables the watchdog and clears hv_enable at
once.

The release of a force takes longer. When interlock_ok rises, interlock_open falls at the
third clk_host edge (24 ns), and hv_enable rises at that edge when nothing else holds it
low. The field reset leaves its bridge at the second clk_dp edge after that (20 ns), and
the link transmitters put the next frame of the sequencer on the pins three to five
clk_dp cycles later (LINK_LATENCY, up to one cycle to the next frame start and up to one
stretch cycle, 50 ns). The pins therefore follow the sequencer at most 94 ns after
interlock_ok rises, and at most 78 ns after the WATCHDOG_KICK write that clears a trip
takes effect.

Test modes and the output stage
-------------------------------

Each link's output registers take their beats from one of three sources, in this order
of priority:

#. the field reset (reference loss, interlock open, watchdog trip, dp_reset command,
   clk_sdram reset), which gives safe frames,
#. the link test pattern,
#. the frames of the sequencer.

The field reset clears the output registers asynchronously, so the pattern never delays
a safe frame and the 1 µs limit of a reference stop holds in the pattern mode as it does
in play. The field reset also ends the pattern mode, which therefore does not return when
the force is released.

The pattern mode and the SDRAM self-test are entered only with the sequence stopped, and
the pattern only with hv_enable low and no force. Either holds the register file's start
inhibit, so a CONTROL write that would set run is refused while one of them is active.
hv_enable needs run, so no test mode can raise it. The pattern keeps the enable beat at 0
and toggles every data line, so no mode can hold a pulser output at DC.

The sequencer treats the pattern mode as a force. Leaving the mode therefore clears
readiness as the field reset does, and the first event of the next run sends its control
frames before it fires, although the front ends saw pattern frames in between.

Domain resets
-------------

Each clock domain has its own reset (``clock_reset.rst``, "Resets"), asserted
asynchronously and released on its own clock. The table says how each is raised on the
board and what a reset of that domain alone does. Details follow it.

=========== ============================== ====================================================
Reset       Raised by                      Effect, with the other domains running on
=========== ============================== ====================================================
clk_dp      reference stop or PLL_A lock   the open window is aborted, prepared events are
            loss, host dp_reset command,   discarded, the links send safe frames. Play resumes
            clk_sdram reset                with the next law after the release.
clk_host    PLL_B lock loss                registers and counters return to their reset
                                           values, so run clears and the sequence stops after
                                           its open window. The MAC loses its session.
clk_sdram   PLL_C lock loss                the SDRAM controller stops and runs its power-up
                                           sequence again. clk_dp is reset with it.
clk_rx      PLL_D lock loss, which the     frames in flight are lost and the host resends them
            PHY causes by stopping RXC
power-on    configuration of the image     every domain starts in reset. clk_dp runs from the
                                           backup until the reference has been good for 100 µs.
                                           The power-on counter on clk_osc also releases
                                           rst_monitor, the monitor's own clk_host reset.
=========== ============================== ====================================================

No port accepts a transfer while the logic behind it is in reset. Each port below refuses
from the moment the reset asserts, not a synchronizer later, until the logic behind it is
ready again.

=========================== ====================================== =================================
Port                        Refuses during                         Until
=========================== ====================================== =================================
Prefetch port (pf_req)      clk_dp or clk_sdram reset              the FIFO clear is acknowledged in
                                                                   clk_dp and init_done is seen
SDRAM host port (hs_req,    clk_host or clk_sdram reset            init_done is seen in clk_host
hs_wdata)
Register bus (reg_ready)    clk_host reset                         the first cycle after the reset
Receive FIFO                clk_rx or clk_host reset               its clear has finished on both
                                                                   sides
Front-end links             clk_dp reset and every other force     the force is released
Counter and notice pulses   clk_host reset                         three cycles after the release
Self-test start             clk_sdram reset                        STATUS sdram_ready reads 1
Link test pattern enable    every force of the field reset         the force is released
Configuration copy          clk_host reset                         the first cycle after the reset
=========================== ====================================== =================================

A counter or notice pulse that reaches clk_host during its reset is dropped, and a reset
on either side never creates one. The configuration handshake is not answered during a
clk_host reset and never by the reset itself, so clk_dp never takes a copy made before
the reset as a new one.

clk_dp reset:

- The pins carry safe frames from the first clk_dp edge after the reset asserts (within
  1 µs of a reference stop, see "Reference loss").
- EVENTS_FIRED has counted the aborted window at its start, and ABORTS counts it once.
  REF_LOSSES counts a reference stop or a PLL_A lock loss, but not a command or a clk_sdram
  reset. Triggers during the reset, and in the cycles until run has been copied again,
  change no counter. A trigger in the first clk_dp cycle after the release is one of them.
- The clk_host configuration is kept, and the sequencer takes a fresh copy after the
  release. The next event is the law after the last window that started, with its control
  frames sent again and its window at T_LAT from its trigger.
- The trim status set is kept, and the first preparation after the release uses it,
  unless it is for entry 0, which takes TRIM_CONTROL ("Trims").
- hv_enable is low while the reference is lost (ref_good is low), not for a command or a
  clk_sdram reset.
- The link test pattern mode ends. The SDRAM self-test runs on.

clk_host reset:

- Every register returns to its reset value: run 0, WATCHDOG_TIMEOUT 0 (watchdog off),
  the counters 0, the flash keys locked, TRIM_BASE and TRIM_CONTROL 0. hv_enable falls at
  once, because rst_host clears its register, and stays low because run clears. SEQ_TABLE,
  CAL_TABLE and the SDRAM contents are kept. TRIM_STATUS follows TRIM_CONTROL only once the
  sequencer has stopped.
- The reference monitor, the interlock force and the clock selects take rst_monitor and
  run on through the reset. A reference loss during a clk_host reset still forces safe
  frames within 1 µs, timed on the oscillator through PLL_B, and the end of the reset
  neither declares a loss nor restarts the 100 µs hold. A loss during the reset is not
  counted in REF_LOSSES, which the reset clears.
- clk_dp keeps its configuration copy while clk_host is in reset and takes the reset
  values at the first copy after the release. The window open at that point plays to its
  end, and no further event is fired. A trigger during the reset can still fire a ready
  event, whose window then plays the same way.
- The MAC drops the frame in flight without a reply and loses its session, so the host
  opens a new one. Every packet is dropped for 1 s after the release, and phy_reset_n is
  low for the first 10 ms (``host_protocol.rst``).
- A register access may start in the first clk_host cycle after the release and takes
  its usual time (4 cycles for a local register).
- A host SDRAM request in progress is dropped. The encoders restart from zero and the
  flash command in progress is cut (``interface.rst``).
- The link test pattern mode ends. A running SDRAM self-test stops as for a stop and its
  outcome is lost. The clock meters restart their gates.
- An oscillator stop resets clk_sdram, and through it clk_dp, together with clk_host. A
  window that it cuts is counted in ABORTS when clk_dp is released, 32 clk_sdram cycles
  after the clk_sdram release, so ABORTS can read 1 after the reset while EVENTS_FIRED
  reads 0.

clk_sdram reset:

- CKE falls and commands stop within three clk_sdram cycles (22.5 ns) of the reset. The
  controller's reset asserts on a clk_sdram edge and the pin registers take no reset, so
  the SDRAM pins change only at clock edges, with the SDRAM's setup and hold met. Up to
  three commands can leave after the reset asserts, each planned in normal operation. After the release the controller runs
  the power-up sequence again (100 µs, then precharge, refreshes and the mode register)
  and raises init_done (STATUS sdram_ready). The contents are kept, because the gap is far
  shorter than the 64 ms refresh period.
- The prefetch read in progress is lost, so the clk_dp reset is held with it and for 32
  clk_sdram cycles (240 ns) after its release, longer than a dp_reset command. The effect
  on clk_dp is that of a clk_dp reset, and the next preparation waits for init_done.
  Triggers that find nothing ready in that time count as underruns.
- A host SDRAM request at the port when the reset asserts, or reaching it while the
  reset is asserted, stops and ends with status 0x06 (``host_protocol.rst``, "SDRAM
  reset"). Words of a write that the controller had taken can be lost, and the host sends
  the write again once STATUS sdram_ready is 1. A request that arrives after the reset
  has ended waits at the port for init_done.
- A running SDRAM self-test ends with aborted set, and a start is refused until init_done
  is seen again. The field reset held with clk_dp ends the link test pattern mode.

clk_rx reset:

- The frame in flight is lost and the receive FIFO clears on both sides. The host gets no
  reply and resends after its own time-out. The session and every other domain are kept.
- A frame whose start of frame delimiter arrives while the receive FIFO is still clearing
  after the release is dropped whole. A frame that starts in the first clk_rx cycle after
  the release is such a frame, and the host resends it.

Power-on:

- Every flip-flop starts at its configured value. rst_osc lasts 16 clk_osc cycles and holds
  clk_host and clk_sdram in reset, which then wait for the lock of PLL_B and PLL_C.
  rst_monitor is released two clk_host edges after rst_osc, whether PLL_B has locked or
  not. clk_rx
  waits for PLL_D. The reference monitor starts in the lost state, so clk_dp runs from the
  backup, in reset, until the reference has toggled and PLL_A has held lock for 100 µs.
- Triggers before run is set are not counted, packets are dropped for 1 s, hv_enable is low
  and the links send safe frames. The counters read 0, and the start in the lost state is
  not counted in REF_LOSSES.
- A register access may start in the first clk_host cycle after rst_host falls.
