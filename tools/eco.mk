# Release 1.5: gatesyn on the patched copy, laypnr's ECO stage on release 1.4's routed database
#
#   make eco-src      rtl/ and tb/ with the patches of eco/, in build/eco/src
#   make eco-synth    the patched RTL synthesized as release 1.4's, in build/eco/synth
#   make eco-route    release 1.4's routed DEF checked, then the ECO stage, its database, DEF, GDS and
#                     a SPEF per corner in the layout variant send_enable
#   make eco-equiv    the ECO's routed netlist proved equal to the patched RTL

SPARE_ECO_DIR       := build/eco
SPARE_ECO_SRC       := $(SPARE_ECO_DIR)/src
SPARE_ECO_PATCHES    = $(sort $(wildcard eco/*.patch))
SPARE_ECO_SYNTH_DIR := $(SPARE_ECO_DIR)/synth
SPARE_ECO_RTL_FILES  = $(SPARE_ECO_SRC)/rtl/irt_pkg.sv $(filter-out %/irt_pkg.sv,$(sort $(wildcard $(SPARE_ECO_SRC)/rtl/*.sv)))

# Release 1.4's routed block is the start, and the ECO's own variant the result.
SPARE_ECO_START   := $(LAYOUT_DIR)/results/ihp-sg13g2/valance_irt/eco
SPARE_ECO_START_SHA256 := 0f5512ae4d0d10e311c1910cef753e869dca738c0344cd4b731027e7e24b14d6
SPARE_ECO_VARIANT := send_enable
SPARE_ECO_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/valance_irt/$(SPARE_ECO_VARIANT)

.PHONY: eco-src eco-synth eco-route eco-equiv

# The copy is rewritten only where a file's content changed, so that later steps see real changes.
eco-src:
	rm -rf $(SPARE_ECO_DIR)/src.new
	mkdir -p $(SPARE_ECO_DIR)/src.new
	cp -r rtl tb $(SPARE_ECO_DIR)/src.new/
	for patch in $(SPARE_ECO_PATCHES); do patch -s -d $(SPARE_ECO_DIR)/src.new -p1 < $$patch || exit 1; done
	mkdir -p $(SPARE_ECO_SRC)
	rsync -r --checksum --delete $(SPARE_ECO_DIR)/src.new/ $(SPARE_ECO_SRC)/
	rm -rf $(SPARE_ECO_DIR)/src.new

# Synthesis of release 1.4, on the copy
eco-synth: eco-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(SPARE_ECO_SYNTH_DIR) RTL_FILES="$(SPARE_ECO_RTL_FILES)"

SPARE_ECO_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) FLOW_VARIANT=$(SPARE_ECO_VARIANT) \
  OPENROAD_EXE=$(PLACE_AND_ROUTE) NUM_CORES=$(LAYOUT_THREADS) LAYOUT_SDC=$(LAYOUT_SDC)

# The stage starts again from release 1.4's database at every call, so a failed try leaves
# nothing behind. It refuses a start whose routed DEF is not release 1.4's.
eco-route:
	@test -s $(SPARE_ECO_START)/6_final.odb || { echo "ECO FAIL: missing $(SPARE_ECO_START)/6_final.odb"; exit 1; }
	@echo "$(SPARE_ECO_START_SHA256)  $(SPARE_ECO_START)/6_final.def" | sha256sum --check --status \
	  || { echo "ECO FAIL: the start's routed DEF is not release 1.4's"; exit 1; }
	@echo "ECO: release 1.4's routed DEF, sha256 $(SPARE_ECO_START_SHA256)"
	rm -rf $(SPARE_ECO_RESULTS) $(LAYOUT_DIR)/logs/ihp-sg13g2/valance_irt/$(SPARE_ECO_VARIANT) \
	  $(LAYOUT_DIR)/reports/ihp-sg13g2/valance_irt/$(SPARE_ECO_VARIANT) \
	  $(LAYOUT_DIR)/objects/ihp-sg13g2/valance_irt/$(SPARE_ECO_VARIANT)
	mkdir -p $(SPARE_ECO_RESULTS)
	cp -p $(wildcard $(dir $(LAYOUT_SDC))*.sdc) $(SPARE_ECO_RESULTS)/
	$(SPARE_ECO_FLOW) run ECO_SOURCE_DB=$(SPARE_ECO_START)/6_final.odb ECO_SOURCE_SDC=$(SPARE_ECO_START)/6_1_fill.sdc \
	  ECO_PROJECT=$(LAYOUT_ROOT) RUN_SCRIPT=$(LAYOUT_ROOT)/eco/send_enable.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(SPARE_ECO_FLOW) do-6_report do-gds
	echo 'read_db $(SPARE_ECO_RESULTS)/6_final.odb; write_def $(SPARE_ECO_RESULTS)/6_final.def' \
	  > $(SPARE_ECO_RESULTS)/write_route_def.tcl
	$(PLACE_AND_ROUTE) -no_init -exit $(SPARE_ECO_RESULTS)/write_route_def.tcl
	$(MAKE) --no-print-directory layout-spef LAYOUT_VARIANT=$(SPARE_ECO_VARIANT) TIMING_DB=$(SPARE_ECO_RESULTS)/6_final.odb

# The ECO's routed netlist against the patched RTL, as make equiv-routed does for release 1.4
eco-equiv: eco-synth
	$(MAKE) --no-print-directory equiv-routed SYNTH_DIR=$(SPARE_ECO_SYNTH_DIR) RTL_FILES="$(SPARE_ECO_RTL_FILES)" \
	  EQUIV_ROUTED_DIR=$(SPARE_ECO_DIR)/equiv EQUIV_ROUTED_NETLIST=$(SPARE_ECO_RESULTS)/6_final.v
