# ------------------------------------------------------------------------------
# handoff.tcl    Abstract LEF, one corner's parasitics or Liberty
# ------------------------------------------------------------------------------

source flow/setup.tcl

set handoff_dir  [setting_from_env HANDOFF_DIR build/handoff]
set handoff_view [setting_from_env HANDOFF_VIEW lef]
set final_db     $layout_dir/final.odb
file mkdir $handoff_dir

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole die, so the top
# routes nothing across it and reaches it only at its pins
if {$handoff_view eq "lef"} {
    read_db $final_db
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
    report_run handoff_lef
    exit
}

# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------

if {$handoff_view ni {spef lib}} {
    error "handoff: no view $handoff_view"
}
set tag [setting_from_env HANDOFF_CORNER ""]
set corner ""
foreach {name process} $timing_corners {
    if {$process eq $tag} {
        set corner $name
    }
}
if {$corner eq ""} {
    error "handoff: '$tag' is no corner of {$timing_corners}"
}
set spef_file $handoff_dir/${design_name}_$tag.spef

# One corner a session. With both loaded, the fast view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
set ::clock_tree_built 1
read_libraries [list $corner $tag]

set scenes [lmap scene [sta::scenes] {$scene name}]
if {[llength $scenes] != 1} {
    error "handoff: [llength $scenes] timing corners loaded ($scenes), the views need one"
}
foreach library [get_libs *] {
    set library_name [get_name $library]
    if {$library_name ne $macro_master && ![string match *_${tag}_* $library_name]} {
        error "handoff: $library_name is loaded in the $tag session"
    }
}
puts "corner: $tag alone, [llength [get_libs *]] libraries"

read_db $final_db
set_wire_values

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$handoff_view eq "spef"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    report_run handoff_spef_$tag
    exit
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# settings.tcl gives the layout's own grade as a default, so the grade of the
# model is taken from the make rule alone
if {![info exists ::env(HANDOFF_GRADE)] || $::env(HANDOFF_GRADE) eq ""} {
    error "handoff: no HANDOFF_GRADE for the timing model"
}
set ::GRADE $::env(HANDOFF_GRADE)

# The model is timed on the delivered SPEF as read back from its file, which
# moves a few arcs by about 0.1 ps against the extraction held in memory
read_spef $spef_file

set sdc_file [setting_from_env HANDOFF_SDC $handoff_dir/model/func.sdc]
read_constraints
if {[llength $::unmatched_constraints]} {
    error "handoff: queries in $sdc_file match nothing: $::unmatched_constraints"
}
set_propagated_clock [all_clocks]
puts [format "grade: %s, clk_adp %.1f ps" $::GRADE [get_property [get_clocks clk_adp] period]]

set lib_file [setting_from_env HANDOFF_LIB $handoff_dir/${design_name}_$tag.lib]
file mkdir [file dirname $lib_file]
write_timing_model -library_name ${design_name}_$tag -cell_name $design_name $lib_file
report_run handoff_lib_${tag}_$::GRADE
