Unit testbenches: link, clocks and resets, event sequencer, PHY management, test modes
======================================================================================

Two unit testbenches cover the front-end link, the clock and reset units and the event
sequencer. Each has its own ``run.sh``, which builds the benches under Verilator 5.046
(``--binary --timing -O2``) into ``build/tb_unit_link/`` or ``build/tb_unit_sequencer/``,
runs every scenario and ends with one line ``<N> passed, <M> failed``. A scenario passes only
if its bench prints ``SCENARIO <name> PASS``. A build error, a crash, a time-out or a missing
line counts as failed, and the script exits non-zero on any failure or when nothing passed.

.. code-block:: sh

   tb/unit/link/run.sh
   tb/unit/sequencer/run.sh

Run side by side on the 15-core build machine, the two took 1 min 17 s together (link
31 s, sequencer 44 s alone), most of it the Verilator builds.

Benches
-------

``tb/unit/link/`` holds three benches:

- ``tb_link`` drives ``frame_timer`` and one ``link_tx`` with random samples, control
  requests, aligns and forces, and checks every cycle at the pins against its own model
  of the stream, with a byte-wise CRC checked against the CRC-16/CCITT-FALSE value 0x29B1.
  It runs with Verilator's random power-up values (``+verilator+rand+reset+2``).
- ``tb_clock`` runs ``clock_gen``, ``ref_monitor``, ``reset_ctrl``, ``safety_ctrl`` and one link
  on the project's PLL and DCSC models. The reference drifts by 200 ppm and the oscillator
  runs 100 ppm slow, so limits timed on clk_osc are counted in its cycles. The pins are
  sampled every 0.25 ns, because a stopped clock can hold an unsafe beat.
- ``tb_models`` checks the primitive models in Verilator and in Icarus 13.

``tb/unit/sequencer/`` holds two:

- ``tb_sequencer`` runs ``event_sequencer`` with the real ``frame_timer`` and four ``link_tx``, an
  SDRAM prefetch responder with random stalls, a delay engine stub that takes 10 µs a law,
  and the template banks. Every window is checked for its law, delay set, bank contents,
  control frame payloads, counters and ownership, and with the trims for the set of its
  pass's entry 0 and for TRIM_STATUS in the cycle after its fire. Run reaches the
  sequencer through snapshots every seven cycles, whose stopped flag is computed from run
  and from running delayed by three cycles, as host_regs does.
- ``tb_xcheck`` is the Icarus four-state run. From an unknown power-up state it checks that
  no control output, request address or control payload is unknown in any cycle after the
  reset, through one prepared and fired event.

Every link output in ``tb_link``, ``tb_clock`` and ``tb_sequencer`` is decoded by the
project's receiver model (``tb/models/link_decoder.sv``), which follows the alignment rule
of the specification ("Front-end link frame"). A receiver error or a CRC error fails the
scenario that is running.

Scenarios
---------

======================================= ============ ===========================================================
Scenario                                Testbench    What it checks
======================================= ============ ===========================================================
frame_phase_no_false_control            tb_link      Power-up with the force high and an align on phase 1 at the
                                                     release, then 300 rounds of aligns at every offset of the
                                                     control frames, double aligns, aligns inside forces and
                                                     right after them. Every control frame the receiver decodes
                                                     was requested, every one answered by ctl_sent is decoded
                                                     intact, and no CRC error is seen.
link_sample_and_control_frames          tb_link      Exact beats of 400 cycles of traffic, ctl_sent in exactly
                                                     cycle c + 4 of each control frame and never otherwise, no
                                                     stretch without an align.
link_align                              tb_link      An align on phase 0 gives a frame start two cycles later and
                                                     no stretch, one on phase 1 exactly one stretch cycle, and one
                                                     more in the stretch a second stretch cycle.
link_force_in_traffic                   tb_link      40 forces at random offsets. Beats taken under the force are
                                                     zero, a cut frame keeps its length with each cycle either its
                                                     own beats or zero, the beat 0 marker never stops, frames
                                                     untouched by the force are exact.
link_force_control_resend               tb_link      A force at each cycle from capture to ctl_sent: no ctl_sent,
                                                     and one resend after the release.
clock_power_up_from_backup              tb_clock     Safe frames from the first cycle, the reference taken no
                                                     earlier than 100 µs after PLL_A lock, on the primary.
clock_periods_and_phases                tb_clock     Periods of clk_dp, clk_link, clk_host, clk_sdram and clk_rx
                                                     within 0.1%. Within 20 ps, clk_link lags clk_dp by a quarter
                                                     cycle, clk_rx is at 0 degrees to RXC and clk_dp to clk_ref.
