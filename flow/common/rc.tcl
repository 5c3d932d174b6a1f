# Layer parasitics for every stage of the flow (LAYER_PARASITICS_FILE).
# The platform's values stand, with two changes:
# - clock nets are estimated on M5 (19 mohm/um) in place of the platform's
#   mean of 51 mohm/um, since the tree is routed on M4 and above;
# - M8 and M9, which the platform leaves without resistance, take the
#   extraction rules' 8.4 and 8.9 mohm/um, without which the flow's power-grid
#   analysis stops (PSM-0021) on the top's mesh.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
