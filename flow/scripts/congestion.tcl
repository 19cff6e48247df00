read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source flow/$::env(LEVEL)/setup.tcl

# the router's own estimate of demand over capacity, drawn as a heat map
set_routing_layers -signal $signal_layers
global_route -allow_congestion
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(IMAGE)
