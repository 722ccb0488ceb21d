OMU interface
=============

The OMU has one clock domain for the data path (``clk_core``) and one for configuration (``pclk``).
Pixel and colour inputs enter on the west edge, points and records leave on the east edge, and APB and
scan sit on the south edge. Every port is driven by ``BUFx4_ASAP7_75t_L`` and every output carries
10 fF.

Ports
-----

.. table:: Ports

   =========== === ========== ===== ================================================
   port        dir width      edge  meaning
   =========== === ========== ===== ================================================
   clk_core    in  1          west  core clock
   rst_core_n  in  1          west  core reset, asynchronous, active low
   pix_valid   in  1          west  a beat of four pixels
   pix_sop     in  1          west  first beat of a profile (row 0, beat 0)
   pix_sol     in  1          west  first beat of a row
   pix_data    in  40         west  pixel of column 4j + k in bits [10k + 9 : 10k]
   col_valid   in  1          west  a colour pixel
   col_sol     in  1          west  first pixel of a colour line
   col_data    in  30         west  red [29:20], green [19:10], blue [9:0]
   pt_valid    out 1          east  a point
   pt_sop      out 1          east  the point of column 0
   pt_height   out 16         east  calibrated height, 0 for no peak
   pt_label    out 8          east  provisional label, 0 for background
   pt_rgb      out 30         east  colour, as ``col_data``
   rec_valid   out 1          east  a record beat
   rec_last    out 1          east  last beat of a record
   rec_data    out 64         east  record beat
   rec_ready   in  1          east  the receiver takes the beat
   pclk        in  1          south APB clock
   presetn     in  1          south APB reset, asynchronous, active low
   apb_psel    in  1          south APB3
   apb_penable in  1          south APB3
   apb_pwrite  in  1          south APB3
   apb_paddr   in  12         south byte address; bits [1:0] are ignored
   apb_pwdata  in  32         south APB3
   apb_prdata  out 32         south APB3
   apb_pready  out 1          south APB3
   apb_pslverr out 1          south APB3
   scan_en     in  1          south scan shift enable
   scan_in     in  8          south scan chain inputs; chain 7 is in the pclk domain
   scan_out    out 8          south scan chain outputs
   =========== === ========== ===== ================================================

``pix_``, ``col_``, ``pt_`` and ``rec_`` are timed against ``clk_core``; ``apb_`` against ``pclk``. The
input budget of the west ports is 45% of the period, the output budget of the east ports 50%, and the
APB and scan budgets 40%. In shift mode every port has 40% of the 10 ns clock.

``apb_prdata`` is 0 in every cycle but the last cycle of a read that ends without ``apb_pslverr``,
and ``apb_pslverr`` is 0 whenever ``apb_pready`` is low. When ``pt_valid`` is low, ``pt_sop``, ``pt_height``, ``pt_label`` and ``pt_rgb`` are 0. When
``rec_valid`` is low, ``rec_last`` and ``rec_data`` are 0. ``rec_valid``, ``rec_last`` and
``rec_data`` hold until the beat is taken (``rec_valid`` and ``rec_ready`` high at a rising edge).
Beats of one record leave in order; a record is never interleaved with another.

Registers
---------

Registers are 32 bits wide and little-endian; unlisted bits read 0 and ignore writes. Every register
but ``ID`` lives in the core. An access to an address that is not listed ends with ``apb_pslverr`` and
reads 0. Writes to read-only registers are ignored.

An access to a core register waits (``apb_pready`` low) for a request and acknowledge handshake across
the clocks. Counting the pclk edge that samples the setup phase as edge 0, the core raises its
acknowledge at the fourth clk_core edge after edge 0, and ``apb_pready`` rises at the second pclk edge
after the first one that follows the acknowledge. With clk_core at 770, 800, 900 or 1,000 MHz and pclk
at 100 MHz, four clk_core cycles are shorter than one pclk cycle, so ``apb_pready`` rises at edge 3 for
every phase of the two clocks: the access has exactly three wait states and takes five pclk cycles with
its setup phase. An access whose setup phase directly follows the end of another core access, with no
idle pclk cycle between, has one wait state more at these clocks, because it waits for the core's busy
level to cross. ``ID``, unlisted addresses and core accesses set up once the pclk side sees the core in reset
end without a wait state.

