SDRAM controller
================

The controller (``rtl/sdram_ctrl.sv``) drives one 16-bit SDR SDRAM of 256 Mbit (4 banks,
8,192 rows, 512 columns) on clk_sdram at 133.33 MHz with CAS latency 3. It serves two
ports. The prefetch port on clk_dp reads 1 to 512 words per request for the event
sequencer. The host port on clk_host reads and writes bursts of 1 to 32 words for the
register protocol. ``rtl/sdram_io.sv`` holds the pin registers, the forwarded clock and
the DQ tristate, and ``rtl/async_fifo.sv`` carries data between the clock domains.

A word address is ``{row[12:0], bank[1:0], column[8:0]}``, so a 512-word template fills
exactly one row and consecutive words that run past column 511 continue in the next
bank.

Operation
---------

We keep at most one row open. A request whose row is open is served at once. Otherwise
the controller precharges all banks, activates the row and starts reading tRCD later.
Reads use bursts of 8 in page mode. The first burst of a request ends on the next
8-word boundary, and every later burst starts on one, so each burst wraps nowhere and a
READ is issued every 8 cycles with no gap on the data bus. A request that crosses the
end of a row closes it and opens the next. Writes use the mode register's single-location
write mode, so a host burst is one WRITE per word on consecutive cycles.

Arbitration is at the boundary of a request:

- Refresh comes first. A due refresh waits only for the current read burst (at most 8
  cycles) or the current write word, then precharges and refreshes. A request that was
  interrupted goes on with a fresh ACTIVE.
- A queued prefetch request is taken before any host request (strict priority).
- A host request is taken only when no prefetch request waits, and a write only once all
  its words are in the write FIFO, so a burst never stalls the bus. A host burst in
  progress is finished before the next prefetch request starts, which delays the
  prefetch by at most 32 words and one row change.

Requests cross into clk_sdram with a four-phase handshake. The request fields are held
in the source domain until the acknowledge returns. The controller keeps one prefetch
request queued while another runs, so back-to-back requests stream without a gap.
Requests of length 0 are accepted and ignored.

Read data returns through a tag pipeline. Each READ tags its words for the prefetch or
host FIFO, and the tag reaches the end of the pipeline in the cycle the word arrives on
``sd_dq_i``, six cycles after the READ leaves the controller.

Each command is decided in a single gate. One registered qualifier per branch of the
decision (power-up step, precharge, refresh, ACTIVE, READ, WRITE) is worked out a cycle
ahead from the next state of the rows, the job and the refresh timer, and the command
is that qualifier combined with its registered spacing flags. The take of a queued
request, its row match, the FIFO room and the refresh tick are looked ahead the same
way. Only the WRITE decision has a second level, because it reads the write FIFO's
empty flag, which comes from that FIFO's synchronizers.

Port behaviour
--------------

===================== ========================================================================
Port                  Behaviour
===================== ========================================================================
pf_req_valid/ready    One request per handshake. Ready stays low while the previous request
                      crosses (a few clk_dp cycles), while the port's FIFO is cleared after a
                      reset, and until init_done is seen in clk_dp.
pf_data_valid/pf_data The words of each request in order, at most one per clk_dp cycle, with
                      no back-pressure.
hs_req_valid/ready    As the prefetch request. Host requests are executed in order.
hs_wdata_valid/ready  Write data, accepted ahead of or after its request. Ready is low when
                      the 64-word FIFO is full, during a clear and before init_done.
hs_rdata_valid/rdata  The words of each host read in order, with no back-pressure.
init_done             Rises after the power-up sequence, in clk_sdram.
hs_reset              The clk_sdram reset as the host port sees it, through its bridge into
                      clk_host. A host request in progress while it is high is abandoned.
st_req_valid/taken    Self-test jobs of 1 to 32 words in clk_sdram, in the host slot. A job is
                      taken only when no host request waits to be captured. st_req_taken is
                      registered and rises in the cycle after the take, and st_req_valid must
                      be low in the cycle after that (asserted in simulation).
st_wdata/st_write     st_wdata holds the next write word. st_write marks the cycle in which a
                      WRITE takes it, and the engine must present the following word in the
                      next cycle.
st_rdata_valid/rdata  The words of each self-test read in order, one a cycle, never stalled.
===================== ========================================================================

