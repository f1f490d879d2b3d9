# ============================================================================
# views.mk  Hand-off views of the final layout
# ============================================================================
# Included by the Makefile after flow/flow.mk, from the repository root.
# make views                                    views of the final database
# make views VIEWS_DB=D.odb BPM_BUILD=DIR       views of another database
# make check-handoff-sdc                        stand-alone SDCs against sign-off's
# make release-views                            views to commit, copied into views/ (or views/square/)

VIEWS_DB    ?= $(BPM_BUILD)/6_final.odb
VIEWS_GDS   ?= $(BPM_BUILD)/6_final.gds
VIEWS_DIR   ?= $(BPM_BUILD)/views
VIEWS_SDC   ?= $(BPM_BUILD)/bpm_func_views.sdc
VIEWS_STAGE := $(FLOW_COMMON) flow/stages/9_views.tcl $(VIEWS_DB)

VIEWS_LAYOUT  := $(addprefix $(VIEWS_DIR)/,bpm.lef bpm.v bpm_physical.v bpm_pins.csv bpm_ss.spef \
                   bpm_ff.spef)
VIEWS_LIBERTY := $(addprefix $(VIEWS_DIR)/,bpm_ss.lib bpm_tt.lib bpm_ff.lib \
                   bpm_1228_ss.lib bpm_1228_tt.lib bpm_1228_ff.lib)
VIEWS_COPIES  := $(VIEWS_DIR)/bpm.gds
# Each grade has its functional constraints; scan shift is the same in both.
VIEWS_MODES   := func func_1228 shift
VIEWS_CORNERS := ss ff
VIEWS_HANDOFF := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
                   $(VIEWS_DIR)/bpm_$(mode)_$(corner).sdc))

# $(call views_stage,PART,NAME,SDC) runs the views stage for one part and
# keeps its log. Only the timing views read the constraints: NAME is the
# view's name and SDC its grade's constraints.
views_stage = @mkdir -p $(BPM_LOGS) && $(FLOW_ENV) SDC_FILE=$(if $(3),$(3),$(VIEWS_SDC)) FLOW_STAGE=9_views \
              VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PART=$(1) VIEWS_NAME=$(2) \
              $(PNR) flow/lib/run.tcl > $(BPM_LOGS)/9_views_$(if $(2),$(2),$(1)).log 2>&1 < /dev/null \
              || (tail -n 40 $(BPM_LOGS)/9_views_$(if $(2),$(2),$(1)).log; exit 1)

# ============================================================================
# Constraints for the timing views
# ============================================================================
# A timing model can count the clock port's driving cell into every arc, so
# the copy leaves the port drivers out. It fails if there was none to remove
# or one is left.

VIEWS_SDC_1228 ?= $(BPM_BUILD)/bpm_func_1228_views.sdc

$(VIEWS_SDC): constraints/bpm_func.sdc
$(VIEWS_SDC_1228): constraints/bpm_func_1228.sdc
$(VIEWS_SDC) $(VIEWS_SDC_1228):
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

# The 1228.8 MHz grade's views; the shorter stem makes this rule win.
$(VIEWS_DIR)/bpm_1228_%.lib: $(VIEWS_STAGE) $(VIEWS_SDC_1228) $(VIEWS_DIR)/bpm_ss.spef $(VIEWS_DIR)/bpm_ff.spef
	$(call views_stage,$*,bpm_1228_$*,$(VIEWS_SDC_1228))
	@grep -h "^views: " $(BPM_LOGS)/9_views_bpm_1228_$*.log

$(VIEWS_DIR)/bpm.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Stand-alone constraints
# ============================================================================
# The sign-off SDCs count port delays from a register that the sign-off
# helper picks on the layout. Each mode and corner gets a file with those
# delays resolved into numbers, in the timer that sign-off reads the SDCs
# with. The router takes another branch of the helper, which picked other
# registers and gave slacks 0.5 ps away from sign-off's on the same layout.

VIEWS_TIMER_THREADS ?= 4
HANDOFF_SCRIPTS     := scripts/views_session.tcl scripts/handoff_sdc.tcl $(call block_files,setup.tcl)

