# Floorplan: outline, macros and pins
source $::env(FLOW_DIR)/setup.tcl
read_views
read_corners

# Read the netlist
read_verilog $build/1_synth.v
link_design $level

# Set the outline from the level's plan
source $::env(FLOW_DIR)/levels/$level.tcl
set margin $::env(FLOW_CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the macros and pins of the level
place_level_macros
place_level_pins

write_db $build/2_1_floorplan.odb
