External interface timing
=========================

Every synchronous interface of the image is launched or captured in the I/O cells on a
PLL clock, except the SPI flash, which runs from fabric flip-flops at a quarter of
clk_host. The front-end links and RGMII transmit forward their own clock, RGMII receive
and the trigger are captured against a clock that a PLL derives from the sender's, and
the remaining inputs are asynchronous and pass two-flop synchronizers. The SDRAM budget
is in ``sdram.rst``.

FPGA cell figures come from the Project Trellis timing database for speed grade 7, read
at run time by ``flow/io_figures.py``, which prints each figure with its cell and pin.
Routed figures come from the same script run on a routed design. It reloads the routed
JSON in nextpnr-ecp5 0.11.1 and reads the delay of each arc with
``getNetinfoRouteDelay``, in the same way as ``flow/crossings.py``. Board and external
device figures are assumed and marked (A). Figures from "Reduced Gigabit Media
Independent Interface (RGMII) Version 2.0", section 3.3, are marked (R).

The routed figures below come from ``python3 flow/io_figures.py
build/iotiming/full/pnr/seed-1/routed.json``, the full-size run of commit 7bea5de named
in ``clock_reset.rst`` under Verification. It misses clk_dp (83.8 MHz) and clk_host
(83.3 MHz), which does not change the I/O cells or the clock paths used here. An earlier
run from an older synthesis gave the same clock and I/O register figures and shorter
flash routes. The trigger figures were taken again from ``make pnr`` (seed 2) on commit
3d318e9, which misses clk_host (122.65 MHz). Its pin to CLKI, pin to PADDI and PLL_A
feedback figures are the same as before.

The RGMII and SDRAM budgets are those of the clock network of the second release, in
which every forwarded or source-synchronous clock leaves or arrives on the global tree of
its data. They are computed by ``flow/io_budget.py`` from the Trellis figures, the
assumed figures below and the routed arcs of a design. Their figures here are the plan's.
The routed arcs of run B of the second release (commit 2d5bf17) give the same margins
(Routed figures).

Common figures
--------------

nextpnr 0.11.1 gives the global clock network a delay of zero from the DCCA to every
load, so the insertion delay of a clock is not available from the routed design. The
feedback of PLL_A and the clocks of the power-on counter (clk_osc) and the reference
divider (clk_ref) are ordinary routing and do have a delay. The RGMII and SDRAM clocks
leave or arrive on the tree of their data, so the insertion cancels in their budgets.

===================================================== ================ ========
Figure                                                Value (ns)       Source
===================================================== ================ ========
ODDRX1F clock to output (CLK to IOLDO)                0.861 to 0.865   Trellis
IDDRX1F setup / hold (DI at CLK)                      0.353 / 0.215    Trellis
IREG setup / hold (DI at CLK)                         0.378 / 0.285    Trellis
LVCMOS18 output buffer (PADDO to PAD)                 1.520 to 1.794   Trellis
LVCMOS18 input buffer (PAD to PADDI)                  1.228 to 1.352   Trellis
LVCMOS33 output buffer (PADDO to PAD)                 1.903 to 2.433   Trellis
LVCMOS33 input buffer (PAD to PADDI)                  0.956 to 1.055   Trellis
Fabric flip-flop clock to Q / setup / hold            0.379 to 0.460   Trellis
                                                      / 0 / 0.268
clk_ref pin C2 to PLL_A CLKI                          0.250            routed
PLL_A feedback, CLKOP to CLKFB                        0.786            routed
rgmii_rxc pin W25 to PLL_D CLKI                       0.250            routed
Input pin to its I/O register (PADDI)                 0.050            routed
Global clock insertion, PLL output to any load        1.0 to 2.5       (A)
Two PLL outputs at the I/O cells of one bank          +/-0.30          (A)
One clock between two of its loads                    +/-0.20          (A)
Output buffer tracking within one bank                +/-0.15          (A)
Input buffer tracking, same or adjacent bank          +/-0.15          (A)
Duty-cycle distortion of a PLL clock at its load      +/-0.10          (A)
LVCMOS18 rise and fall mismatch                       +/-0.10          (A)
Package skew, pin to pin                              +/-0.05          (A)
Clock to data trace matching on the board             +/-0.10          (A)
PLL static phase error and jitter                     +/-0.10          (A)
Two primary clocks on matching trees, load to         +/-0.20          (A)
load
Delay (DELAYF) step, per tap, input or output   0.025 +/-25 %    (A)
Delay line at 0 taps, beyond the bypassed path        0                (A)
===================================================== ================ ========

