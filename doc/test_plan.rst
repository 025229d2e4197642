Test plan for the protocol cases
================================

The cases below come from the protocol models in ``murphi/``. Each one is either a
counterexample that a broken rule produced or a case that a rule had to decide. They are
directed testbench cases. The event cases run on the top-level testbench, with every
window's frames checked against the bit-exact model, and the replay cases drive the
RGMII host. Unless a case says otherwise, the sequence plays a different law on every
event at 20,000 events a second with four new templates per event, and every check of
the top-level test (frames, counters, no unknown outputs) stays on.

The source column names the model and variant from ``protocol_models.rst``, or the rule
in the specification that the case pins down.

Events and ownership
--------------------

=================================== ========================= ==========================================================================================
Case                                Source                    Stimulus and expected result
=================================== ========================= ==========================================================================================
ownership_full_rate_alternating     ownership 1               Sixty-four events at full rate. Every window carries its own law, delays and templates.
ownership_reject_silent             ownership 2 and 6         Law 5 of 10 fails its residual check. Trigger 5 runs a silent window (midscale, enable low)
                                                              after control frames with event 5 and an all-zero select. REJECTS becomes 1, trigger 6
                                                              fires law 6, and EVENTS_FIRED equals the trigger count less underruns and overruns.
ownership_reject_then_reset         Events, rejection count   A clk_dp reset while the rejected event 5 is ready. Event 5 is prepared again and played
                                                              silent, and REJECTS is 1.
ownership_force_during_control      ownership 3               An interlock pulse of one cycle, placed in turn on every cycle from the first control beat
                                                              to the end of settling, with mux_settle 100. The control frames are sent again and the
                                                              event fires after the second set has settled.
ownership_force_after_ready         Interlock and watchdog    An interlock opening of 1 µs, or a watchdog trip, with the next event ready. A trigger
                                                              during the force or while the event settles again counts an underrun, the control frames
                                                              are sent again after the force, and the first trigger after they have settled fires the
                                                              event with its own law.
ownership_force_last_beat           prefetch_pipeline 2       mux_settle 0 and a one-cycle force on the cycle that the last control beat reaches the
                                                              pins. The frames are sent again, and the event never fires with the previous select.
ownership_trigger_at_ready          Events, cycle table       A trigger edge whose decision cycle is the one in which readiness is written counts an
                                                              underrun. The next case, one cycle later, fires the event.
ownership_trigger_two_cycles        prefetch_pipeline 4       Two trigger edges two cycles apart on a ready event. One window runs and OVERRUNS is 1.
ownership_underrun_delays           Events                    Host SDRAM writes slow the prefetch so that three triggers find nothing ready. UNDERRUNS
                                                              is 3 and the late events fire in order with no law skipped.
ownership_overrun                   Events                    A trigger during a window and one in the T_LAT gap after a fire. Both count overruns.
preparation_one_copy                Interface, writes during  One entry plays four template numbers, held with other contents at a second base.
                                    a sequence                TEMPLATE_BASE is switched so that its clk_dp copy changes 0.5 to 1.2 µs after a window,
                                                              while the next preparation fetches. Every event plays all four templates from one base,
                                                              and every preparation that starts after the change plays the new one. In the unit bench
                                                              the bases and the residual limit change between the requests of one preparation, which
                                                              keeps those of its allocation.
=================================== ========================= ==========================================================================================

clk_dp reset
------------

Each case is run for a reference loss and for a host ``dp_reset`` command.

=================================== ========================= ==========================================================================================
Case                                Source                    Stimulus and expected result
=================================== ========================= ==========================================================================================
ownership_reset_mid_template        ownership 4               A reset at each of: the law record, the first and the last word of the template stream.
                                                              The next preparation plays its own law record and templates.
ownership_reset_half_issued         ownership 4, 7            A reset one cycle after the prefetch issues a read. No word of that read reaches the
                                                              next preparation, and the prefetch port stays closed until the clear is acknowledged.
ownership_reset_during_cancel       ownership, two resets     A second reset during the cancel that follows the first. Play resumes cleanly.
ownership_reset_in_window           Reference loss            A reset mid-window with the next event ready. ABORTS is 1, the aborted window was counted
                                                              in EVENTS_FIRED, the ready event is prepared again with the same event number, and no
                                                              law repeats or is skipped.
ownership_reset_at_fire             ownership 5               A reset one cycle after a fire, with the window-start notice in flight. The next window
                                                              carries the following law.
ownership_reset_in_issue            prefetch_pipeline 3       A reset in each of the select, read and allocation cycles of an issue. No slot is
                                                              allocated twice and the first event after the reset is the next law.
ownership_reset_short_command       ownership 7               The shortest host ``dp_reset`` (16 clk_host cycles) while a prefetch command is in its
                                                              handshake. The first command after the release gets its own acknowledge.
ownership_reset_trigger_counts      Reference loss            Triggers during the reset change no counter. Triggers after the release that find
                                                              nothing ready count underruns.
=================================== ========================= ==========================================================================================

Domain resets and drifting clocks
---------------------------------

These top-level scenarios take each reset alone, in mid-traffic, as the board raises it,
and make an access in the first cycle after it ends. Their expected results are the
specification's ("Domain resets"). A lock loss is the PLL model's ``drop_lock`` (LOCK low
with the outputs running, back 10 µs later). In every top-level scenario ``reset_guard``
watches the prefetch port, the SDRAM host port, the register and flash buses, the counter
pulses, the configuration handshake and the receive FIFO, and fails the run on any
transfer accepted while the logic behind the port is in reset.

=========================== ========================== =====================================================================
Scenario                    Reset and traffic          Expected result
=========================== ========================== =====================================================================
``reset_dp_lock``           PLL_A lock loss in window  Safe within 1 µs, hv_enable low, clk_host registers kept. A trigger
                            1, event 2 in preparation  in the first clk_dp cycle after the release counts nothing.
                                                       EVENTS_FIRED 2, ABORTS 1, REF_LOSSES 1, then events 2 to 4 at T_LAT.
