OMU specification
=================

The object measurement unit (OMU) turns the laser line seen by one triangulation camera into calibrated
height points and object records. The vision SoC of the optical sorter carries four OMUs, one per laser
camera across the belt. A profile is 32 region-of-interest rows of 2,048 sensor columns. Peak search finds
the laser line in every column, the centroid and calibration stage turns it into a height, the colour line
camera adds RGB, and single-pass labeling groups the points above the belt into objects whose features
leave as records when the object ends. The labeling follows "Single-pass labelling for infrared hot spot
detection" (section 3, the single-pass algorithm) and "Connected component labelling on FPGA SoC"
(section 4, merger table and feature accumulation), with 8-connectivity, label recycling and
moment-based centroids.

The block is implemented flat on ASAP7 as one level named ``omu``. Ports and registers are specified in
the interface description (``doc/interface.rst``). This document gives the function, the timing that is
visible at the ports, the formats and the derived sizes.

Terms
-----

- A *beat* is one cycle of ``pix_valid``: four 10-bit pixels of consecutive columns.
- A *row* is 512 beats (2,048 columns). A *profile* is 32 rows, rows 0 to 31.
- *t0* of a profile is the cycle in which beat 0 of its row 31 is at the pins.
- The *point window* of a profile is the 2,048 cycles in which its points leave. The *idle window* is
  the time between point windows.
- Cycle counts are clk_core cycles unless stated.

Data flow and fixed latency
---------------------------

Pixels enter on the west edge, four a cycle. Lane k (0 to 3) takes column 4j + k of beat j. Every
column keeps an open run and its strongest finished run across the 32 rows. At row 31 the finished peaks
go to the result buffer, which gives one column a cycle in column order to the divider, the cubic
correction and the colour lookup, then the belt threshold and the label decision, and the point leaves
on the east edge.

The point of column c leaves (``pt_valid`` high) in cycle t0 + L + c, with L = 22 for every profile and
every column, whatever the merges or record back-pressure. ``pt_sop`` marks column 0. ``pt_valid`` is
high for exactly 2,048 consecutive cycles per profile.

.. table:: Latency of column 0 (cycles from t0)

   =========================================== ====== ==========
   stage                                       cycles at cycle
   =========================================== ====== ==========
   west input register                         1      1
   state bank read                             1      2
   run update and finish                       3      5
   result buffer pairing, write and read       3      8
   divider (subpixel row)                      5      13
   cubic correction, calibration, colour       6      19
   belt threshold and label decision           2      21
   east output register                        1      22
   =========================================== ====== ==========

The same table sets the unit boundaries in the RTL: the peak of column c leaves the result buffer reader
in cycle t0 + 8 + c, the subpixel position leaves the divider in t0 + 13 + c, and the height and colour
leave the calibration in t0 + 19 + c. L is 22, below the limit of 26.

Throughput is one profile per 16,384 cycles (32 x 512 beats with no gap): 47,000 profiles/s at
770 MHz, 48,800 at 800 MHz and 54,932 at 900 MHz. Gaps between rows and between profiles are legal.

Profile framing
---------------

The input counts beats (0 to 511) and rows (0 to 31) itself. ``pix_sop`` must come with row 0 beat 0,
``pix_sol`` with beat 0 of every row, and ``pix_valid`` must stay high for the 512 beats of a row. A
framing error is any of:

- ``pix_valid`` low while the beat count is 1 to 511 (a gap inside a row),
- ``pix_sol`` high at a beat count other than 0, or low at beat 0 of a row,
- ``pix_sop`` high anywhere but row 0 beat 0 (the counts restart at row 0 beat 0 of a new profile), or
  low at row 0 beat 0.

Each error adds one to ``FRAME_ERRORS`` and sets ``STATUS.FRAME_ERROR``; a gap counts once, at its first
cycle. A beat adds one however many rules it breaks. An early ``pix_sop`` is an error of the profile that
it cuts short, and the new profile starts clean. A row 0 beat 0 without ``pix_sop`` is an error of that
profile, which then keeps the previous profile's snapshot and number and is zeroed. It takes no colour
line. Its colour pixels are dropped and counted in ``COLOR_LATE``, and its points show the previous
profile's line. The beat and row counts go on counting valid beats. An error in rows 0 to 30 gives every
point of the profile height 0 and label 0, with its colour. An error in row 31 does so for every point of
the profile that leaves in cycle E + 4 or later, where E is the cycle in which the error is at the pins;
earlier points have already left. A profile cut short by ``pix_sop`` before its row 31 has no point
window. A profile whose row 31 is cut short still has its full point window. Zeroed points are background
to the labeling.

The profile number is a 16-bit count of ``pix_sop`` since the core reset; the first profile is 0.

Configuration and the profile snapshot
--------------------------------------

Software writes the configuration registers over APB into a pending copy in the core. At ``pix_sop``
the whole pending copy is captured in one snapshot for that profile. Every unit loads its own shadow from
that snapshot when the profile reaches it (peak search at row 0, calibration and labeling at column 0),
so a profile is processed with one configuration throughout. A write that completes on APB before the
cycle of ``pix_sop`` minus 16 is used for that profile, and a write whose setup phase pclk samples after
the cycle of ``pix_sop`` is used from the next one. Between the two the order is free.

Peak search
-----------

Per column, over rows r = 0 to 31, with pixel value I(r) and the snapshot's ``PEAK_THRESHOLD`` T,
``PEAK_WIDTH_MAX`` W (1 to 8; 0 acts as 1 and values above 8 as 8), ``PEAK_SUM_MIN`` and ``PEAK_SUM_MAX``:

- A pixel is lit when I(r) >= T and T > 0 (T = 0 lights nothing). A *run* is a maximal sequence of lit
  rows. It ends at the first unlit row or at the end of row 31.
- A run of width w > W is rejected. Otherwise its sum S = sum of I(r) and moment M = sum of
  I(r) * (r - s), with s its first row, are exact (S at most 8 x 1,023 = 8,184 in 13 bits, M at most
  1,023 x 28 = 28,644 in 15 bits).
- A finished run is accepted when ``PEAK_SUM_MIN`` <= S <= ``PEAK_SUM_MAX``.
- The column keeps the accepted run with the largest S; on equal S the earlier run stays.

The column state is 64 bits: the open run (S, M and a 3-bit width code, 31 bits, with S = 0 for no run
and S = 8,191 for a run that is already too wide) and the strongest finished run (s, S and M, 33 bits).
Runs wider than 8 rows would need more than these widths, which is why W is capped at 8.

The finished peak is 32 bits: start row s (5 bits), S (13 bits) and Mh = floor(M / 2) (14 bits). S = 0
means no peak.

Centroid and calibration
------------------------

For a column with a peak, the subpixel row position in 1/64 row is

    u = 64 s + floor(128 Mh / S)        (0 to 1,984, 11 bits)

The divider forms the 9-bit quotient floor(128 Mh / S) in five pipeline stages.

Each column c has a 78-bit calibration entry: four signed 16-bit coefficients a0, a1, a2, a3 and a
signed 12-bit colour offset o (the layout of the entry is in the interface description). With
``CTRL.CAL_BYPASS`` set (its reset value) the height is h = u and o is taken as 0. Otherwise, with
``>>>`` an arithmetic shift (rounding towards minus infinity),

    q3 = a3
    q2 = a2 + ((q3 * u) >>> 11)
    q1 = a1 + ((q2 * u) >>> 11)
    q0 = a0 + ((q1 * u) >>> 11)
    h  = q0 clamped to 0 .. 65,535

All intermediate values fit in 19 signed bits. A column without a peak has h = 0.

The colour of the point is the colour line pixel of column cc = c + o, clamped to 0 .. 2,047.

Colour line buffer
------------------

