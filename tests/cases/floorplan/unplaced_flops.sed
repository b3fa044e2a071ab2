# drops every plain flop from a floorplan DEF, so that the netlist no longer fills the core to its starting utilization
# input: floorplan
# expect: utilization of the core
/^COMPONENTS/,/^END COMPONENTS/{/ sg13g2_dfrbpq_1 ;$/d}
