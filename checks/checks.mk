# SETTINGS
include tools/checks.mk

CHECKS_OUT   := $(BUILD)/checks
LIMITS       := signoff/$(TOP).limits.toml
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v
FINAL_DEF    := $(FLOW_RESULTS)/6_final.def
FINAL_SPEF   := $(FLOW_RESULTS)/6_final.spef
VIEWS_SDC    := $(FLOW_RESULTS)/7_views.sdc
SRAM_MODELS  := $(SRAMS:%=tb/macros/%.v)
GATE_MODEL   := tb/cells/ICGx1_ASAP7_75t_L.v

# The specification's limits for what the sign-off command does not measure.
CLOCK_INSERTION_LIMIT_PS := 350
CLOCK_SKEW_LIMIT_PS      := 80
SLVT_LIMIT_PCT           := 35
LIBERTY_LIMIT_PS         := 10
DERATE_PCT               := 5
SCAN_CHAINS              := 16

# The functional clock's period and uncertainty, in ps, from the limits.
clock_limit = $(shell python3 -c 'import sys, tomllib; \
	c = [c for c in tomllib.load(open(sys.argv[1], "rb"))["timing"]["clock"] \
		if c["name"] == ["clk"] and "func" in c["modes"]][0]; \
	print(round(1000 * ($(1))))' $(LIMITS))

# Liberty of the standard cells and SRAMs at a corner (SS, TT or FF).
corner_liberty = $(subst _SS_,_$(1)_,$(SLOW_LIBERTY))

# $(call check_result,NAME,LOG,EXIT STATUS)
# Shows the check's own lines and fails on its status, on a missing summary
# or on a constraint that named nothing.
check_result = grep -E '^$(1):' $(2) || { echo "$(1): FAILED, no summary in $(2)"; exit 1; }; \
	if grep -E $(layout_gaps) $(2); then echo "$(1): FAILED, a name matched nothing ($(2))"; exit 1; fi; \
	[ $(3) = 0 ] || { tail -5 $(2) | grep -v '^$(1):'; echo "$(1): log in $(2)"; exit 1; }

CHECKS := clock-tree vt-share broadcast-pins abutted-timing liberty-agreement scan-shift reset-x reset-random

.PHONY: checks clean-checks $(CHECKS)

# Every check runs, and the target fails at the end if one failed.
checks:
	@status=0; \
	for check in $(CHECKS); do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# CLOCK TREE
# Insertion delay and skew of clk at SS with the routed parasitics, at every
# register, SRAM and clock-gate pin. apb_clk is reported only.
clock-tree: final
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	CHECK_LEF='$(LEF_FILES)' CHECK_LIBERTY='$(SLOW_LIBERTY)' CHECK_TOP=$(TOP) \
	CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC='constraints/func.sdc $(FLOW_SDC)' \
	CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
		$(call layout_script,checks/clock_tree.tcl,$(CHECKS_OUT)/clock_tree.log) || status=$$?; \
	$(call check_result,clock tree,$(CHECKS_OUT)/clock_tree.log,$$status)

# VT SHARE
vt-share: final
	@python3 checks/vt_share.py $(FINAL_NETLIST) $(SLVT_LIMIT_PCT)

# BROADCAST PINS AND SEAM
# West and east broadcast pins in the final layout and in the abstract, and
# the M6 and M8 straps at both edges.
broadcast-pins: views
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	CHECK_LEF='$(LEF_FILES)' CHECK_TOP=$(TOP) CHECK_DEF=$(FINAL_DEF) CHECK_ABSTRACT=$(VIEWS)/$(TOP).lef \
		$(call layout_script,checks/broadcast_pins.tcl,$(CHECKS_OUT)/broadcast_pins.log) || status=$$?; \
	$(call check_result,broadcast pins,$(CHECKS_OUT)/broadcast_pins.log,$$status)

# ABUTTED INSTANCES
# Two copies side by side, timed flat across the seam at SS and FF.
abutted-timing: final
	@mkdir -p $(CHECKS_OUT)/abutted
	@status=0; \
	CHECK_LEF='$(LEF_FILES)' CHECK_LIBERTY='$(SLOW_LIBERTY)' CHECK_LIBERTY_FAST='$(call corner_liberty,FF)' \
	CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(FINAL_SPEF) CHECK_OUT=$(CHECKS_OUT)/abutted \
	CHECK_PERIOD_PS=$(call clock_limit,c["period_ns"]) \
	CHECK_HOLD_UNCERTAINTY_PS=$(call clock_limit,c["uncertainty_ns"][0]) \
	CHECK_SETUP_UNCERTAINTY_PS=$(call clock_limit,c["uncertainty_ns"][1]) \
	CHECK_DERATE_PCT=$(DERATE_PCT) \
		$(call layout_script,checks/abutted_timing.tcl,$(CHECKS_OUT)/abutted_timing.log) || status=$$?; \
	if grep -E $(seam_gaps) $(CHECKS_OUT)/abutted_timing.log; then \
		echo "abutted timing: FAILED, parasitics left unjoined at a port"; exit 1; fi; \
	$(call check_result,abutted timing,$(CHECKS_OUT)/abutted_timing.log,$$status)

# LIBERTY AGREEMENT
# Each corner's timing model against the macro's own flat timing at that
# corner, port by port. The reset ports are asynchronous and bounded by a
# maximum delay, which a timing model cannot hold, so they are listed apart.
LIBERTY_CORNERS := slow:SS typ:TT fast:FF

