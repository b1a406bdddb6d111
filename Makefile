# PROJECT
TOP         := hawkhurst_sce
DESIGN_JSON := design.json
BUILD       := build
THREADS     := 8
CONFIG      := signoff/hawkhurst_sce.toml
FLOW_CONFIG := flow/config.mk

RTL_FILES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_JSON))
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files could be read from $(DESIGN_JSON))
endif

# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
SRAMS        := fakeram_256x64 fakeram7_256x32 fakeregfile_64x64

# Slow-corner Liberty, LVT ahead of SLVT and the SRAM views last
cell_liberty = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SLOW_LIBERTY := $(call cell_liberty,LVT) $(call cell_liberty,SLVT) $(SRAMS:%=$(LIB_DIR)/%.lib)

# Liberty of the standard cells and SRAMs at a corner (SS, TT or FF).
corner_liberty = $(subst _SS_,_$(1)_,$(SLOW_LIBERTY))

LEF_FILES    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef)

CONSTRAINTS := constraints
FLOW_SDC    := $(CONSTRAINTS)/hawkhurst_sce.sdc
MODE_SDC    := $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc

include tools/tools.mk

# CONTENT HASHES
# A stage runs again only when the hash of its inputs and settings differs
# from the one recorded when it last passed, so an edit restarts the build at
# the first stage that reads the edited file.
HASHES := $(BUILD)/hashes

# $(call stage,NAME,INPUT FILES,SETTINGS,COMMANDS)
define stage
@mkdir -p $(HASHES)
@sum=$$( { sha256sum $(2) && echo '$(3)'; } | sha256sum | cut -c1-64 ) || exit 1; \
	if [ "$$sum" = "$$(cat $(HASHES)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(HASHES)/$(1); \
		echo "$(1): running"; \
		start=$$(date +%s); \
		( $(4) ) || { echo "$(1): FAILED (logs in $(BUILD))"; exit 1; }; \
		echo $$sum > $(HASHES)/$(1); \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# $(call after,STAGES)
# The stages that a check brings up to date first. AS_BUILT=1 leaves them
# out, so that a check runs on the built files as they stand. A fault's test
# does this, because its copy of the build lacks the large files that the
# hashes read, and a copy in another folder hashes other path names.
after = $(if $(filter 1,$(AS_BUILT)),,$(1))

.DEFAULT_GOAL := all

SIGNOFF_FLAGS ?=

# Checks that a whole sign-off run makes side by side. Each holds a timing
# session of the whole layout, so this sets the run's memory, and no result.
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: all synth netlist-def floorplan place global-place cts route eco final views layout-views signoff \
	ci \
	equivalence equivalence-placed placed-check placed-paths floorplan-check placed-script bench early ci clean

all: final

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
NETLIST   := $(SYNTH_DIR)/$(TOP).v

# Top parameters as NAME=VALUE words, taken from the command line only
# (make synth SYNTH_PARAMETERS=LANES=3), so that they count in the stage hash.
# Empty, the RTL's own defaults hold.
SYNTH_PARAMETERS :=

# The late derate that synthesis times paths with, as a share (0.05 for 5%).
# Empty, it times them without one.
SYNTH_DERATE :=

synth:
	$(call stage,synth,$(DESIGN_JSON) $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk,$(THREADS) $(MAKEOVERRIDES) $(SYNTH_DERATE),\
		rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) && $(call synthesize,$(SYNTH_DIR)) && cat $(SYNTH_DIR)/units.txt)

equivalence: synth
	$(call stage,equivalence,$(NETLIST) $(DESIGN_JSON) $(RTL_FILES) tools/equivalence_job.tcl tools/tools.mk,,\
		$(call prove,$(BUILD)/equivalence/synth,$(abspath $(NETLIST)),$(abspath $(SYNTH_DIR))/stages))

# NETLIST AS A LAYOUT
# The synthesized netlist, linked and unplaced, as a DEF beside it. A fault's
# build copies it over the final DEF in its copy of the project, because the
# crossings and structure checks read only the layout's netlist, so such a
# fault needs no layout.
NETLIST_DEF := $(SYNTH_DIR)/$(TOP).def

netlist-def: synth
	$(call stage,netlist-def,$(NETLIST) tests/faults/netlist_def.tcl,,\
		NETLIST_LEF='$(LEF_FILES)' NETLIST_TOP=$(TOP) NETLIST_FILE=$(NETLIST) NETLIST_DEF=$(NETLIST_DEF) \
		$(call layout_script,tests/faults/netlist_def.tcl,$(SYNTH_DIR)/netlist_def.log) \
		|| { tail -20 $(SYNTH_DIR)/netlist_def.log; false; })