# $(call views_timer,SCRIPT,CORNER,SETTINGS,LOG) runs one timer session on
# the netlist and parasitics of the views.
views_timer = $(FLOW_ENV) NUM_CORES=$(VIEWS_TIMER_THREADS) VIEWS_NETLIST=$(VIEWS_DIR)/bpm.v \
              VIEWS_SPEF=$(VIEWS_DIR)/bpm_$(2).spef VIEWS_CORNER=$(2) $(3) \
              $(OPENROAD) -exit -no_splash -threads $(VIEWS_TIMER_THREADS) $(1) > $(4) 2>&1 < /dev/null

# $(call handoff_sdc,MODE,CORNER) writes one stand-alone SDC.
handoff_sdc = @mkdir -p $(BPM_LOGS) && $(call views_timer,scripts/handoff_sdc.tcl,$(2), \
                HANDOFF_MODE=$(1) HANDOFF_SDC=constraints/bpm_$(1).sdc HANDOFF_OUT=$@, \
                $(BPM_LOGS)/handoff_$(1)_$(2).log) \
              || (grep -E "^(FAIL|Error|unmatched)" $(BPM_LOGS)/handoff_$(1)_$(2).log; exit 1)

$(VIEWS_DIR)/bpm_func_%.sdc: constraints/bpm_func.sdc $(HANDOFF_SCRIPTS) $(VIEWS_DIR)/bpm.v \
                             $(VIEWS_DIR)/bpm_%.spef
	$(call handoff_sdc,func,$*)
	@grep -h "^handoff: " $(BPM_LOGS)/handoff_func_$*.log

$(VIEWS_DIR)/bpm_func_1228_%.sdc: constraints/bpm_func_1228.sdc $(HANDOFF_SCRIPTS) $(VIEWS_DIR)/bpm.v \
                                  $(VIEWS_DIR)/bpm_%.spef
	$(call handoff_sdc,func_1228,$*)
	@grep -h "^handoff: " $(BPM_LOGS)/handoff_func_1228_$*.log

$(VIEWS_DIR)/bpm_shift_%.sdc: constraints/bpm_shift.sdc $(HANDOFF_SCRIPTS) $(VIEWS_DIR)/bpm.v \
                              $(VIEWS_DIR)/bpm_%.spef
	$(call handoff_sdc,shift,$*)
	@grep -h "^handoff: " $(BPM_LOGS)/handoff_shift_$*.log

.PHONY: views
views: $(VIEWS_LAYOUT) $(VIEWS_LIBERTY) $(VIEWS_COPIES) $(VIEWS_HANDOFF)

# ============================================================================
# Stand-alone constraints against sign-off's
# ============================================================================
# Each mode and corner is timed on the netlist and parasitics of the views,
# once with the sign-off SDC and once with the stand-alone one, each in a
# session of its own. The slack at every endpoint and input, the worst
# slacks and the count of unconstrained endpoints must agree within 0.01 ps,
# and no object may go unmatched. The timer keeps single-precision times,
# whose step near 2 ns is about 0.0002 ps, and the stand-alone files carry four
# decimals, so 0.01 ps lies far above rounding and far below a change of a
# budget, which the sign-off SDCs give to the picosecond.

HANDOFF_CHECK_DIR ?= $(BPM_BUILD)/checks/handoff
HANDOFF_TOLERANCE := 0.01
SLACK_SCRIPTS     := scripts/views_session.tcl scripts/sdc_slack.tcl scripts/compare_sdc.tcl \
                     $(call block_files,setup.tcl)

# $(call slack_run,SDC,CORNER,NAME) times one SDC at one corner.
slack_run = $(call views_timer,scripts/sdc_slack.tcl,$(2),SLACK_SDC=$(1) SLACK_LABEL=$(3) \
              SLACK_DATA=$(HANDOFF_CHECK_DIR)/$(3).data,$(HANDOFF_CHECK_DIR)/$(3).log); \
            scripts/check_log.sh $(HANDOFF_CHECK_DIR)/$(3).log $$? $(3)_setup_ps $(3)_hold_ps \
              $(3)_unconstrained_endpoints $(3)_unmatched_objects

