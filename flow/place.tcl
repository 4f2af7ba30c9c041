# ==============================================================================
# place.tcl : supply connections of the cells added in placement
# ==============================================================================
# Port and repair buffers come without supply connections, and the stock flow
# makes them only at a later stage.

global_connect
