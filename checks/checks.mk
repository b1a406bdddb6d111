# SETTINGS
include tools/checks.mk

CHECKS_OUT   := $(BUILD)/checks
LIMITS       := signoff/$(TOP).limits.toml
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v
FINAL_DEF    := $(FLOW_RESULTS)/6_final.def
FINAL_SPEF   := $(FLOW_RESULTS)/6_final.spef
VIEWS_SDC    := $(FLOW_RESULTS)/7_views.sdc
ABSTRACT     := $(VIEWS)/$(TOP).lef
timing_model = $(VIEWS)/$(TOP)_$(1).lib
SRAM_MODELS  := $(SRAMS:%=tb/macros/%.v)
GATE_MODEL   := tb/cells/ICGx1_ASAP7_75t_L.v checks/cells/ICGx8DC_ASAP7_75t_L.v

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

# $(call check_result,NAME,LOG,EXIT STATUS)
# Shows the check's own lines and fails on its status, on a missing summary
# or on a constraint that named nothing.
check_result = grep -E '^$(1):' $(2) || { echo "$(1): FAILED, no summary in $(2)"; exit 1; }; \
	if grep -E $(layout_gaps) $(2); then echo "$(1): FAILED, a name matched nothing ($(2))"; exit 1; fi; \
	[ $(3) = 0 ] || { tail -5 $(2) | grep -v '^$(1):'; echo "$(1): log in $(2)"; exit 1; }

CHECKS := clock-tree vt-share broadcast-pins abutted-timing liberty-agreement views-check scan-shift reset-x reset-random \
	irq-order

.PHONY: checks clean-checks abstract-match $(CHECKS)

# Every check runs, and the target fails at the end if one failed.
checks:
	@status=0; \
	for check in $(CHECKS); do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Prints a variable, or a function's value for ARGUMENT, so that a fault's
# test damages the file that a check reads: make -s print-FINAL_SPEF, or
# make -s print-timing_model ARGUMENT=ss_0p63v_100c
print-%:
	@echo '$(call $*,$(ARGUMENT))'

# CLOCK TREE
# Insertion delay and skew of clk at SS with the routed parasitics, at every
# register, SRAM and clock-gate pin. apb_clk is reported only. TT and FF are
# timed too, for the insertion delays that the chip balances against.
clock-tree: $(call after,final)
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	CHECK_LEF='$(LEF_FILES)' CHECK_LIBERTY='$(SLOW_LIBERTY)' CHECK_TOP=$(TOP) \
	CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC='$(CONSTRAINTS)/func.sdc $(FLOW_SDC)' \
	CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
		$(call layout_script,checks/clock_tree.tcl,$(CHECKS_OUT)/clock_tree.log) || status=$$?; \
	$(call check_result,clock tree,$(CHECKS_OUT)/clock_tree.log,$$status)
	@for corner in TT FF; do \
		status=0; \
		CHECK_LEF='$(LEF_FILES)' CHECK_LIBERTY="$$(echo '$(SLOW_LIBERTY)' | sed "s/_SS_/_$${corner}_/g")" CHECK_TOP=$(TOP) \
		CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC='$(CONSTRAINTS)/func.sdc $(FLOW_SDC)' \
		CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
			$(call layout_script,checks/clock_tree.tcl,$(CHECKS_OUT)/clock_tree_$$corner.log) || status=$$?; \
		printf '%s: ' $$corner; \
		( $(call check_result,clock tree,$(CHECKS_OUT)/clock_tree_$$corner.log,$$status) ) | tail -2 || exit 1; \
	done

# INTERRUPT ORDER
# The interrupt level's path to its first synchronizer flop against its
# bound of half a clk period, and its lead over the acknowledge at the
# apb_clk side, at SS, TT and FF. The aperture covers setup and hold of the
# first flops, which reach 95 ps together in the scan flops' SS tables.
IRQ_APERTURE_PS := 100

irq-order: $(call after,final)
	@mkdir -p $(CHECKS_OUT)
	@failed=0; \
	for corner in SS TT FF; do \
		status=0; \
		CHECK_LEF='$(LEF_FILES)' CHECK_LIBERTY="$$(echo '$(SLOW_LIBERTY)' | sed "s/_SS_/_$${corner}_/g")" CHECK_TOP=$(TOP) \
		CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC='$(CONSTRAINTS)/func.sdc $(FLOW_SDC)' \
		CHECK_CORNER=$$corner IRQ_APERTURE_PS=$(IRQ_APERTURE_PS) \
			$(call layout_script,checks/irq_order.tcl,$(CHECKS_OUT)/irq_order_$$corner.log) || status=$$?; \
		( $(call check_result,irq order,$(CHECKS_OUT)/irq_order_$$corner.log,$$status) ) || failed=1; \
	done; \
	exit $$failed

