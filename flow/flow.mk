# ============================================================================
# flow.mk  Floorplan, scan, placement, clock tree and routing rules
# ============================================================================
# Included by the Makefile after tools/tools.mk, from the repository root.

FLOW_THREADS  ?= 8
FLOW_SDC      ?= constraints/bpm_flow.sdc
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
OPENROAD      ?= openroad

FLOW_ENV = DESIGN_NAME=bpm FLOW_BLOCK=$(FLOW_BLOCK) PLATFORM_DIR=$(FLOW_PLATFORM) NUM_CORES=$(FLOW_THREADS) \
           RESULTS_DIR=$(BPM_BUILD) REPORTS_DIR=$(BPM_REPORTS) SDC_FILE=$(FLOW_SDC) \
           FLOW_HOOKS=$(FLOW_HOOKS)

# $(call block_files,NAME) is the block folder's file NAME, and the base's
# as well where the derivative's file sources it.
block_files = $(sort flow/bpm/$(1) flow/$(FLOW_BLOCK)/$(1))

FLOW_COMMON := flow/lib/run.tcl flow/lib/stage.tcl $(call block_files,setup.tcl) $(FLOW_SDC) $(FLOW_HOOKS)

# ============================================================================
# Stage inputs by content
# ============================================================================
# A stage reruns when the content of its inputs changes, not their dates. Each
# stamp holds the checksums of a stage's inputs and is rewritten only when
# they differ. The earlier stage's database is an input like the scripts.

FLOORPLAN_INPUTS := $(BPM_BUILD)/1_synth.v $(FLOW_COMMON) flow/$(FLOW_BLOCK)/floorplan.tcl flow/$(FLOW_BLOCK)/pins.csv \
                    flow/stages/2_floorplan.tcl
SCAN_INPUTS      := $(BPM_BUILD)/2_floorplan.odb $(FLOW_COMMON) flow/lib/scan.tcl \
                    flow/stages/3_scan.tcl
PLACE_INPUTS     := $(BPM_BUILD)/3_scan.odb $(FLOW_COMMON) flow/lib/scan.tcl $(call block_files,spares.tcl) \
                    $(wildcard flow/$(FLOW_BLOCK)/ports.tcl) \
                    flow/stages/4_place.tcl
CTS_INPUTS       := $(BPM_BUILD)/4_place.odb $(FLOW_COMMON) $(call block_files,clock.tcl) flow/lib/scan.tcl \
                    flow/stages/5_cts.tcl
HOLD_INPUTS      := $(BPM_BUILD)/5_cts.odb $(FLOW_COMMON) flow/stages/5_hold.tcl
ROUTE_INPUTS     := $(BPM_BUILD)/5_hold.odb $(FLOW_COMMON) flow/stages/6_route.tcl
FINAL_INPUTS     := $(BPM_BUILD)/6_route.odb $(FLOW_COMMON) flow/stages/7_final.tcl
ECO_INPUTS       := $(BPM_BUILD)/6_final.odb $(FLOW_COMMON) $(call block_files,eco.tcl) $(call block_files,clock.tcl) \
                    flow/stages/8_eco.tcl flow/stages/8_eco_hold.tcl flow/stages/8_eco_report.tcl

define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BPM_BUILD)/2_floorplan.inputs: FORCE | $(BPM_BUILD)/1_synth.v
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(BPM_BUILD)/3_scan.inputs: FORCE | $(BPM_BUILD)/2_floorplan.odb
	$(call content_stamp,$(SCAN_INPUTS))

$(BPM_BUILD)/4_place.inputs: FORCE | $(BPM_BUILD)/3_scan.odb
	$(call content_stamp,$(PLACE_INPUTS))

$(BPM_BUILD)/5_cts.inputs: FORCE | $(BPM_BUILD)/4_place.odb
	$(call content_stamp,$(CTS_INPUTS))

$(BPM_BUILD)/5_hold.inputs: FORCE | $(BPM_BUILD)/5_cts.odb
	$(call content_stamp,$(HOLD_INPUTS))

$(BPM_BUILD)/6_route.inputs: FORCE | $(BPM_BUILD)/5_hold.odb
	$(call content_stamp,$(ROUTE_INPUTS))

$(BPM_BUILD)/6_final.inputs: FORCE | $(BPM_BUILD)/6_route.odb
	$(call content_stamp,$(FINAL_INPUTS))

