Design review
=============

The architecture was reviewed before design work against the requirements alone, by
working concrete cases through it. A second reading of the architecture raised five more
cases (R2 rows). The protocol models then found faults in the register protocol rule as
first written (M rows). The fixes are written into the
specification. Severity is high where the instrument would fire wrong or unsafe
waveforms without any error being counted.

Covered-by names a test or run in this repository. Model tests are in ``tests/model/``,
unit benches under ``tb/unit/``, top-level scenarios in ``tb/top/tb_top.sv`` (selected with
``+test=NAME``), and protocol models in ``murphi/``.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Geometry in 1/16-step units. A 0.6 mm pitch at 3.24 mm/µs rounds to 9,481 units
       and element 31 sits 0.93 step out of place, so a 45° law is 0.66 step off before any
       root error.
     - high
     - Positions, pitch and focal point in units of 2^-14 step.
     - ``test_every_review_case_is_in_the_set`` and
       ``test_delay_accuracy_over_the_law_set`` (worst 0.5045 step over 10,800 laws).
       RTL bit-exact in ``tb_focal_law_engine``.
   * - DR-2
     - A delay is the difference of two roots, so a 0.1-step budget per root gives 0.61
       step after rounding (12.39 exact, +0.1 and -0.1).
     - high
     - Each root may err by at most 0.04 step.
     - ``test_delay_accuracy_over_the_law_set`` reports the worst root (0.0039 step) and
       the worst delay apart.
   * - DR-3
     - Newton seeded from element e-4 diverges near the array (focus one pitch in front of
       element 8 gives S y0^2 = 17) and the law fires silently with wrong delays.
     - high
     - Seed check in the first pass, normalized table seed, six fixed passes, and rejection
       of a law whose residual exceeds 2^12.
     - ``test_seed_check_refuses_near_field_candidate``,
       ``test_corrupted_seed_rejects_the_law``, DR-3 laws in ``tb_focal_law_engine`` and
       ``top_short``, and the forced reject with RESIDUAL_LIMIT 0 in ``tb_focal_law_engine``.
   * - DR-4
     - Preparation of N+1 wrote the shadow bank and delay set still held by event N, so
       event N fired with N+1's delays at full rate.
     - high
     - Event N owns bank and delay set N mod 2 from its preparation to its window end.
     - ``murphi/ownership.m`` (variant 1 fails with the old rule),
       ``seq_full_rate_alternating`` in ``tb/unit/sequencer``, top-level ``short``.
   * - DR-5
     - The whole clk_dp domain held in reset stops the frame phase, so the front end keeps
       its last frame, enable high, and holds the probe at DC.
     - high
     - Frame counter and strobe generator outside the reset. The reset forces only the
       sample, enable and control fields.
     - ``tb/unit/link`` outage scenarios (pins safe 197 to 218 ns after the last reference
       edge), top-level ``ref_stop``.
   * - DR-6
     - Replay compared only with the last number: a delayed copy of 41 executed after 42,
       and a restarted host at sequence 1 was never executed.
     - high
     - Execute only last+1, cached reply for a repeat of last, open-session with a host
       nonce. Extended by M-1 and M-2.
     - ``murphi/replay.m`` (variant 2 fails with the old rule), ``tb/unit/host_proto``
       replay scenarios.
   * - DR-7
     - Floorplan by quarters needs 28 multipliers in the lower right where 24 exist.
     - high
     - Five pairs in each upper quarter, three in each lower quarter.
     - Capacity check in ``flow/floorplan.py``, full-size place and route (``runs/``).
   * - DR-8
     - Template tags skipped reloads, so a host rewrite never took effect.
     - medium
     - Every preparation loads its four templates.
     - Template stream per event in ``tb/unit/sequencer``. The top-level rewrite case
       ``template_rewrite_takes_effect`` is listed in ``doc/test_plan.rst``.
   * - DR-9
     - The 40 dB bar measured after 12-bit rounding fails at gain 1/64 (37.9 dB floor)
       whatever the interpolator does.
     - medium
     - Measure at the Farrow output on the template's scale. Check gain, FIR and rounding
       bit-exactly apart, and report the floor.
     - ``test_interpolation_error_bar`` (-48.99 dB), ``test_rounding_floor_follows_12_bit_rounding``,
       ``tb_channel_pair`` bit-exact.
   * - DR-10
     - A negative calibration on the farthest element gave a negative word, and the largest
       focal part plus a positive correction overflowed.
     - medium
     - A 32-sample pedestal, corrections within ±32 samples, word up to 86,015 steps,
       window 1,875 samples.
     - ``test_largest_word_and_negative_correction_on_farthest_element``, DR-10 laws in
       ``tb_focal_law_engine`` and ``top_short`` (word 86,015 on channel 31).

