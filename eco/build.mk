# FUNCTIONAL ECO
# The ECO's sources are a copy of the project with the patches of
# eco/patches applied in name order. Its netlist is synthesized from that copy
# by the copy's own synth rule, so the settings are those of the release, and
# its layout is an edit of the release's final database.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_COPIED  := Makefile design.json rtl tb tests model doc constraints flow checks tools signoff views eco eco2 lanes3 fast .ci
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f ! -name '*.pyc' ! -path '*/__pycache__/*' | sort)

.PHONY: eco-source eco-synth eco-layout eco-diff eco-edit eco-place eco-repair eco-route eco-post eco-final clean-eco

# SOURCES
eco-source:
	$(call stage,eco-source,$(ECO_COPIED_FILES),$(ECO_PATCHES),\
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_COPIED) $(ECO_SRC)/ && \
		for patch in $(ECO_PATCHES); do \
			patch -p1 -s -F 0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
				|| { echo "eco-source: $$patch does not apply"; exit 1; }; \
			echo "eco-source: applied $$patch"; \
		done && \
		cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log && echo "eco-source: cases regenerated")

# SYNTHESIS
# The copy's synth stage keeps its own hash in $(ECO)/hashes.
ECO_SYNTH   := $(ECO)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v

eco-synth: eco-source
	@$(MAKE) --no-print-directory -C $(ECO_SRC) synth BUILD=$(abspath $(ECO)) THREADS=$(THREADS) \
		SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)'

# LAYOUT
include tools/eco.mk

# The release's final database takes on the new netlist in stages, each with
# a database of its own: the edit of the netlist, placement of the new cells,
# repair, incremental routing and fill, the post-route stage of the flow, and
# the flow's own final stage and GDS merge.
ECO_START      := $(FLOW_RESULTS)/6_final.odb
ECO_DIFF       := $(ECO)/diff
ECO_PATCH      := $(ECO_DIFF)/patch.tsv
ECO_DB         := $(ECO)/db
ECO_FLOW_WORK  := $(abspath $(ECO)/flow)
ECO_RESULTS    := $(ECO_FLOW_WORK)/results/asap7/$(TOP)/base
ECO_FINAL      := $(ECO)/final
ECO_LOGS       := $(ECO)/logs
ECO_TCL        := flow/eco/common.tcl flow/eco/timing.tcl

# Settings of the timing sessions, as the post-route stage of the flow has them.
eco_timing = ECO_SLOW_LIBERTY='$(SLOW_LIBERTY)' ECO_FAST_LIBERTY='$(call corner_liberty,FF)' \
	ECO_DONT_USE='$(FLOW_DONT_USE)' ECO_RC=$(PLATFORM_DIR)/setRC.tcl ECO_SDC=$(FLOW_SDC) \
	ECO_SRAM_MARGIN=flow/cts_sram_margin.tcl \
	ECO_SIGNAL_LAYERS=$(call flow_setting,MIN_ROUTING_LAYER)-$(call flow_setting,MAX_ROUTING_LAYER) \
	ECO_CLOCK_LAYERS=$(call flow_setting,MIN_CLK_ROUTING_LAYER)-$(call flow_setting,MAX_ROUTING_LAYER)

# $(call eco_session,SCRIPT,NAME)
eco_session = $(call layout_script,$(1),$(ECO_LOGS)/$(2).log) || { tail -20 $(ECO_LOGS)/$(2).log; false; } && \
	{ grep -E '^eco [a-z]+:' $(ECO_LOGS)/$(2).log | grep -v 'shifts after' | tail -8; true; }

eco-layout: eco-final

# Changed, new and removed registers, SRAM inputs and outputs, and the patch
# that rebuilds their cones in the start's netlist. ABC's SAT sweeping proves
# each endpoint that the patch keeps and each net that it reuses.
ECO_PROVER := yosys-abc

eco-diff: eco-synth final
	$(call stage,eco-diff,$(NETLIST) $(ECO_NETLIST) $(FLOW_RESULTS)/6_final.v flow/eco/cones.py,$(SLOW_LIBERTY) $(ECO_PROVER),\
		command -v $(ECO_PROVER) > /dev/null || { echo "eco-diff: $(ECO_PROVER) is not installed"; exit 1; }; \
		rm -rf $(ECO_DIFF) && mkdir -p $(ECO_DIFF) && \
		ECO_PROVER=$(ECO_PROVER) python3 flow/eco/cones.py $(NETLIST) $(ECO_NETLIST) $(FLOW_RESULTS)/6_final.v --liberty $(SLOW_LIBERTY) \
			--patch $(ECO_PATCH) --report $(ECO_DIFF)/report.txt)

eco-edit: eco-diff
	$(call stage,eco-edit,$(ECO_START) $(ECO_PATCH) flow/eco/edit.tcl $(ECO_TCL),,\
		mkdir -p $(ECO_DB) $(ECO_LOGS) && ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH) ECO_START_CELLS=$(ECO_DB)/start_cells.txt \
		ECO_TOUCHED=$(ECO_DB)/1_edit.nets ECO_OUTPUT=$(ECO_DB)/1_edit.odb $(call eco_session,flow/eco/edit.tcl,1_edit))

eco-place: eco-edit
	$(call stage,eco-place,$(ECO_DB)/1_edit.odb flow/eco/place.tcl $(ECO_TCL) flow/config.mk,,\
		mkdir -p $(ECO_LOGS) && ECO_INPUT=$(ECO_DB)/1_edit.odb ECO_START_CELLS=$(ECO_DB)/start_cells.txt ECO_TOUCHED=$(ECO_DB)/2_place.nets \
		ECO_PLACE_DENSITY=$(call flow_setting,PLACE_DENSITY) \
		ECO_OUTPUT=$(ECO_DB)/2_place.odb $(call eco_session,flow/eco/place.tcl,2_place))