$(BPM_BUILD)/8_eco.inputs: FORCE | $(BPM_BUILD)/6_final.odb
	$(call content_stamp,$(ECO_INPUTS))

.PHONY: FORCE
FORCE:

# ============================================================================
# Pin table of the square derivative
# ============================================================================
# flow/bpm_square/pins.csv is generated from the base's pin table for the
# derivative's die and committed with its generator. make square-pins
# writes it again; make check-square-pins holds the committed table equal
# to the generator's, and its fault run swaps two neighbouring pins of a
# copy, which must be caught.
SQUARE_PINS_DIE = $(foreach name,die_width die_height,$(shell sed -n 's/^set $(name) *//p' flow/bpm_square/floorplan.tcl))
SQUARE_PINS_DIR := build/square_pins
SQUARE_PINS     ?= flow/bpm_square/pins.csv

.PHONY: square-pins check-square-pins check-square-pins-fault
square-pins: scripts/square_pins.py flow/bpm/pins.csv
	python3 scripts/square_pins.py flow/bpm/pins.csv $(SQUARE_PINS_DIE) flow/bpm_square/pins.csv

check-square-pins: scripts/square_pins.py flow/bpm/pins.csv
	@mkdir -p $(SQUARE_PINS_DIR)
	@python3 scripts/square_pins.py flow/bpm/pins.csv $(SQUARE_PINS_DIE) $(SQUARE_PINS_DIR)/pins.csv
	@cmp -s $(SQUARE_PINS_DIR)/pins.csv $(SQUARE_PINS) \
	  || (diff $(SQUARE_PINS_DIR)/pins.csv $(SQUARE_PINS) | head -n 6; \
	      echo "FAIL square pins: $(SQUARE_PINS) differs from its generator's"; exit 1)
	@echo "PASS square pins: $(SQUARE_PINS) equals its generator's"

check-square-pins-fault:
	@mkdir -p $(SQUARE_PINS_DIR)
	@awk -F, 'NR > 1 && !done && $$2 == "north" && last ~ /,north,/ {print; print last; done = 1; last = ""; next} \
	  {if (last != "") print last; last = $$0} END {if (last != "") print last}' \
	  flow/bpm_square/pins.csv > $(SQUARE_PINS_DIR)/fault.csv
	@if cmp -s $(SQUARE_PINS_DIR)/fault.csv flow/bpm_square/pins.csv; then echo "fault: no pins swapped"; exit 1; fi
	@if $(MAKE) --no-print-directory check-square-pins SQUARE_PINS=$(SQUARE_PINS_DIR)/fault.csv \
	  > $(SQUARE_PINS_DIR)/fault.log 2>&1; then echo "fault: the table check passed two swapped pins"; exit 1; fi
	@grep -m 1 '^FAIL square pins' $(SQUARE_PINS_DIR)/fault.log
	@echo "fault: the two swapped pins were caught"

# ============================================================================
# Stages
# ============================================================================
# $(call flow_stage,NAME[,SETTINGS]) runs one stage script and keeps its log;
# SETTINGS go into its environment, such as FLOW_CORNERS=fast for a session
# of the fast corner alone (flow/bpm/setup.tcl).

flow_stage = @mkdir -p $(BPM_LOGS) && $(FLOW_ENV) $(2) FLOW_STAGE=$(1) $(PNR) flow/lib/run.tcl \
             > $(BPM_LOGS)/$(1).log 2>&1 < /dev/null || (tail -n 40 $(BPM_LOGS)/$(1).log; exit 1)

$(BPM_BUILD)/2_floorplan.odb: $(BPM_BUILD)/2_floorplan.inputs
	$(call flow_stage,2_floorplan)
	@grep -h "^outline:" $(BPM_LOGS)/2_floorplan.log

$(BPM_BUILD)/3_scan.odb: $(BPM_BUILD)/3_scan.inputs
	$(call flow_stage,3_scan)
	@grep -h "^scan:" $(BPM_LOGS)/3_scan.log

$(BPM_BUILD)/4_place.odb: $(BPM_BUILD)/4_place.inputs
	$(call flow_stage,4_place)
	@grep -h -e "^placed:" -e "GRT-9011" $(BPM_LOGS)/4_place.log