Second reading of the architecture
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Restarting the frame phase on a trigger shortened a frame, and the front end read
       1,0 followed by 1,0,0,0 as a control frame of zeros just before the first sample.
     - high
     - A frame is never shortened. A trigger on the wrong phase adds one stretch cycle,
       the receiver waits for the next 1 after a stretch, and the control payload carries a
       CRC that an all-zero payload fails.
     - ``frame_phase_no_false_control`` and ``outage_no_false_control`` in
       ``tb/unit/link``, ``test_all_zero_payload_is_not_a_control_frame``.
   * - R2-2
     - A rejected law was never ready, so every later trigger was an underrun and the
       sequence hung. Skipping it instead put the transmit side one law ahead.
     - high
     - A rejected law makes a silent event that its trigger consumes.
     - ``murphi/ownership.m`` (variants 2 and 6), ``reject_costs_one_event`` in
       ``tb/unit/sequencer``, the silent event of top-level ``short``.
   * - R2-3
     - A force during the control frames (interlock, or a trigger right after an outage)
       let the next event fire with the previous event's multiplexer settings.
     - high
     - Ready only after the control frames have left every connector unforced and the
       settling time has passed. A force in that time resends them.
     - ``murphi/ownership.m`` (variant 3), ``murphi/prefetch_pipeline.m`` (variant 2),
       ``force_during_control_resends`` in ``tb/unit/sequencer``, top-level ``interlock``.
   * - R2-4
     - A clk_dp reset in the middle of a template stream left the SDRAM request and the
       FIFO's write pointer alive, so the next law record was read from stale words.
     - high
     - The reset is a cancel on the SDRAM side. The FIFO is cleared on both sides before
       the prefetch port accepts a request.
     - ``murphi/ownership.m`` (variants 4 and 7), ``dp_reset_mid_prefetch`` in
       ``tb/unit/sdram``, ``reset_mid_stream_clean_restart`` in ``tb/unit/sequencer``.
   * - R2-5
     - An old session's delayed request 101 arrived after a host restart, executed, and
       the new request 101 got its cached reply.
     - high
     - The nonce (and, after M-1, a session count) in every request and reply.
     - ``murphi/replay.m`` (variant 1), ``replay_stale_after_restart`` in
       ``tb/unit/host_proto``.

Found by the protocol models
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - A delayed duplicate of an old open-session reopened that session, and a held request
       of the old host then executed.
     - high
     - The device numbers its sessions. Requests and replies carry nonce and session count.
     - ``murphi/replay.m`` (variants 6 and 7), ``replay_old_open_reopens`` where built
       (``doc/test_plan.rst``).
   * - M-2
     - After a device reset, a request sent before the reset matched the new session.
     - high
     - The device drops every packet for 1 s after a clk_host reset (assumed packet
       lifetime).
     - ``murphi/replay.m`` (variant 5), ``replay_quiet_time`` where built.
   * - M-3
     - A clk_dp reset released before the last window-start notice reached clk_host
       replayed a law.
     - high
     - The notice crossing is kept out of the clk_dp reset, and the reset is held until
       the crossings are idle.
     - ``murphi/ownership.m`` (variant 5), ``seq_reset_in_window`` in
       ``tb/unit/sequencer``.

