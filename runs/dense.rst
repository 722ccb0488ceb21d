Dense derivative
================

The dense derivative is the fixed base's function (the frozen RTL with ``eco/fix_reset.patch``) at
open-object capacity 192 (``eco/dense_capacity.patch``), implemented again from synthesis at a clk_core period
of 1.25 ns in the compact derivative's die, core and pins (specification, "Dense derivative"). It is built by
``make signoff-dense`` into ``build/dense`` with the compact derivative's floorplan script, constraints and
settings and the few settings of ``flow/dense.tcl``, and its bench is the fixed bench with
``eco/dense_bench.patch``, which reads the cases that the model writes at capacity 192. No RTL change beyond
the capacity and no timing ECO were needed.

Trial synthesis at 192
----------------------

``make dense-synth`` (commit ``cf2d5c9``) gave 77,800 cells (17,647 registers) and 11,091.7 um2 of standard
cells, and missed its own layout estimate by 1 ps on ``u_feature.write_entry``; the compact derivative's
netlist has 63,219 cells (15,087 registers) and 9,271.1 um2. Charged to the unit of the first named register
that each cell drives:

.. code-block:: text

   unit            cells 128   cells 192   registers 128   registers 192   area 128   area 192 (um2)
   labeling          15,947      22,487           2,486           3,254      2,129.2    2,904.5
   feature           29,532      37,428           7,982           9,774      4,496.0    5,536.6
   record output      2,225       2,341             732             732        350.9      353.6
   others            15,515      15,544           3,887           3,887      2,295.0    2,297.0

The growth is the labeling unit's redirect map, flags, encoder and selects and the feature unit's per-entry
references and entry selects. The label decision loop is not on the estimate's worst paths.

First layout
------------

The first dense layout (commit ``cf2d5c9``, ``make dense-finish``) took the compact derivative's outline and
pins from its floorplan (utilization 73.12%, against 69.65%), kept every macro place and routed with the
compact derivative's settings of that commit, including its 25 ps hold margin at the routing stage. Global
placement ended at an overflow of 0.099 with the target density raised to 0.638. By group of endpoints at SS
(``make dense-groups``; ideal clock at placement, the tree and the extraction when routed):

.. code-block:: text

   group              global placement   detailed placement   routed
   feature_stage            -170.9             +56.8            +63.7
   other (D pins)           -105.1             +64.0            +64.3
   feature_other             +26.7             +82.9            +64.0
   label                     +40.0             +95.5           +132.4
   calib                     +82.4             +78.9            +77.5
   centroid                 +149.6             +53.2           +125.4
   peak_lane                +165.9            +143.3           +148.8
   rec_ports                +114.7            +142.6           +133.3
   state_bank_wd_in         +408.2            +242.9           +151.4
   pt_ports                 +189.3            +198.5           +213.3

As in every earlier layout the feature pipeline's stage 5 products miss at global placement and repair closes
them; the label group is never the worst. ``make dense-place-map`` draws the global placement's density
(``doc/omu_dense_place_density.png``): 0.6% of the free area lies in tiles above 70% and none above 80%, the
fullest tile (90%) at the east edge of the feature channel.

Global route started with 18,075 tracks of overflow and ended with 4 gcell edges on M6, at x 134.5 to 136.2 um
and y 196.1 to 205.2 um at the north end of the calibration pair's channel, each one track over the reduced
capacity that global routing allows itself, with real tracks free. Its use by layer:

.. code-block:: text

   layer   dense    compact derivative
   M2      17.78%   15.10%
   M3      34.84%   30.35%
   M4      31.41%   27.05%
   M5      19.45%   16.49%
   M6      27.99%   21.69%
   M7      20.21%   16.70%
   total   25.27%   21.18%

Detailed routing ended with no marker. The label loop on the routed layout (``make dense-label-loop``): the
loop among its own registers +194.9 ps (the redirect update), the decided label +303.0 ps, the translation into
``window_right`` +132.4 ps, the tightest label path. The whole sign-off of this layout (``make dense-signoff``)
passed 29 checks and failed ``record`` alone, since ``runs/signoff.csv`` had no row of the dense derivative
yet: setup +73.3 ps at SS, hold +9.1 ps at FF, drop 1.92% (13.4 mV) on VDD, 113.6 mW at TT,
``bench_max_open_objects`` 192, mutants 28 of 30 and 17 of 20 with two survivors (below).

