Metal-only fix of the core reset
================================

Release 1.0 listed one weakness of the APB crossing: after a core reset shorter than two pclk cycles plus
three clk_core cycles, an access could take effect although it ended with ``apb_pslverr``. The core's
``offline`` level, raised by the reset, lasts only as long as the reset, so a short one is a pulse of a few
nanoseconds. When pclk raised a request just as its first synchronizer stage caught that pulse, the core had
dropped ``offline`` before the request reached it and performed the access, and pclk then ended it with an
error. The fix holds ``offline`` until pclk's synchronized view of it has come back into clk_core through a
three-stage synchronizer, and while a request is up (specification, "Resets"; design review S7). It is made
from spare cells in the metal and via layers of the routed base.

The round (``eco/fix.tcl``) made the fixed base of releases 1.1 to 1.5 and runs at commit ``cf1748b``
(``make fix-signoff``). From the mend of the y bounds on, the fixed base is laid out from synthesis of the
fixed RTL, and the round stays in the tree outside the build (run record "Y bounds across the profile wrap").

The bench first
---------------

The ``reset_core`` run gained a sweep of the shortest legal core reset (three clk_core cycles) whose fall is
placed at 25 points over a pclk cycle, with one write set up at each pclk edge around it up to the first that
the specification serves, and a longer reset of two pclk plus three clk_core cycles. A read long after each
reset shows whether the write took effect. Under the 1.0 contract, on the frozen RTL, at both periods:

.. code-block:: text

   reset sweep, 1.0 contract, clk_core 1.298 ns, rst_core_n low 3.89 ns: 168 writes, 115 normal,
     38 error without effect, 15 error with effect
   reset sweep: 19 writes raised their request during the reset and ended with an error, 15 of them with effect
   reset sweep, 1.0 contract, clk_core 1.298 ns, rst_core_n low 23.90 ns: 114 writes, 43 normal,
     71 error without effect, 0 error with effect
   BENCH PASS                                     (1.25 ns: 167 writes, 15 error with effect; BENCH PASS)

The sweep found the 1.0 specification's bound wrong: with the longer reset at two pclk plus two clk_core
cycles (22.61 ns at 770 MHz) the frozen RTL performed a write that ended with an error
(``reset 240 of 22.61 ns: write 008 set up 23.46 ns after rst_core_n fell: apb_pslverr, yet the write took
effect``). The specification now gives two pclk plus three clk_core cycles, and the sweep's longer reset
stands there.

``eco/fix_bench.patch`` turns the same checks to the fixed contract: no erroring access may take effect,
and every write set up before the first edge that rule 2 of "Resets" serves must end with an error. On the
frozen RTL it fails, as it must:

.. code-block:: text

   ERROR apb cycle 106194: reset 51 of 3.89 ns: write 008 set up 7.40 ns after rst_core_n fell: apb_pslverr,
     yet the write took effect
   run reset_core: 4 point windows, 18 record beats, 676 APB accesses, 147936 cycles, 86 errors
   BENCH FAIL                                     (1.25 ns: 88 errors, 15 of them writes that took effect)

On the patched RTL it passes at both periods (1.2987 ns: 209 writes, 83 normal, 126 error without effect,
0 with effect; 25 writes set up one pclk edge before the first served edge, all ending with an error).

A second reading of the first version of the fix, with a simulation of the crossing whose synchronizers
have delay and metastability, broke it: pclk can raise a request at the very edge at which its own view of
``offline`` rises, and with a two-stage acknowledgement a little skew lets the acknowledgement into clk_core
first. The acknowledgement now takes three stages. RTL simulation cannot see that difference, since its
synchronizers have neither delay nor metastability, so the simulation became a project check of its own
(``checks/crossing_tb.sv``, ``make crossing-fixed`` and ``make crossing-bad``). With a metastability window
of 200 ps and per-bit skew up to one clk_core period less the window:

.. code-block:: text

   make crossing-fixed   CROSSING PASS error with effect 0, normal without effect 0, wrong read data 0,
                         taken twice 0, late errors 0, deadlocks 0 (32 runs, 160000 core resets, 100469
                         under five clk_core cycles, 16854 race edges)
   make crossing-bad     frozen RTL: CROSSING FAIL error with effect 2025 (40000 resets);
                         the fix with a two-stage acknowledgement: CROSSING FAIL error with effect 405

The round
---------

