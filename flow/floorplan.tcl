# ------------------------------------------------------------------------------
# floorplan.tcl    Outline, macros, pins, taps, power grid and scan flops
# ------------------------------------------------------------------------------

source flow/setup.tcl

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_physical_libraries
read_libraries
read_verilog $netlist_file
link_design $design_name
set_wire_values

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flop swap
# ------------------------------------------------------------------------------

# Swapped before sizing, so that the utilization holds for the netlist that is
# placed. SE and SI stay open until the chains are stitched after global
# placement, since one tie net across every flop would pull the placement.
set synth_cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set synth_cell_area [expr {$synth_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# swapMaster refuses masters with other pins, so the flop is made anew under
# its own name and takes over the old connections.
proc replace_with_scan_flop {block inst scan_master} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
}

set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF\w+?)_ASAP7_75t_(\w+)$} $master_name -> base vt]} {
        continue
    }
    set reset_stage 0
    foreach pattern $reset_sync_pattern {
        if {[string match $pattern [$inst getName]]} {
            set reset_stage 1
        }
    }
    if {$reset_stage || ![dict exists $scan_flop_map $base]} {
        dict incr kept $master_name
        continue
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }
    replace_with_scan_flop $block $inst $scan_master
    incr swapped
}
puts "scan swap: $swapped flops to scan flops"
dict for {master_name count} $kept {
    puts "scan swap: kept $count $master_name"
}

# Read after the swap: exceptions on the old flops would be dropped with them
read_constraints

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set macro_master_db [$db findMaster $macro_master]
set macro_width     [microns [$macro_master_db getWidth]]
set macro_height    [microns [$macro_master_db getHeight]]
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width      [microns [$site getWidth]]
set row_height      [microns [$site getHeight]]

lassign $die_area  die_llx die_lly die_urx die_ury
lassign $core_area core_llx core_lly core_urx core_ury
set core_width      [expr {$core_urx - $core_llx}]
set core_height     [expr {$core_ury - $core_lly}]
set core_um2        [expr {$core_width * $core_height}]

# A core off the site grid would leave rows short of the outline
set sites           [expr {$core_width / $site_width}]
set rows            [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error "core $core_width x $core_height um is not a whole number of sites and rows"
}

# Pairs of macros, each pair with one shared channel between its pin edges
set pair_count      [expr {([llength $macros] + 1) / 2}]
set pair_width      [expr {2 * $macro_width + 2 * $macro_channel}]
set row_width       [expr {$pair_count * $pair_width}]
if {$row_width > $core_width} {
    error "the macro row needs [format %.2f $row_width] um, the core is [format %.3f $core_width] um wide"
}
set utilization     [expr {($cell_area + $macro_area) / $core_um2}]

puts "floorplan: synthesized cell area [format %.1f $synth_cell_area] um2"
puts "floorplan: cell area after scan swap [format %.1f $cell_area] um2"
puts "floorplan: macro area [format %.1f $macro_area] um2 ([llength $macros] macros)"
puts "floorplan: macro row needs [format %.2f $row_width] um of width"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um at ($core_llx, $core_lly), [format %.1f $core_um2] um2"
puts "floorplan: die [format %.3f [expr {$die_urx - $die_llx}]] x [format %.3f [expr {$die_ury - $die_lly}]] um"
puts "floorplan: utilization [format %.1f [expr {100 * $utilization}]]% of the core (cells after scan swap and macros, before taps)"

initialize_floorplan \
    -die_area  $die_area \
    -core_area $core_area \
    -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macro row
# ------------------------------------------------------------------------------

# Groups in order from west to east, each group sorted by its bank index
set ordered {}
foreach {group pattern} $macro_groups {
    set members {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend members [$inst getName]
        }
    }
    if {[llength $members] == 0} {
        error "no macro matches $pattern for $group"
    }
    puts "macros: $group [llength $members]"
    lappend ordered {*}[lsort -dictionary $members]
}
if {[llength $ordered] != [llength $macros]} {
    error "[llength $macros] macros, but the groups take [llength $ordered]"
}

set pair_gap 0.0
if {$pair_count > 1} {
    set pair_gap [expr {($core_width - $row_width) / ($pair_count - 1)}]
}
set stripe_top  [expr {$core_lly + ceil(($macro_height + $macro_halo_y) / $row_height) * $row_height}]
set band_top    [expr {$stripe_top + $buffer_band_height}]

