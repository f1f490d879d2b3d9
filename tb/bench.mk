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
                 passthrough resets reset_min sequence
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
BENCH_CELL_SOURCE ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELL_DIR    := $(BENCH_DIR)/cells
BENCH_CELL_MODELS := $(patsubst $(BENCH_CELL_SOURCE)/%.v,$(BENCH_CELL_DIR)/%.v, \
                       $(wildcard $(BENCH_CELL_SOURCE)/asap7sc7p5t_*_RVT_*.v))

$(BENCH_CELL_DIR)/%.v: $(BENCH_CELL_SOURCE)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# ============================================================================
# Build
# ============================================================================
BENCH_EXE := $(BENCH_DIR)/obj/V$(BENCH_TOP)

$(BENCH_EXE): $(RTL_FILES) $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH_CELL_MODELS)
	@if [ -z "$(BENCH_CELL_MODELS)" ]; then echo "no RVT cell models in $(BENCH_CELL_SOURCE)"; exit 1; fi
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  -j $(BENCH_THREADS) --top-module $(BENCH_TOP) +incdir+tb \
	  -Mdir $(BENCH_DIR)/obj $(RTL_FILES) $(BENCH_CELL_MODELS) $(BENCH_FILES) \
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
SELFTEST_FAULTS := rounding passthrough drops phases hold upready cpready weights slots waiting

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
fault_slots_file       := tb/bpm_tb_model.svh
fault_slots_sed        := s/discard_other_slots(symbol, previous_symbol);//
fault_slots_run        := sequence
fault_waiting_file     := tb/bpm_tb_model.svh
fault_waiting_sed      := s/discard_waiting(symbol, previous);//
fault_waiting_run      := jump_wait

.PHONY: bench-selftest
bench-selftest: $(SELFTEST_FAULTS:%=$(SELFTEST_DIR)/%.result)
	@cat $^

$(SELFTEST_DIR)/%.result: $(RTL_FILES) $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH_CELL_MODELS)
	@rm -rf $(SELFTEST_DIR)/$* && mkdir -p $(SELFTEST_DIR)/$*/tb $(SELFTEST_DIR)/$*/model
	@cp tb/*.sv tb/*.svh $(SELFTEST_DIR)/$*/tb/ && cp model/bpm_model_pkg.sv $(SELFTEST_DIR)/$*/model/
	@sed -i '$(fault_$*_sed)' $(SELFTEST_DIR)/$*/$(fault_$*_file)
	@if cmp -s $(fault_$*_file) $(SELFTEST_DIR)/$*/$(fault_$*_file); then \
	  echo "fault $* not applied"; exit 1; fi
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 1 \
	  --top-module $(BENCH_TOP) +incdir+$(SELFTEST_DIR)/$*/tb -Mdir $(SELFTEST_DIR)/$*/obj \
	  $(RTL_FILES) $(BENCH_CELL_MODELS) $(SELFTEST_DIR)/$*/model/bpm_model_pkg.sv \
	  $(SELFTEST_DIR)/$*/tb/bpm_tb.sv > $(SELFTEST_DIR)/$*/build.log 2>&1
	@$(SELFTEST_DIR)/$*/obj/V$(BENCH_TOP) +test=$(fault_$*_run) +period_ns=$(BENCH_PERIOD) \
	  > $(SELFTEST_DIR)/$*/run.log 2>&1 || true
	@if grep -q '^BENCH FAIL' $(SELFTEST_DIR)/$*/run.log; then \
	  printf 'caught  %-12s %-13s %s\n' $* $(fault_$*_run) \
	    "$$(grep -m 1 '^ERROR' $(SELFTEST_DIR)/$*/run.log | cut -c 1-90)" > $@; \
	else \
	  echo "missed  $* ($(fault_$*_run) passed)"; exit 1; \
	fi

# ============================================================================
# Word load phase
# ============================================================================
# The core word register may load only on a clk_half edge, which the
# multicycle path from the half capture register relies on. Without the
# half_phase term of word_ready, or with half_phase tied low, the ports change
# only in timing that the interface leaves free, and the mutant run strips
# the assertion that sees it. Each fault below is made in a copy of the RTL,
# and the backpressure run in the four-state simulator with assertions must
# then fail on that assertion, while the unchanged RTL passes.
ifndef simulate
include tools/tools.mk
endif

PHASE_DIR     := $(BENCH_DIR)/mutant-phase
PHASE_RUN     := +test=backpressure +period_ns=$(BENCH_PERIOD)
PHASE_FAULTS  := guard tie invert
PHASE_TARGETS := $(PHASE_FAULTS:%=mutant-phase-%)

# Each fault names its file, its change and the assertion that must fail.
# The inverted phase register (design review W2 of release 1.3) puts every
# load one core period after a half edge, which the word load assertion
# cannot see, since it reads the same register.
phase_guard_file   := bpm_sweep.sv
phase_guard_sed    ?= s/capture_toggle != loaded_toggle \&\& !half_phase;/capture_toggle != loaded_toggle;/
phase_guard_assert := bpm_sweep.sv word_load_phase
phase_tie_file     := bpm_clocks.sv
phase_tie_sed      ?= s/half_phase <= half_next;/half_phase <= 0;/
phase_tie_assert   := bpm_sweep.sv word_load_phase
phase_invert_file   := bpm_clocks.sv
phase_invert_sed    ?= s/half_phase <= half_next;/half_phase <= !half_next;/
phase_invert_assert := bpm_clocks.sv half_phase_follows_gate

.PHONY: mutant-phase mutant-phase-plain $(PHASE_TARGETS)
mutant-phase: $(PHASE_TARGETS)

