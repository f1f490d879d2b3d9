# ============================================================================
# checks.mk  The project's own checks and their fault runs
# ============================================================================
# Included by the Makefile after tools/tools.mk and flow/flow.mk. Each check
# prints FIGURE lines and ends on PASS or FAIL. Each NAME-fault target feeds
# its check one bad input and fails unless the check fails on it.

# GRADE names the speed grade of the checks that read the functional
# constraints or a sign-off run: empty for 1105.92 MHz, _1228 for 1228.8 MHz.
GRADE         ?=
CHECK_DIR     ?= $(BPM_BUILD)/checks$(GRADE)
CHECK_THREADS ?= 3

# ============================================================================
# Inputs
# ============================================================================
# make signoff runs the checks on the final views. A run on earlier stages
# names them, for example
#   make check-scan SCAN_NETLIST=build/bpm/4_place.v
#   make check-clocks CLOCKS_DEF=build/bpm/5_cts.def CLOCKS_SPEF=

FINAL_STAGE        ?= 6_final
DIVIDER_NETLISTS   ?= $(BPM_BUILD)/1_synth.v $(BPM_BUILD)/$(FINAL_STAGE).v
FOURSTATE_NETLISTS ?= $(BPM_BUILD)/1_synth.v $(BPM_BUILD)/$(FINAL_STAGE).v
SCAN_NETLIST       ?= $(BPM_BUILD)/$(FINAL_STAGE).v
SLVT_DEF           ?= $(BPM_BUILD)/$(FINAL_STAGE).def
CLOCKS_DEF         ?= $(BPM_BUILD)/$(FINAL_STAGE).def
CLOCKS_SPEF        ?= $(BPM_BUILD)/$(FINAL_STAGE).spef
CLOCKS_MODE        ?= propagated
SPARES_PLACED_DEF  ?= $(BPM_BUILD)/4_place.def
SPARES_FINAL_DEF   ?= $(BPM_BUILD)/$(FINAL_STAGE).def
CHECK_SDC          ?= constraints/bpm_func$(GRADE).sdc

# ============================================================================
# Simulation file lists
# ============================================================================
# $(call check_list,FILE,DESIGN,TESTBENCH) writes a file list. A netlist
# list starts with a generated line that defines NETLIST for the testbench.