# The macro pins are 24 nm squares on the pin edge, and how the router
# reaches them depends on where they fall between the M3 and M5 tracks. The
# pins of a macro whose phase on a grid of four sites differed from that of
# the first pair broke spacing by the hundred in detailed routing, and every
# macro at the first pair's phase routed clean. Each macro therefore keeps the
# phase of the first macro of its orientation. A pin that an M3 track crosses
# stops the floorplan, since its via would fall inside the macro.
set m3_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M3]] getGridX]

proc pins_on_track {inst tracks} {
    set low inf
    set high -inf
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set low  [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
    }
    foreach track $tracks {
        if {$track >= $low && $track <= $high} {
            return 1
        }
    }
    return 0
}

set phase_origin [dict create]
set slot 0
foreach name $ordered {
    set pair   [expr {$slot / 2}]
    set side   [expr {$slot % 2}]
    set x      [expr {$core_llx + $pair * ($pair_width + $pair_gap) + $side * ($macro_width + 2 * $macro_channel)}]
    set x      [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
    set orient [lindex $macro_orients $side]
    if {[dict exists $phase_origin $orient]} {
        set origin [dict get $phase_origin $orient]
        set x [expr {round(1000 * ($origin + round(($x - $origin) / $macro_x_grid) * $macro_x_grid)) / 1000.0}]
        if {$x + $macro_width > $core_urx + 0.001} {
            set x [expr {$x - $macro_x_grid}]
        }
    } else {
        dict set phase_origin $orient $x
    }
    place_macro -macro_name $name -location [list $x $core_lly] -orientation $orient -exact
    set inst [$block findInst $name]
    if {[pins_on_track $inst $m3_tracks]} {
        error "an M3 track crosses the pins of $name at x $x"
    }
    $inst setPlacementStatus FIRM
    puts "macros: [format %-40s $name] x [format %8.3f $x] $orient"
    incr slot
}

# Channels and gaps beside the macros carry routing only. Their rows would be
# too short for taps, so the whole macro stripe loses its rows.
foreach row [$block getRows] {
    if {[microns [[$row getBBox] yMin]] < $stripe_top - 0.001} {
        odb::dbRow_destroy $row
    }
}
create_blockage -region [list $core_llx $core_lly $core_urx $stripe_top]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set side_low       [expr {$band_top + 1.0}]
set die_mid_y      [expr {max($die_ury / 2, $side_low + $flit_band_height / 2)}]
set flit_low       [expr {$die_mid_y - $flit_band_height / 2}]
set flit_high      [expr {$die_mid_y + $flit_band_height / 2}]
set control_high   [expr {min($flit_high + $control_band_height, $core_ury)}]
set north_third    [expr {$die_urx / 3}]
set north_half     [expr {$die_urx / 2}]

# The clock enters at mid height on an upper layer, towards the clock
# generator at the centre.
place_pin -pin_name $west_clock_pin -layer M6 -location [list 0 $die_mid_y] -force_to_die_boundary

set_io_pin_constraint -pin_names [get_ports $west_flit_pins]    -region left:$flit_low-$flit_high
set_io_pin_constraint -pin_names [get_ports $west_control_pins] -region left:$flit_high-$control_high
set_io_pin_constraint -pin_names [get_ports $east_flit_pins]    -region right:$flit_low-$flit_high
set_io_pin_constraint -pin_names [get_ports $north_apb_pins]    -region top:$core_llx-$north_third
set_io_pin_constraint -pin_names [get_ports $north_scan_pins]   -region top:$north_third-$north_half
set_io_pin_constraint -pin_names [get_ports $north_trace_pins]  -region top:$north_half-$core_urx

place_pins \
    -hor_layers $pin_layers_side \
    -ver_layers $pin_layers_north \
    -exclude    bottom:* \
    -exclude    left:0-$side_low \
    -exclude    right:0-$side_low

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   0 \
    -halo_width_y   $macro_halo_y

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer values} {
    add_pdn_stripe -grid $grid -layer $layer \
        -width   [dict get $values width] \
        -spacing [dict get $values spacing] \
        -pitch   [dict get $values pitch] \
        -offset  [dict get $values offset]
}

# M1 and M2 rails, M5 and M6 straps, and an M8/M9 mesh whose M9 straps are the
# block pins. M7 straps under M9 give the M6 and M8 straps, which run the same
# way, their crossings.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
strap core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Macro supply pins are M4 bars across the macro: M5 straps over each macro
# pick them up and join the core M6 straps.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE -halo 0
strap macros M5 $macro_m5_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

report_design_area
write_stage 1_floorplan
