# ============================================================================
# Makefile  Build, check and sign-off of the bpm block
# ============================================================================
# make ci        the continuous-integration run (README)
# make place     synthesis, floorplan, scan and placement
# make bench     the top-level testbench in the simulator
# make model     the Murphi models of the grid ordering (outside CI)
# make signoff   every stage to GDS, the whole sign-off of both speed grades
#                and the own checks

SHELL         := /bin/bash
.DEFAULT_GOAL := all

# ============================================================================
# Outline
# ============================================================================
# OUTLINE selects the layout that every goal from the floorplan on builds
# and judges: base (release 1.3's 282.96 x 237.60 um, the default) or square
# (the derivative's 241.92 x 239.76 um tile). Each has its block folder under
# flow/, its build folder, its sign-off configurations of both grades, its
# committed views and its path tables. Synthesis, the testbench and the
# constraints are the same for both.
OUTLINE ?= base
ifeq ($(OUTLINE),base)
  FLOW_BLOCK     := bpm
  OUTLINE_SUFFIX :=
else ifeq ($(OUTLINE),square)
  FLOW_BLOCK     := bpm_square
  OUTLINE_SUFFIX := _square
else
  $(error OUTLINE is base or square, not '$(OUTLINE)')
endif
BPM_BUILD       ?= build/$(FLOW_BLOCK)
COMMITTED_VIEWS := views$(if $(OUTLINE_SUFFIX),/$(OUTLINE))
# The derivative takes the base's synthesized netlist, made once in its
# build folder and copied into the derivative's.
SYNTH_BUILD     := build/bpm

# The ECO stage gives the final layout that sign-off, the checks and the
# views read. One layout serves both speed grades.
FINAL_STAGE = 8_eco
VIEWS_DB    = $(BPM_BUILD)/$(FINAL_STAGE).odb
VIEWS_GDS   = $(BPM_BUILD)/$(FINAL_STAGE).gds

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include flow/pictures.mk
include tb/bench.mk
include model/murphi/model.mk
include scripts/checks.mk

ifneq ($(SYNTH_BUILD),$(BPM_BUILD))
$(BPM_BUILD)/1_synth.v: $(SYNTH_BUILD)/1_synth.v
	@mkdir -p $(@D)
	cp $(SYNTH_BUILD)/1_synth.v $(SYNTH_BUILD)/1_synth.sdc $(SYNTH_BUILD)/1_synth.registers.tsv $(@D)/
endif

# ============================================================================
# Sign-off
# ============================================================================
# signoff/bpm.toml judges the layout at 1105.92 MHz and signoff/bpm_1228.toml
# the same layout at 1228.8 MHz.

SIGNOFF        := signoff
SIGNOFF_NAME        := bpm$(OUTLINE_SUFFIX)
SIGNOFF_CONFIG      := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_1228_CONFIG := signoff/$(SIGNOFF_NAME)_1228.toml
SIGNOFF_OUT         := build/signoff
SIGNOFF_CORES       ?= 8

# The faster grade's design description: design.json with its clocks
GRADE_DESIGN := build/grades/$(SIGNOFF_NAME)_1228/design.json

$(GRADE_DESIGN): design.json signoff/$(SIGNOFF_NAME)_1228.limits.toml scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json signoff/$(SIGNOFF_NAME)_1228.limits.toml $@

.PHONY: grade-design
grade-design: $(GRADE_DESIGN)

# Checks that need only the sources. Coverage and mutants do not depend on
# the clock, so the faster grade runs its design and bench checks, its
# workload at its own period included.
SIGNOFF_SOURCE_CHECKS      ?= lock,design,bench,coverage,mutants
SIGNOFF_1228_SOURCE_CHECKS ?= lock,design,bench

.PHONY: signoff-source signoff-source-main signoff-source-1228
signoff-source: signoff-source-main signoff-source-1228

signoff-source-main:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(SIGNOFF_SOURCE_CHECKS) \
	  --out $(SIGNOFF_OUT)/source$(OUTLINE_SUFFIX)

signoff-source-1228: $(GRADE_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_1228_CONFIG) -j $(SIGNOFF_CORES) --only $(SIGNOFF_1228_SOURCE_CHECKS) \
	  --out $(SIGNOFF_OUT)/source$(OUTLINE_SUFFIX)_1228