CHECK_MODELS   := $(sort $(wildcard rtl/models/*.sv)) $(CELL_MODELS) tests/cases/icg_cells.sv
CHECK_CASES    := tests/cases/dividers_tb.sv tests/cases/fourstate_tb.sv tests/cases/scan_tb.sv \
                  tests/cases/icg_cells.sv
NETLIST_DEFINE := $(CHECK_DIR)/netlist_view.sv

$(NETLIST_DEFINE):
	@mkdir -p $(@D)
	@echo '`define NETLIST' > $@

check_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) $(CHECK_MODELS) $(3) > $(1)
netlist_of = $(NETLIST_DEFINE) $(1)
label_of   = $(notdir $(basename $(1)))

# $(call check_sim,NAME,LIST,TOP,WORDS,FIGURES) runs one simulation and
# judges its log.
check_sim = { rm -f $(CHECK_DIR)/$(1).log; $(call simulate,$(2),$(3),$(CHECK_DIR)/$(1).log,$(4)); \
            scripts/check_log.sh $(CHECK_DIR)/$(1).log $$? $(5); }

# ============================================================================
# Divided clock edges
# ============================================================================

# $(call divider_run,NETLIST) simulates one netlist.
divider_run = $(call check_list,$(CHECK_DIR)/dividers_$(call label_of,$(1)).f,$(call netlist_of,$(1)), \
                tests/cases/dividers_tb.sv) && \
              $(call check_sim,dividers_$(call label_of,$(1)),$(CHECK_DIR)/dividers_$(call label_of,$(1)).f, \
                dividers_tb,+label=$(call label_of,$(1)), \
                $(foreach figure,trials edges misses,dividers_$(call label_of,$(1))_$(figure)))

.PHONY: check-dividers check-dividers-fault
check-dividers: $(CELL_MODELS) $(NETLIST_DEFINE) $(RTL_SOURCES) $(CHECK_CASES)
	@status=0; \
	$(call check_list,$(CHECK_DIR)/dividers_rtl.f,$(RTL_SOURCES),tests/cases/dividers_tb.sv); \
	{ $(call check_sim,dividers_rtl,$(CHECK_DIR)/dividers_rtl.f,dividers_tb,+label=rtl, \
	  dividers_rtl_trials dividers_rtl_edges dividers_rtl_misses); } || status=1; \
	$(foreach netlist,$(DIVIDER_NETLISTS),{ $(call divider_run,$(netlist)); } || status=1;) \
	exit $$status

# The divider is realigned to 2 instead of 3 at the end of reset, so both
# divided clocks rise one core edge late.
DIVIDER_FAULT_RTL := $(CHECK_DIR)/fault/dividers/bpm_clocks.sv

check-dividers-fault: $(CELL_MODELS) $(RTL_SOURCES) $(CHECK_CASES)
	@mkdir -p $(dir $(DIVIDER_FAULT_RTL))
	@sed "s/reset_release ? 2'd3/reset_release ? 2'd2/" rtl/bpm_clocks.sv > $(DIVIDER_FAULT_RTL)
	@if cmp -s rtl/bpm_clocks.sv $(DIVIDER_FAULT_RTL); then echo "fault: not applied"; exit 1; fi
	@$(call check_list,$(CHECK_DIR)/dividers_fault.f, \
	  $(patsubst rtl/bpm_clocks.sv,$(DIVIDER_FAULT_RTL),$(RTL_SOURCES)),tests/cases/dividers_tb.sv)
	@if { $(call check_sim,dividers_fault,$(CHECK_DIR)/dividers_fault.f,dividers_tb,+label=fault, \
	  dividers_fault_misses); } > $(CHECK_DIR)/dividers_fault.verdict 2>&1; then \
	  echo "fault: the divider check passed a late divider"; exit 1; fi
	@grep -q '^FAIL dividers clk_half' $(CHECK_DIR)/dividers_fault.log \
	  || (echo "fault: the divider check failed otherwise than on clk_half"; exit 1)
	@grep -m 1 '^FAIL dividers clk_half' $(CHECK_DIR)/dividers_fault.log
	@echo "fault: the late divider was caught"

# ============================================================================
# Four-state reset
# ============================================================================

# $(call fourstate_run,NETLIST) simulates one netlist.
fourstate_run = $(call check_list,$(CHECK_DIR)/fourstate_$(call label_of,$(1)).f,$(call netlist_of,$(1)), \
                  tests/cases/fourstate_tb.sv) && \
                $(call check_sim,fourstate_$(call label_of,$(1)),$(CHECK_DIR)/fourstate_$(call label_of,$(1)).f, \
                  fourstate_tb,+label=$(call label_of,$(1)), \
                  $(foreach figure,samples unknown,fourstate_$(call label_of,$(1))_$(figure)))

.PHONY: check-fourstate check-fourstate-fault
check-fourstate: $(CELL_MODELS) $(NETLIST_DEFINE) $(RTL_SOURCES) $(CHECK_CASES)
	@status=0; \
	$(call check_list,$(CHECK_DIR)/fourstate_rtl.f,$(RTL_SOURCES),tests/cases/fourstate_tb.sv); \
	{ $(call check_sim,fourstate_rtl,$(CHECK_DIR)/fourstate_rtl.f,fourstate_tb,+label=rtl, \
	  fourstate_rtl_samples fourstate_rtl_unknown); } || status=1; \
	$(foreach netlist,$(FOURSTATE_NETLISTS),{ $(call fourstate_run,$(netlist)); } || status=1;) \
	exit $$status

# The divider is never realigned, so it keeps its unknown power-up count and
# the phase outputs stay unknown.
FOURSTATE_FAULT_RTL := $(CHECK_DIR)/fault/fourstate/bpm_clocks.sv

check-fourstate-fault: $(CELL_MODELS) $(RTL_SOURCES) $(CHECK_CASES)
	@mkdir -p $(dir $(FOURSTATE_FAULT_RTL))
	@sed "s/= reset_release ? 2'd3 : phase_count/= phase_count/" rtl/bpm_clocks.sv > $(FOURSTATE_FAULT_RTL)
	@if cmp -s rtl/bpm_clocks.sv $(FOURSTATE_FAULT_RTL); then echo "fault: not applied"; exit 1; fi
	@$(call check_list,$(CHECK_DIR)/fourstate_fault.f, \
	  $(patsubst rtl/bpm_clocks.sv,$(FOURSTATE_FAULT_RTL),$(RTL_SOURCES)),tests/cases/fourstate_tb.sv)
	@if { $(call check_sim,fourstate_fault,$(CHECK_DIR)/fourstate_fault.f,fourstate_tb,+label=fault, \
	  fourstate_fault_unknown); } > $(CHECK_DIR)/fourstate_fault.verdict 2>&1; then \
	  echo "fault: the four-state check passed an unaligned divider"; exit 1; fi
	@grep -q '^FAIL fourstate up_phase' $(CHECK_DIR)/fourstate_fault.log \
	  || (echo "fault: the four-state check failed otherwise than on up_phase"; exit 1)
	@grep -m 1 '^FAIL fourstate up_phase' $(CHECK_DIR)/fourstate_fault.log
	@echo "fault: the unknown phase outputs were caught"

# ============================================================================
# Scan shift
# ============================================================================
# The chains are traced from the netlist, then shifted in the simulator.

SCAN_CHAINS := 20

# $(call scan_run,NAME,NETLIST) traces and shifts the chains of a netlist.
scan_run = mkdir -p $(CHECK_DIR) && tclsh scripts/scan_chains.tcl $(2) $(SCAN_CHAINS) \
             $(CHECK_DIR)/$(1).chains > $(CHECK_DIR)/$(1)_chains.log 2>&1; \
           scripts/check_log.sh $(CHECK_DIR)/$(1)_chains.log $$? \
             scan_chains scan_flops_total scan_flops_chained scan_longest_chain \
           && $(call check_list,$(CHECK_DIR)/$(1).f,$(2),tests/cases/scan_tb.sv) \
           && $(call check_sim,$(1),$(CHECK_DIR)/$(1).f,scan_tb,+chains=$(CHECK_DIR)/$(1).chains, \
                scan_shift_cycles scan_mismatches)

.PHONY: check-scan check-scan-fault
check-scan: $(CELL_MODELS) $(CHECK_CASES) scripts/scan_chains.tcl
	@$(call scan_run,scan,$(SCAN_NETLIST))

# The first scan flip-flop whose scan enable comes from the buffer tree gets
# a constant 0 instead, so it captures its functional input in shift.
SCAN_FAULT_NETLIST := $(CHECK_DIR)/fault/scan/netlist.v

check-scan-fault: $(CELL_MODELS) $(CHECK_CASES) scripts/scan_chains.tcl
	@mkdir -p $(dir $(SCAN_FAULT_NETLIST))
	@sed "0,/\.SE(scan_enable_leaf_net_[0-9]*)/s//.SE(1'b0)/" $(SCAN_NETLIST) > $(SCAN_FAULT_NETLIST)
	@if cmp -s $(SCAN_NETLIST) $(SCAN_FAULT_NETLIST); then echo "fault: not applied"; exit 1; fi
	@if { $(call scan_run,scan_fault,$(SCAN_FAULT_NETLIST)); } > $(CHECK_DIR)/scan_fault.verdict 2>&1; then \
	  echo "fault: the scan check passed a flip-flop without scan enable"; exit 1; fi
	@grep -q '^PASS scan_chains' $(CHECK_DIR)/scan_fault_chains.log \
	  && grep -q '^FAIL scan chain' $(CHECK_DIR)/scan_fault.log \
	  || (echo "fault: the scan check failed otherwise than in the shift"; exit 1)
	@grep -m 1 '^FAIL scan chain' $(CHECK_DIR)/scan_fault.log
	@echo "fault: the flip-flop without scan enable was caught"

# ============================================================================
# Clocks in shift mode
# ============================================================================
# The RTL runs once four-state with resets and from random start states
# without one, and the netlist is shifted through the core enable register,
# four-state and from a random start state.

SHIFT_NETLIST ?= $(SCAN_NETLIST)
SHIFT_STARTS  ?= 1 2 3 4 5 6 7 8
SHIFT_WORDS   := --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
SHIFT_CASES   := tests/cases/shift_clocks_tb.sv tests/cases/shift_clocks_scan_tb.sv

shift_figures = $(foreach figure,$(2),shift_clocks_$(1)_$(figure))

# $(call shift_reset_run,LABEL,LIST) releases rst_n in shift mode.
shift_reset_run = $(call check_sim,shift_clocks_$(1),$(2),shift_clocks_tb, \
                    +label=$(1) +trial=reset $(SHIFT_WORDS),$(call shift_figures,$(1),edges misses))

# $(call shift_start_run,LABEL,LIST,START) starts from a random state.
shift_start_run = rm -f $(CHECK_DIR)/shift_clocks_$(1).log; \
                  $(call simulate_random,$(2),shift_clocks_tb,$(CHECK_DIR)/shift_clocks_$(1).log, \
                    +label=$(1) +trial=start $(SHIFT_WORDS),$(3)); \
                  scripts/check_log.sh $(CHECK_DIR)/shift_clocks_$(1).log $$? \
                    $(call shift_figures,$(1),core_enable_start edges misses)

# $(call shift_scan_run,LABEL,NETLIST) traces the chains of a netlist and
# shifts them four-state and from a random start state.
shift_scan_figures = $(call shift_figures,$(1),shifts enable_cleared bits_checked mismatches unknown_reads)
shift_scan_run = mkdir -p $(CHECK_DIR) && tclsh scripts/scan_chains.tcl $(2) $(SCAN_CHAINS) \
                   $(CHECK_DIR)/shift_clocks_$(1).chains > $(CHECK_DIR)/shift_clocks_$(1)_chains.log 2>&1; \
                 scripts/check_log.sh $(CHECK_DIR)/shift_clocks_$(1)_chains.log $$? scan_chains \
                 && $(call check_list,$(CHECK_DIR)/shift_clocks_$(1).f,$(call netlist_of,$(2)), \
                      tests/cases/shift_clocks_scan_tb.sv) \
                 && { scan_status=0; \
                      { $(call check_sim,shift_clocks_$(1),$(CHECK_DIR)/shift_clocks_$(1).f,shift_clocks_scan_tb, \
                          +label=$(1) +chains=$(CHECK_DIR)/shift_clocks_$(1).chains $(SHIFT_WORDS), \
                          $(call shift_scan_figures,$(1))); } || scan_status=1; \
                      rm -f $(CHECK_DIR)/shift_clocks_$(1)_start.log; \
                      $(call simulate_random,$(CHECK_DIR)/shift_clocks_$(1).f,shift_clocks_scan_tb, \
                        $(CHECK_DIR)/shift_clocks_$(1)_start.log, \
                        +label=$(1)_start +chains=$(CHECK_DIR)/shift_clocks_$(1).chains $(SHIFT_WORDS),1); \
                      scripts/check_log.sh $(CHECK_DIR)/shift_clocks_$(1)_start.log $$? \
                        $(call shift_scan_figures,$(1)_start) || scan_status=1; \
                      [ $$scan_status = 0 ]; }

.PHONY: check-shift-clocks check-shift-clocks-fault
check-shift-clocks: $(CELL_MODELS) $(NETLIST_DEFINE) $(RTL_SOURCES) $(CHECK_CASES) $(SHIFT_CASES) \
                    scripts/scan_chains.tcl
	@status=0; \
	$(call check_list,$(CHECK_DIR)/shift_clocks_rtl.f,$(RTL_SOURCES),tests/cases/shift_clocks_tb.sv); \
	{ $(call shift_reset_run,rtl,$(CHECK_DIR)/shift_clocks_rtl.f); } || status=1; \
	$(foreach start,$(SHIFT_STARTS), \
	  { $(call shift_start_run,rtl_start$(start),$(CHECK_DIR)/shift_clocks_rtl.f,$(start)); } || status=1;) \
	{ $(call shift_scan_run,scan,$(SHIFT_NETLIST)); } || status=1; \
	exit $$status

# Each fault goes into a copy of one module that only its core instance
# uses. The stuck test clock input stops clk_root in shift. The inverted test
# enable of the core gate matters only while the core enable register reads
# 0, which on the RTL happens before the first edge of a random start alone,
# and on the netlist whenever the chain through that register shifts a 0.
SHIFT_FAULT_DIR := $(CHECK_DIR)/fault/shift_clocks
SHIFT_MUX_FAULT  = sed -e 's/^module bpm_clock_mux (/module bpm_clock_mux_core_fault (/' \
                     -e "s/\.B1 (test_clock)/.B1 (1'b1)/" rtl/bpm_clock_mux.sv
SHIFT_GATE_FAULT = sed -e 's/^module bpm_clock_gate (/module bpm_clock_gate_core_fault (/' \
                     -e 's/\.SE   (test_enable)/.SE   (!test_enable)/' rtl/bpm_clock_gate.sv
shift_fault_rtl  = $(patsubst rtl/bpm_clocks.sv,$(SHIFT_FAULT_DIR)/$(1)/bpm_clocks.sv \
                     $(SHIFT_FAULT_DIR)/$(1)/bpm_clock_$(1)_core_fault.sv,$(RTL_SOURCES))

check-shift-clocks-fault: check-shift-clocks
	@rm -rf $(SHIFT_FAULT_DIR) && mkdir -p $(SHIFT_FAULT_DIR)/mux $(SHIFT_FAULT_DIR)/gate
	@$(SHIFT_MUX_FAULT) > $(SHIFT_FAULT_DIR)/mux/bpm_clock_mux_core_fault.sv
	@sed 's/^  bpm_clock_mux core_mux (/  bpm_clock_mux_core_fault core_mux (/' rtl/bpm_clocks.sv \
	  > $(SHIFT_FAULT_DIR)/mux/bpm_clocks.sv
	@$(SHIFT_GATE_FAULT) > $(SHIFT_FAULT_DIR)/gate/bpm_clock_gate_core_fault.sv
	@sed 's/^  bpm_clock_gate core_gate (/  bpm_clock_gate_core_fault core_gate (/' rtl/bpm_clocks.sv \
	  > $(SHIFT_FAULT_DIR)/gate/bpm_clocks.sv
	@sed '/^ *ICG[A-Za-z0-9_]* \\clocks\.core_gate\.gate /,/;/ s/\.SE(\([^()]*\))/.SE(~\1)/' \
	  $(SHIFT_NETLIST) > $(SHIFT_FAULT_DIR)/gate/netlist.v
	@for fault in mux gate; do \
	  if [ $$(diff rtl/bpm_clock_$$fault.sv $(SHIFT_FAULT_DIR)/$$fault/bpm_clock_$${fault}_core_fault.sv | grep -c '^>') != 2 ] \
	    || [ $$(diff rtl/bpm_clocks.sv $(SHIFT_FAULT_DIR)/$$fault/bpm_clocks.sv | grep -c '^>') != 1 ]; then \
	    echo "fault: $$fault not applied"; exit 1; fi; done
	@if [ $$(diff $(SHIFT_NETLIST) $(SHIFT_FAULT_DIR)/gate/netlist.v | grep -c '^>') != 1 ]; then \
	  echo "fault: gate not applied to the netlist"; exit 1; fi

	@$(call check_list,$(CHECK_DIR)/shift_clocks_mux_fault.f,$(call shift_fault_rtl,mux),tests/cases/shift_clocks_tb.sv)
	@if { $(call shift_reset_run,mux_fault,$(CHECK_DIR)/shift_clocks_mux_fault.f); } \
	  > $(CHECK_DIR)/shift_clocks_mux_fault.verdict 2>&1; then \
	  echo "fault: the shift check passed a core mux without scan_clk"; exit 1; fi
	@grep -m 1 '^FAIL shift_clocks mux_fault up_phase' $(CHECK_DIR)/shift_clocks_mux_fault.log \
	  || (echo "fault: the shift check failed otherwise than on the phase outputs"; exit 1)
	@echo "fault: the core mux without scan_clk was caught"

	@$(call check_list,$(CHECK_DIR)/shift_clocks_gate_fault.f,$(call shift_fault_rtl,gate),tests/cases/shift_clocks_tb.sv)
	@caught=; \
	for start in $(SHIFT_STARTS); do \
	  label=gate_fault_start$$start; \
	  { $(call shift_start_run,$${label},$(CHECK_DIR)/shift_clocks_gate_fault.f,$$start); } \
	    > $(CHECK_DIR)/shift_clocks_$${label}.verdict 2>&1 && continue; \
	  if ! grep -q "^FAIL shift_clocks $${label} first edge" $(CHECK_DIR)/shift_clocks_$${label}.log; then \
	    echo "fault: start $$start failed otherwise than on the first edge"; exit 1; fi; \
	  grep -m 1 "^FAIL shift_clocks $${label} first edge" $(CHECK_DIR)/shift_clocks_$${label}.log; \
	  caught="$$caught $$start"; \
	done; \
	if [ -z "$$caught" ]; then echo "fault: the shift check passed an inverted core gate test enable from every start"; exit 1; fi; \
	echo "fault: the inverted core gate test enable was caught on the RTL from starts$$caught of $(words $(SHIFT_STARTS))"

	@if { $(call shift_scan_run,gate_fault_scan,$(SHIFT_FAULT_DIR)/gate/netlist.v); } \
	  > $(CHECK_DIR)/shift_clocks_gate_fault_scan.verdict 2>&1; then \
	  echo "fault: the shift check passed a netlist with an inverted core gate test enable"; exit 1; fi
	@grep -q '^PASS scan_chains' $(CHECK_DIR)/shift_clocks_gate_fault_scan_chains.log \
	  && grep -q '^FAIL shift_clocks gate_fault_scan chain' $(CHECK_DIR)/shift_clocks_gate_fault_scan.log \
	  && grep -q '^FAIL shift_clocks gate_fault_scan_start chain' $(CHECK_DIR)/shift_clocks_gate_fault_scan_start.log \
	  || (echo "fault: the netlist shift failed otherwise than in the chains"; exit 1)
	@grep -m 1 '^FAIL shift_clocks gate_fault_scan chain' $(CHECK_DIR)/shift_clocks_gate_fault_scan.log
	@grep -m 1 '^FAIL shift_clocks gate_fault_scan_start chain' $(CHECK_DIR)/shift_clocks_gate_fault_scan_start.log
	@echo "fault: the inverted core gate test enable was caught on the netlist"

# ============================================================================
# Clock gate test enables
# ============================================================================
# Every clock gate's SE is traced to its port in the placed and the final
# netlist. The synthesized netlist, whose inferred gates are still tied low,
# must fail.

GATES_NETLISTS ?= $(BPM_BUILD)/4_place.v $(SCAN_NETLIST)

.PHONY: check-gates check-gates-placed check-gates-fault
check-gates-placed:
	@$(MAKE) --no-print-directory check-gates GATES_NETLISTS=$(BPM_BUILD)/4_place.v

check-gates: scripts/check_gates.py
	@mkdir -p $(CHECK_DIR); status=0; \
	$(foreach netlist,$(GATES_NETLISTS), \
	  python3 scripts/check_gates.py $(netlist) > $(CHECK_DIR)/gates_$(notdir $(netlist)).log 2>&1; \
	  scripts/check_log.sh $(CHECK_DIR)/gates_$(notdir $(netlist)).log $$? gates_scan_en gates_scan_mode \
	    || status=1;) \
	exit $$status

check-gates-fault: scripts/check_gates.py
	@mkdir -p $(CHECK_DIR)
	@if python3 scripts/check_gates.py $(BPM_BUILD)/1_synth.v > $(CHECK_DIR)/gates_fault.log 2>&1; then \
	  echo "fault: the gate check passed the synthesized netlist"; exit 1; fi
	@grep -m 1 '^FAIL gates .* SE comes from TIELO' $(CHECK_DIR)/gates_fault.log \
	  || (echo "fault: the gate check failed otherwise"; tail -n 5 $(CHECK_DIR)/gates_fault.log; exit 1)
	@echo "fault: the gates tied low were caught"

# ============================================================================
# Layout checks
# ============================================================================
# $(call layout_check,SCRIPT,LOG,SETTINGS) runs one script on a DEF in the
# open timer, with the flow's views.

layout_check = mkdir -p $(CHECK_DIR) && $(FLOW_ENV) NUM_CORES=$(CHECK_THREADS) $(3) \
               $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS) $(1) > $(2) 2>&1 < /dev/null

# SLVT share and utilization
.PHONY: check-slvt check-slvt-fault
check-slvt: scripts/check_slvt.tcl
	@$(call layout_check,scripts/check_slvt.tcl,$(CHECK_DIR)/slvt.log,CHECK_DEF=$(SLVT_DEF)); \
	  scripts/check_log.sh $(CHECK_DIR)/slvt.log $$? stdcell_instances slvt_share_pct core_utilization_pct

# Every LVT gate, buffer and inverter is swapped for its SLVT twin.
SLVT_FAULT_DEF := $(CHECK_DIR)/fault/slvt/layout.def

check-slvt-fault: scripts/check_slvt.tcl
	@mkdir -p $(dir $(SLVT_FAULT_DEF))
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/s/ ((BUF|INV|NAND|NOR|AND|OR|XOR|XNOR|AO|OA|AOI|OAI)[A-Za-z0-9]*)_ASAP7_75t_L / \1_ASAP7_75t_SL /' \
	  $(SLVT_DEF) > $(SLVT_FAULT_DEF)
	@if cmp -s $(SLVT_DEF) $(SLVT_FAULT_DEF); then echo "fault: not applied"; exit 1; fi
	@if $(call layout_check,scripts/check_slvt.tcl,$(CHECK_DIR)/slvt_fault.log,CHECK_DEF=$(SLVT_FAULT_DEF)); then \
	  echo "fault: the SLVT check passed an SLVT-heavy layout"; exit 1; fi
	@grep -m 1 '^FAIL slvt SLVT share' $(CHECK_DIR)/slvt_fault.log \
	  || (echo "fault: the SLVT check failed otherwise than on the share"; tail -n 5 $(CHECK_DIR)/slvt_fault.log; exit 1)
	@echo "fault: the SLVT-heavy layout was caught"

# Skew and insertion delay, one session a corner
CHECK_SCENES := slow fast

clock_figures = $(foreach clock,clk_core clk_half clk_quarter ul_clk, \
                  clock_insertion_$(clock)_$(1)_ps clock_skew_$(clock)_$(1)_ps) \
                $(foreach pair,clk_core_clk_half clk_core_clk_quarter clk_half_clk_quarter, \
                  crossing_skew_$(pair)_$(1)_ps) \
                clock_trunk_vertical_um clock_trunk_M7_percent clock_trunk_clk_core_$(1)_ps
CLOCK_SETTINGS = CHECK_DEF=$(CLOCKS_DEF) CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CLOCKS_SPEF) \
                 CHECK_CLOCKS=$(CLOCKS_MODE)

.PHONY: check-clocks check-clocks-fault check-trunk-fault
check-clocks: scripts/check_clocks.tcl scripts/timing_setup.tcl $(CHECK_SDC)
	@status=0; \
	$(foreach scene,$(CHECK_SCENES), \
	  $(call layout_check,scripts/check_clocks.tcl,$(CHECK_DIR)/clocks_$(scene).log, \
	    $(CLOCK_SETTINGS) CHECK_SCENE=$(scene)); \
	  scripts/check_log.sh $(CHECK_DIR)/clocks_$(scene).log $$? $(call clock_figures,$(scene)) || status=1;) \
	exit $$status

# The constraints slow down the leaf buffer of one grid word register ten
# times, which must show as skew at the slow corner.
check-clocks-fault: scripts/check_clocks.tcl scripts/timing_setup.tcl tests/cases/clocks_slow_leaf.sdc
	@if $(call layout_check,scripts/check_clocks.tcl,$(CHECK_DIR)/clocks_fault.log, \
	  $(CLOCK_SETTINGS) CHECK_SCENE=slow CHECK_SDC=tests/cases/clocks_slow_leaf.sdc); then \
	  echo "fault: the clock check passed a slow leaf buffer"; exit 1; fi
	@grep -m 1 '^FAIL clocks .*skew' $(CHECK_DIR)/clocks_fault.log \
	  || (echo "fault: the clock check failed otherwise than on skew"; tail -n 5 $(CHECK_DIR)/clocks_fault.log; exit 1)
	@echo "fault: the slow leaf buffer was caught"

# The clk_core trunk is moved from M7 to M5 in a copy of the layout, which
# the trunk's layer check must refuse.
TRUNK_FAULT_DEF := $(CHECK_DIR)/fault/trunk_on_m5.def

check-trunk-fault: scripts/check_clocks.tcl scripts/timing_setup.tcl $(CLOCKS_DEF)
	@mkdir -p $(dir $(TRUNK_FAULT_DEF))
	@awk '/^ *- clknet_0_clk_core( |$$)/ {inside = 1} inside {gsub(/ M7 /, " M5 ")} inside && /;/ {inside = 0} {print}' \
	  $(CLOCKS_DEF) > $(TRUNK_FAULT_DEF)
	@if cmp -s $(CLOCKS_DEF) $(TRUNK_FAULT_DEF); then echo "fault: trunk not moved"; exit 1; fi
	@if $(call layout_check,scripts/check_clocks.tcl,$(CHECK_DIR)/trunk_fault.log, \
	  $(CLOCK_SETTINGS) CHECK_DEF=$(TRUNK_FAULT_DEF) CHECK_SCENE=slow); then \
	  echo "fault: the clock check passed a trunk on M5"; exit 1; fi
	@grep -m 1 '^FAIL clocks trunk' $(CHECK_DIR)/trunk_fault.log \
	  || (echo "fault: the clock check failed otherwise than on the trunk"; tail -n 5 $(CHECK_DIR)/trunk_fault.log; exit 1)
	@rm -f $(TRUNK_FAULT_DEF)
	@echo "fault: the trunk on M5 was caught"

# Where a clock's skew comes from: arrivals by module, registers apart from
# macros, and the clock paths of the earliest and latest pins (a report, not
# part of the own checks). CLOCK_SINKS names the clocks, CLOCK_CROSSING the
# launch and capture clock of the crossing whose worst register pair it shows.
CLOCK_SINKS ?= clk_half
CLOCK_CROSSING ?= clk_core clk_half

.PHONY: clock-sinks
clock-sinks: scripts/clock_sinks.tcl scripts/timing_setup.tcl $(CHECK_SDC)
	@$(call layout_check,scripts/clock_sinks.tcl,$(CHECK_DIR)/clock_sinks_slow.log, \
	  $(CLOCK_SETTINGS) CHECK_SCENE=slow CHECK_CLOCK_NAMES="$(CLOCK_SINKS)" CHECK_CROSSING="$(CLOCK_CROSSING)"); \
	  status=$$?; grep -h '^clock_sinks: \|^FAIL' $(CHECK_DIR)/clock_sinks_slow.log; \
	  grep -q '^DONE clock_sinks' $(CHECK_DIR)/clock_sinks_slow.log && test $$status -eq 0

# Where the hold padding of the crossing, the weight cache and the SRAM
# inputs comes from (a report, not part of the own checks): per class, the
# worst paths' slack with and without their hold buffers, the derate-free
# skew, the derate of the separate clock paths, and each SRAM's clock lead.
# HOLD_CAUSES_VIEW is check (one corner, as sign-off times) or flow (both
# corners and the flow constraints, as the flow's stages time, on an
# unrouted stage such as CLOCKS_DEF=build/bpm/5_cts.def CLOCKS_SPEF=).
HOLD_CAUSES_VIEW  ?= check
HOLD_CAUSES_SCENE ?= fast

.PHONY: hold-causes hold-causes-fault
hold-causes: scripts/hold_causes.tcl scripts/timing_setup.tcl $(CHECK_SDC)
	@$(call layout_check,scripts/hold_causes.tcl,$(CHECK_DIR)/hold_causes_$(HOLD_CAUSES_VIEW)_$(HOLD_CAUSES_SCENE).log, \
	  $(CLOCK_SETTINGS) CHECK_SCENE=$(HOLD_CAUSES_SCENE) HOLD_VIEW=$(HOLD_CAUSES_VIEW) FLOW_SDC_FILE=$(FLOW_SDC)); \
	  status=$$?; grep -h '^hold_causes: \|^FAIL' $(CHECK_DIR)/hold_causes_$(HOLD_CAUSES_VIEW)_$(HOLD_CAUSES_SCENE).log; \
	  grep -q '^DONE hold_causes' $(CHECK_DIR)/hold_causes_$(HOLD_CAUSES_VIEW)_$(HOLD_CAUSES_SCENE).log && test $$status -eq 0

# With ideal clocks no clock pin has a propagated arrival: the report must
# stop with a failure rather than give figures without the tree.
hold-causes-fault: scripts/hold_causes.tcl scripts/timing_setup.tcl $(CHECK_SDC)
	@if $(call layout_check,scripts/hold_causes.tcl,$(CHECK_DIR)/hold_causes_fault.log, \
	  $(CLOCK_SETTINGS) CHECK_CLOCKS=ideal CHECK_SCENE=$(HOLD_CAUSES_SCENE) HOLD_VIEW=check); then \
	  echo "fault: the hold-cause report ran on ideal clocks"; exit 1; fi
	@grep -m 1 '^FAIL hold_causes ' $(CHECK_DIR)/hold_causes_fault.log \
	  || (echo "fault: the hold-cause report failed otherwise"; tail -n 5 $(CHECK_DIR)/hold_causes_fault.log; exit 1)
	@echo "fault: ideal clocks were refused by the hold-cause report"

# With ideal clocks the report has no propagated arrival to read and must
# stop with a failure rather than give empty figures.
.PHONY: clock-sinks-fault
clock-sinks-fault: scripts/clock_sinks.tcl scripts/timing_setup.tcl $(CHECK_SDC)
	@if $(call layout_check,scripts/clock_sinks.tcl,$(CHECK_DIR)/clock_sinks_fault.log, \
	  $(CLOCK_SETTINGS) CHECK_CLOCKS=ideal CHECK_SCENE=slow CHECK_CLOCK_NAMES="$(CLOCK_SINKS)" \
	  CHECK_CROSSING="$(CLOCK_CROSSING)"); then \
	  echo "fault: the clock-sink report ran on ideal clocks"; exit 1; fi
	@grep -m 1 '^FAIL clock_sinks .*propagated arrival' $(CHECK_DIR)/clock_sinks_fault.log \
	  || (echo "fault: the clock-sink report failed otherwise"; tail -n 5 $(CHECK_DIR)/clock_sinks_fault.log; exit 1)
	@echo "fault: ideal clocks were refused by the clock-sink report"

# ============================================================================
# Macro clock lead
# ============================================================================
# The clock arrival at each SRAM's clock pin against the mean arrival at the
# registers that drive its inputs, with the slack into its inputs, for each
# mode and corner. It measures and judges no target. A sign-off run on a
# layout outside the repository lists no layout in its report, which
# timing_setup.tcl then refuses. MACRO_SPEF_DIR names its parasitics folder
# (SS.spef, FF.spef) instead, and the layout is then not matched to them.

MACRO_DEF      ?= $(TABLE_DEF)
MACRO_SIGNOFF  ?= $(SIGNOFF_RUN)
MACRO_SPEF_DIR ?=
MACRO_MODES    ?= func shift

macro_corner     = $(if $(filter slow,$(1)),SS,FF)
macro_parasitics = $(if $(MACRO_SPEF_DIR),CHECK_SPEF=$(MACRO_SPEF_DIR)/$(call macro_corner,$(1)).spef, \
                     CHECK_SIGNOFF=$(MACRO_SIGNOFF))
macro_figures    = $(foreach store,0 1,$(foreach figure,clock registers lead hold setup, \
                     macro_$(figure)_weight_store_$(store)_$(1)_$(2)_ps))

.PHONY: macro-clocks
macro-clocks: scripts/macro_clocks.tcl scripts/timing_setup.tcl $(foreach mode,$(MACRO_MODES),$(call MODE_SDC,$(mode)))
	@status=0; \
	$(foreach mode,$(MACRO_MODES),$(foreach scene,$(CHECK_SCENES), \
	  $(call layout_check,scripts/macro_clocks.tcl,$(CHECK_DIR)/macro_clocks_$(mode)_$(scene).log, \
	    CHECK_DEF=$(MACRO_DEF) $(call macro_parasitics,$(scene)) CHECK_MODE=$(mode) \
	    CHECK_SDC=$(call MODE_SDC,$(mode)) CHECK_SCENE=$(scene)); \
	  scripts/check_log.sh $(CHECK_DIR)/macro_clocks_$(mode)_$(scene).log $$? \
	    $(call macro_figures,$(mode),$(scene)) || status=1;)) \
	exit $$status

# ============================================================================
# Spare cells
# ============================================================================
# SPARES_USED names a file of the spare cells that change orders took, one
# instance a line. Those cells alone may leave their tie net.

SPARES_USED         ?=
SPARES_MAX_DISTANCE ?= 33
SPARES_SCRIPT        = python3 scripts/check_spares.py --max-distance $(SPARES_MAX_DISTANCE)

.PHONY: check-spares check-spares-fault
check-spares: scripts/check_spares.py
	@mkdir -p $(CHECK_DIR)
	@$(SPARES_SCRIPT) $(if $(SPARES_USED),--used $(SPARES_USED)) $(SPARES_PLACED_DEF) $(SPARES_FINAL_DEF) \
	  > $(CHECK_DIR)/spares.log 2>&1; \
	  scripts/check_log.sh $(CHECK_DIR)/spares.log $$? spares_modules spares_cells spares_used \
	    spares_worst_distance_um spares_share_pct

# One copy of the final layout has a spare NAND2 moved 1 um east, another
# lacks the module of the centre tile. The copies are removed afterwards
# because each is as large as the layout.
SPARES_FAULT_DIR    := $(CHECK_DIR)/fault/spares
SPARES_FAULT_GATE   := spare_x4_y3_nand2x1_0
SPARES_FAULT_MODULE := spare_x4_y3

check-spares-fault: scripts/check_spares.py
	@rm -rf $(SPARES_FAULT_DIR) && mkdir -p $(SPARES_FAULT_DIR)
	@awk '$$1 == "-" && $$2 == "$(SPARES_FAULT_GATE)" && $$6 == "(" {$$7 += 1000} {print}' \
	  $(SPARES_FINAL_DEF) > $(SPARES_FAULT_DIR)/moved.def
	@dropped=$$(grep -c '^ *- $(SPARES_FAULT_MODULE)_[a-z0-9_]* [A-Za-z0-9_]* + ' $(SPARES_FINAL_DEF)); \
	  awk -v dropped=$$dropped '/^COMPONENTS / {$$2 -= dropped; inside = 1} /^END COMPONENTS/ {inside = 0} \
	    inside && $$1 == "-" && index($$2, "$(SPARES_FAULT_MODULE)_") == 1 {next} {print}' \
	    $(SPARES_FINAL_DEF) > $(SPARES_FAULT_DIR)/deleted.def
	@for fault in moved deleted; do \
	  if cmp -s $(SPARES_FINAL_DEF) $(SPARES_FAULT_DIR)/$$fault.def; then echo "fault: $$fault not applied"; exit 1; fi; done
	@if $(SPARES_SCRIPT) $(SPARES_PLACED_DEF) $(SPARES_FAULT_DIR)/moved.def > $(SPARES_FAULT_DIR)/moved.log 2>&1; then \
	  echo "fault: the spare check passed a moved spare gate"; exit 1; fi
	@grep -m 1 '^FAIL spares $(SPARES_FAULT_GATE) moved from' $(SPARES_FAULT_DIR)/moved.log \
	  || (echo "fault: the spare check failed otherwise than on the move"; tail -n 5 $(SPARES_FAULT_DIR)/moved.log; exit 1)
	@echo "fault: the moved spare gate was caught"
	@if $(SPARES_SCRIPT) $(SPARES_PLACED_DEF) $(SPARES_FAULT_DIR)/deleted.def > $(SPARES_FAULT_DIR)/deleted.log 2>&1; then \
	  echo "fault: the spare check passed a layout without $(SPARES_FAULT_MODULE)"; exit 1; fi
	@grep -m 1 '^FAIL spares .*deleted.def holds 51 modules' $(SPARES_FAULT_DIR)/deleted.log \
	  || (echo "fault: the spare check failed otherwise than on the module count"; \
	      tail -n 5 $(SPARES_FAULT_DIR)/deleted.log; exit 1)
	@rm -f $(SPARES_FAULT_DIR)/*.def
	@echo "fault: the missing module was caught"

# ============================================================================
# Path group table
# ============================================================================
# Each mode is measured at each corner in its own session, then the
# document is written. The table times the layout that the sign-off judged,
# with the sign-off's parasitics of each corner, so that its figures stand
# beside the sign-off's.

SIGNOFF_RUN ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME)$(GRADE)
TABLE_DEF   ?= $(BPM_BUILD)/$(FINAL_STAGE).def
TABLE_FILE  ?= doc/path_groups$(OUTLINE_SUFFIX)$(GRADE).rst
TABLE_MODES := func shift
MODE_SDC     = constraints/bpm_$(1)$(if $(filter func,$(1)),$(GRADE)).sdc

TABLE_SETTINGS = CHECK_DEF=$(TABLE_DEF) CHECK_SIGNOFF=$(SIGNOFF_RUN)
TABLE_SCRIPTS  = scripts/path_table.tcl scripts/path_document.tcl scripts/timing_setup.tcl
TABLE_DATA     = $(foreach mode,$(TABLE_MODES),$(foreach scene,$(CHECK_SCENES),$(CHECK_DIR)/path_table_$(mode)_$(scene).data))

# $(call table_session,MODE,SCENE) measures one mode at one corner.
table_session = rm -f $(CHECK_DIR)/path_table_$(1)_$(2).data; \
                $(call layout_check,scripts/path_table.tcl,$(CHECK_DIR)/path_table_$(1)_$(2).log, \
                  $(TABLE_SETTINGS) CHECK_MODE=$(1) CHECK_SDC=$(call MODE_SDC,$(1)) CHECK_SCENE=$(2) \
                  TABLE_DATA=$(CHECK_DIR)/path_table_$(1)_$(2).data); \
                scripts/check_log.sh $(CHECK_DIR)/path_table_$(1)_$(2).log $$? path_groups_$(1)_$(2) || status=1;

.PHONY: path-table path-table-fault
path-table: $(TABLE_SCRIPTS) $(foreach mode,$(TABLE_MODES),$(call MODE_SDC,$(mode)))
	@mkdir -p $(CHECK_DIR); status=0; \
	rm -f $(CHECK_DIR)/path_table_document.log; \
	$(foreach mode,$(TABLE_MODES),$(foreach scene,$(CHECK_SCENES),$(call table_session,$(mode),$(scene)))) \
	[ $$status = 0 ] && \
	tclsh scripts/path_document.tcl $(TABLE_FILE) "make path-table on $(TABLE_DEF)" $(TABLE_DATA) \
	  > $(CHECK_DIR)/path_table_document.log 2>&1; \
	scripts/check_log.sh $(CHECK_DIR)/path_table_document.log $$? path_groups path_exceptions \
	  path_signoff_unexplained path_rows path_core_modules

# The multicycle exception loses the comment that gives its reason. Then
# the layout before the ECO, which the sign-off did not judge, is given.
# Last, a pair's exception row and the worst module of the clk_core margin
# are dropped before their checks.
TABLE_FAULT_SDC := $(CHECK_DIR)/fault/path_table/bpm_func.sdc
TABLE_FAULT_DEF ?= $(BPM_BUILD)/6_final.def

path-table-fault: $(TABLE_SCRIPTS) $(call MODE_SDC,func)
	@mkdir -p $(dir $(TABLE_FAULT_SDC))
	@awk 'BEGIN {RS = ""; ORS = "\n\n"} /set_multicycle_path/ {gsub(/(^|\n)#[^\n]*/, "")} {print}' \
	  $(call MODE_SDC,func) > $(TABLE_FAULT_SDC)
	@if cmp -s $(call MODE_SDC,func) $(TABLE_FAULT_SDC); then echo "fault: not applied"; exit 1; fi
	@if $(call layout_check,scripts/path_table.tcl,$(CHECK_DIR)/path_table_fault.log, \
	  $(TABLE_SETTINGS) CHECK_MODE=func CHECK_SDC=$(TABLE_FAULT_SDC) CHECK_SCENE=slow \
	  TABLE_DATA=$(CHECK_DIR)/path_table_fault.data); then \
	  echo "fault: the path table took an exception without a reason"; exit 1; fi
	@grep -m 1 '^FAIL path_table no reason' $(CHECK_DIR)/path_table_fault.log \
	  || (echo "fault: the path table failed otherwise"; tail -n 5 $(CHECK_DIR)/path_table_fault.log; exit 1)
	@echo "fault: the exception without a reason was caught"
	@if cmp -s $(TABLE_DEF) $(TABLE_FAULT_DEF); then echo "fault: $(TABLE_FAULT_DEF) is the judged layout"; exit 1; fi
	@if $(call layout_check,scripts/path_table.tcl,$(CHECK_DIR)/path_table_layout_fault.log, \
	  $(TABLE_SETTINGS) CHECK_DEF=$(TABLE_FAULT_DEF) CHECK_MODE=func CHECK_SDC=$(call MODE_SDC,func) \
	  CHECK_SCENE=slow TABLE_DATA=$(CHECK_DIR)/path_table_layout_fault.data); then \
	  echo "fault: the path table took a layout that the sign-off did not judge"; exit 1; fi
	@grep -m 1 '^FAIL timing .* is not the layout that' $(CHECK_DIR)/path_table_layout_fault.log \
	  || (echo "fault: the path table failed otherwise"; tail -n 5 $(CHECK_DIR)/path_table_layout_fault.log; exit 1)
	@echo "fault: the layout that the sign-off did not judge was caught"
	@if $(call layout_check,scripts/path_table.tcl,$(CHECK_DIR)/path_table_rows_fault.log, \
	  $(TABLE_SETTINGS) CHECK_MODE=func CHECK_SDC=$(call MODE_SDC,func) CHECK_SCENE=slow \
	  TABLE_DATA=$(CHECK_DIR)/path_table_rows_fault.data PATH_TABLE_FAULT="split module"); then \
	  echo "fault: the path table took rows that miss endpoints"; exit 1; fi
	@grep -m 1 '^FAIL path_table the rows of clk_half to clk_core .* cover' $(CHECK_DIR)/path_table_rows_fault.log \
	  && grep -m 1 '^FAIL path_table the modules of clk_core to clk_core hold' $(CHECK_DIR)/path_table_rows_fault.log \
	  || (echo "fault: the path table failed otherwise"; tail -n 5 $(CHECK_DIR)/path_table_rows_fault.log; exit 1)
	@echo "fault: the dropped exception row and module were caught"

