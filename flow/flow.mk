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
CONSTRAINTS_DIR ?= $(CARACARA_ROOT)/constraints
FLOW_SDC ?= $(CONSTRAINTS_DIR)/func.sdc
COMMON_TCL = $(CARACARA_ROOT)/flow/common.tcl

# Settings read by the own stages
STAGE_ENV = CARACARA_ROOT=$(CARACARA_ROOT) FLOW_BUILD=$(FLOW_BUILD) \
  NETLIST=$(NETLIST) FLOW_SDC=$(FLOW_SDC) CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) DESIGN_NAME=$(DESIGN_NAME) \
  TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
  CORNERS="$(CORNERS)" SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" PLACE_SITE=$(PLACE_SITE) \
  CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_RING_SPACE=$(CORE_RING_SPACE) \
  CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) DIE_SIZE=$(DIE_SIZE) \
  MACRO_HALO=$(MACRO_HALO) REMOVE_ABC_BUFFERS=$(REMOVE_ABC_BUFFERS) CTS_BUF_DISTANCE=$(CTS_BUF_DISTANCE) CLOCK_LAYERS="$(CLOCK_LAYERS)" \
  DONT_BUFFER_PORTS=$(DONT_BUFFER_PORTS) \
  IO_BONDPAD_SIZE=$(IO_BONDPAD_SIZE) IO_BONDPAD_NAME=$(IO_BONDPAD_NAME) \
  IO_SEALRING_OFFSET=$(IO_SEALRING_OFFSET) IO_LENGTH=$(IO_LENGTH) \
  IO_FILLER_CELLS="$(IO_FILLER_CELLS)" \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  PLACE_DENSITY=$(PLACE_DENSITY) NUM_CORES=$(NUM_CORES) \
  PLATFORM_DIR=$(PLATFORM_DIR)
OPENROAD = $(STAGE_ENV) openroad -no_init -threads $(NUM_CORES) -exit

.DELETE_ON_ERROR:

.PHONY: synth floorplan scan pdn global chains place cts shift route eco hold setup final report gds picture check_floorplan clean_flow

synth: $(NETLIST)
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/3_scan.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
global: $(FLOW_BUILD)/5_1_global.odb
chains: $(FLOW_BUILD)/5_2_chains.odb
place: $(FLOW_BUILD)/5_place.odb
cts: $(FLOW_BUILD)/6_2_cts.odb
shift: $(FLOW_BUILD)/6_3_shift.odb
route: $(FLOW_BUILD)/6_5_route.odb
eco: $(FLOW_BUILD)/6_6_eco.odb
hold: $(FLOW_BUILD)/6_7_hold.odb
setup: $(FLOW_BUILD)/6_8_setup.odb
final: $(FLOW_BUILD)/6_final.odb
report: $(FLOW_BUILD)/6_final_timing_func.rpt
gds: $(FLOW_BUILD)/6_final.gds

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

# Global placement and scan stitching alone, for continuous integration
# The placement stage runs the same global placement in its own session and
# writes the same 5_1_global.odb on the way.
$(FLOW_BUILD)/5_1_global.odb: $(FLOW_BUILD)/4_pdn.odb $(CARACARA_ROOT)/flow/global_place.tcl $(FLOW_SDC)
	@echo Running 5_1_global
	@$(OPENROAD) -log $(FLOW_BUILD)/5_1_global.log $(CARACARA_ROOT)/flow/global_place.tcl

$(FLOW_BUILD)/5_2_chains.odb: $(FLOW_BUILD)/5_1_global.odb $(CARACARA_ROOT)/flow/scan_chains.tcl \
                              $(CARACARA_ROOT)/flow/stitch_scan.tcl
	@echo Running 5_2_chains
	@$(OPENROAD) -log $(FLOW_BUILD)/5_2_chains.log $(CARACARA_ROOT)/flow/scan_chains.tcl

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/4_pdn.odb $(CARACARA_ROOT)/flow/global_place.tcl \
                           $(CARACARA_ROOT)/flow/place.tcl $(CARACARA_ROOT)/flow/stitch_scan.tcl $(FLOW_SDC)
	@echo Running 5_place
	@$(OPENROAD) -log $(FLOW_BUILD)/5_place.log $(CARACARA_ROOT)/flow/place.tcl

$(FLOW_BUILD)/6_2_cts.odb: $(FLOW_BUILD)/5_place.odb $(CARACARA_ROOT)/flow/cts.tcl \
                           $(CARACARA_ROOT)/flow/clock_balance.tcl $(CARACARA_ROOT)/scripts/clock_report.tcl
	@echo Running 6_cts
	@$(OPENROAD) -log $(FLOW_BUILD)/6_2_cts.log $(CARACARA_ROOT)/flow/cts.tcl

