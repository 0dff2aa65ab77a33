# ------------------------------------------------------------------------------
# handoff_timing.tcl    Port timing of the block, its SDC and abstract
# ------------------------------------------------------------------------------

# One corner a session, in one of three roles:
#   project    openroad, routed DEF and the project's SDC at one speed grade:
#              mean clock arrivals and the block's own port slack
#   delivered  sta, hand-off netlist and SPEF with a delivered SDC alone
#   abstract   sta, the Liberty abstract in a one-instance top with the
#              delivered budgets and the top's lines for the divided clocks

set role   $::env(TIMING_ROLE)
set corner $::env(TIMING_CORNER)
set kit    $::env(FLOW_HOME)/platforms/asap7

proc env_or_empty {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

proc read_kit_libraries {} {
    global kit corner
    foreach vt {LVT SLVT} {
        foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                                SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$suffix
        }
    }
    read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every object query that finds nothing is kept, so that an SDC that names
# something absent fails here and not at the top
set unmatched {}
set queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells get_lib_pins}

proc watch_queries {} {
    foreach command $::queries {
        rename $command watched_$command
        proc $command {args} [string map [list QUERY $command] {
            set found [watched_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::unmatched "QUERY $args"
            }
            return $found
        }]
    }
}

proc unwatch_queries {} {
    foreach command $::queries {
        rename $command {}
        rename watched_$command $command
    }
}

# Asynchronous inputs without an input delay are accepted where the SDC
# bounds them with set_max_delay, as sign-off accepts them
proc bounded_inputs {sdc_file} {
    set file [open $sdc_file]
    set text [read $file]
    close $file
    set names {}
    foreach {match patterns} [regexp -all -inline {set_max_delay[^\n]*-from \[get_ports \{?([^\]\}]*)} $text] {
        foreach port [get_ports -quiet $patterns] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

proc check_constraints {{strict 1} {bounded {}}} {
    with_output_to_variable text { check_setup -verbose }
    set kept {}
    set accepted {}
    set reached {}
    set opened {}
    set spares {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (is|are) \d+ input ports? missing set_input_delay} $line]} {
            set section inputs
            continue
        }
        if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
            set section endpoints
            continue
        }
        if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?} $line]} {
            set section unclocked
            continue
        }
        # Spare flops have their clock pin on their group's tie cell, so they
        # are unclocked by design; any other unclocked pin is kept
        if {$section eq "unclocked" && [string match "  *" $line]} {
            set name [string trim $line]
            set tied 0
            set pin [get_pins -quiet $name]
            if {[llength $pin] && [string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
                foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                    if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
                        set tied 1
                    }
                }
            }
            if {$tied} {
                lappend spares $name
            } else {
                lappend kept "unclocked: $name"
            }
            continue
        }
        if {$section eq "inputs" && [string match "  *" $line]} {
            set name [string trim $line]
            if {$name in $bounded} {
                lappend accepted $name
            } else {
                lappend kept "missing set_input_delay: $name"
            }
            continue
        }
        # An endpoint that only those inputs reach, such as a reset synchronizer
        # bypassed in a scan mode, has their set_max_delay and nothing else
        if {$section eq "endpoints" && [string match "  *" $line]} {
            set name [string trim $line]
            set endpoint [get_pins -quiet $name]
            if {![llength $endpoint]} {
                set endpoint [get_ports -quiet $name]
            }
            set starts {}
            if {[llength $endpoint]} {
                set starts [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled]
            }
            set others 0
            foreach start $starts {
                if {[get_full_name $start] ni $bounded} {
                    incr others
                }
            }
            if {[llength $starts] && $others == 0} {
                lappend reached $name
            } else {
                lappend kept "unconstrained endpoint: $name"
            }
            continue
        }
        # The held enables that the delivered SDC sets to 0 at a clock gate
        if {[regexp {^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin (\S+)\.$} \
                 $line -> name] && [get_property [get_cells -of_objects [get_pins $name]] is_clock_gate]} {
            lappend opened $name
            continue
        }
        set section ""
        lappend kept $line
    }
    set text [string trim [join $kept \n]]
    if {[llength $accepted]} {
        puts "note check_setup: no input delay at [join $accepted {, }], bounded by set_max_delay"
    }
    if {[llength $reached]} {
        puts "note check_setup: [join $reached {, }] reached only from those inputs"
    }
    if {[llength $opened]} {
        puts "note check_setup: [llength $opened] clock gate enables held at 0 against a propagated 1"
    }
    if {[llength $spares]} {
        puts "note check_setup: [llength $spares] clock pins of spare flops tied low by their group's tie cell"
    }
    if {[llength $::unmatched]} {
        puts "FAIL names: [llength $::unmatched] queries match nothing"
        foreach query [lrange $::unmatched 0 19] {
            puts "    $query"
        }
        set ::failed 1
    } else {
        puts "PASS names: every query matches"
    }
    if {$text ne "" && $strict} {
        puts "FAIL check_setup:"
        puts $text
        set ::failed 1
    } elseif {$text ne ""} {
        puts "note check_setup, outside the compared ports:"
        puts $text
    } else {
        puts "PASS check_setup: clean"
    }
}

set failed 0

# ------------------------------------------------------------------------------
# Port slack table
# ------------------------------------------------------------------------------

# Uncertainty is set to zero, so that the table holds what the block itself
# requires and none of the margin that each level adds
set compared {rty_* trace_* rx_in_* tx_in_* rx_out_* tx_out_* div_sync}