The port has no write-done signal. Because host requests are executed in order, a host
read issued after a write returns the written data, so the register protocol uses a
one-word read as the completion of an SDRAM write before it replies. Prefetch reads are
not ordered against host writes, as the architecture allows.

Command timing
--------------

The SDRAM figures are those of a -75 speed grade part and are assumed until the part is
chosen. Each one is rounded up to whole 7.5 ns cycles.

================== ============== ========= =============================================
Parameter          Figure         Cycles    Use
================== ============== ========= =============================================
tRCD               20 ns          3         ACTIVE to READ or WRITE
tRP                20 ns          3         PRECHARGE to ACTIVE or REFRESH
tRAS               45 ns          6         ACTIVE to PRECHARGE
tRC                67.5 ns        9         met by tRAS + tRP
tRFC               66 ns          9         REFRESH to ACTIVE or REFRESH
tWR                15 ns          2         last WRITE to PRECHARGE
tMRD               2 cycles       2         mode register to ACTIVE
refresh            8,192 / 64 ms  1,000     one REFRESH every 7.5 us
power-up wait      100 us         13,334    before the first PRECHARGE
================== ============== ========= =============================================

The power-up sequence holds CKE low for the first half of the wait, then issues NOPs,
PRECHARGE ALL, eight AUTO REFRESH commands and the mode word 0x0233 (single-location
writes, CAS latency 3, sequential bursts of 8). Eight refreshes cover parts that ask for
two as well as those that ask for eight. DQM is held high until init_done.

A WRITE follows a READ by at least 13 cycles, so the last word of a full burst and the
SDRAM's tHZ of 5.4 ns have cleared the bus before the FPGA drives it. This only costs
time when a host write follows a read in the same row.

Throughput
----------

Per event the prefetch reads four 1,024-byte templates, one 128-byte law record and,
with the trims enabled, one 64-byte trim entry, 4,288 bytes, which is 85.8 MB/s at 20,000
events a second. The bus peak is
133.33 MHz x 2 bytes = 266.7 MB/s, and 70% of it is 186.7 MB/s.

Between two requests in different rows the bus idles for 6 cycles (PRECHARGE, tRP,
ACTIVE, tRCD). A refresh costs 15 idle cycles (PRECHARGE, tRP, REFRESH, tRFC, ACTIVE,
tRCD) every 1,000 cycles.

============================================= ================ ==========
Case                                          Bus cycles       Efficiency
============================================= ================ ==========
512-word template, one row                    512 + 6          98.8%
64-word law record on an 8-word boundary      64 + 6           91.4%
64-word law record, unaligned, crossing a row 64 + 6 + 6       84.2%
32-word trim entry, one row                   32 + 6           84.2%
One event (2,144 words, 6 rows, 2 refreshes)  2,144 + 36 + 30  97.0%
============================================= ================ ==========

Every case is above 70%. An event's reads occupy the bus for about 2,210 cycles, which
is 16.6 us of the 50 us event period, and the rest is left to refresh and the host. The
consumer is the slower side: clk_dp takes one word per cycle, so the 2,144 words of an
event reach the sequencer in 21.4 us, well within the 62 us preparation window. A trim
entry is 32 words at a multiple of 32, so it never crosses a row.

Prefetch FIFO
-------------

The prefetch port has no back-pressure, so the FIFO must never have to refuse a word.
The controller issues a READ only when the FIFO's fill level plus the words already asked
of the SDRAM leaves room for the burst. The level is read on the write side and is never
below the true level, and 16 words of slack cover the one burst that the registered check
cannot yet see. The FIFO therefore cannot overflow, whatever clk_dp does.

The depth decides whether that check ever slows a stream. Words arrive at up to
133.33 Mword/s and leave at 100 Mword/s, so during an event the level rises by at most
2,144 x (1 - 100/133.33) = 536 words, plus at most 16 in flight. 1,024 words
(one DP16KD as 1,024 x 18) keeps that below the 1,008-word limit, so an event's
stream never waits for room. If the sequencer asks for more than one event back to
back, the stream slows to the clk_dp rate and no word is lost.

The level and the words in flight are kept as one headroom count (the 1,008-word limit
less the words asked of the SDRAM and not yet pushed), so the room check is a single
compare of the FIFO level against it.

