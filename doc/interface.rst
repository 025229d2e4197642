diorite-paut interface
======================

Ports
-----

Every port is listed with its package pin and I/O standard in ``pinout.rst``. Timing
budgets of the external interfaces are in ``io_timing.rst`` and ``sdram.rst``.

=================================== ====== =============================================================
Port                                Dir    Function
=================================== ====== =============================================================
clk_ref                             in     50 MHz reference of the acquisition board, source of clk_dp
clk_osc                             in     25 MHz local oscillator, source of clk_host and clk_sdram
trigger                             in     event trigger, synchronous to clk_ref, captured in its I/O cell
fe_x_data[23:0], fe_x_strobe        out    front-end link x (a to d), DDR, frames as in ``specification.rst``
fe_x_clk                            out    forwarded clk_link, data eye centred on its edges
sdram_*                             both   16-bit SDR SDRAM at 133.33 MHz (``sdram.rst``)
rgmii_txc, rgmii_tx_ctl, rgmii_txd  out    RGMII transmit at 1000 Mb/s
rgmii_rxc, rgmii_rx_ctl, rgmii_rxd  in     RGMII receive at 1000 Mb/s
phy_mdc, phy_reset_n                out    PHY management clock and PHY reset
phy_mdio                            both   PHY management data, clause 22
flash_cs_n, flash_mosi, flash_miso  both   SPI flash on the configuration pins, clock through USRMCLK
enc0_*, enc1_*                      in     two quadrature encoders (A, B, index), asynchronous
interlock_ok                        in     high when the probe interlock is closed, asynchronous
hv_enable                           out    pulser high-voltage enable
led[3:0]                            out    bit 0 reference_ok, 1 running, 2 sdram_ready, 3 safe_forced
=================================== ====== =============================================================

Trigger timing
--------------

The acquisition board launches every change of the trigger from a rising edge of clk_ref.
Measured at our pins, from the clk_ref edge at C2 to the trigger at C4, each change must
fall inside the window below, for both edges of the trigger and over the board's whole
range of process, voltage and temperature. The window is derived in ``io_timing.rst``. It
rests on an assumed clock insertion and an assumed delay-tap step, so it narrows if
either is worse.

=================================================== ======
Limit at the FPGA pins                              ns
=================================================== ======
Earliest change after the clk_ref edge (hold)       0.86
Latest change after the clk_ref edge (clock to out) 7.13
=================================================== ======

A change inside the window is taken by the clk_dp edge that follows the one coinciding
with the launching edge, and that edge is cycle t0 of ``specification.rst``. A change before the window may be taken one
clk_dp cycle early, and one after it one cycle late, and either moves the first sample
of the window by 10 ns.

RGMII and the PHY
-----------------

The image sends TXC from an ODDRX1F on the clock of TXD and TX_CTL, delayed in its own
I/O cell by TXC_DELAY_TAPS (78 DELAYF taps, about 2 ns at the assumed 25 ps a tap). It
receives on clk_rx at 0 degrees to RXC at its pin, through RXD and RX_CTL delays of 0
taps. Every reset reloads these built values, and the host can move them only for a
timed trial (Adjustable delays, below). The board must set up the PHY as
follows:

- The PHY's internal transmit delay must be off, because TXC already arrives delayed.
- The PHY's internal receive delay must be on, so that RXD and RX_CTL arrive centred on
  RXC. It must be set by the PHY's strap pins, never through MDIO. The MDIO window is
  reached through requests that arrive over the receive path, which works only once the
  delay is on, and a PHY reset (PHY_RESET or a clk_host reset) returns the PHY to its
  straps.

The testbench's PHY model reads both delays from its straps at every reset, applies a
2.0 ns receive delay, and checks TXD and TX_CTL against TXC at its pins (1.0 ns setup and
hold). The budgets with board figures are in ``io_timing.rst``.

Host protocol
-------------

The main board sends UDP requests on port 17488 to the image's fixed IP address. Every
request and reply, its fields, status codes and the replay rule are specified in
``host_protocol.rst``, which is part of this note. A request reads or writes the
registers below, or reads or writes SDRAM through the controller's host port.

Registers
---------

The main board reaches the image through a register file in clk_host. Registers are
32 bits wide at byte addresses that are multiples of four. A read of an unused address
returns zero and a write to one is ignored.

Register map
~~~~~~~~~~~~

======= ================= ==== ====================================================================
Address Name              Mode Contents
======= ================= ==== ====================================================================
0x0000  ID                RO   0x44505554
0x0004  VERSION           RO   image version, bit 31 set in the golden image
0x0008  CONTROL           RW   bit 0 run, bit 1 dp_reset (self-clearing), bit 2 monitor_arm
                               (self-clearing)
0x000C  STATUS            RO   bit 0 running, bit 1 reference_ok, bit 2 pll_a_locked,
                               bit 3 sdram_ready, bit 4 interlock_ok, bit 5 watchdog_tripped,
                               bit 6 safe_forced, bit 7 monitor_done
0x0010  SEQ_LENGTH        RW   number of sequence entries played, 1 to 1,024 (reset 1)
0x0014  LAW_BASE          RW   SDRAM word address of law 0, 24 bits (reset 0)
0x0018  TEMPLATE_BASE     RW   SDRAM word address of template 0, 24 bits (reset 0)
0x001C  MUX_SETTLE        RW   multiplexer settling time in clk_dp cycles, 16 bits (reset 100)
0x0020  FIR_TAP0          RW   signed 18 bits (reset 5,461)
0x0024  FIR_TAP1          RW   signed 18 bits (reset 0)
0x0028  FIR_TAP2          RW   signed 18 bits (reset 0)
0x002C  RESIDUAL_LIMIT    RW   root residual limit, 16 bits (reset 4,096), for diagnostics
0x0030  WATCHDOG_TIMEOUT  RW   host watchdog time-out in microseconds, 0 disables (reset 0)
0x0034  WATCHDOG_KICK     WO   any write restarts the watchdog
0x0040  EVENTS_FIRED      RO   windows run since the last run start, silent ones included
0x0044  UNDERRUNS         RO   triggers that found no ready event
0x0048  OVERRUNS          RO   triggers that arrived during a window
0x004C  REJECTS           RO   laws rejected by the delay engine
0x0050  ABORTS            RO   events aborted by a clk_dp reset
0x0054  REF_LOSSES        RO   reference losses seen by the monitor
0x0060  MONITOR_CHANNEL   RW   channel shown by MONITOR_START and MONITOR_SAMPLES, bits 4:0
                               (reset 0)
