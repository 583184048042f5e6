Logic checks on the placed database
===================================

The sign-off command's logic and gate-level checks need no routing, so they
were run on the placed database of run place_second (commit 54c373d's RTL)
through a scratch copy of signoff/maule_trg.toml whose [files] point at that
database and its synthesized netlist::

   signoff run <copy> -j 4 --only gatesim,rtl,equiv,structure,crossings,size

.. table:: Results

   ==========  ======  ===================================================
   check       result  tool's line
   ==========  ======  ===================================================
   size        pass    2 of 2 items passed (66,644 cells)
   structure   pass    7 of 7 items passed, 19 unread inputs listed
   equiv       pass    6 of 6 items passed (scan_en = 0, test_mode = 0)
   crossings   pass    10 of 10 items passed
   gatesim     pass    24 of 24 items passed
   rtl         fail    3448 of 10474 registers' next states differ from
                       the RTL
   ==========  ======  ===================================================

The crossings entries of signoff/maule_trg.toml were written from the
check's own drafts on the first placed database: the request and
acknowledge levels and the Gray pointer bits as synchronizers, the status
snapshot, the configuration shadow and command bits and the lane ring words
as qualified data, and rst_n as a reset in the functional mode and, with the
synchronizers bypassed, as a listed case in shift mode.

The rtl check fails on names, as far as its points list shows: 3,445 of the
points are registers it could not pair, 641 are undecided and 3 differ.

::

   912 unmatched registers ring_words0
   528 unmatched registers ring_words1 (and lanes 2, 3)
   288 unmatched registers filtered_pair
   192 unmatched registers mismatch_mask
   differs registers u_moment_fit.centroid_y
   only in the RTL: g_pixel[12].u_prefilter.take_q

Flat synthesis names many flip-flops after the top-level net that their
output drives (ring_words0, filtered_pair) instead of the register inside
the unit, and merges equal registers across the 19 pre-filters (take_q,
restart_q). The equivalence of the final netlist with the synthesized one
passes, and the bench passes on both netlists from random starts, so no
functional fault is known.

Fix: flow/synth.tcl now runs the coarse synthesis per unit, renames every
flip-flop after the register it implements, and only then flattens. On that
netlist (64,150 cells, 482,426 um2, written to a database without placement
for the check) the rtl check passes::

   PASS  rtl          7 of 7 items passed, 710 s
           note: not a full proof: 210 of 32207 compare points rest on 20000 random cycles
           (u_delay_sum.phase_sum_q[0][10], u_delay_sum.phase_sum_q[0][11], ...)

The netlist is 2,494 cells smaller than before, because equal registers of
one unit are now merged before flattening.

Not run: the layout, deck and timing checks, which need a routed database.
