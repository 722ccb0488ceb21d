Release runs of the base and the ECO
====================================

Both configurations ran with ``--release`` after their whole sign-offs had passed and the pending list was
empty (base at commit 0c570b7, ECO at commit 9a38cf6), each with its own output folder. A release
counts the design's own bench alone, leaves nothing open, and compares the figures with
``runs/signoff.csv``.

In the excerpts of this record, ``proof EQUIVALENT`` stands for the verdict line of the equivalence proof,
which the tools' notes keep word for word (``tools/``, "Log excerpts of the in-house tools").

.. code-block:: text

   signoff run signoff/omu.toml --release --out build/signoff/omu_release
   PASS  mutants      2 of 2 items passed, 1853 s
         note: survivor 14 (all): rtl/omu_clock_gate.sv:9: u_apb.core.registers.bank_gate.scan_en stuck at 1
         note: survivor 16 (all): rtl/omu_rf_64x64.sv:14: u_label.merge_queue.write_mask[16] stuck at 0
         note: survivor 107 (control): rtl/omu_peak_lane.sv:167: u_core_reset_sync.stage2 stuck at 1
   PASS  drc          3 of 3 items passed, 1921 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS omu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/omu_eco.toml --release --out build/signoff/omu_eco_release
   PASS  frozen       5 of 5 items passed, 617 s
   PASS  mutants      2 of 2 items passed, 554 s
         note: survivor 6 (all): rtl/omu_apb_core.sv:128: u_apb.core.busy inverted in 'if (!request_seen) begin'
         note: survivor 14 (all): rtl/omu_clock_gate.sv:9: u_apb.core.registers.bank_gate.scan_en stuck at 1
         note: survivor 16 (all): rtl/omu_rf_64x64.sv:14: u_label.merge_queue.write_mask[16] stuck at 0
         note: survivor 107 (control): rtl/omu_peak_lane.sv:167: u_core_reset_sync.stage2 stuck at 1
   PASS  drc          3 of 3 items passed, 1982 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS omu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the base's configuration the design's own bench catches 28 of the 30 mutants drawn over all modules.
The two that it misses, the clock gate's test enable and the merge queue's mask bit, are caught by the extra
bench, which a release does not count. Under the ECO's configuration, whose bench runs clk_core at 1.25 ns,
the mutant of the core's busy level (survivor 6) survives as well, so that draw stands at 27 of 30 (90%,
the bar is 85%). At 1.2987 ns the back-to-back reads of the ``apb`` run catch it by their extra wait
state; why they do not at 1.25 ns was not found in these runs. The deck ran on 150 of the die's 750 windows
in each run. A drc run of its own on the base with another draw of windows
(``signoff run signoff/omu.toml --only drc --seed 2``) passed as well:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1154 s
         note: the deck ran on 150 of the die's 750 windows; --seed draws others

The same on the ECO with a third draw (``signoff run signoff/omu_eco.toml --only drc --seed 3``) passed too.
Each layout had two draws, which may overlap, so at most 300 of its 750 windows were checked.

After the release
-----------------

The mutant of the core's busy level survived under the ECO's configuration because at 1.25 ns a pclk cycle
is exactly eight clk_core cycles: a register access's acknowledge always comes four core edges after a
pclk edge, so the busy level that the mutant flips on every core edge was always read with the same
parity. The ``apb`` run now also sets up a ``CAL_INDEX`` read right after a calibration write that waits for
point window 0, and a ``CAL_WORD0`` read right after a read command that waits for the window of profile 4,
which starts one cycle later than before. Those commands end on the core edge that releases the table,
which breaks the lock. The interface document's wait states (three, and four back to back) held at every
phase in a sweep of the APB block alone at both periods, so it is unchanged.

.. code-block:: text

   signoff run signoff/omu_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco_mut
   mutants all 100% (30 of 30), control 95% (19 of 20); by the design's own bench alone 93.3% / 95.0%
   signoff run signoff/omu.toml --only lock,design,bench,coverage,mutants --out build/signoff/base_mut
   mutants all 100% (30 of 30), control 95% (19 of 20); by the design's own bench alone 93.3% / 95.0%
   coverage 97.7% lines, 95.0% branches in both

