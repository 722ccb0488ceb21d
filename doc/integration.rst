Integration notes
=================

The OMU is one hard block, instantiated four times in the vision SoC, one per laser camera. Each copy is
placed with its west edge towards the sensor receiver and its east edge towards the ejector scheduler.
Six layouts of the block are handed over, each as the same set of views. The first is the base, closed at
1.2987 ns, with the metal-only fix of the core reset made from its spare cells. The second is the 800 MHz
round on it, which swaps thresholds to reach 1.25 ns without moving a cell or a wire. The third is the
900 MHz speed grade, a layout of its own at 1.1111 ns with the same function, die and pins, which takes the
same place in the SoC's floorplan as the other two. The fourth is the compact derivative, a layout of its own
at 1.25 ns with the same function and ports on a die 23.7% smaller, whose outline and pin places are its own
(section "Compact derivative" below). The fifth is the dense derivative, a layout of its own at 1.25 ns with
192 labels in place of 128 in the compact derivative's outline and pins, a drop-in for it (section "Dense
derivative" below). The sixth is the 1 GHz speed grade, a layout of its own at 1.0 ns with the same function,
die and pins as the base and the 900 MHz grade (section "1 GHz speed grade" below).

Clocks
------

.. table::

   ========== ============ ========================================= ==========================================
   clock      pin (edge)   period                                    notes
   ========== ============ ========================================= ==========================================
   clk_core   west         1.2987 ns base, 1.25 ns after the ECO     all datapaths; the tree starts at the pin
                           and in the derivatives, 1.1111 ns and
                           1.0 ns speed grades
   pclk       south        10 ns                                     APB; asynchronous to clk_core
   ========== ============ ========================================= ==========================================

Both clocks are expected with a 50% duty cycle, and every port is launched or captured on the rising edge.
The block's tree starts at each clock pin, and its insertion delay at each corner is given in the Liberty
views as the clock pin's clock tree path. The SoC balances its own tree to the block pin against that
delay. The block's constraints hold 38 ps of setup and 8 ps of hold uncertainty on each clock, and any
jitter or skew at the pin beyond that must be covered by the SoC's own margins. The views also carry the
minimum pulse width and the minimum period at each clock pin, and the view check of ``make views`` fails
when a view's minimum period exceeds its layout's clock period. The grade's views are the only ones that
allow clk_core at 1.1111 ns (they state 1,064.7 ps at SS); the base's views need 1,252.6 ps at SS and the
800 MHz round's 1,230.0 ps, so the SoC must take the grade's layout for a 900 MHz part. Only the 1 GHz
grade's views allow clk_core at 1.0 ns (967.4 ps at SS).

In shift mode both clocks run at 10 ns and ``scan_en`` is 1. The two clocks are never timed against each
other. Every crossing goes through a two-flop synchronizer or is held stable by a handshake, and carries a
bounded delay in the constraints.

Resets
------

``rst_core_n`` and ``presetn`` are active low and may be asserted and released asynchronously. Each must be
held for at least three cycles of its own clock with the clock running. The block synchronizes both edges,
so its logic enters and leaves reset two clock edges after the pin. A reset of one domain alone is allowed
at any time, with one rule for the core reset, and the specification ("Resets") gives what each does. The
two resets may overlap in any order, and once both have ended, each domain is as its own reset leaves it.

In the hand-off databases, which carry the metal-only fix of the core reset, ``rst_core_n`` must stay high for
at least six pclk cycles (60 ns at 100 MHz) between two core resets. The SoC's reset controller must keep this
spacing, for instance by a counter on pclk that holds off a new core reset request. When it is broken, the
acknowledgement of the earlier reset can still be up in clk_core as the later one ends, and it then lets the
core leave reset before the APB side has seen the second reset. An APB access that the second reset cut short
can then end with ``apb_pslverr`` and still take effect, which is the fault of the block as first released that
the fix removed. Nothing in the block detects a reset that comes too soon, and no check on the block covers
the SoC's side of this rule.

Inside the block each reset reaches only its two-flop synchronizer. The constraints bound that path to one
period of the reset's own clock and check no hold on it, so the Liberty views carry a setup arc at each
reset pin and no hold arc. The SoC may drive the resets from any domain.

Port budgets
------------

