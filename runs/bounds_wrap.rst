Y bounds across the profile wrap
================================

The profile number is 16 bits wide and wraps every 65,536 profiles, every 1.34 s at 48,800 profiles/s. An
object with points on both sides of the wrap left the fixed block with ymin 0 and ymax 65535, a box over the
whole number range. The sums were right, because y' = y - yr is taken modulo 2^16 as a signed number, but the
bounds were not: the stage of the feature unit that writes the combined entry took the smaller and the larger
of two profile numbers as unsigned numbers. Run ends and merge combines both pass through that stage.

The bench first
---------------

The fixed bench gained the run ``profile_wrap`` (``model/make_cases.py``, cases in ``tests/cases/profile_wrap``
and ``tests/cases/dense/profile_wrap``). After the core reset it drives 65,534 profiles of one beat each,
``pix_sop`` and ``pix_sol`` high in every cycle, so that the next profile is number 65534. Then come six full
profiles: columns 100 to 139 lit in 65534 to 0, columns 500 to 510 in 65535 to 1, a new object at 600 to 610
in profile 1 and columns 500 to 610 in profile 2, which merges the two, and an empty profile 3. The files of
the case hold only the full profiles; ``eco/fix_bench.patch`` lets the bench drive the one-beat profiles from
two info words, since a profile in the files lasts at least one row. The generator checks the two records'
bounds before it writes the case (100 to 139 with ymin 65534 and ymax 0, 500 to 610 with 65535 and 2).

On the fixed RTL before the mend, and after it (``make fix-bench-wrap``, 2.2 s a run):

.. code-block:: text

   ERROR records cycle 134698: record 0 (label 1) beat 0: last 0 data 045864ffff000001, expected last 0 data 0458640000fffe01
   ERROR records cycle 167466: record 1 (label 2) beat 0: last 0 data 1311f4ffff000002, expected last 0 data 1311f40002ffff02
   run profile_wrap: 6 point windows, 12 record beats, 0 APB accesses, 168460 cycles, 2 errors
   BENCH FAIL
   (mended)
   run profile_wrap: 6 point windows, 12 record beats, 0 APB accesses, 168460 cycles, 0 errors
   BENCH PASS

Only bits 8 to 39 of beat 0 differ, ymin and ymax. Beats 1 to 5 match and carry yr = 65534 and 65535, so the
design's profile count stood where the case meant it to. The dense derivative's bench fails the same two beats
before the mend and adds two errors of its open-objects count, which the wrong spans cause (``2 records hold
profile 2``); after the mend it passes. ``make fix-bench-wrap`` takes the mend out of a copy of the fixed RTL
and requires exactly the two beat 0 errors there, and it runs in CI.

The first record run of the fixed base (commit ``5ff7f0e``) failed its gate-level simulation in every run:
``ERROR stimulus: cycle -63838439725235697 driven at 1``. Older cases write no info word 12, and the gate-level
runs start the bench's uninitialised variables at random values and at all ones, so the one-beat count was
garbage. The bench now clears its info words before it loads a case (``55ddd20``), and the gate-level runs
passed (24 of 24 items).

The mend
--------

``eco/fix_bounds.patch`` changes ``omu_feature.sv`` alone: the entry's ymin is replaced where the incoming
ymin less it is negative as a 16-bit number, and its ymax where it less the incoming ymax is negative, so the
earlier and the later of two profile numbers are told as y' is. xmin and xmax keep their plain minimum and
maximum. The model's ``Entry.bounds`` does the same, and the specification's feature table and merge rule say
so. An object of 32,768 profiles or more has no defined y bounds. Every other case under ``tests/cases`` came
out of the generator byte for byte, and every other run of the fixed and dense benches passes on the mended
RTL.

A new layout of each database
-----------------------------

The mend is two 16-bit subtractions in front of the bounds' multiplexers, each a borrow chain through all 16
bits. From the spare clusters' NAND, NOR, XOR and AND-OR cells that is some 40 cells a bound and a chain of 16
or more spares in series, spread over several clusters, in a stage whose latest path at synthesis already ends
within a few ps of the period. We did not try it as a metal-only fix. The fixed base is therefore no longer the
routed base with a metal change: it is laid out from synthesis of the fixed RTL (``eco/fix_reset.patch`` and
``eco/fix_bounds.patch``) on the base's die and pins, by the make rules of the speed grades
(``flow/grade.mk``) at the base's period and constraints. The 800 MHz round (``eco/round1.tcl``, unchanged)
runs on that layout, and the grades and derivatives take both patches. The metal-only fix of the core reset
(``eco/fix.tcl``) stays in the tree outside the build and runs at commit ``cf1748b``.

