# Cluster global routing layers

# Leave more of the upper layers to signals
# The first global route used a quarter of the resources and still overflowed on M6 above one north deskew
# buffer, where the band's straps take tracks, so the upper layers keep only a small reserve.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