.. table::

   ======================== ======= ============ =================================================
   ports                    clock   budget       outside logic assumed
   ======================== ======= ============ =================================================
   ``pix_``, ``col_``       core    45% input    sensor receiver alongside the west edge
   ``pt_``, ``rec_``        core    50% output   ejector scheduler across the die
   ``rec_ready``            core    50% input    ejector scheduler across the die
   ``apb_``                 pclk    40%          APB interconnect
   ``scan_``                both    40%          test controller
   ======================== ======= ============ =================================================

Budgets count from the mean clock arrival at the block's registers, so the SoC's clock tree must deliver
``clk_core`` to the block pin with the insertion delay reported in the block's timing views. Every input is
assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every output to carry 10 fF. The Liberty views are
characterized without that driving cell, so the SoC's own drivers count in full at the top.

Power
-----

The block runs from one supply of 0.7 V. The SoC feeds the block's M9 straps from bumps assumed at a
50 um pitch on each rail, each modelled by its footprint on the straps. The static drop within the block
must stay within 3% of the supply per rail, and this 3% is the block's share of the chip's drop budget.
In the release runs of 1.1 (run record "Release runs of the base and the ECO", section "Release 1.1") the
block took 1.63% (11.4 mV) on its worst rail at 770 MHz, with and without the fix, and 1.68% (11.8 mV) at
800 MHz. The 900 MHz grade took 1.84% (12.9 mV) in its record run (run record "900 MHz speed grade"), and the
compact derivative 1.93% (13.5 mV) from 20 bumps a rail on its smaller grid (run record "Compact derivative"),
and the dense derivative 1.92% (13.4 mV) on the same grid (run record "Dense derivative"). The 1 GHz grade,
on the base's grid and bumps, took 2.01% (14.0 mV) in its record run (run record "1 GHz speed grade").
All are estimates, as explained below. The drop in the SoC's own grid and bumps adds to the
block's, so the SoC must keep its share within what remains of the chip's budget after the block's 3%.

The memories' power in the sign-off has two parts. Their Liberty views carry some internal power of their
own, which the analysis takes at the workload's activity, and the configuration adds the specification's
estimate for each instance on top:

.. table::

   ================== ===== ========== ===========
   macro              count estimate   total
   ================== ===== ========== ===========
   fakeram_256x64     15    2.0 mW     30.0 mW
   fakeram7_2048x39   4     3.0 mW     12.0 mW
   fakeram7_256x256   1     4.0 mW     4.0 mW
   fakeregfile_64x64  1     1.0 mW     1.0 mW
   ================== ===== ========== ===========

In the release run of the base the memories came to 95.4 mW, so 48.4 mW from their views and the 47 mW
above, and 97.1 mW at 800 MHz. The views are the platform's stand-ins, not characterized memories, and the 47 mW are estimates, so
both parts are estimates. Because the two parts may describe the same power twice, the memories' share, the
block's total (108.4 mW for the base, 108.4 mW with the fix, 110.7 mW after the 800 MHz round and
118.1 mW for the 900 MHz grade, with 103.0 mW in its memories, 110.8 mW for the compact derivative and
113.6 mW for the dense derivative, each with 97.2 mW in its memories, and 126.1 mW for the 1 GHz grade, with
109.0 mW in its memories, all at TT) and the drops above, which the same currents drive, most likely err high.

Test
----

Scan chains 0 to 6 are in the ``clk_core`` domain and chain 7 in the ``pclk`` domain. Each starts at
``scan_in[i]`` and ends at ``scan_out[i]``. ASAP7's scan flip-flop has only an inverted output, so a chain
inverts at every other stage, and the scan shift script of the project accounts for it. Clock gates pass
the clock while ``scan_en`` is 1.

Spare cells
-----------

The layout carries 53 clusters of spare cells, 954 cells in all, for fixes in the metal and via layers
alone (specification, "Spare cells"). Every cluster holds the same 18 cells, all LVT: two ``INVx2``, one
``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,
``OAI22x1``, ``AO22x1`` and ``XOR2x1``, two ``DFFHQNx1``, one ``SDFHx1`` and two ``TIELOx1``. The cells
are named ``spare_cNN_KIND`` (``spare_c16_nand0``), their inputs sit on the tie nets ``spare_cNN_tie0_low``
and ``spare_cNN_tie1_low``, and their outputs are open. The metal-only fix of release 1.1 uses eight of them
(run record "Metal-only fix of the core reset"); the rest are free in both hand-off databases.

