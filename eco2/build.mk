# POWER ECO
# ECO 2's sources are ECO 1's, with the patches of eco2/patches applied on top
# in name order. Its netlist is synthesized from that copy as ECO 1's is, and
# its layout is an edit of ECO 1's final database by the same stages.
ECO2         := $(BUILD)/eco2
ECO2_SRC     := $(ECO2)/src
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco2/patches/*.patch))
ECO2_COPIED  := $(ECO_COPIED)
ECO2_COPIED_FILES = $(shell find $(ECO2_COPIED) -type f ! -name '*.pyc' ! -path '*/__pycache__/*' | sort)

.PHONY: eco2-source eco2-synth eco2-layout eco2-diff eco2-edit eco2-place eco2-repair eco2-route eco2-post eco2-hold eco2-reroute eco2-post2 eco2-final \
	clean-eco2

# SOURCES
eco2-source:
	$(call stage,eco2-source,$(ECO2_COPIED_FILES),$(ECO2_PATCHES),\
		rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) && cp -r $(ECO2_COPIED) $(ECO2_SRC)/ && \
		for patch in $(ECO2_PATCHES); do \
			patch -p1 -s -F 0 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch \
				|| { echo "eco2-source: $$patch does not apply"; exit 1; }; \
			echo "eco2-source: applied $$patch"; \
		done && \
		cd $(ECO2_SRC) && python3 model/gen_cases.py > gen_cases.log && echo "eco2-source: cases regenerated")

# SYNTHESIS
ECO2_SYNTH   := $(ECO2)/synth
ECO2_NETLIST := $(ECO2_SYNTH)/$(TOP).v

eco2-synth: eco2-source
	@$(MAKE) --no-print-directory -C $(ECO2_SRC) synth BUILD=$(abspath $(ECO2)) THREADS=$(THREADS) \
		SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)'

# LAYOUT
# ECO 1's final database takes on the new netlist in the stages of ECO 1.
ECO2_START     := $(ECO_FINAL)/$(TOP).odb
ECO2_DIFF      := $(ECO2)/diff
ECO2_PATCH     := $(ECO2_DIFF)/patch.tsv
ECO2_DB        := $(ECO2)/db
ECO2_FLOW_WORK := $(abspath $(ECO2)/flow)
ECO2_RESULTS   := $(ECO2_FLOW_WORK)/results/asap7/$(TOP)/base
ECO2_FINAL     := $(ECO2)/final
ECO2_LOGS      := $(ECO2)/logs

# $(call eco2_session,SCRIPT,NAME)
eco2_session = $(call layout_script,$(1),$(ECO2_LOGS)/$(2).log) || { tail -20 $(ECO2_LOGS)/$(2).log; false; } && \
	{ grep -E '^eco [a-z]+:' $(ECO2_LOGS)/$(2).log | grep -v 'shifts after' | tail -8; true; }

eco2-layout: eco2-final

# ECO 1's layout holds cones that the sign-off equivalence has proved against
# the same RTL, so the proof of a kept endpoint may run longer than ECO 1's.
ECO2_PROOF_CONFLICTS := 20000
ECO2_CLOCK_PINS      := CLK clk rclk wclk
# Hold margin in ps, over the flow's target, of the paths that the ECO
# touches, in the hold stage (flow/eco/hold_target.tcl)
ECO2_HOLD_TOUCHED_MARGIN := 1

eco2-diff: eco2-synth eco-final
	$(call stage,eco2-diff,$(ECO_NETLIST) $(ECO2_NETLIST) $(ECO_FINAL)/$(TOP).v flow/eco/cones.py,$(SLOW_LIBERTY) $(ECO_PROVER) $(ECO2_PROOF_CONFLICTS) $(ECO2_CLOCK_PINS),\
		command -v $(ECO_PROVER) > /dev/null || { echo "eco2-diff: $(ECO_PROVER) is not installed"; exit 1; }; \
		rm -rf $(ECO2_DIFF) && mkdir -p $(ECO2_DIFF) && \
		ECO_PROVER=$(ECO_PROVER) ECO_PROOF_CONFLICTS=$(ECO2_PROOF_CONFLICTS) ECO_CLOCK_PINS='$(ECO2_CLOCK_PINS)' python3 flow/eco/cones.py $(ECO_NETLIST) $(ECO2_NETLIST) $(ECO_FINAL)/$(TOP).v \
			--liberty $(SLOW_LIBERTY) --patch $(ECO2_PATCH) --report $(ECO2_DIFF)/report.txt)

eco2-edit: eco2-diff
	$(call stage,eco2-edit,$(ECO2_START) $(ECO2_PATCH) flow/eco/edit.tcl $(ECO_TCL),,\
		mkdir -p $(ECO2_DB) $(ECO2_LOGS) && ECO_START=$(ECO2_START) ECO_PATCH=$(ECO2_PATCH) ECO_START_CELLS=$(ECO2_DB)/start_cells.txt \
		ECO_TOUCHED=$(ECO2_DB)/1_edit.nets ECO_OUTPUT=$(ECO2_DB)/1_edit.odb $(call eco2_session,flow/eco/edit.tcl,1_edit))

eco2-place: eco2-edit
	$(call stage,eco2-place,$(ECO2_DB)/1_edit.odb flow/eco/place.tcl $(ECO_TCL) flow/config.mk,,\
		mkdir -p $(ECO2_LOGS) && ECO_INPUT=$(ECO2_DB)/1_edit.odb ECO_START_CELLS=$(ECO2_DB)/start_cells.txt ECO_TOUCHED=$(ECO2_DB)/2_place.nets \
		ECO_PLACE_DENSITY=$(call flow_setting,PLACE_DENSITY) \
		ECO_OUTPUT=$(ECO2_DB)/2_place.odb $(call eco2_session,flow/eco/place.tcl,2_place))

# ECO 1's extracted parasitics time every net that the edit left alone.
eco2-repair: eco2-place
	$(call stage,eco2-repair,$(ECO2_DB)/2_place.odb $(ECO2_DB)/1_edit.nets $(ECO2_DB)/2_place.nets flow/eco/repair.tcl \
		flow/eco/spef_without.py $(ECO_TCL) $(FLOW_SDC) flow/config.mk flow/cts_sram_margin.tcl tools/eco.mk,,\
		python3 flow/eco/spef_without.py $(ECO_FINAL)/$(TOP).spef $(ECO2_DB)/start_kept.spef \
			$(ECO2_DB)/1_edit.nets $(ECO2_DB)/2_place.nets && \
		mkdir -p $(ECO2_LOGS) && ECO_INPUT=$(ECO2_DB)/2_place.odb ECO_START_CELLS=$(ECO2_DB)/start_cells.txt ECO_SPEF=$(ECO2_DB)/start_kept.spef \
		ECO_TOUCHED_BEFORE='$(ECO2_DB)/1_edit.nets $(ECO2_DB)/2_place.nets' ECO_TOUCHED=$(ECO2_DB)/3_repair.nets \
		ECO_REPAIR_OPTIONS='$(local_repair_options)' ECO_SETUP_MARGIN=$(call flow_setting,SETUP_SLACK_MARGIN) ECO_HOLD_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) \
		ECO_OUTPUT=$(ECO2_DB)/3_repair.odb $(eco_timing) $(call eco2_session,flow/eco/repair.tcl,3_repair))

eco2-route: eco2-repair
	$(call stage,eco2-route,$(ECO2_DB)/3_repair.odb $(ECO2_DB)/3_repair.nets flow/eco/route.tcl $(ECO_TCL) flow/config.mk,,\
		mkdir -p $(ECO2_LOGS) && ECO_INPUT=$(ECO2_DB)/3_repair.odb ECO_START_CELLS=$(ECO2_DB)/start_cells.txt \
		ECO_TOUCHED_BEFORE='$(ECO2_DB)/1_edit.nets $(ECO2_DB)/2_place.nets $(ECO2_DB)/3_repair.nets' \
		ECO_DRC_REPORT=$(abspath $(ECO2_DB))/4_route_drc.rpt ECO_OUTPUT=$(ECO2_DB)/4_route.odb \
		$(eco_timing) $(call eco2_session,flow/eco/route.tcl,4_route) && \
		grep -E '^\[INFO DRT-[0-9]+\] .*violation|Number of violations' $(ECO2_LOGS)/4_route.log | tail -2)

# $(call eco2_post,INPUT,OUTPUT,NAME): the project's own post-route stage
eco2_post = mkdir -p $(ECO2_LOGS) && ECO_INPUT=$(1).odb ECO_OUTPUT=$(2).odb \
	ECO_SPEF=$(2).spef ECO_SDC=$(FLOW_SDC) ECO_SRAM_MARGIN=flow/cts_sram_margin.tcl \
	ECO_SLOW_LIBERTY='$(SLOW_LIBERTY)' ECO_FAST_LIBERTY='$(call corner_liberty,FF)' \
	ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_DONT_USE='$(FLOW_DONT_USE)' \
	ECO_SIGNAL_LAYERS=$(call flow_setting,MIN_ROUTING_LAYER)-$(call flow_setting,MAX_ROUTING_LAYER) \
	ECO_CLOCK_LAYERS=$(call flow_setting,MIN_CLK_ROUTING_LAYER)-$(call flow_setting,MAX_ROUTING_LAYER) \
	$(call eco2_session,$(ECO_SCRIPT),$(3)) && grep '^eco:' $(ECO2_LOGS)/$(3).log | grep -v '^eco: \(added\|resized\|removed\) '

ECO2_POST_INPUTS := $(ECO_SCRIPT) flow/cts_sram_margin.tcl flow/config.mk $(FLOW_SDC)

eco2-post: eco2-route
	$(call stage,eco2-post,$(ECO2_DB)/4_route.odb $(ECO2_POST_INPUTS),,\
		$(call eco2_post,$(ECO2_DB)/4_route,$(ECO2_DB)/5_route,5_post))

# Scan hops that the routed layout leaves under the flow's hold target at FF,
# and paths clocked through a net that the edit built or changed under the
# target and ECO2_HOLD_TOUCHED_MARGIN, get a hold buffer each. Their nets are
# routed again and the post-route stage runs once more.
eco2-hold: eco2-post
	$(call stage,eco2-hold,$(ECO2_DB)/5_route.odb $(ECO2_DB)/5_route.spef $(ECO2_DB)/1_edit.nets flow/eco/hold_target.tcl \
		$(ECO_TCL) $(FLOW_SDC) flow/config.mk flow/cts_sram_margin.tcl,$(ECO2_HOLD_TOUCHED_MARGIN) $(ECO2_CLOCK_PINS),\
		mkdir -p $(ECO2_LOGS) && ECO_INPUT=$(ECO2_DB)/5_route.odb ECO_START_CELLS=$(ECO2_DB)/start_cells.txt \
		ECO_SPEF=$(ECO2_DB)/5_route.spef ECO_EDITED=$(ECO2_DB)/1_edit.nets ECO_TOUCHED=$(ECO2_DB)/6_hold.nets \
		ECO_HOLD_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) ECO_HOLD_TOUCHED_MARGIN=$(ECO2_HOLD_TOUCHED_MARGIN) \
		ECO_CLOCK_PINS='$(ECO2_CLOCK_PINS)' ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_L \
		ECO_OUTPUT=$(ECO2_DB)/6_hold.odb $(eco_timing) $(call eco2_session,flow/eco/hold_target.tcl,6_hold))

eco2-reroute: eco2-hold
	$(call stage,eco2-reroute,$(ECO2_DB)/6_hold.odb $(ECO2_DB)/6_hold.nets flow/eco/route.tcl $(ECO_TCL) flow/config.mk,,\
		mkdir -p $(ECO2_LOGS) && ECO_INPUT=$(ECO2_DB)/6_hold.odb ECO_START_CELLS=$(ECO2_DB)/start_cells.txt \
		ECO_TOUCHED_BEFORE='$(ECO2_DB)/6_hold.nets' \
		ECO_DRC_REPORT=$(abspath $(ECO2_DB))/7_route_drc.rpt ECO_OUTPUT=$(ECO2_DB)/7_route.odb \
		$(eco_timing) $(call eco2_session,flow/eco/route.tcl,7_route) && \
		grep -E '^\[INFO DRT-[0-9]+\] .*violation|Number of violations' $(ECO2_LOGS)/7_route.log | tail -2)

eco2-post2: eco2-reroute
	$(call stage,eco2-post2,$(ECO2_DB)/7_route.odb $(ECO2_POST_INPUTS),,\
		$(call eco2_post,$(ECO2_DB)/7_route,$(ECO2_DB)/8_route,8_post))

# The flow's final stage and GDS merge, on a work folder of ECO 2's own.
eco2_flow = mkdir -p $(ECO2_FLOW_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO2_FLOW_WORK) \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(1) > $(ECO2_FLOW_WORK)/$(2).log 2>&1 || { tail -25 $(ECO2_FLOW_WORK)/$(2).log; false; }

eco2-final: eco2-post2
	$(call stage,eco2-final,$(ECO2_DB)/8_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_FILES) $(FINAL_HOOKS) \
		$(ECO_FINAL)/$(TOP).def flow/eco/changes.py,$(THREADS),\
		rm -rf $(ECO2_FLOW_WORK) $(ECO2_FINAL) && mkdir -p $(ECO2_RESULTS) $(ECO2_FINAL) && \
		cp $(ECO2_DB)/8_route.odb $(ECO2_RESULTS)/5_route.odb && cp $(FLOW_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc && \
		$(call eco2_flow,do-finish do-gds,final) && \
		for suffix in def gds odb v sdc spef; do cp $(ECO2_RESULTS)/6_final.$$suffix $(ECO2_FINAL)/$(TOP).$$suffix || exit 1; done && \
		python3 flow/eco/changes.py $(ECO_FINAL)/$(TOP).def $(ECO2_FINAL)/$(TOP).def $(ECO2_FINAL)/changes.txt)

clean: clean-eco2

clean-eco2:
	rm -rf $(ECO2) $(HASHES)/eco2-*
