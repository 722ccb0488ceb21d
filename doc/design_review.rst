Design review
=============

The plan was read against the requirements alone by reviewers who had no part in it. Each finding below came
with a concrete failing case; the plan and this specification carry the fix. The last column names the
bench run (``tb/omu_tb.sv``, selected by ``+test=NAME``) or the flow step that covers it.

First review
------------

.. table::

   === ===================== ========================================================== ======================================================== ==========================
   id  severity              failing case                                               fix                                                      covered by
   === ===================== ========================================================== ======================================================== ==========================
   R1  high                  A one-cycle gap between rows puts beat 0's state read on   One-entry deferred write per state bank,                 ``framing`` (row gaps of
                             the same edge as beat 510's write-back, so columns near    retired on the bank's next free edge                     0 to 3 cycles)
                             the row ends are wrong in every lane
   R2  high                  Synchronous resets behind clock gates that are closed in   Each domain's synchronized reset is ORed                 four-state reset check;
                             reset never act: units stay unknown after power-up         into every clock-gate enable                             ``reset_core``,
                                                                                                                                                 ``reset_apb``
   R3  medium                A configuration switched at ``pix_sop`` reaches columns    Profile snapshot carried with the data                   ``merges``, ``apb``
                             from about 491 on of the previous profile, still
                             leaving
   R4  medium                The result banks have no write mask, so column 0 waits for Lanes 1 and 3 write a cycle later; the                   ``peaks`` (a peak in every
                             column 4, and a reader at one column a cycle meets writes  reader fetches whole words on free edges;                column), FIGURE
                                                                                        L = 22                                                   point_latency
   R5  medium                Capacity 256 would hand out label 0                        ``OBJECT_CAPACITY`` is 128 to 255, checked               elaboration check;
                                                                                        at elaboration                                           ``capacity``
   R6  medium                320 bits hold exact sums only for small objects, and the   First profile kept; sums relative to the                 ``peaks`` (saturating
                             first profile had no place                                 label's reference, clamped with a flag                   full-width object)
   R7  medium                A 64-bit column state holds exact sums only to 8 rows      Accepted run width capped at 8                           ``peaks`` (widths 1 to 12)
   R8  medium                After a core reset the previous-row labels are stale and   Previous-row-valid flag cleared by reset                 ``reset_core``
                             join new points to unallocated labels
   R9  medium                Feature read-modify-writes at a fixed distance collide on  Reads on even cycles, writes on odd, a hold              ``single_points``
                             the single port when run ends fall at data-dependent times and forwarding for one entry
   R10 medium                Static drop over the macro groups reaches 3.4 to 5% with   Bumps modelled by their footprint on the M9              drop estimate at the
                             one source point a bump                                    straps; macros spread; estimate early                    floorplan; sign-off ``ir``
   R11 medium                A framing error in row 31 comes after some points have     Rows 0 to 30 zero the profile; row 31 zeroes ``framing``
                             left                                                       the points from E + 4 on
   === ===================== ========================================================== ======================================================== ==========================

Second review
-------------

.. table::

   == ===================== ========================================================== ========================================== =========================
   id severity failing case                                                            fix                                        covered by
   == ===================== ========================================================== ========================================== =========================
   S1 medium                Moments summed about a bounding-box origin that moves left A fixed reference (column and profile) per ``merges`` (records
                            give a centroid of 98.75 for an object whose true one is   label, set at allocation; run sums and     against the model), model
                            99.25                                                      merges rebased to it                       check against two-pass
                                                                                                                                  labeling (centroids)
   S2 medium                Units that take the shared pending copy at different       One snapshot of the whole configuration    ``apb`` (configuration
                            times process one profile with two configurations          at the profile start                       written mid-profile)
   S3 medium                A label made for a run that then joins an older object     Such a label is freed at once without a    ``capacity``
                            stays allocated until the idle window, so 100 objects that merge; the relabel pass gives each stored
                            widen left need 200 labels                                 run its last label
   S4 medium                A colour line still arriving at the point window is split  The line of profile n arrives between its  ``colour``
                            between banks or written into the bank being read          ``pix_sop`` and t0; the write bank toggles
                                                                                       at the profile start, the read bank is
                                                                                       chosen at column 0; late pixels dropped
                                                                                       and counted
   S5 medium                After an APB reset alone, the acknowledge of an old        The core side shows a busy level in pclk;  ``reset_apb``
                            calibration command ends a new register access             after its reset the APB side waits for it
   S6 medium                The asynchronous assertion of a reset reaches some         Both edges of each reset pass a two-flop   sign-off ``crossings``
                            flip-flops before a clock edge and others after it, so a   synchronizer of plain flip-flops before    (reset scheme);
                            request with cleared address and data reaches the core     they drive synchronous resets or clock-    ``reset_apb``
                                                                                       gate enables
   == ===================== ========================================================== ========================================== =========================

Review for release 1.1
----------------------

The spare-cell plan and the fix of the core reset were each read by a reviewer who had no part in them, with
the layout of the current build and, for the fix, a simulation of the crossing with synchronizer delay and
metastability.

.. table::

   == ===================== ========================================================== ========================================== =========================
   id severity              failing case                                               fix                                        covered by
   == ===================== ========================================================== ========================================== =========================
   S7 high                  After the shortest core reset (three clk_core cycles, 3.9  The core keeps offline until pclk's        ``reset_core`` (shortest
                            ns at 770 MHz) offline is a pulse of three clk_core        synchronized view of it has come back      core reset, both
                            cycles. pclk raises a request at edge p just as its first  through a three-stage synchronizer and no  contracts);
                            stage catches the pulse, the core drops offline before     request is up                              ``crossing-fixed`` and
                            the request reaches it and performs the write, and pclk                                               ``crossing-bad``
                            ends the access with ``apb_pslverr``. The simulated 1.0
                            design did this 449 times in 8,000 resets
   S8 medium                Release 1.0 has no spare cells, so the fix of S7, two      Clusters of 18 spare cells with ties of    floorplan and scan check
                            flip-flops and two gates, would have needed a new          their own, within 35 um of all logic and   (spares by cluster)
                            placement and a full mask set                              denser over the risk units
   == ===================== ========================================================== ========================================== =========================

