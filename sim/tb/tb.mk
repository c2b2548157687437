# top-level testbench build and runs

BUILD     ?= build
PYTHON    ?= python3
VERILATOR ?= verilator
TB_DIR    := $(BUILD)/tb
JOBS      ?= 2
SEED      ?= 1

RTL_PACKAGES := rtl/common/lzd_pkg.sv $(wildcard rtl/engine/lzd_parser_pkg.sv)
RTL_FILES    := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
EXTRA_RTL    ?=
TB_SOURCES   := sim/tb/tb_top.sv $(wildcard sim/tb/*.svh)
PRIMITIVES   := $(sort $(wildcard sim/primitives/*.sv))
MODELS       := $(sort $(wildcard sim/models/*.sv))

VERILATOR_FLAGS := --timing -j $(JOBS) --output-groups 0 --timescale 1ps/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  +incdir+sim/tb -y sim/primitives -y sim/models +libext+.sv

# Compile the testbench class (Vtb_tb__*) at -O0. Its largest C++ unit takes
# about eight minutes at -Os and under a minute at -O0, and the simulation
# speed is set by the RTL classes, which keep Verilator's optimization. The
# precompiled header is built at -Os and would be refused, so these units read
# the plain header. --output-groups 0 keeps Verilator from joining the
# testbench class with RTL classes into one unit when JOBS is small, where
# the rule above would miss it: on 5 cores the build took 14 minutes with
# the grouping and 4 minutes without it.
MODEL_MAKE = $(MAKE) --no-print-directory -j $(JOBS) -f Vtb.mk \
  --eval='Vtb_tb__%.o: OPT_FAST := -O0' --eval='Vtb_tb__%.o: OPT_SLOW := -O0' \
  --eval='Vtb_tb__%.o: VK_PCH_I_FAST :=' --eval='Vtb_tb__%.o: VK_PCH_I_SLOW :='

.PHONY: short long rate coverage primitives xcheck vectors build clean-tb

vectors: $(TB_DIR)/vectors/all.vec

$(TB_DIR)/vectors/all.vec: sim/tb/prepare.py $(wildcard tests/cases/*.vec)
	$(PYTHON) sim/tb/prepare.py --out $(TB_DIR)/vectors tests/cases

build: $(TB_DIR)/obj/tb

$(TB_DIR)/obj/tb: $(TB_SOURCES) $(PRIMITIVES) $(MODELS) $(RTL_FILES) $(EXTRA_RTL)
	@echo "tb: building the top-level testbench with Verilator"
	@mkdir -p $(TB_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --cc --exe --main --top-module tb --Mdir $(TB_DIR)/obj -o tb \
	  $(RTL_FILES) $(EXTRA_RTL) sim/tb/tb_top.sv > $(TB_DIR)/build.log 2>&1 || \
	  (tail -40 $(TB_DIR)/build.log; exit 1)
	$(MODEL_MAKE) -C $(TB_DIR)/obj >> $(TB_DIR)/build.log 2>&1 || (tail -40 $(TB_DIR)/build.log; exit 1)
	@echo "tb: model built"

$(TB_DIR)/obj_primitives/tb_primitives: sim/tb/tb_primitives.sv $(PRIMITIVES)
	@mkdir -p $(TB_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --binary --top-module tb_primitives --Mdir $(TB_DIR)/obj_primitives \
	  -o tb_primitives sim/tb/tb_primitives.sv > $(TB_DIR)/build_primitives.log 2>&1 || \
	  (tail -40 $(TB_DIR)/build_primitives.log; exit 1)

primitives: $(TB_DIR)/obj_primitives/tb_primitives

# The four-state run uses the Yosys elaboration of the design, because Icarus
# does not read every construct of the RTL. The primitives stay behavioural.
BLACKBOXES := $(foreach cell,$(basename $(notdir $(PRIMITIVES))),--blackboxed-module $(cell))

$(TB_DIR)/icarus/hornbeam_top.v: $(RTL_FILES) $(PRIMITIVES)
	@mkdir -p $(TB_DIR)/icarus
	@echo "tb: elaborating the design with Yosys for the four-state run"
	yosys -q -l $(TB_DIR)/icarus/yosys.log -p "read_slang $(RTL_FILES) $(PRIMITIVES) \
	  --top hornbeam_top $(BLACKBOXES); proc; techmap t:\$$bwmux; opt_clean; \
	  write_verilog -noattr $@"

$(TB_DIR)/icarus/xcheck.vvp: $(TB_DIR)/icarus/hornbeam_top.v sim/tb/tb_xcheck.sv $(PRIMITIVES)
	iverilog -g2012 -o $@ -s tb_xcheck -y sim/primitives -Y .sv sim/tb/tb_xcheck.sv \
	  $(TB_DIR)/icarus/hornbeam_top.v

# The engine's own four-state run takes a dictionary block of the vectors,
# once before any load and once after it.
ENGINE_RTL := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES) rtl/top/hornbeam_top.sv,$(RTL_FILES))

$(TB_DIR)/icarus/lzd_engine.v: $(ENGINE_RTL)
	@mkdir -p $(TB_DIR)/icarus
	@echo "tb: elaborating one engine with Yosys for its four-state run"
	yosys -q -l $(TB_DIR)/icarus/yosys_engine.log -p "read_slang $(ENGINE_RTL) --top lzd_engine; \
	  proc; techmap t:\$$bwmux; opt_clean; write_verilog -noattr $@"

$(TB_DIR)/icarus/xcheck_engine/settings.hex: sim/tb/xcheck_engine_inputs.py tests/cases/dict_header_errors.vec
	$(PYTHON) sim/tb/xcheck_engine_inputs.py --vectors tests/cases/dict_header_errors.vec \
	  --dictionary hdr_dict --case good --out $(TB_DIR)/icarus/xcheck_engine

$(TB_DIR)/icarus/xcheck_engine.vvp: $(TB_DIR)/icarus/lzd_engine.v sim/tb/tb_xcheck_engine.sv \
    $(TB_DIR)/icarus/xcheck_engine/settings.hex
	iverilog -g2012 -o $@ -s tb_xcheck_engine sim/tb/tb_xcheck_engine.sv $(TB_DIR)/icarus/lzd_engine.v

xcheck: $(TB_DIR)/icarus/xcheck.vvp $(TB_DIR)/icarus/xcheck_engine.vvp

short: vectors build primitives xcheck
	$(PYTHON) sim/tb/run_tests.py --build $(TB_DIR) --set short --jobs $(JOBS) --seed $(SEED)

long: vectors build primitives xcheck
	$(PYTHON) sim/tb/run_tests.py --build $(TB_DIR) --set long --jobs $(JOBS) --seed $(SEED)

RATE_BLOCKS ?= 32
SMALL_BLOCKS ?= 2000
SMALL_SIZE ?= 96

$(TB_DIR)/rate/rate.vec: model/gen_cases.py sim/tb/prepare.py
	$(PYTHON) model/gen_cases.py --rate $(TB_DIR)/rate/cases --blocks $(RATE_BLOCKS)
	$(PYTHON) sim/tb/prepare.py --out $(TB_DIR)/rate --name rate --small $(SMALL_BLOCKS) $(SMALL_SIZE) \
	  $(TB_DIR)/rate/cases

rate: build $(TB_DIR)/rate/rate.vec
	$(PYTHON) sim/tb/run_tests.py --build $(TB_DIR) --set rate --jobs $(JOBS) --seed $(SEED) \
	  --vectors $(TB_DIR)/rate/rate.vec --selfcheck $(TB_DIR)/rate/selfcheck.txt

# line coverage of the RTL over the short set, outside continuous integration
$(TB_DIR)/obj_coverage/tb: $(TB_SOURCES) $(PRIMITIVES) $(MODELS) $(RTL_FILES)
	@echo "tb: building the coverage model"
	@mkdir -p $(TB_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --cc --exe --main --coverage-line --top-module tb \
	  --Mdir $(TB_DIR)/obj_coverage -o tb $(RTL_FILES) sim/tb/tb_top.sv > $(TB_DIR)/build_coverage.log 2>&1 || \
	  (tail -40 $(TB_DIR)/build_coverage.log; exit 1)
	$(MODEL_MAKE) -C $(TB_DIR)/obj_coverage >> $(TB_DIR)/build_coverage.log 2>&1 || \
	  (tail -40 $(TB_DIR)/build_coverage.log; exit 1)

coverage: vectors $(TB_DIR)/obj_coverage/tb
	rm -rf $(TB_DIR)/coverage
	-$(PYTHON) sim/tb/run_tests.py --build $(TB_DIR) --set short --jobs $(JOBS) --seed $(SEED) \
	  --model obj_coverage --coverage $(TB_DIR)/coverage/data
	$(PYTHON) sim/tb/coverage.py --data $(TB_DIR)/coverage/data --out $(TB_DIR)/coverage/annotated --target 90

clean-tb:
	rm -rf $(TB_DIR)
