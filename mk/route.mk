# ==============================================================================
# route.mk
# Clock tree, routing, fill and GDS stages
# ==============================================================================

KLAYOUT    ?= klayout
PLATFORM   := $(FLOW_HOME)/platforms/asap7
SCENES     := flow/scenes.tcl constraints/func.sdc constraints/shift.sdc

LAYOUT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM)/lef/$(macro).lef)
LAYOUT_GDS  := $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts grt route eco final gds views clock-report

cts:          $(BUILD)/5_cts.odb
grt:          $(BUILD)/6_1_grt.odb
route:        $(BUILD)/6_route.odb
eco:          $(BUILD)/6_eco.odb
final:        $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/layout.png
gds:          $(BUILD)/6_final.gds
views:        $(BUILD)/views/torne_ats_ss.lib $(BUILD)/views/torne_ats_ff.lib

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

$(HASHES)/tree.sha: $(OPEN) flow/clock_tree.tcl constraints/func.sdc $(BUILD)/4_place.odb FORCE
	$(digest)

$(HASHES)/order.sha: $(OPEN) $(SCENES) flow/scan_order.tcl $(BUILD)/5_1_tree.odb FORCE
	$(digest)

$(HASHES)/cts.sha: $(OPEN) $(SCENES) flow/cts.tcl $(BUILD)/5_2_scan.odb FORCE
	$(digest)

$(HASHES)/grt.sha: $(OPEN) $(SCENES) flow/global_route.tcl $(BUILD)/5_cts.odb FORCE
	$(digest)

$(HASHES)/route.sha: $(OPEN) flow/route.tcl $(BUILD)/6_1_grt.odb FORCE
	$(digest)

$(HASHES)/eco.sha: $(OPEN) $(SCENES) flow/eco.tcl flow/eco_route.tcl $(BUILD)/6_route.odb $(BUILD)/6_route.spef FORCE
	$(digest)

$(HASHES)/final.sha: $(OPEN) $(SCENES) flow/final.tcl $(BUILD)/6_eco.odb FORCE
	$(digest)

$(HASHES)/views.sha: $(COMMON) flow/views.tcl constraints/func.sdc $(BUILD)/6_final.odb FORCE
	$(digest)

$(HASHES)/gds.sha: $(BUILD)/6_final.def FORCE
	$(digest)

$(HASHES)/picture.sha: flow/layout_picture.py $(BUILD)/6_final.gds FORCE
	$(digest)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(BUILD)/5_1_tree.odb: $(HASHES)/tree.sha
	$(call run,5_1_tree,$(OPENROAD) flow/clock_tree.tcl)

$(BUILD)/5_2_scan.odb: $(HASHES)/order.sha
	$(call run,5_2_scan,$(OPENROAD) flow/scan_order.tcl)

$(BUILD)/5_cts.odb: $(HASHES)/cts.sha
	$(call run,5_cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/6_1_grt.odb: $(HASHES)/grt.sha
	$(call run,6_1_grt,$(OPENROAD) flow/global_route.tcl)

$(BUILD)/6_route.odb: $(HASHES)/route.sha
	$(call run,6_route,$(OPENROAD) flow/route.tcl)

$(BUILD)/6_route.spef: $(BUILD)/6_route.odb

# Timing repair on extracted wires, routed again where cells changed
$(BUILD)/6_eco.odb: $(HASHES)/eco.sha
	$(call run,6_eco,$(OPENROAD) flow/eco.tcl)

$(BUILD)/6_final.odb: $(HASHES)/final.sha
	$(call run,6_final,$(OPENROAD) flow/final.tcl)

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb

# Each corner's timing view is written in a session of its own. The slow
# session also writes the abstract.
$(BUILD)/views/torne_ats_ss.lib: $(HASHES)/views.sha
	$(call run,views_ss,env VIEW_CORNER=SS $(OPENROAD) flow/views.tcl)

$(BUILD)/views/torne_ats_ff.lib: $(HASHES)/views.sha
	$(call run,views_ff,env VIEW_CORNER=FF $(OPENROAD) flow/views.tcl)

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------

# KLayout finds the LEFs named in its technology file relative to the DEF,
# so the file is written next to the DEF at run time. The fakeram and
# fakeregfile views have no GDS, and their cells stay empty.
$(BUILD)/6_final.gds: $(HASHES)/gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM)/KLayout/asap7.lyt --output $(BUILD)/klayout.lyt \
	  --reference-dir $(BUILD) --lef-files $(LAYOUT_LEFS)
	$(call run,6_gds,env GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz \
	  -rd design_name=torne_ats -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(LAYOUT_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py)

$(BUILD)/layout.png: $(HASHES)/picture.sha
	$(call run,layout_picture,$(KLAYOUT) -zz -rd gds=$(BUILD)/6_final.gds \
	  -rd layers=$(PLATFORM)/KLayout/asap7.lyp -rd png=$@ -r flow/layout_picture.py)

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

clock-report: $(BUILD)/5_cts.odb
	$(call run,clock_report,$(OPENROAD) scripts/clock_report.tcl)
	@cat $(BUILD)/reports/clock_report.txt