# LAYOUT
# The flow runs stage by stage from its do- targets, so that only the hashes
# above decide what is run again.
FLOW_WORK     := $(abspath $(BUILD))/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/$(TOP)/base
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
FLOW_FILES    := $(sort flow/config.mk $(FLOW_CONFIG)) $(FLOW_SDC)

# Hooks by the stage that sources them; the rest count for the floorplan.
PLACE_HOOKS := $(wildcard flow/scan_stitch.tcl flow/place_*.tcl)
CTS_HOOKS   := $(wildcard flow/cts_*.tcl)
ROUTE_HOOKS := $(wildcard flow/route_*.tcl flow/grt_*.tcl)
FINAL_HOOKS := $(wildcard flow/final_*.tcl)
ECO_SCRIPT  := flow/eco.tcl
FLOORPLAN_HOOKS := $(filter-out flow/check_% $(ECO_SCRIPT),$(filter-out $(PLACE_HOOKS) $(CTS_HOOKS) $(ROUTE_HOOKS) $(FINAL_HOOKS),\
	$(wildcard flow/*.tcl flow/*.cfg)))

# $(call flow,TARGETS,LOG)
# The flow's do- targets must run in the order given, so its make is held to
# one job even under a parallel make of this project (make ci).
flow = mkdir -p $(FLOW_WORK) && $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(1) > $(FLOW_WORK)/$(2).log 2>&1 || { tail -25 $(FLOW_WORK)/$(2).log; false; }

floorplan: synth
	$(call stage,floorplan,$(NETLIST) $(FLOW_FILES) $(FLOORPLAN_HOOKS),$(THREADS) $(MAKEOVERRIDES),\
		mkdir -p $(FLOW_RESULTS) && cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && \
		cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc && $(call flow,do-1_synth do-floorplan,floorplan))

global-place: floorplan
	$(call stage,global-place,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_FILES) $(PLACE_HOOKS),$(THREADS) $(MAKEOVERRIDES),\
		$(call flow,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,global-place) && \
		$(call flow,3_3_place_gp.odb.def 3_3_place_gp.odb.v,global-place-export))

place: global-place
	$(call stage,place,$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_FILES) $(PLACE_HOOKS),$(THREADS) $(MAKEOVERRIDES),\
		$(call flow,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,place))

cts: place
	$(call stage,cts,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_FILES) $(CTS_HOOKS),$(THREADS) $(MAKEOVERRIDES),\
		$(call flow,do-cts,cts))

route: cts
	$(call stage,route,$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_FILES) $(ROUTE_HOOKS),$(THREADS) $(MAKEOVERRIDES),\
		$(call flow,do-5_1_grt do-5_2_route do-5_3_fillcell,route))

# POST-ROUTE ECO
# Timing on extracted parasitics at SS and FF, setup and hold repair of what
# misses, and incremental routing of what changed. The routed database that
# the final stage reads is written here, unchanged when nothing misses.
ECO_INPUTS := $(FLOW_RESULTS)/5_3_fillcell.odb $(ECO_SCRIPT) flow/cts_sram_margin.tcl $(FLOW_FILES)
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' $(FLOW_CONFIG) flow/config.mk | head -1)

eco: route
	$(call stage,eco,$(ECO_INPUTS),$(THREADS) $(MAKEOVERRIDES),\
		ECO_INPUT=$(FLOW_RESULTS)/5_3_fillcell.odb ECO_OUTPUT=$(FLOW_RESULTS)/5_4_eco.odb \
		ECO_SPEF=$(FLOW_RESULTS)/5_4_eco.spef ECO_SDC=$(FLOW_SDC) ECO_SRAM_MARGIN=flow/cts_sram_margin.tcl \
		ECO_SLOW_LIBERTY='$(SLOW_LIBERTY)' ECO_FAST_LIBERTY='$(call corner_liberty,FF)' \
		ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_DONT_USE='$(FLOW_DONT_USE)' \
		ECO_SIGNAL_LAYERS=$(call flow_setting,MIN_ROUTING_LAYER)-$(call flow_setting,MAX_ROUTING_LAYER) \
		ECO_CLOCK_LAYERS=$(call flow_setting,MIN_CLK_ROUTING_LAYER)-$(call flow_setting,MAX_ROUTING_LAYER) \
		$(call layout_script,$(ECO_SCRIPT),$(FLOW_WORK)/eco.log) || { tail -20 $(FLOW_WORK)/eco.log; false; }; \
		grep '^eco:' $(FLOW_WORK)/eco.log | grep -v '^eco: \(added\|resized\|removed\) ' && \
		cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb && \
		cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc)

final: eco
	$(call stage,final,$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_FILES) $(FINAL_HOOKS),$(THREADS) $(MAKEOVERRIDES),\
		$(call flow,do-finish do-gds,final))

# PLACED CHECKS
PLACED_DEF     := $(FLOW_RESULTS)/3_3_place_gp.odb.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_3_place_gp.odb.v

placed-check: global-place
	@mkdir -p $(BUILD)/placed
	@status=0; \
	PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb SLOW_LIBERTY='$(SLOW_LIBERTY)' FLOW_SDC=$(FLOW_SDC) \
		$(call layout_script,.ci/placed_check.tcl,$(BUILD)/placed/check.log) || status=1; \
	grep -E '^placed check:|^Error' $(BUILD)/placed/check.log; \
	if grep -E $(layout_gaps) $(BUILD)/placed/check.log; then \
		echo "placed-check: a constraint names nothing or an endpoint is open"; status=1; fi; \
	if [ $$status != 0 ]; then echo "placed-check: FAILED ($(BUILD)/placed/check.log)"; exit 1; fi
	@echo "placed-check: passed"

# The check reads the netlist beside the database unless FLOORPLAN_NETLIST
# names another.
FLOORPLAN_CHECK   := flow/check_floorplan.tcl
PLACED_DB         := $(FLOW_RESULTS)/3_3_place_gp.odb
FLOORPLAN_NETLIST :=
FLOORPLAN_LOG     := $(BUILD)/placed/floorplan_check.log

floorplan-check: $(call after,global-place)
	@mkdir -p $(dir $(FLOORPLAN_LOG))
	@test -f $(FLOORPLAN_CHECK) || { echo "floorplan-check: FAILED, $(FLOORPLAN_CHECK) is missing"; exit 1; }
	@PLACED_DB=$(PLACED_DB) FLOW_CONFIG=$(FLOW_CONFIG) $(if $(FLOORPLAN_NETLIST),NETLIST=$(FLOORPLAN_NETLIST)) \
		$(call layout_script,$(FLOORPLAN_CHECK),$(FLOORPLAN_LOG)) \
		|| { tail -40 $(FLOORPLAN_LOG); echo "floorplan-check: FAILED ($(FLOORPLAN_LOG))"; exit 1; }
	@echo "floorplan-check: passed"

# Every endpoint within PLACED_MARGIN_PS of failing setup after global
# placement, with its logic depth, and a summary by unit, in each mode as
# sign-off times it, on the stitched netlist.
PLACED_MARGIN_PS := 150

placed-paths: $(call after,global-place)
	@mkdir -p $(BUILD)/placed
	@for mode in $(VIEW_MODES); do \
		PLACED_DB=$(PLACED_DB) SLOW_LIBERTY='$(SLOW_LIBERTY)' PLACED_SDC="$(CONSTRAINTS)/$$mode.sdc $(FLOW_SDC)" \
		PLACED_RC=$(PLATFORM_DIR)/setRC.tcl PLACED_MARGIN_PS=$(PLACED_MARGIN_PS) PLACED_PATHS=$(BUILD)/placed/paths_$$mode.tsv \
			$(call layout_script,checks/placed_paths.tcl,$(BUILD)/placed/paths_$$mode.log) \
			|| { tail -20 $(BUILD)/placed/paths_$$mode.log; echo "placed-paths: FAILED ($(BUILD)/placed/paths_$$mode.log)"; exit 1; }; \
		echo "placed-paths: $$mode"; \
		grep -E '^placed paths:|^worst slack|^tns' $(BUILD)/placed/paths_$$mode.log; \
		python3 checks/placed_paths.py $(BUILD)/placed/paths_$$mode.tsv $(PLACED_MARGIN_PS) --registers 25 || exit 1; \
	done

# A layout script run on the placed database as it stands, such as a fault
# test's damage: make placed-script SCRIPT=FILE
placed-script:
	@mkdir -p $(BUILD)/placed
	@test -f "$(SCRIPT)" || { echo "placed-script: FAILED, no script '$(SCRIPT)'"; exit 1; }
	@PLACED_DB=$(PLACED_DB) $(call layout_script,$(SCRIPT),$(BUILD)/placed/script.log) \
		|| { tail -20 $(BUILD)/placed/script.log; echo "placed-script: FAILED ($(BUILD)/placed/script.log)"; exit 1; }
	@echo "placed-script: $(SCRIPT) ran ($(BUILD)/placed/script.log)"

equivalence-placed: global-place synth
	$(call stage,equivalence-placed,$(PLACED_NETLIST) $(DESIGN_JSON) $(RTL_FILES) tools/equivalence_job.tcl tools/tools.mk,,\
		$(call prove,$(BUILD)/equivalence/placed,$(PLACED_NETLIST),$(abspath $(SYNTH_DIR))/stages))

# VIEWS
# The hand-off views of the final layout, in one folder. The intermediate
# files of their sessions stay in views_work. VIEWS_LAYOUT names the layout's
# files without their extension, so that another layout's views can be
# written by the same recipe.
VIEWS_LAYOUT  := $(FLOW_RESULTS)/6_final
VIEWS         := $(BUILD)/views
VIEWS_WORK    := $(BUILD)/views_work
VIEWS_SPEF    := $(VIEWS)/$(TOP).spef
VIEWS_NETLIST := $(VIEWS)/$(TOP).v
VIEW_MODES    := func shift

# Flow corner, sign-off corner and the name that the timing model and the
# corner's SDC files carry.
VIEW_CORNERS := slow:SS:ss_0p63v_100c typ:TT:tt_0p70v_25c fast:FF:ff_0p77v_0c
corner_field  = $(foreach entry,$(VIEW_CORNERS),$(word $(1),$(subst :, ,$(entry))))

# The SPEF is extracted by OpenROAD's extractor with the platform's rules
# and via resistances, as sign-off extracts it. The layout tool's own
# extraction gives about 10% more capacitance (tools/README.rst).
EXTRACTOR       := openroad
TIMING_SETTINGS := tools/timing_settings.tcl
VIEW_SCRIPTS    := flow/views/extract.tcl flow/views/clock_arrival.tcl flow/views/write_sdc.tcl \
	checks/load_design.tcl $(TIMING_SETTINGS)
VIEW_FILES      := $(addprefix $(VIEWS)/$(TOP),.gds .lef .v .spef _pins.cfg \
	$(foreach name,$(call corner_field,3),_$(name).lib $(VIEW_MODES:%=_%_$(name).sdc)))

view_spef = VIEWS_LEF='$(LEF_FILES)' VIEWS_LIBERTY='$(SLOW_LIBERTY)' VIEWS_DEF=$(VIEWS_LAYOUT).def \
	VIEWS_RC=$(PLATFORM_DIR)/setRC.tcl VIEWS_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEWS_OUT=$(VIEWS_SPEF) \
	$(EXTRACTOR) -no_splash -no_init -threads $(THREADS) -exit flow/views/extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 \
	&& test -s $(VIEWS_SPEF) || { tail -5 $(VIEWS_WORK)/extract.log; false; }

# Each corner's timing model is written in a session of its own, from the
# constraints without port drivers, so that the driver is not counted twice
# when the instance is timed in the modem. The models and the abstract lose
# the first line that the writer puts in and take one that names make views.
view_models = mkdir -p $(FLOW_RESULTS) && cp $(VIEWS_LAYOUT).odb $(FLOW_RESULTS)/7_views.odb && \
	cp $(VIEWS_SPEF) $(FLOW_RESULTS)/7_views.spef && \
	grep -v '^set_driving_cell' $(VIEWS_LAYOUT).sdc > $(FLOW_RESULTS)/7_views.sdc && \
	for entry in $(VIEW_CORNERS); do \
		flow_corner=$${entry%%:*}; corner=$$(echo $$entry | cut -d: -f2); name=$${entry\#\#*:}; \
		$(call flow,do-generate_abstract ABSTRACT_SOURCE=7_views CORNERS=$$flow_corner \
			'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)',views_$$flow_corner) && \
		{ echo "/* Written by make views from the final layout of $(TOP), at $$corner. */"; \
			sed '1{/generated-by/d;}' $(FLOW_RESULTS)/$(TOP)_$$flow_corner.lib; } > $(VIEWS)/$(TOP)_$$name.lib || exit 1; \
	done && \
	{ echo "\# Written by make views from the final layout of $(TOP)."; \
		sed '1{/generated-by/d;}' $(FLOW_RESULTS)/$(TOP).lef; } > $(VIEWS)/$(TOP).lef

# $(call view_arrival,CORNER,MODE)
# The clock arrival at the registers of the routed tree, with the mode's
# constraints written bare.
# OpenROAD's timer reads them, as sign-off does. With the layout tool's timer
# another register came out nearest the mean, 1.8 ps later at SS, and the
# output budgets stood 1.86 ps off sign-off's (run r03).
ARRIVAL_TIMER := openroad
view_arrival = VIEWS_LEF='$(LEF_FILES)' VIEWS_LIBERTY='$(call corner_liberty,$(1))' \
	VIEWS_DEF=$(VIEWS_LAYOUT).def VIEWS_SDC=$(VIEWS_WORK)/$(2)_bare.sdc VIEWS_SPEF=$(VIEWS_SPEF) \
	VIEWS_OUT=$(VIEWS_WORK)/$(2)_$(1).arrival \
	$(ARRIVAL_TIMER) -no_splash -no_init -threads $(THREADS) -exit flow/views/clock_arrival.tcl \
		> $(VIEWS_WORK)/$(2)_$(1).log 2>&1 \
	|| { tail -5 $(VIEWS_WORK)/$(2)_$(1).log; false; } && \
	if grep -E $(layout_gaps) $(VIEWS_WORK)/$(2)_$(1).log; then echo "views: a constraint names nothing"; false; fi

# One SDC for each mode and corner that needs no other file. The port
# budgets become numbers, from that corner's clock arrivals: the late arrival
# on -max and the early arrival on -min. A file therefore times setup and
# hold at its own corner only, as sign-off does in its session of that
# corner. The arrivals are those of the tree at every register, which the
# mode does not change, so they are read once per corner with the func
# constraints. In shift the clock gates' test enable is held at 1, and
# OpenROAD's timer then passes no edge to 3,412 registers, which sign-off's
# mean still counts (run r03).
view_sdc = tclsh flow/views/write_sdc.tcl $(VIEWS_WORK)/func_bare.sdc func $(CONSTRAINTS)/func.sdc $(FLOW_SDC) && \
	$(foreach corner,$(call corner_field,2),$(call view_arrival,$(corner),func) && ) \
	for entry in $(VIEW_CORNERS); do \
		corner=$$(echo $$entry | cut -d: -f2); name=$$(echo $$entry | cut -d: -f3); \
		for mode in $(VIEW_MODES); do \
			tclsh flow/views/write_sdc.tcl $(VIEWS)/$(TOP)_$${mode}_$$name.sdc $$mode $(CONSTRAINTS)/$$mode.sdc $(FLOW_SDC) \
				-arrivals $(VIEWS_WORK)/func_$$corner.arrival $$corner || exit 1; \
		done; \
	done

VIEW_INPUTS   = $(addprefix $(VIEWS_LAYOUT).,odb def v gds sdc) $(FLOW_SDC) $(MODE_SDC) \
	$(VIEW_SCRIPTS) flow/pins.cfg Makefile
VIEW_SETTINGS = $(THREADS) $(MAKEOVERRIDES) $(VIEW_CORNERS) $(VIEW_MODES)

write_views = rm -rf $(VIEWS) $(VIEWS_WORK) && mkdir -p $(VIEWS) $(VIEWS_WORK) && \
	$(view_spef) && $(view_models) && $(view_sdc) && \
	cp $(VIEWS_LAYOUT).v $(VIEWS_NETLIST) && cp $(VIEWS_LAYOUT).gds $(VIEWS)/$(TOP).gds && \
	cp flow/pins.cfg $(VIEWS)/$(TOP)_pins.cfg && \
	for file in $(VIEW_FILES); do test -s $$file || { echo "views: $$file was not written"; exit 1; }; done

views: layout-views

layout-views: final
	$(call stage,views,$(VIEW_INPUTS),$(VIEW_SETTINGS),$(write_views))

# SIGN-OFF
SIGNOFF_OUT := $(BUILD)/signoff

# THE THREE CONFIGURATIONS
# make signoff builds every layout and its views first, hawkhurst_sce, the
# derivative and the speed grade side by side. It then signs off
# hawkhurst_sce beside the derivative and then the speed grade, each run
# followed by its project checks, into a log of its own in
# $(SIGNOFF_OUT)/logs. Every configuration is judged whether or not another
# failed, and the target fails at the end if one did. Each sign-off run takes
# SIDE_JOBS checks at a time: a run of the derivative holds about 7 GB in the
# sign-off command itself and up to 2 GB in each timing session, so two runs
# of six fit 47 GB.
SIDE_JOBS      ?= 6
SIGNOFF_LOGS   := $(SIGNOFF_OUT)/logs
CONFIGURATIONS := sce lanes3 fast

.PHONY: $(CONFIGURATIONS:%=signoff-%) $(CONFIGURATIONS:%=signoff-layouts-%)

signoff-sce: sce-signoff

signoff-lanes3: lanes3-signoff

signoff-fast: fast-signoff

# $(call side_by_side,NAMES,TARGET PREFIX,ENVIRONMENT): one make for each
# name in the background, each into its own log, and the status of each.
# Settings such as SIGNOFF_JOBS go in the environment: a variable given on
# make's command line enters every stage's hash and would run the layouts
# again, in two makes at once.
side_by_side = pids=""; \
	for name in $(1); do \
		env $(3) $(MAKE) --no-print-directory $(2)$$name > $(SIGNOFF_LOGS)/$(2)$$name.log 2>&1 & \
		pids="$$pids $$name:$$!"; \
	done; \
	for entry in $$pids; do \
		name=$${entry%%:*}; \
		if wait $${entry\#\#*:}; then echo "signoff: $(2)$$name passed"; \
		else echo "signoff: $(2)$$name FAILED ($(SIGNOFF_LOGS)/$(2)$$name.log)"; status=1; fi; \
	done

signoff-layouts-sce:
	@$(MAKE) --no-print-directory sce-layout-views sce-design

signoff-layouts-lanes3:
	@$(MAKE) --no-print-directory lanes3-layout-views lanes3-design

signoff-layouts-fast:
	@$(MAKE) --no-print-directory fast-layout-views fast-design

signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.log; status=0; start=$$(date +%s); \
	$(call side_by_side,sce lanes3 fast,signoff-layouts-); \
	echo "signoff: layouts and views done in $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	[ $$status = 0 ] || exit 1; \
	$(call side_by_side,sce lanes3,signoff-,SIGNOFF_JOBS=$(SIDE_JOBS)); \
	$(call side_by_side,fast,signoff-,SIGNOFF_JOBS=$(SIDE_JOBS)); \
	echo "signoff: three configurations done in $$(( $$(date +%s) - start )) s"; \
	grep -h -E '^SIGNOFF ' $(CONFIGURATIONS:%=$(SIGNOFF_LOGS)/signoff-%.log) || { echo "signoff: a verdict is missing"; status=1; }; \
	exit $$status

# UNIT TESTS
# The functional ECO scripts (flow/eco) are outside the build, and so is their test.
UNIT_TESTS := $(filter-out tests/unit/eco_cones/run.sh,$(wildcard tests/unit/*/run.sh))

.PHONY: unit
unit:
	python3 -m pytest -q model
	@status=0; for test in $(UNIT_TESTS); do \
		bash $$test > $(BUILD)/unit_$$(basename $$(dirname $$test)).log 2>&1 \
			&& echo "unit $$(basename $$(dirname $$test)): passed" \
			|| { echo "unit $$(basename $$(dirname $$test)): FAILED"; status=1; }; \
	done; exit $$status

# CONTINUOUS INTEGRATION
# The steps of the layout lane, in order, and the sign-off bench, coverage and
# mutants of every configuration that CI holds. Another configuration's bench
# target is added to CI_BENCHES. Benches run side by side, so each must build
# its patched copy of the sources in a folder that no other bench rebuilds.
CI_LAYOUT  := sce-unit sce-global-place sce-placed-check sce-equivalence-placed sce-early sce-floorplan-check \
	lanes3-global-place lanes3-placed-check lanes3-equivalence-placed lanes3-early lanes3-floorplan-check \
	fast-global-place fast-placed-check fast-equivalence-placed fast-early fast-floorplan-check
CI_BENCHES := sce-bench lanes3-bench fast-bench

# The layout lane runs at THREADS, so that its synthesis and placement are
# those of the release's build, whose stage hashes count the thread count.
# The benches share no files with it and run beside it, all at once, with
# CI_BENCH_THREADS each: their model builds use one or two threads and their
# mutants every thread they are given.
CI_BENCH_THREADS ?= 3

# $(call ci_step,TARGET,THREADS)
ci_step = start=$$(date +%s); $(MAKE) --no-print-directory $(1) THREADS=$(2) \
	&& echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s with $(2) threads"

# $(call ci_wait,LATER,EARLIER)
# Each step of LATER waits for the step in the same place of EARLIER.
ci_wait = $(foreach pair,$(join $(1:%=ci-%:|),$(wordlist 1,$(words $(1)),$(2:%=ci-%))),$(eval $(pair)))

.PHONY: $(CI_LAYOUT:%=ci-%) $(CI_BENCHES:%=ci-%)

# A failing step stops the run, but the benches already running finish first.
# Each step's output is printed when it ends.
# The derivative's and the speed grade's layout steps and benches each read
# one copy of their sources, which are therefore written before they start.
ci: tools
	@$(MAKE) --no-print-directory sce-source lanes3-source fast-source
	@echo "ci: the layout lane at $(THREADS) threads, $(words $(CI_BENCHES)) benches beside it at $(CI_BENCH_THREADS) each"
	@$(MAKE) --no-print-directory --output-sync=recurse -j $$(( $(words $(CI_BENCHES)) + 1 )) \
		$(CI_LAYOUT:%=ci-%) $(CI_BENCHES:%=ci-%)
	@echo "ci: passed"

$(CI_LAYOUT:%=ci-%): ci-%:
	@$(call ci_step,$*,$(THREADS))

$(CI_BENCHES:%=ci-%): ci-%:
	@$(call ci_step,$*,$(CI_BENCH_THREADS))

# The layout lane runs one step at a time.
$(call ci_wait,$(wordlist 2,$(words $(CI_LAYOUT)),$(CI_LAYOUT)),$(CI_LAYOUT))

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/equivalence $(BUILD)/placed $(BUILD)/views $(BUILD)/views_work \
		$(BUILD)/signoff $(HASHES)

# PROJECT CHECKS
include checks/checks.mk

# PATCHED COPIES
# Every configuration is built from a copy of the project: release 1.0's
# sources with ECO 1's and ECO 2's patches and those of sce/patches
# (SOURCE_PATCHES), then its own, each in name order. doc/ already holds the
# current documents, so the patches' hunks for doc/ are left out.
COPIED         := Makefile design.json rtl tb tests model doc constraints flow checks tools signoff views sce lanes3 fast .ci
COPIED_FILES    = $(shell find $(COPIED) -type f ! -name '*.pyc' ! -path '*/__pycache__/*' | sort)
SOURCE_PATCHES := $(sort $(wildcard eco/patches/*.patch)) $(sort $(wildcard eco2/patches/*.patch)) \
	$(sort $(wildcard sce/patches/*.patch))

# $(call copy_sources,NAME,FOLDER,PATCHES)
copy_sources = rm -rf $(2) && mkdir -p $(2) && cp -r $(COPIED) $(2)/ && \
	for patch in $(3); do \
		awk '/^diff --git /{skip = ($$3 ~ /^a\/doc\//)} !skip' $$patch \
			| patch -p1 -s -F 0 --no-backup-if-mismatch -d $(2) || { echo "$(1): $$patch does not apply"; exit 1; }; \
		echo "$(1): applied $$patch"; \
	done && \
	cd $(2) && python3 model/gen_cases.py > gen_cases.log && echo "$(1): cases regenerated"

# HAWKHURST_SCE
include sce/build.mk

# THREE-LANE DERIVATIVE
include lanes3/build.mk

# SPEED GRADE
include fast/build.mk

# PICTURES AND LAYOUT REPORTS
# These read the build named by LAYOUT_BUILD (hawkhurst_sce's in this
# checkout by default) and write only into $(BUILD)/reports and doc/, so
# another build can be read in place: make excerpts LAYOUT_BUILD=/path/to/build
LAYOUT_BUILD   ?= $(BUILD)/sce
LAYOUT_RESULTS  = $(LAYOUT_BUILD)/flow/results/asap7/$(TOP)/base
SIGNOFF_RUN    ?= $(LAYOUT_BUILD)/signoff/full
REPORTS        := $(BUILD)/reports

# $(call require,FILES,NAME)
require = for file in $(1); do \
	test -r $$file || { echo "$(2): FAILED, $$file cannot be read"; exit 1; }; done

.PHONY: row-picture clock-sinks clock-picture congestion excerpts clean-reports

# A mixed row: hawkhurst_sce west of the derivative, abutted with their
# south edges aligned, as the chip may place them.
row-picture:
	@$(call require,$(SCE_RESULTS)/6_final.def $(LANES3_RESULTS)/6_final.def,row-picture)
	@python3 flow/picture.py row $(SCE_RESULTS)/6_final.def doc/layout_row.png --east $(LANES3_RESULTS)/6_final.def \
		--lef $(LEF_FILES) --width 640 --columns 4
	@echo "row-picture: doc/layout_row.png written from $(SCE_RESULTS)/6_final.def and $(LANES3_RESULTS)/6_final.def"

# CLOCK ARRIVALS
# Every clk sink with its arrival at SS, as the clock-tree check times it,
# and its place in the final layout.
clock-sinks:
	@mkdir -p $(REPORTS)
	@$(call require,$(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.spef,clock sinks)
	@status=0; \
	CHECK_LEF='$(LEF_FILES)' CHECK_LIBERTY='$(SLOW_LIBERTY)' CHECK_DEF=$(LAYOUT_RESULTS)/6_final.def \
	CHECK_SPEF=$(LAYOUT_RESULTS)/6_final.spef CHECK_SDC='$(CONSTRAINTS)/func.sdc $(FLOW_SDC)' \
	CHECK_CLOCK=clk CHECK_SINKS=$(REPORTS)/clock_sinks.tsv \
		$(call layout_script,checks/clock_sinks.tcl,$(REPORTS)/clock_sinks.log) || status=$$?; \
	[ $$status = 0 ] || tail -2 $(REPORTS)/clock_sinks.log; \
	$(call check_result,clock sinks,$(REPORTS)/clock_sinks.log,$$status)

clock-picture: clock-sinks
	@python3 flow/picture.py clock $(LAYOUT_RESULTS)/6_final.def doc/clock_tree.png --lef $(LEF_FILES) \
		--sinks $(REPORTS)/clock_sinks.tsv
	@echo "clock picture: doc/clock_tree.png written from $(REPORTS)/clock_sinks.tsv"

# GLOBAL-ROUTE CONGESTION
# The flow's own global route as saved with its database, and a new route of
# the clock-tree database that stops before the congestion rounds, which
# shows where demand first exceeds the tracks.
CONGESTION_ROUTED_DB ?= $(LAYOUT_RESULTS)/5_1_grt.odb
CONGESTION_PLACED_DB ?= $(LAYOUT_RESULTS)/4_cts.odb

# $(call congestion_run,NAME,DATABASE,ROUTES)
congestion_run = status=0; \
	CHECK_DB=$(2) CHECK_ROUTES=$(3) CHECK_REPORT=$(REPORTS)/congestion_$(1).rpt \
	CHECK_ROUTING_SETUP=$(PLATFORM_DIR)/fastroute.tcl \
	MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call flow_setting,MIN_CLK_ROUTING_LAYER) \
		$(call layout_script,checks/congestion.tcl,$(REPORTS)/congestion_$(1).log) || status=$$?; \
	[ $$status = 0 ] || tail -2 $(REPORTS)/congestion_$(1).log; \
	$(call check_result,congestion,$(REPORTS)/congestion_$(1).log,$$status)

congestion:
	@mkdir -p $(REPORTS)
	@$(call require,$(CONGESTION_ROUTED_DB) $(CONGESTION_PLACED_DB),congestion)
	@$(call congestion_run,routed,$(CONGESTION_ROUTED_DB),saved)
	@$(call congestion_run,first,$(CONGESTION_PLACED_DB),0)
	@echo "congestion: tables in $(REPORTS)/congestion_routed.rpt and $(REPORTS)/congestion_first.rpt"

# RUN-RECORD EXCERPTS
# The worst paths of the sign-off run, the clock sinks and the congestion
# summary, with a note of whether the run signed the layout that was read.
excerpts: clock-sinks congestion
	@python3 runs/excerpts.py $(SIGNOFF_RUN) $(CONFIG) $(REPORTS)/clock_sinks.tsv \
		$(REPORTS)/congestion_routed.rpt $(REPORTS)/congestion_first.rpt --layout $(LAYOUT_RESULTS)/6_final.def

clean: clean-reports

clean-reports:
	rm -rf $(REPORTS)
