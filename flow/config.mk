# Caracara-CSR settings for OpenROAD-flow-scripts

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = caracara
export DESIGN_NICKNAME = caracara
export RTL_LIST ?= $(CARACARA_ROOT)/rtl/files.f
export VERILOG_FILES = $(foreach file,$(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST)),$(CARACARA_ROOT)/$(file))
export SDC_FILE = $(CARACARA_ROOT)/constraints/func.sdc

# Macros and pads
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
                     RM_IHPSG13_2P_256x32_c2_bm_bist \
                     RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds) \
                        $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
# Synthesis maps against the slow corner, where the design must close.
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(CARACARA_ROOT)/flow/synth.tcl
export SYNTH_HIER_SEPARATOR = /
export ABC_AREA = 1
# The generic ABC pass inside synth would map every cell twice and retime.
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 8474
# ABC would take the input pads for buffers.
export DONT_USE_CELLS = sg13g2_IOPad*
export NUM_CORES = 8

# Floorplan
export CORE_UTILIZATION = 56
# Outline fixed at RTL freeze (55.96% for the frozen netlist)
export CORE_WIDTH = 1877.28
export CORE_HEIGHT = 1878.66
export DIE_SIZE = 2640
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
export MACRO_HALO = 40
export CORE_RING_SPACE = 60

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.66

# Clock tree trunk buffer spacing (um)
# At 150 um the trunk took 16 buffers from the pad to a leaf (run clock-02).
export CTS_BUF_DISTANCE ?= 250

# Clock routing layers
# An empty list leaves the tree on the signal layers. On Metal2 and Metal3
# the tree's nets across the macro rows came out up to 0.8 ns slower at
# global route than the tree's estimate (run cts-02).
export CLOCK_LAYERS ?= Metal4 Metal5
