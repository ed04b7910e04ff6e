..
   ===========================================================================
   place_timing.rst: worst setup paths of the placed block at SS
   ===========================================================================

=====================================
Run Record: Placed Timing at SS (P6)
=====================================

1. Figures
==========

Run P6 is the full RTL at ``LANES`` = 2, placed and repaired for setup,
timed at the SS and FF corners with the flow's placement parasitics, ideal
clocks, scan flops in place, 5% OCV on cells and nets, 10% on the SRAMs and
30 ps of setup uncertainty.
The layout flow times ``scan_en`` and ``test_mode`` free, so shift paths
and the reset bypass are in these figures too.

=============  =========  =========
Figure         SS         FF
=============  =========  =========
WNS (ps)       +63.7      +226.3
TNS (ps)       0          0
hold (ps)      +6.8       -10.7
=============  =========  =========

Hold is not repaired before the clock tree; the FF misses are the 10 ps
uncertainty on shift paths and SRAM inputs with ideal clocks.

2. Worst paths
==============

The worst clk endpoints at SS are the corner products of the bilinear
lanes and the corner weights:

.. code-block:: text

   u_smp.g_port[1].u_acc.g_lane[0].u_lane.product[3][14]/D  947.35  883.67   63.68
   u_smp.g_port[1].u_acc.g_lane[0].u_lane.product[3][15]/D  946.46  882.44   64.03
   u_smp.g_port[0].u_weights.product[15]/D                  938.66  872.93   65.73

The worst path starts at ``u_smp.g_port[1].u_acc.step_count[2]`` and runs
through the step select of the accumulator (``step_index``), the byte
select of the corner word in the lane, and the 8 x 9 signed multiply into
``product``: about 430 ps of select logic and buffering before 450 ps of
adder cells.

3. Cause and outlook
====================

The path is RTL structure, not placement: the select and the multiply
share one cycle, and the wires are short.
It meets with 64 ps at placement, which the clock tree and the routed
wires may take.
If it misses after the tree, the RTL change is to register the selected
feature byte in ``accumulator.sv`` / ``bilinear_lane.sv`` (select in one
cycle, multiply in the next), which the lane schedule of
``ceil(8 / LANES)`` cycles a word has room for.
