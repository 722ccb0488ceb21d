900 MHz speed grade
===================

The grade implements the fixed base's function (the frozen RTL with ``eco/fix_reset.patch``) again from
synthesis at a clk_core period of 1.1111 ns, on the base's die and pins (specification, "Speed grade at
900 MHz"). It is built by ``make signoff-900`` into ``build/g900`` with the base's stage scripts, the
constraints ``constraints/func.sdc`` patched to 1,111.1 ps (``constraints/func_900.patch``) and the
settings of ``flow/grade_900.tcl``. No RTL change, no floorplan change and no timing ECO were needed.

Paths at the start
------------------

The routed fixed base, timed at 1.1111 ns with its own extraction and the tree's latencies
(``flow/path_groups.tcl`` with ``OMU_TREE=1``), misses by 141.5 ps, with a total of -22.9 ns. The groups
follow the specification's table; the state banks' write data, the feature pipeline's adder trees, the
centroid's remainder steps and the peak lanes' moments are 100 to 142 ps short. With the port budgets
counted from the ideal clock edge while the registers see the tree (the same script without the tree flag),
the ports read about 300 ps worse (``scan_out[4]`` -176.9, ``pt_height[1]`` -106.5, ``rec_valid`` -77.6 ps);
counted from the mean arrival, as the constraints do once the tree stands, ``scan_out`` has +121.5 ps,
``pt_`` +191.9 ps and ``rec_ready`` -9.6 ps.

Synthesis at 1.1111 ns with every threshold offered gave 64,290 cells (15,087 registers, 36,050 um2) against
the base's 63,211 (35,967 um2), with more LVT and SLVT:

.. table:: Synthesized cells by threshold

   ========= ================ ================
   flavour   base, 1.2987 ns  grade, 1.1111 ns
   ========= ================ ================
   LVT       17,139 (27.1%)   18,424 (28.7%)
   RVT       44,692 (70.7%)   43,587 (67.8%)
   SLVT      1,359 (2.1%)     2,258 (3.5%)
   ========= ================ ================

Its own estimate met the period with 2 ps to spare, the latest path in ``u_feature`` stage 5.

First placement
---------------

The first grade (commit ``da9d23e``, ``make g900-detail``) read -235.5 ps and -948.8 ps of total at global
placement, all of it in the feature pipeline's stage 5 products and sums. Repair at detailed placement
swapped 15,104 thresholds, resized 3,489 cells and took every group to at least +50.4 ps, so the decision
per group was the same: no RTL change, no floorplan or tree change, and the base's repair steps at the
grade's period. By group (ideal clock at placement):

.. code-block:: text

   GROUP group                 slack   ends worst                      (global placement)
   GROUP state_bank_wd_in      138.6    512 g_lane[2].u_peak_lane.g_bank[0].state_bank.macro/wd_in[36]
   GROUP feature_stage        -235.5   3493 u_feature.stage4_delta_x[19]$_DFF_P_/D
   GROUP centroid                2.3    329 u_centroid.cycle11_remainder[12]$_DFF_P_/D
   GROUP label                  15.0   2778 u_label.run_square_low[15]$_SDFFE_PP0P_/D
   GROUP peak_lane             124.5   1972 g_lane[3].u_peak_lane.stage4_open[26]$_DFFE_PP_/D
   GROUP rec_ports             138.9     67 rec_ready

   GROUP group                 slack   ends worst                      (detailed placement)
   GROUP scan_out              180.9      8 scan_out[4]
   GROUP state_bank_wd_in      264.6    512 g_lane[0].u_peak_lane.g_bank[0].state_bank.macro/wd_in[39]
   GROUP feature_stage          50.4   3493 u_feature.stage5_xx_part[0][19]$_DFF_P_/D
   GROUP centroid               94.9    329 u_centroid.cycle11_remainder[12]$_DFF_P_/D
   GROUP label                  70.7   2778 u_label.relabel_found[10]$_SDFFE_PP0P_/D
   GROUP pt_ports              156.9     56 pt_height[5]

The worst path at detailed placement is 27 cells of carry logic from ``u_feature.stage4_dx[2]`` to
``stage5_xx_part[0][19]``: clock to QN 75.0 ps, logic 915.1 ps, setup 32.6 ps, uncertainty 38 ps.

Routing the first grade
-----------------------

The same layout went on through the tree, global and detailed routing and the finish (``make g900-finish``,
9 minutes). Slack at SS by the layout tool's timer:

.. table::

   ======================== ============ ========== ==========
   stage                    setup WNS    hold WNS   markers
   ======================== ============ ========== ==========
   detailed placement       +50.4 ps     not timed  not routed
   clock tree and repair    +13.2 ps     +11.9 ps   not routed
   global route, repaired   +27.7 ps     +15.0 ps   not routed
   routed and extracted     +36.9 ps     +10.2 ps   0
   ======================== ============ ========== ==========

A trial sign-off of this layout (``signoff run signoff/omu_900.toml --out build/signoff/g900_trial1``) passed
27 checks, slack, electrical, power, drop, the frozen pins and outline and the proofs among them, and was
stopped before its DRC run, since the project's own checks had failed by then and the layout was to change.

Findings on the first grade
---------------------------

The grade's own checks (``make g900-checks``) and the review of the plan (design review, G1 to G7) found:

- The floorplan and scan check failed on the spares. A repair buffer (``rebuffer103`` at 113.7, 193.3 um)
  stood 44.0 um from the nearest cluster, in rows west of the calibration memories that held no logic at
  global placement, and the three flops of cluster ``spare_c45`` stood 25.7 to 26.1 um from its center,
  which lay in the 1.2 um of rows between the halos of the calibration and colour memories.
- The third stage of the acknowledgement synchronizer (``u_apb.core.offline_sync.g_third.stage3``) had been
  swapped to a scan flop and stitched into a clk_core chain. The floorplan and scan check, which knew only
  stages 1 and 2, let it through; with stage 3 added it fails on this layout:

.. code-block:: text

   FAIL synchronizer stage u_apb.core.offline_sync.g_third.stage3$_DFF_P_ is on a scan chain
   FAIL spare_c45_sdff stands 26.1 um from its cluster's planned center
   FAIL logic lies 44.0 um from the nearest spare cluster, more than 35.0
   161363 passed, 5 failed

- The skew of the two handshake crossings was read without the clock latencies, and the check's own
  must-fail run could not pass (design review G4, G5).

Fixes, each judged at detailed placement of the grade with the floorplan and scan check:

.. table::

   ================================================================= ===========================================
   change                                                            result at detailed placement
   ================================================================= ===========================================
   free rows count as logic for the reach, a point every 4 um        the reach stopped at 20 clusters with logic
                                                                     33.1 um away: centers near a memory moved
                                                                     to registers far off
   the same, with up to 40 reach clusters                            same stop
   free points with 4 um of room beside the halos as places for a    57 clusters; ``spare_c56`` again in the
   center to move to                                                 calibration and colour channel, flops 26 um
                                                                     off
   registers as places only with the same 4 um of room               passes: farthest logic 32.7 um, 0 misses
   third synchronizer stages kept off the chains                     the check passes; 15 stages kept, 14
                                                                     before
   ================================================================= ===========================================

The base's settings give neither the free rows nor the room, and the base rebuilt to detailed placement in a
scratch folder gives spare, stitch and detailed-placement DEFs equal to release 1.1's. The first version of
the halo rule applied to the base too and moved five of its clusters, which is why it is now bound to the
grade's ``spare_room``.

The grade at release
--------------------

With the fixes the grade was built again from the scan swap (``make g900-finish``, commit ``d2afc6e``):
-292.9 ps at global placement, +43.5 ps after repair at detailed placement, +9.3 ps after the tree, +29.3 ps
at global route after repair, and +46.4 ps (hold +10.7 ps) routed and extracted, with 0 router markers. Its
own checks (``make g900-checks``) and proof (``make g900-eq``) passed:

.. code-block:: text

   SHIFT PASS 8 chains, 15072 flops
   FOUR STATE PASS 4004 clk_core and 517 pclk cycles checked          (RTL, synthesized and routed netlists)
   VT PASS SLVT share 2.6% of 81417 standard cells, limit 32%
   CROSSING PASS error with effect 0, normal without effect 0, ... (32 runs, 160000 core resets ...)  at 1111.1 ps
   spares: 60 of 60 clusters, 1080 cells, 0 used, farthest logic 32.8 um from a cluster
   162134 passed, 0 failed
   DRC 0 markers in the routed layout
   SKEW slow skew 21.9 ps (at most 555.5)
   SKEW fast skew 5.5 ps (at most 555.5)
   SKEW slow skew 1336.3 ps (at most 555.5)                             (copy with 400 fF, must fail)
   proof EQUIVALENT                                                      (routed netlist against its RTL, 56 s)

By group on the routed layout with its own extraction and the tree (``flow/path_groups.tcl``,
``OMU_TREE=1``):