The front-end links use the two PLL-output figure, because both of their clocks are on
the global network. RGMII transmit, RGMII receive and the SDRAM take the spread between two
loads of one clock instead. The buffer figures of the database are process and voltage
ranges, and the pins of one interface share a bank, so only the tracking term enters a
budget where both ends pass a buffer of the same type.

Front-end links
---------------

Each connector sends 24 data lines and the strobe from ODDRX1F cells on clk_dp, and its
forwarded clock from an ODDRX1F on clk_link with the constant inputs 1 and 0. clk_link
is PLL_A CLKOS, one and a half VCO cycles (2.500 ns, 90 degrees) after CLKOP, so every
clock edge is launched 2.500 ns after a data transition. A beat lasts 5.000 ns. All 26
pins of a connector are LVCMOS18 in one bank, with the clock on the DQS pin in the
middle of the group.

The receiver on the front-end board is ours. It gets the window below at its pins, for
every beat and both clock edges. Each term narrows setup and hold alike.

========================================================= ===========
Term                                                      ns
========================================================= ===========
Clock edge after the data transition                      2.500
clk_link against clk_dp at the I/O cells (A)              -0.300
ODDRX1F clock to output spread (Trellis)                  -0.004
Output buffer tracking (A)                                -0.150
Rise and fall mismatch (A)                                -0.100
Duty-cycle distortion, clk_dp and clk_link together (A)   -0.200
Package skew (A)                                          -0.050
Board and connector, clock against data (A)               -0.100
Setup and hold at the receiver pins                       1.596
========================================================= ===========

The front-end receiver must therefore need no more than 1.596 ns of setup and of hold at
its pins, its own clock distribution included. Against an assumed receiver requirement
of 1.0 ns each (A), the margin is +0.60 ns on both sides.

The falling-edge beats carry the duty-cycle term of both clocks. The rising-edge beats
carry only that of clk_dp and have 0.1 ns more.

RGMII transmit
--------------

TXD, TX_CTL and TXC leave ODDRX1F cells on clk_host, so all six pins are launched from
global 5 and sit in bank 4 (LVCMOS18). The TXC cell has the inputs 1 and 0 and a static
output delay of ``TXC_DELAY_TAPS`` (DELAYF, DELAY.OUTDEL enabled). The PHY's internal
transmit delay is off, so the FPGA must place each TXC edge at least TsetupR after and
TholdR before the data transitions at the PHY pins. A beat lasts 4.000 ns.

Data and clock share one clock tree and one cell type, so the insertion of clk_host
cancels and only the spread between two of its loads is left. The duty-cycle distortion
of clk_host moves TXC and the data together and shortens only the far end of the beat.
The tap step and its spread are assumed (Common figures), and nothing on the machine
gives a figure for the delay line at 0 taps, so it is taken as zero (A).

========================================================= =========== ===========
Term, 78 taps                                             Setup (ns)  Hold (ns)
========================================================= =========== ===========
TXC output delay, 1.463 to 2.438 ns (A)                   +1.463      -2.438
Beat less duty-cycle distortion of clk_host (A)                       +3.900
TXC against TXD, I/O cell to pad (routed)                 0.000       0.000
ODDRX1F clock to output spread (Trellis)                  -0.004      -0.004
clk_host between two I/O cells (A)                        -0.200      -0.200
Output buffer tracking (A)                                -0.150      -0.150
Rise and fall mismatch (A)                                -0.100      -0.100
Package skew (A)                                          -0.050      -0.050
Board, TXC against TXD (A)                                -0.100      -0.100
TsetupR, TholdR (R)                                       -1.000      -1.000
Margin                                                    -0.141      -0.142
========================================================= =========== ===========

We choose ``TXC_DELAY_TAPS`` = 78, which balances the two sides. The margin is still
negative by 0.14 ns on both. The fixed terms leave a window of 1.604 to 2.296 ns for the
delay (0.692 ns wide), while the assumed ±25 % of a 1.95 ns delay spreads over 0.975 ns.
Setup needs at least 86 taps and hold at most 73, so no tap count closes the budget:

