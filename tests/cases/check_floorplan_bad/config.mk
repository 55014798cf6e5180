# Settings of the bad tile case, as in flow/fec_tile/config.mk
export TILE_MARGIN           = 1.08
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4
