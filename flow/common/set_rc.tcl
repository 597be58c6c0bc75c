source $::env(PLATFORM_DIR)/setRC.tcl

# the tree runs on M5, not at the platform's 51 ohm/um clock estimate
set_wire_rc -clock -layer M5