=========== ============ ============
Taps        Setup (ns)   Hold (ns)
=========== ============ ============
74          -0.216       -0.017
76          -0.179       -0.079
78          -0.141       -0.142
80          -0.104       -0.204
=========== ============ ============

The budget closes with a tap spread of ±17 % or less at 78 taps, or with 0.14 ns less
of the assumed skew terms on each side. Both need figures that we do not have (the
delay line's spread over process, voltage and temperature, and the skew of two I/O
cells on one primary clock).

Three arrangements have been tried:

- A +90 degree output of PLL_B (clk_txc) on general routing, in the first release. It
  gave -1.12 / -0.65 ns on the routing of commit 75ef194, because the route to the TXC
  cell was not on the tree of the data.
- The same PLL output on a global. The plan check stops a tenth clock net, because
  nextpnr-ecp5 0.11.1 serves it before the DCSCs and hands it a global below 8, so clk_dp
  loses its own (``clock_reset.rst``, Global clock network).
- TXC from an ODDRX1F on clk_host with 78 taps of output delay, as above. Runs A and B of
  the second release (commit 2d5bf17) give -0.141 / -0.142 ns on every seed, because the
  arcs of this budget run inside the I/O cells.

The last is the best figure. ``flow/io_budget.py`` lists the budget as short at -0.15 /
-0.15 ns, and it stands in the README's known issues.

RGMII receive
-------------

The PHY's internal receive delay is on, set by its strap pins, so RXD and RX_CTL leave
the PHY centred on RXC (TsetupT and TholdT at least 1.2 ns, R). RXD and RX_CTL are
captured in IDDRX1F cells on clk_rx. PLL_D takes RXC from pin W25 through its dedicated
input and runs at 0 degrees. Its CLKOP drives the design's DCCA onto global 6, and CLKFB
takes clk_rx from that tree, so the PLL aligns a load of the clk_rx tree with RXC at
CLKI and the insertion of the tree cancels.

The capture edge at the IDDRX1F then lags the RXC edge at the pin by the RXC input
buffer and the routed arc from the pad to CLKI, less the arc from the tree to CLKFB.
The data lags its own pin edge by the RXD input buffer and the arc into the cell. The two
buffers track, so what is left is the difference of the routed arcs, the leaf skew of
one tree between CLKFB and the capture cell, and the PLL's phase error. Each of RXD and
RX_CTL passes a DELAYF built at 0 taps, which adds nothing beyond the bypassed path (the
0-tap row of the figures above), so the budget carries a delay term of 0.

PLL_D locks to the rising edges of RXC and makes its own 50 % clock, while the PHY
centres the falling-edge bit on the falling edge of RXC. With Duty_G of 45 to 55 % (R)
that edge can lie 0.4 ns either side of the edge of clk_rx, so the falling-edge bit
carries that term and the duty-cycle distortion of clk_rx.

============================================= ============ ============ ============ ============
Term                                          Rising bit   Rising bit   Falling bit  Falling bit
                                              setup (ns)   hold (ns)    setup (ns)   hold (ns)
============================================= ============ ============ ============ ============
TsetupT, TholdT (R)                           +1.200       +1.200       +1.200       +1.200
Board, RXC against RXD (A)                    -0.100       -0.100       -0.100       -0.100
Pin to CLKI, less tree to CLKFB, less RXD     +0.200       -0.200       +0.200       -0.200
to DI (routed)
Input buffer tracking, banks 3 and 4 (A)      -0.150       -0.150       -0.150       -0.150
PLL_D phase error and jitter (A)              -0.100       -0.100       -0.100       -0.100
clk_rx between CLKFB and the capture cell (A) -0.200       -0.200       -0.200       -0.200
RXC duty cycle against PLL_D (R)                                        -0.400       -0.400
Duty-cycle distortion of clk_rx (A)                                     -0.100       -0.100
IDDRX1F setup, hold (Trellis)                 -0.353       -0.215       -0.353       -0.215
Margin                                        +0.497       +0.235       -0.003       -0.265
============================================= ============ ============ ============ ============

The rising-edge bit is positive. The falling-edge bit is not, because of the RXC duty
cycle that RGMII allows. An input delay on RXD moves margin from setup to hold but can't
help, since the falling-edge bit is 0.27 ns short in total. The budget closes for a PHY
whose RXC duty cycle stays within 50 ±1.7 %. The PHY is not chosen, so that figure is
not known.