# ============================================================================
# Hold classes
# ============================================================================
# The worst hold endpoints of each mode at the fast corner, one session a
# mode, on the layout and parasitics of the path table.

HOLD_MODES    := func shift
HOLD_FILE     ?= $(CHECK_DIR)/hold_classes.rst
HOLD_SETTINGS  = CHECK_DEF=$(TABLE_DEF) CHECK_SIGNOFF=$(SIGNOFF_RUN) CHECK_SCENE=fast

.PHONY: hold-classes hold-classes-fault
hold-classes: scripts/hold_classes.tcl scripts/timing_setup.tcl $(foreach mode,$(HOLD_MODES),$(call MODE_SDC,$(mode)))
	@mkdir -p $(CHECK_DIR); status=0; \
	rm -f $(CHECK_DIR)/hold_classes_document.log; \
	$(foreach mode,$(HOLD_MODES), \
	  rm -f $(CHECK_DIR)/hold_classes_$(mode).data; \
	  $(call layout_check,scripts/hold_classes.tcl,$(CHECK_DIR)/hold_classes_$(mode).log, \
	    $(HOLD_SETTINGS) CHECK_MODE=$(mode) CHECK_SDC=$(call MODE_SDC,$(mode)) \
	    HOLD_DATA=$(CHECK_DIR)/hold_classes_$(mode).data); \
	  scripts/check_log.sh $(CHECK_DIR)/hold_classes_$(mode).log $$? hold_worst_$(mode)_ps || status=1;) \
	[ $$status = 0 ] && \
	tclsh scripts/hold_classes.tcl $(HOLD_FILE) "make hold-classes on $(TABLE_DEF)" \
	  $(HOLD_MODES:%=$(CHECK_DIR)/hold_classes_%.data) > $(CHECK_DIR)/hold_classes_document.log 2>&1; \
	scripts/check_log.sh $(CHECK_DIR)/hold_classes_document.log $$? hold_modes \
	  $(foreach mode,$(HOLD_MODES),$(foreach class,macro scan crossing port other,hold_$(mode)_$(class)_count))