0x0064  MONITOR_START     RO   start sample of that channel in the captured event, bits 10:0
0x0068  TRIM_BASE         RW   SDRAM word address of trim set 0, 24 bits, bits 4:0 read as zero
                               (reset 0)
0x006C  TRIM_CONTROL      RW   bit 0 requested trim set, bit 1 trim enable (reset 0)
0x0070  TRIM_STATUS       RO   bit 0 trim set of the last window started, bit 1 its enable
                               (power-on 0)
0x0080  FLASH_ADDRESS     RW   flash byte address, 24 bits (reset 0)
0x0084  FLASH_COMMAND     RW   bits 2:0: 1 read page, 2 program page, 3 erase sector, 4 read
                               status, 5 read ID. A write starts the command and completes when
                               the flash operation has ended. Reads back the last command.
0x0088  FLASH_STATUS      RO   bit 0 refused, bit 1 timed_out, bit 2 unlocked, bits 15:8 the
                               flash status register as last read
0x008C  FLASH_UNLOCK      RW   write 0x474F4C44 to unlock the golden sectors, any other value
                               locks them. Reads back bit 0 unlocked (reset locked).
0x00A0  ENC0_COUNT        RW   encoder 0 count, signed 32 bits. A write sets the count and
                               clears ENC0_STATUS.
0x00A4  ENC0_INDEX        RO   encoder 0 count latched at the last index rising edge
0x00A8  ENC0_STATUS       RO   bit 0 index_seen, bits 31:16 illegal transitions (saturating)
0x00B0  ENC1_COUNT        RW   encoder 1, as ENC0_COUNT
0x00B4  ENC1_INDEX        RO   encoder 1, as ENC0_INDEX
0x00B8  ENC1_STATUS       RO   encoder 1, as ENC0_STATUS
0x00C0  MDIO_COMMAND      RW   bits 15:0 write data, bits 20:16 register, bits 25:21 PHY
                               address, bit 26 read (1) or write (0). A write starts a frame.
                               Reads back the last command started (reset 0).
0x00C4  MDIO_STATUS       RO   bit 0 busy, bit 1 done, bit 2 refused, bit 3 no_answer,
                               bits 31:16 the data of the last read frame
0x00C8  PHY_RESET         RW   A write with bit 0 set starts one phy_reset_n pulse of 10 ms
                               after the write's reply. Bit 0 reads 1 from that write until the
                               pulse ends (reset 0).
0x0100  DELAY_STATUS      RO   delay d at 0x0100 + 0x10 d (d = 0 TXC, 1 RX, 2 DQ, 3 TRIGGER):
                               bits 6:0 taps now, bit 7 limit, bits 14:8 built taps, bit 15
                               refused, bits 23:16 reload count, bit 24 busy
0x0104  DELAY_TARGET      RW   delay d at 0x0104 + 0x10 d: bits 6:0 target taps, reads back the
                               last accepted target (reset the built value)
0x0108  DELAY_RELOAD      WO   delay d at 0x0108 + 0x10 d: any write reloads the built value
0x0140  TRIAL_TIME        RW   trial length in microseconds, bits 15:0, 0 counts as 1 (reset
                               10,000)
0x0144  TRIAL_FRAMES      RO   frames of the last trial: received with a good FCS (RX), sent
                               (TXC)
0x0148  TRIAL_ERRORS      RO   frames of the last RX trial with a bad FCS or RX_ER, 0 for TXC
0x014C  TRIAL_STATUS      RO   bit 0 running, bit 1 done, bits 3:2 delay (0 TXC, 1 RX), bit 4
                               cut by a reset
0x0150  MAC_RX_FRAMES     RO   frames received with a good FCS and no RX_ER, any destination,
                               wraps
0x0154  MAC_RX_FCS_ERRORS RO   frames received with a bad FCS, wraps
0x0158  MAC_RX_ER         RO   frames during which RX_ER was asserted with RX_DV, wraps
0x015C  MAC_TX_FRAMES     RO   frames sent (ARP and protocol replies), wraps
0x1000  SEQ_TABLE         WO   1,024 entries at 0x1000 + 4 i, law number in bits 11:0
0x2000  CAL_TABLE         WO   128 entries at 0x2000 + 4 e, signed 16-bit calibration in steps
0x3000  MONITOR_SAMPLES   RO   1,024 entries at 0x3000 + 4 k, sample k from the start sample of
                               the selected channel, sign-extended from 12 bits
0x4000  FLASH_BUFFER      RW   64 words at 0x4000 + 4 i, buffer bytes 4 i to 4 i + 3 from bits
                               7:0 upward
======= ================= ==== ====================================================================

Setting run from 0 to 1 starts the sequence at entry 0 with event number 0. The
sequence wraps from entry SEQ_LENGTH - 1 to entry 0 and the event number keeps counting.
SEQ_LENGTH is read when the preparation of an event starts (its allocation), to choose the
entry of the event after it: the next entry, or entry 0 once that entry + 1 reaches
SEQ_LENGTH. A length written while running therefore applies from the next allocation,
and the events whose entries were already chosen (at most three) play them even at or
past a shorter length.

Clearing run lets the event in its window finish, discards prepared events and stops. Run
reaches the sequencer with its next configuration copy, which is held while a window
plays, and until then triggers are handled as in a run. A trigger between the write that
clears run and STATUS running reading 0 may therefore count an overrun or an underrun, or
fire the next event, whose window then plays to its end. The host must read STATUS
running as 0 before it sets run again. A 0 to 1 write made while the sequencer still
reports running is not seen as a new start, and event numbers then continue from the
previous run. A write of CONTROL always sets run from bit 0, so an arm or a dp_reset while
running is written with bit 0 set.

Bus timing
~~~~~~~~~~