Found in the build flow
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - The update image at address 0 is corrupt, for example after a field update cut
       short by a power loss. The flash image held no dual-boot jump command, so the
       device had no pattern to fall back to and stayed unconfigured. The golden image
       also sat at 0x800000, outside the sectors that ``flash_ctrl`` locks.
     - high
     - ``flow/flash_image.py`` puts the golden pattern at 0x200000 in the locked sectors 32
       to 63 and the jump to it at 0xFFFF00 in the locked sector 255, in the format of
       "LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot
       Feature" (dual boot section). Both addresses come from the lock in
       ``flash_ctrl.sv``.
     - ``flow/flash_check.py`` in ``make full`` and ``make flash-ci`` (bad images
       ``no_jump``, ``jump_elsewhere``, ``update_corrupt``, ``lock_moved`` and three more
       must fail), ``flash_golden_refused`` in ``tb/unit/monitor``, top-level
       ``flash_lock_refused`` and its planted run ``top_flash_planted``. The fallback
       itself is not shown on a board (``doc/flash.rst``).
   * - F-2
     - More than eight clock buffers need one of globals 0 to 7, or buffers with clock loads
       alone take some of them first. nextpnr-ecp5 0.11.1 then skips the rest without an
       error and never routes their nets. Run F (commit 6bc5178) had no route for clk_dp,
       clk_host and clk_sdram, so its bitstreams carried no clock on them, and its timing
       report still passed. Found by reading back run F's routing.
     - high
     - clk_osc, clk_txc and clk_sdram_ps stay off the global network (``noglobal``).
       ``flow/globals.py`` gives clk_dp to the DCSC that nextpnr reaches first, plays the
       allocation through before placement and stops the run if a buffer would get no
       global (``clock_reset.rst``, Global clock network). The forwarded clocks' budgets
       are negative on general routing (``io_timing.rst``).
     - ``flow/globals.py`` plan check and ``flow/io_figures.py`` routed check in every
       ``make pnr`` (passes on commit 75ef194, seed 2). ``tests/flow/test_globals.py``,
       in which the plan must fail on run F's buffer order (``make model-test``).

Second release
--------------

The clock network rework and the per-event trim of the second release were reviewed in the
same way, against the requirements and the plan alone. The trim fixes are in
``interface.rst`` ("Trim sets").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - Globals 0 to 7 are exactly full. A reference monitor on the backup clock makes the PLL_B
       backup output a promoted net, which takes a global ahead of clk_sdram, clk_host and
       clk_rx. clk_dp, served last, then finds none and reaches its EBRs and multipliers
       through general routing. The same happens when the DCSC that carries clk_link is
       served first.
     - high
     - The reference monitor and the safe-state timer move to clk_host, never to the backup
       clock, with a reset of their own released by the power-on counter. The plan has
       exactly nine nets, and the run stops if another net is promoted or clk_dp is not on
       the first DCSC served.
     - The global plan check of every routed design, seen to fail on a design with a tenth
       clock net. Top-level ``ref_loss_host_reset`` for the monitor on clk_host: safe within
       1 µs and held across a clk_host reset, and the return 100 µs after PLL_A lock whatever
       clk_host does.
   * - DR-12
     - The transmit skew was left to the PHY's internal delay, set through the MDIO window.
       Until then RXD and RXC arrive edge-aligned, PLL_D at 0 degrees samples on the
       transition, and the host's first request fails its FCS before it can reach the
       window. A PHY reset from the image returns the PHY to its straps anyway.
     - high
     - TXC leaves with about 80 taps (1.5 to 2.5 ns) of fixed delay in its I/O cell, and the
       PHY's transmit delay stays off. The PHY's receive delay is set by strap. Both are
       board requirements of the interface note.
     - RGMII budgets in ``io_timing.rst``. The PHY model takes both delays from its straps
       at every reset and checks TXD setup and hold at its pins in every top-level run.
       Top-level ``rgmii_power_up`` (first frame after the power-up reset, first session
       with no MDIO frame) and ``rgmii_phy_reset`` (the same after a PHY_RESET pulse), with
       the planted runs ``phy_rx_delay_planted`` and ``phy_tx_delay_planted``. The
       PHY_RESET fault that ``rgmii_phy_reset`` found is S-1.
   * - DR-13
     - The same-tree rule applied to the trigger would put PLL_A's feedback on clk_dp. In a
       reference loss DCSC 0 selects the backup, CLKFB then sees a clock that PLL_A does
       not drive, and after the reference returns the phase walks (2 ns per 100 µs at
       20 ppm), lock never holds for 100 µs and the image never resumes.
     - medium
     - The trigger is exempt. PLL_A's feedback stays ahead of DCSC 0, and the trigger budget
       carries the clk_dp insertion as a marked spread.
     - Top-level ``ref_stop``, ``reset_dp_lock`` and ``ref_loss_host_reset`` with CLKFB
       taken from PLL_A CLKOP ahead of DCSC 0, as in ``clock_gen``. The last checks that
       clk_dp leaves the backup 100 to 102 µs after PLL_A locks. The routed netlist is not
       simulated. The trigger budget with the insertion spread is in ``io_timing.rst``.
   * - DR-14
     - A clk_dp reset in mid-pass lost the set that the pass took. A pass on set 0, a flip
       to set 1 at entry 300 and a reference loss at entry 600 resumed near entry 623 on
       the reloaded request, set 1, while TRIM_STATUS still read 0, and the host could
       write set 1 while it was read. The same after a dp_reset command, a restart in
       mid-pass, and a flip during the reset.
     - medium
     - The set of the pass in progress (TRIM_STATUS, the set of the last window started) is
       kept with the sequence position outside the clk_dp reset. The first preparation
       after a reset or a restart uses it, and only entry 0 takes the request. The trim
       set model added that TRIM_STATUS must not follow at entry 0's preparation.
     - ``murphi/trim_sets.m``. Top-level ``trim_reset_mid_pass`` (reference loss and
       dp_reset, resumed at entry 0 and at entry 2), ``trim_flip_during_reset``,
       ``trim_flip_reset_at_pass_end``, ``trim_stop_start``, every event of each pass
       checked against one set, and the planted run ``trim_request_planted``, which
       must fail.
   * - DR-15
     - The host rule "write only the set that is not active" had no safe reading. With
       active read as requested, a host that flipped at entry 300 rewrote the old set while
       entries 301 to 1,023 still read it. With active read as TRIM_STATUS, a second upload
       into the requested set (about 94 ms for 64 KiB) was overtaken by the sequence at
       entry 24 of the next pass.
     - medium
     - A set may be written only when it is neither the requested set nor the set in
       TRIM_STATUS. After a flip the host writes no set and no flip until TRIM_STATUS
       equals the request.
     - The rule in ``interface.rst`` and in ``murphi/trim_sets.m``. Top-level
       ``trim_host_rule`` (upload, flip, wait, upload the other set while the sequence
       runs) and the upload into the free set in ``trim_flip_pass``.

