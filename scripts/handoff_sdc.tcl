# ------------------------------------------------------------------------------
# handoff_sdc.tcl    Standalone SDC of one mode and corner
# ------------------------------------------------------------------------------

# tclsh scripts/handoff_sdc.tcl MODE CORNER GRADE ARRIVALS GATES OUT SOURCES LAYOUT COMMIT SDC...
#
# Runs the mode's SDC at the speed grade with every SDC command recorded
# instead of executed, and writes the record as plain commands beside the
# comments that stand above them. Variables, loops and the sign-off helper are
# resolved on the way: the grade's periods and the bounds derived from them
# become numbers, at_mean_arrival becomes '-clock CLOCK', and the clock's mean
# arrival at the routed block's registers is added to each input delay and
# taken from each output delay, which is what the helper's reference pin does.
# SOURCES receives every project file that was read.

lassign $argv mode corner grade arrival_file gate_file out_file sources_file source_build commit
set sdc_files [lrange $argv 9 end]
set helper /opt/signoff/sdc.tcl
set generator [file normalize [info script]]

# The Tcl variable comes ahead of the environment in clocks.sdc, so a GRADE
# left in the caller's environment cannot change the file
set ::GRADE $grade
set read_files {}

set file [open $arrival_file]
set arrival [string trim [read $file]]
close $file

set file [open $gate_file]
set held_pins [string trim [read $file]]
close $file

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner

# ------------------------------------------------------------------------------
# Object queries
# ------------------------------------------------------------------------------

# A query returns a token that stands for its own text, so that the written
# command names the same objects as the source did
set token_count 0

proc query {name args} {
    global token_count tokens
    incr token_count
    set tokens($token_count) [linsert $args 0 $name]
    return "\x01$token_count"
}

foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
              all_inputs all_outputs all_clocks all_registers} {
    proc $name {args} "query $name {*}\$args"
}

proc is_token {word} {
    regexp {^\x01\d+$} $word
}

proc word_text {word} {
    global tokens
    if {[is_token $word]} {
        set query $tokens([string range $word 1 end])
        if {[lindex $query 0] eq "get_clocks"} {
            set query [lmap part $query {with_twins $part}]
        }
        set text [lmap part $query {word_text $part}]
        return "\[[join $text]\]"
    }
    if {[string first \x01 $word] >= 0} {
        error "handoff_sdc: a collection is combined with something else ($word), which has no plain form"
    }
    if {[llength $word] > 1} {
        return [list [join $word]]
    }
    return [list $word]
}

# ------------------------------------------------------------------------------
# Sign-off helper
# ------------------------------------------------------------------------------

proc clock_arrival {clock} {
    global arrival corner
    if {[is_token $clock]} {
        set clock [lindex $::tokens([string range $clock 1 end]) end]
    }
    if {![dict exists $arrival $clock]} {
        error "handoff_sdc: no mean arrival of $clock at $corner"
    }
    return [dict get $arrival $clock]
}

proc at_mean_arrival {clock} {
    clock_arrival $clock
    return [list -clock $clock -mean_arrival $clock]
}

proc mean_clock_arrival {clock {ignored ""}} {
    return [clock_arrival $clock]
}

rename source tcl_source

