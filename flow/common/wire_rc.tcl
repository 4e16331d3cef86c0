source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets are routed on M5 (19 ohm/um), not the platform's 51 ohm/um estimate
set_wire_rc -clock -layer M5
