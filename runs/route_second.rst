Second global route
===================

This run took the database of cts_trunk (run 2, after shift-mode hold repair)
through the first part of flow/route.tcl: the functional timing check, the
layer adjustments of 0.45, 0.35, 0.15 and 0.15, and one global route with
three congestion iterations and ``-allow_congestion``, as in route_first.
It took 38 s::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            492120        182499           37.08%             5 /  1 / 3641
   met2            512515        161799           31.57%             1 /  5 / 2877
   met3            489043        168027           34.36%             6 /  1 / 3022
   met4            317685         47133           14.84%             1 /  2 / 567
   Total          1811363        559458           30.89%            13 /  9 / 10107

Run 1 of cts_trunk gave 9,599 in the same way. Sorted by band from the
congestion report:

.. table:: Global-route overflow by band

   ======  ===========  ===========  ==============================
   band    route_first  this run     of it over an SRAM (no capacity)
   ======  ===========  ===========  ==============================
   south   6,778        597          0
   row A   7,858        4,234        3,916
   centre  3,020        3,570        0
   row B   1,242        1,389        1,341
   ======  ===========  ===========  ==============================

The south band is nearly clear now that the hard halos keep logic off the
SRAM edges and the lane side stays in its band. What is left over the SRAMs
is single nets taken straight across a row, mostly nets of repair buffers and
a few nets of the new core tree (``clock_core_half4`` crosses S2), while the
gaps beside them are full. The centre band overflow is spread over the fit
and the sums (``u_moment_fit.limits_q`` and ``position_q``, ``fit_delay``,
``filtered_pair``).

Detailed routing was not started, because the route has not converged and
clk_core still misses its targets at ss. Filler, GDS and the final database
were not made.