# The placed picture is drawn from the DEF, with the views named in setup.tcl.
$(BPM_BUILD)/placed.png: $(BPM_BUILD)/4_place.odb flow/lib/picture.tcl
	$(FLOW_ENV) PICTURE_DEF=$(BPM_BUILD)/4_place.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/lib/picture.tcl > $(BPM_LOGS)/placed_picture.log 2>&1 \
	  || (tail -n 20 $(BPM_LOGS)/placed_picture.log; exit 1)

$(BPM_BUILD)/5_cts.odb: $(BPM_BUILD)/5_cts.inputs
	$(call flow_stage,5_cts)
	@grep -h -e "^cts: clock" -e "^cts: setup" -e "^cts: hold slack fast" $(BPM_LOGS)/5_cts.log

$(BPM_BUILD)/5_hold.odb: $(BPM_BUILD)/5_hold.inputs
	$(call flow_stage,5_hold,FLOW_CORNERS=fast)
	@grep -h -e "^hold: hold slack" -e "RSZ-0032" $(BPM_LOGS)/5_hold.log

$(BPM_BUILD)/6_route.odb: $(BPM_BUILD)/6_route.inputs
	$(call flow_stage,6_route)
	@grep -h -e "^route: " $(BPM_LOGS)/6_route.log

# The final stage writes the views that sign-off reads, GDS included.
$(BPM_BUILD)/6_final.odb: $(BPM_BUILD)/6_final.inputs
	$(call flow_stage,7_final)
	@grep -h -e "^final: " $(BPM_LOGS)/7_final.log

# ============================================================================
# GDS
# ============================================================================
# The routed DEF is streamed with the platform's layer map, and each cell
# takes the kit's layout as an instance. The SRAMs have no layout in the
# kit and stay black boxes with their LEF pins.
PYTHON      ?= $(PYTHON_EXE)
GDS_LEFS    := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(FLOW_PLATFORM)/lef/fakeram7_256x256.lef \
               $(FLOW_PLATFORM)/lef/fakeram7_64x256.lef
GDS_CELLS   := $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_BLACK   := fakeram7_.*

stream_gds = $(PYTHON) flow/lib/gds.py --def $(1) --tech $(FLOW_PLATFORM)/KLayout/asap7.lyt \
             $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--cells $(gds)) \
             --black-box '$(GDS_BLACK)' --out $(2) > $(3) 2>&1 || (tail -n 20 $(3); exit 1)

$(BPM_BUILD)/6_final.gds: $(BPM_BUILD)/6_final.odb flow/lib/gds.py
	$(call stream_gds,$(BPM_BUILD)/6_final.def,$@,$(BPM_LOGS)/6_final_gds.log)
	@tail -n 1 $(BPM_LOGS)/6_final_gds.log

$(BPM_BUILD)/8_eco.gds: $(BPM_BUILD)/8_eco.odb flow/lib/gds.py
	$(call stream_gds,$(BPM_BUILD)/8_eco.def,$@,$(BPM_LOGS)/8_eco_gds.log)
	@tail -n 1 $(BPM_LOGS)/8_eco_gds.log

# make eco ECO_PARASITICS=build/signoff/layout/parasitics repairs against
# sign-off's extraction of 6_final; without it the stage extracts its own.
ECO_PARASITICS ?=
export ECO_PARASITICS

# Three sessions: design and setup repair with both corners, hold repair and
# routing with the fast corner alone, reports with both.
$(BPM_BUILD)/8_eco.odb: $(BPM_BUILD)/8_eco.inputs
	$(call flow_stage,8_eco)
	$(call flow_stage,8_eco_hold,FLOW_CORNERS=fast)
	$(call flow_stage,8_eco_report)
	@grep -h -e "^eco: " $(BPM_LOGS)/8_eco.log $(BPM_LOGS)/8_eco_hold.log $(BPM_LOGS)/8_eco_report.log

$(BPM_BUILD)/routed.png: $(BPM_BUILD)/6_final.odb flow/lib/picture.tcl
	$(FLOW_ENV) PICTURE_DEF=$(BPM_BUILD)/6_final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/lib/picture.tcl > $(BPM_LOGS)/routed_picture.log 2>&1 \
	  || (tail -n 20 $(BPM_LOGS)/routed_picture.log; exit 1)

