# ------------------------------------------------------------------------------
# setup.tcl    Libraries, wire values and stage database access
# ------------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $layout_dir

# One corner by default, the slow one. Given a list of corner names and
# library tags, each corner gets its own libraries; macros have one typical
# view, which serves every corner.
proc read_libraries {{corners {slow SS}}} {
    global platform_dir vt_libraries macro_lib
    set groups {
        AO     211120.lib.gz
        INVBUF 220122.lib.gz
        OA     211120.lib.gz
        SEQ    220123.lib
        SIMPLE 211120.lib.gz
    }
    set several [expr {[llength $corners] > 2}]
    if {$several} {
        define_corners {*}[dict keys $corners]
    }
    foreach {corner process} $corners {
        set scope [expr {$several ? [list -corner $corner] : {}}]
        foreach {tag vt} $vt_libraries {
            foreach {group suffix} $groups {
                read_liberty {*}$scope $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$suffix
            }
        }
        read_liberty {*}$scope $macro_lib
    }
}

proc read_physical_libraries {} {
    global platform_dir vt_tags tech_lef macro_lef
    read_lef $tech_lef
    foreach tag $vt_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $macro_lef
}

# The platform gives M8 and M9 no resistance, which stops grid analysis
proc set_wire_values {} {
    global platform_dir m8_resistance m9_resistance
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
}

# Reads the SDC and keeps, in unmatched_constraints, every object query in it
# that found nothing
proc read_constraints {} {
    global sdc_file
    set queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells}
    set ::unmatched_constraints {}
    foreach command $queries {
        rename $command sdc_$command
        proc $command {args} [string map [list QUERY $command] {
            set found [sdc_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::unmatched_constraints "QUERY $args"
            }
            return $found
        }]
    }
    read_sdc $sdc_file
    foreach command $queries {
        rename $command {}
        rename sdc_$command $command
    }
}

proc read_stage {stage {corners {slow SS}}} {
    global layout_dir
    read_libraries $corners
    read_db $layout_dir/$stage.odb
    read_constraints
    set_wire_values
}

# Behind the tree the SDC is read with parasitics in place, since its port
# budgets follow the mean clock arrival at the registers
proc read_stage_after_tree {stage corners} {
    global layout_dir
    set ::clock_tree_built 1
    read_libraries $corners
    read_db $layout_dir/$stage.odb
    set_wire_values
    estimate_parasitics -placement
    read_constraints
    set_propagated_clock [all_clocks]
}

proc write_stage {stage} {
    global layout_dir
    write_db $layout_dir/$stage.odb
    write_def $layout_dir/$stage.def
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set run_started [clock seconds]

# Wall time since the stage began and the session's peak memory
proc report_run {stage} {
    global run_started
    set peak "?"
    if {![catch {open /proc/self/status} status]} {
        regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak
        close $status
        set peak [format %.1f [expr {$peak / 1048576.0}]]
    }
    puts "run: $stage [expr {[clock seconds] - $run_started}] s, peak $peak GB"
}
