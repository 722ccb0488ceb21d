Integration notes
=================

The OMU is one hard block, instantiated four times in the vision SoC, one per laser camera. Each copy is
placed with its west edge towards the sensor receiver and its east edge towards the ejector scheduler.
Six layouts of the block are handed over, each as the same set of views. All six carry the fixed function:
the frozen RTL with the fix of the core reset and the mend of the y bounds across the profile number's wrap.
The first is the fixed base, closed at 1.2987 ns, a layout of its own on the base's die and pins. The second
is the 800 MHz round on it, which swaps thresholds to reach 1.25 ns without moving a cell or a wire. The third is the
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
allow clk_core at 1.1111 ns (they state 1,073.5 ps at SS); the fixed base's views need 1,249.3 ps at SS and
the 800 MHz round's 1,229.9 ps, so the SoC must take the grade's layout for a 900 MHz part. Only the 1 GHz
grade's views allow clk_core at 1.0 ns (960.5 ps at SS).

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

In the hand-off databases, which carry the fixed core reset, ``rst_core_n`` must stay high for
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
In the record runs of this release (run record "Y bounds across the profile wrap") the fixed base took 1.63%
(11.4 mV) on its worst rail at 770 MHz and 1.68% (11.8 mV) after the 800 MHz round, the 900 MHz grade 1.84%
(12.9 mV) and the 1 GHz grade 2.01% (14.0 mV) on the same grid and bumps, and the compact and dense
derivatives 1.94% (13.6 mV) and 1.93% (13.5 mV) from 20 bumps a rail on their smaller grid. The base without
the fixes took 1.63% (11.4 mV) in its release run of 1.5. All are estimates, as explained below. The drop in the SoC's own grid and bumps adds to the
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

In the record run of the fixed base the memories came to 95.4 mW, so 48.4 mW from their views and the 47 mW
above, and 97.1 mW at 800 MHz. The views are the platform's stand-ins, not characterized memories, and the
47 mW are estimates, so both parts are estimates. Because the two parts may describe the same power twice, the
memories' share, the block's total and the drops above, which the same currents drive, most likely err high:

.. table:: Power at TT (estimates, record runs of this release)

   ============== ============ ==============
   layout         block        its memories
   ============== ============ ==============
   fixed base     108.5 mW     95.4 mW
   800 MHz round  110.7 mW     97.1 mW
   900 MHz grade  118.2 mW     103.0 mW
   1 GHz grade    126.2 mW     109.0 mW
   compact        110.5 mW     97.2 mW
   dense          113.8 mW     97.2 mW
   ============== ============ ==============

Test
----

Scan chains 0 to 6 are in the ``clk_core`` domain and chain 7 in the ``pclk`` domain. Each starts at
``scan_in[i]`` and ends at ``scan_out[i]``. ASAP7's scan flip-flop has only an inverted output, so a chain
inverts at every other stage, and the scan shift script of the project accounts for it. Clock gates pass
the clock while ``scan_en`` is 1.

Spare cells
-----------

The fixed base carries 61 clusters of spare cells, 1,098 cells in all, for fixes in the metal and via
layers alone (specification, "Spare cells"). Every cluster holds the same 18 cells, all LVT: two
``INVx2``, one ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``,
``AOI22x1``, ``OAI22x1``, ``AO22x1`` and ``XOR2x1``, two ``DFFHQNx1``, one ``SDFHx1`` and two
``TIELOx1``. The cells are named ``spare_cNN_KIND`` (``spare_c16_nand0``), their inputs sit on the tie nets
``spare_cNN_tie0_low`` and ``spare_cNN_tie1_low``, and their outputs are open. No spare is used in any
hand-off database, and the 800 MHz round keeps the fixed base's clusters.

A metal-only fix takes its cells from the nearest clusters that still have them unused, moves their input
pins from the tie nets to the signals of the fix, clocks a spare flop from the leaf net of the registers it
works with (an ungated one for a synchronizer stage), lifts the dont_touch of the gates it uses for the
rewiring and sets it again, and routes only the nets whose pins changed. No cell, fill or tap moves. The
metal-only fix of the core reset on the routed base (``eco/fix.tcl``, which runs at commit ``cf1748b``,
run record "Metal-only fix of the core reset") is the pattern to follow. It used eight spares, and its
sign-off configuration froze the base's layers and listed by name exactly the three spare flops that
joined the clock tree.