# VT SHARE
vt-share: $(call after,final)
	@python3 checks/vt_share.py $(FINAL_NETLIST) $(SLVT_LIMIT_PCT)

# BROADCAST PINS AND SEAM
# West and east broadcast pins in the final layout and in the abstract, and
# the M6 and M8 straps at both edges. OTHER_ABSTRACT may name the abstract of
# another macro, OTHER_TOP, that must abut this one.
OTHER_ABSTRACT :=
OTHER_TOP      :=

broadcast-pins: $(call after,layout-views)
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	CHECK_LEF='$(LEF_FILES)' CHECK_TOP=$(TOP) CHECK_DEF=$(FINAL_DEF) CHECK_ABSTRACT=$(ABSTRACT) \
	$(if $(OTHER_ABSTRACT),CHECK_OTHER_ABSTRACT=$(OTHER_ABSTRACT) CHECK_OTHER_TOP=$(OTHER_TOP)) \
		$(call layout_script,checks/broadcast_pins.tcl,$(CHECKS_OUT)/broadcast_pins.log) || status=$$?; \
	$(call check_result,broadcast pins,$(CHECKS_OUT)/broadcast_pins.log,$$status)

# ABSTRACT AGAINST ANOTHER MACRO'S
# A grade that takes another macro's place must have that macro's abstract,
# OTHER_ABSTRACT of OTHER_TOP, line for line but for the name.
abstract-match: $(call after,layout-views)
	@python3 checks/abstract_match.py $(ABSTRACT) $(TOP) '$(OTHER_ABSTRACT)' '$(OTHER_TOP)'

# ABUTTED INSTANCES
# Two copies side by side, timed flat across the seam at SS and FF. Either
# side may take another macro's routed netlist and SPEF.
WEST_TOP     = $(TOP)
WEST_NETLIST = $(FINAL_NETLIST)
WEST_SPEF    = $(FINAL_SPEF)
EAST_TOP     = $(TOP)
EAST_NETLIST = $(FINAL_NETLIST)
EAST_SPEF    = $(FINAL_SPEF)

