# A further try of a stage's detailed route of its changed nets, in a
# session of its own (flow/common/route_changed.tcl): STAGE_INPUT is the
# stage's reroute.odb, written before its first try, and the nets of every
# pin in reroute_pins.txt lose their wires before the route. REROUTE_OUTPUT
# names the database that the stage writes.
source flow/common/open.tcl
set_routing_layers -clock $::env(CLOCK_LAYERS)
source flow/common/route_changed.tcl

route_unwire_named
if {[route_changed $::env(REROUTE_OUTPUT)]} {
  route_result
}
