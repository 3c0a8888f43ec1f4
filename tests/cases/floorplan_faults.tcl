set_routing_layers -signal Metal2-TopMetal2
place_pins -hor_layers Metal3 -ver_layers {Metal2 TopMetal1}
