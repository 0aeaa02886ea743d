# Valance-IRT build: bench, synthesis, layout and sign-off
#
#   make test        bench and design checks (the command CI runs first)
#   make synth       gate netlist at the slow corner
#   make place       floorplan, scan, power grid and placement, placed DEF
#   make route       clock tree, routing, fill and the ECO stage, routed DEF and GDS
#   make equiv-routed  the ECO stage's netlist proved equal to the RTL
#   make ci          everything CI runs
#   make signoff     the whole sign-off run and the project's own scripts
#   make checks      scan shift, reset and recovery checks of the routed block
#   make views       hand-off views of the routed block in build/views
#   make clockstop   rx_clk0, rx_clk1 and reg_clk stopped and restarted at every listed point, on the RTL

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
include tools/clockstop.mk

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

ci: test test-mutants route equiv-routed early check-floorplan check-routed-floorplan clock-report layout-signoff routed-spef checks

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
#
# Each reads the routed block in build/ unless CHECK_LAYOUT or the single paths below are given.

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

.PHONY: checks check-scan check-reset-x check-recovery check-recovery-slow check-recovery-fast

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

# Clock stop sweep: one simulation of the bench's stop-point run for each line of the points file
#
#   make clockstop [CLOCKSTOP_JOBS=3] [CLOCKSTOP_ONLY=regex] [CLOCKSTOP_ARGS=plusargs] [CLOCKSTOP_FAULT=patch]
#                  [CLOCKSTOP_NETLIST=routed netlist]
#
# A fault patch is applied to a copy of rtl/ in the build folder. A netlist runs with cell models from
# the typical Liberty in place of the RTL.

CLOCKSTOP_DIR ?= build/clockstop
CLOCKSTOP_JOBS ?= 3
CLOCKSTOP_TIMEOUT ?= 300
CLOCKSTOP_ONLY ?=
CLOCKSTOP_ARGS ?=
CLOCKSTOP_FAULT ?=
CLOCKSTOP_NETLIST ?=
CLOCKSTOP_RTL = $(if $(CLOCKSTOP_FAULT),$(CLOCKSTOP_DIR)/rtl,rtl)
CLOCKSTOP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CLOCKSTOP_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CLOCKSTOP_DESIGN = $(if $(CLOCKSTOP_NETLIST),$(CLOCKSTOP_DIR)/cells.v rtl/irt_pkg.sv $(CLOCKSTOP_NETLIST),\
  $(patsubst rtl/%,$(CLOCKSTOP_RTL)/%,$(CLOCKSTOP_RTL_FILES)))

.PHONY: clockstop

clockstop:
	@$(call need,$(SRAM_MODELS) tests/clockstop_points.txt $(CLOCKSTOP_FAULT) $(CLOCKSTOP_NETLIST))
	rm -rf $(CLOCKSTOP_DIR)
	mkdir -p $(CLOCKSTOP_DIR)
	$(if $(CLOCKSTOP_FAULT),cp -r rtl $(CLOCKSTOP_DIR)/rtl && patch -s -d $(CLOCKSTOP_DIR) -p1 < $(CLOCKSTOP_FAULT))
	$(if $(CLOCKSTOP_NETLIST),$(call CELL_MODELS,$(CLOCKSTOP_DIR)/cells.v))
	printf '%s\n' +define+FUNCTIONAL +incdir+tb tests/cells/sg13g2_slgcp_1.v $(SRAM_MODELS) $(CLOCKSTOP_DESIGN) \
	  $(CLOCKSTOP_BENCH_FILES) > $(CLOCKSTOP_DIR)/files.f
	python3 scripts/clockstop_sweep.py --points tests/clockstop_points.txt --misses tests/clockstop_misses.txt \
	  --out $(CLOCKSTOP_DIR)/points --jobs $(CLOCKSTOP_JOBS) --timeout $(CLOCKSTOP_TIMEOUT) \
	  --only '$(CLOCKSTOP_ONLY)' --args '$(CLOCKSTOP_ARGS)' \
	  -- $(call CLOCKSTOP_SIM,$(CLOCKSTOP_DIR)/files.f,$(abspath $(CLOCKSTOP_DIR))/cache) \
	  2>&1 | tee $(CLOCKSTOP_DIR)/summary.txt; test $${PIPESTATUS[0]} -eq 0
