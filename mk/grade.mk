# ==============================================================================
# grade.mk
# 900 MHz speed grade of the base revision
# ==============================================================================

GRADE_BUILD  := build/flow_900
GRADE_PERIOD := 1111
GRADE_MAKE    = CHECK_BASE_DB=build/flow/3_pdn.odb $(MAKE) BUILD=$(GRADE_BUILD) \
                CORE_PERIOD=$(GRADE_PERIOD) FLOW_OUTLINE=build/flow/2_floorplan.odb

.PHONY: grade-design place-900 grt-900 final-900 signoff-900 signoff-900-metal grade-function-checks early-900

# ------------------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------------------

grade-design: $(GRADE_BUILD)/design.json

$(GRADE_BUILD)/design.json: design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json $@ --period-ns 1.111

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

# The speed grade runs the base flow in its own folder, on the outline of
# the base revision's floorplan, whose power grid stage is also the start of
# the drop-in check.
place-900: grade-design
	$(MAKE) pdn
	$(GRADE_MAKE) place

grt-900: place-900
	$(GRADE_MAKE) grt

final-900: grt-900
	$(GRADE_MAKE) final views

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

grade-function-checks: grade-design
	$(SIGNOFF) run signoff/torne_ats_900.toml --only lock,design -j 4 \
	  --out build/signoff/grade_function

early-900: grade-design
	$(MAKE) pdn
	$(GRADE_MAKE) synth
	$(SIGNOFF) run signoff/torne_ats_900.toml --early $(GRADE_BUILD)/1_synth.v -j 8 \
	  --out build/signoff/early_900

signoff-900: final-900
	$(SIGNOFF) run signoff/torne_ats_900.toml -j 12 $(SIGNOFF_FLAGS) --out build/signoff/torne_ats_900; \
	verdict=$$?; \
	$(MAKE) xcheck xcheck-selftest && \
	CHECK_DB=$(GRADE_BUILD)/6_final.odb $(GRADE_MAKE) check-floorplan && \
	$(GRADE_MAKE) clock-report CLOCK_DATABASE=$(GRADE_BUILD)/6_final.odb && \
	$(GRADE_MAKE) scan-check DB=$(GRADE_BUILD)/6_final.odb SCAN_BUILD=build/scan_900 && \
	exit $$verdict

signoff-900-metal: eco-metal-900 metal-900-source
	$(SIGNOFF) run signoff/torne_ats_900_metal.toml -j 12 $(SIGNOFF_FLAGS) --out build/signoff/torne_ats_900-metal; \
	verdict=$$?; \
	$(MAKE) xcheck xcheck-selftest XCHECK_DESIGN=$(METAL_BUILD)/design.json CHECK_BUILD=build/checks_metal && \
	CHECK_SPARES=used CHECK_DB=$(METAL_900_BUILD)/flow/6_final.odb $(GRADE_MAKE) check-floorplan && \
	$(GRADE_MAKE) clock-report CLOCK_DATABASE=$(METAL_900_BUILD)/flow/6_final.odb && \
	$(GRADE_MAKE) scan-check DB=$(METAL_900_BUILD)/flow/6_final.odb SCAN_BUILD=build/scan_900_metal && \
	$(MAKE) masks-metal-900 && \
	exit $$verdict
