# ------------------------------------------------------------------
# settings.mk : layout settings by stage of the flow
# ------------------------------------------------------------------

# Every stage's stamp includes this file, so a changed setting reruns
# the layout from the floorplan on.

# ------------------------------------------------------------------
# Common settings
# ------------------------------------------------------------------

PNR_DIR ?= build/pnr

export PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
export FLOW_NETLIST  ?= build/synth/fhtx.v
export FLOW_SDC      ?= flow/fhtx.sdc
export FLOW_RESULTS  := $(PNR_DIR)
export FLOW_REPORTS  := $(PNR_DIR)/reports
export FLOW_THREADS  ?= 4
export SIGNOFF_MODE  ?= func

# Signals route on M2 to M7 (M1 holds the cell pins), clocks from M4 up.
# M8 and M9 carry only the supply mesh.
export FLOW_SIGNAL_LAYERS = M2-M7
export FLOW_CLOCK_LAYERS  = M4-M7
# Repair sizes no scan flop above x2. A larger flop loads the clock on
# every edge, where a buffer behind it switches only with the data. The
# thin xp cells that synthesis takes stay open to repair too.
export FLOW_DONT_USE      = *x1p*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* \
                            DFFLQ*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* \
                            SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*

# ------------------------------------------------------------------
# Floorplan settings
# ------------------------------------------------------------------

# The height sets the whole L: the box is 1.5 times as wide, and the
# notch takes 40% of the width and 45% of the height at the northeast.
# The weight macros stand west of the notch in a row at the north, and
# their channels share the width that is left there. A channel under
# 8 um would leave less than 6 um of rows between the halos. The routed
# cells at four lanes fill 54% of the L at 519 rows, where the channels
# would be 7.83 um, so the outline stops at 521 rows (140.67 um), the
# smallest L whose channels keep 8 um.
export FLOOR_HEIGHT_UM          = 140.67
export FLOOR_NOTCH_WIDTH        = 0.40
export FLOOR_NOTCH_HEIGHT       = 0.45
export FLOOR_CORE_MARGIN_UM     = 1.08
export FLOOR_UTILIZATION        = 54
export FLOOR_SRAM_ROW          ?= north
export FLOOR_WEIGHT_CHANNEL_MIN_UM = 8.0
export FLOOR_OUTPUT_ROOM_UM     = 14.0

# Clock tree and repair buffers that come after placement: 98 um2 at
# 534 rows, rounded up.
export FLOOR_TREE_ALLOWANCE_UM2 = 110

# Release 1.7's outline, width, height and notch corner in um, which
# both grades keep. The floorplan check holds the die to it.
export FLOOR_FIXED_OUTLINE_UM = 211.032 140.670 126.630 77.490

# ------------------------------------------------------------------
# Placement settings
# ------------------------------------------------------------------

export PLACE_DENSITY = 0.62
export PLACE_CHAINS  = 16

# The clock pin stays at the x where the 904 ps placement of release 1.1
# put it, which lies within the south edge's clock span of every outline
# since.
export PLACE_CLOCK_X_UM = 104.464

# ------------------------------------------------------------------
# Spare cell settings
# ------------------------------------------------------------------

# One group a tile of the grid, at the tile's centre, where logic lies
# within reach of it. Rows narrower than the span are SRAM channels.
# The reach is the grid's half diagonal and half a group's width.
export SPARE_PITCH_UM     = 20
export SPARE_REACH_UM     = 16
export SPARE_MIN_SPAN_UM  = 10
export SPARE_MIN_CELLS    = 20
export SPARE_ROWS         = 3

# A channel group keeps the grid group's cells in six rows, about
# 1.6 um wide, and leaves a 2 um lane, a flop and a buffer, along each
# SRAM's pin edge. Groups reach every row of the channel that the grid
# does not, with a margin for rounding them to rows and sites.
export SPARE_CHANNEL_ROWS      = 6
export SPARE_CHANNEL_LANE_UM   = 2.0
export SPARE_CHANNEL_MARGIN_UM = 1.0

# ------------------------------------------------------------------
# Clock tree settings
# ------------------------------------------------------------------

# The tree is built of LVT buffers and estimated on M5. Its skew bound
# keeps the port registers within the 5% of the period around the mean
# arrival that sign-off allows. An x12 stands only at the root and at
# the head of each gated branch, because x12 and x16 buffers in the
# trunk cost 0.07 mW for nothing that sign-off asks of the tree.
export CTS_BUFFERS  = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_ROOT     = BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 30

# Leaves aim at 60 ps of slew at SS rather than the libraries' 33 ps,
# which took x12 buffers to most leaves. A flop's clock energy is flat
# from 20 to 80 ps of slew, and sign-off allows 60 ps at TT. At 60 ps an
# x8 drives about 35 fF: 40 clock pins of 0.45 fF and the wire of a
# cluster 30 um across.
export CTS_LEAF_BUFFER         = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_SINK_SLEW_PS        = 60
export CTS_CLUSTER_SIZE        = 40
export CTS_CLUSTER_DIAMETER_UM = 30

# ------------------------------------------------------------------
# Repair settings
# ------------------------------------------------------------------

# Hold is repaired with a margin at both corners, because extraction
# and the sign-off timer read hold a few ps worse than the estimates.
export REPAIR_SETUP_MARGIN = 10
export REPAIR_HOLD_MARGIN  = 10

# ------------------------------------------------------------------
# Decap settings
# ------------------------------------------------------------------

# Before detailed routing, decap takes part of every gap of at least
# the given sites between cells of a bin with logic: half of it where
# most registers of the bin are the lanes' or the lane sum's, an eighth
# elsewhere. The rest stays free for repair on the routed database.
export DECAP_BIN_UM          = 10
export DECAP_MIN_GAP_SITES   = 8
export DECAP_LANE_FRACTION   = 0.5
export DECAP_OTHER_FRACTION  = 0.125

# ------------------------------------------------------------------
# Routing settings
# ------------------------------------------------------------------

# The filler placer matches each gap to the Vt implant of its
# neighbours, so every flavour of filler is offered.
export ROUTE_END_ITERATIONS = 64
export FILL_MASTERS         = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
                              FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                              FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# ------------------------------------------------------------------
# ECO settings
# ------------------------------------------------------------------

# The routed database is repaired only where a scene misses these
# slacks on extracted wires. Hold inside a block reads 4 to 6 ps worse
# in the flat timing of a top than alone, and sign-off must keep 9 ps.
# It read hold up to 2.2 ps under the flow, at an SRAM address pin at
# 813.8 ps, so hold is repaired to 12.5.
export ECO_SETUP_TARGET_PS = 0
export ECO_HOLD_TARGET_PS  = 12.5

# ------------------------------------------------------------------
# Vt recovery settings
# ------------------------------------------------------------------

# Cells move to a higher Vt only where every scene keeps this much
# slack, and the limits of the mix are checked on the result. Each
# swap is judged on its own paths with a further local margin, and a
# cell is tried only if its slack exceeds the local floor by the guard.
# Hold keeps the ECO's target and a picosecond more, because sign-off
# read hold up to 2.2 ps under the flow on the recovered layout.
export VT_SETUP_KEEP_PS   = 15
export VT_HOLD_KEEP_PS    = 13.5
export VT_LOCAL_MARGIN_PS = 5
export VT_GUARD_PS        = 5
export VT_SLVT_MAX_PCT    = 32
export VT_RVT_MIN_PCT     = 30
