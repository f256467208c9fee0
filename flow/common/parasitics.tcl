source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated on M5 (19 ohm/um) because the trees are routed on M4 and M5, and the
# platform's 51 ohm/um would make the tree builder size for much longer wire delays.
set_wire_rc -clock -layer M5
