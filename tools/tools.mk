# Team tool commands

THREADS ?= 8
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# Synthesis: $(1) is the output folder, $(2) the RTL files in reading order
define run_synthesis
gatesyn tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# Layout step: $(1) is the script, $(2) the results folder, $(3) the log
# The stages take the tool's own settings from layout_hooks.tcl.
LAYOUT_HOOKS = tools/layout_hooks.tcl
define run_layout
RESULTS_DIR=$(2) THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -exit -no_splash -threads $(THREADS) $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# Simulation: $(1) is a file list, $(2) the top; plusargs may follow the call
SIMULATION_THREADS ?= 2
define run_simulation
poppy sim -f $(1) --top $(2) --seed 1 --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS)
endef

# Netlist simulation with the kit's cell models, their timing left out
define run_netlist_simulation
$(call run_simulation,$(1),$(2)) -nospecify
endef

# Equivalence of the flow's last netlist with the RTL
# Two proofs, chained through the netlist of synthesis. First the synthesized
# netlist against the RTL, with synthesis's inner stages as hints. Then, once
# the flow has written final.v, the layout netlist against the synthesized
# one: the layout adds scan, port buffers, repair, the clock tree and copies
# of clock gates, which the second job allows. A direct proof of final.v
# against the RTL ended with no answer (exit 2) after 15 minutes, with and
# without clock gate copies allowed. The checker refuses paths through a link
# and inputs in its own folder, so each job runs in a real build folder with
# its inputs in in/. The layout netlist has its scan chains stitched, so the
# scan outputs become wires in copies of both netlists of the second job.
UPC_BUILD ?= $(BUILD)/upc
EQUIV_NETLIST ?= $(firstword $(wildcard $(UPC_BUILD)/final.v) $(UPC_BUILD)/synth.v)
EQUIV_SYNTH = $(UPC_BUILD)/synth.v
EQUIV_STAGES ?= $(UPC_BUILD)/stages
EQUIV_DIR = $(BUILD)/equiv
EQUIV_LAYOUT_DIR = $(BUILD)/equiv_layout
EQUIV_WALL_S ?= 3600
EQUIV_THREADS ?= 4
EQUIV_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach flavor,RVT LVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib.gz))) \
  $(EQUIV_LIB_DIR)/fakeram7_256x256.lib

# Run one job: $(1) folder, $(2) job template, $(3) what is proved
define equiv_job
	@libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	  sed -e "s|@LIBERTY_FILES@|$${libs%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	  $(2) > $(1)/job.yaml
	@cd $$(realpath $(1)) && timeout $$(( $(EQUIV_WALL_S) + 600 )) eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equiv: FAIL exit $$status, no proof that $(3)"; exit 1; fi; \
	  echo "equiv: PASS $(3)"
endef

# First job: the synthesized netlist against the RTL
# A pass leaves the hash of the netlist it proved, which the second job
# needs before it claims anything about the RTL.
define equiv_synth_steps
	@echo "equiv: $(EQUIV_SYNTH) against the RTL"
	@test -d $(EQUIV_STAGES) || { echo "equiv: FAIL no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@gatesyn ref --top upc $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --findings $(EQUIV_DIR)/ref_findings.txt -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -5 $(EQUIV_DIR)/ref.log; echo "equiv: FAIL the reference was not written"; exit 1; }
	@python3 tools/equiv_netlist.py $(EQUIV_SYNTH) $(EQUIV_DIR)/in/net.v
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	$(call equiv_job,$(EQUIV_DIR),tools/equiv.yaml,$(EQUIV_SYNTH) is equivalent to the RTL)
	@sha256sum $(EQUIV_SYNTH) > $(EQUIV_DIR)/proved.sha256
endef

# Second job: the layout netlist against the synthesized one
# It takes the SRAM boxes from the first job's reference.
define equiv_layout_steps
	@echo "equiv: $(EQUIV_NETLIST) against $(EQUIV_SYNTH), without scan_out"
	@if [ "$(EQUIV_NETLIST)" = "$(EQUIV_SYNTH)" ]; then \
	  echo "equiv: FAIL no layout netlist, set EQUIV_NETLIST"; exit 1; fi
	@sha256sum --status -c $(EQUIV_DIR)/proved.sha256 2>/dev/null \
	  || { echo "equiv: FAIL $(EQUIV_SYNTH) has no proof against the RTL in $(EQUIV_DIR) (make equiv-synth)"; exit 1; }
	@rm -rf $(EQUIV_LAYOUT_DIR) && mkdir -p $(EQUIV_LAYOUT_DIR)/in
	@python3 tools/equiv_netlist.py $(EQUIV_SYNTH) $(EQUIV_LAYOUT_DIR)/in/synth.v --internal-port scan_out
	@python3 tools/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_LAYOUT_DIR)/in/net.v --internal-port scan_out
	@cp $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_LAYOUT_DIR)/in/boxes.v
	$(call equiv_job,$(EQUIV_LAYOUT_DIR),tools/equiv_layout.yaml,$(EQUIV_NETLIST) is equivalent to $(EQUIV_SYNTH) and so to the RTL)
endef

.PHONY: equiv equiv-synth equiv-layout
equiv: $(EQUIV_NETLIST) $(EQUIV_SYNTH)
	$(equiv_synth_steps)
ifeq ($(EQUIV_NETLIST),$(EQUIV_SYNTH))
	@echo "equiv: PASS the last netlist is $(EQUIV_SYNTH)"
else
	$(equiv_layout_steps)
endif

# The jobs one at a time
# CI runs the first beside the layout and the second once the ECO is done.
equiv-synth: $(EQUIV_SYNTH)
	$(equiv_synth_steps)

equiv-layout: $(EQUIV_NETLIST) $(EQUIV_SYNTH)
	$(equiv_layout_steps)

# Constraints that matched no object, from a layout log
define unmatched_constraints
grep -h "STA-0366\|STA-0349\|STA-0350\|STA-0351\|STA-0352\|not found" $(1)
endef
