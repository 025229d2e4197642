Release simulation checks
=========================

The requirements' release list asks for four simulation results beyond CI: the full-rate
run of a 1,024-law sequence in Verilator, 90% line coverage of the RTL by the testbench,
the smoke test passing on the synthesized netlist, and a short four-state run in Icarus
with no unknown control output after reset. Each is a make target in ``flow/release.mk``,
run outside CI, with its builds and logs in ``build/release/``. The bring-up release adds
the host tool's session against the top level, whose logs stay in ``build/tb/``.

============================ ================================================= =====================================
Target                       Passes when                                       Fails on
============================ ================================================= =====================================
``make coverage``            merged line coverage of ``rtl/*.sv`` is 90% or  a bench that writes no coverage, an
                             more                                              unparsed trace line, a module with
                                                                               procedural code and no line points
``make netlist-smoke``       the ``short`` scenario closes with no failure on  a missing net or cell file, a model
                             the netlist                                       outside its supported configuration
``make xcheck``              no sampled control pin is X or Z after its        a pin never sampled, fewer than two
                             domain's reset, and two events fire               events, a time-out
``make full-rate``           1,024 windows at 20,000 events/s, no underrun or  a missing window, a window or payload
                             overrun, sampled windows bit-exact                that differs, a time-out
``make full-rate-host``      three passes and 32 events with every trim set    an error reply, a delay set or window
                             uploaded over RGMII, every event's delays equal   that differs, no event prepared
                             to the model, no underrun or overrun              during host traffic, a time-out
``make host-tool``           the host tool's full session against the top      a tool run with the wrong exit code
                             level closes with no failure, and its planted     or output, a testbench check, no
                             run fails its DQ edge check                       bridge port, no result, a time-out
============================ ================================================= =====================================

Every target needs ``verilator``, ``verilator_coverage``, ``iverilog``, ``vvp``, ``yosys`` and
``python3`` on the path and stops with a message when one is missing. A run ends with the
testbench line ``<N> passed, <M> failed``, and the target fails unless it reads a line with
no failure. A time-out is the ``timeout`` limit of the recipe (30 to 60 minutes) or the
testbench's own simulated-time limit.

Line coverage
-------------

The top-level testbench is built once with ``--coverage-line`` and runs every scenario that
``make -C tb ci`` runs (17 of them, read from ``TOP_TESTS`` in ``tb/Makefile``),
``RELEASE_JOBS`` at a time (six by default). The engine and pair unit benches are
built and run the same way, because they take seconds. ``flow/release/coverage.vlt``
switches coverage off in ``tb/`` and ``sim/``, and the report counts only ``rtl/*.sv``. The
unit directories under ``tb/unit/*/`` are not included, because their ``run.sh`` scripts build
their own benches with their own flags.

The benches link ``flow/release/coverage_main.cpp`` instead of Verilator's generated main.
A failing scenario ends in ``$fatal``, which exits without reaching the coverage write of
the generated main, so the write is also registered as an exit callback. The report lists
the closing line of every run, and it fails when a run did not pass or wrote no closing
line, so the figure counts passing scenarios only (``tests/flow/test_coverage_report.py``
feeds it a failing run).

``verilator_coverage`` merges the runs and writes an lcov trace, and
``flow/release/coverage_report.py`` sums it per file. A line counts once however many
instances or benches reach it. The report lists every file, the total against the bar and
the least-covered files. A file without line points must be explained: it either has no
procedural code, or no other RTL file instantiates it.

In release run E of 2026-12-22 (commit f1c36d6, ``runs/2026-12-22-release-e.md``)
``make coverage`` passed at 97.7% of 3,269 lines, with all 87 top-level scenarios and both
unit benches passing, in 1,199 s beside the rest of the release run. The table below is the first
release's run. ``make coverage`` ran then on commit d9f2116 and passed at 90.8% (2,111 of 2,324 lines).
The target took 17 min 29 s, of which the builds with two jobs took most and the 19 runs
took 102 s. Every run closed with no failure (1,116 checks in the engine bench, 590 in
``ownership_reset_at_fire``, 5 to 367 in the other scenarios).

