..
   ===========================================================================
   index.rst: documents of the Taranto-DSA block
   ===========================================================================

=============
Taranto-DSA
=============

Taranto-DSA is the deformable sampling attention unit of the bird's-eye-view
NPU.
It projects each query's reference point into six surround cameras, samples
the camera feature windows held in its feature banks at 8 heads x 4 levels
x 4 points, and returns 8 heads of 32 attention-weighted channels as INT16.
It is hardened as one flat ASAP7 block, ``taranto_dsa``, at 1.0 GHz, and the
NPU carries four instances of it.

The block is described by the documents of the next table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Title
     - Contents
   * - Taranto-DSA Specification
     - function, units, memories, pipeline and rates, clocks, floorplan,
       power grid, clock structure, scan and verification plan
   * - Taranto-DSA Interface Specification
     - ports, formats, ordering rules, registers and rounding, as seen at
       the ports
   * - Taranto-DSA Microarchitecture
     - modules, context layout and internal interfaces
   * - Taranto-DSA Integration Notes
     - port budgets, reset and configuration sequences, scheduling rules and
       hand-off views for the chip
   * - Taranto-DSA Design Review
     - failing cases found in review, with their fixes and the runs that
       cover them
