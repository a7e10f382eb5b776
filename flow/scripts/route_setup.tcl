# Signal layers for the placer's congestion estimate
# The detailed adjustments come only at global routing, because the placer
# reads them too and inflates cells against them.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.05
