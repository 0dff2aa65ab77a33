# ------------------------------------------------------------------------------
# eco1.tcl    Exclude rules, spare cells and hold margin on the release
# ------------------------------------------------------------------------------

source flow/setup.tcl
source flow/reports.tcl

set eco_source [setting_from_env ECO_SOURCE $layout_dir/final.odb]
set eco_dir    [setting_from_env ECO_DIR build/eco1/layout]
file mkdir $eco_dir/reports

set ::clock_tree_built 1
read_libraries $timing_corners
read_db $eco_source
set_wire_values
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Pins of every net, and the nets whose pins changed since a snapshot. A
# changed net loses its wires, so that the router takes it anew from the
# incremental guides; every other net keeps its routing.
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc unroute_changed_nets {reference} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {[dict exists $reference $name] && [dict get $reference $name] eq $pins} {
            continue
        }
        set net [$::block findNet $name]
        if {[llength $pins] == 0 && [llength [$net getBTerms]] == 0} {
            continue
        }
        lappend changed $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return $changed
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}
set start_nets [net_pins]
puts "eco: [dict size $start_cells] cells and [dict size $start_nets] nets at the start"

# Fill makes way for the new cells and comes back after routing
proc fill_count {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0} {
            incr count
        }
    }
    return $count
}
set start_fill [fill_count]
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Logic and spares
# ------------------------------------------------------------------------------

source flow/eco_exclude.tcl
source flow/eco_spares.tcl

# New cells go to the nearest free sites, with every cell named in fixed
# locked in its place
proc legalize_new_cells {fixed} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $fixed [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

legalize_new_cells $start_cells
write_db $eco_dir/1_logic.odb

# ------------------------------------------------------------------------------
# Hold margin
# ------------------------------------------------------------------------------

# Ends that the release's sign-off found under the top's margin at FF, in any
# mode and grade, get a delay cell of their own in front of the pin, the
# smallest whose least FF delay covers the deficit. The least setup slack of
# each such end in the same tables is printed with it, since the pad costs
# about twice its delay at SS.
set eco_hold_target 9.5
set eco_tables [setting_from_env ECO_TABLES ""]
set deficits [dict create]
set setup_slack [dict create]
set tables_read 0
foreach folder $eco_tables {
    foreach table [glob -nocomplain $folder/timing/*/*/sta.tsv] {
        incr tables_read
        set fast [string match */FF/sta.tsv $table]
        set file [open $table]
        while {[gets $file line] >= 0} {
            lassign [split $line \t] kind side check group slack end
            if {$kind ne "slack" || ![string is double -strict $slack]} {
                continue
            }
            set slack [expr {1000.0 * $slack}]
            if {$side eq "max" && (![dict exists $setup_slack $end] || $slack < [dict get $setup_slack $end])} {
                dict set setup_slack $end $slack
            }
            set deficit [expr {$eco_hold_target - $slack}]
            if {$fast && $side eq "min" && $deficit > 0 && (![dict exists $deficits $end] || $deficit > [dict get $deficits $end])} {
                dict set deficits $end $deficit
            }
        }
        close $file
    }
}
if {$tables_read == 0} {
    error "eco: no sign-off slack table in '$eco_tables'"
}
puts "eco: [dict size $deficits] ends under $eco_hold_target ps hold at FF in $tables_read tables"

# Each end gets a delay cell of its own in front of the pin, the smallest
# whose least FF delay covers the deficit
set hold_index 0
proc pad_hold_ends {deficits setup_slack} {
    global eco_delay_cells hold_index
    dict for {end deficit} [lsort -stride 2 -index 1 -real -decreasing $deficits] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $end]]
        if {[llength $pin] != 1} {
            error "eco: no single pin $end"
        }
        set setup [expr {[dict exists $setup_slack $end] ? [format %.1f [dict get $setup_slack $end]] : "-"}]
        set chosen ""
        foreach {cell delay} $eco_delay_cells {
            set chosen $cell
            if {$delay >= $deficit} {
                break
            }
        }
        insert_buffer \
            -buffer_cell $chosen \
            -load_pins   $pin \
            -buffer_name eco_hold_$hold_index \
            -net_name    eco_hold_net_$hold_index
        puts [format "eco hold: %-64s %4.1f ps short, setup %7s ps, %s" $end $deficit $setup $chosen]
        incr hold_index
    }
}

pad_hold_ends $deficits $setup_slack
puts "eco: $hold_index hold cells from the release's sign-off"

legalize_new_cells $start_cells
write_db $eco_dir/2_hold.odb

set rerouted [unroute_changed_nets $start_nets]
puts "eco: [llength $rerouted] nets unrouted for the router"

global_route -end_incremental

# ------------------------------------------------------------------------------
# Route and fill
# ------------------------------------------------------------------------------

set drc_report $eco_dir/reports/eco_drc.rpt
detailed_route \
    -output_drc           $drc_report \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer    $max_routing_layer

# ------------------------------------------------------------------------------
# Hold on extracted wires
# ------------------------------------------------------------------------------

# The new paths were not in the release's tables, so the ends still under the
# target on the routed and extracted ECO get the same delay cells, and their
# nets are routed again
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set routed_deficits [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_target -group_path_count 10000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set deficit [expr {$eco_hold_target - [get_property $path slack]}]
    if {![dict exists $routed_deficits $end] || $deficit > [dict get $routed_deficits $end]} {
        dict set routed_deficits $end $deficit
    }
}
set before_pass [net_pins]
set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] 1
}
set first_pass $hold_index
global_route -start_incremental
pad_hold_ends $routed_deficits $setup_slack
puts "eco: [expr {$hold_index - $first_pass}] hold cells from the routed ECO"
legalize_new_cells $routed_cells
set second [unroute_changed_nets $before_pass]
global_route -end_incremental
detailed_route \
    -output_drc           $drc_report \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer    $max_routing_layer

# ------------------------------------------------------------------------------
# Antennas, fill and checks
# ------------------------------------------------------------------------------

set antenna_count [check_antennas -report_file $eco_dir/reports/eco_antennas.rpt]
puts "eco: $antenna_count antenna violations"

filler_placement $fill_cells
global_connect
check_placement

detailed_route -check_only -output_drc $drc_report
set report [open $drc_report]
puts "eco: [regexp -all -line {^violation type} [read $report]] router violations"
close $report

# Figures against the start: every release cell in its place with its master
set moved 0
set resized 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master location
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location} {
        incr moved
    }
}
set removed 0
dict for {name entry} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set rerouted [lsort -unique [concat $rerouted $second]]
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved"
puts "eco: fill cells $start_fill at the start, [fill_count] after the ECO"
puts "eco: [llength $rerouted] nets rerouted"
set file [open $eco_dir/reports/rerouted_nets.txt w]
puts $file [join $rerouted \n]
close $file
if {$removed || $resized || $moved} {
    error "eco: a release cell was removed, resized or moved"
}

write_db  $eco_dir/6_route.odb
write_def $eco_dir/6_route.def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_slack
report_cell_mix
report_run eco1
