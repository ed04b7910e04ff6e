..
   ===========================================================================
   grid_ir.rst: supply grid against static drop at the bumps
   ===========================================================================

=============================
Run Record: Grid and IR Drop
=============================

1. Failure
==========

The first whole sign-off (F1, on the layout of R2) fed each rail at the
points that ``scripts/power_sources.py`` puts on the M9 straps under 16 um
pads on a 50 um grid (ten pads a rail, five points a pad), and failed the
drop limit of 3% on both rails:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.2937 % (at most 3), 30.1 mV at clkbuf_sram_u_prep_u_ctx_u_ctx0_u_ram5081 (19.71, 113.13)
         fail drop/VSS: 4.3657 % (at most 3), 30.6 mV at clkbuf_sram_u_prep_u_ctx_u_ctx0_u_ram5081 (19.71, 113.4)

The worst drop lay in the north-west corner, beside the context macros,
then along the west edge and under the south banks (30, 28 and 25 mV in
25 um tiles).
The flow's own analysis, fed over every M9 strap, already read 21 mV, so
most of the drop lies below M9, not in the distance to the pads.

2. Diagnosis
============

The grid had M5 straps of 0.12 um (3.9 ohm/um at the kit's 0.46 ohm a
square), M7 at a 10.8 um pitch and M8 at 21.6 um, with no M8 strap in the
top 22 um of the core, where the context macros and query ingest sit.
Variants of the grid were built on the placement of R2 and solved with the
pads as sources, the macros at 3 and 2 mW and cell power at default
activity.
Only their ratio to the first grid counts; their absolute values are
below sign-off's, whose workload power is higher.

=======  ===================================================  ==========
Variant  Change from the first grid                           Worst (mV)
=======  ===================================================  ==========
grid 0   none                                                 19.3
grid 3   M7 5.4 um, M8 10.8 um, M9 12.5 um pitch               12.9
grid 4   grid 3 and M5 at a 2.7 um pitch                      9.5
grid 5   grid 3 and M6 at a 2.7 um pitch                      11.3
grid 6   grid 3 and M5 0.216 um wide                          10.9
=======  ===================================================  ==========

Grid 6 was taken over grid 4: it keeps the number of M2 to M5 via stacks, which
block M3 and M4, the layers on which the banks' pins are reached.
Scaling sign-off's tiles by grid 6's ratios gives about 13 mV (1.9%).
The M9 pitch of 12.5 um is a quarter of the bump pitch, so every pad still
covers a strap pair of its rail.

3. Result
=========

The routed layout with grid 6 (R3) routed clean, with +36.6 ps of setup
and +7.3 ps of hold (FF) in the flow's final report and 53,258 cells.
The flow's own drop, fed over every M9 strap, fell from 21.3 to 7.9 mV.
The sign-off figure of R3 is in the sign-off excerpt.
