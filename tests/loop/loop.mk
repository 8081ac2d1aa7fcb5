# ==============================================================================
# loop.mk
# Shaper loop forms: agreement test and timing
# ==============================================================================

LOOP_BUILD           ?= build/loop
LOOP_STANDARD        ?= tests/loop/ats_shaper_loop_standard.sv
LOOP_REWRITTEN       ?= rtl/ats_shaper_loop.sv
LOOP_FILES            = rtl/ats_pkg.sv $(LOOP_REWRITTEN) $(LOOP_STANDARD) tests/loop/ats_loop_harness.sv
LOOP_ARGS            ?= +sequences=4000 +length=48 +seed=1
LOOP_DATABASE        ?= build/flow/4_place.odb
LOOP_ROUTED_DATABASE ?= build/flow/6_final.odb
LOOP_ROUTED_SPEF     ?= build/flow/6_final.spef

export LOOP_BUILD LOOP_FILES LOOP_DATABASE LOOP_ROUTED_DATABASE LOOP_ROUTED_SPEF

.PHONY: loop-test loop-window loop-timing loop-placed loop-routed

# ------------------------------------------------------------------------------
# Both forms against the standard's update (Icarus)
# ------------------------------------------------------------------------------

loop-test:
	@mkdir -p $(LOOP_BUILD)
	iverilog -g2012 -o $(LOOP_BUILD)/loop_test.vvp -s ats_loop_test \
	  $(LOOP_FILES) tests/loop/ats_loop_test.sv
	vvp -n $(LOOP_BUILD)/loop_test.vvp $(LOOP_ARGS) | tee $(LOOP_BUILD)/loop_test.log
	grep -q "^LOOP PASS" $(LOOP_BUILD)/loop_test.log

# ------------------------------------------------------------------------------
# Time window against the standard's unclamped update
# ------------------------------------------------------------------------------

# Base bounds, then the metal-only revisions' limit of 2^29 ns for a field of
# 0 with their sweep bound of 2^28 ns. The old clamp (2^30 ns, sign-only
# stale test) must fail, so a pass means something.
loop-window:
	python3 tests/loop/window_check.py --sequences 20000 --seed 1
	python3 tests/loop/window_check.py --sequences 20000 --seed 2 \
	  --sweep 0x10000000 --zero-limit 0x20000000
	! python3 tests/loop/window_check.py --sequences 20000 --seed 1 \
	  --clamp-age 0x40000000 --stale-bits 1

# ------------------------------------------------------------------------------
# Synthesis and SS timing of each form
# ------------------------------------------------------------------------------

loop-timing:
	@mkdir -p $(LOOP_BUILD)
	for form in standard rewritten; do \
	  LOOP_FORM=$$form yosys -c tests/loop/loop_synth.tcl > $(LOOP_BUILD)/$${form}_synth.log 2>&1 || \
	    { tail -n 20 $(LOOP_BUILD)/$${form}_synth.log; exit 1; }; \
	  LOOP_FORM=$$form sta -no_init -exit tests/loop/loop_timing.tcl > $(LOOP_BUILD)/$${form}_sta.log 2>&1 || \
	    { tail -n 20 $(LOOP_BUILD)/$${form}_sta.log; exit 1; }; \
	done
	grep -h "^LOOP" $(LOOP_BUILD)/standard_synth.log $(LOOP_BUILD)/standard_sta.log \
	  $(LOOP_BUILD)/rewritten_synth.log $(LOOP_BUILD)/rewritten_sta.log | tee $(LOOP_BUILD)/loop_timing.txt
	test $$(grep -c "slack" $(LOOP_BUILD)/loop_timing.txt) -eq 4

# ------------------------------------------------------------------------------
# Loop registers in the placed and in the final routed design
# ------------------------------------------------------------------------------

# $(1) is the stage, placed or routed, and its script's name
define loop_report
	@mkdir -p $(LOOP_BUILD)
	openroad -no_init -exit tests/loop/loop_$(1).tcl > $(LOOP_BUILD)/$(1).log 2>&1 || \
	  { tail -n 20 $(LOOP_BUILD)/$(1).log; exit 1; }
	grep "^LOOP $(1)" $(LOOP_BUILD)/$(1).log | tee $(LOOP_BUILD)/loop_$(1).txt
endef

loop-placed:
	$(call loop_report,placed)
	test $$(grep -c "slack" $(LOOP_BUILD)/loop_placed.txt) -eq 2

# SS and FF, setup and hold
loop-routed:
	$(call loop_report,routed)
	test $$(grep -c " loop slack " $(LOOP_BUILD)/loop_routed.txt) -eq 4
	test $$(grep -c " worst slack " $(LOOP_BUILD)/loop_routed.txt) -eq 4