Three arrangements have been tried:

- PLL_D at +90 degrees with its feedback off the clk_rx tree, in the first release. The
  insertion of the tree was not compensated, and hold was -1.65 ns.
- PLL_D at 0 degrees with its feedback through the clk_rx tree and the PHY's receive
  delay on, as above. Runs A and B of the second release (commit 2d5bf17) give +0.497 /
  +0.235 ns on the rising-edge bit and -0.003 / -0.265 ns on the falling-edge bit, on
  every seed.
- A fixed input delay on RXD and RX_CTL. It trades setup for hold, so with the falling
  bit 0.27 ns short in total no tap count closes both sides, and it would take the
  rising-edge bit's margin as well.

``flow/io_budget.py`` lists the falling-edge bit as short at -0.01 / -0.27 ns, and it
stands in the README's known issues.

Routed figures
--------------

The routed arcs of both RGMII budgets and of the SDRAM budget (``sdram.rst``) are read
from every routed design by ``flow/io_figures.py``, which then recomputes each budget
with ``flow/io_budget.py`` and fails on a negative margin or a missing arc. It stops
earlier when the SDRAM clock phase or read capture cycle of the design differs from the
budget's (``sdram.rst``). The plan took the arcs of the routing of commit 75ef194 (0.250
and 0.050 ns), and the arcs inside an I/O cell and from the global network are zero in
nextpnr-ecp5 0.11.1. The routed column is from run B of the second release (commit
2d5bf17), the same on all four seeds and the golden image.

============================================= ================ ================
Arc                                           Plan (ns)        Routed (ns)
============================================= ================ ================
TXC IOLOGIC to PIO, against TXD               0.000            0.100 against 0.100
rgmii_rxc pad to PLL_D CLKI                   0.250            0.250
clk_rx tree to PLL_D CLKFB                    0.000            0.000
RXD, RX_CTL pad to IDDRX1F DI                 0.050            0.050
============================================= ================ ================

Trigger input
-------------

The acquisition board launches the trigger on the rising edge of its 50 MHz clock, which
is also clk_ref. The trigger passes a DELAYF in its I/O cell (DEL_MODE USER_DEFINED,
DEL_VALUE 85) and is captured in the IREG of the same cell on clk_dp. ``make pack``
checks that the register and the delay stay in that cell (cell mode IREG_OREG, 85 taps).
clk_dp is PLL_A CLKOP from clk_ref with CLKOP as feedback. Every clk_dp edge therefore
falls a fixed time after a clk_ref edge, and for t0 to be the same on every build the
trigger must reach the register after the clk_dp edge that coincides with its launching
edge and before the next one, 10 ns later.

The capture edge at the IREG, measured from the clk_ref edge at pin C2, is

  0.250 (pin to CLKI) - 0.786 (feedback) + 1.0 to 2.5 (insertion, A) = 0.464 to 1.964 ns

The input buffers of clk_ref (C2) and trigger (C4) share bank 7 and cancel except for
their tracking. Without the delay, the trigger would have to be at pin C4:

- no earlier than 1.964 + 0.150 (tracking) + 0.100 (PLL) + 0.285 (IREG hold) - 0.050
  (pin to PADDI) = 2.449 ns after the clk_ref edge at C2
- no later than 10 + 0.464 - 0.150 - 0.100 - 0.378 (IREG setup) - 0.050 = 9.786 ns after
  it

We assume the acquisition board's trigger at 2.0 to 6.0 ns after the clock leaves it,
and the two traces matched within +/-0.3 ns (A), so the trigger reaches C4 1.7 to 6.3 ns
after clk_ref. That range starts 0.75 ns before the window does, and a trigger that comes
too early is captured one clk_dp cycle sooner, which moves the first sample by 10 ns
against the fixed-latency requirement.

The delay moves the window later by its own value. Its centre (6.12 ns) lies 2.12 ns
after the centre of the launch range (4.00 ns), and 85 taps of the assumed 25 ps step
give 2.125 ns. The DELAYG and DELAYF primitives and their DEL_VALUE of 0 to 127 taps are
described in "ECP5 and ECP5-5G High-Speed I/O Interface" (Lattice FPGA-TN-02035), in its
section on the input and output delay primitives. We could not confirm the step of a tap
in the references at hand, so the step and a +/-25 % spread over process, voltage and
temperature are assumed (A), giving 1.594 to 2.656 ns. Neither the Trellis database nor
nextpnr has a figure for the delay line.

