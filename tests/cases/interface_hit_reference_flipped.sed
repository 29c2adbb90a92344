# a hit returns its candidate reference with bit 0 inverted
s/^      reference <= lane_reference\[p\];/      reference <= lane_reference[p] ^ {31'd0, lane_hit[p]};/