Found by the second release's scenarios
---------------------------------------

These faults were found by the top-level scenarios of the second release, after its
review, and were fixed in the RTL before the release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - PHY_RESET held phy_reset_n low from its write until a write of 0. A PHY in reset
       passes no frame, so the request that would clear it never reached the image, and
       the host lost the board until a clk_host reset.
     - medium
     - A write of 1 arms one self-timed pulse of 10 ms (PHY_RESET_CYCLES), which starts 64
       clk_host cycles after the write's reply has left the MAC. Writes of 0 and writes
       during a pulse are ignored (commit dde5bc3).
     - Top-level ``rgmii_phy_reset``: phy_reset_n falls within 5 µs of the reply, rises by
       itself, and the requests after it are answered at the first try. ``mdio`` checks
       the pulse length and that PHY_RESET reads 0 after it.
   * - S-2
     - The reference monitor keeps its own reset across a clk_host reset, and its loss
       pulse reached the REF_LOSSES counter directly. A reference loss during a clk_host
       reset was counted by a port whose logic was in reset, which the reset guard flags.
     - low
     - The loss pulse passes the same mask as the pulses of ``pulse_sync``, during a
       clk_host reset and for the three cycles after it (commit 931744c).
     - Top-level ``ref_loss_host_reset`` (clk_host resets in the outage, in the 100 µs hold
       and before a second stop), under the reset guard of every scenario.
   * - S-3
     - A run write of 1 made while STATUS running still read 1 was counted as a new start,
       because the start was judged from clk_host's own run bit. The counters and the
       sequence position were cleared before the sequencer had stopped, so the pass could
       go on from the wrong entry or on the request instead of its own set.
     - medium
     - A start is new only while STATUS running reads 0 in the cycle that sets run, the
       same bit and cycle as the stopped flag of the configuration snapshot. Otherwise the
       pass goes on with its set (commit e13b5ff).
     - Top-level ``trim_stop_start`` (restarts 10 µs into windows 3 and 5) and
       ``trim_restart_sweep`` (a start at every clk_host cycle from the clear until
       STATUS running falls). ``trim_restart_mid_pass`` and
       ``trim_follow_only_stopped_snapshot`` in ``tb/unit/sequencer``.

Third release
-------------

