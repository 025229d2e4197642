ROOT  := $(abspath ..)
BUILD := $(ROOT)/build/tb
CASES := $(ROOT)/tests/cases

VERILATOR := verilator
WAIVERS   := -Wno-fatal -Wno-ZERODLY -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-UNUSEDSIGNAL \
             -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD
VFLAGS    := --binary --timing --timescale 1ns/1ps -O2 -CFLAGS -O2 --build-jobs 4 $(WAIVERS) \
             -I$(ROOT)/rtl -I$(ROOT)/rtl/generated -I$(ROOT)/tb/top
RUN       := $(ROOT)/tb/run.sh
TOP_BUILD_JOBS ?= 12
CI_JOBS        ?= 10

# SOURCES
PACKAGES   := $(ROOT)/rtl/diorite_pkg.sv $(wildcard $(ROOT)/rtl/eth_pkg.sv)
RTL        := $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard $(ROOT)/rtl/*.sv))
PRIMITIVES := $(wildcard $(ROOT)/sim/primitives/*.v)
MODELS     := $(filter-out %/tb_link_decoder.sv %/tb_sdram_model.sv,$(wildcard $(ROOT)/tb/models/*.sv))
ENGINE_RTL := $(ROOT)/rtl/diorite_pkg.sv $(wildcard $(ROOT)/rtl/focal_law_*.sv)
PAIR_RTL   := $(ROOT)/rtl/diorite_pkg.sv $(ROOT)/rtl/channel_pair.sv $(wildcard $(ROOT)/rtl/channel_pair_*.sv) \
              $(ROOT)/rtl/template_replica.sv

# Every scenario that the top-level bench registers with `SCENARIO.
SCENARIO_NAME := s/^ *`SCENARIO("\([a-z0-9_]*\)".*/\1/p
# host_tool serves the host tool through its bridge and runs only under tools/bridge_run.py.
TOP_TESTS     := $(filter-out host_tool,$(shell sed -n '$(SCENARIO_NAME)' $(ROOT)/tb/top/tb_top.sv $(ROOT)/tb/top/*.svh))
UNIT_BENCHES := $(notdir $(patsubst %/run.sh,%,$(wildcard $(ROOT)/tb/unit/*/run.sh)))
SDRAM_PLANTS := init trcd trp tras twr trfc refresh data_hold select_hold

.PHONY: all ci engine pair decoder sdram top build-top units host-tool host-tool-full clean
all: ci

# BUILDS
$(BUILD)/engine/Vtb_focal_law_engine: $(ENGINE_RTL) $(ROOT)/tb/unit/tb_focal_law_engine.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_focal_law_engine -Mdir $(BUILD)/engine $^ >$(BUILD)/engine.build.log 2>&1 \
	  || (rm -f $@; tail -n 30 $(BUILD)/engine.build.log; false)

$(BUILD)/pair/Vtb_channel_pair: $(PAIR_RTL) $(ROOT)/tb/unit/tb_channel_pair.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_channel_pair -Mdir $(BUILD)/pair $^ >$(BUILD)/pair.build.log 2>&1 \
	  || (rm -f $@; tail -n 30 $(BUILD)/pair.build.log; false)

$(BUILD)/decoder/Vtb_link_decoder: $(ROOT)/tb/models/link_source.sv $(ROOT)/tb/models/link_decoder.sv $(ROOT)/tb/models/tb_link_decoder.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_link_decoder -Mdir $(BUILD)/decoder $^ >$(BUILD)/decoder.build.log 2>&1 \
	  || (rm -f $@; tail -n 30 $(BUILD)/decoder.build.log; false)

$(BUILD)/sdram/Vtb_sdram_model: $(ROOT)/tb/models/sdram_model.sv $(ROOT)/tb/models/tb_sdram_model.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_sdram_model -Mdir $(BUILD)/sdram $^ >$(BUILD)/sdram.build.log 2>&1 \
	  || (rm -f $@; tail -n 30 $(BUILD)/sdram.build.log; false)

BRIDGE := $(ROOT)/tb/top/host_bridge.cpp

# TOP-LEVEL BENCH
# Verilator runs in the repository root on relative paths, so that the C++ of a copy of the
# repository differs from the original's only where their sources differ. With TOP_REUSE
# set to the root of another checkout whose bench is built, tb/reuse_objects.py takes over
# every object compiled from the same files, and a planted-fault copy compiles only what its
# change touched. The build holds a lock, and the inner make looks at the binary again once
# it has the lock, so the testbench runs and the planted-fault runs of one CI build the
# original bench once between them. Its C++ is compiled at -O1, which takes 560 s of CPU
# against 890 s at -O2, and the scenarios run about 5 % slower.
TOP_VERILOG := $(patsubst $(ROOT)/%,%,$(RTL) $(PRIMITIVES) $(MODELS) $(ROOT)/tb/top/tb_top.sv)
TOP_FLAGS   := --cc --exe --main --timing --timescale 1ns/1ps -O2 -CFLAGS -O1 $(WAIVERS) \
               -Irtl -Irtl/generated -Itb/top
TOP_REUSE   ?=

ifeq ($(TOP_LOCKED),1)
$(BUILD)/top/Vtb_top: $(addprefix $(ROOT)/,$(TOP_VERILOG)) $(wildcard $(ROOT)/tb/top/*.svh) $(BRIDGE)
	@mkdir -p $(BUILD)/top
	rm -f $@
	cd $(ROOT) && $(VERILATOR) $(TOP_FLAGS) --top-module tb_top -Mdir $(BUILD)/top $(TOP_VERILOG) $(BRIDGE) \
	  >$(BUILD)/top.build.log 2>&1 || (tail -n 30 $(BUILD)/top.build.log; false)
	$(if $(TOP_REUSE),python3 $(ROOT)/tb/reuse_objects.py $(BUILD)/top $(TOP_REUSE)/build/tb/top \
	  --fresh-root $(ROOT) --reference-root $(TOP_REUSE) | tee -a $(BUILD)/top.build.log)
	$(MAKE) --no-print-directory -C $(BUILD)/top -f Vtb_top.mk -j$(TOP_BUILD_JOBS) >>$(BUILD)/top.build.log 2>&1 \
	  || (rm -f $@; tail -n 30 $(BUILD)/top.build.log; false)
else
$(BUILD)/top/Vtb_top: $(addprefix $(ROOT)/,$(TOP_VERILOG)) $(wildcard $(ROOT)/tb/top/*.svh) $(BRIDGE)
	@mkdir -p $(BUILD)
	flock $(BUILD)/top.lock $(MAKE) --no-print-directory TOP_LOCKED=1 $@
endif

# BUILD ATTEMPTS
# Each bench is built once per run, and a failed build leaves no binary, so run.sh then
# records its runs as failed.
$(BUILD)/attempt/%:
	@mkdir -p $(dir $@)
	-@$(MAKE) --no-print-directory $(BUILD)/$*
	@touch $@

ENGINE_BIN  := engine/Vtb_focal_law_engine
PAIR_BIN    := pair/Vtb_channel_pair
DECODER_BIN := decoder/Vtb_link_decoder
SDRAM_BIN   := sdram/Vtb_sdram_model
TOP_BIN     := top/Vtb_top

# RUNS
$(BUILD)/results/engine.result: $(BUILD)/attempt/$(ENGINE_BIN)
	@cd $(ROOT) && $(RUN) $@ pass $(BUILD)/$(ENGINE_BIN) +verilator+quiet

$(BUILD)/results/pair.result: $(BUILD)/attempt/$(PAIR_BIN)
	@cd $(ROOT) && $(RUN) $@ pass $(BUILD)/$(PAIR_BIN) +verilator+quiet

# the same bench on a copy of the vectors with one expected sample changed must fail
$(BUILD)/results/pair_planted.result: $(BUILD)/attempt/$(PAIR_BIN)
	@mkdir -p $(BUILD)/pair_planted
	@cp $(CASES)/pair/*.hex $(BUILD)/pair_planted/
	@sed -i '5000s/.$$/f/' $(BUILD)/pair_planted/expected.hex
	@cd $(ROOT) && $(RUN) $@ "fail:FAIL: case" $(BUILD)/$(PAIR_BIN) +verilator+quiet +cases=$(BUILD)/pair_planted

$(BUILD)/results/decoder.result: $(BUILD)/attempt/$(DECODER_BIN)
	@$(RUN) $@ pass $(BUILD)/$(DECODER_BIN) +verilator+quiet

$(BUILD)/results/decoder_corrupt.result: $(BUILD)/attempt/$(DECODER_BIN)
	@$(RUN) $@ "fail:control frame CRC" $(BUILD)/$(DECODER_BIN) +verilator+quiet +corrupt

$(BUILD)/results/sdram.result: $(BUILD)/attempt/$(SDRAM_BIN)
	@$(RUN) $@ pass $(BUILD)/$(SDRAM_BIN) +verilator+quiet

$(BUILD)/results/sdram_%.result: $(BUILD)/attempt/$(SDRAM_BIN)
	@$(RUN) $@ "fail:SDRAM VIOLATION" $(BUILD)/$(SDRAM_BIN) +verilator+quiet +plant=$*

$(BUILD)/results/top_%.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ pass $(BUILD)/$(TOP_BIN) +verilator+quiet +test=$*

# the rewrite scenario without the host write must fail on the windows of the new template
$(BUILD)/results/rewrite_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:frames differ" $(BUILD)/$(TOP_BIN) +verilator+quiet \
	  +test=template_rewrite_takes_effect +skip_rewrite

# the lock scenario with the real key written must fail on the commands that reach the flash
$(BUILD)/results/top_flash_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:reached the flash while locked" $(BUILD)/$(TOP_BIN) +verilator+quiet \
	  +test=flash_lock_refused +flash_key

# the launch-range scenario with a delay line twice the assumed length must lose T_LAT at the
# late end, where the delayed trigger passes the next clk_dp edge
$(BUILD)/results/trigger_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:cycles after the last trigger capture, expected 64" $(BUILD)/$(TOP_BIN) \
	  +verilator+quiet +test=trigger_launch_ends +delayg_tap_ps=50

# TRIM SETS
# The trim scenarios put each event together from windows that the model writes for every
# sequence entry and trim state. A set that can't be written leaves those scenarios without
# a result, which counts as a failure.
TRIM_CASES := $(BUILD)/cases/top_trim/meta.hex

$(TRIM_CASES): $(wildcard $(ROOT)/model/*.py)
	@mkdir -p $(dir $@)
	cd $(ROOT) && python3 -m model.gen_trim_cases --output $(dir $@) >$(BUILD)/trim_cases.log 2>&1 \
	  || (rm -f $@; tail -n 20 $(BUILD)/trim_cases.log; false)

$(BUILD)/results/top_trim_%.result: $(BUILD)/attempt/$(TOP_BIN) $(TRIM_CASES)
	@cd $(ROOT) && $(RUN) $@ pass $(BUILD)/$(TOP_BIN) +verilator+quiet +test=trim_$* +trim_cases=$(dir $(TRIM_CASES))

# the trim-disabled run with the enable set must fail on the windows that the trims move
$(BUILD)/results/trim_enable_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:frames differ" $(BUILD)/$(TOP_BIN) +verilator+quiet \
	  +test=trim_disabled_first_release +trim_enable_planted

# the reset scenario expecting the request after each release, as before DR-14, must fail
$(BUILD)/results/trim_request_planted.result: $(BUILD)/attempt/$(TOP_BIN) $(TRIM_CASES)
	@cd $(ROOT) && $(RUN) $@ "fail:frames differ" $(BUILD)/$(TOP_BIN) +verilator+quiet \
	  +test=trim_reset_mid_pass +trim_request_planted +trim_cases=$(dir $(TRIM_CASES))

# TEMPLATE BASE SWITCH
# The events of one sequence entry with its templates at each of two bases, written by the
# model like the trim sets.
BASE_SWITCH_CASES := $(BUILD)/cases/top_base_switch/meta.hex

$(BASE_SWITCH_CASES): $(wildcard $(ROOT)/model/*.py)
	@mkdir -p $(dir $@)
	cd $(ROOT) && python3 -m model.gen_base_switch --output $(dir $@) >$(BUILD)/base_switch_cases.log 2>&1 \
	  || (rm -f $@; tail -n 20 $(BUILD)/base_switch_cases.log; false)

$(BUILD)/results/top_template_base_switch.result: $(BUILD)/attempt/$(TOP_BIN) $(BASE_SWITCH_CASES)
	@cd $(ROOT) && $(RUN) $@ pass $(BUILD)/$(TOP_BIN) +verilator+quiet +test=template_base_switch \
	  +base_cases=$(dir $(BASE_SWITCH_CASES))

# the unit scenarios against a reference with one value changed must fail on that value
WRONG_TESTS         := mdio encoders monitor bringup_mac_counters
WRONG_MARK_mdio     := PHY register 2 reads
WRONG_MARK_encoders := encoder 0 after the first moves: count
WRONG_MARK_monitor  := 31 of 32 start samples
WRONG_MARK_bringup_mac_counters := frames of every kind: MAC_RX_ER

$(BUILD)/results/wrong_%.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:$(WRONG_MARK_$*)" $(BUILD)/$(TOP_BIN) +verilator+quiet +test=$* \
	  +corrupt_reference

# the dropped-frame scenario with a good frame among the bad ones must fail its drop checks
$(BUILD)/results/ethernet_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:in answer to dropped frames" $(BUILD)/$(TOP_BIN) +verilator+quiet \
	  +test=ethernet_dropped_frames +plant_good_frame

# the clk_sdram reset scenario as the design stood before its fixes must fail: without the
# clk_dp hold the next preparation stalls, and with the ports' own reset bridges taken out as
# well the prefetch port takes a request after the reset has asserted
$(BUILD)/results/reset_open_port_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:FAIL reset guard: prefetch request accepted" $(BUILD)/$(TOP_BIN) +verilator+quiet \
	  +test=reset_sdram_lock +plant_open_port +plant_no_hold

$(BUILD)/results/reset_no_hold_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:clk_sdram: 2 events complete, 5 expected" $(BUILD)/$(TOP_BIN) \
	  +verilator+quiet +test=reset_sdram_lock +plant_no_hold

# the same scenario with the background writer taking a 0x06 reply as final, as it did before
# the host rule, must fail on the write that met the reset
$(BUILD)/results/reset_resend_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:reply 1 status 6" $(BUILD)/$(TOP_BIN) +verilator+quiet \
	  +test=reset_sdram_lock +plant_no_resend

# the PHY with its receive delay strapped off must lose the first frame after its reset, and
# with its transmit delay strapped on must see TXD change at its sampling edge
$(BUILD)/results/phy_rx_delay_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:taken by the receiver with a good FCS" $(BUILD)/$(TOP_BIN) +verilator+quiet \
	  +test=rgmii_power_up +phy_rx_delay_strap=0 +limit_us=400

$(BUILD)/results/phy_tx_delay_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:PHY MODEL ERROR: TXD changed" $(BUILD)/$(TOP_BIN) +verilator+quiet \
	  +test=rgmii_power_up +phy_tx_delay_strap=1

# the interlock scenario checked at the pin change instead of after the specification's 200 ns
# must fail. hv_enable now falls within 24 ns, so the first release's plant of one clk_osc
# cycle (up to 40 ns) no longer always fails.
$(BUILD)/results/safe_time_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:hv_enable low within the interlock safe time" $(BUILD)/$(TOP_BIN) \
	  +verilator+quiet +test=interlock +plant_safe_ns=0

# an ARP exchange with a fifth of the assumed DELAYG tap must fail the PHY's transmit setup check
$(BUILD)/results/txc_delay_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:PHY MODEL ERROR: TXD changed" $(BUILD)/$(TOP_BIN) \
	  +verilator+quiet +test=ethernet_arp +delayg_tap_ps=5

# the delay scenario with LOADN cut from the trigger cell must find the cell apart from its count
$(BUILD)/results/delay_reload_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:TRIGGER at 85 taps, cell 40" $(BUILD)/$(TOP_BIN) +verilator+quiet \
	  +test=bringup_delay_resets +plant_trigger_loadn

# the pattern scenario with the start inhibit held low must see a start taken during the pattern
$(BUILD)/results/pattern_inhibit_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:pattern: CONTROL reads 00000001 after a start" $(BUILD)/$(TOP_BIN) \
	  +verilator+quiet +test=bringup_pattern +plant_no_inhibit

# the meter scenario expecting nominal clocks must miss the readings of the offset clocks
$(BUILD)/results/meter_nominal_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:expected from the measured clocks" $(BUILD)/$(TOP_BIN) +verilator+quiet \
	  +test=bringup_meters +meter_nominal

# the step scenario with LOADN cut from the trigger cell must find the cell where the reset
# stopped it, apart from the count that the reset restored
$(BUILD)/results/step_reload_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:reset in mid-step of TRIGGER: TRIGGER at 85 taps, cell" $(BUILD)/$(TOP_BIN) \
	  +verilator+quiet +test=bringup_step_resets +plant_trigger_loadn

# the trial scenario with LOADN cut from the TXC cell must find the cell at the trial's taps
$(BUILD)/results/trial_reload_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:TXC at 78 taps, cell 74" $(BUILD)/$(TOP_BIN) +verilator+quiet \
	  +test=bringup_trial_resets +plant_txc_loadn

# the drift scenario comparing each reading with the gate before must miss the clock step
$(BUILD)/results/meter_gate_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:expected from the edges of its gate" $(BUILD)/$(TOP_BIN) +verilator+quiet \
	  +test=bringup_meters_drift +meter_previous_gate

# HOST TOOL
# tools/bridge_run.py starts the bench with the host_tool scenario and runs the host tool
# against it through the bridge. host_tool_full adds the clk_sdram reset in a trim upload
# and the delay parts. The DQ scan with the SDRAM part's own read window, which is wider
# than the delay's range, must fail its edge check.
BRIDGE_RUN := python3 $(ROOT)/tools/bridge_run.py --binary $(BUILD)/$(TOP_BIN)

$(BUILD)/results/host_tool.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ pass $(BRIDGE_RUN) --work $(BUILD)/host_tool --resets clk_host

$(BUILD)/results/host_tool_full.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && RUN_TIMEOUT=3600 $(RUN) $@ pass $(BRIDGE_RUN) --work $(BUILD)/host_tool_full \
	  --resets clk_host,clk_sdram --scans

$(BUILD)/results/host_tool_planted.result: $(BUILD)/attempt/$(TOP_BIN)
	@cd $(ROOT) && $(RUN) $@ "fail:FAIL dq edges where the SDRAM model's window ends" $(BRIDGE_RUN) \
	  --work $(BUILD)/host_tool_planted --scan-only --part-window

host-tool:      ; @rm -rf $(BUILD)/results/host_tool.result $(BUILD)/attempt; $(MAKE) --no-print-directory $(BUILD)/results/host_tool.result
host-tool-full: ; @rm -rf $(BUILD)/results/host_tool_*.result $(BUILD)/attempt; $(MAKE) --no-print-directory $(BUILD)/results/host_tool_full.result $(BUILD)/results/host_tool_planted.result

# Each unit directory builds its own benches with its run.sh, which closes with the same line.
# A unit directory builds its bench and plants inside the run, so it gets 30 minutes. The
# test-mode directory needs about 900 s of CPU, and a loaded machine stretched it past 15.
$(BUILD)/results/unit_%.result:
	@cd $(ROOT) && RUN_TIMEOUT=1800 $(RUN) $@ pass bash $(ROOT)/tb/unit/$*/run.sh

# TARGETS
UNIT_RESULTS  := engine pair pair_planted
MODEL_RESULTS := decoder decoder_corrupt sdram $(addprefix sdram_,$(SDRAM_PLANTS))
TOP_RESULTS   := $(addprefix top_,$(TOP_TESTS)) rewrite_planted trigger_planted top_flash_planted \
                 ethernet_planted $(addprefix wrong_,$(WRONG_TESTS)) reset_open_port_planted \
                 reset_no_hold_planted reset_resend_planted safe_time_planted txc_delay_planted \
                 phy_rx_delay_planted phy_tx_delay_planted trim_enable_planted trim_request_planted \
                 delay_reload_planted pattern_inhibit_planted meter_nominal_planted step_reload_planted \
                 trial_reload_planted meter_gate_planted

engine:  ; @rm -rf $(BUILD)/results/engine.result $(BUILD)/attempt; $(MAKE) --no-print-directory $(BUILD)/results/engine.result
pair:    ; @rm -rf $(BUILD)/results/pair*.result $(BUILD)/attempt; $(MAKE) --no-print-directory $(BUILD)/results/pair.result $(BUILD)/results/pair_planted.result
decoder: ; @rm -rf $(BUILD)/results/decoder*.result $(BUILD)/attempt; $(MAKE) --no-print-directory $(BUILD)/results/decoder.result $(BUILD)/results/decoder_corrupt.result
sdram:   ; @rm -rf $(BUILD)/results/sdram*.result $(BUILD)/attempt; $(MAKE) --no-print-directory $(addprefix $(BUILD)/results/,$(addsuffix .result,sdram $(addprefix sdram_,$(SDRAM_PLANTS))))
build-top: $(BUILD)/top/Vtb_top
top:     ; @rm -rf $(BUILD)/results/top_*.result $(BUILD)/results/*_planted.result $(BUILD)/results/wrong_*.result $(BUILD)/attempt; $(MAKE) --no-print-directory $(addprefix $(BUILD)/results/,$(addsuffix .result,$(TOP_RESULTS)))
units:   ; @rm -rf $(BUILD)/results/unit_*.result; $(MAKE) --no-print-directory $(addprefix $(BUILD)/results/unit_,$(addsuffix .result,$(UNIT_BENCHES)))
unit-%:  ; @rm -rf $(BUILD)/results/unit_$*.result; $(MAKE) --no-print-directory $(BUILD)/results/unit_$*.result
top-%:   ; @rm -rf $(BUILD)/results/top_$*.result $(BUILD)/attempt; $(MAKE) --no-print-directory $(BUILD)/results/top_$*.result

# The unit directories take longest, so they are started first.
CI_RESULTS := $(addprefix unit_,$(UNIT_BENCHES)) $(TOP_RESULTS) $(UNIT_RESULTS) $(MODEL_RESULTS)

# Every bench builds and runs side by side. The closing line sums them, and a run that never
# wrote its result counts as a failure.
ci:
	@rm -rf $(BUILD)/results $(BUILD)/attempt
	@mkdir -p $(BUILD)/results
	-@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix $(BUILD)/results/,$(addsuffix .result,$(CI_RESULTS)))
	@expected="$(CI_RESULTS)"; passed=0; failed=0; \
	for name in $$expected; do \
	  file=$(BUILD)/results/$$name.result; \
	  if [ -f $$file ]; then line=$$(cat $$file); else line="0 passed, 1 failed"; echo "$$name: no result"; fi; \
	  passed=$$((passed + $${line%% passed*})); \
	  rest=$${line#*, }; failed=$$((failed + $${rest%% failed})); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

clean:
	rm -rf $(BUILD)
