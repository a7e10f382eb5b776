# Global-route capacity
# Metal2 keeps a share for pin access. Larger shares (0.65 on Metal2, 0.50 on
# Metal3, 0.15 above) left 7,000 tracks of overflow after 30 passes, and 0.20
# on Metal3 left about 80 at the mouth of the north-east channel after the
# tree; these shares reach none (run 012).
# Holding back 0.45 of Metal2 and none of Metal4 and Metal5 also routes with
# no overflow and cut the router's first-pass violations by 15% (run 015);
# run 013's remaining violations were two thirds Metal2 shorts and spacing.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
