# UPC engine hand-off views

# Folders
# The views are written from the final layout in UPC_BUILD as it stands and
# never into that folder, so a build that is read-only can be handed off too.
VIEWS_DIR ?= $(BUILD)/views/$(notdir $(UPC_BUILD))
VIEWS_THREADS ?= 4
VIEWS_CORNERS = ss ff
VIEWS_FINAL = $(UPC_BUILD)/final.odb $(UPC_BUILD)/final.gds
VIEWS_LAYOUT = $(addprefix $(VIEWS_DIR)/,upc.lef upc.v upc_func.sdc upc_shift.sdc)
VIEWS_TIMING = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/upc_$(corner).lib $(VIEWS_DIR)/upc_$(corner).spef)
VIEWS = $(VIEWS_DIR)/upc.gds $(VIEWS_LAYOUT) $(VIEWS_TIMING)
VIEWS_MODEL_SDC = $(VIEWS_DIR)/views_model.sdc

# Stage inputs
# The views are written again when the final layout, the scripts or the
# constraints change in content. The final layout is hashed but is no
# prerequisite, so make views never runs the flow: make final gds does.
views_inputs = $(VIEWS_FINAL) flow/setup.tcl flow/views.tcl $(FLOW_SDC) constraints/upc_shift.sdc

$(VIEWS_DIR)/views.hash: content-check
	@mkdir -p $(@D)
	@for file in $(VIEWS_FINAL); do \
	  if [ ! -s $$file ]; then echo "views: FAIL $$file is missing or empty (make final gds writes it)"; exit 1; fi; \
	done
	@{ echo "$(LAYOUT_VERSION)"; sha256sum $(views_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs changed"; fi

# Layout step of one session: $(1) is the step, $(2) its log
define run_views
VIEWS_STEP=$(1) VIEWS_DATABASE=$(UPC_BUILD)/final.odb VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC) $(call run_layout,flow/views.tcl,$(VIEWS_DIR),$(2))
endef

# Abstract, netlist and constraints
$(VIEWS_LAYOUT) &: $(VIEWS_DIR)/views.hash
	$(call run_views,layout,$(VIEWS_DIR)/views_layout.log)
	@grep -h "^views:" $(VIEWS_DIR)/views_layout.log

# Constraints of the timing model
# The functional SDC without its set_driving_cell lines, because the timing
# model would add the clock port's driver to every arc.
$(VIEWS_MODEL_SDC): $(VIEWS_DIR)/views.hash
	@awk '/^source constraints\/upc_common.sdc/ { while ((getline line < "constraints/upc_common.sdc") > 0) \
	  if (line !~ /^set_driving_cell/) print line; next } { print }' constraints/upc_func.sdc > $@
	@if ! grep -q "^create_clock -name clk" $@ || grep -q "set_driving_cell" $@; then \
	  echo "views: FAIL $@ has no clock or still sets a driving cell"; rm $@; exit 1; fi

# Parasitics and timing model of one corner
$(VIEWS_DIR)/upc_%.lib $(VIEWS_DIR)/upc_%.spef: $(VIEWS_DIR)/views.hash $(VIEWS_MODEL_SDC)
	$(call run_views,$*,$(VIEWS_DIR)/views_$*.log)
	@grep -h "^views:" $(VIEWS_DIR)/views_$*.log

$(VIEWS_LAYOUT) $(VIEWS_TIMING): private THREADS = $(VIEWS_THREADS)

# GDS
$(VIEWS_DIR)/upc.gds: $(VIEWS_DIR)/views.hash
	cp $(UPC_BUILD)/final.gds $@

# Pins by edge and obstructions of the abstract, read from the LEF itself
VIEWS_LEF_SUMMARY = $(VIEWS_DIR)/upc_lef.json

# Outline and pins that integration holds, from the abstract of release 1.1
VIEWS_DIE = 765.666 129.600
VIEWS_PINS = flow/frozen_pins.txt

.PHONY: views
views: $(VIEWS)
	@for view in $(VIEWS); do \
	  if [ ! -s $$view ]; then echo "views: FAIL $$view is missing or empty"; exit 1; fi; \
	  printf "views: %-40s %12d bytes\n" $$view $$(stat -c %s $$view); \
	done
	@python3 scripts/check_lef.py --lef $(VIEWS_DIR)/upc.lef --summary $(VIEWS_LEF_SUMMARY) \
	  --size $(VIEWS_DIE) --pins $(VIEWS_PINS)

# Figures for the integration notes
# From a whole sign-off run, the abstract's summary, the scan chain record and
# the timing models (the arcs from the row inputs to in_ready).
NOTE_RUN ?= $(SIGNOFF_OUT)
NOTE_SCAN_CHAINS ?= $(UPC_BUILD)/scan_chains.txt
NOTE_LIBERTY ?= $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_DIR)/upc_$(corner).lib)

.PHONY: note-figures
note-figures:
	python3 scripts/note_figures.py --run $(NOTE_RUN) --lef-summary $(VIEWS_LEF_SUMMARY) --scan-chains $(NOTE_SCAN_CHAINS) \
	  $(addprefix --liberty ,$(NOTE_LIBERTY))
