# ------------------------------------------------------------------------------
# eco2.tcl    Branch routing and read-back of the metal-only ECO
# ------------------------------------------------------------------------------

source flow/setup.tcl

set eco2_dir  [setting_from_env ECO2_DIR build/eco2/layout]
set eco2_step [setting_from_env ECO2_STEP route]
file mkdir $eco2_dir/reports

# Layers of a new branch. The wide range is opened only for a net whose branch
# left violations on the narrow one.
set branch_bottom  M2
set branch_top     M4
set wide_top       M5

read_physical_libraries

# ------------------------------------------------------------------------------
# Read-back of the patched layout
# ------------------------------------------------------------------------------

proc violation_count {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

if {$eco2_step eq "check"} {
    read_def $eco2_dir/eco2_patched.def

    detailed_route -check_only -output_drc $eco2_dir/reports/eco2_drc.rpt
    set violations [violation_count $eco2_dir/reports/eco2_drc.rpt]
    set faults [check_wiring -verbose]
    set antennas [check_antennas -report_file $eco2_dir/reports/eco2_antennas.rpt]
    puts "eco2: $violations router violations, $faults wiring faults, $antennas antenna violations"
    if {$violations || $faults} {
        error "eco2: the patched layout has router violations or wiring faults"
    }

    # The DEF carries no core outline, supply rules or dont_touch marks. They
    # are set as release 1.2's floorplan and spare stages set them, so that
    # the database matches release 1.2's in all but the wiring.
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    $block setCoreArea [odb::Rect {*}[lmap value $core_area {expr {round($value * $units)}}]]
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets spare_*_tie]

    write_db $eco2_dir/6_route.odb
    report_run eco2_check
    exit
}

# ------------------------------------------------------------------------------
# Scratch session
# ------------------------------------------------------------------------------

# Every net is made special, with its wiring as special wires, so that the
# router keeps to it and moves none of it. The new pins of a branch net go to a
# twin net of their own, with one anchor pin laid over the wire that the plan
# names, which the branch net gives up for the session. A branch drawn on the
# net itself would reroute all of its pins, and its old pins, once taken off
# it, read as shorts under its wiring.
read_def $eco2_dir/eco2_pruned.def
set block [ord::get_db_block]

set plan      [open $eco2_dir/eco2_plan.txt]
set branches  [dict create]
set routed    [dict create]
foreach line [split [read $plan] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "branch"} {
        dict set branches [lindex $words 1] [list [lrange $words 2 6] [lrange $words 7 end]]
        dict set routed [lindex $words 1]_eco2_branch 1
    }
    if {[lindex $words 0] eq "new"} {
        dict set routed [lindex $words 1] 1
    }
}
close $plan

# Special wires of the same net in place of its wiring, less the one shape
# given up to an anchor
proc hold_wiring {net {skip {}}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
                continue
            }
            set layer [$shape getTechLayer]
            set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[list [$layer getName] {*}$corners] ne $skip} {
                odb::dbSBox_create $swire $layer {*}$corners NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

proc add_anchor {net shape} {
    lassign $shape layer x0 y0 x1 y1
    set term [odb::dbBTerm_create $net [$net getName]_anchor]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
}

# Net of a violation source. A pin counts as its net, and a pin of no net or
# a blockage as itself.
proc source_net {source} {
    if {[string match net:* $source]} {
        return [string range $source 4 end]
    }
    if {[string match iterm:* $source]} {
        set pin [string range $source 6 end]
        set slash [string last / $pin]
        set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL"} {
            return [$net getName]
        }
    }
    return $source
}