ref_stop_safe_within_1us                tb_clock     Three stops mid-traffic. No unsafe beat on the pins and
                                                     hv_enable low within 25 clk_osc cycles of the last reference
                                                     edge, only safe frames through a 50 µs outage, one loss
                                                     counted per stop.
ref_loss_toggle_path                    tb_clock     With lock held high, loss declared at least 320 ns after the
                                                     last divider toggle and at most 520 ns after the last edge.
ref_return_after_lock_hold              tb_clock     The reference taken back 100 µs to 100.5 µs after PLL_A locks
                                                     again, and data frames follow.
dcsc_no_runt_outside_loss               tb_clock     No clk_dp pulse shorter than 4.9 ns except at the loss switch.
interlock_forces_safe                   tb_clock     Pins safe and hv_enable low within 25 clk_osc cycles of the
                                                     interlock opening, data and hv_enable back after it closes.
watchdog_trip_and_clear                 tb_clock     No trip while kicked. The trip comes 4 µs to 5 µs after the
                                                     last kick for a 5 µs time-out, forces the pins safe within 25
                                                     clk_osc cycles, and a zero time-out clears it.
hv_enable_needs_run                     tb_clock     hv_enable falls without run and returns with it.
dp_reset_command_alone                  tb_clock     rst_dp and rst_fields held at least 16 clk_host cycles, no
                                                     other domain reset, hv_enable kept.
outage_no_false_control                 tb_clock     Control requests and aligns run through power-up, every
                                                     stop, switch and reset above. Only requested control frames
                                                     are decoded, with no receiver error.
primitive_models, ..._icarus            tb_models    PLL lock and restart, glitchless and plain DCSC switches, DDR
                                                     cell ordering and the 80-tap TXC delay (2.000 ns), in both
                                                     simulators.
seq_full_rate_alternating               tb_sequencer 28 events at 20,000 a second, a different law each, one entry
                                                     rejected. Preparation starts only after window N-2 ends.
seq_overrun_gap_and_window              tb_sequencer A trigger two cycles after a fire and one mid-window both count
                                                     overruns.
seq_underrun_then_fire                  tb_sequencer A trigger before ready counts an underrun, and the same event
                                                     fires on the next trigger.
seq_trigger_at_readiness                tb_sequencer A decision in the cycle readiness is written counts an
                                                     underrun, one cycle later fires.
force_during_control_resends            tb_sequencer A one-cycle link force placed so that safe_forced falls on
                                                     every cycle from the first control beat at the pins to the
                                                     end of a 100-cycle count (103 events), then around the last
                                                     beat with a zero count, by the link force and by safe_forced
                                                     alone. Each resends the frames before the event fires.
force_after_ready_resends               tb_sequencer A link force on a ready event, with a trigger inside it. The
                                                     trigger counts an underrun, ctl_req rises during the force,
                                                     and the event fires after its frames are sent again and have
                                                     settled. safe_forced alone in the cycle of a trigger edge
                                                     does the same, and in the cycle after the decision it leaves
                                                     the fire alone.
reject_costs_one_event                  tb_sequencer Entries 1, 2 and 4 of five rejected. Twelve triggers fire
                                                     twelve events in order, seven silent, REJECTS 7, no underrun.
seq_reset_in_window                     tb_sequencer A reset mid-window counts one abort, and the next law fires.
reset_mid_stream_clean_restart          tb_sequencer A reset at the law record, the first, a middle and the last
                                                     template word, and one cycle after a request is taken. The
                                                     first request after each is the resumed entry's law record,
                                                     taken only after pf_req_ready returns, and the event plays its
                                                     own law and templates.
seq_reset_in_issue_stages               tb_sequencer A reset with the issue stages in flight and a trigger in the
                                                     first cycle after the release. No slot is allocated twice.
seq_stop_and_restart                    tb_sequencer Run cleared in a window: the window finishes, prepared events
                                                     are discarded, a restart begins at event 0.
seq_reset_then_restart                  tb_sequencer A reset at full rate, then a stop and a clean restart.
ownership_reject_then_reset             tb_sequencer A reset while the rejected entry 3 is ready. Its law is the
                                                     first started after the release, its frames are sent again,
                                                     it plays silent with its own event number, and REJECTS rises
                                                     by one over the five events of the run.
ownership_reset_during_cancel           tb_sequencer A second reset 1, 2, 9, 14, 25, 39 and 41 cycles after a
                                                     first one in the template stream or in a window, while the
                                                     responder holds pf_req_ready low for 40 cycles. The next law
                                                     plays with its own records and the abort counts once, also
                                                     when its pulse meets the second reset.
