# Synthesis and equivalence, included by the top Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PDK_ROOT ?= /opt/pdk
comma := ,

SYNTH_DIR ?= build/synth
EQUIV_DIR ?= build/equiv
SYNTH_TOP := valance_irt
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_SDC := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# The package comes first, the units after it in name order
RTL_FILES ?= rtl/irt_pkg.sv $(filter-out rtl/irt_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SLOW_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

# The constraints go beside the netlist for the layout steps
$(SYNTH_NETLIST): tools/synthesis.tcl $(RTL_FILES) $(SDC_FILES)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synthesis.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SDC_FILES) $(SYNTH_DIR)/
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# The checker refuses inputs in its own folder and paths through links, so it runs in the real
# folder on copies one level below.
equiv: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --findings $(EQUIV_DIR)/inputs/findings.txt \
	    -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	sed -e 's|@SLOW_LIBS@|$(subst $() ,$(comma) ,$(SLOW_LIBS))|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml
