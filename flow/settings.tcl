# Layout settings of hre

# Macros by role
set ::env(BUFFER_MACRO) fakeram7_256x256
set ::env(RANGE_MACRO) fakeram7_64x256
set ::env(STATE_MACRO) fakeram7_64x28
set ::env(NAME_MACRO) fakeram_256x64
set ::env(BUFFER_MACROS) 16

# Floorplan
set ::env(PLACE_SITE) asap7sc7p5t
# The outline is fixed at RTL freeze, from the core that 52% utilization at the
# floorplan gave the frozen netlist. Empty areas size the core from the netlist again.
set ::env(CORE_UTILIZATION) 52
set ::env(CORE_UTILIZATION_TOLERANCE) 1.0
set ::env(CORE_ASPECT_RATIO) 0.75
set ::env(CORE_AREA) {2.160 1.620 378.864 284.040}
set ::env(DIE_AREA) {0 0 381.024 285.660}
set ::env(CORE_MARGIN_X) 2.16
set ::env(CORE_MARGIN_Y) 1.62
set ::env(CHANNEL_WIDTH) 20.0
# Neighbouring pairs stand back to back with a gap between them. The macros' obstructions
# fill their outlines on M1 to M4, and the LEF counts an obstruction at its drawn width, so
# on M4 the two facing edges are wide shapes that need 0.072 um, the spacing that the
# abutted state macros broke. Rounded up to 0.144 um, four M3 and three M5 tracks, the
# moved macros keep their pins where they were against the vertical tracks. The gap must
# stay within the two 2 um row halos, so that it holds no row piece.
set ::env(BACK_TO_BACK_GAP) 0.144
set ::env(MIN_ROW_WIDTH) 14.0
set ::env(MACRO_ROWS_HALO_X) 2.0
set ::env(MACRO_ROWS_HALO_Y) 2.0
set ::env(HEADER_WIDTH) 64.8
set ::env(MERGE_WIDTH) 43.2
set ::env(OUTPUT_WIDTH) 21.6
set ::env(MERGE_MARGIN) 10.8
set ::env(STATE_MACRO_GAP) 0.27
set ::env(MERGE_DENSITY) 40
set ::env(MERGE_UNIT) u_range_merge
# Fence of the range-merge unit from the top of its region, about 13% dense with the unit alone
set ::env(MERGE_FENCE_HEIGHT) 53.2
# Units west to east along the band
set ::env(UNIT_ORDER) {u_header u_range_merge u_write u_walker u_sni_queue}
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(TAPCELL_DISTANCE) 25
set ::env(PIN_TABLE) flow/pins.csv
# Pin shapes by layer, width and height in um, as the pin placer drew them for release 1.0
set ::env(PIN_SIZES) {M4 {0.084 0.024} M6 {0.069 0.032} M5 {0.024 0.084} M7 {0.032 0.069}}
set ::env(CLOCK_PIN_SPAN) 4.0

# Power grid
set ::env(BUMP_PITCH) 50.0
set ::env(PDN_M5_WIDTH) 0.216
set ::env(PDN_M5_PITCH) 2.7
set ::env(PDN_M6_PITCH) 2.7
set ::env(PDN_M7_PITCH) 6.25
set ::env(PDN_TOP_WIDTH) 2.0
set ::env(PDN_M8_EXTRA_GAP) 6.25

# Scan
set ::env(SCAN_CHAINS) 8
set ::env(SCAN_EXCLUDE) {u_core_reset.* u_ctl_reset.*}
set ::env(LOCKUP_CELL) DLLx1_ASAP7_75t_R
set ::env(SCAN_ENABLE) scan_en
set ::env(SCAN_CLOCK) core_clk
set ::env(SCAN_BAND) 2.7

# Placement
set ::env(BANK_PREFIX) u_bank
set ::env(CHANNEL_REGION_DEPTH) 4.0
# At 1 GHz the channel registers gather more repair and hold cells, and with reaches of
# 16 and 24 um the rows along a region's band edge overflowed global routing by a track.
set ::env(CHANNEL_REGION_REACH) 28.0
set ::env(DONT_USE_CELLS) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
set ::env(STRIP_MACROS) {1 6 9 14}
set ::env(STRIP_HEIGHT) 15.0
set ::env(STRIP_DENSITY) 30
# The 1 GHz netlist and its repairs crowd the band more, and at 0.50 global routing was left
# with one or two edges a track over capacity at the channel mouths and around the
# range-merge fence; 0.45 routes with none and places with better slack.
set ::env(PLACE_DENSITY) 0.45
set ::env(MAX_FANOUT) 24

# Clock tree
# The trunks run about 370 um to the farthest sinks, so the tree uses strong SLVT buffers
# and is estimated on M5 rather than the platform's average clock wire. Until the threshold
# voltage step, the tree's buffers are the only SLVT cells.
set ::env(MACRO_CLOCK_PIN) clk
set ::env(CTS_WIRE_LAYER) M5
set ::env(CTS_ROOT_BUFFER) BUFx24_ASAP7_75t_SL
set ::env(CTS_BUFFERS) {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set ::env(CTS_MACRO_BUFFER) BUFx12f_ASAP7_75t_SL
set ::env(CLOCK_ONLY_CELLS) {*_ASAP7_75t_SL}
set ::env(CTS_MACRO_DELAY) 30
set ::env(CTS_MACRO_WIRE_DELAY) 0.2
set ::env(CTS_MACRO_DISTANCE_COST) 0.1
set ::env(CTS_MACRO_TOLERANCE) 10
set ::env(CTS_MAX_SKEW) 50
set ::env(CTS_MAX_SLEW) 60
set ::env(CTS_CLUSTER_SIZE) 30
set ::env(CTS_CLUSTER_DIAMETER) 60
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 15
set ::env(HOLD_DELAY_CELLS) {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}
# Hold padding on the routed layout: the margin in this flow's timing of the extracted wires,
# which read the buffer macros' write data paths 4.3 ps better at FF than sign-off, the cell,
# and the setup slack at SS that a padded pin must keep
set ::env(ROUTED_HOLD_MARGIN) 15
set ::env(ROUTED_HOLD_CELL) HB1xp67_ASAP7_75t_R
set ::env(ROUTED_HOLD_SETUP_MARGIN) 60

# Threshold voltage
# SLVT goes to cells on paths under the margin after the clock tree. The bound stays under
# the specification's 25% of cells with room for the repairs that follow, which add no SLVT.
set ::env(VT_SETUP_MARGIN) 50
set ::env(VT_SLVT_SHARE) 20

# Routing
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M5
set ::env(GROUTE_ITERATIONS) 100
# The horizontal layers keep less in reserve: with the bank's second read path single
# horizontal gcell edges along the band were one track short, while M2 was derated by
# 29% and M4 by 18%.
set ::env(GROUTE_ADJUSTMENTS) {M2 0.20 M3 0.20 M4 0.10 M5 0.10 M6 0.05 M7 0.10}
set ::env(FILL_CELLS) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
