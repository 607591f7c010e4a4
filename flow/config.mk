PROJECT := $(abspath $(dir $(DESIGN_CONFIG))..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
        RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# design
export DESIGN_NAME = grodno
export DESIGN_NICKNAME = grodno
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(PROJECT)/build/flow/synth/grodno.v
export SDC_FILE = $(PROJECT)/constraints/func_flow.sdc
export CORNERS = slow fast

# macros
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# floorplan: outline, pad ring and scan flops
# the outline is release 1.0.1's, sized then for 52% of the core less the keep-out; die edge to core is 320 um of
# seal ring gap, bond pad and pad, then the core ring, a multiple of 0.48 and 0.42
export DIE_AREA = 0 0 2808.96 2808.54
export CORE_AREA = 362.88 362.88 2446.08 2445.66
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/floorplan.tcl
export CORE_TARGET_UTILIZATION = 0.52
export KEEPOUT_SIZE = 300
export FOOTPRINT_TCL = $(PROJECT)/flow/pads.tcl
export PIN_ORDER = $(PROJECT)/flow/pin_order.csv
export DONT_BUFFER_PORTS = 1
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_replace.tcl
export MAKE_TRACKS = $(PROJECT)/flow/tracks.tcl

# macros, rows, keep-out and grid
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macros.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(PROJECT)/flow/tapcell.tcl
export PRE_PDN_TCL = $(PROJECT)/flow/keepout.tcl

# spare cells on a checkerboard lattice of this step (um), each kind within the reach (um) of every sampled row
# point, and the revision's tie pairs near the host registers
export SPARE_PITCH = 145
export SPARE_REACH = 140
export SPARE_CLUSTERS = 132
export REVISION_TIE_PLACE = 1200 1540
export PDN_TCL = $(PROJECT)/flow/pdn.tcl

# placement and scan chains
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_stitch.tcl
export SCAN_CHAINS = 4

# routing layers, read from the floorplan on
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# clock tree, routing and finishing; kept apart so that a change there reruns only those stages
include $(PROJECT)/flow/route.mk
