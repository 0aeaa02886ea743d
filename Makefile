# Valance-IRT build: bench, synthesis, layout and sign-off
#
#   make test        bench and design checks (the command CI runs first)
#   make synth       gate netlist at the slow corner
#   make place       floorplan, scan, power grid and placement, placed DEF
#   make route       clock tree, routing, fill and the ECO stage, routed DEF and GDS
#   make equiv-routed  the ECO stage's netlist proved equal to the RTL
#   make check-arbiter  the provider arbitration rule through the bench, in the RTL
#   make ci          everything CI runs
#   make signoff     the whole sign-off run and the project's own scripts
#   make checks      scan shift, reset and recovery checks of the routed block
#   make views       hand-off views of the routed block in build/views

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
SIGNOFF_CONFIG := signoff/valance_irt.toml
SIGNOFF_OUT := build/signoff

# The signed-off layout is the ECO stage's result
ROUTED_RESULTS := build/layout/results/ihp-sg13g2/valance_irt/eco
CHECK_LAYOUT ?= $(ROUTED_RESULTS)
VIEWS_LAYOUT ?= $(ROUTED_RESULTS)

include tools/synthesis.mk
include tools/layout.mk
include tools/checks.mk
include tools/views.mk

.PHONY: picture test test-mutants place route early check-floorplan check-routed-floorplan clock-report routed-spef layout-signoff ci signoff clean

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/test

test-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants,coverage --out $(SIGNOFF_OUT)/mutants

place: synth
	$(MAKE) layout-place
	$(MAKE) layout-def

route: place
	$(MAKE) layout-final
	$(MAKE) layout-route-def
	$(MAKE) layout-eco

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

check-floorplan: place
	$(MAKE) layout-check

# The same targets on the routed block, where utilization must be within a point of 62%
check-routed-floorplan: route
	$(MAKE) layout-check LAYOUT_VARIANT=eco LAYOUT_STAGE=6_final

clock-report: route
	$(MAKE) layout-clock-report CLOCK_REPORT_DB=$(abspath $(ROUTED_RESULTS))/6_final.odb \
	  CLOCK_REPORT_SPEF=$(abspath $(ROUTED_RESULTS))/6_final.spef

# One extraction per corner for the recovery and removal check
routed-spef: route
	$(MAKE) layout-spef TIMING_DB=$(abspath $(ROUTED_RESULTS))/6_final.odb

# The layout's own sign-off groups on the routed block: what CI holds every landing to
layout-signoff: route
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,antenna,slack,electrical,clocks,sdc,constrained,exceptions,crossings,structure,equiv \
	  --out $(SIGNOFF_OUT)/layout

ci: test check-arbiter test-mutants route equiv-routed early check-floorplan check-routed-floorplan clock-report layout-signoff routed-spef checks

# The README's picture of the routed block, 800 pixels wide
picture: route
	$(MAKE) layout-image LAYOUT_VARIANT=eco LAYOUT_STAGE=6_final
	convert build/layout/reports/ihp-sg13g2/valance_irt/eco/6_final.png -resize 800x doc/images/layout.png

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
signoff: routed-spef
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full
	$(MAKE) checks
	$(MAKE) layout-clock-report CLOCK_REPORT_DB=$(abspath $(ROUTED_RESULTS))/6_final.odb \
	  CLOCK_REPORT_SPEF=$(abspath $(ROUTED_RESULTS))/6_final.spef
	$(MAKE) layout-check LAYOUT_VARIANT=eco LAYOUT_STAGE=6_final

