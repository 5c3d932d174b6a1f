source $::env(PLATFORM_DIR)/fastroute.tcl
source flow/spu_top/grt_layers.tcl
