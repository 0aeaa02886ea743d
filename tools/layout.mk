# Place and route with laypnr through OpenROAD-flow-scripts
#
#   make -f tools/layout.mk layout-place       floorplan, scan, grid, global and detailed placement
#   make -f tools/layout.mk layout-def         placed DEF for openroad and sign-off
#   make -f tools/layout.mk layout-image layout-check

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
PLACED_DEF     := $(LAYOUT_RESULTS)/3_place.def
PLACED_IMAGE   := $(LAYOUT_REPORTS)/3_place.png

# Synthesis is not rerun here: its netlist and the SDC are taken as they are, and -o keeps the
# flow from rebuilding them. The SDC's sibling files go beside it, since it sources them.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
  WORK_HOME=$(LAYOUT_DIR) \
  FLOW_VARIANT=$(LAYOUT_VARIANT) \
  OPENROAD_EXE=$(PLACE_AND_ROUTE) \
  NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST=$(LAYOUT_NETLIST) \
  LAYOUT_SDC=$(LAYOUT_SDC) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: layout-inputs layout-clean layout-floorplan layout-gp layout-place layout-def layout-image layout-check

# A new netlist starts the variant afresh, since -o hides it from the flow's own dependencies.
layout-inputs: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	cmp -s $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-clean
	mkdir -p $(LAYOUT_RESULTS)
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

# openroad cannot read laypnr's database, so the layout leaves it as DEF.
layout-def:
	echo 'read_db $(LAYOUT_RESULTS)/3_place.odb; write_def $(PLACED_DEF)' > $(LAYOUT_RESULTS)/write_def.tcl
	$(PLACE_AND_ROUTE) -no_init -exit $(LAYOUT_RESULTS)/write_def.tcl

# Pictures and checks run in openroad with the flow's settings in the environment.
OPEN_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) FLOW_VARIANT=$(LAYOUT_VARIANT) \
  PLACED_DEF=$(PLACED_DEF) NUM_CORES=4

layout-image:
	$(OPEN_FLOW) run QT_QPA_PLATFORM=offscreen PLACED_IMAGE=$(PLACED_IMAGE) \
	  RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=layout_image

layout-check:
	$(OPEN_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
