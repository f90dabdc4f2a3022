# ============================================================================
# route_settings.tcl  Global route capacity reserves of the partition
# ============================================================================
# The routing layers come from the floorplan, which the database keeps.

# ----------------------------------------------------------------------------
# Layer reserves
# ----------------------------------------------------------------------------
# M2 and M3 hold the ways into the cells' pins, so a tenth of their tracks is
# kept for the detailed router. M4 to M6 keep none. Over the macros M5 and M6
# reach no pins, and they carry the buses between the channels, the central
# column and the logic band.
set_global_routing_layer_adjustment M2-M3 0.10
set_global_routing_layer_adjustment M4-M6 0.00