The host read and write FIFOs hold 64 words, two bursts each, in LUT RAM. They are read
at the registered read pointer rather than through an output register, so neither a pop
nor the empty flag reaches the RAM address. An EBR read port has 5.05 ns from clock to
data on speed grade 7 without its output register, which does not fit clk_sdram at a
third above 133.33 MHz. The prefetch FIFO stays in one DP16KD, read on clk_dp.

Resets
------

Each domain resets alone. ``async_fifo`` carries the clear: a reset on either side starts
a four-phase handshake, both sides stop, each zeroes its own pointer only after the
other has stopped reading it, and both restart from zero. A side can hold the handshake
with its ``hold`` input. The controller holds it until the words already asked of the
SDRAM have arrived and been dropped, so no word of a cancelled request lands after the
clear.

========== ==================================================================================
Reset      Effect
========== ==================================================================================
clk_dp     pf_req_ready and pf_data_valid fall at once. The controller drops the running and
           queued prefetch requests, waits for their words in flight, and both halves of the
           prefetch FIFO are cleared. pf_req_ready rises again only after that, so the first
           word after a reset always belongs to the next request.
clk_host   The same for the host port and both host FIFOs. A write burst in progress is cut
           short, so some of its words may be written. Host writes accepted but not yet
           done are lost.
clk_sdram  init_done falls and the power-up sequence runs again (about 100 us). Every
           accepted request is dropped, including prefetch words not yet delivered. Both
           ports refuse new requests from the moment the reset asserts until init_done is
           seen again, and clk_dp is reset with it. The controller itself resets on the
           second clk_sdram edge and the pins follow at the third (see below).
========== ==================================================================================

The controller's reset ``rst_sd`` asserts on a clk_sdram edge through two flip-flops,
and the pin registers in ``sdram_io`` take no reset. A clk_sdram reset therefore moves
CKE and the command, address, DQM and DQ enable pins only at a clock edge, with the setup
and hold of any other command. Up to three commands can leave after the reset asserts,
each planned by the controller in normal operation.

The pin registers used to take rst_sdram as an asynchronous clear. PLL_C losing lock then
moved the pins at any phase of the SDRAM clock, and the SDRAM could take a mix of the
last command and the reset values, such as a WRITE to another column. The top-level
scenario ``sdram_reset_host_requests`` stopped on ``command hold 0.251 ns < 0.800 ns``.
Dropping the clear alone is not enough, because a controller reset that asserts between
edges changes the registers' D inputs at any time, and a pin register can take part of
the change. If clk_sdram stops with the lock, the pins hold their last value and the
SDRAM clock stops with them.

The request acknowledge synchronizers of both ports take no reset. A port reset drops
the request level, and the SDRAM side lowers its acknowledge a few cycles later. Reset
to zero, the synchronizer would read 0 right after the release and let the port accept
a new request while the old acknowledge is still high, which the new request would then
take for its own (ownership variant 7 in the protocol models). Without a reset it shows
the real acknowledge, and ``pf_req_ready`` and ``hs_req_ready`` stay low until that has
fallen, whatever the length of the port reset. A request that the reset caught half
issued can still raise a short acknowledge a few clk_sdram cycles after the reset
asserts. The clear of the port's FIFO, which takes at least 18 clk_sdram cycles and keeps
the port busy, covers that case. The testbench checks at every accepted request that the
SDRAM side holds no acknowledge.

The specification says that no port accepts a transfer while the logic behind it is in
reset. A clk_sdram reset is asynchronous to clk_dp and clk_host, so each port takes it
through a ``reset_sync`` of its own clock (``reset_sd_dp``, ``reset_sd_host``), which
asserts with rst_sdram and drops ``pf_req_ready``, ``hs_req_ready`` and
``hs_wdata_ready`` at once. Through the init_done synchronizers alone the ports stayed
open for up to three of their own cycles after the reset asserted, and the top-level
scenario ``reset_sdram_lock`` had the prefetch port take a template request in that
window. A prefetch read that the reset cuts never completes, so ``reset_ctrl`` holds the
clk_dp reset with rst_sdram and for 32 clk_sdram cycles after it, and the sequencer
prepares the event again once init_done is back. That reset closes the prefetch port as
well, so the port's own bridge matters most for the host port.

I/O and clocks
--------------

Every command, address, DQM and DQ register sits in its pin's I/O cell on clk_sdram,
including the DQ capture register, and ``sdram_clk`` leaves an ODDRX1F on clk_sdram
beside them. All of them hang on global 4, so the insertion of clk_sdram cancels between
the clock pin and the other pins. ``SDRAM_CLOCK_INVERTED`` gives the ODDRX1F the inputs 0
and 1, which puts the SDRAM clock 180 degrees (3.75 ns) after the command registers. The
pins are LVCMOS33 in banks 0 and 1.

