Sixth placement: read capture at the SRAM pins and a wire-length bound
======================================================================

Four runs of flow/place.tcl, flow/maule_trg/clock.tcl (unchanged),
flow/shift_hold.tcl and flow/global_route.tcl, each from a copy of
route_tenth's 4_gplace.odb (flow of commit 068d7f5) at 4 threads, judged at
placement and global route. No detailed route and no sign-off were run.

=================  ==========================================================
run                placement changes
=================  ==========================================================
place_sixth        read capture step, read-edge keep-outs opened over the
                   capture rows, ``repair_design -max_wire_length 300``
place_sixth_rc     as place_sixth, with wire RC from extraction for the
                   placement repair
place_sixth_600    as place_sixth with ``-max_wire_length 600``
place_sixth_gaps   as place_sixth, with the SRAM gap blockages made hard
=================  ==========================================================

Long nets
---------

We measured the nets behind signoff_tenth's misses on route_tenth's final
database. The 1,404 pins listed in its slew report at ss (the sign-off counts
1,245) sit on 301 nets with
a median routed length of 427 um, and 56 of the 66 antenna nets are over
300 um (median 763 um). Most of the longest are one buffer of the placement
repair driving one distant buffer, routed about 1.7 times their pins' span
(net, routed um, span um, loads, diodes, driver)::

   net25414 921 461 1 21 buf_4:place25414
   net28461 916 517 1 22 buf_4:place28461
   net30058 1438 1328 1 15 buf_16:wire30075
   _001391_ 538 379 1 0 nor2_8:_080571_

The 83 slew nets under 300 um were not traced. The three scan clock branches (2.1 to 3.6 mm, 22 diodes each) belong to
the clock step and were left alone.

repair_design at placement had no length bound. Asked for its own, it gives
the slew-based limit::

   [WARNING RSZ-0065] max wire length less than 4347u increases wire delays.

So the bound has to be given. Before the bound, route_tenth's placement had
3,264 nets over 300 um of pin span and 907 over 500 um.

Wire RC against extraction
--------------------------

We compared the wire RC of the placement estimate with signoff_tenth's
extraction of 510 routed nets over 100 um, picked at random (total
capacitance and the sum of resistances per routed micron):

=========  ====================  =========================  ======================
corner     estimate (met2/met3)  extraction, median         extraction, deciles
=========  ====================  =========================  ======================
ss         0.47 ohm, 0.183 fF    1.81 ohm, 0.204 fF         0.68 to 2.63 ohm,
                                                            0.176 to 0.228 fF
ff         0.27 ohm, 0.155 fF    1.15 ohm, 0.165 fF         0.49 to 1.94 ohm
=========  ====================  =========================  ======================

Capacitance is within about 10% of the estimate, but resistance is four times
the estimate at ss, because the routes also use met1 and every via adds its cut resistance.
place_sixth_rc used the extracted figures for the repair at placement. It
found 2,011 slew violations instead of 1,446 and added 4,797 buffers instead
of 4,619, and its overflow (1,230) was as bad as place_sixth's, so it was
stopped after global routing. The estimate is set for every stage by
flow/open.tcl, and the resistance there still needs the same correction.

SRAM read data
--------------

On route_tenth's global placement the read_data flops sat a median 136 um
and up to 737 um from their dout1 pins. Its placement repair then put a
clkbuf_2 between pin and flop on 164 of the 304 used read bits, where the
specification puts nothing between them.

flow/maule_trg/place_setup.tcl now finds every dout1 pin by query, checks
that it drives exactly one flop, and moves that flop into the two rows just
outside the halo on the read edge, as near its pin as the row allows. The
read-edge keep-out is left out over those rows and 5 um on each side, so it
still covers the rest of the 25 um band. The step stopped with an error when
a second load was added to the net of bank 2's dout1[1]::

   place_setup stopped: read capture: u_ring_buffer.g_bank\[2\].u_sram.u_macro/dout1[1] does not drive a single flop

At placement, with the placement estimate:

=========================  ===============  ===============
dout1 nets (304 used)      route_tenth      place_sixth_600
=========================  ===============  ===============
load                       flop 140,        flop 304
                           clkbuf_2 164
pin to load, median, max   74 um, 151 um    23 um, 51 um
capacitance, median, max   15.8, 29.3 fF    6.0, 11.1 fF
over 27.56 fF              3                0
=========================  ===============  ===============

The moved flops keep the scan order stitched at global placement, so their
scan links grow by the distance moved. No scan simulation was run on these
databases.