# Violations of the report, sorted. A twin and its own net are one net once
# the branch is spliced, so what lies between them, and what lies on held nets
# alone, is left to the read-back check. The rest is listed by routed net.
proc sort_violations {report nets} {
    set violations {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^violation type: (.*)$} $line -> kind]} {
            set sources {}
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> words]} {
            set sources [lmap source [regexp -all -inline {\S+} $words] {source_net $source}]
        } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) .* on Layer (\S+)} $line -> x y layer]} {
            lappend violations [list $kind [lsort -unique $sources] $layer $x $y]
        }
    }
    close $file

    set crossing [dict create]
    set own 0
    set held 0
    foreach violation $violations {
        lassign $violation kind sources layer x y
        set routed_sources [lmap name $sources {expr {[dict exists $nets $name] ? $name : [continue]}}]
        set final [lsort -unique [lmap name $sources {regsub {_eco2_branch$} $name {}}]]
        if {![llength $routed_sources]} {
            incr held
        } elseif {[llength $final] < 2} {
            incr own
        } else {
            foreach name $routed_sources {
                set others [lsearch -all -inline -not -exact $final [regsub {_eco2_branch$} $name {}]]
                dict lappend crossing $name [format "%s on %s at (%.2f, %.2f) with %s" \
                    $kind $layer $x $y [join $others {, }]]
            }
        }
    }
    puts "eco2: violations of routed nets with other nets [expr {[llength $violations] - $own - $held}],\
          of branches with their own net $own, of held nets alone $held"
    return $crossing
}

# ------------------------------------------------------------------------------
# Held nets and branch twins
# ------------------------------------------------------------------------------

dict for {name branch} $branches {
    lassign $branch anchor pins
    set net [$block findNet $name]
    if {[$block findNet ${name}_eco2_branch] ne "NULL"} {
        error "eco2: net ${name}_eco2_branch exists already"
    }
    set twin [odb::dbNet_create $block ${name}_eco2_branch]
    $twin setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} {
        $twin setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach {inst_name pin_name} $pins {
        [[$block findInst $inst_name] findITerm $pin_name] connect $twin
    }
    hold_wiring $net $anchor
    add_anchor $twin $anchor
}

foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
        hold_wiring $net
    }
}

# ------------------------------------------------------------------------------
# Branches on M2 to M4
# ------------------------------------------------------------------------------

# A branch that cannot be drawn on these layers overflows the global route.
# The overflow is let through, so that the detailed route shows which net it
# was by its violations.
set_routing_layers -signal $branch_bottom-$branch_top -clock $branch_bottom-$branch_top
global_route -allow_congestion
detailed_route \
    -output_drc           $eco2_dir/reports/eco2_route_drc.rpt \
    -bottom_routing_layer $branch_bottom \
    -top_routing_layer    $branch_top
write_def $eco2_dir/eco2_routed.def
puts "eco2: [violation_count $eco2_dir/reports/eco2_route_drc.rpt] violations on $branch_bottom to $branch_top"

# ------------------------------------------------------------------------------
# Branches that need M5
# ------------------------------------------------------------------------------

# A route that the narrow range left with violations is drawn again with M5
# open, from the same anchor, and the others are held as they were routed
file delete $eco2_dir/eco2_routed_m5.def
set failed [sort_violations $eco2_dir/reports/eco2_route_drc.rpt $routed]
if {[dict size $failed]} {
    dict for {name found} $failed {
        puts "eco2: M5 opened for [regsub {_eco2_branch$} $name {}]: on $branch_bottom to $branch_top its route\
              left [llength $found] violations with other nets, the first [lindex $found 0]"
    }
    foreach name [dict keys $routed] {
        set net [$block findNet $name]
        if {[dict exists $failed $name]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        } else {
            hold_wiring $net
        }
    }
    set_routing_layers -signal $branch_bottom-$wide_top -clock $branch_bottom-$wide_top
    global_route -allow_congestion
    detailed_route \
        -output_drc           $eco2_dir/reports/eco2_route_m5_drc.rpt \
        -bottom_routing_layer $branch_bottom \
        -top_routing_layer    $wide_top
    write_def $eco2_dir/eco2_routed_m5.def
    puts "eco2: [violation_count $eco2_dir/reports/eco2_route_m5_drc.rpt] violations on $branch_bottom to $wide_top"
    sort_violations $eco2_dir/reports/eco2_route_m5_drc.rpt $failed
}

report_run eco2_route
