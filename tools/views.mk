# Hand-off views of the routed block, written by laypnr from its database, read back in openroad, sta,
# eqcheck and the klayout Python module, and the SPEF against the routed DEF
#
#   make views [VIEWS_LAYOUT=folder with 6_final.odb, .gds, .v] [VIEWS_DIR=build/views]
#   make views-check-abstract [VIEWS_LEF=...] [VIEWS_PIN_ORDER=doc/pin_order.csv]
#   make views-check-gds [VIEWS_CHECK_GDS=...]   (PYTHON_EXE names a Python with klayout)
#   make views-check-sdc [VIEWS_CHECK_SDC=folder with func.sdc, shift.sdc, crossings.sdc]

VIEWS_LAYOUT  ?= build/layout/results/ihp-sg13g2/valance_irt/base
VIEWS_DIR     ?= build/views
VIEWS_THREADS := 4
VIEWS_PNR      = laypnr -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_SRAMS   := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
VIEWS_SIGNALS := 220

# Corners, named as in the cell library; the SRAMs' fast views are at -55 C
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_LIBS_slow_1p08V_125C := $(VIEWS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(VIEWS_SRAMS),$(VIEWS_KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
VIEWS_LIBS_typ_1p20V_25C := $(VIEWS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(VIEWS_SRAMS),$(VIEWS_KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
VIEWS_LIBS_fast_1p32V_m40C := $(VIEWS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(VIEWS_SRAMS),$(VIEWS_KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
VIEWS_ROLE_slow_1p08V_125C := slow
VIEWS_ROLE_typ_1p20V_25C   := typical
VIEWS_ROLE_fast_1p32V_m40C := fast

VIEWS_DB   := $(VIEWS_LAYOUT)/6_final.odb
VIEWS_GDS  := $(VIEWS_DIR)/valance_irt.gds
VIEWS_LEF  := $(VIEWS_DIR)/valance_irt.lef
VIEWS_V    := $(VIEWS_DIR)/valance_irt.v
VIEWS_LIBS := $(foreach c,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/valance_irt_$(c).lib)
VIEWS_SPEF := $(foreach c,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/valance_irt_$(c).spef)
VIEWS_SDC  := $(foreach f,func shift crossings,$(VIEWS_DIR)/sdc/$(f).sdc)
VIEWS_MODEL_SDC := $(VIEWS_DIR)/model_sdc/func.sdc

.PHONY: views views-check views-check-abstract views-check-netlist views-check-spef views-check-gds views-check-sdc
.NOTPARALLEL: views

views: $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_V) $(VIEWS_SDC) $(VIEWS_SPEF) $(VIEWS_LIBS) views-check top-trial

$(VIEWS_GDS): $(VIEWS_LAYOUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_V): $(VIEWS_LAYOUT)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_LEF): $(VIEWS_DB)
	mkdir -p $(@D)
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$@ $(VIEWS_PNR) scripts/abstract_lef.tcl > $(VIEWS_DIR)/abstract_lef.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract_lef.log; exit 1; }

# Extraction as the layout does it, into the layout's folder
$(VIEWS_LAYOUT)/6_final_slow.spef $(VIEWS_LAYOUT)/6_final_fast.spef &: $(VIEWS_DB)
	$(MAKE) --no-print-directory layout-spef TIMING_DB=$(abspath $(VIEWS_DB)) LAYOUT_THREADS=$(VIEWS_THREADS)

$(VIEWS_DIR)/spef/valance_irt_slow_1p08V_125C.spef: $(VIEWS_LAYOUT)/6_final_slow.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/spef/valance_irt_fast_1p32V_m40C.spef: $(VIEWS_LAYOUT)/6_final_fast.spef
	mkdir -p $(@D)
	cp $< $@

# The layout extracts no typical corner: its nominal capacitance is the slow file's unscaled.
$(VIEWS_DIR)/spef/valance_irt_typ_1p20V_25C.spef: $(VIEWS_LAYOUT)/6_final_slow.spef
	mkdir -p $(@D)
	grep -q '^\*C_UNIT 1.12 PF' $<
	sed -e '0,/^\*C_UNIT 1.12 PF/s//*C_UNIT 1 PF/' $< > $@

# Mode constraints as read after the clock tree
$(VIEWS_DIR)/sdc/crossings.sdc: constraints/crossings.sdc
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/sdc/func.sdc $(VIEWS_DIR)/sdc/shift.sdc: $(VIEWS_DIR)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	{ head -n 1 $<; echo 'set ::clock_tree_built 1'; tail -n +2 $<; } > $@

# The models leave the drive at the pins to the top: write_timing_model would count the driving
# cell into every arc.
$(VIEWS_MODEL_SDC): $(VIEWS_DIR)/sdc/func.sdc $(VIEWS_DIR)/sdc/crossings.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	cp $(VIEWS_DIR)/sdc/crossings.sdc $(@D)/

$(VIEWS_DIR)/lib/valance_irt_%.lib: $(VIEWS_DB) $(VIEWS_DIR)/spef/valance_irt_%.spef $(VIEWS_MODEL_SDC)
	mkdir -p $(@D)
	VIEWS_CORNER=$(VIEWS_ROLE_$*) VIEWS_CORNER_NAME=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_DB=$(VIEWS_DB) \
	  VIEWS_SPEF=$(VIEWS_DIR)/spef/valance_irt_$*.spef VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_LIB=$@ \
	  $(VIEWS_PNR) scripts/timing_model.tcl > $(VIEWS_DIR)/lib/timing_model_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/lib/timing_model_$*.log; exit 1; }

# The abstract is read back against the committed pin order, without the timing models.
VIEWS_PIN_ORDER ?= doc/pin_order.csv

views-check-abstract: $(VIEWS_LEF)
	VIEWS_TECH_LEF=$(VIEWS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef VIEWS_LEF=$(VIEWS_LEF) VIEWS_SIGNALS=$(VIEWS_SIGNALS) \
	  VIEWS_PIN_ORDER=$(VIEWS_PIN_ORDER) \
	  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/check_abstract.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/check_abstract.log | grep -E '^(pins|pin order|layers|order|size|mismatch|obstructions|ABSTRACT)'
	grep -q '^ABSTRACT PASS' $(VIEWS_DIR)/check_abstract.log

views-check: views-check-abstract $(VIEWS_LIBS) views-check-netlist views-check-spef views-check-gds views-check-sdc
	for lib in $(VIEWS_LIBS); do \
	  VIEWS_LIB=$$lib VIEWS_SIGNALS=$(VIEWS_SIGNALS) sta -no_init -no_splash -exit scripts/check_timing_model.tcl \
	    > $${lib%.lib}_check.log 2>&1; grep -E '^(ports|arcs|arc |MODEL)' $${lib%.lib}_check.log; \
	  grep -q '^MODEL PASS' $${lib%.lib}_check.log || exit 1; \
	done
	python3 scripts/compare_timing_models.py $(VIEWS_LIBS)

# Read-backs of the netlist and the parasitics; the inputs can be pointed at other files
VIEWS_DEF           ?= $(VIEWS_LAYOUT)/6_final.def
VIEWS_CHECK_NETLIST ?= $(VIEWS_V)
VIEWS_CHECK_SPEF    ?= $(VIEWS_SPEF)

# The netlist view against the RTL, with the routed block's equivalence job
views-check-netlist: $(VIEWS_CHECK_NETLIST)
	mkdir -p $(VIEWS_DIR)
	$(MAKE) --no-print-directory equiv-routed EQUIV_ROUTED_NETLIST=$(VIEWS_CHECK_NETLIST) \
	  EQUIV_ROUTED_DIR=$(VIEWS_DIR)/equiv EQUIV_THREADS=$(VIEWS_THREADS) > $(VIEWS_DIR)/check_netlist.log 2>&1; \
	  status=$$?; tail -n 8 $(VIEWS_DIR)/check_netlist.log | cut -c1-300; \
	  verdict=$$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' $(VIEWS_DIR)/check_netlist.log || echo 'no verdict'); \
	  if [ $$status -eq 0 ]; then echo "NETLIST PASS $(VIEWS_CHECK_NETLIST): $$verdict"; \
	  else echo "NETLIST FAIL $(VIEWS_CHECK_NETLIST): $$verdict"; exit 1; fi

# Each corner's parasitics against the routed DEF
views-check-spef: $(VIEWS_CHECK_SPEF)
	@$(call need,$(VIEWS_DEF) $(VIEWS_CHECK_SPEF))
	mkdir -p $(VIEWS_DIR)
	python3 scripts/check_spef.py $(VIEWS_DEF) $(VIEWS_CHECK_SPEF) > $(VIEWS_DIR)/check_spef.log 2>&1; \
	  status=$$?; cat $(VIEWS_DIR)/check_spef.log; test $$status -eq 0 && grep -q '^SPEF PASS' $(VIEWS_DIR)/check_spef.log

# The GDS against the routed DEF, the abstract, the pin order and the kit's own layer map
VIEWS_CHECK_GDS ?= $(VIEWS_GDS)
VIEWS_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
VIEWS_MACRO_GDS := $(foreach m,$(VIEWS_SRAMS),$(VIEWS_KIT)/sg13g2_sram/gds/$(m).gds)

views-check-gds: $(VIEWS_CHECK_GDS) $(VIEWS_LEF)
	@test -n "$(PYTHON_EXE)" || { echo "GDS FAIL: PYTHON_EXE is not set, it must name a Python with the klayout module"; exit 1; }
	@$(call need,$(VIEWS_DEF) $(VIEWS_CHECK_GDS) $(VIEWS_LEF) $(VIEWS_PIN_ORDER) $(VIEWS_LAYER_MAP) $(VIEWS_MACRO_GDS))
	mkdir -p $(VIEWS_DIR)
	$(PYTHON_EXE) scripts/check_gds.py --def $(VIEWS_DEF) --lef $(VIEWS_LEF) --pin-order $(VIEWS_PIN_ORDER) \
	  --layer-map $(VIEWS_LAYER_MAP) --signals $(VIEWS_SIGNALS) $(foreach g,$(VIEWS_MACRO_GDS),--macro-gds $(g)) \
	  $(VIEWS_CHECK_GDS) > $(VIEWS_DIR)/check_gds.log 2>&1; \
	  status=$$?; cat $(VIEWS_DIR)/check_gds.log; test $$status -eq 0 && grep -q '^GDS PASS' $(VIEWS_DIR)/check_gds.log

# Each mode's SDC on the netlist view at the slow corner, func first as the layout reads them
VIEWS_CHECK_SDC ?= $(VIEWS_DIR)/sdc
VIEWS_CHECK_SDC_FILES := $(foreach f,func shift crossings,$(VIEWS_CHECK_SDC)/$(f).sdc)

views-check-sdc: $(VIEWS_CHECK_SDC_FILES) $(VIEWS_V)
	@$(call need,$(VIEWS_CHECK_SDC_FILES) $(VIEWS_V) $(VIEWS_LIBS_slow_1p08V_125C))
	mkdir -p $(VIEWS_DIR)
	failed=0; for mode in func shift; do \
	  VIEWS_MODE=$$mode VIEWS_SDC=$(VIEWS_CHECK_SDC)/$$mode.sdc VIEWS_NETLIST=$(VIEWS_V) VIEWS_LIBS="$(VIEWS_LIBS_slow_1p08V_125C)" \
	    sta -no_init -no_splash -exit scripts/check_sdc.tcl > $(VIEWS_DIR)/check_sdc_$$mode.log 2>&1; \
	  status=$$?; grep -E '^(read|clock|check_setup|unexpected|spare|SDC)' $(VIEWS_DIR)/check_sdc_$$mode.log; \
	  { test $$status -eq 0 && grep -q "^SDC PASS $$mode" $(VIEWS_DIR)/check_sdc_$$mode.log; } \
	    || { grep -q '^SDC FAIL' $(VIEWS_DIR)/check_sdc_$$mode.log || echo "SDC FAIL $$mode: exit $$status"; failed=1; }; \
	done; exit $$failed
