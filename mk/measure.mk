# ==============================================================================
# measure.mk
# Figures of the integration notes, measured on a signed-off revision
# ==============================================================================

# `make measure-<revision>` runs the project's measurement scripts on the
# revision's final database, its hand-off views and its sign-off run, and
# writes each script's output to build/measure/<revision>. Every session
# holds the libraries of one corner. A script that stops with an error stops
# the target. The figures are those of the integration notes:
#   view_files.txt           hand-off files against the final database
#   readback_<mode>_<c>.txt  hand-off SDC read back, worst slack, unconstrained
#   views_<c>.txt            timing views against flat timing, with drivers
#   views_ideal_<c>.txt      the same without drivers
#   reset_<c>.txt            reset pin bounds in flat timing
#   clocks_<mode>_<c>.txt    mean register clock arrival, reference registers
#   ports_<c>.txt            worst port slack in OpenROAD (SS setup, FF hold)
#   ports_signoff.txt        worst port slack from the sign-off run
#   drift_<mode>_<c>.txt     hold change from the trial route to the final one
# The sign-off run folder must hold the run of the same database.

MEASURE         := build/measure
MEASURE_CORNERS := ss tt ff
STA             ?= sta -no_init -exit
DRIFT_SCENES    := func_ff shift_ff func_tt func_ss

.PHONY: measure-torne_ats measure-torne_ats-eco measure-torne_ats_900

# The per-endpoint dumps of the hold change stay for reading
.PRECIOUS: $(MEASURE)/%.tsv

# $(1) revision, $(2) flow folder, $(3) core period in ps, $(4) sign-off run
# folder, $(5) the scenes of the hold change (none for a revision whose last
# route is not the ECO stage's).
define measure_revision
measure-$(1): $(MEASURE)/$(1)/view_files.txt \
              $(foreach c,$(MEASURE_CORNERS),$(foreach m,func shift,$(MEASURE)/$(1)/readback_$(m)_$(c).txt)) \
              $(foreach c,$(MEASURE_CORNERS),$(MEASURE)/$(1)/views_$(c).txt $(MEASURE)/$(1)/views_ideal_$(c).txt) \
              $(foreach c,$(MEASURE_CORNERS),$(MEASURE)/$(1)/reset_$(c).txt) \
              $(foreach c,$(MEASURE_CORNERS),$(foreach m,func shift,$(MEASURE)/$(1)/clocks_$(m)_$(c).txt)) \
              $(MEASURE)/$(1)/ports_ss.txt $(MEASURE)/$(1)/ports_ff.txt $(MEASURE)/$(1)/ports_signoff.txt \
              $(foreach s,$(5),$(MEASURE)/$(1)/drift_$(s).txt)

$(MEASURE)/$(1)/view_files.txt: handoff-$(1)
	@mkdir -p $$(@D)
	$(PYTHON_VIEWS) scripts/view_files.py $(HANDOFF)/$(1) $(1) $(2) > $$@.part
	mv $$@.part $$@

# The flat sessions of one corner write the boundary figures that its view
# session compares with.
$(MEASURE)/$(1)/readback_%.txt: handoff-$(1)
	@mkdir -p $$(@D)
	env FLOW_BUILD=$(2) CORE_PERIOD=$(3) VIEW_DIR=$(HANDOFF)/$(1) VIEW_NAME=$(1) \
	  VIEW_MODE=$$(word 1,$$(subst _, ,$$*)) VIEW_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  $(STA) scripts/view_timing.tcl > $$@.part
	mv $$@.part $$@

# The sessions without drivers write one constraint file per mode, and the
# view sessions one wrapper per revision, so each runs after the last.
$(MEASURE)/$(1)/flat_ideal_ss.txt:
$(MEASURE)/$(1)/flat_ideal_tt.txt: | $(MEASURE)/$(1)/flat_ideal_ss.txt
$(MEASURE)/$(1)/flat_ideal_ff.txt: | $(MEASURE)/$(1)/flat_ideal_tt.txt
$(MEASURE)/$(1)/flat_ideal_%.txt: handoff-$(1)
	@mkdir -p $$(@D)
	env FLOW_BUILD=$(2) CORE_PERIOD=$(3) VIEW_DIR=$(HANDOFF)/$(1) VIEW_NAME=$(1) \
	  VIEW_CORNER=$$* VIEW_DRIVERS=0 $(STA) scripts/view_timing.tcl > $$@.part
	mv $$@.part $$@