# Every clock of the functional mode gets a hold uncertainty of one core
# period, which no path meets.
HOLD_FAULT_SDC := $(CHECK_DIR)/fault/hold_classes/bpm_func.sdc

hold-classes-fault: scripts/hold_classes.tcl scripts/timing_setup.tcl $(call MODE_SDC,func)
	@mkdir -p $(dir $(HOLD_FAULT_SDC))
	@{ cat $(call MODE_SDC,func); echo 'set_clock_uncertainty -hold 904.22 [all_clocks]'; } > $(HOLD_FAULT_SDC)
	@if $(call layout_check,scripts/hold_classes.tcl,$(CHECK_DIR)/hold_classes_fault.log, \
	  $(HOLD_SETTINGS) CHECK_MODE=func CHECK_SDC=$(HOLD_FAULT_SDC) \
	  HOLD_DATA=$(CHECK_DIR)/hold_classes_fault.data); then \
	  echo "fault: the hold classes passed a hold uncertainty of one period"; exit 1; fi
	@grep -m 1 '^FAIL hold_classes func: hold slack .* is negative' $(CHECK_DIR)/hold_classes_fault.log \
	  || (echo "fault: the hold classes failed otherwise"; tail -n 5 $(CHECK_DIR)/hold_classes_fault.log; exit 1)
	@echo "fault: the negative hold slack was caught"

