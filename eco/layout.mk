# ============================================================================
# layout.mk  Metal-only change order on the routed base
# ============================================================================

# ============================================================================
# Settings
# ============================================================================
# The change order keeps a build folder of its own, laid out like the base's,
# so that synthesis, the views and the checks run there unchanged.
ECO_BUILD       ?= $(ECO_DIR)/bpm
ECO_STAGE       := 10_strobe_fault
ECO_BASE_DB     ?= $(BPM_BUILD)/$(FINAL_STAGE).odb
ECO_RTL_SOURCES  = $(addprefix $(ECO_SRC)/,$(RTL_SOURCES))

# $(call eco_make,GOALS) runs goals of this Makefile in the change order's
# folder, on the patched RTL.
eco_make = $(MAKE) --no-print-directory $(1) BPM_BUILD=$(ECO_BUILD) FINAL_STAGE=$(ECO_STAGE) \
           ECO_BASE_DB=$(ECO_BASE_DB) RTL_SOURCES="$(ECO_RTL_SOURCES)"

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
# Equivalence is proved against this netlist. It is never laid out.
.PHONY: eco-synth
eco-synth: $(ECO_SRC)/.applied
	@$(call eco_make,synth)

# ============================================================================
# Change order
# ============================================================================
ECO_LAYOUT_INPUTS := $(ECO_BASE_DB) $(FLOW_COMMON) flow/stages/$(ECO_STAGE).tcl

$(ECO_BUILD)/$(ECO_STAGE).inputs: FORCE | $(ECO_BASE_DB)
	$(call content_stamp,$(ECO_LAYOUT_INPUTS))

$(ECO_BUILD)/$(ECO_STAGE).odb: $(ECO_BUILD)/$(ECO_STAGE).inputs
	@mkdir -p $(ECO_BUILD)/logs
	@$(FLOW_ENV) RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD)/reports ECO_BASE_DB=$(ECO_BASE_DB) \
	  FLOW_STAGE=$(ECO_STAGE) $(PNR) flow/lib/run.tcl > $(ECO_BUILD)/logs/$(ECO_STAGE).log 2>&1 \
	  < /dev/null || (tail -n 40 $(ECO_BUILD)/logs/$(ECO_STAGE).log; exit 1)
	@grep -h -e "^eco: " -e "setup slack clk" -e "hold slack fast clk" $(ECO_BUILD)/logs/$(ECO_STAGE).log

$(ECO_BUILD)/$(ECO_STAGE).gds: $(ECO_BUILD)/$(ECO_STAGE).odb flow/lib/gds.py
	$(call stream_gds,$(ECO_BUILD)/$(ECO_STAGE).def,$@,$(ECO_BUILD)/logs/$(ECO_STAGE)_gds.log)
	@tail -n 1 $(ECO_BUILD)/logs/$(ECO_STAGE)_gds.log

.PHONY: eco-layout eco-views
eco-layout: $(ECO_BUILD)/$(ECO_STAGE).gds

eco-views: eco-layout
	@$(call eco_make,views) VIEWS_DB=$(ECO_BUILD)/$(ECO_STAGE).odb VIEWS_GDS=$(ECO_BUILD)/$(ECO_STAGE).gds

# ============================================================================
# Equivalence and own checks on the changed netlists
# ============================================================================
.PHONY: eco-equiv eco-paths eco-checks
eco-equiv: eco-synth eco-layout
	@$(call eco_make,equiv) EQUIV_NETLIST=$(ECO_BUILD)/$(ECO_STAGE).v EQUIV_DROP=scan_out \
	  EQUIV_DIR=$(ECO_BUILD)/equiv

# The checks read the change order's own sign-off run, and the path table
# goes to the build folder, since doc/path_groups.rst is the base's.
eco-checks: eco-synth eco-views eco-paths eco-lef eco-lef-fault
	@$(call eco_make,checks) GATES_NETLISTS=$(ECO_BUILD)/$(ECO_STAGE).v \
	  SIGNOFF_RUN=$(SIGNOFF_OUT)/bpm_eco TABLE_FILE=$(ECO_BUILD)/reports/path_groups.rst \
	  SPARES_PLACED_DEF=$(BPM_BUILD)/4_place.def SPARES_USED=$(ECO_BUILD)/$(ECO_STAGE)_used.txt

# Worst setup at SS and hold at FF through the taken spare cells, in both
# modes, with the parasitics of the change order's sign-off run.
ECO_PATH_SETTINGS = CHECK_DEF=$(ECO_BUILD)/$(ECO_STAGE).def CHECK_SIGNOFF=$(SIGNOFF_OUT)/bpm_eco \
                    ECO_USED=$(ECO_BUILD)/$(ECO_STAGE)_used.txt

