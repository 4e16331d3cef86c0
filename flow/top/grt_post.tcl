# the detailed router takes the block's layer range, M2 to M7
narrow_route_layers