The line camera sends one 30-bit RGB pixel per ``col_valid`` cycle, ``col_sol`` with pixel 0; pixels are
numbered by arrival from ``col_sol``. The colour line of profile n must arrive between the ``pix_sop`` of
profile n and t0 of profile n (a pixel at the pins in the cycle of ``pix_sop`` belongs to profile n, and
one in cycle t0 is still taken). The write bank toggles at every ``pix_sop``; the read bank is the one
that was written during the profile, chosen at its column 0. A pixel arriving after t0, or beyond pixel
2,047, is dropped and counted in ``COLOR_LATE`` (``STATUS.COLOR_LATE`` is set). A column whose colour
pixel did not arrive reads what the bank held before (undefined after power-up).

Belt threshold and labeling
---------------------------

A point is *foreground* when it has a peak, is not zeroed by a framing error, and h > ``BELT_THRESHOLD``.
Background points leave with label 0. Labels 1 to C are handed out, C = ``OBJECT_CAPACITY``. The
parameter's legal range is 128 to 255, so that an 8-bit label never reaches 0 by wrapping. The plan
started at 192; the trial synthesis gave 76,128 cells at 192 and 63,442 at 128
(``runs/synth_capacity.rst``), so this design uses C = 128, the setting nearest the
planned 50,000 instances.

Rows of the labeling are profiles that had a point window. For column c of profile n:

- P(x) is the stored label of column x of the previous row (0 outside 0 .. 2,047, and 0 everywhere in the
  first profile after a core reset), translated through the redirect map as it stands in this cycle,
  that is, after the merge made at column c - 1.
- R is the label given to column c - 1 of this row, translated the same way, if that point had a
  nonzero label; else none.
- N is the set of nonzero values among R, P(c - 1), P(c) and P(c + 1). It never has more than two
  members.

The decision for a foreground point:

1. N empty: the point gets the lowest free label, which becomes *new in this run*; its reference is
   set to (c, n) and its redirect entry to itself. With no free label the point gets label 0, adds
   to no object, and ``LABEL_OVERFLOW`` counts it (``STATUS.LABEL_OVERFLOW`` is set).
2. N has one member: the point gets it.
3. N = {R, E} where R is new in this run (no merge yet since its allocation): R is freed at once,
   without a merge, and the point gets E. The run's points so far are added to E at the run's end,
   because a run's sums are held in registers until then. The freed label can be handed out again in
   the same profile.
4. Otherwise N = {X, Y}: a merge. The survivor is min(X, Y), the loser max(X, Y). Every redirect entry
   that points at the loser now points at the survivor, in the same cycle, and the pair (loser,
   survivor) is appended to the merge queue. The point gets the survivor.

A label given to a point is marked seen in this profile. The labels on ``pt_label`` are those decisions,
so they are provisional: a point can carry a label that a later point of the same profile merges away,
or one that case 3 frees and hands out again.

A run is a maximal sequence of foreground points with nonzero labels in one row. Its sums are kept in
registers and added into the feature entry of the run's label (as translated at the run's end) when the
run ends. At most ``OBJECT_CAPACITY`` - 1 merges can happen in one profile, so the 256-pair merge queue
never fills.

Idle-window work
----------------

After the last run end of profile n has been written, in this order:

1. Replay: for each queued (loser, survivor), the entry of the loser is combined into the entry of the
   loser's final representative (the redirect map then has depth one, so that is one lookup).
2. Relabel: the stored label row of profile n is rewritten. Each maximal sequence of nonzero stored
   labels takes the translated label of its rightmost member. Every stored label is then live.
3. Losers are freed.
4. Close: every allocated label that was not seen in profile n is closed in increasing label order.
   Its record is sent and its label freed once the record's last beat is accepted.

If ``rec_ready`` holds up a record past the start of the next point window, the labels still waiting
to close stay allocated and are closed in a later idle window; the point path never waits. Steps 1 to 3
take at most 4 (C - 1) + 2 x 256 + 8, about 1,030 cycles at C = 128, and step 4 at most 7 C = 896 cycles
with ``rec_ready`` high, against an idle window of at least 14,300 cycles at full rate.

Feature entry and record
------------------------

Each label has a reference column and profile (xr, yr), set when it is handed out. Sums are taken
relative to it: x' = x - xr, y' = y - yr (y is the profile number, and y - yr is taken modulo 2^16 as a
signed number). A run in profile y from column xs to xe with n points, heights h and colours (r, g, b)
adds:

.. table:: Feature fields (320-bit entry)

   ======== ====== ======== ======================================= ==============================
   field    bits   signed   sum over the object's points             saturates beyond
   ======== ====== ======== ======================================= ==============================
   ymin     16     no       first profile with a point              never
   ymax     16     no       last profile with a point               never
   xmin     11     no       leftmost column                         never
   xmax     11     no       rightmost column                        never
   area     18     no       1                                       262,143 points
   volume   28     no       floor(h / 64)                           2^28 - 1
   sx       28     yes      x'                                      +-2^27
   sy       28     yes      y'                                      +-2^27
   sxx      32     no       x'^2                                    2^32 - 1
   syy      32     no       y'^2                                    2^32 - 1
   sxy      32     yes      x' y'                                   +-2^31
   red      22     no       floor(r / 16)                           2^22 - 1
   green    22     no       floor(g / 16)                           2^22 - 1
   blue     22     no       floor(b / 16)                           2^22 - 1
   sat      1      no       set when any sum saturated              
   ======== ====== ======== ======================================= ==============================

The first and last profile are told apart modulo 2^16 as y' is, so the bounds stay right where an
object spans the wrap of the profile number. An object of 32,768 profiles or more has no defined y
bounds.

Every sum is exact until it would leave its range, where it is clamped and ``sat`` is set. An object
of at most 262,143 points never saturates area or volume, nor the first moments while its points lie
within 511 columns and 511 profiles of its reference. The colour sums hold 66,576 points of any colour.
A rectangle 256 columns wide, whose reference is its first point, keeps every second moment up to 363
profiles.

A run's sums are kept relative to its first column (n, sum of x - xs, sum of (x - xs)^2, volume and
colour), and rebased to the label's reference at the run's end with dx = xs - xr and dy = y - yr:
sx += Sx + dx n, sy += dy n, sxx += Sxx + 2 dx Sx + dx^2 n, syy += dy^2 n, sxy += dy (Sx + dx n).
The first run of a label writes its entry fresh. A merge combines a loser entry (reference (xl, yl))
into its representative (reference (xs, ys)) with dx = xl - xs and dy = yl - ys by the same rules
(sxx += sxx_l + 2 dx sx_l + dx^2 area_l, sxy += sxy_l + dx sy_l + dy sx_l + dx dy area_l), takes the
earlier ymin and the later ymax, the minimum of xmin and the maximum of xmax, and ORs ``sat``. A loser with no entry yet adds nothing; a
representative with no entry takes the loser's entry and reference.

A record is six 64-bit beats, ``rec_last`` on beat 5:

.. table:: Record beats

   ====== ====================================================================
   beat   bits
   ====== ====================================================================
   0      [7:0] label, [23:8] ymin, [39:24] ymax, [50:40] xmin, [61:51] xmax,
          [62] sat, [63] 0
   1 - 5  the 320-bit vector F, beat k carries F[64k - 1 : 64(k - 1)]
   ====== ====================================================================

F is, from bit 0: xr (11), yr (16), area (18), volume (28), sx (28), sy (28), sxx (32), syy (32),
sxy (32), red (22), green (22), blue (22), and zeros up to bit 319. The object's centroid is
(xr + sx / area, yr + sy / area).

Resets
------

``rst_core_n`` and ``presetn`` are asynchronous inputs, active low, each at least three cycles of its
own clock. Each passes through a two-stage synchronizer of plain flip-flops in its own domain, so both
edges are synchronized, and only that output drives the domain's synchronous resets and clock-gate
enables. Counting the first rising edge of the domain's clock at which the synchronizer sees the
new pin level as edge 1, the domain's flip-flops are reset at every edge from edge 3 after the pin
falls to edge 2 after it rises, and inputs are first taken at edge 3 after the pin rises (for example,
a ``pix_sop`` or an APB setup phase set up before that edge). A port ignores its inputs while the logic
behind it is in reset.

