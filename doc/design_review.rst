Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and had only the requirements and the plan. Each finding below is a case
that they worked through the plan and showed to fail. The plan was then
fixed. The last column names the bench run (``+test=NAME``), flow run or
check that covers the finding.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Row B's write data passed one register more than row A's, but both rows share the write address, so pixels 10 to 18 reached the delay lines two samples late and a pulse on all pixels split over two cycles.
     - high
     - Both rows get the same register depth on write data and address. ``RING_OFFSET`` counts from the common write cycle.
     - bench ``uniform``
   * - R2
     - Apply and snapshot were toggles. A reset of one side alone flipped or lost an edge, so the core ran on defaults while AHB read back other values.
     - high
     - Four-phase request and acknowledge both ways. Each side idles in its own reset, and the ``hclk`` side applies the shadow again when the core leaves reset.
     - bench ``reset_core``, ``reset_ahb``
   * - R3
     - A re-synchronized ``hresetn`` released two cycles late, so a transfer in the first cycle after it got OKAY and was dropped.
     - high
     - ``hresetn`` is used directly in the ``hclk`` domain and timed as an AHB input.
     - bench ``reset_ahb``
   * - R4
     - After ``rst_n`` the baseline started at 0, so a 40-count pedestal looked like a pulse everywhere and the block triggered every cycle. The ring buffer also read unwritten words.
     - high
     - The baseline is seeded from the first valid aligned pair, and a warm-up of 64 pairs holds VALID and TRIGGER at 0.
     - bench ``pedestal``, four-state reset simulation
   * - R5
     - The stage budget left out the scan flip-flop, skew and derate, and a stage of eight adder levels plus 1.1 mm of wire missed by 0.83 ns.
     - high
     - 10 ns per stage: six adder levels and about 2 ns of wire, and a register stage on every path through an SRAM gap or over about 1 mm.
     - placed timing at ss (runs/)
   * - R6
     - The apply data could change while the core loaded them, so a write right after APPLY reached the core or tore a value.
     - medium
     - A shadow copy in the ``hclk`` domain, loaded at the command and frozen until the acknowledge returns low.
     - bench ``apply``
   * - R7
     - In shift mode every crossing is a path of one clock, with the lane and ``hclk`` trees about 1 ns earlier than the core tree, so configuration bits missed hold by 0.6 ns at ff.
     - medium
     - ``scan_clk`` reaches every domain within about 0.5 ns of its mean, and hold is repaired in shift mode. ``scan_en`` is free in shift, ``test_mode`` held in both modes.
     - sign-off timing, mode shift, ss and ff
   * - R8
     - The SRAM pins are not on the faces the plan assumed, so a single read pointer in the centre band routed seven bits per SRAM back through the gaps to pins with a 0.04 ns transition limit.
     - medium
     - A copy of the pointer registers in each band beside the pins, blockages kept clear of the gap-wall pins, and a west channel.
     - floorplan script, placed design
   * - R9
     - Lanes placed under the SRAM columns they write spread lane 0 over 2.1 mm and missed hold by 0.36 ns at ss.
     - medium
     - Compact lane pin groups at a fixed pitch, a delay cell on every lane input, capture flip-flops within 0.5 ns of the tree's mean.
     - per-lane table at ss and ff
   * - R10
     - A writer that waits for the reader holds only two words of skew, so a lane 3 words early overflowed forever.
     - medium
     - The writer runs free and the reader reads a fixed distance behind, which allows 3 words of skew.
     - bench ``skew3``, ``skew4``
   * - R11
     - The axis rule without the cross moment cannot tell 45 from 135 degrees.
     - medium
     - Explicit ``A`` and ``B`` in raw moments.
     - bench ``axes``, model tests
   * - R12
     - The phase-0 sample at delay 7 needs a ninth sample, which an 8-sample line does not hold.
     - low
     - The crossbar selects from the current pair and the 8-sample line.
     - bench ``gradients``
   * - R13
     - The cell estimate puts three hypotheses nearer 38,000 than four.
     - low
     - None. The first synthesis sets ``N_HYP`` by the rule.
     - first synthesis cell count (runs/synth_n_hyp.rst)

A second reading of the plan brought three more cases.

.. list-table:: Second reading
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A reader that stays a fixed distance behind the synchronized write pointer follows its jitter. With ``rx_clk2`` on the core's sampling edge the pointer reads 8, 9, 9, 11 and the core reads words 5, 6, 6, 8, so one word is used twice and the next is lost with no error.
     - high
     - The read pointer is set once at the start of search and then advances one word per cycle. The synchronized pointer only checks the distance, with one word of tolerance.
     - bench ``skew3`` (lane 2 on the core edge with jitter)
   * - S2
     - A reset of the sending side changed the handshake data while the receiver still saw the request, so the core could load defaults or a mixture.
     - high
     - Shadow and snapshot data have no reset. After its own reset a side waits until it sees the other side's signal low before it loads data or raises a request.
     - bench ``reset_ahb``, ``reset_core``
   * - S3
     - The use of a lane's valid bit was undefined, so an idle word of 0xAA could trigger with VALID set, or skipping it would slip one lane against the others.
     - medium
     - An invalid word keeps its sample slot, enters as zero signal, does not move the baseline and clears VALID for every decision that reads it (pairs t to t+5).
     - bench ``training``

Faults found during the design work get the same treatment.

.. list-table:: Found later
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - After a REALIGN, pairs of the old alignment still in the pipeline left as VALID primitives during the search.
     - medium
     - A restart of the alignment clears the warm-up count at once, so those pairs leave as invalid.
     - bench ``reset_ahb``, ``apply``, ``skew3``
   * - D2
     - The ERROR decision for a command write depended on ``hwdata`` in the same cycle, which left 1.4 ns from the AHB inputs to ``hresp`` (9 ns in, 9 ns out, 0.6 ns uncertainty).
     - medium
     - Every write to CONTROL while BUSY or in core reset is refused in its address phase, so ``hresp`` and ``hreadyout`` come from flip-flops.
     - bench ``apply``, placed timing (runs/place_second.rst)
   * - D3
     - A search that started while an early lane had passed a frame marker and a late lane had not locked the late lane on that marker, and the early lane overflowed.
     - medium
     - The read pointers are set only when no lane holds a marker among its three newest words.
     - bench ``reset_core``, ``reset_ahb``; no case aims at it, and a mutant of the rule survives
   * - D4
     - With ABC's delay target at the full period, the fit's axis pick was mapped to 11.8 ns of cells and missed by 1.4 ns at placement.
     - medium
     - ABC's target is 8 ns, the logic part of the stage budget.
     - runs/synth_n_hyp.rst, runs/place_second.rst
   * - D5
     - The test inputs of the five clock muxes hang on the ``clk_core`` port net (0.31 pF) and the tree builder padded them, so in shift mode the lane capture flip-flops saw ``scan_clk`` up to 13 ns late, and hold repair in shift mode then broke the lanes' setup in function.
     - high
     - Open. The tree must be built by the script as the plan draws it, with the mux test inputs on a branch of their own timed to the core tree.
     - lane table (runs/cts_first.rst)
