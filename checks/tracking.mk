# TRACKING CASES
# The model's tracking cases, then the same samples on the RTL for 200,000
# samples each, with the slot's frequency word read inside the lane.
# TRACKING_SOURCE is the project by default, or a patched copy of it.
TRACKING_SOURCE    ?= .
TRACKING_OUT       ?= $(BUILD)/tracking
TRACKING_NAMES     := n a b c

# The tracking slot's frequency word below dut.
TRACKING_FREQUENCY ?= g_lane[0].u_lane.frequency_q[0]

.PHONY: tracking-cases

# The RTL and the bench's cell and SRAM models, as listed in the tree's own
# design file.
tracking_files = python3 -c 'import json, sys; d = json.load(open(sys.argv[1] + "/design.json")); \
	print(*[sys.argv[1] + "/" + f for f in d["files"] + d["bench"]["files"] if not f.endswith("_tb.sv")])' $(1)

tracking-cases:
	@rm -rf $(TRACKING_OUT) && mkdir -p $(TRACKING_OUT)
	@failed=0; \
	start=$$(date +%s%N); \
	python3 $(TRACKING_SOURCE)/model/tracking_cases.py --out $(TRACKING_OUT) $(TRACKING_NAMES) \
		> $(TRACKING_OUT)/model.log 2>&1 || failed=1; \
	cat $(TRACKING_OUT)/model.log; \
	echo "model: $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	files=$$($(call tracking_files,$(TRACKING_SOURCE))) || { echo "tracking cases: no file list in $(TRACKING_SOURCE)"; exit 1; }; \
	for name in $(TRACKING_NAMES); do \
		log=$(TRACKING_OUT)/rtl_$$name.log; \
		status=0; \
		start=$$(date +%s%N); \
		$(call simulate_defined,tracking_tb,$$files $(TRACKING_SOURCE)/tb/tracking_tb.sv +case=$(TRACKING_OUT)/tracking_$$name,$$log,TRACKING_FREQUENCY=$(TRACKING_FREQUENCY)) \
			|| status=$$?; \
		time=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		grep -E '^tracking .*(samples|error|suppression)' $$log | sed 's|^tracking [^:]*:|  |'; \
		if [ $$status = 0 ] && [ "$$(tail -1 $$log)" = "tracking $(TRACKING_OUT)/tracking_$$name: PASS" ]; then \
			echo "case $$name: RTL passed ($$time ms)"; \
		else \
			grep -m 5 -E 'FAIL at|rror:' $$log; \
			echo "case $$name: RTL FAILED ($$time ms, $$log)"; failed=1; \
		fi; \
	done; \
	if [ $$failed = 0 ]; then echo "tracking cases: passed"; else echo "tracking cases: FAILED"; fi; \
	exit $$failed