Review
------

The plan and this layout were read by a reviewer with no part in them (design review, "Review of the dense
derivative", D1 to D11). The findings changed the checks and the plan, not the layout: the utilization band
could not see its own altered copy (D1), the added logic had spread into the result channel, which the plan
now says (D2), the loop script missed the tightest label path (D3), and the pin comparison, the sources rule
and the reference of the outline were each weaker than the targets (D4, D6, D7).

Second layout
-------------

The second dense layout (commit ``1d0af95``) differs from the first only by the compact derivative's hold fix,
which it takes with the compact derivative's settings: the routing stage reads the port budgets again on the
estimated wires and keeps 15 ps of hold, with 25 ps on the scan input paths alone (run record "Compact
derivative", "Fourth derivative"). Placement and the tree are those of the first layout. The routing stage's
hold repair took 3,858 buffers (14,655 before), and one buffer went in front of the first flop of six of the
eight scan chains. Its whole sign-off with the review's checks (``make dense-signoff SIGNOFF_FLAGS=--record``)
passed every check and wrote the dense rows of ``runs/signoff.csv``:

.. code-block:: text

   SHIFT PASS 8 chains, 17632 flops
   VT PASS SLVT share 2.6% of 97706 standard cells, limit 32%
   CROSSING PASS error with effect 0, ... (32 runs, 160000 core resets ...)    (at 1250.0 ps)
   spares: 43 of 43 clusters, 774 cells, 0 used, farthest logic 29.0 um from a cluster
   utilization at the floorplan 73.12%, core 250.67 x 209.52 um, 21 memories
   123550 passed, 0 failed                       (floorplan and scan check)
   OUTLINE PASS build/dense/late/final.def: die, 2996 rows and 300 pins as flow/compact_outline.sha256
   LOOP PASS worst slack 114.7 ps
   DRC 0 markers in the routed layout
   SKEW slow skew 11.5 ps (at most 625.0)
   proof EQUIVALENT                              (make dense-eq)
   PASS  frozen       3 of 3 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS omu_dense: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +62.5, +261.9 and +337.1 ps at SS, TT and FF, hold +32.3, +20.8 and +7.1 ps, shift mode +5,237 ps or
more. The label loop among its own registers has +199.8 ps (the redirect update), the decided label
+309.0 ps, and the translation into ``window_right``, again the tightest label path, +114.7 ps. The drop is
1.92% (13.4 mV) on VDD and 1.86% on VSS, power 113.6 mW at TT (an estimate, 97.2 mW of it in
the memories). ``bench_max_open_objects`` is 192, from the capacity run. The mutants counted 30 of 30 and 19 of
20 with the extra bench, 28 of 30 and 19 of 20 with the design's own bench alone; the one control survivor is
the lost reset of lane 1's ``stage3_head``, as in every configuration. Coverage is 97.7% of lines and 95.0% of
branches.

Mutant survivor of the first sign-off
-------------------------------------

The first dense sign-off left one new survivor, drawn twice (mutants 96 and 100): the start condition
``run_take || fetch_valid`` of the entry table stuck at 1 for one label (131 and 138). Such a label's entry
is set valid again with the old reference on the first cycle after the label is handed out again, if the
label was the target of the last replay, so a new object's first run adds onto the closed object's entry.
The new run ``label_reuse`` makes four labels (131, 138, 160 and 191) the surviving label of a profile's last
replay, closes their objects and hands each label out again at once while 184 other objects stay open. The
mutated bench fails it on the new objects' records (first profile 0 in place of 3), and a mutants run with it
caught both. Only labels whose replay target is handed out again are tested, so the same mutant drawn for
another label may survive.

Cost against the compact derivative
-----------------------------------

Both columns come from the whole sign-offs of the work tree at commit ``1d0af95`` (the compact derivative with
its hold fix, ``make compact-signoff SIGNOFF_FLAGS=--record``) and ``9cc34e2`` (the dense derivative's second
layout), and from their routing logs and own checks:

.. table::

   ================================== ======================= =======================
   figure                             compact derivative      dense derivative
   ================================== ======================= =======================
   open-object capacity               128                     192
   synthesized cells (registers)      63,198 (15,087)         77,779 (17,647)
   die and core                       54,527 and 52,520 um2   the same
   utilization at the floorplan       69.65%                  73.12%
   utilization after repair           74.6%                   78.8%
   placed cells                       80,310                  97,706 (+21.7%)
   cell area                          11,869.5 um2            14,075.6 um2 (+18.6%)
   standard cells over free rows      58.2%                   69.0%
   SLVT share (standard cells)        2.5%                    2.6%
   wire length                        618,638 um              738,596 um (+19.4%)
   global route use / overflow        21.18% / 0              25.27% / 4 M6 edges one
                                                              track over the reduced
                                                              capacity, real tracks
                                                              free
   router markers, DRC                0, 0                    0, 0
   power at TT (estimate)             110.8 mW                113.6 mW
   static drop, worst rail            1.93% (13.5 mV)         1.92% (13.4 mV)
   setup SS / TT / FF, func           +32.1 / +234.9 /        +62.5 / +261.9 /
                                      +325.9 ps               +337.1 ps
   hold SS / TT / FF, func            +31.9 / +20.2 / +11.0   +32.3 / +20.8 / +7.1 ps
                                      ps
   setup SS / TT / FF, shift          +5,285 / +5,513 /       +5,237 / +5,477 /
                                      +5,637 ps               +5,606 ps
   hold SS / TT / FF, shift           as in func              as in func
   clock skew / port skew at SS       36.9 / 20.2 ps          70.2 / 54.7 ps
   scan chains                        8, 15,072 flops         8, 17,632 flops
   spare clusters                     43, 774 cells           43, 774 cells
   ================================== ======================= =======================

The dense derivative's setup is better than the compact derivative's because the compact derivative's worst
path now runs from ``pix_sop``, whose budget the hold fix reads on the estimated wires, where the dense
layout's worst stays on the feature pipeline's stage 5. Its clock skew and port skew are twice the compact
derivative's, within the bound of 62.5 ps on the port registers (see "Clock and port skew" below). The power
rises by 2.8 mW, of which the memories' estimates take none.

``make dense-maps`` draws the global placement's density (``doc/omu_dense_place_density.png``) and the
routed layout's signal-layer use (``doc/omu_dense_route_use.png``): 0.2% of the area lies in tiles above 70%
use and none above 80%. The routed layout (``make dense-picture``):

.. image:: ../doc/omu_dense_routed.png
   :width: 600

Clock and port skew
-------------------

The dense derivative's clk_core tree slopes from west to east, and the compact derivative's does not. At SS on
the sign-off's extraction, the 2,790 registers west of x = 50 um are clocked at 331.7 ps on average and the
12,630 east of x = 100 um at 309.4 ps, against 314.6 and 318.1 ps in the compact derivative. The labeling and
feature units hold 74% of the registers and lie in the east, so they set the mean of 314.4 ps. The latest port
registers are the pixel input's ``profile_number[9]`` to ``[15]`` at the north end of the result channel
(x 71 to 76 um, y 184 to 198 um), seven buffers down on two free leaves. They arrive at 369.1 ps, which gives the
54.7 ps of port skew. The earliest are the labeling unit's ``east_*`` output registers behind ``window_gate``,
at 298.9 ps.

The tree builder is not the cause. With the 22 memory clock buffers taken off the tree-stage database, the
registers spread over 17.6 ps in the dense layout and 17.3 ps in the compact one, and the port skew is 7.7 and
7.1 ps on the placement estimate. The skew comes from the memory latency step of the tree script. It hangs each
memory clock buffer on the feed of a leaf of the memory's neighbours and moves it one level up at a time while
the memory reads 20 ps or more late on the placement estimate. That estimate prices the long single-sink memory
clock wires far too slow: the second colour bank's pin lies 268 um from its buffer and read 163 ps after the
register mean at the tree stage, but is 29 ps before it on the routed layout. In the dense layout the step made
33 moves and left 8 of the 22 buffers on trunk nets at levels 2 to 4. Seven hang on the west trunk
(``clkbuf_leaf_1_clk_core`` and ``clkbuf_leaf_3_clk_core``, above 3,806 and 1,414 registers), whose extra load and
wire delay every register below them. In the compact layout 27 moves left one buffer at level 3 and the rest at
levels 5 to 7, above at most 1,206 registers. The dense tree is one level shallower, and its level-2 net drives
six loads over 305 um where the compact layout's drives two over 146 um, so each move lands on a longer net that
feeds more registers.

The added registers do not make the extremes. Of the 2,560, 2,453 lie in the east region, the corridor and the
feature channel, and all arrive between 302.7 and 313.7 ps. The 485 labeling and feature registers in the
result channel ride their units' gated branches and arrive at 305 to 309 ps.

.. table:: Clock tree of the two derivatives at SS

   ============================================== ======================= =======================
   figure                                         compact derivative      dense derivative
   ============================================== ======================= =======================
   clock skew, sign-off                           36.9 ps                 70.2 ps
   port skew SS / TT / FF, sign-off               20.2 / 14.0 / 10.2 ps   54.7 / 43.5 / 37.4 ps
   clk_core registers, mean arrival               15,004, 317.4 ps        17,564, 314.4 ps
   west of 50 um / east of 100 um, mean           314.6 / 318.1 ps        331.7 / 309.4 ps
   port registers, earliest and latest            310.4 and 337.6 ps      298.9 and 369.1 ps
   tree buffers, clock gates, leaf nets           857, 10, 721            946, 10, 823
   routed clock wire                              25,057 um               28,230 um
   memory buffer moves, buffers on levels 2 to 4  27, 1                   33, 8
   tree stage clock skew, as built / buffers off  40.0 / 17.3 ps          57.4 / 17.6 ps
   tree stage port skew, as built / buffers off   24.8 / 7.1 ps           46.7 / 7.7 ps
   ============================================== ======================= =======================

Both layouts were rebuilt from commit ``2e068cc`` with ``THREADS=4`` (``make dense-finish``, ``make
compact-finish``) and gave the released DEFs (``22e2534``, ``8d8842a``). The sign-off rows come from
``signoff run signoff/omu_dense.toml --only clocks`` and the same for the compact derivative on those layouts.
The other rows come from ``make dense-tree`` (``flow/tree_report.tcl``) on the routed databases with the flow's
own extraction, which differs from the sign-off's by up to 5 ps at a register, and the tree-stage rows from the
same script on the tree-stage database with estimated wires and the memory buffers disconnected
(``OMU_WITHOUT_MEMORY_BUFFERS=1``, nothing written). Lines from the dense layout:

.. code-block:: text

   FIGURE clock skew 67.8 ps, port skew 51.5 ps, bound 62.5 ps (5% of 1250.0 ps)
   BRANCH clkbuf_leaf_1_clk_core  BUFx12 at  62.7 103.3 um  out 165.2 ps   8 loads 247.3 um   3806 registers 317.6 to 364.7 mean 331.9
   MEMORY u_color_buf.g_bank[1].line_bank.macro/clk  284.7 ps  memory_clock_buffer_10 fed from clkbuf_leaf_0_clk_core (level 2, 6 loads, 305.5 um wire, 17564 registers below), 155.2 um from it, 268.2 um to the pin
   PORT LATE    364.6 ps u_pixel_in.profile_number\[15\]$_SDFFE_PP0P_/CLK  u_pixel_in  at 75.8 191.0 um  level 7  gate none  leaf clknet_leaf_16_clk_core (23 sinks, 25.9 um wire)
   WITHOUT memory buffers: registers 299.2 to 316.8 ps, mean 305.6, clock skew 17.6 ps, port registers 301.4 to 313.3 ps, port skew 7.7 ps

The dense derivative stays as released. The 1 GHz grade leaves the memory clock buffers on their neighbours'
leaves (run record "1 GHz speed grade"). No dense layout was built with the memory step changed, so the effect
of that on the dense derivative's hold into the memories, which their early clocks help, is not known. Only
rising edges at SS were read by the script; the pclk tree and shift mode were not looked at.

Not run or not measured: a placement region or blockage for the feature unit (review D2), the crossing bench
below the six-pclk spacing of core resets, the grid at other activities than the workload's, timing at RC
corners other than the platform's single one, and a reading of ``OPEN_OBJECTS`` in the back-pressure run.
