# Routing capacity on M5

# M5 carries the spine's loop wires, and its overflow at the platform's 25%
# reduction sat in the spine alone (run 06). Above the cells' pin layers the
# reduction only reserves room for vias up to M6 and M7, so M5 keeps 90% of
# its tracks here.
set_global_routing_layer_adjustment M5 0.10
