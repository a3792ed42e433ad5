# Global routing capacity by layer
# M2 and M3 keep the platform's reserve, since they carry the cell pins and the
# M2 rails. M4 to M7 hold no cell pins in the top, so their reserve is lower; the
# table's wide compare needs the extra horizontal tracks on M4 and M6. This is set
# here and not at the floorplan, so that the placer's routability model keeps the
# platform's figures.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
