# ------------------------------------------------------------------------------
# handoff.tcl    Abstract LEF, or one corner's parasitics and Liberty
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

# One corner a session. With both loaded, the fast view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
set tag $handoff_view
set corner ""
foreach {name process} $timing_corners {
    if {$process eq $tag} {
        set corner $name
    }
}
if {$corner eq ""} {
    error "handoff: $tag is no corner of {$timing_corners}"
}

set ::clock_tree_built 1
read_libraries [list $corner $tag]
read_db $final_db
set_wire_values

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set spef_file $handoff_dir/${design_name}_$tag.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

set sdc_file [setting_from_env HANDOFF_SDC $handoff_dir/model/func.sdc]
read_constraints
if {[llength $::unmatched_constraints]} {
    error "handoff: queries in $sdc_file match nothing: $::unmatched_constraints"
}
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design_name}_$tag -cell_name $design_name \
    $handoff_dir/${design_name}_$tag.lib
report_run handoff_$tag