The first fixed layout with the base's settings stopped at the spare cell stage:

.. code-block:: text

   SPARES logic still lies 33.3 um from the nearest cluster

A copy of the stage that printed each reach cluster showed the cause: the farthest logic, at (292.6, 31.3)
next to a memory in the south-east, has no register within 12 um of the centroid of its neighbours, so each
cluster added for it moved to the nearest register at (260.6, 40.7), 28 um away, and the stage gave up after
40. The base's netlist does not reach that corner case. ``flow/fix.tcl`` takes the speed grades' spare-cell
rules, which count free rows as logic for the reach and let a center move only to a register or free point
with 4 um of room, and the base's outline and pins:

.. code-block:: text

   SPARES 2254 points of free rows count as logic, every 4.0 um
   SPARES 61 clusters (37 by bin, 10 over risks, 14 for reach), 1098 cells, farthest logic 32.9 um from a cluster

The stage script itself was left as it is, so the base's rules can still stop it on another netlist.

Fixed base
----------

The fixed base's layout from a clean clone of commit ``55ddd20`` (``make fix-signoff SIGNOFF_FLAGS="--record -j 7"``),
against the routed base with the metal-only fix of release 1.5 (its release run at ``953eafa``):

.. table:: Fixed base, metal-only fix against the new layout

   ============================= ======================= =======================
   figure                        release 1.5 (metal)     new layout
   ============================= ======================= =======================
   synthesized cells             62,957 (reset fix only) 62,889
   placed cells                  80,913                  80,137
   cell area                     11,883.1 um2            11,844.5 um2
   utilization after repair      56.9%                   56.9%
   wire length                   587,711 um              607,243 um
   setup SS / TT / FF            +53.1 / +237.5 / +321.3 +60.7 / +265.9 / +341.5
   hold SS / TT / FF             +32.8 / +20.9 / +8.9    +26.1 / +16.6 / +7.5
   shift mode setup, SS          +5,136 ps               +5,375 ps
   clock skew / port skew        65.0 / 47.5 ps          49.1 / 31.2 ps
   SLVT share                    1.79%                   2.3%
   power (TT, estimate)          108.4 mW                108.5 mW
   static IR drop                1.63% (11.4 mV)         1.63% (11.4 mV)
   spare clusters                53, 954 cells, 8 used   61, 1,098 cells, 0 used
   mutants caught (all/control)  96.7% / 95%             100% / 95%
   ============================= ======================= =======================

Slacks are in ps. The die, core, rows and all 300 pins are the base's (the sign-off's ``frozen`` check against
the routed base: ports, pins and outline, 0 changes). The own checks passed: scan shift through all eight
chains, four-state, SLVT share (2.3% of 80,137 cells), clock tree, floorplan and scan check with the base's
pins (``spares: 61 of 61 clusters, 1098 cells, 0 used, farthest logic 32.2 um``, utilization at the
floorplan 53.10%), crossing bench at 1,298.7 ps, crossing skew 31.2 ps at SS and 16.8 ps at FF against
649.4 ps, label loop +108.7 ps (the copy at 0.8 times the period fails in the loop itself, -23.3 ps), DRC 0.
The proof against the fixed RTL ended EQUIVALENT.

.. code-block:: text

   SIGNOFF PASS omu_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other layouts
-----------------

Each other database was laid out again from the fixed RTL by its own make rules, and signed off from the same
clean clone with ``--record`` (``make eco-signoff``, ``signoff-900``, ``signoff-1000`` at ``55ddd20``). The 800 MHz
round changed 27 cells on the new fixed base (36 on the old), all by threshold, and its crossing skew is now
measured on its own layout (``make eco-skew``, 31.2 ps at SS against 625 ps).

