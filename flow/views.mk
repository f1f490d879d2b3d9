# ============================================================================
# views.mk  Hand-off views of the final layout
# ============================================================================
# Included by the Makefile after flow/flow.mk, from the repository root.
# make views                                    views of the final database
# make views VIEWS_DB=D.odb BPM_BUILD=DIR       views of another database

VIEWS_DB    ?= $(BPM_BUILD)/6_final.odb
VIEWS_GDS   ?= $(BPM_BUILD)/6_final.gds
VIEWS_DIR   ?= $(BPM_BUILD)/views
VIEWS_SDC   ?= $(BPM_BUILD)/bpm_func_views.sdc
VIEWS_STAGE := $(FLOW_COMMON) flow/stages/9_views.tcl $(VIEWS_DB)

VIEWS_LAYOUT  := $(addprefix $(VIEWS_DIR)/,bpm.lef bpm.v bpm_pins.csv bpm_ss.spef bpm_ff.spef)
VIEWS_LIBERTY := $(addprefix $(VIEWS_DIR)/,bpm_ss.lib bpm_tt.lib bpm_ff.lib)
VIEWS_COPIES  := $(addprefix $(VIEWS_DIR)/,bpm.gds bpm_func.sdc bpm_shift.sdc)

# $(call views_stage,PART) runs the views stage for one part and keeps its
# log. Only the timing views read the constraints.
views_stage = @mkdir -p $(BPM_LOGS) && $(FLOW_ENV) SDC_FILE=$(VIEWS_SDC) FLOW_STAGE=9_views \
              VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PART=$(1) $(PNR) flow/lib/run.tcl \
              > $(BPM_LOGS)/9_views_$(1).log 2>&1 < /dev/null \
              || (tail -n 40 $(BPM_LOGS)/9_views_$(1).log; exit 1)

# ============================================================================
# Constraints for the timing views
# ============================================================================
# A timing model can count the clock port's driving cell into every arc, so
# the copy leaves the port drivers out. It fails if there was none to remove
# or one is left.

$(VIEWS_SDC): constraints/bpm_func.sdc
	@mkdir -p $(@D)
	@grep -q '^[[:space:]]*set_driving_cell' $< || (echo "views: no set_driving_cell in $<"; exit 1)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "views: set_driving_cell left in $@"; rm $@; exit 1; fi

# ============================================================================
# Views
# ============================================================================

$(VIEWS_LAYOUT) &: $(VIEWS_STAGE)
	$(call views_stage,layout)
	@grep -h "^views: " $(BPM_LOGS)/9_views_layout.log

$(VIEWS_DIR)/bpm_%.lib: $(VIEWS_STAGE) $(VIEWS_SDC) $(VIEWS_DIR)/bpm_ss.spef $(VIEWS_DIR)/bpm_ff.spef
	$(call views_stage,$*)
	@grep -h "^views: " $(BPM_LOGS)/9_views_$*.log

$(VIEWS_DIR)/bpm.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/bpm_%.sdc: constraints/bpm_%.sdc
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views
views: $(VIEWS_LAYOUT) $(VIEWS_LIBERTY) $(VIEWS_COPIES)