proc source {path} {
    global helper read_files
    set full [file normalize $path]
    if {$full eq $helper} {
        return
    }
    if {![string match [pwd]/* $full]} {
        error "handoff_sdc: $path lies outside the project"
    }
    set relative [string range $full [string length [pwd]/] end]
    if {$relative ni $read_files} {
        lappend read_files $relative
    }
    uplevel #0 [list tcl_source $path]
}

# ------------------------------------------------------------------------------
# Recorded commands
# ------------------------------------------------------------------------------

set output {}
array set emitted {}

# Comment lines and single blank lines of the source between the last command
# written from that file and this one
proc comments_before {path line} {
    global emitted lines
    set path [file normalize $path]
    if {![info exists lines($path)]} {
        set file [open $path]
        set lines($path) [split [read $file] \n]
        close $file
        # The source's banner is left behind
        set first 0
        if {[string match "# ---*" [lindex $lines($path) 0]]} {
            while {[string trim [lindex $lines($path) $first]] ne ""} {
                incr first
            }
        }
        set emitted($path) $first
    }
    # The comment above the grade's selection describes a choice that the
    # written file no longer makes, so it is left behind with that code
    set block {}
    set paragraph 0
    set in_comment 0
    for {set index $emitted($path)} {$index < $line - 1} {incr index} {
        set text [string trimright [lindex $lines($path) $index]]
        if {[string match "#*" [string trimleft $text]]} {
            if {!$in_comment} {
                set paragraph [llength $block]
            }
            set in_comment 1
            lappend block [string trimleft $text]
            continue
        }
        if {$text ne "" && $in_comment && [regexp -nocase {grade|env\(} $text]} {
            set block [lrange $block 0 $paragraph-1]
        }
        set in_comment 0
        if {$text eq "" && [llength $block] && [lindex $block end] ne ""} {
            lappend block ""
        }
    }
    if {$line - 1 > $emitted($path)} {
        set emitted($path) [expr {$line - 1}]
    }
    while {[llength $block] && [lindex $block end] eq ""} {
        set block [lrange $block 0 end-1]
    }
    if {[string match "# ---*" [lindex $block end]]} {
        lappend block ""
    }
    return $block
}

proc caller_location {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file] && [file normalize [dict get $frame file]] ne $::generator} {
            return [list [file normalize [dict get $frame file]] [dict get $frame line]]
        }
    }
    error "handoff_sdc: a command outside every SDC file"
}

# The delay of set_input_delay or set_output_delay against the helper's mean
# arrival: later by it at an input, earlier by it at an output. The number
# then counts from the clock's edge at the block's clk_adp pin, so it is
# marked -source_latency_included. Without it a timer adds a divided clock's
# insertion up to its gate a second time (100 ps at SS for clk_h).
proc resolve_delay {command words} {
    set index [lsearch -exact $words -mean_arrival]
    if {$index < 0} {
        return $words
    }
    set shift [clock_arrival [lindex $words $index+1]]
    set words [lreplace $words $index $index+1]
    if {$command eq "set_output_delay"} {
        set shift [expr {-$shift}]
    }
    set valued {-clock -reference_pin}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in $valued} {
            incr index
        } elseif {![string match -* $word]} {
            set delay [format %.1f [expr {[lindex $words $index] + $shift}]]
            return [linsert [lreplace $words $index $index $delay] $index -source_latency_included]
        }
    }
    error "handoff_sdc: $command without a delay"
}

proc record {command args} {
    global output
    lassign [caller_location] path line
    set block [comments_before $path $line]
    if {[llength $block]} {
        lappend output "" {*}$block
    }
    if {$command in {set_input_delay set_output_delay}} {
        set args [resolve_delay $command $args]
    }
    lappend output [list \x02 $command $args]
}

foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                 set_clock_transition set_propagated_clock set_clock_groups set_clock_gating_check
                 set_timing_derate set_driving_cell set_input_transition set_load set_input_delay
                 set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
                 set_case_analysis set_disable_timing set_disable_inferred_clock_gating
                 set_max_transition set_max_capacitance set_max_fanout set_logic_zero set_logic_one
                 set_ideal_network set_sense set_data_check group_path} {
    proc $command {args} "record $command {*}\$args"
}

# Anything else that an SDC might call on the timer has no plain form here
proc unknown {args} {
    error "handoff_sdc: [lindex $args 0] has no standalone form"
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

foreach sdc_file $sdc_files {
    source $sdc_file
}

# ------------------------------------------------------------------------------
# Clocks of the standalone file
# ------------------------------------------------------------------------------

proc option_value {words option} {
    set index [lsearch -exact $words $option]
    if {$index < 0} {
        return ""
    }
    return [lindex $words $index+1]
}

proc is_command {item} {
    expr {[string index $item 0] eq "\x02"}
}

set defined {}
foreach item $output {
    if {[is_command $item] && [lindex $item 1] in {create_clock create_generated_clock}} {
        dict set defined [option_value [lindex $item 2] -name] [lrange $item 1 2]
    }
}

# Rise, fall and period of a clock made with -edges from a master clock
proc clock_waveform {clock} {
    global defined
    lassign [dict get $defined $clock] command words
    if {$command eq "create_clock"} {
        set period [option_value $words -period]
        set waveform [option_value $words -waveform]
        if {$waveform eq ""} {
            set waveform [list 0.0 [expr {$period / 2.0}]]
        }
        return [list {*}$waveform $period]
    }
    set edges [option_value $words -edges]
    set master [option_value $words -master_clock]
    if {[llength $edges] != 3 || $master eq ""} {
        error "handoff_sdc: $clock is not made with -edges and -master_clock"
    }
    lassign [clock_waveform $master] rise fall period
    set times [lmap edge $edges {
        expr {($edge - 1) / 2 * $period + ($edge % 2 ? $rise : $fall)}
    }]
    lassign $times first second third
    return [list $first $second [expr {$third - $first}]]
}

set twins {}
set additions {}

# A port budget against a divided clock is launched or captured outside, by
# the top's own divider. It is given a virtual clock of the same waveform, so
# that the timer credits no clock reconvergence along the block's own path up
# to its divider gate, which the outside never shares.
foreach item $output {
    if {![is_command $item] || [lindex $item 1] ni {set_input_delay set_output_delay}} {
        continue
    }
    set clock [option_value [lindex $item 2] -clock]
    if {[dict exists $twins $clock] || [lindex [dict get $defined $clock] 0] ne "create_generated_clock"} {
        continue
    }
    lassign [clock_waveform $clock] rise fall period
    set twin ${clock}_io
    dict set twins $clock $twin
    dict lappend additions $clock "" "# Outside copy of $clock for the port budgets" \
        [format "create_clock -name %s -period %.1f -waveform {%.2f %.2f}" $twin $period $rise $fall]
}

# A get_clocks that names a divided clock names its virtual copy as well
proc with_twins {word} {
    global twins
    if {[string match -* $word]} {
        return $word
    }
    set names {}
    foreach name $word {
        lappend names $name
        if {[dict exists $twins $name]} {
            lappend names [dict get $twins $name]
        }
    }
    if {[llength $names] == [llength $word]} {
        return $word
    }
    return $names
}

# A clock gate whose enable or test enable is held at 1 passes no rising edge
# in OpenSTA, which leaves its registers untimed. That pin is held at 0 at the
# gate instead, so that the gate passes the clock on its free enable as it does
# in the mode, and the clock path keeps its reconvergence credit.
set last_case -1
for {set index 0} {$index < [llength $output]} {incr index} {
    set item [lindex $output $index]
    if {[is_command $item] && [lindex $item 1] eq "set_case_analysis"} {
        set last_case $index
    }
}
if {[llength $held_pins]} {
    set held_lines [list "" "# Clock gates held open" "set_case_analysis 0 \[get_pins {"]
    foreach pin [lsort $held_pins] {
        lappend held_lines "    $pin"
    }
    lappend held_lines "}\]"
    set output [linsert $output [expr {$last_case + 1}] {*}$held_lines]
}

set written {}
foreach item $output {
    if {![is_command $item]} {
        lappend written $item
        continue
    }
    lassign $item -> command words
    if {$command in {set_input_delay set_output_delay}} {
        set index [lsearch -exact $words -clock]
        set clock [lindex $words $index+1]
        if {[dict exists $twins $clock]} {
            lset words $index+1 [dict get $twins $clock]
        }
    }
    lappend written [join [concat $command [lmap word $words {word_text $word}]]]
    if {$command in {create_clock create_generated_clock}} {
        set name [option_value $words -name]
        if {[dict exists $additions $name]} {
            lappend written {*}[dict get $additions $name]
        }
    }
}

set header {}
lappend header "# [string repeat - 78]"
set title [format "%-16s Mode %s at %s, grade %s, budgets resolved" \
               [file tail [regsub {\.part$} $out_file ""]] $mode $corner $grade]
lappend header "# $title" "# [string repeat - 78]" ""
lappend header "# Generated by scripts/handoff_sdc.tcl from [join $read_files {, }]"
lappend header "# (commit $commit) on the routed block of $source_build. Do not edit."
lappend header "#"
if {[dict exists $defined clk_adp]} {
    set adp_period [lindex [clock_waveform clk_adp] 2]
    lappend header "# Speed grade $grade: clk_adp [format %.1f $adp_period] ps. Its divided clocks, and every"
    lappend header "# bound that the project derives from the period, are written as numbers."
} else {
    lappend header "# Speed grade $grade. This mode has no clock of the grade, so the file is"
    lappend header "# the same at every grade."
}
lappend header "#"
lappend header "# Times are in ps and loads in fF, the units of the kit's Liberty. Each port"
lappend header "# budget counts from the mean clock arrival at the block's registers at $corner,"
lappend header "# which is added to the input delays and taken from the output delays. These"
lappend header "# delays count from the clock edge at the block's clock pin and so carry"
lappend header "# -source_latency_included. The mean arrivals are:"
lappend header "#"
dict for {clock value} $arrival {
    lappend header [format "#     %-10s %8.1f ps" $clock $value]
}
if {[dict size $twins]} {
    lappend header "#"
    lappend header "# The budgets against [join [dict keys $twins] { and }] count from virtual clocks of the same"
    lappend header "# waveform ([join [dict values $twins] {, }]), which stand for the top's own dividers."
}
if {[llength $held_pins]} {
    lappend header "#"
    lappend header "# This mode holds [llength $held_pins] clock gates open. Their held enables are set to 0 at"
    lappend header "# the gate, against the propagated 1, so that OpenSTA passes their clocks."
}
lappend header "#"
lappend header "# Valid at $corner only, with flit_tracer_$corner.spef."

lappend written "" "# The trees are built, so every clock is propagated" "set_propagated_clock \[all_clocks\]"

set file [open $out_file w]
puts $file [join [concat $header $written] \n]
close $file

set file [open $sources_file w]
puts $file [join $read_files \n]
close $file
