Maule-TRG specification
=======================

Maule-TRG is the trigger block of the camera module ASIC. Every core cycle it
takes one sample pair of each of the 19 pixels that its module sees, fits the
image axis of the patch, tries ``N_HYP`` time-gradient hypotheses along that
axis and sends one 16-bit trigger primitive. The block is one flat level,
``maule_trg``, in sky130hd at 75 MHz, with ten 256x32 SRAMs as its ring
buffer.

This document is the plan of the block and its specification. The ports and
registers are in the interface description (``doc/interface.rst``). The
reference model in ``model/`` computes the primitive stream from the rules
below, bit for bit.

Pixels and lanes
----------------

The patch is a hexagon of 19 pixels: the module's own 7 pixels (the centre and
the first ring) and the 12 pixels of the second ring, which a backplane fan-out
copies from the six neighbouring modules. We use axial hexagon coordinates
``(q, r)`` and work in the integer frame ``X = 2q + r`` (half a pixel pitch per
unit) and ``Y = r`` (``sqrt(3)/2`` pitch per unit). A true length along y is
``sqrt(3)`` times ``Y`` in units of ``X``, and the constants below absorb that.

.. table:: Pixel positions

   =====  ====  ====  ===========================  ======
   pixel  X     Y     where                        lane
   =====  ====  ====  ===========================  ======
   0      0     0     centre                       0
   1      2     0     first ring, 0 degrees        0
   2      1     1     first ring, 60 degrees       0
   3      -1    1     first ring, 120 degrees      0
   4      -2    0     first ring, 180 degrees      0
   5      -1    -1    first ring, 240 degrees      0
   6      1     -1    first ring, 300 degrees      0
   7      4     0     second ring, 0 degrees       1
   8      3     1     second ring, 30 degrees      1
   9      2     2     second ring, 60 degrees      1
   10     0     2     second ring, 90 degrees      1
   11     -2    2     second ring, 120 degrees     2
   12     -3    1     second ring, 150 degrees     2
   13     -4    0     second ring, 180 degrees     2
   14     -3    -1    second ring, 210 degrees     2
   15     -2    -2    second ring, 240 degrees     3
   16     0     -2    second ring, 270 degrees     3
   17     2     -2    second ring, 300 degrees     3
   18     3     -1    second ring, 330 degrees     3
   =====  ====  ====  ===========================  ======

Two pixels are neighbours when their axial distance is 1, which in this frame
means ``|dX| + |dY| = 2`` with ``|dY| <= 1``.

Each lane word carries one sample pair per pixel. Lane 0 carries pixels 0 to 6
(112 bits) and lane N carries pixels 4N+3 to 4N+6 (64 bits). Sample s
(0 first, 1 second) of the lane's local pixel p is at bits ``[16p+8s +: 8]``.
A pixel's sample stream runs at 150 MS/s, two samples per core cycle.

Every word has a valid bit and a frame bit. A word with valid = 0 is a training
word, in which every byte must equal the training pattern. A word with
frame = 1 is the first word of a frame. The front end sends frame markers on
all four lanes at the same sample index, at least 8 words apart.

Lane receivers and alignment
----------------------------

Each lane's word, valid and frame bits are captured at the pins on the rising
edge of the lane's ``rx_clkN`` and written into an 8-word ring on the next
edge. The writer never waits: it writes one word every rx cycle while its
reset synchronizer is released, and it advances a 4-bit Gray write pointer,
which is synchronized into ``clk_core`` by two flip-flops.

The core side reads each lane with its own read pointer, which it sets once
and then advances by one word every core cycle. It never follows the
synchronized write pointer, because that pointer can jitter by one count when
``rx_clkN`` lands on the core's sampling edge, and following it would repeat
one word and drop the next. The synchronized pointer is used only to check the
read distance.

Alignment runs as follows.