A metal-only fix takes its cells from the nearest clusters that still have them unused, moves their input
pins from the tie nets to the signals of the fix, clocks a spare flop from the leaf net of the registers it
works with (an ungated one for a synchronizer stage), lifts the dont_touch of the gates it uses for the
rewiring and sets it again, and routes only the nets whose pins changed. No cell, fill or tap moves. The
fix round of this release (``eco/fix.tcl``) is the pattern to follow; its sign-off configuration freezes the
base's layers and lists by name exactly the spare flops that join the clock tree.

The 900 MHz grade is a layout of its own and carries 60 clusters, 1,080 cells, of the same mix: 34 by bin,
10 over the risk units and 16 for reach, more than the base because its settings count the free rows as
logic for the reach (specification, "Speed grade at 900 MHz"). Its list is ``build/g900/flow/spares.txt``,
written by the same stage; none of its spares is used. A fix of the base does not carry over to the grade
cell for cell, since the clusters stand elsewhere.

The base's clusters stand as the spare cell stage placed them on the frozen RTL (the list
``build/flow/spares.txt`` that the stage writes; legalization moves a cell at most 15 um from its
cluster's center):

.. table:: Spare clusters

   ========== =============== ==============================
   cluster    center (um)     placed for
   ========== =============== ==============================
   spare_c00  26.4, 28.2      logic of bin 0,0
   spare_c01  25.9, 63.6      logic of bin 0,1
   spare_c02  25.7, 100.8     logic of bin 0,2
   spare_c03  23.9, 151.1     logic of bin 0,3
   spare_c04  25.3, 191.6     logic of bin 0,4
   spare_c05  26.4, 224.6     logic of bin 0,5
   spare_c06  78.8, 38.1      logic of bin 1,0
   spare_c07  80.9, 61.6      logic of bin 1,1
   spare_c08  82.7, 104.1     logic of bin 1,2
   spare_c09  81.1, 154.7     logic of bin 1,3
   spare_c10  111.1, 26.7     logic of bin 2,0
   spare_c11  106.9, 62.7     logic of bin 2,1
   spare_c12  113.4, 110.9    logic of bin 2,2
   spare_c13  90.8, 136.2     logic of bin 2,3
   spare_c14  148.7, 22.2     logic of bin 3,0
   spare_c15  148.9, 58.6     logic of bin 3,1
   spare_c16  151.4, 107.4    logic of bin 3,2
   spare_c17  151.6, 144.1    logic of bin 3,3
   spare_c18  180.4, 23.3     logic of bin 4,0
   spare_c19  188.7, 61.4     logic of bin 4,1
   spare_c20  208.6, 106.8    logic of bin 4,2
   spare_c21  209.4, 149.4    logic of bin 4,3
   spare_c22  207.3, 190.4    logic of bin 4,4
   spare_c23  207.3, 227.5    logic of bin 4,5
   spare_c24  252.9, 28.3     logic of bin 5,0
   spare_c25  230.7, 70.4     logic of bin 5,1
   spare_c26  241.3, 106.7    logic of bin 5,2
   spare_c27  242.2, 150.0    logic of bin 5,3
   spare_c28  242.5, 189.8    logic of bin 5,4
   spare_c29  239.9, 226.3    logic of bin 5,5
   spare_c30  256.4, 32.7     logic of bin 6,0
   spare_c31  263.5, 71.8     logic of bin 6,1
   spare_c32  270.0, 104.7    logic of bin 6,2
   spare_c33  262.0, 141.4    logic of bin 6,3
   spare_c34  146.9, 26.9     label decision loop (1 of 2)
   spare_c35  254.7, 65.9     label decision loop (2 of 2)
   spare_c36  249.5, 98.0     record combine (1 of 2)
   spare_c37  240.3, 175.8    record combine (2 of 2)
   spare_c38  27.3, 196.1     state banks of lane 0
   spare_c39  25.9, 158.2     state banks of lane 1
   spare_c40  24.8, 92.1      state banks of lane 2
   spare_c41  27.8, 51.2      state banks of lane 3
   spare_c42  150.6, 88.4     APB and registers (1 of 2)
   spare_c43  151.7, 119.5    APB and registers (2 of 2)
   spare_c44  109.9, 239.2    reach, farthest logic 91.7 um
   spare_c45  155.1, 180.8    reach, farthest logic 54.1 um
   spare_c46  155.0, 232.2    reach, farthest logic 47.3 um
   spare_c47  92.4, 194.9     reach, farthest logic 44.4 um
   spare_c48  288.2, 63.3     reach, farthest logic 38.6 um
   spare_c49  28.2, 12.8      reach, farthest logic 37.5 um
   spare_c50  50.9, 123.6     reach, farthest logic 37.3 um
   spare_c51  205.1, 29.1     reach, farthest logic 36.3 um
   spare_c52  4.2, 132.0      reach, farthest logic 34.5 um
   ========== =============== ==============================