``reset_host_lock``         PLL_B lock loss in window  hv_enable low within 4 clk_osc cycles. Window 1 plays to its end and
                            1, a register request on   nothing follows it, the request gets no reply. The host opens a new
                            the RGMII pins             session and reads the reset values (CONTROL 0, WATCHDOG_TIMEOUT 0,
                                                       MUX_SETTLE 100, counters 0), no trip after 200 µs, then a restart
                                                       plays two events.
``reset_host_first``        PLL_B lock loss in window  An ID read in the first clk_host cycle after the release answers in 4
                            0, on the backdoor, then   cycles. After a second loss a MUX_SETTLE write in the first cycle
                            two more                   takes effect, and two events play. A trigger during a third loss
                                                       fires the ready event, which plays, and EVENTS_FIRED reads 0.
``reset_sdram_lock``        PLL_C lock loss in event   The prefetch port refuses at once. clk_dp is reset with clk_sdram,
                            2's template stream, the   event 1 is prepared again after init_done and events 1 to 4 play.
                            next request waiting, host EVENTS_FIRED 5, no underrun or abort. At least one host write meets
                            SDRAM writes running       the reset and ends with status 0x06. It is sent again as a new
                                                       request once STATUS reads sdram_ready and ends with status 0, as
                                                       does every other write. A 0x06 without a clk_sdram reset in the
                                                       write fails.
``reset_sdram_window``      PLL_C lock loss in window  Safe within 1 µs, the window aborted. EVENTS_FIRED 2, ABORTS 1,
                            1, on the backdoor         REF_LOSSES 0, then events 2 to 4 after init_done.
``reset_rx_stop``           RXC stopped for 2 µs in a  The write is resent and applied once, the window during the stop is
                            register write, and again  complete. A request starting in the first clk_rx cycle after the
                                                       second release is dropped and served on its one resend.
``reset_power_on``          power-up with triggers and Every domain starts in reset, no reply and no count before the host
                            host packets from time 0   opens its session, REF_LOSSES 0, then two events at T_LAT.
``reset_power_on_first``    power-up on the backdoor   An ID read in the first clk_host cycle after power-up, a trigger in
                                                       the first clk_dp cycle after the first release counts nothing.
``drift_opposite``          reference +100 ppm,        Twelve passes of the six events at 20,000 events/s, every window
                            oscillator -100 ppm        compared, counters per pass, over 50 clk_dp cycles of slip against
                                                       clk_sdram.
=========================== ========================== =====================================================================

Four planted runs keep these checks honest. ``reset_open_port_planted`` runs
``reset_sdram_lock`` with the clk_dp hold and the ports' rst_sdram bridges forced low, as
the design stood before them, and must fail on the guard. ``reset_no_hold_planted`` forces
only the hold low and must fail on the stalled preparation. ``reset_resend_planted``
(``+plant_no_resend``) takes a 0x06 reply as final, as the background writer did before
the host rule, and must fail on that write. ``safe_time_planted`` runs
``interlock`` with the safe time cut to zero and must fail, because hv_enable falls on the
clk_host edges after the opening. The interlock and
watchdog scenarios (``interlock``, ``watchdog_trip``) check the specification's safe times
of 200 ns, counted on clk_osc.

Host requests cut by a reset, and the clk_rx reset at power-up, are in "Requests cut by a
reset" below, and a reconfiguration in the middle of a run is in "Reconfiguration". Not
covered: the SDRAM host port's window before its reset bridge (no scenario hit it).

Trim sets
---------

These cases come from the trim set model and the rules of ``interface.rst`` ("Trim sets").
The top-level scenarios that run them are described after the table.

=================================== ========================= ==========================================================================================
Case                                Source                    Stimulus and expected result
=================================== ========================= ==========================================================================================
trim_flip_reset_at_pass_end         trim_sets 5               Flip to set 1 during pass 0. A reference loss after entry 0 of pass 1 has been prepared
                                                              and before the trigger of entry 7 of pass 0. TRIM_STATUS reads 0 until the first window
                                                              of pass 1 starts. Entry 7 of pass 0 plays set 0, every event of pass 1 plays set 1.
trim_flip_reset_mid_pass            trim_sets 1, 4, DR-14     Flip to set 1 at entry 3 of pass 0, then a reference loss of 1 ms at entry 5 (and the same
                                                              with a host dp_reset and with a clk_sdram lock loss). TRIM_STATUS reads 0 through the
                                                              reset, the pass resumes with set 0, and pass 1 plays set 1.
trim_flip_during_reset              DR-14                     Flip to set 1 while clk_dp is in reset in mid-pass. The rest of the pass plays set 0, the
                                                              next pass plays set 1.
trim_restart_while_running          trim_sets 8               Clear run in mid-pass with a flip pending, and set it again while STATUS running still
                                                              reads 1, in turn on every cycle until running falls. The pass goes on with its set, and
                                                              TRIM_STATUS does not change before the next pass.
trim_stop_start                     Trim sets table           Clear run in mid-pass, wait for STATUS running 0, flip. TRIM_STATUS follows at the
                                                              next configuration snapshot. Set run: entry 0 plays the new set.
trim_upload_flip_upload             trim_sets 2, 3, DR-15     While the sequence runs: upload set 1 (64 KiB over the RGMII host), flip to it, poll until
                                                              TRIM_STATUS reads 1, upload set 0 again, flip back. Every pass plays one set, and the
                                                              pass after each flip plays the uploaded data.
trim_second_flip_refused_by_host    trim_sets 6               Host model check: a host driver that flips twice within one pass is flagged by the
                                                              testbench's host rule monitor, which also flags a write to the requested set or the set
                                                              in TRIM_STATUS.