Findings against the first version of the fix, and how each was settled:

- High: pclk can raise a request at the edge A2 at which its view of offline rises. With a two-stage
  acknowledgement, skew between the two crossings or a late resolving request synchronizer let the
  acknowledgement arrive first (5 to 514 misses in 8,000 resets, by skew). Settled: the acknowledgement
  takes three stages, which held with skew up to 1.25 ns, and the fix round checks that the two crossings
  differ by less than half the 800 MHz period. Rule 2 of "Resets" counts clk_core edge 4 after A2.
- Low: rule 2 counted only a request from before the reset; a request up at A2 holds the core back as
  well. Settled in the wording.
- The six-pclk spacing between core resets is needed (an older acknowledgement released the next reset at
  20 to 45.6 ns) and, by the review's argument, sufficient (worst case about 48.7 ns). A spacing-free
  variant, a counter that holds offline for 24 clk_core cycles after every reset, costs about five flops and
  twelve gates and assumes pclk at 100 MHz or faster; it was not chosen, because the spare clusters give two
  plain flops each and resets in the SoC come microseconds apart. Nothing on the chip checks the spacing.
- No deadlock, no access ended normally without effect, no read data mismatch in the simulation.

Findings against the first version of the spare-cell plan, and how each was settled:

- The floorplan check failed on the routed layout, at 36.5 um from port buffers that repair adds after the
  spares go in. Settled: pins count as logic for the reach, and clusters are placed to 33 um against the
  check's 35 um.
- A used spare made the check fail. Settled: a spare counts as used once an input leaves its tie net or an
  output drives a load; a used spare must drive a load, a used scan flop must be on a chain, and chains are
  traced through used spare scan flops.
- The rule "nearest leaf" would have clocked the fix's synchronizer from a leaf behind a register bank's
  clock gate (34 of 48 clusters have a gated leaf nearest). Settled: a spare takes the leaf of the registers
  it works with, ungated for a synchronizer; the fix uses the request synchronizer's leaf.
- The label risk group's second cluster fell between the redirect table and the flags, near six of the
  2,486 label registers. Settled: groups of two are split by k-means.
- Could improve, and not taken: the two plain flops of every cluster are of use mainly near crossings and
  reset synchronizers; the spare ties' fanout warnings of the repair tool hide any warning about the
  design's own ties; the reach is given in microns, not in delay (about 31 ps one way for 35 um at the slow
  corner by the review's estimate).