Compact derivative
------------------

The compact derivative replaces the base in the SoC's floorplan where area counts more than the common
footprint of the other three layouts. Its die is 254.99 x 213.84 um (54,527 um2) against the base's 292.63 x
244.08 um, with the core 2.16 um inside each edge. Its function, ports, port names, clocks, resets, port
budgets as shares of the period, test and power rules are those of the other layouts; only the outline, the
macro places and the pin places differ. Every pin lies on the same edge and layer as in the base and in the
base's order along that edge, but the pins stand closer together:

.. table:: Pins of the compact derivative (die coordinates along the edge, um)

   ======== ======= ================= ==========================================================================
   edge     layer   stretch           pins
   ======== ======= ================= ==========================================================================
   west     M4      92.60 to 121.21   ``pix_data`` 92.60 to 116.70, ``col_data`` 103.16 to 120.88,
                                      ``clk_core`` 96.35, ``rst_core_n`` 100.52, ``pix_valid``, ``pix_sol``,
                                      ``pix_sop`` 100.91 to 101.63, ``col_valid`` 106.19, ``col_sol`` 121.21
   east     M4      50.60 to 121.21   ``pt_label`` 50.60 to 55.26, ``pt_valid`` 52.91, ``pt_rgb`` 55.84 to
                                      102.11, ``pt_height`` 59.87 to 96.35, ``rec_valid`` 64.52,
                                      ``rec_ready`` 65.10, ``rec_last`` 65.68, ``rec_data`` 68.56 to 121.21,
                                      ``pt_sop`` 84.20
   south    M5      74.17 to 189.18   ``apb_paddr`` 74.17 to 132.25, ``apb_pwdata`` 79.98 to 142.72,
                                      ``apb_prdata`` 133.40 to 172.91, ``scan_in`` 76.52 to 189.18,
                                      ``scan_out`` 174.06 to 182.22, ``pclk`` 82.33, ``presetn`` 89.29
   ======== ======= ================= ==========================================================================

The buses interleave as in the base; the LEF and DEF views give every pin. The derivative's own grid is fed
from 20 bumps a rail at the same 50 um pitch, and its drop was 1.93% (13.5 mV) on the worst rail. Its
timing views are those of a layout of its own (section "Views" below), so the SoC balances its tree to them
when it takes the derivative. Its spare clusters (43, 774 cells) stand elsewhere than the base's, so a
metal-only fix made for the base does not carry over to it.

Dense derivative
----------------

The dense derivative takes the compact derivative's place in the SoC's floorplan for sorters of small
products, where one profile holds more objects. It hands out labels 1 to 192 in place of 1 to 128, so up to
192 objects can be open at once before points leave with label 0 and count in ``LABEL_OVERFLOW``.
``pt_label`` and the label field of a record's beat 0 then reach 192, and ``OPEN_OBJECTS`` reaches 192. Its
die (254.99 x 213.84 um), core, rows and every pin (edge, layer, place, size, direction) are exactly the
compact derivative's, and the sign-off holds its routed layout to the compact derivative's outline and pins.
The ports, clocks, resets, port budgets as shares of the period, test and power rules are those of the other
layouts, and so are the cycle counts (L = 22, 16,384 cycles a profile, 48,828 profiles/s at 800 MHz).

The SoC's software and test program must tell the two derivatives apart by the layout that was placed: the
``ID`` register reads 0x4F4D5501 in both. The scan chains are longer (8 chains of 17,632 flops in all, the
seven clk_core chains 2,503 to 2,509 flops long, against 15,072 flops and 2,143 a chain in the compact
derivative), so shift takes about 17% more cycles and the chain description differs. Its grid and bumps are
the compact derivative's, and its drop was 1.92% (13.4 mV) on the worst rail, its power 113.6 mW at TT (an
estimate). Its spare clusters (43, 774 cells) are its own. Its timing views differ from the compact
derivative's (section "Views" below), so the SoC balances its tree to the dense derivative's own views when it
takes it.

1 GHz speed grade
-----------------