The master holds reg_valid, with the address and data, until reg_ready and then drops it
for at least one cycle. The register file captures the address, data and write flag in
the first cycle of reg_valid and decodes the captured copy from the next cycle on, because
the MAC drives the bus from across the die. The captured address is decoded into one
registered write strobe per local register, table and encoder, so a local write takes
effect in the second cycle after the access is taken, still before any later access can
be taken. reg_ready is low while clk_host is in reset, and an access may start in the
first cycle after the reset ends.

=================================== ===========================================================
Access                              reg_ready after reg_valid
=================================== ===========================================================
Local registers and tables          4 clk_host cycles
MONITOR_START, MONITOR_SAMPLES      6 cycles
Flash registers and FLASH_BUFFER    6 cycles
MDIO window (0x00C0 to 0x00CC)      4 cycles
FLASH_COMMAND write                 6 cycles after the flash operation has ended
=================================== ===========================================================

A FLASH_COMMAND write holds the bus for the whole operation, so no other register can be
reached until it ends. This is the flow control of the register protocol for flash
commands.

Transmit monitor
~~~~~~~~~~~~~~~~

An arm (CONTROL bit 2) clears monitor_done at once. The monitor then captures the first
event window whose sample 0 reaches it after the arm has crossed into clk_dp, which takes
up to eight clk_host cycles after reg_ready. For every channel it keeps the start sample (the whole part
of the channel's delay word in the event's delay set) and the 1,024 output samples from
that start sample on, as they enter the link. monitor_done rises when the window has
ended and every sample is in the buffer.

- Sample k of a channel is output sample start + k of the window. Where start + k lies
  beyond the window (1,875 samples), the entry reads zero, so a channel whose start
  sample lies beyond the window reads zero throughout.
- A silent event is captured like any other. Its samples read zero, because the samples
  of a silent window are midscale, and its start samples are the words that the delay
  engine left in that delay set.
- While monitor_done is low, MONITOR_START and MONITOR_SAMPLES read zero.
- An arm that reaches clk_dp during a capture lets that capture run to the end of its
  window without setting monitor_done. The next window is captured instead. Further arms
  before a window starts have the same effect as one.
- A clk_dp reset during a capture abandons it and keeps the arm, so the first window
  after the reset is captured. A window may start in the first cycle after the reset
  ends. A clk_dp reset after monitor_done leaves the capture and monitor_done alone.
- A clk_host reset leaves an arm in flight and the capture alone. monitor_done reads low
  during the reset and for two cycles after it, and then shows the capture state again.

Flash
~~~~~

Read and program always move the 256-byte page that holds FLASH_ADDRESS (the address
bits 7:0 are ignored) between the flash and FLASH_BUFFER. Erase clears the 64 KiB sector
that holds FLASH_ADDRESS. Read status copies the flash status register into FLASH_STATUS
bits 15:8 without waiting. Read ID (JEDEC 0x9F) puts the manufacturer, type and capacity
bytes into FLASH_BUFFER bytes 0 to 2. The flash layout and its golden sectors are described in
``flash.rst``.

- Every command write clears refused and timed_out, so both describe the last command
  written. A command that is refused sends nothing to the flash, sets refused and
  completes at once. Program and erase are refused in sectors 32 to 63 (the golden
  image) and in sector 255 (the boot jump) while FLASH_UNLOCK does not hold the key.
  Command codes 0, 6 and 7 are refused always.
- Read, read ID, program and erase first wait until the flash is idle. A command after a clk_host
  reset that cut an erase or program short therefore waits for it to finish.
- A command whose wait exceeds 4 s sets timed_out and completes.
- Commands run one at a time in the order written. A read after an erase of the same
  sector returns 0xFF bytes. A read cannot overtake an erase, because the erase holds
  the bus until it is done.
- A clk_host reset during a command raises chip select at once and leaves FLASH_BUFFER
  undefined.

Encoders
~~~~~~~~

Each encoder's A, B and index inputs pass two-flop synchronizers in clk_host. Every edge
of A or B counts one step, up when A leads B. A change of both phases within one
clk_host cycle counts as an illegal transition and leaves the count alone. The index
rising edge latches the count as it stood before any step of the same cycle. A step in the cycle of an ENCn_COUNT
write is lost. A clk_host reset clears the counts, and the first three cycles after it
take the input state without counting.

PHY management
~~~~~~~~~~~~~~

The MDIO master sends IEEE 802.3 clause 22 frames: 32 bits of preamble, ST, OP, PHYAD,
REGAD, TA and 16 bits of data. MDC is clk_host divided by 52 (2.40 MHz, below the 2.5 MHz
of clause 22) and runs only while a frame is sent. It is low otherwise. MDIO changes on
the falling edge of MDC, which gives the PHY 208 ns of setup and hold. A bit that the PHY
drives passes a two-flop synchronizer and is taken in the cycle of the next rising edge,
so the pin is sampled about 400 ns after the edge that launched the bit, against the
300 ns output delay that clause 22 allows.

The host runs a frame as follows:

- It writes MDIO_COMMAND. A master that is idle starts the frame, clears done, and shows
  busy to the next access.
- It polls MDIO_STATUS until done is set. A frame takes 65 MDC cycles (27.0 µs), the 64
  bits and one bit time with MDIO released, because the PHY may go on driving its last
  data bit for 300 ns after the last rising edge.
- At the end of a read, bits 31:16 hold the data. no_answer is set when MDIO was high in
  the second turnaround bit, that is when no PHY answered the address, and the data then
  reads 0xFFFF.

A write of MDIO_COMMAND while busy is set is refused. The command is dropped, the frame in
progress runs to its end, MDIO_COMMAND keeps that frame's command, and refused is set.
refused stays set until the next command starts. The host must therefore wait for done
before it writes the next command.

phy_reset_n is low from a clk_host reset until 10 ms after it (``host_protocol.rst``),
and for one pulse after the host writes PHY_RESET with bit 0 set. It leaves a clk_host
register that combines the two.

The host reaches the image only through the PHY, and a PHY in reset passes no frames, so
the pulse is timed by the image and ends by itself. We order it after the reply as
follows:

- The write arms the pulse and gets its reply as usual. PHY_RESET bit 0 reads 1 from
  then on.
- The pulse starts 64 clk_host cycles (512 ns) after the reply's interframe gap has left
  the MAC. This covers the transmit latency of a gigabit PHY, which is assumed to be a few
  hundred ns, so the reply is not cut on the line.
