Detour guides: nets routed alone before detailed routing
========================================================

Trials on the global route of route_ninth (runs/route_ninth.rst, flow of
commit 3b38fd3), from its build's 6_global.odb, with the step that commit
99a455e adds to the flow. Each ran detailed routing only (flow/route.tcl
without antenna rounds), at 8 threads (clock nets) and 6 threads (clock and
signal nets), side by side.

The cause
---------

flow/detour_guides.tcl reads the global route, keeps every clock net and
every signal net whose guide is over twice its pins' half-perimeter and at
least 300 um longer, removes all other signal nets and routes the kept ones
again on the same layers and adjustments, where nothing else competes. On
route_ninth's global route::

   detour guides: 966 clock nets and 1854 long signal nets kept, 75468 signal nets removed

The clk_core arm that route_ninth found routed round SRAM row A, and the
u_moment_fit net that drove 1.01 pF and cost 2.3 ns of setup in
signoff_eighth, were among the longest detours (guide lengths, the sum of the
guide boxes' long sides, on the full route and alone)::

   detour guides: net26276 6791 um, 883 um alone
   detour guides: u_moment_fit.limits_q\[0\]\[90\] 4602 um, 704 um alone
   detour guides: clock_core_centre1_net 4237 um, 814 um alone
   detour guides: clock_core_half1_net 3043 um, 1138 um alone
   detour guides: scan_clock_branch3_net 6017 um, 3650 um alone

u_moment_fit.limits_q[0][90] is the pin that signoff_antenna found driving
503.9 fF against 341.5 allowed. So the detours behind the clk_core skew, the
shift-mode hold misses, the worst setup path and the worst capacitance miss
are one cause: under congestion the global router sends some nets far round,
and the detailed router follows their guides.

The fix
-------

A net takes the guide of the route alone where its own is over 1.25 times as
long and at least 50 um longer (clock nets), or over 1.5 times and at least
300 um longer (signal nets). flow/route.tcl gives it that guide before
detailed routing, unless a pin of the net lies outside it.

Clock nets only (78 nets, limits 1.25 and 50 um for every net): the detailed
router ended clean in 14 iterations, against 12 on route_ninth::

   route_ninth: 51280 27020 25865 7854 1988 763 282 141 54 5 5 0
   clock nets:  51694 27749 26195 7334 1907 685 398 163 71 57 6 3 3 0
   6_route slow setup_wns -1.690 setup_tns -7.295 hold_wns 0.320
   6_route fast setup_wns 3.655 setup_tns 0.000 hold_wns 0.103

The clk_core tree's routed wire (scripts/clock_core_wires.py), route_ninth
and then this trial::

   wire: root        1 nets hpwl      1548 routed      1963
   wire: centre     10 nets hpwl      8370 routed     13059
   wire: half       10 nets hpwl      6132 routed      7897
   wire: root        1 nets hpwl      1548 routed      1555
   wire: centre     10 nets hpwl      8370 routed      8973
   wire: half       10 nets hpwl      6132 routed      6887

On the trial's routes extracted at ss (flow/extract.tcl, then
scripts/clock_core_probe.tcl), the registers below the arm of half 1 came at
3.49 to 3.68 ns, against 4.69 to 4.90 on route_ninth; over every trunk tap
the registers lay between 3.04 and 4.16 ns, against 3.12 and 4.90::

   probe: clock_core_centre1 depth 5         800 sinks  min 3.492 mean 3.624 max 3.676
   probe: clock_core_centre2 depth 5         835 sinks  min 3.824 mean 3.967 max 4.164
   probe: clock_core_feed1 depth 6            61 sinks  min 3.042 mean 3.068 max 3.097

Clock and signal nets (632 nets: 76 clock, 556 signal): the detailed router
started with 16% more markers and ended clean in 17 iterations::

   both:        59661 37063 35042 11776 4856 2606 1522 1077 825 588 215 97 15 4 4 4 0
   6_route slow setup_wns -0.458 setup_tns -4.113 hold_wns 0.320
   6_route fast setup_wns 3.655 setup_tns 0.000 hold_wns 0.103

Both trials' routes were extracted at ss (flow/extract.tcl) and timed in
function mode with OpenSTA (worst setup at ss, and the pins over the slew and
capacitance limits). Beside them, route_ninth's own routes, read the same
way::

   route_ninth:  setup -3.584 ns, TNS -11.950 ns, 735 slew and capacitance misses (worst 5.75 ns)
   both kinds:   setup -0.090 ns, TNS -0.090 ns, 361 slew and capacitance misses (worst 1.46 ns)

and the clk_core registers, over every trunk tap, came between 3.03 and
4.05 ns. The flow takes both kinds.

The step's own guard was seen to act on bad input: a guide file with an
unparsed line stops it, and one whose boxes were moved 500 um off a net's
pins leaves that net its own guide::

   bad input 1: detour guides: unparsed line 'net_x met2 - 1 2 3' in /tmp/badguides/unparsed.txt
   detour guides: _001677_ keeps its own guide, pin place19796/A lies outside the new one

Repair margin at global route (not taken)
-----------------------------------------

The build of commit 99a455e also gave the global route's repair_design a
slew margin of 20% and a capacitance margin of 10%, since 587 of route_ninth's
704 slew misses at ss were within 0.15 ns of the limit. It printed its first
progress line and then nothing more for 50 minutes of processor time, where
plain repair_design on the same database, run beside it, took a few minutes::

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     78676

It was stopped, and commit 068d7f5 returns to plain repair_design. The
build's global route is that side run's (flow of 068d7f5 but for a comment),
copied into the build folder with its stamp renewed.
