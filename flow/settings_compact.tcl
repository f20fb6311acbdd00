# ============================================================================
# settings_compact.tcl
# Layout settings of release 1.5, the compact outline, over those of
# releases 1.2 and 1.3
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core width of the compact outline: 2,611 sites, which gives 780 rows and
# a die of 143.910 x 214.920 um, 30,929.1 um2 (Catamaran-ENC specification,
# section 18).
set fixed_core_width       140.994

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A spare cluster is 6.912 um wide, and the free span of a pin channel is
# the channel less the two banks' halos of 1.080 um and the two end taps of
# 0.108 um. At the grade's east strip of at least 12 um the channel would
# be 9.072 um, whose span of 6.696 um holds no cluster, and the SRAM input
# pins halfway up a bank would lie 30 um from the nearest cluster. The
# strip gives 1.6 um, so that the channel is 9.396 um and its span of
# 7.020 um holds a cluster with two sites to spare.
set east_free_min          10.4

# The next-hop row takes the west end of the south edge, under template
# banks 0 to 3, so that the holding queue and the header registers get
# the south-east corner beside the east pins.
set nexthop_align          west

# Rows stop 2.160 um (8 rows) short of a macro's north and south edges, not
# 0.540 um. The template row's address and enable pins and the turns of
# its read data lie at the band's north edge, where the global router left
# one track short on M2, M4 and M6 with cell pins in the rows below the
# halo (runs compact-2 and compact-5).
set macro_halo_y           2.160

# ----------------------------------------------------------------------------
# Bump pads
# ----------------------------------------------------------------------------

# The array is centred on the core, 2.4 um or more inside each edge, so
# that four columns of pads fit the narrower core.
set bump_centred           1
set bump_core_margin       2.4

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The timing-driven placement put next-hop bank-select registers in the
# south-east corner, 34.8 um from the nearest cluster, where the trial
# placement had put none (run compact-9). Free row spans out of reach of
# the clusters placed by the trial's registers get clusters of their own,
# sampled every 6.5 um along every fourth row.
set spare_row_samples      6.5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The rows leave about 9,200 um2 outside the SRAMs, their halos and pin
# channels for about 4,500 um2 of placed cells, a mean of 49%, so the
# grade's 0.50 is raised to leave the placer room. At 0.52 the cells spread
# further and the global router overflowed more (run compact-5).
set place_density          0.56

# The placer swells cells where the global routes would fill more than this
# share of what the detailed router can, 1.0 by default. The band's north
# part under template bank 2, where the read data of banks 2 to 4 meet
# the bank-select cells, ended at 103 to 108% with one edge a track over
# (runs compact-2, compact-5 to compact-7).
set place_routability_target 0.9

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Global routing ends short of the 70 ps setup margin on some edges. With
# the clusters placed for the free row spans, an ingress register kept 2.1
# ps too little for a change through its nearest spare NAND2 (run
# compact-11), so the repair rounds on the routed layout also count the
# endpoints under the margin.
set eco_keep_setup_margin  1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The enable tree reaches the same 6,000 flip-flops and 15 clock gates over
# a shorter die, but its root's 16 branches are spread as widely. With the
# grade's BUFx4 the root's output slewed 282 ps, the functional view of the
# flow (scan_en free) missed setup into two clock gates' SE pins by 44 ps,
# and timing repair stopped there (run compact-8).
set scan_enable_buffer     BUFx8_ASAP7_75t_R
