# CHECK SESSIONS
# $(call simulate,TOP,ARGUMENTS,LOG)
# The simulator runs in four states from unknown registers, and exits
# non-zero on $fatal.
simulate = $(SIMULATOR) sim --top $(1) $(2) > $(3) 2>&1

# $(call simulate_random,TOP,ARGUMENTS,LOG,SEED)
# The same, with every register of the macro started at a random two-state
# value drawn from SEED. The bench stays in four states.
simulate_random = $(SIMULATOR) sim --top $(1) $(2) --two-state=random:$(4) --two-state-module $(TOP) > $(3) 2>&1

# $(call simulate_defined,TOP,ARGUMENTS,LOG,DEFINES)
# The same, with each NAME=VALUE word of DEFINES as a macro of the sources.
simulate_defined = $(SIMULATOR) sim --top $(1) $(foreach define,$(4),-D '$(define)') $(2) > $(3) 2>&1

# Messages of a timing session that mean parasitics across an instance's
# ports were left unjoined.
seam_gaps := 'STA-3192|STA-1644|STA-7714'
