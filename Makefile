# Valance-IRT build: bench, synthesis, layout and sign-off
#
#   make test        bench and design checks (the command CI runs first)
#   make synth       gate netlist at the slow corner
#   make place       floorplan, scan, power grid and placement, placed DEF
#   make route       clock tree, routing, fill and the repair stage, routed DEF and GDS
#   make equiv-routed  the repair stage's netlist proved equal to the RTL
#   make check-arbiter  the provider arbitration rule through the bench, in the RTL
#   make check-host-reset  host writes cut by reg_rst_n with part of their request fields cleared, in the RTL
#   make ci          everything CI runs
#   make signoff     the whole sign-off run at the release bars, the project's own scripts and the
#                    clock stop sweep on the RTL and the routed netlist
#   make checks      scan shift, reset and recovery checks of the routed block
#   make pin-slack   setup and hold at every SRAM input and scan enable pin, both modes, slow and fast
#   make east-budget  the east ports' hold and setup against the neighbour's clock at every corner
#   make views       hand-off views of the routed block in build/views
#   make pin-order   the committed pin order checked against the routed DEF [PIN_ORDER_DEF=...]
#   make pin-sequence  each edge's routed pins in the committed order, places aside
#   make pin-order-update  the pin order written again from the routed DEF, once pin-sequence passes
#   make spare-reach  the clock, reset, scan enable and chain that a flop in each spare group would take,
#                    checked against doc/spare_reach.rst (spare-reach-update writes it)
#   make spare-map   the map of the spare groups in doc/images
#   make top-trial   the abstract LEF routed to in a top die [TOP_TRIAL_LEF=...]
#   make clockstop   rx_clk0, rx_clk1 and reg_clk stopped and restarted at every listed point, on the RTL
#                    or on a netlist

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
SIGNOFF_CONFIG := signoff/valance_irt.toml
SIGNOFF_OUT := build/signoff

# The signed-off layout is the repair stage's result
ROUTED_RESULTS ?= build/layout/results/ihp-sg13g2/valance_irt/eco
CHECK_DESIGN ?= design.json
CHECK_LAYOUT ?= $(ROUTED_RESULTS)
VIEWS_LAYOUT ?= $(ROUTED_RESULTS)

include tools/synthesis.mk
include tools/layout.mk
include tools/checks.mk
include tools/views.mk
include tools/clockstop.mk
include tools/power.mk

.PHONY: pin-order pin-sequence pin-order-update top-trial picture spare-map test test-mutants place route early check-floorplan check-routed-floorplan clock-report gate-slew routed-spef layout-signoff ci signoff clean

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
	$(MAKE) layout-check LAYOUT_VARIANT=$(notdir $(ROUTED_RESULTS)) LAYOUT_STAGE=6_final

clock-report: route
	$(MAKE) layout-clock-report CLOCK_REPORT_DB=$(abspath $(ROUTED_RESULTS))/6_final.odb \
	  CLOCK_REPORT_SPEF=$(abspath $(ROUTED_RESULTS))/6_final.spef

# Slew behind the clock gates at the typical corner on the routed block
gate-slew: route
	$(MAKE) layout-gate-slew GATE_SLEW_DB=$(abspath $(ROUTED_RESULTS))/6_final.odb \
	  GATE_SLEW_SPEF=$(abspath $(ROUTED_RESULTS))/6_final.spef GATE_SLEW_LIBS="$(CORNER_LIBS_typical)"

# One extraction per corner for the recovery and removal check
routed-spef: route
	$(MAKE) layout-spef TIMING_DB=$(abspath $(ROUTED_RESULTS))/6_final.odb

# The layout's own sign-off groups on the routed block: what CI holds every landing to
layout-signoff: route
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,antenna,slack,electrical,clocks,sdc,constrained,exceptions,crossings,structure,equiv \
	  --out $(SIGNOFF_OUT)/layout

ci: test check-arbiter check-host-reset test-mutants route equiv-routed early check-floorplan check-routed-floorplan clock-report gate-slew layout-signoff routed-spef checks pin-slack east-budget pin-sequence pin-order cell-growth spare-reach

# The README's picture of the routed block, 800 pixels wide
picture: route
	$(MAKE) layout-image LAYOUT_VARIANT=eco LAYOUT_STAGE=6_final
	convert build/layout/reports/ihp-sg13g2/valance_irt/eco/6_final.png -resize 800x doc/images/layout.png

