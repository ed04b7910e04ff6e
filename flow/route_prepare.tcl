# ============================================================================
# route_prepare.tcl: global routing capacity by layer
# ============================================================================

# The platform holds back a quarter of every layer. M2 and M3 keep that
# reserve for the cells' pin access; M4 to M7 already lose their tracks
# over the banks and under the straps to the obstructions, so a flat
# quarter left edges at the bank corners short with free tracks still
# standing.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