The fix comes before the 800 MHz round: it is made once, on the routed base, and the 800 MHz round then
starts from the fixed base, so both hand-off databases carry it and the 800 MHz one needed no second
mapping. ``eco/fix.tcl`` reads the routed base and its extraction, finds the AND-OR gate that makes ``offline``'s next
state behind that flop's D pin (through any buffers that repair put in) and checks that ``request_seen``
reaches it through an inverter from the request synchronizer. It takes the nearest cluster that still has
both plain flops, both inverters and a NAND unused, and the nearest other cluster with a plain flop and two
inverters for the third stage. Each stage takes the inverse of the one before through an inverter, as
synthesis builds the synchronizers, so that every spare flop holds the value of its RTL register. The round
then routes only the nets whose pins changed, and stops if any cell, fill or tap differs from the base or the
two crossings into clk_core differ by more than half the 800 MHz period.

.. code-block:: text

   FIX offline is made by _093611_ (AO21x1_ASAP7_75t_R), request_seen on A1
   FIX uses cluster spare_c16, 7.3 um from _093611_, and spare_c43_dff0, 11.9 um further
   FIX spare_c16_dff0 (DFFHQNx1_ASAP7_75t_L) now D=fix_offline_stage1_d, QN=fix_offline_stage1_n
   FIX spare_c16_dff1 (DFFHQNx1_ASAP7_75t_L) now D=fix_offline_stage2_d, QN=fix_offline_stage2_n
   FIX spare_c43_dff0 (DFFHQNx1_ASAP7_75t_L) now D=fix_offline_stage3_d, QN=fix_offline_stage3_n
   FIX spare_c16_inv0 (INVx2_ASAP7_75t_L) now A=_001617_, Y=fix_offline_stage1_d
   FIX spare_c16_inv1 (INVx2_ASAP7_75t_L) now A=fix_offline_stage1_n, Y=fix_offline_stage2_d
   FIX spare_c43_inv0 (INVx2_ASAP7_75t_L) now A=fix_offline_stage2_n, Y=fix_offline_stage3_d
   FIX spare_c43_inv1 (INVx2_ASAP7_75t_L) now A=fix_offline_stage3_n, Y=fix_offline_acknowledged
   FIX spare_c16_nand0 (NAND2x1_ASAP7_75t_L) now A=_014828_, B=fix_offline_acknowledged, Y=fix_offline_release_n
   FIX rerouted 16 nets: _001617_ _014828_ _031647_ clknet_leaf_225_clk_core fix_offline_acknowledged ...
   FIX every one of 228699 cells is unchanged in master and place
   FIX crossing arrivals: request 127.0 ps, acknowledgement 118.7 ps, skew 8.3 ps (at most 625)
   DRC 0 markers in the routed layout
   FIX setup 46.06 ps, hold 11.02 ps on the extracted wires

Eight spares of two clusters (spare_c16 by bin, spare_c43 over the APB unit) did it: three plain flops, four
inverters and one NAND. The 16 rerouted nets are the new ones, the two pclk and clk_core nets that gained a
load, the ``request_seen`` net that lost one, the clock leaf that gained three sinks and the four tie nets
that lost their loads. The new paths are short: the synchronizer's third stage reaches ``offline`` with
+112 ps of hold slack at the fast corner and +1,062 ps of setup slack at the slow one by our extraction.

The first mapping kept the spare flops' own polarity, so the first and third stages held the complement of
their RTL registers, and the proof against the patched RTL ran out of its 900 s twice with no answer. The
proof's copy of the netlist now leaves out the unused spares and names the used flops after their RTL
registers from a list that the round writes, and the hints come from the patched RTL's own synthesis:

.. code-block:: text

   946 unused spare cells dropped, 8 used kept: spare_c16_dff0 spare_c16_dff1 spare_c16_inv0 spare_c16_inv1
     spare_c16_nand0 spare_c43_dff0 spare_c43_inv0 spare_c43_inv1
   spare_c16_dff0 stands for u_apb.core.offline_sync.stage1$_DFF_P_
   spare_c16_dff1 stands for u_apb.core.offline_sync.stage2$_DFF_P_
   spare_c43_dff0 stands for u_apb.core.offline_sync.g_third.stage3$_DFF_P_
   proof EQUIVALENT, with a checked certificate, registers free (the verdict line in tools/, "Log
   excerpts of the in-house tools")

The proof is run by ``make fix-eq``. The AND-OR gate that makes ``offline`` is a cell of the base, not a
spare.

Sign-off
--------

``signoff/omu_fix.toml`` has the base's limits and a ``[frozen]`` table with ``base_layers``, ``placement``,
``clock_tree``, ``ports``, ``pins`` and ``outline`` against the routed base. Its only ``except`` entry names
the spare flops, which join the clock tree, with that reason. Its reference netlist is the synthesis of the
patched RTL, its design the patched RTL and bench.

The release run (``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit ``1ec2875``) gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 3 changes
         ports, pins, outline, base_layers, placement, clock_tree: 0 changes each
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 16
   PASS  crossings    6 of 6 items passed (synchroniser: 5 crossings, one more than the base's)
   PASS  equiv        6 of 6 items passed (against the synthesis of the patched RTL)
   PASS  bench        15 of 15 items passed (the patched bench, fixed contract)
   PASS  mutants      2 of 2 items passed (93.3% all, 95% control, by the design's own bench)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS omu_fix: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

.. table:: Slack of the fixed base against the base, in both modes (sign-off, ps)

   ======================== ======================== ========================
   check                    base                     base with fix
   ======================== ======================== ========================
   setup func SS / TT / FF  +53.1 / +236.4 / +321.4  +53.1 / +237.5 / +321.3
   hold func SS / TT / FF   +32.8 / +20.9 / +8.9     +32.8 / +20.9 / +8.9
   setup shift SS / TT / FF +5,137 / +5,414 / +5,567 +5,136 / +5,414 / +5,567
   hold shift SS / TT / FF  +32.8 / +20.9 / +8.9     +32.8 / +20.9 / +8.9
   ======================== ======================== ========================

Drop (1.63%, 11.4 mV), power (108.4 mW at TT) and the cell figures are those of the base; the wire length
grew by 76 um (587,711 um). ``lock`` was not applicable in the clone, which has no copy of the locked limits
beside it.


The calibration exception
-------------------------

The one exception of the fixed contract, a calibration command whose entry the core has written when the
reset reaches it, had been reached by no run. ``eco/fix_bench.patch`` now adds four directed trials to the
``reset_core`` run, after the shortest-reset sweep. Each trial runs a dark profile of its own, writes an old
value into one entry, issues a write command at t0 + 1000 that waits for the window, and lets
``rst_core_n`` fall for four cycles so that clk_core edge 3 after the fall ends cycle t0 + 2058, 2059, 2060
or 2062; the entry is then read back. Every trial checks that the command ended with ``apb_pslverr``, that
the entry kept its old value at t0 + 2058 and holds the new one from t0 + 2059 on, and that the trial came
about as planned (t0 at the pins, the command inside the window, the fall in its cycle, and for the written
cases no pclk edge between the release edge and edge 3). A trial that misses its plan is not counted, and
the run fails unless one trial of each kind and two after the release are counted.

.. code-block:: text

   calibration at core reset, clk_core 1.298 ns: 4 commands, 1 with edge 3 one edge before the table
   release, 1 at it, 2 after it; 4 ended with apb_pslverr

The same line came at 1.25 ns, and ``signoff run signoff/omu_900.toml --only design,bench`` ran the bench
at 1.1111 ns (15 of 15 items). On copies of the patched RTL that were not kept, the trials failed where the
write was held off during the reset and where the entry was written one cycle later (``calibration trial 1,
edge 3 at t0 + 2059: entry 1001 reads ... the command wrote ...``, BENCH FAIL), and a bench copy that
planned the fall 8 cycles later failed on its plan (``a pclk edge came 9.30 ns after the table release,
before edge 3``). The ``reset_core`` run grew from 147,936 to 222,343 cycles at 1.2987 ns.

The bench's stimulus unit prints ``ERROR stimulus`` when it misses a planned cycle but counts no error, so
such a miss would not fail a run of its own. The directed trials check their own t0. The bench itself is locked
for release 1.2, so the weakness stays, listed with the README's known weaknesses.

Frozen check by name
--------------------

The fixed base's sign-off configuration first exempted ``spare_c*_dff0`` and ``spare_c*_dff1`` from its frozen
check, both plain flops of all 53 clusters, although the round clocks three of them. A move or clock hook-up of
any of the other 103 would then have passed. At commit ``cf1748b`` the table names exactly
``spare_c16_dff0``, ``spare_c16_dff1`` and ``spare_c43_dff0``, and its comment and reason give three sinks of
two clusters. The fixed base's whole sign-off at that commit, from a clone with its own build folder
(``make fix-signoff SIGNOFF_FLAGS="-j 7"``, 29 minutes):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 264 s
         ports, pins, outline, base_layers, placement, clock_tree: 0 changes
         listed: 0 frozen.except names that match no change
         note: clock_tree: frozen.except allows 3 changes
   SIGNOFF PASS omu_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults

On a copy of that routed DEF in which ``spare_c00_dff0``'s clock pin was moved from its tie net onto a clock
leaf, the frozen check (``--only frozen``) fails with the list and passes with the old patterns:

.. code-block:: text

   list:      fail clock_tree: 1 changes: spare_c00_dff0 (was on spare_c00_tie1.L, is on clkbuf_leaf_225_clk_core.Y)
   patterns:  PASS  frozen       7 of 7 items passed   (note: clock_tree: frozen.except allows 4 changes)

A copy with the same flop moved by 0.54 um fails ``placement`` and ``base_layers`` with the list; the old
patterns were not run on that copy.

