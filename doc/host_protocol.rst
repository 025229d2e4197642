Host protocol and Ethernet MAC
==============================

The main board reaches the register file and the SDRAM through ``host_proto``. It is a
1000 Mb/s RGMII MAC with an ARP responder, IPv4 and UDP, and the register protocol on one
UDP port. The protocol is stop and wait. The device executes one request at a time and
sends its reply only when the operation has finished, which is the flow control for
every slow slave (a flash erase holds the register bus for seconds).

The unit has four parts:

- ``eth_rx`` (clk_rx) captures RXD and RX_CTL in IDDRX1F cells, finds the SFD, checks
  the FCS and writes the frame bytes, then an end marker, into the receive FIFO.
- ``host_rx`` (clk_host) parses one byte a cycle, checks the Ethernet, ARP, IPv4 and
  UDP headers and both checksums, captures the request fields and writes the request
  data into the payload buffer.
- ``host_proto`` applies the session and replay rule, runs the operation on the
  register bus or the SDRAM host port and keeps the cached reply.
- ``eth_tx`` (clk_host) builds ARP and protocol replies with their FCS and drives TXD
  and TX_CTL through ODDRX1F cells on clk_host. TXC leaves a third ODDRX1F on clk_host
  with the constant inputs 1 and 0, and TXC_DELAY_TAPS of delay in its I/O cell move its
  edges into the data eye. The PHY's own transmit delay must be off.

Addresses and parameters
------------------------

==================== ====================== ============================================
Parameter            Default                Meaning
==================== ====================== ============================================
MAC_ADDRESS          02:44:50:55:54:00      station address, locally administered
IP_ADDRESS           192.168.10.32          IPv4 address (0xC0A80A20)
UDP_PORT             17488                  protocol port (0x4450)
QUIET_CYCLES         125,000,000            quiet time after a clk_host reset (1 s)
PHY_RESET_CYCLES     1,250,000              phy_reset_n low after rst_host, and the
                                            PHY_RESET pulse (10 ms)
SDRAM_TIMEOUT_CYCLES 1,000,000              SDRAM wait without progress before a
                                            time-out status (8 ms)
TXC_DELAY_TAPS       80                     output delay of TXC in taps, 78 in
                                            ``diorite_top`` (``io_timing.rst``)
==================== ====================== ============================================

The cycle counts are clk_host cycles. PHY_RESET_CYCLES must not exceed QUIET_CYCLES,
because the same counter times both. ``diorite_top`` has QUIET_CYCLES and PHY_RESET_CYCLES
of its own, with the same defaults, and passes them down (PHY_RESET_CYCLES to
``mdio_master`` as well), so a testbench can shorten both times on the top-level instance.
Synthesis keeps the defaults. The 10 ms PHY reset and the 1 s packet lifetime
behind the quiet time are assumed figures.

Ports
-----

================ ==== ===== ========================================================
Port             Dir  Width Meaning
================ ==== ===== ========================================================
clk_host         in   1     125 MHz, protocol, transmit and both buses
rst_host         in   1     clk_host reset, asserted asynchronously
reg_valid        out  1     held with reg_write, reg_addr and reg_wdata until
                            reg_ready, then low for at least one cycle
reg_write        out  1     1 write, 0 read
reg_addr         out  16    byte address, a multiple of four
reg_wdata        out  32    write data
reg_ready        in   1     one-cycle completion, reg_rdata valid with it
reg_rdata        in   32    read data
hs_req_valid     out  1     SDRAM request, held until hs_req_ready
hs_req_ready     in   1     request taken in a cycle with both high
hs_req_write     out  1     1 write, 0 read
hs_req_addr      out  24    SDRAM word address
hs_req_len       out  6     1 to 32 words
hs_wdata_valid   out  1     write word, held until hs_wdata_ready
hs_wdata_ready   in   1
hs_wdata         out  16
hs_rdata_valid   in   1     read word, no back-pressure
hs_rdata         in   16
rgmii_txc        out  1     ODDRX1F on clk_host (1, 0), then TXC_DELAY_TAPS of delay
rgmii_tx_ctl     out  1     ODDRX1F on clk_host, TX_EN on both edges
rgmii_txd        out  4     ODDRX1F on clk_host, low nibble on the rising edge
clk_rx           in   1     RXC through PLL_D at 0 degrees, on the global that is
                            also PLL_D's feedback