Review for release 1.2
----------------------

The plan of the 900 MHz grade (specification, "Speed grade at 900 MHz") was read by a reviewer who had no
part in it, with the grade's first routed layout, its logs and the routed fixed base, and with timing runs
and a crossing bench run of the reviewer's own.

.. table::

   == ======== ========================================================== ========================================== =========================
   id severity failing case                                               fix                                        covered by
   == ======== ========================================================== ========================================== =========================
   G1 high     The first routed grade broke the spare rules: a repair     A center moves only to a register outside  floorplan and scan check
               buffer stood 44.0 um from the nearest cluster (limit 35),  the halos; the grade counts free rows as   on the grade (late
               and the three flops of one cluster stood 26 um from its    logic for the reach and asks for 4 um of   checks of
               center (limit 15), which lay in the 1.2 um between the     room beside the halos                      ``make signoff-900``)
               calibration and colour memories' halos
   G2 medium   The third stage of the fix's acknowledgement synchronizer  The scan swap and the floorplan and scan   floorplan and scan
               (``offline_sync.g_third.stage3``) became a scan flop on    check know stage 3; the check fails on     check, and its run on
               a clk_core chain, against "Clocks, test and power"         the first grade's layout                   the first layout
   G3 medium   The plan gives no power or drop figure, while the grade    The sign-off's power and drop figures of   sign-off ``power`` and
               has more LVT and SLVT: the grid-planning estimate reads    the grade stand in the run record and the  ``ir`` of the grade
               3.55% on VDD and 4.74% on VSS against the base's 3.09%     integration notes
               and 3.24%
   G4 low      The must-fail run of the skew check looked for its error   The pattern matches the message anywhere   ``g900-skew-bad``
               message at the start of a line, where the layout tool      in the line
               puts a prefix, so it could never pass
   G5 low      The skew check read each crossing from its launching       Each crossing counts the launch flop's     ``g900-skew``
               clock pin, without the clock latencies on either side; a   and the first stage's clock arrivals
               layout with the two first stages on different leaves
               would have escaped
   G6 low      The grade's Liberty views state a clk_core minimum         The view check fails when a view's         ``make views`` and
               period (1,074.2 ps at SS on the first layout) that no      minimum period exceeds its database's      ``views-check-bad``
               check compares with 1.1111 ns                              period
   G7 low      Figures of the plan: the base misses 1.1111 ns by 141.5    Corrected                                  the specification
               ps, not about 190; a memory's clock to output reaches 227
               ps (250 derated); a calibration command's 2,100 cycles are
               about 235 pclk cycles at 900 MHz
   == ======== ========================================================== ========================================== =========================

Held, by the reviewer's runs: the die, the 300 pins and the 21 macro places equal the base's; setup +36.9 ps
at SS and hold +10.2 ps at FF (memory ``wd_in`` hold +10.4 ps at FF) on the first layout; the crossing
bench at 1.1111 ns with 911 ps of skew (40,000 resets, no miss); the reset rules' cycle counts at 900 MHz;
54,932 profiles/s; the port budget arithmetic.


Review of the compact derivative
--------------------------------

The plan of "Compact derivative" and its floorplan script were read against the derivative's targets by a
reviewer with no part in them, who measured the first routed derivative (the build of ``make signoff-compact``
before these fixes) with the project's own scripts and read-only analyses.

