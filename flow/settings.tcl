# ------------------------------------------------------------------------------
# settings.tcl    Layout settings of flit_tracer by flow stage
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Design and inputs
# ------------------------------------------------------------------------------

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design_name          flit_tracer
set platform_dir         $::env(FLOW_HOME)/platforms/asap7
set netlist_file         [setting_from_env NETLIST build/synth/flit_tracer.v]
set sdc_file             [setting_from_env FLOW_SDC constraints/flow.sdc]

# The layout closes at the faster speed grade, and the slower one signs off on
# the same database
set ::GRADE              [setting_from_env GRADE 1250]
set layout_dir           [setting_from_env LAYOUT_DIR build/layout]
set thread_count         [setting_from_env THREADS 8]

# Corner names and library tags. Repair after the tree sees both, and the
# stage reports give each its own line.
set timing_corners       {slow SS fast FF}

# LVT first: it names the taps, fillers and hold buffers
set vt_tags              {L SL}
set vt_libraries         {L LVT SL SLVT}
set tech_lef             $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master         fakeregfile_128x64
set macro_lef            $platform_dir/lef/$macro_master.lef
set macro_lib            $platform_dir/lib/NLDM/$macro_master.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site_name            asap7sc7p5t
# Outline frozen at RTL freeze, when the core was sized for 53% of the netlist
# of that time. A new netlist moves the utilization, never these rectangles.
# Placement repair may add up to seven points, so the placed design must stay
# under 60%.
set die_area             {0 0 158.166 158.220}
set core_area            {2.16 2.16 156.006 156.060}
set utilization_limit    0.60

# One row of macros along the south edge, pins of each pair facing a shared
# channel. The instance patterns pick the macro groups from west to east.
set macro_groups         {
    rx_mirror   *u_rx_mirror*
    tx_mirror   *u_tx_mirror*
    trace_fifo  *u_trace_fifo*
}
set macro_orients        {MY R0}
set macro_channel        4.0
# Four sites, six M3 pitches: the grid on which macros keep their track phase
set macro_x_grid         0.216
set macro_halo_y         0.54
set buffer_band_height   4.05
set buffer_band_density  30

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layers_side      {M4 M6}
set pin_layers_north     {M5 M7}
set flit_band_height     48.0
set control_band_height  16.0
set west_flit_pins       {rx_in_* tx_out_*}
set west_control_pins    {rty_* div_sync rst_adp_n}
set west_clock_pin       clk_adp
set east_flit_pins       {tx_in_* rx_out_*}
set north_apb_pins       {apb_* pclk presetn}
set north_scan_pins      {scan_*}
set north_trace_pins     {trace_*}

# ------------------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------------------

set tap_distance         25
set rail_width           0.018
set m5_strap             {width 0.12  spacing 0.072 pitch 5.4  offset 0.3}
set m6_strap             {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap             {width 0.288 spacing 5.112 pitch 10.8 offset 2.0}
# Each M8 strap is centred on the VSS and VDD M6 pair below it, so that the
# M7-M8 vias of both nets stand over their own M6-M7 vias. At offset 2.0 no M6
# strap lay under an M8 strap of its net and the VSS ones lay furthest off, so
# the macros' current ran along the thin M7 straps and VSS dropped 2.84%
# against 2.04% on VDD.
set m8_strap             {width 1.6   spacing 3.8   pitch 10.8 offset 0.705}
set m9_strap             {width 1.6   spacing 3.8   pitch 10.8 offset 1.688}
# Three VDD and four VSS straps fit over each macro. Four of each (offset 0.4)
# moved the placement, and global routing then left one gcell over capacity.
set macro_m5_strap       {width 0.12  spacing 0.96  pitch 2.16 offset 1.5}
set m6_m7_cut_pitch      {0.34 0.08}
set m8_m9_cut_pitch      0.114
set m8_resistance        8.4e-3
set m9_resistance        8.9e-3

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains per clock domain, in scan_in order
set scan_chains          {
    clk_adp  3
    clk_h    3
    clk_q    1
    pclk     1
}
set scan_flop_map        {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_enable_port     scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_clock_pattern   scan_clk*
set reset_sync_pattern   {*sync*.stage_1* *sync*.stage_2*}
set serpentine_band      5.4

# Clocks that share no phase: a flop fed from the other group is a
# synchronizer's first stage and must not end a chain
set clock_groups         {
    {clk_adp clk_h clk_q}
    {pclk}
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
set min_routing_layer    M2
set max_routing_layer    M7
set min_clock_layer      M4
set place_density        0.62
set place_seed           1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set cts_buffers          {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set cts_root_buffer      BUFx16f_ASAP7_75t_SL
set cts_wire_layer       M5
set macro_clock_buffer   BUFx6f_ASAP7_75t_SL
set cts_max_skew         60
set insertion_limits     {clk_adp 350 clk_h 420 clk_q 420}
set crossing_limit       80

# A macro is clocked up to macro_lead ahead of its registers when its inputs
# miss hold, as long as the setup slack at those inputs keeps macro_setup_keep
set macro_lead           50
set macro_setup_keep     30
set macro_clock_pins     {
    wclk {wen_in waddr_in* wdata_in*}
    rclk {ren_in raddr_in*}
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

set setup_margin         10
set hold_margin          10
# The delay cells fall under the platform's bar on small cells. Hold repair
# alone may use them, since one takes the place of several buffers.
set hold_delay_cells     {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to the detailed
# router. The horizontal layers keep more, since the macro pins fan out along
# them at the channel mouths: with 0.5 on M2 and 0.2 on M4 and M6, 25 tracks
# overflowed there. M2 also carries the pin access of the dense logic in the
# middle of the die, where 0.4 still left 3 tracks over. With these values no
# layer is over 37% used.
set layer_adjustments    {
    M2 0.30
    M3 0.25
    M4 0.10
    M5 0.15
    M6 0.10
    M7 0.15
}
set antenna_margin       10

# Least setup slack on global routes with which detailed routing starts,
# and the hold slack that repair after detailed routing aims for. The block
# owes the top 8 ps of hold at FF, and the sign-off extraction can read a
# few ps below the router's, so repair aims 4 ps above that.
set route_setup_floor    -40
set routed_hold_margin   12
# Fill of both flavors, since a gap between SLVT cells takes SLVT fill
set fill_cells           {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Hold slack that an ECO aims for at the ends sign-off finds short, and the
# delay cells with their least delay at the fast corner in ps (FF Liberty,
# smallest load)
set eco_hold_margin      5
set eco_delay_cells      {
    HB1xp67_ASAP7_75t_L  9
    HB2xp67_ASAP7_75t_L  15
    HB3xp67_ASAP7_75t_L  21
    HB4xp67_ASAP7_75t_L  28
}