.. table:: Sign-off figures of the new layouts against release 1.5

   ================ ================= ============== ================= ================= ============
   layout           setup SS (ps)     hold FF (ps)   placed cells      port skew (ps)    SLVT share
   ================ ================= ============== ================= ================= ============
   fixed base       +53.1 to +60.7    +8.9 to +7.5   80,913 to 80,137  47.5 to 31.2      1.79 to 2.3%
   800 MHz round    +26.5 to +26.5    +8.9 to +7.5   as the fixed base 47.5 to 31.2      1.81 to 2.34%
   900 MHz grade    +53.3 to +46.9    +9.5 to +4.4   81,417 to 81,325  40.2 (new)        2.58 to 4.1%
   1 GHz grade      +31.9 to +49.6    +9.2 to +8.2   84,937 to 86,069  10.4 to 7.8       6.7 to 4.9%
   compact          +32.1 to +30.5    +11.0 to +11.0 80,310 to 84,340  7.0 (new)         2.5 to 3.0%
   dense            +62.5 to +42.2    +7.1 to +10.4  97,706 to 100,694 54.7 to 8.7       2.6 to 2.4%
   ================ ================= ============== ================= ================= ============

Release 1.5 recorded no port skew for the 900 MHz grade and the compact derivative, so only the new figure
stands there. The 900 MHz grade's hold at FF, +4.4 ps, is the thinnest margin of the six. The 1 GHz grade's SLVT share fell
from 6.7% to 4.9% on its new netlist.

Compact derivative's port skew
------------------------------

The compact derivative's first layout of the mended RTL (commit ``55ddd20``) failed one item of its sign-off:

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.063447 ns (at most 0.0625), u_pixel_in.beat_sop$_SDFF_PP0_/CLK at 0.4079, mean 0.3445; 1 of 620 port registers over
   SIGNOFF FAIL omu_compact (not signed off): 28 passed; failed: clocks

The tree report (``flow/tree_report.tcl`` on that layout) showed the cause found before in the dense derivative
and the 1 GHz grade: the memory latency step had fed the lanes' eight state bank clock buffers from one west
trunk net of 216 um, and the pixel input registers spread 68.8 ps (338.8 to 407.6 ps). ``flow/compact.tcl``
now keeps the memory clock buffers on their leaves (``memory_latency_passes 0``, commit ``d15276e``), and the
dense derivative reads that file too:

.. code-block:: text

   compact, before:  FIGURE clock skew 79.4 ps, port skew 61.5 ps, bound 62.5 ps (5% of 1250.0 ps)
   compact, after:   FIGURE clock skew 18.7 ps, port skew 5.2 ps, bound 62.5 ps (5% of 1250.0 ps)
   dense, after:     FIGURE clock skew 21.3 ps, port skew 8.6 ps, bound 62.5 ps (5% of 1250.0 ps)

The cost is the one seen in the 1 GHz grade: the hold repair after the tree adds buffers (compact 84,340
placed cells against 80,310 in release 1.5, dense 100,694 against 97,706), and the compact derivative's setup
at SS is +30.5 ps against +32.1.

Dense derivative's scan trace and bench
---------------------------------------

The dense derivative's first layout of the mended RTL failed its floorplan and scan check: ``FAIL chain 4 forks
or stops after 1488 flops``. Repair had put a ``CKINVDCx20`` on that chain's path, which the check's trace did
not pass, while the scan shift simulation of the same netlist ran all 2,509 flops of the chain. The trace now
passes buffers and inverters with a ``CK`` prefix too (``flow/check_floorplan.py``) and finds all eight chains.

Its sign-off then failed ``design`` alone (``fail bench/runs: 13 runs (at most 12)``): the sign-off takes twelve
runs of a bench at most, and ``profile_wrap`` was the dense bench's thirteenth. The dense bench keeps its twelve
runs in the sign-off, and ``make dense-bench-wrap`` (in ``dense-ci``) runs ``profile_wrap`` on the dense RTL,
which passes, and on a copy without the mend, which fails with the two records' beat 0 and the two lines of the
open-objects count. The dense derivative's figures in ``runs/signoff.csv`` come from that run, whose bench had
the thirteenth run; its whole sign-off with the twelve runs is the release run below.

Release runs
------------

