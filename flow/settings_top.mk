# ----------------------------------------------------------------------------
# settings_top.mk  Clock tree, routing and final settings of the top
# ----------------------------------------------------------------------------
# Kept apart from flow/settings.mk, which every slice stage hashes, so that a
# change here reruns only the top's stages.

# ============================================================================
# Top floorplan and placement
# ============================================================================
# Slices followed by a gap as wide as a channel. None: every gap is 6 um,
# since a unit in a gap would reach the west region only through 150 um or
# more of channel, and nothing routes horizontally over a slice.
TOP_WIDE_GAPS            :=

# The metadata port and the write port's control are seeded at this density
# in the south channel's east end and the east region, and the write port's
# control pins and the north-west pin group take this much edge (um).
TOP_EAST_DENSITY         := 0.8
TOP_EAST_PIN_SPAN        := 60

# Rows stand 1 um from the slices' sides, so that the west and east regions
# hold rows 11 um wide; the floorplan takes the rows and taps out
# of the 6 um gaps, which carry the chains (runs/2026-12-top-route-4.rst).
# This overrides the 3 um of flow/settings.mk, which the slice's stages hash.
TOP_ROWS_HALO_X          := 1

# The placer spreads every unit to this density. At the slice's 0.62 the
# write port spread 150 um west over the lanes' last stretch. At 0.85 the
# west region under lane 0's first data rows ended 95 to 100% full once the
# tree and the repairs were in, and the router left 2,164 violations there.
# The floorplan stops when an end region's units would not fit its rows at
# this density (the east region has 25.6 um2 to spare at 0.8, and lacks
# 87.9 at 0.75).
export TOP_PLACE_DENSITY := 0.8

# ============================================================================
# Top clock tree, routing and final stages
# ============================================================================
# The top is laid out on the routed slice's views. TOP_SLICE_VIEWS can point
# at the placed slice's abstract to start the top before the slice is routed.
TOP_SLICE_VIEWS          ?= $(SLICE_DIR)/views

# Clock tree. The slice clock pins are sinks whose insertion delay comes from
# the slice views, so the tree balances them against the top's registers.
TOP_CTS_BUFFERS          := $(SLICE_CTS_BUFFERS)
TOP_CTS_ROOT_BUFFER      := $(SLICE_CTS_ROOT_BUFFER)
TOP_CTS_WIRE_LAYER       := M5
TOP_CTS_MAX_SKEW         := 30
# Copies of the clock gates keep their subtrees shallow, so that a gate's
# clock comes close to its registers'. Buffers of the trunk stand up to
# 100 um apart, about the best repeater spacing on M5.
TOP_CTS_ARGS             := -clone_clock_gates -distance_between_buffers 100
# The tree is built with test_mode high, in which the APB registers are on
# clk through the clock mux and are balanced with the rest for the shift.
TOP_CTS_TEST_MODE        := 1

# Repair margins (ps)
TOP_SETUP_MARGIN         := 5
TOP_HOLD_MARGIN          := 6

# Setup margin of the top's ECO functional passes (ps). On the layout of the
# snapshot crossing the flow read func setup at SS +0.39 ps and sign-off
# -8.82 ps, on the lz0 inputs into the ingress entry registers at the west
# edge. The passes also take surplus hold buffers off such paths.
TOP_ECO_SETUP_MARGIN     := 10

# Hold margin of the top's ECO shift pass (ps). At 3 ps the flow read shift
# hold +3.44 ps at FF and sign-off -3.14 ps on the APB registers; at 15 ps
# the buffers crowded the north channel's west end and the router left 44
# violations.
TOP_SHIFT_HOLD_MARGIN    := 10

# Margin of the second shift pass on the routed result (ps). Sign-off read
# shift hold at FF 5 to 7 ps below the flow on three layouts, all of it on
# APB inputs into the APB registers. After the first pass, 6 ends lay under
# 8 ps and 69 under 10; with 10 here the pass buffered 79 ends, 52 of them
# beside the write port's outputs, and left 1,208 router violations there.
TOP_SHIFT2_HOLD_MARGIN   := 8

# Paths from the input ports take a larger margin in the second pass. On
# trial t30 the flow read apb_pwdata[4] into the APB register window[4] at
# +8.78 ps and sign-off at -0.87 ps: 5.4 ps of it in the input buffer's load
# and the AO32 after it, 3.9 ps in the later clock of the APB registers
# through the clock mux. 27 ends lay under 16 ps, every one of them an APB
# register.
TOP_SHIFT2_INPUT_HOLD_MARGIN := 16
TOP_HOLD_BUFFER          := BUFx2_ASAP7_75t_L
# Delay cells for hold repair. The inputs' hold needs some 60 ps at the fast
# corner: they count from the mean clock arrival, and the 5 % derates on both
# clock paths open about a tenth of the 560 ps of clock latency between them.
# On the clock tree database of the record's trial J, hold repair with
# buffers alone put in 6,433 cells and with these 3,068, for 330 um2 less,
# most of it in the west strip (runs/2026-12-top-route-4.rst).
TOP_HOLD_CELLS           := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Routing
TOP_CLOCK_MIN_LAYER      := M4
TOP_ROUTE_GATE           := -100000

# The top's channels overflow at both ends (runs/2026-12-top-route-1.rst), so
# the first full pass routes it with the overflow (ten rounds of global
# routing) and with no setup gate (the detours left -1,323 ps), and lists what
# is left. The detailed router gets its full 64 rounds: at 8 it still gained
# about 5 % a round (runs/2026-12-top-route-4.rst).
TOP_ROUTE_ALLOW_CONGESTION := 1
TOP_ROUTE_ITERATIONS     := 64

# Fill
TOP_FILL_CELLS           := $(SLICE_FILL_CELLS)
