# ==============================================================================
# metal_eco.mk
# Metal-only change on each grade's routed base
# ==============================================================================

.PHONY: eco-metal eco-metal-900 masks-metal masks-metal-900

eco-metal:     build/metal/flow/6_final.odb build/metal/flow/6_final.gds
eco-metal-900: build/metal_900/flow/6_final.odb build/metal_900/flow/6_final.gds

# Masks that differ from the grade's GDS, for the integration notes
masks-metal:     build/metal/flow/reports/mask_diff.txt
masks-metal-900: build/metal_900/flow/reports/mask_diff.txt

METAL_ECO_SCRIPTS := $(OPEN) $(SCENES) flow/eco_metal.tcl flow/block_listing.tcl flow/eco_metal.py flow/eco_cone.py \
                     flow/metal_route.tcl flow/metal_splice.py flow/eco_metal_final.tcl \
                     flow/eco_metal_timing.tcl

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# $(1) metal flow folder, $(2) base flow folder, $(3) core period in ps. The
# revision keeps its own digests and logs, and reads the base grade's
# checkpoints and the patched synthesis without rebuilding them here.
define metal_eco
$(1)/hashes/metal.sha: private HASHES := $(1)/hashes
$(1)/hashes/metal.sha: $(METAL_ECO_SCRIPTS) $(1)/hashes/core_period $(1)/1_synth.v \
                       $(2)/1_synth.v $(2)/6_final.odb FORCE
	$$(digest)

$(1)/hashes/metal_gds.sha: private HASHES := $(1)/hashes
$(1)/hashes/metal_gds.sha: $(1)/6_final.def FORCE
	$$(digest)

$(1)/6_final.odb: private LOGS := $(1)/logs
$(1)/6_final.odb: $(1)/hashes/metal.sha
	$$(call run,6_metal,env FLOW_BUILD=$(1) CORE_PERIOD=$(3) METAL_BASE=$(2) $$(OPENROAD) flow/eco_metal.tcl)

$(1)/6_final.def $(1)/6_final.v $(1)/6_final.spef: $(1)/6_final.odb

# KLayout finds the LEFs relative to the DEF, so the technology file is
# written in the revision's folder.
$(1)/6_final.gds: private LOGS := $(1)/logs
$(1)/6_final.gds: $(1)/hashes/metal_gds.sha
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $$(PLATFORM)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	  --reference-dir $(1) --lef-files $$(LAYOUT_LEFS)
	$$(call run,6_gds,env GDS_ALLOW_EMPTY='fake.*' $$(KLAYOUT) -zz \
	  -rd design_name=torne_ats -rd in_def=$(1)/6_final.def \
	  -rd in_files="$$(LAYOUT_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(1)/klayout.lyt -rd out_file=$$@ \
	  -r $$(FLOW_HOME)/util/def2stream.py)

$(1)/reports/mask_diff.txt: scripts/mask_diff.py $(2)/6_final.gds $(1)/6_final.gds
	@mkdir -p $$(@D)
	$$(KLAYOUT) -b -r scripts/mask_diff.py -rd base=$(2)/6_final.gds -rd revision=$(1)/6_final.gds \
	  -rd threads=8 > $$@.part
	mv $$@.part $$@
	tail -n 2 $$@
endef

$(eval $(call metal_eco,build/metal/flow,build/flow,1250))
$(eval $(call metal_eco,build/metal_900/flow,build/flow_900,1111))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

.PHONY: handoff-torne_ats-metal handoff-torne_ats_900-metal

handoff: handoff-torne_ats-metal handoff-torne_ats_900-metal

$(eval $(call handoff_revision,torne_ats-metal,$(METAL_BUILD)/flow,1250))
$(eval $(call handoff_revision,torne_ats_900-metal,$(METAL_900_BUILD)/flow,$(GRADE_PERIOD)))
