# ============================================================================
# Makefile  Build, check and sign-off of the bpm block
# ============================================================================
# make ci        the continuous-integration run (README)
# make place     synthesis, floorplan, scan and placement
# make bench     the top-level testbench in the simulator
# make model     the Murphi models of the grid ordering (outside CI)
# make signoff   every stage to GDS, the whole sign-off and the own checks

SHELL         := /bin/bash
.DEFAULT_GOAL := all

# The ECO stage gives the final layout that sign-off, the checks and the
# views read.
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
include eco/eco.mk
include eco/layout.mk

# ============================================================================
# Sign-off
# ============================================================================

SIGNOFF        := signoff
SIGNOFF_CONFIG     := signoff/bpm.toml
SIGNOFF_ECO_CONFIG := signoff/bpm_eco.toml
SIGNOFF_OUT        := build/signoff
SIGNOFF_CORES      ?= 8

# Checks that need only the sources
SIGNOFF_SOURCE_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: signoff-source
signoff-source:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(SIGNOFF_SOURCE_CHECKS) \
	  --out $(SIGNOFF_OUT)/source

# The change order's copy: lock, design and bench on the patched RTL
.PHONY: signoff-eco-source
signoff-eco-source: eco-src
	$(SIGNOFF) run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/eco_source

# Constraints and taps on the placed design
.PHONY: early
early: $(BPM_BUILD)/4_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(BPM_BUILD)/4_place.def \
	  --out $(SIGNOFF_OUT)/early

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
SIGNOFF_FLAGS = $(if $(RECORD),--record) $(if $(RELEASE),--release)

.PHONY: signoff signoff-run signoff-eco-run
signoff-run: eco
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D stages=$(BPM_BUILD) $(SIGNOFF_FLAGS)

# The change order's configuration reads the base's final database as the
# start of its frozen table.
signoff-eco-run: eco-layout eco-synth eco-views eco-src
	$(SIGNOFF) run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The own checks of both layouts run two at a time, after both sign-off
# runs, since the path table and the hold classes read their parasitics.
.PHONY: own-checks
own-checks: checks eco-checks mutant-phase bench-random

signoff: eco views eco-layout eco-views
	@status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) signoff-eco-run || status=1; \
	$(MAKE) -j 2 --output-sync=recurse own-checks || status=1; \
	exit $$status

# ============================================================================
# Top-level goals
# ============================================================================

.PHONY: all ci
all: eco views eco-layout eco-views check-floorplan

ci: signoff-source mutant-phase bench-random bench-random-fault place equiv-placed early \
    check-floorplan check-floorplan-fault check-gates-placed check-gates-fault equiv-fault \
    signoff-eco-source eco-bench-fault