.. table::

   === ======== ========================================================== ========================================== =========================
   id  severity failing case                                               fix                                        covered by
   === ======== ========================================================== ========================================== =========================
   C1  high     The merge queue stood mirrored, its 208 M4 pins facing the The queue faces west into the corridor,    floorplan of the
                back of the first label row 2.16 um away, where no row     back to back with the first label row      released derivative and
                lies; its 104 nets averaged 14.9 um against 10.3 um in                                                its routed picture
                the base. No check looks at what a macro's pins face
   C2  medium   "Half a percent below 70%" read as a share of 70% gives    The specification reads it as half a       ``compact-check-floorplan``
                a floor of 69.65%, and the floorplan stands at 69.651%.    point and says so; the floorplan's 69.65%   
                The 70% lives in the derivative's settings, which the      meets both readings. The target stays a
                check reads, so an edit of the setting moves the target    setting of the flow, since no limit of
                of both                                                    the sign-off carries it
   C3  medium   The altered copy of the check fell to 67.89%, which the    The altered copy now falls 0.4 points,     ``compact-check-floorplan-bad``
                old one-point band fails too, so the bad-input run could   which only the floor catches, and the      in CI
                not show that the floor works                              run looks for the floor's message
   C4  medium   Hold from ``scan_in[7]`` to the first flop of the pclk     The derivative's routing stage keeps 25    sign-off ``slack`` of the
                chain: +15.2 ps after the repair at global route, +3.3 ps  ps of hold in hand                         released derivative
                at FF in the sign-off; the pin lies 106 um from the flop   (``route_hold_margin``), which took        (+9.9 ps at FF); partial
                and the wires came out faster than estimated               12,392 hold buffers; hold at FF is now     sign-off of the fourth
                                                                           +9.9 ps. Since then the routing stage      derivative (run record)
                                                                           reads the port budgets again on the
                                                                           estimated wires and keeps 25 ps on the
                                                                           scan input paths alone, 15 ps elsewhere
                                                                           (3,121 hold buffers; +11.0 ps at FF)
   C5  low      The check compared the pins' order with the base's but     The check compares each pin's layer with   ``compact-check-floorplan-bad``
                not their layers: ``clk_core`` moved to M6 passed          the reference floorplan; the altered copy  in CI
                                                                           puts a south pin on M3
   C6  low      The plan's density figures were wrong (63% and 42%); the   Corrected from the routed layouts (58% and the specification;
                density script counted overlapping halos twice             33%); the script takes the halos' union    ``flow/region_density.py``
   C7  low      The gap between the west stacks is 41.3 um between the     Corrected                                  the specification
                memories and 37.0 um of rows, not 37.3 um
   C8  low      The farthest clock sinks lie at least 331 um (Manhattan)   Corrected                                  the specification
                from ``clk_core``, not about 250 um
   C9  low      The plan gave the tap guess alone as the cause of 69.65%;  Corrected                                  the specification
                rounding the core height up to whole rows costs 0.21
                points and the smaller tap count 0.14
   C10 low      Lane 1's pin channel holds 81% of its rows (the base's     Listed; the spare rules still hold there   README, known weaknesses
                lane channels 65 to 74%), which leaves little room for a
                fix there
   === ======== ========================================================== ========================================== =========================

Held, by the reviewer's measurements: the base's floorplan key and floorplan DEF and the grade's floorplan key
are unchanged; the outline arithmetic (core 52,360 um2 from 9,271.1 + 27,108.6 + 272.2 um2 at 70%, built as
250.67 x 209.52 um, die 54,527 um2); no row point more than 24.9 um from a tap; the column widths (65.28 +
11.93 + 98.60 + 11.93 + 62.93 um); pins on the base's layers and sizes at least 0.336, 0.576 and 1.152 um
apart on the west, east and south edges; setup +51.5 ps at SS, clock skew 49 ps, port skew 34.6 ps; SLVT
1.39% of all instances; no signal wire on M1, M8 or M9; 40 spare clusters with the farthest logic 30.4 um
away. The reviewer also named the static drop as unmeasured on the smaller grid, with 20 bumps a rail
against the base's 30; the derivative's sign-off measures it.


Review of the dense derivative
------------------------------

The plan of "Dense derivative", its settings, make file, floorplan branch and checks were read against the
dense derivative's targets by a reviewer with no part in them, who measured the first dense layout (commit
``cf2d5c9``, routed with the compact derivative's 25 ps hold margin) with the project's own scripts and
read-only analyses.

