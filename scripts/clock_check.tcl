# ------------------------------------------------------------------------------
# clock_check.tcl    Clock tree skew, insertion, crossing and slew limits
# ------------------------------------------------------------------------------

# Limits (ps)
set skew_limit      80
set crossing_limit  80
set insertion_limit {clk_adp 350 clk_h 420 clk_q 420}
set domains         {clk_adp clk_h clk_q pclk}
set crossings       {{clk_adp clk_h} {clk_h clk_q}}

# Settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set speed_grade [setting GRADE ""]
set corner      [setting CLOCK_CORNER slow]
set mode        [setting CLOCK_MODE func]
set def         [setting CLOCK_DEF build/layout/final.def]
set sdc         [setting CLOCK_SDC constraints/$mode.sdc]
set given_spef  [setting CLOCK_SPEF ""]
set out         [setting CLOCK_OUT build/own/$speed_grade/clock]
set macros      [setting CLOCK_MACROS fakeregfile_128x64]
set platform    $::env(FLOW_HOME)/platforms/asap7

# The SDC reads the grade from GRADE as well, and every line names it
if {$speed_grade eq ""} {
  puts [format "FAIL %-4s %-5s %-6s no speed grade: GRADE is not set" - $mode $corner]
  exit 1
}
set ::GRADE $speed_grade
file mkdir $out $out/lib

set failed 0
set report [open $out/${mode}_$corner.rpt w]

proc figure {name value limit where {unit ps}} {
  global speed_grade mode corner failed report
  set verdict PASS
  if {$limit ne "none" && $value > $limit} {
    set verdict FAIL
    set failed 1
  }
  set line [format "%-4s %-4s %-5s %-6s %-28s %8.1f %-3s limit %4s  %s" \
              $verdict $speed_grade $mode $corner $name $value $unit $limit $where]
  puts $line
  puts $report $line
}

proc unreadable {what message} {
  global speed_grade mode corner
  puts [format "FAIL %-4s %-5s %-6s could not read %s: %s" $speed_grade $mode $corner $what $message]
  exit 1
}

# ------------------------------------------------------------------------------
# Layout and libraries
# ------------------------------------------------------------------------------

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} { unreadable $lef $message }
}
if {[catch {read_def $def} message]} { unreadable $def $message }

# The kit's clock gates give CLK to GCLK a falling-only arc under the condition
# ENA or SE, which disables the default arc once either is held at 1 (scan
# shift). A run-time copy without that condition keeps the rising edge.
set tag [dict get {slow SS fast FF} $corner]
set libs {}
foreach flavour {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$date.lib.gz
  }
  set seq $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  set copy $out/lib/[file tail $seq]
  if {[catch {
    set file [open $seq]
    set text [read $file]
    close $file
    regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
  } message]} { unreadable $seq $message }
  lappend libs $copy
}

# Macros have a typical view only, so they are timed with it at both corners
foreach macro $macros {
  lappend libs $platform/lib/NLDM/$macro.lib
}
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { unreadable $lib $message }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Clock-path slew limits are recorded as the SDC sets them
set clock_slew_limit [dict create]
rename set_max_transition sdc_max_transition
proc set_max_transition {args} {
  global clock_slew_limit
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -glob $args -*]
    set limit [lindex $values 0]
    foreach clock [get_clocks [lindex $values end]] {
      set name [get_name $clock]
      if {![dict exists $clock_slew_limit $name] || $limit < [dict get $clock_slew_limit $name]} {
        dict set clock_slew_limit $name $limit
      }
    }
  }
  sdc_max_transition {*}$args
}
if {[catch {read_sdc $sdc} message]} { unreadable $sdc $message }
set_propagated_clock [all_clocks]

# Arrivals are compared without the 5% derates, which model variation between
# paths and are not part of the tree's own skew or insertion.
unset_timing_derate

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# ASAP7 has one rule set, so both corners read the same parasitics. Sign-off's
# SPEF is read where it is newer than the DEF, else the layout is extracted
# once into the output folder. The technology LEF has no via resistance, so the
# cuts take the platform's RC settings first.
set extracted $out/extracted.spef
if {[setting CLOCK_ESTIMATE 0]} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "note: $speed_grade $mode $corner parasitics estimated from placement, for trials before routing"
  set spef ""
} elseif {$given_spef ne "" && [file exists $given_spef] && [file mtime $given_spef] >= [file mtime $def]} {
  set spef $given_spef
} elseif {[file exists $extracted] && [file mtime $extracted] >= [file mtime $def]} {
  set spef $extracted
} else {
  set tech [ord::get_db_tech]
  set file [open $platform/setRC.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohm]} {
      [$tech findLayer $cut] setResistance [expr {$kilohm * 1000.0}]
    }
  }
  close $file
  define_process_corner -ext_model_index 0 rules
  if {[catch {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $extracted
  } message]} { unreadable "parasitics of $def" $message }
  set spef $extracted
}
if {$spef ne ""} {
  puts "note: $speed_grade $mode $corner parasitics from $spef"
  set file [open $spef]
  set header [read $file 4096]
  close $file
  if {[regexp {\*DIVIDER\s+(\S)} $header -> divider] && $divider ne "/"} {
    sta::set_path_divider $divider
  }
  if {[catch {read_spef $spef} message]} { unreadable $spef $message }
}

