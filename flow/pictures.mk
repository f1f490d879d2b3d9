# ============================================================================
# pictures.mk  Review pictures of the routed and placed layouts
# ============================================================================
# Included by the Makefile after flow/flow.mk, from the repository root.

PICTURES_DEF        ?= $(BPM_BUILD)/$(FINAL_STAGE).def
PICTURES_PLACED_DEF ?= $(BPM_BUILD)/4_place.def
PICTURES_DIR        ?= $(BPM_BUILD)/pictures
PICTURES_WIDTH      ?= 1600
PICTURES_THREADS    ?= 2

PICTURES_LAYOUT := $(addprefix $(PICTURES_DIR)/,bpm_die.png bpm_density.png \
                   bpm_clock_core.png bpm_clock_divided.png)

# An empty PICTURES_PLACED_DEF leaves out the congestion picture.
PICTURES_ALL := $(PICTURES_LAYOUT) $(if $(PICTURES_PLACED_DEF),$(PICTURES_DIR)/bpm_congestion.png)

# $(call draw_pictures,SCRIPT,DEF,LOG) runs one offscreen picture session.
draw_pictures = @mkdir -p $(PICTURES_DIR) && $(FLOW_ENV) NUM_CORES=$(PICTURES_THREADS) \
                PICTURE_DEF=$(2) PICTURE_DIR=$(PICTURES_DIR) PICTURE_WIDTH=$(PICTURES_WIDTH) \
                QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(1) > $(3) 2>&1 < /dev/null \
                || (tail -n 20 $(3); exit 1)

# ============================================================================
# Pictures
# ============================================================================

$(PICTURES_LAYOUT) &: $(PICTURES_DEF) flow/lib/pictures.tcl $(call block_files,setup.tcl)
	$(call draw_pictures,flow/lib/pictures.tcl,$(PICTURES_DEF),$(PICTURES_DIR)/pictures.log)
	@grep -h -e "^tree:" -e "^picture:" $(PICTURES_DIR)/pictures.log

$(PICTURES_DIR)/bpm_congestion.png: $(PICTURES_PLACED_DEF) flow/lib/pictures_congestion.tcl \
                                    $(call block_files,setup.tcl)
	$(call draw_pictures,flow/lib/pictures_congestion.tcl,$(PICTURES_PLACED_DEF),$(PICTURES_DIR)/congestion.log)
	@grep -h -e "^route:" -e "^picture:" $(PICTURES_DIR)/congestion.log

.PHONY: pictures
pictures: $(PICTURES_ALL)
