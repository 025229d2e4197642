diorite-paut floorplan
======================

The channel pairs take 112 of the 156 multipliers, so the floorplan follows the
multiplier rows. Each pair sits in a band that holds its multiplier row and the EBR row
of its template replica, pairs 0 to 7 on the left half and 8 to 15 on the right half.
The delay engine and the sequencer sit in the centre, the SDRAM controller at the top
next to its pins and the MAC at the lower right. ``flow/floorplan.py`` sets the regions
as a nextpnr pre-pack script and runs in ``make pack`` and ``make pnr``.

Device grid
-----------

We listed the hard blocks of the LFE5U-85F from nextpnr's chip database
(``ctx.getBels()`` in a pre-pack script) and they agree with the Trellis tile grid:

- MULT18X18D in tile rows 10, 34 and 58, 52 in each row at columns 4 to 119. Columns 4
  to 63 hold 28 of them and columns 69 to 119 hold 24, so column 68 splits each row 28
  to 24.
- DP16KD in tile rows 22, 46, 70 and 82, 52 in each row, 28 left of column 68 and 24
  right of it.
- 83,640 LUT sites (TRELLIS_COMB) in all, 984 in each logic row.

The lower half of the device therefore holds one multiplier row (52), and the lower
right quarter holds 24 multipliers. Four pairs there would need 28.

Pair placement
--------------

Five pairs go in each upper quarter and three in each lower quarter. In each upper
quarter three pairs share multiplier row 10 and two share row 34, so the left side uses
21 of 28 multipliers in row 10, 14 of 28 in row 34 and 21 of 28 in row 58. The right
side uses 21, 14 and 21 of 24.

Replica r serves pairs 2r and 2r+1, so a replica goes on the EBR row between its two
pairs' multiplier rows.

===== ========= ============== =========== ===============
Side  Pairs     Multiplier row Replicas    EBR row
===== ========= ============== =========== ===============
left  0, 1, 2   10             0, 1        22
left  3, 4      34             2           46
left  5, 6, 7   58             3           70
right 8, 9, 10  10             4, 5        22
right 11, 12    34             6           46
right 13, 14,15 58             7           70
===== ========= ============== =========== ===============

Replica 1 serves pairs 2 (row 10) and 3 (row 34) from row 22, and replica 2 serves pairs
4 (row 34) and 5 (row 58) from row 46.

Regions
-------

Boxes are inclusive tile coordinates. The pair bands split at column 67/68 and at rows
27/28, 51/52 and 76/77. The centre, top and lower-right boxes overlap the pair bands.

=============== ================= ============================================
Region          Box (x0 y0 x1 y1) Units
=============== ================= ============================================
pairs_top_left  1 1 67 27         pairs 0-2, replicas 0-1
pairs_mid_left  1 28 67 51        pairs 3-4, replica 2
pairs_low_left  1 52 67 76        pairs 5-7, replica 3
pairs_top_right 68 1 125 27       pairs 8-10, replicas 4-5
pairs_mid_right 68 28 125 51      pairs 11-12, replica 6
pairs_low_right 68 52 125 76      pairs 13-15, replica 7
centre          40 28 87 66       focal_law_engine, event_sequencer
sdram_top       44 1 83 23        sdram_ctrl
mac_low_right   84 77 125 94      host_proto (MAC and register protocol)
=============== ================= ============================================

The transmit monitor, the links, the register file and the control logic are not
constrained.

Cells are chosen by instance name. A unit matches ``u_pair_3``, ``u_pair[3]`` or an
instance ``u_pair`` inside a generate scope ``g_pair[3]``, and the same for
``u_replica``. The singletons match ``u_engine``, ``u_sequencer``, ``u_sdram`` and
``u_mac`` or ``u_host_proto``. The script prints how many cells each region matched. It
fails when a region matches no cell of a unit whose other instances are in the netlist.

Flip-flops fed from another region
----------------------------------