# Constraints and taps on the placed design, at each grade
.PHONY: early
early: $(BPM_BUILD)/4_place.odb $(GRADE_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(BPM_BUILD)/4_place.def \
	  --out $(SIGNOFF_OUT)/early$(OUTLINE_SUFFIX)
	$(SIGNOFF) run $(SIGNOFF_1228_CONFIG) -j $(SIGNOFF_CORES) --early $(BPM_BUILD)/4_place.def \
	  --out $(SIGNOFF_OUT)/early$(OUTLINE_SUFFIX)_1228

# ============================================================================
# Equivalence of the placed netlist
# ============================================================================

.PHONY: equiv-placed
equiv-placed: $(BPM_BUILD)/4_place.odb
	$(MAKE) equiv EQUIV_NETLIST=$(BPM_BUILD)/4_place.v EQUIV_DROP=scan_out \
	  EQUIV_DIR=$(BPM_BUILD)/equiv_placed

# ============================================================================
# Whole sign-off
# ============================================================================
# Every stage to GDS, the whole sign-off run and the project's own checks.
# The checks run even when the sign-off fails, and the goal fails if either
# does.

# RECORD=1 renews runs/signoff.csv from the run, and RELEASE=1 applies the
# release bars, under which nothing may stand open. The sign-off refuses the
# two together, because a release is judged against a committed record.
# RELEASE_1228=0 judges the faster grade without the release bars, for a
# grade that stands open.
SIGNOFF_FLAGS      = $(if $(RECORD),--record) $(if $(RELEASE),--release)
SIGNOFF_1228_FLAGS = $(if $(RECORD),--record) $(if $(RELEASE),$(if $(filter 0,$(RELEASE_1228)),,--release))

.PHONY: signoff signoff-run signoff-1228-run
signoff-run: eco views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D stages=$(BPM_BUILD) $(SIGNOFF_FLAGS)

signoff-1228-run: eco views $(GRADE_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_1228_CONFIG) -j $(SIGNOFF_CORES) -D stages=$(BPM_BUILD) $(SIGNOFF_1228_FLAGS)

# The own checks run two at a time, after both sign-off runs, since the path
# tables and the hold classes read their parasitics. The checks that read
# the functional constraints or a sign-off run are made at each grade.
.PHONY: own-checks
own-checks: checks grade-checks-1228 mutant-phase bench-random $(if $(OUTLINE_SUFFIX),check-base-layout-fault)

.PHONY: grade-checks-1228
grade-checks-1228:
	@$(MAKE) --no-print-directory grade-checks GRADE=_1228

signoff: eco views
	@status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) signoff-1228-run || status=1; \
	$(MAKE) -j 2 --output-sync=recurse own-checks || status=1; \
	exit $$status

# ============================================================================
# The base outline's layout from this main
# ============================================================================
# The derivative is signed off from a main that still builds the base's
# layout byte for byte: make check-base-layout builds the base outline to its
# final DEF and compares its sha256 with that of the base's record layout at
# the default threads (run 036). The fault run compares a copy with one
# coordinate changed.
BASE_DEF        := build/bpm/$(FINAL_STAGE).def
BASE_DEF_SHA256 := 3057644336ede3fad1ce2bd8da43931d0ba7310edf4dad89f9b03969648831d4
BASE_LAYOUT_DIR       := build/checks/base_layout

compare_base_def = test "$$(sha256sum < $(1) | cut -d ' ' -f 1)" = $(BASE_DEF_SHA256)

.PHONY: check-base-layout check-base-layout-fault
check-base-layout:
	@$(MAKE) --no-print-directory OUTLINE=base eco
	@$(call compare_base_def,$(BASE_DEF)) \
	  || (echo "FAIL base layout: $(BASE_DEF) differs from the base's record layout (run 036)"; exit 1)
	@echo "PASS base layout: $(BASE_DEF) equals the base's record layout of run 036 (sha256 $(BASE_DEF_SHA256))"

check-base-layout-fault: check-base-layout
	@mkdir -p $(BASE_LAYOUT_DIR)
	@awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ {sub(/PLACED \( [0-9]+/, "PLACED ( 0"); done = 1} {print}' \
	  $(BASE_DEF) > $(BASE_LAYOUT_DIR)/fault.def
	@if cmp -s $(BASE_DEF) $(BASE_LAYOUT_DIR)/fault.def; then echo "fault: no cell moved"; exit 1; fi
	@if $(call compare_base_def,$(BASE_LAYOUT_DIR)/fault.def); then \
	  echo "fault: the layout comparison passed a moved cell"; exit 1; fi
	@echo "fault: the moved cell was caught"

# ============================================================================
# Top-level goals
# ============================================================================

.PHONY: all ci
all: eco views check-floorplan

# CI runs three lists side by side (make -j 3 ci), each one goal at a time,
# after the synthesis that all take: the sources of the base configuration
# with the benches that read the RTL alone (ci-source, the longest), the
# faster grade's bench with the base's placed database (ci-base), and the
# derivative (ci-square).
CI_SOURCE_GOALS := signoff-source-main mutant-phase bench-random bench-random-fault
CI_BASE_GOALS   := signoff-source-1228 place equiv-placed early check-floorplan check-floorplan-fault \
                   check-gates-placed check-gates-fault equiv-fault check-grade-sdc check-grade-sdc-fault

ci: ci-source ci-base ci-square

.PHONY: ci-source
ci-source: $(SYNTH_BUILD)/1_synth.v
	$(MAKE) -j 1 --no-print-directory OUTLINE=base $(CI_SOURCE_GOALS)

.PHONY: ci-base
ci-base: $(SYNTH_BUILD)/1_synth.v
	$(MAKE) -j 1 --no-print-directory OUTLINE=base $(CI_BASE_GOALS)

# The derivative shares the RTL, testbench and constraints, so its benches
# would repeat the base's: CI judges its configurations on lock and design,
# and its own placed database by the floorplan check and the early sign-off
# at both grades, with its pin table against the generator.
.PHONY: ci-square
ci-square: $(SYNTH_BUILD)/1_synth.v
	$(MAKE) -j 1 --no-print-directory OUTLINE=square SIGNOFF_SOURCE_CHECKS=lock,design \
	  SIGNOFF_1228_SOURCE_CHECKS=lock,design signoff-source place early check-floorplan \
	  check-square-pins check-square-pins-fault
