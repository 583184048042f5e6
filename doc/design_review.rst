Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and had only the requirements and the plan. Each finding below is a case
that they worked through the plan and showed to fail. The plan was then
fixed. The last column names the bench run (``+test=NAME``), flow run or
check that covers the finding.

.. table:: Findings

   ====  ===================================================  ========  ======================================================  =====================================
   id    failing case                                         severity  fix                                                     covered by
   ====  ===================================================  ========  ======================================================  =====================================
   R1    Row B's write data passed one register more than     high      Both rows get the same register depth on write data     bench ``uniform``
         row A's, but both rows share the write address, so            and address. ``RING_OFFSET`` counts from the common
         pixels 10 to 18 reached the delay lines two samples            write cycle.
         late and a pulse on all pixels split over two
         cycles.
   R2    Apply and snapshot were toggles. A reset of one      high      Four-phase request and acknowledge both ways. Each      bench ``reset_core``, ``reset_ahb``
         side alone flipped or lost an edge, so the core                side idles in its own reset, and the ``hclk`` side
         ran on defaults while AHB read back other values.              applies the shadow again when the core leaves reset.
   R3    A re-synchronized ``hresetn`` released two cycles    high      ``hresetn`` is used directly in the ``hclk`` domain     bench ``reset_ahb``
         late, so a transfer in the first cycle after it got            and timed as an AHB input.
         OKAY and was dropped.
   R4    After ``rst_n`` the baseline started at 0, so a      high      The baseline is seeded from the first valid aligned     bench ``pedestal``, four-state reset
         40-count pedestal looked like a pulse everywhere               pair, and a warm-up of 64 pairs holds VALID and         simulation
         and the block triggered every cycle. The ring                  TRIGGER at 0.
         buffer also read unwritten words.
   R5    The stage budget left out the scan flip-flop, skew   high      10 ns per stage: six adder levels and about 2 ns of     placed timing at ss (runs/)
         and derate, and a stage of eight adder levels plus             wire, and a register stage on every path through an
         1.1 mm of wire missed by 0.83 ns.                              SRAM gap or over about 1 mm.
   R6    The apply data could change while the core loaded    medium    A shadow copy in the ``hclk`` domain, loaded at the     bench ``apply``
         them, so a write right after APPLY reached the                 command and frozen until the acknowledge returns low.
         core or tore a value.
   R7    In shift mode every crossing is a path of one        medium    ``scan_clk`` reaches every domain within about 0.5 ns   sign-off timing, mode shift, ss and ff
         clock, with the lane and ``hclk`` trees about 1 ns             of its mean, and hold is repaired in shift mode.
         earlier than the core tree, so configuration bits              ``scan_en`` is free in shift, ``test_mode`` held in
         missed hold by 0.6 ns at ff.                                   both modes.
   R8    The SRAM pins are not on the faces the plan          medium    A copy of the pointer registers in each band beside     floorplan script, placed design
         assumed, so a single read pointer in the centre                the pins, blockages kept clear of the gap-wall pins,
         band routed seven bits per SRAM back through the               and a west channel.
         gaps to pins with a 0.04 ns transition limit.
   R9    Lanes placed under the SRAM columns they write       medium    Compact lane pin groups at a fixed pitch, a delay cell  per-lane table at ss and ff
         spread lane 0 over 2.1 mm and missed hold by                   on every lane input, capture flip-flops within 0.5 ns
         0.36 ns at ss.                                                 of the tree's mean.
   R10  A writer that waits for the reader holds only two    medium    The writer runs free and the reader reads a fixed       bench ``skew3``, ``skew4``
         words of skew, so a lane 3 words early overflowed              distance behind, which allows 3 words of skew.
         forever.
   R11  The axis rule without the cross moment cannot tell   medium    Explicit ``A`` and ``B`` in raw moments.                bench ``axes``, model tests
         45 from 135 degrees.
   R12  The phase-0 sample at delay 7 needs a ninth          low       The crossbar selects from the current pair and the      bench ``gradients``
         sample, which an 8-sample line does not hold.                  8-sample line.
   R13  The cell estimate puts three hypotheses nearer       low       None. The first synthesis sets ``N_HYP`` by the rule.   first synthesis cell count (runs/)
         38,000 than four.
   ====  ===================================================  ========  ======================================================  =====================================

A second reading of the plan brought three more cases.

.. table:: Second reading

   ====  ===================================================  ========  ======================================================  =====================================
   id    failing case                                         severity  fix                                                     covered by
   ====  ===================================================  ========  ======================================================  =====================================
   S1    A reader that stays a fixed distance behind the      high      The read pointer is set once at the start of search     bench ``skew3`` (lane 2 on the core
         synchronized write pointer follows its jitter. With            and then advances one word per cycle. The              edge with jitter)
         ``rx_clk2`` on the core's sampling edge the pointer            synchronized pointer only checks the distance, with
         reads 8, 9, 9, 11 and the core reads words 5, 6, 6,            one word of tolerance.
         8, so one word is used twice and the next is lost
         with no error.
   S2    A reset of the sending side changed the handshake    high      Shadow and snapshot data have no reset. After its own   bench ``reset_ahb``, ``reset_core``
         data while the receiver still saw the request, so              reset a side waits until it sees the other side's
         the core could load defaults or a mixture.                     signal low before it loads data or raises a request.
   S3    The use of a lane's valid bit was undefined, so an   medium    An invalid word keeps its sample slot, enters as zero   bench ``training``
         idle word of 0xAA could trigger with VALID set, or             signal, does not move the baseline and clears VALID
         skipping it would slip one lane against the others.            for every decision that reads it (pairs t to t+5).
   ====  ===================================================  ========  ======================================================  =====================================