proc write_ports {path prefix} {
    set_clock_uncertainty 0 [all_clocks]
    set file [open $path w]
    puts $file "# port setup_ps hold_ps"
    set count 0
    foreach pattern $::compared {
        foreach port [lsort [get_ports $pattern]] {
            set name [get_full_name $port]
            set pin [expr {$prefix eq "" ? $port : [get_pins $prefix/$name]}]
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            puts $file [format "%s %.2f %.2f" $name $setup $hold]
            incr count
        }
    }
    close $file
    puts "ports: $count written to $path"
}

# ------------------------------------------------------------------------------
# Project: the routed block as sign-off reads it
# ------------------------------------------------------------------------------

if {$role eq "project"} {
    set_thread_count [env_or_empty TIMING_THREADS]
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $kit/lef/fakeregfile_128x64.lef
    read_kit_libraries
    read_def $::env(TIMING_DEF)
    read_spef $::env(TIMING_SPEF)

    # The grade comes from the make rule alone, never from a caller's GRADE
    if {[env_or_empty TIMING_GRADE] eq ""} {
        error "handoff_timing: no TIMING_GRADE for the project's SDC"
    }
    set ::GRADE $::env(TIMING_GRADE)
    set ::clock_tree_built 1
    foreach sdc_file $::env(TIMING_SDC) {
        read_sdc $sdc_file
    }
    set_propagated_clock [all_clocks]

    # The SDC's loads were set after the parasitics, which leaves them timed
    # wrongly until the parasitics are read again
    read_spef $::env(TIMING_SPEF)

    set file [open $::env(TIMING_ARRIVALS) w]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set arrival [mean_clock_arrival $clock]
        puts $file [format "%-10s %.2f" $clock $arrival]
        puts [format "arrival: %-10s %.2f ps" $clock $arrival]
    }
    close $file

    if {[env_or_empty TIMING_PORTS] ne ""} {
        write_ports $::env(TIMING_PORTS) ""
    }

    # Clock gates held open
    # Each enable pin that the mode holds at 1 on a clock gate is listed. The
    # gate must keep another enable that is free, or the list would close it.
    set file [open $::env(TIMING_GATES) w]
    foreach cell [get_cells -hierarchical *] {
        if {![get_property $cell is_clock_gate]} {
            continue
        }
        set held {}
        set free {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[llength [get_property $pin clocks]]} {
                continue
            }
            switch [sta::pin_sim_logic_value $pin] {
                1 { lappend held [get_full_name $pin] }
                X { lappend free [get_full_name $pin] }
            }
        }
        if {[llength $held] && ![llength $free]} {
            error "handoff_timing: [get_full_name $cell] has no free enable beside [join $held {, }]"
        }
        foreach pin $held {
            puts $file $pin
            puts "gate: $pin held at 1"
        }
    }
    close $file
    exit
}

# ------------------------------------------------------------------------------
# Delivered: hand-off files and the kit's libraries only
# ------------------------------------------------------------------------------

if {$role eq "delivered"} {
    read_kit_libraries
    read_verilog $::env(TIMING_NETLIST)
    link_design flit_tracer
    read_spef $::env(TIMING_SPEF)

    watch_queries
    read_sdc $::env(TIMING_SDC)
    unwatch_queries
    check_constraints 1 [bounded_inputs $::env(TIMING_SDC)]
    puts [format "slack: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

    if {[env_or_empty TIMING_PORTS] ne ""} {
        write_ports $::env(TIMING_PORTS) ""
    }
    exit $failed
}

# ------------------------------------------------------------------------------
# Abstract: one instance in a top of its own
# ------------------------------------------------------------------------------

if {$role ne "abstract"} {
    error "handoff_timing: no role $role"
}

read_kit_libraries
read_liberty $::env(TIMING_LIBERTY)

# The top passes every port of the block straight to a port of its own name.
# Only the netlist's module header is read.
set names {}
set declarations {}
set file [open $::env(TIMING_NETLIST)]
set inside 0
while {[gets $file line] >= 0} {
    if {[regexp {^module flit_tracer\M} $line]} {
        set inside 1
    }
    if {!$inside} {
        continue
    }
    if {[regexp {^\s*(input|output)\M} $line]} {
        lappend declarations [string trim $line]
    } elseif {[llength $declarations]} {
        break
    }
}
close $file
foreach declaration $declarations {
    lappend names [string trimright [lindex $declaration end] ";"]
}

set top [file join $::env(TIMING_WORK) tracer_top.v]
set file [open $top w]
puts $file "module tracer_top ([join $names {, }]);"
foreach declaration $declarations {
    puts $file "  $declaration"
}
puts $file "  flit_tracer u_tracer ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
puts $file "endmodule"
close $file

read_verilog $top
link_design tracer_top

# Clocks, derates, drivers, loads and port budgets of the delivered SDC, which
# names the block's ports and so the top's. Its virtual clocks stand for the
# retry controller's and the debug hub's dividers.
#
# The abstract's clock-to-output arcs hold no derate, while its setup and hold
# arcs do, so the top must derate the cell as it derates its own. Only the
# derates that name no cell are taken, because the abstract hides the block's
# cells.
set file [open $::env(TIMING_SDC)]
set lines [split [read $file] \n]
close $file

watch_queries
foreach line $lines {
    if {[regexp {^(create_clock|set_driving_cell|set_load|set_input_delay|set_output_delay) } $line]
        || ([string match "set_timing_derate *" $line] && ![string match {*\[*} $line])} {
        eval $line
    }
}
set_propagated_clock [get_clocks {clk_adp pclk}]

set flit_tracer_instances u_tracer
source $::env(TIMING_TOP_SDC)
unwatch_queries
check_constraints 0

write_ports $::env(TIMING_PORTS) u_tracer
exit $failed
