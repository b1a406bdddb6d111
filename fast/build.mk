# SPEED GRADE
# hawkhurst_sce_fast is hawkhurst_sce's function at 1,228.8 MHz in
# hawkhurst_sce's outline and abstract. Its sources are hawkhurst_sce's copy
# with the patches of fast/patches applied after the others. It is a layout
# of its own, built by the copy's Makefile, whose hashes stay in $(FAST).
FAST         := $(BUILD)/fast
FAST_SRC     := $(FAST)/src
FAST_TOP     := hawkhurst_sce_fast
FAST_PATCHES := $(SOURCE_PATCHES) $(sort $(wildcard fast/patches/*.patch))
FAST_CONFIG  := signoff/hawkhurst_sce_fast.toml

# Stages of the copy's Makefile that the grade runs by name
FAST_STAGES := synth equivalence floorplan global-place place cts route eco final layout-views \
	equivalence-placed placed-check floorplan-check placed-script placed-paths $(CHECKS)

.PHONY: fast-source fast-design $(FAST_STAGES:%=fast-%) fast-early fast-bench fast-checks fast-signoff \
	fast-picture fast-broadcast-pins-release fast-abstract-release clean-fast

# SOURCES
fast-source:
	$(call stage,fast-source,$(COPIED_FILES),$(FAST_PATCHES),$(call copy_sources,fast-source,$(FAST_SRC),$(FAST_PATCHES)))

# DESIGN DESCRIPTION
FAST_DESIGN_JSON := $(FAST)/design.json

fast-design: fast-source
	@python3 signoff/design_json.py $(FAST_SRC)/design.json $(FAST_SRC) $(FAST_DESIGN_JSON)
	@echo "fast-design: $(FAST_DESIGN_JSON) written from $(FAST_SRC)/design.json"

# STAGES
# Each runs in the copy, on the copy's scripts and settings, into $(FAST).
# With AS_BUILT=1 the copy is taken as it stands, as a fault's test needs.
fast_make = $(MAKE) --no-print-directory -C $(FAST_SRC) $(1) BUILD=$(abspath $(FAST)) THREADS=$(THREADS)

$(FAST_STAGES:%=fast-%): fast-%: $(call after,fast-source)
	@$(call fast_make,$*)

# PLACED CHECKS AND EARLY SIGN-OFF
FAST_RESULTS := $(FAST)/flow/results/asap7/$(FAST_TOP)/base
FAST_SIGNOFF := $(FAST)/signoff

fast-early: fast-global-place fast-design
	signoff run $(FAST_CONFIG) --early $(FAST_RESULTS)/3_3_place_gp.odb.def --out $(FAST_SIGNOFF)/early -j $(THREADS) \
		|| { echo "fast-early: FAILED ($(FAST_SIGNOFF)/early)"; exit 1; }

# BENCH
fast-bench: fast-design
	signoff run $(FAST_CONFIG) --only lock,design,bench,coverage,mutants --out $(FAST_SIGNOFF)/bench -j $(THREADS) \
		|| { echo "fast-bench: FAILED ($(FAST_SIGNOFF)/bench)"; exit 1; }

# PROJECT CHECKS
# The copy's own checks on its layout (the abutted seam is two copies of the
# grade), and those that hold the grade to hawkhurst_sce's abstract: the
# broadcast pins and strap ends, and the whole abstract but for its name.
fast-broadcast-pins-release:
	@$(call fast_make,broadcast-pins AS_BUILT=1 OTHER_ABSTRACT=$(abspath views/$(TOP).lef) OTHER_TOP=$(TOP) \
		CHECKS_OUT=$(abspath $(FAST))/checks/release)

fast-abstract-release:
	@$(call fast_make,abstract-match AS_BUILT=1 OTHER_ABSTRACT=$(abspath views/$(TOP).lef) OTHER_TOP=$(TOP) \
		CHECKS_OUT=$(abspath $(FAST))/checks/release)

FAST_CHECKS := $(CHECKS) floorplan-check broadcast-pins-release abstract-release

fast-checks:
	@status=0; \
	for check in $(FAST_CHECKS); do \
		echo "fast-checks: $$check"; \
		case $$check in \
			*release*) $(MAKE) --no-print-directory fast-$$check || status=1 ;; \
			*) $(call fast_make,$$check AS_BUILT=1 PLACED_DB=$(abspath $(FAST_RESULTS))/6_final.odb \
				FLOORPLAN_NETLIST=$(abspath $(FAST))/synth/$(FAST_TOP).v) || status=1 ;; \
		esac; \
	done; \
	exit $$status

# SIGN-OFF
fast-signoff: fast-layout-views fast-design
	@status=0; start=$$(date +%s); \
	signoff run $(FAST_CONFIG) --out $(FAST_SIGNOFF)/full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	echo "fast-signoff: sign-off command done in $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	echo "fast-signoff: project checks on the speed grade done in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# PICTURE
fast-picture:
	@$(call require,$(FAST_RESULTS)/6_final.def,fast-picture)
	@python3 flow/picture.py floorplan $(FAST_RESULTS)/6_final.def doc/layout_fast.png --lef $(LEF_FILES)
	@echo "fast-picture: doc/layout_fast.png written from $(FAST_RESULTS)/6_final.def"

clean: clean-fast

clean-fast:
	rm -rf $(FAST)