A core reset alone clears all core state: profiles in flight are dropped, ``pt_valid`` and
``rec_valid`` fall within three cycles of the pin, every label is freed, the previous row reads as 0 for
the first profile after the reset, the configuration and status return to their reset values and the
profile count restarts at 0. The calibration table and colour lines keep their contents.

APB accesses to core registers and tables end with ``apb_pslverr`` while the core is in reset, and an
access that ends with ``apb_pslverr`` never takes effect, however short the core reset. The one exception is
a calibration command whose entry the core had already written when the reset reached it, as described
below. Counting from clk_core edge 3 after ``rst_core_n`` falls, the first pclk edge after it is pclk edge
A1, the next A2, and so on. The core keeps showing the reset until the first clk_core edge that is at or
after each of these:

- clk_core edge 3 after ``rst_core_n`` rises,
- clk_core edge 4 after pclk edge A2, because the core waits until pclk has seen the reset,
- where a request was up at pclk edge A2 or raised before it, clk_core edge 3 after the pclk edge that
  dropped it. The pclk side drops its request at the edge at which ``apb_pready`` rises.

Counting the first pclk edge after that clk_core edge as pclk edge 1, an access whose setup phase is
sampled at pclk edge 3 or later is served normally, and one sampled at pclk edge 2 ends with
``apb_pslverr``. With clk_core at 770, 800, 900 or 1,000 MHz and pclk at 100 MHz, four clk_core cycles are
shorter than a pclk cycle, so clk_core edge 4 after A2 always comes before A3. The first access served
normally is then the one sampled at A5, or at A6 where the reset cut short an access whose request was up
at A2, and never one sampled before the third or fourth pclk edge after ``rst_core_n`` rises. An access
sampled at A1 or A2 raises its request. Its ``apb_pready`` and ``apb_pslverr`` rise at A3, so it ends at
A4, as does an access in flight that the reset ends with ``apb_pslverr``. Once ``rst_core_n`` stays low
for two pclk cycles plus one clk_core cycle, the rise alone decides. The core side keeps showing the reset
until the pclk side has ended an access that the reset cut short, so an access whose setup phase follows
that one with no idle pclk cycle also ends with ``apb_pslverr``.

Between two core resets ``rst_core_n`` must stay high for at least six pclk cycles. Otherwise the
acknowledgement of the earlier reset can still be up in clk_core when the next one ends, and release it
before pclk has seen it.

The pclk side can raise a request at the very edge at which its own view of the reset rises. Both levels
cross into clk_core through synchronizers of their own, so the acknowledgement passes three stages and the
request two, which keeps the acknowledgement from arriving first while the two crossings differ by less than
a clk_core period. The flow checks on each routed layout of the fixed function that they differ by less
than half its clk_core period, and on the 800 MHz round by less than 625 ps.

A core access in flight when ``rst_core_n`` falls ends as follows, with edge 3 counted from the fall:

- A calibration command still waiting for a point window at edge 3 is dropped. The table is unchanged
  and the access ends with ``apb_pslverr``. A command that waits for the point window of a profile is
  written into the table at the clk_core edge that ends cycle t0 + 2059 of that profile, after the
  window's last table read. If edge 3 is that edge or a later one, the entry is written, and the access
  ends normally only where its acknowledge reached pclk before the reset did.
- A register access ends normally if pclk has sampled the core's acknowledge before edge 3, and a read
  then returns the value from before the reset. Otherwise the access ends with ``apb_pslverr`` and
  reads 0. With clk_core at 770, 800, 900 or 1,000 MHz and pclk at 100 MHz, the access ends normally
  exactly when edge 3 comes after the first pclk edge (the second, for an access set up directly after
  another core access) that follows the one that samples its setup phase. A write that ends normally took
  effect before the reset, which then returns the register to its reset value.
- An access that ends with ``apb_pslverr`` has changed nothing but a table entry written as above. A
  retry of such a command writes the same entry again once software has set ``CAL_INDEX`` and the entry
  registers again, which the reset cleared.

The base database keeps the crossing of RTL freeze (commit ``4fc72ab`` with ``af857ea``), in which the core
stops showing the reset at clk_core edge 3 after ``rst_core_n`` rises once no request is up, without waiting
for pclk. After a core reset shorter than two pclk cycles plus three clk_core cycles an access whose request
reaches the core just as it leaves reset can then be performed although the pclk side has seen the reset
and ends it with ``apb_pslverr``, and the first access served normally is the one sampled at pclk edge 3
counted from clk_core edge 3 after the rise. The fixed RTL of the hand-off databases keeps the rules above.

An APB reset alone leaves the core running on its last configuration. An access that the core had
taken but not performed when ``presetn`` fell may or may not take effect. After ``presetn`` rises the
APB side waits until the core side shows no access pending (a busy level synchronized into pclk),
holding ``apb_pready`` low meanwhile, so that an old acknowledge can never end a new access.

Clocks, test and power
----------------------

.. table:: Clocks

   ========== ========= ============================================ ===========================
   clock      port      period                                        domain
   ========== ========= ============================================ ===========================
   clk_core   clk_core  1.2987 ns (770 MHz base), 1.25 ns (800 MHz),  all datapaths
                        1.1111 ns (900 MHz speed grade),
                        1.0 ns (1 GHz speed grade)
   pclk       pclk      10 ns                                         APB slave, asynchronous
   ========== ========= ============================================ ===========================

Modes are ``func`` and ``shift``. In shift both clocks run at 10 ns and ``scan_en`` is held at 1. Every
flip-flop but the synchronizers and the unused spares is a scan flip-flop with a synchronous reset or none. Scan chains stay
within one clock domain: chains 0 to 6 are clk_core's and chain 7 is pclk's. Clock gates are the kit's
ICG with the test enable on ``scan_en``; each domain's synchronized reset is ORed into every clock-gate
enable of that domain, because a synchronous reset behind a closed gate would never act.

Memories
--------

.. table:: Memories (21 macros)

   ==================== ================== ======= =========================================
   use                  macro              count   access
   ==================== ================== ======= =========================================
   peak state           fakeram_256x64     8       lane k, beat parity; read, write 3 later
   result buffer        fakeram_256x64     4       one bank a lane, two peaks a word
   calibration          fakeram7_2048x39   2       one 78-bit entry a column
   colour line          fakeram7_2048x39   2       ping-pong, one line a profile
   label rows           fakeram_256x64     2       ping-pong by profile, eight labels a word
   merge queue          fakeregfile_64x64  1       four pairs a word by write mask
   feature table        fakeram7_256x256   1       with the next, one 320-bit entry a label
   feature table        fakeram_256x64     1       
   ==================== ================== ======= =========================================

The kit's macros have typical timing views only, so their timing is derated by 10% and every figure that
rests on them is an estimate.

Floorplan and outline
---------------------

The outline is fixed at RTL freeze (commit 4fc72ab) from the synthesized area of the frozen RTL. Standard cells take
9,251 um2, the 21 macros 27,109 um2, and the well taps (one every 25 um along each row and two at the
row ends) about 300 um2. At 53% utilization the core needs about 69,100 um2, which at 1.2 to 1 and on
whole rows and sites gives a core of 288.31 x 239.76 um. With a margin of 2.16 um on every side the die
is 292.63 x 244.08 um (71,425 um2), and utilization at the floorplan is 53.1%.

.. table:: Floorplan regions

   ================= ===============================================================================
   region            content
   ================= ===============================================================================
   west third        the eight state banks as stacks at the north-west and south-west, each lane's
                     banks facing a shared pin channel; pixel input and the four lanes between them
   west-centre       the four result banks as two stacks of two; the column reader and divider
   centre            the calibration and colour macros (2048x39) as two facing pairs flush with the
                     north edge; a 73 um corridor below them for the point path, cubic correction,
                     colour select and the APB unit above the south pins
   east              the 256x256 feature macro in the north-east corner, the 256x64 feature half,
                     the two label rows and the merge queue by the labeling logic, and the point and
                     record output registers at the east pins
   ================= ===============================================================================