1. Search starts after reset, after a REALIGN command and after every error.
   Each lane's read pointer is set to one behind its synchronized write
   pointer, and every lane is unlocked. The pointers are set once every
   writer has written at least 4 words since its reset, and in a cycle in
   which no lane holds a frame marker among its three newest synchronized
   words (waiting up to 3 cycles). Otherwise a search that starts while an
   early lane has passed a marker and a late lane has not would lock the late
   lane on that marker and overflow the early one.
2. An unlocked lane advances by one word per cycle. A lane whose current word
   has frame = 1 locks: its read pointer stops on that word.
3. When all four lanes are locked, the block is aligned. The four frame words
   are pair 0, and from the next cycle on every lane advances by one word per
   cycle. Each lane's distance ``D`` (synchronized write pointer minus read
   pointer, modulo 16) at that cycle is recorded.
4. A locked lane that waits while its distance exceeds 4 has run ahead by more
   than 3 words: the lane's overflow flag is set and search restarts.
5. While aligned, a lane whose distance leaves ``D - 1 .. D + 1`` sets its
   overflow flag, and four frame bits that are not all equal set the frame
   error flag. Either error restarts search.

With 8 words, about 3 cycles of pointer synchronization and one word of
margin, the lanes may arrive up to 3 words apart at the pins. At 4 words the
early lane overflows on every attempt.

A lane clock that stops for 8 cycles or more while ``rst_n`` is high can leave
the alignment that follows with that lane's first words from before the stop,
so software must issue REALIGN once the clock runs again. An aligned block
shows such a stop as that lane's OVERFLOW.

The training check compares every word that the core reads from a lane with
valid = 0 against the training pattern repeated in every byte. Each differing
bit sets its bit in the lane's sticky mismatch mask (112 bits for lane 0, 64
for the others). Words with valid = 1 are not checked. The masks, the overflow
and frame error flags and the counters are cleared by the CLEAR_STATUS command
and by ``rst_n``.

Pair stream
-----------

From alignment on, the block processes one pair per core cycle. We number the
pairs ``t = 0, 1, 2 ...`` from the alignment and write ``x_i(t, s)`` for the
raw sample s of pixel i and ``v_l(t)`` for lane l's valid bit. A pixel's
valid bit is its lane's. A new alignment restarts the numbering and every rule
below from ``t = 0``.

Invalid words keep their sample slot. A pixel whose word is invalid enters the
pipeline as zero signal in both samples and does not move its baseline, and
every primitive that uses that pair is marked invalid (see Primitive).

Pre-filter
----------

Each pixel keeps a baseline ``B``, a 12-bit unsigned value with 4 fraction
bits. The first valid pair of the pixel after an alignment seeds it:
``B = x(t, 0) * 16``. For that pair and every later valid pair,

- ``base = B >> 4``
- ``y(t, s) = max(0, x(t, s) - base)`` for s = 0 and 1
- on later pairs only (not the seeding pair), if
  ``max(x(t,0), x(t,1)) <= base + MARGIN`` the baseline moves:
  ``B = B + ((8 * (x(t,0) + x(t,1)) - B) >>> SHIFT)``

``>>>`` is an arithmetic shift (rounding toward minus infinity). The update
compares before it moves, so a pulse that rises more than MARGIN counts above
the baseline never pulls it up. For an invalid pair, or before the seed,
``y = 0``. The output ``y`` is 0 to 255. SHIFT (0 to 7) and MARGIN (0 to 255)
come from the BASELINE register.

We write ``z_i(n)`` for the prefiltered stream, ``z_i(2t + s) = y_i(t, s)``.

Moment fit
----------

The fit of pair t uses the last 8 samples of every pixel.

1. Integral: ``I_i(t) = sum of z_i(n) for n = 2t-6 .. 2t+1`` (0 to 2040).
2. Cleaning: pixel i is over threshold when ``I_i >= PIXEL_THRESHOLD``. It is
   in the cleaned cluster (``m_i = 1``) when it is over threshold and at least
   one of its neighbours is.