- phy_reset_n is then low for PHY_RESET_CYCLES (1,250,000 cycles, 10 ms, the same as the
  hold after a clk_host reset). Bit 0 reads 0 again once it rises.

Every other write of PHY_RESET is ignored: a write of 0, and a write of 1 while a pulse is
armed or running. A pulse can therefore be neither cut short nor stretched, and the PHY
always gets its whole reset time. A clk_host reset clears an armed or running pulse and
starts its own 10 ms hold.

The host must wait for the PHY to recover before its next request. The PHY passes no frame
for the 10 ms pulse and the time it needs after its reset, and requests sent meanwhile are
lost and must be resent. The MDIO master keeps working during the pulse, although a PHY in
reset ignores its frames.

A clk_host reset pulls phy_reset_n low at once. The MDIO master takes the reset on
clk_host edges, so it stops a frame at the second clk_host edge after the reset asserts,
with MDC low and MDIO released, and clears the window. While clk_host is stopped (an
oscillator stop) MDC keeps its level. The PHY is in reset throughout, so it ignores MDC
and cannot complete the cut frame from the next frame's preamble.

Test-mode registers
~~~~~~~~~~~~~~~~~~~

The test modes answer at 0x0180 to 0x01FF of the bring-up block. Words of that range not
listed read 0 and ignore writes, and bits 31:24 of every write are ignored.

======= ====================== ==== ===============================================================
Address Name                   Mode Contents
======= ====================== ==== ===============================================================
0x0180  SELFTEST_BASE          RW   SDRAM word address of the first word, 24 bits (reset 0)
0x0184  SELFTEST_LENGTH        RW   number of words, 24 bits, 1 to 16,777,216, 0 meaning
                                    16,777,216 (reset 0x1000)
0x0188  SELFTEST_CONTROL       WO   bit 0 start, bit 1 stop
0x018C  SELFTEST_STATUS        RO   bit 0 busy, bit 1 done, bit 2 refused (the last start), bit 3
                                    aborted (stopped by a stop or a reset), bit 4 passed (done with
                                    no error)
0x0190  SELFTEST_ERRORS        RO   words read back wrong, saturating at 0xFFFFFFFF
0x0194  SELFTEST_FIRST_ADDRESS RO   SDRAM word address of the first wrong word, 24 bits
0x0198  SELFTEST_FIRST_DATA    RO   bits 15:0 the word read, bits 31:16 the word expected
0x01A0  PATTERN_CONTROL        RW   bit 0 enable, reads back the mode as it stands (reset 0)
0x01A4  PATTERN_STATUS         RO   bit 0 active, bit 1 refused (the last enable)
0x01C0  METER_CLK_REF          RO   clk_ref in kHz, from its divider sampled in clk_host
0x01C4  METER_CLK_RX           RO   clk_rx in kHz, counted on its own global
0x01C8  METER_CLK_DP           RO   clk_dp in kHz, counted on its own global
0x01CC  METER_CLK_SDRAM        RO   clk_sdram in kHz, counted on its own global
0x01D0  METER_CLK_OSC          RO   clk_osc in kHz, measured against clk_ref taken as exactly
                                    50,000 kHz
0x01D4  METER_STATUS           RO   bits 15:0 gates completed (wraps), bit 16 clk_dp DCSC on its
                                    backup source, bit 17 clk_link DCSC on its backup source
======= ====================== ==== ===============================================================

Every test-mode register is reset by a clk_host reset. A test-mode access takes 6
clk_host cycles from reg_valid to reg_ready, and its write takes effect before
reg_ready.

SDRAM self-test
~~~~~~~~~~~~~~~

The self-test writes a host-named range of SDRAM and reads it back at full bus rate, in
four passes over SELFTEST_LENGTH words from SELFTEST_BASE:

#. every word is written with data derived from its address,
#. every word is read and checked,
#. every word is written with the next word of a PRBS-31 pattern,
#. every word is read and checked.

The address data of word address a is a[15:0] XOR {a[23:16], a[23:16]}, so two words that
an address fault aliases never hold the same data. The pattern is PRBS-31 (x^31 + x^28 +
1, ITU-T O.150), started from the all-ones state at the first word of the range and
advanced 16 bits a word. Word k of the range holds pattern bits 16k to 16k + 15, the
oldest in bit 15, where bits 0 to 30 are the seed. The first pattern word is therefore
0xFFFF. The range wraps from word 0xFFFFFF to word 0. The test leaves the pattern in the
range.

The test runs in clk_sdram inside the controller, as a third requester beside the
prefetch and the host port. It shares the host port's slot in the scheduler, in jobs that
end at the next boundary of 32 words, so every job after the first is an aligned block of
32 words (four read bursts). A read is checked as it arrives, so the test never waits for
a FIFO. The test-mode unit testbench (commit a486401) ran 4 x 3,000 words in 94.5 µs, which
is 95% of the bus cycles, the rest being row changes, refreshes and the turn between passes. A test
of n words takes about 4 n x 7.9 ns, 0.13 ms for the reset length of 4,096 words and 0.53 s
for the whole SDRAM.

The host runs a test as follows:

- It writes SELFTEST_BASE and SELFTEST_LENGTH, which ignore writes while busy reads 1.
- It writes SELFTEST_CONTROL with bit 0 set. A start that is taken clears done, aborted,
  passed, refused, SELFTEST_ERRORS, SELFTEST_FIRST_ADDRESS and SELFTEST_FIRST_DATA and
  sets busy before the write's reply.
- It polls SELFTEST_STATUS until busy reads 0. Then exactly one of done and aborted is
  set, and passed is set when done is set and no word was read back wrong.
- SELFTEST_ERRORS counts the words read back wrong in both read passes, so a word that is
  wrong in both counts twice. SELFTEST_FIRST_ADDRESS and SELFTEST_FIRST_DATA hold the
  first wrong word in the order of checking, the address pass first. The three registers
  are updated when the test ends, done or aborted, and read 0 while it runs.

A start is refused, and sets refused without touching the other bits or the results,
when any of the following holds:

- CONTROL run is 1 or STATUS running reads 1 (the sequence is not stopped),
- busy reads 1 (a test is running, and it goes on),
- the start comes within seven clk_host cycles of the end of a clk_host reset,
- the SDRAM is not ready (STATUS sdram_ready reads 0, which includes a clk_sdram reset).

