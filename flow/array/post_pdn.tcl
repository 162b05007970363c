# After the array's grid: no V7 array thinner than a cut (flow/common/grid_vias.tcl)
source $::env(FLOW_COMMON)/grid_vias.tcl
puts "grid: [grid_remove_slim_vias {^via7_8_} 0.05] slim V7 arrays removed"