trim_limits                         Trim sets, DR-10          A sequence whose trims put cal + trim at +2,048 and -2,048 (words 86,015 and 0) fires;
                                                              one at +2,049 is silent and counted in REJECTS.
trim_disabled                       Trim sets                 TRIM_CONTROL 0x0: windows equal the first release's, and no trim word is read.
=================================== ========================= ==========================================================================================

The top-level scenarios are in ``tb/top/trim.svh``. Their sequence has four entries, and
``python3 -m model.gen_trim_cases`` writes each entry's window for five trim states into
``build/tb/cases/top_trim/`` when the bench runs: trim disabled, and versions a and b of
each set. Versions a are in SDRAM before the run, and versions b are what the host writes
while the sequence runs. The bench puts each event together from the state that its pass
must use, so a window from the other set, or a pass that mixes sets, fails on its frames.
Every two states of one entry differ on every channel, and every gain is non-zero.

The scenarios fire each event with a trigger of their own and write a flip only while no
preparation runs, with events N and N+1 prepared. The first pass that takes the flip is
then the one whose entry 0 is the first at or after N+2. After a reset or a restart at
event N, the pass of N keeps its set unless N is entry 0, which takes the request. After
every event, TRIM_STATUS must show the set of the pass of the last window started.

The entries carry these correction sums (cal + trim) on the aperture positions farthest
from and nearest to the focal point or virtual source. Version b of set 0 keeps every sum
inside the range.

===== ========================== ================== ================== ===================
Entry Law                        Set 0, version a   Set 1, version a   Set 1, version b
===== ========================== ================== ================== ===================
0     largest delay, e0=0        -2,048 and +2,048  +2,048 and -2,048  inside the range
      (words 0 and 86,015)
1     virtual source, e0=96      +2,048 and -2,048  -2,049 farthest,   inside the range
                                                    rejected
2     steered focus, e0=48       +2,049 nearest,    -2,048 and +2,048  inside the range
                                 rejected
3     steered focus, e0=20       inside the range   inside the range   +2,049 and -2,049,
                                                                       rejected
===== ========================== ================== ================== ===================

=============================== ==========================================================================
Scenario                        Stimulus and expected result
=============================== ==========================================================================
``trim_range_limits``           One pass on set 0 and one on set 1. Every window matches the model on all
                                32 channels, the two rejected entries run silent and REJECTS is 2.
                                TRIM_STATUS reads 0 before any TRIM_CONTROL write, and TRIM_BASE reads
                                bits 4:0 as zero.
``trim_flip_pass``              A flip written just before the preparation of entry 0 is taken by that
                                pass, and one written just after it by the next. The host writes version b
                                of the free set while events play, and the pass that takes the set plays
                                it. A second flip before TRIM_STATUS follows, with no set written, leaves
                                the request that stands at entry 0. Then a sequence of length 1, where
                                every event takes the request.
``trim_reset_mid_pass``         A flip and a reset in window 3, whose first preparation is entry 0 and
                                takes the flip. A second flip and a reset in window 6, where the resumed
                                entry 3 keeps the set of its pass and TRIM_STATUS stays on it. Reference
                                loss and dp_reset.
``trim_flip_during_reset``      A flip written while rst_dp is high in window 1 is taken by pass 1. A
                                second one in window 7, where the first preparation after the release is
                                entry 0, is taken by that entry. Both reset kinds.
``trim_flip_reset_at_pass_end`` A reset after entry 0 of pass 1 was prepared and before entry 3 of pass 0
                                fired. Entry 3 plays set 0 again, pass 1 plays set 1, and TRIM_STATUS
                                reads 0 until window 4 starts. Both reset kinds.
``trim_stop_start``             Run cleared and set again 10 µs into window 3 and window 5 after a flip,
                                with STATUS running still 1. The configuration copy is held while the
                                window plays, so the prepared events play as they are and TRIM_STATUS
                                does not follow. A full stop lets TRIM_STATUS follow the request,
                                including two flips while stopped, and a start plays the new set.
``trim_host_rule``              Through the pins: upload the free set, flip, poll TRIM_STATUS until it
                                equals the request, upload the other set while the sequence runs, flip
                                again. TRIM_STATUS must follow within one pass and the two events prepared
                                ahead. Every event checked.
``trim_disabled_first_release`` The short run's vectors (the first release's output), once with no trim
                                register written and once with trims in both sets, set 1 requested and the
                                enable clear. Both match bit for bit.
=============================== ==========================================================================

Two planted runs keep these checks honest. ``trim_enable_planted`` runs
``trim_disabled_first_release`` with the enable set and must fail on its frames.
``trim_request_planted`` runs ``trim_reset_mid_pass`` with the bench expecting the request
for the pass in progress after each release, as in the failing case of DR-14, and must
fail on its frames.

The scenarios of "Trims in service" below add a clk_sdram reset in mid-pass, resets in
the middle of an upload, writes that break the host rule and the restart swept over every
clk_host cycle. Not covered at the top level: the host rule monitor of
trim_second_flip_refused_by_host, and uploads of a whole 64 KiB set (the scenarios write
the 128 words of the four entries).

Trims in service
----------------

These scenarios are in ``tb/top/trim_service.svh`` and run on the trim vectors, with each
event put together from the set and version that it must use. Host path means that every
access goes through the RGMII pins.

The SDRAM write reply rule of DR-19 is what ``trim_upload_sdram_reset`` and
``sdram_reset_host_requests`` check: a reply with status 0 to an SDRAM write means that
every word is in the SDRAM, and an SDRAM request that meets a clk_sdram reset ends with
status 0x06 and no data. The host sends such a request again, with the next sequence
number, once STATUS reads sdram_ready.