The DQ pins are captured by the falling-edge bit of an IDDRX1F on clk_sdram
(``SDRAM_READ_FALLING``), 4.5 cycles after the edge that launches READ from its output
register, behind an input delay of ``DQ_DELAY_TAPS``. The rising-edge bit is left unused.
The delay is on the input path alone (DELAY.OUTDEL disabled), so write data leaves
undelayed. The IDDRX1F presents the bit at the next rising edge and the fabric register
takes it one cycle later, so the read latency is 7 cycles from the READ on ``sd_*`` to the
word on ``sd_dq_i`` (``SDRAM_CAPTURE_CYCLES`` 5): one output register, CAS latency 3,
capture 4.5 cycles after the command leaves the pin, the IDDRX1F output half a cycle
later and the second register. Both paths out of the I/O cell are full clk_sdram cycles.
The IDDRX1F takes no reset, as the output registers of its I/O cell take none, because
the cell has one LSR.

Interface timing budget
-----------------------

FPGA figures are from the Project Trellis timing database for speed grade 7 (cells
IOLOGIC and PIO, LVCMOS33), which is the model nextpnr uses. They are given as minimum to
maximum. Figures marked (A) are assumed: the SDRAM figures of a -7 or -6 part at 133 MHz
and CAS latency 3, the board, and the clock tree. ``flow/io_budget.py`` computes the
three checks, and ``flow/io_figures.py`` repeats them on the routed arcs of every routed
design.

========================================== =============== =======
Figure                                     Value (ns)      Source
========================================== =============== =======
ODDRX1F clock to output                    0.861 to 0.865  Trellis
OREG clock to output                       1.109           Trellis
TSREG clock to output                      0.898           Trellis
PIO output buffer (PADDO to pad)           1.903 to 2.433  Trellis
PIO enable to pad (PADDT)                  2.158 to 2.783  Trellis
PIO input buffer (pad to PADDI)            0.956 to 1.055  Trellis
IREG setup / hold                          0.378 / 0.285   Trellis
Board trace, each way                      0.3 to 0.6      (A)
clk_sdram between two I/O cells            +/-0.2          (A)
Duty-cycle distortion of clk_sdram         +/-0.1          (A)
Output buffer tracking within one bank     +/-0.15         (A)
Rise and fall mismatch                     +/-0.1          (A)
Package skew                               +/-0.05         (A)
Clock and command trace matching           +/-0.1          (A)
DELAYG tap                                 0.025 +/-25 %   (A)
SDRAM tIS / tIH (tDS / tDH)                1.5 / 0.8       (A)
SDRAM tAC / tOH at CAS latency 3           5.4 / 2.7       (A)
========================================== =============== =======

Commands and write data. The SDRAM clock edge follows a command transition by half a
cycle plus the ODDRX1F less the OREG (-0.248 to -0.244 ns), that is 3.502 to 3.506 ns at
the cells. The fixed terms take 0.70 ns from each side:

============================================= =============== =============== ===============
Term                                          Command setup   First write     Command hold
                                              (ns)            word setup (ns) (ns)
============================================= =============== =============== ===============
Clock edge after the transition (Trellis)     +3.502          +3.502          +3.994
DQ driver enable against data (Trellis)                       -0.139
clk_sdram between two I/O cells (A)           -0.200          -0.200          -0.200
Output buffer tracking (A)                    -0.150          -0.150          -0.150
Rise and fall mismatch (A)                    -0.100          -0.100          -0.100
Package skew (A)                              -0.050          -0.050          -0.050
Board, clock against command (A)              -0.100          -0.100          -0.100
Duty-cycle distortion of clk_sdram (A)        -0.100          -0.100          -0.100
tIS, tIH (A)                                  -1.500          -1.500          -0.800
Margin                                        +1.302          +1.163          +2.494
============================================= =============== =============== ===============

The hold side is the next transition, 7.5 ns after the last one, less the latest clock
edge (3.506 ns). The first word of a write burst turns its driver on through the TSREG and
PADDT, which at the same corner reach the pad up to 0.139 ns after the OREG and PADDO. At
0 degrees the clock edge would fall on the command transition (setup -2.35 ns), so the
clock stays at 180 degrees and no output delay is needed.

