# ============================================================================
# bench.mk : own bench builds and runs beside the sign-off bench
# ============================================================================

.PHONY: bench-own

BENCH_DIR  := $(abspath $(BUILD)/bench)
BENCH_JOBS ?= 3

# Sources and runs as design.json lists them. A run is named by its
# plusargs joined with commas, as the sign-off command names it.
BENCH_DESIGN := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
BENCH_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
BENCH_RUNS   := $(shell $(PYTHON) -c 'import json; print(" ".join(run.replace(" +", ",").lstrip("+") for run in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)

# The grant cases of test=directed are laid out for a 4 x 3 window
BENCH_RUNS_ROWS4 := $(filter-out test=directed,$(BENCH_RUNS))

# kit cell models and the own top
BENCH_OWN_FILES := tb/pcu_tb_cells.sv tb/pcu_tb_own.sv

# The bench's main program becomes one coroutine of about 25 MB of C++,
# which gcc takes over 20 minutes to compile at -O1 and about 80 s at -O0.
# The runs are about three times slower at -O0.
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
                  --output-groups 4 --output-split-cfuncs 1000 -j $(BENCH_JOBS) \
                  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 --top-module pcu_tb_own -o bench

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
# TILE_ROWS = 4 comes from a copy of the top with that default, so the
# bench's dut keeps its plain instantiation.
$(BENCH_DIR)/rows4/pcu_top.sv: rtl/pcu_top.sv
	@mkdir -p $(@D)
	sed 's/\(parameter int TILE_ROWS *= *\)3\b/\14/' $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" = 1 || { echo "FAIL: no single TILE_ROWS = 3 default in $<"; exit 1; }
	mv $@.new $@

$(BENCH_DIR)/rows3/obj/bench: $(BENCH_DESIGN) $(BENCH_FILES) $(BENCH_OWN_FILES)
	@test -n "$(BENCH_DESIGN)" -a -n "$(BENCH_FILES)" || { echo "FAIL: no file list from design.json"; exit 1; }
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --Mdir $(@D) $(BENCH_DESIGN) $(BENCH_FILES) $(BENCH_OWN_FILES) > $(BENCH_DIR)/rows3/build.log 2>&1 \
	    || { tail -20 $(BENCH_DIR)/rows3/build.log; echo "FAIL: bench build, TILE_ROWS = 3"; exit 1; }

$(BENCH_DIR)/rows4/obj/bench: $(BENCH_DESIGN) $(BENCH_FILES) $(BENCH_OWN_FILES) $(BENCH_DIR)/rows4/pcu_top.sv
	@test -n "$(BENCH_DESIGN)" -a -n "$(BENCH_FILES)" || { echo "FAIL: no file list from design.json"; exit 1; }
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --Mdir $(@D) $(patsubst rtl/pcu_top.sv,$(BENCH_DIR)/rows4/pcu_top.sv,$(BENCH_DESIGN)) \
	    $(BENCH_FILES) $(BENCH_OWN_FILES) > $(BENCH_DIR)/rows4/build.log 2>&1 \
	    || { tail -20 $(BENCH_DIR)/rows4/build.log; echo "FAIL: bench build, TILE_ROWS = 4"; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every run of the sign-off bench and the two crossing tests on each build,
# except those that do not apply at TILE_ROWS = 4. Each build's runs go on
# when one fails.
bench-own: $(BENCH_DIR)/rows3/obj/bench $(BENCH_DIR)/rows4/obj/bench
	@test -n "$(BENCH_RUNS)" || { echo "FAIL: no runs from design.json"; exit 1; }
	@status=0; \
	bash scripts/bench_own.sh $(BENCH_DIR)/rows3 "" $(BENCH_RUNS) test=crossing test=cfg_crossing || status=1; \
	bash scripts/bench_own.sh $(BENCH_DIR)/rows4 "+tile_rows=4" $(BENCH_RUNS_ROWS4) test=crossing test=cfg_crossing || status=1; \
	if [ $$status -eq 0 ]; then echo "bench-own PASS"; else echo "bench-own FAIL"; fi; \
	exit $$status