.PHONY: floorplan scan place cts route final eco
floorplan: $(BPM_BUILD)/2_floorplan.odb
scan: $(BPM_BUILD)/3_scan.odb
place: $(BPM_BUILD)/4_place.odb $(BPM_BUILD)/placed.png
cts: $(BPM_BUILD)/5_cts.odb
route: $(BPM_BUILD)/6_route.odb
final: $(BPM_BUILD)/6_final.odb $(BPM_BUILD)/6_final.gds $(BPM_BUILD)/routed.png
eco: $(BPM_BUILD)/8_eco.odb $(BPM_BUILD)/8_eco.gds

# ============================================================================
# Floorplan and scan check
# ============================================================================
# The check reads a saved DEF with the views and constraints of the flow.
# $(call check_floorplan,STAGE,DEF,LOG) runs it once.

check_floorplan = $(FLOW_ENV) CHECK_STAGE=$(1) CHECK_DEF=$(2) CHECK_LOG=$(BPM_LOGS)/4_place.log \
                  $(OPENROAD) -exit -no_splash \
                  scripts/check_floorplan.tcl > $(3) 2>&1

.PHONY: check-floorplan check-floorplan-fault
check-floorplan: $(BPM_BUILD)/2_floorplan.odb $(BPM_BUILD)/4_place.odb
	@mkdir -p $(BPM_LOGS)
	@$(call check_floorplan,floorplan,$(BPM_BUILD)/2_floorplan.def,$(BPM_LOGS)/check_floorplan.log) \
	  || (grep -E "^(FAIL|Error)" $(BPM_LOGS)/check_floorplan.log; exit 1)
	@$(call check_floorplan,placed,$(BPM_BUILD)/4_place.def,$(BPM_LOGS)/check_placed.log) \
	  || (grep -E "^(FAIL|Error)" $(BPM_LOGS)/check_placed.log; exit 1)
	@tail -n 1 $(BPM_LOGS)/check_floorplan.log $(BPM_LOGS)/check_placed.log

# The placed DEF with the first grid macro flipped back to R0 must fail on
# that macro's orientation, and on nothing else.
FAULT_DEF := $(BPM_BUILD)/check/4_place_flipped.def

check-floorplan-fault: $(BPM_BUILD)/4_place.odb
	@mkdir -p $(BPM_LOGS) $(dir $(FAULT_DEF))
	@sed '0,/\(fakeram7_256x256 .*\) FN ;/s//\1 N ;/' $(BPM_BUILD)/4_place.def > $(FAULT_DEF)
	@if cmp -s $(FAULT_DEF) $(BPM_BUILD)/4_place.def; then echo "fault: no macro was flipped"; exit 1; fi
	@if $(call check_floorplan,placed,$(FAULT_DEF),$(BPM_LOGS)/check_fault.log); then \
	  echo "fault: the check passed a flipped macro"; exit 1; fi
	@grep -E "^FAIL" $(BPM_LOGS)/check_fault.log
	@test "$$(grep -c '^FAIL' $(BPM_LOGS)/check_fault.log)" = 1 \
	  && grep -q '^FAIL macro_orientation_' $(BPM_LOGS)/check_fault.log \
	  || (echo "fault: the check failed otherwise than on the orientation"; exit 1)
	@echo "fault: the flipped macro was caught"
	@sed '/Final congestion report/,$$s|^\(Total .*/ *\)0$$|\17|' $(BPM_LOGS)/4_place.log > $(dir $(FAULT_DEF))/4_place_overflow.log
	@if cmp -s $(BPM_LOGS)/4_place.log $(dir $(FAULT_DEF))/4_place_overflow.log; then \
	  echo "fault: no overflow was set"; exit 1; fi
	@if $(FLOW_ENV) CHECK_STAGE=placed CHECK_DEF=$(BPM_BUILD)/4_place.def \
	  CHECK_LOG=$(dir $(FAULT_DEF))/4_place_overflow.log $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl \
	  > $(BPM_LOGS)/check_fault_overflow.log 2>&1; then echo "fault: the check passed an overflow of 7"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(BPM_LOGS)/check_fault_overflow.log)" = 1 \
	  && grep '^FAIL route_overflow' $(BPM_LOGS)/check_fault_overflow.log \
	  || (echo "fault: the check failed otherwise than on the overflow"; exit 1)
	@echo "fault: the overflow was caught"
