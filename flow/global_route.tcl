# Global route preparation

set_dont_use $::env(DONT_USE_CELLS)

# Run the layout tool's own routing hook, where the tools give one
if {[info exists ::env(ROUTE_HOOK_TCL)] && $::env(ROUTE_HOOK_TCL) ne ""} {
    source $::env(ROUTE_HOOK_TCL)
}
