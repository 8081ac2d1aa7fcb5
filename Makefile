# ==============================================================================
# Makefile
# Torne-ATS implementation flow
# ==============================================================================

SHELL      := /bin/bash
FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp
BUILD      ?= build/flow
export FLOW_BUILD := $(BUILD)
# Functional core period in ps, read by synthesis and the constraints
CORE_PERIOD ?= 1250
export CORE_PERIOD
# A speed grade names the floorplan whose outline it takes
FLOW_OUTLINE ?=
ifneq ($(FLOW_OUTLINE),)
export FLOW_OUTLINE
endif
LOGS       := $(BUILD)/logs
HASHES     := $(BUILD)/hashes
YOSYS      ?= yosys
OPENROAD   ?= openroad -no_init -exit

# RTL for synthesis, package first; simulation models stay out
RTL_FILES  ?= $(filter-out rtl/models/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || echo rtl/ats_pkg.sv $(filter-out rtl/ats_pkg.sv,$(wildcard rtl/*.sv))))
export RTL_FILES

# The period is kept in a file of its own, so that a new period reruns
# every stage that reads it.
COMMON     := flow/settings.tcl $(HASHES)/core_period
OPEN       := $(COMMON) flow/open.tcl

.PHONY: all synth floorplan pdn place check-floorplan clean-flow handoff FORCE

all: place

synth:           $(BUILD)/1_synth.v
floorplan:       $(BUILD)/2_floorplan.odb
pdn:             $(BUILD)/3_pdn.odb
place:           $(BUILD)/4_place.odb check-floorplan

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

# A stage runs again only when the content of one of its inputs changed. Each
# hash file is rewritten only when its digest differs, so make compares the
# dates of digests and never those of the inputs themselves.
define digest
	@mkdir -p $(HASHES)
	@sha256sum $(filter-out FORCE,$^) | sed 's/ .*//' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(HASHES)/core_period: FORCE
	@mkdir -p $(HASHES)
	@echo $(CORE_PERIOD) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HASHES)/synth.sha: $(COMMON) flow/synth.tcl $(RTL_FILES) FORCE
	$(digest)

$(HASHES)/floorplan.sha: $(OPEN) flow/floorplan.tcl $(BUILD)/1_synth.v $(FLOW_OUTLINE) FORCE
	$(digest)

$(HASHES)/pdn.sha: $(OPEN) flow/pdn.tcl $(BUILD)/2_floorplan.odb FORCE
	$(digest)

$(HASHES)/global.sha: $(OPEN) flow/global_place.tcl constraints/func.sdc $(BUILD)/3_pdn.odb FORCE
	$(digest)

$(HASHES)/scan.sha: $(OPEN) flow/spares.tcl flow/scan_stitch.tcl constraints/func.sdc $(BUILD)/4_1_global.odb FORCE
	$(digest)

$(HASHES)/place.sha: $(OPEN) flow/place.tcl constraints/func.sdc $(BUILD)/4_2_scan.odb FORCE
	$(digest)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

define run
	@mkdir -p $(LOGS)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 40 $(LOGS)/$(1).log; echo "$(1): failed, see $(LOGS)/$(1).log"; exit 1; \
	fi
endef

$(BUILD)/1_synth.v: $(HASHES)/synth.sha
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/2_floorplan.odb: $(HASHES)/floorplan.sha
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(HASHES)/pdn.sha
	$(call run,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/4_1_global.odb: $(HASHES)/global.sha
	$(call run,4_1_global,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/4_2_scan.odb: $(HASHES)/scan.sha
	$(call run,4_2_scan,$(OPENROAD) flow/scan_stitch.tcl)

$(BUILD)/4_place.odb: $(HASHES)/place.sha
	$(call run,4_place,$(OPENROAD) flow/place.tcl)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: $(BUILD)/4_place.odb
	$(call run,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)

clean-flow:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Clock tree, routing, checks, loop record and scan simulation
# ------------------------------------------------------------------------------

include mk/route.mk
include mk/checks.mk
include tests/loop/loop.mk
include tests/scan/scan.mk
include mk/eco.mk
include mk/grade.mk
include mk/handoff.mk
include mk/measure.mk
include mk/metal.mk
include mk/metal_eco.mk
