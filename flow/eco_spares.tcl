# ------------------------------------------------------------------------------
# eco_spares.tcl    Spare cell groups on a grid over the rows
# ------------------------------------------------------------------------------

# Kinds of a group with master and count, at the size and threshold voltage
# that the block uses most. The library has no MUX2, so mux2 is an AO22x1
# that takes its select complement from inv_1, the one cell that gives the
# AND-OR of a mux at its true polarity.
set spare_kinds {
    nand2  NAND2x1_ASAP7_75t_L  1
    nor2   NOR2x1_ASAP7_75t_L   1
    inv    INVx1_ASAP7_75t_L    2
    buf    BUFx2_ASAP7_75t_L    1
    xor2   XOR2x2_ASAP7_75t_L   1
    mux2   AO22x1_ASAP7_75t_L   1
    aoi22  AOI22x1_ASAP7_75t_L  1
    oai22  OAI22x1_ASAP7_75t_L  1
    sdff   SDFHx1_ASAP7_75t_L   2
    tielo  TIELOx1_ASAP7_75t_L  1
}
set spare_pitch 20.0

set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

set rows [$block getRows]
set row_llx inf
set row_lly inf
set row_urx -inf
set row_ury -inf
foreach row $rows {
    set box [$row getBBox]
    set row_llx [expr {min($row_llx, [$box xMin])}]
    set row_lly [expr {min($row_lly, [$box yMin])}]
    set row_urx [expr {max($row_urx, [$box xMax])}]
    set row_ury [expr {max($row_ury, [$box yMax])}]
}
set columns [expr {max(1, round(($row_urx - $row_llx) / ($spare_pitch * $dbu)))}]
set lines   [expr {max(1, round(($row_ury - $row_lly) / ($spare_pitch * $dbu)))}]
set pitch_x [expr {double($row_urx - $row_llx) / $columns}]
set pitch_y [expr {double($row_ury - $row_lly) / $lines}]

# Keep-outs: macros with their halos, and hard placement blockages. A macro
# without a halo of its own keeps the floorplan's halo on every side.
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                              [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
        set margin [expr {round($macro_halo_y * $dbu)}]
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        continue
    }
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_row_at {rows x y} {
    foreach row $rows {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return NULL
}

proc spare_kept_out {keepouts x y} {
    foreach box $keepouts {
        lassign $box llx lly urx ury
        if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set spare_groups {}
set skipped 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($row_llx + ($column + 0.5) * $pitch_x)}]
        set y [expr {round($row_lly + ($line + 0.5) * $pitch_y)}]
        set row [spare_row_at $rows $x $y]
        if {$row eq "NULL" || [spare_kept_out $keepouts $x $y]} {
            incr skipped
            continue
        }
        lappend spare_groups [list $x $y $row]
    }
}

if {[llength $spare_groups] == 0} {
    error "spares: no grid point falls in a row"
}

# Each group starts as a strip of its cells centred on the grid point in the
# point's row, so that the legalizer moves every cell a short way
set kind_count [dict create]
set spare_cells {}
set index 0
foreach point $spare_groups {
    lassign $point x y row
    set group [format g%03d $index]
    set members {}
    foreach {kind master_name count} $spare_kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set name spare_${group}_$kind
            if {$count > 1} {
                append name _$copy
            }
            lappend members [odb::dbInst_create $block $master $name]
            dict incr kind_count $kind
        }
    }

    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set row_box [$row getBBox]
    set site    [[$row getSite] getWidth]
    set left    [expr {max([$row_box xMin], min($x - $width / 2, [$row_box xMax] - $width))}]
    set left    [expr {[$row_box xMin] + (($left - [$row_box xMin]) / $site) * $site}]
    foreach inst $members {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$row_box yMin]
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }

    # One tie net holds every input of the group, clock and scan pins too
    set tie      [$block findInst spare_${group}_tielo]
    set tie_net  [odb::dbNet_create $block spare_${group}_tie]
    [$tie findITerm L] connect $tie_net
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                $iterm connect $tie_net
            }
        }
    }
    lappend spare_cells {*}$members
    incr index
}

global_connect
foreach inst $spare_cells {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "spares: [$inst getName] [[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

# Repair removes or resizes cells without loads unless they are kept
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*_tie]

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts [format "spares: %d groups on a %d x %d grid, pitch %.2f x %.2f um, %d points skipped" \
    [llength $spare_groups] $columns $lines [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $skipped]
foreach {kind master_name count} $spare_kinds {
    puts [format "spares: %-6s %-22s %4d" $kind $master_name [dict get $kind_count $kind]]
}
puts "spares: [llength $spare_cells] cells"
