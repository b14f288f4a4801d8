# NURBS interpolator chip: flow settings

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = nurbs_chip
export DESIGN_NICKNAME = nurbs_chip

# Design sources
LANES ?= 2
export LANES
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333

# Libraries, both corners with the SRAMs and the pads
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export PDK_ROOT ?= /opt/pdk
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Pads are never mapped or buffered
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# Synthesis
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_DELAY_TARGET_PS = 5500
export REMOVE_ABC_BUFFERS = 1

# Floorplan: die, core, pads, macros and grid
# The core is sized for 53% utilization at the end of the flow, with room
# for the repair at global route and the shift-mode hold buffers: 2,660 by
# 2,661 um on the site grid, on a 3.36 mm die. The routed chip of run route-3
# came to 54.9% on a core of 2,550 um.
export DIE_AREA = 0 0 3360 3360
export CORE_AREA = 349.92 351.54 3009.60 3012.66
export FOOTPRINT_TCL = flow/pad_ring.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_PLACE_HALO = 40 40
# A diode beside each SRAM input, in the halo rows once they are cut
export POST_TAPCELL_TCL = flow/pin_diodes.tcl
export PDN_TCL = flow/pdn.tcl
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = flow/make_tracks.tcl

# Wire values fitted to the sign-off extraction, in place of the platform's
# (record correlation-1)
export LAYER_PARASITICS_FILE = flow/wire_rc.tcl

# Scan flops replace plain ones before the grid, because scan replacement
# crashes once the grid is built on this kit
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl

# Placement: density a fifth of the way from uniform spread to full, so
# that it follows the synthesized size
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl

# Spares, scan chains and decap go in by location once cells are spread
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl

# Clock tree: trunks by script, leaves by the tree builder. The kit's fanout
# limit of 8 binds the tree too, so clusters stay at 8 sinks.
export PRE_CTS_TCL = flow/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts_post.tcl

# Repair clones no gates once the tree is built. Gate cloning after the tree
# copied four clock gates and left each copy's CLK pin open, which broke three
# scan chains and stopped the clock of one functional register.
export SKIP_GATE_CLONING = 1
export CONSTRAINTS_SDC = constraints/flow_scan.sdc
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Repair slew and load with room for the gap between the estimates and the
# extraction, which reads long nets up to a fifth above their fitted values
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Global route: layer adjustments and antenna repair
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_pre.tcl
# Repair slew, load and timing on the global routes. Without it the routed
# chip kept 381 pins over their slew limit (7.9 ns at worst), which the
# sign-off timing of route-3 read as -7.0 ns of setup.
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Remove the delay chains that the repair strings, and repair again by
# sizing (flow/global_route_post.tcl)
export POST_GLOBAL_ROUTE_TCL = flow/global_route_post.tcl

# Detailed route and fill. Decap is placed with the logic, so the fillers
# are plain fill cells.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL = 0

# Run. The stages run alone in make signoff, which must fit in one working
# window, so they take 14 of the machine's 15 cores; results repeat at a
# fixed thread count. CI runs its flow steps on 8 beside the bench.
export NUM_CORES = 14
export OR_SEED = 7321
export SKIP_REPORT_METRICS = 1