Read capture. Times are taken from the clk_sdram falling edge that launches the SDRAM
clock edge which takes READ. The word is valid at the SDRAM from tAC after the edge two
cycles later until tOH after the edge three cycles later, and comes back through the
traces, the input buffer, the DQ delay and the arc into the IREG. The capture edge, a
falling edge like the launching one, lies 30.0 ns later, so the duty-cycle distortion
cancels.

============================================= =============== ===============
Term, 87 taps                                 Setup (ns)      Hold (ns)
============================================= =============== ===============
Capture edge after the launching edge         +30.000         -30.000
ODDRX1F and output buffer (Trellis)           -3.298          +2.764
Clock and data traces (A)                     -1.200          +0.600
CAS latency 3 with tAC, tOH (A)               -20.400         +25.200
Input buffer (Trellis)                        -1.055          +0.956
Rise and fall mismatch (A)                    -0.100          -0.100
DQ input delay, 1.631 to 2.719 ns (A)         -2.719          +1.631
PADDI to DI (routed)                          -0.050          +0.050
clk_sdram between two I/O cells (A)           -0.200          -0.200
IREG setup, hold (Trellis)                    -0.378          -0.285
Margin                                        +0.600          +0.616
============================================= =============== ===============

The round trip is taken over its full spread, output and input buffers independently.
The IREG's setup and hold are used for the capture, which are larger than those of the
IDDRX1F (0.353 / 0.215 ns) that takes the bit.
Without a delay no edge works: the rising edge 4 cycles after READ has -0.53 ns of setup,
and the falling edge 4.5 cycles after it has -1.02 ns of hold. The delay moves the window
later, and 87 taps balance the two sides. Any count from 55 to 106 taps keeps both
positive. A rising edge 5 cycles after READ would need more than 127 taps.

We therefore choose:

=========================== ===============================================================
Setting                     Value
=========================== ===============================================================
``SDRAM_CLOCK_INVERTED``    1, SDRAM clock 180 degrees after clk_sdram
Read capture edge           falling edge of clk_sdram, 4.5 cycles after the edge that
                            launches READ, second register at the next rising edge
``DQ_DELAY_TAPS``           87, input path only
Output delays               none
=========================== ===============================================================

``flow/io_budget.py`` holds these settings. The packed and routed checks of
``flow/io_figures.py`` read the clock phase and the capture cycle back from the design
and stop when either differs. The phase comes from the constants on D0 and D1 of the
ODDRX1F in the I/O logic of ``sdram_clk``. The capture cycle is ``CAPTURE_CYCLES`` of
``sdram_ctrl`` as elaborated, which the ``capture_cycles`` attribute of its tag pipeline
carries into the netlist, less half a cycle when the DQ cells take the falling-edge bit of
an IDDRX1F. The routed budgets use the DQ tap count of the I/O cells.

Before the second release the clock left PLL_C's second output through general routing,
and the same budget gave -1.51 ns on the first write word and -0.04 ns of read hold on
the routing of commit 75ef194.

Routed figures. ``flow/io_figures.py`` reads the arcs below from every routed design
and computes the three checks again. The routed column is from run B of the second
release (commit 2d5bf17), the same on all four seeds and the golden image, where the
checks gave +1.302 / +2.494 ns (command), +1.163 / +2.494 ns (first write word) and
+0.500 / +0.716 ns (read capture).

============================================= ================ ================
Arc                                           Plan (ns)        Routed (ns)
============================================= ================ ================
Clock ODDRX1F to PIO, against the command     0.000            0.100 against 0.100
OREG to PIO
DQ PADDI to IREG DI                           0.050            0.050
clk_sdram to the clock, command and DQ cells  0 (global)       0 (global 4)
============================================= ================ ================

Clock crossings
---------------

============================================ ============== ======================================
Crossing                                     Direction      Method
============================================ ============== ======================================
prefetch request level and acknowledge       dp to sd, back sync_bit each way
prefetch request fields (34 bits)            dp to sd       held by the request level
host request level and acknowledge           host to sd     sync_bit each way
host request fields (31 bits)                host to sd     held by the request level
init_done                                    sd to dp, host sync_bit
FIFO gray pointers (3 FIFOs, both ways)      both           sync_bit per bit
FIFO busy, request and acknowledge           both           sync_bit
FIFO memory                                  both           read two or more edges after the write
============================================ ============== ======================================