.. table::

   === ======== ========================================================== ========================================== =========================
   id  severity failing case                                               fix                                        covered by
   === ======== ========================================================== ========================================== =========================
   D1  high     The utilization band (72.62 to 74.12%) let the check's     The dense band is a quarter point either   ``dense-check-floorplan-
                altered copy through at 72.70%, so the bad-input run       way of 73.12%; the altered copy fails at   bad`` and ``dense-ci``
                could not show the band working, and a netlist 2% smaller  72.70%
                passed
   D2  high     The plan put the added logic beside the memories that it   The plan now gives the measured places.    ``make dense-regions``;
                serves. The placer spread it over every region instead:    No region or blockage was tried, because   sign-off ``slack`` and
                367 feature registers (compact 22) and 107 redirect        the corridor and east region hold no room  ``ir`` (run record)
                registers stand in the result channel, whose M3 and M5     for 9,774 feature registers, and the
                use doubled (42% and 49%), and the worst setup endpoints   layout meets timing, routes with no
                lie there                                                  marker and drops 1.9%
   D3  medium   The loop script timed neither the translation in front of  ``flow/label_loop.tcl`` times the loop     ``dense-label-loop`` and
                ``window_right`` (+132.4 ps, the tightest label path) nor  among its own registers and every label    ``dense-label-loop-bad``
                the relabel, encoder and count registers, and failed on    register group, fails below 0 ps, and      in ``dense-checks``
                nothing                                                    fails as it must at 0.9 ns
   D4  medium   The sources rule accepted an empty bench patch, with       The rule stops unless each bench file      ``make dense-sources``
                which the bench read the capacity-128 cases and printed    reads ``tests/cases/dense/`` and the bench
                no open-objects figure                                     prints the figure
   D5  medium   The open-objects figure counts objects, not labels held;   The specification says what it leaves      dense bench, runs
                it leaves out merged pieces, labels held while a record    out; the merges case reads                 ``merges`` and
                waits and labels freed at once                             ``OPEN_OBJECTS`` at 192 and after its 191  ``capacity``
                                                                           merges, and the capacity case at 192
   D6  medium   The pin comparison took only layer and place: a widened    Each pin's shape, direction and use and    ``dense-check-floorplan-
                ``clk_core`` and ``rec_ready`` turned into an output       every row are compared with the            bad`` (both alterations)
                passed, and the core was not compared                      reference
   D7  medium   The drop-in reference was the compact derivative as built  A digest of the released compact           ``compact-checks``,
                now, so a change to its scripts would move both            derivative's die, rows and pins            ``dense-checks``,
                derivatives together; a clean checkout had no rule for     (``flow/compact_outline.sha256``) is       ``dense-ci``
                the reference DEF                                          checked on both layouts and fails on the
                                                                           base's; the dense targets build the
                                                                           compact derivative first
   D8  medium   The plan left out the static drop; a vectorless estimate   Measured by the sign-off                   sign-off ``ir``
                put the dense worst rail 32% above the compact's
   D9  low      Wrong figures: the 81% counted the memories (standard      Corrected in the specification; run        the specification,
                cells fill 73.4% of the free rows), M4 and not M6 is the   record added                               runs/dense.rst
                second layer, 4 M6 edges stay over their reduced
                capacity, and the cited run record did not exist
   D10 low      The plan said nothing of hold: the first layout took       The routing stage's hold margin is 15 ps   sign-off ``slack``
                14,655 routing hold buffers at the compact derivative's    again, with 25 ps on the scan inputs
                25 ps margin                                               alone (the compact derivative's fix)
   D11 low      Drop-in beyond the pins: chains of 2,509 flops against     The integration notes state the chains,    integration notes
                2,143, labels up to 192 on ``pt_label`` and in records,    the label range and the ``ID`` value
                and an ``ID`` register that cannot tell the two
                derivatives apart
   === ======== ========================================================== ========================================== =========================

Held, by the reviewer's measurements: all 300 pins (layer, box, status, direction, use), the 2,996 rows, the
tracks, the 21 macro places, the grid and the bumps equal the compact derivative's; the utilization of 73.12%
from 11,091.7 + 27,108.6 + 201.1 um2 over 52,520 um2; the unit growth and the 1,820.6 um2; the loop's +303.0 and
+194.9 ps; the worst setup +63.7 ps at SS on stage 5 in the flow's timing; router and antenna markers 0; spare
clusters within 15 um of their centers and the farthest logic 29.1 um away on the routed layout; SLVT 2.8%; the
idle window's 2,628 cycles and the 191 merges of the merges case.

Review of the 1 GHz grade
-------------------------

The plan of "Speed grade at 1 GHz", the grade's settings, make rules, constraints and sign-off configuration,
and the three routed layouts of the grade were read against the grade's targets by a reviewer with no part in
them, who measured the layouts with the project's own scripts and read-only timing runs (work tree on top of
commit ``e2dfa55``). The grade's whole sign-off had not run yet.