The 900 MHz grade carries 60 clusters, 1,080 cells, of the same mix: 34 by bin, 10 over the risk units and
16 for reach. Like the fixed base, its settings count the free rows as logic for the reach (specification,
"Speed grade at 900 MHz"). Its list is ``build/g900/flow/spares.txt``, written by the same stage; none of
its spares is used. A fix of one layout does not carry over to another cell for cell, since the clusters
stand elsewhere.

The fixed base's clusters stand as the spare cell stage placed them on the fixed RTL (the list
``build/fix/flow/spares.txt`` that the stage writes; legalization moves a cell at most 15 um from its
cluster's center):

.. table:: Spare clusters

   ========== =============== ==============================
   cluster    center (um)     placed for
   ========== =============== ==============================
   spare_c00  25.1, 27.9      logic of bin 0,0
   spare_c01  25.5, 63.4      logic of bin 0,1
   spare_c02  26.1, 99.2      logic of bin 0,2
   spare_c03  25.5, 150.5     logic of bin 0,3
   spare_c04  25.1, 190.9     logic of bin 0,4
   spare_c05  25.5, 226.0     logic of bin 0,5
   spare_c06  81.2, 37.5      logic of bin 1,0
   spare_c07  80.1, 59.5      logic of bin 1,1
   spare_c08  88.5, 107.1     logic of bin 1,2
   spare_c09  56.5, 162.8     logic of bin 1,3
   spare_c10  109.0, 26.1     logic of bin 2,0
   spare_c11  107.8, 62.4     logic of bin 2,1
   spare_c12  117.8, 109.3    logic of bin 2,2
   spare_c13  88.2, 138.3     logic of bin 2,3
   spare_c14  111.5, 226.2    logic of bin 2,5
   spare_c15  148.7, 28.0     logic of bin 3,0
   spare_c16  148.5, 59.3     logic of bin 3,1
   spare_c17  151.9, 105.0    logic of bin 3,2
   spare_c18  152.1, 163.3    logic of bin 3,3
   spare_c19  151.8, 187.9    logic of bin 3,4
   spare_c20  152.3, 227.8    logic of bin 3,5
   spare_c21  188.9, 25.6     logic of bin 4,0
   spare_c22  185.5, 55.4     logic of bin 4,1
   spare_c23  210.8, 113.9    logic of bin 4,2
   spare_c24  210.9, 144.5    logic of bin 4,3
   spare_c25  210.8, 189.7    logic of bin 4,4
   spare_c26  211.0, 228.8    logic of bin 4,5
   spare_c27  257.0, 29.6     logic of bin 5,0
   spare_c28  244.6, 76.1     logic of bin 5,1
   spare_c29  244.8, 105.2    logic of bin 5,2
   spare_c30  244.5, 149.1    logic of bin 5,3
   spare_c31  244.5, 191.3    logic of bin 5,4
   spare_c32  244.1, 225.5    logic of bin 5,5
   spare_c33  257.6, 32.8     logic of bin 6,0
   spare_c34  257.1, 68.5     logic of bin 6,1
   spare_c35  268.0, 105.2    logic of bin 6,2
   spare_c36  261.4, 141.8    logic of bin 6,3
   spare_c37  176.4, 33.4     label decision loop (1 of 2)
   spare_c38  250.5, 75.5     label decision loop (2 of 2)
   spare_c39  250.5, 118.2    record combine (1 of 2)
   spare_c40  211.1, 206.8    record combine (2 of 2)
   spare_c41  25.1, 193.5     state banks of lane 0
   spare_c42  25.3, 159.3     state banks of lane 1
   spare_c43  25.2, 91.9      state banks of lane 2
   spare_c44  25.6, 52.8      state banks of lane 3
   spare_c45  150.6, 66.4     APB and registers (1 of 2)
   spare_c46  152.3, 99.4     APB and registers (2 of 2)
   spare_c47  68.2, 208.2     reach, farthest logic 45.5 um
   spare_c48  104.2, 180.2    reach, farthest logic 44.8 um
   spare_c49  224.2, 12.2     reach, farthest logic 41.3 um
   spare_c50  280.2, 12.2     reach, farthest logic 40.2 um
   spare_c51  288.2, 52.2     reach, farthest logic 39.5 um
   spare_c52  60.2, 8.2       reach, farthest logic 39.4 um
   spare_c53  48.2, 124.2     reach, farthest logic 37.1 um
   spare_c54  8.2, 128.2      reach, farthest logic 35.2 um
   spare_c55  206.6, 43.8     reach, farthest logic 34.6 um
   spare_c56  152.3, 129.5    reach, farthest logic 34.6 um
   spare_c57  58.7, 83.1      reach, farthest logic 34.3 um
   spare_c58  84.2, 236.2     reach, farthest logic 34.2 um
   spare_c59  211.3, 78.6     reach, farthest logic 33.9 um
   spare_c60  117.8, 127.8    reach, farthest logic 33.4 um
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
from 20 bumps a rail at the same 50 um pitch, and its drop was 1.94% (13.6 mV) on the worst rail. Its
timing views are those of a layout of its own (section "Views" below), so the SoC balances its tree to them
when it takes the derivative. Its spare clusters (41, 738 cells) stand elsewhere than the fixed base's, so a
metal-only fix made for one does not carry over to the other.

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
the compact derivative's, and its drop was 1.93% (13.5 mV) on the worst rail, its power 113.8 mW at TT (an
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
registers on port paths lie within 7.8 ps of that mean at SS (bound 50 ps). 4.9% of its standard cells are
SLVT (cap 32%), which raises its leakage little (2.82 mW at TT against 2.80 mW in the 900 MHz grade). Its
memories are clocked 10 to 62 ps after the mean of its registers, and its thinnest margin is hold at FF
(+8.2 ps at sign-off, on a scan path into a lane). Its 58 spare clusters (1,044 cells) are its own. Its timing views differ from the
other layouts' (section "Views" below), so the SoC balances its tree to the 1 GHz grade's own views when it
takes it.

