..
   ===========================================================================
   clock_tree.rst: register trees, SRAM clocks and hold repair
   ===========================================================================

===============================
Run Record: Clock Tree (C1, C2)
===============================

1. Tree
=======

Both clocks get a tree of BUFx4, BUFx8 and BUFx12 (LVT, no inverters),
with a skew bound of 30 ps and the clock wires estimated on M5.
Before the tree is built, the clock pins of the ten SRAMs are taken off
the clock net, so that the tree builder does not give them a macro tree of
their own.
After it, each macro is hung on the register tree, and the SDC is read
again with the tree marked as built, so that every port budget counts from
the mean arrival at the registers.
Setup and hold are then repaired at SS and FF together.
Runs C1 and C2 are the first trees on the placement of the ``LANES`` = 3
netlist (``bc28b21a1edc``, 41,019 placed cells).
The next table gives the tree as the tree builder reported it in C2.

=========  =================  =========  ==================  ==========
Clock      Latency (ps, SS)   Skew (ps)  Slew at a register  Wire (um)
=========  =================  =========  ==================  ==========
clk        242.2 to 270.1     27.9       39.3 ps             25,540
ring_clk   268.5 to 281.3     12.8       32.8 ps             3,325
=========  =================  =========  ==================  ==========

By the timer, with derates, the registers of ``clk`` lie 64.6 ps apart.
The spread is between gated and ungated branches: ``clk`` reaches a clock
gate 158 ps before its last register, and the tree builder balances the
branches behind the 209 gates only coarsely.

2. SRAM clocks
==============

In C1 each SRAM clock pin joined the nearest ungated leaf net.
The south banks found theirs 44 to 54 um away, since the registers around
them sit behind clock gates, and the leaf wire then ran the length of the
channel.
From C2 on, each macro gets a copy of the nearest ungated leaf buffer,
fed from that buffer's input net and placed at the macro's clock pin
(``clkbuf_sram_*``), so its arrival follows the leaf level of the tree.

3. Hold margin
==============

C1 repaired hold with a margin of 20 ps and stopped at the buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 13030 endpoints with hold violations.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
   inserting 9251 buffers, because its limit is 9251.

Nearly every scan shift path (QN straight to SI) has 15 to 20 ps of hold
slack, so a 20 ps margin padded all of them.
C2 uses 5 ps, which the routed and extracted layout still holds.
The hold buffers of C2 by the pin that they end on were counted from the
database.

==========================  =======
End pin                     Buffers
==========================  =======
scan input (SI)             4,573
register data (D)           2,447
SRAM inputs                 1,089
other logic                 524
==========================  =======

4. Results
==========

The next table gives the tree stage of both runs, timed with placement
parasitics and propagated clocks.

=====  ===========  ===========  ============  ============  =======  ============
Run    Hold margin  WNS SS (ps)  Hold SS (ps)  Hold FF (ps)  Cells    Hold buffers
=====  ===========  ===========  ============  ============  =======  ============
C1     20 ps        +19.0        -7.1          +1.3          51,200   9,251
C2     5 ps         +51.7        +13.9         +5.7          50,429   8,601
=====  ===========  ===========  ============  ============  =======  ============

The tree stage of the final run R3, on the reworked grid, gave +37.4 ps
at SS, hold +18.9 ps at SS and +3.6 ps at FF, with 9,222 hold buffers;
global routing and the repair after detailed routing added 1,097 and
1,133 more.

5. Open
=======

About 4,500 of the hold buffers sit on scan shift paths between branches
of different clock gates.
Restitching the chains after the tree, by leaf net rather than by
location, would save most of them, and was not tried in these runs.
It was done later, with the macros clocked ahead of the registers (Run
Record: Clock Tree, Hold and Route Closure).
