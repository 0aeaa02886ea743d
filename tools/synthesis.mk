# Synthesis and equivalence, included by the top Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PDK_ROOT ?= /opt/pdk
comma := ,

SYNTH_DIR ?= build/synth
EQUIV_DIR ?= build/equiv
EQUIV_THREADS ?= 4
SYNTH_TOP := valance_irt
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_SDC := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# The package comes first, the units after it in name order
RTL_FILES ?= rtl/irt_pkg.sv $(filter-out rtl/irt_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SLOW_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth equiv equiv-routed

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
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/inputs/hints
	$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --findings $(EQUIV_DIR)/inputs/findings.txt \
	    -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	sed -e 's|@SLOW_LIBS@|$(subst $() ,$(comma) ,$(SLOW_LIBS))|' -e 's/^threads: .*/threads: $(EQUIV_THREADS)/' \
	    tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml

# The routed netlist against the RTL. Its chains drive scan_out, which the RTL ties low, so the
# port goes from the reference and becomes a plain wire in a copy of the netlist; scan_en is
# held at 0. The layout copies each entry's clock gate at the H-tree taps, and those copies
# have no partner in the RTL, so the check starts from all resets asserted and takes the
# gates as the enables of their flip-flops.
EQUIV_ROUTED_DIR ?= build/equiv_routed
EQUIV_ROUTED_NETLIST ?= build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.v

equiv-routed: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_ROUTED_DIR)
	mkdir -p $(EQUIV_ROUTED_DIR)/inputs
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' $(EQUIV_ROUTED_NETLIST) \
	    > $(EQUIV_ROUTED_DIR)/inputs/netlist.v
	grep -q '^ wire \[15:0\] scan_out;$$' $(EQUIV_ROUTED_DIR)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_ROUTED_DIR)/inputs/hints
	$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_ROUTED_DIR)/inputs/findings.txt -o $(EQUIV_ROUTED_DIR)/inputs/reference.v $(RTL_FILES) \
	    > $(EQUIV_ROUTED_DIR)/reference.log 2>&1
	sed -e 's|@SLOW_LIBS@|$(subst $() ,$(comma) ,$(SLOW_LIBS))|' -e 's/^threads: .*/threads: $(EQUIV_THREADS)/' \
	    tools/equiv_routed.yaml > $(EQUIV_ROUTED_DIR)/job.yaml
	cd $$(realpath $(EQUIV_ROUTED_DIR)) && $(EQCHECK) --config job.yaml \
	    || { status=$$?; echo "EQUIV ROUTED FAIL: no proof that the routed netlist equals the RTL (exit $$status)"; exit 1; }
