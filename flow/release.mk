# RELEASE SIMULATION CHECKS
# Run outside CI.
RELEASE := $(BUILD)/release
RELEASE_JOBS ?= 6
ECP5_SIM := $(shell yosys-config --datdir 2>/dev/null)/ecp5

RELEASE_VFLAGS := --binary --timing --timescale 1ns/1ps -O2 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Irtl -Irtl/generated -Itb/top
TB_MODELS := tb/models/drift_clock.sv tb/models/trigger_source.sv tb/models/sdram_model.sv \
             tb/models/link_decoder.sv
TOP_MODELS := $(filter-out tb/models/tb_%.sv,$(wildcard tb/models/*.sv))
PASS_LINE := ^[1-9][0-9]* passed, 0 failed$$

.PHONY: coverage netlist-smoke xcheck full-rate full-rate-host write-reply-planted host-tool release-tools release

release-tools:
	@for tool in verilator verilator_coverage iverilog vvp yosys yosys-config python3 timeout /usr/bin/time; do \
	  command -v $$tool >/dev/null || { echo "release checks: $$tool not found" >&2; exit 1; }; done

# $(call closing_line,<log>) fails unless the run closed with passes and no failure.
define closing_line
	@grep -Eq '$(PASS_LINE)' $(1) || { tail -n 20 $(1); echo "$(1): no passing closing line" >&2; exit 1; }
endef

# LINE COVERAGE
# Every top-level scenario that CI runs, and the engine and pair benches. Only rtl/*.sv
# counts, against the 90% bar.
COVERAGE := $(RELEASE)/coverage
COVERAGE_TESTS ?= $(shell MAKEFLAGS= make -s --no-print-directory -C tb --eval 'print-top-tests: ; @echo $$(TOP_TESTS)' print-top-tests)
COVERAGE_BENCHES ?= engine pair
COVERAGE_BAR ?= 90
COVERAGE_FLAGS := $(subst --binary,--cc --exe --build,$(RELEASE_VFLAGS)) --prefix Vtop --coverage-line \
                  flow/release/coverage.vlt $(abspath flow/release/coverage_main.cpp)

# The top-level bench imports the host tool bridge's DPI functions, so every build of it
# links the bridge.
HOST_BRIDGE := $(abspath tb/top/host_bridge.cpp)

$(COVERAGE)/top/Vtop: $(RTL) $(PRIMITIVES) tb/top/tb_top.sv $(wildcard tb/top/*.svh) flow/release/coverage_main.cpp \
                      $(HOST_BRIDGE) | release-tools
	@mkdir -p $(@D)
	verilator $(COVERAGE_FLAGS) --build-jobs $(RELEASE_JOBS) --top-module tb_top -Mdir $(@D) \
	  $(RTL) $(PRIMITIVES) $(TOP_MODELS) \
	  tb/top/tb_top.sv $(HOST_BRIDGE) > $(COVERAGE)/top.build.log 2>&1 || { tail -n 30 $(COVERAGE)/top.build.log; exit 1; }

$(COVERAGE)/engine/Vtop: $(RTL) tb/unit/tb_focal_law_engine.sv flow/release/coverage_main.cpp | release-tools
	@mkdir -p $(@D)
	verilator $(COVERAGE_FLAGS) --build-jobs $(RELEASE_JOBS) --top-module tb_focal_law_engine -Mdir $(@D) \
	  rtl/diorite_pkg.sv $(wildcard rtl/focal_law_*.sv) tb/unit/tb_focal_law_engine.sv \
	  > $(COVERAGE)/engine.build.log 2>&1 || { tail -n 30 $(COVERAGE)/engine.build.log; exit 1; }

$(COVERAGE)/pair/Vtop: $(RTL) tb/unit/tb_channel_pair.sv flow/release/coverage_main.cpp | release-tools
	@mkdir -p $(@D)
	verilator $(COVERAGE_FLAGS) --build-jobs $(RELEASE_JOBS) --top-module tb_channel_pair -Mdir $(@D) \
	  rtl/diorite_pkg.sv rtl/channel_pair.sv rtl/template_replica.sv tb/unit/tb_channel_pair.sv \
	  > $(COVERAGE)/pair.build.log 2>&1 || { tail -n 30 $(COVERAGE)/pair.build.log; exit 1; }

# The trim scenarios read their vectors from the bench's default folder.
TRIM_VECTORS := $(BUILD)/tb/cases/top_trim/meta.hex

$(TRIM_VECTORS): $(wildcard model/*.py)
	@mkdir -p $(@D)
	python3 -m model.gen_trim_cases --output $(@D)/ > $(@D)/generate.log 2>&1 \
	  || { tail -n 20 $(@D)/generate.log; rm -f $@; exit 1; }

# The template base switch reads the windows of both bases from the same folder.
BASE_SWITCH_VECTORS := $(BUILD)/tb/cases/top_base_switch/meta.hex

$(BASE_SWITCH_VECTORS): $(wildcard model/*.py)
	@mkdir -p $(@D)
	python3 -m model.gen_base_switch --output $(@D)/ > $(@D)/generate.log 2>&1 \
	  || { tail -n 20 $(@D)/generate.log; rm -f $@; exit 1; }

# A scenario that fails still counts its lines. Its closing line goes into the report.
$(COVERAGE)/runs/top_%.dat: $(COVERAGE)/top/Vtop $(TRIM_VECTORS) $(BASE_SWITCH_VECTORS)
	@mkdir -p $(@D)
	-timeout 1800 $< +verilator+quiet +test=$* +verilator+coverage+file+$@.tmp > $(@D)/top_$*.log 2>&1
	@test -s $@.tmp || { tail -n 20 $(@D)/top_$*.log; echo "top $*: no coverage written" >&2; exit 1; }
	@mv $@.tmp $@

$(COVERAGE)/runs/engine.dat: $(COVERAGE)/engine/Vtop
	@mkdir -p $(@D)
	-timeout 600 $< +verilator+quiet +verilator+coverage+file+$@.tmp > $(@D)/engine.log 2>&1
	@test -s $@.tmp || { tail -n 20 $(@D)/engine.log; echo "engine: no coverage written" >&2; exit 1; }
	@mv $@.tmp $@

$(COVERAGE)/runs/pair.dat: $(COVERAGE)/pair/Vtop
	@mkdir -p $(@D)
	-timeout 600 $< +verilator+quiet +verilator+coverage+file+$@.tmp > $(@D)/pair.log 2>&1
	@test -s $@.tmp || { tail -n 20 $(@D)/pair.log; echo "pair: no coverage written" >&2; exit 1; }
	@mv $@.tmp $@

TOP_COVERAGE_RUNS := $(addprefix $(COVERAGE)/runs/top_,$(addsuffix .dat,$(COVERAGE_TESTS)))
COVERAGE_RUNS := $(TOP_COVERAGE_RUNS) $(addprefix $(COVERAGE)/runs/,$(addsuffix .dat,$(COVERAGE_BENCHES)))

coverage: release-tools
	@test -n "$(COVERAGE_TESTS)" || { echo "coverage: no top-level scenarios in tb/Makefile" >&2; exit 1; }
	@rm -rf $(COVERAGE)/runs
	$(MAKE) --no-print-directory -j$(RELEASE_JOBS) $(COVERAGE)/top/Vtop \
	  $(COVERAGE)/engine/Vtop $(COVERAGE)/pair/Vtop
	/usr/bin/time -f '%e s wall' -o $(COVERAGE)/runs.time \
	  $(MAKE) --no-print-directory -j$(RELEASE_JOBS) $(COVERAGE_RUNS)
	verilator_coverage --write $(COVERAGE)/top.dat $(TOP_COVERAGE_RUNS)
	verilator_coverage --write-info $(COVERAGE)/top.info $(COVERAGE)/top.dat
	verilator_coverage --write $(COVERAGE)/merged.dat $(COVERAGE_RUNS)
	verilator_coverage --write-info $(COVERAGE)/merged.info $(COVERAGE)/merged.dat
	python3 flow/release/coverage_report.py --bar 0 --title "merged with the engine and pair benches:" \
	  --output $(COVERAGE)/report-merged.txt $(COVERAGE)/merged.info $(wildcard rtl/*.sv) > /dev/null
	python3 flow/release/coverage_report.py --bar $(COVERAGE_BAR) --title "top-level testbench alone:" \
	  --logs $(COVERAGE)/runs --output $(COVERAGE)/report.txt $(COVERAGE)/top.info $(wildcard rtl/*.sv)
	@tail -n 1 $(COVERAGE)/report-merged.txt

# NETLIST SMOKE TEST
# The four register bus nets of the top are kept, because plain synthesis can leave no net
# by those names for the testbench to drive.
NETLIST := $(RELEASE)/netlist
NETLIST_PRIMITIVES := sim/primitives/EHXPLLL.v sim/primitives/DCSC.v sim/primitives/ODDRX1F.v \
                      sim/primitives/IDDRX1F.v sim/primitives/USRMCLK.v sim/primitives/DCCA.v \
                      sim/primitives/DELAYF.v
NETLIST_CASES ?= tests/cases/top_short

$(NETLIST)/diorite_top.v: $(RTL) $(HEADERS) flow/io_cells_bb.v | release-tools
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "$(SYNTH_READ) -G GOLDEN=0; \
	  setattr -set keep 1 $(TOP)/w:reg_valid $(TOP)/w:reg_write $(TOP)/w:reg_addr $(TOP)/w:reg_wdata; \
	  $(SYNTH_RUN); flatten; delete t:\$$scopeinfo; write_verilog -noattr $@.tmp"
	@for net in reg_ready reg_rdata clk_host; do \
	  grep -Eq "^ *wire( \[[0-9:]+\])? $$net;" $@.tmp || { echo "netlist has no net $$net" >&2; exit 1; }; done
	mv $@.tmp $@

$(NETLIST)/bus.svh: $(NETLIST)/diorite_top.v flow/release/netlist_bus.py
	python3 flow/release/netlist_bus.py $< $@

$(NETLIST)/obj/Vtb_netlist: $(NETLIST)/diorite_top.v $(NETLIST)/bus.svh tb/release/tb_netlist.sv \
                            tb/release/netlist_cells.v $(NETLIST_PRIMITIVES) $(TB_MODELS) tb/models/frontend_checker.sv
	@test -f $(ECP5_SIM)/cells_sim.v || { echo "no $(ECP5_SIM)/cells_sim.v" >&2; exit 1; }
	verilator $(RELEASE_VFLAGS) -CFLAGS -O1 --build-jobs $(RELEASE_JOBS) -Wno-SPECIFYIGN \
	  +define+NETLIST +define+NO_INCLUDES -I$(ECP5_SIM) -I$(NETLIST) --top-module tb_netlist -Mdir $(@D) \
	  tb/release/netlist_cells.v -v $(ECP5_SIM)/cells_sim.v $(NETLIST_PRIMITIVES) $< \
	  $(TB_MODELS) tb/models/frontend_checker.sv tb/release/tb_netlist.sv \
	  > $(NETLIST)/build.log 2>&1 || { tail -n 30 $(NETLIST)/build.log; exit 1; }

netlist-smoke: release-tools $(NETLIST)/obj/Vtb_netlist
	timeout 3600 $(NETLIST)/obj/Vtb_netlist +verilator+quiet +cases=$(NETLIST_CASES) \
	  > $(NETLIST)/smoke.log 2>&1 || { tail -n 30 $(NETLIST)/smoke.log; exit 1; }
	$(call closing_line,$(NETLIST)/smoke.log)
	@tail -n 8 $(NETLIST)/smoke.log

# FOUR-STATE RUN
# Icarus reads the RTL as written. Its "sorry: constant selects in always_* processes"
# only widens the sensitivity of those processes and is left out of the error listing.
XCHECK := $(RELEASE)/xcheck
XCHECK_FLAGS ?=

$(XCHECK)/tb_xcheck.vvp: $(RTL) $(HEADERS) $(PRIMITIVES) tb/release/sdram_responder.sv tb/release/tb_xcheck.sv \
                         tb/top/backdoor.svh tb/models/drift_clock.sv tb/models/trigger_source.sv | release-tools
	@mkdir -p $(@D)
	iverilog -g2012 -Irtl -Irtl/generated -Itb/top -s tb_xcheck -o $@ $(RTL) $(PRIMITIVES) \
	  tb/models/drift_clock.sv tb/models/trigger_source.sv tb/release/sdram_responder.sv tb/release/tb_xcheck.sv \
	  > $(XCHECK)/build.log 2>&1 || { grep -v 'sorry: constant selects' $(XCHECK)/build.log | head -n 30; exit 1; }

xcheck: release-tools $(XCHECK)/tb_xcheck.vvp
	timeout 3600 vvp -n $(XCHECK)/tb_xcheck.vvp $(XCHECK_FLAGS) > $(XCHECK)/xcheck.log 2>&1 \
	  || { tail -n 40 $(XCHECK)/xcheck.log; exit 1; }
	$(call closing_line,$(XCHECK)/xcheck.log)
	@grep -E 'samples|simulated|passed' $(XCHECK)/xcheck.log

# FULL-RATE RUN
# FULL_RATE_EVENTS shortens the run. The vectors hold two passes of the 1,024-law
# sequence, with the trim set flipped between them.
FULL_RATE := $(RELEASE)/full_rate
FULL_RATE_EVENTS ?= 2048
FULL_RATE_FLAGS ?=

$(FULL_RATE)/cases/meta.hex: model/gen_full_rate.py $(wildcard model/*.py)
	python3 -m model.gen_full_rate --trims --output $(@D)

$(FULL_RATE)/obj/Vtb_full_rate: $(RTL) $(HEADERS) $(PRIMITIVES) $(TB_MODELS) tb/top/backdoor.svh \
                                tb/release/full_rate_checker.sv tb/release/prefetch_lead.sv \
                                tb/release/tb_full_rate.sv | release-tools
	@mkdir -p $(@D)
	verilator $(RELEASE_VFLAGS) --build-jobs $(RELEASE_JOBS) --top-module tb_full_rate -Mdir $(@D) \
	  $(RTL) $(PRIMITIVES) $(TB_MODELS) tb/release/full_rate_checker.sv tb/release/prefetch_lead.sv \
	  tb/release/tb_full_rate.sv > $(FULL_RATE)/build.log 2>&1 || { tail -n 30 $(FULL_RATE)/build.log; exit 1; }

full-rate: release-tools $(FULL_RATE)/cases/meta.hex $(FULL_RATE)/obj/Vtb_full_rate
	/usr/bin/time -f '%e s wall' -o $(FULL_RATE)/run.time timeout 3600 $(FULL_RATE)/obj/Vtb_full_rate \
	  +verilator+quiet +cases=$(FULL_RATE)/cases +events=$(FULL_RATE_EVENTS) $(FULL_RATE_FLAGS) \
	  > $(FULL_RATE)/run.log 2>&1 || { tail -n 30 $(FULL_RATE)/run.log; exit 1; }
	$(call closing_line,$(FULL_RATE)/run.log)
	@grep -q '^prefetch lead without host traffic: [1-9]' $(FULL_RATE)/run.log \
	  || { echo "$(FULL_RATE)/run.log: no prefetch lead" >&2; exit 1; }
	@tail -n 10 $(FULL_RATE)/run.log
	@cat $(FULL_RATE)/run.time

# WRITE REPLY PLANTED RUN
# trim_upload_sdram_reset on a copy of the RTL whose SDRAM write reply follows release 1.1's
# rule again, done once the controller has taken the last burst. It must fail on a done
# reply to a request whose words were still queued at the clk_sdram reset. It needs a top
# bench of its own, which is why it runs here and not in CI.
WRITE_REPLY := $(RELEASE)/write_reply
WRITE_REPLY_MARK := for a request whose words were queued at the clk_sdram reset

$(WRITE_REPLY)/rtl/host_proto.sv: $(RTL) $(HEADERS)
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(RTL) $(@D)/
	sed -i '/^        SD_DRAIN: begin$$/,/^        end$$/c\        SD_DRAIN: if (hs_req_ready) state <= FINISH;' $@
	@! cmp -s rtl/host_proto.sv $@ || { echo "write reply plant left host_proto.sv unchanged" >&2; exit 1; }
	@grep -q 'SD_DRAIN: if (hs_req_ready) state <= FINISH;' $@ || { echo "write reply plant not in place" >&2; exit 1; }

$(WRITE_REPLY)/obj/Vtb_top: $(WRITE_REPLY)/rtl/host_proto.sv $(PRIMITIVES) $(TOP_MODELS) tb/top/tb_top.sv \
                            $(wildcard tb/top/*.svh) $(HOST_BRIDGE) | release-tools
	@mkdir -p $(@D)
	verilator $(RELEASE_VFLAGS) --build-jobs $(RELEASE_JOBS) --top-module tb_top -Mdir $(@D) \
	  $(addprefix $(WRITE_REPLY)/,$(RTL)) $(PRIMITIVES) $(TOP_MODELS) tb/top/tb_top.sv $(HOST_BRIDGE) \
	  > $(WRITE_REPLY)/build.log 2>&1 || { tail -n 30 $(WRITE_REPLY)/build.log; exit 1; }

write-reply-planted: release-tools $(TRIM_VECTORS) $(WRITE_REPLY)/obj/Vtb_top
	@status=0; timeout 1800 $(WRITE_REPLY)/obj/Vtb_top +verilator+quiet +test=trim_upload_sdram_reset \
	  +trim_cases=$(dir $(TRIM_VECTORS)) > $(WRITE_REPLY)/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -qF -- '$(WRITE_REPLY_MARK)' $(WRITE_REPLY)/run.log; then \
	  echo "write-reply-planted: failed as it must (exit $$status)"; \
	else \
	  tail -n 20 $(WRITE_REPLY)/run.log; echo "write-reply-planted: the run did not fail on the planted rule" >&2; exit 1; \
	fi

# FULL-RATE RUN WITH HOST UPLOADS
# The host bench configures the image, writes the SDRAM and uploads one trim set in every pass
# through the RGMII pins. FULL_RATE_HOST_GENERATE passes options to the generator, and a set
# made with other options belongs in its own FULL_RATE_HOST_CASES folder.
FULL_RATE_HOST := $(RELEASE)/full_rate_host
FULL_RATE_HOST_CASES ?= $(FULL_RATE_HOST)/cases
FULL_RATE_HOST_GENERATE ?=
FULL_RATE_HOST_FLAGS ?=
FULL_RATE_HOST_LOG ?= $(FULL_RATE_HOST)/run.log

$(FULL_RATE_HOST_CASES)/meta.hex: model/gen_full_rate.py $(wildcard model/*.py)
	python3 -m model.gen_full_rate --host $(FULL_RATE_HOST_GENERATE) --output $(@D)

# The bench is built after the backdoor bench, so make release never compiles both at once.
$(FULL_RATE_HOST)/obj/Vtb_full_rate_host: $(RTL) $(HEADERS) $(PRIMITIVES) $(TOP_MODELS) tb/top/host.svh \
                                          tb/release/full_rate_checker.sv tb/release/prefetch_lead.sv \
                                          tb/release/tb_full_rate_host.sv | release-tools $(FULL_RATE)/obj/Vtb_full_rate
	@mkdir -p $(@D)
	verilator $(RELEASE_VFLAGS) --build-jobs $(RELEASE_JOBS) --top-module tb_full_rate_host -Mdir $(@D) \
	  $(RTL) $(PRIMITIVES) $(TOP_MODELS) tb/release/full_rate_checker.sv tb/release/prefetch_lead.sv \
	  tb/release/tb_full_rate_host.sv > $(FULL_RATE_HOST)/build.log 2>&1 \
	  || { tail -n 30 $(FULL_RATE_HOST)/build.log; exit 1; }

# The run simulates 163 ms. It took 2,401 s beside other work and was on course for 3,750 s on a machine
# loaded by a whole release run, so it gets two hours.
full-rate-host: release-tools $(FULL_RATE_HOST_CASES)/meta.hex $(FULL_RATE_HOST)/obj/Vtb_full_rate_host
	/usr/bin/time -f '%e s wall' -o $(FULL_RATE_HOST_LOG:.log=.time) timeout 7200 \
	  $(FULL_RATE_HOST)/obj/Vtb_full_rate_host +verilator+quiet +cases=$(FULL_RATE_HOST_CASES) \
	  $(FULL_RATE_HOST_FLAGS) > $(FULL_RATE_HOST_LOG) 2>&1 || { tail -n 30 $(FULL_RATE_HOST_LOG); exit 1; }
	$(call closing_line,$(FULL_RATE_HOST_LOG))
	@grep -q '^prefetch lead with host traffic: [1-9]' $(FULL_RATE_HOST_LOG) \
	  || { echo "$(FULL_RATE_HOST_LOG): no prefetch lead with host traffic" >&2; exit 1; }
	@grep -E '^(upload|uploads|host:|prefetch|delays:|simulated|[0-9]+ passed)' $(FULL_RATE_HOST_LOG)
	@cat $(FULL_RATE_HOST_LOG:.log=.time)

# HOST TOOL SESSION
# The host tool's own commands against the top-level testbench through the UDP bridge:
# the full session, and its planted run, which must fail its DQ edge check. Each run
# writes a result file whose line must show passes and no failure.
HOST_TOOL_BUILD := $(abspath $(BUILD))/tb

host-tool: release-tools
	$(MAKE) -C tb host-tool-full BUILD=$(HOST_TOOL_BUILD)
	@for run in host_tool_full host_tool_planted; do \
	  result=$(HOST_TOOL_BUILD)/results/$$run.result; \
	  test -f $$result || { echo "$$run: no result" >&2; exit 1; }; \
	  grep -Eq '$(PASS_LINE)' $$result || { echo "$$run: $$(cat $$result)" >&2; exit 1; }; \
	  echo "$$run: $$(cat $$result)"; \
	done
	@grep -E '^(FAIL|tool runs|[0-9]+ passed)' $(HOST_TOOL_BUILD)/results/host_tool_full.log

# RELEASE
# Every full-size and release check side by side, each with its own log. The run goes on past
# a failure and fails at the end if any check failed.
RELEASE_CHECKS := full coverage netlist-smoke xcheck full-rate full-rate-host model write-reply-planted \
                  host-tool

$(RELEASE)/checks/%.result: FORCE
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > $(@D)/$*.log 2>&1; then outcome=passed; else outcome=FAILED; fi; \
	echo "$* $$outcome in $$(( $$(date +%s) - start )) s" | tee $@

release: release-tools
	@rm -rf $(RELEASE)/checks
	-@$(MAKE) --no-print-directory -k -j$(words $(RELEASE_CHECKS)) \
	  $(addprefix $(RELEASE)/checks/,$(addsuffix .result,$(RELEASE_CHECKS)))
	@git rev-parse HEAD | tee $(RELEASE)/checks/commit
	@failed=0; for check in $(RELEASE_CHECKS); do \
	  grep -q ' passed in ' $(RELEASE)/checks/$$check.result 2>/dev/null || { echo "$$check: no pass" >&2; failed=1; }; \
	done; exit $$failed