Inputs are on the west edge, outputs and ``rec_ready`` on the east edge, and APB, ``pclk``,
``presetn`` and scan on the south edge. Macros keep R0, MY, MX or R180 so that their M4 pins stay on a
vertical edge and face a logic channel. Signal wires use M2 to M7, and M1 only reaches the cells' pins,
because the library's abstract does not show the contacts under those pins. The grid has M1 and M2 rails,
M5 and M6 straps, and M7 to M9 straps with M8 and M9 as the top grid, fed from bumps at a 50 um pitch on
each rail.

Spare cells
-----------

The layout carries spare cells so that a late fix can be made in the metal layers alone. They are placed in
clusters of 18 cells each, after global placement, and every cluster holds the same mix. The mix follows what
small fixes need: inverting or buffering a signal, gating it with another, a two-input mux, a hold delay,
and a synchronized or retimed bit. Synthesis builds most of the logic from non-inverting AND-OR and OR-AND
cells (AO32 alone about 11,000 times, then OR2, OA22 and AND2), but a fix of a few gates is made more easily
from inverting two-level cells, which give any of those functions with an inverter, so the mix carries
those.

.. table:: Mix of one cluster

   ============ ===== ==================================================================================
   cell         count use
   ============ ===== ==================================================================================
   INVx2        2     inversion, one stage of a hold or slew fix
   BUFx2        1     buffering, hold delay
   NAND2x1      2     two-input gating, with an inverter AND2
   NOR2x1       2     two-input gating, with an inverter OR2
   AOI21x1      1     AND-OR with inversion
   OAI21x1      1     OR-AND with inversion
   AOI22x1      1     two AND terms ORed, inverted
   OAI22x1      1     two OR terms ANDed, inverted
   AO22x1       1     with one inverter for the select, the two-input mux, which the library lacks
   XOR2x1       1     comparison, parity, toggling; with an inverter XNOR2
   DFFHQNx1     2     synchronizer stages, which stay off the scan chains
   SDFHx1       1     a scan flip-flop for any other state
   TIELOx1      2     hold the cluster's inputs low
   ============ ===== ==================================================================================

All spares are LVT, like the flip-flops and the clock buffers. A cluster's 39 inputs are tied low through its own two tie cells, 20 and 19 inputs
each, and every output stays open. The library gives the tie cell no capacitance limit, and a cluster's
tie nets are a few microns long. The gates and the tie cells are dont_touch, so that repair neither sizes
nor removes them. The flip-flops are not, because the clock tree builder stops at a dont_touch flip-flop.

Clusters are found by query on the globally placed design, with no coordinates written into the scripts:

- The core is cut into square bins of 42 um, and every bin with at least 150 logic cells gets a cluster at
  the centroid of its logic, so that a fix finds a cluster about as far away as its own logic spreads.
- The risks of the requirements get clusters of their own, at the centroids of their registers: two for
  the label decision loop and its equivalence writes (``u_label``), two for the feature table's record
  combine (the ``u_feature`` pipeline stages and entry registers), one for each lane's state-bank
  read-modify-write (``g_lane[k].u_peak_lane``) and two for the APB unit and register block (``u_apb``).
  A group of two is split by k-means, so that registers in two places get a cluster each.
- Logic and pins (where the port buffers will stand) that are still more than 33 um from a cluster center
  get a cluster at the centroid of the logic within 16.5 um of the farthest one, until all are within
  33 um.
- A center in a narrow channel beside a memory has room for the gates but not always for the flops, so a
  center within 10 um of a memory, or with a register within 12 um, moves to the nearest register.

On the frozen RTL this gives 53 clusters (34 by bin, 10 over risks, 9 for reach) and 954 cells, 1.4% of the
67,549 logic cells at global placement and about 1.2% of the standard cells of the routed base. The routed
base must have every logic cell within 35 um of a cluster center and every spare within 15 um of its
cluster's planned center. The flow's floorplan and scan check counts the spares of each cluster on the
final layout, checks the clusters of each risk group against the settings, that every input of an unused
spare is tied by its own cluster and every output is open, that a used spare drives a load and a used scan
flop is on a chain, and measures the farthest logic cell again. It fails when a cluster is missing or
short, as it did on an altered copy with one cluster short of a cell and another removed.

Spare flip-flops hold their clock pin, data input and, for the scan flop, scan input and scan enable on the
cluster's tie-low net, so they never change state and the clock tree does not see them. A fix clocks a spare
flip-flop from the leaf net that clocks the registers it works with, which adds one sink to that leaf
buffer. A synchronizer stage takes a leaf that no clock gate controls, such as the leaf of the synchronizer
beside it. A DFFHQNx1 spare may only serve as a synchronizer stage, since this specification keeps
synchronizers off the chains. A used SDFHx1 spare joins the nearest chain of its domain in metal: the link
from one chain flop's QN to the next one's SI is cut and routed through the spare's SI and QN, and its scan
enable moves to the ``scan_en`` net. The chain then grows by one flop and one inversion, which the test
program's chain description must follow; the scan shift check traces chains from the netlist. Unused spares
stay off the chains, and the shift check names any spare scan flop that is clocked but on no chain.

Speed grade at 900 MHz
----------------------

The 900 MHz grade is the fixed base (the frozen RTL with the reset fix and the mend of the y bounds)
implemented again from synthesis with clk_core at 1.1111 ns. It keeps the function, the cycle counts and the outline:
L stays 22 cycles, a profile takes 16,384 cycles, so the grade runs 54,932 profiles/s, and the die, every
pin's edge, layer and place, and the spare-cell rules are the base's. pclk, the shift mode at 10 ns, the
port budgets as shares of the period, the uncertainties and the 5% derate stay as in the base.

We take the budget of a register-to-register path at the slow corner (SS, 0.63 V, 100 C) from the base's
layout and the grade's first placement.

.. table:: Cycle budget of a register-to-register path at SS (ps)

   ======================================================== ========== ==========
   item                                                     770 MHz    900 MHz
   ======================================================== ========== ==========
   period                                                   1298.7     1111.1
   setup uncertainty                                        38         38
   skew bound of the tree (``-max_skew``)                   30         30
   derate on the clock paths below their common point       15         15
   clock to QN of a scan flip-flop (SDFHx1, derated)        75         75
   setup of a scan flip-flop                                33         33
   left for logic and wires (derated by 5%)                 1108       920
   ======================================================== ========== ==========

The divergent part of the two clock paths is taken as 150 ps of the tree's 350 ps latency, derated 5% late
and 5% early. A path into a memory pays the memory's setup of 50 ps in place of the flip-flop's, and a path
out of one starts up to 250 ps after the clock (218 to 227 ps clock to output, derated 10%), which leaves
about 745 ps.

.. table:: Port budgets at 1.1111 ns, counted from the mean clock arrival at the registers (ps)

   ================================ ======= ============== ===========================================
   ports                            share   external       left inside, after the 38 ps uncertainty
   ================================ ======= ============== ===========================================
   ``pix_``, ``col_`` inputs        45%     500            573 to the first register's setup
   ``pt_``, ``rec_`` outputs        50%     556            518 from the clock edge to the pin
   ``rec_ready`` input              50%     556            518
   ``apb_`` (pclk)                  40%     4,000          5,962
   ``scan_`` in func mode           40%     444            629
   ================================ ======= ============== ===========================================

