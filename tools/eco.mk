# Release 1.1 ECO: gatesyn on the patched copy, laypnr on release 1.0's routed database
#
#   make eco-src      rtl/ and tb/ with the patches of eco/, in build/eco/src
#   make eco-synth    the patched RTL synthesized as for release 1.0, in build/eco/synth
#   make eco-cones    the changed registers' cones of that netlist, build/eco/cones.tcl
#   make eco-route    the ECO on release 1.0's 6_final.odb: database, DEF, GDS and a SPEF per corner
#                     in the layout variant rx_idle

ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES    = $(sort $(wildcard eco/*.patch))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/valance_irt.v
ECO_CONES     := $(ECO_DIR)/cones.tcl
ECO_START_DB  := $(LAYOUT_DIR)/results/ihp-sg13g2/valance_irt/eco/6_final.odb
ECO_LAYOUT_VARIANT := rx_idle
ECO_LAYOUT    := $(LAYOUT_DIR)/results/ihp-sg13g2/valance_irt/$(ECO_LAYOUT_VARIANT)
ECO_RTL_FILES  = $(ECO_SRC)/rtl/irt_pkg.sv $(filter-out %/irt_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-src eco-synth eco-cones eco-route

# The copy is rewritten only where a file's content changed, so that later steps see real changes.
eco-src:
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new
	cp -r rtl tb $(ECO_DIR)/src.new/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_DIR)/src.new -p1 < $$patch || exit 1; done
	mkdir -p $(ECO_SRC)
	rsync -r --checksum --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/src.new

eco-synth: eco-src
	$(MAKE) --no-print-directory $(ECO_NETLIST)

$(ECO_NETLIST): tools/synthesis.tcl $(ECO_RTL_FILES) $(SDC_FILES)
	mkdir -p $(ECO_SYNTH_DIR)
	$(GATESYN) --run-record $(ECO_SYNTH_DIR)/run.json tools/synthesis.tcl $(ECO_SYNTH_DIR) $(SYNTH_SDC) $(ECO_RTL_FILES) \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cp $(SDC_FILES) $(ECO_SYNTH_DIR)/
	grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log

eco-cones: eco-synth
	ECO_SCRIPTS=$(LAYOUT_ROOT)/eco ECO_NETLIST=$(abspath $(ECO_NETLIST)) ECO_CONES=$(abspath $(ECO_CONES)) \
	  $(PLACE_AND_ROUTE) -no_init -threads $(LAYOUT_THREADS) -exit eco/cones.tcl > $(ECO_DIR)/cones.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/cones.log; exit 1; }
	grep 'FLW-0992' $(ECO_DIR)/cones.log

ECO_LAYOUT_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) FLOW_VARIANT=$(ECO_LAYOUT_VARIANT) \
  OPENROAD_EXE=$(PLACE_AND_ROUTE) NUM_CORES=$(LAYOUT_THREADS) LAYOUT_SDC=$(LAYOUT_SDC)

# The ECO starts again from release 1.0's database at every call, so a failed try leaves nothing
# behind.
eco-route: eco-cones
	@test -s $(ECO_START_DB) || { echo "ECO FAIL: missing $(ECO_START_DB)"; exit 1; }
	rm -rf $(ECO_LAYOUT) $(LAYOUT_DIR)/logs/ihp-sg13g2/valance_irt/$(ECO_LAYOUT_VARIANT) \
	  $(LAYOUT_DIR)/reports/ihp-sg13g2/valance_irt/$(ECO_LAYOUT_VARIANT) \
	  $(LAYOUT_DIR)/objects/ihp-sg13g2/valance_irt/$(ECO_LAYOUT_VARIANT)
	mkdir -p $(ECO_LAYOUT)
	cp -p $(wildcard $(dir $(LAYOUT_SDC))*.sdc) $(ECO_LAYOUT)/
	cp -p $(LAYOUT_SDC) $(ECO_LAYOUT)/1_2_yosys.sdc
	$(ECO_LAYOUT_FLOW) run ECO_SOURCE_DB=$(ECO_START_DB) CONSTRAINTS_SDC=$(LAYOUT_SDC) \
	  ECO_SCRIPTS=$(LAYOUT_ROOT)/eco ECO_CONES=$(abspath $(ECO_CONES)) \
	  RUN_SCRIPT=$(LAYOUT_ROOT)/eco/apply.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ECO_LAYOUT_FLOW) do-6_report do-gds
	echo 'read_db $(ECO_LAYOUT)/6_final.odb; write_def $(ECO_LAYOUT)/6_final.def' > $(ECO_LAYOUT)/write_route_def.tcl
	$(PLACE_AND_ROUTE) -no_init -exit $(ECO_LAYOUT)/write_route_def.tcl
	$(MAKE) --no-print-directory layout-spef LAYOUT_VARIANT=$(ECO_LAYOUT_VARIANT) TIMING_DB=$(ECO_LAYOUT)/6_final.odb

# The ECO's routed netlist proved equal to the patched RTL, as make equiv-routed does for release 1.0
.PHONY: eco-equiv
eco-equiv: eco-synth
	$(MAKE) --no-print-directory equiv-routed SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	  EQUIV_ROUTED_DIR=$(ECO_DIR)/equiv EQUIV_ROUTED_NETLIST=$(ECO_LAYOUT)/6_final.v
