# THREE-LANE DERIVATIVE
# hawkhurst_sce_lanes3 is hawkhurst_sce at LANES = 3. Its sources are
# hawkhurst_sce's copy with the patches of lanes3/patches applied after the
# others. It is a layout of its own, built by the copy's Makefile, whose
# hashes stay in $(LANES3).
LANES3         := $(BUILD)/lanes3
LANES3_SRC     := $(LANES3)/src
LANES3_TOP     := hawkhurst_sce_lanes3
LANES3_PATCHES := $(SOURCE_PATCHES) $(sort $(wildcard lanes3/patches/*.patch))
LANES3_CONFIG  := signoff/hawkhurst_sce_lanes3.toml

# Stages of the copy's Makefile that the derivative runs by name
LANES3_STAGES := synth equivalence floorplan global-place place cts route eco final layout-views \
	equivalence-placed placed-check floorplan-check placed-script $(CHECKS)

.PHONY: lanes3-source lanes3-design $(LANES3_STAGES:%=lanes3-%) lanes3-early lanes3-bench lanes3-checks lanes3-signoff \
	lanes3-picture lanes3-broadcast-pins-release $(LANES3_PAIRS:%=lanes3-abutted-%) clean-lanes3

# SOURCES
lanes3-source:
	$(call stage,lanes3-source,$(COPIED_FILES),$(LANES3_PATCHES),$(call copy_sources,lanes3-source,$(LANES3_SRC),$(LANES3_PATCHES)))

# DESIGN DESCRIPTION
LANES3_DESIGN_JSON := $(LANES3)/design.json

lanes3-design: lanes3-source
	@python3 signoff/design_json.py $(LANES3_SRC)/design.json $(LANES3_SRC) $(LANES3_DESIGN_JSON)
	@echo "lanes3-design: $(LANES3_DESIGN_JSON) written from $(LANES3_SRC)/design.json"

# STAGES
# Each runs in the copy, on the copy's scripts and settings, into $(LANES3).
# With AS_BUILT=1 the copy is taken as it stands, as a fault's test needs.
lanes3_make = $(MAKE) --no-print-directory -C $(LANES3_SRC) $(1) BUILD=$(abspath $(LANES3)) THREADS=$(THREADS)

$(LANES3_STAGES:%=lanes3-%): lanes3-%: $(call after,lanes3-source)
	@$(call lanes3_make,$*)

# PLACED CHECKS AND EARLY SIGN-OFF
LANES3_RESULTS    := $(LANES3)/flow/results/asap7/$(LANES3_TOP)/base
LANES3_SIGNOFF    := $(LANES3)/signoff

lanes3-early: lanes3-global-place lanes3-design
	signoff run $(LANES3_CONFIG) --early $(LANES3_RESULTS)/3_3_place_gp.odb.def --out $(LANES3_SIGNOFF)/early -j $(THREADS) \
		|| { echo "lanes3-early: FAILED ($(LANES3_SIGNOFF)/early)"; exit 1; }

# BENCH
lanes3-bench: lanes3-design
	signoff run $(LANES3_CONFIG) --only lock,design,bench,coverage,mutants --out $(LANES3_SIGNOFF)/bench -j $(THREADS) \
		|| { echo "lanes3-bench: FAILED ($(LANES3_SIGNOFF)/bench)"; exit 1; }

# PROJECT CHECKS
# The copy's own checks on its layout, and those that pair the derivative
# with hawkhurst_sce's layout: the broadcast pins against that macro's
# abstract, and the seam with either macro on the west.
RELEASE_LAYOUT := $(abspath $(SCE_RESULTS))/6_final
LANES3_PAIRS   := release-west release-east

lanes3-broadcast-pins-release:
	@$(call lanes3_make,broadcast-pins AS_BUILT=1 OTHER_ABSTRACT=$(abspath views/$(TOP).lef) OTHER_TOP=$(TOP) \
		CHECKS_OUT=$(abspath $(LANES3))/checks/release)

lanes3-abutted-release-west:
	@$(call lanes3_make,abutted-timing AS_BUILT=1 WEST_TOP=$(TOP) WEST_NETLIST=$(RELEASE_LAYOUT).v WEST_SPEF=$(RELEASE_LAYOUT).spef \
		CHECKS_OUT=$(abspath $(LANES3))/checks/release_west)

lanes3-abutted-release-east:
	@$(call lanes3_make,abutted-timing AS_BUILT=1 EAST_TOP=$(TOP) EAST_NETLIST=$(RELEASE_LAYOUT).v EAST_SPEF=$(RELEASE_LAYOUT).spef \
		CHECKS_OUT=$(abspath $(LANES3))/checks/release_east)

LANES3_CHECKS := $(CHECKS) floorplan-check broadcast-pins-release abutted-release-west abutted-release-east

lanes3-checks:
	@status=0; \
	for check in $(LANES3_CHECKS); do \
		echo "lanes3-checks: $$check"; \
		case $$check in \
			*release*) $(MAKE) --no-print-directory lanes3-$$check || status=1 ;; \
			*) $(call lanes3_make,$$check AS_BUILT=1 PLACED_DB=$(abspath $(LANES3_RESULTS))/6_final.odb \
				FLOORPLAN_NETLIST=$(abspath $(LANES3))/synth/$(LANES3_TOP).v) || status=1 ;; \
		esac; \
	done; \
	exit $$status

# SIGN-OFF
lanes3-signoff: lanes3-layout-views lanes3-design
	@status=0; start=$$(date +%s); \
	signoff run $(LANES3_CONFIG) --out $(LANES3_SIGNOFF)/full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	echo "lanes3-signoff: sign-off command done in $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	$(MAKE) --no-print-directory lanes3-checks || status=1; \
	echo "lanes3-signoff: project checks on the derivative done in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# PICTURE
lanes3-picture:
	@$(call require,$(LANES3_RESULTS)/6_final.def,lanes3-picture)
	@python3 flow/picture.py floorplan $(LANES3_RESULTS)/6_final.def doc/layout_lanes3.png --lef $(LEF_FILES)
	@echo "lanes3-picture: doc/layout_lanes3.png written from $(LANES3_RESULTS)/6_final.def"

clean: clean-lanes3

clean-lanes3:
	rm -rf $(LANES3)