=============================== ==========================================================================
Scenario                        Stimulus and expected result
=============================== ==========================================================================
``trim_upload_sdram_reset``     Host path. While the sequence runs, the free set is uploaded in requests
                                of 64 words, the flip follows and the host polls TRIM_STATUS until it
                                equals the request, first for set 1 and then for set 0. PLL_C loses lock
                                2, 8, 16 and 32 clk_host cycles after the controller has taken the last
                                word of the first two requests of each upload, where release 1.1
                                replied done. A request whose words were not all in the SDRAM model at
                                the lock loss must end with status 0x06, and 0x06 must come only for a
                                request that met the reset. After every status-0 reply every word of the
                                request must be in the SDRAM model. At least one reset must find words
                                still queued. Each
                                clk_sdram reset also resets clk_dp between windows, and the sequence must
                                resume at the next event on the set of its pass. Every event is compared.
``trim_write_breaks_rule``      Host path. A flip to set 1 is taken by entry 0 of pass 1 (event 4), and
                                version b of set 1, the requested set, is then written with event 4
                                prepared. Later version a of set 1, now in TRIM_STATUS, is written back
                                with events 5 and 6 prepared. Each write ends before the next preparation
                                starts. The events prepared before a write's reply play the old version
                                and every event prepared after it the new one, so pass 1 plays versions
                                a, b, b and a. Twelve events, the counters and TRIM_STATUS after each.
``trim_sdram_reset_mid_pass``   ``trim_reset_mid_pass`` with PLL_C lock lost 15 µs into windows 3 and 6.
                                Safe frames within 1 µs, TRIM_STATUS kept during the reset, the window
                                aborted, and the pass resumed at the next event on its set, or on the
                                request where that event is entry 0. EVENTS_FIRED 12, ABORTS 2,
                                REF_LOSSES 0.
``trim_upload_host_reset``      Host path. The sequence runs on set 0 and set 1 is uploaded in requests
                                of 32 words. PLL_B loses lock when the controller has taken 20 words of
                                the second request. That request gets no reply and the sequence stops
                                with no window open. After the quiet time the host opens a session with
                                count 0 and reads CONTROL, TRIM_CONTROL, TRIM_BASE and TRIM_STATUS as 0.
                                Read back, set 1 holds version b in the first request's words, version a
                                or b in each word of the cut request, and version a after it. The host
                                writes the configuration and the whole set again, requests set 1 while
                                stopped, and one pass plays version b.
``trim_restart_sweep``          The sequence runs with a flip always pending (written again to the other
                                set whenever TRIM_STATUS has followed). Between windows run is cleared,
                                and set again k clk_host cycles after the clear has been taken, for k =
                                0, 1, 2 and on, until a start is written while STATUS running reads 0.
                                The bench reads STATUS running in the cycle in which the start write
                                takes effect. A start written while it reads 1 must continue the pass
                                (EVENTS_FIRED kept, the next event played with its own number and the
                                set of its pass), and one event is played after each, once the next
                                event is ready again (a stop that reached clk_dp discards the prepared
                                events). The first start
                                written while it reads 0 must be a new start (EVENTS_FIRED 0, event 0 on
                                the request), and a pass follows. At least one continuing start must
                                come before it.
=============================== ==========================================================================

``trim_sdram_reset_mid_pass`` and ``trim_restart_sweep`` reach the registers through the
backdoor, because they place register writes to the cycle.

The restart sweep runs at the top level and not in ``tb/unit/sequencer``. Whether a start
is new is decided in ``host_regs`` from STATUS running as clk_host sees it, and the
sequencer bench replaces ``host_regs`` with its own model of that decision, so a sweep
there would check the model. The sweep takes about a minute at the top level. The
sequencer bench keeps one continuing start (``trim_restart_mid_pass``) and one start
that meets the stop in clk_dp (``trim_follow_only_stopped_snapshot``).

Requests cut by a reset
-----------------------

These scenarios are in ``tb/top/host_cuts.svh``.

=============================== ==========================================================================
Scenario                        Stimulus and expected result
=============================== ==========================================================================
``sdram_reset_host_requests``   Host path. 256 words are written at 0x200000 and read with PLL_C lock
                                lost after 40 words have reached the host port. The read ends with status
                                0x06, count 256 and no data. A repeat of its sequence number gets the
                                cached 0x06 and makes no SDRAM request. Once STATUS reads sdram_ready the
                                read is sent as a new request and returns the words. A write of 256 other
                                words is then cut after the port has taken 100 of them. It ends with
                                0x06, every word holds its old or its new value and no more than 100 the
                                new one, a repeat gets the cached 0x06 and takes no word, and the write
                                sent again as a new request is read back.
``flash_host_reset``            Host path. An erase of sector 0 (300 µs in the flash model), with PLL_B
                                lock lost 60 ns into a status poll. flash_cs_n is high by the second
                                clk_host edge after rst_host rises, the flash goes on erasing, and the
                                request gets no reply. After the quiet time the host opens a session and
                                writes a page read of sector 0 while the flash still erases. The command
                                completes after the erase, no command other than read status reaches the
                                busy flash, FLASH_STATUS shows neither refused nor timed out, and a byte
                                cleared before the erase reads 0xFF. The cut poll may leave one partial
                                byte at the flash, and no other SPI error is allowed.
``reset_rx_from_zero``          rst_rx reads 1 at time zero, never falls while PLL_D is unlocked, and
                                falls within 30 ns (two clk_rx cycles and margin) of PLL_D's first lock.
``rx_stop_in_header``           Host path. RXC stops for 5 µs 18, 25, 33 and 40 bytes after the SFD of
                                a register write, which leaves the parser inside the IPv4 header or the
                                UDP pseudo header, and rst_rx is high before RXC returns. The write gets no reply and reaches no register.
                                A read with the same sequence number, sent 30 µs after RXC returns, is
                                answered at its first send, and MAC_RX_FRAMES counts every frame sent
                                except the cut write.
