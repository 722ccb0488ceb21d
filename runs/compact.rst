Compact derivative
==================

The derivative implements the fixed base's function (the frozen RTL with ``eco/fix_reset.patch``) again from
synthesis at a clk_core period of 1.25 ns, on a die of its own about a quarter smaller than the base's
(specification, "Compact derivative"). It is built by ``make signoff-compact`` into ``build/compact`` with the
base's stage scripts but for the floorplan (``flow/floorplan_compact.tcl``), the constraints
``constraints/func.sdc`` patched to 1,250 ps (``constraints/func_compact.patch``) and the settings of
``flow/compact.tcl``. No RTL change and no timing ECO were needed.

Outline
-------

Synthesis at 1.25 ns with every threshold offered gave 63,219 cells (15,087 registers) and met its own
estimate with 9 ps to spare, the latest path in ``u_feature`` stage 5. The floorplan stage derived the outline
from that netlist by the base's rule at 70%:

.. table:: Outline of the derivative

   ================================================ ================== ================
   item                                             derivation         measured
   ================================================ ================== ================
   standard cells of the synthesized netlist        9,271.1 um2        9,271.1 um2
   macros                                           27,108.6 um2       27,108.6 um2
   taps and row-end cells                           272.2 um2 (guess)  201.1 um2 (6,898)
   core at 70%                                      52,360 um2         52,520 um2
   core (whole rows and sites, 1.2 to 1)            250.67 x 209.52    250.67 x 209.52
   die (2.16 um margin)                             254.99 x 213.84    54,527 um2
   utilization at the floorplan                     70%                69.65%
   ================================================ ================== ================

The height rounded up to whole rows costs 0.21 points and the taps that came out fewer than the guess 0.14.
The die is 23.7% below the base's 71,424 um2 and under the limit of 55,000 um2.

First routes
------------

The first run to the routed layout (work tree before commit ``e336eba``) ended with 400 router markers, 200
``Rect Only`` and 200 ``RightWayOnGridOnly``, all on M4, one pair on each of the 200 west and east pins. The
floorplan had swapped each pin's two sizes, so every pin stood 0.024 um wide along the edge and 0.084 um deep
where the base's stand 0.084 um deep and 0.024 um wide, across the M4 tracks. The floorplan now takes the
base's pin box as it is, and the next run routed with no marker. Everything else of that run was kept.

First derivative
----------------

The first derivative (commit ``e336eba``, ``make signoff-compact``) placed its 63,198 synthesized cells at a
minimum feasible density of 0.534 against the target of 0.62, with the overflow at 0.099 at the end of global
placement. By group of endpoints at SS (``make path-groups``, ideal clock at placement, the tree and the
derivative's own extraction when routed):

.. code-block:: text

   group              global placement   detailed placement   routed
   feature_stage            -144.3             +26.4            +43.7
   other (D pins)            -31.4             +35.9            +77.4
   pix_inputs                -31.4            +142.8            +83.3
   peak_lane                 +26.6            +112.6           +145.6
   centroid                  +42.8             +58.7            +69.2
   calib                     +78.1             +45.4            +74.6
   label                     +82.8             +41.9           +103.5
   rec_ports                +168.5            +156.4           +145.1
   state_bank_wd_in         +167.9            +201.1           +143.6
   pt_ports                 +277.4            +271.2           +208.2

The feature pipeline's stage 5 products are again the only group that misses at global placement, as on the
base's and the grade's first placements, and repair takes it to +26.4 ps at detailed placement, so no RTL
change was made. Global route started with 14,863 tracks of overflow and ended with none after two extra
iterations (the base: 12,911 and none after five). Its use by layer:

.. code-block:: text

   layer   derivative   fixed base
   M2        15.05%       8.42%
   M3        30.39%      18.90%
   M4        27.02%      17.11%
   M5        16.52%      11.43%
   M6        21.94%      14.59%
   M7        16.73%      10.86%
   total     21.23%      13.73%     (0 overflow on every layer in both)

The tightest spot was at the north end of the calibration pair's pin channel (103% of what detailed routing
can fill over one gcell, 0.0% of the die above 100%). Detailed routing ended with no marker, and the routed
derivative read +43.7 ps of setup at SS in the flow's own timing.

