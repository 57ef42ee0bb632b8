# Equivalence checks of the flow's netlists against the RTL, run by eqcheck
#   make -f tools/equivalence.mk equivalence-pod equivalence-top equivalence-test

EQUIVALENCE_LAYOUT_DIR ?= build
EQUIVALENCE_POD_DATABASE ?= $(EQUIVALENCE_LAYOUT_DIR)/pme_pod/9_detail_place.odb
EQUIVALENCE_POD_STAGES ?= build/pme_pod/synth/stages
EQUIVALENCE_TOP_NETLIST ?= $(abspath build/pme_top/synth/1_synth.v)
EQUIVALENCE_TOP_STAGES ?= build/pme_top/synth/stages
EQUIVALENCE_THREADS ?= 4

.PHONY: equivalence equivalence-pod equivalence-top equivalence-test

equivalence: equivalence-pod equivalence-top

# Placed partition, as the last netlist of the flow in CI: scan flops in, chains stitched
equivalence-pod: $(EQUIVALENCE_POD_DATABASE)
	EQCHECK_THREADS=$(EQUIVALENCE_THREADS) EQCHECK_BUDGET_S=300 \
	  tools/eqcheck.sh pme_pod designs/pme_pod.json $(EQUIVALENCE_POD_DATABASE) tools/eqcheck_pod.yaml.in \
	  --remove-port scan_out --stages $(EQUIVALENCE_POD_STAGES)

# Synthesized top, where the partitions are black boxes as in its netlist
equivalence-top: $(EQUIVALENCE_TOP_NETLIST)
	EQCHECK_THREADS=$(EQUIVALENCE_THREADS) EQCHECK_BUDGET_S=600 \
	  tools/eqcheck.sh pme_top design.json $(EQUIVALENCE_TOP_NETLIST) tools/eqcheck_top.yaml.in \
	  --blackbox pme_pod --stages $(EQUIVALENCE_TOP_STAGES)

# The check must fail on the placed partition with one AND2 turned into an OR2
equivalence-test: $(EQUIVALENCE_POD_DATABASE)
	@mkdir -p build/eqcheck
	EQCHECK_THREADS=$(EQUIVALENCE_THREADS) EQCHECK_BUDGET_S=300 \
	  tools/eqcheck.sh pme_pod_swapped_gate designs/pme_pod.json $(EQUIVALENCE_POD_DATABASE) tools/eqcheck_pod.yaml.in \
	  --remove-port scan_out --stages $(EQUIVALENCE_POD_STAGES) \
	  --alter tests/cases/swap_gate.py > build/eqcheck/swapped_gate.txt; \
	  status=$$?; cat build/eqcheck/swapped_gate.txt; test $$status -ne 0
	grep -q "^FAIL eqcheck pme_pod_swapped_gate: not equivalent, exit 1 " build/eqcheck/swapped_gate.txt
