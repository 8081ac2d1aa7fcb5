# ==============================================================================
# checks.mk
# Simulation checks, early sign-off and the CI target
# ==============================================================================

SIGNOFF      ?= signoff
CHECK_BUILD  := build/checks
ASAP7_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_DESIGN ?= design.json
DESIGN_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(XCHECK_DESIGN)"))["files"]))')

.PHONY: ci function-checks model-tests xcheck xcheck-selftest early placement-picture signoff

# ------------------------------------------------------------------------------
# Testbench, mutants and coverage under signoff
# ------------------------------------------------------------------------------

function-checks:
	$(SIGNOFF) run signoff/torne_ats.toml --only lock,design,bench,coverage,mutants -j 6 \
	  --out build/signoff/function

# ------------------------------------------------------------------------------
# Memory models
# ------------------------------------------------------------------------------

model-tests:
	$(MAKE) -C tests/models check

# ------------------------------------------------------------------------------
# Four-state check of control outputs after reset (Icarus)
# ------------------------------------------------------------------------------

$(CHECK_BUILD)/xcheck.vvp: $(DESIGN_FILES) rtl/models/*.sv tests/xcheck/torne_ats_xcheck.sv
	@mkdir -p $(CHECK_BUILD)
	iverilog -g2012 -gno-assertions -o $@ -s torne_ats_xcheck \
	  $(DESIGN_FILES) rtl/models/*.sv $(ASAP7_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tests/xcheck/torne_ats_xcheck.sv

xcheck: $(CHECK_BUILD)/xcheck.vvp
	vvp -n $< | tee $(CHECK_BUILD)/xcheck.log
	grep -q "^XCHECK PASS" $(CHECK_BUILD)/xcheck.log

# The same check without a reset must fail, so a pass above means something.
xcheck-selftest: $(CHECK_BUILD)/xcheck.vvp
	vvp -n $< +skip_reset > $(CHECK_BUILD)/xcheck_selftest.log || true
	grep -q "^XCHECK FAIL" $(CHECK_BUILD)/xcheck_selftest.log

# ------------------------------------------------------------------------------
# Early sign-off on the placed database
# ------------------------------------------------------------------------------

early: place
	$(SIGNOFF) run signoff/torne_ats.toml --early build/flow/4_place.odb -j 8 \
	  --out build/signoff/early

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

# The testbench checks and placement run side by side, six and eight threads.
ci:
	$(MAKE) -j 2 function-checks place
	$(MAKE) model-tests xcheck xcheck-selftest loop-test loop-window early scan-check eco-function-checks
	$(MAKE) grade-function-checks early-900 metal-function-checks metal-900-function-checks
	@echo "ci: every check passed"

# ------------------------------------------------------------------------------
# Placement picture, committed as runs/placement.png
# ------------------------------------------------------------------------------

placement-picture: place
	@mkdir -p build/picture
	PICTURE_DB=build/flow/4_place.odb PICTURE_BOXES=build/picture/place.txt \
	  openroad -no_init -exit scripts/placement_dump.tcl > build/picture/dump.log 2>&1
	python3 scripts/placement_picture.py build/picture/place.txt runs/placement.png

# ------------------------------------------------------------------------------
# Whole sign-off, outside CI
# ------------------------------------------------------------------------------

# Rebuilds every configuration to GDS, then runs the command on each and the
# project's own scripts on each final database. It takes hours. The project's
# own checks run whatever the verdict, and the target then fails if the
# command failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
.PHONY: signoff-base signoff-eco signoff-metal

# The speed grade follows the 800 MHz revisions, so that no two detailed
# routes share the machine's memory.
signoff:
	$(MAKE) signoff-base signoff-eco signoff-metal
	$(MAKE) signoff-900 signoff-900-metal

signoff-base: final views
	$(SIGNOFF) run signoff/torne_ats.toml -j 12 $(SIGNOFF_FLAGS) --out build/signoff/torne_ats; \
	verdict=$$?; \
	$(MAKE) xcheck xcheck-selftest check-floorplan && \
	CHECK_DB=build/flow/6_final.odb $(MAKE) check-floorplan && \
	$(MAKE) clock-report CLOCK_DATABASE=build/flow/6_final.odb && \
	$(MAKE) scan-check DB=build/flow/6_final.odb && \
	exit $$verdict

# The class-7 revision's four-state check runs on its patched RTL.
signoff-eco: eco-tc7 eco-source
	$(SIGNOFF) run signoff/torne_ats_eco.toml -j 12 $(SIGNOFF_FLAGS) --out build/signoff/torne_ats-eco; \
	verdict=$$?; \
	$(MAKE) xcheck xcheck-selftest XCHECK_DESIGN=$(ECO_BUILD)/design.json CHECK_BUILD=build/checks_eco && \
	CHECK_DB=$(ECO_FLOW)/6_final.odb $(MAKE) check-floorplan && \
	$(MAKE) scan-check DB=$(ECO_FLOW)/6_final.odb SCAN_BUILD=build/scan_eco && \
	exit $$verdict

# The metal-only revision uses spares, so its floorplan check allows used
# ones, and its four-state check runs on the patched RTL.
signoff-metal: eco-metal
	$(SIGNOFF) run signoff/torne_ats_metal.toml -j 12 $(SIGNOFF_FLAGS) --out build/signoff/torne_ats-metal; \
	verdict=$$?; \
	$(MAKE) xcheck xcheck-selftest XCHECK_DESIGN=$(METAL_BUILD)/design.json CHECK_BUILD=build/checks_metal && \
	CHECK_SPARES=used CHECK_DB=$(METAL_BUILD)/flow/6_final.odb $(MAKE) check-floorplan && \
	$(MAKE) clock-report CLOCK_DATABASE=$(METAL_BUILD)/flow/6_final.odb && \
	$(MAKE) scan-check DB=$(METAL_BUILD)/flow/6_final.odb SCAN_BUILD=build/scan_metal && \
	$(MAKE) masks-metal && \
	exit $$verdict
