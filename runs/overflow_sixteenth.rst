overflow_sixteenth: where route_sixteenth's global-route overflow comes from
============================================================================

route_sixteenth's global route ended with 673 overflow (met1 136, met2 162, met3 302, met4 73) after ten
rip-up rounds, and its detailed route then took 2 h 58 min (runs/route_sixteenth.rst). We probed its
6_global.odb, read only, beside the running build at two threads, to find what fills the overflowing
GCells. Each hot spot has a cause of its own, and only one of them comes from the SRAM pins.

Rip-up rounds
-------------

The global-route stage was first run again from 5_hold.odb with other round counts, at one thread and
without its antenna rounds. Twenty rounds gave 871 overflow and thirty 426, against 673 for ten and 276 for
fifty, so the count does not steer the overflow in a useful way. The thirty-round stage went on through
its repair and repair_timing without GRT-0228 and ended at -0.381 ns of setup at ss on its estimate.

Where it is
-----------

The GCells are 6.9 um square (459 by 230). The router's report holds 522 entries, and the per-layer usage
that it stores in the database's GCell grid places them in three groups.

.. table:: Hot spots of 6_global.odb

   ====================================  ========================  =======  =============  ===================
   hot spot                              box (um)                  entries  H / V          met1/met2/met3/met4
   ====================================  ========================  =======  =============  ===================
   centre column, under g_bank[6]'s      x 1,076 to 1,152,         127      135 / 1        68 / 5 / 97 / 0
   east end                              y 800 to 1,076
   row A's read edge, all five banks     y 683.1 to 690.0          100      13 / 93        12 / 102 / 1 / 4
   row A's south edge at banks 3 and 4   x 2,249 to 2,470,         186      94 / 110       69 / 90 / 53 / 15
                                         y 283 to 338
   ====================================  ========================  =======  =============  ===================

Causes
------

The centre column is east-west traffic of the moment fit and the delay sums, not a dense cluster. Its cell
utilization (0.41) and pins per GCell (8.7) are those of the centre band around it (0.39 and 7.5). Across
x 1,097 to 1,145 up to 773 horizontal guides cross the band, whose 52 GCell rows hold about 728 at the
report's 14 horizontal tracks a row. It is the only cut of the band that is over. The router keeps whole
tracks, so met3's reserve of 0.15 keeps 8 of its 10 tracks in a GCell (its resources cut by 21.0%), and
0.10 keeps 9 (11.3%), which adds 52 tracks to the cut.

At row A's read edge the pins are sparse (34 on met4 per bank, 0.75 a GCell), but the SRAM's met1 and met2
obstruction ends 0.62 um below its top edge and reaches 0.18 um into GCell row 99, which holds the pins.
The vertical edges out of that row over the SRAMs keep 0 to 2 tracks, against about 15 one row higher, and
every dout1 net must leave it northwards. That the router closes a GCell's edges for such a sliver is
inferred from the capacities. ``-grid_origin {0 200}`` gave a report byte for byte the same as the stored
grid's, so the SRAMs were moved instead to test it.

At row A's south edge the nets are the lane training check. 271 of the 304 mismatch_mask registers lie in
the east strip, beside the status snapshot and the AHB registers that the placement seeds there, while
their g_pixel inputs lie in the south band. Of the nets that cross row A at its mid-height, 142 pass gap 3-4
(86 of them g_pixel to mismatch_mask), which leaves it 56 free vertical tracks against 121 to 171 in the
other gaps, and the router spills over g_bank[3]'s obstructed corner. That the placer draws mismatch_mask
towards the seeded registers is inferred.

Trials
------

scripts/global_route_trial.tcl routes a saved stage again with the flow's layers and reserves and ten
rip-up rounds, with met3's reserve (``TRIAL_MET3``) or the SRAMs' offset (``TRIAL_SRAM_SHIFT``, in dbu)
changed. Each route took about two minutes at two threads on the repaired netlist of 6_global.odb, so no
trial went through repair, antenna rounds or detailed routing.

.. table:: Trial global routes on route_sixteenth's 6_global.odb (scripts/global_route_trial.tcl)

   ==============================  ========  =====================  ==============
   trial                           overflow  met1/met2/met3/met4    wire (um)
   ==============================  ========  =====================  ==============
   as built                        747       176 / 209 / 294 / 68   6,577,556
   SRAMs 0.2 um down               621       139 / 104 / 300 / 78   6,592,791
   met3 0.10                       264       22 / 82 / 101 / 59     6,463,830
   met3 0.05                       292       24 / 86 / 113 / 69     6,378,718
   met3 0.10, SRAMs 0.2 um down    207       20 / 49 / 106 / 32     6,400,191
   ==============================  ========  =====================  ==============

The route as built gives 747 here against the stage's 673, because it starts from the repaired netlist. A
first version of the script, which read only the ss library and the function-mode SDC, gave 684, 686, 251,
262 and 215 for the same trials. In its maps the centre column fell from 144 to 23 with met3 at 0.10, and
row A's read edge from 92 to 54 with the SRAMs moved and to 17 with both changes, while row A's south edge
at banks 3 and 4 stayed the largest remainder (86).

Change
------

met3's reserve at 0.10 and ``sram_top_offset`` at 0.6 um, which ends the SRAM obstruction at a GCell
boundary, took the overflow from 747 to 207 in the trial, and both are in the flow since commit 12dcb26
(design review D24). The build of route_sixteenth was made before them. Still
to be seen in a whole build: the detailed route's pin access at the SRAMs' met3 wall pins with the smaller
met3 reserve, and timing. Seeding mismatch_mask and the lane-status snapshot at the south end of the east
strip would take about 86 nets out of gap 3-4. It was not tried.