The routed fixed base misses 1.1111 ns by up to 141.5 ps, about 13% of the logic of its longest paths.
It reaches its 1.2987 ns with synthesis choosing mostly RVT cells (69% of the synthesized cells, SLVT 2%),
so the threshold voltage is the first resource: LVT is free in the grade and SLVT is allowed up to 32% of
the instances. Synthesis runs at 1.1111 ns with every threshold offered, and the repairs after placement, after
the tree and at global routing work at the grade's period, as in the base's flow.

The routed fixed base, timed at 1.1111 ns with its own extraction and the tree's latencies, gives the paths
to be won back. The same groups on the grade's first placement show where synthesis and repair at the
grade's period take them, and the last column gives the released grade's routed layout with its own
extraction (run record "900 MHz speed grade").

.. table:: Worst setup slack by group of endpoints at SS, 1.1111 ns (ps)

   ================================== ============ ============ ============ ==========
   endpoints                          fixed base,  first grade, first grade, released
                                      routed       global       detailed     grade,
                                                   placement    placement    routed
   ================================== ============ ============ ============ ==========
   state banks, ``wd_in``             -141.5       +138.6       +264.6       +57.3
   ``u_feature`` pipeline stages      -140.5       -235.5       +50.4        +46.4
   other registers (``D``)            -113.0       +70.0        +58.8        +75.4
   peak lanes                         -104.8       +124.5       +109.7       +87.3
   ``u_centroid``                     -102.3       +2.3         +94.9        +89.3
   ``u_label``                        -69.9        +15.0        +70.7        +78.3
   ``u_feature`` entries and flags    -50.7        +68.9        +52.7        +65.7
   ``u_calib``                        -43.8        +112.2       +159.8       +147.8
   ``rec_`` ports                     -9.6         +138.9       +152.2       +76.5
   ``scan_out`` (func mode)           +121.5       not buffered +180.9       +193.3
   ``pt_`` ports                      +191.9       +243.2       +156.9       +145.0
   ================================== ============ ============ ============ ==========

The placements are timed with an ideal clock and the routed layouts with the tree. With the port budgets
counted from the ideal clock edge while the registers see the tree's latency, the fixed base's ports read
about 300 ps worse (``scan_out`` -176.9, ``pt_height`` -106.5, ``rec_valid`` -77.6); the constraints count
them from the mean arrival once the tree stands, and then they meet.

How each unit meets the budget:

- Peak search lanes. The state banks' read-modify-write is the base's worst group at 1.1111 ns. Synthesis at
  the grade's period and LVT cells on the path bring the logic before ``wd_in`` within the budget of a
  memory write. The banks keep their places, facing their lane's pin channel.
- Centroid and calibration. The divider's remainder steps and the cubic correction keep their stages of
  the data-flow table and meet with faster cells alone.
- Feature pipeline. The moment products and sums (``stage5_*_part``, ``stage3_a*``) are adder trees of
  about 27 cells from a register to the next. They meet once repair gives their carry cells LVT and SLVT,
  so no stage is added, which keeps the record timing and L.
- Labeling. The decision loop is one cycle by design (one label decision per cycle with no stall), so it
  cannot be pipelined. Its logic meets with faster cells alone.
- Output registers and ports. ``pt_`` and ``rec_`` leave from registers beside the east pins through the
  port buffers. ``scan_out`` in func mode is driven by the last flip-flop of each chain through its port
  buffer.
- Clock tree. The base's tree settings serve, with the memory clock pins on leaf buffers beside the
  registers that talk to them. The crossing rule of the fix is measured again on the grade's layout: the two
  crossings into clk_core must differ by less than half the grade's period (556 ps) at both corners, and the
  crossing bench runs at 1.1111 ns with a skew of one period less the 200 ps window.
- Floorplan, grid and macros. The grade takes the base's die and pins from the base's floorplan and fails
  if any pin differs; with the same core the macro places and the grid come out as the base's. The grade's
  cells take 57% of the core after routing, as the base's do.
- Spare cells. The grade carries clusters by the same stage and check. Its repair at 1.1111 ns buffers long
  nets across rows that held no logic at global placement, so the grade's settings count those free rows as
  logic for the reach (a point every 4 um), and a center that must move for room goes only to a register or
  free point with 4 um of room beside every memory halo. The first routed grade, without these settings, had
  a buffer 44.0 um from the nearest cluster and a cluster whose flops stood 26 um from its center (design
  review G1).

No RTL change is needed, since no stage misses at the first placement after repair. Should a later path
report show a stage whose logic misses the period at SLVT, that stage would be retimed by a patch on the
grade's copy of the RTL, named with its report, keeping L, the cycle count and every output; the fixed base
and the 800 MHz round keep the fixed RTL.

Speed grade at 1 GHz
--------------------