ownership_reset_trigger_counts          tb_sequencer Triggers in a reset and one held across the release count
                                                     nothing. A trigger on each cycle from the release to 14
                                                     cycles after counts an underrun only from the cycle after
                                                     run is back. Four triggers before the resumed event is ready
                                                     count four underruns, and the event then fires.
trim_burst_address_full_rate            tb_sequencer Two passes of seven entries at 20,000 events a second on
                                                     set 1 with the trims enabled, no underrun. Every
                                                     preparation has one 32-word burst right after its law
                                                     record at TRIM_BASE + 32,768 set + 32 entry, and all 32
                                                     trims reach the engine before its start and none while it
                                                     is busy.
trim_set_taken_at_entry_0               tb_sequencer A flip at entry 3 leaves entries 4 to 6 on the old set, and
                                                     entry 0 and after take the new one. TRIM_STATUS keeps the
                                                     old set while entry 0 waits for its trigger.
trim_kept_across_reset                  tb_sequencer A flip at entry 4, then a clk_dp reset. The resumed entries
                                                     4 to 6 keep the set of the pass, and the next entry 0 takes
                                                     the request.
trim_reset_after_entry_0_prepared       tb_sequencer A flip, then a clk_dp reset after entry 0 of the next pass
                                                     is prepared and before entry 6 of the old pass fires. Entry
                                                     6 is prepared again on the old set, which TRIM_STATUS still
                                                     shows, and entry 0 on the new one.
trim_entry_0_after_reset                tb_sequencer A flip inside a reset in mid-pass keeps the pass on its set
                                                     until entry 0. A flip inside a reset with entry 0 prepared
                                                     is taken by entry 0, prepared again first after the
                                                     release.
trim_restart_mid_pass                   tb_sequencer Run cleared in the window of entry 3, a flip, and run set
                                                     again before the sequencer has stopped. The pass continues
                                                     at entry 4 on its set, TRIM_STATUS does not follow, and
                                                     entry 0 takes the request.
trim_follow_only_stopped_snapshot       tb_sequencer Run cleared in the window of entry 3 after a flip, and set
                                                     again in the cycle the sequencer stops, while the host
                                                     still reads running as 1. clk_dp's copy of run reads 0 for
                                                     a few cycles, and TRIM_STATUS must not follow. The pass
                                                     continues on its set.
trim_follows_request_stopped            tb_sequencer While stopped TRIM_STATUS follows the request on the next
                                                     snapshot flagged as stopped, but not during a clk_dp reset
                                                     nor before the first snapshot after it.
trim_disabled_no_burst                  tb_sequencer Nine events at full rate with the enable clear: no trim
                                                     burst, no trim word written, and the engine started with
                                                     its trim enable low.
seq_bases_taken_at_allocation           tb_sequencer LAW_BASE, TEMPLATE_BASE, TRIM_BASE and the residual limit
                                                     change together in five preparations with the trims
                                                     enabled, in the cycle after the allocation, in the first
                                                     cycle of the law request and in the first cycle of each
                                                     of template requests 0 to 2.
seq_xcheck_icarus                       tb_xcheck    No unknown control output after reset, in Icarus 13.
======================================= ============ ===========================================================

The following hold in every sequencer scenario:

- The first enabled frame of a window begins at the pins exactly T_LAT cycles after t0 on
  all four connectors, and the window holds exactly 1,875 enabled frames, or none when silent.
- No control frame is decoded inside a window.
- When an event fires, the last control frame decoded on each connector is its own, and it
  ended at least ``mux_settle`` cycles before the trigger.
- No safe_forced cycle lies between the first control beat and the end of the count of the
  round that made the event ready.
- The trigger edge that fires is at least ctl_sent + 2 + ``mux_settle`` cycles, so readiness
  is written one cycle after the count ends.
- Every law, trim and template request of a preparation is at the address given by the
  law_base, trim_base and template_base of its allocation cycle, and eng_residual_limit
  holds that cycle's residual_limit from the next cycle through the engine start.

Planted faults
--------------

``run.sh --plant NAME`` builds a copy of the RTL with one line changed and runs the same
scenarios. It is a manual command and must end with a non-zero exit. The documented check
for each bench is:

.. code-block:: sh

   tb/unit/link/run.sh --plant crc_init
   tb/unit/sequencer/run.sh --plant fetch_kept

Every plant below was run once and failed as shown.

