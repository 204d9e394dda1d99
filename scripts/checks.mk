# UPC engine checks

UPC_BUILD ?= $(BUILD)/upc
CHECKS_BUILD = $(BUILD)/checks
CHECKS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_SIM_MODELS = sim/fakeram7_256x256.sv sim/ICGx2_ASAP7_75t_R.sv
CHECKS_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CHECKS_LEF = $(CHECKS_LEF_DIR)/asap7_tech_1x_201209.lef $(CHECKS_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(CHECKS_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(CHECKS_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(CHECKS_LEF_DIR)/fakeram7_256x256.lef

# Layouts, newest stage first
CHECKS_DEF ?= $(firstword $(wildcard $(UPC_BUILD)/final.def $(UPC_BUILD)/cts.def) $(UPC_BUILD)/place.def)
CHECKS_DB ?= $(firstword $(wildcard $(UPC_BUILD)/final.odb) $(UPC_BUILD)/place.odb)
CLOCK_DB ?= $(firstword $(wildcard $(UPC_BUILD)/final.odb $(UPC_BUILD)/cts.odb) $(UPC_BUILD)/cts.odb)

.PHONY: checks check-vt check-wire-length check-clock check-scan check-four-state check-latency
checks: check-vt check-wire-length check-clock check-scan check-four-state check-latency

check-clock check-scan: THREADS = 4
check-scan check-four-state check-latency: SIMULATION_THREADS = 4

# Threshold voltage mix
check-vt:
	python3 scripts/check_vt.py --def $(CHECKS_DEF) --lef $(CHECKS_LEF)

# Wire length between drivers
check-wire-length:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/check_wire_length.py --def $(CHECKS_DEF) --lef $(CHECKS_LEF) \
	  --report $(CHECKS_BUILD)/long_nets.txt

# Clock arrival at port registers and SRAMs, at SS and FF
check-clock:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; for corner in ss ff; do \
	  log=$(CHECKS_BUILD)/clock_$$corner.log; \
	  ( CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner $(call run_layout,scripts/check_clock.tcl,$(CHECKS_BUILD),$$log) ) \
	    > $$log.tail || status=1; \
	  grep -h '^check_clock:' $$log || cat $$log.tail; \
	done; exit $$status

# Scan shift through every chain of the layout netlist
check-scan:
	@mkdir -p $(CHECKS_BUILD)/scan
	@NETLIST_DB=$(CHECKS_DB) NETLIST_FILE=$(CHECKS_BUILD)/scan/layout.v \
	  $(call run_layout,scripts/write_netlist.tcl,$(CHECKS_BUILD)/scan,$(CHECKS_BUILD)/scan/write_netlist.log)
	@python3 scripts/check_scan.py prepare --netlist $(CHECKS_BUILD)/scan/layout.v --out $(CHECKS_BUILD)/scan \
	  $(if $(wildcard $(UPC_BUILD)/scan_chains.txt),--record $(UPC_BUILD)/scan_chains.txt)
	@$(call run_netlist_simulation,$(CHECKS_BUILD)/scan/files.f,upc_scan_tb) > $(CHECKS_BUILD)/scan/sim.log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/scan/sim.log; echo "check_scan: FAIL the simulation did not run"; exit 1; }
	@python3 scripts/check_scan.py judge --out $(CHECKS_BUILD)/scan --log $(CHECKS_BUILD)/scan/sim.log

# Four-state simulation of the RTL ports
check-four-state:
	@mkdir -p $(CHECKS_BUILD)/four_state
	@printf '%s\n' $(CHECKS_RTL) $(CHECKS_SIM_MODELS) scripts/upc_four_state_tb.sv > $(CHECKS_BUILD)/four_state/files.f
	@$(call run_simulation,$(CHECKS_BUILD)/four_state/files.f,upc_four_state_tb) > $(CHECKS_BUILD)/four_state/sim.log 2>&1; \
	  status=$$?; grep -h 'check_four_state\|ERROR\|rror:' $(CHECKS_BUILD)/four_state/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^check_four_state: PASS' $(CHECKS_BUILD)/four_state/sim.log

# Accept-to-write latency of every beat, measured by the probe in every bench run
CHECKS_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  tb/upc_latency_probe.sv
CHECKS_BENCH_RUNS = $(shell python3 -c 'import json; \
  print(" ".join(args.replace(" ", ",") for args in json.load(open("design.json"))["bench"]["plusargs"]))')
CHECKS_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
# Plusargs added to every run, and the RTL files, which a scratch copy may replace
LATENCY_PLUSARGS ?=
LATENCY_RTL ?= $(CHECKS_RTL)
# 16 lanes as the package sets them, or 8 in a copy of the RTL
LATENCY_LANES ?= 16
LATENCY_DIR = $(CHECKS_BUILD)/latency$(if $(filter 8,$(LATENCY_LANES)),_lanes8)

check-latency:
	@rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)/rtl
	@cp $(LATENCY_RTL) $(LATENCY_DIR)/rtl/
	@sed -i -E 's/(localparam int LANES = )16;/\1$(LATENCY_LANES);/' $(LATENCY_DIR)/rtl/upc_pkg.sv
	@grep -q -E 'localparam int LANES = $(LATENCY_LANES);' $(LATENCY_DIR)/rtl/upc_pkg.sv \
	  || { echo "check_latency: FAIL LANES $(LATENCY_LANES) not set in the package copy"; exit 1; }
	@printf '%s\n' $(addprefix $(LATENCY_DIR)/rtl/,$(notdir $(LATENCY_RTL))) $(CHECKS_SIM_MODELS) $(CHECKS_BENCH_FILES) \
	  > $(LATENCY_DIR)/files.f
	@for args in $(CHECKS_BENCH_RUNS); do \
	  run=$$(echo $$args | sed 's/^+//' | tr -c 'a-zA-Z0-9_\n' '_'); \
	  echo "check_latency: running $$run at $(LATENCY_LANES) lanes"; \
	  $(call run_simulation,$(LATENCY_DIR)/files.f,upc_tb) $$(echo $$args | tr ',' ' ') \
	    $(LATENCY_PLUSARGS) +period_ns=$(CHECKS_PERIOD_NS) > $(LATENCY_DIR)/$$run.log 2>&1; \
	  echo $$? > $(LATENCY_DIR)/$$run.status; \
	done
	@python3 scripts/check_latency.py --package $(LATENCY_DIR)/rtl/upc_pkg.sv --design design.json --runs $(LATENCY_DIR)

# Cells of a final layout by kind
# No file prerequisites, so that pointing the target at another build's
# layout never makes that build's stages run again.
KINDS_DEF ?= $(UPC_BUILD)/final.def
KINDS_NETLIST ?= $(UPC_BUILD)/synth.v
KINDS_REPORT ?= $(CHECKS_BUILD)/cell_kinds.txt

.PHONY: cell-kinds
cell-kinds:
	@mkdir -p $(dir $(KINDS_REPORT))
	python3 scripts/cell_kinds.py --def $(KINDS_DEF) --netlist $(KINDS_NETLIST) --lef $(CHECKS_LEF) \
	  --report $(KINDS_REPORT)

# Worst paths of a sign-off run, placed in its layout
# PATHS_TIMING is the timing folder of the run, PATHS_DEF the layout it read.
PATHS_TIMING ?= $(BUILD)/signoff/upc.full/timing
PATHS_DEF ?= $(UPC_BUILD)/final.def
PATHS_REPORT ?= $(CHECKS_BUILD)/worst_paths.txt

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(dir $(PATHS_REPORT))
	python3 scripts/worst_paths.py --timing $(PATHS_TIMING) --def $(PATHS_DEF) --lef $(CHECKS_LEF) \
	  --report $(PATHS_REPORT)