A write of SELFTEST_CONTROL with bit 1 set stops a running test. Bit 0 is then ignored, so
a write of 3 is a stop. A stop while no test runs is ignored. A stopped test queues no
further job, lets the jobs already queued finish, and ends with aborted set within 1 µs. A stop that arrives after the last job of the fourth pass has been queued lets the
test finish as done.

While busy reads 1:

- A CONTROL write that would start the sequence is refused (run stays 0), because the
  self-test drives the register file's start inhibit.
- The delay unit refuses DQ delay steps, because it takes the same busy level
  (selftest_busy).
- A host SDRAM request waits for the self-test job in progress and is then served before
  the next one. It waits at most two jobs of 32 words and a row change, under 1 µs, so the
  host port's time-out (8 ms) never applies. The unit testbench (commit a486401) measured
  440 ns to the first word of a 32-word read made during a test. Host writes into the tested range during a test are
  reported as errors.
- The prefetch keeps its strict priority over both. With the sequence stopped it issues
  no request.

The table gives the outcome where a test meets another request or a reset.

================================ ============================================================
Case                             Outcome
================================ ============================================================
Sequence start during a test     refused, run stays 0 (start inhibit)
Trigger during a test            no effect, the sequence is stopped and triggers are not
                                 counted
Link test pattern during a test  both run, they share no resource
clk_dp reset, reference loss,    no effect on the test
interlock opening, watchdog trip
clk_sdram reset                  the test ends at once with aborted set, busy reads 0 within
                                 three clk_host cycles, and the results read 0. The SDRAM
                                 contents of the range are undefined. A start is refused
                                 until STATUS sdram_ready reads 1 again.
clk_host reset                   every test register returns to its reset value. The
                                 self-test sees its request fall and stops as for a stop.
                                 busy reads 1 while the engine drains, under 1 µs after
                                 the reset, and a start before then is refused. The engine's
                                 answer takes about 50 ns to come back, so a start in the
                                 first seven clk_host cycles after the reset is refused as
                                 well. No outcome of the cut test is kept.
clk_rx reset                     no effect on the test
Host SDRAM request               served between two self-test jobs (above)
================================ ============================================================

Link test pattern
~~~~~~~~~~~~~~~~~

The link test pattern lets the front-end boards scan their own capture of every line.
While it is active every connector sends, at full rate:

- on data line k (k = 0 to 23), the PRBS-7 sequence (x^7 + x^6 + 1, ITU-T O.150)
  at two bits a clk_dp cycle, rise beat first. Line k carries the sequence of line 0
  delayed by k cycles (2k bits), so neighbouring lines never carry the same bit stream.
  Every connector sends the same pattern.
- on the frame strobe, beats 1, 0, 0, 1 in every frame (rise, fall, rise, fall). The
  frame phase and the beat 0 marker are those of normal operation. The sequence is
  stopped, so the phase runs free with no stretch cycle. A receiver that decodes frames
  as usual sees enable 0 and control 0 in every frame and discards the data. Beat 3 is 1
  only in this mode, which marks a test pattern frame.

The host enters the mode by writing PATTERN_CONTROL with bit 0 set. The enable is refused,
sets PATTERN_STATUS refused and leaves the mode as it stands when any of the following
holds:

- CONTROL run is 1 or STATUS running reads 1,
- hv_enable is high,
- the output stage is forced (STATUS safe_forced reads 1: reference loss, interlock open,
  watchdog tripped, dp_reset command or clk_sdram reset).

An enable that is taken clears refused and sets PATTERN_CONTROL bit 0 and PATTERN_STATUS
active before the write's reply. The first pattern beat reaches the pins about four
clk_dp cycles later. While the mode is active a CONTROL write that would start the
sequence is refused.

The pattern is a force source of the output stage below the field reset. The field reset
of a reference loss, an interlock opening, a watchdog trip, a dp_reset command or a
clk_sdram reset puts safe frames on the pins at the next clk_dp edge, as it does in normal
operation, and ends the mode. The mode is left in these cases:

- a write of PATTERN_CONTROL with bit 0 clear,
- a clk_host reset,
- a clk_dp reset or any other field reset.

PATTERN_CONTROL bit 0 then reads 0, and the pattern does not return when the reset or
force is released. The sequencer sees the mode as a force, like the field reset, so no
event is ready after it and the first event of the next run sends its control frames
before it fires. hv_enable stays low throughout, because a start is refused.

================================ ============================================================
Case                             Outcome
================================ ============================================================
Sequence start during the mode   refused, run stays 0 (start inhibit)
Trigger during the mode          no effect. The sequence is stopped, so no event fires and
                                 the frame phase is not realigned.
Reference loss, interlock        safe frames at the next clk_dp edge (within the 1 µs of
opening, watchdog trip           ``specification.rst``), the mode ends
dp_reset command, clk_sdram      safe frames for the reset, the mode ends
reset
clk_host reset                   the mode ends. The pins return to idle frames (strobe 1, 0,
                                 0, 0 and zero data) within about five clk_dp cycles.
clk_rx reset                     no effect
SDRAM self-test                  both run, they share no resource
================================ ============================================================

Clock meters
~~~~~~~~~~~~

The meters report five clocks in kHz for the board's first checks. Each reading is
updated at the end of its gate and reads 0 until its first gate after a clk_host reset
has ended.

=============== ============================================= =========== ==========
Register        Method                                        Gate        Resolution
=============== ============================================= =========== ==========
METER_CLK_REF   edges of the divide-by-8 toggle of clk_ref     4 ms        1 kHz
                (one every four reference cycles), taken from
                the reference monitor's synchronizer
METER_CLK_RX    cycles counted on clk_rx, divided by 4        4 ms        1 kHz
METER_CLK_DP    cycles counted on clk_dp, divided by 4        4 ms        1 kHz
METER_CLK_SDRAM cycles counted on clk_sdram, divided by 4     4 ms        1 kHz
METER_CLK_OSC   clk_host cycles over 10,000 divider edges,    800 µs      1 kHz
                divided by 4                                  (clk_ref)
=============== ============================================= =========== ==========

