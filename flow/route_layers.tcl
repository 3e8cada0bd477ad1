# Global routing capacity, set ahead of the global route only
# The upper layers carry the long routes around the keep-out and over the
# macros, and hold no pins, so they keep more of their tracks for global
# routing than the stock quarter, and the lower ones 15%. Set at the
# floorplan, these values let the placer pack the north band until its gcells
# near the FIFO row were 21% over what detailed routing can fill.
set_global_routing_layer_adjustment M2-M4 0.12
set_global_routing_layer_adjustment M5-M7 0.10

# Clock nets
# Clock nets route on M4 and above, where a wire has about half the
# resistance of M2 and M3. On all layers the latest registers of the ingress
# and banks trees sat behind local gates 25 to 57 um from their leaf buffer,
# 40 to 55 ps after it and 15 ps after their tree's mean (run T12).
set_routing_layers -signal M2-M7 -clock M4-M7
