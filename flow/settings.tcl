# ============================================================================
# settings.tcl
# Layout settings of catamaran_enc by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------------

# Paths come from flow/pnr.mk, so that the scripts run from any checkout.
proc setting_from_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "settings: $name is not set"
    }
    return $default
}

set design_name            catamaran_enc
set build_dir              [setting_from_env PNR_BUILD]
set report_dir             $build_dir/reports
set netlist_file           [setting_from_env PNR_NETLIST]
set sdc_file               [setting_from_env PNR_SDC]
set shift_sdc_file         [setting_from_env PNR_SDC_SHIFT constraints/catamaran_enc.shift.sdc]
set tech_lef               [setting_from_env TECH_LEF]
set tech_set_rc            [setting_from_env TECH_SET_RC]
set tech_tracks            [setting_from_env TECH_TRACKS]
set cell_lefs              [setting_from_env CELL_LEFS]
set cell_lefs_slvt         [setting_from_env CELL_LEFS_SLVT]
set macro_lef              [setting_from_env MACRO_LEF]
set macro_lib              [setting_from_env MACRO_LIB]
set slow_libs              [setting_from_env LIBS_SS]
set slow_libs_slvt         [setting_from_env LIBS_SS_SLVT]
set fast_libs              [setting_from_env LIBS_FF]
set fast_libs_slvt         [setting_from_env LIBS_FF_SLVT]
set typical_libs           [setting_from_env LIBS_TT]
set typical_libs_slvt      [setting_from_env LIBS_TT_SLVT]
set extraction_rules       [setting_from_env RCX_RULES]

# The extraction rules hold no via resistance, so the cut layers get the
# kit's values per cut (ohm) before each extraction, as in sign-off.
set via_resistance         {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2}

# Routed layouts may be timed as sign-off times them: extracted by OpenROAD
# from the DEF, and with each input of a gate timed on its own. The layout
# tool's extraction gave 13% more capacitance than sign-off's on the same
# layout (run correlation-1). Releases 1.0 and 1.1 were made without it.
set signoff_timing         0
set openroad_command       [setting_from_env OPENROAD openroad]
set thread_count           [setting_from_env PNR_THREADS 8]

set power_net              VDD
set ground_net             VSS

# Setup is repaired at the slow corner and hold at the fast one, from the
# clock tree on, with both loaded in one session.
set corner_libs [dict create \
    slow    [concat $slow_libs $slow_libs_slvt $macro_lib] \
    fast    [concat $fast_libs $fast_libs_slvt $macro_lib] \
    typical [concat $typical_libs $typical_libs_slvt $macro_lib]]
set repair_corners         {slow fast}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization       0.46
set core_aspect            1.5

# A speed grade keeps the outline of the release that it replaces, so it
# gives the core width instead of deriving it from its own netlist.
set fixed_core_width       {}
set site_name              asap7sc7p5t
set row_height             0.270
set site_width             0.054

# The south margin is a whole number of rows and of M4 track pitches, so the
# next-hop pins land on tracks; the side margin keeps the die near 1:1.5.
set core_margin_x          1.458
set core_margin_y          2.160

set bottom_layer           M2
set top_layer              M7
set clock_bottom_layer     M4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set sram_master            fakeram_256x128
set sram_area_um2          12640
set template_pattern       {*template_bank[0-9]*}
set nexthop_pattern        {*nexthop_bank[0-9]*}
set template_count         5
set nexthop_count          4
set template_orient        MX
set nexthop_orient         R0

# Routing channel on the pin (west) side of every bank
set macro_channel          10.0
set east_free_min          12.0
set east_free_max          40.0

# Rows stop this far from a macro, on every side
set macro_halo_x           1.080
set macro_halo_y           0.540

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set west_pin_file          pins/resolver.pins
set east_pin_file          pins/deparser.pins
set pin_layers             {M4 M6}
set west_band_margin       4.0
set east_edge_margin       2.0

# ----------------------------------------------------------------------------
# Bump pads
# ----------------------------------------------------------------------------

set bump_pitch             40.0
set bump_size              16.0
set bump_core_margin       8.0
set bump_first_net         VDD
set bump_layer             M7

