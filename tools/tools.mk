# TOOLS
SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := /usr/local/bin/laypnr
SIMULATOR        := poppy
EQUIVALENCE_TOOL := eqcheck

# SYNTHESIS
# $(call synthesize,OUTPUT_FOLDER)
synthesize = SYNTH_TOP=$(TOP) SYNTH_DIR=$(1) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES='$(RTL_FILES)' SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' \
	SYNTH_LIBERTY='$(SLOW_LIBERTY)' SYNTH_LEF='$(LEF_FILES)' SYNTH_SDC=$(FLOW_SDC) SYNTH_DERATE='$(SYNTH_DERATE)' \
	$(SYNTHESIS_TOOL) --no-guess --allow GUESS --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	|| { grep -E '^(ERROR|Error)' $(1)/synth.log | head -20; tail -5 $(1)/synth.log; false; }

# LAYOUT SESSIONS
# $(call layout_script,SCRIPT,LOG)
layout_script = $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Messages of a session that mean a constraint named nothing or a check found a gap.
layout_gaps := '\] (port|pin|cell|net|clock|instance) .* not found\.|does nothing|^Warning: There (is|are) '

# EQUIVALENCE
# $(call prove,FOLDER,NETLIST,STAGES)
# The reference is the RTL with the scan outputs removed, since only the
# netlist drives them, in test.
prove = rm -rf $(1) && mkdir -p $(1)/in && \
	$(SYNTHESIS_TOOL) ref --top $(TOP) $(SYNTH_PARAMETERS:%=-G %) $(SLOW_LIBERTY:%=--lib %) \
		--remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 && \
	tclsh tools/equivalence_job.tcl $(1) $(TOP) $(2) '$(3)' '$(SLOW_LIBERTY)' 'clk apb_clk' $(THREADS) && \
	cd $$(realpath $(1)) && { $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h 'Verdict' run.log | cut -c1-400; exit $$status; }

# $(call prove_rtl,FOLDER,GOLDEN_SOURCE,CANDIDATE_SOURCE,WRAPPERS)
# Two copies of the RTL, each read from its own design.json. WRAPPERS pairs
# each SRAM wrapper with its behavioural model, relative to each copy. The
# SRAM views stay out, so that the models are read as logic.
prove_rtl = tclsh tools/rtl_equivalence.tcl $(1) $(2) $(3) $(TOP) '$(SYNTH_PARAMETERS)' \
	'$(filter-out $(SRAMS:%=$(LIB_DIR)/%.lib),$(SLOW_LIBERTY))' 'clk apb_clk' '$(4)' scan_en $(THREADS)

# PRESENCE
.PHONY: tools
tools:
	@for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATOR) $(EQUIVALENCE_TOOL); do \
		command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