eco-paths: scripts/eco_paths.tcl scripts/timing_setup.tcl
	@status=0; \
	$(foreach mode,func shift,$(foreach scene,slow fast, \
	  $(call layout_check,scripts/eco_paths.tcl,$(ECO_BUILD)/reports/eco_paths_$(mode)_$(scene).log, \
	    $(ECO_PATH_SETTINGS) CHECK_MODE=$(mode) CHECK_SDC=$(call MODE_SDC,$(mode)) CHECK_SCENE=$(scene)); \
	  scripts/check_log.sh $(ECO_BUILD)/reports/eco_paths_$(mode)_$(scene).log $$? || status=1;)) \
	exit $$status

# ============================================================================
# Hand-off views
# ============================================================================
# The committed views are those of the changed layout. Its abstract must
# equal that of release 1.1 line for line after the first, which names the
# source database. The fault run moves one pin shape of a copy by 1 nm.
ECO_LEF_RELEASE := e04dbc7
ECO_LEF_DIR     := $(ECO_BUILD)/reports/lef

compare_lef = diff <(tail -n +2 $(1)) <(tail -n +2 $(2)) > $(3) 2>&1

.PHONY: eco-release-views eco-lef eco-lef-fault
eco-release-views: eco-views
	@$(call eco_make,release-views)

eco-lef: eco-views
	@mkdir -p $(ECO_LEF_DIR)
	@git show $(ECO_LEF_RELEASE):views/bpm.lef > $(ECO_LEF_DIR)/release.lef \
	  || (echo "eco-lef: no LEF of commit $(ECO_LEF_RELEASE)"; exit 1)
	@$(call compare_lef,$(ECO_LEF_DIR)/release.lef,$(ECO_BUILD)/views/bpm.lef,$(ECO_LEF_DIR)/diff.log) \
	  || (head -n 20 $(ECO_LEF_DIR)/diff.log; echo "eco-lef: the LEF differs from $(ECO_LEF_RELEASE)'s"; exit 1)
	@echo "eco-lef: the LEF equals that of $(ECO_LEF_RELEASE) but for its first line"

eco-lef-fault: eco-lef
	@awk '!done && /^ *RECT / {$$2 += 0.001; done = 1} {print}' $(ECO_BUILD)/views/bpm.lef \
	  > $(ECO_LEF_DIR)/fault.lef
	@if cmp -s $(ECO_BUILD)/views/bpm.lef $(ECO_LEF_DIR)/fault.lef; then echo "fault: no shape moved"; exit 1; fi
	@if $(call compare_lef,$(ECO_LEF_DIR)/release.lef,$(ECO_LEF_DIR)/fault.lef,$(ECO_LEF_DIR)/fault.log); then \
	  echo "fault: the LEF comparison passed a moved pin shape"; exit 1; fi
	@echo "fault: the moved pin shape was caught"

# ============================================================================
# Picture
# ============================================================================
# The changed nets and the taken spare cells, highlighted on the whole die and
# on a 60 um square around the cells. Highlights need the viewer's window
# mode, run offscreen.
ECO_PICTURES := $(ECO_BUILD)/pictures

.PHONY: eco-pictures
eco-pictures: $(ECO_BUILD)/$(ECO_STAGE).odb flow/lib/picture_eco.tcl
	@mkdir -p $(ECO_PICTURES)
	@$(FLOW_ENV) PICTURE_DEF=$(ECO_BUILD)/$(ECO_STAGE).def PICTURE_DIR=$(ECO_PICTURES) \
	  PICTURE_NETS=$(ECO_BUILD)/$(ECO_STAGE)_nets.txt PICTURE_CELLS=$(ECO_BUILD)/$(ECO_STAGE)_used.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/lib/picture_eco.tcl \
	  > $(ECO_PICTURES)/pictures.log 2>&1 < /dev/null || (tail -n 20 $(ECO_PICTURES)/pictures.log; exit 1)
	@grep -h "^picture:" $(ECO_PICTURES)/pictures.log

# ============================================================================
# DRC windows of the changed wires
# ============================================================================
# Each sign-off run judges a fifth of the die's DRC windows. The windows that
# hold the change order's wires are listed with the runs that judged them;
# ECO_DRC_RUNS may name further draws (signoff run --only drc --seed N).
ECO_DRC_RUNS ?= $(SIGNOFF_OUT)/bpm_eco

.PHONY: eco-windows
eco-windows: scripts/eco_windows.py
	@mkdir -p $(ECO_BUILD)/reports
	@python3 scripts/eco_windows.py --report-open --def $(ECO_BUILD)/$(ECO_STAGE).def \
	  --nets $(ECO_BUILD)/$(ECO_STAGE)_nets.txt $(ECO_DRC_RUNS) > $(ECO_BUILD)/reports/eco_windows.log 2>&1 \
	  || (tail -n 5 $(ECO_BUILD)/reports/eco_windows.log; exit 1)
	@grep -E "^(FIGURE|PASS|OPEN|FAIL)" $(ECO_BUILD)/reports/eco_windows.log