# Other-net strap ends stay this far outside an opening (M7 wide-wire spacing)
set bump_cut_margin        0.144

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Straps in microns: width, spacing inside a pair, pair pitch, offset
set rail_width             0.018
set m5_width               0.312
set m5_spacing             2.388
set m5_pitch               5.400
set m5_offset              0.300
set m6_width               0.544
set m6_spacing             2.656
set m6_pitch               6.400
set m6_offset              1.000
set m7_width               0.544

# M7 straps repeat with the bump columns. Each entry is the centre of a
# VDD strap and of its VSS partner, from the left edge of a bump column.
set m7_strap_pairs         {{3.008 12.992} {23.040 32.960}}

# Contact fill inside an opening: strap pitch on the M7 track grid
set bump_fill_pitch        0.640

set via_cut_pitch_m6_m7    {0.078 0.078}
set supply_track_limit     0.25

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master             TAPCELL_ASAP7_75t_R
set tap_distance           25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count       16
set scan_in_port           scan_in
set scan_out_port          scan_out
set scan_enable_port       scan_en
set scan_excluded          {*u_reset_sync*}

# Each flip-flop and its scan twin, same clock edge and QN output
set scan_twins {
    DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R  SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R  SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
}

set scan_enable_buffer     BUFx4_ASAP7_75t_R
set scan_enable_fanout     24

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters of spare cells for a later metal-only change, placed after the
# floorplan and before global placement, fixed, under one name prefix
# (Catamaran-ENC specification, section 16). Only a release whose layout
# stages set PNR_SPARES to 1 has them; releases 1.0 to 1.2 have none.
set spare_cells            [setting_from_env PNR_SPARES 0]
set spare_prefix           spare_

# One cluster, west to east: the role that names each cell and its master.
# Every input is tied to the cluster's TIELO; the TIEHI is there for the
# change. The flip-flop's clock is on the tree (an unclocked register
# would be an unconstrained endpoint); its scan pins are tied.
set spare_mix {
    nand  NAND2x1_ASAP7_75t_L
    nor   NOR2x1_ASAP7_75t_L
    xnor  XNOR2x1_ASAP7_75t_L
    aoi   AOI21x1_ASAP7_75t_L
    inva  INVx2_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L
    invb  INVx2_ASAP7_75t_L
    oai   OAI21x1_ASAP7_75t_L
    mux   AO22x1_ASAP7_75t_L
    buf   BUFx4f_ASAP7_75t_L
    hold  HB1xp67_ASAP7_75t_R
    flop  SDFHx1_ASAP7_75t_L
}
set spare_tie_low          tielo
set spare_tie_high         tiehi
set spare_clock_pin        CLK

# Reach (um, centre to centre, Manhattan) from any register, SRAM input or
# port to the nearest cluster, and the lattice that gives it: clusters
# on a diamond lattice of this radius, so that legalizing a cluster to a
# free span of its row may move it by the difference.
set spare_reach            15.0
set spare_lattice_radius   13.0
set spare_gap_sites        2

# A trial placement without the spares gives the places of the registers,
# SRAM inputs and ports, which the clusters must reach with this much (um)
# to spare for the real placement's drift.
set spare_trial_drift      1.5

# A change through a spare NAND2 at SS, for the own reach check: the gate
# at the slew that the detour gives its input, the detour per um of
# distance from the endpoint to the gate (both legs, x1 drivers), and
# sign-off's derate
set spare_change_role      nand
set spare_change_gate      30.0
set spare_change_per_um    2.0
set spare_change_derate    1.05

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density          0.55
set dont_use_cells         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# ----------------------------------------------------------------------------
# Repair at placement
# ----------------------------------------------------------------------------

set slvt_cells             {*_ASAP7_75t_SL}
set setup_margin           0.0
set max_utilization        70
set port_buffer            BUFx4_ASAP7_75t_R
set slvt_share_limit       0.35

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree starts at the clock mux beside the clk pin. The mux is held
# there and kept whole, so that the tree builder cannot copy it.
set clock_port             clk
set clock_mux              u_clock_mux.u_select
set clock_mux_master       AO22x2_ASAP7_75t_L
set clock_mux_output       Y
set clock_wire_layer       M5
set clock_root_buffer      BUFx24_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                            BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_gate_pattern     ICG*
set clock_gate_master      ICGx4_ASAP7_75t_L
set clock_gate_output      GCLK
set clock_max_skew         40

