# Kit views, corners and parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)/$level
set_thread_count $::env(FLOW_THREADS)

# Read the technology and cell layouts once per session
proc read_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
}

# Load the slow and fast corners with every macro's view in both
proc read_corners {} {
  global platform
  define_corners slow fast
  foreach corner {slow fast} letters {SS FF} {
    foreach lib $::env(FLOW_LIBS_$letters) {
      read_liberty -corner $corner $lib
    }
    foreach lib $::env(FLOW_MACRO_LIBS_$letters) {
      read_liberty -corner $corner $lib
    }
  }
}

# Estimate wires with the kit's correlated values
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_routing_layers -signal M2-$::env(FLOW_TOP_LAYER) -clock M4-$::env(FLOW_TOP_LAYER)
}

# Open a stage's database with its timing views
proc open_stage {odb} {
  read_corners
  read_db $odb
  set_parasitics
}
