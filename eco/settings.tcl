# Metal-only ECO on the routed layout: spare cells, their connections, and the layers that the
# changed nets may use
#
# The lists stay empty until a change fills them in. Release 1.2's lists named release 1.1's
# netlist, and the run record "ECO for 1.2: register map on spare gates" keeps them.

# New gates: spare cell, its inputs by pin, and the new net that its output drives
set eco_gates {}

# Loads that move to a new net: every load of a net but the listed ones, then single pins
set eco_net_moves {}
set eco_pin_moves {}

# Layers of the changed nets' new wires
# The signal layers, until a change narrows them to the layers that its frozen check leaves open.
set eco_bottom_layer M2
set eco_top_layer M7
