# ------------------------------------------------------------------------------
# eco.tcl    Timing ECO round on the routed database
# ------------------------------------------------------------------------------

source flow/setup.tcl
source flow/reports.tcl

set eco_source  [setting_from_env ECO_SOURCE $layout_dir/6_route.odb]
set eco_dir     [setting_from_env ECO_DIR build/eco]
set eco_signoff [setting_from_env ECO_SIGNOFF build/signoff/flit_tracer]
set eco_spef    [setting_from_env ECO_SPEF $eco_signoff/parasitics]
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

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off's own extraction where a run has left it, one file a corner
set read_from_signoff 0
foreach {corner process} $timing_corners {
    set spef $eco_spef/$process.spef
    if {[file exists $spef]} {
        read_spef -corner $corner $spef
        incr read_from_signoff
    }
}
if {$read_from_signoff < [llength $timing_corners] / 2} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    puts "eco: parasitics extracted here"
} else {
    puts "eco: parasitics from $eco_spef"
}
report_corner_slack

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

repair_timing -setup -setup_margin 0 -skip_cell_moves
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_delay_cells

# ------------------------------------------------------------------------------
# Sign-off hold misses
# ------------------------------------------------------------------------------

# Sign-off times each mode on its own constraints, and the shift budgets of
# the functional ports are not in the layout's. Every end that a sign-off run
# found under the margin, in any mode and corner, gets a delay cell of its own
# in front of it, the smallest whose fast-corner delay covers the deficit.
set deficits [dict create]
foreach table [glob -nocomplain $eco_signoff/timing/*/*/sta.tsv] {
    set file [open $table]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] kind side check group slack end
        if {$kind ne "slack" || $side ne "min" || ![string is double -strict $slack]} {
            continue
        }
        set deficit [expr {$eco_hold_margin - 1000.0 * $slack}]
        if {$deficit > 0 && (![dict exists $deficits $end] || $deficit > [dict get $deficits $end])} {
            dict set deficits $end $deficit
        }
    }
    close $file
}
puts "eco: [dict size $deficits] ends short of hold in sign-off"

set index 0
dict for {end deficit} $deficits {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $end]]
    if {[llength $pin] != 1} {
        puts "eco: no single pin $end"
        continue
    }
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
        -buffer_name eco_hold_$index \
        -net_name    eco_hold_net_$index
    puts [format "eco: %-60s %5.1f ps short, %s" $end $deficit $chosen]
    incr index
}

# Only new and resized cells move; every other cell is locked while the rows
# are legalized and given back its status after
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells added or resized"

# A net whose pins were added, resized or moved loses its wires, so that the
# router takes it anew from the incremental guides
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net 1
        }
    }
}
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental

# ------------------------------------------------------------------------------
# Route and fill
# ------------------------------------------------------------------------------

detailed_route \
    -output_drc           $eco_dir/reports/eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer    $max_routing_layer
filler_placement $fill_cells
global_connect
check_placement

set drc_report $eco_dir/reports/eco_drc.rpt
detailed_route -check_only -output_drc $drc_report
set report [open $drc_report]
puts "eco: [regexp -all -line {^violation type} [read $report]] router violations"
close $report

write_db  $eco_dir/6_route.odb
write_def $eco_dir/6_route.def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_slack
report_cell_mix
report_run eco