3. Weight: ``w_i = m_i ? I_i >> 3 : 0`` (0 to 255).
4. Raw moments: ``S0 = sum w``, ``Sx = sum X w``, ``Sy = sum Y w``,
   ``Sxx = sum X^2 w``, ``Syy = sum Y^2 w``, ``Sxy = sum X Y w``.
5. Covariance terms: ``A = (S0 Sxx - Sx^2) - 3 (S0 Syy - Sy^2)`` and
   ``Bp = S0 Sxy - Sx Sy``. In true units ``A`` is
   ``M0 (Mxx - Myy) - (Mx^2 - My^2)`` and the cross term is
   ``B = 2 sqrt(3) Bp``.
6. Axis: for k = 0 to 5, ``score_k = A C[k] + Bp D[k]`` with
   ``C = 32, 28, 16, 0, -16, -28`` and ``D = 0, 55, 96, 111, 96, 55``, which
   are ``32 cos(30k)`` and ``32 * 2 sqrt(3) sin(30k)`` rounded. Orientation
   k + 6 scores ``-score_k``. Each k gives a candidate: axis k with value
   ``score_k`` when ``score_k >= 0``, else axis k + 6 with value
   ``-score_k``. The axis ``a`` (0 to 11, angle 15a degrees) is the candidate
   with the largest value, and among equal values the one with the smallest
   k.
7. Centroid: ``cx = trunc(8 Sx / S0)`` and ``cy = trunc(8 Sy / S0)``,
   truncated toward zero, both 0 when ``S0 = 0``. They carry 3 fraction bits
   (``|cx| <= 32``, ``|cy| <= 16``).
8. Projection: with ``CT[a] = round(64 cos(15a))`` and
   ``ST[a] = round(64 sqrt(3) sin(15a))``,

   - ``u_i = (X_i CT[a] + Y_i ST[a]) >>> 3``
   - ``c = (cx CT[a] + cy ST[a]) >>> 6``
   - ``p_i = u_i - c`` (3 fraction bits, ``|p_i| <= 64``)

9. Delay for hypothesis h: ``d_hi = clamp(((p_i G_h + 64) >>> 7) + 4, 0, 7)``
   samples, where ``G_h`` is the signed gradient register (4 fraction bits,
   samples per half pitch).

.. table:: Orientation constants

   ====  ===  ===  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===
   a     0    1    2     3    4    5    6    7    8    9    10   11
   ====  ===  ===  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===
   CT    64   62   55    45   32   17   0    -17  -32  -45  -55  -62
   ST    0    29   55    78   96   107  111  107  96   78   55   29
   ====  ===  ===  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===

A pixel further along the axis gets a larger ``p``. For a shower whose pulses
arrive ``g`` samples later per half pitch along the axis, the hypothesis
``G = -g`` lines the pulses up, because each pixel is then read ``g p`` samples
earlier. An example: with ``G = -16`` (-1.0) a pixel at ``p = +16``
(2 half pitches ahead of the centroid) gets delay 2 and one at ``p = -16``
gets delay 6.

Delay sums and decision
-----------------------

For every hypothesis h and both sample phases,

- ``sum_h(2t + s) = sum over i of m_i(t) z_i(2t + s - d_hi(t))``
- ``W_h(n) = sum_h(n) + sum_h(n-1) + sum_h(n-2) + sum_h(n-3)``

where ``m`` and ``d`` are those of the fit of pair t. The 4-sample window
slides over the sum stream, so each of its terms keeps the mask and delays of
the cycle that computed it. The decision of pair t takes
``best(t) = max over h and s of W_h(2t + s)`` and the hypothesis ``hyp(t)``,
the smallest h that reaches it. The trigger fires when
``best(t) >= PATCH_THRESHOLD``, so a window equal to the threshold triggers.

Primitive
---------

One primitive leaves on ``trig_out`` every core cycle.

