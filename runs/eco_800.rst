Timing ECO to 1.25 ns
=====================

The routed base met 1.2987 ns with 48.3 ps of setup slack at SS in its last full sign-off. Timed again with the
1.25 ns constraints, it misses by a hair. The sign-off's slack check on the unchanged base read:

.. code-block:: text

   fail setup/func/SS: -0.000368 ns (at least 0), u_feature.stage4_twice_y[10]$_DFF_P_/QN to
   u_feature.stage5_yy_part[1][23]$_DFF_P_/D; 1 of 31854 endpoints miss, by 0.000368 ns in all

Our own extraction reads 10 ps worse (-10.25 ps, 8 endpoints). Every failing path ends in the stage 5 partial
products of the feature unit. They are carry chains of 15 to 20 full adders (``FAx1``), mostly LVT and RVT, with
1,042 ps of logic against 38 ps of wire and 13 um between the registers. Wire and placement are not the cause,
so the round swaps thresholds only. A swap keeps each cell's footprint and pins, so no cell moves and no net is
routed again.

We ran the round twice: on the base of the first full sign-off, and on the base rebuilt with the memory stack
gaps and the denser grid, which arrived during the work.

Round 1
-------

The round reads the base database and its SPEF, and holds the clock trees (traced from ``clk_core`` and ``pclk``
through buffers, inverters and clock gates) and the port nets with dont_touch. Setup is repaired with threshold
swaps only, aiming at 20 ps of slack, which covers the 10 ps by which the sign-off's extraction reads better than
ours. Placement runs with every unchanged cell locked, and routing runs only for nets whose pins changed (none
did). The round writes the database, DEF, netlist, SPEF and GDS as the base's finish does.

On the rebuilt base the sign-off's electrical check then failed on the scan enable tree, which no swap had
touched:

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst u_feature.stage4_dy[2]$_DFF_P_/SE 0.3301 ns (at most 0.32)

The net spans 90 um from a ``BUFx3`` in RVT to 18 scan enable pins. Our timer missed it because the case
analysis on ``scan_en`` hides that tree's slews. The round now lifts the case analysis for a slew pass and swaps
the driver of each net within 30 ps of the 320 ps limit to the next faster threshold. On the rebuilt base that
was five drivers, one of them twice, and our timer then shows no slew violator.

.. table:: Instances changed against each base

   ======== ======================== ========================
   change   first base (78,899)      rebuilt base (80,098)
   ======== ======================== ========================
   added    0                        0
   removed  0                        0
   resized  37 (0.05%)               63 (0.08%)
   moved    0                        0
   SLVT     2.74% to 2.78%           2.49% to 2.55%
   ======== ======================== ========================

On the first base the slew pass did not exist yet. On the rebuilt base, 58 of the 63 swaps are on the carry
chains (26 ``FAx1`` from LVT to SLVT, 13 from RVT to LVT) and 5 are slew drivers. Fill, taps and decaps are
unchanged, and the sign-off's frozen check counts the same resized cells and no rerouted net.

.. table:: Worst slack at 1.25 ns, functional mode (ps)

   ============ ============ ============ ============== ==============
   figure       first base   round 1      rebuilt base   round 1
   ============ ============ ============ ============== ==============
   setup, SS    -0.4         +29.1        -13.3 (ours)   +26.8
   setup, TT    +227.1       +227.1       not timed      +227.9
   setup, FF    +308.2       +308.2       not timed      +307.5
   hold, FF     +8.4         +8.4         +9.9 (ours)    +9.9
   hold, TT     +17.4        +17.4        not timed      +19.1
   hold, SS     +25.3        +25.3        not timed      +32.1
   ============ ============ ============ ============== ==============

Figures are the sign-off's unless marked as ours. On the rebuilt base our extraction read +20.17 ps setup and
+9.86 ps hold after the round. The TT and FF setup paths lie outside the feature unit and are not changed. The
shift mode keeps its 10 ns clocks. Equivalence of each round's netlist against the RTL passed.

Not done or not checked here:

- The whole sign-off of the ECO (``make eco-signoff``) was not run, only slack, electrical, clocks and frozen,
  and on the first base also sdc.
- A hold miss stops the round, because it makes no room for delay cells in the filled rows.
- The bump list of the ECO's configuration was a copy of an older grid's. It is now written by the same script
  and run as the base's (see below).

Final base
----------

After the scan enable slew repair moved into the base's route stage, the round ran again on the final base
(``make eco``, ``eco-eq``, ``eco-count``, ``eco-try``). The slew pass found nothing left to swap, the round
resized 65 instances (0.08% of 80,089; SLVT 2.51% to 2.57%), our extraction read +20.35 ps setup and +9.80 ps
hold at 1.25 ns, equivalence passed, and the sign-off's frozen, electrical, slack and clocks checks passed (setup +26.7 ps at SS,
+227.3 ps at TT, +308.5 ps at FF; hold +9.7 ps at FF; 65 cells resized, none added or moved, no net rerouted).
The whole ECO sign-off did not run on that base, which was replaced by the one below.

Base rebuilt from the checkout
------------------------------

