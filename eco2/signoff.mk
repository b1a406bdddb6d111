# ECO 2 FILES
# What ECO 2's build leaves in build/eco2 (eco2/build.mk), judged as ECO 1's
# files are (eco/signoff.mk).
ECO2_CONFIG        := signoff/hawkhurst_sce_eco2.toml
ECO2_SYNTH_NETLIST := $(ECO2)/synth/$(TOP).v
ECO2_LAYOUT        := $(ECO2)/final/$(TOP)
ECO2_DESIGN_JSON   := $(ECO2)/design.json
ECO2_SIGNOFF_OUT   := $(SIGNOFF_OUT)/eco2

.PHONY: eco2-design eco2-views eco2-views-write eco2-abstract eco2-tracking-cases eco2-checks eco2-bench eco2-signoff \
	eco2-equivalence eco2-rtl-equivalence eco2-picture

# DESIGN DESCRIPTION
eco2-design: eco2-source
	@python3 eco/design_json.py $(ECO2_SRC)/design.json $(ECO2_SRC) $(ECO2_DESIGN_JSON)
	@echo "eco2-design: $(ECO2_DESIGN_JSON) written from $(ECO2_SRC)/design.json"

# VIEWS
ECO2_VIEWS      := $(BUILD)/views_eco2
ECO2_VIEWS_WORK := $(BUILD)/views_eco2_work

ECO2_VIEW_VARIABLES = VIEWS_LAYOUT=$(ECO2_LAYOUT) VIEWS=$(ECO2_VIEWS) VIEWS_WORK=$(ECO2_VIEWS_WORK) \
	FLOW_WORK=$(CURDIR)/$(ECO2_VIEWS_WORK)/flow CONSTRAINTS=$(ECO2_SRC)/constraints

views: eco2-views

eco2-views: eco2-layout
	@$(MAKE) --no-print-directory eco2-views-write $(ECO2_VIEW_VARIABLES)

eco2-views-write:
	$(call stage,eco2-views,$(VIEW_INPUTS) eco2/signoff.mk,$(VIEW_SETTINGS),$(write_views))

# PROJECT CHECKS ON ECO 2
# As for ECO 1: the release's checks on ECO 2's files, the floorplan sized
# against the release netlist that it was made for, and ECO 2's own abstract
# comparison and tracking cases.
ECO2_CHECKS_OUT := $(BUILD)/checks_eco2
ECO2_CHECKS     := $(CHECKS) floorplan-check $(ECO_OWN_CHECKS)

ECO2_CHECK_VARIABLES = $(ECO2_VIEW_VARIABLES) DESIGN_JSON=$(ECO2_DESIGN_JSON) NETLIST=$(ECO2_SYNTH_NETLIST) \
	FINAL_NETLIST=$(ECO2_LAYOUT).v FINAL_DEF=$(ECO2_LAYOUT).def FINAL_SPEF=$(ECO2_LAYOUT).spef \
	PLACED_DB=$(ECO2_LAYOUT).odb FLOORPLAN_NETLIST=$(NETLIST) \
	FLOORPLAN_LOG=$(ECO2_CHECKS_OUT)/floorplan_check.log CHECKS_OUT=$(ECO2_CHECKS_OUT) \
	VIEWS_REPORT=$(ECO2_SIGNOFF_OUT)/full/report.json AS_BUILT=1

.PHONY: $(ECO2_CHECKS:%=eco2-%)

$(filter-out $(ECO_OWN_CHECKS:%=eco2-%),$(ECO2_CHECKS:%=eco2-%)): eco2-%:
	@$(MAKE) --no-print-directory $* $(ECO2_CHECK_VARIABLES)

eco2-abstract:
	@cmp -s $(ECO2_VIEWS)/$(TOP).lef views/$(TOP).lef \
		&& echo "abstract: $(ECO2_VIEWS)/$(TOP).lef equals views/$(TOP).lef" \
		|| { echo "abstract: FAILED, $(ECO2_VIEWS)/$(TOP).lef differs from views/$(TOP).lef or is missing"; exit 1; }

