# Equivalence checks of the flow's netlists against the RTL
#   make -f tools/eqcheck.mk eqcheck-pod eqcheck-top eqcheck-test

EQCHECK_LAYOUT_DIR ?= build
EQCHECK_POD_DATABASE ?= $(EQCHECK_LAYOUT_DIR)/pme_pod/9_detail_place.odb
EQCHECK_POD_STAGES ?= build/pme_pod/synth/stages
EQCHECK_TOP_NETLIST ?= $(abspath build/pme_top/synth/1_synth.v)
EQCHECK_TOP_STAGES ?= build/pme_top/synth/stages
EQCHECK_THREADS ?= 4

.PHONY: eqcheck eqcheck-pod eqcheck-top eqcheck-test

eqcheck: eqcheck-pod eqcheck-top

# Placed partition, as the last netlist of the flow in CI: scan flops in, chains stitched
eqcheck-pod: $(EQCHECK_POD_DATABASE)
	EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_BUDGET_S=300 \
	  tools/eqcheck.sh pme_pod designs/pme_pod.json $(EQCHECK_POD_DATABASE) tools/eqcheck_pod.yaml.in \
	  --remove-port scan_out --stages $(EQCHECK_POD_STAGES)

# Synthesized top, where the partitions are black boxes as in its netlist
eqcheck-top: $(EQCHECK_TOP_NETLIST)
	EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_BUDGET_S=600 \
	  tools/eqcheck.sh pme_top design.json $(EQCHECK_TOP_NETLIST) tools/eqcheck_top.yaml.in \
	  --blackbox pme_pod --stages $(EQCHECK_TOP_STAGES)

# The check must fail on the placed partition with one AND2 turned into an OR2
eqcheck-test: $(EQCHECK_POD_DATABASE)
	@mkdir -p build/eqcheck
	EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_BUDGET_S=300 \
	  tools/eqcheck.sh pme_pod_swapped_gate designs/pme_pod.json $(EQCHECK_POD_DATABASE) tools/eqcheck_pod.yaml.in \
	  --remove-port scan_out --stages $(EQCHECK_POD_STAGES) \
	  --alter tests/cases/swap_gate.py > build/eqcheck/swapped_gate.txt; \
	  status=$$?; cat build/eqcheck/swapped_gate.txt; test $$status -ne 0
	grep -q "^FAIL eqcheck pme_pod_swapped_gate: not equivalent, exit 1 " build/eqcheck/swapped_gate.txt