The base changed twice after that round: signal wires now start at M2 (run record "The contact under an M1
wire (DRC rule V0.M1.AUX.3)"), and the RTL's read-data fix brought a new synthesis (run record "Whole
sign-off of the base, rebuilt from the checkout"). The round ran again from scratch on the new base, with
no swap carried over, as the last part of plain ``make signoff SIGNOFF_FLAGS=--record`` at commit 9a3919c
(``make eco``, ``eco-eq``, ``eco-count``, then the whole sign-off of ``signoff/omu_eco.toml``). Before the
ECO's sign-off, ``make bumps`` wrote the supply sources of both configurations from the new base's grid.

The base read +0.43 ps at 1.25 ns by our extraction, with 76 endpoints under the round's 20 ps aim. Threshold
swaps alone took them to +2.52 ps in three passes and then stopped on one path, from
``u_feature.stage7_base[166]`` to ``u_feature.write_entry[318]``, whose cells no further swap made faster.
The next endpoint stood at +14.9 ps. The slew pass found nothing, and hold stayed at +10.27 ps by our
extraction.

.. code-block:: text

   COUNT resized       59   0.07%
   COUNT SLVT share 2.56% in the base, 2.61% after the ECO (79771 standard cells)
   COUNT PASS 59 changed instances are 0.07% of the base, limit 3%
   proof EQUIVALENT                   (make eco-eq; its verdict line in tools/, "Log excerpts of the
                                      in-house tools")
   PASS  frozen       5 of 5 items passed, 892 s
   PASS  slack        36 of 36 items passed, 871 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS omu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. table:: The rebuilt base and its ECO, sign-off figures

   ================================ ==================== ====================
   figure                           base at 1.2987 ns    ECO at 1.25 ns
   ================================ ==================== ====================
   setup WNS func SS                +55.3 ps             +9.5 ps
   setup WNS func TT / FF           +247.3 / +330.0 ps   +223.0 / +305.7 ps
   hold WNS func FF / TT / SS       +8.8 / +18.9 /       +8.8 / +18.9 /
                                    +30.2 ps             +30.2 ps
   setup WNS shift SS               +5.15 ns             +5.15 ns
   static drop VDD                  1.64% (11.4 mV)      1.68% (11.8 mV)
   power at TT                      108.4 mW             110.6 mW
   instances changed                                     59 resized (0.07%)
   SLVT share                       2.56%                2.61%
   frozen: ports, pins, outline,                         0 changes each
   logic, clock tree
   ================================ ==================== ====================

The ECO's worst setup path is the one that stopped the round, and it passes with +9.5 ps at the sign-off,
which reads about 7 ps better than our extraction. Power at TT rises by 2.2 mW because the workload runs at
the shorter period. Every figure through a memory rests on its typical-only view and the specification's
power estimate.

Not done here: a second round. The margin of +9.5 ps at SS would need buffering or sizing on the
``write_entry`` path to grow, which threshold swaps cannot give.

Release 1.1: the round on the fixed base
----------------------------------------

For release 1.1 the round starts from the base with spare cells and the metal-only fix (run records "Spare
cells in the base" and "Metal-only fix of the core reset"), runs the patched bench and is proved against the
patched RTL. The script is unchanged: threshold swaps only, aiming at 20 ps by our extraction.

.. code-block:: text

   repair: worst slack -2.6 ps (31 endpoints, worst at state_bank wd_in[34] of lane 0) before the swaps,
           +20.0 ps after 36 threshold swaps (the repair's own lines in tools/,
           "Log excerpts of the in-house tools")
   COUNT resized       36   0.04%
   COUNT SLVT share 1.79% in the base, 1.81% after the ECO (80913 standard cells)
   COUNT PASS 36 changed instances are 0.04% of the base, limit 3%

In release 1.0 the swaps had stopped on one path, ``u_feature.stage7_base[166]`` to
``u_feature.write_entry[318]``, at +2.5 ps by our extraction. On the new base the worst endpoints at 1.25 ns
are elsewhere (31 endpoints at -2.6 ps at most, against 8 at -10.3 ps before), and 36 swaps reached the 20 ps
aim on every endpoint in one pass, so the round needed neither sizing nor buffering. In the sign-off the worst setup path of the round is ``u_feature.stage4_twice_y[11]`` to
``u_feature.stage5_yy_part[1][25]``; the path of release 1.0 is not among the endpoints of its setup
report.

The release run of the round (``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
``1ec2875``) against the round of release 1.0:

.. table::

   ======================== ======================= ==================================================
   figure                   1.0 round, 9a3919c      1.1 round, 1ec2875
   ======================== ======================= ==================================================
   start                    routed base             base with the fix
   instances changed        59 resized, 0.07%       36 resized, 0.04%
   SLVT share               2.56% to 2.61%          1.79% to 1.81%
   setup func SS / TT / FF  +9.5 ps at SS           +26.5 / +213.2 / +296.9 ps
   hold func FF / TT / SS   +8.8 ps at FF           +8.9 / +20.9 / +32.8 ps
   setup shift SS / TT / FF                         +5.14 / +5.41 / +5.57 ns
   static drop VDD / VSS    1.68%                   1.68% / 1.60% (11.8 mV)
   power at TT (memories)   110.6 mW                110.7 mW (97.1)
   frozen                   5 of 5                  ports, pins, outline, logic, clock_tree: 0 changes
   proof against the RTL    EQUIVALENT (frozen RTL) EQUIVALENT (patched RTL)
   verdict                  SIGNOFF PASS, 29 checks SIGNOFF PASS, 29 checks, release bars
   ======================== ======================= ==================================================

The proof is ``make eco-eq``, with the same copy of the netlist as the fix's (unused spares left out,
the fix's spare flops named after their registers) and the hints of the patched RTL's synthesis. ``lock``
was not applicable in the clone, which has no copy of the locked limits beside it.
