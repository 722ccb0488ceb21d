1 GHz speed grade
=================

The grade implements the fixed block (the frozen RTL with ``eco/fix_reset.patch``) again from synthesis at a
clk_core period of 1.0 ns, on the base's die and pins (specification, "Speed grade at 1 GHz"). It is built by
``make signoff-1000`` into ``build/g1000`` with the same make rules as the 900 MHz grade
(``flow/grade.mk``), the constraints ``constraints/func.sdc`` patched to 1,000 ps
(``constraints/func_1000.patch``) and the settings of ``flow/grade_1000.tcl``, which source the 900 MHz
grade's. There is no RTL change, no floorplan change and no timing ECO. The one change against the 900 MHz
grade's scripts is in the clock tree: the memory clock buffers stay on the leaves of their neighbours.

Paths at the start
------------------

The routed 900 MHz grade of release 1.4, timed at 1.0 ns with its own extraction and the tree
(``flow/path_groups.tcl`` with ``OMU_TREE=1`` and the grade's constraints), misses by 64.7 ps:

.. code-block:: text

   GROUP feature_stage         -64.7   3493 u_feature.stage5_yy_part[1][21]$_DFF_P_/D
   GROUP state_bank_wd_in      -53.8    512 g_lane[0].u_peak_lane.g_bank[1].state_bank.macro/wd_in[44]
   GROUP feature_other         -45.4   4829 u_feature.write_entry[127]$_DFFE_PP_/D
   GROUP label                 -32.8   2778 u_label.window_right[2]$_SDFFE_PP0P_/D
   GROUP peak_lane             -23.8   1972 g_lane[3].u_peak_lane.stage4_moment[13]$_DFFE_PP_/D
   GROUP centroid              -21.8    329 u_centroid.cycle11_remainder[1]$_DFF_P_/D
   GROUP rec_ports              21.0     67 rec_ready

The label loop script on the same layout (``flow/label_loop.tcl``) gives +37.2 ps for the loop among its
own registers and -32.8 ps into ``window_right``, a path of 23 cells from ``u_label.state[1]`` whose launch
clock (375.7 ps) is 68.6 ps later than its capture clock (307.1 ps).

Trial
-----

The trial ran the 900 MHz grade's scripts unchanged at 1 ns (commit ``0e281ad``, ``make g1000-detail`` and
``make g1000-finish``). Synthesis gave 64,524 cells (15,087 registers, 36,078.1 um2), 2,456 of them SLVT
(3.8%), and met its own estimate with 5 ps to spare. By group at SS (``make g1000-groups``, ideal clock at
placement, the tree and the flow's extraction when routed):

.. code-block:: text

   group               global placement   detailed placement   routed
   feature_stage             -313.0             +40.2             +40.2
   state_bank_wd_in          +144.8            +138.4             +80.0
   feature_other              +26.6             +79.0             +52.8
   label                       +3.3             +56.6             +51.8
   other (D pins)             +28.9             +58.3             +17.9
   peak_lane                  +91.2            +114.9             +81.0
   centroid                   +52.3             +52.6             +33.6
   calib                      +91.0             +88.8             +68.3
   rec_ports                  +94.2            +133.5             +22.6
   pt_ports                  +194.6            +152.2            +183.5
   scan_out                  not buffered      +167.4            +184.1

Repair at detailed placement took every group to +40.2 ps or more, so no stage needed restructuring. The
routed trial had 0 router markers, 0 overflow at global routing on every layer but M5 (one gcell edge, two
tracks), setup +23.0 ps and hold +9.7 ps by the flow's timer. A partial sign-off (``signoff run
signoff/omu_1000.toml --only slack,electrical,clocks``) passed with setup +19.4 ps at SS, hold +9.4 ps at
FF, clock skew 50.5 ps and port skew 37.0 ps, ``u_pixel_in.beat_data[22]`` at 361.5 ps against the mean of
324.5 ps. The project's own checks (``make g1000-checks``) and the proof (``make g1000-eq``) passed on it: 8
chains of 15,072 flops shifted, four-state, SLVT 4.4% of 80,960 cells, crossing bench at 1,000 ps, crossing
skew 32.4 and 18.0 ps, spares 59 clusters with the farthest logic 32.7 um away, DRC 0, label loop +51.8 ps
and its 0.9 ns copy failing at -48.2 ps, proof EQUIVALENT.

