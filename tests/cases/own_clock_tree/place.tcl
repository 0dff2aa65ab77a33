# ------------------------------------------------------------------------------
# place.tcl    Places and routes the small clock-tree case
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set case [file dirname [info script]]
set out $::env(CASE_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach flavour {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_$date.lib*]
  }
}
read_verilog $case/clock_tree.v
link_design clock_tree

initialize_floorplan -die_area {0 0 16 16} -core_area {2.16 2.16 13.84 13.84} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# No clock tree is built, so the hand-made delay chain and weak root stay
read_sdc $case/func.sdc
source $platform/setRC.tcl
global_placement -density 0.5
detailed_placement

set_routing_layers -signal M2-M7 -clock M2-M7
global_route
detailed_route -droute_end_iter 10
write_def $out/clock_tree.def