``rx_stop_datagram_end``        Host path. RXC stops for 5 µs 124 to 130 bytes after the SFD of a register
                                write of 16 words (UDP length 92, datagram at bytes 34 to 125). The parser
                                has taken three bytes fewer than the pins, so the stop at 128 bytes leaves
                                it with every byte of the datagram but the last, and the others from
                                three bytes short to one past. rst_rx is high before RXC returns. The
                                write gets no reply and reaches no register. A read with the same
                                sequence number and a UDP checksum, sent 30 µs after RXC returns, is
                                answered at its first send, and MAC_RX_FRAMES counts every frame sent
                                except the cut write.
=============================== ==========================================================================

Reconfiguration
---------------

PROGRAMN or a REFRESH command hands the pins to the device's configuration logic until the
image that loads wakes up, and that image starts as at power-on while the rest of the
board goes on with its run. ``reconfig_mid_run`` (``tb/top/resets.svh``, host path) starts
the simulation at the wake-up, with the board in mid-run.

=============================== ==========================================================================
Scenario                        Stimulus and expected result
=============================== ==========================================================================
``reconfig_mid_run``            Every domain is in reset at time zero and hv_enable is not high. Triggers
                                arrive at the nominal rate, and the host resends a start (CONTROL 1) of
                                the old image's session every 3 µs until 50 µs after the quiet time.
                                None is answered, no window plays and hv_enable stays low. The host's
                                open-session then gets count 0, CONTROL, TRIM_STATUS and the counters
                                read 0 and STATUS running is clear. The host configures the image over
                                the pins and two events play.
=============================== ==========================================================================

The time in configuration itself is not simulated. What hv_enable and the link lines carry
then depends on the device's configuration-time I/O state and the board's resistors, and
no model of either is in ``sim/primitives`` or ``tb/models``. The image's RTL has no part
in it.

Clock network and I/O clocks
----------------------------

These scenarios check the second release's clocks at the pins. In every host scenario the
RGMII pins go through the PHY model (``verification.rst``), with the receive delay on and
the transmit delay off as the interface note requires of the board. RXC reaches the pins
2.0 ns after the nominal data edge and every data change is wrong for 0.8 ns either side of
it, so a capture edge more than 1.2 ns from the RXC edge takes a wrong bit. The PHY fails
the run on a TXD or TX_CTL change within 1.0 ns of a TXC edge at its pins.

=========================== ========================== =====================================================================
Scenario                    Stimulus                   Expected result
=========================== ========================== =====================================================================
``rgmii_power_up``          power-up on the host path, An ARP request sent 1 µs after clk_rx leaves the reset that follows
                            no MDIO frame at any time  the PHY's power-up reset reaches the receiver with a good FCS. After the quiet
                                                       time an open, an ID read, a MUX_SETTLE write and its read-back are
                                                       answered at the first try. clk_rx rises within 0.1 ns of RXC at its
                                                       pin, no frame fails its FCS at either end, and TXD setup and hold
                                                       at the PHY stay at 1.0 ns or more.
``rgmii_phy_reset``         the host writes PHY_RESET, phy_reset_n falls within 5 µs of the reply and rises by itself after
                            waits for the pulse to end the pulse. Once PLL_D has relocked on the restarted RXC, the same
                            and sends requests at once requests and checks as ``rgmii_power_up``.
``ref_loss_host_reset``     reference stopped in a     Safe frames within 1 µs of the last reference edge, counted on clk_osc,
                            window, a clk_host reset   and held with hv_enable low through both clk_host resets. clk_dp leaves
                            in the outage and another  the backup 100 to 102 µs after PLL_A locks. A third clk_host reset,
                            50 µs after PLL_A locks    2 µs before a second reference stop, does not delay the safe frames.
                                                       The configuration is written again and two events play.
=========================== ========================== =====================================================================

``ref_stop`` and ``reset_dp_lock`` keep their checks (safe within 1 µs of the last
reference edge, return without the host). ``phy_rx_delay_planted`` runs ``rgmii_power_up``
with the receive delay strapped off and must lose the first frame, and
``phy_tx_delay_planted`` runs it with the transmit delay strapped on and must fail the PHY's
setup and hold check. The SDRAM model holds chip select to tIS and tIH at every clock edge and write
data and DQM at every write edge, and ``sdram_data_hold`` and ``sdram_select_hold`` must
fail on it.

On commit 9547676, ``make tb-ci`` gave ``7129 passed, 11 failed``. ``rgmii_power_up`` passed
(TXD setup 2.000 ns and hold 1.999 ns at the PHY, clk_rx 0.000 ns from RXC, clk_rx out of
reset 10.27 µs after phy_reset_n rose), and so did ``ref_stop``, ``reset_dp_lock`` and
every planted run above.
``ref_loss_host_reset`` saw clk_dp leave the backup 100.21 µs after PLL_A locked, both
times, and failed only on the reset guard. ``rgmii_phy_reset`` failed because the host's
request that clears PHY_RESET never passed the PHY it held in reset. Both led to RTL changes
(the REF_LOSSES mask and the self-timed PHY_RESET pulse), after which the scenarios were
run again as part of the testbench (README, Status).

Bring-up delays and test modes
------------------------------

