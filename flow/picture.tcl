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
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
if {[info exists ::env(PICTURE_PNG)]} {
    save_image -width $width {*}$hidden $::env(PICTURE_PNG)
}

# Routing demand estimated from the placement
if {[info exists ::env(PICTURE_CONGESTION)]} {
    save_image -width $width {*}$hidden \
        -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] $::env(PICTURE_CONGESTION)
}

# Global-route congestion. A DEF keeps no global routes, so they are made
# again here with the flow's layers and adjustments; the picture is all that
# is kept of them.
if {[info exists ::env(PICTURE_ROUTING)]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    foreach {layer share} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    global_route -allow_congestion

    # The heat map fills only once the viewer has drawn the design, so a first
    # picture without it comes ahead of the table of gcells
    save_image -width $width {*}$hidden $::env(PICTURE_ROUTING)
    gui::dump_heatmap Routing [file rootname $::env(PICTURE_ROUTING)].csv
    save_image -width $width {*}$hidden \
        -display_option [list "Heat Maps/Routing Congestion" true] $::env(PICTURE_ROUTING)
}
