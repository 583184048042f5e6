# Routing layers and global-route capacity, shared by flow/global_route.tcl and flow/clock_guides.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Reserve part of the lower layers for pin access, which crowds them most in the bands beside the SRAMs.
# Less on met2 and met4 (0.25 and 0.10) raised the overflow from 202 to 324.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
# met3 keeps 9 of its 10 tracks in a GCell at 0.10 and 8 at 0.15. The ninth removed the overflow of the
# centre band's east-west traffic in trial routes (runs/overflow_sixteenth.rst).
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.15