$(FLOW_BUILD)/6_3_shift.odb: $(FLOW_BUILD)/6_2_cts.odb $(CARACARA_ROOT)/flow/shift_hold.tcl \
                             $(CARACARA_ROOT)/flow/clock_balance.tcl $(CARACARA_ROOT)/constraints/shift.sdc
	@echo Running 6_shift
	@$(OPENROAD) -log $(FLOW_BUILD)/6_3_shift.log $(CARACARA_ROOT)/flow/shift_hold.tcl

$(FLOW_BUILD)/6_4_grt.odb: $(FLOW_BUILD)/6_3_shift.odb $(CARACARA_ROOT)/flow/route.tcl \
                           $(CARACARA_ROOT)/flow/clock_balance.tcl
	@echo Running 6_grt
	@$(OPENROAD) -log $(FLOW_BUILD)/6_4_grt.log $(CARACARA_ROOT)/flow/route.tcl

$(FLOW_BUILD)/6_5_route.odb: $(FLOW_BUILD)/6_4_grt.odb $(CARACARA_ROOT)/flow/droute.tcl
	@echo Running 6_route
	@$(OPENROAD) -log $(FLOW_BUILD)/6_5_route.log $(CARACARA_ROOT)/flow/droute.tcl

# Extraction, with the capacitance of each corner scaled
# The kit's rules are nominal. The slow corner takes 1.12 and the fast
# corner 0.88 of their capacitance, the spread of the kit's other rules.
define extract_corners
	@EXTRACT_STAGE=$(1) $(OPENROAD) -log $(FLOW_BUILD)/$(1)_extract.log $(CARACARA_ROOT)/flow/extract.tcl
	sed '1,/^\*D_NET/ s/^\*C_UNIT 1 PF/*C_UNIT 1.12 PF/' $(FLOW_BUILD)/$(1).spef > $(FLOW_BUILD)/$(1)_slow.spef
	sed '1,/^\*D_NET/ s/^\*C_UNIT 1 PF/*C_UNIT 0.88 PF/' $(FLOW_BUILD)/$(1).spef > $(FLOW_BUILD)/$(1)_fast.spef
	grep -q '^\*C_UNIT 1.12 PF' $(FLOW_BUILD)/$(1)_slow.spef
	grep -q '^\*C_UNIT 0.88 PF' $(FLOW_BUILD)/$(1)_fast.spef
endef

$(FLOW_BUILD)/%_slow.spef: $(FLOW_BUILD)/%.odb $(CARACARA_ROOT)/flow/extract.tcl
	@echo Running $*_extract
	$(call extract_corners,$*)

# Shift hold endpoints, read with the shift constraints for each ECO round
# The setup round lists its endpoints with a wider margin (see
# flow/eco_setup.tcl).
SHIFT_MARGIN_6_7_hold = 0.10
$(FLOW_BUILD)/%_shift_hold.txt: $(FLOW_BUILD)/%_slow.spef \
                                $(CARACARA_ROOT)/flow/shift_endpoints.tcl $(CARACARA_ROOT)/constraints/shift.sdc
	@echo Running $*_shift_endpoints
	@ECO_IN=$* SHIFT_MARGIN=$(or $(SHIFT_MARGIN_$*),0.05) $(OPENROAD) -log $(FLOW_BUILD)/$*_shift_endpoints.log \
	  $(CARACARA_ROOT)/flow/shift_endpoints.tcl

$(FLOW_BUILD)/6_6_eco.odb: $(FLOW_BUILD)/6_5_route.odb $(FLOW_BUILD)/6_5_route_slow.spef \
                           $(FLOW_BUILD)/6_5_route_shift_hold.txt $(CARACARA_ROOT)/flow/eco.tcl
	@echo Running 6_eco
	@$(OPENROAD) -log $(FLOW_BUILD)/6_6_eco.log $(CARACARA_ROOT)/flow/eco.tcl

# Second hold round on the ECO's extraction, in both modes
$(FLOW_BUILD)/6_7_hold.odb: $(FLOW_BUILD)/6_6_eco.odb $(FLOW_BUILD)/6_6_eco_slow.spef \
                            $(FLOW_BUILD)/6_6_eco_shift_hold.txt $(CARACARA_ROOT)/flow/eco_hold.tcl
	@echo Running 6_hold
	@$(OPENROAD) -log $(FLOW_BUILD)/6_7_hold.log $(CARACARA_ROOT)/flow/eco_hold.tcl