rst_rx           in   1     clk_rx reset, asserted asynchronously
rgmii_rx_ctl     in   1     IDDRX1F on clk_rx
rgmii_rxd        in   4     IDDRX1F on clk_rx
phy_reset_n      out  1     low from rst_host until PHY_RESET_CYCLES after it, combined
                            with the PHY_RESET pulse in the top level
reply_sent       out  1     one-cycle pulse at the end of a reply's interframe gap,
                            which starts an armed PHY_RESET pulse
================ ==== ===== ========================================================

The SDRAM host port connects directly to the ``hs_*`` ports of ``sdram_ctrl``. Only
one SDRAM request is outstanding at a time. For a write burst the request is issued
first and its words follow. For a read burst the next request waits until every word
of the current one has arrived.

Receive path
------------

IDDRX1F presents the bit of the rising clk_rx edge on Q0 and the bit of the following
falling edge on Q1. A byte is therefore ``{Q1 of RXD, Q0 of RXD}``, RX_DV is Q0 of
RX_CTL and RX_ER is the XOR of Q0 and Q1 of RX_CTL.

``eth_rx`` waits for RX_DV low after its reset, so a frame is never joined in its
middle. A frame starts with any number of 0x55 bytes and the SFD 0xD5. Its bytes, FCS
included, are written to the FIFO as 9-bit words with bit 8 clear, and the frame ends
with a word with bit 8 set and bit 0 = FCS good. A frame is marked bad by a wrong FCS,
by RX_ER with RX_DV high, or by more than 1,522 bytes (the rest of it is not stored).

The receive FIFO is ``async_fifo`` with 64 words of LUT RAM. It is small because the
parser takes a byte every cycle. It stops only at an end marker, for 5 cycles when the
frame is dropped and about 10 when the controller has to look at it, while every frame
is followed by at least 20 idle byte times (gap and preamble) in which nothing is
written. The clock difference of ±200 ppm adds under one word over a 1,522-byte frame.
The writer keeps four words in hand. If the FIFO ever fills, the frame is cut and a
bad end marker is written as soon as there is room, so the parser drops what it has. The
parser clears every flag of a frame at its end marker and at a FIFO clear, so the
first byte of a frame always finds them clear.

Frames that are accepted
------------------------

A frame is dropped, with nothing sent and nothing changed, unless every rule of its kind
holds. Every frame must have a good FCS and at least 64 bytes.

ARP:

- destination MAC_ADDRESS or broadcast, EtherType 0x0806,
- hardware type 1, protocol type 0x0800, lengths 6 and 4, operation 1 (request),
- target protocol address IP_ADDRESS.

The reply goes to the sender hardware and protocol addresses of the request. One ARP
reply can be pending. A request that arrives while one is pending is dropped.

IPv4 and UDP:

- destination MAC_ADDRESS, EtherType 0x0800,
- version 4 and header length 5 (no options), MF clear and fragment offset 0,
  protocol 17, destination IP_ADDRESS, header checksum correct,
- the frame holds the whole IPv4 packet (total length + 18 bytes, FCS included),
- destination port UDP_PORT, UDP length equal to the IPv4 total length less 20 and at
  least 28 (header and protocol header),
- UDP checksum zero, or correct over the pseudo header.

TOS, identification, DF, TTL and the source port are not checked. Padding after the
IPv4 packet is ignored.

Request and reply format
------------------------

Every request and reply starts with a 20-byte header in network byte order.

====== ===== ===============================================================
Offset Bytes Field
====== ===== ===============================================================
0      1     op; a reply carries the request's op with bit 7 set
1      1     status in a reply, ignored in a request
2      2     count of data words
4      4     host nonce
8      4     session count
12     4     sequence number
16     4     address
20     n     data
====== ===== ===============================================================

