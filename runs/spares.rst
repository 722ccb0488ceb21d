Spare cells in the base
=======================

Release 1.0 had no spare cells, so any change after the base layers were fixed needed a new placement and a
full mask set. The base now carries clusters of spare cells, inserted after global placement by a stage of
its own (``flow/spares.tcl``, specification "Spare cells"), and the floorplan and scan check counts them by
cluster on the final layout.

Insertion
---------

.. image:: ../doc/omu_spares.png
   :width: 600

The picture (``make spares-picture`` at commit ``cf1748b``, where the metal-only fix still runs) shows the
clusters over the fixed base of that commit, coloured by the reason each was placed for, with the eight spares
that the core-reset fix used in red.

.. code-block:: text

   SPARES 67549 logic cells, 300 pins, 15084 registers
   SPARES risk group label: 2486 registers, 2 clusters
   SPARES risk group feature: 4131 registers, 2 clusters
   SPARES risk group apb: 358 registers, 2 clusters
   SPARES centers moved at most 26.1 um to the nearest register
   SPARES 53 clusters (34 by bin, 10 over risks, 9 for reach), 954 cells, farthest logic 32.1 um from a cluster

The first plan (48 clusters of 20 cells, reach 35 um at insertion) was read by a reviewer who had no part in
it (design review S8). Four findings changed it: port buffers that repair adds after the spares went in stood
36.5 um from a cluster on the routed layout, so pins now count as logic and the stage places to 33 um against
the check's 35 um; a used spare made the check fail, so the check now tells used from unused spares; the
rule for clocking a spare flop would have taken a gated leaf; and the label group's second cluster fell
between the label registers' two places, so groups of two are now split by k-means. Two clusters in the
narrow channel beside the colour memories lost their flops to legalization by 26 um; a center near a memory
now moves to the nearest register first. The mix went from 20 to 18 cells (one buffer and the XNOR, which is
an XOR and an inverter, left out).

On the routed base, from the project's own checks in ``make signoff``:

.. code-block:: text

   spares: 53 of 53 clusters, 954 cells, 0 used, farthest logic 32.3 um from a cluster
   161235 passed, 0 failed
   SHIFT 53 unused spare scan flops stay off the chains
   SHIFT PASS 8 chains, 15072 flops
   CHECK every endpoint is timed; 159 spare flop clock pins are held on tie cells

An earlier version of this record gave 32.7 um as the farthest logic. No check of the routed base prints
that figure: it is what the same check gives on the base's detailed placement (``make check-floorplan``,
which CI runs), and the line was taken from that output. The check on the routed base of releases 1.1 and
1.2 prints 32.3 um.

On a copy with one cell taken out of the first cluster and the last cluster removed, the check fails with
``cluster spare_c00 (bin 0,0) lacks ao22`` and ``cluster spare_c52 (reach 34.5 um) lacks ao22 aoi21 ...``
(``make check-floorplan-bad``, which CI runs).

What the sign-off said
----------------------

The first whole sign-off of the base with spares failed in nine checks for one cause: each cluster's tie net
had the name of its tie cell. The sign-off's parasitics file joins names and node numbers with the same colon
as cells and pins, so its timer took 106 tie nets as unannotated, and its netlist reader refused the routed
netlist (``Cannot add cell `\spare_c00_tie0' because a signal with the same name was already created``),
which failed gatesim, equiv, rtl, structure, crossings, power and ir. The tie nets are now named
``spare_cNN_tieK_low``. No other check flagged a spare: the sign-off's equivalence, structure and crossing
checks passed with the unused spares in, and its clock checks took the held flops without an entry.

The project's own proof of the routed base (``make base-eq``) leaves the unused spares out of its copy of
the netlist, since their flops have no partner in the RTL.

Cost
----

The base of release 1.0 (whole sign-off of ``make signoff`` at commit ``9a3919c``) against the base with
spares (release run of the base in ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
``1ec2875``):

.. table::

   ================================ ======================= =======================
   figure                           1.0, 9a3919c            with spares, 1ec2875
   ================================ ======================= =======================
   setup WNS func SS / TT / FF      +55.3 / +247.3 /        +53.1 / +236.4 /
                                    +330.0 ps               +321.4 ps
   hold WNS func FF / TT / SS       +8.8 / +18.9 / +30.2 ps +8.9 / +20.9 / +32.8 ps
   setup WNS shift SS / TT / FF     +5.15 ns                +5.14 / +5.41 / +5.57 ns
   static drop VDD / VSS            1.64% / 1.56%           1.63% / 1.56% (11.4 mV)
   power at TT (memories, leakage)  108.4 mW (95.4, 2.78)   108.4 mW (95.4, 2.78)
   placed cells, cell area          79,771, 11,732 um2      80,913, 11,883 um2
   utilization after repair         56.7%                   56.9%
   wire length (M1)                 581,684 um (0)          587,634 um (0)
   router markers, DRC markers      0, 0                    0, 0
   ================================ ======================= =======================

The spares cost 1,142 placed cells (954 spares and 188 more from repair), 151 um2 of cell area (1.3%), 0.2
points of utilization and 1.0% of wire. Setup at SS lost 2.2 ps, on a path in lane 0's state banks; hold
and drop are unchanged within 2 ps and 0.01 points, and power moved by under 0.1 mW, since unclocked spares
with inputs held low draw leakage alone. The base with spares passed its whole sign-off with the release
bars (28 checks; ``lock`` was not applicable in the clone, which has no copy of the locked limits beside
it, and passed in the working copy's runs).

What was not checked here: the DRC deck ran on 150 of the die's 750 windows; the spares' own reach is
measured by the project's check only.

