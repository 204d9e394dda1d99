# UPC engine layout flow

UPC_BUILD ?= $(BUILD)/upc
RTL_FILES ?= rtl/upc_pkg.sv $(filter-out rtl/upc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC = constraints/upc_func.sdc constraints/upc_common.sdc

# Stage inputs
# A stage runs again when the content of one of its inputs changes, or the
# version of the tool that runs it, and never for a date alone.
synth_inputs = $(RTL_FILES) tools/synth.tcl $(FLOW_SDC)
synth_version = $(SYNTHESIS_VERSION)
floorplan_inputs = $(UPC_BUILD)/synth.v flow/setup.tcl flow/floorplan.tcl flow/power_grid.tcl \
  flow/scan_insert.tcl flow/clock_port.tcl flow/frozen_pins.txt $(FLOW_SDC)
floorplan_version = $(LAYOUT_VERSION)
place_inputs = $(UPC_BUILD)/floorplan.odb flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl \
  flow/clock_port.tcl flow/channel_usage.tcl $(FLOW_SDC)
place_version = $(LAYOUT_VERSION)
cts_inputs = $(UPC_BUILD)/place.odb flow/setup.tcl flow/clock.tcl flow/row_budgets.tcl flow/clock_port.tcl $(LAYOUT_HOOKS) $(FLOW_SDC)
cts_version = $(LAYOUT_VERSION)
route_inputs = $(UPC_BUILD)/cts.odb flow/setup.tcl flow/route.tcl flow/row_budgets.tcl flow/channel_usage.tcl $(LAYOUT_HOOKS) $(FLOW_SDC)
route_version = $(LAYOUT_VERSION)
eco_inputs = $(UPC_BUILD)/route.odb flow/setup.tcl flow/eco.tcl flow/row_budgets.tcl flow/long_net_cuts.py scripts/check_wire_length.py \
  scripts/layout_files.py $(LAYOUT_HOOKS) $(FLOW_SDC)
eco_version = $(LAYOUT_VERSION)
final_inputs = $(UPC_BUILD)/$(FINAL_FROM).odb flow/setup.tcl flow/finish.tcl flow/row_budgets.tcl $(FLOW_SDC)
final_version = $(LAYOUT_VERSION) from $(FINAL_FROM)
gds_inputs = $(UPC_BUILD)/final.def flow/stream_gds.py $(GDS_TECH) $(GDS_LEF) $(GDS_CELLS)
gds_version = $(shell $(GDS_PYTHON) -c 'import klayout.db; print("klayout", klayout.db.__version__)' 2>/dev/null)

# The final views come from the ECO's database, which holds the threshold
# voltage recovery and the last repair on the routed design
# (make final FINAL_FROM=route takes the routed database as it stands).
FINAL_FROM ?= eco

.PHONY: synth floorplan place cts route eco final gds content-check
synth: $(UPC_BUILD)/synth.v
floorplan: $(UPC_BUILD)/floorplan.odb
place: $(UPC_BUILD)/place.odb
cts: $(UPC_BUILD)/cts.odb
route: $(UPC_BUILD)/route.odb
eco: $(UPC_BUILD)/eco.odb
final: $(UPC_BUILD)/final.odb
gds: $(UPC_BUILD)/final.gds

# Content stamps
# Each stamp is rewritten only when the hashes of its inputs differ from the
# ones it holds, so its date moves only with the content. The new hashes go to
# a file named by the shell's process, because the makes of CI steps that run
# side by side check the same stamps.
$(UPC_BUILD)/%.hash: content-check
	@mkdir -p $(@D)
	@new=$@.$$$$; { echo "$($*_version)"; sha256sum $($*_inputs); } > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$*: inputs changed"; fi

$(UPC_BUILD)/floorplan.hash: $(UPC_BUILD)/synth.v
$(UPC_BUILD)/place.hash: $(UPC_BUILD)/floorplan.odb
$(UPC_BUILD)/cts.hash: $(UPC_BUILD)/place.odb
$(UPC_BUILD)/route.hash: $(UPC_BUILD)/cts.odb
$(UPC_BUILD)/eco.hash: $(UPC_BUILD)/route.odb
$(UPC_BUILD)/final.hash: $(UPC_BUILD)/$(FINAL_FROM).odb
$(UPC_BUILD)/gds.hash: $(UPC_BUILD)/final.def

# Stages
$(UPC_BUILD)/synth.v: $(UPC_BUILD)/synth.hash
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	$(call run_synthesis,$(UPC_BUILD),$(RTL_FILES))
	@grep -h "^cells\|^area\|^worst" $(UPC_BUILD)/synth_results.txt

$(UPC_BUILD)/floorplan.odb $(UPC_BUILD)/floorplan.def &: $(UPC_BUILD)/floorplan.hash
	@echo "floorplan: outline, macros, pins, taps, power grid and scan flops"
	$(call run_layout,flow/floorplan.tcl,$(UPC_BUILD),$(UPC_BUILD)/floorplan.log)
	@grep -h "^floorplan:\|^scan:" $(UPC_BUILD)/floorplan.log

# Reports of placement
# LAYOUT_REPORTS=0 leaves out the channel usage report, which runs after the
# database is written and so cannot change it. It is no stage input for that
# reason.
LAYOUT_REPORTS ?= 1

$(UPC_BUILD)/place.odb $(UPC_BUILD)/place.def &: $(UPC_BUILD)/place.hash
	@echo "place: scan chains, timing-driven placement, repair, legalization"
	LAYOUT_REPORTS=$(LAYOUT_REPORTS) $(call run_layout,flow/place.tcl,$(UPC_BUILD),$(UPC_BUILD)/place.log)
	@grep -h "^scan:\|^worst slack\|^tns\|^Design area\|^channel ends\|^congestion" $(UPC_BUILD)/place.log

$(UPC_BUILD)/cts.odb $(UPC_BUILD)/cts.def &: $(UPC_BUILD)/cts.hash
	@echo "cts: trunk and taps, tree below the taps, SRAMs on the bank taps, repair at SS and FF"
	$(call run_layout,flow/clock.tcl,$(UPC_BUILD),$(UPC_BUILD)/cts.log)
	@grep -h "^clock:\|^worst slack\|^tns\|^Design area" $(UPC_BUILD)/cts.log

$(UPC_BUILD)/route.odb $(UPC_BUILD)/route.def &: $(UPC_BUILD)/route.hash
	@echo "route: global route, repair, detailed route, antennas, fill, design rules"
	$(call run_layout,flow/route.tcl,$(UPC_BUILD),$(UPC_BUILD)/route.log)
	@grep -h "^route:\|^channel ends\|^congestion\|^worst slack\|^tns" $(UPC_BUILD)/route.log

$(UPC_BUILD)/eco.odb $(UPC_BUILD)/eco.def &: $(UPC_BUILD)/eco.hash
	@echo "eco: repair of the last violations on the routed database"
	$(call run_layout,flow/eco.tcl,$(UPC_BUILD),$(UPC_BUILD)/eco.log)
	@grep -h "^eco:\|^worst slack\|^tns" $(UPC_BUILD)/eco.log

$(UPC_BUILD)/final.odb $(UPC_BUILD)/final.def $(UPC_BUILD)/final.v &: $(UPC_BUILD)/final.hash
	@echo "final: database, layout, netlist, parasitics and reports at SS and FF from $(FINAL_FROM)"
	FINAL_FROM=$(FINAL_FROM) $(call run_layout,flow/finish.tcl,$(UPC_BUILD),$(UPC_BUILD)/final.log)
	@grep -h "^final:\|^Design area" $(UPC_BUILD)/final.log

# Netlist of the database that the final views come from
# The same command on the same database as in finish.tcl, so it is final.v
# byte for byte, without the final database, parasitics and reports. It is
# written under another name first, so that a run that stops leaves no netlist.
$(UPC_BUILD)/$(FINAL_FROM).v: $(UPC_BUILD)/$(FINAL_FROM).odb scripts/write_netlist.tcl
	NETLIST_DB=$< NETLIST_FILE=$@.part $(call run_layout,scripts/write_netlist.tcl,$(UPC_BUILD),$(UPC_BUILD)/$(FINAL_FROM)_netlist.log)
	@mv $@.part $@
	@grep -h "^write_netlist:" $(UPC_BUILD)/$(FINAL_FROM)_netlist.log

# GDS
# The layout is streamed with the platform's layer map, the standard cells
# merged from the kit's GDS, and the SRAMs kept as black boxes, since the kit
# has no layout for them.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_PLATFORM = $(FLOW_HOME)/platforms/asap7
GDS_TECH = $(GDS_PLATFORM)/KLayout/asap7.lyt
GDS_LEF = $(GDS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(GDS_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(GDS_PLATFORM)/lef/fakeram7_256x256.lef
GDS_CELLS = $(foreach flavor,R L SL,$(GDS_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(UPC_BUILD)/final.gds: $(UPC_BUILD)/gds.hash
	$(GDS_PYTHON) flow/stream_gds.py --def $(UPC_BUILD)/final.def --tech $(GDS_TECH) --lef $(GDS_LEF) \
	  --cells $(GDS_CELLS) --black-box fakeram7_256x256 --out $@ > $(UPC_BUILD)/gds.log 2>&1 \
	  || { tail -5 $(UPC_BUILD)/gds.log; exit 1; }
	@tail -2 $(UPC_BUILD)/gds.log

# Floorplan and scan check
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEF = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_LEF)/fakeram7_256x256.lef

.PHONY: check-floorplan signoff-early layout-image
FLOORPLAN_DEF ?= $(UPC_BUILD)/place.def
check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --netlist $(UPC_BUILD)/synth.v \
	  --lef $(CHECK_LEF)

# Sign-off of constraints and taps on the placed design
# SIGNOFF_CORES caps the cores that sign-off takes, as CI does beside the router.
signoff-early: $(UPC_BUILD)/place.def
	signoff run signoff/upc.toml --early $(UPC_BUILD)/place.def --out $(BUILD)/flow/signoff-early \
	  $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

# Layout picture
IMAGE_DEF ?= $(UPC_BUILD)/place.def
IMAGE_FILE ?= $(UPC_BUILD)/place.png
IMAGE_RESOLUTION ?= 0.25
layout-image: $(IMAGE_DEF)
	IMAGE_DEF=$(IMAGE_DEF) IMAGE_FILE=$(IMAGE_FILE) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/image.tcl > $(UPC_BUILD)/image.log 2>&1
	@echo "layout-image: $(IMAGE_FILE)"

# Routing rule check of the routed and final databases
# The layout as it stands is checked, without rebuilding a stage, so that a
# released layout can be checked from another folder (DRC_OUT). The flow's own
# check reads each database with the router's layers, and the step fails on
# any marker that the router's reports of the same stage lack. drc-check-def
# adds OpenROAD's check of the written DEFs, about 9 minutes and 20 GB each
# on 4 threads. That check reads the overlapping wires, vias and patches of a
# net one by one, so its markers are judged again on merged metal, and only
# those that merged metal does not clear fail.
DRC_OUT ?= $(UPC_BUILD)
DRC_THREADS ?= 4
drc_router_reports = $(if $(filter route,$(1)),route_drc.rpt route_drc_final.rpt,$(FINAL_FROM)_drc.rpt $(FINAL_FROM)_drc_final.rpt)

define drc_check_stage
	@mkdir -p $(DRC_OUT)
	DRC_DB=$(UPC_BUILD)/$(1).odb DRC_REPORT=$(DRC_OUT)/$(1)_drc_check.rpt \
	  $(call run_layout,flow/drc_check.tcl,$(DRC_OUT),$(DRC_OUT)/$(1)_drc_check.log)
	@grep -h "^drc_check:\|DRT-9906\|DRT-9903" $(DRC_OUT)/$(1)_drc_check.log
	python3 scripts/drc_markers.py $(DRC_OUT)/$(1)_drc_check.rpt --def $(UPC_BUILD)/$(1).def --lef $(CHECK_LEF) \
	  --router $(addprefix $(UPC_BUILD)/,$(call drc_router_reports,$(1))) > $(DRC_OUT)/$(1)_drc_markers.txt; \
	  status=$$?; grep -h "^drc_markers: \(PASS\|FAIL\)" $(DRC_OUT)/$(1)_drc_markers.txt || tail -3 $(DRC_OUT)/$(1)_drc_markers.txt; \
	  exit $$status
endef

define drc_check_def_stage
	@mkdir -p $(DRC_OUT)
	CHECK_DEF=$(UPC_BUILD)/$(1).def CHECK_REPORT=$(DRC_OUT)/$(1)_drc_def.rpt \
	  openroad -exit -no_splash -threads $(DRC_THREADS) flow/drc_check_def.tcl > $(DRC_OUT)/$(1)_drc_def.log 2>&1 \
	  || { tail -5 $(DRC_OUT)/$(1)_drc_def.log; exit 1; }
	@grep -h "^drc_check_def:" $(DRC_OUT)/$(1)_drc_def.log
	python3 scripts/drc_markers.py $(DRC_OUT)/$(1)_drc_def.rpt --def $(UPC_BUILD)/$(1).def --lef $(CHECK_LEF) \
	  --router $(addprefix $(UPC_BUILD)/,$(call drc_router_reports,$(1))) --judge --list $(DRC_OUT)/$(1)_drc_def.list \
	  > $(DRC_OUT)/$(1)_drc_def_markers.txt; \
	  status=$$?; grep -h "^drc_markers: \(PASS\|FAIL\)" $(DRC_OUT)/$(1)_drc_def_markers.txt || tail -3 $(DRC_OUT)/$(1)_drc_def_markers.txt; \
	  exit $$status
endef

.PHONY: drc-check drc-check-def
drc-check: THREADS = $(DRC_THREADS)
drc-check:
	$(call drc_check_stage,route)
	$(call drc_check_stage,final)

drc-check-def:
	$(call drc_check_def_stage,route)
	$(call drc_check_def_stage,final)

# Flow check for continuous integration
# The flow runs through detailed routing and the ECO, and the last routed
# database (the one that the final views come from) must have
# every endpoint constrained, every constraint matched, legal macros, every
# supply pin connected, every net routed, no router violation, and no
# negative slack that signoff/pending does not list.
.PHONY: flow-ci
flow-ci: $(UPC_BUILD)/$(FINAL_FROM).odb
	@CI_FROM=$(FINAL_FROM) $(call run_layout,flow/ci_check.tcl,$(UPC_BUILD),$(UPC_BUILD)/ci_check.log) || true
	@grep -h "^flow_ci:" $(UPC_BUILD)/ci_check.log
	@if $(call unmatched_constraints,$(UPC_BUILD)/ci_check.log) > $(UPC_BUILD)/ci_unmatched.txt; then \
	  echo "flow_ci: FAIL constraints that match nothing:"; head -5 $(UPC_BUILD)/ci_unmatched.txt; exit 1; fi
	@grep -q "^flow_ci: PASS" $(UPC_BUILD)/ci_check.log

# Whole sign-off
# Every stage is rebuilt as far as its inputs changed, then sign-off runs
# whole and records its figures, beside the project's own checks. Make fails
# at the end if any failed.
SIGNOFF_OUT ?= $(BUILD)/signoff/upc.full
SIGNOFF_JOBS ?= 12
OWN_CHECKS = check-vt check-wire-length check-clock check-scan check-four-state check-latency equiv
.PHONY: signoff signoff-command signoff-own
signoff: $(UPC_BUILD)/final.gds $(UPC_BUILD)/final.v
	$(MAKE) --no-print-directory -j2 --output-sync=line signoff-command signoff-own

signoff-command:
	signoff run signoff/upc.toml -D layout=$(notdir $(UPC_BUILD)) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)

signoff-own:
	@status=0; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(UPC_BUILD)/final.def || status=1; \
	exit $$status