========================= ======= ======== ========
File                      Lines   Covered  Percent
========================= ======= ======== ========
``flash_ctrl.sv``         175     65       37.1%
``encoder_counter.sv``    31      22       71.0%
``link_tx.sv``            70      55       78.6%
``eth_rx.sv``             50      41       82.0%
``tx_monitor.sv``         77      66       85.7%
``host_regs.sv``          135     121      89.6%
``ref_monitor.sv``        56      51       91.1%
``host_proto.sv``         225     205      91.1%
``eth_tx.sv``             138     133      96.4%
``event_sequencer.sv``    249     241      96.8%
``host_rx.sv``            168     164      97.6%
``sdram_ctrl.sv``         308     305      99.0%
15 other files            642     642      100.0%
total                     2,324   2,111    90.8%
========================= ======= ======== ========

The margin is small, and the files at the top of the table are those that no top-level
scenario drives: no scenario sends a flash command, moves an encoder or arms the monitor.
``clock_gen.sv`` has no procedural lines. ``event_toggle.sv`` has none either in the
report, because no RTL file instantiates it.

Netlist smoke test
------------------

The netlist is ``synth_ecp5`` of the whole design (``GOLDEN=0``), flattened and written with
``write_verilog -noattr`` to ``build/release/netlist/diorite_top.v``. The testbench
``tb/release/tb_netlist.sv`` runs the ``short`` scenario of the top-level testbench on the
same board models and checks the windows with the same ``frontend_checker`` against
``tests/cases/top_short``: every window, silent event, control payload and T_LAT, then the
counters.

Cells are simulated as follows:

====================================== ===============================================================
Cells                                  Model
====================================== ===============================================================
LUT4, TRELLIS_FF, CCU2C,               yosys's ``ecp5/cells_sim.v``, read in place from
TRELLIS_DPR16X4                        ``yosys-config --datdir`` with ``NO_INCLUDES`` defined, because
                                       the file and its ``common_sim.vh`` both include the flip-flop
                                       and I/O wrappers
EHXPLLL, DCSC, ODDRX1F, IDDRX1F,       the project's own models in ``sim/primitives/``
USRMCLK
DP16KD, MULT18X18D, TRELLIS_IO         ``tb/release/netlist_cells.v``
====================================== ===============================================================

yosys's DP16KD is a black box, it has no MULT18X18D model, and its TRELLIS_IO compares
its T input with ``1'bz``, which Verilator 5.046 does not support. The project's own DP16KD
model covers only the 18-bit normal mode of the cells that the RTL instantiates, while the
netlist also holds 67 inferred 18-bit cells in read-before-write mode with an asynchronous
reset and one 36-bit ROM (the seed table of the delay engine), so
``tb/release/netlist_cells.v`` models those modes and stops on any other. It reads INITVAL
with 18-bit slot i at bits 20(i mod 16) to 20(i mod 16)+17 of ``INITVAL_(i/16)``, and a
36-bit word j as slots 2j (low) and 2j+1. MULT18X18D is modelled without its input and
output registers, as synth_ecp5 leaves all 116 of them. A wrong INITVAL layout would corrupt every delay of the
run, so the bit-exact windows also check the ROM contents. Verilator reports the second
DP16KD and TRELLIS_IO declarations (in ``cells_sim.v``) as MODDUP and keeps the first.

The testbench writes the configuration through the register bus between ``u_host_proto``
and ``u_host_regs``, as the backdoor scenarios of the top-level testbench do. Two changes
were needed for the netlist:

- No net carries the name ``reg_write`` after plain synthesis. The netlist for this test is therefore synthesized with ``keep`` on the four bus
  nets of the top (``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``). On commit
  9780b8e it has 32,349 flip-flops and 14,098 LUT4 against 32,347 and 14,069 without the
  ``keep``, with the same 4,575 CCU2C, 101 DP16KD, 116 MULT18X18D, 136 TRELLIS_DPR16X4 and
  I/O cells.
- A net can keep several names, and cells read whichever name ``write_verilog`` chose for
  each bit. ``flow/release/netlist_bus.py`` finds every name that is an exact alias of a bus
  net and writes a force for each into ``build/release/netlist/bus.svh``.