# Each SRAM row gets a row buffer, fed from the net ahead of the clock gates
# that brings the row nearest its target arrival, and every SRAM clock pin
# a buffer of its own. The nearest nets are tried.
set sram_clock_pin         clk
set sram_clock_buffer      BUFx8_ASAP7_75t_L
set sram_row_buffer        BUFx16f_ASAP7_75t_L
set sram_row_buffer_offset 2.0
set sram_clock_tries       16

# The SRAM rows aim this far (ps) ahead of the register mean. Their read
# paths gain it, and their inputs gain it for hold.
set sram_clock_advance     15

# Limits of the specification, in ps at every corner
set clock_latency_limit    350
set clock_skew_limit       80

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Hold margins in ps at the fast corner, derived in the specification. The
# routed design is repaired to hold_margin. Stages before detailed routing
# add what routing was measured to take from hold. The SRAM's hold check is
# raised by its own factor, because its view is typical only.
set hold_margin            1
set hold_route_allowance   5
set sram_hold_check_derate 1.10
set hold_buffer_percent    40

# The kit's delay cells are barred with the other fractional cells, and
# only hold repair may use them.
set hold_delay_cells       {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

# Every legalization from the tree on keeps a site free on each side of a
# cell, which spreads the densest rows. Without it the global router left
# a track of overflow on one edge among them.
set placement_padding      1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Share of each layer's capacity held back from the global router, and
# its rounds against overflow. At 0.25 single edges of the adjusted
# capacity overflowed by one track while their layers had free tracks.
set route_adjustment       0.20
set route_iterations       100

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_end_iteration    64

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

set eco_rounds             3

# ----------------------------------------------------------------------------
# Functional ECO
# ----------------------------------------------------------------------------

# Cells and nets that the ECO copies in carry this prefix. A new flip-flop
# joins the nearest leaf of its gate's tree that has fewer sinks than the
# largest leaf of the released tree (64) and has taken fewer than four new
# ones, and the nearest scan enable net. With no cap, 16 flip-flops joined
# one leaf and the latest clock arrival rose by 23 ps.
set functional_eco_prefix        eco_
set functional_eco_leaf_sinks    64
set functional_eco_leaf_new      4
set functional_eco_place_rounds  30

# The new logic is repaired to this setup margin (ps). Its wires are
# estimated from placement before routing, which read the new paths 75 ps
# better than the extracted ones, and each routing round moves them again.
set functional_eco_setup_margin  20

# The released wires stand as they are, so the global router holds back
# less of each layer for the new nets. At the release's 0.20, edges among
# the new cells overflowed by a track while their layers had free tracks.
set functional_eco_route_adjustment 0.0

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Each threshold voltage has its own implant, so its gaps take fillers of
# the same flavour. Decap cells are left out: placed after routing they
# can break the spacing to wires on M1.
set filler_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                            FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Display controls turned off in each view. The placed view shows cells,
# SRAMs and the M6 and M7 grid. The routed view leaves out the signal wires
# and the M7 bump fill, so that cells, SRAMs and the M5 and M6 straps stay
# readable.
set image_hidden(placed)   {Rows/asap7sc7p5t Tracks/Pref Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5}
set image_hidden(routed)   {Rows/asap7sc7p5t Tracks/Pref {Tracks/Non Pref} Nets/Signal Nets/Clock
                            Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M7
                            Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6
                            {Instances/Physical/Fill cell} Instances/Physical/Welltap}
set image_resolution(placed) 0.1
set image_resolution(routed) 0.25

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's timing model is written in a session of its own, from the
# functional constraints without their set_driving_cell lines: a driver on
# the clock port would be counted into every arc of the model.
set view_names             {slow ss typical tt fast ff}

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------

# A speed grade overrides the settings above from files of its own, which
# its layout stages name in PNR_SETTINGS_GRADE, in the order given.
if {[info exists ::env(PNR_SETTINGS_GRADE)]} {
    foreach settings_file $::env(PNR_SETTINGS_GRADE) {
        source $settings_file
    }
}
