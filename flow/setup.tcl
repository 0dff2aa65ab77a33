# ------------------------------------------------------------------------------
# setup.tcl    Libraries, wire values and stage database access
# ------------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $layout_dir

# Slow corner only: SS 0.63 V 100 C, macros by their typical view
proc read_libraries {} {
    global platform_dir vt_libraries macro_lib
    set groups {
        AO     211120.lib.gz
        INVBUF 220122.lib.gz
        OA     211120.lib.gz
        SEQ    220123.lib
        SIMPLE 211120.lib.gz
    }
    foreach {tag vt} $vt_libraries {
        foreach {group suffix} $groups {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$suffix
        }
    }
    read_liberty $macro_lib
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

proc read_stage {stage} {
    global layout_dir
    read_libraries
    read_db $layout_dir/$stage.odb
    read_constraints
    set_wire_values
}

proc write_stage {stage} {
    global layout_dir
    write_db $layout_dir/$stage.odb
    write_def $layout_dir/$stage.def
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