.. table:: Trigger primitive

   ======  ==========  ====================================================
   bits    field       value
   ======  ==========  ====================================================
   15      VALID       1 when pair t is a valid decision (below)
   14      TRIGGER     VALID and ``best(t) >= PATCH_THRESHOLD``
   13:11   HYPOTHESIS  ``hyp(t)``
   10:7    AXIS        ``a`` of the fit of pair t
   6:0     LEVEL       ``best(t) >> 8``
   ======  ==========  ====================================================

Pair t is a valid decision when ``t >= 64`` (the warm-up) and every lane was
valid in pairs ``t-5`` to ``t``, the pairs that the fit and the window of
pair t read. When VALID is 0 all 16 bits are 0, and so is every cycle before
the first alignment and during search. The warm-up of 64 pairs covers the
ring buffer's read offset, the pipeline depth and the settling of the
baselines, and it hides every SRAM word that has not been written since the
reset.

Latency and throughput
----------------------

One primitive leaves per core cycle at every ``N_HYP``. The latency is counted
from the ``rx_clkN`` edge that captures a word at the pins to the ``clk_core``
edge that drives the primitive of that pair. The pipeline is fixed, so the
latency depends only on the phase of the lane clocks and on the lane skew.

.. table:: Latency (core cycles)

   ===============================================  ======  =====
   stage                                            plan    built
   ===============================================  ======  =====
   capture, ring write, pointer sync, read, align   6 to 7  4 to 5
   pre-filter                                       2       2
   fit, pair to delays and mask                     16      12
   crossbar, sums, window, best, compare, output    7       5
   total                                            31, 32  23, 24
   ===============================================  ======  =====

A lane that arrives early adds its skew in words to its own part, but the
last lane to lock sets the alignment, so the total does not change. The ring
buffer's read offset follows the fit (``RING_OFFSET`` = FIT_LATENCY - 5 = 7).

The bound is 48 cycles, because the front end's analog memory holds 1 us. The
measured figure is printed by the sustained bench run and recorded in the
README.

Registers and handshakes
------------------------

Software writes the configuration over AHB-Lite in the ``hclk`` domain. The
core works from its own applied copy, which changes only through an apply.
Writing CONTROL with APPLY, CLEAR_STATUS or REALIGN set loads the three
command bits into a shadow in the ``hclk`` domain and raises a request. The
configuration part of the shadow is loaded only when APPLY is set, so the
shadow always holds the last applied configuration. The shadow is frozen from
the request until the acknowledge has returned low. The core synchronizes the
request, takes the shadow in one cycle (the configuration only when APPLY is
set) and raises its acknowledge, which is synchronized back. Both directions
are four-phase, so a level, not an edge, carries each transfer. The stages
take the new values as their pairs pass, and the hypotheses take new
gradients one per core cycle, so the primitives of pairs in flight when an
apply lands can mix the old and the new configuration.

The core's status reaches AHB the same way in the other direction. The
``hclk`` side requests a snapshot, the core copies its status into snapshot
registers and acknowledges, and the ``hclk`` side captures them. The
``hclk`` side repeats this without pause unless STATUS_HOLD is set, so a
status read is at most 0.5 us old, except in the first 12 ``hclk`` cycles
after STATUS_HOLD is cleared, when it can still come from the held snapshot,
and every word comes from one snapshot.

The shadow and the snapshot registers have no reset. After its own reset a
side neither loads them nor raises a request until it has seen the other
side's acknowledge or request low. A reset of one side alone therefore can
never start a transfer, change data that the other side is taking, or make
it take a mixture of old and default values.

Resets
------

``rst_n`` is asserted asynchronously and released through a reset
synchronizer in the core and in each lane domain. ``hresetn`` is asserted
asynchronously and released on an ``hclk`` edge by the AHB system, so it is
used directly in the ``hclk`` domain. The core never needs it, because the
handshakes carry everything that crosses.