The 4 ms gate is 500,000 clk_host cycles, so the four readings that use it carry the
oscillator's own error. A reading is truncated and can be one count off either way,
because the gate's ends and the count's sampling meet at random. clk_osc is measured
against clk_ref taken as exactly 50,000 kHz. Its gate is 40,000 reference cycles, and
clk_host is five times clk_osc through PLL_B, so the clk_host cycles counted in the gate,
divided by four, are clk_osc in kHz. Without a reference its gate never closes and the
reading falls to 0 after two 4 ms gates. A clock that stops reads 0 after its next two
gates.

METER_STATUS bits 15:0 count the 4 ms gates since the last clk_host reset. Bits 16 and 17
are the select of the two DCSCs (``clock_reset.rst``, Clock select). Both follow the
reference monitor's one select, so they read the same. clk_link itself is not metered.
While clk_dp runs from the backup, METER_CLK_DP reads the backup clock (100,000 kHz from
the oscillator). A clk_rx, clk_dp or clk_sdram reset leaves its counter running. A
clk_host reset restarts every gate.

The gates are the parameters METER_GATE_CYCLES and METER_OSC_GATE_EDGES of
``diorite_top``. A testbench may shorten both by one factor, and every reading is then
that fraction of the kHz figure.

Writes during a sequence
~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer works from a clk_dp copy of the configuration registers, which is renewed
continually between windows and held while a window plays. A preparation takes LAW_BASE,
TEMPLATE_BASE, TRIM_BASE and RESIDUAL_LIMIT from the one copy that stands at its
allocation, the cycle in which it also reads SEQ_LENGTH for the next entry and, when its
entry is 0, TRIM_CONTROL. A write of these therefore reaches the first event allocated
after the copy has taken it, and no event mixes two copies. MUX_SETTLE is read when the
event's control frames have all been sent, and the FIR taps are taken at the start of
each window.

SEQ_TABLE and CAL_TABLE are read on clk_dp while a sequence runs, and a write that met a
read of the same entry could return a corrupt word to that preparation. A write to either
table is therefore ignored while run is set or STATUS running is 1. The tables are written
with the sequence stopped, and reads of both return zero.

A host write to the SDRAM of a template or law that a running sequence also reads has no
defined order with a preparation that overlaps it. That one event gets old or new data
for each burst, and every event prepared after the write's reply gets the new data.

Trim sets
~~~~~~~~~

The delay engine adds a per-event, per-element trim to each element's calibration. The
host keeps two trim sets in SDRAM. Set s holds one entry of 32 words for each sequence
entry, and the word for sequence entry n and aperture position i is at

``TRIM_BASE + 32,768 * s + 32 * n + i``

as a signed 16-bit value in delay steps. The correction range check of the delay engine
(``specification.rst``, "Focal-law delay arithmetic") applies to cal[e] + trim_i, so a
trim that takes the sum beyond ±2,048 steps makes a silent event that REJECTS counts.

The set that a pass of the sequence uses is taken from TRIM_CONTROL by the preparation of
sequence entry 0, and every other event of the pass reads that set. A pass that starts
with the enable clear plays zero trims and reads no trim words, which gives the first
release's output.

TRIM_STATUS reports the set and enable of the last window that started, not of the last
preparation. The preparation of entry 0 can run while the last event of the previous
pass waits for its trigger, and a clk_dp reset then discards both. The discarded event
is prepared again with its own pass's set, so that set must stay protected until the
new pass has fired its first window. The set in TRIM_STATUS is therefore the set of the
pass in progress, and it is kept in clk_dp outside its reset, beside the sequence
position. Whenever the sequencer starts, after a reset or a stop, its first preparation
uses that kept set, unless it is for entry 0, which always takes the request. Every
prepared event carries its set, and TRIM_STATUS takes it at the trigger that starts the
event's window.

While the sequence is stopped, TRIM_STATUS follows the request. The copy is made only
by a configuration snapshot taken while CONTROL run is 0 and clk_host reads STATUS
running as 0. clk_dp's own copy of run must not be used for this, because it can still
read 0 after a start that the host wrote while running read 1, and the pass would then
go on with the other set. The follow also waits until the sequencer in clk_dp has
stopped, because STATUS running reaches clk_host through a synchronizer and reads 0 for a
few cycles after a start and after a clk_host reset. A CONTROL write that sets run is
judged a new start from the same STATUS running bit, in the same clk_host cycle, as the
snapshot's stopped flag, so a start and a follow never disagree.

The host may write a trim set only when it is neither the requested set nor the set in
TRIM_STATUS. After writing TRIM_CONTROL it writes no trim set, and does not write
TRIM_CONTROL again, until TRIM_STATUS equals the request. A second flip before then can
let the host write a set that a prepared pass already reads. The wait is at most one
pass and two trigger periods (51.3 ms for 1,024 entries at 20,000 events a second). The
flip is taken by the first preparation of entry 0 whose configuration copy holds it, and
that preparation starts when the window of entry SEQ_LENGTH - 2 ends, two triggers before
its own window. The copy is held while a window plays, so a flip written during that
window can miss it and wait a pass. A typical update is: write the free set, flip
TRIM_CONTROL bit 0 to it, wait for TRIM_STATUS to follow, and the other set is then free.

The table gives the outcome wherever a trim write, a flip, a stop, a start and a reset
meet.

============================================== ==============================================
Case                                           Outcome
============================================== ==============================================
Write to the set that is neither requested     no preparation reads it, so the order is free.
nor in TRIM_STATUS                             The data is used from the pass that takes the
                                               set.
Write to the requested set, or to the set in   breaks the host rule. As for a law or template,
TRIM_STATUS, while a sequence runs             one event may get old or new data for each
                                               burst, and every event prepared after the
                                               write's reply gets the new data.
Flip (TRIM_CONTROL write) while running        taken by the first preparation of entry 0
                                               whose configuration copy holds it. A flip
                                               that reaches clk_dp after that preparation's
                                               copy waits for the next pass. TRIM_STATUS
                                               follows when that event's window starts. The
                                               pass in progress ends on its set.
Second flip before TRIM_STATUS has followed    breaks the host rule. Only the request that
                                               stands at the next preparation of entry 0 is
                                               taken.