liberty-agreement: views
	@status=0; \
	for entry in $(LIBERTY_CORNERS); do \
		corner=$${entry%%:*}; \
		mkdir -p $(CHECKS_OUT)/liberty/$$corner; \
		for side in macro model; do \
			log=$(CHECKS_OUT)/liberty/$$corner/$$side.log; \
			CHECK_SIDE=$$side CHECK_LEF='$(LEF_FILES)' CHECK_TOP=$(TOP) \
			CHECK_LIBERTY="$$(echo '$(SLOW_LIBERTY)' | sed "s/_SS_/_$${entry##*:}_/g")" \
			CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(FINAL_SPEF) CHECK_VIEWS_SDC=$(VIEWS_SDC) \
			CHECK_ABSTRACT=$(VIEWS)/$(TOP).lef CHECK_MODEL=$(VIEWS)/$(TOP)_$$corner.lib \
			CHECK_CONSTANT_PORTS='scan_en test_mode' CHECK_OUT=$(CHECKS_OUT)/liberty/$$corner \
				$(call layout_script,checks/port_timing.tcl,$$log) \
			|| { tail -5 $$log; echo "liberty agreement: FAILED, $$corner $$side side did not run ($$log)"; exit 1; }; \
			if grep -E $(layout_gaps) $$log; then \
				echo "liberty agreement: FAILED, a name matched nothing ($$log)"; exit 1; fi; \
		done; \
	done; \
	python3 checks/liberty_agreement.py $(LIBERTY_LIMIT_PS) 'rst_n apb_rst_n' \
		$(foreach entry,$(LIBERTY_CORNERS),$(CHECKS_OUT)/liberty/$(firstword $(subst :, ,$(entry))))

# SCAN SHIFT
# The chains are traced in the final netlist, and a pattern is shifted
# through all of them at once in scan shift. Cell models are written from
# the cells' Liberty by Yosys.
CELL_MODELS := $(CHECKS_OUT)/cells/cells.v

CELL_LIBERTY := $(filter-out $(SRAMS:%=$(LIB_DIR)/%.lib),$(SLOW_LIBERTY))

$(CELL_MODELS): $(CELL_LIBERTY) checks/checks.mk
	@mkdir -p $(@D)
	@yosys -q -l $(@D)/yosys.log -p '$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp' \
		> /dev/null && grep -q '^module SDFHx1_ASAP7_75t_L' $@.tmp \
		|| { echo "cell models: FAILED, no scan flop model written ($(@D)/yosys.log)"; exit 1; }
	@{ echo '// Written by checks/checks.mk from the standard cells'"'"' Liberty with Yosys.'; cat $@.tmp; } > $@ && rm $@.tmp

scan-shift: final $(CELL_MODELS)
	@mkdir -p $(CHECKS_OUT)/scan
	@python3 checks/scan_chains.py $(FINAL_NETLIST) $(SCAN_CHAINS) $(CHECKS_OUT)/scan/chains.hex
	@status=0; \
	$(call simulate,scan_shift_tb,checks/scan_shift_tb.sv $(FINAL_NETLIST) $(CELL_MODELS) $(GATE_MODEL) $(SRAM_MODELS) \
		+chains=$(CHECKS_OUT)/scan/chains.hex,$(CHECKS_OUT)/scan/shift.log) || status=$$?; \
	$(call check_result,scan shift,$(CHECKS_OUT)/scan/shift.log,$$status)

# RESET IN FOUR STATES
# The same bench on the RTL and on the synthesized netlist.
reset-x: synth $(CELL_MODELS)
	@mkdir -p $(CHECKS_OUT)/reset
	@failed=0; \
	for run in rtl netlist; do \
		if [ $$run = rtl ]; then files='$(RTL_FILES)'; else files='$(NETLIST) $(CELL_MODELS)'; fi; \
		status=0; \
		$(call simulate,reset_x_tb,checks/reset_x_tb.sv $$files $(GATE_MODEL) $(SRAM_MODELS),$(CHECKS_OUT)/reset/$$run.log) \
			|| status=$$?; \
		printf '%s: ' $$run; \
		( $(call check_result,reset check,$(CHECKS_OUT)/reset/$$run.log,$$status) ) || failed=1; \
	done; \
	exit $$failed

# RESETS FROM A RANDOM START
# The bench's reset run and the four-state reset check on the RTL, with every
# register of the macro started at a random two-state value, once per seed.
RESET_SEEDS := 1 2 3 4 5 6 7 8 9 10
BENCH_FILES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' $(DESIGN_JSON))

reset-random:
	@mkdir -p $(CHECKS_OUT)/reset_random
	@failed=0; \
	for seed in $(RESET_SEEDS); do \
		log=$(CHECKS_OUT)/reset_random/resets_$$seed.log; \
		status=0; \
		$(call simulate_random,hawkhurst_sce_tb,$(RTL_FILES) $(BENCH_FILES) +test=resets +seed=$$seed,$$log,$$seed) \
			|| status=$$?; \
		if [ $$status = 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
			echo "seed $$seed: resets run: passed"; \
		else \
			grep -m 5 -E "^ERROR|FAIL" $$log || tail -5 $$log; echo "seed $$seed: resets run: FAILED ($$log)"; failed=1; \
		fi; \
		log=$(CHECKS_OUT)/reset_random/reset_x_$$seed.log; \
		status=0; \
		$(call simulate_random,reset_x_tb,checks/reset_x_tb.sv $(RTL_FILES) $(GATE_MODEL) $(SRAM_MODELS),$$log,$$seed) \
			|| status=$$?; \
		if [ $$status = 0 ] && grep -q '^reset check: passed' $$log; then \
			echo "seed $$seed: reset check: passed"; \
		else \
			grep -m 5 -E "^ERROR|FAIL" $$log || tail -5 $$log; echo "seed $$seed: reset check: FAILED ($$log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

clean: clean-checks

clean-checks:
	rm -rf $(CHECKS_OUT)
