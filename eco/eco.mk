# ============================================================================
# eco.mk  Patched copy of the frozen design and its testbench
# ============================================================================

# ============================================================================
# Settings
# ============================================================================
ECO_DIR      ?= build/eco
ECO_SRC      ?= $(ECO_DIR)/src
ECO_DESIGN   ?= $(ECO_DIR)/design.json
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_FROZEN   := $(sort $(wildcard rtl/*.sv rtl/models/*.sv model/*.sv model/murphi/* tb/*)) \
                doc/interface.rst design.json
ECO_BENCH    := $(abspath $(ECO_DIR)/tb)
ECO_FAULT    := $(abspath $(ECO_DIR)/tb-fault)

# ============================================================================
# Patched copy
# ============================================================================
# The copy is made again only when the content of a patch or a frozen
# source changes.
$(ECO_DIR)/src.inputs: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_FROZEN))

$(ECO_SRC)/.applied: $(ECO_DIR)/src.inputs
	@if [ -z "$(ECO_PATCHES)" ]; then echo "eco: no patch in eco/"; exit 1; fi
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/doc
	@cp -r rtl model tb design.json $(ECO_SRC)/ && cp doc/interface.rst $(ECO_SRC)/doc/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	    < /dev/null > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@if find $(ECO_SRC) -name '*.rej' | grep -q .; then echo "eco: rejected hunks"; exit 1; fi
	@touch $@
	@echo "eco: $(ECO_PATCHES) applied in $(ECO_SRC)"

$(ECO_DESIGN): $(ECO_SRC)/.applied eco/design_json.py
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# ============================================================================
# Testbench on the patched copy
# ============================================================================
# The copy's own bench.mk runs in the copy, so its RTL, model and headers
# are the patched ones. Every run named in the patched design.json is made.
eco_runs = python3 -c 'import json, re, sys; \
  words = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  runs = [re.fullmatch(r"\+test=(\w+)", word) for word in words]; \
  None in runs and sys.exit("eco: plusargs other than +test=NAME"); \
  print(" ".join(run.group(1) for run in runs))' $(ECO_DESIGN)

eco_bench = $(MAKE) -C $(ECO_SRC) -I $(CURDIR) -f tb/bench.mk bench

.PHONY: eco-src eco-bench eco-bench-fault
eco-src: $(ECO_DESIGN)

eco-bench: $(ECO_DESIGN)
	@runs=$$($(eco_runs)) || exit 1; \
	$(eco_bench) BENCH_DIR=$(ECO_BENCH) BENCH_RUNS="$$runs"

# The sequence run against the frozen RTL, with the patched testbench and
# model, must end on BENCH FAIL.
eco-bench-fault: $(ECO_DESIGN)
	@rm -f $(ECO_FAULT)/sequence.log
	@if $(eco_bench) BENCH_DIR=$(ECO_FAULT) BENCH_RUNS=sequence \
	  RTL_FILES="$(addprefix $(CURDIR)/,$(RTL_FILES))" > $(ECO_FAULT).log 2>&1; then \
	  cat $(ECO_FAULT).log; echo "eco-bench-fault: frozen RTL passed the sequence run"; exit 1; fi
	@if ! grep -q '^BENCH FAIL' $(ECO_FAULT)/sequence.log; then \
	  tail -n 20 $(ECO_FAULT).log; echo "eco-bench-fault: failed without a bench verdict"; exit 1; fi
	@echo "eco-bench-fault: caught, $$(grep -c '^ERROR' $(ECO_FAULT)/sequence.log) errors," \
	  "first: $$(grep -m 1 '^ERROR' $(ECO_FAULT)/sequence.log | cut -c 1-100)"
