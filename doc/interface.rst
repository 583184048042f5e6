Maule-TRG interface
===================

This page gives what is seen at the ports and in the registers of
``maule_trg``. The processing behind them is in the specification
(``doc/specification.rst``).

Ports
-----

.. table:: Ports

   ======================  =====  ======  ========  ==================================================
   port                    dir    width   clock     function
   ======================  =====  ======  ========  ==================================================
   rx_clk0                 in     1                 lane 0 forwarded clock, 75 MHz
   lane0_data              in     112     rx_clk0   pixels 0 to 6, two samples each
   lane0_valid             in     1       rx_clk0   1 for a data word, 0 for a training word
   lane0_frame             in     1       rx_clk0   1 on the first word of a frame
   rx_clkN (N = 1 to 3)    in     1                 lane N forwarded clock, 75 MHz
   laneN_data              in     64      rx_clkN   pixels 4N+3 to 4N+6, two samples each
   laneN_valid             in     1       rx_clkN   as lane 0
   laneN_frame             in     1       rx_clkN   as lane 0
   clk_core                in     1                 core clock, 75 MHz; scan_clk in shift mode
   rst_n                   in     1       async     core and lane reset, active low
   trig_out                out    16      clk_core  trigger primitive, one per cycle
   hclk                    in     1                 AHB clock, 50 MHz
   hresetn                 in     1       hclk      AHB reset, active low, released on an hclk edge
   hsel                    in     1       hclk      AHB-Lite slave select
   haddr                   in     12      hclk      byte address
   htrans                  in     2       hclk      transfer type
   hwrite                  in     1       hclk      1 for a write
   hsize                   in     3       hclk      transfer size
   hwdata                  in     32      hclk      write data
   hready                  in     1       hclk      previous transfer complete
   hrdata                  out    32      hclk      read data
   hreadyout               out    1       hclk      transfer complete
   hresp                   out    1       hclk      0 OKAY, 1 ERROR
   test_mode               in     1       static    1 in scan test, 0 in function
   scan_en                 in     1       scan_clk  1 shifts the scan chains
   scan_in                 in     16      scan_clk  chain inputs
   scan_out                out    16      scan_clk  chain outputs
   ======================  =====  ======  ========  ==================================================

Sample s of the lane's local pixel p is at ``laneN_data[16p+8s +: 8]``. The
lane ports are captured on the rising edge of their ``rx_clkN`` and must be
stable from 4.5 ns before to 1.0 ns after it.

AHB-Lite transfers
------------------

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are 1.
Reads and writes complete with no wait state and an OKAY response, except for
the cases below, which get the two-cycle ERROR response (``hresp = 1`` with
``hreadyout = 0``, then ``hresp = 1`` with ``hreadyout = 1``). A transfer that
gets ERROR has no effect.

- A write whose ``hsize`` is not 2 (32 bits), at any address.
- A write to CONTROL while STATUS.BUSY is 1 (a transfer to the core is in
  flight, the reissue after a core reset included), whatever its data.
- A write to CONTROL while STATUS.CORE_RESET is 1, whatever its data.

The two CONTROL cases are decided in the address phase, so that ``hresp``
and ``hreadyout`` come from flip-flops. A write to CONTROL that only changes
STATUS_HOLD must therefore wait for BUSY to fall too.

``hrdata`` is 0 in every cycle that is not the data phase of a read. Reads of
any size return the whole word. Reads of unused addresses return 0,
and writes to them or to read-only registers are ignored, both with OKAY.
``haddr[1:0]`` is ignored. Write data are taken in the data phase, so a read
of the same register in the next transfer returns the new value.

A read returns the register as it stands at the end of its address phase,
after any write that completes at that edge. The bits that come from the core
can be one ``hclk`` cycle older: STATUS.CORE_RESET, the registers from 0x040
on, and STATUS.BUSY when a reset of one side alone cuts a transfer short.

Registers
---------

The configuration registers (0x010 to 0x034) are read back as written. The
core uses them only after an APPLY. Registers of hypotheses h >= ``N_HYP``
read 0 and ignore writes. Bits outside the fields read 0.