``make netlist-smoke`` ran once on commit 9780b8e and passed with ``200 passed, 0 failed``,
as many checks as the ``short`` scenario makes on the RTL: five windows and one silent
event on each connector, all compared with the model's vectors, and the counters read back
through the netlist's own register file. It simulated 491.4 µs. The target took 19 min 9 s,
of which synthesis took 4 min (243.7 s in its log) and the Verilator build of the 24 MB
netlist with three jobs and the run the rest. The bad-input run below reuses the build and
took 183 s.

Four-state run
--------------

``tb/release/tb_xcheck.sv`` runs the real top in Icarus 13: power-up and resets,
configuration of the ``top_short`` register list through the register bus, run set, and
two triggers at 20,000 events/s. It then reads EVENTS_FIRED, which must be 2. The control
pins below are sampled 1 ns after every edge of their domain's clock, from the first time
that domain's reset reads 0, and every sample must be 0 or 1.

=========================== ============================= ================================
Pins                        Sampled on                    Released by
=========================== ============================= ================================
``fe_*_strobe``,            both edges of clk_dp and      ``rst_dp``
``fe_*_clk``                clk_link
``sdram_clk``, ``cke``,     both edges of clk_sdram       ``rst_sdram``
``cs_n``, ``ras_n``,
``cas_n``, ``we_n``
``flash_cs_n``,             both edges of clk_host        ``rst_host`` and ``rst_osc``
``rgmii_tx_ctl``,
``phy_reset_n``,
``hv_enable``, ``led``
=========================== ============================= ================================

Icarus reads every RTL file as written. Five constructs of the RTL used to stop it, and
were rewritten in the source:

================================= ================================================ ==========================
Where                             Icarus message                                   Rewritten as
================================= ================================================ ==========================
``rtl/link_tx.sv``, CRC masks     ``sorry: packed array parameters are not         one flat vector, mask of
                                  supported yet``                                  CRC bit j at [80*j +: 80]
``rtl/eth_rx.sv``,                ``error: This assignment requires an explicit    ``if``/``else`` on the
``rtl/host_proto.sv``,            cast``, for an enum state assigned from a        condition
``rtl/flash_ctrl.sv``,            conditional of two of its values
``rtl/sdram_ctrl.sv``
================================= ================================================ ==========================

Each of the five modules was proved equivalent to its previous source (commit e2607fa)
with yosys (``equiv_make``, ``equiv_simple -seq 5``, ``equiv_induct``, every ``$equiv``
cell proven). Icarus still prints ``sorry: constant selects in always_* processes`` for
lines in ``host_regs``, ``focal_law_engine``, ``flash_ctrl`` and ``sdram_ctrl``, which only
widens the sensitivity of those processes, and the target leaves that message out of the
errors it lists.

The board's SDRAM model does not compile in Icarus (``inside`` at
``tb/models/sdram_model.sv:252`` and ``:377``, and its associative arrays), so the run uses
``tb/release/sdram_responder.sv``. It decodes the same commands, returns read data with the
same CAS latency, burst order and 4.9 ns board delay, and drives X between tOH and tAC as
the board model does. It has no timing checks.

``make xcheck`` ran on commit 961c295, the first with the RTL read as written, in 7 min 7 s
(426.7 s) with 286.9 µs simulated (configuration at 112.4 µs, triggers from 191.6 µs). It
passed with 42 checks:

================================ ============ =========
Pins                             Samples each Unknown
================================ ============ =========
strobes and forwarded clocks     70,555       0
SDRAM clock and command pins     73,690       0
flash, RGMII, PHY, HV, LED       69,165       0
================================ ============ =========

The run on commit 4209cf7, with four modules as their yosys elaboration, had passed with the
same 42 checks (70,264, 73,496 and 68,983 samples).

The first attempt, on the working tree before that commit, found ``sdram_ras_n``,
``sdram_cas_n`` and ``sdram_we_n`` unknown from 139 µs on and no event fired. The cause was
the responder, not the design. A READ replaced the burst before it outright, so the last
two words of every 8-word burst of the law record read as Z. Word 14 (the template
numbers of slots 2 and 3) is one of them, so the next prefetch address was unknown, and
the multiplexers of the elaborated ``sdram_ctrl`` carried it onto the command pins. The responder now cuts the earlier burst
only from the new burst's first data slot, as the board model does, and the run passes.

Full-rate run
-------------

