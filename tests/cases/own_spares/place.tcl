# ------------------------------------------------------------------------------
# place.tcl    Spare groups on a copy of the routed release
# ------------------------------------------------------------------------------

source flow/setup.tcl

set source_db $::env(SPARES_SOURCE)
set out       $::env(SPARES_OUT)
file mkdir $out

read_libraries $timing_corners
read_db $source_db
set block [ord::get_db_block]

set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] 1
}

remove_fillers
source flow/eco_spares.tcl

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# As in the ECO stage: the release's cells are locked and only the spares move
set start [dict create]
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        dict set start [$inst getName] [$inst getLocation]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set legalize_started [clock milliseconds]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts [format "spares: legalized in %.1f s" [expr {([clock milliseconds] - $legalize_started) / 1000.0}]]

set moved 0
set furthest 0.0
dict for {name location} $start {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set shift [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set furthest [expr {max($furthest, $shift)}]
    if {$shift > 2.0} {
        incr moved
    }
}
puts [format "spares: %d of %d moved more than 2 um, furthest %.2f um" $moved [dict size $start] $furthest]

filler_placement $fill_cells
check_placement

write_def $out/final.def
report_run spares
