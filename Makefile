SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

BUILD := build
TOP := diorite_top
DEVICE := --85k --package CABGA554 --speed 7

PACKAGES := rtl/diorite_pkg.sv $(filter-out rtl/diorite_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
HEADERS := $(sort $(wildcard rtl/*.svh rtl/generated/*))
PRIMITIVES := $(sort $(wildcard sim/primitives/*.v sim/primitives/*.sv))
LPF := constraints/diorite.lpf
FLOORPLAN := flow/floorplan.py
SEED := $(shell cat flow/seed)
JOBS ?= 15

.PHONY: all lint pins pins-check synth synth-golden pack unit-resources pnr pnr-seeds pnr-golden \
        seeds-report placement bit images flash-check flash-ci ooc ooc-seeds full full-verdict io-figures \
        io-figures-golden ci model-test \
        tb-ci mutants model crossings hold hold-seeds hold-golden hold-test clean FORCE

all: synth

# A stage's stamp holds the sha256 of its input files and its settings. The stamp is
# rewritten only when that digest changes, so a stage reruns on a change of content
# and never on a touched date. The stamps are also computed under make -n, so that a
# dry run lists only the stages whose inputs changed. A missing input is written as
# such and counts as a change.
define stamp
	+@mkdir -p $(dir $(1))
	+@printf '%s\n' '$(subst ','\'',$(2))' > $(1).settings
	+@for file in $(3) $(1).settings; do sha256sum $$file 2>/dev/null || echo "missing  $$file"; done > $(1).new
	+@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

# LINT
lint:
	verilator --lint-only -Wall --top-module $(TOP) -Irtl -Irtl/generated \
	  $(wildcard rtl/*.vlt) $(PRIMITIVES) $(RTL)

# PINS
pins:
	python3 flow/pinplan.py

# The pins stay those of release 1.0: every port's site and I/O standard against the table
# that flow/pin_freeze.py wrote from that release's LPF.
pins-check:
	python3 flow/pinplan.py --check
	python3 flow/pin_freeze.py

# SYNTHESIS
# read_slang takes the ECP5 cell declarations as library files, because read_verilog
# -lib drops their parameters. GOLDEN is a top-level parameter override of read_slang,
# because the design is already elaborated when chparam would run.
CELL_LIBRARY := -v $(shell yosys-config --datdir)/ecp5/cells_bb.v -v flow/io_cells_bb.v
SYNTH_READ := read_slang -I rtl -I rtl/generated $(CELL_LIBRARY) $(RTL) --top $(TOP)
SYNTH_RUN := synth_ecp5 -top $(TOP) -nowidelut

$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$@,$(SYNTH_READ) -G GOLDEN=0; $(SYNTH_RUN),$(RTL) $(HEADERS) flow/io_cells_bb.v)

$(BUILD)/synth/diorite.json: $(BUILD)/synth/inputs.sha256
	yosys -q -l $(@D)/yosys.log -p "$(SYNTH_READ) -G GOLDEN=0; $(SYNTH_RUN) -json $@.tmp"
	mv $@.tmp $@

$(BUILD)/synth-golden/inputs.sha256: FORCE
	$(call stamp,$@,$(SYNTH_READ) -G GOLDEN=1; $(SYNTH_RUN),$(RTL) $(HEADERS) flow/io_cells_bb.v)

# read_slang ignores an override of a parameter that the top lacks, so check for it.
$(BUILD)/synth-golden/diorite.json: $(BUILD)/synth-golden/inputs.sha256
	grep -Eq 'parameter[^;,)]*\<GOLDEN\>' rtl/$(TOP).sv || { echo "$(TOP) has no GOLDEN parameter" >&2; exit 1; }
	yosys -q -l $(@D)/yosys.log -p "$(SYNTH_READ) -G GOLDEN=1; $(SYNTH_RUN) -json $@.tmp"
	mv $@.tmp $@

synth: $(BUILD)/synth/diorite.json
synth-golden: $(BUILD)/synth-golden/diorite.json

# PACK
PACK_FLAGS := $(DEVICE) --lpf $(LPF) --pre-pack $(FLOORPLAN) --pack-only

$(BUILD)/pack/inputs.sha256: $(BUILD)/synth/diorite.json FORCE
	$(call stamp,$@,$(PACK_FLAGS),$(BUILD)/synth/diorite.json $(LPF) $(FLOORPLAN))

# Every delay cell, with its built value in the I/O logic of its own register, the trigger
# register, the PLL_D feedback, the SDRAM clock phase and the read capture cycle are
# checked in the packed design, where synthesis or packing could have dropped or moved them.
$(BUILD)/pack/done: $(BUILD)/pack/inputs.sha256 $(BUILD)/synth/diorite.json flow/io_figures.py flow/io_budget.py
	nextpnr-ecp5 $(PACK_FLAGS) --json $(BUILD)/synth/diorite.json --write $(@D)/packed.json \
	  --log $(@D)/nextpnr.log -q
	python3 flow/io_figures.py --packed $(@D)/packed.json > $(@D)/io_cells.txt \
	  || { tail -n 5 $(@D)/io_cells.txt; exit 1; }
	tail -n 11 $(@D)/io_cells.txt
	touch $@

pack: $(BUILD)/pack/done

# RESOURCES BY UNIT
# The flattened synthesis counted by instance name, beside the specification's estimates.
unit-resources: $(BUILD)/pack/done
	python3 flow/unit_resources.py $(BUILD)/synth/diorite.json --pack-log $(BUILD)/pack/nextpnr.log \
	  | tee $(BUILD)/pack/units.txt

# PLACE AND ROUTE
# Expected clocks and their targets. A clock that only feeds I/O registers from
# another domain has no internal path and is left out.
CLOCKS := clk_dp=100 clk_host=125 clk_sdram=133.33 clk_rx=125 clk_osc=25 clk_ref=50
CLOCK_FLAGS := $(foreach clock,$(CLOCKS),--clock $(clock))
GLOBAL_PLAN := flow/globals.py
PNR_FLAGS := $(DEVICE) --lpf $(LPF) --pre-pack $(FLOORPLAN) --pre-place $(GLOBAL_PLAN) --placer static \
             --detailed-timing-report

# $(call pnr,<synthesis dir>,<output dir>,<seed>)
# A missed clock stops nextpnr after it has written its report, so the timing report
# is still written from this run, and never left over from an earlier one.
define pnr
	rm -f $(2)/report.json $(2)/timing.txt
	status=0; \
	GLOBALS_REPORT=$(2)/globals.txt nextpnr-ecp5 $(PNR_FLAGS) --seed $(3) --json $(1)/diorite.json \
	  --report $(2)/report.json --write $(2)/routed.json --textcfg $(2)/diorite.config \
	  --log $(2)/nextpnr.log -q || status=1; \
	python3 flow/timing_report.py $(2)/report.json $(CLOCK_FLAGS) | tee $(2)/timing.txt || status=1; \
	exit $$status
endef

# The routed design is read back to check that every clock buffer reaches all of its loads,
# because nextpnr-ecp5 can leave a global net unrouted without an error, and for the PLL_D
# feedback and the RGMII and SDRAM budgets on the routed arcs.
io_figures = python3 flow/io_figures.py $(1)/routed.json > $(1)/io_figures.txt || { tail -n 20 $(1)/io_figures.txt; exit 1; }

io-figures:
	$(call io_figures,$(BUILD)/pnr/seed-$(SEED))

io-figures-golden:
	$(call io_figures,$(BUILD)/pnr-golden)

$(BUILD)/pnr/seed-%/inputs.sha256: $(BUILD)/synth/diorite.json FORCE
	$(call stamp,$@,$(PNR_FLAGS) --seed $* $(CLOCK_FLAGS),$(BUILD)/synth/diorite.json $(LPF) $(FLOORPLAN) $(GLOBAL_PLAN) flow/io_figures.py flow/timing_report.py)

$(BUILD)/pnr/seed-%/diorite.config: $(BUILD)/pnr/seed-%/inputs.sha256 $(BUILD)/synth/diorite.json
	$(call pnr,$(BUILD)/synth,$(@D),$*)

# The golden image is placed and routed on the committed seed, so a change of seed
# changes its stamp and places it again.
$(BUILD)/pnr-golden/inputs.sha256: $(BUILD)/synth-golden/diorite.json FORCE
	$(call stamp,$@,$(PNR_FLAGS) --seed $(SEED) $(CLOCK_FLAGS),$(BUILD)/synth-golden/diorite.json $(LPF) $(FLOORPLAN) $(GLOBAL_PLAN) flow/io_figures.py flow/timing_report.py)

$(BUILD)/pnr-golden/diorite.config: $(BUILD)/pnr-golden/inputs.sha256 $(BUILD)/synth-golden/diorite.json
	$(call pnr,$(BUILD)/synth-golden,$(@D),$(SEED))

pnr: $(BUILD)/pnr/seed-$(SEED)/diorite.config
pnr-golden: $(BUILD)/pnr-golden/diorite.config

# The committed seed and three others run side by side. Timing passes when the
# committed seed and at least one other meet every clock.
OTHER_SEEDS := $(shell echo $$(($(SEED) + 1)) $$(($(SEED) + 2)) $$(($(SEED) + 3)))
SEED_CONFIGS := $(foreach seed,$(SEED) $(OTHER_SEEDS),$(BUILD)/pnr/seed-$(seed)/diorite.config)

pnr-seeds:
	-$(MAKE) -k -j4 $(SEED_CONFIGS)
	$(MAKE) seeds-report

seeds-report:
	python3 flow/timing_report.py --seeds $(CLOCK_FLAGS) $(SEED_CONFIGS:diorite.config=report.json) \
	  | tee $(BUILD)/pnr/seeds.txt

placement:
	python3 flow/placement_png.py $(BUILD)/pnr/seed-$(SEED)/routed.json $(BUILD)/pnr/placement.png

# BITSTREAM AND FLASH IMAGE
# Dual boot as "LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot
# Feature" describes it: the update pattern at 0, the golden pattern in the sectors that
# flash_ctrl locks, and a jump to the golden pattern in the last 256 bytes. The image
# script takes the addresses from flash_ctrl's lock. ecpmulti is not used, because its
# golden option aborts in this build (map::at) and its multiboot chain would send a
# reconfiguration of the update image to the golden one. FLASH_MBIT is the assumed size
# of the board's flash.
FLASH_MBIT := 128

ECPPACK_FLAGS := --compress

# The update image's stamp holds its configuration's content, so a change of the
# committed seed packs again even when that seed's configuration is the older file.
$(BUILD)/bit/update.sha256: $(BUILD)/pnr/seed-$(SEED)/diorite.config FORCE
	$(call stamp,$@,ecppack $(ECPPACK_FLAGS),$<)

$(BUILD)/bit/golden.sha256: $(BUILD)/pnr-golden/diorite.config FORCE
	$(call stamp,$@,ecppack $(ECPPACK_FLAGS),$<)

$(BUILD)/bit/diorite.bit: $(BUILD)/bit/update.sha256
	ecppack $(ECPPACK_FLAGS) --input $(BUILD)/pnr/seed-$(SEED)/diorite.config --bit $@

$(BUILD)/bit/diorite_golden.bit: $(BUILD)/bit/golden.sha256
	ecppack $(ECPPACK_FLAGS) --input $(BUILD)/pnr-golden/diorite.config --bit $@

$(BUILD)/bit/flash.bin: $(BUILD)/bit/diorite.bit $(BUILD)/bit/diorite_golden.bit \
                        flow/flash_image.py flow/flash_layout.py rtl/flash_ctrl.sv rtl/$(TOP).sv
	python3 flow/flash_image.py --flash-mbit $(FLASH_MBIT) $(BUILD)/bit/diorite.bit \
	  $(BUILD)/bit/diorite_golden.bit $@

bit: $(BUILD)/bit/flash.bin

# Packs what place and route left. A missed clock leaves no configuration, and the
# images stop there rather than place and route that image a second time.
images:
	@for config in $(BUILD)/pnr/seed-$(SEED)/diorite.config $(BUILD)/pnr-golden/diorite.config; do \
	  test -f $$config || { echo "images: $$config missing, place and route failed" >&2; exit 1; }; \
	done
	$(MAKE) bit

# Runs on the image as it stands and builds nothing, so a missing image fails here.
flash-check:
	@mkdir -p $(BUILD)/bit
	python3 flow/flash_check.py --flash-mbit $(FLASH_MBIT) $(BUILD)/bit/flash.bin | tee $(BUILD)/bit/flash_check.txt

# The empty device's pattern stands in for both images, so the check runs in CI without
# place and route. Every bad image of tests/flash/bad_images.py must fail the check.
FLASH_CI := $(BUILD)/flash-ci

flash-ci:
	@mkdir -p $(FLASH_CI)
	ecppack --compress --input tests/flash/empty.config --bit $(FLASH_CI)/empty.bit
	ecppack --compress --bootaddr 0x200000 --input tests/flash/empty.config --bit $(FLASH_CI)/boot_golden.bit
	python3 flow/flash_image.py --flash-mbit $(FLASH_MBIT) $(FLASH_CI)/empty.bit $(FLASH_CI)/empty.bit \
	  $(FLASH_CI)/flash.bin
	python3 flow/flash_check.py --flash-mbit $(FLASH_MBIT) $(FLASH_CI)/flash.bin
	python3 tests/flash/bad_images.py --flash-mbit $(FLASH_MBIT) $(FLASH_CI)/flash.bin $(FLASH_CI)/boot_golden.bit

# ONE UNIT OUT OF CONTEXT
# A unit with I/O cells of its own is placed in its wrapper flow/ooc/<unit>_pins.sv, with
# the project's pins for the ports it shares with the top. nextpnr places the wrapper's
# other ports (clocks, reset, stand-in bits). Any other unit is placed with
# --out-of-context. Every clock runs at OOC_FREQ unless OOC_CLOCKS gives it a target of
# its own by port name, which flow/ooc/clocks.py sets before packing. ooc-seeds runs the
# committed seed and three others, OOC_JOBS at a time. A run that outlasts OOC_TIMEOUT
# seconds fails.
UNIT ?=
OOC_FREQ ?= 100
OOC_PLACER ?= static
OOC_TIMEOUT ?= 1800
OOC_JOBS ?= 2

# Unit targets a third above each clock. A clock port that only writes a RAM from the
# unit's inputs has no interior path out of context and is left out, because a listed
# clock must appear in the report.
OOC_CLOCKS_host_proto       := clk_host=166.67 rgmii_rxc=166.67
OOC_CLOCKS_host_regs        := clk_host=166.67 clk_dp=133.33
OOC_CLOCKS_event_sequencer  := clk=133.33
OOC_CLOCKS_focal_law_engine := clk=133.33
OOC_CLOCKS_delay_ctrl       := clk_host=166.67
OOC_CLOCKS_test_modes       := clk_host=166.67 clk_dp=133.33 clk_rx=166.67 clk_sdram=177.78
OOC_CLOCKS_sdram_test       := clk_sdram=177.78
OOC_CLOCKS_sdram_ctrl       := clk_sdram=177.78 clk_dp=133.33 clk_host=166.67
OOC_CLOCKS_clock_meter      := clk_host=166.67 clk_measured=177.78
OOC_CLOCKS ?= $(OOC_CLOCKS_$(UNIT))
OOC_WRAPPER := $(wildcard flow/ooc/$(UNIT)_pins.sv)
OOC_TOP := $(if $(OOC_WRAPPER),$(UNIT)_pins,$(UNIT))
OOC_DIR := $(BUILD)/ooc/$(UNIT)
OOC_READ := read_slang -I rtl -I rtl/generated $(CELL_LIBRARY) $(filter-out rtl/$(TOP).sv,$(RTL)) \
            $(OOC_WRAPPER) --top $(OOC_TOP)
OOC_SYNTH := synth_ecp5 -top $(OOC_TOP) -nowidelut
OOC_PNR := $(DEVICE) --freq $(OOC_FREQ) --placer $(OOC_PLACER) \
           $(if $(OOC_WRAPPER),--lpf $(OOC_DIR)/pins.lpf --lpf-allow-unconstrained,--out-of-context) \
           $(if $(OOC_CLOCKS),--pre-pack flow/ooc/clocks.py)
OOC_EXPECTED := $(foreach clock,$(OOC_CLOCKS),--clock $(clock))

$(OOC_DIR)/inputs.sha256: FORCE
	@test -n "$(UNIT)" || { echo "usage: make ooc UNIT=<module>" >&2; exit 1; }
	$(call stamp,$@,$(OOC_READ); $(OOC_SYNTH),$(RTL) $(HEADERS) flow/io_cells_bb.v $(OOC_WRAPPER))

$(OOC_DIR)/$(UNIT).json: $(OOC_DIR)/inputs.sha256
	yosys -q -l $(@D)/yosys.log -p "$(OOC_READ); $(OOC_SYNTH) -json $@.tmp"
	mv $@.tmp $@

# The wrapper's pins are the LPF's LOCATE and IOBUF lines for its ports. Clock
# frequencies are left out, so OOC_FREQ applies to every clock.
$(OOC_DIR)/pins.lpf: $(OOC_DIR)/$(UNIT).json $(LPF) flow/ooc_pins.py
	python3 flow/ooc_pins.py $< $(OOC_TOP) $(LPF) > $@.tmp
	mv $@.tmp $@

$(OOC_DIR)/$(OOC_PLACER)-seed-%/inputs.sha256: $(OOC_DIR)/$(UNIT).json FORCE
	$(call stamp,$@,$(OOC_PNR) --seed $*; OOC_CLOCKS=$(OOC_CLOCKS),$(OOC_DIR)/$(UNIT).json \
	  $(if $(OOC_WRAPPER),$(LPF) flow/ooc_pins.py) $(if $(OOC_CLOCKS),flow/ooc/clocks.py))

# A seed that misses a clock still prints its report and then fails.
$(OOC_DIR)/$(OOC_PLACER)-seed-%/timing.txt: $(OOC_DIR)/$(OOC_PLACER)-seed-%/inputs.sha256 $(OOC_DIR)/$(UNIT).json $(if $(OOC_WRAPPER),$(OOC_DIR)/pins.lpf)
	rm -f $(@D)/report.json
	OOC_CLOCKS='$(OOC_CLOCKS)' timeout $(OOC_TIMEOUT) nextpnr-ecp5 $(OOC_PNR) --seed $* \
	  --json $(OOC_DIR)/$(UNIT).json --report $(@D)/report.json \
	  --detailed-timing-report --write $(@D)/routed.json --log $(@D)/nextpnr.log -q \
	  || { python3 flow/timing_report.py $(OOC_EXPECTED) $(@D)/report.json; exit 1; }
	python3 flow/timing_report.py $(OOC_EXPECTED) $(@D)/report.json | tee $@

ooc: $(OOC_DIR)/$(OOC_PLACER)-seed-$(SEED)/timing.txt

ooc-seeds:
	-$(MAKE) -k -j$(OOC_JOBS) $(foreach seed,$(SEED) $(OTHER_SEEDS),$(OOC_DIR)/$(OOC_PLACER)-seed-$(seed)/timing.txt)
	python3 flow/timing_report.py --seeds $(OOC_EXPECTED) \
	  $(foreach seed,$(SEED) $(OTHER_SEEDS),$(OOC_DIR)/$(OOC_PLACER)-seed-$(seed)/report.json) \
	  | tee $(OOC_DIR)/$(OOC_PLACER)-seeds.txt

# FULL-SIZE RESULTS
# The four seeds and the golden image are placed and routed side by side, each once. Every
# later step runs on whatever the earlier ones left and records its own result. The target
# passes when the committed seed and at least one other meet setup and hold and every other
# check passes, and it prints the seeds that failed. A step that can't run fails its check.
FULL := $(BUILD)/full
FULL_CHECKS := synth golden seeds-report crossings io-figures io-figures-golden placement images \
               flash-check hold-golden
SEED_DIRS := $(foreach seed,$(SEED) $(OTHER_SEEDS),$(BUILD)/pnr/seed-$(seed))

# $(call record,<check>,<command>)
define record
	@mkdir -p $(FULL)
	@if $(2); then echo "$(1) passed" > $(FULL)/$(1).result; else echo "$(1) FAILED" > $(FULL)/$(1).result; fi
	@cat $(FULL)/$(1).result
endef

full: pins-check
	@rm -rf $(FULL)
	$(call record,synth,$(MAKE) -j2 synth synth-golden)
	-$(MAKE) -k -j5 $(SEED_CONFIGS) $(BUILD)/pnr-golden/diorite.config
	$(call record,golden,grep -qx 'timing_report: PASS' $(BUILD)/pnr-golden/timing.txt)
	$(call record,seeds-report,$(MAKE) seeds-report)
	$(call record,crossings,$(MAKE) crossings)
	$(call record,io-figures,$(MAKE) io-figures)
	$(call record,io-figures-golden,$(MAKE) io-figures-golden)
	$(call record,placement,$(MAKE) placement)
	$(call record,images,$(MAKE) images)
	$(call record,flash-check,$(MAKE) flash-check)
	-$(MAKE) -k hold-seeds
	$(call record,hold-golden,$(MAKE) hold-golden)
	$(MAKE) full-verdict

full-verdict:
	@mkdir -p $(FULL)
	python3 flow/full_verdict.py --seeds $(SEED_DIRS) --checks $(FULL) --expect $(FULL_CHECKS) \
	  | tee $(FULL)/verdict.txt

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) -k -j$(JOBS) lint pins-check model-test hold-test tb-ci pack mutants flash-ci

model-test:
	python3 -m pytest -q tests/model tests/flow tests/tool

# The testbench makefile closes with "<passed> passed, <failed> failed".
tb-ci:
	@mkdir -p $(BUILD)/ci
	$(MAKE) -C tb ci | tee $(BUILD)/ci/tb.log
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/ci/tb.log | tail -n 1 \
	  | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' \
	  || { echo "tb-ci: no closing line with passing tests" >&2; exit 1; }

mutants:
	python3 tests/mutants/run.py

# Every clock crossing of the committed seed's routing against the table of clock_reset.rst.
# nextpnr writes the routed design even when timing fails, so this runs on it then too.
crossings:
	python3 flow/crossings.py $(BUILD)/pnr/seed-$(SEED)/routed.json

# HOLD
# Every register path of a routed design against its hold time, with nextpnr's own
# verdict from the run's log and its earliest arrivals from the detailed report. Each
# design is reloaded in nextpnr, about 100 s. The seeds pass when the committed seed and
# at least one other pass.
hold = python3 flow/hold.py $(1)/routed.json --log $(1)/nextpnr.log --compare $(1)/report.json | tee $(1)/hold.txt

hold:
	$(call hold,$(BUILD)/pnr/seed-$(SEED))

hold-seed-%:
	$(call hold,$(BUILD)/pnr/seed-$*)

hold-seeds:
	-$(MAKE) -k -j2 $(foreach seed,$(SEED) $(OTHER_SEEDS),hold-seed-$(seed))
	python3 flow/hold.py --seeds $(foreach seed,$(SEED) $(OTHER_SEEDS),$(BUILD)/pnr/seed-$(seed)/hold.txt) \
	  | tee $(BUILD)/pnr/hold-seeds.txt

hold-golden:
	$(call hold,$(BUILD)/pnr-golden)

# The self-test places and routes a two-clock pair from tests/hold and feeds the check
# doctored delays, rows and logs, in about 15 s.
hold-test:
	python3 -m pytest -q tests/hold

# PROTOCOL MODELS
# Run outside CI. rumur comes from Debian's package of that name.
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C murphi

clean:
	rm -rf $(BUILD)/synth $(BUILD)/synth-golden $(BUILD)/pack $(BUILD)/pnr $(BUILD)/pnr-golden \
	  $(BUILD)/bit $(BUILD)/ooc $(FLASH_CI)
include flow/release.mk