``python3 -m model.gen_full_rate`` writes the vectors into
``build/release/full_rate/cases/`` from seed 20240627 (the model seed plus 16). The set has
1,024 distinct laws drawn like the model's random laws (pitch 0.3 to 1.2 mm, 1.48 to
6.3 mm/µs, depth 2 to 150 mm, steering within 70 degrees, one in five a virtual source),
each kept only if the engine accepts it with the set's calibration, so no event is silent.
Each law names four different templates from a pool of 32 (tone bursts and band-limited
noise up to 5 MHz), so every event loads four templates that differ from those of most
neighbours. The sequence table holds 1,024 distinct law numbers.

================= ===================================================================
File              Lines
================= ===================================================================
meta.hex          register writes, SDRAM words, events (1,024), compared windows
registers.hex     as in ``top_short``, with SEQ_LENGTH 1,024
sdram.hex         as in ``top_short``
controls.hex      per event: one line (bit 0 silent), then the four control payloads
windows.hex       per compared event: its number, then 1,875 lines as in ``events.hex``
================= ===================================================================

The generator compares windows 0 to 15 and every 64th (31 windows), and ``--first`` and
``--every`` change that. ``tb/release/tb_full_rate.sv`` configures the top through the same
backdoor as the top-level testbench (``tb/top/backdoor.svh``), starts the triggers at
2,500 reference cycles once event 0 has settled, and stops after 1,024.

Since the second release ``make full-rate`` writes the set with ``--trims``
(``test_vectors.rst``, "Full-rate set with trims"): both trim sets in SDRAM, set 0 enabled
at the start, two passes of the sequence (2,048 events), and windows 0 to 15 of each pass
and every 64th compared (62 windows). At event 512 of every pass but the last, the bench
checks that TRIM_STATUS shows the pass's set and writes the next pass's TRIM_CONTROL, so
the set changes at every pass boundary. After the last window TRIM_STATUS must show the
last pass's set. Without a fifth line in ``meta.hex`` the bench runs the first release's
set as before. The run with trims has not been made yet. The figures below are those of
the first release's set.
``tb/release/full_rate_checker.sv`` decodes the four connectors with ``link_decoder`` and
checks on each:

- every control payload against ``controls.hex``, and event numbers in steps of one
- a window of exactly 1,875 consecutive enabled frames after each control frame, starting
  T_LAT after a trigger capture, with no control frame or stretch inside
- every frame of the compared windows bit for bit

At the end EVENTS_FIRED must be 1,024 and UNDERRUNS, OVERRUNS, REJECTS and ABORTS zero.
``make full-rate FULL_RATE_EVENTS=N`` stops after N events, and ``FULL_RATE_FLAGS`` passes
plusargs (``+period=`` sets the trigger period in reference cycles).

``make full-rate`` ran once on commit 9780b8e and passed with all 1,024 events:

=============================== ====================================
Figure                          Value
=============================== ====================================
windows on every connector      1,024 of 1,024
windows compared bit for bit    31 on each connector
control payloads compared       1,024 on each connector
UNDERRUNS, OVERRUNS             0, 0
EVENTS_FIRED                    1,024
closing line                    ``4234 passed, 0 failed``
simulated time                  51.524 ms (triggers from 288.0 µs)
wall-clock time of the run      434 s
wall-clock time of the target   606 s, with vector generation and a
                                two-job Verilator build
=============================== ====================================

At about 8.4 s of wall-clock time per simulated millisecond the run stays well below the
40-minute mark, so the full 1,024 events are the default.

Full-rate run with host uploads
-------------------------------

