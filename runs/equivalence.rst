Equivalence of the placed netlist
=================================

The placed netlist, with scan flops, repair buffers and resized cells, is proved against the RTL with scan enable
held at 0 and the scan outputs taken off both sides.

The first job followed the plain template: replacement mode, the reference's unknowns taken as free values and no
reset named. It ran into its 30-minute budget and gave no answer:

.. code-block:: text

   no answer (exit 2): no relation between the registers found; 2,039 registers of the reference stayed
   unknown; the proof asked for the reset to be named (its own lines in tools/, "Log excerpts of the
   in-house tools")

The reference holds a constant x (``x Const in omu`` among its findings), and many registers have no reset. We
named both reset pins, held for four clocks so that the synchronizers pass them on, let an x of the RTL stand
for any value, and let registers that no reset sets be chosen after the reset.

.. table:: Equivalence runs

   ============================== ================ ==================
   setting                        first job        second job
   ============================== ================ ==================
   reset named                    no               rst_core_n, presetn
   golden x                       free             dont_care
   unset registers                default          chosen_after_reset
   verdict                        no answer (2)    equivalent (0)
   wall time                      17 min           about 1 min
   ============================== ================ ==================

What stays unchecked there: glitches and crossings (the control rule is off with two clocks), shift mode and the
chains themselves (scan enable is held at 0), and the memories, which are compared at their pins only.