TRIM_BASE written while running                taken, like LAW_BASE, by the first
                                               allocation after it reaches the
                                               configuration copy, so the preparations of
                                               one pass can read two bases. The host
                                               writes TRIM_BASE with the sequence stopped.
Flip with the sequence stopped                 while run is 0 and STATUS running reads 0, the
                                               next configuration snapshot makes TRIM_STATUS
                                               follow the request.
Stop (run cleared) in mid-pass                 TRIM_STATUS is kept until STATUS running reads
                                               0, and then follows the request.
Start with the sequence stopped                entry 0 is prepared first and takes the request,
                                               also when the first configuration copy after a
                                               clk_dp reset carries the start.
Start written while STATUS running still       not a new start (see CONTROL). The run goes on
reads 1                                        in mid-pass, and its first preparation uses the
                                               kept set, or takes the request if it is for
                                               entry 0. TRIM_STATUS does not follow in
                                               between.
clk_dp reset in mid-pass (reference loss,      TRIM_STATUS is kept. The first preparation
dp_reset command, clk_sdram reset)             after the release uses it, or takes the
                                               request if it is for entry 0.
clk_dp reset after entry 0 of the next pass    both prepared events are discarded. The last
was prepared but before the last event of the  entry of the old pass is prepared again with
old pass fired                                 the old set, which TRIM_STATUS still shows, and
                                               entry 0 takes the request again.
Flip during a clk_dp reset                     taken by the next preparation of entry 0.
clk_host reset                                 TRIM_BASE and TRIM_CONTROL return to 0, run
                                               clears and the sequence stops after its open
                                               window. TRIM_STATUS is kept until the sequencer
                                               has stopped and then follows the request (set
                                               0, disabled).
Power-on                                       TRIM_STATUS set 0, disabled.
============================================== ==============================================

Adjustable delays
~~~~~~~~~~~~~~~~~

Four delays in the I/O cells can be moved by the host. Each is a DELAYF of 0 to 127 taps
with its built value as DEL_VALUE, and every cell of a delay moves together.

===== ======= ============================================ ===== =======================
Delay Name    Cells                                        Built Moves
===== ======= ============================================ ===== =======================
0     TXC     rgmii_txc output                             78    as a trial only
1     RX      rgmii_rxd[3:0] and rgmii_rx_ctl inputs       0     as a trial only
2     DQ      the 16 sdram_dq inputs                       87    to a target
3     TRIGGER trigger input                                85    to a target
===== ======= ============================================ ===== =======================

The delay unit in clk_host keeps a tap count for each delay. The count and the cell
change on the same clk_host edge. A step is one MOVE pulse of four cycles high and four
low, and a reload is one LOADN pulse, so the count always equals the cell. DELAY_STATUS
limit is the CFLAG of the cell after the last step, which is set when the step ended at
tap 0 moving down or tap 127 moving up. A reload clears it. The delay unit answers the
bring-up bus three clk_host cycles after the access reaches it, except as noted below.

We use the DQ and TRIGGER delays as follows:

- A DELAY_TARGET write with the sequence stopped steps the cell one tap at a time to the
  target, where it stays. The write is answered when the cell has arrived, at most 127
  steps (8.2 us) later, so the reply tells the host that the cell is there.
- A DELAY_RELOAD write returns the cell to its built value by one LOADN, adds one to the
  reload count and is answered when LOADN has risen again.
- DQ is moved only when the SDRAM host port is idle, so a scan reads SDRAM or runs the
  self-test between steps, never during one.

TXC and RX carry the requests and replies that move them, so a DELAY_TARGET write of
either starts a timed trial instead (Delay trials, below).

A write of DELAY_TARGET or DELAY_RELOAD is refused when the conditions below do not hold.
A refused write moves nothing, leaves DELAY_TARGET as it was and sets DELAY_STATUS
refused. The next accepted write of that delay clears it. The sequence counts as stopped
when CONTROL run reads 0 and STATUS running reads 0.

======= ===============================================================================
Delay   A target or reload write is accepted only when
======= ===============================================================================
TXC, RX no trial runs (of either delay) and the delay is not busy
DQ      the sequence is stopped, no SDRAM host-port request is outstanding, the self-test
        is not running and the delay is not busy
TRIGGER the sequence is stopped and the delay is not busy
======= ===============================================================================

A delay is busy while it steps, while its LOADN is low, while a trial of it runs, and
while any clock domain is in reset. Because the bus waits for a DQ or TRIGGER target, a
second write of the same delay can't meet a step in progress. Only a reset can make it
busy when the write arrives.

Reloads
^^^^^^^

A reset of any clock domain (clk_host, clk_dp, clk_sdram or clk_rx) holds LOADN low on
all four delays for as long as the reset lasts. Every cell and its count then hold the
built value, so T_LAT and every I/O budget are those of the build. A reset pulse of any
length is seen, because each domain's reset is caught by a reset bridge in clk_host
before it is synchronized. Each reset adds one to the reload count of every delay.
Resets that overlap in time make one reload and count once. The reload counts take no
reset. They are 0 at configuration and count the resets of the power-up sequence too,
so the host reads a small number after power-up and compares later readings with it.
A scan reads the count at every step and starts again when it has moved.

A trial's own return to the built value is not counted, so a scan of TXC or RX sees the
count move only when a reset or a reload write has acted.

Delay trials
^^^^^^^^^^^^

A DELAY_TARGET write of TXC or RX starts a trial and is answered at once. The trial
clears TRIAL_FRAMES and TRIAL_ERRORS, sets TRIAL_STATUS running with its delay and
clears done and cut. It then steps the cell to the target, holds it there for TRIAL_TIME
microseconds of clk_host, steps it back to the built value and ends with one LOADN,
which then moves nothing. At that point running clears and done is set. The counts and
TRIAL_STATUS stay until the next trial. Frames are counted only while the target is
held, not while the cell steps.

The cell is stepped back because a reload from the trial's taps would move TXC by up to
3.2 ns in one cycle, and the PHY needs every TXC period within 7.2 to 8.8 ns. A reset
still reloads at once (Reloads, above), so a reset during a TXC trial more than 32 taps
from the built value gives one TXC period outside that range.

