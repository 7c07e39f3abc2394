# ============================================================================
# floorplan_swapped_bus_pins.sed : Swaps two pass-through input pins
# ============================================================================

# pt_in_data[100] and pt_in_data[102] (same layer) trade places in the PINS
# section, so that the west edge is out of order and neither faces its
# pt_out pin. The floorplan check must fail on the edited DEF.
s/^\( *- \)pt_in_data\[100\] + NET pt_in_data\[100\] /\1swapped_pin + NET swapped_net /
s/^\( *- \)pt_in_data\[102\] + NET pt_in_data\[102\] /\1pt_in_data[100] + NET pt_in_data[100] /
s/^\( *- \)swapped_pin + NET swapped_net /\1pt_in_data[102] + NET pt_in_data[102] /