.. table:: Register map

   =======  ===============  ====  =======================================================================
   address  name             type  fields (reset value)
   =======  ===============  ====  =======================================================================
   0x000    ID               RO    [31:16] 0x4D54, [15:8] 0x01 (version), [3:0] N_HYP
   0x004    CONTROL          RW    [0] APPLY, [1] CLEAR_STATUS, [2] REALIGN (write 1, read 0), [8] STATUS_HOLD (0)
   0x008    STATUS           RO    [0] BUSY, [1] CORE_RESET
   0x010    PIXEL_THRESHOLD  RW    [10:0] pixel threshold on the 8-sample integral (100)
   0x014    PATCH_THRESHOLD  RW    [14:0] patch threshold on the best window (2000)
   0x018    BASELINE         RW    [2:0] SHIFT (4), [15:8] MARGIN (12)
   0x01C    TRAINING         RW    [7:0] training pattern (0xA5)
   0x020    GRADIENT0        RW    [7:0] G_0, signed, 4 fraction bits ((2h - N_HYP + 1) x 8)
   0x024    GRADIENT1        RW    [7:0] G_1, as GRADIENT0
   0x028    GRADIENT2        RW    [7:0] G_2
   0x02C    GRADIENT3        RW    [7:0] G_3
   0x030    GRADIENT4        RW    [7:0] G_4
   0x034    GRADIENT5        RW    [7:0] G_5
   0x040    LANE_STATUS      RO    [0] ALIGNED, [4:1] OVERFLOW per lane, [5] FRAME_ERROR,
                                   [9:6] TRAINING_MISMATCH per lane (mask not zero), [23:16] ALIGN_COUNT
   0x044    TRIGGER_COUNT    RO    [15:0] primitives with TRIGGER = 1, saturating
   0x080    MASK0_0          RO    lane 0 mismatch mask bits 31:0
   0x084    MASK0_1          RO    lane 0 bits 63:32
   0x088    MASK0_2          RO    lane 0 bits 95:64
   0x08C    MASK0_3          RO    lane 0 bits 111:96 in [15:0]
   0x090    MASK1_0          RO    lane 1 bits 31:0
   0x094    MASK1_1          RO    lane 1 bits 63:32
   0x098    MASK2_0          RO    lane 2 bits 31:0
   0x09C    MASK2_1          RO    lane 2 bits 63:32
   0x0A0    MASK3_0          RO    lane 3 bits 31:0
   0x0A4    MASK3_1          RO    lane 3 bits 63:32
   =======  ===============  ====  =======================================================================

With ``N_HYP = 4`` the gradient defaults are -24, -8, 8 and 24 (-1.5 to +1.5
samples per half pitch).

The registers from 0x040 on are read from the last status snapshot. They read
0 while STATUS.CORE_RESET is 1 and after ``hresetn`` until the first snapshot
lands. ALIGN_COUNT counts completed alignments and
saturates at 255. OVERFLOW, FRAME_ERROR, the masks and the counters are
sticky until CLEAR_STATUS or ``rst_n``. ALIGNED is the current state.

Commands
--------

A write to CONTROL with any of bits 2:0 set starts one transfer to the core.
The transfer carries the configuration registers as they are at that write and
the three command bits. APPLY makes the core load the configuration,
CLEAR_STATUS clears the sticky flags, masks and counters, and REALIGN restarts
the lane alignment. Bits may be combined. STATUS.BUSY is 1 from the write
until the acknowledge has returned low, typically 8 and at most 12 ``hclk``
cycles. It is also 1 while the core is in reset and a reissue is due.
STATUS_HOLD is an ordinary bit of the ``hclk`` side, written by every write to
CONTROL.

Where requests meet
-------------------

.. table:: Outcomes of colliding requests

   ===============================================  ================================================================
   case                                             outcome
   ===============================================  ================================================================
   write to a configuration register while BUSY     the register takes the value (OKAY), the transfer in flight
                                                    carries the old one, the next APPLY carries the new one
   APPLY while BUSY                                 ERROR, no effect, the transfer in flight completes unchanged
   APPLY while the core is in reset                 ERROR, no effect
   status read while a snapshot is captured         the word comes whole from the old or the new snapshot,
                                                    which one is free; words read in sequence can come from
                                                    different snapshots unless STATUS_HOLD is set
   lane word while its lane is in reset             not written; the word is lost
   lane word in the first rx cycle after release    written if it reaches the pins at or after the second
                                                    rx_clkN edge after rst_n rises, else lost
   AHB transfer in the first cycle after hresetn    taken
   AHB transfer in the first cycle after rst_n      taken; STATUS.CORE_RESET stays 1 for two to three hclk
   ends                                             cycles after the core's synchronizer releases, and commands
                                                    get ERROR until it falls
   hresetn while a command is in flight             the command completes with the values it carried, or
                                                    has no effect; the core never takes defaults or a mixture
   rst_n while a snapshot is in flight              the hclk side clears its capture while CORE_RESET is 1,
                                                    so status reads 0 until a new snapshot lands
   command write as rst_n falls                     ERROR, or OKAY when rst_n falls in the last hclk cycle of its
                                                    address phase or later, and then its APPLY is carried by the
                                                    reissue after the reset
   ===============================================  ================================================================

Trigger output
--------------

``trig_out`` changes on the rising edge of ``clk_core``. Its fields are given
in the specification (Primitive). It is 0 during ``rst_n``, before the first
alignment, during search and through the 64-pair warm-up.