The earliest end of the window takes the shortest delay, and the latest end the longest.

============================================= ===============
Edge of the window at C4, after clk_ref at C2 ns
============================================= ===============
Earliest trigger, 2.449 - 1.594               0.855
Latest trigger, 9.786 - 2.656                 7.130
Assumed launch range (A)                      1.7 to 6.3
Hold margin, 1.7 - 0.855                      +0.845
Setup margin, 7.130 - 6.3                     +0.830
============================================= ===============

``flow/hold.py`` repeats the hold side of this budget on every routed design, with the
routed arc from the delay to DI and the fastest PLL_A feedback figure, and gives
+0.727 ns on every design of ``make full`` at commit c6ee6df (``hold.rst``, Delayed
trigger input).

The window that the acquisition board must meet, 0.86 to 7.13 ns after the clk_ref edge at
our pins, is given in ``interface.rst``. If the board's real figures differ, DEL_VALUE is
chosen again from the same arithmetic (``TRIGGER_DELAY_TAPS`` in ``diorite_top``).

In simulation the DELAYF model delays the trigger by DEL_VALUE times 25 ps, and the
trigger source alternates between the two ends of the launch range. The scenario
``trigger_launch_ends`` plays half the events at each end and checks that every one of
the 32 channels matches a whole window T_LAT after the capture at both. The bench has no
clock insertion and no register setup and hold, so it shows that both ends stay in one
clk_dp cycle with the delay in place, not the budget above. Run with a 50 ps step
(``trigger_planted`` in ``tb/Makefile``), the late end passes the next clk_dp edge and
the scenario fails on T_LAT, as it must.

SPI flash
---------

The flash runs SPI mode 0 at clk_host / 4 (31.25 MHz) on the configuration pins. SCK is
the flip-flop ``sck`` through USRMCLK to the CCLK pin, and MOSI, chip select and the MISO
capture are fabric flip-flops on clk_host. A bit lasts four clk_host cycles. MOSI and
chip select change at the clk_host edge that lowers SCK, SCK rises 16 ns later, and MISO
is sampled at the next edge that lowers SCK, 32 ns after the flash launched it.

The Trellis database has no figure for USRMCLK, so the path from it to the CCLK pin is
assumed. The flash part is not chosen, and its figures are those of a typical 128 Mbit
SPI NOR part.

================================================ ================ ========
Figure                                           Value (ns)       Source
================================================ ================ ========
``sck`` flip-flop to USRMCLK                     6.982            routed
USRMCLK to the CCLK pin, buffer included         1.0 to 4.0       (A)
MOSI and chip select flip-flops to their pins    5.918 to 6.574   routed
MISO pin to its capture flip-flops, input buffer 7.59 to 8.89     routed
and one LUT included
clk_host skew between the flash flip-flops       +/-0.3           (A)
Board trace, each way                            0.3 to 0.6       (A)
Flash clock low to output valid / invalid        8 / 0            (A)
Flash data setup / hold at SCK                   2 / 5            (A)
Flash chip select setup / hold / high time       5 / 5 / 50       (A)
================================================ ================ ========

At the flash pins, measured from the clk_host edge that launches them, SCK arrives 8.66
to 12.04 ns later and MOSI and chip select 8.50 to 10.07 ns later. MISO reaches its
flip-flops 7.89 to 9.49 ns after it leaves the flash.

================================================ ============
Check                                            Margin (ns)
================================================ ============
MOSI setup at SCK rise                           +12.29
MOSI hold after SCK rise                         +7.16
MISO setup at the capture edge                   +2.17
MISO hold after the capture edge                 +15.98
Chip select setup to the first SCK rise          +9.29
Chip select hold after the last SCK rise         +15.16
Chip select high between transfers (64 ns)       +14.0
================================================ ============

The smallest margin is the MISO setup, +2.17 ns. It fell from +6.31 ns in the earlier
run, because the controller moved further from the bank 8 pins and MISO and SCK each
gained about 2 ns of routing. Capturing MISO in the IREG of its I/O cell would take that
route out of the budget.

Asynchronous and static pins
----------------------------

These pins have no budget. Their crossings are listed in ``clock_reset.rst``.