mutant-phase-plain: $(RTL_FILES) $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH_CELL_MODELS)
	@mkdir -p $(PHASE_DIR)
	@printf '%s\n' +incdir+tb $(RTL_FILES) $(BENCH_CELL_MODELS) $(BENCH_FILES) > $(PHASE_DIR)/plain.f
	@$(call simulate,$(PHASE_DIR)/plain.f,$(BENCH_TOP),$(PHASE_DIR)/plain.log,$(PHASE_RUN))
	@grep -q '^BENCH PASS' $(PHASE_DIR)/plain.log || \
	  (echo "mutant-phase: unchanged RTL did not pass"; exit 1)
	@echo "mutant-phase: unchanged RTL passes with assertions"

$(PHASE_TARGETS): mutant-phase-%: mutant-phase-plain
	@rm -rf $(PHASE_DIR)/$* && mkdir -p $(PHASE_DIR)/$*/rtl/models
	@cp rtl/*.sv $(PHASE_DIR)/$*/rtl/ && cp rtl/models/*.sv $(PHASE_DIR)/$*/rtl/models/
	@sed -i '$(phase_$*_sed)' $(PHASE_DIR)/$*/rtl/$(phase_$*_file)
	@if cmp -s rtl/$(phase_$*_file) $(PHASE_DIR)/$*/rtl/$(phase_$*_file); then \
	  echo "mutant-phase: fault $* not applied"; exit 1; fi
	@printf '%s\n' +incdir+tb $(patsubst rtl/%,$(PHASE_DIR)/$*/rtl/%,$(RTL_FILES)) \
	  $(BENCH_CELL_MODELS) $(BENCH_FILES) > $(PHASE_DIR)/$*/files.f
	@if ( $(call simulate,$(PHASE_DIR)/$*/files.f,$(BENCH_TOP),$(PHASE_DIR)/$*/run.log,$(PHASE_RUN)) ) \
	  > /dev/null; then echo "mutant-phase: fault $* passed"; exit 1; fi
	@set -- $(phase_$*_assert); \
	  line=$$(grep -n "assert property ($$2)" $(PHASE_DIR)/$*/rtl/$$1 | cut -d: -f1); \
	  count=$$(grep -c "$$1:$$line:" $(PHASE_DIR)/$*/run.log); \
	  if [ -z "$$line" ] || [ "$$count" -eq 0 ]; then \
	    echo "mutant-phase: fault $* failed, but not on the assertion $$2"; exit 1; fi; \
	  echo "mutant-phase: fault $* caught, $$count failures of $$1:$$line ($$2)"

# ============================================================================
# Random start
# ============================================================================
# Every run starts again from three random states of the block, with the
# assertions on, and must pass with none of them failing. The fault takes the
# reset pin out of every assertion's disable condition, which then judges the
# state that reset has not yet cleared.
RANDOM_DIR    := $(BENCH_DIR)/random
RANDOM_STARTS ?= 1 2 3
RANDOM_FAULT  := s/ || reset_pin)/)/

.PHONY: bench-random bench-random-fault
bench-random: $(RTL_FILES) $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH_CELL_MODELS)
	@mkdir -p $(RANDOM_DIR)
	@printf '%s\n' +incdir+tb $(RTL_FILES) $(BENCH_CELL_MODELS) $(BENCH_FILES) > $(RANDOM_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do for start in $(RANDOM_STARTS); do \
	  log=$(RANDOM_DIR)/$$run.$$start.log; \
	  $(call simulate_random,$(RANDOM_DIR)/files.f,$(BENCH_TOP),$$log,+test=$$run +period_ns=$(BENCH_PERIOD),$$start); \
	  status=$$?; asserts=$$(grep -c 'assertion failed' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && [ $$asserts -eq 0 ]; then \
	    printf 'PASS  %-14s start %s\n' $$run $$start; \
	  else \
	    printf 'FAIL  %-14s start %s  %s failed assertions  (%s)\n' $$run $$start $$asserts $$log; failed=1; \
	  fi; \
	done; done; exit $$failed

bench-random-fault: $(RTL_FILES) $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH_CELL_MODELS)
	@rm -rf $(RANDOM_DIR)/fault && mkdir -p $(RANDOM_DIR)/fault/rtl/models
	@cp rtl/*.sv $(RANDOM_DIR)/fault/rtl/ && cp rtl/models/*.sv $(RANDOM_DIR)/fault/rtl/models/
	@sed -i '$(RANDOM_FAULT)' $(RANDOM_DIR)/fault/rtl/*.sv
	@if [ $$(cat rtl/*.sv | grep -cF '|| reset_pin)') -eq 0 ] || \
	    [ $$(cat $(RANDOM_DIR)/fault/rtl/*.sv | grep -cF '|| reset_pin)') -ne 0 ]; then \
	  echo "bench-random-fault: fault not applied"; exit 1; fi
	@printf '%s\n' +incdir+tb $(patsubst rtl/%,$(RANDOM_DIR)/fault/rtl/%,$(RTL_FILES)) \
	  $(BENCH_CELL_MODELS) $(BENCH_FILES) > $(RANDOM_DIR)/fault/files.f
	@$(call simulate_random,$(RANDOM_DIR)/fault/files.f,$(BENCH_TOP),$(RANDOM_DIR)/fault/run.log,+test=backpressure +period_ns=$(BENCH_PERIOD),1) || true
	@count=$$(grep -c 'assertion failed' $(RANDOM_DIR)/fault/run.log); \
	  if [ $$count -eq 0 ]; then echo "bench-random-fault: missed, no assertion failed"; exit 1; fi; \
	  echo "bench-random-fault: caught, $$count failed assertions before reset"