eco2-tracking-cases:
	@$(MAKE) --no-print-directory tracking-cases TRACKING_SOURCE=$(ECO2_SRC) TRACKING_OUT=$(BUILD)/tracking/eco2

eco2-checks: $(call after,eco2-views eco2-design)
	@status=0; \
	for check in $(ECO2_CHECKS); do \
		echo "eco2-checks: $$check"; \
		$(MAKE) --no-print-directory eco2-$$check || status=1; \
	done; \
	exit $$status

# EQUIVALENCE
# The copy's own equivalence run proves ECO 2's synthesized netlist equal to
# its patched RTL, as the release's run does for the release.
eco2-equivalence: eco2-synth
	@$(MAKE) --no-print-directory -C $(ECO2_SRC) equivalence BUILD=$(abspath $(ECO2)) THREADS=$(THREADS) \
		SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)'

# RTL AGAINST RELEASE 1.1
# ECO 2's patched RTL against ECO 1's, at every output and every pin of the
# SRAM wrappers, and each SRAM wrapper against ECO 1's with the SRAM's model
# read as logic (eco2/README.rst). ECO2_RTL_CANDIDATE may name another copy
# of ECO 2's sources, which is then checked in place of build/eco2/src.
ECO2_RTL_CANDIDATE ?= $(ECO2_SRC)
ECO2_RTL_WRAPPERS  := sce_sram_capture tb/macros/fakeram_256x64.v sce_sram_bank tb/macros/fakeram7_256x32.v \
	sce_sram_state tb/macros/fakeregfile_64x64.v
ECO2_RTL_FILES      = $(foreach source,$(ECO_SRC) $(ECO2_RTL_CANDIDATE),$(source)/design.json $(source)/rtl/*.sv $(source)/tb/macros/*.v)

eco2-rtl-equivalence: eco-source eco2-source
	$(call stage,eco2-rtl-equivalence,$(ECO2_RTL_FILES) tools/rtl_equivalence.tcl tools/tools.mk,\
		$(abspath $(ECO2_RTL_CANDIDATE)) $(ECO2_RTL_WRAPPERS) $(SYNTH_PARAMETERS),\
		$(call prove_rtl,$(ECO2)/rtl_equivalence,$(ECO_SRC),$(ECO2_RTL_CANDIDATE),$(ECO2_RTL_WRAPPERS)))

# PICTURE
eco2-picture:
	@$(call require,$(ECO2_LAYOUT).def,eco2-picture)
	@python3 flow/picture.py floorplan $(ECO2_LAYOUT).def doc/layout_eco2.png --lef $(LEF_FILES) --mark $(ECO2)/final/changes.txt
	@echo "eco2-picture: doc/layout_eco2.png written from $(ECO2_LAYOUT).def"

# SIGN-OFF
eco2-bench: eco2-design
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO2_SIGNOFF_OUT)/bench -j $(THREADS) \
		|| { echo "eco2-bench: FAILED ($(ECO2_SIGNOFF_OUT)/bench)"; exit 1; }

eco2-signoff: eco2-views eco2-design
	@status=0; start=$$(date +%s); \
	signoff run $(ECO2_CONFIG) --out $(ECO2_SIGNOFF_OUT)/full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	echo "eco2-signoff: sign-off command done in $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	$(MAKE) --no-print-directory eco2-checks AS_BUILT=1 || status=1; \
	echo "eco2-signoff: project checks on ECO 2 done in $$(( $$(date +%s) - start )) s"; \
	exit $$status

clean: clean-eco2-signoff

.PHONY: clean-eco2-signoff
clean-eco2-signoff:
	rm -rf $(ECO2_VIEWS) $(ECO2_VIEWS_WORK) $(ECO2_CHECKS_OUT) $(ECO2_SIGNOFF_OUT) $(ECO2_DESIGN_JSON)
