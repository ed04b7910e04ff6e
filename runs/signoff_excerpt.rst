..
   ===========================================================================
   signoff_excerpt.rst: whole sign-off runs of the routed block
   ===========================================================================

=======================================================
Run Record: Sign-off (F1 to F4, F7, F8, F10, F13, F14)
=======================================================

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
F3 ran on R9, the first layout of the reworked clock tree (Run Record:
Clock Tree, Hold and Route Closure), and was stopped once its equivalence
and gate-level checks had failed.
F4 ran on the closed layout R10 with ``--record`` and took 36 minutes.
F7 ran on R11, the first layout with spare cells, and F8 on R12, the
closed layout of release 1.1, with ``--record`` (Run Record: Spare Cells
and Layout R12).
F10 ran on R13, R12 with the metal patch of release 1.2, with ``--record``
and the ``[frozen]`` check against R12's final DEF, and took 21 minutes
(Run Record: Metal Patch of Release 1.2).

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

The failing lines of F3:

.. code-block:: text

   FAIL  gatesim      15 of 20 items passed, 482 s
           fail final/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL ring: ring word ffe50018, expected fff50018 under mask ffffffff (2293.828 ns, cycle 2293)
   FAIL  equiv        5 of 6 items passed, 750 s
           fail registers: 2 of 11979 registers' next states differ from the synthesised netlist: u_prep.u_config.config_data[20], u_ring.ring_out_data[20]

The last lines of F4:

.. code-block:: text

   PASS  sdc          23 of 23 items passed, 2126 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 58 s
           note: 2 faults are planted only at a release
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=12252 bench_sustained_pct=94 synth_cells=37684 die_area_um2=26958 core_area_um2=26211 cell_area_um2=7876.9 wire_length_um=4.6079e+05 power_mw=73.032 period_ns=1 setup_slack_ns=0.053822 hold_slack_ns=0.008211 timed_endpoints=50934 exceptions=16 excepted_endpoints=8146 max_delays_ns=1
   SIGNOFF PASS taranto_dsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The failing lines of F7:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 63 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/bank_read_check.sv:52 bind fakeram_256x64, tb/exp_lookup_check.sv:28 bind softmax_unit
           error cell_off_ground: the command fails without the fault: make[1]: *** [/opt/orfs/flow/Makefile:839: run] Error 1; see /var/cache/taranto_dsa/build/signoff/s1/faults/clean-fb15ebdc.log
   SIGNOFF FAIL taranto_dsa (not signed off): 28 passed; failed: design, faults; not applicable: frozen, antenna, rebuilt, levels

The last lines of F8:

.. code-block:: text

   PASS  sdc          23 of 23 items passed, 1172 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 34 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=12252 bench_sustained_pct=94 synth_cells=37684 die_area_um2=26958 core_area_um2=26211 cell_area_um2=8031 wire_length_um=4.6599e+05 power_mw=73.279 period_ns=1 setup_slack_ns=0.056335 hold_slack_ns=0.005971 timed_endpoints=50934 exceptions=16 excepted_endpoints=8146 max_delays_ns=1
   SIGNOFF PASS taranto_dsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

3. Figures
==========

The next table gives the main figures of the passing and failing runs
from their ``report.json``.

=============================  ============  ============  ============  ============  ============
Figure                         F1 (R2)       F2 (R3)       F4 (R10)      F8 (R12)      F10 (R13)
=============================  ============  ============  ============  ============  ============
verdict                        FAIL          PASS          PASS          PASS          PASS
placed cells                   52,007        53,258        45,346        46,987        46,987
cell area (um2)                8,445.8       8,541.1       7,876.9       8,031.0       8,031.0
utilization (%)                56.3          56.6          54.1          54.7          54.7
wire length (um)               422,303       424,894       460,792       465,995       466,182
router violations              0             0             0             0             0
DRC violations                 0             0             0             0             0
setup slack, func SS (ps)      +52.8         +45.2         +53.8         +56.3         +56.3
hold slack, func SS (ps)       +16.1         +25.0         +25.5         +25.3         +25.3
hold slack, FF (ps)            +7.0          +7.1          +8.2          +6.0          +6.3
setup slack, shift SS (ps)     +344.9        +371.1        +253.0        +242.9        +242.8
power (mW)                     71.75         71.84         73.03         73.28         73.28
macro power (mW)               61.69         61.69         61.69         61.69         61.69
clock power (mW)                                           2.33          2.57          2.57
IR drop, worst rail            4.37%         2.49% (VSS)   2.39% (VSS)   2.39% (VSS)   2.39% (VSS)
=============================  ============  ============  ============  ============  ============

F2 also reports a clock latency of 267 ps, a skew of 47 ps, a port skew of
16 ps and a largest clock slew of 28.8 ps at TT.
The VDD rail of F2 drops 13.9 mV (1.99%).
The frozen, goals and last lines of F10:

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 215 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  gatesim      22 of 22 items passed, 472 s
   PASS  rtl          7 of 7 items passed, 658 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 38 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=12252 bench_sustained_pct=94 synth_cells=37953 die_area_um2=26958 core_area_um2=26211 cell_area_um2=8031 wire_length_um=4.6618e+05 power_mw=73.279 period_ns=1 setup_slack_ns=0.056335 hold_slack_ns=0.006273 timed_endpoints=50938 exceptions=16 excepted_endpoints=8148 max_delays_ns=1
   SIGNOFF PASS taranto_dsa: 30 passed; not applicable: antenna, rebuilt, levels, record

