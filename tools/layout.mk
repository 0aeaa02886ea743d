# Place and route with laypnr through OpenROAD-flow-scripts
#
#   make -f tools/layout.mk layout-place       floorplan, scan, grid, global and detailed placement
#   make -f tools/layout.mk layout-cts         core_clk trunk and H-tree, the builder's clusters, repair
#   make -f tools/layout.mk layout-grt         global route with repair
#   make -f tools/layout.mk layout-route       detailed route and antenna repair
#   make -f tools/layout.mk layout-final       fill, final report and GDS
#   make -f tools/layout.mk layout-route-def   routed DEF for sign-off
#   make -f tools/layout.mk layout-clock-report [CLOCK_REPORT_STAGE=4_cts]
#   make -f tools/layout.mk layout-gate-slew GATE_SLEW_DB=... GATE_SLEW_SPEF=... GATE_SLEW_LIBS=...
#   make -f tools/layout.mk layout-def layout-image layout-check [LAYOUT_STAGE=3_place]
#   make -f tools/layout.mk layout-spef layout-timing [TIMING_STAGE=6_final] [TIMING_CORNER=slow]
#   make -f tools/layout.mk layout-eco             repair on the routed block, variant eco
#   make -f tools/layout.mk layout-bad-floorplan layout-bad-clock-tree layout-bad-gate-net layout-bad-used-spare
#                           BAD_CASE_INPUT=... BAD_CASE_OUTPUT=...

LAYOUT_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME       ?= /opt/orfs/flow
LAYOUT_DIR      ?= $(LAYOUT_ROOT)/build/layout
LAYOUT_NETLIST  ?= $(LAYOUT_ROOT)/build/synth/valance_irt.v
LAYOUT_SDC      ?= $(LAYOUT_ROOT)/constraints/func.sdc
LAYOUT_THREADS  := 8
LAYOUT_VARIANT  ?= base
PLACE_AND_ROUTE := /usr/local/bin/laypnr

LAYOUT_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/valance_irt/$(LAYOUT_VARIANT)
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports/ihp-sg13g2/valance_irt/$(LAYOUT_VARIANT)
LAYOUT_STAGE   ?= 3_place
PLACED_DEF     := $(LAYOUT_RESULTS)/$(LAYOUT_STAGE).def
PLACED_IMAGE   := $(LAYOUT_REPORTS)/$(LAYOUT_STAGE).png

# Synthesis is not rerun here: its netlist and the SDC are taken as they are, and -o keeps the
# flow from rebuilding them. The SDC's sibling files go beside it, since it sources them.
# The tree builder's skew bound, and no tree delayed as a whole to spare hold buffers (it delayed
# the port clocks by 1.6 ns); the builder's trees below the taps are evened out after it.
LAYOUT_CTS_ARGS := -sink_clustering_size 8 -distance_between_buffers 150 -max_skew 0.4 -no_tree_balance
CLOCK_TREE_REPAIR := $(LAYOUT_ROOT)/tools/clock_tree_repair.tcl

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
  CTS_ARGS="$(LAYOUT_CTS_ARGS)" CLOCK_TREE_REPAIR_TCL=$(CLOCK_TREE_REPAIR) \
  WORK_HOME=$(LAYOUT_DIR) \
  FLOW_VARIANT=$(LAYOUT_VARIANT) \
  OPENROAD_EXE=$(PLACE_AND_ROUTE) \
  NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST=$(LAYOUT_NETLIST) \
  LAYOUT_SDC=$(LAYOUT_SDC) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: layout-inputs layout-clean layout-floorplan layout-gp layout-place layout-def layout-image layout-check \
  layout-cts layout-grt layout-route layout-final layout-route-def layout-clock-report layout-gate-slew layout-spef layout-timing \
  layout-eco layout-bad-floorplan layout-bad-clock-tree layout-bad-gate-net layout-bad-used-spare

