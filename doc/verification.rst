diorite-paut verification
=========================

Every testbench is self-checking SystemVerilog and runs under Verilator 5.046 with
``--binary --timing``. Expected values come only from the model's vectors in
``tests/cases/``. A bench ends with the line ``<N> passed, <M> failed`` and exits non-zero
on any failure or when it read no vector, and ``make -C tb ci`` sums those lines.

Besides the two benches below, every directory ``tb/unit/*/`` with a ``run.sh`` is run by
``make -C tb ci`` (link, sdram, sequencer, host_proto, monitor and mgmt today), and a directory that
gains a ``run.sh`` joins without a change to the makefile. Those benches are described in
``verification_units.rst`` and the notes of their units.

Unit testbenches
----------------

=============================== =======================================================================
Bench                           What is compared
=============================== =======================================================================
``tb/unit/tb_focal_law_engine`` Every law of ``tests/cases/engine/``. The calibration is written on
                                clk_host, the aperture table (gain and slot from the record) on clk,
                                then the trims (words 32 to 63 of the law block) on their own strobe,
                                then the law is started with its RESIDUAL_LIMIT from ``limits.hex`` and
                                the delay set alternating. The reject reasons are compared on every law.
                                For accepted laws the select and every channel's word, gain and slot are
                                compared, and each channel must be written exactly once on the right
                                set. Start to done must stay within 1,000 cycles (10 µs).
``tb/unit/tb_channel_pair``     One ``template_replica`` and ``channel_pair`` (PAIR 0) over every case
                                of ``tests/cases/pair/``. Case k plays on set and bank k mod 2, while
                                the other bank holds a scrambled copy of the templates and the other
                                set holds different words. out_a and out_b are compared on both cycles
                                of every sample at PAIR_LATENCY, and must be zero for idle samples.
=============================== =======================================================================

Both benches also check a reset in the middle of the work followed by an access in the first
cycle after it: a law whose aperture write starts on that cycle, and a delay write to the pair
before the next window. The engine bench runs four accepted laws again with
``residual_limit = 0`` and expects the residual reason on each (DR-3).

The engine bench then checks the correction range on cal[e] + trim_i. One aperture position
of the first accepted law gets a trim that puts the sum at +2,048 and -2,048, where the law
plays with that channel's word moved by the trim, and at +2,049 and -2,049, where the law is
rejected for its correction alone. The same law with the trims disabled plays as with zero
trims. Two changed copies of the engine were run once against it and failed: the trim left
out of the sum (4 failures, all four range cases) and the check made inclusive at the limits
(272 failures, both limit cases among them).

Board models
------------

The models in ``tb/models/`` are written for this project.

===================== =================================================================================
Model                 Behaviour
===================== =================================================================================
``drift_clock``       Clock with a frequency offset that wanders in 2 ppm steps within ±100 ppm, and a
                      run input that stops it low and restarts it. Used for clk_ref, clk_osc and RXC.
``trigger_source``    Trigger launched 5 ns after a clk_ref edge, midway between clk_dp edges, 4
                      reference cycles wide, periodic (2,500 cycles is 20,000 events/s) or on demand.
``sdram_model``       256 Mbit x16 SDR SDRAM, 4 banks of 8,192 rows of 512 columns, mode register,
                      bursts of 1, 2, 4, 8 and full page, auto precharge, DQM, auto refresh. A timing
                      or protocol violation stops the test.
``link_decoder``      Receiver of one connector. It samples data and strobe on both edges of the
                      forwarded clock, aligns by the receiver rule of the specification, checks the
                      control-frame CRC and reports every frame, stretch and error with its cycle.
``frontend_checker``  Four decoders and the comparison with ``events.hex``.
``link_source``       Frame generator for the decoder's own testbench.
``rgmii_host``        Main board beyond the PHY: register protocol requests over UDP with
                      their replies, resends after 40 µs, and frame building for held or
                      copied packets. It runs its own 125 MHz RXC, edge-aligned with its data.
                      One line process drives every frame and one protocol process runs every
                      session open and request, each in the order posted.
``phy_model``         RGMII side of the PHY, between the host model and the image's pins. The
                      receive delay is on and the transmit delay off, both read from the straps
                      at every PHY reset. RXC reaches the pins 2.0 ns after the nominal data
                      edge, and every data change shows the wrong value for 0.8 ns either side
                      of that edge, which leaves 1.2 ns of setup and hold (TsetupT, TholdT). TXD
                      and TX_CTL must be stable 1.0 ns before and after each TXC edge at its
                      pins (TsetupR, TholdR), and TXC must keep a period of 7.2 to 8.8 ns and
                      high and low times of at least 3.6 ns. In reset the PHY stops RXC and
                      passes no frame either way. Any error fails the run.
                      Management side of the PHY at address 1: clause 22 frames after 32 bits of
                      preamble, ID 0x0022 0x1622 in registers 2 and 3, a writable control register
                      0 (reset 0x1140, bit 15 clears itself) and a reset that clears both. Every
                      bit it drives is wrong from the rising MDC edge until 300 ns after it, and
                      its driver turns on at the edge and off 300 ns after it, so both ends of
                      the clause 22 output delay meet the station. It counts an error for an MDC
                      period under 400 ns, a high or low time under 160 ns, and an MDIO change
                      within 10 ns before or after a rising MDC edge while the station drives.
``reset_guard``       Watches the prefetch port, the SDRAM host port, the register and flash
                      buses, the counter pulses, the configuration handshake and the receive FIFO,
                      and fails the run on a transfer accepted while the logic behind the port is
                      in reset. It is instantiated in every top-level run.
===================== =================================================================================

The SDRAM model uses the -75 figures of the SDRAM note: tRCD 20 ns, tRP 20 ns, tRAS 45 ns
(at most 100 µs), tRC 67.5 ns, tRFC 66 ns, tRRD 15 ns, tWR 15 ns, tMRD 2 cycles, tIS 1.5 ns,
tIH 0.8 ns, tAC 5.4 ns and tOH 3.0 ns. Rules the model enforces beyond the intervals:

- no command other than NOP in the first 100 µs, then PRECHARGE ALL, two AUTO REFRESH and
  the mode register before the first ACTIVE
- refresh must keep up with one per 7.8125 µs from the mode register set on, and may run
  at most one interval behind
- minimum intervals are met within 500 ppm, because the oscillator drifts by up to 100 ppm
- a command pin that changes within tIS before or tIH after a command edge fails, and so
  does a change in the same time step as the edge. Chip select is held to this at every
  edge, and DQ and DQM at every edge that takes a write word
- a WRITE while unmasked read data is on the bus fails
- CKE low after the mode register set is a controller reset: bursts stop and the
  power-up order (PRECHARGE ALL, two AUTO REFRESH, mode register) is checked again before
  the next ACTIVE. Contents are kept. Clock suspend and power-down are not modelled

The backdoor loader maps word address ``{row, bank, column}`` as the controller does. A
word that was never written reads as its address XOR 0xA5A5. The simulation has no pad or
trace delay, so the top-level testbench delays read data by 4.9 ns, the middle of the 4.0 to
5.9 ns clock-out and data-in range of the SDRAM timing budget. Without that delay no
clk_sdram edge falls inside the read data window.

Connector checks
----------------

The checker compares, on every connector:

- each control payload, CRC included, with the event of the same number
- each window's 1,875 frames with the model's samples, with enable high, in consecutive
  frames and with no stretch inside
- the first window frame against the trigger: its beat 0 must be sampled exactly T_LAT = 64
  forwarded-clock cycles after the trigger's capture edge
- that a silent event runs no enabled frame and that the next control frame comes no
  earlier than T_LAT plus the window after its trigger
- that no data appears outside a window and no control frame inside one
- event numbers, which may repeat (a resend) or advance by one

A scenario in which an event may play either of two configurations loads a second set of
windows beside ``events.hex``. A window then passes when it matches either set in full,
and the checker records which one it matched, so the scenario can require one set per
event on all four connectors.

The capture edge is taken at the pins. The forwarded clock lags clk_dp by a quarter period
(2.5 ns), so the capture edge is the first forwarded-clock rising edge whose time less
2.5 ns follows the trigger's rising edge. A trigger in the T_LAT gap is an overrun, so the
window may start T_LAT after any of the last eight captures.

While the outputs must be safe, every frame must decode as a safe frame. After a fault the
checker tolerates framing errors and a cut window for the specification's safe time,
counted in clk_osc cycles from the fault, and then requires safe frames: 25 cycles (1 µs)
after a reference stop or lock loss, 5 cycles (200 ns) after an interlock opening or a
watchdog trip.

Top-level testbench
-------------------

``tb/top/tb_top.sv`` drives only the pins of ``diorite_top``. The flash answers ones, and the
encoders stay low except in the ``encoders`` scenario. A scenario is chosen with ``+test=NAME``. Every scenario loads the
register list and the SDRAM image of ``tests/cases/top_short/`` (``top_rewrite`` for the
template rewrite) and compares every window on all four connectors with its events.

Two configuration paths are used:

- The backdoor scenarios force the inputs of ``u_host_regs`` and load the SDRAM model
  directly (``backdoor.svh``). Their RGMII receive pins stay idle on a drifting RXC.
- The host scenarios go through the RGMII pins with the host model (``host.svh``) and the
  PHY model between it and the image. The
  register list is written in requests of up to 64 consecutive registers, and the SDRAM image
  with SDRAM write requests of up to 256 words. Status, counters, kicks and the run bit all
  travel the same way.

Every register access of a scenario, on either path, is posted to one access process in
``tb_top.sv`` (REGISTER ACCESS), and the host model puts every frame on the line from one
process and runs every session open and request from another. Verilator inlines a task that
touches module state into each of its callers, and these bodies had been copied into about a
thousand calls, most of the bench's C++. A caller waits on the change of a shared done count
and never on an expression with its own serial number, because each such expression would
be a trigger of its own that the simulator evaluates at every step. Two accesses that meet
run one after the other in the order posted. Before, two requests at once could take each
other's replies and leave with the same sequence number. Against the bench of commit
e149345, 11 of the 117 logs of ``make -C tb ci`` differ, all of them host scenarios or
planted runs of them, whose resets and checks land between 56 ns earlier and 328 ns later.
The first difference in ``sdram_reset_host_requests`` is the reply to its first 256-word
SDRAM write, 8 ns later although the request went on the line at the same time, so the
order in which the simulator takes processes of one time step reaches the image's own
timing. Every run passes or fails as before, except ``sdram_reset_host_requests`` (README,
known issues).

The protocol drops every packet for 1 s after the clk_host reset and holds the PHY in reset
for the first 10 ms of it. The bench sets the two ``diorite_top`` parameters that carry these
times down to ``host_proto`` to 12,500 and 1,250 clk_host cycles (100 µs and 10 µs), and a
host scenario checks that ``phy_reset_n`` has risen by the time its session opens.

The ``mdio``, ``encoders`` and ``monitor`` scenarios (``units.svh``) take the host path.
``mdio`` talks to the PHY model on phy_mdc, phy_mdio and phy_reset_n. ``encoders`` drives
the six encoder pins from the bench and keeps its own count of every step and of the count
at every index rising edge. ``monitor`` compares the captured event with the checker's
expected samples in ``events.hex`` and with the start samples in ``starts.hex``.

Most directed scenarios restart the sequence (run cleared, then set) between their parts, so
every event they play is one of the six in the vectors. A trigger pulse that must sit on a
clk_dp cycle is driven beside the trigger generator, 5 ns after a clk_dp edge. Resets that
must land on one step of the sequencer wait on that step's signals in ``u_sequencer``
(``fetch_state``, ``law_word``, ``template_word``, ``next_prep``, ``cnt_fired``) and on
``rst_dp``. These are read only, and each such scenario prints and checks where its reset
actually landed.

Four ownership cases need a dp_reset on one clk_dp cycle of a preparation
(``ownership_reset_in_issue``, ``ownership_reset_half_issued``,
``ownership_reset_short_command`` and ``ownership_reset_during_cancel``). They start a run,
or wait for a first reset to end, and write dp_reset a swept number of clk_host cycles later.
The crossing of run into clk_dp and the drifting phase between the two clocks move the
landing by a few cycles from one try to the next. Each try therefore records the select,
table read and allocation edges, the edge of the last prefetch request taken, and the
handshake and FIFO clear state of the SDRAM side at the reset and at its release, and the
scenario fails if no try landed where its case says. A reference loss reaches the same
rst_dp, but it is declared after 40 clk_host cycles without a reference edge and cannot be
placed to a clk_dp cycle from the pins, so these four cases use the dp_reset only.
``ownership_reject_then_reset`` and ``ownership_reset_trigger_counts`` run with both kinds.

Run reaches clk_dp in the snapshot of the configuration handshake, which runs free, so the
first snapshot after the run write comes anywhere in a loop of about seven clk_host cycles.
Counted from the write, the reset of ``ownership_reset_in_issue`` jumped from 22 edges before
the select edge (2 cycles) to 2 edges after it (3 cycles) and never met the select or the
table read. The scenario therefore counts its cycles from the clk_host edge that takes the
first snapshot with run set (``acknowledge_host`` and ``snapshot`` in ``u_host_regs``, read
only). The select edge and the reset then both follow that clk_host edge by a fixed number
of cycles of their own clock, so each further cycle moves the first edge in reset by 0 or 1
edge and no step is skipped. CYCLE_ZERO The other three cases still count from the end of
the run write.

``ownership_force_last_beat`` opens the interlock for 10 ns, the shortest opening that always
contains a clk_host edge. The pin reaches rst_fields on the third clk_host edge after it
(16 to 24 ns), and rst_fields then stays high for FORCE_EDGES clk_dp edges, against the single
cycle of the unit bench. The last control beat is predicted from the fire of the event
before, with the distance measured on the first event. The opening is placed from the
falling clk_dp edge five edges ahead of it and swept over 60 ns in 4 ns steps. The edges are
counted, not timed, because the reference drifts by up to 4 ns over the distance of about
3,800 edges. A force that begins five or more edges ahead can cut the last frame of the
window before, so the sweep starts two edges ahead. The scenario prints where the force
began against the edge at which the last beat entered the output cells. Every force up to
two edges after that edge must send the frames again, and forces beginning one edge before,
on and one edge after it must all have occurred.

The clk_host reset of ``replay_device_reset_old_session`` and ``replay_quiet_time`` forces
``pll_b_locked`` low for 1 µs between the clock generator and the reset controller, while
clk_host keeps running as the PLL model's outputs do when lock drops. The release leaves the
lock low, and the PLL model raises it again after its 10 µs lock time, so rst_host is held
for 10.0 µs. A glitch of clk_osc
would also drop PLL_C, and the SDRAM model stops the run on the CKE low that the clk_sdram
reset then drives (``SDRAM VIOLATION: CKE low``), so a clk_sdram reset at the top level
needs a model that accepts a second initialization. The protocol scenarios count register
accesses on the bus between ``u_host_proto`` and ``u_host_regs`` and read ``quiet`` in
``u_host_proto``, both without driving them.

Benches and scenarios
---------------------

The times are wall-clock seconds of one run of each. The top-level scenarios were started
all at once on the 15-core machine, after the build, and the unit directories include their
own builds unless stated.
The rows from ``ownership_force_last_beat`` on were run three at a time on the shared
machine, at commit e7fd9ea.

=========================================== ============================================================================== ======
Run                                         What is checked                                                                Time
=========================================== ============================================================================== ======
engine                                      every law of ``tests/cases/engine/``: reasons, select, words, gains and slots  0.5
pair                                        every case of ``tests/cases/pair/`` on both cycles of each sample              0.1
decoder                                     link decoder against a generated stream                                        0.0
sdram                                       SDRAM model timing and data                                                    0.1
unit_link                                   ``tb/unit/link/run.sh``, build included                                        37
unit_sdram                                  ``tb/unit/sdram/run.sh``, with its build already made                          5
unit_sequencer                              ``tb/unit/sequencer/run.sh``, build included                                   47
unit_host_proto                             ``tb/unit/host_proto/run.sh``, build included                                  35
unit_monitor                                ``tb/unit/monitor/run.sh``, build included                                     32
top ``short``                               six events at 20,000 events/s, one silent, and the counters                    6.5
top ``tlat_reset``                          dp_reset between windows and in a window, T_LAT on every window                6.2
top ``ref_stop``                            30 µs reference stop in a window, safe frames, resumption                      9.4
top ``interlock``                           interlock opened in a window and while event 1 settles                         3.3
top ``trigger_counts``                      underrun, overruns in the gap and the window, and fired plus missed equal to   5.0
                                            sent
top ``host_short``                          ``short`` configured through RGMII, every register and SDRAM word read back    11.2
top ``ownership_reset_in_window``           dp_reset, then reference loss, in window 1 with event 2 ready. EVENTS_FIRED 2, 10.1
                                            ABORTS 1, event 2 sent again and events 2 to 4 compared
top ``ownership_reset_mid_template``        each reset kind in the law record and at the first (words 3 and 8) and last    28.5
                                            (words 2,038 and 2,042) words of event 2's templates, then events 1 to 4
                                            compared
top ``ownership_reset_at_fire``             dp_reset in 4 ns steps from before the fire to 4 cycles after it, reference    45.6
                                            loss in 20 ns steps. Counters, the resumed event and its window
top ``ownership_trigger_two_cycles``        edges two cycles apart on a ready event give one window and OVERRUNS 1         3.5
top ``ownership_overrun``                   two triggers in the T_LAT gap and one in the window give OVERRUNS 3 and one    3.6
                                            window
top ``ownership_underrun_delays``           host SDRAM writes throughout and three triggers at window ends give UNDERRUNS  10.3
                                            3, then every event fires in order
top ``ownership_force_during_control``      a 100 ns interlock opening 0 to 850 ns after the control frame (mux_settle     8.1
                                            100). Frames sent again, event fired, no underrun
top ``template_rewrite_takes_effect``       template 1 rewritten over RGMII after event 3 is prepared. Events 2 and 3 play 8.1
                                            the old one and events 4 and 5 the new one, against ``top_rewrite``
top ``watchdog_trip``                       40 µs time-out. The trip comes 39 to 40 µs after the last kick takes effect,   7.6
                                            safe frames and hv_enable low within 200 ns, STATUS bits 5 and 6, then event 1
                                            sent again and played after the clear
top ``replay_stale_after_restart``          A's held write, released after B's open and B's write of the same number, gets 1.1
                                            no reply and B's value stays
top ``replay_delayed_duplicate``            a copy of request n after n + 1 gets no reply and n + 1's value stays          1.9
top ``ownership_force_last_beat``           mux_settle 0, a 45 ns interlock opening in 19 placements, beginning 1 edge     17.0
                                            before to 6 edges after the last control beat. Frames sent again for every
                                            force up to 2 edges after it, 24 events compared
top ``ownership_trigger_at_ready``          a trigger decided on the readiness edge counts an underrun (events 0 and 2),   5.0
                                            one cycle later it fires (events 1 and 3)
top ``ownership_reset_in_issue``            dp_reset 0 to 13 clk_host cycles after run starts, landing on the select,      16.6
                                            read and allocation edges among others. Event 0 sent again and compared
top ``ownership_reset_half_issued``         18 dp_resets 7 to 12 clk_host cycles after run starts, two of them one edge    22.2
                                            after a request was taken. No request taken while the old acknowledge
                                            stands, event 0 compared each time
top ``ownership_reset_short_command``       dp_resets of 140 to 147 ns, six with the acknowledge in flight. The first      29.2
                                            request after each release gets its own acknowledge
top ``ownership_reset_during_cancel``       a second dp_reset 0 to 14 clk_host cycles after a first in the template        33.4
                                            stream or in a window ends, all 16 during the FIFO clear. Two events
                                            compared after each
top ``ownership_reset_trigger_counts``      triggers inside a reference loss and a dp_reset, one held across the           6.3
                                            release, count nothing. Three after the release count underruns
top ``ownership_reject_then_reset``         each reset kind with the rejected event 3 ready. It is sent again, plays       12.1
                                            silent and REJECTS is 1
top ``replay_retransmit_during_erase``      a 300 µs erase of sector 0. Three repeats dropped, ARP answered, one reply,    9.1
                                            a later repeat gets the cache, one erase
top ``replay_open_while_running``           an open during the erase dropped, the one after it gives the next count        6.1
top ``replay_old_open_reopens``             A's held open opens a new count, A's and B's requests are dropped, B opens     1.9
                                            again and goes on
top ``replay_device_reset_old_session``     after a clk_host reset B opens with count 0, and A's request with count 0      4.3
                                            and number 1 is dropped
top ``replay_quiet_time``                   a write cut by a clk_host reset, then open, ARP and write every 10 µs. First   3.4
                                            reply 117.7 µs after the release (quiet time 100 µs), no register access
top ``replay_open_repeat``                  two repeats of the open return count and last unchanged, the cache still       2.0
                                            answers
top ``replay_cache_mismatch``               repeats of last with a wrong nonce or count dropped, the right one cached      1.8
top ``ethernet_dropped_frames``             16 bad or misaddressed frames get no reply and no register access, four        2.1
                                            registers unchanged, then the good copy is served once
top ``ethernet_arp``                        broadcast and unicast ARP requests answered once, fields checked               1.3
top ``ethernet_back_to_back``               frames at the minimum gap: a request after three bad frames, ARP before a      1.7
                                            read, and the last of twelve frames, each served once
top ``ethernet_slow_host``                  15-byte and 1-byte preambles, 200-byte gaps, a resend after 300 µs, three      6.1
                                            quick copies. Each request executed once
top ``trigger_launch_ends``                 events 0 to 2 launched 1.7 ns and events 3 to 5 6.3 ns after the reference     13.5
                                            edge, every one of the 32 channels matching a whole window at T_LAT at both
top ``mdio``                                PHY ID and control register through the MDIO window, the self-timed PHY_RESET  2.4
                                            pulse on phy_reset_n, no MDC or MDIO timing error at the PHY model
top ``encoders``                            both encoders at once, 915 steps each in six runs with index pulses, counts    2.4
                                            and index counts against the bench, then a load of each and 915 more steps
top ``monitor``                             event 0 captured after an arm, 32 start samples and 32,768 samples read        53.7
                                            over RGMII and compared with ``starts.hex`` and ``events.hex``

The time of ``trigger_launch_ends`` is from a run of its own on the shared machine, on the
bench of commit 60b3ecc.

The last three times come from one run of   those three side by side on the shared machine,
on commit 179acf2.
top ``reset_dp_lock``                       PLL_A lock loss in window 1, a trigger in the first clk_dp cycle after the     6
                                            release, ABORTS 1 and REF_LOSSES 1, events 2 to 4 compared
top ``reset_host_lock``                     PLL_B lock loss in window 1 with a request on the pins. The window ends, the   10
                                            request gets no reply, registers read their reset values, restart
top ``reset_host_first``                    register read and MUX_SETTLE write in the first clk_host cycle after a reset,  7
                                            a trigger during a third reset fires the ready event
top ``reset_sdram_lock``                    PLL_C lock loss in event 2's template stream, host SDRAM writes running.       9
                                            Event 1 prepared again after init_done, events 1 to 4 compared
top ``reset_sdram_window``                  PLL_C lock loss in window 1, safe frames, ABORTS 1, events 2 to 4 compared     7
top ``reset_rx_stop``                       RXC stopped in a register write, resent and applied once. A request in the     9
                                            first clk_rx cycle after a reset is dropped and served on its resend
top ``reset_power_on``                      triggers and packets from power-up, nothing counted or answered, two events    6
top ``reset_power_on_first``                register read in the first clk_host cycle after power-up, trigger in the first 3
                                            clk_dp cycle after the first release
top ``drift_opposite``                      reference +100 ppm, oscillator -100 ppm, twelve passes of six events, 87       56
                                            clk_dp cycles of slip against clk_sdram
unit_delays                                 ``tb/unit/delays/run.sh``, 15 scenarios and 5 planted faults, builds included
unit_modes                                  ``tb/unit/modes/run.sh``, 20 scenarios and 5 planted faults, builds included
top ``bringup_delay_resets``                TRIGGER and DQ moved, then a reset of each domain. Cells and counts built,     49
                                            reloads counted, T_LAT at both launch ends (205 checks)
top ``bringup_delay_refusals``              DQ and TRIGGER refused while running, DQ during a self-test, a TXC trial       28
                                            (73 checks)
top ``bringup_selftest``                    self-test passed, pattern in SDRAM, a reset of each domain in a test, a stop   46
                                            (70 checks)
top ``bringup_pattern``                     PRBS-7 on every line, start refused, forces and resets during the pattern, a   45
                                            checked run after it (139 checks)
top ``bringup_meters``                      five meters on offset clocks, through every reset and a reference loss (41     57
                                            checks)
top ``bringup_step_resets``                 every reset and a reference loss in mid-step of DQ and TRIGGER, then T_LAT at  157
                                            both launch ends (565 checks)
top ``bringup_trial_resets``                TXC and RX trials counting ARP exchanges, ended by themselves and cut by every 70
                                            reset (249 checks)
top ``bringup_mac_counters``                the four MAC counters against frames of every kind, a clk_rx and a clk_host    25
                                            reset (25 checks)
top ``bringup_meters_drift``                every meter against the edges of its own gate on drifting clocks, with a step  57
                                            (55 checks)
top ``ethernet_runt_read``                  a runt of 20 bytes and its FCS, then a read with the next number answered at   3.3
                                            its first send, MAC_RX_FRAMES counting both (7 checks)
top ``rx_stop_in_header``                   RXC stopped 18, 25, 33 and 40 bytes after the SFD of a write, a read with the  6.7
                                            same number answered at its first send 30 µs after RXC returns (21 checks)
top ``ethernet_runt_datagram_end``          the first 57 bytes of a read and their FCS, one byte short of its UDP          2.6
                                            datagram, then the whole read answered at its first send, MAC_RX_FRAMES
                                            counting both, four registers unchanged (13 checks)
top ``rx_stop_datagram_end``                RXC stopped 124 to 130 bytes after the SFD of a 16-word write, the parser left 7.3
                                            three bytes short of the datagram end to one past, a read with the same number
                                            answered at its first send after each, no write reaching FLASH_BUFFER (39
                                            checks)
top ``ownership_interlock_after_ready``     a 1 µs interlock opening with event 0 ready. Event 0 sent again, a trigger     3
                                            while it settles counts an underrun, the trigger 20 µs after the close fires
                                            it
top ``ownership_watchdog_after_ready``      a 3 µs watchdog time-out tripped with event 0 ready. A trigger 1 µs after the  3
                                            trip counts an underrun with the pins safe. After the clear event 0 is sent
                                            again and fires once it has settled
top ``template_base_switch``                TEMPLATE_BASE switched once in each of nine runs of four events, its clk_dp    38
                                            copy 0.6 to 1.1 µs after window 0 (five points), in the window and 0.2, 3 and
                                            6 µs after it. Events 0 and 1 play the old base, event 3 the new one and event
                                            2 either, all four templates from one base on every connector
=========================================== ============================================================================== ======

The bring-up rows were run four or five at a time on commit d125c10's bench, on the shared
machine with a load average near 60. The two new unit directories were not timed.

The rows from ``reset_dp_lock`` on were run three at a time on commit 5695e97, after a
build with ``TOP_BUILD_JOBS=4``. Every top-level scenario and planted run passed on that
build, 2,948 checks in the 26 scenarios.

The ``ethernet_runt_read`` and ``rx_stop_in_header`` rows were run two at a time on the
shared machine, with a load average near 11. The two ownership rows were run side by side
with the eight other scenarios of ``tb/top/ownership.svh``, four at a time.

The ``ethernet_runt_datagram_end`` and ``rx_stop_datagram_end`` rows were run one at a
time on the shared machine, with a load average near 8. They simulate 174 µs and 548 µs.

``template_base_switch`` was timed in a run of every top-level scenario and planted run,
four at a time on the shared machine.

Planted faults
--------------

Each check below is seen to fail on a bad input in every CI run. The run counts as passed
only if the bench exits non-zero with the stated message.

============================== ================================================================= =======================================
Run                            Bad input                                                         Message
============================== ================================================================= =======================================
``pair_planted``               one expected sample of a copy of the pair vectors changed         ``FAIL: case``
``decoder_corrupt``            one payload bit flipped after the CRC                             ``control frame CRC``
``sdram_init``                 a command 100 cycles after power-up                               ``SDRAM VIOLATION``
``sdram_trcd``                 READ one cycle early after ACTIVE                                 ``SDRAM VIOLATION``
``sdram_trp``                  ACTIVE one cycle early after PRECHARGE                            ``SDRAM VIOLATION``
``sdram_tras``                 PRECHARGE 37.5 ns after ACTIVE                                    ``SDRAM VIOLATION``
``sdram_twr``                  PRECHARGE on the last word of a write burst                       ``SDRAM VIOLATION``
``sdram_trfc``                 two AUTO REFRESH 60 ns apart                                      ``SDRAM VIOLATION``
``sdram_refresh``              refresh every 16 µs                                               ``SDRAM VIOLATION``
``sdram_data_hold``            a write word changed 0.5 ns after the edge that takes it          ``SDRAM VIOLATION``
``sdram_select_hold``          chip select raised 0.5 ns after an edge                           ``SDRAM VIOLATION``
``phy_rx_delay_planted``       ``rgmii_power_up`` with the PHY's receive delay strapped off      ``taken by the receiver with a good
                               (``+phy_rx_delay_strap=0``)                                       FCS``
``phy_tx_delay_planted``       ``rgmii_power_up`` with the PHY's transmit delay strapped on      ``PHY MODEL ERROR: TXD changed``
                               (``+phy_tx_delay_strap=1``)
``rewrite_planted``            the rewrite scenario with the host write left out                 ``frames differ``
``reset_open_port_planted``    ``reset_sdram_lock`` with the clk_dp hold and the ports' bridges   ``prefetch request accepted``
                               forced low, as the design stood before them
``reset_no_hold_planted``      ``reset_sdram_lock`` with the clk_dp hold forced low              ``2 events complete, 5 expected``
``reset_resend_planted``       ``reset_sdram_lock`` with a 0x06 reply to a background write      ``reply 1 status 6``
                               taken as final (``+plant_no_resend``)
``safe_time_planted``          ``interlock`` with a safe time of zero (``+plant_safe_ns=0``)     ``hv_enable low within the interlock
                                                                                                 safe time``
``ethernet_planted``           the good copy sent among the dropped frames                       ``in answer to dropped frames``
``trigger_planted``            ``trigger_launch_ends`` with a 50 ps trigger delay step,          ``expected 64``
                               which pushes the late end past the next clk_dp edge
``wrong_mdio``                 ``mdio`` expecting PHY register 2 with bit 0 flipped              ``PHY register 2 reads``
``wrong_encoders``             ``encoders`` with the bench's count of encoder 0 one step         ``encoder 0 after the first moves: count``
                               high after the first moves
``wrong_monitor``              ``monitor`` expecting channel 5's start sample one later          ``31 of 32 start samples``
``delay_reload_planted``       ``bringup_delay_resets`` with LOADN cut from the trigger cell     ``TRIGGER at 85 taps, cell 40``
``step_reload_planted``        ``bringup_step_resets`` with LOADN cut from the trigger cell      ``reset in mid-step of TRIGGER:
                                                                                                 TRIGGER at 85 taps, cell``
``trial_reload_planted``       ``bringup_trial_resets`` with LOADN cut from the TXC cell         ``TXC at 78 taps, cell 74``
``pattern_inhibit_planted``    ``bringup_pattern`` with the start inhibit held low               ``CONTROL reads 00000001 after a
                                                                                                 start``
``meter_nominal_planted``      ``bringup_meters`` expecting the nominal clocks                   ``expected from the measured clocks``
``meter_gate_planted``         ``bringup_meters_drift`` comparing each reading with the gate     ``expected from the edges of its
                               before it                                                         gate``
``wrong_bringup_mac_counters`` ``bringup_mac_counters`` expecting one RX_ER frame more than      ``frames of every kind: MAC_RX_ER``
                               was sent
============================== ================================================================= =======================================

The decoder bench itself feeds a stream with a stretch, a window at T_LAT and a shortened
frame followed by a control frame, whose strobe then lands in the control beat. It passes
only if the decoder rejects that false control frame by its CRC and realigns. The bench
also checks the CRC function against two values computed with Python's
``binascii.crc_hqx``. The engine and pair benches fail with ``lines missing`` on a vector
file cut short, and the SDRAM model bench has a case with two page-mode bursts back to
back, which caught a model that dropped the last two words of the first burst.

The new checks of the directed scenarios were each seen to fail while they were written.
The landing check of ``ownership_reset_at_fire`` failed when the sweep ended before the
fire. The ownership and protocol scenarios added later failed on their first runs,
each on a stimulus mistake that was then fixed: an erase request numbered like the request
before it got that request's cached reply, reads between the dropped frames and the good
one moved the sequence number on, a ctl_sent cut by the force within its own cycle failed
the prediction check of ``ownership_force_last_beat``, and ``ownership_trigger_at_ready``
timed out waiting for a settling count that had already passed. The check that no request
is taken while the old acknowledge stands first also required the SDRAM side's FIFO clear
to have ended, and failed on every try, because the write side of the FIFO ends its clear
a few clk_sdram cycles after the read side by design. A request taken then waits in its
synchronizer until the clear ends. The
summing of the unit directories was tried with a ``run.sh`` that prints ``3 passed, 0
failed`` and exits 1 (counted ``3 passed, 1 failed``), one that prints no closing line and
a directory without one (each counted ``0 passed, 1 failed``).

Planted faults in copies of the design
--------------------------------------

``make mutants`` (part of ``make ci``) plants each row of ``tests/mutants/table.tsv`` in a
copy of the repository and runs the row's check there. A row passes only if its check
fails on the copy. ``tests/mutants/draw.py`` draws a row's line at random from a file, or
from a range of its lines, and picks the fault from the fixed operator list of
``tests/mutants/operators.py``. Rows are only added. A row whose line has moved is planted
on the nearest line that still reads as drawn, and a row whose line is gone fails the run.

=== ============================== ================================================ ====================== ==========
Row File and line (as drawn)       Fault                                            Check                  Outcome
=== ============================== ================================================ ====================== ==========
1   ``channel_pair.sv`` 85         ``==`` to ``!=`` in the template read enable     pair bench             caught
2   ``focal_law_engine.sv`` 201    ``+`` to ``-`` in the square recursion           engine bench           caught
3   ``diorite.lpf`` 310            LVCMOS33 to LVCMOS18 on ``sdram_dq[6]``          ``pinplan.py --check`` caught
4   ``ref_monitor.sv`` 26          reference divider counts down                    link unit bench        equivalent
5   ``host_proto.sv`` 337          cached reply on ``is_last || cache_valid``       host_proto unit        caught
6   ``diorite.lpf`` 133            ``fe_c_data[1]`` moved from D23 to E23           ``pinplan.py --check`` caught
7   ``ref_monitor.sv`` 99          good-cycle count compared with ``==``            link unit bench        caught
=== ============================== ================================================ ====================== ==========

Rows 1 to 3 were drawn with seed 20261220. Rows 4 to 6 were drawn with seed 20261221 from
the reference monitor, the session rule of ``host_proto.sv`` (lines 311 to 341) and the LPF,
and row 7 with seed 20261222 from the reference monitor again, after row 4 was shown to be
equivalent. Only bit 2 of the divider is used, and counting down still toggles it every
four clk_ref cycles, so the divided clock moves by one clk_ref cycle, which the
asynchronous monitor cannot tell. The link unit bench passed on it (18 of 18), and the row
stays listed and is not run. ``make mutants`` closed with ``mutants: 6 passed, 0 failed``
on commit 3b9a7fc.

A top-level row (row 8) does not build the top-level bench in full a second time. The
runner first waits for the original bench, which the testbench run of the same CI builds,
or builds it itself when nothing else has (``make -C tb build-top``). The copy is then
verilated on its own, and ``tb/reuse_objects.py`` takes over from the original every object
and precompiled header whose input files are byte for byte the same (``TOP_REUSE`` in
``tb/Makefile``). Nothing is taken over when a generated header or the makefile differs,
because an object's dependency list leaves out what the precompiled header holds. Row 8
changes one of the bench's 73 C++ files, and its copy compiles that file alone. A unit row runs its bench with ``PLANTS=none``, so that the
row is caught by the bench's own scenarios and not by one of the unit's own planted faults
acting on the copy. The delays unit built its four plants in the copy before.

Running
-------

``make -C tb ci`` builds every bench and runs them side by side, ten at a time, with the unit
directories first. Single targets are ``engine``, ``pair``, ``decoder``, ``sdram``, ``top``,
``top-NAME``, ``units`` and ``unit-NAME``, and ``build-top`` builds the top-level bench alone.
Builds and logs go to ``build/tb/``, and ``BUILD=`` on the command line moves them. A bench
that does not build, times out (15 minutes) or writes no closing line counts as one failure.
``tb/run.sh`` prints each run's closing line with its exit status, wall time and CPU time.

The top-level bench is verilated in the repository root on relative paths, and its C++ is
compiled at -O1 with 12 jobs (``TOP_BUILD_JOBS``). The build holds ``build/tb/top.lock``,
and the make inside the lock looks at the binary again, so the testbench runs and the
planted-fault runs of one ``make ci`` build it once between them.

``make -C tb host-tool`` and ``make -C tb host-tool-full`` run the host tool itself against
the top level through a UDP bridge (``host_tool.rst``, Top-level testbench). They take a
few minutes of wall time each and are not in the CI list. ``make host-tool`` runs the second
among the release checks (``release_checks.rst``, Host tool session).

Results
-------

One run of ``make -C tb ci BUILD=build/tb/ci_clean`` from an empty build folder took
4 min 41 s on 15 cores. The top-level build is the longest step (about 3.5 minutes with 12
compile jobs), and ``ownership_reset_at_fire`` is the longest run after it. That run
closed with ``3184 passed, 2 failed``, the two failures being table read-backs of
``host_short`` that expected SEQ_TABLE and CAL_TABLE to read back as written. The tables
are write-only in the interface note, because a write is refused while a sequence runs,
and the scenario now expects them to read as zero. A clean clone's ``make ci`` at commit
e47222d then closed the testbench step with ``3186 passed, 0 failed``.

=========================== ======== ======
Group                       Passed   Failed
=========================== ======== ======
engine, pair and planted    1,118    0
decoder, SDRAM model        133      0
unit directories (5)        84       0
top level (18 runs)         1,849    2
=========================== ======== ======

The table is the first run above.

With the ownership, replay and Ethernet scenarios added, ``make -C tb ci`` at commit e964431
closed with ``5763 passed, 0 failed`` in 1 min 33 s, with the top-level bench already built
(its build took 9 min 46 s with four compile jobs on the shared machine).

=========================== ======== ======
Group                       Passed   Failed
=========================== ======== ======
engine, pair and planted    1,130    0
decoder, SDRAM model        133      0
unit directories (5)        87       0
top level (38 runs)         4,413    0
=========================== ======== ======

While the bring-up work was merged, ``make -C tb ci`` failed three checks in two scenarios,
and both were fixed. ``reset_sdram_lock`` expected status 0 from background writes that met
the clk_sdram reset, which DR-19 answers with 0x06. Its writer now sends such a write again
once STATUS reads sdram_ready, and ``reset_resend_planted`` keeps the old writer and must
fail. ``sdram_reset_host_requests`` stopped on an SDRAM command hold of 0.251 ns at a PLL_C
lock drop, because the pin registers of ``sdram_io`` took rst_sdram as an asynchronous
clear. They now change only at clk_sdram edges (``runs/2026-12-21-sdram-reset-pins.md``).

With the access processes and the build described under Running, ``bash .ci/run`` on a
clean clone of commit 51a8864 took 13 min 40 s at a mean load average of 25
(``runs/2026-12-21-ci-time.md``). On commit 1397e0c, beside a release run, it took
23 min 15 s, and on commit 0b4d8fe, with only two place-and-route runs beside it, it passed
in 10 min 11 s. Its testbench step closed with ``11454 passed, 0 failed`` on both. On
commit b1d2f0a, with the scenarios of the repairs of release 1.2 and a machine near idle,
it passed in 5 min 20 s, its testbench step closing with ``12128 passed, 0 failed``.

Not covered
-----------

- ``ownership_underrun_delays`` runs host SDRAM writes throughout, as the test plan asks,
  but the underruns come from the trigger timing. The prefetch has strict priority and
  finishes within the window before it even with host writes at full rate, so host traffic
  alone does not make an underrun at this rate.
- ``ownership_reset_mid_template`` places its resets by watching the sequencer. A reset in
  exactly the cycle of the first or last template word is left to the unit bench, and
  the top level lands within the first eight and the last ten words.
- ``ownership_full_rate_alternating`` plays six events at the top level, not sixty-four.
- The cycle-placed dp_reset cases run with the host dp_reset only, and the force of
  ``ownership_force_last_beat`` lasts four to eight cycles (see above).
- Every second reset of ``ownership_reset_during_cancel`` met the FIFO clear of the first,
  which outlasts the 14 clk_host cycles of the sweep. A second reset after the clear is the
  ordinary case of the other reset scenarios.
- The quiet time at the top level is 100 µs, not 1 s. The clk_rx resets of the bring-up
  scenarios come while no frame is on the line, ``host-tool-full`` resets clk_rx in the
  middle of a DQ scan, and the clk_rx reset in mid-frame is checked in the host_proto unit
  bench.
- ``reset_host_lock`` and ``reset_power_on`` check that no packet is answered in the quiet
  time, but the scenarios advance the quiet counter rather than wait 1 s, so its length
  is checked only in the host_proto unit bench.
- The domain-reset cases that the test plan lists as not covered ("Domain resets and
  drifting clocks").
- Bring-up delays. No TXC trial far outside the window is run at the top level, because
  the PHY model reports its TXD setup errors as failures. The trials of
  ``bringup_trial_resets`` stay 4 and 8 taps from the built values, so the reload of a
  reset moves TXC by 0.1 ns. A reset during a TXC trial more than 32 taps away would give
  one TXC period outside 7.2 to 8.8 ns (``interface.rst``, Delay trials), and no scenario
  makes one. The limit flag and a DQ move refused for an open host SDRAM request are
  checked in the delays unit bench only.
- T_LAT after a trigger step and a reset can't fail on any trigger cell value in this
  bench, because the bench has no clock insertion (``test_plan.rst``, Bring-up delays and
  test modes). The reload itself is checked on the cell.
- ``bringup_meters_drift`` takes the gate ends from the image's own ``gate_end`` and the
  clk_osc gate from its own divider edge, so it checks each count against the edges of the
  gate as the image placed it. The gate lengths are checked against the bench's clocks
  (METER_GATE clk_host cycles, 800 reference cycles).
- A reference loss during an SDRAM self-test is checked in the modes unit bench only.
- The four-state run of the top level in Icarus is ``make xcheck`` (``release_checks.rst``),
  outside CI. It elaborates four RTL files through read_slang first, because Icarus 13
  does not parse them as written.