The packer puts a flip-flop in the slice of the LUT that drives its D input. When that
LUT belongs to another region, as where the sequencer's LUTs feed the pairs' input
registers, the pair has no legal site. The static placer's strict legaliser then never
finishes, and the HeAP placer stops with "Unable to find legal placement". The script
therefore leaves such a flip-flop unconstrained, and it follows its LUT. On the first
full netlist this applied to 926 flip-flops, and 39,807 cells stayed constrained.

Capacity check
--------------

Before any constraint is set, the script checks that the regions can hold what they
are given, and nextpnr stops with the list of shortfalls otherwise. A unit counts at
the larger of its estimate in the specification's unit table (1,500 LUT4 and 7 MULT18
for a pair, 1,100 LUT4 and 8 EBR for a replica, and so on) and its cells in the netlist,
so a region is sized before the unit lands.

Because the centre, top and lower-right boxes overlap the pair bands, a region-by-region
count is not enough. For every set of regions the script compares the sum of their
demands with the sites in the union of their boxes, for LUT4, DP16KD and MULT18X18D
separately. This is the condition for an assignment of cells to sites to exist. The
unconstrained cells form one more set that may use the whole device. LUT4 demand may
reach 80% of the LUT sites in a union, to leave room for slice packing and routing
around the hard blocks.

A distributed RAM (TRELLIS_DPR16X4) counts as six LUT sites and a carry cell as two.

Capacity of each region against those estimates, from ``make pack`` on the ports-only
top (LUT4 room already at 80%):

=============== ============= ========= ==========
Region          LUT4          EBR       MULT18
=============== ============= ========= ==========
pairs_top_left  6,700/10,137  16/28     21/28
pairs_mid_left  4,100/9,292   8/28      14/28
pairs_low_left  5,600/9,715   8/28      21/28
pairs_top_right 6,700/8,755   16/24     21/24
pairs_mid_right 4,100/8,025   8/24      14/24
pairs_low_right 5,600/8,390   8/24      21/24
centre          7,000/11,059  6/21      4/42
sdram_top       1,500/5,120   4/17      0/18
mac_low_right   3,000/4,198   8/17      0/0
=============== ============= ========= ==========

Placing pairs 12 to 15 together in the lower right quarter, as a plain split by
quarters would, stops the script with::

    FloorplanError: floorplan FAILED
    MULT18X18D: 28 needed, 24 available in pairs_low_right

First full run
--------------

We placed and routed the first full netlist with the floorplan (``nextpnr-ecp5 --85k
--package CABGA554 --speed 7 --lpf constraints/diorite.lpf --pre-pack
flow/floorplan.py --placer static --seed 1``) and read the report with
``flow/timing_report.py``. The top of that netlist only elaborated with read_slang's
``--allow-use-before-declare``, which the committed flow does not pass, so ``make pnr``
itself was not run on it. The run without ``--pre-pack`` used the same netlist and
seed.

========== ======== ================ ================
Clock      Target   Without          With
           MHz      floorplan, MHz   floorplan, MHz
========== ======== ================ ================
clk_dp     100      80.13            85.95
clk_host   125      83.13            58.84
clk_sdram  133.33   172.35           153.47
clk_rx     125      190.77           207.81
clk_osc    25       201.57           160.98
clk_ref    50       663.57           643.92
========== ======== ================ ================

Both figures are after routing. The floorplan gains 5.8 MHz on clk_dp and loses 24 MHz
on clk_host. The routed design uses 25,561 LUT4, 31,679 TRELLIS_FF, 101 DP16KD, 116
MULT18X18D and 176 I/O, and no clock other than clk_dp and clk_host misses.

The clk_host critical path runs from the MAC region to the SDRAM region and back in one
cycle (``u_host_proto`` to ``u_sdram.hs_request`` to ``u_host_proto.session_match``),
with 3.2 ns and 3.3 ns of routing between rows 77 and 27. That handshake must be
registered at one end before the two units can sit at opposite edges. Hold is checked
separately on the routed design (``hold.rst``).