The trims in service and the board bring-up of the third release were reviewed in the same
way, against the requirements, the plan and the project's documents. The fixes are in
``interface.rst`` (Adjustable delays, Test-mode registers) and ``specification.rst`` (Test
modes and the output stage). The top-level scenarios named here run on the backdoor.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - Meters that count clk_ref, RXC and clk_osc in their own domains load each of those
       nets with about 32 flip-flops. nextpnr then promotes clk_ref and the RXC pin net to
       globals 4 and 5 ahead of clk_sdram and clk_host, and clk_rx and clk_dp find no
       global below 8. A counter on clk_link makes it a fabric clock below 8 as well, and a
       clk_osc meter gated through PLL_B always reads 25,000 kHz.
     - high
     - No meter loads a clock net outside globals 4 to 7. clk_ref is measured by sampling
       its divider in clk_host, clk_rx, clk_dp and clk_sdram count on their own globals,
       and clk_osc is measured against clk_ref. clk_link is not metered, and the two DCSC
       selects are reported instead.
     - The global plan check of every routed design. Top-level ``bringup_meters``: the
       reference, the oscillator and RXC held 1,500, -1,000 and 800 ppm off, every meter
       read against the periods the testbench measures, through a reset of each domain
       and a reference loss (selects on the backup, clk_dp read as the backup, clk_ref and
       clk_osc falling to 0), with the planted ``meter_nominal_planted``. Top-level
       ``bringup_meters_drift``: nine gates on drifting
       clocks, each reading against the edges of its own gate, with a step of the
       reference and RXC in the middle (planted ``meter_gate_planted``). The host tool's
       ``meters`` command in ``host-tool-full``.
   * - DR-17
     - The receive delays are stepped by requests that arrive through them. After some
       tens of taps every frame fails its FCS, the request that would step back never
       arrives, and only a power cycle reloads the cell. The transmit delay does the same
       to every reply. A DQ step while the prefetch runs corrupts template, law and trim
       words that nothing checks.
     - high
     - TXC and RX move only as a timed trial that the image ends by itself at the built
       value, keeping the trial's counts. DQ steps are refused unless the sequence is
       stopped, the SDRAM host port is idle and the self-test is not running, and trigger
       steps unless the sequence is stopped.
     - ``tb/unit/delays`` (``refusals``, ``trial_txc``, ``trial_rx``, with the planted
       ``dq_port_ignored``, ``no_restore`` and ``jump_back``). Top-level
       ``bringup_delay_refusals``: DQ and TRIGGER targets and reloads refused while the
       sequence runs and its windows still checked, DQ refused during the self-test, and a
       TXC trial that ends at the built value with a second trial refused. Top-level
       ``bringup_trial_resets``: TXC and RX trials counting ARP exchanges through the PHY
       model, ending by themselves and cut by every reset (planted
       ``trial_reload_planted``). ``host-tool-full``: an RX trial at 127 taps through the
       PHY model that ends by itself, with the link working after it. No transmit trial
       far outside the window is run, because the PHY model then reports TXD setup errors
       as failures.
   * - DR-18
     - A link test pattern that only holds hv_enable low lets a start go on. The pattern
       overwrites the control frames while events count as sent, and after the test events
       fire with multiplexer selects that no front end received. During a reference loss
       the pattern runs on from the backup clock and can raise a pulser enable.
     - high
     - The pattern is a force source of the output stage below the field reset, so
       reference loss, interlock and watchdog still give the safe frame, and they end the
       mode. A start is refused while the pattern runs, and leaving the pattern clears
       readiness as the field reset does.
     - Top-level ``bringup_pattern``: PRBS-7 and the 1, 0, 0, 1 strobe checked on every line
       of every connector, a start refused during the pattern, safe frames within the
       specification's times after a reference loss, an interlock opening and a watchdog
       trip during it, a reset of each domain during it, and a run after it in which every
       event's control frames reach every connector before its window. The planted
       ``pattern_inhibit_planted`` holds the start inhibit low and must see a start taken.
   * - DR-19
     - An SDRAM write was answered once ``sdram_ctrl`` had taken its last burst, not once
       the burst was written, and a clk_sdram reset drops queued words while the request
       still ends with status 0. PLL_C losing lock during request 77 of a trim upload loses
       up to 64 words, the host flips on a done reply, and entries 616 and 617 fire with
       the trims of an older pass.
     - medium
     - A write reply with status 0 is sent only after a one-word read of the request's last
       address, issued behind the last burst, has returned. An SDRAM request during which
       a clk_sdram reset is seen ends with status 0x06 and no data, and the host sends it
       again as a new request once STATUS reads sdram_ready.
     - Top-level ``trim_upload_sdram_reset`` (resets 2 to 32 clk_host cycles after the last
       word of four upload requests, every event of the next passes against the uploaded
       set) and ``sdram_reset_host_requests`` (a read and a write cut, the cached 0x06 on
       a repeat). ``write_reply_planted`` in ``make release`` runs the first on a copy of
       the RTL with release 1.1's reply rule and must fail.
   * - DR-20
     - Every DELAYF reloads its built value at its domain's reset while the tap count sits
       in a clk_host register. A reference dip during a trigger scan reloads the cell from
       40 to 85 taps while the register still reads 40, and every later point of the scan
       is 45 taps off.
     - medium
     - Each cell and its count are reloaded together by a reset of any domain through one
       LOADN. A reload counter per delay is readable, and a scan checks it at every step.
     - ``tb/unit/delays`` reset scenarios with the planted ``count_kept`` and
       ``short_reset_missed``. Top-level ``bringup_delay_resets``: TRIGGER and DQ moved
       before a reset of each domain, each followed by every cell and its count at the
       built value and every reload count one higher. Top-level ``bringup_step_resets``: a
       reset of each domain and a reference loss in the middle of a DQ and of a TRIGGER
       step, the same checks, and T_LAT at both ends of the trigger launch range after each
       (planted ``step_reload_planted``). ``host-tool-full``: a clk_rx reset in the middle
       of a DQ scan, which the tool reports and restarts, with every DQ cell and the
       trigger cell equal to their counts afterwards.

