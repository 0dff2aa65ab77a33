# ------------------------------------------------------------------------------
# gplace.tcl    Global placement and scan chain stitching
# ------------------------------------------------------------------------------

source flow/setup.tcl
read_stage 1_floorplan

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The divider gates and the scan mux ahead of them stand side by side at the
# core centre, so that every tree starts from the middle and the divided
# clocks leave the root within a few microns of each other.
set roots {}
foreach clock [all_clocks] {
    if {[string match $scan_clock_pattern [get_name $clock]] || ![get_property $clock is_generated]} {
        continue
    }
    foreach source [get_property $clock sources] {
        set gate [[sta::sta_to_db_pin $source] getInst]
        if {[lsearch $roots $gate] < 0} {
            lappend roots $gate
        }
        foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [lsearch $roots [$iterm getInst]] < 0} {
                set roots [linsert $roots 0 [$iterm getInst]]
            }
        }
    }
}

set core   [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= $middle && $middle < [$row_box yMax]} {
        break
    }
}
set site_width [[$row getSite] getWidth]
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" || [$inst isFixed]} {
        if {[[[$inst getBBox] getBox] overlaps $row_box]} {
            lappend fixed [[$inst getBBox] getBox]
        }
    }
}
set x [expr {[$row_box xMin] + (([$core xMin] + [$core xMax]) / 2 - [$row_box xMin]) / $site_width * $site_width}]
foreach inst $roots {
    set width [[$inst getMaster] getWidth]
    set spot [odb::Rect]
    while {1} {
        $spot init $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]
        set clear 1
        foreach box $fixed {
            if {[$box overlaps $spot]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            break
        }
        incr x $site_width
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    lappend fixed $spot
    puts "clock root: [$inst getName] at [microns $x] [microns [$row_box yMin]]"
    set x [expr {$x + $width + $site_width}]
}

# The band of rows above the macros is kept sparse for the hold buffers and
# ties that come later. The blockage lasts for global placement only, since
# check_placement refuses the taps under it.
set band_low  [microns [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]] 0]]
set band_high [expr {$band_low + $buffer_band_height}]
set band [create_blockage \
    -region [list [microns [$core xMin]] $band_low [microns [$core xMax]] $band_high] \
    -max_density $buffer_band_density]

global_placement \
    -timing_driven \
    -routability_driven \
    -density     $place_density \
    -random_seed $place_seed

odb::dbBlockage_destroy $band

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# Nets that carry a functional clock from its source pin or port
set clock_source_nets [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[string match $scan_clock_pattern $name]} {
        continue
    }
    foreach source [get_property $clock sources] {
        set net [sta::sta_to_db_net [get_nets -of_objects $source]]
        dict set clock_source_nets $net $name
    }
}

# Walks from a clock pin's net up through buffers, gates and muxes to the
# nearest functional clock source. A clock gate is followed on CLK only.
set net_domains [dict create]
proc clock_domain {net} {
    global clock_source_nets net_domains
    if {$net eq "NULL"} {
        return ""
    }
    if {[dict exists $net_domains $net]} {
        return [dict get $net_domains $net]
    }
    set domain ""
    if {[dict exists $clock_source_nets $net]} {
        set domain [dict get $clock_source_nets $net]
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} {
                    continue
                }
                set pin [[$input getMTerm] getName]
                if {[string match ICG* [[$inst getMaster] getName]] && $pin ne "CLK"} {
                    continue
                }
                set domain [clock_domain [$input getNet]]
                if {$domain ne ""} {
                    break
                }
            }
        }
    }
    dict set net_domains $net $domain
    return $domain
}

set domain_flops [dict create]
set flop_domain  [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $domain]} {
        error "scan flop [$inst getName] is on clock '$domain', which has no chain"
    }
    dict lappend domain_flops $domain $inst
    dict set flop_domain $inst $domain
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each domain is cut into vertical strips of equal count, one per chain, and
# each strip is walked from the north in bands that alternate direction.
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        set box [$flop getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set row [expr {int(-$y / $band)}]
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    set ordered [lsort -real -index 1 $keyed]
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap entry $ordered {lindex $entry 2}]
}