The 1 GHz grade is the top speed bin, for the fastest belts. It is the fixed block (the frozen RTL with the
reset fix and the mend of the y bounds) implemented again from synthesis with clk_core at 1.0 ns, on the base's die, core and pins, as the
900 MHz grade is. Function, cycle counts and ports are the fixed block's: open-object capacity 128, the 21
macros at full size, L = 22 constant and one label decision a cycle with no stall. A profile takes 16,384
cycles, so the grade runs 61,035 profiles/s. pclk at 10 ns, the shift mode at 10 ns, the port budgets as
shares of the period, the 38 ps setup and 8 ps hold uncertainty, the 5% derate and the 10% derate on the
memories' typical views are the base's. SLVT may take up to 32% of the instances and LVT is free. The grade is
built by the 900 MHz grade's make rules with its own period, constraints patch and settings file
(``flow/grade_1000.tcl``, which sources the 900 MHz grade's settings).

Budgets at 1 ns
~~~~~~~~~~~~~~~

The budget of a register-to-register path at SS (0.63 V, 100 C) keeps the items of the 900 MHz grade's table.
The tree plan below changes where the memory clocks hang, not the builder's skew bound, so the items stay.

.. table:: Cycle budget of a register-to-register path at SS (ps)

   ======================================================== ========== ========== ==========
   item                                                     770 MHz    900 MHz    1 GHz
   ======================================================== ========== ========== ==========
   period                                                   1298.7     1111.1     1000.0
   setup uncertainty                                        38         38         38
   skew bound of the tree (``-max_skew``)                   30         30         30
   derate on the clock paths below their common point       15         15         15
   clock to QN of a scan flip-flop (SDFHx1, derated)        75         75         75
   setup of a scan flip-flop                                33         33         33
   left for logic and wires (derated by 5%)                 1108       920        809
   ======================================================== ========== ========== ==========

A path into a memory pays the memory's setup of 50 ps in place of the flip-flop's. A path out of a memory
starts up to 250 ps after the clock (218 to 227 ps clock to output at the typical view, derated 10%), which
leaves about 634 ps for the logic from a memory read to a register at 1 ns, against 745 ps at 900 MHz. Neither
figure counts the memories' own clock arrival, which the tree plan below moves.

.. table:: Port budgets at 1.0 ns, counted from the mean clock arrival at the registers (ps)

   ================================ ======= ============== ===========================================
   ports                            share   external       left inside, after the 38 ps uncertainty
   ================================ ======= ============== ===========================================
   ``pix_``, ``col_`` inputs        45%     450            512 to the first register's setup
   ``pt_``, ``rec_`` outputs        50%     500            462 from the clock edge to the pin
   ``rec_ready`` input              50%     500            462
   ``apb_`` (pclk)                  40%     4,000          5,962
   ``scan_`` in func mode           40%     400            562
   ================================ ======= ============== ===========================================

The sign-off holds every register on a port path within 5% of the period of the mean arrival at every
corner, which is 50 ps at 1 ns, against 55.6 ps at 900 MHz and 62.5 ps at 1.25 ns. The budgets count from
the mean, so a port register that the tree clocks late needs hold delay on its input path and loses setup on
its output path by the same amount.

Paths at 1 ns
~~~~~~~~~~~~~

The routed 900 MHz grade of release 1.4, timed at 1 ns with its own extraction and the tree's latencies,
misses by 64.7 ps, with seven groups short. The trial of the 1 GHz grade then ran the 900 MHz grade's scripts
unchanged at 1 ns, from synthesis through routing (run record "1 GHz speed grade"), and the last column is the
grade as signed off, the third layout of the tree plan below. Placements are timed with an ideal clock, routed
layouts with the tree.

.. table:: Worst setup slack by group of endpoints at SS, 1.0 ns (ps)

   ================================== ============ ============ ============ ============ ============
   endpoints                          900 MHz      trial,       trial,       trial,       grade,
                                      grade,       global       detailed     routed       routed
                                      routed       placement    placement
   ================================== ============ ============ ============ ============ ============
   ``u_feature`` pipeline stages      -64.7        -313.0       +40.2        +40.2        +32.6
   state banks, ``wd_in``             -53.8        +144.8       +138.4       +80.0        +89.3
   ``u_feature`` entries and flags    -45.4        +26.6        +79.0        +52.8        +68.2
   ``u_label``                        -32.8        +3.3         +56.6        +51.8        +63.9
   other registers (``D``)            -32.8        +28.9        +58.3        +17.9        +22.3
   peak lanes                         -23.8        +91.2        +114.9       +81.0        +81.5
   ``u_centroid``                     -21.8        +52.3        +52.6        +33.6        +124.0
   ``u_calib``                        +36.7        +91.0        +88.8        +68.3        +110.8
   ``rec_`` ports                     +21.0        +94.2        +133.5       +22.6        +32.7
   ``pt_`` ports                      +89.5        +194.6       +152.2       +183.5       +197.2
   ``scan_out`` (func mode)           +126.6       not buffered +167.4       +184.1       +189.0
   ================================== ============ ============ ============ ============ ============

The groups that the plan names lie as follows:

- Label loop. The decision stays one cycle. On the routed 900 MHz grade at 1 ns the loop among its own
  registers has +37.2 ps (the redirect update) and the translation into ``window_right`` -32.8 ps, of which
  68.6 ps is skew against the path: ``u_label.state`` is clocked at 375.7 ps and ``window_right`` at
  307.1 ps. Synthesized and repaired at 1 ns, the trial's loop has +105.6 ps, the decided label +149.0 ps
  and ``window_right`` +51.8 ps (``make g1000-label-loop``), and the grade's +112.9, +221.6 and +63.9 ps.
  Its logic meets with faster cells, so it is not restructured.
- Redirect update. On a merge, each of the 128 redirect entries compares itself with the loser and takes the
  survivor in the same cycle. It is the loop's worst path, +105.6 ps in the trial.
- Feature stage 5. The moment products and sums are carry chains of about 27 cells. They read -313.0 ps at
  global placement, before repair, and +40.2 ps after repair gives their carry cells LVT and SLVT. No stage
  is added, so the feature table's read-modify-write order and the record timing stay as they are.
- State banks' read-modify-write. The write data into ``wd_in`` has +80.0 ps on the routed trial; the read
  side starts at the memory's derated 250 ps and the banks face their lane's pin channel, so their places
  stay.
- Centroid remainder. The divider's remainder steps keep their stages and have +33.6 ps.
- Ports. The worst path of the routed trial is an input: ``pix_valid`` into ``u_pixel_in.beat_data[22]``
  with +17.9 ps. That register is the port register with the latest clock (36.9 ps after the mean at SS), so
  its input path carries hold buffers for the zero minimum input delay and pays them in setup. The outputs
  ``rec_`` have +22.6 ps. Both follow the tree's port skew, which the tree plan addresses; in the grade they
  have +22.3 and +32.7 ps.

No path report shows a stage that misses the period after repair, so there is no RTL change: L stays 22,
the bench is the fixed contract's bench (see "Bench" below for its watchdog), and no multicycle path is
added.

Thresholds
~~~~~~~~~~

Synthesis at 1 ns with every threshold offered gives 64,524 cells (15,087 registers, 36,078 um2), of which
2,456 are SLVT (3.8%), against 2,258 (3.5%) at 1.1111 ns. Repair after placement, after the tree and at
global routing swaps thresholds by slack at the grade's period. The routed trial has 4.4% SLVT of 80,960
standard cells, and the grade as built 4.9% of 86,069, far below the 32% cap (we had expected under 6%). The
flip-flops stay in LVT as in every level, since a faster flip-flop would buy about 15 ps on every path at the
cost of the leakage of 15,000 cells, and no group needs it. The path-group report gives the flavours of each
group's worst path: on the routed grade of release 1.5 the label group's worst path has 16 SLVT cells of 21, the feature
entries' 18 of 24, and the state banks' write data 1 of 19.

Bench
~~~~~

The grade's bench is the fixed contract's bench. Its reset sweep runs after the stimulus for a time that pclk
sets, more than 60 us, and the locked bench's watchdog allowed 60,000 clk_core cycles after the stimulus, which
is 60 us at 1 ns: the first whole sign-off of the grade failed ``reset_core`` on the watchdog alone, inside the
sweep's second run, with no error of the design. The fixed bench now allows the sweep its planned length at
any period, up to 300 ns a write, and ``make fix-bench-hang`` shows the watchdog still ending a run whose sweep
write never comes.

Clock tree
~~~~~~~~~~

The tree is planned against the port-skew bound of 50 ps. The tree builder's own tree is balanced: 16.3 ps
over the registers at this grade's tree stage, and 17.3 and 17.6 ps in the compact and dense derivatives with
the memory buffers taken off. What moved the registers in the trial, and in the dense derivative
(run record "Dense derivative", clock and port skew), is the memory latency step after it: each memory clock
buffer starts on the feed of a leaf of the memory's neighbours and moves up one level at a time while the
memory reads 20 ps late on the placement estimate. That estimate prices the long single-sink memory clock wires
up to 190 ps slower than the extraction after routing, so the buffers climb onto trunk nets. In the trial seven
of them hung on the north-west trunk (``clkbuf_3_1__f_clk_core``, ten loads on 321 um of wire), and the pixel
input registers beside the clk_core pin, seven buffers down that trunk, came out 37.0 ps after the mean at
sign-off, the port skew of the trial, and the hold buffers that cost the trial's worst setup path.

The grade therefore leaves every memory clock buffer where the tree script first hangs it, on the leaf of the
registers that talk to it, or on the nearest free leaf where those sit behind a clock gate (two state banks of
lane 0, fed 87 and 134 um away), with ``memory_latency_passes`` 0 in the grade's settings. The memories then
come out after the registers, by 9 to 52 ps on the routed layout. The hold repair after the tree reads them
14 to 135 ps late on the placement estimate and pays with about 4,000 more hold buffers than the trial (14,403
in all against about 10,300), most of them on memory inputs. Paths into the memories keep 89 ps or more of setup
at SS by the flow's timer (104.9 ps by the sign-off's), and their hold at FF is the grade's thinnest, +9.2 ps
into a colour bank's write data at sign-off. A step that fed late port-register leaves from higher up the tree, judged on
the same placement estimate, was tried and dropped (run record "1 GHz speed grade", second layout). The
builder's settings (the base's buffers in LVT, ``-max_skew 30``, clusters of 24 within 40 um) stay, because the
builder's own skew is not what limits the grade.

.. table:: clk_core tree at SS, flow's extraction (ps)

   ============================ ============ ============
   figure                       trial        grade
   ============================ ============ ============
   register arrival, mean       326.4        316.0
   register spread              49.0         24.6
   memory clock pins            238 to 334   325 to 368
   port registers, about mean   -9.8 / +35.6 -12.1 / +8.8
   ============================ ============ ============

Power, drop and area
~~~~~~~~~~~~~~~~~~~~

The memories' power follows the clock, so the grade's power at TT is expected about 11% above the 900 MHz
grade's 118.1 mW, near 131 mW, and the static drop in the same proportion above its 1.84%, near 2.04%, within
the 3% limit with the base's grid and bumps. The die, core, pins, rows, grid and macro places are the base's. No
memory moves: the banks face their lanes' pin channels and the label, merge and feature memories stand where
their data flow ends, and no path report at 1 ns points at a memory's place. The spare clusters follow the
900 MHz grade's rules.

