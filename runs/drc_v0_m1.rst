The contact under an M1 wire (DRC rule V0.M1.AUX.3)
===================================================

The base's whole sign-off at commit 75279fa (run record "Whole sign-off of the base after the scan enable
slew repair") failed on one DRC marker, at the same place as in the run before it:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
         perpendicular to the M1 length' at (211.04, 187.51) in omu; stock blocks have none

What draws it
-------------

We read the shapes of the final GDS and DEF of that run around the marker.

- The contact is the V0 of pin B of ``_080407_`` (``OR2x2_ASAP7_75t_R``, placed at (210.978, 187.380) um,
  orientation N), at (211.032 to 211.050, 187.506 to 187.524) um. Pin B is an M1 shape whose horizontal bar
  runs over the contact and is exactly as tall as it (18 nm).
- Net ``_009275_`` (the QN of ``u_feature.stage4_sum_y[16]`` with 14 loads) reaches that pin with two
  VIA12, at (211.041, 187.497) and (211.041, 187.533), on the M2 tracks either side of the bar, and joins
  them with an M1 wire from 187.497 to 187.533 (``NEW M1 ( 211041 187497 ) ( * 187515 )`` and
  ``( * 187533 )`` in the DEF). The wire crosses the bar right over the contact.
- The neighbours are ``_090096_`` (OR2x2, west), ``_080404_`` (NOR2x1, east), ``_090098_`` (AOI21x1, the row
  above, FS) and ``_080403_`` (OR2x2, the row below, FS). None of them draws in the window.

.. figure:: drc_v0_m1.png
   :width: 400

   The window of 0.5 um around the marker (``flow/cutout.py``): M1 blue, V0 black, M2 red, V1 green. The
   contact sits between the two VIA12 of the vertical M1 wire, on the cell's horizontal bar.

The merged M1 now covers the contact on every side, so no side of the contact lies on an M1 edge, which is
what the rule marks. On a small test layout of our own the deck's line for this rule marked a contact on a
bar crossed by an M1 stub, and a bar covered by a via's M1 on both sides, but not a bar covered on one side.

Cause and fix
-------------

The flow let signal wires use M1 (``signal_layers M1-M7``), and the router drew 3,452 um of them. The
library's abstract holds the cells' M1 pins but not their contacts, so the router cannot see a contact and
has no rule that keeps an M1 wire from crossing a pin over one. ``flow/settings.tcl`` now starts signal
wires at M2 (``signal_layers M2-M7``), so M1 is used only by the vias that reach the pins. Nothing else
changed, so every stage from the floorplan on was rebuilt.

The whole layout
----------------

The deck runs on 150 of the die's 750 windows, so one marker says little about the rest.
``flow/contact_census.py`` reads a whole GDS, takes every contact that router-drawn M1 (wires and the M1 of
vias, without the row rails) overlaps, and counts how many of its sides still lie on an M1 edge:

.. table::

   ===================================== ============== ==============
   contacts under router M1              75279fa        bbe25ef
   ===================================== ============== ==============
   all                                   96,644         80,567
   no side on an M1 edge (the marker)    28             0
   one side on an M1 edge                14,592         0
   two sides or more                     82,024         80,567
   ===================================== ============== ==============

The contact at (211.032, 187.506) is one of the 28. With no M1 wires, every contact that a via's M1 overlaps
keeps two sides on an edge. This count was run once on each GDS and is not part of any check.

Sign-off of the rebuilt base
----------------------------

``make finish`` rebuilt the layout from the floorplan, and ``signoff run signoff/omu.toml --record`` ran on
it at commit bbe25ef:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2328 s
   PASS  ir           2 of 2 items passed, 2370 s
   PASS  drc          3 of 3 items passed, 2613 s
         note: the deck ran on 150 of the die's 750 windows; --seed draws others
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS omu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Before and after

   ================================ ================== ==================
   figure                           75279fa            bbe25ef
   ================================ ================== ==================
   DRC markers (sampled windows)    1                  0
   M1 wire length                   3,452 um           0 um
   wire length                      591,150 um         585,032 um
   setup WNS func SS / TT / FF      +48.5 / +251.6 /   +55.1 / +253.4 /
                                    +332.9 ps          +335.5 ps
   hold WNS func FF / SS            +9.7 / +33.7 ps    +3.1 / +31.5 ps
   static drop (worst rail)         1.63%              1.63%
   power at TT                      108.4 mW           108.3 mW
   placed cells, cell area          80,089, 11,765 um2 79,353, 11,722 um2
   ================================ ================== ==================

The fast corner's hold fell to +3.1 ps, at a memory data pin (``u_result_buf.g_lane[0].result_bank.macro``
pin ``wd_in[37]``). That pin's hold rests on the memory's typical-only view, so the figure is an estimate.

This layout was built from the RTL before the fix of the core's APB read data, so it is not the base that
is handed off. The base rebuilt after that fix has its own record ("Whole sign-off of the base at RTL
freeze plus the read-data fix").