The held request fields must reach their clk_sdram registers within two clk_sdram
periods (15 ns). The bits of a gray pointer must arrive within one period of the faster
clock of their FIFO. The host FIFOs' LUT RAM is written on one clock and read on the
other, and a word is read two or more edges after its write, as with the EBR. In the
out-of-context runs below the longest routed crossing is 3.17 ns (clk_dp to clk_sdram).

Verification
------------

The unit testbench is ``tb/unit/sdram/``. It drives ``sdram_ctrl`` and ``sdram_io``
against a behavioural SDRAM (``sdram_pin_model.sv``) with the pin delays of the budget
above. The SDRAM clock leaves the ODDRX1F of ``sdram_io`` on clk_sdram at 180 degrees.
The bench keeps the unit defaults for the read capture (rising edge, no DQ delay, four
cycles), so the top's falling-edge capture with its 87-tap DQ delay and five cycles is
checked only at the top level. The model checks every command spacing in the timing table, the power-up
sequence and mode word, bus contention, tIS and tIH at the SDRAM, and the refresh rate
(never more than one refresh behind 8,192 per 64 ms). Its read data is valid only inside
the window narrowed by the capture register's setup and hold. The testbench checks every
word of every request, that no port is ready during a reset, that the prefetch FIFO is
never written when full, and that no request is accepted while the SDRAM side still
holds an acknowledge.

``tb/unit/sdram/run.sh`` builds it with Verilator 5.046 (``--binary --timing --assert -O2``) in
``build/tb_unit_sdram/``, runs it and ends with the line ``<N> passed, <M> failed``,
counting scenarios. It exits non-zero on a failed scenario, a build error or a missing
result line. ``RTL`` can point it at a copy of ``rtl/`` with a planted fault and
``WORK`` at another build folder.

=========================== ============================================================
Scenario                    Content
=========================== ============================================================
power_up_sequence           power-up wait, PRECHARGE ALL, eight refreshes, mode word
event_prefetch              four templates and a law record back to back, at most 2,172
                            bus cycles from the first to the last read word
host_bursts                 host writes and reads of 1 to 32 words, row crossings
mixed_traffic_refresh       prefetch and host traffic together over 20 refresh intervals
dp_reset_mid_prefetch       clk_dp reset 200 words into a 512-word prefetch, the next
                            request presented in the first cycle after it, its first word
                            and every later word checked
dp_reset_during_handshake   one-cycle clk_dp resets zero to three cycles after a request
                            is accepted, then a new request whose first word is checked
host_reset_mid_traffic      clk_host reset during host traffic
sdram_reset_mid_traffic     clk_sdram reset during both kinds of traffic
sdram_reset_phase           a clk_sdram reset at each of 30 phases of clk_sdram, 0.25 ns
                            apart, during a host write burst on the bus, each followed by
                            a read of the range once init_done is back
slow_dp_backpressure        clk_dp at 41.7 MHz for three events, so the room check holds
                            back READs
random_soak_resets          12 rounds of random traffic with clk_dp and clk_host resets
=========================== ============================================================

On commit 15b7376 ``tb/unit/sdram/run.sh`` gives ``11 passed, 0 failed`` in 65 s, build
included, with 40,986 prefetch and 2,859 host words checked and 362 refreshes. The event
took 2,166 bus cycles for 2,112 words (97.5%).

We ran four planted faults in copies of ``rtl/`` to see the checks fail:

=========================================================== ===========================================
Fault                                                       Result
=========================================================== ===========================================
``pf_req_ready`` ignores the FIFO clear after a reset       4 failed: dp_reset_mid_prefetch,
                                                            dp_reset_during_handshake,
                                                            sdram_reset_mid_traffic, random_soak_resets
the same, with the acknowledge synchronizer reset again     4 failed, the same scenarios
``pf_req_ready`` ignores the acknowledge                    5 failed, the acknowledge check firing in
                                                            event_prefetch
``sdram_io`` of commit e149345, pin registers cleared by    1 failed: sdram_reset_phase, command and
rst_sdram, with or without the ``sdram_ctrl`` of 15b7376    write data hold at three phases 0.25 ns
                                                            apart
``st_go`` without ``job_test_d``, so host writes raise      stopped in host_bursts by the assertion
``st_write``                                                ``st_go differs from wr_go of a self-test
                                                            job``, no result line