# The document is written again from the data of make hold-classes, first
# with the class of the worst functional endpoint renamed to one that the
# class list lacks, then with the last endpoint dropped. Each must stop the
# classifier.
HOLD_CLASS_FAULT_DIR := $(CHECK_DIR)/fault/hold_classes_class

.PHONY: hold-classes-class-fault
hold-classes-class-fault: hold-classes
	@rm -rf $(HOLD_CLASS_FAULT_DIR) && mkdir -p $(HOLD_CLASS_FAULT_DIR)
	@sed '/^endpoint 1 /s/ [a-z]*$$/ clock/' $(CHECK_DIR)/hold_classes_func.data \
	  > $(HOLD_CLASS_FAULT_DIR)/unknown_class.data
	@sed '/^endpoint 20 /d' $(CHECK_DIR)/hold_classes_func.data > $(HOLD_CLASS_FAULT_DIR)/short_list.data
	@for fault in unknown_class short_list; do \
	  if [ $$(diff $(CHECK_DIR)/hold_classes_func.data $(HOLD_CLASS_FAULT_DIR)/$$fault.data | grep -c '^[<>]') = 0 ]; then \
	    echo "fault: $$fault not applied"; exit 1; fi; done
	@if tclsh scripts/hold_classes.tcl $(HOLD_CLASS_FAULT_DIR)/unknown_class.rst "make hold-classes-class-fault" \
	  $(HOLD_CLASS_FAULT_DIR)/unknown_class.data $(CHECK_DIR)/hold_classes_shift.data \
	  > $(HOLD_CLASS_FAULT_DIR)/unknown_class.log 2>&1; then \
	  echo "fault: the hold classes took an endpoint of an unknown class"; exit 1; fi
	@grep -m 1 '^FAIL hold_classes unreadable line [0-9]* in .*unknown_class.data: endpoint 1 .* clock$$' \
	  $(HOLD_CLASS_FAULT_DIR)/unknown_class.log \
	  || (echo "fault: the hold classes failed otherwise"; tail -n 5 $(HOLD_CLASS_FAULT_DIR)/unknown_class.log; exit 1)
	@echo "fault: the endpoint of an unknown class was caught"
	@if tclsh scripts/hold_classes.tcl $(HOLD_CLASS_FAULT_DIR)/short_list.rst "make hold-classes-class-fault" \
	  $(HOLD_CLASS_FAULT_DIR)/short_list.data $(CHECK_DIR)/hold_classes_shift.data \
	  > $(HOLD_CLASS_FAULT_DIR)/short_list.log 2>&1; then \
	  echo "fault: the hold classes took a list one endpoint short"; exit 1; fi
	@grep -m 1 '^FAIL hold_classes .*short_list.data holds 19 endpoints, not 20' $(HOLD_CLASS_FAULT_DIR)/short_list.log \
	  || (echo "fault: the hold classes failed otherwise"; tail -n 5 $(HOLD_CLASS_FAULT_DIR)/short_list.log; exit 1)
	@echo "fault: the list one endpoint short was caught"

