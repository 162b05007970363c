# Before the array's final report: M8 and M9 carry the grid's top straps but
# have no resistance in the platform, which stops the report's IR analysis
# (PSM-0021). These are the extraction rules' values, as in flow/array/ir.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