=================== ============================================ ===============================================
Plant               Change                                       Scenarios that failed
=================== ============================================ ===============================================
crc_init            CRC start value 0 in ``link_tx``             frame_phase_no_false_control, sample and control
                                                                 frames, both force scenarios,
                                                                 outage_no_false_control
marker_reset        beat 0 marker under the field reset          frame_phase_no_false_control, both link force
                                                                 scenarios, power-up, stop and interlock
stretch_early       stretch on an align in phase 0               frame_phase_no_false_control (frames answered by
                                                                 ctl_sent but never decoded), link_align
slow_loss           loss after 24 clk_osc cycles                 ref_loss_toggle_path
mode_swap           DCSC mode select inverted                    ref_stop_safe_within_1us, dcsc_no_runt,
                                                                 outage_no_false_control, both model scenarios
force_ignored       control done without the force term          force_during_control_resends
no_history          force history dropped                        force_during_control_resends
settle_force        force while settling ignored                 force_during_control_resends
ready_force_kept    a ready slot kept through a force            force_after_ready_resends
fire_force_ignored  fire decided while the force is seen         force_after_ready_resends (ctl_req and control
                                                                 frames inside the window)
silent_stuck        silent event never sends control frames      21 of 24, reject_costs_one_event among them
silent_skipped      rejection never marks the slot silent        eight scenarios, reject_costs_one_event among them
fetch_kept          fetch state kept through the reset           reset_mid_stream_clean_restart and the four other
                                                                 reset or restart scenarios (first request after
                                                                 the reset is a template)
stale_words         words due kept through the reset             all twelve (RTL assertion, time-out)
free_at_fire        slot freed at the fire                       eleven (RTL assertion)
select_no_stall     select does not stall for the read stage     eleven (RTL assertion)
resume_zero         next fire reloaded as 0 after a reset        seq_reset_in_window, reset_mid_stream_clean_restart,
                                                                 seq_reset_in_issue_stages, seq_stop_and_restart
abort_lost          aborted window not counted                   seq_reset_in_window
close_early         window closed before the pair tail           eleven (ctl_req inside a window)
align_late          align one cycle late                         eleven (RTL assertion)
reject_at_prepare   reject counted when the engine reports       nine, ownership_reject_then_reset among them
                                                                 (counted twice, once before its window)
request_kept        pf_req_valid kept through the reset          reset_mid_stream_clean_restart, the three
                                                                 ownership scenarios, seq_xcheck_icarus
underrun_early      underruns counted before run is back         seq_reset_in_issue_stages,
                                                                 ownership_reset_trigger_counts
trim_any_entry      request taken at every preparation           six trim scenarios, trim_kept_across_reset and
                                                                 trim_set_taken_at_entry_0 among them
trim_status_lost    TRIM_STATUS cleared by the clk_dp reset      trim_reset_after_entry_0_prepared,
                                                                 trim_follow_only_stopped_snapshot,
                                                                 trim_follows_request_stopped
trim_start_pass_set start prepares from the kept pass set        trim_reset_after_entry_0_prepared (entry 6 on
                                                                 the new set), trim_follow_only_stopped_snapshot
trim_follow_run_dp  follow on clk_dp's own copy of run           five trim scenarios,
                                                                 trim_follow_only_stopped_snapshot among them
trim_start_request  start prepares from the request              five trim scenarios, trim_kept_across_reset and
                                                                 trim_restart_mid_pass among them
trim_status_at_prep TRIM_STATUS from the pass set, not the slot  six trim scenarios,
                                                                 trim_reset_after_entry_0_prepared among them
trim_set_zero       trim burst always from set 0                 five trim scenarios,
                                                                 trim_burst_address_full_rate among them (run on
                                                                 the first trim sequencer, not yet on this one)
trim_start_early    engine start not held for the trims          six trim scenarios (engine started after 29 trim
                                                                 words, run on the first trim sequencer, not yet
                                                                 on this one)
owner_compare_prep  registered owner compare made against        all 24 (RTL assertion on the owner compare)
                    next_prep
settle_flag_early   settle flag raised one count early           23, all but seq_xcheck_icarus (RTL assertion on
                                                                 the settle flag)
template_base_live  templates requested from the live base       seq_bases_taken_at_allocation (templates 1 to 3
                                                                 of a preparation from the new base)
trim_base_live      trim request from the live trim_base         seq_bases_taken_at_allocation
limit_fixed         engine residual limit always 4,096           seq_bases_taken_at_allocation
=================== ============================================ ===============================================

The four-state check was seen to fail with ``+no_table``, which leaves the sequence table
unknown, so the first law request address is unknown.

Figures
-------