Found in release 1.2
--------------------

These faults were found in release 1.2 after its layout and were repaired for a new
layout. Each case named here fails on release 1.2's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - A force that began after the next event had settled left it READY. A trigger
       during a watchdog trip fired it into the forced output stage, and after an
       interlock opening it fired without its control frames sent again.
     - high
     - A READY event returns to its control frames when a force is seen, and no fire is
       decided while the force is seen. A fire decided before the force goes ahead.
     - ``force_after_ready_resends`` in ``tb/unit/sequencer`` (planted
       ``ready_force_kept`` and ``fire_force_ignored``), top-level
       ``ownership_interlock_after_ready``, ``ownership_watchdog_after_ready`` and
       ``watchdog_trip``, ``murphi/ownership.m`` (variant 8).
   * - DR-22
     - The receive parser's header byte ranges were cleared only at their own last byte.
       A frame that ended or was cut inside the IPv4 header or the UDP pseudo header
       carried its range into the next frame, whose checksum then failed, so a good
       request after a runt or a clk_rx reset was dropped.
     - medium
     - The four ranges are cleared before the next frame's first byte (at the end marker
       and at a FIFO clear since DR-25).
     - ``runt_then_read`` and ``rx_reset_in_header`` in ``tb/unit/host_proto``, top-level
       ``ethernet_runt_read`` and ``rx_stop_in_header``.
   * - DR-23
     - The law, trim and template requests of one preparation read their bases from the
       live configuration copy, which changes between windows, so one event could play
       templates from two bases. The residual limit came from the copy at the engine start.
     - medium
     - LAW_BASE, TEMPLATE_BASE, TRIM_BASE and the residual limit are registered at the
       preparation's allocation.
     - ``seq_bases_taken_at_allocation`` in ``tb/unit/sequencer`` (planted
       ``template_base_live``, ``trim_base_live``, ``limit_fixed``), top-level
       ``template_base_switch``.
   * - DR-24
     - The routed SDRAM budget took the SDRAM clock phase from a constant and the read
       capture cycle from the DQ cells' edge alone, so a build with another phase or
       CAPTURE_CYCLES would have been checked against the wrong figures.
     - medium
     - ``flow/io_figures.py`` reads the phase from the sdram_clk ODDRX1F and the capture
       cycle from the CAPTURE_CYCLES attribute and the DQ capture edge, and stops on a
       difference from the budget's settings.
     - ``tests/flow/test_io_figures.py`` (the clock at 0 degrees, capture cycles 4 on the
       falling edge and seven more bad designs must fail).

Found in release 1.2.1
----------------------

This fault was found in release 1.2.1 after its layout and was repaired for a new layout.
Each case named here fails on release 1.2.1's RTL (commit e9a6fcc).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-25
     - A frame that ended or was cut one byte before the end of its UDP datagram left
       the parser's last-byte and past-header flags set. The UDP sum of the next frame
       took its first byte from them after the sum had been reset, so the next request
       with a UDP checksum was dropped. A UDP range still open at the first byte also
       overrode the clears made there.
     - medium
     - Every flag of a frame, its byte ranges and its byte window are cleared at its end
       marker and at a FIFO clear, so the first byte of a frame finds them clear.
     - ``datagram_end_cut_then_read`` in ``tb/unit/host_proto``, top-level
       ``ethernet_runt_datagram_end`` and ``rx_stop_datagram_end``.
