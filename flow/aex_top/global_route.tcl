# BAND CAPACITY
# Every east-west wire of the top runs in the two 9.72 um bands, and the wiring plan fills
# their horizontal tracks. The bands hold few cells, so M2, M4 and M6 give the global router
# all their tracks, and the vertical layers, which cross the partitions and the channels,
# keep a tenth in reserve. M7 over the partitions is free of cells and pins.
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.05
