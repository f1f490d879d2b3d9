# ============================================================================
# tools.mk  Tool names and the rules that run them
# ============================================================================
# Included by the Makefile, which runs from the repository root.

# ============================================================================
# Tools
# ============================================================================

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# ============================================================================
# Common paths
# ============================================================================

BPM_BUILD   ?= build/bpm
BPM_REPORTS ?= $(BPM_BUILD)/reports
BPM_LOGS    ?= $(BPM_BUILD)/logs
# Synthesis, its equivalence and the cell models are the same for every
# outline, and are made once here
SYNTH_BUILD ?= $(BPM_BUILD)
LIB_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# Router options that OpenROAD does not have, read by every flow stage
FLOW_HOOKS  := tools/router_hooks.tcl
RTL_SOURCES ?= rtl/bpm_pkg.sv $(filter-out rtl/bpm_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Slow-corner Liberty as synthesis reads it, macros last
SLOW_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
             $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
             $(foreach family,SIMPLE AO OA INVBUF,$(foreach flavour,LVT SLVT, \
               $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_2*.lib.gz)))) \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
             $(LIB_DIR)/fakeram7_256x256.lib \
             $(LIB_DIR)/fakeram7_64x256.lib

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_SDC     ?= constraints/bpm_flow.sdc
SYNTH_THREADS ?= 8

$(SYNTH_BUILD)/1_synth.v: tools/synth.tcl $(RTL_SOURCES) $(SYNTH_SDC)
	@mkdir -p $(SYNTH_BUILD)/logs
	$(SYNTH) tools/synth.tcl $(SYNTH_BUILD) $(SYNTH_BUILD)/reports $(SYNTH_SDC) $(SYNTH_THREADS) \
	  $(RTL_SOURCES) > $(SYNTH_BUILD)/logs/1_synth.log 2>&1 || (tail -n 30 $(SYNTH_BUILD)/logs/1_synth.log; exit 1)
	@grep -h "FLOW-040" $(SYNTH_BUILD)/logs/1_synth.log

.PHONY: synth
synth: $(SYNTH_BUILD)/1_synth.v

# ============================================================================
# Equivalence
# ============================================================================
# make equiv                                     synthesized netlist
# make equiv EQUIV_NETLIST=N.v EQUIV_DROP=scan_out   placed netlist, chains stitched

EQUIV_NETLIST ?= $(SYNTH_BUILD)/1_synth.v
EQUIV_DROP    ?=
EQUIV_DIR     ?= $(BPM_BUILD)/equiv
EQUIV_THREADS ?= 8

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@mkdir -p $(BPM_LOGS)
	tools/equiv.sh $(EQUIV_NETLIST) $(SYNTH_BUILD)/1_synth_stages $(EQUIV_DIR) "$(EQUIV_DROP)" \
	  $(EQUIV_THREADS) "$(SLOW_LIBS)" $(RTL_SOURCES) > $(BPM_LOGS)/equiv.log 2>&1 \
	  || (tail -n 30 $(BPM_LOGS)/equiv.log; exit 1)
	@tail -n 3 $(BPM_LOGS)/equiv.log

# The first inferred clock gate takes its tied test enable as its enable
# too, so its registers never load. The check must find the netlists apart.
EQUIV_FAULT_DIR := $(SYNTH_BUILD)/equiv_fault

.PHONY: equiv-fault
equiv-fault: $(SYNTH_BUILD)/1_synth.v tools/ungate.py
	@mkdir -p $(EQUIV_FAULT_DIR) $(BPM_LOGS)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  gate = re.search(r"ICG\w+ clockgate\$$_1 \((.*?)\);", text, re.S); \
	  enable = re.search(r"\.SE\(([^)]*)\)", gate.group(1)).group(1); \
	  body = re.sub(r"\.ENA\([^)]*\)", ".ENA(" + enable + ")", gate.group(1)); \
	  open(sys.argv[2], "w").write(text[:gate.start(1)] + body + text[gate.end(1):])' \
	  $(SYNTH_BUILD)/1_synth.v $(EQUIV_FAULT_DIR)/1_synth_fault.v
	@if cmp -s $(SYNTH_BUILD)/1_synth.v $(EQUIV_FAULT_DIR)/1_synth_fault.v; then \
	  echo "fault: no gate enable was changed"; exit 1; fi
	@if tools/equiv.sh $(EQUIV_FAULT_DIR)/1_synth_fault.v $(SYNTH_BUILD)/1_synth_stages $(EQUIV_FAULT_DIR)/run "" \
	  $(EQUIV_THREADS) "$(SLOW_LIBS)" $(RTL_SOURCES) > $(BPM_LOGS)/equiv_fault.log 2>&1; then \
	  echo "fault: the equivalence check passed a gate that never opens"; exit 1; fi
	@grep -m 1 'Verdict: NOT-EQUIVALENT' $(BPM_LOGS)/equiv_fault.log \
	  || (echo "fault: the equivalence check failed otherwise"; tail -n 5 $(BPM_LOGS)/equiv_fault.log; exit 1)
	@echo "fault: the gate that never opens was caught"

# ============================================================================
# Simulation
# ============================================================================
# $(call simulate,LIST,TOP,LOG,WORDS) runs one four-state simulation of a file
# list and fails on $error or a failed assertion. Netlist runs add the cell
# models and -nospecify.

SIM_SEED ?= 1

simulate = $(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED) $(4) > $(3) 2>&1 \
           || (tail -n 30 $(3); exit 1)

# $(call simulate_random,LIST,TOP,LOG,WORDS,START) is the same run with every
# register and memory of bpm drawn at random by the seed START.
simulate_random = $(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED) \
                  --two-state=random:$(5) --two-state-module bpm $(4) > $(3) 2>&1

# Cell models from the slow Liberty, without delays. Clock gates get none, so
# a netlist run brings its own.
CELL_MODELS := $(SYNTH_BUILD)/cells/asap7_cells.v

$(CELL_MODELS): $(SLOW_LIBS)
	@mkdir -p $(dir $@)
	$(SYNTH) models $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $@ > $@.log 2>&1 \
	  || (tail -n 30 $@.log; exit 1)