# $(call compare_run,MODE,CORNER,SDC,NAME) times the sign-off SDC and SDC,
# then compares them.
compare_run = rm -f $(HANDOFF_CHECK_DIR)/*_$(1)_$(2).data $(HANDOFF_CHECK_DIR)/compare_$(4)_$(1)_$(2).log; \
              { $(call slack_run,constraints/bpm_$(1).sdc,$(2),signoff_$(1)_$(2)); } && \
              { $(call slack_run,$(3),$(2),$(4)_$(1)_$(2)); } && \
              { tclsh scripts/compare_sdc.tcl $(HANDOFF_CHECK_DIR)/signoff_$(1)_$(2).data \
                  $(HANDOFF_CHECK_DIR)/$(4)_$(1)_$(2).data $(1)_$(2) $(HANDOFF_TOLERANCE) \
                  > $(HANDOFF_CHECK_DIR)/compare_$(4)_$(1)_$(2).log 2>&1; \
                scripts/check_log.sh $(HANDOFF_CHECK_DIR)/compare_$(4)_$(1)_$(2).log $$? \
                  $(1)_$(2)_rows_differing $(1)_$(2)_largest_difference_ps; }

.PHONY: check-handoff-sdc check-handoff-sdc-fault
check-handoff-sdc: $(VIEWS_HANDOFF) $(SLACK_SCRIPTS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
	  { $(call compare_run,$(mode),$(corner),$(VIEWS_DIR)/bpm_$(mode)_$(corner).sdc,handoff); } \
	  || status=1;)) \
	exit $$status

# The functional SDC of the slow corner with the -max input delay of rst_n
# 5 ps longer must fail on that input.
HANDOFF_FAULT_SDC := $(HANDOFF_CHECK_DIR)/fault/bpm_func_ss.sdc

check-handoff-sdc-fault: $(VIEWS_DIR)/bpm_func_ss.sdc $(SLACK_SCRIPTS)
	@mkdir -p $(dir $(HANDOFF_FAULT_SDC))
	@awk '!done && /^set_input_delay .* -max .*\[get_ports \{rst_n\}\]$$/ \
	  {$$2 = sprintf("%.4f", $$2 + 5); done = 1} {print}' $< > $(HANDOFF_FAULT_SDC)
	@if cmp -s $< $(HANDOFF_FAULT_SDC); then echo "fault: not applied"; exit 1; fi
	@if { $(call compare_run,func,ss,$(HANDOFF_FAULT_SDC),fault); } \
	  > $(HANDOFF_CHECK_DIR)/fault.verdict 2>&1; then \
	  echo "fault: the hand-off check passed a changed port delay"; exit 1; fi
	@grep -q '^differs: input rst_n setup' $(HANDOFF_CHECK_DIR)/compare_fault_func_ss.log \
	  || (echo "fault: the hand-off check failed otherwise than on rst_n"; \
	      tail -n 5 $(HANDOFF_CHECK_DIR)/fault.verdict; exit 1)
	@grep -m 1 '^differs: input rst_n setup' $(HANDOFF_CHECK_DIR)/compare_fault_func_ss.log
	@echo "fault: the changed port delay was caught"

# ============================================================================
# Committed views
# ============================================================================
# The abstract, the slow and fast Liberty of each grade and the pin order
# are committed in views/ (views/square/ for the derivative), and sign-off
# holds each equal to the one just built.

RELEASE_VIEWS := $(addprefix $(VIEWS_DIR)/,bpm.lef bpm_ss.lib bpm_ff.lib bpm_1228_ss.lib \
                   bpm_1228_ff.lib bpm_pins.csv)

.PHONY: release-views
release-views: $(RELEASE_VIEWS)
	@for view in $(RELEASE_VIEWS); do \
	  head -n 1 $$view | grep -q 'Generated by flow/stages/9_views.tcl' \
	    || { echo "release: $$view does not begin with its generator"; exit 1; }; \
	done
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(RELEASE_VIEWS) $(COMMITTED_VIEWS)/

# ============================================================================
# Abstract against the last release
# ============================================================================
# The block is a drop-in: its abstract must equal that of release 1.2 line
# for line after the first, which names the source database. The fault run
# moves one pin shape of a copy by 1 nm.
LEF_RELEASE := d3fc3a8
LEF_DIR     := $(BPM_BUILD)/checks/lef

compare_lef = diff <(tail -n +2 $(1)) <(tail -n +2 $(2)) > $(3) 2>&1

.PHONY: check-lef check-lef-fault
ifeq ($(OUTLINE),square)
# The derivative is a drop-in with the base's pins: its abstract must hold
# the pins of release 1.3's committed abstract with their directions, uses
# and layers (scripts/lef_pins.py); only their places differ. The fault run
# moves one pin of a copy from M5 to M6.
LEF_BASE := views/bpm.lef

check-lef: $(VIEWS_DIR)/bpm.lef scripts/lef_pins.py
	@mkdir -p $(LEF_DIR)
	@python3 scripts/lef_pins.py $(LEF_BASE) > $(LEF_DIR)/base.pins
	@python3 scripts/lef_pins.py $(VIEWS_DIR)/bpm.lef > $(LEF_DIR)/built.pins
	@diff $(LEF_DIR)/base.pins $(LEF_DIR)/built.pins > $(LEF_DIR)/diff.log \
	  || (head -n 20 $(LEF_DIR)/diff.log; echo "FAIL lef: the pins differ from $(LEF_BASE)'s"; exit 1)
	@echo "PASS lef: $$(wc -l < $(LEF_DIR)/built.pins) pins with the directions, uses and layers of $(LEF_BASE)"

check-lef-fault: check-lef
	@awk '!done && /^ *LAYER M5 ;/ {sub(/M5/, "M6"); done = 1} {print}' $(VIEWS_DIR)/bpm.lef > $(LEF_DIR)/fault.lef
	@if cmp -s $(VIEWS_DIR)/bpm.lef $(LEF_DIR)/fault.lef; then echo "fault: no layer changed"; exit 1; fi
	@python3 scripts/lef_pins.py $(LEF_DIR)/fault.lef > $(LEF_DIR)/fault.pins
	@if diff -q $(LEF_DIR)/base.pins $(LEF_DIR)/fault.pins > /dev/null; then \
	  echo "fault: the pin comparison passed a pin on another layer"; exit 1; fi
	@echo "fault: the pin on another layer was caught"
else
check-lef: $(VIEWS_DIR)/bpm.lef
	@mkdir -p $(LEF_DIR)
	@git show $(LEF_RELEASE):views/bpm.lef > $(LEF_DIR)/release.lef \
	  || (echo "FAIL lef: no LEF of commit $(LEF_RELEASE)"; exit 1)
	@$(call compare_lef,$(LEF_DIR)/release.lef,$(VIEWS_DIR)/bpm.lef,$(LEF_DIR)/diff.log) \
	  || (head -n 20 $(LEF_DIR)/diff.log; echo "FAIL lef: the LEF differs from $(LEF_RELEASE)'s"; exit 1)
	@echo "PASS lef: the LEF equals that of $(LEF_RELEASE) but for its first line"

check-lef-fault: check-lef
	@awk '!done && /^ *RECT / {$$2 += 0.001; done = 1} {print}' $(VIEWS_DIR)/bpm.lef > $(LEF_DIR)/fault.lef
	@if cmp -s $(VIEWS_DIR)/bpm.lef $(LEF_DIR)/fault.lef; then echo "fault: no shape moved"; exit 1; fi
	@if $(call compare_lef,$(LEF_DIR)/release.lef,$(LEF_DIR)/fault.lef,$(LEF_DIR)/fault.log); then \
	  echo "fault: the LEF comparison passed a moved pin shape"; exit 1; fi
	@echo "fault: the moved pin shape was caught"
endif
