# Global routing capacity: the input band behind the 521 south pins is the densest part of the
# tile, and the platform's 25% derating leaves it a few tracks short. The placer reads the same
# setting, so it changes only here.
set_global_routing_layer_adjustment M2-M5 0.10
