# FUNCTIONAL ECO
# The ECO's sources are a copy of the project with the patches of
# eco/patches applied in name order. Its netlist is synthesized from that copy
# by the copy's own synth rule, so the settings are those of the release, and
# its layout is an edit of the release's final database.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_COPIED  := Makefile design.json rtl tb tests model doc constraints flow checks tools signoff views eco
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f ! -name '*.pyc' ! -path '*/__pycache__/*' | sort)

.PHONY: eco-source eco-synth eco-layout eco-build

eco-build: eco-layout

# SOURCES
eco-source:
	$(call stage,eco-source,$(ECO_COPIED_FILES),$(ECO_PATCHES),\
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_COPIED) $(ECO_SRC)/ && \
		for patch in $(ECO_PATCHES); do \
			patch -p1 -s -F 0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
				|| { echo "eco-source: $$patch does not apply"; exit 1; }; \
			echo "eco-source: applied $$patch"; \
		done)

# SYNTHESIS
# The copy's synth stage keeps its own hash in $(ECO)/hashes.
ECO_SYNTH   := $(ECO)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v

eco-synth: eco-source
	@$(MAKE) --no-print-directory -C $(ECO_SRC) synth BUILD=$(abspath $(ECO)) THREADS=$(THREADS) \
		SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)'