# ============================================================================
# Breakdown
# ============================================================================
# Instances by stage and class, hold chains and workload power by group of
# the final layout, from the sign-off run's per-instance power table.

BREAKDOWN_FILE ?= $(BPM_REPORTS)/breakdown.txt

.PHONY: breakdown
breakdown: scripts/breakdown.py
	@mkdir -p $(BPM_REPORTS)
	python3 scripts/breakdown.py --build $(BPM_BUILD) --power $(SIGNOFF_RUN)/power/instances.tsv \
	  --limits signoff/$(SIGNOFF_NAME).limits.toml > $(BREAKDOWN_FILE)
	@echo "breakdown: $(BREAKDOWN_FILE)"

# ============================================================================
# Grade constraints
# ============================================================================
# The two grades' functional SDCs differ in the clk_core period alone, each
# period is its locked limit, and the flow closes at the faster one. The
# fault run scales the U-plane input budget of the faster grade by 0.9, the
# draft's error that the design review found.

GRADE_SDC_SCRIPT = python3 scripts/check_grade_sdc.py
GRADE_SDC_FILES  = constraints/bpm_func.sdc signoff/bpm.limits.toml $(1) signoff/bpm_1228.limits.toml \
                   constraints/bpm_flow.sdc
GRADE_SDC_FAULT := $(CHECK_DIR)/fault/grade_sdc/bpm_func_1228.sdc

