# Testbench runs

TB_RUNS := workload one_expert hazards out_stall reset_main reset_apb apb special short_tiles model_cases \
  stale_config
# Runs that drive their own stimulus and read no cases
TB_DIRECTED_RUNS := stale_config
TB_BUILD := $(BUILD)/tb
TB_PERIOD_NS := 0.847
TB_BUILD_THREADS := 2
# The latency probe reaches inside the design, which sign-off's bench may not, so it is bound in here only
TB_SOURCES := sim/fakeram7_256x256.sv sim/ICGx2_ASAP7_75t_R.sv tb/upc_tb.sv tb/upc_latency_probe.sv
TB_CASES := $(foreach run,$(filter-out $(TB_DIRECTED_RUNS),$(TB_RUNS)), \
  tests/cases/$(run).in.hex tests/cases/$(run).out.hex)

# Take the RTL files from design.json once it names the top, else the package first and then rtl/
TB_RTL := $(shell python3 -c 'import json; files = json.load(open("design.json"))["files"]; \
  print(" ".join(files) if "rtl/upc.sv" in files else "")' 2>/dev/null)
ifeq ($(strip $(TB_RTL)),)
TB_RTL := rtl/upc_pkg.sv $(filter-out rtl/upc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

TB_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_BUILD_THREADS) \
  --top-module upc_tb

.PHONY: sim sim-lanes8 sim-four-state cases

# Regenerate the cases from the reference model
cases:
	python3 model/gen_cases.py

# Build one Verilator binary: $(1) folder, $(2) RTL files
define tb_build_verilator
	@mkdir -p $(1)
	@echo "bench: building $(1) with Verilator"
	@verilator $(TB_VERILATOR_FLAGS) -Mdir $(1)/obj $(2) $(TB_SOURCES) > $(1)/build.log 2>&1 \
	  || { grep -m 20 -E '%Error' $(1)/build.log; echo "bench: build failed, see $(1)/build.log"; exit 1; }
endef

# Run every run with $(1) as the command before the plusargs, logs in $(2)
define tb_run_all
	@total=0; failed=0; rm -f $(2)/summary.txt; \
	for run in $(TB_RUNS); do \
	  total=$$((total + 1)); start=$$(date +%s.%N); \
	  $(1) +test=$$run +period_ns=$(TB_PERIOD_NS) > $(2)/$$run.log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -E '^- ' $(2)/$$run.log | grep -v -E '^\s*$$' | tail -n 1); \
	  figure=$$(grep -h -E '^FIGURE ' $(2)/$$run.log | tr '\n' ' '); \
	  figure="$$figure$$(grep -h -o -E '^LATENCY .* max=[0-9]+' $(2)/$$run.log | sed -E 's/.* max=/latency max /')"; \
	  figure="$$figure$$(grep -h -o -E '^REFUSED cycles=[0-9]+ word=[0-9]+ bank=[0-9]+ token=[0-9]+' $(2)/$$run.log \
	    | sed -E 's/REFUSED cycles=([0-9]+) word=([0-9]+) bank=([0-9]+) token=([0-9]+)/, refused \1: word \2 bank \3 token \4/')"; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|\$$error' $(2)/$$run.log; then \
	    printf "bench: %-12s PASS %6.1f s %s\n" $$run $$seconds "$$figure"; \
	  else \
	    failed=$$((failed + 1)); \
	    cause=$$(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed|%Fatal' $(2)/$$run.log); \
	    printf "bench: %-12s FAIL %6.1f s %s\n" $$run $$seconds "$${cause:-exit status $$status, last line: $$last}"; \
	    echo "upc:bench:test=$$run $$figure$${cause:-exit status $$status}" >> $(2)/summary.txt; \
	  fi; \
	done; \
	echo "bench: $$((total - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

sim: $(TB_CASES)
	$(call tb_build_verilator,$(TB_BUILD)/lanes16,$(TB_RTL))
	$(call tb_run_all,$(TB_BUILD)/lanes16/obj/Vupc_tb +verilator+quiet,$(TB_BUILD)/lanes16)

# Copy the RTL with LANES set to 8 in the package, and run the whole bench on it
sim-lanes8: $(TB_CASES)
	@rm -rf $(TB_BUILD)/lanes8/rtl
	@mkdir -p $(TB_BUILD)/lanes8/rtl
	@cp $(TB_RTL) $(TB_BUILD)/lanes8/rtl/
	@sed -i -E 's/(localparam int LANES = )16;/\18;/' $(TB_BUILD)/lanes8/rtl/upc_pkg.sv
	@grep -q -E 'localparam int LANES = 8;' $(TB_BUILD)/lanes8/rtl/upc_pkg.sv \
	  || { echo "bench: LANES not found in the package copy"; exit 1; }
	$(call tb_build_verilator,$(TB_BUILD)/lanes8,$(addprefix $(TB_BUILD)/lanes8/rtl/,$(notdir $(TB_RTL))))
	$(call tb_run_all,$(TB_BUILD)/lanes8/obj/Vupc_tb +verilator+quiet,$(TB_BUILD)/lanes8)

# Four-state runs in the team simulator, whose command comes from tools/tools.mk
sim-four-state: $(TB_CASES)
	@mkdir -p $(TB_BUILD)/four_state
	@$(if $(value run_simulation),true,echo "bench: run_simulation is not defined in tools/tools.mk"; exit 1)
	@printf '%s\n' $(TB_RTL) $(TB_SOURCES) > $(TB_BUILD)/four_state/files.f
	$(call tb_run_all,$(call run_simulation,$(TB_BUILD)/four_state/files.f,upc_tb),$(TB_BUILD)/four_state)
