# Pictures of a stage: the layout, and with CONGESTION_FILE set the global routing congestion map

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Top straps hide the cells, so the picture shows the layers up to M7. Cells are drawn only where they
# span a pixel, so a placed design needs about 1,600 pixels across.
set hidden {}
foreach layer {V7 M8 V8 M9 V9 Pad} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
lappend hidden -display_option [list "Instances/Physical/*" false]
lappend hidden -display_option [list "Nets/Power" false] -display_option [list "Nets/Ground" false]
save_image -width $::env(IMAGE_WIDTH) {*}$hidden $::env(IMAGE_FILE)

if {[info exists ::env(CONGESTION_FILE)]} {
  # The wire values need the units of a library, and the macros' views are the smallest.
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
  }
  source $platform/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion
  gui::set_heatmap Routing rebuild
  set options [list -display_option {"Layers/*" false} -display_option {"Heat Maps/Routing Congestion" true}]
  save_image -width $::env(CONGESTION_WIDTH) {*}$options $::env(CONGESTION_FILE)
}