Cell density and routing use by region on the routed layout (``flow/region_density.py``, die coordinates; the
free area leaves out the memories' halos):

.. code-block:: text

   region                     area     free    cells  density    M2    M3    M4    M5    M6    M7
   west_pin_gap               2433     2416     1141    47.2%   11%   18%   15%   11%    5%    6%
   lane_channel_nw            1085      709      553    78.1%   11%   25%   18%   27%    3%   16%
   result_channel             2514     1746      897    51.4%    7%   20%    8%   21%    5%   13%
   calib_channel              2149     1439      847    58.9%    7%   27%    9%   35%    8%   29%
   feature_channel             832      725      413    57.0%   10%   26%   12%   30%    6%   21%
   corridor                   5406     5099     2927    57.4%   17%   28%   32%   18%   27%    7%
   east_region                5766     5755     3394    59.0%   13%   26%   20%   19%   11%   10%
   feature_pin_channel        1092      812      592    72.9%   11%   31%   20%   42%   10%   32%

The whole core holds 11,855 um2 of cells in 20,405 um2 of free rows (58.1%), against 11,883 um2 in 35,633 um2
(33.3%) in the fixed base.

Its whole sign-off (``make signoff-compact`` in the work tree) passed 28 checks and failed two for reasons of
the run, not of the layout: ``frozen`` found no routed base to compare the ports with, since the base had not
been built in that work tree, and ``record`` found no row of the derivative in ``runs/signoff.csv``. Setup
was +51.5 ps at SS, hold +3.3 ps at FF, the drop 1.94% (13.6 mV), power 110.6 mW at TT (estimate).
The derivative's own checks passed (scan shift through 8 chains and 15,072 flops, four-state on three
netlists, SLVT 3.0% of the standard cells, clock tree, floorplan and scan check with 40 spare clusters,
crossing bench at 1,250 ps with 160,000 core resets and no miss, crossing skew 80.3 ps at SS and 42.3 ps at FF
against 625 ps, DRC 0), and its proof was EQUIVALENT.

Review
------

