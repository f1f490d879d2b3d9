# ============================================================================
# bench.mk  Build and run the top-level testbench
# ============================================================================

# ============================================================================
# Settings
# ============================================================================
BENCH_DIR     ?= build/tb
BENCH_TOP     := bpm_tb
BENCH_FILES   := model/bpm_model_pkg.sv tb/bpm_tb.sv
BENCH_HEADERS := $(wildcard tb/*.svh)
BENCH_RUNS    ?= workload merge holdoff backpressure beams sections config overrun \
                 passthrough resets reset_min
BENCH_PERIOD  ?= 0.90422
BENCH_THREADS ?= 3
VERILATOR     ?= verilator

RTL_FILES ?= rtl/bpm_pkg.sv \
             $(filter-out rtl/bpm_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
             $(sort $(wildcard rtl/models/*.sv))

# ============================================================================
# Cell models
# ============================================================================
# The RTL instantiates LVT cells. The kit's RVT models behave the same, so
# they are copied into the build folder with the suffix renamed.
CELL_SOURCE ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_DIR    := $(BENCH_DIR)/cells
CELL_MODELS := $(patsubst $(CELL_SOURCE)/%.v,$(CELL_DIR)/%.v, \
                 $(wildcard $(CELL_SOURCE)/asap7sc7p5t_*_RVT_*.v))

$(CELL_DIR)/%.v: $(CELL_SOURCE)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# ============================================================================
# Build
# ============================================================================
BENCH_EXE := $(BENCH_DIR)/obj/V$(BENCH_TOP)

$(BENCH_EXE): $(RTL_FILES) $(BENCH_FILES) $(BENCH_HEADERS) $(CELL_MODELS)
	@if [ -z "$(CELL_MODELS)" ]; then echo "no RVT cell models in $(CELL_SOURCE)"; exit 1; fi
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  -j $(BENCH_THREADS) --top-module $(BENCH_TOP) +incdir+tb \
	  -Mdir $(BENCH_DIR)/obj $(RTL_FILES) $(CELL_MODELS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# ============================================================================
# Runs
# ============================================================================
# A run passes when it exits cleanly, its last line before the simulator's
# own report lines is BENCH PASS, and no line reports a failure.
.PHONY: bench bench-build
bench-build: $(BENCH_EXE)

bench: $(BENCH_EXE)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(BENCH_EXE) +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(BENCH_DIR)/$$run.log; then \
	    printf 'PASS  %-14s %7d ms\n' $$run $$milliseconds; \
	  else \
	    printf 'FAIL  %-14s %7d ms  (%s)\n' $$run $$milliseconds $(BENCH_DIR)/$$run.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# ============================================================================
# Bench self-test
# ============================================================================
# Each fault edits a copy of the bench or the model so that one check meets
# a wrong expectation, as it would meet a wrong design. The named run must
# then fail.
SELFTEST_DIR    := $(BENCH_DIR)/selftest
SELFTEST_FAULTS := rounding passthrough drops phases hold upready cpready weights

fault_rounding_file    := model/bpm_model_pkg.sv
fault_rounding_sed     := s/<<< (shift - 1)/<<< shift/
fault_rounding_run     := workload
fault_passthrough_file := tb/bpm_tb_passthrough.svh
fault_passthrough_sed  := s/input_edge = made - 2;/input_edge = made - 3;/
fault_passthrough_run  := passthrough
fault_drops_file       := tb/bpm_tb_uplane.svh
fault_drops_sed        := s/expect_drops(1, 1);/expect_drops(0, 0);/
fault_drops_run        := holdoff
fault_phases_file      := tb/bpm_tb_ports.svh
fault_phases_sed       := s/reset_e2 = core_edges + 2;/reset_e2 = core_edges + 3;/
fault_phases_run       := reset_min
fault_hold_file        := tb/bpm_tb_egress.svh
fault_hold_sed         := s/eg_hold_data = s_eg_data;/eg_hold_data = ~s_eg_data;/
fault_hold_run         := backpressure
fault_upready_file     := tb/bpm_tb_egress.svh
fault_upready_sed      := s/up_hold_low = 1.b0;/up_hold_low = up_hold_low;/
fault_upready_run      := resets
fault_cpready_file     := tb/bpm_tb_ports.svh
fault_cpready_sed      := s/s_cp_ready !== \(1.b0\)/s_cp_ready === \1/
fault_cpready_run      := resets
fault_weights_file     := tb/bpm_tb_model.svh
fault_weights_sed      := s/frozen\[other\]\[beam\]        = 1.b1;/frozen[other][beam] = frozen[other][beam];/
fault_weights_run      := beams

.PHONY: bench-selftest
bench-selftest: $(SELFTEST_FAULTS:%=$(SELFTEST_DIR)/%.result)
	@cat $^

$(SELFTEST_DIR)/%.result: $(RTL_FILES) $(BENCH_FILES) $(BENCH_HEADERS) $(CELL_MODELS)
	@rm -rf $(SELFTEST_DIR)/$* && mkdir -p $(SELFTEST_DIR)/$*/tb $(SELFTEST_DIR)/$*/model
	@cp tb/*.sv tb/*.svh $(SELFTEST_DIR)/$*/tb/ && cp model/bpm_model_pkg.sv $(SELFTEST_DIR)/$*/model/
	@sed -i '$(fault_$*_sed)' $(SELFTEST_DIR)/$*/$(fault_$*_file)
	@if cmp -s $(fault_$*_file) $(SELFTEST_DIR)/$*/$(fault_$*_file); then \
	  echo "fault $* not applied"; exit 1; fi
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 1 \
	  --top-module $(BENCH_TOP) +incdir+$(SELFTEST_DIR)/$*/tb -Mdir $(SELFTEST_DIR)/$*/obj \
	  $(RTL_FILES) $(CELL_MODELS) $(SELFTEST_DIR)/$*/model/bpm_model_pkg.sv \
	  $(SELFTEST_DIR)/$*/tb/bpm_tb.sv > $(SELFTEST_DIR)/$*/build.log 2>&1
	@$(SELFTEST_DIR)/$*/obj/V$(BENCH_TOP) +test=$(fault_$*_run) +period_ns=$(BENCH_PERIOD) \
	  > $(SELFTEST_DIR)/$*/run.log 2>&1 || true
	@if grep -q '^BENCH FAIL' $(SELFTEST_DIR)/$*/run.log; then \
	  printf 'caught  %-12s %-13s %s\n' $* $(fault_$*_run) \
	    "$$(grep -m 1 '^ERROR' $(SELFTEST_DIR)/$*/run.log | cut -c 1-90)" > $@; \
	else \
	  echo "missed  $* ($(fault_$*_run) passed)"; exit 1; \
	fi
