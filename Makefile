# hornbeam-lzd build

PYTHON ?= python3
BUILD  ?= build
SEED   ?= 1
SEEDS  ?= 1 2 3 4
IMAGE_ID ?= 4C5A0001
JOBS   ?= $(shell nproc)

PACKAGE  := rtl/common/lzd_pkg.sv rtl/engine/lzd_parser_pkg.sv
RTL      := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*/*.sv)))
CORE_RTL := $(filter-out rtl/top/hornbeam_top.sv,$(RTL))
LPF      := constraints/hornbeam.lpf
DEVICE   := --85k --package CABGA381 --speed 8

.PHONY: gate planted long coverage test unit docs lint flow-test cdc model-test cases pins tb synth pack pnr bit model ooc rate release release-parts release-synth release-timing release-bit release-rate release-coverage release-gate release-xcheck release-model clean

# Continuous integration. The stages share no files, so .ci/run starts them
# side by side with make -j. The planted-bug stage runs at a lower priority,
# because it ends minutes before the testbench stage, which sets the time.
test: lint unit docs model-test flow-test cases pins cdc tb synth pack planted
	@echo "test: all stages passed"

# wall time of a stage
started  = @mkdir -p $(BUILD)/times && date +%s > $(BUILD)/times/$(1)
finished = @echo "$(1): passed in $$(($$(date +%s) - $$(cat $(BUILD)/times/$(1)))) s"

lint:
	$(call started,lint)
	@echo "lint: verilator on lzd_core"
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module lzd_core flow/lint.vlt $(CORE_RTL)
	$(call finished,lint)

unit:
	$(call started,unit)
	@echo "unit: common blocks"
	@mkdir -p $(BUILD)/unit/dcfifo
	verilator --binary --timing -Wno-fatal -j 2 --top-module tb_dcfifo -Mdir $(BUILD)/unit/dcfifo \
	  rtl/common/lzd_pkg.sv rtl/common/lzd_sync.sv rtl/common/lzd_reset_sync.sv \
	  rtl/common/lzd_dcfifo.sv sim/unit/common/tb_dcfifo.sv > $(BUILD)/unit/dcfifo/build.log
	$(BUILD)/unit/dcfifo/Vtb_dcfifo
	sh flow/run_units.sh $(BUILD)/units
	$(call finished,unit)

docs:
	$(call started,docs)
	@echo "docs: reStructuredText markup"
	$(PYTHON) scripts/check_docs.py
	$(call finished,docs)

model-test:
	$(call started,model-test)
	@echo "model-test: reference model unit tests"
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests
	$(call finished,model-test)

flow-test:
	$(call started,flow-test)
	@echo "flow-test: unit tests of the flow scripts"
	$(PYTHON) -m pytest -q -p no:cacheprovider flow/tests scripts/tests
	$(call finished,flow-test)

cdc:
	$(call started,cdc)
	@echo "cdc: clock-domain crossings of hornbeam_top"
	$(PYTHON) flow/cdc_check.py --output $(BUILD)/cdc --doc doc/clock_crossings.rst
	$(call finished,cdc)

cases:
	$(call started,cases)
	@echo "cases: committed vectors match their generator"
	$(PYTHON) model/gen_cases.py --check
	$(call finished,cases)

pins:
	$(call started,pins)
	@echo "pins: constraints against the interface document"
	$(PYTHON) scripts/check_pins.py
	$(PYTHON) scripts/check_pins.py --self-test
	$(PYTHON) scripts/pin_plan.py --check
	$(PYTHON) scripts/check_flow_settings.py
	$(PYTHON) scripts/check_flow_settings.py --self-test
	$(call finished,pins)

tb:
	$(call started,tb)
	@echo "tb: top-level testbench, short set"
	$(MAKE) -f sim/tb/tb.mk BUILD=$(BUILD) JOBS=$(JOBS) short
	$(call finished,tb)

planted:
	$(call started,planted)
	@echo "planted: every planted bug must be caught"
	nice -n 10 $(PYTHON) scripts/plant_bugs.py run --jobs $(JOBS) --build $(BUILD)/planted
	$(call finished,planted)

# synthesis and packing of the whole design
synth: $(BUILD)/synth/hornbeam.json

$(BUILD)/synth/hornbeam.json: FORCE
	$(call started,synth)
	@mkdir -p $(BUILD)/synth
	$(PYTHON) flow/stage.py --stamp $(BUILD)/synth/synth.stamp --inputs $(RTL) flow/synth.ys flow/ioring/ecp5_blackbox.sv \
	  --outputs $@ -- sh -c 'yosys -q -l $(BUILD)/synth/synth.log \
	  -p "read_slang flow/ioring/ecp5_blackbox.sv $(RTL) --top hornbeam_top -G IMAGE_ID=32'"'"'h$(IMAGE_ID); \
	  script flow/synth.ys; write_json $@; tee -q -o $(BUILD)/synth/stat.txt stat"'
	@grep -E "LUT4|TRELLIS_FF|DP16KD|EHXPLLL|CCU2C" $(BUILD)/synth/stat.txt | head -8
	$(call finished,synth)

pack: synth
	$(call started,pack)
	@echo "pack: nextpnr pack-only for LFE5U-85F-8BG381"
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/hornbeam.json --lpf $(LPF) --pack-only \
	  --log $(BUILD)/synth/pack.log --quiet
	@grep -E "Design implementation contains|LUT4|TRELLIS_COMB|DP16KD" $(BUILD)/synth/pack.log | head -8 || true
	$(call finished,pack)

# full place and route, outside continuous integration
pnr: synth
	@mkdir -p $(BUILD)/pnr
	for seed in $(SEEDS); do \
	  $(PYTHON) flow/stage.py --stamp $(BUILD)/pnr/seed$$seed.stamp \
	    --inputs $(BUILD)/synth/hornbeam.json $(LPF) flow/pnr.sh \
	    --outputs $(BUILD)/pnr/seed$$seed/hornbeam.config -- \
	    sh flow/pnr.sh $(BUILD)/synth/hornbeam.json $(LPF) $(BUILD)/pnr/seed$$seed $$seed & \
	done; wait
	$(PYTHON) flow/cdc_check.py --output $(BUILD)/cdc
	$(PYTHON) flow/timing_summary.py --crossings $(BUILD)/cdc/crossings.json $(BUILD)/pnr $(SEEDS) \
	  > $(BUILD)/pnr/timing.txt; status=$$?; cat $(BUILD)/pnr/timing.txt; exit $$status

GOLDEN_BIT     ?=
FLASH_BYTES    := 0x1000000
GOLDEN_ADDRESS := 0x800000

# Only the committed seed is placed and routed here, so that a seed that
# missed timing in make pnr is not run again.
bit: synth
	@mkdir -p $(BUILD)/pnr
	$(PYTHON) flow/stage.py --stamp $(BUILD)/pnr/seed$(SEED).stamp \
	  --inputs $(BUILD)/synth/hornbeam.json $(LPF) flow/pnr.sh \
	  --outputs $(BUILD)/pnr/seed$(SEED)/hornbeam.config -- \
	  sh flow/pnr.sh $(BUILD)/synth/hornbeam.json $(LPF) $(BUILD)/pnr/seed$(SEED) $(SEED)
	sh flow/image.sh $(BUILD)/pnr/seed$(SEED)/hornbeam.config $(BUILD)/flash $(IMAGE_ID) $(GOLDEN_BIT)
	$(PYTHON) scripts/check_flash_image.py $(BUILD)/flash/flash.bin --golden-address $(GOLDEN_ADDRESS) \
	  --flash-bytes $(FLASH_BYTES) --usercode $(IMAGE_ID)

model:
	sh protocol/run_models.sh $(BUILD)/protocol

ooc:
	sh flow/ooc_all.sh $(BUILD)/ooc

rate:
	$(MAKE) -f sim/tb/tb.mk BUILD=$(BUILD) JOBS=$(JOBS) rate

long:
	$(MAKE) -f sim/tb/tb.mk BUILD=$(BUILD) JOBS=$(JOBS) long

coverage:
	$(MAKE) -f sim/tb/tb.mk BUILD=$(BUILD) JOBS=$(JOBS) coverage

GATE_FAULT ?=

gate:
	BUILD=$(BUILD) JOBS=$(JOBS) GATE_FAULT=$(GATE_FAULT) sh sim/gate/run.sh

# Release runs. Every part writes its log to build/release, the parts that do
# not depend on each other run side by side, and the summary judges the logs,
# so a part that fails or never ran is a miss.
RELEASE := $(BUILD)/release

# The Murphi models run first and alone. Their run times are sized for an
# idle machine, and under the load of the other parts they passed the limit.
release:
	@if [ -n "$$(git status --porcelain)" ]; then \
	  echo "release: the checkout has uncommitted or untracked files"; git status --short; exit 1; fi
	rm -rf $(RELEASE) $(BUILD)/tb/rate
	@mkdir -p $(RELEASE)
	git rev-parse HEAD > $(RELEASE)/commit.txt
	-$(MAKE) --no-print-directory release-model
	-$(MAKE) --no-print-directory -k -j 8 release-parts
	$(PYTHON) flow/release_summary.py --build $(BUILD) --seeds $(SEEDS) --usercode $(IMAGE_ID)

release-parts: release-timing release-bit release-repeat release-rate release-coverage release-gate release-xcheck

release-synth:
	$(MAKE) --no-print-directory synth

release-timing: release-synth
	$(MAKE) --no-print-directory pnr 2>&1 | tee $(RELEASE)/pnr.log
	cp $(BUILD)/pnr/timing.txt $(RELEASE)/timing.log

release-bit: release-timing
	$(MAKE) --no-print-directory bit 2>&1 | tee $(RELEASE)/bit.log

# Place and route the committed seed once more from the same netlist, beside
# the seeds of make pnr. The summary requires the same configuration, so that
# the committed figures can be had again from the release commit.
release-repeat: release-synth
	rm -rf $(BUILD)/pnr/repeat$(SEED)
	sh flow/pnr.sh $(BUILD)/synth/hornbeam.json $(LPF) $(BUILD)/pnr/repeat$(SEED) $(SEED) 2>&1 \
	  | tee $(RELEASE)/repeat.log

release-rate:
	$(MAKE) --no-print-directory rate RATE_BLOCKS=32 2>&1 | tee $(RELEASE)/rate.log

release-coverage:
	$(MAKE) --no-print-directory coverage 2>&1 | tee $(RELEASE)/coverage.log

release-gate: release-synth
	BUILD=$(BUILD) JOBS=$(JOBS) SYNTH_JSON=$(BUILD)/synth/hornbeam.json sh sim/gate/run.sh 2>&1 \
	  | tee $(RELEASE)/gate.log

release-xcheck:
	$(MAKE) --no-print-directory -f sim/tb/tb.mk BUILD=$(BUILD) xcheck
	$(PYTHON) sim/tb/run_tests.py --build $(BUILD)/tb --set short --only xcheck xcheck_inject xcheck_engine xcheck_engine_inject --jobs 2 \
	  2>&1 | tee $(RELEASE)/xcheck.log

release-model:
	@mkdir -p $(RELEASE)
	sh protocol/run_models.sh $(BUILD)/protocol 2>&1 | tee $(RELEASE)/model.log

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/tb $(BUILD)/flash

FORCE:
