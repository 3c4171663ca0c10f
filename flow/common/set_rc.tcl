source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed from M4 up, mostly on M5, so estimate them with M5 instead of the platform's
# 51 ohm/um clock wire, which doubles the estimated insertion delay.
set_wire_rc -clock -layer M5