From the passing runs above (``tb_clock`` with ``+pll_lock_ns=8000``, which shortens the
PLL model's lock time but not the monitor's 100 µs hold):

======================================================= ===============================
Figure                                                  Result
======================================================= ===============================
Last unsafe beat after the last reference edge          197 to 218 ns (5 to 6 clk_osc
                                                        cycles), three stops
Toggle path alone, loss declared after the last edge    416 to 475 ns
Return after PLL_A lock                                 100.30 to 100.33 µs
Watchdog trip after the last kick, 5 µs time-out        4.26 µs
dp_reset command, rst_dp held                           140.7 ns
Full rate, trigger after readiness, smallest margin     1,081 cycles
Full rate, allocation to loaded, largest                2,364 cycles
Full rate with trims, allocation to loaded, largest     2,385 cycles
======================================================= ===============================

Decisions and gaps
------------------

- After a clk_dp reset the sequencer counts no trigger until it has seen run again, which
  takes at least one cycle after the release. The specification says that triggers after
  the release that find nothing ready count as underruns. The bench accepts no count for a
  trigger decided before the sequencer is running again, and checks that such a trigger
  has no outcome at all.
- The sequencer sees the force two cycles after the link does. A force at the pins in the
  last two cycles of the count therefore reaches safe_forced after readiness and sends
  nothing again. The sweep is placed in safe_forced cycles, as the sequencer sees them.
- The specification gives 1 µs only for a reference stop. The bench holds the interlock and
  the watchdog trip to the same 25 clk_osc cycles.
- The watchdog's microsecond tick runs free, so a trip comes between time-out - 1 and
  time-out microseconds after the last kick. The bench accepts that interval.
- The receiver model reports only the first cycle of a run of stretch cycles, so the link
  bench counts stretch cycles at the pins itself.

Not checked here: the real ODDRX1F latency, the SDRAM side of the prefetch cancel (the
responder models it by clearing its queue at the reset), and the window contents, which
the top-level testbench checks against the model.

PHY management
--------------

``tb/unit/mgmt/run.sh`` builds ``tb_mgmt``, which holds ``host_regs`` and ``mdio_master``
with the project's BB model on a pulled-up MDIO, and the PHY model of ``verification.rst`` at
address 1. The bench drives the register bus as the MAC does, on an exact 125 MHz clk_host.
phy_reset_n is built as in the top level, without the 10 ms hold after a clk_host reset.
PHY_RESET_CYCLES is 1,250 (10 µs), and the bench gives the one-cycle reply_sent pulse
itself where host_proto would give it after a reply.

===================== ==================================================================================
Scenario              What it checks
===================== ==================================================================================
window_after_reset    First access in the first cycle after the reset. Every word of the window reads
                      zero, reg_ready comes 4 cycles after reg_valid as for ID, MDC is low and MDIO
                      released.
id_read               Registers 2 and 3 of the PHY. busy and not done right after the command, 65 MDC
                      cycles in a frame.
control_write_read    The control register written twice and read back, MDIO_COMMAND read back, the
                      PHY's bit 15 cleared by itself.
busy_refused          A write command to a busy master is refused. MDIO_COMMAND keeps the running
                      read, which completes with the PHY's ID, the write never reaches the PHY, and
                      the next command clears refused.
no_answer             A read at address 7 sets no_answer and reads 0xFFFF. The next read clears it.
phy_reset             A write of 1 reads back 1 and leaves phy_reset_n high until reply_sent, and
                      for the 64 drain cycles after it. The pulse then ends by itself after 10.0 µs
                      (9.99 to 10.01 µs at the PHY model), although a write of 0 and a write of 1
                      with its reply come during it. PHY_RESET reads 0 afterwards, a reply without
                      a write starts no pulse, and the control register is back at 0x1140.
host_reset_mid_frame  PHY_RESET armed, then a clk_host reset 15 µs into a write. MDC is low and
                      MDIO released one cycle into the reset, the PHY is held in reset, the window
                      reads zero in the first access after it, the armed pulse is gone (no pulse on
                      the next reply_sent), a read then works, and the cut write changed nothing.
pin_timing            No error of the PHY model over the whole run, never both ends driving MDIO, MDC
                      period 416 ns, MDIO setup and hold at least 200 ns at the PHY.
===================== ==================================================================================

Without arguments ``run.sh`` then builds five copies of the RTL with one line of
``mdio_master.sv`` changed. Each counts as passed only when its run misses a scenario and
its log holds the message below. ``run.sh --plant NAME`` runs one of them alone.

