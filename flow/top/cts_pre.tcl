# scan chains, stitched by placement before the tree so that repair sees them
source $::env(FLOW_TOP)/scan_stitch.tcl
source $::env(FLOW_COMMON)/port_buffers.tcl