============================ ==================================================================
Pins                         Treatment
============================ ==================================================================
enc0_*, enc1_*               two-flop synchronizers in clk_host. Edges of A and B must be more
                             than two clk_host periods apart plus the routed skew of their
                             synchronizer paths (0.56 ns) and the board skew, that is more than
                             17.6 ns with 1 ns of board skew (A). Closer edges may count as an
                             illegal transition.
interlock_ok                 two-flop synchronizers in clk_host, one on rst_monitor (force,
                             hv_enable) and one on rst_host (STATUS)
hv_enable                    clk_host register, changes only on a safety event
led[3:0]                     status levels straight to the pins, no timing
phy_mdc, phy_mdio            clk_host registers and a two-flop synchronizer for MDIO in. MDIO
                             changes 208 ns from each MDC edge and a PHY bit is sampled about
                             400 ns after the edge that launched it, against 10 ns of setup and
                             hold and 300 ns of output delay in clause 22 (``interface.rst``)
phy_reset_n                  clk_host register, low for 10 ms after a clk_host reset and for a
                             10 ms pulse after a PHY_RESET write
clk_ref, clk_osc, rgmii_rxc  clock inputs on the dedicated PLL pins
============================ ==================================================================

Summary
-------

The RGMII and SDRAM rows are recomputed by ``flow/io_figures.py`` on the routed arcs of
every routed design, and they came out the same on every seed and the golden image of runs
B and C of the second release and of its release run (commit 6edcf4c), because their arcs
run inside the I/O cells and on the global network. The other rows are those of the
routings named at the top, and the MDIO row follows from the figures of ``interface.rst``
(PHY management).

====================== ============ ============ ==============================================
Interface              Setup (ns)   Hold (ns)    Note
====================== ============ ============ ==============================================
Front-end links        +0.60        +0.60        window 1.596 ns each side at the receiver pins
RGMII transmit         -0.141       -0.142       at the PHY, TXC delay 78 taps, tap spread
                                                 ±25 % (A), listed as short
RGMII receive          +0.497       +0.235       rising-edge bit
RGMII receive          -0.003       -0.265       falling-edge bit, RXC duty cycle 45 to 55 %
                                                 (R), listed as short
SDRAM commands         +1.302       +2.494       clock at 180 degrees from an ODDRX1F
SDRAM first write word +1.163       +2.494       DQ driver enable against data
SDRAM read             +0.500       +0.716       falling edge 4.5 cycles after READ, 87 taps
                                                 of DQ delay (``sdram.rst``)
Trigger                +0.83        +0.85        85 taps of input delay, launch 1.7 to 6.3 ns
SPI flash              +2.17        +7.16        smallest of the checks above
MDIO write             +198         +198         MDIO changes 208 ns from MDC, 10 ns setup and
                                                 hold at the PHY (A)
MDIO read              +100         +16          sampled about 400 ns after the launching MDC
                                                 edge, PHY output delay 0 to 300 ns
====================== ============ ============ ==============================================

Adjustable delays
-----------------

Every delay cell that a budget uses is a DELAYF, which the host can move (``interface.rst``,
Adjustable delays). nextpnr packs a DELAYF into the same delay element of the I/O logic
as a DELAYG and sets the same DELAY.DEL_VALUE word. The Trellis database has a figure for
neither, and we found no DELAYF step that differs from the DELAYG step in the references
at hand, so the assumed 25 ps +/-25 % holds for both. Every reset reloads the built value, so the budgets of this note hold
whenever the host has not moved a delay:

======== ===== ================================================================
Delay    Built Budget
======== ===== ================================================================
TXC      78    RGMII transmit
RX       0     RGMII receive, both bits
DQ       87    SDRAM read (``sdram.rst``)
TRIGGER  85    trigger input
======== ===== ================================================================

``make pack`` checks in the packed design that each of these delays sits in the I/O
logic of its own register (ODDRX1F, IDDRX1F or IREG) with its built DEL_VALUE and the
LOADN, MOVE and DIRECTION controls of the delay unit, and fails otherwise.
``python3 flow/io_budget.py --sweep txc`` and ``--sweep dq`` give the margins over the
tap count, from which a measured window is turned into a new built value.

