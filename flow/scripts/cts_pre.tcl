# Clock wires on M5, whose resistance the platform's estimate overstates
set_wire_rc -clock -layer M5