The goals that bound the frozen figures (cells added, removed, resized and
moved at 0, and the count of rerouted nets) were added after F10 and run
with ``--only frozen,goals,bench,size,placement --record``, which passed
7 of 7 goals and wrote ``patch_nets=38`` to ``runs/signoff.csv``.

F4 reports a mean arrival of ``clk`` at its registers of 263.4 ps at SS,
192.8 ps at TT and 152.5 ps at FF (``ring_clk`` 285.8, 212.2 and 169.4
ps), a skew of 24.7 ps, a port skew of 12.6 ps and a largest clock slew of
28.8 ps at TT.
The VDD rail of F4 drops 14.2 mV (2.02%) and the VSS rail 16.7 mV (2.39%).
Its worst setup path in the shift mode is not a shift path but the 1 ns
bound on ``rst_n``, which ``test_mode`` passes straight to the registers,
here into ``u_prep.u_projection.dot_term[1]``, at +253.0 ps.
F8 reports a mean arrival of ``clk`` at its registers of 304.8 ps at SS,
225.1 ps at TT and 179.4 ps at FF (``ring_clk`` 285.8, 209.2 and 165.2
ps), a skew of 18.4 ps, a port skew of 9.7 ps and a largest clock slew of
28.1 ps at TT.
The VDD rail of F8 drops 14.2 mV (2.03%) and the VSS rail 16.8 mV (2.39%).
Its worst setup path at SS runs in a lane of port 1's accumulator, from
``product[3][1]`` to ``sum[16]``.
F10 reports the same clock arrivals, skew, port skew and slew as F8, and
the same worst setup path; its worst hold path at FF runs from
``act_w_data[185]`` into the west pass-through stage.

4. Notes
========

- Macro power is 62 of the 72 mW: sign-off adds the 3 and 2 mW of the
  specification to the Liberty power of the macros (2.8 mW for each bank
  and 5.5 mW for each context macro), so the figures rest on typical-only
  views and are estimates.
- The rtl check proves 36,702 of its 37,389 compare points on F4 and
  rests on 64 random runs of 20,000 cycles for the other 687, in the
  projection unit's multiplier (684 in F2).
- DRC ran on 58 of the die's 288 windows and left 64,991 markers of rules
  that stock blocks break too.
- Five mutants survive (one of all kinds, four of control), in the
  arbiter, the softmax unit, an accumulator and a sequencer, and the
  mutants check still passes.

5. The 1.1 GHz grade
====================

F13 and F14 ran with the grade's configuration,
``signoff/taranto_dsa_1100.toml``, on the synthesized netlist, final DEF
and GDS of ``build/g1100``, with ``--record``, which wrote the grade's
rows of ``runs/signoff.csv`` (Run Record: The 1.1 GHz Grade).
F13 ran on G3 and failed on the static drop of VDD alone:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 911 s
           fail drop/VDD: 3.1647 % (at most 3), 22.2 mV at rebuffer1717 (137.079, 1.35)
   SIGNOFF FAIL taranto_dsa_1100 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, record

F14 ran on G4, on commit ``27cda56``, in 26 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 248 s
   PASS  ir           2 of 2 items passed, 672 s
   PASS  sdc          23 of 23 items passed, 1505 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 37 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=12251 bench_sustained_pct=94 synth_cells=38281 die_area_um2=26958 core_area_um2=26211 cell_area_um2=8160.8 wire_length_um=4.6371e+05 power_mw=81.009 period_ns=0.909 setup_slack_ns=0.055614 hold_slack_ns=0.007131 timed_endpoints=50938 exceptions=16 excepted_endpoints=8148 max_delays_ns=0.909
   SIGNOFF PASS taranto_dsa_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

F14 reports a mean arrival of ``clk`` at its registers of 324.4 ps at SS,
238.1 ps at TT and 188.6 ps at FF (``ring_clk`` 269.0, 198.6 and 158.4
ps), a skew of 24.9 ps, a port skew of 11.2 ps and a largest clock slew of
27.8 ps.
Its drop is 2.47% on VDD and 2.63% on VSS (18.4 mV), and its worst setup
slack in ``shift`` is +267.6 ps.
Two of the grade's nine faults (``slvt_third`` and ``core_widened``) are
marked for releases and run only with ``--release``.

6. Release 1.4
==============

F19, F20 and F21 ran on the layouts of release 1.4, R14 in ``build/flow``
with ``signoff/taranto_dsa.toml`` and G5 in ``build/g1100`` with
``signoff/taranto_dsa_1100.toml``, each with ``--record`` (Run Record:
Power, section 6).
F19 ran on R14 and failed on one planted fault alone, whose expected text
still named the patched spare check of release 1.2:

.. code-block:: text

   FAIL  faults       9 of 10 items passed, 62 s
           fail spare_output_used: the command exited with 2 and did not print 'FAIL  no unlisted spare output drives a net (first: spare_c10_nand1 Y drives'
   SIGNOFF FAIL taranto_dsa (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

F20 ran on G5 on commit ``a7ac866`` in 28 minutes:

.. code-block:: text

   PASS  power        4 of 4 items passed, 589 s
   PASS  mutants      2 of 2 items passed, 604 s
   PASS  ir           2 of 2 items passed, 689 s
   PASS  sdc          23 of 23 items passed, 1573 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 54 s
   figures: bench_cycles=12251 bench_sustained_pct=94 synth_cells=38611 die_area_um2=26958 core_area_um2=26211 cell_area_um2=8330.1 wire_length_um=4.8321e+05 power_mw=52.389 period_ns=0.909 setup_slack_ns=0.05461 hold_slack_ns=0.00732 timed_endpoints=50962 exceptions=16 excepted_endpoints=8148 max_delays_ns=0.909
   SIGNOFF PASS taranto_dsa_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

F21 ran on R14 on the same commit in 23 minutes:

.. code-block:: text

   PASS  power        4 of 4 items passed, 542 s
   PASS  mutants      2 of 2 items passed, 565 s
   PASS  ir           2 of 2 items passed, 655 s
   PASS  sdc          23 of 23 items passed, 1255 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 74 s
   figures: bench_cycles=12252 bench_sustained_pct=94 synth_cells=37665 die_area_um2=26958 core_area_um2=26211 cell_area_um2=8015.6 wire_length_um=4.6286e+05 power_mw=46.582 period_ns=1 setup_slack_ns=0.059733 hold_slack_ns=0.004311 timed_endpoints=50962 exceptions=16 excepted_endpoints=8148 max_delays_ns=1
   SIGNOFF PASS taranto_dsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Of the six goals of each configuration, three are new in release 1.4: the
bench's cycles, the power run's length and the workload energy.
F21 prints them as follows, and F20 gives 12,251 cycles (at most 12,251),
13,106.7 ns (at least 13,100) and 686.6 nJ (at most 849).

.. code-block:: text

   bench_cycles        12252 (at most 12252)
   workload_energy_nj  663.19 (at most 834)
   workload_ns         14237 (at least 14230)

The drop is 2.06% on VDD and 1.55% on VSS in R14, and 2.07% and 1.47% in
G5.
``frozen`` is not applicable, since release 1.4 is a new base layout and
its configuration freezes nothing.

The release runs F24 and F25 ran on the release commit ``458b257`` with
``--release``, each from a fresh clone (Taranto-DSA Releases, section 6.3).
F24, the 1.1 GHz grade, ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 106 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS taranto_dsa_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

F25, the 1.0 GHz grade, ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       12 of 12 items passed, 114 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS taranto_dsa: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The earlier release run of the 1.1 GHz grade on ``938d481``, F23, failed
on one planted fault alone:

.. code-block:: text

   FAIL  faults       8 of 9 items passed, 94 s
           fail core_widened: the command exited with 2 and did not print 'FAIL  start utilization 47.0%'

7. The bank parity derivative
=============================

F34, the release run of the parity derivative on the release 1.6 commit
``b75d303`` from a fresh clone with ``--release``, rebuilt B1 byte for
byte (``358171e56038``) and ended as below (Taranto-DSA Releases,
section 3.3).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  crossings    8 of 8 items passed, 182 s
   PASS  slack        36 of 36 items passed, 280 s
   PASS  gatesim      24 of 24 items passed, 593 s
   PASS  mutants      2 of 2 items passed, 704 s
   PASS  ir           2 of 2 items passed, 745 s
   PASS  clocks       16 of 16 items passed, 1434 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       13 of 13 items passed, 122 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS taranto_dsa_parity: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its mutant check caught all 30 drawn mutants and 16 of 20 control
mutants, the drop was 2.33% on VDD and 1.68% on VSS, and the goals read
783.79 nJ of workload energy (at most 800) and a
``parity_detected_pct`` of 100.

8. The reset step of ``reuse``
==============================

F48 and F49, whole sign-offs of R15 and G7 rebuilt byte for byte, with
the reset step at the end of ``reuse`` (Taranto-DSA Releases, section
2.5), ended as below; the gate-level items of ``reuse`` are taken from
each run's ``report.json``.

.. code-block:: text

   F48 (taranto_dsa, commit aead4e3)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 691 s
   PASS  gatesim      24 of 24 items passed, 726 s
           synth/test=reuse  passes from seed1, seed2, seed3, ones
           final/test=reuse  passes from seed1, seed2, seed3, ones
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 60 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS taranto_dsa: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   F49 (taranto_dsa_1100, commit 6222e02)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 379 s
   PASS  gatesim      24 of 24 items passed, 732 s
           synth/test=reuse  passes from seed1, seed2, seed3, ones
           final/test=reuse  passes from seed1, seed2, seed3, ones
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 49 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS taranto_dsa_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