Compact derivative
------------------

The compact derivative is the fixed base (the frozen RTL with the reset fix and the mend of the y bounds)
implemented again from synthesis with clk_core at 1.25 ns on a die of its own, about a quarter smaller than the
base's. The SoC carries four OMUs, so the area counts four times. The derivative keeps the function, the ports and
their names, all 21 macros at full size, the cycle counts (L = 22, 16,384 cycles a profile, so 48,828 profiles/s)
and every rule of the base but the outline and the macro and pin places. pclk, the shift mode at 10 ns, the port
budgets as shares of the period, the uncertainties, the 5% derate and the 10% derate on the memories stay as in
the base. SLVT stays below 32% of the instances, and the die must not exceed 55,000 um2.

Outline
~~~~~~~

The outline follows the rule of "Floorplan and outline" at 70% in place of 53%. Synthesis at 1.25 ns gives
63,219 cells (15,087 registers); the floorplan reads 9,271.1 um2 of standard cells from that netlist and
27,108.6 um2 of macros. With the same guess of the taps (one every 25 um along each row and two at the row ends,
272 um2) the core needs 52,360 um2, which at 1.2 to 1 on whole rows and sites gives a core of 250.67 x 209.52 um.
With the base's 2.16 um margin the die is 254.99 x 213.84 um (54,527 um2), 23.7% below the base's 71,425 um2 and
under the limit of 55,000 um2. Utilization at the floorplan is 69.65%: the height rounded up to whole rows
(209.52 um for 208.88) costs 0.21 points, and the taps that are actually inserted (906 taps and 5,992 row-end
cells, 201 um2) are fewer than the guess, which costs 0.14. The floorplan and scan check fails the derivative
when that figure lies more than half a point below 70%, that is below 69.5%. Read as half a percent of 70%,
the floor would be 69.65%, which the outline also meets.

Macros
~~~~~~

The base's column arrangement does not fit. Every 2048x39 memory is 166.6 um tall, which leaves 42.9 um under it
in a core 209.52 um tall, less than a 256x64 memory (42 um) with its halos, so no memory can stand above or below
the calibration and colour memories, and every column costs its full width. The base's columns take 233.3 um of
memory widths and need 40 um of logic channels besides, more than the 250.67 um of core width. The derivative
narrows the columns and puts the memories along the edges, with their pins facing the logic:

.. table:: Floorplan regions of the derivative (widths in um)

   ==================== ======= ===========================================================================
   region               width   content
   ==================== ======= ===========================================================================
   peak search block    65.28   four lane rows, lanes 0 and 1 flush with the north edge and lanes 2 and 3
                                with the south edge; in each row the two state banks face the lane's 12.96 um
                                pin channel, and the lane's result bank stands back to back with the second
                                state bank and faces east; the west pins and the pixel input in the 41.3 um
                                gap between the two stacks (37.0 um of rows)
   result channel       11.93   the result banks' and the first colour bank's pins, the column reader and
                                the divider
   memory wall          98.60   flush with the north edge: the first colour bank facing west, the
                                calibration pair facing each other across its own 12.96 um pin channel, and
                                the second colour bank facing east; the two colour banks stand back to back
                                with the calibration pair, one halo apart
   corridor             (42.9)  under the wall along the south edge, from the peak search block to the merge
                                queue: the point path to the label rows, the label decision, the APB unit
                                above the south pins and part of the feature pipeline
   feature channel      11.93   the second colour bank's pins
   feature block        62.93   in the north-east corner: the 256x64 feature half and the 256x256 feature
                                macro facing each other across a 12.96 um pin channel
   east region          74.86   east of the wall, between the label rows and the feature block: the
                                feature pipeline, the record output and the point registers by the east pins
   label rows           46.40   the two label rows facing each other in the south-east corner, and the merge
                                queue back to back with the first of them, facing the label logic in the
                                corridor
   ==================== ======= ===========================================================================

The memory widths come to 226.8 um, which leaves 23.9 um for the result and feature channels, shared equally.
The floorplan stage stops when they would be narrower than 8 um each, or the corridor lower than 30 um. The
data flow runs from the west pins along the south half to the east pins. Pixels and colour pixels are
registered in the gap of the peak search block beside their pins, and the lanes write their result banks. The
column reader, the divider and the cubic correction take the gap's east end and the result channel, and read
the calibration pair through the south mouth of its pin channel and the colour banks through the channels
beside them. The label decision and the APB unit take the corridor, the feature pipeline the corridor's east
end, the east region and the feature block's pin channel, and the record output the east region beside the
east pins.

The standard cells after repair and the tree are expected to take about 12,000 um2 of the 20,400 um2 of rows
outside the halos, about 58% on average against 33% in the base. The logic that needs room sits along
the corridor and in the east region, where the feature pipeline and the label logic hold about half of the
cells. The lane channels keep the base's 8.64 um of rows between two halos. The narrowest logic channels are
the result and feature channels, 11.93 um wide with 7.6 um of rows. The result channel carries the buses of
four result banks and a colour bank, about 650 memory pins along 166 um, and crosses 330 M3 and 248 M5 tracks
of its width upright. The first placements are judged by the density and routing use of each region
(run record "Compact derivative").

Pins
~~~~

Every pin keeps its base edge and layer (M4 on the west and east edges, M5 on the south edge) and its order
along that edge, read from the base's floorplan. The pins of an edge are spread evenly over the free stretch of
their edge, 4 um in from each end, with each centre on a track of its layer:

.. table:: Pins of the derivative

   ======== ======= ==================================== ===============================================
   edge     pins    stretch (um, die coordinates)        between
   ======== ======= ==================================== ===============================================
   west     77      92.4 to 121.4, every 0.377 um        the two stacks of the peak search block
   east     123     50.3 to 121.5, every 0.579 um        the label rows and the feature block
   south    100     73.6 to 189.7, every 1.161 um        the peak search block and the merge queue
   ======== ======= ==================================== ===============================================

Taken to their tracks, neighbouring pins stand at least 0.336, 0.576 and 1.152 um apart on the three edges.
``clk_core`` and ``rst_core_n`` stay on the west edge among the pixel pins, where the base has them. The
floorplan and scan check compares the order along each edge and every pin's layer with the base's floorplan
and fails on any difference.

Grid, clock and spares
~~~~~~~~~~~~~~~~~~~~~~

The grid is the base's, drawn by the same script over the smaller core: M1 and M2 rails, M5 and M6 straps, M7
to M9 with M8 and M9 as the top grid, and the M5 memory grid over every macro. Bumps stand every 50 um on each
rail, 20 a rail, and the sign-off takes their points from the derivative's own grid. The clock tree has its root
at ``clk_core`` in the west pin gap and is built by the base's tree settings, with the memory clock pins on leaf
buffers beside the registers that talk to them; the farthest sinks, in the feature block, lie at least 330 um
of wire from the root. The port paths stay short, since the pixel and colour inputs are
registered beside the west pins, the point and record outputs leave from registers beside the east pins, and
the APB unit sits in the corridor above the south pins. The routing stage reads the port budgets again once the
global routes are estimated, so that they count from the mean clock arrival on those wires as the sign-off's do
on the extracted ones, and its hold repair keeps the base's 15 ps in hand. The scan input paths alone keep
25 ps: ``scan_in[7]`` stands 76 um or more from every flop of the pclk chain, along the die edge, where the
estimate reads the wire about 17 ps slower at FF than the extraction (design review C4; run record "Compact
derivative", "Fourth derivative").

The derivative carries spare clusters by the base's stage, mix and reach rules, found by query on its own
placement: 41 clusters (30 by bin, 10 over the risk units and 1 for reach), 738 cells. Global placement leaves
some registers over the memories, so a center that must move goes only to a register outside every memory and
its halo; without that rule two clusters for reach went over the second colour bank, and legalization put
their cells up to 25 um away (run record "Compact derivative").

Dense derivative
----------------

The dense derivative is the fixed base with open-object capacity C = 192, implemented again from synthesis
with clk_core at 1.25 ns as a drop-in for the compact derivative: the compact derivative's die, core and pins
exactly (positions, layers and sizes). It serves sorters of small products (nuts, grains, pellets), where one
profile holds many more objects than the 128 labels of the base. The function is the fixed base's with
C = 192: labels 1 to 192 are handed out, the 193rd object open at once overflows as "Belt threshold and
labeling" says, and at most 191 merges happen in one profile, so the 256-pair merge queue still never fills.
The idle window's steps 1 to 3 take at most 4 (C - 1) + 2 x 256 + 8 = 1,284 cycles and step 4 at most
7 C = 1,344 cycles, well inside the 14,300 cycles of a full-rate idle window. Everything else is the compact
derivative's: the 21 macros at full size, the ports, L = 22 constant, 16,384 cycles a profile (48,828
profiles/s), the clocks, modes, uncertainties, derates and port budgets, the SLVT cap of 32%, the drop limit
of 3% and the die limit of 54,530 um2, which the compact derivative's outline of 54,527 um2 meets.