=============== ======================================== ===============================================
Plant           Change                                   Message in the log
=============== ======================================== ===============================================
fast_mdc        MDC_HALF_CYCLES 24 (2.60 MHz)            ``MDC period 384.0 ns, below 400.0 ns``
late_release    MDIO released one bit late in a read     ``10 times both ends drove MDIO``
rising_change   MDIO changed on the rising MDC edge      ``MDIO changed 0.0 ns after the rising MDC edge``
endless_pulse   phy_reset_request set again at the end   ``PHY reset pulse ended by itself``
                of the pulse, so it never ends
word_changed    wdata_q flipped in the cycle of the      ``write data changed before the command
                accept                                   started``
=============== ======================================== ===============================================

On commit c0e3a01 the run ends with ``11 passed, 0 failed`` and took 62 s on the shared build
machine, the four builds side by side. The bench saw an MDC period of 416.0 ns and 208.0 ns
of MDIO setup and hold at the PHY.

With the self-timed PHY_RESET pulse (commit dde5bc3) the run ends with ``12 passed, 0 failed``,
the endless_pulse plant included. The bench saw a pulse of 10,000.0 ns that started 527 ns
after reply_sent, the 64 drain cycles and the registers on the way to phy_reset_n.

The command write now starts its frame a cycle after the accept, which keeps the bus decode
and the clk_host reset off the enables of the shift register. The bench is built with
``--assert``, so an assertion in ``mdio_master`` checks in every scenario that the write
data is still the accepted command when the frame starts. The run then ends with
``13 passed, 0 failed``, the word_changed plant included.

Test modes
----------

``tb/unit/modes/run.sh`` builds ``tb_modes``. It holds ``test_modes`` with the real
``sdram_ctrl``, ``sdram_io`` and ``sdram_test`` on the SDRAM pin model of the controller's
bench (board delays and timing checks included), ``reset_ctrl`` and ``ref_monitor``, and one
``link_tx`` with ``frame_timer``. Every force and domain reset therefore comes through the
image's own reset logic: PLL lock inputs for the clk_host, clk_sdram and clk_rx resets, and
clk_host registers for the interlock, the watchdog and the dp_reset command. The bus is
driven as the register file drives it.

The clocks drift. The oscillator runs 250 ppm slow, and clk_host, clk_sdram and the backup
clock follow it as PLL outputs. The reference runs 100 ppm fast with clk_dp, and clk_rx runs
250 ppm fast. clk_dp moves to the backup when the monitor selects it and stops with the
reference before that, as the DCSC does in its non-glitchless mode. The meter gates are
shortened tenfold (50,000 clk_host cycles and 1,000 divider edges), so every reading is a
tenth of the kHz figure. The bench works out each expected reading from its own periods,
and a reading passes within one count.

The pins are watched on every change, so a stopped clk_dp hides nothing. They count as
unsafe while any data line is high or the strobe stays high longer than 0.6 of a clk_dp
cycle, which no safe or idle frame does.

Two checks run through every scenario, one for each held crossing of the self-test
(``clock_reset.rst``, Clock crossings). On every clk_host edge, base and length must not
have changed while the start request is high, nor in the cycle in which it rises. On
every clk_sdram edge after the one at which finished rises, the results (aborted, passed,
ERRORS, FIRST_ADDRESS, FIRST_DATA) must not change while finished and the request stay
high.

===================== ===================================================================================
Scenario              What it checks
===================== ===================================================================================
registers_reset       Every row at power-up: BASE 0, LENGTH 0x1000, STATUS and the results 0, both
                      pattern registers 0, the four gated meters 0 before their first gate, clk_osc
                      after its own gate, METER_STATUS. CONTROL and the 17 unlisted words read 0, and
                      the unlisted words ignore writes. Bits 31:24 of a write are ignored.
selftest_pass         3,000 words from 0x0001F3 across bank and row boundaries. busy only while it runs
                      with selftest_busy and start_inhibit high and the results 0, then done and passed.
                      The range holds the PRBS-31 words as the bench rebuilds them bit by bit.
selftest_fault        Bit 4 of 0x000420 stuck at 1 (fails in the address pass) and a bit of 0x000410
                      stuck at 0 (fails only in the pattern pass). Done without passed, ERRORS from
                      both passes, the higher word first, FIRST_DATA as expected and read.
selftest_wrap         40 words from 0xFFFFF0 wrap to word 0, pass, and land at those addresses.
selftest_restart      A start while busy is refused and the test goes on, BASE and LENGTH ignore
                      writes while busy. The next start clears the outcome and results before its
                      reply, they read 0 while it runs, and it passes.