Views
-----

``make views`` writes the views of the six hand-off layouts: the fixed base, signed off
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

Each layout's views carry its own timing, so the SoC balances its tree to the views of the layout it
takes. ``make views`` on the layouts of this release's record runs gave:

.. table:: Clock pins and ``rec_valid`` in the views (ps)

   ============== ======================= ========== ================== ====================
   layout         clk_core tree delay,    pclk tree  ``rec_valid`` at   clk_core minimum
                  SS / TT / FF            delay, SS  10 fF, SS/TT/FF    period, SS
   ============== ======================= ========== ================== ====================
   fixed base     373.2 / 271.4 / 215.3   70.8       549.1 / 389.6 /    1,249.3 (1,298.7)
                                                     299.3
   800 MHz round  373.2 / 271.4 / 215.3   70.8       549.1 / 389.6 /    1,229.9 (1,250.0)
                                                     299.3
   900 MHz grade  362.4 / 276.8 / 227.3   64.9       518.9 / 370.1 /    1,073.5 (1,111.1)
                                                     285.7
   1 GHz grade    382.6 / 289.4 / 237.0   72.7       568.3 / 398.7 /    960.5 (1,000.0)
                                                     302.9
   compact        384.0 / 290.9 / 238.3   101.9      520.7 / 373.2 /    1,235.5 (1,250.0)
                                                     289.6
   dense          432.4 / 345.3 / 296.2   112.2      583.7 / 411.0 /    1,223.5 (1,250.0)
                                                     314.1
   ============== ======================= ========== ================== ====================

The period in brackets is the layout's own. The 800 MHz round swaps thresholds only, so its tree delays and
``rec_valid`` are the fixed base's.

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
SS to TT to FF) and prints the clock-to-output of ``rec_valid`` at 10 fF at each corner (table above).
``make views-check-bad`` runs the same check with the SS view given in place of the FF one, and passes
only when the check fails. The ``work`` folder beside the views holds the session logs, the constraints
without driving cells that the Liberty views were made from, and ``sources.sha256``, the hashes of the
files each set was made from.

Every handed-over layout has SIGNOFF PASS (run record "Y bounds across the profile wrap"), and ``make views``
on those databases gave VIEWS PASS for each of the six sets.
