# Before detailed routing: signal layers back to M2 to M7

source [file join $::env(ENGINE_ROOT) flow fri_engine routing_layers.tcl]
routing_layers_detailed