selftest_refused      Starts refused with run set, with the sequencer running, in a clk_sdram reset and
                      during the SDRAM initialization after it, each leaving the last outcome and
                      results. A start once the SDRAM is ready runs and passes.
selftest_stop         A stop (a write of 3) 20 µs into 100,000 words ends the test aborted within 1 µs.
                      A stop while idle changes nothing, and the next test passes.
selftest_host_request A 32-word host read 30 µs into a test gets its first word within 1 µs and its
                      data right, and the test still passes.
selftest_sdram_reset  A clk_sdram reset mid-test: selftest_busy low within four clk_host cycles (STATUS
                      busy is one register earlier), aborted, the results 0, a start refused during
                      the reset, and a test after the SDRAM is ready again passes.
selftest_host_reset   A clk_host reset of 100 ns mid-test, then a start at once. It is refused while the
                      cut test drains, busy falls within 1 µs of the reset, BASE, LENGTH and the results
                      are at their reset values, and the start after it runs a whole test that passes.
selftest_forces       An interlock opening, a watchdog trip, a dp_reset command, a clk_rx reset and a
                      reference loss during a test. It runs on and passes.
pattern_refused       Enables refused with run set, with the sequencer running, with hv_enable high,
                      with the interlock open, the watchdog tripped, during a dp_reset command, in a
                      clk_sdram reset and without the reference. A taken enable clears refused. The
                      pins stay idle and start_inhibit low.
pattern_lines         The enable's reply with PATTERN_CONTROL and active set and the pattern at the pins
                      within 200 ns. Over 400 cycles, PRBS-7 on every line, line k equal to line 0
                      delayed by k cycles, no line at one level for more than 7 beats, strobe 1, 0, 0,
                      1 in every frame. start_inhibit high throughout. Leaving gives idle frames within
                      100 ns and drops the start inhibit.
pattern_forces        For the interlock, the watchdog, a dp_reset command, a clk_sdram reset and a
                      reference loss in turn: safe pins within 40 ns of the force register (1 µs of the
                      last reference edge for the loss), safe frames with their marker through the
                      force, the mode ended and start_inhibit low, and no pattern for 2 µs after the
                      release.
pattern_host_reset    A clk_host reset ends the mode, the pins are idle within six clk_dp cycles of it,
                      and both pattern registers read 0.
modes_together        A pattern enabled during a test, and a test started during the pattern, both run
                      and pass. A clk_rx reset during both touches neither.
meters                All five readings against the bench's periods, the gate count advancing by one a
                      gate, the DCSC bits clear.
meters_reset          After a clk_host reset every reading and the gate count are 0, the gated meters
                      still 0 at 0.9 of a gate, and all five right with a gate count of 1 after the
                      first gate.
meters_stopped_clocks clk_rx and the reference stopped: clk_rx and clk_ref read 0 within 2.1 gates,
                      clk_osc within 3.1, clk_dp reads the backup and both DCSC bits are set. All five
                      are right again two gates after the return.
meters_domain_resets  clk_sdram (so clk_dp) and clk_rx held in reset for two gates. Every reading stays
                      right.
===================== ===================================================================================

``run.sh`` also builds copies of the RTL with one line changed, each of which must fail the
scenario named. CI builds the first five. ``PLANTS=all tb/unit/modes/run.sh`` builds every
row, and ``PLANTS="name ..."`` the rows named.

================= ============== ================================================== =====================
Plant             File           Change                                             Scenario that failed
================= ============== ================================================== =====================
no_compare        sdram_test     the compare never reports a wrong word             selftest_fault
host_starved      sdram_ctrl     the self-test takes the host slot ahead of a       selftest_host_request
                                 waiting host request
pattern_kept      test_modes     the field reset no longer ends the pattern mode    pattern_forces
meter_shift       clock_meter    the reading divided by 2 instead of 4              meters
enable_beat       link_tx        the pattern's beat 1 (the enable) set to 1         pattern_lines
length_reset      test_modes     LENGTH resets to 0x0800                            registers_reset
prbs_tap          sdram_test     the PRBS-31 feedback taken from bit 27, not 28     selftest_pass
first_latest      sdram_test     every wrong word overwrites the first one          selftest_fault
top_bit           sdram_ctrl     address bit 23 of a self-test job dropped          selftest_wrap
errors_kept       test_modes     a taken start keeps ERRORS                         selftest_restart
run_ignored       test_modes     a start taken with the sequence running            selftest_refused
stop_ignored      sdram_test     the engine ignores a stop                          selftest_stop
no_sdram_abort    test_modes     a clk_sdram reset no longer ends the test          selftest_sdram_reset
drain_hidden      sdram_test     a cut test raises no finished while it drains      selftest_host_reset
force_aborts      test_modes     the field reset ends the test                      selftest_forces
busy_refuses      test_modes     a pattern enable refused while a test runs         modes_together
hv_ignored        test_modes     a pattern enable taken with hv_enable high         pattern_refused
slower_loss       ref_monitor    LOSS_CYCLES 140 (1.12 µs) instead of 40            pattern_forces
no_inhibit        test_modes     the pattern no longer holds the start inhibit      pattern_lines
host_kept         test_modes     a clk_host reset no longer clears the mode         pattern_host_reset
first_primes      clock_meter    no count taken after a reset, so the first gate    meters_reset
                                 subtracts a stale one