.. table::

   === ======== ========================================================== ========================================== =========================
   id  severity failing case                                               fix                                        covered by
   === ======== ========================================================== ========================================== =========================
   H1  medium   The tree change costs hold buffers that the plan did not   The count is given in the plan and the     run record "1 GHz speed
                state: 11,557 after the tree against the trial's 7,452,    run record; the repair on better-priced    grade"; README known
                14,159 left in the routed netlist against 10,232, most of  memory clocks was not tried and stays a    weaknesses
                them on memory inputs; the tree stage reads the memory     weakness
                clocks 14 to 135 ps late on the placement estimate
   H2  medium   Hold at FF, +9.2 ps, now ends on a colour bank's write     The hold figures by corner are in the      sign-off ``slack``
                data, whose view is typical only, and 12 memory inputs     plan and the run record; the path is not
                are under 20 ps; the flow's routed hold fell to +6.7 ps    changed
   H3  low      SLVT 6.7% against the plan's "under 6%"                    The plan gives the measured share          ``g1000-checks`` (VT)
   H4  low      The budget text contradicted its table (the tree plan      Corrected: the items stay, 634 and 745 ps  the specification
                changes no skew item), the memory read budget was given    from a memory read to a register, 2.04%
                memory to memory (617 ps) where the 900 MHz section gives  scaled drop, and the memories' clock
                memory to register, and the scaled drop read 2.1%          lateness stated in the tree plan
   H5  low      Seven groups of the 900 MHz grade miss at 1 ns, not five;  Corrected in the specification, each       the specification
                the memory setup of "90 ps or more" is 89.3 ps by the      figure with its run
                flow's timer; the 18 ps balance was the derivatives';
                two memory buffers are fed from the nearest free leaf
   H6  medium   The plan gave only the trial's routed figures, and the     The plan's table and the run record carry  ``g1000-checks`` and
                label loop and skew logs in the grade's folder were the    the grade's own figures; the checks run    ``make g1000-groups``;
                trial's                                                    again on the signed-off layout in          ``g1000-checks`` in
                                                                           ``make signoff``                           ``make signoff``
   H7  medium   The label loop's must-fail copy at 0.9 times the period    The copy runs at 0.8 times the period and  ``g1000-label-loop-bad``
                failed only on a path into ``window_right``; the loop      must show the loop itself negative (-87.1  and ``g900-label-loop-
                among its own registers stayed at +12.9 ps                 ps on the grade)                           bad``
   H8  medium   The grade's floorplan check compared no pin with the       The grades' checks take the base's         ``g1000-ci`` (good and
                base's: an altered copy with a moved, swapped and          floorplan as the pin reference, and CI     altered),
                re-layered pin passed                                      runs the altered copy, which must fail on  ``g1000-checks``
                                                                           a pin
   H9  medium   ``flow/cts.tcl`` changed, so every level reruns from its   The release run rebuilds every level from  ``make signoff`` of
                tree; nothing yet showed the other DEFs unchanged          a clean checkout and compares the DEFs     release 1.5
   H10 medium   The plan called the bench unchanged, but the fixed bench's The plan describes the change; every level ``make signoff`` of
                watchdog was changed for 1 ns, which the fix, the round,   that names the fixed bench runs it again   release 1.5,
                the 900 MHz grade and the derivatives share                in the release run                         ``fix-bench-hang``
   H11 low      The memories' lateness (9 to 52 ps after the register      Not bounded; listed as a weakness          README known weaknesses
                mean) is bounded by no check
   H12 low      Power and drop rested on scaling; a vectorless estimate    The sign-off's figures are quoted:         sign-off ``power`` and
                read +14.5% on the 900 MHz grade                           126.1 mW (+6.8%) and 2.01%                 ``ir``
   H13 low      Port skew at TT and FF, shift mode, spares reach, scan     Given in the run record from the whole     run record "1 GHz speed
                shift and the crossing bench had no figure for the grade   sign-off and the grade's checks            grade"
   === ======== ========================================================== ========================================== =========================

Held, by the reviewer's measurements: the register, port and skew budgets and 61,035.2 profiles/s recompute
as stated; the grade's RTL copy equals the 900 MHz grade's; every flip-flop is LVT; setup out of the memories
is 490 ps or more at SS; the grade's layout passes the floorplan and scan check with the base's pins (spares 59
clusters, farthest logic 32.9 um); port skew 10.4, 9.7 and 9.8 ps at SS, TT and FF.