.. code-block:: text

   GROUP scan_out              193.3      8 scan_out[4]
   GROUP state_bank_wd_in       57.3    512 g_lane[0].u_peak_lane.g_bank[1].state_bank.macro/wd_in[44]
   GROUP rec_ports              76.5     67 rec_ready
   GROUP feature_stage          46.4   3493 u_feature.stage5_yy_part[1][21]$_DFF_P_/D
   GROUP centroid               89.3    329 u_centroid.cycle11_remainder[1]$_DFF_P_/D
   GROUP label                  78.3   2778 u_label.window_right[2]$_SDFFE_PP0P_/D
   GROUP peak_lane              87.3   1972 g_lane[3].u_peak_lane.stage4_moment[13]$_DFFE_PP_/D
   worst slack max 46.44

The crossing bench ran the patched RTL at 1,111.1 ps with 911 ps of skew between the crossings and a
200 ps metastability window. On the layout the acknowledgement reaches its first stage 21.9 ps after the
request at SS and 5.5 ps at FF, clock latencies counted.

The whole sign-off with ``--record`` (``signoff run signoff/omu_900.toml --record --out
build/signoff/omu_900_rec``, 38 minutes) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 590 s
   PASS  frozen       3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 542 s
         note: survivor 107 (control): ...omu_peak_lane.sv:167: u_core_reset_sync.stage2 stuck at 1 ...
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS omu_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` holds the grade's ports, pins and outline against the base's routed layout. No violation was
left for a timing ECO, so the grade has no ECO stage.

Release 1.2 (commit ``8c7e2b1``) rebuilt the grade from synthesis in a clean clone within ``make signoff
SIGNOFF_FLAGS=--release``, and its release run gave SIGNOFF PASS with every figure of the ``--record`` run
above (run record "Release runs of the base and the ECO", section "Release 1.2"). An earlier clean clone of
``a65504f`` gave the same routed DEF, byte for byte.

.. table:: Slack of the grade by corner and mode (ps), sign-off

   ====== ============ ============ ============ ============
   corner func setup   func hold    shift setup  shift hold
   ====== ============ ============ ============ ============
   SS     +53.3        +30.3        +5,179.6     +30.3
   TT     +202.0       +19.1        +5,439.2     +19.1
   FF     +269.8       +9.5         +5,586.4     +9.5
   ====== ============ ============ ============ ============

.. image:: ../doc/omu_900_routed.png
   :width: 600

The routed grade (``make g900-picture``): the same die, pins and memory places as the base.

Cost against the fixed base
---------------------------

.. table:: The grade against the base with the metal-only fix, both from their sign-off runs

   ================================== ===================== =====================
   figure                             fixed base, 770 MHz   grade, 900 MHz
   ================================== ===================== =====================
   placed standard cells              80,913                81,417 (+0.6%)
   LVT / RVT / SLVT share             24.5 / 73.7 / 1.79%   27.1 / 70.3 / 2.58%
   cell area after repair             11,883.1 um2          11,912.2 um2 (+0.2%)
   utilization after routing          56.9%                 57.0%
   spare clusters, cells              53, 954               60, 1,080
   power at TT (workload)             108.4 mW              118.1 mW (+9%)
   of which memories, leakage         95.4 mW, 2.78 mW      103.0 mW, 2.79 mW
   static drop, worst rail            1.63% (11.4 mV)       1.84% (12.9 mV)
   wire length                        587,711 um            585,766 um
   router markers, DRC deck           0, 0                  0, 0
   clock latency, skew (SS)           316.6 ps, 65.0 ps     339.5 ps, 36.0 ps
   setup SS, hold FF                  +53.1 ps, +8.9 ps     +53.3 ps, +9.5 ps
   ================================== ===================== =====================

The power rises mostly with the clock: the memories' share follows the frequency, and the standard cells'
internal power rises from 55.2 to 64.4 mW. The grade's extra thresholds cost little leakage at TT. Both
power figures and both drops are estimates, for the reasons given in the integration notes.

Not run or weak
---------------

- No RTL change, floorplan change, tree change or timing ECO was tried, since none was needed; the three
  attempts that the plan allowed for before declaring a miss were not used.
- The grade's spare clusters are 60 and cover free rows, so they differ in number and place from the base's;
  a fix made for the base's clusters does not carry over to the grade as it is.
- The memories' timing views are typical only, so every path through them is an estimate at SS and FF, as
  in the base. One RC corner serves all three corners.
- The DRC deck ran on 150 of the die's 750 windows.
