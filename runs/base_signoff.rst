Whole sign-off of the base, rebuilt from the checkout
=====================================================

This is the base that is handed off. Two changes came after the layout of the run record "The contact under
an M1 wire (DRC rule V0.M1.AUX.3)": the fix of the core's APB read data at a core reset (the ``reset_core``
run's in-flight read returned 0 on the frozen RTL), and the floorplan check's layer rule. The RTL change
started everything from synthesis. ``make detail`` first built synthesis and placement in an empty
``build/flow``, and plain ``make signoff SIGNOFF_FLAGS=--record`` then ran on an empty ``build/late``: the
clock tree, routing and GDS, the project's own checks and the whole sign-off of the base, and then the ECO
(run record "Timing ECO to 1.25 ns"). Its first attempt stopped at the floorplan check, which still
expected signal wires on M1; with that fixed (commit 9a3919c) the same command went on from the checks,
since no stage's inputs had changed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 453 s
   PASS  lvs          7 of 7 items passed, 674 s
   PASS  gatesim      22 of 22 items passed, 1204 s
   PASS  rtl          7 of 7 items passed, 1313 s
   PASS  ir           2 of 2 items passed, 1479 s
   PASS  routing      6 of 6 items passed, 1604 s
   PASS  mutants      2 of 2 items passed, 1666 s
   PASS  drc          3 of 3 items passed, 1866 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS omu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout, in the same run:

.. code-block:: text

   SHIFT PASS 8 chains, 15072 flops
   FOUR STATE PASS 4004 clk_core and 517 pclk cycles checked      (RTL, synthesized and routed netlists)
   VT PASS SLVT share 2.6% of 79771 standard cells, limit 32%
   CLOCK TREE registers: 15001 pins, insertion 367.7 to 455.2 ps (mean 388.3), skew 87.5 ps
   DROP ESTIMATE worst rail 3.26% of the supply, vectorless, before routing: an activity of 0.1 at every
   cell input, cells 85.0 mW from the timer at the typical corner, memories 95.5 mW ...
   utilization at the floorplan 53.11%, core 288.31 x 239.76 um, 21 memories
   154442 passed, 0 failed                                          (floorplan and scan check)
   DRC 0 markers in the routed layout                               (the router's own checker)

The clock tree and drop figures of our own scripts come from placement parasitics and an assumed activity,
and judge nothing. The sign-off's own figures for the same things are in the table.

.. table:: Figures of this run, against the layout before the read-data fix

   ================================ ======================= =======================
   figure                           bbe25ef                 9a3919c (this run)
   ================================ ======================= =======================
   synthesized cells                63,236                  63,190
   setup WNS func SS / TT / FF      +55.1 / +253.4 /        +55.3 / +247.3 /
                                    +335.5 ps               +330.0 ps
   hold WNS func FF / TT / SS       +3.1 / +20.0 / +31.5 ps +8.8 / +18.9 / +30.2 ps
   setup WNS shift SS               +5.09 ns                +5.15 ns
   clock skew, latency (SS)         39 ps, 318 ps           44 ps, 319 ps
   clock slew at registers (TT)     30.9 ps                 26.3 ps
   static drop VDD / VSS            1.63% / 1.55%           1.64% / 1.56% (11.4 mV)
   power at TT (memories)           108.3 mW (95.4)         108.4 mW (95.4)
   placed cells, cell area          79,353, 11,722 um2      79,771, 11,732 um2
   utilization after repair         56.7%                   56.7%
   wire length (M1)                 585,032 um (0)          581,684 um (0)
   router markers, DRC markers      0, 0                    0, 0
   coverage lines / branches        97.3% / 94.8%           97.7% / 95.0%
   mutants all / control            90% / 95%               100% / 95%
   ================================ ======================= =======================

The mutant figures count the extra bench of the clock-gate and merge-queue checks. The design's own bench,
which alone counts at a release, catches 28 of the 30 drawn over all modules.

What was not checked here: the deck ran on 150 of the die's 750 windows. The count of contacts under
router M1 (run record "The contact under an M1 wire (DRC rule V0.M1.AUX.3)") found none on the route of
the same flow, and was not run again on this GDS. Power and the drop rest on the specification's estimates
of the memories' power, and every path through a memory on its typical-only view.