The worst routed path was the input ``pix_valid`` into ``u_pixel_in.beat_data[22]``: eight hold buffers of
the input's zero minimum delay, 230 ps at SS, because the register is clocked 36.9 ps after the mean that the
budgets count from.

Clock tree
----------

The tree report (``make g1000-tree``, ``flow/tree_report.tcl``) on the trial showed the cause. The tree
builder's leaves are balanced, but seven memory clock buffers hung on the north-west trunk
``clkbuf_3_1__f_clk_core`` (ten loads, 321 um of wire), moved there by the memory latency step on the
placement estimate, and the pixel input registers beside the clk_core pin lie seven buffers down that trunk:

.. code-block:: text

   BRANCH clkbuf_3_1__f_clk_core  BUFx12 at 91.3 163.2 um  out 187.3 ps  10 loads 321.4 um  1046 registers 338.4 to 362.0 mean 349.6
   PORT LATE   362.0 ps u_pixel_in.beat_data\[22\]$_DFFE_PP_/CLK  u_pixel_in  at 7.2 92.7 um  level 7  gate none  leaf clknet_leaf_21_clk_core
   PORT LATE     chain clkbuf_0_clk_core(BUFx12 85,90 59.3) > clkbuf_1_0__f_clk_core(BUFx12 114,101 92.4) > clkbuf_2_0__f_clk_core(BUFx12 92,104 132.9) > clkbuf_3_1__f_clk_core(BUFx12 91,163 187.3) > clkbuf_4_1_0_clk_core(BUFx8 76,167 252.7) > clkbuf_5_2__f_clk_core(BUFx6f 30,126 310.7) > clkbuf_leaf_21_clk_core(BUFx4 8,90 361.4)
   FIGURE clock skew 49.0 ps, port skew 35.6 ps, bound 50.0 ps (5% of 1000.0 ps)

The same mechanism made the dense derivative's skew (run record "Dense derivative", clock and port skew).
Two changes to the tree were tried, each from the trial's detailed placement:

.. table:: Tree changes, judged after the tree, at global routing and routed

   ========================================= ================= =========================== ===================
   layout                                    hold buffers,     setup / hold by the flow    clock skew / port
                                             tree + routing    (tree, global route,        skew, flow's
                                                               routed)                     extraction
   ========================================= ================= =========================== ===================
   trial, memory buffers moved up            7,452 + 2,862     +4.9 / +12.0, -62.1,        49.0 / 35.6 ps
                                                               +23.0 / +9.7 ps
   second: late port-register leaves fed     10,730 + 3,418    +8.3 / +11.9, -24.2,        193.0 / 74.9 ps
   from higher up (commit ``7b0e1a4``)                         +22.9 / +3.2 ps
   third: memory buffers stay on their       11,557 + 2,846    +18.3 / +7.2, -28.5,        24.6 / 12.1 ps
   leaves (commit ``e2dfa55``)                                 +29.5 / +6.7 ps
   ========================================= ================= =========================== ===================

The second layout judged the port registers on the same placement estimate that misled the memory step. It
moved 139 leaves and put the port registers between -63.2 and +91.5 ps of the mean on that estimate, and 74.9
ps after routing; it was dropped. The third leaves every memory clock buffer on the leaf of the registers
that talk to it (``memory_latency_passes`` 0), so that nothing is hung on the trunks after the builder has
balanced them. Its registers spread over 24.6 ps and its port registers lie within -12.1 and +8.8 ps of the
mean. The memories come out 9 to 52 ps after the register mean (325.4 to 368.1 ps), where the trial had them
up to 88 ps before it, and hold repair into their inputs takes about 4,100 more buffers than in the trial.
The 900 MHz grade, the base and the derivatives keep the step as it was (the setting defaults to four
passes).

