# Buffers added by port buffering and repair come without supply connections.
global_connect
