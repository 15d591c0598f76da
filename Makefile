ULC_ROOT := $(CURDIR)
SIGNOFF_CONFIG := signoff/ulc_slice.toml
SIGNOFF_CORES ?= 8
# extra flags of the whole run, such as --record
SIGNOFF_ARGS ?=

include flow/flow.mk
include flow/checks.mk
include flow/views.mk
include flow/clock.mk

.PHONY: all lint bench function early signoff ci-function ci-flow ci-early ci-floorplan ci-netlist

all: place

# rtl
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CELL_MODELS = build/cells/seq_lvt.v

# a run-time copy of the kit's sequential models, renamed to the LVT cells that the wrappers use
$(CELL_MODELS): $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g' $< > $@

lint: $(CELL_MODELS)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module ulc_slice \
	  $(PLATFORM_DIR)/verilog/fakeram_256x64.v $(PLATFORM_DIR)/verilog/fakeram_256x128.v $(CELL_MODELS) flow/lint.vlt $(RTL_FILES)

# The testbench of release 1.1 stays as it is, and the tests of later releases are a patch that
# is applied to a copy.
BENCH_TB = build/bench/ulc_tb.sv

$(BENCH_TB): tb/ulc_tb.sv tb/ulc_tb.patch
	@mkdir -p $(dir $@)
	cp tb/ulc_tb.sv $@.new
	patch -s $@.new < tb/ulc_tb.patch
	mv $@.new $@

# function checks on the rtl
bench: $(BENCH_TB)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

function: $(BENCH_TB)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# constraints and taps on the placed block
early: $(ULC_BUILD)/4_place.odb $(BENCH_TB)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $< --out build/signoff/early

# whole sign-off
# The command's verdict and the project's own checks of the final netlist and database are all
# run, and the target fails if any of them failed. The feed points that the power grid stage
# writes must match the committed copy that the sign-off configuration includes. The views are
# built first, since sign-off compares the committed LEF and Liberty views with them.
ULC_FINAL_CHECKS = ULC_CHECK_NETLIST=$(ULC_BUILD)/6_final.v

signoff: $(ULC_BUILD)/6_final.gds $(BENCH_TB)
	cmp $(ULC_BUILD)/power_sources.toml signoff/power_sources.toml
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-abstract check-abstract-cases || status=1; \
	$(MAKE) --no-print-directory measure measure-cases || status=1; \
	$(MAKE) --no-print-directory clock-report clock-report-cases || status=1; \
	$(MAKE) --no-print-directory $(ULC_FINAL_CHECKS) scan-shift scan-shift-cases xcheck xcheck-cases || status=1; \
	exit $$status

# continuous integration
ci-function: function
ci-flow: place
ci-early: early
ci-floorplan: check-floorplan check-floorplan-cases
ci-netlist: scan-shift scan-shift-cases xcheck xcheck-cases
