# Layout settings of valance_irt on ihp-sg13g2

export DESIGN_NAME     = valance_irt
export DESIGN_NICKNAME = valance_irt
export PLATFORM        = ihp-sg13g2

FLOW_SETTINGS_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
SRAM_VIEWS        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS      := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Inputs
export SYNTH_NETLIST_FILES ?= $(SYNTH_NETLIST)
export SDC_FILE            ?= $(LAYOUT_SDC)

# SRAM views at every corner
export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/gds/$(m).gds)
export CORNERS              = slow fast

# Outline
# The core follows the routed cell area. Release 1.3 takes the 2.0319 mm2 that the area recovery
# left on release 1.2's outline (R22); release 1.0 to 1.2 kept the 2.1785 mm2 of RTL freeze (R06).
# Utilization counts cells and macros over the core, as the sign-off placement check does.
export CELL_AREA_UM2       = 2031898
export MACRO_AREA_UM2      = 1149700
export CORE_UTIL_TARGET    = 0.62
export CORE_ASPECT_TARGET  = 1.4
ROW_HEIGHT_UM  = 3.78
SITE_WIDTH_UM  = 0.48

# Margins of whole sites and rows, so that the core edge is where the macros sit flush. The west
# margin is wider, because the wires that round the pin corners of the west SRAM column run there
# and overflowed 10 um by about 20 tracks.
export DIE_MARGIN_WEST_UM = 15.36
export DIE_MARGIN_X_UM    = 10.08
export DIE_MARGIN_Y_UM    = 11.34

export CORE_HEIGHT_UM := $(shell awk 'BEGIN { a = ($(CELL_AREA_UM2) + $(MACRO_AREA_UM2)) / $(CORE_UTIL_TARGET); \
  h = sqrt(a / $(CORE_ASPECT_TARGET)); printf "%.2f", int(h / $(ROW_HEIGHT_UM) + 0.5) * $(ROW_HEIGHT_UM) }')
export CORE_WIDTH_UM  := $(shell awk 'BEGIN { w = $(CORE_HEIGHT_UM) * $(CORE_ASPECT_TARGET); \
  printf "%.2f", int(w / $(SITE_WIDTH_UM) + 0.5) * $(SITE_WIDTH_UM) }')
export CORE_AREA := $(DIE_MARGIN_WEST_UM) $(DIE_MARGIN_Y_UM) \
  $(shell awk 'BEGIN { printf "%.2f %.2f", $(DIE_MARGIN_WEST_UM) + $(CORE_WIDTH_UM), $(DIE_MARGIN_Y_UM) + $(CORE_HEIGHT_UM) }')
export DIE_AREA  := 0 0 \
  $(shell awk 'BEGIN { printf "%.2f %.2f", $(DIE_MARGIN_WEST_UM) + $(DIE_MARGIN_X_UM) + $(CORE_WIDTH_UM), 2 * $(DIE_MARGIN_Y_UM) + $(CORE_HEIGHT_UM) }')

# Floorplan
export MAKE_TRACKS         = $(FLOW_SETTINGS_DIR)/tracks.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export POST_FLOORPLAN_TCL  = $(FLOW_SETTINGS_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS  = 1

# Macros
export SRAM_HALO_UM        = 40
export MACRO_PLACE_HALO    = $(SRAM_HALO_UM) $(SRAM_HALO_UM)
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(FLOW_SETTINGS_DIR)/rows.tcl

# Power grid
export PDN_TCL             = $(FLOW_SETTINGS_DIR)/pdn.tcl
export PWR_NETS_VOLTAGES   = VDD 1.08
export GND_NETS_VOLTAGES   = VSS 0.0

# Pins and scan
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SETTINGS_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETTINGS_DIR)/scan_stitch.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Placement
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SETTINGS_DIR)/post_global_place.tcl

# Clock tree
# Sink clusters of 8 at most, for the library's fanout limit on clock nets too. The router's own
# options are added in tools/.
export CTS_ARGS              ?= -sink_clustering_size 8 -distance_between_buffers 150
export PRE_CTS_TCL            = $(FLOW_SETTINGS_DIR)/clock_htree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SETTINGS_DIR)/post_cts.tcl
export CONSTRAINTS_SDC        = $(LAYOUT_SDC)

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS_DIR)/global_route_layers.tcl
# Fill cells alone, since the decap cells break Metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Timing repair
# The flow reads the functional constraints with scan_en and test_mode free, so that hold repair
# also covers the shift paths between scan flops.
export LAYOUT_TEST_CONTROLS_FREE = 1
# Hold into the SRAMs' inputs is repaired with margin, since their hold times vary widely by corner.
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT   = 100
# The routed search paths came out 1.1 ns worse than their global-route estimate, so the repairs
# before routing aim at 0.5 ns of setup slack.
export SETUP_SLACK_MARGIN = 0.5
