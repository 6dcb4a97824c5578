# the tree is routed on M5 and M6, far below the platform's estimate of 51 ohm/um
set_wire_rc -clock -layer M5