$(MEASURE)/$(1)/views_tt.txt: | $(MEASURE)/$(1)/views_ss.txt
$(MEASURE)/$(1)/views_ff.txt: | $(MEASURE)/$(1)/views_tt.txt
$(MEASURE)/$(1)/views_ideal_ss.txt: | $(MEASURE)/$(1)/views_ff.txt
$(MEASURE)/$(1)/views_ideal_tt.txt: | $(MEASURE)/$(1)/views_ideal_ss.txt
$(MEASURE)/$(1)/views_ideal_ff.txt: | $(MEASURE)/$(1)/views_ideal_tt.txt
$(MEASURE)/$(1)/views_%.txt: $(MEASURE)/$(1)/readback_func_%.txt
	env FLOW_BUILD=$(2) CORE_PERIOD=$(3) VIEW_DIR=$(HANDOFF)/$(1) VIEW_NAME=$(1) \
	  VIEW_CORNER=$$* VIEW_MODEL=1 $(STA) scripts/view_timing.tcl > $$@.part
	mv $$@.part $$@

$(MEASURE)/$(1)/views_ideal_%.txt: $(MEASURE)/$(1)/flat_ideal_%.txt
	env FLOW_BUILD=$(2) CORE_PERIOD=$(3) VIEW_DIR=$(HANDOFF)/$(1) VIEW_NAME=$(1) \
	  VIEW_CORNER=$$* VIEW_MODEL=1 VIEW_DRIVERS=0 $(STA) scripts/view_timing.tcl > $$@.part
	mv $$@.part $$@

$(MEASURE)/$(1)/reset_%.txt: handoff-$(1)
	@mkdir -p $$(@D)
	env FLOW_BUILD=$(2) CORE_PERIOD=$(3) VIEW_DIR=$(HANDOFF)/$(1) VIEW_NAME=$(1) \
	  VIEW_CORNER=$$* $(STA) scripts/reset_slack.tcl > $$@.part
	mv $$@.part $$@

# The committed constraints of each mode on the final database, against the
# reference registers of the hand-off SDC of the same mode.
$(MEASURE)/$(1)/clocks_%.txt: handoff-$(1)
	@mkdir -p $$(@D)
	env FLOW_BUILD=$(2) CORE_PERIOD=$(3) TIMING_DB=$(2)/6_final.odb TIMING_SPEF=$(2)/6_final.spef \
	  TIMING_SDC=constraints/$$(word 1,$$(subst _, ,$$*)).sdc TIMING_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  TIMING_REFERENCE_SDC=$(HANDOFF)/$(1)/$(1)_$$(word 1,$$(subst _, ,$$*)).sdc \
	  $(OPENROAD) scripts/mode_clocks.tcl > $$@.part
	mv $$@.part $$@

$(MEASURE)/$(1)/ports_%.txt: $(2)/6_final.odb $(2)/6_final.spef
	@mkdir -p $$(@D)
	env FLOW_BUILD=$(2) CORE_PERIOD=$(3) TIMING_DB=$(2)/6_final.odb TIMING_SPEF=$(2)/6_final.spef \
	  TIMING_SDC=constraints/func.sdc TIMING_CORNER=$$* $(OPENROAD) scripts/port_slack.tcl > $$@.part
	mv $$@.part $$@

$(MEASURE)/$(1)/ports_signoff.txt: $(4)/timing/func/SS/sta.tsv
	@mkdir -p $$(@D)
	python3 scripts/port_slack.py $(4) func > $$@.part
	mv $$@.part $$@

# Hold slack of every endpoint on the trial route and on the final route,
# and its change over the endpoints that the ECO stage's repair left alone.
$(MEASURE)/$(1)/drift_%.tsv: $(2)/6_route.odb $(2)/6_route.spef $(2)/6_final.odb $(2)/6_final.spef
	@mkdir -p $$(@D)
	env FLOW_BUILD=$(2) CORE_PERIOD=$(3) DRIFT_DB=$(2)/6_$$(word 1,$$(subst _, ,$$*)).odb \
	  DRIFT_SPEF=$(2)/6_$$(word 1,$$(subst _, ,$$*)).spef DRIFT_MODE=$$(word 2,$$(subst _, ,$$*)) \
	  DRIFT_CORNER=$$(word 3,$$(subst _, ,$$*)) DRIFT_DUMP=$$@ \
	  $(OPENROAD) scripts/hold_drift.tcl > $$@.log

$(MEASURE)/$(1)/drift_%.txt: $(MEASURE)/$(1)/drift_route_%.tsv $(MEASURE)/$(1)/drift_final_%.tsv
	python3 scripts/hold_drift.py $$^ > $$@.part
	mv $$@.part $$@
endef

PYTHON_VIEWS ?= $(or $(PYTHON_EXE),python3)

$(eval $(call measure_revision,torne_ats,$(BUILD),1250,build/signoff/torne_ats,$(DRIFT_SCENES)))
$(eval $(call measure_revision,torne_ats-eco,$(ECO_FLOW),1250,build/signoff/torne_ats-eco,))
ifneq ($(BUILD),$(GRADE_BUILD))
$(eval $(call measure_revision,torne_ats_900,$(GRADE_BUILD),$(GRADE_PERIOD),build/signoff/torne_ats_900,$(DRIFT_SCENES)))
endif