Two budgets are negative, RGMII transmit and the falling-edge bit of RGMII receive. Both
rest on assumed or worst-case figures that a chosen PHY and a measured delay line may
improve, and both are listed as known issues after three arrangements each. The
listing in ``flow/io_budget.py`` holds their best figures. ``flow/io_figures.py`` marks
them as short and passes while they stay at those figures, fails if either gets worse,
and fails once either closes so that its listing is removed. Every other negative budget
fails the check.

What was run and what was not:

- With the DELAYF cells, ``python3 flow/io_budget.py`` gives the plan's margins unchanged,
  with a 0-tap row in each RGMII receive budget. The routed figures were not taken again,
  because no full-size place and route of the DELAYF design has run yet.
- ``flow/io_figures.py`` on the routed designs named above, and the cell figures without
  a design. ``python3 flow/io_budget.py`` prints the RGMII and SDRAM budgets of the plan
  (exit 0, with the two listed budgets marked as short), and ``--sweep txc`` and ``--sweep dq`` print the
  margins over the tap counts. The front-end, trigger and flash budgets use the figures
  by hand.
- No timing of the I/O paths was checked by nextpnr, which does not time pins.
- The global clock insertion, the skew between PLL outputs, the delay tap step, the
  USRMCLK path and every board and device figure are assumed. None has been measured.
- The fastest and slowest route figures are the database's corners of the same route.
  A new placement gives new routes, so the budgets of the forwarded clocks hold for this
  routing alone.
- ``python3 flow/io_figures.py build/pnr/seed-2/routed.json`` passes on the routing of
  commit 75ef194 (``clock buffers with unrouted loads: 0``). On commit 3d318e9 it failed,
  because four clock nets carried no routing:

  .. code-block:: text

     clock buffers with unrouted loads: 4
       clk_host (3880 of 3880 loads)
       clk_sdram (667 of 667 loads)
       clk_dp (29853 of 29853 loads)
       u_clocks.rx_feedback_tree (1 of 1 loads)

  nextpnr's log listed only nine nets under "Routing globals" (globals 0 to 8) and no
  error for the others. The cause and the fix are in ``clock_reset.rst``, under Global
  clock network.
- The check of clocks on general routing was seen to fail on a copy of the routed design
  of commit 75ef194 with the routing of clk_txc removed (``clock arcs without routing:
  clk_txc -> rgmii_txc$tr_io$IOL.CLK (1 in all)``). nextpnr's estimate for that arc was
  8.662 ns against 6.047 ns routed, which is why an estimate is never taken.
- ``python3 flow/io_figures.py --packed build/pack/packed.json`` runs in ``make pack``. It
  failed, as it must, on a copy of the packed design with the trigger delay set to 0 taps
  (``trigger: delay 0 taps, the RTL sets 85``). It also requires CLKFB of PLL_D to come
  from the DCCA whose global clocks the RGMII receive cells. ``tests/flow/test_io_budget.py``
  gives it a netlist with CLKFB taken straight from the PLL output, on which it fails
  with ``not the clk_rx global``. The first-release form of this check, CLKFB straight
  from CLKOP, failed on a copy of the routed design of commit 75ef194 with CLKFB moved to
  CLKOS.
- The same packed check prints the SDRAM clock phase and read capture cycle of the design
  (``SDRAM clock 180 degrees from the sdram_clk ODDRX1F, read capture on the falling edge
  of 16 DQ cells, CAPTURE_CYCLES 5: 4.5 cycles after READ``). It failed, as it must, on a
  design packed from a synthesis with ``-G SDRAM_CAPTURE_CYCLES=4 -G
  SDRAM_CLOCK_INVERTED=0`` (``SDRAM clock at 0 degrees, the budget is set for 180; read
  capture 3.5 cycles after READ, the budget is set for 4.5``), on one with ``-G
  SDRAM_READ_FALLING=0`` (``read capture 5.0 cycles after READ``), and on copies of the
  packed design with the ODDRX1F inputs of ``sdram_clk`` swapped, with that cell removed
  and without the ``capture_cycles`` attribute. ``tests/flow/test_io_figures.py`` gives the
  routed check a reduced routed design with the arcs of the plan, which passes, and the
  same design with each of these faults, which fails. In release run E of 2026-12-22
  (commit f1c36d6) the routed check read the phase and the capture cycle from the
  full-size routed designs of the committed seed and of the golden image and found them
  equal to the budget's settings. The faulty designs were checked on the reduced routed
  design of the flow tests only.
