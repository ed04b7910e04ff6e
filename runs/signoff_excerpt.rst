..
   ===========================================================================
   signoff_excerpt.rst: whole sign-off runs of the routed block
   ===========================================================================

=================================
Run Record: Sign-off (F1, F2)
=================================

1. Runs
=======

Both runs read the synthesized netlist, the final DEF and the merged GDS of
the flow in ``build/flow``, with the supplies fed at the points of
``scripts/power_sources.py`` (16 um pads on a 50 um grid for each rail).
F1 ran on the layout of R2 and failed on static drop.
F2 ran on the layout of R3, whose grid was reworked for that drop
(Run Record: Grid and IR Drop), with ``--record``, which wrote
``runs/signoff.csv``.
F1 took 36 minutes and F2 37, most of it in the timing audits of the two
modes at SS.

2. Printed summary
==================

The last lines of F1:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1003 s
           fail drop/VDD: 4.2937 % (at most 3), 30.1 mV at clkbuf_sram_u_prep_u_ctx_u_ctx0_u_ram5081 (19.71, 113.13)
           fail drop/VSS: 4.3657 % (at most 3), 30.6 mV at clkbuf_sram_u_prep_u_ctx_u_ctx0_u_ram5081 (19.71, 113.4)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for taranto_dsa: run once with --record, and commit it
   SIGNOFF FAIL taranto_dsa (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The last lines of F2:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1029 s
           note: static, with ideal supplies: VDD at the 50 points of power.sources; VSS at the 50 points of power.sources
   PASS  exceptions   3 of 3 items passed, 2008 s
   PASS  clocks       16 of 16 items passed, 2009 s
   PASS  constrained  19 of 19 items passed, 2009 s
   PASS  sdc          23 of 23 items passed, 2013 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=12252 bench_sustained_pct=94 synth_cells=37684 die_area_um2=26958 core_area_um2=26211 cell_area_um2=8541.1 wire_length_um=4.2489e+05 power_mw=71.838 period_ns=1 setup_slack_ns=0.045191 hold_slack_ns=0.007127
   SIGNOFF PASS taranto_dsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3. Figures
==========

The next table gives the main figures of both runs from their
``report.json``.

=============================  ============  ============
Figure                         F1 (R2)       F2 (R3)
=============================  ============  ============
verdict                        FAIL          PASS
placed cells                   52,007        53,258
cell area (um2)                8,445.8       8,541.1
utilization (%)                56.3          56.6
wire length (um)               422,303       424,894
router violations              0             0
DRC violations                 0             0
setup slack, func SS (ps)      +52.8         +45.2
hold slack, func SS (ps)       +16.1         +25.0
hold slack, FF (ps)            +7.0          +7.1
setup slack, shift SS (ps)     +344.9        +371.1
power (mW)                     71.75         71.84
macro power (mW)               61.69         61.69
IR drop, worst rail            4.37%         2.49% (VSS)
=============================  ============  ============

F2 also reports a clock latency of 267 ps, a skew of 47 ps, a port skew of
16 ps and a largest clock slew of 28.8 ps at TT.
The VDD rail of F2 drops 13.9 mV (1.99%).

4. Notes
========

- Macro power is 62 of the 72 mW: sign-off adds the 3 and 2 mW of the
  specification to the Liberty power of the macros (2.8 mW for each bank
  and 5.5 mW for each context macro), so the figures rest on typical-only
  views and are estimates.
- The rtl check rests on 20,000 random cycles for 684 of its 37,389
  compare points, in the projection unit's multiplier.
- DRC ran on 58 of the die's 288 windows and left 64,991 markers of rules
  that stock blocks break too.
- Five mutants survive (one of all kinds, four of control), in the
  arbiter, the softmax unit, an accumulator and a sequencer, and the
  mutants check still passes.
