# ==============================================================================
# metal.mk
# Sources and synthesis of the metal-only revisions
# ==============================================================================

METAL_BUILD      := build/metal
METAL_900_BUILD  := build/metal_900
METAL_SOURCE     := $(METAL_BUILD)/source
METAL_RTL         = $(filter-out $(METAL_SOURCE)/rtl/models/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_BUILD)/design.json"))["files"]))'))

.PHONY: metal-source metal-900-source metal-function-checks metal-900-function-checks metal-synth metal-900-synth

metal-source:     $(METAL_BUILD)/design.json
metal-900-source: $(METAL_900_BUILD)/design.json
metal-synth:      $(METAL_BUILD)/flow/1_synth.v
metal-900-synth:  $(METAL_900_BUILD)/flow/1_synth.v

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# Both grades take one patched copy of the base revision's RTL and bench. The
# bench patch is applied once it exists, and until then the copy carries the
# base bench.
METAL_PATCHES := eco/metal/rtl.patch $(wildcard eco/metal/tb.patch)

$(METAL_BUILD)/design.json: design.json eco/design.py $(METAL_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r rtl tb $(METAL_SOURCE)/
	for patch in $(METAL_PATCHES); do \
	  patch -p1 -d $(METAL_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design.py $(METAL_SOURCE) $@ ""

$(METAL_900_BUILD)/design.json: $(METAL_BUILD)/design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@ --period-ns 1.111

metal-function-checks: metal-source
	$(SIGNOFF) run signoff/torne_ats_metal.toml --only lock,design,bench -j 4 \
	  --out build/signoff/metal_function

# The speed grade's metal revision runs the same patched bench, so only its
# lock and design description are checked here.
metal-900-function-checks: metal-900-source
	$(SIGNOFF) run signoff/torne_ats_900_metal.toml --only lock,design -j 4 \
	  --out build/signoff/metal_900_function

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------

# $(1) flow folder, $(2) core period in ps. Each grade keeps its period in a
# file of its own, so that nothing in the base revision's folder is rewritten.
define metal_synthesis
$(1)/hashes/core_period: FORCE
	@mkdir -p $$(@D)
	@echo $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/hashes/synth.sha: private HASHES := $(1)/hashes
$(1)/hashes/synth.sha: flow/settings.tcl flow/synth.tcl $(1)/hashes/core_period eco/metal/rtl.patch \
                       $(RTL_FILES) $(METAL_BUILD)/design.json FORCE
	$$(digest)

$(1)/1_synth.v: private LOGS := $(1)/logs
$(1)/1_synth.v: $(1)/hashes/synth.sha
	$$(call run,1_synth,env FLOW_BUILD=$(1) CORE_PERIOD=$(2) RTL_FILES="$$(METAL_RTL)" $$(YOSYS) -c flow/synth.tcl)
endef

$(eval $(call metal_synthesis,$(METAL_BUILD)/flow,1250))
$(eval $(call metal_synthesis,$(METAL_900_BUILD)/flow,1111))