clean:
	rm -rf build/*

# Checks that sign-off does not make
#
#   make check-scan       shift through every scan chain of the routed netlist
#   make check-reset-x    no unknown control output after the shortest resets, in the RTL
#   make check-recovery   recovery and removal per clock domain, slow and fast corner
#   make check-arbiter    the provider macros' arbitration rule through the bench's runs, in the RTL
#
# Each but check-arbiter reads the routed block in build/ unless CHECK_LAYOUT or the single paths below
# are given.

CHECK_DIR ?= build/checks
CHECK_NETLIST ?= $(CHECK_LAYOUT)/6_final.v
CHECK_DB ?= $(CHECK_LAYOUT)/6_final.odb
CHECK_LOGS ?= build/layout/logs/ihp-sg13g2/valance_irt/base
CHECK_STITCH_LOG ?= $(CHECK_LOGS)/3_1_place_gp_skip_io.log $(CHECK_LOGS)/3_3_place_gp.log
CHECK_SPEF ?=
CHECK_SDC ?= constraints/func.sdc
RESET_X_DESIGN ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TYPICAL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CORNER_LIBS_slow := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
CORNER_LIBS_fast := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
RESET_PORTS := core_rst_n rx_rst0_n rx_rst1_n tx_rst0_n tx_rst1_n reg_rst_n

# Stops with a message when an input is missing
need = for file in $(1); do test -s $$file || { echo "CHECK FAIL: missing $$file"; exit 1; }; done

.PHONY: checks check-scan check-reset-x check-recovery check-recovery-slow check-recovery-fast check-arbiter

checks: check-scan check-reset-x check-recovery

check-scan:
	@$(call need,$(CHECK_NETLIST) $(CHECK_STITCH_LOG) $(TYPICAL_LIB) $(SRAM_MODELS))
	rm -rf $(CHECK_DIR)/scan
	mkdir -p $(CHECK_DIR)/scan
	$(call CELL_MODELS,$(CHECK_DIR)/scan/cells.v)
	timeout 1800 $(call SCAN_SIM_BUILD,$(CHECK_DIR)/scan/build) $(CHECK_DIR)/scan/cells.v tests/cells/sg13g2_slgcp_1.v \
	  $(SRAM_MODELS) $(CHECK_NETLIST) tests/scan_shift_tb.sv > $(CHECK_DIR)/scan/build.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/scan/build.log; echo "SCAN FAIL: the netlist did not build"; exit 1; }
	timeout 600 $(CHECK_DIR)/scan/build/scan_shift_tb $(SCAN_SIM_RUN) > $(CHECK_DIR)/scan/shift.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/scan/shift.log; echo "SCAN FAIL: the simulation stopped"; exit 1; }
	python3 scripts/scan_lengths.py $(CHECK_DIR)/scan/shift.log $(CHECK_STITCH_LOG)

check-reset-x:
	@$(call need,$(RESET_X_DESIGN) $(SRAM_MODELS))
	rm -rf $(CHECK_DIR)/reset_x
	mkdir -p $(CHECK_DIR)/reset_x
	printf '%s\n' +define+FUNCTIONAL tests/cells/sg13g2_slgcp_1.v $(SRAM_MODELS) $(RESET_X_DESIGN) tests/reset_x_tb.sv \
	  > $(CHECK_DIR)/reset_x/files.f
	timeout 900 $(call RESET_X_SIM,$(CHECK_DIR)/reset_x/files.f) > $(CHECK_DIR)/reset_x/sim.log 2>&1; \
	  status=$$?; tail -12 $(CHECK_DIR)/reset_x/sim.log; \
	  test $$status -eq 0 && grep -q '^RESET X PASS' $(CHECK_DIR)/reset_x/sim.log

check-recovery: check-recovery-slow check-recovery-fast

check-recovery-slow check-recovery-fast: check-recovery-%:
	@$(call need,$(CHECK_DB) $(or $(CHECK_SPEF),$(CHECK_LAYOUT)/6_final_$*.spef) $(CHECK_SDC) $(CORNER_LIBS_$*))
	mkdir -p $(CHECK_DIR)
	CHECK_CORNER=$* CHECK_LIBS="$(CORNER_LIBS_$*)" CHECK_DB=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC) \
	  CHECK_SPEF=$(or $(CHECK_SPEF),$(CHECK_LAYOUT)/6_final_$*.spef) CHECK_RESET_PORTS="$(RESET_PORTS)" \
	  timeout 1800 $(ROUTED_TIMER) scripts/recovery_removal.tcl > $(CHECK_DIR)/recovery_$*.log 2>&1; \
	  status=$$?; grep -E '^(domain|[a-z_0-9]+ +$* |synchronizer|FAIL|RECOVERY)' $(CHECK_DIR)/recovery_$*.log; \
	  test $$status -eq 0 && grep -q '^RECOVERY REMOVAL PASS' $(CHECK_DIR)/recovery_$*.log

# The bench with a checker bound into each prov_arbiter. Sign-off's bench may not reach inside the
# design, so the binding lives here. The host run is left out because it fails in four states on the
# unchanged bench (no host_ack for the schedule window reads), which the two-state sign-off run does
# not show. ARBITER_RTL puts a stand-in arbiter in place of the RTL's, as the bad case in tests/cases.
ARBITER_RTL ?= rtl/prov_arbiter.sv
ARBITER_RUNS ?= workload forward sync search watchdog sendlist resets allresets clockstop nonrt
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

check-arbiter:
	@$(call need,$(RESET_X_DESIGN) $(SRAM_MODELS) $(BENCH_FILES) $(ARBITER_RTL) tb/prov_arbiter_check.sv)
	rm -rf $(CHECK_DIR)/arbiter
	mkdir -p $(CHECK_DIR)/arbiter
	printf '%s\n' +define+FUNCTIONAL +incdir+tb tests/cells/sg13g2_slgcp_1.v $(SRAM_MODELS) \
	  $(patsubst rtl/prov_arbiter.sv,$(ARBITER_RTL),$(RESET_X_DESIGN)) $(BENCH_FILES) tb/prov_arbiter_check.sv \
	  > $(CHECK_DIR)/arbiter/files.f
	for run in $(ARBITER_RUNS); do \
	  log=$(CHECK_DIR)/arbiter/$$run.log; \
	  timeout 600 $(call ARBITER_SIM,$(CHECK_DIR)/arbiter/files.f) +test=$$run +period_ns=8 > $$log 2>&1; \
	  status=$$?; grep -E '^ARBITER|rule_check|ERROR' $$log | head -8 | sed "s/^/$$run: /"; \
	  test $$status -eq 0 && test "$$(grep -c '^ARBITER' $$log)" -eq 2 && tail -1 $$log | grep -q '^BENCH PASS' \
	    || { echo "ARBITER FAIL: run $$run"; exit 1; }; \
	done
	@echo "ARBITER PASS: $(words $(ARBITER_RUNS)) runs"