- An RX trial counts in TRIAL_FRAMES every frame received with a good FCS and in
  TRIAL_ERRORS every frame with a bad FCS or with RX_ER, once a frame.
- A TXC trial counts in TRIAL_FRAMES every frame sent. TRIAL_ERRORS stays 0.
- TRIAL_TIME is read when the target is reached, so a write during a trial applies to
  the next one.
- The reply to the write that starts a TXC trial leaves while TXC steps or is held, so
  it may be lost. The host then repeats the request after TRIAL_TIME and gets the cached
  reply.
- DELAY_TARGET reads back the trial's target after the trial, while DELAY_STATUS shows
  the built value.

MAC counters
^^^^^^^^^^^^

The four MAC counters count in clk_host as each frame's end leaves the receive FIFO, and
as each reply or ARP frame ends its gap. They wrap at 2^32 and are cleared by a clk_host
reset. A received frame is counted from its SFD on, whatever its destination and also
during the quiet time after a reset.

- MAC_RX_FRAMES counts a frame only when its FCS is good and RX_ER was not seen in it.
- MAC_RX_FCS_ERRORS counts frames whose FCS check failed, and frames longer than the
  MAC's limit.
- MAC_RX_ER counts frames in which RX_ER was seen with RX_DV. Such a frame is counted in
  MAC_RX_FCS_ERRORS as well when its FCS also failed.
- A frame cut by a full receive FIFO, or dropped by a reset in its middle, is counted in
  none of the three.

Delays against other events
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The table gives the outcome wherever a move, a trial or a reload meets another event.

=============================================== ============================================
Case                                            Outcome
=============================================== ============================================
Start (CONTROL run written to 1) while a DQ or  can't happen, because the bus holds the
TRIGGER target is stepping                      target write until the cell has arrived.
DQ or TRIGGER target or reload while the        refused. A move with the sequence stopped
sequence runs                                   takes effect from the next start.
Trigger while TRIGGER steps                     only with the sequence stopped, so no event
                                                fires. Once the cell sits at its new target,
                                                the capture window moves by the difference.
                                                A window moved past the launch range takes
                                                t0 one clk_dp cycle early or late
                                                (``io_timing.rst``, Trigger input).
Start or trigger during an RGMII trial          as without a trial. The trial changes only
                                                the RGMII timing.
DQ target while an SDRAM request is open, or    refused. The host repeats it after the reply.
while the self-test runs
Reset of clk_host                               every delay reloads and counts one reload. A
                                                trial is cut (done and cut set, counts kept).
                                                DELAY_TARGET returns to the built value,
                                                refused clears, TRIAL_TIME returns to
                                                10,000 and the MAC counters clear.
Reset of clk_dp (reference loss or dp_reset     every delay reloads and counts one reload,
command), clk_sdram or clk_rx                   and a trial is cut. Registers are kept.
                                                While the reset lasts, every write of a
                                                delay is refused.
Reset in mid-step of DQ or TRIGGER              the step stops, the cell and count reload,
                                                and the held target write is answered at
                                                once. DELAY_TARGET keeps the target.
Reference loss                                  as a clk_dp reset. It lasts through the
                                                outage, so the trigger delay holds its built
                                                value until the reference returns.
Interlock opening or watchdog trip              no reload, because no clock domain is reset.
                                                Moves and trials go on, with the refusals
                                                of the table above.
SDRAM self-test started while DQ steps          can't happen, because the bus holds the
                                                target write.
Link test pattern or any test mode              no effect on the delays. DQ is refused while
                                                the self-test runs.
Trial started while a trial runs                refused for both TXC and RX, and the running
                                                trial goes on.
=============================================== ============================================

Main board software
-------------------

A trim set update at full load is a sequence of ordinary requests. The main board writes
the free set (neither the requested set nor the set in TRIM_STATUS) as 128 SDRAM writes of
256 words, in any order, and waits for each reply before it sends the next request. It
then writes TRIM_CONTROL with the new set and the enable, and reads TRIM_STATUS until it
equals the request. Only then is the other set free for the next upload.

A write reply with status 0 is sent only after a read placed behind the last word of the
request has returned, so the words are in the SDRAM when the main board sees it. A reply
with status 0x06 means that the request met a clk_sdram reset and may have written part
of its words. The main board reads STATUS until sdram_ready is 1 and sends the same
write again as a new request, and it writes TRIM_CONTROL only after every write of the
set has been answered with status 0 (``host_protocol.rst``).

Figures at full load
~~~~~~~~~~~~~~~~~~~~

The figures below come from ``make full-rate-host`` (``release_checks.rst``) on commit
f1c36d6 (release run E of 2026-12-22, run again in the same clone after a build race),
in simulated time. The 1,024-law sequence
runs at 20,000 events a second with four new templates per event, and the main board's
model uploads one set in every pass through the RGMII pins.

================================================= ==========================================
Figure                                            Value
================================================= ==========================================
Upload of one set (128 writes of 256 words)       2.554 to 2.575 ms at full load (3 uploads)
Host port throughput, SDRAM writes                25.5 to 25.7 MB/s of payload at full load,
                                                  longest request 30.5 µs
Upload with the sequence stopped                  1.826 ms, 35.9 MB/s
Last word of an upload to its first event         0.865 to 0.950 pass (44.3 to 48.6 ms)
Prefetch worst lead with host traffic             39.95 µs over 154 events
Prefetch worst lead without host traffic          40.11 µs over 2,948 events
Monitor readout of one event                      4.29 ms for 32 start samples and 32,768
                                                  samples
================================================= ==========================================

The host model sends the next request as soon as a reply has arrived. A main board that
takes t to turn a reply into the next request needs about 128 t more for one set. The
image itself spends about 20 µs on a 256-word write while the sequence runs, so the
port is not the limit for any ordinary network stack.

The time from the last word of an upload to the first event that plays it depends on
where in the pass the flip lands. The run starts every upload as soon as TRIM_STATUS has
followed the previous flip, which is close to the worst case. An upload that ends just
before the preparation of entry 0 is used at once, and the bound is one pass and two
trigger periods (Trim sets).

The prefetch lead is the time from the end of an event's preparation (law, trims,
templates and delays loaded) to the trigger that fires it. A preparation counts as one
with host traffic if the SDRAM controller granted at least one host job while it ran.