osc_held          test_modes     the clk_osc reading kept without a reference       meters_stopped_clocks
sdram_meter_reset test_modes     the clk_sdram meter reset by a clk_sdram reset     meters_domain_resets
base_unheld       test_modes     BASE taken while a test runs                       selftest_restart
early_finish      sdram_test     finished raised before the compare pipeline has    selftest_pass
                                 drained
grant_kept        sdram_test     the request held after its grant                   selftest_pass (grant
                                                                                    assertion)
stream_unready    sdram_test     the following write address not set up after a    selftest_pass (write
                                 start                                              stream assertion)
================= ============== ================================================== =====================

The last four rows carry a message, and ``run.sh`` looks for it in the plant's log.
base_unheld and early_finish must fail with the message of their check ("base or length
changed" and "results changed while finished was high"). Without the check, early_finish
passes selftest_pass, because clk_host takes the results three of its edges after finished
and the late ``passed`` has settled by then.

grant_kept and stream_unready are caught by assertions in the RTL, which stop the run. The
controller's grant to the self-test is registered, and ``sdram_ctrl`` asserts that the
request is low in the cycle after it, because a request still high then would be taken
twice. ``sdram_test`` asserts that the following address and the last-word flag of its
write stream are ready at every write of the address pass, which holds because they are
recomputed in every cycle without a write and no write can come in the cycle after a
start.

A first draw of the loss plant set LOSS_CYCLES to 120. The pins were then safe 977.8 ns
after the last reference edge, inside the specification's 1 µs, so that copy is no fault
of the requirement and 140 was taken instead.

On commit 39bd315 every scenario passed, and every plant of the table failed its scenario.
On commit 75f3638 ``PLANTS="grant_kept stream_unready" tb/unit/modes/run.sh`` gave
``22 passed, 0 failed``. On commit a486401 ``PLANTS=all`` gave ``45 passed, 0 failed``, and
the bench printed 4 x 3,000 words in 94.5 µs, busy low 392 ns after a stop's reply and the
first word of a host read 440 ns after its request during a test, 16 ns above the
figures of commit 39bd315 below.
The builds of all 24 copies took about 40 minutes side by side on the shared machine, at
-O2. Since commit cec9c36 the C++ is built at -O1, and ``make -C tb unit-modes`` ended with
``25 passed, 0 failed`` in 4 min 19 s (the bench and the five CI plants). The bench saw
these figures:

- 4 x 3,000 words in 94.4 µs, 95.3% of the bus cycles,
- busy low 376 ns after a stop's reply,
- the first word of a host read 424 ns after its request during a test,
- safe pins 0.8 to 8.5 ns after a force register, and 347.7 ns after the last reference
  edge,
- idle pins 34.9 ns after a clk_host reset,
- clk_dp at 10,003 (10,003.5 expected) and 10,000 on the backup, clk_osc at 2,499.

Not checked here, because the unit has no path to them: a trigger during either mode, the
refusal of CONTROL run by the start inhibit, readiness cleared after the pattern, the same
pattern on all four connectors and the 6-cycle access through the register file. They need
top-level scenarios, which are not written yet. A test of the whole SDRAM (LENGTH 0,
0.53 s) was not run, and no stop was aimed after the last job of the fourth pass. The three
clk_host cycles of busy after a clk_sdram reset are checked on selftest_busy, which is one
register later, with a limit of four.

On commit 86b56e6 (the engine's held copies of base and length and its registered
``passed``), ``PLANTS="base_unheld early_finish" tb/unit/modes/run.sh`` ended with ``22
passed, 0 failed``: all 20 scenarios, and both plants failed with their messages. With
the five CI plants it ended with ``25 passed, 0 failed``, and with prbs_tap, first_latest,
stop_ignored, drain_hidden, top_bit, errors_kept, length_reset and no_sdram_abort with
``28 passed, 0 failed``. The other ten plants were not run again on that commit.
