# HAWKHURST_SCE
# The macro is laid out from a copy of the project with SOURCE_PATCHES
# applied, by the copy's Makefile, whose hashes stay in $(SCE).
SCE        := $(BUILD)/sce
SCE_SRC    := $(SCE)/src
SCE_CONFIG := signoff/hawkhurst_sce.toml

# Stages of the copy's Makefile that the macro runs by name
SCE_STAGES := unit synth netlist-def equivalence floorplan global-place place cts route eco final layout-views \
	equivalence-placed placed-check floorplan-check placed-script placed-paths tracking-cases $(CHECKS)

.PHONY: sce-source sce-design $(SCE_STAGES:%=sce-%) sce-early sce-bench sce-checks sce-signoff sce-picture clean-sce

# SOURCES
sce-source:
	$(call stage,sce-source,$(COPIED_FILES),$(SOURCE_PATCHES),$(call copy_sources,sce-source,$(SCE_SRC),$(SOURCE_PATCHES)))

# DESIGN DESCRIPTION
SCE_DESIGN_JSON := $(SCE)/design.json

sce-design: sce-source
	@python3 signoff/design_json.py $(SCE_SRC)/design.json $(SCE_SRC) $(SCE_DESIGN_JSON)
	@echo "sce-design: $(SCE_DESIGN_JSON) written from $(SCE_SRC)/design.json"

# STAGES
# Each runs in the copy, on the copy's scripts and settings, into $(SCE).
# With AS_BUILT=1 the copy is taken as it stands, as a fault's test needs.
sce_make = $(MAKE) --no-print-directory -C $(SCE_SRC) $(1) BUILD=$(abspath $(SCE)) THREADS=$(THREADS)

$(SCE_STAGES:%=sce-%): sce-%: $(call after,sce-source)
	@$(call sce_make,$*)

# PLACED CHECKS AND EARLY SIGN-OFF
SCE_RESULTS := $(SCE)/flow/results/asap7/$(TOP)/base
SCE_SIGNOFF := $(SCE)/signoff

sce-early: sce-global-place sce-design
	signoff run $(SCE_CONFIG) --early $(SCE_RESULTS)/3_3_place_gp.odb.def --out $(SCE_SIGNOFF)/early -j $(THREADS) \
		|| { echo "sce-early: FAILED ($(SCE_SIGNOFF)/early)"; exit 1; }

# BENCH
sce-bench: sce-design
	signoff run $(SCE_CONFIG) --only lock,design,bench,coverage,mutants --out $(SCE_SIGNOFF)/bench -j $(THREADS) \
		|| { echo "sce-bench: FAILED ($(SCE_SIGNOFF)/bench)"; exit 1; }

# PROJECT CHECKS
SCE_CHECKS := $(CHECKS) floorplan-check

sce-checks:
	@status=0; \
	for check in $(SCE_CHECKS); do \
		echo "sce-checks: $$check"; \
		$(call sce_make,$$check AS_BUILT=1 PLACED_DB=$(abspath $(SCE_RESULTS))/6_final.odb \
			FLOORPLAN_NETLIST=$(abspath $(SCE))/synth/$(TOP).v) || status=1; \
	done; \
	exit $$status

# SIGN-OFF
sce-signoff: sce-layout-views sce-design
	@status=0; start=$$(date +%s); \
	signoff run $(SCE_CONFIG) --out $(SCE_SIGNOFF)/full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	echo "sce-signoff: sign-off command done in $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	$(MAKE) --no-print-directory sce-checks || status=1; \
	echo "sce-signoff: project checks done in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# PICTURE
sce-picture:
	@$(call require,$(SCE_RESULTS)/6_final.def,sce-picture)
	@python3 flow/picture.py floorplan $(SCE_RESULTS)/6_final.def doc/layout.png --lef $(LEF_FILES)
	@echo "sce-picture: doc/layout.png written from $(SCE_RESULTS)/6_final.def"

clean: clean-sce

clean-sce:
	rm -rf $(SCE)