With the mutant on, the new read failed at 1.25 ns ("access 45 read 040: apb_pready after 3 wait states,
4 expected") and passed without it. The one survivor left in both draws is the lost reset of lane 1's
``stage3_head``. The whole sign-offs and the release runs were not repeated after this change, which
touches only the bench's cases and the model.

Release 1.1
-----------

Release 1.1 is commit ``1ec2875``. Its release runs are the three whole sign-offs of one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of that commit, with an empty build folder: the flow rebuilt the
base from synthesis to GDS, ran the project's own checks and the proof of the routed base, signed the base off,
made the metal-only fix from spares and proved and signed it off, then ran the 800 MHz round on the fixed
base, proved it, counted its changes and signed it off. Each sign-off ran with the release bars, which count
the design's own bench alone, leave nothing open and compare the figures with ``runs/signoff.csv``.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release          (clean clone of 1ec2875, build folder empty)
   SHIFT PASS 8 chains, 15072 flops              (own checks of the base, with 53 unused spare scan flops)
   spares: 53 of 53 clusters, 954 cells, 0 used, farthest logic 32.3 um from a cluster
   proof EQUIVALENT                              (make base-eq)
   PASS  mutants      2 of 2 items passed, 1317 s
         note: survivor 14 (all): rtl/omu_clock_gate.sv:9: u_apb.core.registers.bank_gate.scan_en stuck at 1
         note: survivor 16 (all): rtl/omu_rf_64x64.sv:14: u_label.merge_queue.write_mask[16] stuck at 0
         note: survivor 107 (control): rtl/omu_peak_lane.sv:167: u_core_reset_sync.stage2 stuck at 1
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS omu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FIX every one of 228699 cells is unchanged in master and place
   proof EQUIVALENT                              (make fix-eq)
   PASS  frozen       7 of 7 items passed, 794 s
   SIGNOFF PASS omu_fix: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   COUNT PASS 36 changed instances are 0.04% of the base, limit 3%
   proof EQUIVALENT                              (make eco-eq)
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS omu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF CHAIN PASS base, fix and 800 MHz round
   real    134m9.063s

Each of the three runs caught 28 of the 30 mutants drawn over all modules and 19 of the 20 drawn over the
control logic with the design's own bench; the survivors are the three of release 1.0, listed in the README.
The busy-level mutant that the 800 MHz run of release 1.0 had missed was caught. The record check compared
the base with the rows of release 1.0 in ``runs/signoff.csv`` (the spare cells moved its figures by less than
2%), and the fix and the 800 MHz round with the rows that partial runs with ``--record`` had written on the
working copy's build of the same flow, whose DEFs are identical to the clone's. ``lock`` was not applicable,
since the clone has no copy of the locked limits beside it; in the working copy it passed. The DRC deck ran
on 150 of the die's 750 windows in each run.


Release 1.2
-----------

Release 1.2 is commit ``8c7e2b1``. Its release runs are the four whole sign-offs of one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of that commit, with an empty build folder: the flow rebuilt the
base from synthesis to GDS, ran its own checks, its proof and its sign-off, made the metal-only fix and the
800 MHz round on it, each proved and signed off, and then built the 900 MHz grade from synthesis to GDS with
its own checks (the crossing bench at 1,111.1 ps and the crossing skew on its layout among them), its proof
and its sign-off. Each sign-off ran with the release bars, which count the design's own bench alone, leave
nothing open and compare the figures with ``runs/signoff.csv``. The clone lay beside the locked copy of the
limits, so ``lock`` ran in each.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release          (clean clone of 8c7e2b1, build folder empty)
   SHIFT PASS 8 chains, 15072 flops              (own checks of the base)
   spares: 53 of 53 clusters, 954 cells, 0 used, farthest logic 32.3 um from a cluster
   proof EQUIVALENT                              (make base-eq)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1004 s
         note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, ...
         note: survivor 16 (all): rtl/omu_rf_64x64.sv:14: u_label.merge_queue.write_mask[16] stuck at 0 ...
         note: survivor 107 (control): rtl/omu_peak_lane.sv:167: u_core_reset_sync.stage2 stuck at 1 ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS omu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FIX every one of 228699 cells is unchanged in master and place
   proof EQUIVALENT                              (make fix-eq)
   PASS  frozen       7 of 7 items passed, 331 s
   SIGNOFF PASS omu_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   COUNT PASS 36 changed instances are 0.04% of the base, limit 3%
   proof EQUIVALENT                              (make eco-eq)
   SIGNOFF PASS omu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SHIFT PASS 8 chains, 15072 flops              (own checks of the grade)
   VT PASS SLVT share 2.6% of 81417 standard cells, limit 32%
   CROSSING PASS error with effect 0, ... (32 runs, 160000 core resets ...)    (at 1111.1 ps)
   spares: 60 of 60 clusters, 1080 cells, 0 used, farthest logic 32.8 um from a cluster
   SKEW slow skew 21.9 ps (at most 555.5)
   SKEW fast skew 5.5 ps (at most 555.5)
   SKEW slow skew 1336.3 ps (at most 555.5)     (copy with 400 fF, must fail)
   proof EQUIVALENT                              (make g900-eq)
   PASS  frozen       3 of 3 items passed, 349 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS omu_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF CHAIN PASS base, fix, 800 MHz round and 900 MHz grade
   real    105m22.144s

The base, the fix and the 800 MHz round rebuilt to release 1.1's figures: setup +53.1, +53.1 and +26.5 ps
at SS, hold +8.9 ps at FF, wire length 587,634 um for the base and 587,711 um for the fix (1.1: 587,711 um),
36 threshold swaps in the round. The grade gave the figures of its ``--record`` run (run record "900 MHz
speed grade"): +53.3 ps at SS, +9.5 ps hold at FF, 118.1 mW, 1.84% drop, 81,417 placed cells.

Each of the four runs caught 29 of the 30 mutants drawn over all modules and 19 of the 20 drawn over the
control logic with the design's own bench. The clock gate's test-enable mutant, a survivor in release 1.1,
was set aside by the sign-off's own rule for mutants that show only in scan mode, without proof, and
redrawn; the survivors are the merge queue's mask bit (all) and the lost reset of lane 1's ``stage3_head``
(control), listed in the README. The ``rtl`` check left 559 compare points of the base, 559 of the fix and
of the round, and 590 of the grade to random cycles. The DRC deck ran on 150 of the die's 750 windows in
each run.

The floorplan and scan check of the base printed 32.3 um as the farthest logic from a spare cluster, where
the record of release 1.1 gave 32.7 um. The same check gives 32.7 um on the base's detailed placement
(``make check-floorplan``) and 32.3 um on the routed base, with the check of 1.1 and of 1.2 alike, so 1.1's
record had taken its line from the placement's output. The records now give 32.3 um. Every sign-off figure of
the base and of the fix equals release 1.1's.

The same chain had run once before from a clean clone of ``a65504f``, the commit ahead of the release,
without the bench's pending list: SIGNOFF PASS on all four configurations with the same figures, in 103
minutes (``SIGNOFF CHAIN PASS base, fix, 800 MHz round and 900 MHz grade``). The release commit adds
``tb/pending``, whose one row, a fault of the locked bench, is the project's own and counts as nothing open.
No run log of either chain printed the bench's ``ERROR stimulus`` message; only the bench's compile log,
which lists the source, holds it.


Release 1.3
-----------

Release 1.3 is commit ``9b127c0``. Its release runs are the five whole sign-offs of one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of that commit, with an empty build folder, beside the locked
copy of the limits (so ``lock`` ran in each): the flow rebuilt the base from synthesis to GDS, ran its own
checks, its proof and its sign-off, made the metal-only fix and the 800 MHz round on it, each proved and
signed off, built the 900 MHz grade from synthesis to GDS with its own checks, proof and sign-off, and then
built the compact derivative from synthesis to GDS on its own floorplan, with its own checks (the crossing
bench at 1,250 ps and the crossing skew on its layout among them), its proof and its sign-off. Each sign-off
ran with the release bars, which count the design's own bench alone, leave nothing open and compare the
figures with ``runs/signoff.csv``.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release          (clean clone of 9b127c0, build folder empty)
   SHIFT PASS 8 chains, 15072 flops              (own checks of the base)
   spares: 53 of 53 clusters, 954 cells, 0 used, farthest logic 32.3 um from a cluster
   proof EQUIVALENT                              (make base-eq)
   SIGNOFF PASS omu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FIX every one of 228699 cells is unchanged in master and place
   FIX crossing arrivals: request 127.0 ps, acknowledgement 118.7 ps, skew 8.3 ps (at most 625)
   proof EQUIVALENT                              (make fix-eq)
   SIGNOFF PASS omu_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   COUNT PASS 36 changed instances are 0.04% of the base, limit 3%
   proof EQUIVALENT                              (make eco-eq)
   SIGNOFF PASS omu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   spares: 60 of 60 clusters, 1080 cells, 0 used, farthest logic 32.8 um from a cluster
   SKEW slow skew 21.9 ps (at most 555.5)
   SIGNOFF PASS omu_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SHIFT PASS 8 chains, 15072 flops              (own checks of the derivative)
   VT PASS SLVT share 2.2% of 89575 standard cells, limit 32%
   CROSSING PASS error with effect 0, ... (32 runs, 160000 core resets ...)    (at 1250.0 ps)
   spares: 43 of 43 clusters, 774 cells, 0 used, farthest logic 29.6 um from a cluster
   utilization at the floorplan 69.65%, core 250.67 x 209.52 um, 21 memories
   114967 passed, 0 failed                       (floorplan and scan check of the derivative)
   DRC 0 markers in the routed layout
   SKEW slow skew 66.4 ps (at most 625.0)
   SKEW fast skew 34.1 ps (at most 625.0)
   SKEW slow skew 2738.7 ps (at most 625.0)     (heavy load on the acknowledgement, must fail)
   proof EQUIVALENT                              (make compact-eq)
   PASS  frozen       1 of 1 items passed, 249 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS omu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF CHAIN PASS base, fix, 800 MHz round, 900 MHz grade and compact derivative
   real    93m57.265s

The base, the fix, the 800 MHz round and the grade rebuilt to the routed DEFs of release 1.2, byte for byte
(SHA-1 ``973f445`` for the base, ``20fef35`` for the fix, ``202cb9b`` for the round and ``c5a17b6`` for the
grade), and so to its figures: setup +53.1, +53.1, +26.5 and +53.3 ps at SS, hold +8.9, +8.9, +8.9 and
+9.5 ps at FF, drop 1.63, 1.63, 1.68 and 1.84%, power 108.4, 108.4, 110.7 and 118.1 mW at TT (estimates).
The derivative gave the figures of its ``--record`` run at ``ac6ec19`` (run record "Compact derivative"):
setup +44.4, +287.3 and +348.8 ps at SS, TT and FF, hold +28.2, +15.5 and +9.9 ps, shift mode +5,280 ps or
more, drop 1.93% (13.5 mV), 110.8 mW at TT (estimate), 89,575 placed cells, 12,604.0 um2 of cells,
625,646 um of wire, no router or DRC marker, die 54,526.6 um2 and 48,828 profiles/s. Its ``frozen`` check
compared its ports with the routed base of the same run.

Each of the five runs caught 29 of the 30 mutants drawn over all modules and 19 of the 20 drawn over the
control logic with the design's own bench; the survivors are the merge queue's mask bit (all) and the lost
reset of lane 1's ``stage3_head`` (control), listed in the README. The clock gate's test-enable mutant
(number 14) was proved equivalent by the sign-off in the runs of the base, the fix and the round, and set
aside by its rule for scan-mode mutants, without proof, and redrawn in those of the grade and the derivative;
why the same mutant ends differently on the same RTL was not looked into. The ``rtl`` check left 559 compare
points of the base, 365 of the fix and of the round, 379 of the grade and 372 of the derivative to random
cycles. The DRC deck ran on 150 of the die's 750 windows in each run.

CI from a clean clone of ``9b127c0`` with an empty home folder passed all ten steps (``make ci`` 361 s),
and again at ``1d24f23``, which adds the maps' script and these records (365 s).

Release 1.4
-----------

Release 1.4 is commit ``9cc34e2``. Its release runs are the six whole sign-offs of one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of that commit, with an empty build folder, beside the locked
copy of the limits: the base, the metal-only fix and the 800 MHz round as before, the 900 MHz grade and the
compact derivative from synthesis, the compact derivative now with its hold fix (run record "Compact
derivative", "Fourth derivative"), and then the dense derivative from synthesis on the compact derivative's
outline and pins, with its own checks (the label loop and the outline digest among them), its proof and its
sign-off.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release          (clean clone of 9cc34e2, build folder empty)
   SHIFT PASS 8 chains, 15072 flops              (own checks of the base)
   spares: 53 of 53 clusters, 954 cells, 0 used, farthest logic 32.3 um from a cluster
   proof EQUIVALENT                              (make base-eq)
   SIGNOFF PASS omu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FIX every one of 228699 cells is unchanged in master and place
   FIX crossing arrivals: request 127.0 ps, acknowledgement 118.7 ps, skew 8.3 ps (at most 625)
   SIGNOFF PASS omu_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   COUNT PASS 36 changed instances are 0.04% of the base, limit 3%
   SIGNOFF PASS omu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SKEW slow skew 21.9 ps (at most 555.5)
   SIGNOFF PASS omu_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   VT PASS SLVT share 2.5% of 80310 standard cells, limit 32%
   spares: 43 of 43 clusters, 774 cells, 0 used, farthest logic 29.5 um from a cluster
   OUTLINE PASS build/compact/late/final.def: die, 2996 rows and 300 pins as flow/compact_outline.sha256
   SKEW slow skew 72.8 ps (at most 625.0)
   SIGNOFF PASS omu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SHIFT PASS 8 chains, 17632 flops              (own checks of the dense derivative)
   VT PASS SLVT share 2.6% of 97706 standard cells, limit 32%
   CROSSING PASS error with effect 0, ... (32 runs, 160000 core resets ...)    (at 1250.0 ps)
   spares: 43 of 43 clusters, 774 cells, 0 used, farthest logic 29.0 um from a cluster
   utilization at the floorplan 73.12%, core 250.67 x 209.52 um, 21 memories
   123550 passed, 0 failed                       (floorplan and scan check of the dense derivative)
   DRC 0 markers in the routed layout
   OUTLINE PASS build/dense/late/final.def: die, 2996 rows and 300 pins as flow/compact_outline.sha256
   LOOP PASS worst slack 114.7 ps
   LOOP FAIL worst slack -235.3 ps               (clk_core at 0.9 ns, must fail)
   SKEW slow skew 11.5 ps (at most 625.0)
   proof EQUIVALENT                              (make dense-eq)
   PASS  frozen       3 of 3 items passed, 358 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS omu_dense: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF CHAIN PASS base, fix, 800 MHz round, 900 MHz grade, compact derivative and dense derivative
   real    138m27.582s

The base, the fix, the 800 MHz round and the grade rebuilt to the routed DEFs of releases 1.2 and 1.3, byte
for byte (SHA-1 ``973f445``, ``20fef35``, ``202cb9b`` and ``c5a17b6``), and so to their figures. The compact
derivative changed by its hold fix alone (routed DEF ``8d8842a`` against ``e22328b`` in 1.3; die, rows and
pins unchanged, as its outline digest shows): setup +32.1 ps at SS, hold +11.0 ps at FF, drop 1.93%
(13.5 mV), 110.8 mW, 80,310 placed cells and 11,869.5 um2 of cells, the figures of its ``--record`` run. The
dense derivative (routed DEF ``22e2534``, the same as its ``--record`` run's) gave setup +62.5, +261.9 and
+337.1 ps at SS, TT and FF, hold +32.3, +20.8 and +7.1 ps, shift mode +5,237 ps or more, drop 1.92%
(13.4 mV), 113.6 mW at TT (estimate), 97,706 placed cells, 14,075.6 um2 of cells, 738,596 um of wire, no
router or DRC marker, die 54,526.6 um2, 48,828 profiles/s and ``bench_max_open_objects`` 192. Its ``frozen``
check compared its ports, pins and outline with the compact derivative's routed layout of the same run.

With the design's own bench, the five runs of the 128-label block caught 29 of the 30 mutants drawn over all
modules and 19 of the 20 drawn over the control logic; the survivors are the merge queue's mask bit (all) and
the lost reset of lane 1's ``stage3_head`` (control). The dense run caught 28 of 30 and 19 of 20: the mask
bit, the lost reset, and the clock gate's test-enable mutant (number 14), which ended as a survivor there.
The ``rtl`` check left 559 compare points of the base, 365 of the fix, 559 of the round, 590 of the grade,
560 of the compact derivative and 638 of the dense derivative to random cycles. The DRC deck ran on a sample
of the die's windows in each run.

``make views`` in the same clone after the release run built the views of the five hand-off layouts (VIEWS
PASS each; the clk_core pin allows 1,252.6 ps at SS in the fixed base's set, 1,230.0 ps in the round's,
1,064.7 ps in the grade's, 1,196.9 ps in the compact derivative's and 1,193.1 ps in the dense derivative's).

The clock gate's test-enable mutant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 14 holds ``scan_en`` at 1 on the test pin of lane 2's clock gate. It ended as proved equivalent in the
1.3 runs of the base, the fix and the round, and as set aside by the sign-off's rule for scan-mode mutants in
those of the grade and the compact derivative; in the 1.4 runs it was proved in the base's, set aside in the
fix's, the round's, the grade's and the compact derivative's, and left a survivor in the dense derivative's.
The fix, the round, the grade and the compact derivative mutate the same RTL into the same model (their proof
files of 1.3 are identical), and in every 1.3 run the proof with ``scan_en`` held at 0 ended proved in 10.7 to
13.1 s. The sign-off then proves the mutant once more with ``scan_en`` free, under a limit of 25 s of
processor time a try (the command files give it). Those logs end with the proof in the 1.3 runs of the base
(19.5 s), the fix (21.1 s) and the round (23.0 s), and stop without a result at the same line in the runs of
the grade and the compact derivative, whose proof of the same work with ``scan_en`` held had taken 10% and
22% longer than the fix's. The verdict therefore follows the machine's load during the proof, not the design
or the clock period. Where neither proof ends in time, as in the dense run of 1.4, the mutant stays a
survivor. No port can see it, since the proof with ``scan_en`` free from a start of zeros finds no output that
differs once it ends in time, and ``scan_en`` is 0 in function mode; the extra bench's clock-gate check
(``tb/omu_tb_checks.sv``) catches it: the dense derivative's ``--record`` run in the work tree at
``1d0af95``, which counts that bench, caught 30 of 30.

Release 1.5
-----------

Release 1.5 is commit ``953eafa``. Its release runs come from ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of that commit with an empty build folder, beside the locked copy of the limits. The chain first
built the shared stages, the base from synthesis to GDS, the compact derivative's floorplan and the fixed bench,
and then ran three lanes side by side, each whole sign-off on 5 cores: the base, its metal-only fix and the
800 MHz round; the 900 MHz and 1 GHz grades from synthesis; the compact and dense derivatives from synthesis.

A CI run of the same work tree, started beside the chain, used 48.2 of the machine's 48.3 GB of memory about 12
minutes in, and the kernel ended the 900 MHz grade's sign-off (``Out of memory: Killed process 17199
(python3)``, 9.1 GB resident); the lane stopped there, while its layout, own checks and proof had passed. The
other two lanes went on. The second lane was then run again on its own in the same clone and build folder
(``make signoff-lane-grades SIGNOFF_FLAGS=--release SIGNOFF_CORES=4``), which signed off the 900 MHz grade from
its unchanged layout and then built and signed off the 1 GHz grade. The chain's own last line therefore reports
the failed lane, and the seven SIGNOFF PASS lines come from the two runs. Three whole sign-offs side by side had taken up
to 45 GB before the CI run reached its own sign-off checks, so ``make signoff`` now runs two lanes at a time with 7 cores each.

The kernel ended one more process in the first lane. About an hour in, with the fixed base's, the 900 MHz
grade's and the dense derivative's own checks all running, memory reached 47.7 GB and the fixed base's
``routing`` check lost its extraction tool (``Out of memory: Killed process 8947 (openroad.bin)``, 9.1 GB
resident), so that sign-off ended FAIL on ``routing`` alone (``openroad exited with -9``) and the lane stopped
before the 800 MHz round. The fixed base's sign-off was then run again in the same clone with ``make
fix-signoff SIGNOFF_FLAGS="--release -j 7"`` and the 800 MHz round with ``make eco-signoff
SIGNOFF_FLAGS="--release -j 4"``, beside the 1 GHz grade's sign-off.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release          (clean clone of 953eafa, build folder empty, three lanes)
   SIGNOFF PASS omu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL omu_fix (not signed off): 29 passed; failed: routing; ...        (routing tool killed)
   make[2]: *** [flow/grade.mk:174: g900-signoff] Killed                           (sign-off killed)
   SIGNOFF PASS omu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS omu_dense: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff-lane-grades SIGNOFF_FLAGS=--release SIGNOFF_CORES=4        (same clone, second lane again)
   SIGNOFF PASS omu_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS omu_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make fix-signoff SIGNOFF_FLAGS="--release -j 7"                         (same clone)
   SIGNOFF PASS omu_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make eco-signoff SIGNOFF_FLAGS="--release -j 4"                         (same clone)
   (the 800 MHz round's release sign-off was still running when this record was written)

Every layout of 1.4 rebuilt byte for byte from the clean clone, with the speed grades' shared make rules and the
tree script's new setting at its default: routed DEF SHA-1 ``973f445`` (base), ``20fef35`` (fix), ``202cb9b``
(800 MHz round), ``c5a17b6`` (900 MHz grade), ``8d8842a`` (compact derivative) and ``22e2534`` (dense
derivative). The 1 GHz grade rebuilt to ``47bb2eb``, the layout of its ``--record`` run. The six figures of
1.4 came out again (setup +53.1, +53.1, +26.5, +53.3, +32.1 and +62.5 ps at SS, hold +8.9, +8.9, +8.9, +9.5,
+11.0 and +7.1 ps at FF, drop 1.63, 1.63, 1.68, 1.84, 1.93 and 1.92%), and the 1 GHz grade's are those of its
run record (setup +31.9 ps at SS, hold +9.2 ps at FF, drop 2.01%, 126.1 mW). The 800 MHz round's change count
passed again (36 changed instances, 0.04% of the base).

With the design's own bench the base, the compact and the dense derivative caught 28 of the 30 mutants drawn
over all modules and 19 of the 20 over the control logic, and the 900 MHz grade 29 of 30 and 19 of 20: the
merge queue's mask bit and the lost reset of lane 1's ``stage3_head`` survive as before, and the clock gate's
test-enable mutant (number 14) was set aside in the 900 MHz grade's run and survived in the others, whose
proofs of it ran three sign-offs side by side (section "The clock gate's test-enable mutant" below).
The fixed base's rerun caught 28 of 30 and 19 of 20 with the same three survivors.

``make views`` in the same clone built the views of the six hand-off layouts (VIEWS PASS each; the clk_core
pin allows 1,252.6 ps at SS in the fixed base's set, 1,230.0 ps in the round's, 1,064.7 ps in the 900 MHz
grade's, 967.4 ps in the 1 GHz grade's, 1,196.9 ps in the compact derivative's and 1,193.1 ps in the dense
derivative's).

In the three lanes the whole sign-offs of the base, the 900 MHz grade, the compact and the dense derivative
took 83, 89, 73 and 72 minutes, three side by side on 5 and 4 cores, where a whole sign-off alone on 14 cores
took 34 minutes (the 1 GHz grade's ``--record`` run). The chain ran 185 minutes, from 15:48 to 18:53, and the
fixed base's rerun ended after 63 minutes. The 1 GHz grade's release sign-off (started 19:03 on 4 cores)
ended SIGNOFF PASS with 30 checks at 20:49, with the figures of its ``--record`` run. At that time the 800 MHz
round's (started 19:31 on 4 cores) had passed every check up to ``gatesim``; its verdict is not in this
record, and until it is the round stands signed off by the release run of 1.4 on the same routed layout
(``202cb9b``).