The 1 GHz grade is the top speed bin, for the fastest belts. It takes the same place in the SoC's floorplan as
the base and the 900 MHz grade: the die, core, rows and every pin are the base's, and the sign-off holds its
routed layout to the base's pins and outline. Its function, ports, registers, resets, test and power rules
are the fixed block's, and so are the cycle counts: L = 22 at every point, 16,384 cycles a profile, so
61,035 profiles/s at 1 GHz. The port budgets are the base's shares of the period (450 ps for the west
inputs, 500 ps for the east outputs and ``rec_ready`` at 1 ns), counted from the mean clock arrival, and the
registers on port paths lie within 10.4 ps of that mean at SS (bound 50 ps). 6.7% of its standard cells are
SLVT (cap 32%), which raises its leakage little (2.83 mW at TT against 2.79 mW in the 900 MHz grade). Its
memories are clocked 9 to 52 ps after its registers, and the hold into them at FF is its thinnest margin
(+9.2 ps at sign-off). Its 59 spare clusters (1,062 cells) are its own. Its timing views differ from the
other layouts' (section "Views" below), so the SoC balances its tree to the 1 GHz grade's own views when it
takes it.

Views
-----

``make views`` writes the views of the six hand-off layouts: the base with the metal-only fix, signed off
at 770 MHz, into ``build/fix/views``, the 800 MHz round on it into ``build/eco/views``, the 900 MHz grade
into ``build/g900/views``, the 1 GHz grade into ``build/g1000/views``, the compact derivative into
``build/compact/views`` and the dense derivative into ``build/dense/views`` (``FIX``, ``ECO``, ``G900``,
``G1000``, ``COMPACT`` and ``DENSE`` on the command line move them). ``make views-fix``, ``make views-eco``,
``make views-900``, ``make views-1000``, ``make views-compact`` and ``make views-dense`` build one set alone. The base
without the fix is an intermediate database and gets no views. The views are taken from the routed
databases as they stand and never rebuild them. A set is written again when the content of its database,
its constraints or the view script changes. Each Liberty view is written in a session of its own, one make
job per corner, because a session with several corners loaded gives the fast view the slow corner's
clock-to-output and so hides hold misses at the top. The SDC of each mode and the LEF come from sessions of
their own at SS.

The grade's views differ from the base's in their timing, since it is a layout of its own. Its clk_core
tree delay is 358.4 ps at SS (base with the fix 378.2 ps), 265.7 ps at TT (277.2) and 216.1 ps at FF
(220.4), its pclk tree delay 102.7 ps at SS (73.3), and ``rec_valid`` leaves 543.2 ps after clk_core at SS
into 10 fF (550.8). The SoC balances its tree to the grade's own views when it takes the grade. The 1 GHz
grade's clk_core tree delay is 357.4 ps at SS, 271.0 ps at TT and 221.9 ps at FF, its pclk tree delay
70.2 ps at SS, ``rec_valid`` leaves 520.3 ps after clk_core at SS into 10 fF, and its clk_core pin allows
967.4 ps at SS (``make views-1000`` on the signed-off layout of the record run).

The compact derivative's views differ in their outline and pins as well as in their timing: its clk_core
tree delay is 359.0 ps at SS, 262.4 ps at TT and 208.2 ps at FF, its pclk tree delay 75.0 ps at SS, and
``rec_valid`` leaves 517.7 ps after clk_core at SS into 10 fF. Its clk_core pin allows 1,196.9 ps at SS. The
dense derivative's views share the compact derivative's outline and pins: its clk_core tree delay is
377.6 ps at SS, 287.2 ps at TT and 235.1 ps at FF, its pclk tree delay 104.5 ps at SS, ``rec_valid`` leaves
523.0 ps after clk_core at SS into 10 fF, and its clk_core pin allows 1,193.1 ps at SS. These figures come
from ``make views-dense views-compact`` in the work tree at commit ``e440e6f``, on the layouts with the
compact derivative's hold fix.

The 800 MHz files carry the name ``omu_eco`` in place of ``omu`` (``omu_eco_SS.lib`` with the library
``omu_eco_SS``, and so on), the grades' ``omu_900`` and ``omu_1000`` and the derivatives' ``omu_compact`` and
``omu_dense``, so that the sets can be read side by side. The cell is ``omu`` in all six.

