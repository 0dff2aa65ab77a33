# ------------------------------------------------------------------------------
# picture.tcl    Layout and congestion pictures of a stage DEF
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

# The supply grid would hide the cells
set hidden {}
foreach control {Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $control false]
}
save_image -width 1400 {*}$hidden $::env(PICTURE_PNG)

# Routing demand estimated from the placement
if {[info exists ::env(PICTURE_CONGESTION)]} {
    lappend hidden -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true]
    save_image -width 1400 {*}$hidden $::env(PICTURE_CONGESTION)
}