At global route the gain is lost. On place_sixth_600's 5_hold.odb bank 2's
dout1[2] still drives its flop 14 um away, but the global route of that
two-pin net spans 200 by 320 um, from the read edge up into the centre band.
The repair after global routing then saw 0.19 pF on the pin and put a buffer
(wire31512) 84 um from it. The congestion markers show no overflow at bank
2's read edge, so the reason for the detour (access to the met4 pins beside
the two capture rows, or the capture rows themselves) was not found.

Congestion
----------

route_tenth's congestion report has 100 markers. They sit along the read
edge and the area of banks 3 and 4 (the two eastern SRAMs of row A), in the
east strip beside them, and in the south band below them. Most of the 291
overflow is on met3::

   met3            489796        211179           43.12%             2 /  0 / 185
   Total          1811809        717614           39.61%             3 /  4 / 291

With the 300 um bound, place_sixth's overflow rose to 1,103::

   Total          1811771        765760           42.27%             6 /  7 / 1103

560 of its 883 markers are GCells of no capacity inside banks 3 and 4, next
to the gap between them, each crossed by one net. Those 53 nets are repair
buffer nets (316 markers) and scan links (229 markers), and the three that we
looked at each have a pin in that gap. A net that crosses row A through a gap is at least 420 um long, so a
300 um bound places a buffer inside the gap. After the clock trees, the gaps
and the strip east of bank 4 held 1,229 repair buffers against 763 on
route_tenth, and the gap between banks 3 and 4 held 507 cells against 345.
With a 600 um bound most crossing nets keep their wire, and the overflow
was 360, with 22 markers (10 in the east strip, 5 on bank 4's read edge)::

   met3            489796        217424           44.39%             2 /  0 / 301
   Total          1811790        738233           40.75%             4 /  3 / 360

place_sixth_gaps kept the 300 um bound and made the gap blockages hard, with
the taps and end caps inside them removed, to keep the repair buffers out of
the gaps. Its overflow was 931, with 292 of its 717 markers still inside
banks 3 and 4. The buffers then crowd the gap mouths and the open part of
each gap by the pin walls. It was stopped after global routing.

Results
-------

Setup and hold in ns, at ss unless marked, from each stage's own report.
Slew and capacitance pins are those of report_check_types at the end of the
stage, the repair row gives the violations that repair_design found after
global routing, and the net counts are of pin span at placement.

=========================  ============  ===========  ==============  ===============
figure                     route_tenth   place_sixth  place_sixth_rc  place_sixth_600
=========================  ============  ===========  ==============  ===============
placement buffers          1,210         4,619        4,797           1,322
nets over 300, 500 um      3,264, 907    1,125, 96    1,120, 97       3,687, 686
4_place setup              +0.358        -0.295       -0.747          +0.367
5_cts setup                +0.180        -0.090       -0.063          +0.119
global-route overflow      291           1,103        1,230           360
repair slew, cap found     527, 62       467, 36      not run         564, 52
6_global setup, TNS        -0.373,       not run      not run         -0.632,
                           -3.414                                     -6.034
6_global hold (ff)         0.068         not run      not run         0.042
6_global slew pins         81 (worst     not run      not run         112 (worst
                           1.98 ns)                                   3.10 ns)
6_global cap pins          31            not run      not run         29
6_global dout1 over limit  30 (worst     not run      not run         25 (worst
                           0.12 pF)                                   0.19 pF)
=========================  ============  ===========  ==============  ===============

place_sixth and place_sixth_rc were stopped during the repair after global
routing, once their overflow was known. place_sixth_gaps reached the same
placement setup as place_sixth (-0.295 ns) and an overflow of 931.

What is left
------------

* None of these changes is kept in the flow. place_sixth_600 removes the
  buffers between the SRAM pins and the read_data flops at placement, but
  not at global route, and its global route is worse than route_tenth's on
  setup (-0.632 against -0.373 ns) and on slew pins (112 against 81). The
  detours of the dout1 nets have to be explained before this placement step
  helps.
* The overflow is 360 against 291, mainly on met3 in the east strip and on
  bank 4's read edge.
* Antennas were not measured, because no run went to detailed routing. The
  600 um bound leaves 686 nets over 500 um of pin span, against 907.
* The wire resistance of the estimate in flow/open.tcl is a quarter of the
  extracted one at ss. Repair at placement with the extracted figures
  (place_sixth_rc) was not taken past global routing.
* No scan simulation, detailed route or sign-off was run on these databases.