``rst_n`` alone resets the lanes and the core. The rings stop writing, the
alignment is lost, the applied copy returns to the defaults, the status is
cleared and ``trig_out`` is 0. No lane word is written while its lane's
synchronizer holds reset (until the second ``rx_clkN`` edge after ``rst_n``
rises). The AHB registers keep their values. While the core is in reset the
status registers read 0 and a write that needs the core (APPLY,
CLEAR_STATUS, REALIGN) gets an ERROR response. When the core leaves reset the
``hclk`` side sees it and applies the shadow again by itself (APPLY set, the
other command bits clear), so the core returns to the last applied
configuration without software. STATUS.BUSY is set while that transfer runs.
Until it lands, about 20 core cycles after the core's reset synchronizer
releases, the core works with the defaults, so a baseline update in those
cycles uses the default SHIFT and MARGIN. After a power-on reset of both
sides there is no applied configuration, and no reissue is made until the
first APPLY. Resets of both sides that overlap count as a power-on reset.

``hresetn`` alone returns the AHB registers to their defaults and clears
STATUS_HOLD. The core keeps its applied copy and keeps running. A command
that is in flight when ``hresetn`` is asserted either completes with the values
it carried or has no effect. A transfer in the first ``hclk`` cycle after
``hresetn`` is released is accepted.

No port accepts a transfer while the logic behind it is in reset. During
``hresetn`` the AHB outputs are ``hreadyout = 1``, ``hresp = 0`` and
``hrdata = 0``.

Clocks and modes
----------------

.. table:: Clocks

   ===========  =========  ======================================  ================================
   clock        period     sinks                                   tree target
   ===========  =========  ======================================  ================================
   clk_core     13.333 ns  core flip-flops and 20 SRAM clock pins  insertion 3.5 ns, skew 0.6 ns
   rx_clk0..3   13.333 ns  one lane's capture row, ring, pointer   insertion 3.0 ns, capture 0.5 ns
   hclk         20 ns      AHB slave and registers                 local to the east strip
   scan_clk     50 ns      every flip-flop, mode shift             within 0.5 ns of its mean
   ===========  =========  ======================================  ================================

The lane clocks come from the same camera reference as ``clk_core`` but with
unknown phase, so every crossing is treated as asynchronous.

In mode ``func`` ``test_mode`` and ``scan_en`` are 0. In mode ``shift``
``test_mode`` is 1: a clock mux switches each ``rx_clkN`` and ``hclk`` root to
``clk_core``, which carries ``scan_clk`` at 20 MHz, the reset synchronizers are
bypassed so that scan controls the resets, and ``scan_en`` is free and opens
every clock gate through its test enable. Scan has 16 chains, none across a
clock domain: lane 0 two, lanes 1 to 3 one each, ``hclk`` one and the core ten.

.. table:: Crossings

   ==============================  ===============================================
   crossing                        scheme
   ==============================  ===============================================
   ring write pointer, rx to core  4-bit Gray, two-flop synchronizer
   ring words, rx to core          read only behind the synchronized pointer
   configuration, hclk to core     frozen shadow, four-phase request and acknowledge
   status, core to hclk            frozen snapshot, four-phase request and acknowledge
   rst_n into every domain         reset synchronizer, asynchronous assertion
   core reset state into hclk      two-flop synchronizer
   ==============================  ===============================================

Each crossing is bounded by a maximum delay of one period (13.333 ns) in the
constraints, with no hold check.

Timing budgets
--------------

A core stage has about 10 ns at the slow corner (ss, 1.60 V, 100 C): 13.333 ns
less 0.4 ns of uncertainty, up to 0.6 ns of skew, about 1.45 ns for a scan
flip-flop's clock-to-output and setup, and the 5% derate. That is six
full-adder levels (1.2 to 1.3 ns each) and about 2 ns of wire. Every path that
crosses an SRAM gap or runs further than about 1 mm gets its own register
stage.

