# M6 AND M7 OVER THE TILES
# Over a tile the top has only M6 and M7. With the platform's 25% taken from them, crossings of the
# tiles went round through the margins on M2 to M5 (net16644: 284 um between its pins, 507 um routed)
# and broke the slew limit, so these two layers keep all their tracks.
set_global_routing_layer_adjustment M6-M7 0