# Setup round on the hold stage's extraction
$(FLOW_BUILD)/6_8_setup.odb: $(FLOW_BUILD)/6_7_hold.odb $(FLOW_BUILD)/6_7_hold_slow.spef \
                             $(FLOW_BUILD)/6_7_hold_shift_hold.txt $(CARACARA_ROOT)/flow/eco_setup.tcl \
                             $(CARACARA_ROOT)/flow/wire_scale.tcl
	@echo Running 6_setup
	@$(OPENROAD) -log $(FLOW_BUILD)/6_8_wire_scale.log $(CARACARA_ROOT)/flow/wire_scale.tcl
	@$(OPENROAD) -log $(FLOW_BUILD)/6_8_setup.log $(CARACARA_ROOT)/flow/eco_setup.tcl

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_8_setup.odb $(CARACARA_ROOT)/flow/final.tcl
	@echo Running 6_final
	@$(OPENROAD) -log $(FLOW_BUILD)/6_final.log $(CARACARA_ROOT)/flow/final.tcl

# Clock arrivals and timing of each mode, a session each
$(FLOW_BUILD)/6_final_timing_func.rpt: $(FLOW_BUILD)/6_final_slow.spef $(CARACARA_ROOT)/flow/report.tcl \
                                       $(CARACARA_ROOT)/scripts/clock_report.tcl $(wildcard $(CONSTRAINTS_DIR)/*.sdc)
	@echo Running 6_report
	@for mode in shift bist func; do \
	  REPORT_MODE=$$mode $(OPENROAD) -log $(FLOW_BUILD)/6_report_$$mode.log $(CARACARA_ROOT)/flow/report.tcl || exit 1; \
	done

# Layout stream, seal ring and fill
# The technology file finds its LEFs relative to the DEF's folder.
KLAYOUT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT)

$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(FLOW_BUILD) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map

$(FLOW_BUILD)/6_seal.gds: $(FLOW_BUILD)/6_final.odb
	die=$$(awk '/^DIEAREA/ { print $$7 / 1000; exit }' $(FLOW_BUILD)/6_final.def); \
	$(KLAYOUT_KIT_ENV) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
	  -rd width=$$die -rd height=$$die -rd output=$@

$(FLOW_BUILD)/6_1_merged.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/klayout.lyt $(FLOW_BUILD)/6_seal.gds
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file=$(FLOW_BUILD)/6_seal.gds -rd out_file=$@ \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py

$(FLOW_BUILD)/6_2_front_fill.gds: $(FLOW_BUILD)/6_1_merged.gds $(CARACARA_ROOT)/flow/fill.py
	klayout -zz -rd input=$< -rd output=$@ -r $(CARACARA_ROOT)/flow/fill.py

# Metal1 to Metal5 fill of the project's own, then the kit's TopMetal fill
# The kit's metal fill left the routed core under the 25% window density
# on Metal2 to Metal5, so it fills only the TopMetal layers here.
$(FLOW_BUILD)/6_3_metal_fill.gds: $(FLOW_BUILD)/6_2_front_fill.gds $(CARACARA_ROOT)/flow/metal_fill.py
	klayout -zz -rd input=$< -rd output=$@ -r $(CARACARA_ROOT)/flow/metal_fill.py

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_3_metal_fill.gds
	$(KLAYOUT_KIT_ENV) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/filler.py \
	  -rd output_file=$@ -rd no_activ -rd no_metal $<

# Check the floorplan and scan chains
CHECK_ODB ?= $(FLOW_BUILD)/5_place.odb
check_floorplan: $(CHECK_ODB)
	@CHECK_ODB=$(CHECK_ODB) $(OPENROAD) $(CARACARA_ROOT)/scripts/check_floorplan.tcl

clean_flow:
	rm -rf $(FLOW_BUILD)

# Layout picture for the run records
# The TopMetal straps are hidden, because they cover the cells.
picture: $(FLOW_BUILD)/6_final.png
$(FLOW_BUILD)/6_final.png: $(FLOW_BUILD)/6_final.gds $(CARACARA_ROOT)/flow/layout_image.py
	klayout -zz -rd input=$< -rd output=$@ -rd layers=$(PLATFORM_DIR)/sg13g2.lyp -rd width=1200 \
	  -rd hide=126/0,134/0 -r $(CARACARA_ROOT)/flow/layout_image.py