These scenarios check the adjustable delays and the test modes of the third release at the
top level, from ``interface.rst`` (Adjustable delays, Test-mode registers) and the review
rows DR-16 to DR-20. They are in ``tb/top/bringup.svh`` and ``tb/top/bringup_cases.svh`` and
run on the backdoor, except ``bringup_mac_counters``, which runs on the host path, and
``bringup_trial_resets``, which keeps its registers on the backdoor and sends its frames
through the PHY model. A domain reset comes from its own source: a dp_reset command or a
PLL_A lock loss for clk_dp, and a lock loss of PLL_C, PLL_D or PLL_B for clk_sdram, clk_rx
or clk_host. The bench reads every DELAYF model's taps beside DELAY_STATUS, so a count that
parts from its cell fails. While a test mode is in use, hv_enable must never rise. The meter
gates of the bench are 1/50 of the image's (METER_GATE_CYCLES 10,000 and
METER_OSC_GATE_EDGES 200), so every reading is 1/50 of the kHz figure.

============================ ===================================================================
Scenario                     Stimulus and expected result
============================ ===================================================================
``bringup_delay_resets``     TRIGGER moved to 40 taps and DQ to 60 or more before a reset of
                             each domain in turn. After each, every cell and its count hold the
                             built value, every reload count is one higher, and DELAY_TARGET keeps
                             its target except after a clk_host reset. A clk_sdram reset in the
                             middle of a DQ step from 87 to 5 taps answers the held write and
                             reloads the same way. After a trigger step to 127 taps and a
                             dp_reset, events at both ends of the trigger launch range keep T_LAT.
``bringup_delay_refusals``   DQ and TRIGGER targets and reloads while the sequence runs are
                             refused, move nothing and count no reload, and the windows still
                             match. Stopped, both are taken. DQ is refused during a self-test and
                             TRIGGER is taken. A 20 µs TXC trial holds its target, refuses an RX
                             trial, and ends by itself at the built value with no reload counted.
``bringup_selftest``         A test of 512 words passes, refuses a start while it runs, and leaves
                             the PRBS-31 pattern of the interface note in the range. clk_dp and
                             clk_rx resets in mid-test leave it to pass. A clk_sdram reset ends it
                             at once as aborted with results 0, and a start before sdram_ready is
                             refused. A clk_host reset returns every register to its reset value.
                             A stop ends a test as aborted. A run after it plays two events.
``bringup_pattern``          PRBS-7 on every line of every connector with the 1, 0, 0, 1 strobe
                             and the enable beat at 0, through a trigger. A start is refused and
                             no event fires. A reference loss gives safe frames within 1 µs, an
                             interlock opening and a watchdog trip within 200 ns, and each ends
                             the mode for good. An enable is refused while forced and while
                             running. clk_dp, clk_sdram and clk_host resets end the mode, and a
                             clk_rx reset leaves it running. A run after the pattern sends every
                             event's control frames to every connector before its window.
``bringup_meters``           The reference 1,500 ppm fast, the oscillator 1,000 ppm slow and RXC
                             800 ppm fast. Every meter within 1.3 counts of the figure from the
                             clock periods the bench measures, again after clk_dp, clk_sdram and
                             clk_rx resets. A clk_host reset clears the gate count and the
                             readings until the next gates. In a reference loss both DCSC bits
                             read 1, METER_CLK_DP reads the backup (one fifth of the gate), and
                             METER_CLK_REF and METER_CLK_OSC fall to 0.
``bringup_step_resets``      A clk_host, clk_sdram, clk_rx and clk_dp reset (PLL lock losses) and
                             a reference loss, each in the middle of a DQ step and of a TRIGGER
                             step from the built value to 0 taps. The held write is answered
                             except after a clk_host reset, every cell and its count hold the
                             built value, every reload count is one higher, and DELAY_TARGET
                             keeps 0 except after a clk_host reset. After each case, events at
                             both ends of the trigger launch range match a window at T_LAT on
                             all 32 channels.
``bringup_trial_resets``     Registers on the backdoor and ARP through the PHY model. A TXC trial
                             at 74 taps and an RX trial at 8 taps each count three ARP exchanges
                             (and, for RX, a bad FCS and an RX_ER frame as two errors), end by
                             themselves with the counts kept, and leave every delay built and no
                             reload counted. Then each trial is cut by a reset of every domain and
                             by a reference loss: done and cut, counts kept, every cell at its
                             built value and one reload more, DELAY_TARGET and TRIAL_TIME kept
                             except after a clk_host reset, and two ARP exchanges answered after.
``bringup_mac_counters``     Through the host path: three ARP exchanges, a frame to another
                             station, two frames with a bad FCS, two with RX_ER and a good FCS,
                             one with both and one of 1,534 bytes. The four counters, read in one
                             request before and after, move by exactly those frames, the requests
                             and the replies. A clk_rx reset keeps them. A clk_host reset clears
                             them, and the frames of the quiet time are counted but not answered.
``bringup_meters_drift``     The clocks drift freely. The bench counts every clock between the
                             image's own gate ends, and each of nine readings of every meter must
                             be within one count of its own gate's edges divided by four (two
                             counts for clk_ref). The gate must be exactly METER_GATE clk_host
                             cycles. At the fourth gate the reference steps to +1,500 ppm and RXC
                             to -2,000 ppm, and they drift again from the seventh. METER_CLK_OSC
                             is compared with the clk_host cycles of its own 800-cycle reference
                             gate three times.
============================ ===================================================================

Seven planted runs keep these checks honest. ``delay_reload_planted`` runs
``bringup_delay_resets`` with LOADN cut from the trigger cell and must find the cell apart from
its count. ``pattern_inhibit_planted`` runs ``bringup_pattern`` with the start inhibit held
low and must see the start taken. ``meter_nominal_planted`` runs ``bringup_meters`` against
nominal clock periods and must miss the readings. ``step_reload_planted`` runs
``bringup_step_resets`` with LOADN cut from the trigger cell and must find the cell where the
first reset stopped it. The T_LAT check of that scenario can't fail on any trigger cell value
in this bench, because without clock insertion the late end of the launch range with 127
taps (9.475 ns) still falls before the next clk_dp edge. It fails only on a longer line, as
``trigger_planted`` shows. ``trial_reload_planted`` runs ``bringup_trial_resets`` with LOADN cut
from the TXC cell and must find the cell at the trial's taps after the first cutting reset.
``wrong_bringup_mac_counters`` expects one RX_ER frame more than was sent.
``meter_gate_planted`` compares each reading of ``bringup_meters_drift`` with the gate before
it and must miss the clock step.