# Map of the spare groups on the routed block (bands blue, grid red), 800 pixels wide
spare-map:
	python3 scripts/spare_map.py --def $(ROUTED_RESULTS)/6_final.def \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  --out doc/images/spare_groups.png

# The pin order is read from the routed DEF alone, so it does not rebuild the layout.
PIN_ORDER     := doc/pin_order.csv
PIN_ORDER_DEF ?= $(ROUTED_RESULTS)/6_final.def
PIN_ORDER_SDC ?= constraints/func.sdc

pin-order:
	@test -s $(PIN_ORDER_DEF) || { echo "PIN ORDER FAIL: missing $(PIN_ORDER_DEF)"; exit 1; }
	mkdir -p build
	python3 scripts/pin_order.py --sdc $(PIN_ORDER_SDC) --output build/pin_order.csv $(PIN_ORDER_DEF)
	@diff -u $(PIN_ORDER) build/pin_order.csv > build/pin_order.diff \
	  || { head -40 build/pin_order.diff; echo "PIN ORDER FAIL: $(PIN_ORDER) differs from $(PIN_ORDER_DEF)"; exit 1; }
	@echo "PIN ORDER PASS: $(PIN_ORDER) matches $(PIN_ORDER_DEF)"

# A new outline moves every pin, so a list written from the same DEF would match any order. The
# routed pins are first held to the committed sequence of each edge, and only then is the list
# written again with their new places.
pin-sequence:
	@test -s $(PIN_ORDER_DEF) || { echo "PIN SEQUENCE FAIL: missing $(PIN_ORDER_DEF)"; exit 1; }
	python3 scripts/pin_order.py --sdc $(PIN_ORDER_SDC) --sequence $(PIN_ORDER) $(PIN_ORDER_DEF)

pin-order-update: pin-sequence
	python3 scripts/pin_order.py --sdc $(PIN_ORDER_SDC) --output $(PIN_ORDER) $(PIN_ORDER_DEF)

