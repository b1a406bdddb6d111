# PROJECT
TOP         := hawkhurst_sce
DESIGN_JSON := design.json
BUILD       := build
THREADS     := 8
CONFIG      := signoff/hawkhurst_sce.toml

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
LEF_FILES    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef)

FLOW_SDC  := constraints/hawkhurst_sce.sdc
MODE_SDC  := constraints/func.sdc constraints/shift.sdc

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
		( $(4) ) || { echo "$(1): FAILED (logs in $(BUILD))"; exit 1; }; \
		echo $$sum > $(HASHES)/$(1); \
		echo "$(1): done"; \
	fi
endef

.DEFAULT_GOAL := all

SIGNOFF_FLAGS ?=

.PHONY: bench-full
.PHONY: all synth netlist-def floorplan place global-place cts route final views signoff \
	equivalence equivalence-placed placed-check floorplan-check bench early ci clean

all: final

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
NETLIST   := $(SYNTH_DIR)/$(TOP).v

synth:
	$(call stage,synth,$(DESIGN_JSON) $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk,$(THREADS) $(MAKEOVERRIDES),\
		rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) && $(call synthesize,$(SYNTH_DIR)) && cat $(SYNTH_DIR)/units.txt)

equivalence: synth
	$(call stage,equivalence,$(NETLIST) $(DESIGN_JSON) $(RTL_FILES) tools/equivalence_job.tcl tools/tools.mk,,\
		$(call prove,$(BUILD)/equivalence/synth,$(CURDIR)/$(NETLIST),$(CURDIR)/$(SYNTH_DIR)/stages))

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
FLOW_WORK     := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/$(TOP)/base
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
FLOW_FILES    := flow/config.mk $(FLOW_SDC)

# Hooks by the stage that sources them; the rest count for the floorplan.
PLACE_HOOKS := $(wildcard flow/scan_stitch.tcl flow/place_*.tcl)
CTS_HOOKS   := $(wildcard flow/cts_*.tcl)
ROUTE_HOOKS := $(wildcard flow/route_*.tcl flow/grt_*.tcl)
FINAL_HOOKS := $(wildcard flow/final_*.tcl)
FLOORPLAN_HOOKS := $(filter-out flow/check_%,$(filter-out $(PLACE_HOOKS) $(CTS_HOOKS) $(ROUTE_HOOKS) $(FINAL_HOOKS),\
	$(wildcard flow/*.tcl flow/*.cfg)))

# $(call flow,TARGETS,LOG)
flow = mkdir -p $(FLOW_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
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
	$(call stage,cts,$(FLOW_RESULTS)/3_place.odb $(FLOW_FILES) $(CTS_HOOKS),$(THREADS) $(MAKEOVERRIDES),\
		$(call flow,do-cts,cts))

route: cts
	$(call stage,route,$(FLOW_RESULTS)/4_cts.odb $(FLOW_FILES) $(ROUTE_HOOKS),$(THREADS) $(MAKEOVERRIDES),\
		$(call flow,do-route,route))

final: route
	$(call stage,final,$(FLOW_RESULTS)/5_route.odb $(FLOW_FILES) $(FINAL_HOOKS),$(THREADS) $(MAKEOVERRIDES),\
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

FLOORPLAN_CHECK := flow/check_floorplan.tcl

floorplan-check: global-place
	@mkdir -p $(BUILD)/placed
	@test -f $(FLOORPLAN_CHECK) || { echo "floorplan-check: FAILED, $(FLOORPLAN_CHECK) is missing"; exit 1; }
	@PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOW_CONFIG=flow/config.mk \
		$(call layout_script,$(FLOORPLAN_CHECK),$(BUILD)/placed/floorplan_check.log) \
		|| { tail -40 $(BUILD)/placed/floorplan_check.log; echo "floorplan-check: FAILED ($(BUILD)/placed/floorplan_check.log)"; exit 1; }
	@echo "floorplan-check: passed"

equivalence-placed: global-place synth
	$(call stage,equivalence-placed,$(PLACED_NETLIST) $(DESIGN_JSON) $(RTL_FILES) tools/equivalence_job.tcl tools/tools.mk,,\
		$(call prove,$(BUILD)/equivalence/placed,$(PLACED_NETLIST),$(CURDIR)/$(SYNTH_DIR)/stages))

# VIEWS
# Each corner's timing view is written in a session of its own, from the
# constraints without port drivers, so that the driver is not counted twice
# when the instance is timed in the modem.
VIEWS := $(BUILD)/views

views: final
	$(call stage,views,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(FLOW_SDC),$(THREADS) $(MAKEOVERRIDES),\
		rm -rf $(VIEWS) && mkdir -p $(VIEWS) && \
		cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/7_views.odb && \
		cp $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/7_views.spef && \
		grep -v '^set_driving_cell' $(FLOW_RESULTS)/6_final.sdc > $(FLOW_RESULTS)/7_views.sdc && \
		for corner in slow typ fast; do \
			$(call flow,do-generate_abstract ABSTRACT_SOURCE=7_views CORNERS=$$corner \
				'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)',views_$$corner) && \
			mv $(FLOW_RESULTS)/$(TOP)_$$corner.lib $(VIEWS)/$(TOP)_$$corner.lib || exit 1; \
		done && \
		cp $(FLOW_RESULTS)/$(TOP).lef $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef \
			$(FLOW_RESULTS)/6_final.gds $(VIEWS)/ && cp $(FLOW_SDC) $(MODE_SDC) $(VIEWS)/)

# SIGN-OFF
SIGNOFF_OUT := $(BUILD)/signoff

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(THREADS) \
		|| { echo "bench: FAILED ($(SIGNOFF_OUT)/bench)"; exit 1; }

# The testbench with its coverage and mutants, as CI runs it.
bench-full:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench-full -j $(THREADS) \
		|| { echo "bench-full: FAILED ($(SIGNOFF_OUT)/bench-full)"; exit 1; }

early: global-place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early -j $(THREADS) \
		|| { echo "early: FAILED ($(SIGNOFF_OUT)/early)"; exit 1; }

signoff: final
	@status=0; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/full -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# UNIT TESTS
UNIT_TESTS := $(wildcard tests/unit/*/run.sh)

.PHONY: unit
unit:
	python3 -m pytest -q model
	@status=0; for test in $(UNIT_TESTS); do \
		bash $$test > $(BUILD)/unit_$$(basename $$(dirname $$test)).log 2>&1 \
			&& echo "unit $$(basename $$(dirname $$test)): passed" \
			|| { echo "unit $$(basename $$(dirname $$test)): FAILED"; status=1; }; \
	done; exit $$status

# CONTINUOUS INTEGRATION
# The steps run in this order, and the first that fails stops the run.
ci: tools
	$(MAKE) --no-print-directory unit
	$(MAKE) --no-print-directory bench-full
	$(MAKE) --no-print-directory global-place
	$(MAKE) --no-print-directory placed-check
	$(MAKE) --no-print-directory equivalence-placed
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory floorplan-check
	@echo "ci: passed"

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/equivalence $(BUILD)/placed $(BUILD)/views \
		$(BUILD)/signoff $(HASHES)

# PROJECT CHECKS
include checks/checks.mk