The bring-up points of the specification map to checks as follows. Flow checks (the global
plan, the crossing table, the delay cells in ``make pack``) are in ``release_checks.rst`` and
the run records, not here.

======================================== ===============================================================
Point                                    Checks
======================================== ===============================================================
every delay built after power-up and     ``bringup_delay_resets``, ``bringup_step_resets``,
after every reset, cell and count        ``bringup_trial_resets``, unit ``delays`` reset scenarios
reloaded together, reload counters
RGMII delays only as a timed trial that  ``bringup_delay_refusals`` (TXC), ``bringup_trial_resets`` (TXC
ends by itself and keeps its counts      and RX with frames), ``host-tool-full`` (RX at 127 taps), unit
                                         ``trial_txc`` and ``trial_rx``
DQ and TRIGGER refused while running,    ``bringup_delay_refusals``. An open host SDRAM request is refused
DQ while the host port is busy           in unit ``refusals`` only.
limit flag                               unit ``dq_steps``
clock meters against the bench's clock   ``bringup_meters`` (offsets held), ``bringup_meters_drift``
periods, drift included                  (drifting, with a step), ``host-tool-full`` (nominal)
SDRAM self-test                          ``bringup_selftest``, ``host-tool-full`` (as the DQ scan's
                                         criterion), unit ``modes``
link test pattern, start refused, safe   ``bringup_pattern``
frame within 1 µs, run after the pattern
MAC counters                             ``bringup_mac_counters``, unit ``mac_counters``
no mode raises hv_enable or holds a      hv_enable watched in every bring-up scenario that uses a mode,
pulser at DC                             safe frames checked by the connector checker
a reset of each domain in each mode      trials and steps: ``bringup_trial_resets`` and
                                         ``bringup_step_resets`` (every domain and a reference loss).
                                         Self-test: ``bringup_selftest`` (dp_reset, clk_sdram, clk_rx,
                                         clk_host). Pattern: ``bringup_pattern`` (every domain, reference
                                         loss, interlock, watchdog). Meters: ``bringup_meters``.
T_LAT after a trigger step and a reset   ``bringup_delay_resets`` (dp_reset), ``bringup_step_resets``
                                         (every domain). Weak in this bench, as said above.
host tool against the RTL                ``host-tool`` and ``host-tool-full`` (``host_tool.rst``)
======================================== ===============================================================

A reference loss during a self-test is checked in the unit bench (``selftest_forces``) and not
at the top level.

Register protocol
-----------------

Session below means the pair of host nonce and device session count.

=================================== ========================= ==========================================================================================
Case                                Source                    Stimulus and expected result
=================================== ========================= ==========================================================================================
replay_stale_after_restart          replay 1                  Session A sends 101 (write X) and the packet is held. The host restarts as B, opens and
                                                              sends its own 101 (write Y). X is released afterwards. X is discarded, Y is executed once,
                                                              and the reply B accepts is Y's.
replay_delayed_duplicate            replay 2                  A copy of 41 arrives after 42 has executed. It is discarded and the register keeps 42's
                                                              value.
replay_retransmit_during_erase      architecture              A repeat of the erase request while the erase runs is dropped. After the erase, a repeat
                                                              gets the cached reply and no second erase starts.
replay_old_open_reopens             replay 6                  A's open-session is duplicated and one copy is held until B has opened. The copy opens a
                                                              new session. A's held request and B's next request are both discarded, B opens again and
                                                              goes on. No request of A executes after B's open.
replay_device_reset_old_session     replay 7                  A clk_host reset, then B opens and gets the count A had. A request from A with that count
                                                              is discarded because the nonce differs.
replay_quiet_time                   replay 5                  Packets sent just before and within 1 s after a clk_host reset get no reply and change
                                                              nothing. The first open-session after 1 s is served.
replay_open_repeat                  replay rule               A repeat of the current open-session returns the same count and sequence number and
                                                              changes nothing.
replay_open_while_running           replay rule               An open-session during a flash erase is dropped, and the one sent after it is served.
replay_cache_mismatch               replay 3 and 4            A repeat of last with the right number but the wrong nonce, or the wrong count, is
                                                              discarded.
=================================== ========================= ==========================================================================================

SDRAM write acknowledge
-----------------------

These cases come from the SDRAM write model. Each SDRAM request below goes through the
host port of ``sdram_ctrl``, or the unit bench's stand-in, which holds taken words in an
in-order queue and drops them on hs_reset.

=================================== ========================= ==========================================================================================
Case                                Source                    Stimulus and expected result
=================================== ========================= ==========================================================================================
sdram_write_read_behind             sdram_write 1 and 3       A write of 40 words whose words stay queued at the port. The read behind is at the last
                                                              word and is issued after every word. No reply is sent while the words stay queued, and
                                                              the write is done and reads back once they are written.
sdram_reset_on_write                sdram_write 1 and 3       A write of 64 words over 0x0BAD. hs_reset asserts 20 cycles after the read behind is taken,
                                                              with words still queued. The reply is status 0x06 and the last word still reads 0x0BAD.
sdram_reset_mid_burst               sdram_write 2 and 4       hs_reset after 10 words of a 64-word write. Status 0x06, and no request or word of the cut
                                                              write reaches the port after the reset. A later write reads back.
sdram_reset_cached_retransmit       sdram_write 5             A retransmit of the failed write with its own number gets the cached 0x06 and makes no port
                                                              request.
