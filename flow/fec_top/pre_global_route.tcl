# Global routing capacity: about 2,050 deinterleave wires cross the middle of the tile row on M4 and M6 in the
# south band and on M6 over the tiles. Straight runs with few vias need little of the platform's 25% reserve,
# and the tile routed clean with 10%. The placer reads the same setting, so it changes only here.
set_global_routing_layer_adjustment M2-M7 0.10