======== ============== =========== ================== ===================== ===================
Op       Name           count       Address            Request data          Reply data
======== ============== =========== ================== ===================== ===================
0x01     open session   0           0                  none                  none
0x02     read registers 1 to 64     register byte addr none                  count words, 32 bit
0x03     write regs     1 to 64     register byte addr count words, 32 bit   none
0x04     SDRAM read     1 to 256    SDRAM word address none                  count words, 16 bit
0x05     SDRAM write    1 to 256    SDRAM word address count words, 16 bit   none
======== ============== =========== ================== ===================== ===================

Words are big-endian. Register word i is at address + 4 i and SDRAM word i at
address + i. The UDP checksum of a reply is zero. Replies go to the source MAC, IP and
port of the request they answer, from MAC_ADDRESS, IP_ADDRESS and UDP_PORT, and the IPv4
header carries DF, identification 0 and TTL 64.

An open-session request carries the host nonce. Its session and sequence fields are
ignored. The reply carries the nonce, the session count and, in the sequence field,
the number of the last executed request. Every other reply echoes op, count and
address of its request and carries the current nonce, session count and its own
sequence number.

======= ======================================================================
Status  Meaning
======= ======================================================================
0x00    done
0x01    unknown op, any op other than 0x01 to 0x05, bit 7 set or not
0x02    count 0, or above 64 (registers) or 256 (SDRAM)
0x03    the data length is not 4 count (register write), 2 count (SDRAM write),
        or 0 (reads)
0x04    register address not a multiple of four, above 0xFFFF, or past 0xFFFC at
        its last word; SDRAM address above 24 bits or past 0xFFFFFF at its last word
0x05    SDRAM time-out: the host port made no progress for SDRAM_TIMEOUT_CYCLES
0x06    SDRAM reset: a clk_sdram reset met the SDRAM request
======= ======================================================================

The checks are made in the order of the table and the first that fails gives the
status. A request with a status other than 0 touches no bus, but it is executed in the
sense of the replay rule: it becomes the last request and its reply is cached. Only a
read with status 0 carries data. A time-out or an SDRAM reset stops the operation where
it stands, so part of an SDRAM write may have been written.

Session and replay rule
-----------------------

The device follows the rule that was model-checked in ``murphi/replay.m``
(``protocol_models.rst``, "Register protocol replay"). Its state is: session open,
session nonce, session count, last, and the cached reply. At reset no session is open,
last is 0 and no reply is cached.

Open session (op 0x01 with no data):

- If a session is open and the nonce is its nonce, the device replies and changes
  nothing.
- Otherwise it opens a session with this nonce. The count is 0 for the first session
  after a reset and one more than the previous count after that. The cached reply is no
  longer valid. last is kept, and the reply tells the host where to go on.
- After count 0xFFFFFFFF no further session is opened and the open is dropped.

Any other request whose nonce and session count are those of the open session:

- sequence = last + 1 (modulo 2^32): the request is executed, last becomes its number,
  and its reply is cached when it finishes;
- sequence = last with a valid cached reply: the cached reply is sent again, data
  included;
- anything else is dropped.

A request whose nonce or session count differs from the open session, or that arrives
with no session open, is dropped.

While a request runs, or while a reply is being sent, every protocol packet is
dropped, open-session included, and the host resends. For QUIET_CYCLES after a
clk_host reset every packet is dropped, ARP included.

A dropped packet gets no reply and changes no state. This covers every frame that fails
the checks above, every packet to another address or port and unknown EtherTypes.

Request execution
-----------------

Register operations go through the bus one word at a time in address order. Each access
holds reg_valid until reg_ready and leaves it low for at least one cycle before the
next. There is no time-out on the register bus, so every slave must finish its access
eventually.

SDRAM operations are split into bursts of at most 32 words at consecutive addresses.
A read reply is sent when every word has arrived. After the last burst of a write the
unit issues a one-word read of the write's last address and drops the word it returns.
The port serves host requests in order, so that word can only return once every burst
of the write is in the SDRAM, and only then is the write answered with status 0.

