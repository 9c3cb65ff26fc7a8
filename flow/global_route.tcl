# Global route preparation

set_dont_use $::env(DONT_USE_CELLS)

# Set the reserve of each routing layer
# M2 and M3 keep the platform's quarter for the cells' pin access, and M4 a fifth for
# the SRAM pins in the bank channels. M5 to M7 hold no pins, and the smaller reserve
# there lets the crossbar's wires through the band under the bank row. Placement
# still sees the platform's values.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15

# Run the layout tool's own routing hook, where the tools give one
if {[info exists ::env(ROUTE_HOOK_TCL)] && $::env(ROUTE_HOOK_TCL) ne ""} {
    source $::env(ROUTE_HOOK_TCL)
}
