# UPC engine build

.DEFAULT_GOAL := help
SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include scripts/checks.mk
-include flow/views.mk

.PHONY: help
help:
	@echo "make sim, model, synth, floorplan, place, signoff-early, check-floorplan, checks, equiv, ci"

# Continuous integration
# Each step runs in a make of its own once the steps that write what it reads
# are done, and prints its wall time. Steps that share nothing run side by
# side, and the layout stages keep their order and 8 threads. At most four
# steps run at once (a sign-off run, the proof of synth.v, the floorplan check
# and a layout stage), and four job slots keep a layout stage from waiting.
CI_DIR = $(BUILD)/ci
CI_JOBS = 4

# CI settings
# The channel usage report of placement is left out, sign-off takes 4 cores
# beside the 8 of the layout, and the netlist proved is the ECO's, which is
# final.v without the final views.
CI_SETTINGS = LAYOUT_REPORTS=0 SIGNOFF_CORES=4 EQUIV_NETLIST=$(UPC_BUILD)/$(FINAL_FROM).v

# Run one step and print its wall time: $(1) is the step, $(2) what make is given
define ci_step
+@start=$$(date +%s); echo "ci: $(1) started at $$(date +%T)"; \
  $(MAKE) --no-print-directory $(2); status=$$?; seconds=$$(( $$(date +%s) - start )); \
  if [ $$status -eq 0 ]; then result=passed; else result=FAILED; fi; \
  echo "ci: $(1) $$result in $$seconds s"; \
  printf "%-16s %8d %8d  %s\n" $(1) $$(( start - $${CI_START:-$$start} )) $$seconds $$result >> $(CI_DIR)/times.txt; \
  exit $$status
endef

.PHONY: ci ci-steps function-checks
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@echo "ci: started at $$(date +%T) on $$(nproc) cores, load average $$(cut -d ' ' -f 1-3 /proc/loadavg)"
	@export CI_START=$$(date +%s); \
	  $(MAKE) -j$(CI_JOBS) --output-sync=line --no-print-directory ci-steps $(CI_SETTINGS); status=$$?; \
	  echo "ci: steps in the order they ended, with start and wall time in seconds"; \
	  printf "%-16s %8s %8s  %s\n" step start wall result; cat $(CI_DIR)/times.txt; \
	  seconds=$$(( $$(date +%s) - CI_START )); \
	  if [ $$status -eq 0 ]; then echo "ci: all steps passed in $$seconds s"; else echo "ci: FAILED after $$seconds s"; fi; \
	  exit $$status

function-checks:
	signoff run signoff/upc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function \
	  $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

# Steps
CI_STEPS = ci-function ci-latency ci-synth ci-equiv-synth ci-floorplan ci-place ci-early ci-check-floorplan \
  ci-cts ci-route ci-eco ci-flow-check ci-netlist ci-equiv-layout
.PHONY: $(CI_STEPS)
ci-steps: ci-function ci-latency ci-early ci-check-floorplan ci-flow-check ci-equiv-layout

ci-function:
	$(call ci_step,function,function-checks)

# Every accepted beat against the specification's 10 cycles, at 16 lanes
ci-latency:
	$(call ci_step,latency,check-latency)

ci-synth:
	$(call ci_step,synth,synth)

ci-equiv-synth: ci-synth
	$(call ci_step,equiv-synth,equiv-synth)

ci-floorplan: ci-synth
	$(call ci_step,floorplan,floorplan)

ci-place: ci-floorplan
	$(call ci_step,place,place)

# The two sign-off runs take turns, each on 4 cores beside the layout's 8.
ci-early: ci-place ci-function
	$(call ci_step,signoff-early,signoff-early)

ci-check-floorplan: ci-place
	$(call ci_step,check-floorplan,check-floorplan)

ci-cts: ci-place
	$(call ci_step,cts,cts)

ci-route: ci-cts
	$(call ci_step,route,route)

ci-eco: ci-route
	$(call ci_step,eco,eco)

# Steps after the ECO
# They take its database as it stands (make -o), because the ECO step has
# just brought every stage up to date, and hashing the routed databases again
# costs seconds on each step.
CI_AFTER_ECO = -o $(UPC_BUILD)/$(FINAL_FROM).odb

ci-flow-check: ci-eco
	$(call ci_step,flow-ci,$(CI_AFTER_ECO) flow-ci)

ci-netlist: ci-eco
	$(call ci_step,netlist,$(CI_AFTER_ECO) $(UPC_BUILD)/$(FINAL_FROM).v)

ci-equiv-layout: ci-netlist ci-equiv-synth
	$(call ci_step,equiv-layout,$(CI_AFTER_ECO) equiv-layout)

# Picture of the routed block for the README
.PHONY: readme-image
readme-image:
	$(MAKE) layout-image IMAGE_DEF=$(UPC_BUILD)/final.def IMAGE_FILE=$(UPC_BUILD)/final.png
	convert $(UPC_BUILD)/final.png -resize 1400x -colors 64 doc/images/upc_routed.png