SDRAM reset
-----------

``sdram_ctrl`` presents its clk_host copy of the clk_sdram reset as hs_reset, which
``host_proto`` synchronizes. A request that is at the port when the reset asserts, or
that reaches the port while it is asserted, stops where it stands and ends with status
0x06. It raises no further request or word, and the top level empties the register
slices between the two units on the same reset, so nothing of it reaches the controller
when the port opens again. The status stays with the request, and its reply is cached
like any other, so a retransmit of the same number gets 0x06 again and does not touch
the port.

A write that ends with 0x06 may have written none, some or all of its words. The host
must:

- read STATUS until sdram_ready is 1;
- send the same operation again as a new request, with the next sequence number.

A resend before sdram_ready is 1 can meet the reset again and get 0x06 without a port
access. One sent after the reset has ended but before the SDRAM is initialised waits at
the port. A trim upload therefore goes on from the resend, and the host must not flip
TRIM_CONTROL to a set whose last write has not been answered with status 0. The rule was
model-checked in ``murphi/sdram_write.m`` (``protocol_models.rst``, "SDRAM write
acknowledge").

Request data and reply data share one EBR of 512 16-bit words in two halves of 256.
The parser writes request data into the half that does not hold the cached reply, the
request runs in that half and its read data goes there too. When the request finishes
the halves swap, so no later packet can overwrite the cached reply.

Resets
------

======== ====================================================================
Reset    Effect
======== ====================================================================
rst_host Every bus request drops at once (reg_valid, hs_req_valid,
         hs_wdata_valid are cleared asynchronously). The session, last and the
         cache are lost, the receive FIFO clears, phy_reset_n goes low, and
         every packet is dropped for QUIET_CYCLES. The write side of the FIFO
         takes rst_host through its own bridge in clk_rx and refuses bytes
         from the moment the reset asserts.
hs_reset The SDRAM request in progress ends with status 0x06, as above. The
         session, last and the cache are kept.
rst_rx   Frames in flight are lost and the receive FIFO clears. After the
         reset eth_rx waits for RX_DV low before it takes a frame. A frame cut
         by a clear is dropped by the parser. The host resends. A frame whose
         start of frame delimiter comes while the FIFO still clears after the
         release, as one that starts in the first clk_rx cycle does, is
         dropped whole.
======== ====================================================================

Either reset clears the receive FIFO on both sides through its own handshake. A write
into the FIFO during the clear is refused and ends the frame, and the parser drops a
frame that it has started when it sees the clear.

Clock crossing
--------------

The only crossing of the unit is the receive FIFO from clk_rx to clk_host, with gray
pointers and two-flop synchronizers inside ``async_fifo``. The bound is the routed
delay from each pointer and handshake register to its first synchronizer flop, under
one destination period (8 ns), which ``flow/crossings.py`` checks in every routed design
(``clock_reset.rst``, Clock crossings).

Verification
------------

The unit testbench is ``tb/unit/host_proto/run.sh``. It drives ``host_proto`` through
``tb/models/rgmii_host.sv`` with RXC 100 ppm slow of clk_host, a register slave with a
2-cycle latency and a stalling address, and an SDRAM host-port responder with random
ready and gaps. It builds with Verilator 5.046 into ``build/tb_unit_host_proto/`` with
QUIET_CYCLES 20,000 and SDRAM_TIMEOUT_CYCLES 5,000, and closes with one line
``<passed> passed, <failed> failed``. A scenario that does not report PASS counts as
failed, and the script exits non-zero on any failure or a failed build. One run takes
about 30 s, most of it the build, and sends 339 frames and receives 229.

=================================== ================================================
Scenario                            Checked
=================================== ================================================
quiet_at_power_up                   open and ARP unanswered, PHY reset released
arp_reply                           one reply, none to another address or a runt
replay_open_repeat                  count 0 at sequence 0, a repeat changes nothing
register_transfers                  4 and 64 registers written and read back
status_codes                        every status 1 to 4 and the edge addresses,
                                    with no bus access
sdram_transfers                     256 SDRAM words at an odd address and the top
                                    three words, read back
bad_frames_dropped                  bad FCS, RX_ER, wrong MAC, IP and port, bad IP
                                    and UDP checksums, a fragment, 1,530 bytes; the
                                    same request with UDP checksum 0 is served once
replay_delayed_duplicate            41 after 42 is dropped, the register keeps 42
replay_retransmit_during_erase      repeats during a 30,000-cycle stall dropped, one
                                    reply, a later repeat gets the cache, one erase
arp_while_running                   an ARP request during the stall is answered
replay_open_while_running           dropped during the stall, served after it
replay_cache_mismatch               wrong nonce or count unanswered, the right one
                                    gets the cache
replay_stale_after_restart          A's held request 101 after B's 101 is dropped,
                                    B's is executed once and acknowledged
replay_old_open_reopens             held open opens a new count, A's and B's
                                    requests dropped, B opens again and goes on
host_reset_mid_request              bus requests drop in reset, the first session
                                    after it is count 0
replay_quiet_time                   packets in the first cycle after the reset and
                                    in the quiet time dropped, no register access
replay_device_reset_old_session     after the reset B gets count 0, A's request with
                                    count 0 is dropped
rx_reset_mid_frame                  frame lost and resent, executed once; a frame in
                                    the first cycle after the reset is served at
                                    most once
runt_then_read                      runts with a good FCS, 24 to 41 bytes after the
                                    SFD, ending inside the IPv4 header or the UDP
                                    pseudo header, get no reply and no bus access;
                                    a read with the same number 10 µs later is
                                    answered at its first send, with a UDP checksum
                                    and, after the runts of 24 to 32 bytes, also
                                    with checksum 0
rx_reset_in_header                  a clk_rx reset 17 to 46 bytes after the SFD of
                                    a write; the write is lost, and a read with the
                                    same number after the FIFO clear is answered at
                                    its first send
rx_reset_while_held                 a clk_rx reset 2 bytes before to 14 bytes
                                    after the end of each of 17 reads, so that the
                                    FIFO clears on some of them while the parser
                                    holds the read's frame before its decision;
                                    every read is answered once, at its first send
                                    or at its resend, and the FIFO cleared while a
                                    frame was held at least once
datagram_end_cut_then_read          frames that end, FCS included, from three
                                    bytes before to one byte after the end of the
                                    UDP datagram that bytes 38 and 39 give: runts
                                    of a read, writes of 1, 8 and 16 words cut
                                    short, EtherType 0x88B5, ARP for another
                                    address and IPv4 protocol 6; clk_rx resets in
                                    writes of 1, 16 and 64 words that leave the
                                    parser at each of those bytes. No reply and no
                                    bus access, and a read with the same number
                                    and a UDP checksum is answered at its first
                                    send
sdram_timeout                       status 5, then the port works again;
                                    sdram_stuck equals wait_count ==
                                    SDRAM_TIMEOUT_CYCLES in every cycle
sdram_write_read_behind             the read behind is at the last word, issued
                                    after every word, and the reply waits while the
                                    words stay queued at the port
sdram_reset_on_write                a reset after the read behind is issued drops
                                    the queued words, the reply is status 6
sdram_reset_cached_retransmit       a retransmit gets the cached status 6 and no
                                    port access
sdram_reset_resend                  the resend as a new request is done and reads
                                    back
sdram_reset_mid_burst               status 6, no request or word of the cut write
                                    reaches the port after the reset, a later
                                    write reads back
sdram_reset_on_read                 status 6 with no data, then the read works
sdram_reset_resend_early            resends while the reset is held get status 6
                                    without a port access, the resend after it is
                                    done
back_to_back_frames                 three frames at the 12-byte gap all parsed
host_link_rules                     over the whole run, no FCS, gap or format error
                                    at the host
parser_clear_every_cycle            in every cycle out of reset: the parser's clear
                                    is high when an end marker or a FIFO clear ends
                                    a frame, reaches no frame that has not ended,
                                    and take is the byte decode of the word; each
                                    case is seen at least once
=================================== ================================================

The register bus and SDRAM port rules (held request, no access in the cycle after
reg_ready, burst lengths) are checked in every cycle and count against the scenario
that runs. The registered op flags are checked against the op decode at every payload
word write, and count against sdram_transfers. replay_quiet_time covers packets after the reset only. A packet sent just
before the reset and delivered after it is not modelled.

``run.sh --plant NAME`` runs the same testbench on a copy of the RTL with one line
changed. Each planted fault below made the run fail.

=================== ================================================ ==========================================
Plant               Fault                                            Failing scenarios
=================== ================================================ ==========================================
any_sequence        execute any number but last (the rule before     replay_delayed_duplicate
                    review)
nonce_ignored       session matched on the count only                replay_cache_mismatch,
                                                                     replay_device_reset_old_session,
                                                                     host_reset_mid_request
session_ignored     neither nonce nor count checked                  replay_stale_after_restart and four more
no_quiet            no quiet time after a reset                      quiet_at_power_up and two more
fcs_unchecked       FCS not checked                                  bad_frames_dropped
buffer_noreg        payload buffer without its output register       register_transfers and most others
fifo_after          receive FIFO second copy read one word late      every scenario
header_ahead        header chosen one cycle late                     every scenario
reply_when_queued   write answered once the last burst is taken      sdram_transfers, sdram_write_read_behind
                    (the release 1.1 rule)                           and five more
reset_ignored       hs_reset not seen by the request                 every sdram_reset scenario
data_word_late      reply buffer read at the old position with the   register_transfers, sdram_transfers
                    word register, one byte behind
clear_no_marker     parser's clear only at a FIFO clear, not at the  parser_clear_every_cycle and every other
                    end marker                                       scenario (the run times out)
clear_on_empty      parser's clear also while the FIFO is empty      parser_clear_every_cycle
take_marker         take also on the end marker                      parser_clear_every_cycle
stuck_early         sdram_stuck set one count early                  sdram_timeout
op_flags            is_reg_read also set by an SDRAM read            sdram_transfers, then the run times out
=================== ================================================ ==========================================

The top-level testbench runs every replay case of ``test_plan.rst`` again through the same
host model, on the whole image, and adds the Ethernet cases ``ethernet_dropped_frames``,
``ethernet_runt_read``, ``ethernet_runt_datagram_end``, ``ethernet_arp``,
``ethernet_back_to_back`` and ``ethernet_slow_host`` (``verification.rst``).

Resources and timing
--------------------

``make ooc UNIT=host_proto`` synthesizes ``host_proto`` inside
``flow/ooc/host_proto_pins.sv``, which puts RGMII and phy_reset_n on their pins from
``pinout.rst`` and both buses on stand-in flip-flops (a shift register in, a registered
parity out). The wrapper connects the unit by name, and ``tests/flow/test_ooc_wrappers.py``
elaborates every wrapper against the current RTL, so a port that the unit gains or loses
fails there. With the wrapper, yosys 0.69 (``synth_ecp5 -nowidelut``) gives 1,889 LUT4,
365 CCU2C, 24 DPR16X4 (two copies of the receive FIFO), 2,081 flip-flops and one DP16KD
(the payload buffer), and nextpnr-ecp5 0.11.1 packs them into 2,965 TRELLIS_COMB
(commit 7ab8c6b). The specification estimates 3,000 LUTs and 8 EBR.

We time clk_host and clk_rx out of context at 166.67 MHz (6.000 ns), a third above
125 MHz, as ``OOC_CLOCKS_host_proto`` in the Makefile sets them. ``make ooc-seeds
UNIT=host_proto`` places and routes the committed seed and the three after it with the
static placer. On a clean clone of commit 7ab8c6b (``runs/2026-12-22-ooc-c.md``):

==================== ========== ========== ========== ==========
Clock                seed 2     seed 3     seed 4     seed 5
==================== ========== ========== ========== ==========
clk_host             180.67 MHz 173.94 MHz 174.89 MHz 172.95 MHz
clk_rx (rgmii_rxc)   193.84 MHz 204.62 MHz 194.78 MHz 188.22 MHz
==================== ========== ========== ========== ==========

The least margin is 0.218 ns, on seed 5. The worst paths end in the parser's UDP length
check and destination flag, the operation's count check and the enable of reg_valid,
none on the parser's end-of-frame clear.

The unit keeps its clk_host paths short in these ways:

- Parser clear. The clear of a frame's flags, byte ranges, byte window, udp_left and
  data_words is a register, set in the cycle that pops the end marker and in every cycle
  that the FIFO clears. It is high in the cycle of the end marker and a cycle after the
  FIFO clear, when no word is popped, and also while a held frame waits for its decision,
  when everything it clears is clear already and no byte is taken. The byte decode
  ``take`` is a register of its own.
- Parser field enables. Each header field is taken on one bit of a one-hot copy of the
  byte count for the first 64 bytes, so no enable waits for a decode of the 11-bit
  count. The end of the IP packet (total length + 18) is stored with the length, so the
  check at the end marker is a compare without an adder.
- Receive FIFO read. ``async_fifo`` in LUT RAM with READ_REGISTER set keeps a second
  copy of the RAM, read at the pointer after the registered one, so the pop only chooses
  between two words and neither the pop nor the clear state reaches a RAM address.
- Session state machine. Its state is coded one-hot (``fsm_encoding``, against yosys's
  own choice, which it reports as a warning), so each transition reads one state bit.
  The operation and session checks are registered flags, and the end addresses of a
  request take a stage of their own. START and the SDRAM read word count read the
  registered is_reg_read and is_reg_write flags in place of a decode of op.
- SDRAM time-out. sdram_stuck is a register equal to wait_count ==
  SDRAM_TIMEOUT_CYCLES, and the count restarts from registered copies of the port's
  progress and of the SDRAM wait states, so the port's ready flags end at a flip-flop.
  The time-out therefore comes SDRAM_TIMEOUT_CYCLES + 1 cycles after the last progress.
- Payload buffer. It is a DP16KD instance with the port B output register on (0.84 ns
  clock to output instead of 5.05 ns), because yosys maps an inferred EBR without it.
  buffer_word follows the read address by two cycles. The write enable, address and
  data take a register stage, chosen by ``exec_write``, which is high only in a busy
  state. Request data is read from START on and reply data only after the reply
  header, so no read comes before a written word lands.
- Transmit. ``eth_tx`` chooses each header byte two cycles ahead, a byte within a group
  of eight by a one-hot select that rotates beside ``lead`` and then the group; it reads
  the payload buffer one position earlier and registers the word; the frame end compares
  the position with the last one, stored at the start; ``crc_index`` (the low CRC byte
  XOR the byte) is a register; and the part of the frame start that does not depend on a
  request is a register of its own. While TX_CTL is low, TXD carries bytes that the PHY
  ignores.

The unit testbench checks each registered form against the form it stands for in every
cycle that reads it: ``parser_clear_every_cycle`` for the clear and ``take``, and the
checks of sdram_stuck and the op flags in ``sdram_timeout`` and ``sdram_transfers``
(Verification, above).

Decisions
---------

These are not stated in the specification and were decided here:

- The request and reply formats, op codes and status codes above.
- A request that passes the session check with sequence last + 1 but fails an
  operation check is executed as a no-op with an error status, so the host always gets
  an answer and never retransmits a malformed request forever.
- ARP is dropped during the quiet time like every other packet, and answered while a
  request runs.
- The session count is 32 bits and starts at 0 after each reset.
- An SDRAM write is reported done only when a one-word read issued behind it has
  returned. The read is of the write's last word, although any address would do on an
  in-order port.
- The host learns that the SDRAM is ready again from STATUS sdram_ready. No separate
  reset flag is kept.
- Frames of more than 1,522 bytes and runts below 64 bytes are dropped.
