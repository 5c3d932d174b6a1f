# Layer parasitics of the top (LAYER_PARASITICS_FILE)
source flow/common/rc.tcl

# clock nets
# Clock nets that reach no register clock pin are routed on
# CLOCK_ROUTING_LAYERS. On M4 and M5 the global router took them around the
# spine's buses, up to twice their length, and slowed the gate branches
# 40 ps more than the register tree. The tree is estimated with the mean
# resistance and capacitance per um that those routes gave, via stacks and
# detours included.
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RESISTANCE) -capacitance $::env(CLOCK_WIRE_CAPACITANCE)
