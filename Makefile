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
# The function checks of sign-off with coverage (the RTL is frozen), the flow
# at full size through detailed routing and the ECO with its check, the early
# sign-off of constraints and taps on the placed design, the floorplan and
# scan check, and the equivalence of the last netlist of the flow. The
# function checks share nothing with the layout, so both run side by side,
# their output interleaved line by line.
.PHONY: ci ci-function ci-layout
ci-function:
	signoff run signoff/upc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

ci-layout:
	$(MAKE) flow-ci
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	$(MAKE) final
	$(MAKE) equiv

ci:
	$(MAKE) -j2 --output-sync=line ci-function ci-layout
	@echo "ci: all steps passed"

# Picture of the routed block for the README
.PHONY: readme-image
readme-image:
	$(MAKE) layout-image IMAGE_DEF=$(UPC_BUILD)/final.def IMAGE_FILE=$(UPC_BUILD)/final.png
	convert $(UPC_BUILD)/final.png -resize 1400x -colors 64 doc/images/upc_routed.png
