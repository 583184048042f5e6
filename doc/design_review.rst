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
     - The clock tree script builds the tree as the plan draws it. The mux test inputs come off the port net before the tree is built and hang on a scan clock branch of their own (runs/cts_trunk.rst), since cts_fourth a buffered spine along the east strip and the south edge.
     - lane table (runs/cts_first.rst, runs/lane_table_tenth.rst); D9 holds what is still open in shift mode
   * - D6
     - At ss 1,245 pins were over the 0.75 ns slew limit on route_tenth, on 301 nets with a median routed length of 427 um, mostly placement buffers driving long wires that carry antenna diodes. 66 nets broke the antenna rule after two repair rounds.
     - high
     - Open. A wire-length bound at placement crowded the SRAM gaps with buffers and raised the overflow (runs/place_sixth.rst), so it was not kept. The incremental ECO sizes the drivers and buffers the far loads on the extracted routes, and its own antenna rounds put a diode, then a buffer, beside each failing gate: on route_tenth it left 4 antenna nets and 232 slew misses at ss (runs/eco_incremental.rst). On route_eleventh its route did not end clean (eco_incremental_5), so the release keeps the main route's 56 antenna nets and 1,171 slew misses at ss (runs/route_eleventh.rst). What the ECO's second pass left, and its repair in trials: D19.
     - sign-off electrical and antenna checks
   * - D7
     - 23 SRAM read-data pins drove more than their 27.56 fF at ss, because the global router detoured the short nets to their capture flip-flops and the repair then added a buffer beyond the pin's reach.
     - medium
     - Open. Capture flip-flops placed beside the pins lost the gain at global route (runs/place_sixth.rst). The incremental ECO puts a buf_4 12 um from each overloaded pin, which left one pin at 28.56 fF on route_tenth (runs/eco_incremental.rst). route_eleventh without the ECO has 22 pins over at ss (worst 37.22 fF). What the ECO's second pass left, and its repair in trials: D19.
     - sign-off electrical check
   * - D8
     - The clk_core tree reached 3.972 ns with 0.992 ns of skew at ss (3.5 and 0.6 allowed). The latest registers hung at the end of a 1,530 um arm and the earliest on one of 190 um.
     - high
     - Closed in route_thirteenth: 2.806 to 3.372 ns at ss, skew 0.566 ns, SRAM lead -0.041 ns, routed and extracted (runs/lane_table_thirteenth.rst). The way there: the trunk runs west so that every arm is about 700 um, wide leaves are split, the trunk is driven in two stretches and the half level is gone (runs/cts_fourth.rst, 13 trials). Routed and extracted on route_eleventh: 3.115 to 3.681 ns, skew 0.566 ns (met). The 937 registers over 3.5 ns all hang on whole leaves of the west half; five clkbuf_16 levels of 0.43 to 0.80 ns from the east-edge pin set the insertion (runs/route_eleventh.rst). A clkinv_16 root and trunk with each lane's clock mux moved to its loads (``fast_trees`` in flow/maule_trg/clock.tcl) reached 2.871 to 3.367 ns on its global route before repair (trial I), and trial M, the same without the root-buffer bypass, 2.907 to 3.332 ns with its repair; the flow builds trial M (runs/cts_fifth.rst, D15), and route_thirteenth routed it.
     - lane table
   * - D9
     - In shift mode ``scan_clk`` reached lane 0's mux through one 0.735 pF wire that the router sent 6 mm round the SRAM rows, so the ring words came 1.9 ns after the mean (1.5 allowed) and lane 0's capture flip-flops missed hold from their pins by up to 0.198 ns at tt.
     - high
     - Port skew closed: a spine of clkbuf_16 along the east strip and the south edge feeds each mux test input from the segment passing it, and route_eleventh passes every clock item of the sign-off in shift mode. Shift-mode hold is open: on route_thirteenth lane 3's pointer synchronizer g_sync[3] misses by 0.004 ns at ff (0.128 ns at tt on route_eleventh). The ECO's pads for these, with the whole block routed again, met shift-mode hold at every corner on route_eleventh (runs/eco_incremental.rst, eco_incremental_6).
     - sign-off clocks and slack checks, mode shift
   * - D10
     - 72 clock pins were over 150 ps at tt. 14 sat on stock leaves to lane 0's reset synchronizer, which placement had left at x = 2,205 um while the registers it releases lie between 757 and 1,736 um, and 58 on three core leaves that spanned 551 to 1,066 um.
     - medium
     - Closed. Each reset synchronizer is placed at the centroid of its registers before the trees are built, and a leaf wider than 200 um is split. No clock pin is over 150 ps at tt on route_eleventh, routed and extracted (runs/route_eleventh.rst).
     - sign-off clocks check
   * - D11
     - The global route of route_tenth left an overflow of 291, mostly on met3 along the read edges of the two eastern SRAMs of row A, in the east strip and in the south band. Congestion there caused the detours behind the earlier skew and setup misses (runs/detour_guides.rst).
     - medium
     - Open. The detailed router clears it, and the detour guides give the long nets their own routes. route_eleventh has 233 in 96 GCells, at the same places, and its detailed route ended clean (runs/route_eleventh.rst, congestion map).
     - global route report, congestion map in runs/route_tenth.rst
   * - D12
     - The ECO stage removed every wire and routed the whole block again, which did not end clean (202 markers, runs/eco_full_route.rst).
     - high
     - Open. The ECO now edits locally on the extracted routes and routes only the nets whose pins changed or moved, in two passes. On route_tenth it ended clean with its antenna rounds. On route_eleventh the route of 501 ECO nets stood at 2,495 markers after ten iterations, most in the centre band (runs/eco_incremental.rst, eco_incremental_5), so make signoff finishes from the main route (ECO=0) until it ends clean. D17 found why, and with the whole block routed again after the edits the ECO's route and antenna rounds ended clean on route_eleventh (eco_incremental_6). In signoff_fifteenth, inside make signoff, both passes and their antenna rounds ended with no marker and the sign-off's routing check passed; the first pass still routes the whole block again on its guides, and only the later passes keep the unchanged wires (runs/signoff_fifteenth.rst).
     - sign-off routing check on the ECO's database
   * - D13
     - The ECO read the slew limit in seconds and converted it, though this OpenSTA gives it in ns, so its limit was 7.5e8 ns. Every net counted as fixed after its first larger size, and no resize was checked against the limit.
     - medium
     - The ECO takes the value as it comes and stops if it is not between 0.05 and 5 ns (commit ebd1bf0). With the check working, route_eleventh's 172 nets took 142 resizes and 8 buffers.
     - ECO session log (runs/eco_incremental.rst, eco_incremental_5)
   * - D14
     - The route of the ECO nets on route_eleventh stopped on DRT-1231 at mismatch_mask[135] RESET_B, a pin whose cell and net the ECO had not touched, twice alike.
     - low
     - flow/eco_route.tcl catches the error, removes that net's wires and starts the route again, at most ten times; this cleared it in each run since.
     - ECO route log (runs/eco_incremental.rst, eco_incremental_5)
   * - D15
     - A clkinv_16 root and trunk bring clk_core 0.237 ns earlier at ss, but the root's 35.6 fF on the port net, driven from a buf_2 in the SDC, makes the scan spine 0.29 ns later, and lane 0's capture flip-flops then come 1.75 ns after the core mean in shift mode (1.5 allowed) on the placement estimate.
     - medium
     - Open. Each clock mux moves from its pin to its loads behind a clkbuf_16 on the functional clock port, so the spine reaches the mux without that buffer: lane 0 at 1.11 ns on the estimate, and the latest lane capture flop 0.66 ns after the shift-mode mean on the global route. With the lane and hclk root buffers also bypassed, the global route's timing repair stopped on GRT-0229 (edge usage 65535); without the bypass (trial M) it ended, with clk_core at 3.332 ns on the global route. The flow builds trial M. Routed and signed off in route_thirteenth, it passed every clock item: scan_clk port skew 1.070 ns at ss, and every lane item of the lane table, though lane 1's hold at its pins is only +0.006 ns at ss (runs/route_thirteenth.rst).
     - lane table, shift-mode arrivals on the global route
   * - D16
     - The ECO's incremental global routes did not set the layer reserve of the main global route (0.45 on met1 to 0.15 on met4).
     - low
     - Tried and left out: with the reserve the ECO route repeated eco_incremental_5 marker for marker (8032, 3833, 3515, 2907, 2754), so it is not the cause of the standing markers (runs/rebuild_twelfth.rst).
     - ECO route log
   * - D17
     - The route of the 501 ECO nets alone on route_eleventh stood at 2,491 markers. 1,997 of them were an ECO net laid over one of 838 nets that kept their wires, mostly met1 shorts in the centre band, and no iteration moved the kept wires.
     - high
     - ``eco_route_all 1`` in flow/maule_trg/eco_setup.tcl: every net loses its wires after the edits and the whole block is routed again on its guides. On route_eleventh that route ended clean in 30 iterations, both antenna rounds ended clean, and the sign-off found 0 antenna nets, shift-mode hold met at every corner, and 212 slew misses at ss and 6 SRAM read pins over their load left for the second pass (runs/eco_incremental.rst, eco_incremental_6).
     - sign-off routing, antenna, slack and electrical checks on the ECO's database
   * - D18
     - The ECO's second antenna round stopped flow/eco_route.tcl with EST-0104 (inconsistent parasitics state) in route_compressed and again in signoff_fifteenth's first ECO pass, after estimating parasitics once before the rounds had been tried as a fix. A fresh session that read route_compressed's first-round database and ran the round with a print at each step stopped at the first insert_buffer, which came after a diode made through the database in the same round. On route_eleventh the same code had run its second round.
     - high
     - The round now decides each pin's repair first, inserts the buffers and only then makes the diodes. A test session with this order, on route_compressed's first-round database, placed 24 buffers and 32 diodes without the error, then 4 diodes in a second round, and left 0 antenna nets (runs/signoff_fifteenth.rst). In signoff_fifteenth's build the stage's own second round put 24 buffers and 32 diodes without the error, a third round 8 diodes, and the build's sign-off found 0 antenna nets (runs/signoff_fifteenth.rst).
     - ECO route log
   * - D19
     - After the ECO's second pass, route_compressed kept 32 slew pins at ss on seven nets and one SRAM read-data pin over its load limit. Three nets were touched nets that the pass's incremental global route sent up to 1,242 um round a box of 105 um; a flip-flop at its largest size still drove the wire to its far buffer; a buf_8 put beside a buf_16 drove the same 1,350 um wire; two nets were moved over the limit by the pass's own route; and the SRAM net read 26.7 fF in the pass's extraction and 29.15 fF in the sign-off's.
     - medium
     - Touched nets over twice their box and 300 um are routed alone in a scratch session (flow/eco_detours.tcl) and take the shorter guide, with the pin's own GCell added where the route alone put it in the next one. SRAM read-data nets within 12% of their limit are buffered; a driver that is not a buffer and lies over 500 um from its far buffer gets a buffer beside it; one far load beyond 800 um takes repeaters; and a third pass repairs what the second pass's route moved. In trial E of runs/eco_detours.rst every electrical item passed at ss, tt and ff in both modes, with slack met. Not yet in a whole build.
     - sign-off electrical check (runs/eco_detours.rst)
   * - D20
     - After ``hresetn`` alone, with the core still running on an applied configuration, a later ``rst_n`` brought no reissue. STATUS read CORE_RESET and then 0, BUSY never rose, and the core went on with the default thresholds and gradients. ``hresetn`` cleared the flag that marks the shadow as holding an applied configuration, and the reissue is armed only while that flag is set.
     - high
     - The flag is cleared only at an ``hclk`` edge where ``hresetn`` is low and the ``hclk`` side sees the core in reset, so only resets of both sides that overlap count as a power-on reset.
     - bench ``reset_core`` (APPLY, ``hresetn`` alone, then ``rst_n``)
   * - D21
     - ``rst_n`` reset every stage of the three ``hclk``-side synchronizers of core signals (core reset, apply acknowledge, snapshot acknowledge). Their outputs then changed between ``hclk`` edges at the D inputs of eight ``hclk`` registers, ``command_guard_q`` and ``read_data_q`` among them, so a read whose address phase ended as ``rst_n`` fell could return a word mixed from the snapshot and zeros. The crossing waiver of ``rst_n`` and the comment on its constraints said that ``rst_n`` reached the ``hclk`` side only through a synchronizer.
     - medium
     - ``rst_n`` resets only the first stage of those synchronizers, whose inputs hold the reset value when it is released, and the later stages follow on ``hclk`` edges. The core's reset synchronizer keeps its reset for two core edges after ``rst_n`` rises, so a short pulse still reaches the output stage. The waiver and the comment now say so.
     - sign-off crossings check with the waiver's reason; bench ``reset_core``, ``reset_ahb`` and ``skew3`` (``rst_n`` pulses of three core cycles)
   * - D22
     - With the netlist of the RTL of 0f259bb the global-route stage stopped in repair_timing with GRT-0228, an edge usage of 65534 in the incremental route, in an empty GCell at the die's north-west corner. The initial route's fifty rip-up rounds had put 3,049 nets over twice their pins' half-perimeter, and the repair on those routes had added 885 buffers.
     - high
     - The stage's global routes take ten rip-up rounds. From the same 5_hold.odb the stage then ended, at 673 overflow against 276 and -0.471 ns of setup at ss on its estimate (runs/route_sixteenth.rst). Whether the stop is tied to the number of rounds was not settled. The ECO's incremental global routes take the same ten rounds since commit 4f916b9. The detailed route on the ten-round guides was clean after 44 iterations in 2 h 58 min, against 21 iterations and 57 minutes on signoff_fifteenth's fifty-round guides with 195 overflow.
     - global-route stage log of each build
   * - D23
     - The floorplan still derived the die from the synthesized cell area at 48% utilization, so the netlist of the RTL of 0f259bb (487,319 um2 of cells) got a die of 3,169.86 by 1,591.20 um, 5,043,881 um2, over the outline of 5,042,500 um2 that the specification fixed at RTL freeze. route_sixteenth was built on that die.
     - high
     - The die is the frozen outline (``die_size`` in flow/maule_trg/setup.tcl), and the core is inset from it by whole sites and rows. The current netlist fills it at 48.0% starting utilization. The floorplan and scan target check now fails on any other die, and refuses a die one site wider in CI.
     - floorplan and scan target check; sign-off goals check (die area)
   * - D24
     - route_sixteenth's global route overflowed in three places: east-west traffic of the moment fit across one cut of the centre band, the SRAMs' met1 and met2 obstruction reaching 0.18 um into the GCell row of row A's read pins, and the training check's nets through gap 3-4.
     - medium
     - met3's global-route reserve is 0.10 instead of 0.15, which keeps one more met3 track in every GCell, and the SRAM top edges sit 0.6 um above the GCell grid instead of 0.8, so the obstruction ends below the read pins' row. Trial global routes on route_sixteenth's database went from 747 to 207 overflow (runs/overflow_sixteenth.rst), and route_seventeenth's global-route stage ended at 276 against route_sixteenth's 673 (runs/route_seventeenth.rst). The training check's traffic is not addressed.
     - global-route overflow of each build
   * - D25
     - One build held two whole-block detailed routes: the main route, whose last markers cleared slowly (route_seventeenth: 1,037 markers after 139 minutes, the later iterations on about one core), and the ECO's first pass, which routes the whole block again after its edits (D17). Together they did not fit in a session, and a second ``detailed_route`` call on a saved route did not go on clearing its markers (6,355, 6,352, 6,356 in three iterations), so a stopped route cannot be resumed.
     - high
     - The main route stops after six iterations (flow/route.tcl). Its wires serve only the first pass's extraction, so ``ECO=0`` is refused. In route_eighteenth it took 46 minutes and left 6,343 markers, and the ECO read -0.087 ns of setup at ss on its extraction (runs/route_eighteenth.rst).
     - stage times in the run records
   * - D26
     - In route_eighteenth's main route, a third of the markers (1,997 of 6,343) lay in one 100 um tile of the centre band, about 1,400 of them met1 shorts and spacing in an 80 by 40 um patch of the moment fit's small gates (limits_q logic), whose count rose while the rest of the block fell. The patch's cells fill 43% of it, so the pins and the band's through traffic crowd met1.
     - medium
     - Closed. The cause is the band's east-west traffic: at x 1,250 um, where the delay summation's west half ends and the moment fit's cells begin, 1,038 met1 and met3 routes cross the band against about 900 elsewhere, which fills both layers, and the global route's overflow lies in a line there. Padding and legalizing the patch's cells did not lower its markers. Since commit 649dcc6 the flow places in routability mode and repairs on the global routes without the incremental global route, whose GRT-0229 had stopped the first trial of that placement. The repaired global route then has 122 overflow against 276, no line at x 1,250 um, and at most 920 crossing routes; the main route ends at 377 markers after six iterations, and the ECO's whole-block route is clean after 16 iterations in about 40 minutes, in route_nineteenth and again in signoff_twentieth (runs/route_nineteenth.rst, runs/signoff_twentieth.rst).
     - marker report of the main route (scripts/marker_map.py)
   * - D27
     - The ECO route's retry takes the wires off only the nets named in the markers left and routes them again in a new call, among the kept wires. In route_eighteenth's first pass it went from 5 markers to 216, stood at 101 for seven iterations, 80 of them on one net, and ended at 7 after 48 minutes, all in D26's patch.
     - high
     - Open. Since commit 3f3bdd7 the ECO's antenna stage first clears the markers area by area: every net whose guide comes within 10 um of a marker loses its wires and those nets are routed again, then within 25 and 50 um while markers remain. On route_eighteenth's 7 markers, 292 nets within 10 um lost their wires, and their route ended clean after 40 iterations (2 h 16 min), as long as the whole block's own tail. The retry itself (``eco_marker_retries 1`` in flow/maule_trg/eco_setup.tcl) is kept; route_nineteenth's whole-block ECO route was clean without it.
     - ECO route log, sign-off routing check
   * - D28
     - After the detailed router stops on DRT-1231 (a kept wire's pin without an access point), its later calls in the same session stall. In route_nineteenth the antenna round's route and its retry stood at 1,083 markers, and the second pass's route and retry at 402, each with iterations of no time, so the ECO left either a dirty route or its antenna nets unrepaired. With the named net's wires taken off before the first call, the same antenna round was clean after six iterations.
     - high
     - Since commit 1732064 the stop puts the net on the stage's access list and starts the stage again in a new session, which takes the listed nets' wires off before each route. In route_nineteenth's and signoff_twentieth's builds the first pass's antenna stage stopped once on DRT-1231 at the same pin, started again, and ended its rounds clean (runs/route_nineteenth.rst, runs/signoff_twentieth.rst). The stall itself is the router's and is not mended.
     - ECO route log
   * - D29
     - route_nineteenth's third ECO pass left one setup endpoint of the delay summation 11 ps short at ss, three ring-buffer clock pins 3.8 ps over the 150 ps slew limit at tt, on leaves that a clkbuf_16 already drove, and 17 pins up to 3 ps over the slew limit at ss. The ECO had no step for register clock pin slew, and its timing repair read its own edits on figures without their nets' wires (+0.049 ns on that endpoint). A cell whose pins the timing repair swapped also kept the wires of its nets, which reached the swapped pins; that was found by reading flow/maule_trg/eco.tcl, and no routed database was checked for such a pin.
     - high
     - Since commit 4e5b39f a fourth, closing pass (flow/maule_trg/eco_close.tcl) repairs slew to 2% under the limit and setup from 0.03 ns up to 0.10 ns, and splits a clock leaf over 142.5 ps at tt whose driver is the largest clock buffer; a cell on other nets loses its old nets' wires. In signoff_twentieth the clock items passed, but setup at ss missed by 0.230 ns on 3 endpoints of the same path, whose launch leaf is 0.75 ns later than its capture leaf, and the pass's timing repair left 3 pins at 0.849 ns of slew at ss (runs/signoff_twentieth.rst). Both misses are listed in signoff/pending with those figures. Since commit 908c56e the tree stage balances the clk_core taps, every ECO pass judges its timing repair on a copy of the extracted parasitics that holds the placement estimates of the nets it edited and lists the slew violators again after that repair, and the closing pass delays the capture clock of a register under 0.10 ns of setup within bounds that keep the tree's skew. On single-stage probes the tree's skew on the placement estimate fell from 0.634 to 0.502 ns and the closing pass's edits read -0.030 ns at ss with their wires against +0.106 ns without (runs/closing_mends.rst). In twenty_first, the first layout with these steps, the sign-off passed: setup +0.121 ns at ss, no slew pin over the limit, and the clock items met (runs/twenty_first.rst); its routed clk_core skew is D31.
     - sign-off slack, clocks and electrical checks
   * - D30
     - STATUS_HOLD stopped new snapshot requests, but a snapshot already in flight was still captured when its acknowledge came back, up to one handshake after the write that set STATUS_HOLD. With PATCH_THRESHOLD 0, so that TRIGGER_COUNT rises every core cycle, reads of TRIGGER_COUNT after that write came from two snapshots in 34 of 162 trials that placed the write at every phase of the snapshot loop.
     - medium
     - A handshake that meets STATUS_HOLD completes its four phases without a capture, and neither the capture registers nor the flag that a snapshot has landed change while STATUS_HOLD is set. The trials then return one snapshot for every read after the write.
     - bench ``status_hold`` (in the run ``apply,status_hold``)
   * - D31
     - twenty_first passed the sign-off, but its routed clk_core tree reached 2.802 to 3.428 ns at ss, 0.626 ns of skew against the specification's 0.6 ns, on the lane table. The tree stage balances taps on placement estimates, which read 0.439 ns for that tree, and no later stage read the routed tree's skew. The early end was two branches of one centre buffer and two SRAM feeds; bank 9's clk0 was 0.186 ns before its nearest flops, so a whole clock buffer after its driver would have made it late.
     - high
     - The closing pass now trims the skew on the extracted routes (flow/maule_trg/eco_close.tcl): each clock net with a pin under the latest arrival less 0.575 ns gets the least delay, from smaller sizes of its driver and of the buffer that feeds it alone, or a clock buffer after the driver, that brings it to that floor within the capture delay's bounds, the clock pin slew bound and an SRAM lead of -0.03 ns. In twenty_second it delayed 7 nets and read 0.574 ns without the new nets' wires; the sign-off passed and the lane table read 0.598 ns at ss, met by 2 ps (runs/twenty_second.rst). The margin is thin, and the tree stage's balance on placement estimates, which left that early end, is unchanged.
     - lane table