proc x_of {flop} {
    set box [$flop getBBox]
    return [expr {[$box xMin] + [$box xMax]}]
}

# A flop that any flop of the other clock group reaches through logic is the
# first stage of a synchronizer or of a held-data crossing
proc crossing_capture {flop} {
    global flop_domain clock_groups
    set ours [dict get $flop_domain $flop]
    foreach start [get_fanin -to [get_pins [$flop getName]/D] -startpoints_only -flat] {
        set iterm [sta::sta_to_db_pin $start]
        if {$iterm eq "NULL" || ![dict exists $flop_domain [$iterm getInst]]} {
            continue
        }
        set theirs [dict get $flop_domain [$iterm getInst]]
        foreach group $clock_groups {
            if {($ours in $group) != ($theirs in $group)} {
                return 1
            }
        }
    }
    return 0
}

set chains {}
dict for {domain count} $scan_chains {
    set flops [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} [dict get $domain_flops $domain]]
    set total [llength $flops]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last  [expr {($part + 1) * $total / $count - 1}]
        set chain [serpentine [lrange $flops $first $last] $serpentine_band]
        set end [expr {[llength $chain] - 1}]
        for {set k $end} {$k > 0 && [crossing_capture [lindex $chain $k]]} {incr k -1} {}
        if {$k != $end} {
            set moved [lindex $chain $k]
            set chain [lreplace $chain $k $k [lindex $chain end]]
            set chain [lreplace $chain end end $moved]
            puts "scan: chain [expr {[llength $chains] / 2}] ends on [$moved getName], not on a synchronizer's first stage"
        }
        lappend chains $domain $chain
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Removes a net that no longer has loads, and its driver if that has no
# other use, going back up the cone
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return
            }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}

set enable_net [[$block findBTerm $scan_enable_port] getNet]
set index 0
foreach {domain chain} $chains {
    set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    foreach flop $chain {
        [$flop findITerm SE] connect $enable_net
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_[$flop getId]"]
            $output connect $net
        }
    }

    # The RTL ties each scan output low; the chain end takes the port over
    set port [$block findBTerm "$scan_out_port\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    if {$tied ne "NULL"} {
        remove_unloaded $tied
    }

    puts "scan: chain $index on $domain, [llength $chain] flops"
    incr index
}

# ------------------------------------------------------------------------------
# Flow checks
# ------------------------------------------------------------------------------

# The run stops here, before the database is written, on a constraint that
# matches nothing, an unconstrained endpoint, a macro out of place or an open
# supply pin
set faults {}
foreach query $unmatched_constraints {
    lappend faults "constraint matches nothing: $query"
}

file mkdir $layout_dir/reports
set setup_report $layout_dir/reports/2_gplace_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $setup_report
set report_file [open $setup_report]
set setup_text [string trim [read $report_file]]
close $report_file
if {$setup_text ne ""} {
    lappend faults "check_setup: [lindex [split $setup_text \n] 0] (see $setup_report)"
}

set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend faults "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        continue
    }
    set box [[$inst getBBox] getBox]
    if {![$core contains $box]} {
        lappend faults "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "macro [$inst getName] is turned [$inst getOrient]"
    }
    foreach other $boxes {
        if {[$box overlaps $other] && [$box xMax] != [$other xMin] && [$box xMin] != [$other xMax]} {
            lappend faults "macro [$inst getName] overlaps another"
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    lappend boxes $box
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "power grid $net: $message"
    }
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 49] {
        puts "flow check: $fault"
    }
    error "[llength $faults] flow check faults"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach clock {clk_adp clk_h clk_q pclk} {
    report_checks -path_delay max -to [get_clocks $clock] -format end -group_path_count 1
}
report_design_area
write_stage 2_gplace