The six sign-offs with the release bars ran from a clean clone of commit ``ea9bb36`` beside the locked copy,
after ``make finish compact-floorplan fix-sources`` (the base to GDS, the compact derivative's floorplan and
the fixed bench), in two lanes of three with 7 cores each: ``make fix-signoff``, ``make eco-signoff`` and
``make signoff-compact`` in one, ``make signoff-900``, ``make signoff-1000`` and ``make signoff-dense`` in the
other, each with ``SIGNOFF_FLAGS="--release -j 7"``. The whole ran 97.5 minutes and every run gave SIGNOFF
PASS with 30 checks. The last lines of each report, with the build folder cut from the mutants' paths:

.. code-block:: text

   note: not a full proof: 366 of 47165 compare points rest on 20000 random cycles (u_feature.stage2_ax_part[0][10], ...)
   note: survivor 16 (all): rtl/omu_rf_64x64.sv:14: u_label.merge_queue.write_mask[16] stuck at 0 at pin wmask_in of u_label.merge_queue.macro
   note: survivor 107 (control): rtl/omu_peak_lane.sv:167: u_core_reset_sync.stage2 stuck at 1 in 'if (reset) begin', in the logic of g_lane[1].u_peak_lane.stage3_head
   SIGNOFF PASS omu_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   note: not a full proof: 366 of 47165 compare points rest on 20000 random cycles (...)
   note: survivor 16 (all) and survivor 107 (control), as above
   SIGNOFF PASS omu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   note: not a full proof: 361 of 47165 compare points rest on 20000 random cycles (...)
   note: survivor 16 (all) and survivor 107 (control), as above
   SIGNOFF PASS omu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   note: not a full proof: 568 of 47165 compare points rest on 20000 random cycles (u_feature.fetch_x[10], ...)
   note: survivor 16 (all) and survivor 107 (control), as above
   SIGNOFF PASS omu_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   note: not a full proof: 562 of 47165 compare points rest on 20000 random cycles (u_feature.fetch_x[0], ...)
   note: survivor 16 (all) and survivor 107 (control), as above
   SIGNOFF PASS omu_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   note: not a full proof: 618 of 54845 compare points rest on 20000 random cycles (u_feature.entry_valid[136], ...)
   note: survivor 16 (all) and survivor 108 (control), the same two mutants as above
   SIGNOFF PASS omu_dense: 30 passed; not applicable: antenna, rebuilt, levels, faults

The slacks of the release runs equal those of the record runs to the tenth of a picosecond (setup at SS and
hold at FF: fixed base +60.7 and +7.5 ps, 800 MHz round +26.5 and +7.5, 900 MHz grade +46.9 and +4.4, 1 GHz
grade +49.6 and +8.2, compact derivative +30.5 and +11.0, dense derivative +42.2 and +10.4; ``report.json`` of
each run). The routed DEFs are byte for byte those of the record runs (SHA-1 ``647b8b7``, ``800e66e``,
``f97af72``, ``778ba25``, ``c5da6d8``, ``b011300``), and the base, built as the fixed base's reference, again
gave ``973f445``. Each of the six release draws caught 29 of the 30 counted mutants over all modules (two
more were proved equivalent and set aside: the calibration's busy term stuck at 1 and a clock gate's test
enable stuck at 1) and 19 of 20 in the control draw (96.7% and 95%); in the dense run one of the 29 was
caught by the bench hanging (a constant of the record output's last-beat term inverted). The survivor over all modules is the stuck bit of the merge
queue's write mask, which the record runs' draws did not hold; the control survivor is the lost reset of lane
1's ``stage3_head``, as in the record runs. Both stand among the README's known weaknesses.

A first release run of the six, from a clean clone of ``3800938`` on the machine before this one, gave
SIGNOFF PASS with 30 checks for each as well; its build folder went with that machine, so no excerpt of it is
given here and its figures are not used.

Not run or not checked
----------------------

- The base's sign-off was not run again in this round. Its layout rebuilt byte for byte (``973f445``) and its
  release run of 1.5 stands.
- The metal-only mend of the bounds was estimated, not tried.
- The ``profile_wrap`` run reads no register, so ``PROFILE`` and ``FRAME_ERRORS`` are not checked in it, and
  objects of 32,768 profiles or more are not tested.
- The dense derivative's sign-off does not run ``profile_wrap``, since its bench has the twelve runs that the
  sign-off takes; ``make dense-bench-wrap`` runs it beside the sign-off.