sdram_reset_resend                  sdram_write rule          The write sent again as a new request is done and reads back.
sdram_reset_resend_early            sdram_write 7             Writes sent while hs_reset is held get 0x06 and make no port request. The resend after the
                                                              port has opened is done and reads back.
sdram_reset_on_read                 SDRAM reset rule          hs_reset after 20 words of a 64-word read. Status 0x06 with no data, then the read works.
=================================== ========================= ==========================================================================================

Where the cases run
-------------------

Top-level scenarios are run with ``+test=NAME`` on ``tb/top/tb_top.sv``, and unit scenarios
are those of the ``run.sh`` in the named ``tb/unit/`` directory. Every case marked here is
self-checking and counted by ``make -C tb ci``. A dash means the case is not written in that
bench.

=================================== ============================================== ==================================================
Case                                Top level (tb/top)                             Unit bench
=================================== ============================================== ==================================================
ownership_full_rate_alternating     ``short`` plays six events, not sixty-four     sequencer ``seq_full_rate_alternating``
ownership_reject_silent             ``short`` (entry 3 is rejected)                sequencer ``reject_costs_one_event``
ownership_reject_then_reset         ``ownership_reject_then_reset``                sequencer ``ownership_reject_then_reset``
ownership_force_during_control      ``ownership_force_during_control``             sequencer ``force_during_control_resends``
ownership_force_after_ready         ``ownership_interlock_after_ready``,           sequencer ``force_after_ready_resends``
                                    ``ownership_watchdog_after_ready``
ownership_force_last_beat           ``ownership_force_last_beat``                  sequencer ``force_during_control_resends``
ownership_trigger_at_ready          ``ownership_trigger_at_ready``                 sequencer ``seq_trigger_at_readiness``
ownership_trigger_two_cycles        ``ownership_trigger_two_cycles``               \-
ownership_underrun_delays           ``ownership_underrun_delays``                  sequencer ``seq_underrun_then_fire``
ownership_overrun                   ``ownership_overrun``, ``trigger_counts``      sequencer ``seq_overrun_gap_and_window``
preparation_one_copy                ``template_base_switch``                       sequencer ``seq_bases_taken_at_allocation``
ownership_reset_mid_template        ``ownership_reset_mid_template``               sequencer ``reset_mid_stream_clean_restart``
ownership_reset_half_issued         ``ownership_reset_half_issued``                sdram ``dp_reset_mid_prefetch``, SDRAM side
ownership_reset_during_cancel       ``ownership_reset_during_cancel``              sequencer ``ownership_reset_during_cancel``
ownership_reset_in_window           ``ownership_reset_in_window``, ``tlat_reset``  sequencer ``seq_reset_in_window``
ownership_reset_at_fire             ``ownership_reset_at_fire``                    \-
ownership_reset_in_issue            ``ownership_reset_in_issue``                   sequencer ``seq_reset_in_issue_stages``
ownership_reset_short_command       ``ownership_reset_short_command``              sdram ``dp_reset_during_handshake``, SDRAM side
ownership_reset_trigger_counts      ``ownership_reset_trigger_counts``             sequencer ``ownership_reset_trigger_counts``
replay_stale_after_restart          ``replay_stale_after_restart``                 host_proto, same name
replay_delayed_duplicate            ``replay_delayed_duplicate``                   host_proto, same name
replay_retransmit_during_erase      ``replay_retransmit_during_erase``             host_proto, same name
replay_old_open_reopens             ``replay_old_open_reopens``                    host_proto, same name
replay_device_reset_old_session     ``replay_device_reset_old_session``            host_proto, same name
replay_quiet_time                   ``replay_quiet_time``                          host_proto, same name
replay_open_repeat                  ``replay_open_repeat``                         host_proto, same name
replay_open_while_running           ``replay_open_while_running``                  host_proto, same name
replay_cache_mismatch               ``replay_cache_mismatch``                      host_proto, same name
sdram_write_read_behind             ``trim_upload_sdram_reset``                    host_proto, same name
sdram_reset_on_write                ``trim_upload_sdram_reset``                    host_proto, same name
sdram_reset_mid_burst               ``sdram_reset_host_requests``                  host_proto, same name
sdram_reset_cached_retransmit       ``sdram_reset_host_requests``                  host_proto, same name
sdram_reset_resend                  ``sdram_reset_host_requests``                  host_proto, same name
sdram_reset_resend_early            \-                                             host_proto, same name
sdram_reset_on_read                 ``sdram_reset_host_requests``                  host_proto, same name
trim_flip_reset_at_pass_end         ``trim_flip_reset_at_pass_end``                \-
trim_flip_reset_mid_pass            ``trim_reset_mid_pass``                        sequencer ``trim_kept_across_reset``
trim_flip_during_reset              ``trim_flip_during_reset``                     \-
trim_restart_while_running          ``trim_stop_start``, one point in the window   sequencer ``trim_restart_mid_pass``
trim_stop_start                     ``trim_stop_start``                            sequencer ``trim_follows_request_stopped``
trim_upload_flip_upload             ``trim_host_rule``, ``trim_flip_pass``         \-
trim_second_flip_refused_by_host    \-                                             \-
trim_limits                         ``trim_range_limits``                          engine bench, correction range laws
trim_disabled                       ``trim_disabled_first_release``                sequencer ``trim_disabled_no_burst``
=================================== ============================================== ==================================================

At the top level, ownership_reset_in_issue, ownership_reset_half_issued,
ownership_reset_short_command and ownership_reset_during_cancel are run with the host
``dp_reset`` only, and ownership_force_last_beat forces the links with the shortest
interlock opening that the pins allow (four to eight cycles). ``verification.rst`` gives the
reasons.

Two further top-level cases come from the design review rather than the models:
``template_rewrite_takes_effect`` (DR-8) and ``watchdog_trip`` (DR-5).