.. table:: Register map

   =========== ============== ============= =========================================== ======
   offset      name           access        fields                                      reset
   =========== ============== ============= =========================================== ======
   0x000       ID             RO            0x4F4D5501, answered in the pclk domain
   0x004       CTRL           RW            [0] CAL_BYPASS: height = u, colour offset 0 0x1
   0x008       PEAK_THRESHOLD RW            [9:0] lit pixel threshold T                 0x40
   0x00C       PEAK_WIDTH_MAX RW            [3:0] widest accepted run W                 0x8
   0x010       PEAK_SUM_MIN   RW            [12:0] least accepted run sum               0x1
   0x014       PEAK_SUM_MAX   RW            [12:0] greatest accepted run sum            0x1FFF
   0x018       BELT_THRESHOLD RW            [15:0] heights above it are foreground      0x100
   0x020       STATUS         W1C           [0] FRAME_ERROR, [1] LABEL_OVERFLOW,        0x0
                                            [2] COLOR_LATE; sticky, a 1 clears
   0x024       FRAME_ERRORS   RO            [15:0] framing errors, saturating           0x0
   0x028       LABEL_OVERFLOW RO            [15:0] foreground points without a label,   0x0
                                            saturating
   0x02C       COLOR_LATE     RO            [15:0] colour pixels dropped, saturating    0x0
   0x030       PROFILE        RO            [15:0] number of the last profile started   0x0
   0x034       OPEN_OBJECTS   RO            [8:0] labels allocated                      0x0
   0x040       CAL_INDEX      RW            [10:0] calibration entry (column)           0x0
   0x044       CAL_WORD0      RW            [15:0] a0, [31:16] a1                       0x0
   0x048       CAL_WORD1      RW            [15:0] a2, [31:16] a3                       0x0
   0x04C       CAL_WORD2      RW            [11:0] colour offset o, [13:12] spare       0x0
   0x050       CAL_COMMAND    WO            1 write entry, 2 read entry, 3 fill table
   =========== ============== ============= =========================================== ======

Configuration registers (0x004 to 0x018) form the pending copy that is captured at ``pix_sop``
(specification, "Configuration and the profile snapshot"). ``STATUS`` bits are set by events in the
core; when an event and a clearing write meet in one cycle, the bit stays set. An event shows in
``STATUS`` and its counter within four clk_core cycles of the cycle in which it is at the pins. A label
overflow, and a label taken for ``OPEN_OBJECTS``, show within four cycles of their point on the ``pt_``
ports. A label that a record frees is free within four cycles of the record's last beat being taken. A
read returns the registers as they stand when the core raises its acknowledge.

Calibration table access
~~~~~~~~~~~~~~~~~~~~~~~~

A write of 1 to ``CAL_COMMAND`` writes ``CAL_WORD0`` to ``CAL_WORD2`` into entry ``CAL_INDEX``; a 2
reads the entry into ``CAL_WORD0`` to ``CAL_WORD2``; a 3 writes them into all 2,048 entries. A write or
read then adds 1 to ``CAL_INDEX`` (modulo 2,048). Any other value is ignored. The table is used in every
point window, so a command waits for the idle window: the APB access ends only when the command is
done, which can take up to about 2,100 clk_core cycles for a write or read (about 275 pclk cycles at 770 MHz and 235 at 900 MHz) and
2,048 more for a fill. A command never disturbs a point window: a waiting command gets the table in
cycle t0 + 2059, after the window's last table read. Points of a profile use the table as it stands at
that profile's column 0. A core reset drops a command that is still waiting, and the table keeps the
entry it had (specification, "Resets").

Requests that meet
------------------

.. table:: Outcome where requests meet on one address or resource

   =========================================== ============================================
   case                                        outcome
   =========================================== ============================================
   calibration command during a point window   held until the point window ends
   configuration write near ``pix_sop``        completed before ``pix_sop`` - 16: this
                                               profile; setup phase sampled after
                                               ``pix_sop``: next profile; between: free
   ``rec_ready`` low for a long time           records wait, labels waiting to close stay
                                               allocated, points are never delayed
   no free label                               the point gets label 0 and is counted
   framing error in rows 0 to 30               all points of the profile are zeroed
   framing error in row 31 at cycle E          points leaving from E + 4 on are zeroed
   colour pixel after t0 or beyond pixel 2,047 dropped and counted
   APB access while the core is in reset       ends with ``apb_pslverr`` and takes no effect;
                                               one sampled at A1 or A2 (the first two pclk
                                               edges after the core takes in the reset)
                                               ends at A4
   first access after a core reset             served normally from the later of the fifth
                                               pclk edge after clk_core edge 3 after
                                               ``rst_core_n`` falls (sixth after an access
                                               cut short) and the third or fourth pclk edge
                                               after ``rst_core_n`` rises, by the phase of
                                               the clocks (770, 800, 900 or 1,000 MHz)
   access that ends with ``apb_pslverr`` at a  no effect, but a calibration entry already
   core reset                                  written stays
   two core resets                             ``rst_core_n`` high for at least six pclk
                                               cycles between them
   calibration command waiting at a core reset dropped: ``apb_pslverr``, the entry unchanged
   register access in flight at a core reset   normal end with the value from before the reset
                                               if pclk sampled the acknowledge before the
                                               reset acted, else ``apb_pslverr`` and 0
   ``presetn`` during a pending core access    the access may or may not take effect; new
                                               accesses wait until the core is idle
   ``STATUS`` event and clear in one cycle     the bit stays set
   =========================================== ============================================

The table gives the hand-off databases, which carry the fixed core reset. In the base
database the first access after a core reset is served normally from the third or fourth pclk edge
after ``rst_core_n`` rises, by the phase of the clocks, and after a core reset shorter than two pclk
cycles plus three clk_core cycles an access that ends with ``apb_pslverr`` may have taken effect
(specification, "Resets").
