source flow/fleabane_tlb/setup.tcl

# METAL-ONLY CHANGE
# The change is routed on the lower layers alone, so that M5 to M9 keep release 2.0's masks.
set eco_routing_layers M2-M4
set eco_window_margin 30.0  ;# um around the change in which other wires are held as obstacles
set eco_spare_distance 60.0 ;# the specification's distance from a spare to its pins
set eco_buffer_span 40.0    ;# um of pins' extent above which an x1 gate of the change drives through a BUFx4
set eco_access_layers {M1 M2}  ;# layers on which other nets' wires can shut in a spare's pin
set eco_access_reach 0.1      ;# um around a closed pin in which such wires are moved