# ------------------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------------------

set arrival [dict create]
set members [dict create]
set pin_clocks [dict create]
set macro_pins [dict create]
set unclocked {}
set spare_clocks {}
set no_edge {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    dict set macro_pins $name 1
    continue
  }
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} {
    # A spare flop's clock pin is on its group's tie cell by design
    set tied 0
    if {[string match spare_* [$inst getName]]} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
          set tied 1
        }
      }
    }
    if {$tied} {
      lappend spare_clocks $name
    } else {
      lappend unclocked $name
    }
    continue
  }
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e12} {
    lappend no_edge $name
    continue
  }
  dict set arrival $name $time
  foreach clock $clocks {
    dict lappend members [get_name $clock] $name
    dict lappend pin_clocks $name [get_name $clock]
  }
}
figure "unclocked registers" [llength $unclocked] 0 [lindex $unclocked 0] pins
if {[llength $spare_clocks]} {
  puts "note: $speed_grade $mode $corner [llength $spare_clocks] clock pins of spare flops tied low by their group's tie cell"
}
figure "registers without rise" [llength $no_edge] 0 [lindex $no_edge 0] pins
foreach name [concat $unclocked $no_edge] {
  puts $report "  $name"
}

# ------------------------------------------------------------------------------
# Skew and insertion per domain
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
  foreach domain $domains {
    if {![dict exists $members $domain]} {
      unreadable "registers of $domain" "none clocked in mode $mode"
    }
    set sorted [lsort -real -index 1 [lmap name [dict get $members $domain] {
      list $name [dict get $arrival $name]
    }]]
    lassign [lindex $sorted 0] early_pin early
    lassign [lindex $sorted end] late_pin late
    figure "skew $domain" [expr {$late - $early}] $skew_limit "$early_pin .. $late_pin"
    if {[dict exists $insertion_limit $domain]} {
      figure "insertion $domain" $late [dict get $insertion_limit $domain] $late_pin
    }
  }
}

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Launch registers are found in the fan-in of each endpoint that a path from the
# other clock reaches, so every launch and capture pair is compared. Macros are
# clocked early on purpose and are counted apart. The figure is the largest
# difference of the two arrivals in either direction, and the worst pair's
# launch arrival less its capture arrival is printed with its sign.
if {$mode eq "func"} {
  foreach pair $crossings {
    lassign $pair launch capture
    set worst 0
    set signed 0
    set where ""
    set count 0
    set macro_count 0
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint]
    foreach end $ends {
      set capture_inst [get_cells -of_objects [$end pin]]
      set capture_pin ""
      foreach clock_pin [get_pins -of_objects $capture_inst -filter "direction == input"] {
        if {[dict exists $arrival [get_full_name $clock_pin]]} {
          set capture_pin [get_full_name $clock_pin]
        }
      }
      if {$capture_pin eq "" || $capture ni [dict get $pin_clocks $capture_pin]} {
        continue
      }
      foreach start [get_fanin -to [$end pin] -startpoints_only -flat] {
        set launch_pin [get_full_name $start]
        if {[dict exists $macro_pins $launch_pin]} {
          incr macro_count
          continue
        }
        if {![dict exists $pin_clocks $launch_pin] || $launch ni [dict get $pin_clocks $launch_pin]} {
          continue
        }
        incr count
        set difference [expr {[dict get $arrival $launch_pin] - [dict get $arrival $capture_pin]}]
        if {abs($difference) > $worst} {
          set worst [expr {abs($difference)}]
          set signed $difference
          set where "$launch_pin > $capture_pin"
        }
      }
    }
    if {$count + $macro_count == 0} {
      unreadable "crossing $launch to $capture" "no register pair found"
    }
    figure "crossing $launch>$capture" $worst $crossing_limit \
        [format "%d register pairs, %d from macros left out, worst launch less capture %+.1f ps at %s" \
           $count $macro_count $signed $where]
  }
}

# ------------------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------------------

set worst [dict create]
set over 0
foreach net [sta::find_all_clk_nets] {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    unreadable "clock net [$net getName]" "not found in the timer"
  }
  foreach pin [get_pins -of_objects $sta_net] {
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slew [get_full_name $pin]]
      }
      if {[dict exists $clock_slew_limit $name] && $slew > [dict get $clock_slew_limit $name]} {
        incr over
        puts $report "  slew [format %.1f $slew] ps over [dict get $clock_slew_limit $name] ps at [get_full_name $pin] ($name)"
      }
    }
  }
}
if {[dict size $worst] == 0} {
  unreadable "clock nets" "none found"
}
foreach name [lsort [dict keys $worst]] {
  lassign [dict get $worst $name] slew pin
  set limit none
  if {[dict exists $clock_slew_limit $name]} {
    set limit [dict get $clock_slew_limit $name]
  }
  figure "slew $name" $slew $limit $pin
}
if {$over > 0} {
  puts "     $speed_grade $mode $corner: $over clock pins over the slew limit, listed in $out/${mode}_$corner.rpt"
}

close $report
exit $failed
