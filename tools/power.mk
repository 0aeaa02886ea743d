# Power of the routed block and the clock-gating candidates: the workload run on the gated netlist
#
#   make power-duty    the bench's workload run on POWER_CANDIDATE, enable duty of each inferred gate
#   make power-report  the report from sign-off's power table, the netlist and the duty file
#   make power         both
#   make power-bad-input  the report on a power table cut short, which must fail
#
# POWER_CANDIDATE (gated netlist) and POWER_UNGATED (the same RTL synthesized without inferred gates)
# have no default. Sign-off's folder and the routed results default to release 1.1's. Groups of
# POWER_LIST_BITS bits or more are listed alone in the report.

POWER_DIR       ?= build/power
POWER_THREADS   ?= 6
POWER_TIMEOUT   ?= 5400
POWER_LIST_BITS ?= 32
POWER_LAYOUT    ?= build/layout/results/ihp-sg13g2/valance_irt/rx_idle
POWER_SIGNOFF   ?= build/signoff/eco
POWER_CANDIDATE ?=
POWER_UNGATED   ?=
POWER_REGISTERS ?= $(dir $(POWER_CANDIDATE))registers.tsv
POWER_SRAM_LEFS  = $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
POWER_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Two tops: the bench and the generated monitor, which reaches into the design by name
POWER_SIM = poppy sim -f $(1) --top valance_irt_tb --top gate_duty_monitor --seed 1 \
  --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) --cache $(2)

POWER_TABLE     ?= $(POWER_SIGNOFF)/power/instances.tsv

POWER_REPORT_ARGS = --netlist $(POWER_LAYOUT)/6_final.v \
  --power $(POWER_TABLE) --activity $(POWER_SIGNOFF)/activity/activity.tcl \
  --summary $(POWER_SIGNOFF)/report.json --liberty $(TYPICAL_LIB) --sram-lef $(POWER_SRAM_LEFS) \
  --top-rtl rtl/valance_irt.sv --candidate $(POWER_CANDIDATE) --registers $(POWER_REGISTERS) \
  --ungated $(POWER_UNGATED) --duty $(POWER_DIR)/duty/gate_duty.txt --bench-log $(POWER_DIR)/duty/workload.log \
  --run-time $(POWER_DIR)/duty/run.txt --list-bits $(POWER_LIST_BITS)

.PHONY: power power-duty power-report power-bad-input

power: power-duty
	python3 scripts/power_analysis.py $(POWER_REPORT_ARGS) --output $(POWER_DIR)/power_report.txt
	@echo "POWER PASS: $(POWER_DIR)/power_report.txt"

power-duty:
	@test -n "$(POWER_CANDIDATE)" || { echo "POWER FAIL: POWER_CANDIDATE names no netlist"; exit 1; }
	@$(call need,$(POWER_CANDIDATE) $(TYPICAL_LIB) $(SRAM_MODELS) $(POWER_BENCH_FILES))
	rm -rf $(POWER_DIR)/duty
	mkdir -p $(POWER_DIR)/duty
	$(call CELL_MODELS,$(POWER_DIR)/duty/cells.v)
	python3 scripts/gate_duty_monitor.py --netlist $(POWER_CANDIDATE) --output $(POWER_DIR)/duty/gate_duty_monitor.sv
	printf '%s\n' +define+FUNCTIONAL +incdir+tb tests/cells/sg13g2_slgcp_1.v $(SRAM_MODELS) $(POWER_DIR)/duty/cells.v \
	  rtl/irt_pkg.sv $(POWER_CANDIDATE) $(POWER_BENCH_FILES) $(POWER_DIR)/duty/gate_duty_monitor.sv \
	  > $(POWER_DIR)/duty/files.f
	start=$$(date +%s); \
	  timeout $(POWER_TIMEOUT) $(call POWER_SIM,$(POWER_DIR)/duty/files.f,$(abspath $(POWER_DIR))/duty/cache) \
	  +test=workload +period_ns=8 +gate_duty=$(POWER_DIR)/duty/gate_duty.txt > $(POWER_DIR)/duty/workload.log 2>&1; \
	  status=$$?; echo "exit $$status seconds $$(( $$(date +%s) - start ))" > $(POWER_DIR)/duty/run.txt; \
	  cat $(POWER_DIR)/duty/run.txt; grep -E '^(SUMMARY|BENCH|GATE DUTY)' $(POWER_DIR)/duty/workload.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(POWER_DIR)/duty/workload.log && test -s $(POWER_DIR)/duty/gate_duty.txt \
	  || { tail -20 $(POWER_DIR)/duty/workload.log; echo "POWER FAIL: the workload run on the gated netlist (exit $$status)"; exit 1; }

power-report:
	@$(call need,$(POWER_CANDIDATE) $(POWER_UNGATED) $(POWER_REGISTERS) $(POWER_DIR)/duty/gate_duty.txt)
	python3 scripts/power_analysis.py $(POWER_REPORT_ARGS) --output $(POWER_DIR)/power_report.txt
	@echo "POWER PASS: $(POWER_DIR)/power_report.txt"

# The report on a copy of the power table cut short, which must stop with a message and exit 1
power-bad-input:
	@$(call need,$(POWER_TABLE))
	mkdir -p $(POWER_DIR)/bad
	head -c 1000000 $(POWER_TABLE) > $(POWER_DIR)/bad/instances.tsv
	python3 scripts/power_analysis.py $(subst $(POWER_TABLE),$(POWER_DIR)/bad/instances.tsv,$(POWER_REPORT_ARGS)) \
	  --output $(POWER_DIR)/bad/power_report.txt > $(POWER_DIR)/bad/run.log 2>&1; \
	  status=$$?; cat $(POWER_DIR)/bad/run.log; \
	  test $$status -eq 1 && echo "POWER BAD INPUT PASS: the cut table failed with exit 1" \
	  || { echo "POWER BAD INPUT FAIL: exit $$status on a cut table"; exit 1; }
