# Caracara-CSR implementation stages

CARACARA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif
ifeq ($(PDK_ROOT),)
  $(error PDK_ROOT must name the folder that holds ihp-sg13g2)
endif
FLOW_BUILD ?= $(CARACARA_ROOT)/build/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

include $(CARACARA_ROOT)/flow/config.mk
include $(PLATFORM_DIR)/config.mk

NETLIST = $(FLOW_BUILD)/results/1_2_yosys.v
FLOW_SDC = $(CARACARA_ROOT)/constraints/func.sdc
COMMON_TCL = $(CARACARA_ROOT)/flow/common.tcl

# Settings that the own stages read
STAGE_ENV = CARACARA_ROOT=$(CARACARA_ROOT) FLOW_BUILD=$(FLOW_BUILD) \
  NETLIST=$(NETLIST) FLOW_SDC=$(FLOW_SDC) DESIGN_NAME=$(DESIGN_NAME) \
  TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
  CORNERS="$(CORNERS)" SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" PLACE_SITE=$(PLACE_SITE) \
  CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_RING_SPACE=$(CORE_RING_SPACE) \
  MACRO_HALO=$(MACRO_HALO) REMOVE_ABC_BUFFERS=$(REMOVE_ABC_BUFFERS) \
  DONT_BUFFER_PORTS=$(DONT_BUFFER_PORTS) \
  IO_BONDPAD_SIZE=$(IO_BONDPAD_SIZE) IO_BONDPAD_NAME=$(IO_BONDPAD_NAME) \
  IO_SEALRING_OFFSET=$(IO_SEALRING_OFFSET) IO_LENGTH=$(IO_LENGTH) \
  IO_FILLER_CELLS="$(IO_FILLER_CELLS)" \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  PLACE_DENSITY=$(PLACE_DENSITY) NUM_CORES=$(NUM_CORES) \
  PLATFORM_DIR=$(PLATFORM_DIR)
OPENROAD = $(STAGE_ENV) openroad -no_init -threads $(NUM_CORES) -exit

.DELETE_ON_ERROR:

.PHONY: synth floorplan scan pdn place gds check_floorplan clean_flow

synth: $(NETLIST)
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/3_scan.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
place: $(FLOW_BUILD)/5_place.odb

# Synthesis through OpenROAD-flow-scripts
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CARACARA_ROOT)/flow/config.mk \
  CARACARA_ROOT=$(CARACARA_ROOT) RTL_LIST=$(RTL_LIST) WORK_HOME=$(FLOW_BUILD) \
  RESULTS_DIR=$(FLOW_BUILD)/results LOG_DIR=$(FLOW_BUILD)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/reports OBJECTS_DIR=$(FLOW_BUILD)/objects

$(NETLIST): $(VERILOG_FILES) $(RTL_LIST) $(CARACARA_ROOT)/flow/config.mk \
            $(CARACARA_ROOT)/flow/synth.tcl
	$(ORFS) clean_synth
	$(ORFS) synth

# Own stages, one database each
$(FLOW_BUILD)/2_floorplan.odb: $(NETLIST) $(COMMON_TCL) $(CARACARA_ROOT)/flow/floorplan.tcl \
                              $(CARACARA_ROOT)/flow/config.mk
	@echo Running 2_floorplan
	@$(OPENROAD) -log $(FLOW_BUILD)/2_floorplan.log $(CARACARA_ROOT)/flow/floorplan.tcl

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/2_floorplan.odb $(CARACARA_ROOT)/flow/scan.tcl
	@echo Running 3_scan
	@$(OPENROAD) -log $(FLOW_BUILD)/3_scan.log $(CARACARA_ROOT)/flow/scan.tcl

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/3_scan.odb $(CARACARA_ROOT)/flow/pdn.tcl
	@echo Running 4_pdn
	@$(OPENROAD) -log $(FLOW_BUILD)/4_pdn.log $(CARACARA_ROOT)/flow/pdn.tcl

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/4_pdn.odb $(CARACARA_ROOT)/flow/place.tcl \
                           $(CARACARA_ROOT)/flow/stitch_scan.tcl $(FLOW_SDC)
	@echo Running 5_place
	@$(OPENROAD) -log $(FLOW_BUILD)/5_place.log $(CARACARA_ROOT)/flow/place.tcl

# The stages after placement are not in the flow yet
gds:
	@echo "flow: no clock-tree, routing or GDS stage yet; the flow ends at placement"
	@exit 1

# Floorplan and scan targets on the placed design
CHECK_ODB ?= $(FLOW_BUILD)/5_place.odb
check_floorplan: $(CHECK_ODB)
	@CHECK_ODB=$(CHECK_ODB) $(OPENROAD) $(CARACARA_ROOT)/scripts/check_floorplan.tcl

clean_flow:
	rm -rf $(FLOW_BUILD)