The plan and this layout were then read by a reviewer with no part in them (design review, "Review of the
compact derivative", C1 to C10). Two findings changed the layout: the merge queue had faced the back of the
first label row (C1), and the hold of the port path from ``scan_in[7]`` to the first flop of the pclk chain
had lost 12.9 ps between the repair at global route and the sign-off (C4). The others changed the check, the
density script and the plan's figures.

Second derivative
-----------------

The second derivative (commit ``4991c66``) turned the merge queue to face west into the corridor and kept
25 ps of hold in hand at the routing stage's repair (``route_hold_margin``). Its floorplan and scan check then
failed on the routed layout: two clusters for reach, ``spare_c40`` and ``spare_c41``, had their cells 17.6 to
25.4 um from their planned centers against the limit of 15 um (36 failures, in the work tree and in CI alike).
Their centroids fell by the second colour bank, and the rule that moves such a center to the nearest
register had taken registers that global placement had left over that memory (at x 159.3 and 162.6 um,
inside the bank's 157.6 to 178.0 um), so legalization had to take the whole cluster out of the memory.

The grade's cure, 4 um of room beside every halo for a moved center and free rows counted as logic
(``spare_room`` 4.0 and ``spare_free_step`` 4.0), was tried first and stopped the spare stage: no point of the
wall's long pin channels has 4 um of room, so the north ends of those channels found no cluster within
33 um, and the loop gave up at 52.9 um. The derivative now sets ``spare_room`` to 0, so a center moves only to
a register outside every memory and its halo.

Third derivative
----------------

The third derivative (commit ``ac6ec19``, the released layout) carries 43 spare clusters (30 by bin, 10 over
the risks, 3 for reach), 774 cells, with the farthest logic 29.6 um from a cluster on the routed layout. By
group of endpoints at SS:

.. code-block:: text

   group              global placement   detailed placement   routed
   feature_stage             -70.0             +38.9            +36.6
   other (D pins)            +34.0             +64.2            +57.8
   pix_inputs                +34.0            +195.6           +155.9
   centroid                  +44.9             +69.8            +58.0
   label                    +129.0             +59.4            +74.2
   calib                     +93.3             +56.5           +114.1
   feature_other             +66.8             +35.9           +111.0
   state_bank_wd_in         +195.4            +234.1           +114.6
   rec_ports                +116.9            +146.5           +159.5
   pt_ports                 +344.4            +336.7           +319.6

Global route started with 15,237 tracks of overflow and ended with none; its use by layer was within 0.3
points of the first derivative's (M3 30.35%, M4 27.05%, total 21.18%), and the tightest gcell again lay at
the north end of the calibration pair's channel (98%). Detailed routing ended with no marker. The routing
repair's margin of 25 ps took 12,392 hold buffers (the base's repair at 15 ps took 3,155), which raised the
cell area from 11,855 to 12,604 um2 and the cells from 80,313 to 89,575, for 0.25 mW more power at TT; the
worst hold at FF went from +3.3 to +9.9 ps, now on ``pix_sop`` into the beat counter.

.. code-block:: text

   region                     area     free    cells  density    M2    M3    M4    M5    M6    M7
   west_pin_gap               2433     2417     1277    52.9%   11%   19%   16%   11%    5%    6%
   lane_channel_nw            1085      727      558    76.8%   11%   25%   17%   27%    4%   18%
   lane_channel_sw            1111      744      453    60.9%    9%   23%   15%   25%    2%   16%
   result_channel             2514     1765      873    49.5%    7%   20%    8%   21%    5%   11%
   calib_channel              2149     1439      919    63.8%    8%   28%   10%   36%    7%   32%
   feature_channel             832      725      418    57.6%    9%   26%   11%   27%    4%   19%
   corridor                   5406     5115     3145    61.5%   17%   28%   32%   19%   27%    8%
   east_region                5766     5755     3679    63.9%   13%   26%   20%   19%   12%   10%
   feature_pin_channel        1092      812      626    77.1%   11%   30%   19%   37%   13%   32%
   core                      52520    20405    12604    61.8%    5%   11%    9%   11%   11%    7%

.. image:: ../doc/omu_compact_routed.png
   :width: 600

Its whole sign-off with ``SIGNOFF_FLAGS=--record`` (``make signoff-compact`` in the work tree at ``ac6ec19``,
22 minutes) gave SIGNOFF PASS on 29 checks and wrote the derivative's rows of ``runs/signoff.csv``:

.. code-block:: text

   SHIFT PASS 8 chains, 15072 flops
   VT PASS SLVT share 2.2% of 89575 standard cells, limit 32%
   spares: 43 of 43 clusters, 774 cells, 0 used, farthest logic 29.6 um from a cluster
   utilization at the floorplan 69.65%, core 250.67 x 209.52 um, 21 memories
   DRC 0 markers in the routed layout
   SKEW slow skew 66.4 ps (at most 625.0)
   SKEW fast skew 34.1 ps (at most 625.0)
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS omu_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The crossing bench ran at 1,250 ps (32 runs, 160,000 core resets, no miss), and the proof of the routed
netlist against the derivative's RTL was EQUIVALENT.

The release run of 1.3 (``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of ``9b127c0``; run
record "Release runs of the base and the ECO", section "Release 1.3") built the same layout again inside the
whole chain and gave SIGNOFF PASS on 30 checks with the release bars, ``record`` and ``frozen`` among them,
with every figure above unchanged (setup +44.394 ps at SS, hold +9.874 ps at FF, 625,645.6 um of wire).

Density and routing use maps
----------------------------

``make compact-maps`` (``flow/density_map.py``) draws the released derivative's global placement as the
standard-cell area over the free rows of each 4.32 um tile, its routed layout as the highest use of the
signal layers M2 to M7 in each tile, and the fixed base's global placement beside them for comparison. Dark
blue is 0%, green 50%, yellow 75%, red 100% and more; memories and their halos are grey, tiles with almost
no free rows black. It ran in the clean clone of the release run of 1.3 at ``cbaef97`` (the release commit
with this script added) on that run's databases, which it did not rebuild; on the derivative's floorplan,
where no cell is placed yet, it fails as it must (``DENSITY FAIL ... 0 cells placed``).

.. code-block:: text

   derivative, global placement: 68183 cells, free area in tiles above 70%: 0.4%, above 80%: 0.0%
     densest tiles 86.1% at (179.3, 45.4), 73.3% at (179.3, 209.5), 73.0% at (45.4, 110.2)
   derivative, routed: routing use above 70%: 0.1% of the free area, above 80%: 0.0%
     busiest tiles 72.7% at (110.2, 23.8), 66.7% at (105.8, 23.8), 65.1% at (118.8, 15.1)
   fixed base, global placement: 67550 cells, free area in tiles above 70%: 0.2%, above 80%: 0.0%
     densest tiles 107.5% at (183.6, 196.6), 101.4% at (183.6, 192.2), 76.0% at (183.6, 222.5)

.. image:: ../doc/omu_compact_place_density.png
   :width: 300

.. image:: ../doc/omu_place_density.png
   :width: 340

The derivative's global placement fills its channels and the corridor evenly at 50 to 65%, where the base
leaves most of its core near empty. The derivative's densest tiles lie along x = 179 um, in the feature
channel beside the second colour bank's pins, where each tile holds only a few rows beside the halo. The
routed map's busiest tiles lie in the corridor above the south pins; no tile of free rows reaches 80% on any
signal layer.

.. image:: ../doc/omu_compact_route_use.png
   :width: 300

Cost against the fixed base
---------------------------

Figures of the fixed base from its sign-off in the release run of 1.2; figures of the derivative from the
sign-off above.

.. table::

   ================================== ======================= =======================
   item                               fixed base (770 MHz)    compact derivative
   ================================== ======================= =======================
   clk_core period                    1.2987 ns               1.25 ns
   die                                292.63 x 244.08 um,     254.99 x 213.84 um,
                                      71,424 um2              54,527 um2 (-23.7%)
   core                               69,124 um2              52,520 um2 (-24.0%)
   utilization at the floorplan       53.1%                   69.65%
   utilization after repair           56.9%                   76.0%
   placed cells                       80,913                  89,575
   cell area                          11,883.1 um2            12,604.0 um2 (+6.1%)
   SLVT share (standard cells)        1.79%                   2.2%
   wire length                        587,711 um              625,646 um (+6.5%)
   wire by layer M2/M3/M4 (um)        80,762 / 163,623 /      80,830 / 165,669 /
                                      99,953                  100,184
   wire by layer M5/M6/M7 (um)        111,746 / 78,897 /      125,605 / 94,036 /
                                      52,730                  59,322
   global route use / overflow        13.73% / 0              21.18% / 0
   router markers, DRC                0, 0                    0, 0
   power at TT (estimate)             108.4 mW                110.8 mW
   static drop, worst rail            1.63% (11.4 mV)         1.93% (13.5 mV)
   setup SS / TT / FF, func           +53.1 / +237.5 /        +44.4 / +287.3 /
                                      +321.3 ps               +348.8 ps
   hold SS / TT / FF, func            +32.8 / +20.9 / +8.9 ps +28.2 / +15.5 / +9.9 ps
   setup SS / TT / FF, shift          +5,136 / +5,414 /       +5,280 / +5,510 /
                                      +5,567 ps               +5,632 ps
   hold SS / TT / FF, shift           as in func              as in func
   spare clusters                     53, 954 cells           43, 774 cells
   ================================== ======================= =======================

The power counts the memories' views and the specification's estimates together (integration notes,
"Power"); 97.2 mW of the derivative's 110.8 mW are the memories'. The derivative runs 3.9% faster than the
fixed base, which accounts for part of its power.

Not run or not measured: the crossing bench below the six-pclk spacing of core resets, the grid at other
activities than the workload's, and any timing at RC corners other than the platform's single one.

Fourth derivative
-----------------

The released derivative kept 25 ps of hold in hand at the routing stage's repair for one port path (design
review C4). Its hold was timed again endpoint by endpoint in two ways on the released layout: as the routing
stage sees it (the routed placement routed again globally and estimated with the stage's settings, both corners)
and as the sign-off sees it (its libraries and extraction, FF alone). Over the 32,014 hold endpoints at FF the
estimate stood 0.4 ps above the sign-off at the median and 9.7 ps at the 99th percentile, and the paths between
registers that the repair held within 10 ps of its margin lost 13 ps at most. The paths from the clk_core
inputs lost 15 ps on average and 27 at most, and every one of the ten worst hold slacks at sign-off was theirs.
The worst, from ``pix_sop``:

.. code-block:: text

   pix_sop to u_pixel_in.count_beat[5]/D, FF        routing stage   sign-off
   launch at the port budget's reference register       198.2        178.6 ps
   port to D                                              60.9         60.3
   capture clock                                         218.8        214.6
   hold slack                                            +25.6         +9.9

The port budgets count from the register nearest the mean clock arrival, and the routing stage had read them
before any wire was estimated. On the global routes' wires that register (``u_result_buf.g_lane[1].even_word[26]``)
arrived 16.2 ps after the mean of clk_core (211.1 against 194.9 ps at FF, midway between early and late), while
the sign-off takes its reference at the mean of its extracted tree; the estimate's own mean lay 3.9 ps above the
sign-off's. With the budgets read again after the estimate, the paths from the clk_core inputs came within
1.1 ps of the sign-off on average, and the paths between registers did not move.

``scan_in[7]`` lost its hold elsewhere:

.. code-block:: text

   scan_in[7] to u_apb.state[1]/SI, FF              routing stage   sign-off
   launch at the pclk reference register                 53.9         48.7 ps
   input buffer at the pin (BUFx2)                       22.4         18.8
   its load                                              14.2          9.0 fF
   wire to the hold buffer beside the flop               17.0          7.5
   hold buffer (BUFx2)                                   24.8         19.9
   capture clock                                         61.0         54.6
   hold slack                                           +44.7        +27.9

The data path lost 18.2 ps, and the clocks and the flop's hold time gave back 1.4. The first flop of the pclk chain
stands 79.5 um from the pin, and the wire runs 76 um along the die's south edge on M4 and M6, where the extraction
finds 8.6 fF against 13.6 fF in the estimate. Every flop of the chain lies 75.7 um or more from the pin, so the
chain's order stays. Reading the budgets again left this path as it was (16.8 ps lost); of the other scan inputs
``scan_in[5]`` lost 11.2 ps and the rest 6.8 ps at most. Estimates from the extraction's rules took the loss of
``scan_in[7]`` to 9.2 ps but widened the spread elsewhere (102 paths within 15 ps of the margin lost over 8 ps,
against 31), so they were not taken.

The derivative now reads its port budgets again on the estimated wires at the routing stage, and on the
extracted ones for the finish's reports (``port_budgets_on_wires``), repairs hold with the base's 15 ps, and
then puts buffers in front of the first flops' scan inputs until every scan input path has 25 ps
(``route_scan_hold_margin``): one buffer each on ``scan_in[3]``, ``[4]``, ``[5]`` and ``[7]``. The base, its fix,
the 800 MHz round and the 900 MHz grade rebuilt byte for byte (routed DEFs ``973f445``, ``20fef35``,
``202cb9b``, ``c5a17b6``), and the derivative's floorplan, placement and tree did not change.

.. code-block:: text

                                           third derivative   fourth derivative
   hold buffers of the routing repair          12,392              3,121 (+4 on scan inputs)
   hold buffers in the layout (hold*)          19,719             10,450 (+4)
   standard cells                              89,575             80,310
   cell area after the routing repair       12,604.0 um2       11,869.5 um2
   wire                                       625,645 um         618,638 um
   power at TT                                 110.80 mW          110.76 mW
   hold FF / TT / SS                     +9.9 / +15.5 / +28.2   +11.0 / +20.2 / +31.9 ps
   setup SS                                     +44.4              +32.1 ps
   scan_in[7], routing stage / sign-off FF  +44.7 / +27.9        +38.1 / +21.6 ps

The sign-off figures come from a partial run (``signoff run signoff/omu_compact.toml --only
slack,electrical,clocks,power``), which passed its 69 items; the routing stage's figures for ``scan_in[7]`` are
the routed placement estimated again (the stage's own log gives +42.9 ps after its buffer). The worst hold at
FF is now a path between registers, ``u_feature.stage5_sum_yy[24]`` into the scan input of
``u_feature.stage1_sum_y[23]``; the worst from an input is +16.2 ps (``apb_pwdata[20]``), and ``pix_sop`` is no
longer among the worst. Setup at SS fell to +32.1 ps on ``pix_sop`` into ``u_pixel_in.count_beat[7]``: with the
budgets read before the wires, the routing stage had launched every clk_core input 16 ps late and its setup
repair had kept that much more in hand there. The finish's own report on its extraction reads +26.6 ps of setup
and +10.0 ps of hold; with the budgets read before its extraction it had read -0.3 ps of setup on that path.

The derivative's own checks (``make compact-checks``) passed on this layout: scan shift through 8 chains and
15,072 flops, four-state on three netlists, SLVT 2.5% of 80,310 standard cells, the clock tree, the floorplan
and scan check (43 spare clusters, farthest logic 29.5 um), the crossing bench at 1,250 ps (160,000 core resets,
no miss), crossing skew 72.8 ps at SS and 37.8 ps at FF against 625 ps, and DRC 0. The proof of the routed
netlist against the derivative's RTL (``make compact-eq``) was EQUIVALENT. The whole sign-off of this layout
(``make compact-signoff SIGNOFF_FLAGS=--record`` in the work tree after commit ``81f47fb``) passed every check
with the same slack, 110.76 mW and a drop of 1.93% (13.5 mV), and renewed the derivative's rows of
``runs/signoff.csv``.