abutted-timing: $(call after,final)
	@mkdir -p $(CHECKS_OUT)/abutted
	@status=0; \
	CHECK_LEF='$(LEF_FILES)' CHECK_LIBERTY='$(SLOW_LIBERTY)' CHECK_LIBERTY_FAST='$(call corner_liberty,FF)' \
	CHECK_NETLIST='$(sort $(WEST_NETLIST) $(EAST_NETLIST))' CHECK_WEST_TOP=$(WEST_TOP) CHECK_EAST_TOP=$(EAST_TOP) \
	CHECK_WEST_SPEF=$(WEST_SPEF) CHECK_EAST_SPEF=$(EAST_SPEF) CHECK_OUT=$(CHECKS_OUT)/abutted \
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
# corner, port by port, both with the views' SPEF. The reset ports are
# asynchronous and bounded by a maximum delay, which a timing model cannot
# hold, so they are listed apart.
liberty-agreement: $(call after,layout-views)
	@status=0; \
	for entry in $(VIEW_CORNERS); do \
		corner=$$(echo $$entry | cut -d: -f2); name=$${entry##*:}; \
		mkdir -p $(CHECKS_OUT)/liberty/$$corner; \
		for side in macro model; do \
			log=$(CHECKS_OUT)/liberty/$$corner/$$side.log; \
			CHECK_SIDE=$$side CHECK_LEF='$(LEF_FILES)' CHECK_TOP=$(TOP) \
			CHECK_LIBERTY="$$(echo '$(SLOW_LIBERTY)' | sed "s/_SS_/_$${corner}_/g")" \
			CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(VIEWS_SPEF) CHECK_VIEWS_SDC=$(VIEWS_SDC) \
			CHECK_ABSTRACT=$(ABSTRACT) CHECK_MODEL=$(call timing_model,$$name) \
			CHECK_CONSTANT_PORTS='scan_en test_mode' CHECK_OUT=$(CHECKS_OUT)/liberty/$$corner \
				$(call layout_script,checks/port_timing.tcl,$$log) \
			|| { tail -5 $$log; echo "liberty agreement: FAILED, $$corner $$side side did not run ($$log)"; exit 1; }; \
			if grep -E $(layout_gaps) $$log; then \
				echo "liberty agreement: FAILED, a name matched nothing ($$log)"; exit 1; fi; \
		done; \
	done; \
	python3 checks/liberty_agreement.py $(LIBERTY_LIMIT_PS) 'rst_n apb_rst_n' \
		$(foreach entry,$(VIEW_CORNERS),$(CHECKS_OUT)/liberty/$(word 2,$(subst :, ,$(entry))))

# VIEWS AGAINST SIGN-OFF
# A fresh session reads the SDC of each mode and corner with the views'
# netlist and SPEF and that corner's Liberty. Its worst setup and hold, over
# all paths and at the output ports, must lie within VIEWS_LIMIT_PS of the
# last sign-off run's at the same corner. A missing SDC fails, and so does a
# corner that sign-off times and the views leave out, or the reverse.
VIEWS_REPORT   ?= $(SIGNOFF_OUT)/full/report.json
VIEWS_LIMIT_PS := 1

views-check: $(call after,layout-views)
	@mkdir -p $(CHECKS_OUT)/views
	@rm -f $(CHECKS_OUT)/views/*.tsv
	@for entry in $(VIEW_CORNERS); do \
		corner=$$(echo $$entry | cut -d: -f2); name=$$(echo $$entry | cut -d: -f3); \
		for mode in $(VIEW_MODES); do \
			sdc=$(VIEWS)/$(TOP)_$${mode}_$$name.sdc; \
			test -s $$sdc || { echo "views timing: FAILED, no SDC for $$mode at $$corner ($$sdc)"; exit 1; }; \
		done; \
	done
	@for entry in $(VIEW_CORNERS); do \
		corner=$$(echo $$entry | cut -d: -f2); name=$$(echo $$entry | cut -d: -f3); \
		for mode in $(VIEW_MODES); do \
			sdc=$(VIEWS)/$(TOP)_$${mode}_$$name.sdc; \
			log=$(CHECKS_OUT)/views/$${mode}_$$corner.log; \
			CHECK_LEF='$(LEF_FILES)' CHECK_TOP=$(TOP) CHECK_NETLIST=$(VIEWS_NETLIST) \
			CHECK_LIBERTY="$$(echo '$(SLOW_LIBERTY)' | sed "s/_SS_/_$${corner}_/g")" \
			CHECK_SDC=$$sdc CHECK_SPEF=$(VIEWS_SPEF) CHECK_TIMING_SETTINGS=$(TIMING_SETTINGS) \
			CHECK_OUT=$(CHECKS_OUT)/views/$${mode}_$$corner.tsv \
				$(call layout_script,checks/views_timing.tcl,$$log) \
			|| { tail -5 $$log; echo "views timing: FAILED, the $$mode session at $$corner did not run ($$log)"; exit 1; }; \
			if grep -E $(layout_gaps) $$log; then \
				echo "views timing: FAILED, a name matched nothing ($$log)"; exit 1; fi; \
		done; \
	done
	@python3 checks/views_timing.py $(VIEWS_REPORT) $(VIEWS_LIMIT_PS) '$(VIEW_MODES)' '$(call corner_field,2)' \
		$(CHECKS_OUT)/views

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

scan-shift: $(call after,final) $(CELL_MODELS)
	@mkdir -p $(CHECKS_OUT)/scan
	@python3 checks/scan_chains.py $(FINAL_NETLIST) $(SCAN_CHAINS) $(CHECKS_OUT)/scan/chains.hex
	@status=0; \
	$(call simulate,scan_shift_tb,checks/scan_shift_tb.sv $(FINAL_NETLIST) $(CELL_MODELS) $(GATE_MODEL) $(SRAM_MODELS) \
		+chains=$(CHECKS_OUT)/scan/chains.hex,$(CHECKS_OUT)/scan/shift.log) || status=$$?; \
	$(call check_result,scan shift,$(CHECKS_OUT)/scan/shift.log,$$status)

# RESET IN FOUR STATES
# The same bench on the RTL and on the synthesized netlist.
reset-x: $(call after,synth) $(CELL_MODELS)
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

include checks/tracking.mk
