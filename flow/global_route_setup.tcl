# Routing layers and global-route capacity, shared by flow/global_route.tcl and flow/clock_guides.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Reserve part of the lower layers for pin access, which crowds them most in the bands beside the SRAMs.
# Less on met2 and met4 (0.25 and 0.10) raised the overflow from 202 to 324.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
# met3 keeps whole tracks: 8 of its 10 in a GCell at 0.15, 9 at 0.10 and all 10 at 0. It holds no pins, and
# at 0.10 the repaired global route of the current RTL overflowed by one track in 14 GCells of the centre
# band's cut at x 1,250 um, where the delay summation meets the moment fit (134 overflow, 109 on met3).
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.15
