# THREE-LANE DERIVATIVE
# hawkhurst_sce_lanes3 is release 1.2 at LANES = 3. Its sources are a copy of
# the project with ECO 1's and ECO 2's patches and then those of
# lanes3/patches applied in name order. It is a layout of its own, built by
# the copy's Makefile, whose hashes stay in $(LANES3).
LANES3         := $(BUILD)/lanes3
LANES3_SRC     := $(LANES3)/src
LANES3_TOP     := hawkhurst_sce_lanes3
LANES3_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard lanes3/patches/*.patch))
LANES3_CONFIG  := signoff/hawkhurst_sce_lanes3.toml

# Stages of the copy's Makefile that the derivative runs by name
LANES3_STAGES := synth equivalence floorplan global-place place cts route eco final layout-views \
	equivalence-placed placed-check floorplan-check checks $(CHECKS)

.PHONY: lanes3-source lanes3-design $(LANES3_STAGES:%=lanes3-%) clean-lanes3

# SOURCES
lanes3-source:
	$(call stage,lanes3-source,$(ECO2_COPIED_FILES),$(LANES3_PATCHES),\
		rm -rf $(LANES3_SRC) && mkdir -p $(LANES3_SRC) && cp -r $(ECO2_COPIED) $(LANES3_SRC)/ && \
		for patch in $(LANES3_PATCHES); do \
			patch -p1 -s -F 0 --no-backup-if-mismatch -d $(LANES3_SRC) < $$patch \
				|| { echo "lanes3-source: $$patch does not apply"; exit 1; }; \
			echo "lanes3-source: applied $$patch"; \
		done && \
		cd $(LANES3_SRC) && python3 model/gen_cases.py > gen_cases.log && echo "lanes3-source: cases regenerated")

# DESIGN DESCRIPTION
LANES3_DESIGN_JSON := $(LANES3)/design.json

lanes3-design: lanes3-source
	@python3 eco/design_json.py $(LANES3_SRC)/design.json $(LANES3_SRC) $(LANES3_DESIGN_JSON)
	@echo "lanes3-design: $(LANES3_DESIGN_JSON) written from $(LANES3_SRC)/design.json"

# STAGES
# Each runs in the copy, on the copy's scripts and settings, into $(LANES3).
lanes3_make = $(MAKE) --no-print-directory -C $(LANES3_SRC) $(1) BUILD=$(abspath $(LANES3)) THREADS=$(THREADS)

$(LANES3_STAGES:%=lanes3-%): lanes3-%: lanes3-source
	@$(call lanes3_make,$*)

clean: clean-lanes3

clean-lanes3:
	rm -rf $(LANES3)