.PHONY: check-grade-sdc check-grade-sdc-fault
check-grade-sdc: scripts/check_grade_sdc.py
	@mkdir -p $(CHECK_DIR)
	@$(GRADE_SDC_SCRIPT) $(call GRADE_SDC_FILES,constraints/bpm_func_1228.sdc) > $(CHECK_DIR)/grade_sdc.log 2>&1; \
	scripts/check_log.sh $(CHECK_DIR)/grade_sdc.log $$? grade_sdc_differing_commands \
	  grade_sdc_base_period_ps grade_sdc_grade_period_ps grade_sdc_flow_period_ps

check-grade-sdc-fault: scripts/check_grade_sdc.py
	@mkdir -p $(dir $(GRADE_SDC_FAULT))
	@sed -e 's/-max 810 $$uplane_inputs/-max 729 $$uplane_inputs/' constraints/bpm_func_1228.sdc > $(GRADE_SDC_FAULT)
	@if cmp -s constraints/bpm_func_1228.sdc $(GRADE_SDC_FAULT); then echo "fault: not applied"; exit 1; fi
	@if $(GRADE_SDC_SCRIPT) $(call GRADE_SDC_FILES,$(GRADE_SDC_FAULT)) > $(CHECK_DIR)/grade_sdc_fault.log 2>&1; then \
	  echo "fault: the grade check passed a scaled port budget"; exit 1; fi
	@grep -m 1 '^FAIL grade_sdc differs beyond the clk_core period' $(CHECK_DIR)/grade_sdc_fault.log \
	  || (echo "fault: the grade check failed otherwise"; tail -n 5 $(CHECK_DIR)/grade_sdc_fault.log; exit 1)
	@echo "fault: the scaled port budget was caught"

# ============================================================================
# All checks
# ============================================================================
# checks judges the layout at 1105.92 MHz and every check that does not
# depend on the clock. grade-checks GRADE=_1228 repeats at the faster grade
# those that read the functional constraints or a sign-off run: the tree's
# skew and insertion, the path table (doc/path_groups_1228.rst) and the hold
# classes. The stand-alone constraints of both grades are compared by
# check-handoff-sdc.

.PHONY: checks checks-fault
checks: check-gates check-dividers check-fourstate check-scan check-shift-clocks check-slvt check-clocks check-spares \
        path-table hold-classes check-handoff-sdc check-grade-sdc check-lef

.PHONY: grade-checks
grade-checks: check-clocks path-table hold-classes
checks-fault: check-gates-fault check-dividers-fault check-fourstate-fault check-scan-fault check-shift-clocks-fault \
              check-slvt-fault check-clocks-fault check-trunk-fault check-spares-fault path-table-fault \
              hold-classes-fault hold-classes-class-fault check-handoff-sdc-fault check-lef-fault \
              check-grade-sdc-fault