=========================================================== ===========================================

The ``sdram_ctrl`` half of that fix, the reset asserted on a clk_sdram edge, is not
checked by any simulation. With the new ``sdram_io`` and the previous ``sdram_ctrl`` the
bench passes, because no model checks the setup and hold of the FPGA's own pin
registers.

The corner runs of the earlier scratch testbench (slowest and fastest pins, a late or
early shifted SDRAM clock of the first release, a short read latency, tRP of 2 cycles, a
slow refresh) were not repeated on the committed testbench. Its delay parameters allow
them.

Before the restructuring below was committed, we ran the new and the previous RTL side
by side in one simulation, with the same stimulus, and compared every output of the
controller on every edge of its clock (the command pins, address, DQ, DQM, the ready and
data signals of both ports). Five runs (typical pins, both pin corners, clk_dp at 66.7
and 41.7 MHz) showed no difference in over 470,000 clk_sdram cycles, so the command
stream, priority, refresh and reset behaviour are unchanged. A tRP of 4 cycles planted in
the new copy gave 48,751 differences. The acknowledge synchronizer change came after
that and was compared in the typical run only, also without a difference.

``verilator --lint-only -Wall`` is clean on ``sdram_ctrl`` and ``async_fifo`` with the
project waivers. Synthesis needs ``read_slang`` to see the five ECP5 primitives of
``sdram_io`` (ODDRX1F, OFS1P3DX, OFS1P3BX, IFS1P3DX, BB) as blackboxes. With empty
blackbox declarations, nextpnr packs all 39 pins into I/O cells with a pin-constrained
placement in banks 0 and 1.

Place and route
---------------

``sdram_ctrl`` with its FIFOs is synthesized with ``synth_ecp5 -nowidelut`` and placed
alone with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static
--out-of-context``, with clk_sdram at 177 MHz, clk_dp at 133 MHz and clk_host at 167 MHz
as targets (a third above 133.33, 100 and 125 MHz). It uses 905 LUT4, 32 TRELLIS_DPR16X4,
840 flip-flops and 1 DP16KD (previously 787 LUT4, 830 flip-flops and 3 DP16KD).

====== ======================== ======================== ========================
Seed   clk_sdram (MHz)          clk_dp (MHz)             clk_host (MHz)
       before / after           before / after           before / after
====== ======================== ======================== ========================
1      151.5 / 178.6            169.1 / 167.2            166.1 / 215.9
2      165.7 / 185.1            167.1 / 167.2            166.3 / 201.3
3      164.9 / 183.5            167.2 / 166.7            160.5 / 187.2
4      156.8 / 182.9            167.1 / 167.2            167.0 / 195.2
====== ======================== ======================== ========================

Every clock meets its target on all four seeds.

Before, the worst clk_sdram path ran from the power-up state through the issue decision
into the command, FIFO pointer and job registers, five LUT levels with about 1 ns of
routing each::

  phase FF -> 4 LUT -> issue_read -> command -> hs_wfifo pointer enable   6.60 ns (seed 1)

The host FIFOs' EBR output also failed both faster clocks on its own, with 5.05 ns from
clock to data plus at least 0.9 ns of routing into ``sd_dq_o`` (6.03 ns against
5.65 ns) and into ``hs_rdata`` (6.02 ns against 5.99 ns).

The fix has four parts:

- the registered branch qualifiers above, with the power-up steps one-hot, so every
  command is one gate of registered signals and the job registers are enabled by the
  READ or the WRITE alone rather than by their OR
- the take of a queued request and its row match looked ahead a cycle, with the match
  compared against both the open row and the row an ACTIVE in the previous cycle opens
- the first-burst flags looked up from the low length bits and start column instead of
  the carry chain, and the room check reduced to one compare against a headroom count
  kept with four side-by-side sums
- the host FIFOs moved to LUT RAM read at the registered pointer

After the fix the worst clk_sdram path on seed 1 is the write-side level count of the
prefetch FIFO, two carry chains and one LUT::

  pf_fifo.wr_bin -> +1 chain -> subtract chain -> LUT -> pf_fifo.wr_count   5.60 ns

The figures come from ``yosys`` 0.69 and ``nextpnr-ecp5`` 0.11.1 on four seeds in
parallel. nextpnr reported no hold figures in these runs, and hold was not checked out
of context.