The lane pins are timed against the clock at the pin. Data is stable from
4.5 ns before to 1.0 ns after each rising ``rx_clkN`` edge, so the input delay
is 8.833 ns (13.333 - 4.5) at most and 1.0 ns at least. With insertion ``I``
to the capture flip-flops and data delay ``D`` from the pin, hold needs about
``1.0 + 0.95 D - 1.05 I - 0.1 >= 0``. The clock mux and a short tree put
``I`` near 1.4 ns at ss, so every lane input gets a delay cell (about 0.56 ns
at ss and 0.21 ns at ff). That leaves about 3.9 ns of setup slack and 0.7 ns
of hold at ff. The capture flip-flops are kept within 0.5 ns of their clock's
mean arrival.

The SRAM read data change 3 ns after the falling edge in the model, which
leaves about 6 ns to the next rising edge less the 10% derate on the
typical-only view, so every read data bit goes straight into a flip-flop
beside the pin. ``trig_out`` has 13.333 - 6.0 - 0.4 ns from the clock at its
mean arrival, and the AHB ports have 20 - 9.0 - 0.6 ns.

Floorplan
---------

The block is a 2:1 rectangle at 48% starting utilization of the synthesized
cells and SRAMs. Ten SRAMs of 479.78 by 397.5 um take 1.907 mm2, and the
logic about 0.45 mm2, so the core is about 4.9 mm2, or 3,130 by 1,565 um. The
outline is recomputed from the first synthesis and fixed at RTL freeze.

The RTL is ready to freeze. Its synthesized cells take 485,841 um2, so the
core is 3,157.90 by 1,580.32 um and the die 3,168.94 by 1,591.20 um
(5,042,417 um2), which is the block's outline from now on. Later RTL changes
need a reason from a report, a review or a failing test.

::

   north  trig_out
   +-------------------------------------------------------------+
   | north band: row B write registers                            |
   | [S5]  [S6]  [S7]  [S8]  [S9]   row B, MX, read port south    | east strip:
   | centre band: read capture of both rows, delay lines, sums,   |  AHB slave,
   |   window, compare, moment fit                                |  registers,
   | [S0]  [S1]  [S2]  [S3]  [S4]   row A, R0, read port north    |  clock roots,
   | south band: lane capture rows, rings, align, pre-filters,    |  test pins
   |   row A write registers                                      |
   +-------------------------------------------------------------+
   south  lane0 | lane1 | lane2 | lane3, each with its rx_clk in the middle

SRAM k holds pixels 2k and 2k+1 (pixel 18 alone in the low half of SRAM 9,
whose high half is masked off). Port 0 writes every cycle at the write
pointer and port 1 reads every cycle ``RING_OFFSET`` words behind it, so the
two ports never meet on one address. Both rows are written with the same pair
at the same address in the same cycle, and ``RING_OFFSET`` is counted from
that write so that a pair's read data reach the delay lines in the same cycle
as its fit's delays and mask.

The SRAMs block met1 to met4, so every signal between bands runs through the
110 um gaps or the side channels. The gaps take most of the width that the rows
leave west of the east strip, because 60 um gaps with a wide west channel
overflowed global routing over the middle SRAMs, where the crossings gather.
The SRAM address and select pins lie on three faces and carry a 0.04 ns
transition limit, so each band that faces a group of them gets its own copy
of the pointer registers beside the pins.

Cells keep 10 um from every SRAM edge and 25 um from its read edge, where 32
data pins leave into the centre band. The AHB slave is left where global
placement puts it, near the status registers that it samples. Held in the
east strip beside its pins, its snapshot and shadow nets crossed row A and
overflowed global routing, so the read path from the address pins must be
kept short in the RTL instead.

Signals use met1 to met4. The power grid is met1 rails with met4 vertical and
met5 horizontal straps. met5 crosses the SRAMs and joins their met4 supply
pins. The grid is fed where the top level's core ring meets the strap ends at
the block edge. With each SRAM taken as 6 mW (60 mW) and about 40 mW of
logic, about 55 mA flows in each rail, and the static drop must stay below
3% of 1.8 V (54 mV) to the centre band. The IR-drop limit of the chip is
shared between the levels, so this block's 3% is its own share.