# The clock, reset, scan enable and chain that a flop built from each spare group would take, from
# the routed DEF and its nominal parasitics at the typical corner. Both are read as they are, so
# the layout is not rebuilt.
SPARE_REACH_DEF     ?= $(ROUTED_RESULTS)/6_final.def
SPARE_REACH_SPEF    ?= $(ROUTED_RESULTS)/6_final.spef
SPARE_REACH_DIR     ?= build/spare_reach
SPARE_REACH_OUT     ?= $(SPARE_REACH_DIR)/spare_reach.rst
SPARE_REACH_DOC     := doc/spare_reach.rst
SPARE_REACH_THREADS ?= 4
SPARE_REACH_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SPARE_REACH_LEFS    := $(SPARE_REACH_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(SPARE_REACH_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(SPARE_REACH_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(SPARE_REACH_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

.PHONY: spare-reach spare-reach-update

spare-reach:
	@for file in $(SPARE_REACH_DEF) $(SPARE_REACH_SPEF); do \
	  test -s $$file || { echo "SPARE REACH FAIL: missing $$file"; exit 1; }; done
	mkdir -p $(SPARE_REACH_DIR)
	REACH_DEF=$(SPARE_REACH_DEF) REACH_SPEF=$(SPARE_REACH_SPEF) REACH_OUT=$(SPARE_REACH_OUT) REACH_DIR=$(SPARE_REACH_DIR) \
	  REACH_LEFS="$(SPARE_REACH_LEFS)" REACH_LIBS="$(CORNER_LIBS_typical)" \
	  timeout 1800 openroad -no_init -no_splash -threads $(SPARE_REACH_THREADS) -exit scripts/spare_reach.tcl \
	  > $(SPARE_REACH_DIR)/reach.log 2>&1; \
	  status=$$?; grep -E '^(block|groups|wire|domain|scan enable|summary|new leaves|\[ERROR|SPARE REACH)' $(SPARE_REACH_DIR)/reach.log; \
	  grep -q '^SPARE REACH' $(SPARE_REACH_DIR)/reach.log || echo "SPARE REACH FAIL: the run stopped (exit $$status)"; \
	  test $$status -eq 0 && grep -q '^SPARE REACH PASS' $(SPARE_REACH_DIR)/reach.log
	@test $(SPARE_REACH_OUT) = $(SPARE_REACH_DOC) || diff -q $(SPARE_REACH_DOC) $(SPARE_REACH_OUT) > /dev/null \
	  || { diff -u $(SPARE_REACH_DOC) $(SPARE_REACH_OUT) | head -20; echo "SPARE REACH FAIL: $(SPARE_REACH_DOC) differs from the routed block"; exit 1; }

spare-reach-update:
	$(MAKE) spare-reach SPARE_REACH_OUT=$(SPARE_REACH_DOC)

# The abstract as a macro in a top die, every signal pin routed to a top pin on the nearest edge.
# The LEF is read as it is and never rebuilt here. TOP_TRIAL_SHIFT moves the top pins along their
# edges (um).
TOP_TRIAL_LEF     ?= $(VIEWS_LEF)
TOP_TRIAL_DIR     ?= build/top_trial
TOP_TRIAL_SHIFT   ?= 0
TOP_TRIAL_THREADS ?= 4
TOP_TRIAL_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref

top-trial:
	@test -s $(TOP_TRIAL_LEF) || { echo "TOP TRIAL FAIL: missing $(TOP_TRIAL_LEF)"; exit 1; }
	rm -rf $(TOP_TRIAL_DIR)
	mkdir -p $(TOP_TRIAL_DIR)
	TRIAL_DIR=$(TOP_TRIAL_DIR) TRIAL_BLOCK_LEF=$(TOP_TRIAL_LEF) TRIAL_SIGNALS=220 TRIAL_MARGIN=100.8 \
	  TRIAL_SHIFT=$(TOP_TRIAL_SHIFT) TRIAL_THREADS=$(TOP_TRIAL_THREADS) \
	  TRIAL_TECH_LEF=$(TOP_TRIAL_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  TRIAL_CELL_LEF=$(TOP_TRIAL_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  timeout 900 openroad -no_init -no_splash -threads $(TOP_TRIAL_THREADS) -exit scripts/top_trial.tcl \
	  > $(TOP_TRIAL_DIR)/trial.log 2>&1; \
	  status=$$?; grep -E '^(block|nets|unrouted|access|drc|time|\[ERROR|TOP TRIAL)' $(TOP_TRIAL_DIR)/trial.log; \
	  grep -q '^TOP TRIAL' $(TOP_TRIAL_DIR)/trial.log || echo "TOP TRIAL FAIL: the trial stopped (exit $$status)"; \
	  test $$status -eq 0 && grep -q '^TOP TRIAL PASS' $(TOP_TRIAL_DIR)/trial.log

# The release run: every stage rebuilt, the release bars and the project's own checks as faults,
# then the own checks and the clock stop sweep on the RTL and on the routed netlist.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: routed-spef
	signoff run $(SIGNOFF_CONFIG) --release $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full
	$(MAKE) checks
	$(MAKE) pin-slack
	$(MAKE) east-budget
	$(MAKE) layout-clock-report CLOCK_REPORT_DB=$(abspath $(ROUTED_RESULTS))/6_final.odb \
	  CLOCK_REPORT_SPEF=$(abspath $(ROUTED_RESULTS))/6_final.spef
	$(MAKE) -o route gate-slew
	$(MAKE) layout-check LAYOUT_VARIANT=$(notdir $(ROUTED_RESULTS)) LAYOUT_STAGE=6_final
	$(MAKE) pin-sequence
	$(MAKE) pin-order
	$(MAKE) cell-growth
	$(MAKE) spare-reach
	$(MAKE) clockstop
	$(MAKE) clockstop CLOCKSTOP_NETLIST=$(ROUTED_RESULTS)/6_final.v CLOCKSTOP_JOBS=6 CLOCKSTOP_DIR=build/clockstop_netlist

clean:
	rm -rf build/*

# Checks that sign-off does not make
#
#   make check-scan       shift through every scan chain of the routed netlist, every scan flop on a chain but
#                         the free spares
#   make check-reset-x    no unknown control output after the shortest resets, in the RTL
#   make check-recovery   recovery and removal per clock domain at every corner, in CHECK_MODE (func or shift)
#   make check-recovery-modes  the same in func and shift
#   make recovery-report  both modes at every corner, written to doc/recovery_removal.rst
#   make check-arbiter    the provider macros' arbitration rule through the bench's runs, in the RTL
#   make check-host-reset  host writes whole or not at all when reg_rst_n cuts their request fields, in the RTL
#
# Each but check-reset-x, check-arbiter and check-host-reset reads the routed block in build/ unless
# CHECK_LAYOUT or the single paths below are given.

CHECK_DIR ?= build/checks
CHECK_NETLIST ?= $(CHECK_LAYOUT)/6_final.v
CHECK_DB ?= $(CHECK_LAYOUT)/6_final.odb
CHECK_LOGS ?= build/layout/logs/ihp-sg13g2/valance_irt/base
CHECK_STITCH_LOG ?= $(CHECK_LOGS)/3_1_place_gp_skip_io.log $(CHECK_LOGS)/3_3_place_gp.log
CHECK_SPEF ?=
CHECK_MODE ?= func
CHECK_SDC ?= constraints/$(CHECK_MODE).sdc
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))$(1)))')
RESET_X_DESIGN ?= $(call DESIGN_FILES,["files"])

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TYPICAL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
CORNER_LIBS_slow := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
CORNER_LIBS_fast := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
CORNER_LIBS_typical := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# The layout extracts no typical corner, so typical takes the nominal parasitics of the final report.
CORNER_SPEF_slow = $(CHECK_LAYOUT)/6_final_slow.spef
CORNER_SPEF_typical = $(CHECK_LAYOUT)/6_final.spef
CORNER_SPEF_fast = $(CHECK_LAYOUT)/6_final_fast.spef
RESET_PORTS := core_rst_n rx_rst0_n rx_rst1_n tx_rst0_n tx_rst1_n reg_rst_n

# Stops with a message when an input is missing
need = for file in $(1); do test -s $$file || { echo "CHECK FAIL: missing $$file"; exit 1; }; done

.PHONY: checks check-scan check-reset-x check-recovery check-recovery-slow check-recovery-typical check-recovery-fast \
  check-recovery-modes recovery-report check-arbiter check-host-reset

checks: check-scan check-reset-x check-recovery-modes

check-scan:
	@$(call need,$(CHECK_NETLIST) $(CHECK_STITCH_LOG) $(TYPICAL_LIB) $(SRAM_MODELS) $(CHECK_LEFS))
	rm -rf $(CHECK_DIR)/scan
	mkdir -p $(CHECK_DIR)/scan
	$(call CELL_MODELS,$(CHECK_DIR)/scan/cells.v)
	timeout 1800 $(call SCAN_SIM_BUILD,$(CHECK_DIR)/scan/build) $(CHECK_DIR)/scan/cells.v tests/cells/sg13g2_slgcp_1.v \
	  $(SRAM_MODELS) $(CHECK_NETLIST) tests/scan_shift_tb.sv > $(CHECK_DIR)/scan/build.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/scan/build.log; echo "SCAN FAIL: the netlist did not build"; exit 1; }
	timeout 600 $(CHECK_DIR)/scan/build/scan_shift_tb $(SCAN_SIM_RUN) > $(CHECK_DIR)/scan/shift.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/scan/shift.log; echo "SCAN FAIL: the simulation stopped"; exit 1; }
	python3 scripts/scan_lengths.py $(CHECK_DIR)/scan/shift.log $(CHECK_STITCH_LOG) \
	  --netlist $(CHECK_NETLIST) --lef $(CHECK_LEFS)

check-reset-x:
	@$(call need,$(RESET_X_DESIGN) $(SRAM_MODELS))
	rm -rf $(CHECK_DIR)/reset_x
	mkdir -p $(CHECK_DIR)/reset_x
	printf '%s\n' +define+FUNCTIONAL tests/cells/sg13g2_slgcp_1.v $(SRAM_MODELS) $(RESET_X_DESIGN) tests/reset_x_tb.sv \
	  > $(CHECK_DIR)/reset_x/files.f
	timeout 900 $(call RESET_X_SIM,$(CHECK_DIR)/reset_x/files.f) > $(CHECK_DIR)/reset_x/sim.log 2>&1; \
	  status=$$?; tail -12 $(CHECK_DIR)/reset_x/sim.log; \
	  test $$status -eq 0 && grep -q '^RESET X PASS' $(CHECK_DIR)/reset_x/sim.log

# reg_rst_n falls 1 ns before each of the first core edges after a host write is taken in reg_clk, with
# part of the request fields already cleared and the rest not yet. CONTROL against a schedule word, CONTROL
# data, a provider word and an entry commit must each be written whole or not at all.
check-host-reset:
	@$(call need,$(RESET_X_DESIGN) $(SRAM_MODELS))
	rm -rf $(CHECK_DIR)/host_reset
	mkdir -p $(CHECK_DIR)/host_reset
	printf '%s\n' +define+FUNCTIONAL tests/cells/sg13g2_slgcp_1.v $(SRAM_MODELS) $(RESET_X_DESIGN) tests/host_reset_tb.sv \
	  > $(CHECK_DIR)/host_reset/files.f
	timeout 900 $(call HOST_RESET_SIM,$(CHECK_DIR)/host_reset/files.f) > $(CHECK_DIR)/host_reset/sim.log 2>&1; \
	  status=$$?; grep '^HOST RESET' $(CHECK_DIR)/host_reset/sim.log \
	    || { tail -12 $(CHECK_DIR)/host_reset/sim.log; echo "HOST RESET FAIL: the simulation stopped (exit $$status)"; }; \
	  test $$status -eq 0 && grep -q '^HOST RESET PASS' $(CHECK_DIR)/host_reset/sim.log

check-recovery: check-recovery-slow check-recovery-typical check-recovery-fast

check-recovery-slow check-recovery-typical check-recovery-fast: check-recovery-%:
	@$(call need,$(CHECK_DB) $(or $(CHECK_SPEF),$(CORNER_SPEF_$*)) $(CHECK_SDC) $(CORNER_LIBS_$*))
	mkdir -p $(CHECK_DIR)
	CHECK_MODE=$(CHECK_MODE) CHECK_CORNER=$* CHECK_LIBS="$(CORNER_LIBS_$*)" CHECK_DB=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC) \
	  CHECK_SPEF=$(or $(CHECK_SPEF),$(CORNER_SPEF_$*)) CHECK_RESET_PORTS="$(RESET_PORTS)" \
	  timeout 1800 $(ROUTED_TIMER) scripts/recovery_removal.tcl > $(CHECK_DIR)/recovery_$(CHECK_MODE)_$*.log 2>&1; \
	  status=$$?; grep -E '^(domain|[a-z_0-9+]+ +$(CHECK_MODE) +$* |synchronizer|reset pins|spare|FAIL|RECOVERY)' \
	    $(CHECK_DIR)/recovery_$(CHECK_MODE)_$*.log; \
	  test $$status -eq 0 && grep -q '^RECOVERY REMOVAL PASS' $(CHECK_DIR)/recovery_$(CHECK_MODE)_$*.log

check-recovery-modes:
	$(MAKE) check-recovery CHECK_MODE=func
	$(MAKE) check-recovery CHECK_MODE=shift

# The report is written from the logs of both modes, so every one of them must pass first.
RECOVERY_REPORT ?= doc/recovery_removal.rst
RECOVERY_TITLE ?= Valance-IRT recovery and removal report
recovery-report: check-recovery-modes
	python3 scripts/recovery_report.py --logs $(CHECK_DIR) --layout $(CHECK_LAYOUT) --sdc constraints/func.sdc \
	  --out $(RECOVERY_REPORT) --title "$(RECOVERY_TITLE)"

# Setup and hold at every SRAM input and every scan enable pin, in func and shift at the slow and fast
# corners. pin-slack reads the routed block after the repair stage, pin-slack-routed the same block
# ahead of it, with the parasitics that the repair stage extracted.
PIN_SLACK_DB ?= $(CHECK_LAYOUT)/6_final.odb
PIN_SLACK_SPEF ?= $(CHECK_LAYOUT)/6_final
PIN_SLACK_NAME ?= final

.PHONY: pin-slack pin-slack-routed
pin-slack:
	@$(call need,$(PIN_SLACK_DB) $(PIN_SLACK_SPEF)_slow.spef $(PIN_SLACK_SPEF)_fast.spef)
	mkdir -p $(CHECK_DIR)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  log=$(CHECK_DIR)/pin_slack_$(PIN_SLACK_NAME)_$${mode}_$${corner}.log; \
	  libs="$(CORNER_LIBS_slow)"; test $$corner = slow || libs="$(CORNER_LIBS_fast)"; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_DB=$(PIN_SLACK_DB) \
	    CHECK_SDC=constraints/$$mode.sdc CHECK_SPEF=$(PIN_SLACK_SPEF)_$$corner.spef \
	    timeout 1800 $(ROUTED_TIMER) scripts/pin_slack.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(group|spare|FAIL|PIN SLACK)' $$log; grep -q '^PIN SLACK' $$log || { echo "PIN SLACK FAIL: $$log stopped"; status=1; }; \
	done; done; exit $$status

# The east ports at every corner in func, against the neighbour's clock at that corner: the lag that
# the constraints took, the worst output hold and the worst input setup
.PHONY: east-budget
east-budget:
	@$(call need,$(CHECK_DB) $(CORNER_SPEF_slow) $(CORNER_SPEF_typical) $(CORNER_SPEF_fast))
	mkdir -p $(CHECK_DIR)
	@status=0; for corner in slow typical fast; do \
	  log=$(CHECK_DIR)/east_budget_$$corner.log; \
	  case $$corner in slow) libs="$(CORNER_LIBS_slow)"; spef=$(CORNER_SPEF_slow);; \
	    typical) libs="$(CORNER_LIBS_typical)"; spef=$(CORNER_SPEF_typical);; \
	    fast) libs="$(CORNER_LIBS_fast)"; spef=$(CORNER_SPEF_fast);; esac; \
	  CHECK_MODE=func CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_DB=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC) \
	    CHECK_SPEF=$$spef timeout 1800 $(ROUTED_TIMER) scripts/east_budget.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(lag|east|FAIL|EAST BUDGET)' $$log; grep -q '^EAST BUDGET' $$log || { echo "EAST BUDGET FAIL: $$log stopped"; status=1; }; \
	done; exit $$status

pin-slack-routed:
	$(MAKE) pin-slack PIN_SLACK_DB=build/layout/results/ihp-sg13g2/valance_irt/base/6_final.odb \
	  PIN_SLACK_SPEF=$(ROUTED_RESULTS)/6_0_routed PIN_SLACK_NAME=routed

# Cells that the layout adds to the synthesized netlist, by class, on the ECO stage's DEF unless
# GROWTH_DEF names another. It fails on a cell that no class takes, on a remainder and on a class
# that differs from the count in the layout logs.
#
#   make cell-growth [GROWTH_DEF=... GROWTH_NETLIST=... GROWTH_LOGS=...]

GROWTH_DEF ?= $(ROUTED_RESULTS)/6_final.def
GROWTH_NETLIST ?= build/synth/valance_irt.v
GROWTH_LOGS ?= build/layout/logs/ihp-sg13g2/valance_irt/base
GROWTH_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

.PHONY: cell-growth

cell-growth:
	@$(call need,$(GROWTH_DEF) $(GROWTH_NETLIST) $(GROWTH_LEFS) $(GROWTH_LOGS)/2_1_floorplan.log)
	python3 scripts/cell_growth.py --def $(GROWTH_DEF) --netlist $(GROWTH_NETLIST) --logs $(GROWTH_LOGS) \
	  --lef $(GROWTH_LEFS)

# The bench with a checker bound into each prov_arbiter. Sign-off's bench may not reach inside the
# design, so the binding lives here. ARBITER_RTL puts a stand-in arbiter in place of the RTL's, as the
# bad case in tests/cases.
ARBITER_RTL ?= $(filter %/prov_arbiter.sv,$(RESET_X_DESIGN))
ARBITER_RUNS ?= $(patsubst +test=%,%,$(call DESIGN_FILES,["bench"]["plusargs"]))
BENCH_FILES := $(call DESIGN_FILES,["bench"]["files"])
BENCH_INCLUDE := $(call DESIGN_FILES,["bench"]["inc"])

check-arbiter:
	@$(call need,$(RESET_X_DESIGN) $(SRAM_MODELS) $(BENCH_FILES) $(ARBITER_RTL) $(BENCH_INCLUDE)/prov_arbiter_check.sv)
	rm -rf $(CHECK_DIR)/arbiter
	mkdir -p $(CHECK_DIR)/arbiter
	printf '%s\n' +define+FUNCTIONAL +incdir+$(BENCH_INCLUDE) tests/cells/sg13g2_slgcp_1.v $(SRAM_MODELS) \
	  $(patsubst %/prov_arbiter.sv,$(ARBITER_RTL),$(RESET_X_DESIGN)) $(BENCH_FILES) $(BENCH_INCLUDE)/prov_arbiter_check.sv \
	  > $(CHECK_DIR)/arbiter/files.f
	for run in $(ARBITER_RUNS); do \
	  log=$(CHECK_DIR)/arbiter/$$run.log; \
	  timeout 600 $(call ARBITER_SIM,$(CHECK_DIR)/arbiter/files.f) +test=$$run +period_ns=8 > $$log 2>&1; \
	  status=$$?; grep -E '^ARBITER|rule_check|ERROR' $$log | head -8 | sed "s/^/$$run: /"; \
	  test $$status -eq 0 && test "$$(grep -c '^ARBITER' $$log)" -eq 2 && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log \
	    || { echo "ARBITER FAIL: run $$run"; exit 1; }; \
	done
	@echo "ARBITER PASS: $(words $(ARBITER_RUNS)) runs"

# Clock stop sweep: one simulation of the bench's stop-point run for each line of the points file
#
#   make clockstop [CLOCKSTOP_JOBS=3] [CLOCKSTOP_ONLY=regex] [CLOCKSTOP_ARGS=plusargs] [CLOCKSTOP_FAULT=patch]
#                  [CLOCKSTOP_NETLIST=routed netlist] [CLOCKSTOP_POINTS=...] [CLOCKSTOP_MISSES=points that must fail]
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
CLOCKSTOP_POINTS ?= tests/clockstop_points.txt
CLOCKSTOP_MISSES ?= tests/clockstop_misses.txt
CLOCKSTOP_INCLUDE ?= $(BENCH_INCLUDE)
CLOCKSTOP_RTL_FILES = $(RESET_X_DESIGN)
CLOCKSTOP_RTL = $(if $(CLOCKSTOP_FAULT),$(CLOCKSTOP_DIR)/rtl,$(patsubst %/,%,$(dir $(firstword $(CLOCKSTOP_RTL_FILES)))))
CLOCKSTOP_BENCH_FILES = $(BENCH_FILES)
CLOCKSTOP_DESIGN = $(if $(CLOCKSTOP_NETLIST),$(CLOCKSTOP_DIR)/cells.v $(firstword $(CLOCKSTOP_RTL_FILES)) $(CLOCKSTOP_NETLIST),\
  $(patsubst $(dir $(firstword $(CLOCKSTOP_RTL_FILES)))%,$(CLOCKSTOP_RTL)/%,$(CLOCKSTOP_RTL_FILES)))

.PHONY: clockstop

clockstop:
	@$(call need,$(SRAM_MODELS) $(CLOCKSTOP_POINTS) $(CLOCKSTOP_MISSES) $(CLOCKSTOP_FAULT) $(CLOCKSTOP_NETLIST))
	rm -rf $(CLOCKSTOP_DIR)
	mkdir -p $(CLOCKSTOP_DIR)
	$(if $(CLOCKSTOP_FAULT),cp -r $(dir $(firstword $(CLOCKSTOP_RTL_FILES))) $(CLOCKSTOP_DIR)/rtl && patch -s -d $(CLOCKSTOP_DIR) -p1 < $(CLOCKSTOP_FAULT))
	$(if $(CLOCKSTOP_NETLIST),$(call CELL_MODELS,$(CLOCKSTOP_DIR)/cells.v))
	printf '%s\n' +define+FUNCTIONAL +incdir+$(CLOCKSTOP_INCLUDE) tests/cells/sg13g2_slgcp_1.v $(SRAM_MODELS) $(CLOCKSTOP_DESIGN) \
	  $(CLOCKSTOP_BENCH_FILES) > $(CLOCKSTOP_DIR)/files.f
	python3 scripts/clockstop_sweep.py --points $(CLOCKSTOP_POINTS) --misses $(CLOCKSTOP_MISSES) \
	  --out $(CLOCKSTOP_DIR)/points --jobs $(CLOCKSTOP_JOBS) --timeout $(CLOCKSTOP_TIMEOUT) \
	  --only '$(CLOCKSTOP_ONLY)' --args '$(CLOCKSTOP_ARGS)' \
	  -- $(call CLOCKSTOP_SIM,$(CLOCKSTOP_DIR)/files.f,$(abspath $(CLOCKSTOP_DIR))/cache) \
	  2>&1 | tee $(CLOCKSTOP_DIR)/summary.txt; test $${PIPESTATUS[0]} -eq 0
