..
   ===========================================================================
   early_signoff.rst: constraints against the locked limits, before routing
   ===========================================================================

=====================================
Run Record: Early Sign-off of the SDC
=====================================

1. Runs
=======

Each run is ``signoff run --early`` on a placed DEF of the full RTL.
E1 to E5 used a draft configuration and E6 the project's own. Both add the
``[[mode]]``, ``[[timing.port]]``, ``[[macro]]``, ``[[inserted]]`` and
``[[crossing]]`` entries of the layout flow to the locked limits.
The checks lock and placement (taps) passed in every run.

====  ===========  =============  =============  =====================================
Run   sdc          constrained    exceptions     Verdict
====  ===========  =============  =============  =====================================
E1    17 of 23     17 of 19       2 of 3         FAIL
E2    21 of 23     19 of 19       3 of 3         FAIL
E3    23 of 23     19 of 19       3 of 3         PARTIAL (all run checks pass)
E4    23 of 23     19 of 19       3 of 3         PARTIAL, on placement P3
E5    23 of 23     19 of 19       3 of 3         PARTIAL, on placement P5
E6    23 of 23     19 of 19       3 of 3         PARTIAL, on P6, project configuration
====  ===========  =============  =============  =====================================

2. Findings and fixes
=====================

E1 showed that the checker wants a budget, a driver and a load exactly on
the ports that a ``[[timing.port]]`` entry covers in that mode.

.. code-block:: text

   fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...
   fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], ...
   fail input_delay/shift: act_w_data[0], ...: no [[timing.port]] gives input_ns
   fail driver/func: clk, ring_clk, ring_rst_n and 9 more: driven by
        BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
   fail paths: 1 of 17 exceptions match no path in any mode:
        set_false_path at constraints/func.sdc:85

The locked limits give the scan ports a budget in ``shift`` only and the
functional ports in ``func`` only.
The SDC now gives every port a budget in both modes: the scan ports get
0.4 ns in ``func`` (40% of the period, their share in ``shift``), and the
functional ports keep their ``func`` budgets in ``shift``.
The false path on ``scan_out`` went, since an output without a delay ends
no path.
The configuration must carry the matching ``[[timing.port]]`` entries for
these mode and port pairs.

E2 then asked for a driver on the clock and reset ports, which have no
budget.
Both SDC files now drive ``clk``, ``rst_n``, ``ring_clk`` and
``ring_rst_n`` with ``BUFx4_ASAP7_75t_L``, and the configuration lists the
four ports with that driver.

3. Not checked
==============

The early run judges no slack, clock tree, crossing or scan chain; those
wait for a routed layout.
