# ==============================================================================
# eco.mk
# Sources of the ECO revision
# ==============================================================================

ECO_BUILD  := build/eco
ECO_SOURCE := $(ECO_BUILD)/source

.PHONY: eco-source eco-function-checks

eco-source: $(ECO_BUILD)/design.json

# The base revision's RTL and bench are copied and patched, and never
# changed in place.
$(ECO_BUILD)/design.json: design.json eco/design.py eco/rtl.patch eco/tb.patch $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < eco/rtl.patch
	patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < eco/tb.patch
	python3 eco/design.py $(ECO_SOURCE) $@

eco-function-checks: eco-source
	$(SIGNOFF) run signoff/torne_ats_eco.toml --only lock,design,bench -j 4 \
	  --out build/signoff/eco_function

# ------------------------------------------------------------------------------
# Class-7 override on the routed base
# ------------------------------------------------------------------------------

ECO_FLOW   := $(ECO_BUILD)/flow
ECO_HASHES := $(ECO_FLOW)/hashes
ECO_RTL     = $(filter-out $(ECO_SOURCE)/rtl/models/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))'))

.PHONY: eco-tc7 eco-tc7-synth

eco-tc7:       $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds
eco-tc7-synth: $(ECO_FLOW)/1_synth.v

# The ECO revision keeps its own digests and logs, and its stages read the
# base revision's checkpoints without rebuilding them in its folder.
$(ECO_HASHES)/%.sha: private HASHES := $(ECO_HASHES)
$(ECO_FLOW)/%: private LOGS := $(ECO_FLOW)/logs

$(BUILD)/6_eco.spef: $(BUILD)/6_eco.odb

$(ECO_HASHES)/synth.sha: $(COMMON) flow/synth.tcl eco/rtl.patch $(RTL_FILES) $(ECO_BUILD)/design.json FORCE
	$(digest)

$(ECO_HASHES)/patch.sha: $(OPEN) $(SCENES) flow/eco_tc7.tcl flow/eco_route.tcl flow/block_listing.tcl flow/eco_cone.py $(ECO_FLOW)/1_synth.v \
                         $(BUILD)/1_synth.v $(BUILD)/6_eco.odb $(BUILD)/6_eco.spef FORCE
	$(digest)

$(ECO_HASHES)/final.sha: $(OPEN) $(SCENES) flow/final.tcl $(ECO_FLOW)/6_eco.odb FORCE
	$(digest)

$(ECO_HASHES)/gds.sha: $(ECO_FLOW)/6_final.def FORCE
	$(digest)

# Synthesis of the patched copy, with the base revision's script
$(ECO_FLOW)/1_synth.v: $(ECO_HASHES)/synth.sha
	$(call run,1_synth,env FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" $(YOSYS) -c flow/synth.tcl)

$(ECO_FLOW)/6_eco.odb: $(ECO_HASHES)/patch.sha
	$(call run,6_eco,env FLOW_BUILD=$(ECO_FLOW) ECO_BASE=$(BUILD) $(OPENROAD) flow/eco_tc7.tcl)

$(ECO_FLOW)/6_eco.spef: $(ECO_FLOW)/6_eco.odb

# Fill and views, with the base revision's final stage
$(ECO_FLOW)/6_final.odb: $(ECO_HASHES)/final.sha
	$(call run,6_final,env FLOW_BUILD=$(ECO_FLOW) $(OPENROAD) flow/final.tcl)

$(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.spef: $(ECO_FLOW)/6_final.odb

$(ECO_FLOW)/6_final.gds: $(ECO_HASHES)/gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM)/KLayout/asap7.lyt --output $(ECO_FLOW)/klayout.lyt \
	  --reference-dir $(ECO_FLOW) --lef-files $(LAYOUT_LEFS)
	$(call run,6_gds,env GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz \
	  -rd design_name=torne_ats -rd in_def=$(ECO_FLOW)/6_final.def \
	  -rd in_files="$(LAYOUT_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(ECO_FLOW)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py)
