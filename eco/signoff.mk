# ECO FILES
# What the ECO's build leaves in build/eco (eco/build.mk): the patched copy
# of the project, its synthesized netlist and the final layout.
ECO_CONFIG        := signoff/hawkhurst_sce_eco1.toml
ECO_COPY          := $(BUILD)/eco/src
ECO_SYNTH_NETLIST := $(BUILD)/eco/synth/$(TOP).v
ECO_LAYOUT        := $(BUILD)/eco/final/$(TOP)
ECO_DESIGN_JSON   := $(BUILD)/eco/design.json
ECO_SIGNOFF_OUT   := $(SIGNOFF_OUT)/eco1

.PHONY: eco-design eco-views eco-views-write eco-abstract eco-tracking-cases eco-checks eco-bench eco-signoff

# DESIGN DESCRIPTION
# The copy's design.json with its paths taken from the project's root, where
# the sign-off command runs. It is written every time, since it takes no
# time and the copy may have been rebuilt under it.
eco-design: eco-source
	@python3 eco/design_json.py $(ECO_COPY)/design.json $(ECO_COPY) $(ECO_DESIGN_JSON)
	@echo "eco-design: $(ECO_DESIGN_JSON) written from $(ECO_COPY)/design.json"

# VIEWS
# The release's recipe, run in a second make on the ECO's layout and the
# copy's constraints. The abstract and timing models are written by the flow
# in a work folder of their own.
ECO_VIEWS      := $(BUILD)/views_eco1
ECO_VIEWS_WORK := $(BUILD)/views_eco1_work

ECO_VIEW_VARIABLES = VIEWS_LAYOUT=$(ECO_LAYOUT) VIEWS=$(ECO_VIEWS) VIEWS_WORK=$(ECO_VIEWS_WORK) \
	FLOW_WORK=$(CURDIR)/$(ECO_VIEWS_WORK)/flow CONSTRAINTS=$(ECO_COPY)/constraints

views: eco-views

eco-views: eco-layout
	@$(MAKE) --no-print-directory eco-views-write $(ECO_VIEW_VARIABLES)

eco-views-write:
	$(call stage,eco-views,$(VIEW_INPUTS) eco/signoff.mk,$(VIEW_SETTINGS),$(write_views))

# PROJECT CHECKS ON THE ECO
# Each check of the release runs in a second make that names the ECO's files.
# The tracking cases and the abstract comparison are the ECO's own. The ECO
# keeps the release's floorplan, so the floorplan check sizes it against the
# netlist it was made for, and judges the rest on the ECO's layout.
ECO_CHECKS_OUT := $(BUILD)/checks_eco1
ECO_OWN_CHECKS := abstract tracking-cases
ECO_CHECKS     := $(CHECKS) floorplan-check $(ECO_OWN_CHECKS)

ECO_CHECK_VARIABLES = $(ECO_VIEW_VARIABLES) DESIGN_JSON=$(ECO_DESIGN_JSON) NETLIST=$(ECO_SYNTH_NETLIST) \
	FINAL_NETLIST=$(ECO_LAYOUT).v FINAL_DEF=$(ECO_LAYOUT).def FINAL_SPEF=$(ECO_LAYOUT).spef \
	PLACED_DB=$(ECO_LAYOUT).odb FLOORPLAN_NETLIST=$(NETLIST) \
	FLOORPLAN_LOG=$(ECO_CHECKS_OUT)/floorplan_check.log CHECKS_OUT=$(ECO_CHECKS_OUT) \
	VIEWS_REPORT=$(ECO_SIGNOFF_OUT)/full/report.json AS_BUILT=1

.PHONY: $(ECO_CHECKS:%=eco-%)

$(filter-out $(ECO_OWN_CHECKS:%=eco-%),$(ECO_CHECKS:%=eco-%)): eco-%:
	@$(MAKE) --no-print-directory $* $(ECO_CHECK_VARIABLES)

# The ECO keeps the outline, the pins and the routing blockages, so its
# abstract must equal the release's.
eco-abstract:
	@cmp -s $(ECO_VIEWS)/$(TOP).lef views/$(TOP).lef \
		&& echo "abstract: $(ECO_VIEWS)/$(TOP).lef equals views/$(TOP).lef" \
		|| { echo "abstract: FAILED, $(ECO_VIEWS)/$(TOP).lef differs from views/$(TOP).lef or is missing"; exit 1; }

# The model's tracking cases and their 200,000 samples on the ECO's RTL
# (checks/tracking.mk).
eco-tracking-cases:
	@$(MAKE) --no-print-directory tracking-cases

# Every check runs, and the target fails at the end if one failed.
eco-checks: $(call after,eco-views eco-design)
	@status=0; \
	for check in $(ECO_CHECKS); do \
		echo "eco-checks: $$check"; \
		$(MAKE) --no-print-directory eco-$$check || status=1; \
	done; \
	exit $$status

# EQUIVALENCE
# The copy's own equivalence run proves the ECO's synthesized netlist equal
# to its patched RTL, as the release's run does for the release.
.PHONY: eco-equivalence
eco-equivalence: eco-synth
	@$(MAKE) --no-print-directory -C $(ECO_COPY) equivalence BUILD=$(abspath $(BUILD)/eco) THREADS=$(THREADS) \
		SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)'

# PICTURE
.PHONY: eco-picture
eco-picture:
	@$(call require,$(ECO_LAYOUT).def,eco-picture)
	@python3 flow/picture.py floorplan $(ECO_LAYOUT).def doc/layout_eco1.png --lef $(LEF_FILES)
	@echo "eco-picture: doc/layout_eco1.png written from $(ECO_LAYOUT).def"

# SIGN-OFF
# The testbench with its coverage and mutants on the patched sources, as CI
# runs it.
eco-bench: eco-design
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_SIGNOFF_OUT)/bench -j $(THREADS) \
		|| { echo "eco-bench: FAILED ($(ECO_SIGNOFF_OUT)/bench)"; exit 1; }

eco-signoff: eco-views eco-design
	@status=0; start=$$(date +%s); \
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT)/full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	echo "eco-signoff: sign-off command done in $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	$(MAKE) --no-print-directory eco-checks AS_BUILT=1 || status=1; \
	echo "eco-signoff: project checks on the ECO done in $$(( $$(date +%s) - start )) s"; \
	exit $$status

clean: clean-eco-signoff

.PHONY: clean-eco-signoff
clean-eco-signoff:
	rm -rf $(ECO_VIEWS) $(ECO_VIEWS_WORK) $(ECO_CHECKS_OUT) $(ECO_SIGNOFF_OUT) $(ECO_DESIGN_JSON)
