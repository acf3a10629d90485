# ----------------------------------------------------------------------------
# settings.mk  Flow settings by stage, for both levels
# ----------------------------------------------------------------------------

export PLATFORM          := asap7
export PLATFORM_DIR      ?= $(FLOW_HOME)/platforms/asap7
export NUM_CORES         ?= 8

# Asynchronous inputs bounded by set_max_delay in the constraints: their first
# synchroniser stages have no arrival in the timer and are not set-up faults
export ASYNC_FIRST_STAGES := u_reset.u_core_sync.stage1_q* u_reset.u_apb_sync.stage1_q*

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner for synthesis and placement, in LVT, RVT and SLVT. LVT comes
# first, as it sets the library units.
LIB_DIR                  := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS                  := L R SL
STDCELL_LIBS_SS          := $(foreach vt,$(VT_TAGS), \
                              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
STDCELL_LIBS_FF          := $(subst _SS_,_FF_,$(STDCELL_LIBS_SS))
STDCELL_LIBS_TT          := $(subst _SS_,_TT_,$(STDCELL_LIBS_SS))
SRAM_MASTERS             := fakeram_256x128 fakeram_256x64 fakeram7_256x32
SRAM_LIBS                := $(foreach m,$(SRAM_MASTERS),$(LIB_DIR)/$(m).lib)
SRAM_LEFS                := $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export TECH_LEF          := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF            := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the scan flops are put in by the layout
# scripts. The barred sizes also hold for the repairs in layout.
export DONT_USE_CELLS    := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# Units of the top that stay modules, so that the top floorplan can seed the
# cells of each in its own area. The reset, APB and CDC units are flattened,
# since the top constraints name their registers by flat path.
export KEEP_HIERARCHY_junco_drw := drw_lz_port drw_tile_mapper drw_distributor \
                              drw_lane_stage drw_job_control drw_bist_ctrl drw_chain_head \
                              drw_stall_tree drw_write_port drw_md_port

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
CORE_UTILIZATION         := 54
UTILIZATION_TOLERANCE    := 3
export PLACE_SITE        := asap7sc7p5t
export MACRO_ROWS_HALO_X := 2
export MACRO_ROWS_HALO_Y := 2
export TAP_CELL_NAME     := TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE  := 25
# The top keeps rows out of the 6 um gaps between slices, where a row piece
# would get no tap.
TOP_ROWS_HALO_X          := 3
TOP_ROWS_HALO_Y          := 1
SLICE_GAP                := 6
CHANNEL_WIDTH            := 12
MAX_GAP                  := 12
DIE_ASPECT               := 4

# Growth of the cell area from the scan netlist to the placed stage (repair
# buffers and resizing), as measured on the first placed slice. Clock tree and
# hold buffers come after that stage and are not counted.
export PLACED_AREA_GROWTH := 1.04

# Cell density of the top's unit areas, against the placed cell area.
export TOP_REGION_DENSITY := 0.6

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER := M2
SLICE_MAX_ROUTING_LAYER  := M6
TOP_MAX_ROUTING_LAYER    := M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_CHAINS       := 4
export SCAN_SYNC_FIRST   := stage1_q

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export BUMP_PITCH        := 50
export BUMP_OFFSET       := 25
export BUMP_SIZE         := 16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY     := 0.62

# ============================================================================
# Slice clock tree, routing and final stages
# ============================================================================
# The keys of these stages hash the values below rather than this file, so a
# change to the top's settings alone reruns none of them.

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
SLICE_SLOW_LIBS          := $(STDCELL_LIBS_SS) $(SRAM_LIBS)
SLICE_FAST_LIBS          := $(STDCELL_LIBS_FF) $(SRAM_LIBS)
SLICE_TYPICAL_LIBS       := $(STDCELL_LIBS_TT) $(SRAM_LIBS)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, which has under half of the platform's clock
# resistance. The skew bound keeps the tree from trading skew for setup.
SLICE_CTS_BUFFERS        := BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
SLICE_CTS_ROOT_BUFFER    := BUFx16f_ASAP7_75t_L
SLICE_CTS_WIRE_LAYER     := M5
SLICE_CTS_MAX_SKEW       := 30

# ----------------------------------------------------------------------------
# Timing repair after the tree and in the ECO
# ----------------------------------------------------------------------------
# Hold inside a partition reads 4 to 6 ps worse in flat timing at the top, so
# the slice keeps that much in hand at both corners. Times are in ps.
SLICE_SETUP_MARGIN       := 5
SLICE_HOLD_MARGIN        := 6
SLICE_HOLD_BUFFER        := BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
SLICE_CLOCK_MIN_LAYER    := M4

# Detailed routing starts only if setup on the global routes misses by no
# more than this (ps) at the slow corner.
SLICE_ROUTE_GATE         := -20
SLICE_ROUTE_ALLOW_CONGESTION := 0
SLICE_ROUTE_ITERATIONS   := 64

# Rounds in which the ECO stage routes again the nets of the router's last
# violations, at both levels
export ECO_CLEAN_ROUNDS  := 3

# Hold margin of the slice's ECO shift pass (ps). The pass buffers only the
# hold ends that fall under it, since it sees no functional setup.
SLICE_SHIFT_HOLD_MARGIN  := 3
# Margin of the second shift pass on the routed result (ps)
SLICE_SHIFT2_HOLD_MARGIN := 0
SLICE_SHIFT2_INPUT_HOLD_MARGIN := 0

# Setup margin of the functional ECO passes (ps)
SLICE_ECO_SETUP_MARGIN   := 0

# ----------------------------------------------------------------------------
# Fill and stream
# ----------------------------------------------------------------------------
SLICE_FILL_CELLS         := $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
SLICE_GDS_FILES          := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_GDS_ALLOW_EMPTY    := fakeram.*
SLICE_KLAYOUT_TECH       := $(PLATFORM_DIR)/KLayout/asap7.lyt