``make full-rate-host`` plays the full-rate sequence with the trims in service. Its set
comes from ``python3 -m model.gen_full_rate --host`` (``test_vectors.rst``, "Full-rate
set with host uploads"). ``tb/release/tb_full_rate_host.sv`` reaches the image only
through its pins, with the RGMII host and PHY models of the top-level testbench, the
SDRAM model and the four connector decoders. The bench:

- opens a session, writes the registers and the SDRAM image (81,920 words of templates
  and laws, 1,088 requests) through the register protocol, uploads set 0 with the
  sequence stopped and waits for TRIM_STATUS to follow
- starts the sequence and the triggers at 2,500 reference cycles
- in every pass waits until TRIM_STATUS shows the pass's set, uploads the next pass's
  trims into the other set as 128 SDRAM writes of 256 words, writes TRIM_CONTROL and
  polls TRIM_STATUS every 100 µs, as the host rule of ``interface.rst`` says
- in pass 1 arms the monitor and reads the capture of one event (32 start samples and
  32,768 samples) through MONITOR_CHANNEL, MONITOR_START and MONITOR_SAMPLES

It checks:

- the delay set of every event in all 16 channel pairs (word, gain and slot of 32
  channels) at the decision that fires it, against the model's delays for the upload
  that the event's pass plays
- the connector checks of the full-rate run, with windows 0 to 15 of every pass and every
  64th compared bit for bit (109 windows), so the first windows on each new set are
  compared
- the monitor capture against the model's window of the captured event, which must be
  one of the compared windows
- status 0 in every reply, EVENTS_FIRED 3,104, zero UNDERRUNS, OVERRUNS, REJECTS and
  ABORTS, no FCS, format or gap error at the host model and no PHY timing error
- at least one event prepared while the SDRAM controller granted host jobs

A write answered with status 0x06 is sent again once STATUS sdram_ready reads 1, as the
host does, but it still fails the run, because nothing resets clk_sdram here.
``tb/release/prefetch_lead.sv`` is bound into ``event_sequencer`` in both full-rate
benches and gives the prefetch lead of ``interface.rst`` ("Main board software"). Events 0
and 1 are left out, because they are prepared before the bench starts the triggers. The
target fails if no event was prepared during host traffic, and ``make full-rate`` fails
if it reports no lead. The figures are in ``interface.rst``.

The bench of commit e58e095 ran the 3,104 events once from its built binary
(``runs/2026-12-21-full-rate-host.md``) and passed:

=============================== ==============================================
Figure                          Value
=============================== ==============================================
windows on every connector      3,104 of 3,104, 109 compared bit for bit
delay sets equal to the model   3,104 events on all 32 channels
uploads                         4 (one stopped, three at full load)
host requests                   1,600 SDRAM writes, 3,619 frames, 3 resent
                                after the 40 µs retry time, no error reply
events prepared during host     154
traffic
closing line                    ``16000 passed, 0 failed``
simulated time                  163.383 ms
wall-clock time of the run      2,401 s, with the load average near 25
=============================== ==============================================

The build takes about 4 minutes with four jobs. That run still counted events 0 and 1 in
the prefetch lead, which the bench no longer does.

Host tool session
-----------------

``make host-tool`` runs ``make -C tb host-tool-full``, which builds the top-level testbench
if needed and runs ``tools/bridge_run.py`` twice (``host_tool.rst``, Top-level testbench).
The full session drives the tool's own commands through the UDP bridge and the RGMII pins,
and its planted run scans DQ with the SDRAM model's own read window, where the edge check
must fail. Each run writes a result file in ``build/tb/results/``, and the target fails
unless both read passes with no failure. The planted run's result reads ``1 passed`` only
when it failed with its message. The session's ``FAIL`` lines and closing line are printed
at the end. The simulation's own limit is 200 ms of device time, and ``tb/run.sh`` stops the
full session after 60 minutes and the planted run after 15.

``make host-tool`` ran once on commit d125c10, with the top-level testbench already built,
in 11 min 46 s on the shared machine. Both runs passed:

=================== ====================================================================
Run                 Result
=================== ====================================================================
host_tool_full      ``43 passed, 0 failed`` (the testbench's own 53 checks among them),
                    304 s of session
host_tool_planted   failed as it must, window 0 to 127 against 41 to 127, 130 s
=================== ====================================================================

The first run of the session on the merged design (commit e149345) failed all five meter
checks, because the runner compared the readings with the kHz figures and not with the
1/50 of them that the testbench's shorter gates give. The runner now scales them.

Bad inputs
----------

Each target was run once more on a bad input and failed as it should:

======================= ============================================== ==========================================
Target                  Bad input                                      Outcome
======================= ============================================== ==========================================
``coverage``            ``COVERAGE_TESTS="short no_such_test"``,       75.7% of 2,324 lines, ``fails the 90%
                        no unit benches                                bar``, exit 2. The unknown scenario ended
                                                                       in ``$fatal`` and its lines were still
                                                                       written, with ``0 passed, 1 failed`` in
                                                                       the report
``netlist-smoke``       ``top_short`` events with one sample of event  ``window of event 2, 1 frames differ``,
                        2 changed (line 5,000 of ``events.hex``)       ``198 passed, 2 failed``, exit 2
``xcheck``              ``XCHECK_FLAGS=+float_interlock``, the         ``hv_enable`` unknown on 38,788 of 69,165
                        interlock pin left at Z                        samples from 131.7 µs, ``41 passed,
                                                                       1 failed``, exit 2
``full-rate``           ``FULL_RATE_EVENTS=16``,                       OVERRUNS 8, EVENTS_FIRED 8, 8 of 16
                        ``FULL_RATE_FLAGS=+period=1800`` (36 µs, less  windows, ``78 passed, 4 failed``, exit 2
                        than a window)
``full-rate-host``      ``--host --plant --events 1100``: one word of  event 1,029 channel 11 word 11,064 against
                        upload 1 (entry 5, position 7) one step above  11,063, its window 76 frames off on
                        the trims of the expected files                connector B, ``5723 passed, 3 failed``,
                                                                       exit 1 (commit e58e095)
``host-tool``           ``TOP_BIN=top/no_such_bench``, a testbench     both runs ``0 passed, 1 failed``,
                        that does not exist                            ``host_tool_full: 0 passed, 1 failed``,
                                                                       exit 2 (commit cf98e07)
======================= ============================================== ==========================================

The coverage and four-state bad inputs ran on the same commits as their good runs, the
four-state one on 961c295 again. The netlist and full-rate bad inputs ran on commit
9780b8e.

Not checked
-----------

- Coverage counts lines only, not toggles or branches, and leaves out the unit directories
  under ``tb/unit/*/``.
- ``rtl/event_toggle.sv`` is not instantiated by any RTL file, so neither coverage nor the
  other runs exercise it.
- The netlist runs the ``short`` scenario only, in zero delay, and is the synthesis with
  the four bus nets kept, not the exact ``make synth`` netlist. The routed netlist is not
  simulated.
- The four-state run covers reset, configuration and two events through the register bus.
  The RGMII receive path stays idle and the clk_dp, reference-loss and interlock resets are
  not applied after power-up. Every module runs as source, where Icarus treats an unknown
  ``if`` condition as false. With the interlock pin floating, for example, only
  ``hv_enable`` went unknown, while the strobes stayed known and both events fired.
- The full-rate run compares 31 of the 1,024 windows bit for bit and every payload.
  Template loads are not counted on their own, and a skipped load would show only in a
  compared window whose bank held a different template. No host traffic runs during the
  sequence of ``make full-rate``. ``make full-rate-host`` adds it, but compares 109 of
  3,104 windows and checks the other events by their delay sets alone.
- Each target was run once, on an export of its commit (``git archive``), on the 15-core
  build machine with at most six jobs of these checks at a time and other runs sharing it.
  The four-state runs of 961c295 ran in a checkout whose RTL and flow matched that commit,
  with documents still being edited.

Release 1.0
-----------

``make release`` ran every target above side by side with ``make full`` on a clean clone
of commit 7fd877f (``runs/2026-12-20-release-c.md``). Every simulation check passed. The
first release run, on commit 91b91a2, gave the same simulation results
(``runs/2026-12-20-release-a.md``).

=================== ============================================================ ======
Target              Result                                                       Time s
=================== ============================================================ ======
``coverage``        top-level testbench alone 97.2% of 2,479 lines (51            1,048
                    scenarios), 97.3% merged with the engine and pair benches
``netlist-smoke``   ``short`` on the netlist, 200 passed, 0 failed               790
``xcheck``          42 passed, 0 failed, no unknown control output               292
``full-rate``       1,024 windows on each connector, 4,234 passed, 0 failed      634
``model``           every model and broken-rule variant as expected              237
=================== ============================================================ ======

Only ``link_tx.sv`` stays below 80% (78.6%). Its uncovered lines are the two constant
functions that build the CRC matrix while the design is elaborated, so no simulation
executes them. The flash controller, the encoders and the transmit monitor are now
reached from the top level (``flash_ctrl.sv`` 91.5%), and ``rtl/event_toggle.sv`` no
longer exists.