# The start's extracted parasitics time every net that the edit left alone.
eco-repair: eco-place
	$(call stage,eco-repair,$(ECO_DB)/2_place.odb $(ECO_DB)/1_edit.nets $(ECO_DB)/2_place.nets flow/eco/repair.tcl \
		flow/eco/spef_without.py $(ECO_TCL) $(FLOW_SDC) flow/config.mk flow/cts_sram_margin.tcl tools/eco.mk,,\
		python3 flow/eco/spef_without.py $(FLOW_RESULTS)/6_final.spef $(ECO_DB)/start_kept.spef \
			$(ECO_DB)/1_edit.nets $(ECO_DB)/2_place.nets && \
		mkdir -p $(ECO_LOGS) && ECO_INPUT=$(ECO_DB)/2_place.odb ECO_START_CELLS=$(ECO_DB)/start_cells.txt ECO_SPEF=$(ECO_DB)/start_kept.spef \
		ECO_TOUCHED_BEFORE='$(ECO_DB)/1_edit.nets $(ECO_DB)/2_place.nets' ECO_TOUCHED=$(ECO_DB)/3_repair.nets \
		ECO_REPAIR_OPTIONS='$(local_repair_options)' ECO_SETUP_MARGIN=$(call flow_setting,SETUP_SLACK_MARGIN) ECO_HOLD_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) \
		ECO_OUTPUT=$(ECO_DB)/3_repair.odb $(eco_timing) $(call eco_session,flow/eco/repair.tcl,3_repair))

eco-route: eco-repair
	$(call stage,eco-route,$(ECO_DB)/3_repair.odb $(ECO_DB)/3_repair.nets flow/eco/route.tcl $(ECO_TCL) flow/config.mk,,\
		mkdir -p $(ECO_LOGS) && ECO_INPUT=$(ECO_DB)/3_repair.odb ECO_START_CELLS=$(ECO_DB)/start_cells.txt \
		ECO_TOUCHED_BEFORE='$(ECO_DB)/1_edit.nets $(ECO_DB)/2_place.nets $(ECO_DB)/3_repair.nets' \
		ECO_DRC_REPORT=$(abspath $(ECO_DB))/4_route_drc.rpt ECO_OUTPUT=$(ECO_DB)/4_route.odb \
		$(eco_timing) $(call eco_session,flow/eco/route.tcl,4_route) && \
		grep -E '^\[INFO DRT-[0-9]+\] .*violation|Number of violations' $(ECO_LOGS)/4_route.log | tail -2)

# The project's own post-route stage, as make eco runs it on the release.
eco-post: eco-route
	$(call stage,eco-post,$(ECO_DB)/4_route.odb $(ECO_SCRIPT) flow/cts_sram_margin.tcl flow/config.mk $(FLOW_SDC),,\
		mkdir -p $(ECO_LOGS) && ECO_INPUT=$(ECO_DB)/4_route.odb ECO_OUTPUT=$(ECO_DB)/5_route.odb \
		ECO_SPEF=$(ECO_DB)/5_route.spef ECO_SDC=$(FLOW_SDC) ECO_SRAM_MARGIN=flow/cts_sram_margin.tcl \
		ECO_SLOW_LIBERTY='$(SLOW_LIBERTY)' ECO_FAST_LIBERTY='$(call corner_liberty,FF)' \
		ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_DONT_USE='$(FLOW_DONT_USE)' \
		ECO_SIGNAL_LAYERS=$(call flow_setting,MIN_ROUTING_LAYER)-$(call flow_setting,MAX_ROUTING_LAYER) \
		ECO_CLOCK_LAYERS=$(call flow_setting,MIN_CLK_ROUTING_LAYER)-$(call flow_setting,MAX_ROUTING_LAYER) \
		$(call eco_session,$(ECO_SCRIPT),5_post) && grep '^eco:' $(ECO_LOGS)/5_post.log | grep -v '^eco: \(added\|resized\|removed\) ')

# The flow's final stage and GDS merge, on a work folder of the ECO's own.
eco_flow = mkdir -p $(ECO_FLOW_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_FLOW_WORK) \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(1) > $(ECO_FLOW_WORK)/$(2).log 2>&1 || { tail -25 $(ECO_FLOW_WORK)/$(2).log; false; }

ECO_FINAL_FILES := $(addprefix $(ECO_FINAL)/$(TOP),.def .gds .odb .v .sdc)

eco-final: eco-post
	$(call stage,eco-final,$(ECO_DB)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_FILES) $(FINAL_HOOKS) \
		$(FLOW_RESULTS)/6_final.def flow/eco/changes.py,$(THREADS),\
		rm -rf $(ECO_FLOW_WORK) $(ECO_FINAL) && mkdir -p $(ECO_RESULTS) $(ECO_FINAL) && \
		cp $(ECO_DB)/5_route.odb $(ECO_RESULTS)/5_route.odb && cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
		$(call eco_flow,do-finish do-gds,final) && \
		for suffix in def gds odb v sdc spef; do cp $(ECO_RESULTS)/6_final.$$suffix $(ECO_FINAL)/$(TOP).$$suffix || exit 1; done && \
		python3 flow/eco/changes.py $(FLOW_RESULTS)/6_final.def $(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/changes.txt)

clean: clean-eco

clean-eco:
	rm -rf $(ECO) $(HASHES)/eco-*