The grade at release
--------------------

The third layout is the grade. Its own checks (``make g1000-checks``) and its proof (``make g1000-eq``)
passed on it:

.. code-block:: text

   SHIFT PASS 8 chains, 15072 flops
   FOUR STATE PASS 4004 clk_core and 517 pclk cycles checked          (RTL, synthesized and routed netlists)
   VT PASS SLVT share 6.7% of 84937 standard cells, limit 32%
   CROSSING PASS error with effect 0, normal without effect 0, ... (32 runs, 160000 core resets ...)  at 1000.0 ps
   162909 passed, 0 failed                                              (floorplan and scan check, base's pins)
   DRC 0 markers in the routed layout
   SKEW slow skew 32.8 ps (at most 500.0)
   SKEW fast skew 18.1 ps (at most 500.0)
   LOOP loop           slack    112.9 ps from u_label.window_left[4] to u_label.redirect[345]
   LOOP window         slack     63.9 ps from u_label.relabel_word[10] to u_label.window_right[4]
   LOOP PASS worst slack 63.9 ps
   LOOP loop           slack    -87.1 ps ...                            (copy at 0.8 ns, must fail)
   proof EQUIVALENT                                                     (routed netlist against its RTL)

By group on the routed grade with the flow's extraction and the tree (``make g1000-groups
G1000_STAGE=final``), with the flavours of each group's worst path:

.. code-block:: text

   GROUP rec_ports              32.7     67 rec_ready                          LVT 2, RVT 2, SLVT 8
   GROUP feature_stage          32.6   3493 u_feature.stage5_yy_part[1][12]    LVT 8, RVT 7, SLVT 6
   GROUP feature_other          68.2   4829 u_feature.write_entry[318]         LVT 5, RVT 1, SLVT 18
   GROUP label                  63.9   2778 u_label.window_right[4]            LVT 3, RVT 2, SLVT 16
   GROUP state_bank_wd_in       89.3    512 g_lane[0]...state_bank.macro/wd_in[4]  LVT 1, RVT 16, SLVT 1
   GROUP peak_lane              81.5   1972 g_lane[3].u_peak_lane.stage4_sum[12]  LVT 16, RVT 1, SLVT 1
   GROUP centroid              124.0    329 u_centroid.cycle10_times7[14]      LVT 9, RVT 6, SLVT 3
   GROUP other                  22.3   2346 u_pixel_in.beat_data[35]           LVT 1, RVT 8, SLVT 3

The worst path is still the input ``pix_valid`` into the pixel input registers, now clocked at the mean, with
+22.3 ps by the flow's timer against +17.9 ps in the trial; it keeps seven hold buffers for the input's zero
minimum delay against the mean arrival.

The first whole sign-off of the grade failed ``bench``: the fixed bench's watchdog ended ``reset_core`` inside
its reset sweep at 1 ns, with no error of the design (specification, "Speed grade at 1 GHz", bench). It was
stopped, the fixed bench was mended (commit ``2f09c40``), and the whole sign-off with ``--record``
(``signoff run signoff/omu_1000.toml --record``, 34 minutes on 14 cores) passed:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 171 s
   PASS  slack        36 of 36 items passed, 508 s
   PASS  clocks       16 of 16 items passed, 1379 s
   PASS  ir           2 of 2 items passed, 1467 s
   PASS  mutants      2 of 2 items passed, 1810 s
         note: survivor 107 (control): ...omu_peak_lane.sv:167: u_core_reset_sync.stage2 stuck at 1 ...
   PASS  drc          3 of 3 items passed, 2026 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS omu_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. table:: Slack of the grade by corner and mode (ps), sign-off

   ====== ============ ============ ============ ============
   corner func setup   func hold    shift setup  shift hold
   ====== ============ ============ ============ ============
   SS     +31.9        +31.4        +5,336.9     +31.4
   TT     +161.3       +18.7        +5,539.6     +18.7
   FF     +226.0       +9.2         +5,651.2     +9.2
   ====== ============ ============ ============ ============