# A new netlist, new constraints or changed layout settings start the variant afresh, since -o
# hides the first two from the flow's own dependencies and the flow follows file dates only. The
# ECO script is left out, because the ECO stage runs on every build.
LAYOUT_SETTINGS := $(filter-out %/eco.tcl,$(wildcard $(LAYOUT_ROOT)/flow/*)) $(CLOCK_TREE_REPAIR)
LAYOUT_STAMP     = { cat $(LAYOUT_SETTINGS); echo '$(LAYOUT_CTS_ARGS)'; } | sha256sum

layout-inputs: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	cmp -s $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v && cmp -s $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc \
	  && $(LAYOUT_STAMP) | cmp -s - $(LAYOUT_RESULTS)/settings.sha256 \
	  || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-clean
	mkdir -p $(LAYOUT_RESULTS)
	$(LAYOUT_STAMP) > $(LAYOUT_RESULTS)/settings.sha256
	cp -p $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp -p $(wildcard $(dir $(LAYOUT_SDC))*.sdc) $(LAYOUT_RESULTS)/
	cp -p $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

layout-clean:
	rm -rf $(LAYOUT_RESULTS) $(LAYOUT_REPORTS) \
	  $(LAYOUT_DIR)/logs/ihp-sg13g2/valance_irt/$(LAYOUT_VARIANT) $(LAYOUT_DIR)/objects/ihp-sg13g2/valance_irt/$(LAYOUT_VARIANT)

layout-floorplan: layout-inputs
	$(ORFS) floorplan

layout-gp: layout-floorplan
	$(ORFS) $(LAYOUT_RESULTS)/3_3_place_gp.odb

layout-place: layout-floorplan
	$(ORFS) place

layout-cts: layout-place
	$(ORFS) cts

layout-grt: layout-cts
	$(ORFS) $(LAYOUT_RESULTS)/5_1_grt.odb

layout-route: layout-grt
	$(ORFS) route

layout-final: layout-route
	$(ORFS) finish

# openroad cannot read laypnr's database, so the layout leaves it as DEF.
ROUTED_DEF := $(LAYOUT_RESULTS)/6_final.def

layout-route-def:
	echo 'read_db $(LAYOUT_RESULTS)/6_final.odb; write_def $(ROUTED_DEF)' > $(LAYOUT_RESULTS)/write_route_def.tcl
	$(PLACE_AND_ROUTE) -no_init -exit $(LAYOUT_RESULTS)/write_route_def.tcl

# Insertion and skew per clock and the reset trees' insertion at the slow corner, on the stage
# named by CLOCK_REPORT_STAGE; it fails over the limits.
CLOCK_REPORT_STAGE ?= 4_cts
CLOCK_REPORT_DB    ?= $(LAYOUT_RESULTS)/$(CLOCK_REPORT_STAGE).odb
CLOCK_REPORT_SPEF  ?= $(LAYOUT_RESULTS)/$(CLOCK_REPORT_STAGE).spef
layout-clock-report:
	$(ORFS_RUN) run CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_SPEF=$(CLOCK_REPORT_SPEF) \
	  CLOCK_REPORT_SDC=$(LAYOUT_RESULTS)/1_2_yosys.sdc \
	  RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(CLOCK_REPORT_STAGE)

# Slew behind every clock gate and copy at the typical corner, on the routed layout's nominal
# parasitics; it fails over 140 ps.
layout-gate-slew:
	$(ORFS_RUN) run GATE_SLEW_DB=$(GATE_SLEW_DB) GATE_SLEW_SPEF=$(GATE_SLEW_SPEF) GATE_SLEW_LIBS="$(GATE_SLEW_LIBS)" \
	  GATE_SLEW_SDC=$(LAYOUT_RESULTS)/1_2_yosys.sdc \
	  RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/gate_slew.tcl RUN_LOG_NAME_STEM=gate_slew

layout-def:
	echo 'read_db $(LAYOUT_RESULTS)/$(LAYOUT_STAGE).odb; write_def $(PLACED_DEF)' > $(LAYOUT_RESULTS)/write_def.tcl
	$(PLACE_AND_ROUTE) -no_init -exit $(LAYOUT_RESULTS)/write_def.tcl

# The clock report reads laypnr's database, so it runs in laypnr with the flow's settings.
ORFS_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) FLOW_VARIANT=$(LAYOUT_VARIANT) \
  OPENROAD_EXE=$(PLACE_AND_ROUTE) NUM_CORES=$(LAYOUT_THREADS)

# Pictures and checks run in openroad with the flow's settings in the environment.
OPEN_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) FLOW_VARIANT=$(LAYOUT_VARIANT) \
  PLACED_DEF=$(PLACED_DEF) NUM_CORES=4

layout-image:
	$(OPEN_FLOW) run QT_QPA_PLATFORM=offscreen PLACED_IMAGE=$(PLACED_IMAGE) \
	  RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=layout_image

layout-check:
	$(OPEN_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Extracted timing of a routed stage, one corner a session, as sign-off reads it
TIMING_STAGE  ?= 6_final
TIMING_CORNER ?= slow
TIMING_DB     ?= $(LAYOUT_RESULTS)/$(TIMING_STAGE).odb
TIMING_SPEF_STEM = $(basename $(TIMING_DB))

layout-spef:
	$(ORFS_RUN) run TIMING_DB=$(TIMING_DB) TIMING_SPEF_STEM=$(TIMING_SPEF_STEM) \
	  RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/extract_corners.tcl RUN_LOG_NAME_STEM=extract_$(TIMING_STAGE)

layout-timing:
	$(ORFS_RUN) run TIMING_DB=$(TIMING_DB) TIMING_SPEF_STEM=$(TIMING_SPEF_STEM) TIMING_CORNER=$(TIMING_CORNER) \
	  CONSTRAINTS_SDC=$(LAYOUT_SDC) \
	  RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/routed_timing.tcl RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)_$(TIMING_CORNER)

# ECO on the routed block: the repair writes 6_1_fill of the variant eco from the base variant's
# 6_final, and the flow's own steps then write its 6_final database, DEF and GDS.
ECO_VARIANT := eco
ECO_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/valance_irt/$(ECO_VARIANT)
ECO_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) FLOW_VARIANT=$(ECO_VARIANT) \
  OPENROAD_EXE=$(PLACE_AND_ROUTE) NUM_CORES=$(LAYOUT_THREADS) LAYOUT_SDC=$(LAYOUT_SDC)

layout-eco:
	mkdir -p $(ECO_RESULTS)
	cp -p $(wildcard $(dir $(LAYOUT_SDC))*.sdc) $(ECO_RESULTS)/
	$(ECO_FLOW) run ECO_SOURCE_DB=$(LAYOUT_RESULTS)/6_final.odb CONSTRAINTS_SDC=$(LAYOUT_SDC) \
	  RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ECO_FLOW) do-6_report do-gds
	echo 'read_db $(ECO_RESULTS)/6_final.odb; write_def $(ECO_RESULTS)/6_final.def' > $(ECO_RESULTS)/write_route_def.tcl
	$(PLACE_AND_ROUTE) -no_init -exit $(ECO_RESULTS)/write_route_def.tcl

# Bad cases of tests/cases, written from a good layout for the floorplan check (a DEF, in openroad)
# and the clock report (a database, in laypnr). The paths may be relative to the project, since
# the flow runs in its own folder.
BAD_CASE_INPUT  ?=
BAD_CASE_OUTPUT ?=

layout-bad-floorplan:
	rm -f $(BAD_CASE_OUTPUT)
	$(OPEN_FLOW) run GOOD_DEF=$(abspath $(BAD_CASE_INPUT)) BAD_DEF=$(abspath $(BAD_CASE_OUTPUT)) \
	  RUN_SCRIPT=$(LAYOUT_ROOT)/tests/cases/bad_floorplan.tcl RUN_LOG_NAME_STEM=bad_floorplan
	test -s $(BAD_CASE_OUTPUT)

layout-bad-clock-tree:
	rm -f $(BAD_CASE_OUTPUT)
	$(ORFS_RUN) run GOOD_DB=$(abspath $(BAD_CASE_INPUT)) BAD_DB=$(abspath $(BAD_CASE_OUTPUT)) \
	  RUN_SCRIPT=$(LAYOUT_ROOT)/tests/cases/bad_clock_tree.tcl RUN_LOG_NAME_STEM=bad_clock_tree
	test -s $(BAD_CASE_OUTPUT)

layout-bad-gate-net:
	rm -f $(BAD_CASE_OUTPUT)
	$(ORFS_RUN) run GOOD_DB=$(abspath $(BAD_CASE_INPUT)) BAD_DB=$(abspath $(BAD_CASE_OUTPUT)) \
	  RUN_SCRIPT=$(LAYOUT_ROOT)/tests/cases/bad_gate_net.tcl RUN_LOG_NAME_STEM=bad_gate_net
	test -s $(BAD_CASE_OUTPUT)

layout-bad-used-spare:
	rm -f $(BAD_CASE_OUTPUT)
	$(ORFS_RUN) run GOOD_DB=$(abspath $(BAD_CASE_INPUT)) BAD_DB=$(abspath $(BAD_CASE_OUTPUT)) \
	  RUN_SCRIPT=$(LAYOUT_ROOT)/tests/cases/used_spare_flop.tcl RUN_LOG_NAME_STEM=bad_used_spare
	test -s $(BAD_CASE_OUTPUT)