Open objects
~~~~~~~~~~~~

The testbench measures the capacity from the ports. Each record's beat 0 gives an object's first and last
profile (ymin, ymax). For each profile n the bench counts the records whose span from ymin to ymax contains n,
comparing only records taken between the same two core resets, because the profile number starts again at 0
after a core reset. It prints the largest count of a run as ``FIGURE open_objects N`` (0 without records).
Objects that are still open when a run ends, or that a core reset drops, have sent no record and are not
counted, and two pieces of one object count once, as the merged object they became. Labels held while a
record waits for ``rec_ready``, and labels that case 3 frees and hands out again, are not seen either. The
figure is therefore a lower bound of the labels held at once, and the capacity and merges runs also read
``OPEN_OBJECTS``, the count of allocated labels, at 192. The records that share a profile with a point window can never
outnumber the distinct nonzero labels on ``pt_label`` in that profile, and the bench counts an error where
they do.

The dense derivative's cases are written by the model at C = 192. The capacity case starts 250 objects in
profile 0. The first 192 get labels 1 to 192, and the points of the other 58 find no free label, leave with
label 0 and count in ``LABEL_OVERFLOW`` (232 points over profiles 0 and 1). The 192 objects
close together at the next empty profile, so that 192 records share profiles 0 and 1 and the run must print
192. Its widening section then keeps all 192 labels in use in every profile, and one of its bridges merges
label 192 away. The merges case adds a profile of 192 single-column teeth over a bar, which makes 191
merges in one profile, the most that C = 192 allows. The label_reuse case makes four labels the surviving
label of a profile's last replay, closes their objects and hands each label out again at once while 184 other
objects stay open, so that the new object's first run must start a fresh entry.

What capacity 192 adds
~~~~~~~~~~~~~~~~~~~~~~

Trial synthesis of the dense sources at 1.25 ns gives 77,800 cells (17,647 registers) and 11,091.7 um2 of
standard cells, against 63,219 cells (15,087 registers) and 9,271.1 um2 for the compact derivative. Cells
are charged to the unit of the first named register that they drive:

.. table:: Synthesized cells by unit at 1.25 ns

   ============== ================= ================= =================== ==========================================
   unit           cells (C = 128)   cells (C = 192)   registers added     what grows
   ============== ================= ================= =================== ==========================================
   labeling       15,947            22,487            768                 redirect map (8 bits a label), allocated,
                                                                          seen, loser and closing flags, the lowest
                                                                          free label's encoder and the four
                                                                          translations of the decision
   feature        29,532            37,428            1,792               reference column and profile and the
                                                                          valid flag of each entry, the entry
                                                                          select of the run and merge writes
   record output  2,225             2,341             0                   the label's select on the close path
   others         15,515            15,544            0                   nothing
   ============== ================= ================= =================== ==========================================

The area grows by 1,820.6 um2 (19.6%), all but 5 um2 of it in the labeling and feature units.

Floorplan
~~~~~~~~~

The die, core, pins, grid, bumps and macro places are the compact derivative's, taken from its floorplan. No
memory moves: the capacity adds registers and logic to the labeling and feature units, whose memories (the
label rows, the merge queue and the two feature macros) already stand where their data flow ends, in the east
half. The utilization at the floorplan follows from the dense netlist in that core, 73.12% against the compact
derivative's 69.65%. It is a figure of this netlist, not a target: the floorplan and scan check holds it within
a quarter point either way, about 0.5% of the standard-cell area, so that a netlist that grows or shrinks by
more is seen. The same check compares every pin's layer, place, shape, direction and use, the die and every
row with the compact derivative's routed layout, and a digest of the released compact derivative's die, rows
and pins is checked on both derivatives' layouts.

The added logic does not stay beside its memories. Global placement spreads the standard cells evenly at 60 to
63% of the free rows in every logic region (62.9% over the whole core), against 37 to 56% in the compact
derivative, and the feature pipeline and the redirect map reach west into the result channel: on the first
dense layout 367 feature registers stood there, against 22 in the compact derivative, and the worst setup
endpoints of stage 5 lie at its east edge. A region or blockage that kept the feature unit east of the memory
wall was not tried, because the corridor and the east region have no room for its 9,774 registers. After
repair, the tree and routing the standard cells fill 69.0% of the free rows (14,076 um2 of 20,405 um2), against
58.2% in the compact derivative; the fullest regions are the feature pin channel (83%) and the north lane
channels (78%), and the result channel's M3 and M5 use doubles to 42% and 49%. Global routing uses 25.3% of the
signal tracks, against 21.2% in the compact derivative, with M3 at 34.8%, M4 at 31.4% and M6 at 28.0%. Four
M6 edges near the north end of the calibration pair's channel stay four tracks over the reduced capacity that
global routing allows itself, with real tracks free, and detailed routing ends with no marker.

Hold repair at the routing stage keeps the base's 15 ps, with 25 ps on the scan input paths alone, and reads
the port budgets again on the estimated wires, as the compact derivative does (run record "Compact derivative",
fourth derivative). On the first dense layout, built with the compact derivative's former 25 ps margin, it took
14,655 buffers; with 15 ps it takes 3,858.

Label loop
~~~~~~~~~~

The labeling unit's decision is one cycle with no stall. The window registers hold P(c - 1), P(c) and P(c + 1)
already translated, so the loop runs from them and the decided label R through the merge correction, the
choice among the four cases and the lowest free label into the decided label, the redirect map, the allocated
and seen flags and the run's new flag. The translation through the redirect map (a 192-way select of 8 bits)
lies in front of ``window_right``, on the label that enters the window, and on the relabel ports of the idle
window. At capacity 192 these selects are half again as wide, and the redirect map's update fans each window
register out to 192 entries. The budget at SS is
the 1,250 ps period less the 38 ps setup uncertainty and the register's setup time, with every delay derated
by 5%. On the first routed dense layout (``make dense-label-loop``) the loop among its own
registers closes with 194.9 ps to spare, on the redirect update, the decided label with 303.0 ps, and the
tightest label path, the translation into ``window_right``, with 132.4 ps. On the released layout, routed with the
hold fix, they are +199.8, +309.0 and +114.7 ps. The loop stays as written, and the feature pipeline's stage 5
products remain the tightest paths of the design, as in every earlier layout.

Spares
~~~~~~

The spare clusters follow the base's stage, mix and reach rules, found by query on the dense placement. The
dense layout carries 43 clusters (30 by bin, 10 over the risk units and 3 for reach), 774 cells, with the
farthest logic 32.9 um from a cluster at placement and 29.0 um on the routed layout, against the reach of
35 um.