The worst hold at FF ends on an input of a colour-bank memory, whose view is typical only. The port
registers lie within 10.4, 9.7 and 9.8 ps of the mean at SS, TT and FF (``u_pixel_in.point_zero`` and
``u_pixel_in.cin_data[0]`` the farthest), against the bound of 50 ps, and the clock skew is 22.5 ps at SS. No
timing ECO was needed, so the grade has no ECO stage.

.. image:: ../doc/omu_1000_routed.png
   :width: 600

The routed grade (``make g1000-picture``): the base's die, pins and memory places. ``make g1000-maps`` draws
its global placement's density (``doc/omu_1000_place_density.png``, 0.1% of the free area in tiles above 70%)
and its routed signal-layer use (``doc/omu_1000_route_use.png``, 0.2% above 70%, none above 80%).

Cost against the 900 MHz grade
------------------------------

.. table:: The 1 GHz grade against the 900 MHz grade, both from their sign-off runs

   ================================== ===================== =====================
   figure                             900 MHz grade         1 GHz grade
   ================================== ===================== =====================
   placed standard cells              81,417                84,937 (+4.3%)
   LVT / RVT / SLVT share             27.1 / 70.3 / 2.58%   27.0 / 66.3 / 6.7%
   cell area after repair             11,912.2 um2          12,296.7 um2 (+3.2%)
   utilization after routing          57.0%                 57.5%
   hold buffers (tree, routing)       7,470, 3,338          11,557, 2,846
   wire length                        585,766 um            599,165 um (+2.3%)
   global route use, overflow         13.66%, 0             13.91%, 0
   router markers, DRC deck           0, 0                  0, 0
   clock latency, skew (SS)           339.5 ps, 36.0 ps     315.0 ps, 22.5 ps
   port skew (SS)                     20.2 ps               10.4 ps
   power at TT (workload)             118.1 mW              126.1 mW (+6.8%)
   of which memories, leakage         103.0 mW, 2.79 mW     109.0 mW, 2.83 mW
   static drop, worst rail            1.84% (12.9 mV)       2.01% (14.0 mV)
   setup SS / TT / FF                 +53.3 / +202.0 /      +31.9 / +161.3 /
                                      +269.8 ps             +226.0 ps
   hold SS / TT / FF                  +30.3 / +19.1 /       +31.4 / +18.7 /
                                      +9.5 ps               +9.2 ps
   shift mode setup, worst corner     +5,179.6 ps           +5,336.9 ps
   ================================== ===================== =====================

The power rises less than the clock (6.8% for 11.1%), and the drop with it, both estimates for the reasons
given in the integration notes. The grade pays for its tree with about 4,100 more hold buffers than the
trial's, into the memory inputs that the later memory clocks need them for.

Not run or weak
---------------

- No RTL change was made, so L stays 22 and no multicycle path was added; two of the three tree changes that
  were judged are in the table above, and no floorplan change or timing ECO was tried.
- The memory clock buffers are placed by the layout's first estimate and then left, so the memories come out
  9 to 52 ps after the register mean. No check bounds that spread: the sign-off's clock skew counts registers
  only (design review, H11).
- The hold repair after the tree reads the memory clocks 14 to 135 ps late on the placement estimate, and
  takes about 4,000 hold buffers more than the trial (design review, H1). The worst hold at FF, +9.2 ps,
  ends on a memory input whose view is typical only (H2).
- The memories' timing views are typical only, one RC corner serves all three corners, and the DRC deck
  ran on 150 of the die's 750 windows.
