# ============================================================================
# model.mk  Murphi model checks of the grid ordering
# ============================================================================

# ============================================================================
# Settings
# ============================================================================
MODEL_SOURCE  ?= model/murphi
MODEL_DIR     ?= build/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
RUMUR_FLAGS   ?= --threads $(MODEL_THREADS) --pack-state off
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16

PIPELINE_MODEL := $(MODEL_SOURCE)/grid_pipeline.m
MESSAGES_MODEL := $(MODEL_SOURCE)/grid_messages.m

# ============================================================================
# Recipes
# ============================================================================
# model_verifier NAME: generate and compile $(MODEL_DIR)/NAME.m
define model_verifier
	@command -v $(RUMUR) > /dev/null || { echo "FAIL $(1): $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
endef

# model_pass NAME: the verifier must finish in time and find no error
define model_pass
	$(call model_verifier,$(1))
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(MODEL_DIR)/$(1).log || true; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	  grep -E 'failed|violated|not hit|error' $(MODEL_DIR)/$(1).log | head -n 5; \
	  echo "FAIL $(1) (exit $$status), log in $(MODEL_DIR)/$(1).log"; exit 1; \
	fi; \
	echo "PASS $(1)"
endef

# model_fault NAME PATTERN: the verifier must stop on an error matching PATTERN
define model_fault
	$(call model_verifier,$(1))
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qE '$(2)' $(MODEL_DIR)/$(1).log; then \
	  echo "FAIL $(1): expected an error matching '$(2)' (exit $$status)"; exit 1; \
	fi; \
	grep -m 1 -E '$(2)' $(MODEL_DIR)/$(1).log; \
	echo "CAUGHT $(1), trace in $(MODEL_DIR)/$(1).log"
endef

# model_edits COUNT: the variant must differ from its source in COUNT lines
define model_edits
	@lines=$$(diff $(firstword $^) $@ | grep -c '^>' || true); \
	if [ "$$lines" -ne $(1) ]; then echo "FAIL $@: $$lines lines changed, expected $(1)"; rm -f $@; exit 1; fi
endef

$(MODEL_DIR):
	mkdir -p $@

# ============================================================================
# Models
# ============================================================================
# The message model runs twice: with the section table, and with every
# entry present, short sections and a strobe remembered during a sweep.
.PHONY: model
model: | $(MODEL_DIR)
	cp $(PIPELINE_MODEL) $(MODEL_DIR)/pipeline.m
	$(call model_pass,pipeline)
	cp $(MESSAGES_MODEL) $(MODEL_DIR)/messages_table.m
	$(call model_pass,messages_table)
	sed -e 's/^\(  SECTION_TABLE  *: \)true;/\1false;/' \
	    -e 's/^\(  SHORT_SECTIONS  *: \)false;/\1true;/' \
	    -e 's/^\(  REMEMBERED_STROBE  *: \)false;/\1true;/' \
	    $(MESSAGES_MODEL) > $(MODEL_DIR)/messages_framing.m
	@test $$(diff $(MESSAGES_MODEL) $(MODEL_DIR)/messages_framing.m | grep -c '^>') -eq 3 \
	  || { echo "FAIL messages_framing: settings not found"; exit 1; }
	$(call model_pass,messages_framing)

# ============================================================================
# Faults
# ============================================================================
# Each variant is made from a model by sed, breaks one rule and must be caught.
MODEL_FAULTS := pipeline_keep_forward pipeline_no_forward pipeline_late_at_entry \
                pipeline_no_symbol pipeline_word_wait messages_no_merge_wait \
                messages_late_at_entry messages_stale_records messages_reset_records \
                messages_skipped_strobe

.PHONY: model-faults
model-faults: $(addprefix model-fault-,$(MODEL_FAULTS))

# The sweep's clear leaves the forward entry valid
$(MODEL_DIR)/pipeline_keep_forward.m: $(PIPELINE_MODEL) $(MODEL_SOURCE)/model.mk | $(MODEL_DIR)
	sed 's/if forward.valid & forward.word = clear_word then/if false then/' $< > $@
	$(call model_edits,1)

.PHONY: model-fault-pipeline_keep_forward
model-fault-pipeline_keep_forward: $(MODEL_DIR)/pipeline_keep_forward.m
	$(call model_fault,pipeline_keep_forward,merge writes data of a symbol that does not own)

# A merge always takes the other half from the macro
$(MODEL_DIR)/pipeline_no_forward.m: $(PIPELINE_MODEL) $(MODEL_SOURCE)/model.mk | $(MODEL_DIR)
	sed 's/if forward.valid & forward.word = word then/if false then/' $< > $@
	$(call model_edits,1)

.PHONY: model-fault-pipeline_no_forward
model-fault-pipeline_no_forward: $(MODEL_DIR)/pipeline_no_forward.m
	$(call model_fault,pipeline_no_forward,sweep lost a beat that was decided written)

# Lateness tested when the beat enters and not again at the grant
$(MODEL_DIR)/pipeline_late_at_entry.m: $(PIPELINE_MODEL) $(MODEL_SOURCE)/model.mk | $(MODEL_DIR)
	sed -e '/if d = 0 then/,/elsif d = 1 then/s/return LATE;/return WRITTEN;/' \
	    -e 's/^      if half = 0 & !beat_last(source.section, source.index) then/      if (half = 1 | beat_last(source.section, source.index)) \& swept_valid \& symbol != STALE \& distance(symbol) = 0 \& word < pointer then\n        undefine pair;\n        pair.valid := false;\n      elsif half = 0 \& !beat_last(source.section, source.index) then/' \
	    $< > $@
	$(call model_edits,5)

.PHONY: model-fault-pipeline_late_at_entry
model-fault-pipeline_late_at_entry: $(MODEL_DIR)/pipeline_late_at_entry.m
	$(call model_fault,pipeline_late_at_entry,into a word its symbol does not own)

# The arbiter cannot tell the next symbol from the one after it
$(MODEL_DIR)/pipeline_no_symbol.m: $(PIPELINE_MODEL) $(MODEL_SOURCE)/model.mk | $(MODEL_DIR)
	sed 's/^  elsif d = 1 then/  elsif d = 1 | d = 2 then/' $< > $@
	$(call model_edits,1)

.PHONY: model-fault-pipeline_no_symbol
model-fault-pipeline_no_symbol: $(MODEL_DIR)/pipeline_no_symbol.m
	$(call model_fault,pipeline_no_symbol,full write into a word its symbol does not own)

# The sweep read waits only for a merge on its own word
$(MODEL_DIR)/pipeline_word_wait.m: $(PIPELINE_MODEL) $(MODEL_SOURCE)/model.mk | $(MODEL_DIR)
	sed '/^  sweep_grant := /,/;$$/s/^               & !read_stage.valid$$/               \& true/' $< > $@
	$(call model_edits,1)

.PHONY: model-fault-pipeline_word_wait
model-fault-pipeline_word_wait: $(MODEL_DIR)/pipeline_word_wait.m
	$(call model_fault,pipeline_word_wait,one port user a cycle)

# The sweep read does not wait for a merge in flight
$(MODEL_DIR)/messages_no_merge_wait.m: $(MESSAGES_MODEL) $(MODEL_SOURCE)/model.mk | $(MODEL_DIR)
	sed 's/^  request.valid & !capture.valid & !merge_on(request.word)$$/  request.valid \& !capture.valid/' $< > $@
	$(call model_edits,1)

.PHONY: model-fault-messages_no_merge_wait
model-fault-messages_no_merge_wait: $(MODEL_DIR)/messages_no_merge_wait.m
	$(call model_fault,messages_no_merge_wait,does not own|sweep lost a beat)

# Lateness tested when the scatter takes the beat and not again at the grant
$(MODEL_DIR)/messages_late_at_entry.m: $(MESSAGES_MODEL) $(MODEL_SOURCE)/model.mk | $(MODEL_DIR)
	sed -e 's/^  if class(symbol) = CURRENT & word < pointer then$$/  if false then/' \
	    -e 's/^    if half = 0 & !table_last(beat.section, beat.index) & !beat.last then$$/    if (half = 1 | table_last(beat.section, beat.index) | beat.last) \& swept_valid \& class(beat.symbol) = CURRENT \& word < pointer then\n      undefine pair;\n      pair.valid := false;\n    elsif half = 0 \& !table_last(beat.section, beat.index) \& !beat.last then/' \
	    $< > $@
	$(call model_edits,5)

.PHONY: model-fault-messages_late_at_entry
model-fault-messages_late_at_entry: $(MODEL_DIR)/messages_late_at_entry.m
	$(call model_fault,messages_late_at_entry,does not own|sweep lost a beat|written beat not read)

# The table drops only records of the symbol being swept and keeps the rest
$(MODEL_DIR)/messages_stale_records.m: $(MESSAGES_MODEL) $(MODEL_SOURCE)/model.mk | $(MODEL_DIR)
	sed -e 's/^  return view_valid & symbol <= view_symbol;$$/  return view_active \& symbol = view_symbol;/' \
	    -e 's/^        if slots\[s\].symbol < event.symbol then$$/        if false then/' \
	    $< > $@
	$(call model_edits,2)

.PHONY: model-fault-messages_stale_records
model-fault-messages_stale_records: $(MODEL_DIR)/messages_stale_records.m
	$(call model_fault,messages_stale_records,no table slot holds a symbol already swept)

# Records behind the sweep are dropped, but slots are not freed at a sweep start
$(MODEL_DIR)/messages_reset_records.m: $(MESSAGES_MODEL) $(MODEL_SOURCE)/model.mk | $(MODEL_DIR)
	sed 's/^        if slots\[s\].symbol < event.symbol then$$/        if false then/' $< > $@
	$(call model_edits,1)

.PHONY: model-fault-messages_reset_records
model-fault-messages_reset_records: $(MODEL_DIR)/messages_reset_records.m
	$(call model_fault,messages_reset_records,no table slot holds a symbol already swept)

# A second strobe while one is remembered is dropped, so a symbol is skipped
$(MODEL_DIR)/messages_skipped_strobe.m: $(MESSAGES_MODEL) $(MODEL_SOURCE)/model.mk | $(MODEL_DIR)
	sed -e 's/^\(  SECTION_TABLE  *: \)true;/\1false;/' \
	    -e 's/^\(  REMEMBERED_STROBE  *: \)false;/\1true;/' \
	    -e 's/^  relative_t    : -2..3;$$/  relative_t    : -2..7;/' \
	    -e 's/^rule "strobe"$$/ruleset skip : boolean do\nrule "strobe"/' \
	    -e 's/^rule "sweep requests a word"$$/end;\n\nrule "sweep requests a word"/' \
	    -e 's/^    symbol := strobe_symbol + 1;$$/    if skip then symbol := strobe_symbol + 2; else symbol := strobe_symbol + 1; endif;/' \
	    -e 's/^    assert request.symbol = 1 "sweep skipped a symbol";$$/    while request.symbol > 1 do next_symbol(); end;/' \
	    $< > $@
	$(call model_edits,8)

.PHONY: model-fault-messages_skipped_strobe
model-fault-messages_skipped_strobe: $(MODEL_DIR)/messages_skipped_strobe.m
	$(call model_fault,messages_skipped_strobe,written beat not read by its sweep|belongs to the owner)
