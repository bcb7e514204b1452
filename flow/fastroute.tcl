# Global-route capacity by layer: the platform's 25% reserve everywhere but M6
#
# M6 is the only horizontal signal layer over the 84 um data macros, where M1 to M4 are blocked. On the closure
# RTL, with its 6,220 hold buffers and 1,769 leaf delay buffers, r23's global route ended with an overflow of 4
# on M6 in a column over bank 2's data macro (x = 278 to 281 um), the macro that 790 of its 1,121 free M6 tracks
# already cross (reports/m6_tracks.txt). M6 keeps a 15% reserve there and everywhere.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