.. table:: Views of one layout (names of the 770 MHz set)

   ================== ===================== ================ ============================= ==========================
   file               built from            corner           use                           not for
   ================== ===================== ================ ============================= ==========================
   ``omu_SS.lib``     routed database and   SS, 0.63 V,      setup and hold of the ports   shift mode, power
                      its SPEF, functional  100 C            at the top in functional
                      constraints without                    mode
                      the driving cells
   ``omu_TT.lib``     as above              TT, 0.70 V,      as above                      as above
                                            25 C
   ``omu_FF.lib``     as above              FF, 0.77 V,      as above, and hold at the     as above
                                            0 C              fast corner
   ``omu.lef``        routed database       none             placing the block and         timing, DRC or LVS
                                                             routing to it
   ``omu.v``          routed netlist        none             gate simulation, equivalence, LVS (no physical cells
                                                             flat timing with the SPEF     or supply pins)
   ``omu.spef``       extraction of the     one set of       flat timing of the block at   corner-true wire delays
                      fix round or the      rules, used at   the top (``read_spef -path``)
                      800 MHz round         every corner
   ``omu_func.sdc``   functional            SS libraries     timing the block alone, and   top-level constraints as
                      constraints, as read                   the block's exceptions in     they stand
                      on the routed                          flat timing
                      database
   ``omu_shift.sdc``  shift constraints,    SS libraries     as above, in shift mode       as above
                      as above
   ``omu.def``        routed database       none             flat physical checks and      a stand-in for the GDS
                                                             pictures
   ``omu.gds``        GDS of the fix round  none             the chip's GDS merge and      mask data of the memories
                      or the 800 MHz                         DRC
                      round
   ================== ===================== ================ ============================= ==========================

The base's views come from the finish stage, and the ECO's from the last ECO round. For the ECO the
functional constraints are the ones with the 1.25 ns period, and the shift constraints are the base's.

Each layout has one SPEF. The finish stage (and the ECO round after it) extracts once with the
platform's only set of extraction rules, which has a single corner, and that SPEF is read into every
Liberty view. The SS and FF views therefore change the cells' corner but keep the same wires. Note that
the sign-off extracts on its own, and on the worst setup path of the base it read 7 to 10 ps better than
this extraction (run record "Timing ECO to 1.25 ns").

The Liberty views hold one cell with both clock pins, a setup and a hold arc at every timed input, and a
clock-to-output arc at every output. Three inputs have no arc: ``scan_en``, which functional mode holds
at 0, and ``apb_paddr[1:0]``, which drive nothing. The arcs include the block's own derates (5% on cells
and wires, 10% on the memories), so the top must not derate them again. The timing model leaves out
exceptions written with ``-to`` or ``-through``, which are the bounds between the two clocks, so a port
path that crosses between them is timed tighter in the views than in the block's constraints. No port's
path starts or ends at a memory, so the port arcs do not rest on the memories' typical-only views. The
minimum period of each clock pin covers every internal path, the memories' too, so it is an estimate.

The SDC files are written by the timer from the block's constraints, with every value worked out. Each
port budget is referenced to the clock pin of one register inside the block, the one nearest the mean
arrival, so a top that reads the file must add the instance's path to those pin names. The files keep the
driving cells and loads of the block's own runs.

After each set is written, the make target checks its three Liberty views (one cell ``omu``, both clock
pins with their clock tree delay, the arcs above, and at every output a clock-to-output that falls from
SS to TT to FF) and prints the clock-to-output of ``rec_valid`` at 10 fF at each corner (``make views`` in
the clean clone of the release run of 1.3): 550.8, 393.5 and 303.7 ps at SS, TT and FF in the fixed base's
set and in the 800 MHz round's, which did not touch that path, 543.2, 390.2 and 303.6 ps in the grade's and
520.7, 372.1 and 287.6 ps in the derivative's. The 559.0, 398.7 and 307.1 ps that this paragraph gave before
were read on the views of release 1.0, whose base had no spare cells.
``make views-check-bad`` runs the same check with the SS view given in place of the FF one, and passes
only when the check fails. The ``work`` folder beside the views holds the session logs, the constraints
without driving cells that the Liberty views were made from, and ``sources.sha256``, the hashes of the
files each set was made from.

Every handed-over layout has SIGNOFF PASS with the release bars (run record "Release runs of the base and the
ECO", section "Release 1.3"). ``make views`` in the clean clone of commit ``9b127c0``, right after its
release run, built the views of all four from those databases and gave VIEWS PASS for each: the clk_core pin
allows 1,252.6 ps at SS in the fixed base's set (period 1,298.7 ps), 1,230.0 ps in the round's (1,250 ps),
1,064.7 ps in the grade's (1,111.1 ps) and 1,213.4 ps in the derivative's (1,250 ps).
