..
   ===========================================================================
   integration.rst: notes for integrating taranto_dsa on the chip
   ===========================================================================

==============================
Taranto-DSA Integration Notes
==============================

1. Block
========

``taranto_dsa`` is delivered as one hardened flat block in ASAP7, and the
four instances of the NPU are copies of the same layout.
Its core is a 2:1 rectangle with the long side east-west, fixed at RTL
freeze, with ten SRAM macros inside (Taranto-DSA Specification, section 6).
Signals use M1 to M7, and the supply pins are M9 straps.
The block runs at 1.0 GHz on ``clk`` and at 100 MHz on ``ring_clk``, which
is asynchronous to ``clk``.
Port behaviour, formats and registers are given in the Taranto-DSA
Interface Specification.

The four instances are copies of one layout and carry no identifier.
A ring packet addresses an instance by its position on the ring, as the
hops field of its header (Taranto-DSA Interface Specification, section 7.1).

2. Port budgets
===============

Each interface has the budget that the next table gives.
A budget is the delay allowed outside the block, from the launching
register's clock to an input pin, or from an output pin to the capturing
register's setup.
It counts from the mean clock arrival at the block's port registers, so the
chip must balance its clock at the ``clk`` pin against the block's insertion
delay, which the Liberty views give.
Each input is timed with a ``BUFx4_ASAP7_75t_L`` driving it and each
output with a 5 fF load, and hold is checked with no delay outside.

.. list-table::
   :header-rows: 1
   :widths: 16 34 18 10 8 7 7

   * - Interface
     - Ports
     - Edge
     - Clock
     - Mode
     - In (ns)
     - Out (ns)
   * - query stream
     - ``q_valid``, ``q_last``, ``q_data`` in, ``q_ready`` out
     - north, west part
     - ``clk``
     - func
     - 0.40
     - 0.40
   * - fill stream
     - ``fill_valid``, ``fill_desc``, ``fill_last``, ``fill_addr``,
       ``fill_data`` in, ``fill_ready`` out
     - north, over the banks
     - ``clk``
     - func
     - 0.45
     - 0.45
   * - output stream
     - ``out_ready`` in, ``out_valid``, ``out_last``, ``out_hits``,
       ``out_data`` out
     - south, east part
     - ``clk``
     - func
     - 0.40
     - 0.40
   * - pass-through bus
     - ``act_w_data`` in, ``act_e_data`` out
     - west in, east out
     - ``clk``
     - func
     - 0.55
     - 0.55
   * - ring
     - ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``,
       ``ring_out_data`` out
     - north, northeast corner
     - ``ring_clk``
     - func
     - 4.0
     - 4.0
   * - scan
     - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - south, west part
     - both
     - shift
     - 4.0
     - 4.0

A stream's budget holds for both directions of its handshake, so the ready
output of an input stream has the budget of its data.
In ``func`` the signals ``scan_en`` and ``test_mode`` are held low, and in
``shift`` both are held high, and ``test_mode`` has no budget in either mode.
The clocks enter at the centre of the north edge (``clk``) and at the
northeast corner (``ring_clk``).
The resets are asynchronous inputs without a budget (section 3).

3. Clocks and resets
====================

3.1 Minimum widths
------------------

Each reset is synchronized inside the block, in assertion and in release, by
a two-flop synchronizer of its clock.
The minimum widths that follow are given in the next table.
The clock of a domain must run while its reset is asserted, and with
``test_mode`` high each internal reset follows its port directly.

==============  ============  =======================  ===========================
Reset           Clock         Minimum width            Internal reset follows by
==============  ============  =======================  ===========================
``rst_n``       ``clk``       4 cycles, 4 ns           2 to 3 cycles
``ring_rst_n``  ``ring_clk``  4 cycles, 40 ns          2 to 3 cycles
==============  ============  =======================  ===========================

3.2 Power-on
------------

The block comes up in the order below.

1. Start ``clk`` and ``ring_clk``, and assert ``rst_n`` and ``ring_rst_n``
   for at least their minimum widths.
2. Release ``ring_rst_n``.
   The ring node ignores words up to and including the next idle cycle, so
   the first packet must follow an idle cycle.
3. Release ``rst_n`` at least four ``ring_clk`` cycles after the ring
   reset has taken effect.
   The compute side holds its acknowledge high during its reset, which
   clears a configuration request left from power-up, so that the first
   copy is a clean one.
   The compute side then asks for a configuration copy and keeps
   ``q_ready`` low until the copy has arrived.
4. Configure the block over the ring as section 4 gives.
5. Start window loads and queries.

If ``rst_n`` is released before any configuration register is written, the
compute side takes the registers' reset values, in which all matrices are
zero.
No anchor then hits, and each query returns 16 beats of zeros with
``out_hits`` at 0.
Queries must therefore wait for step 4 to complete.

3.3 Reset of one domain
-----------------------

The effect of each reset alone at the ports is given in the Taranto-DSA
Interface Specification, section 3.1.
For the chip it means the following.

* ``rst_n`` alone drops the queries in flight and empties both window
  buffers.
  The matrix engine and the DMA must send the current window loads and the
  queries again after the release, each from its first beat.
  The sink of the output stream discards the partial result (section 6).
  If configuration registers were written after the last COMMIT, the copy
  waits for the next COMMIT, and ``q_ready`` stays low until then.
* ``ring_rst_n`` alone returns the ring registers to their reset values,
  while the compute side keeps its copy and goes on.
  All configuration registers must be written again and committed before the
  next ``rst_n``, because a compute reset would otherwise load the reset
  values.
  Packets in the ring during the reset are lost.

4. Configuration over the ring
==============================

Registers are written and read by ring packets of two words, a header and a
data word, each packet followed by at least one idle cycle (Taranto-DSA
Interface Specification, section 7.1).
A node executes a packet addressed to it and forwards it with the done bit
set, so the ring master sees each of its packets come back, and a read
returns the register's value in the data word.

A configuration is loaded in the steps below.

1. Read STATUS and wait until bit 0 (commit pending) reads 0, because writes
   to configuration registers during a commit are dropped.
2. Write WINDOW_BASE, LEVEL_0 to LEVEL_3 and the 72 matrix registers
   M_c_r_k (Taranto-DSA Interface Specification, section 7.3).
   Each write sets STATUS bit 2.
3. Write COMMIT, which sets bit 0 and clears bit 2.
4. Poll STATUS until bit 0 reads 0 and bit 3 (compute copy valid) reads 1.
   The compute side takes the copy between two projections, which can take
   up to about one microsecond after the request reaches it.
5. Read bit 1 (write dropped).
   If it is set, a write was lost, and the sequence is repeated from step 2
   after writing 1 to bit 1.

A full configuration is 77 writes and a COMMIT, 78 packets of at least three
ring cycles each, and takes at least 2.34 µs plus the ring's latency.

The copy applies from the next projection on.
A query that has already been projected keeps the configuration it was
projected with, including its level sizes.
The window base is added to a window's origins when its descriptor is
accepted, so a new base applies only to descriptors accepted after step 4
has completed.
Configuration that is written but not committed is not used, even by a
compute reset.

5. Window loads and queries
===========================

Each query names a window buffer and a load number in its header, and each
load begins with a descriptor that names its buffer and the same number
(Taranto-DSA Interface Specification, sections 4.1, 6.2 and 6.4).
A query samples only when its buffer holds its complete load, and a buffer
takes a new load only after the last query of its previous load has
finished sampling.
The scheduler must keep the rules below.
The block then does not sample a window that is being written or overwrite
a window that a query still needs.

1. Each load gets a 4-bit load number, and each query names the buffer and
   the number of the load that it samples.
2. Successive loads of one buffer carry different numbers, for example a
   count of loads that wraps at 16 (Taranto-DSA Design Review, DR-17).
3. Each load is used by at least one query, and its last query in the query
   stream has ``last_use`` set.
   A buffer whose load has no such query is not released, and its next
   descriptor waits until ``rst_n``.
4. The queries of one buffer follow the order of its loads.
5. Loads are sent on the fill stream in the order in which the query stream
   first names them, across both buffers.
   Keeping the order of each buffer alone can stop both streams
   (Taranto-DSA Design Review, DR-15).
6. Each load ends with ``fill_last``.
   A load cut by a new descriptor leaves its buffer empty and not released,
   which only ``rst_n`` recovers (Taranto-DSA Design Review, DR-18).
7. A query with ``last_use`` must be well formed, because a dropped query
   releases nothing.

A query that waits for its load holds up the queries behind it, and
``q_ready`` falls once both contexts are taken.
``fill_ready`` falls while a descriptor waits for its buffer.
Both are normal and end when the awaited load or query arrives.
A query with no hit camera waits for its load like any other.

A scheduler that alternates the buffers loads the next window into one
buffer while the queries of the current window sample the other.
At ``LANES`` = 2 a full load of one descriptor and 256 data beats enters in
at most about 520 cycles while the other buffer is sampled (Taranto-DSA
Specification, section 4.3).

6. Output stream and back-pressure
==================================

Each query that is not dropped produces 16 beats in the order in which the
queries were accepted, the last with ``out_last`` (Taranto-DSA Interface
Specification, section 10).

When ``rst_n`` cuts a burst, ``out_valid`` falls and the burst ends without
``out_last``.
No later beat completes it, and the first beat after the reset begins the
result of a new query.
The sink learns of the cut from the chip's reset control, not from the
stream, and must discard the partial result.

``out_ready`` may stay low for any time.
The block holds its beat stable, and once the output stage is full the
sample ports stall without loss.
Sampling then stops, the contexts stay taken, and ``q_ready`` falls.
Fill beats are still accepted, and loads complete sooner because no port
reads the banks.
The ring and the pass-through bus are not affected.

``q_ready`` and ``fill_ready`` may fall without a transfer.
A source must hold valid and its beat stable until the transfer.

7. Pass-through bus
===================

``act_e_data`` follows ``act_w_data`` by two ``clk`` cycles, without reset
or handshake, also while either reset is asserted.
The two stages are scan flops, so during scan shift the bus carries chain
data (Taranto-DSA Design Review, DR-22).
The stages sit at the west and the east edge, and the budget of 0.55 ns at
each end leaves the chip's long wires outside the block.

8. Power
========

The supply pins are the block's M9 straps for VDD and VSS.
The block's static drop is limited to 3% of 0.7 V per rail.
It is computed at the workload's power plus 3 mW for each feature bank and
2 mW for each context macro, with the bumps assumed to be 16 µm pads on a
50 µm grid for each rail, directly on those straps (Taranto-DSA
Specification, section 7).

The chip's drop from its supply to those pads adds to the block's drop, so
the chip must share its drop limit between its grid and the block's 3%.
If the chip feeds the block at other points, the block's drop must be
computed again with the real feed points.

9. Test
=======

In ``shift`` both clocks run at 100 MHz with ``scan_en`` and ``test_mode``
high.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``, and each
chain inverts at each stage (Taranto-DSA Interface Specification, section
11).
The longest chain holds about 1,370 flops (Taranto-DSA Specification,
section 9).
Capture is timed as ``func``.

10. Hand-off views
==================

The block is handed over in the views of the next table, all written from
the same routed database.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - View
     - Contents
     - Use on the chip
   * - GDS
     - layout of the block, in which the two SRAM macros are empty cells of
       their LEF size, because the kit has no layout for them
     - assembly, and DRC and LVS with the macros as black boxes
   * - LEF
     - outline, pins, obstructions and the M9 supply straps
     - floorplan and routing
   * - Liberty, SS
     - timing at SS, 0.63 V, 100 C
     - setup
   * - Liberty, FF
     - timing at FF
     - hold
   * - Netlist
     - final netlist with the scan chains stitched
     - flat timing, simulation and equivalence
   * - SPEF
     - extracted parasitics of the block
     - flat timing
   * - SDC
     - constraints of the modes ``func`` and ``shift``
     - the chip's constraints at the block's ports

Each Liberty view is written in a session with its corner alone, so that the
FF view keeps fast clock-to-output times.
The views are written without the driving cell of the clock port, so the
chip's own clock driver is not counted twice.
The Liberty views carry the block's clock trees as arcs from ``clk`` and
``ring_clk``, so the chip must time them with propagated clocks.
With ideal clocks the tree's delay is lost, and ``out_valid`` reads about
270 ps at SS in place of 553 ps.
The LEF blocks M1 to M8, because the block's own supply straps run on M8,
and leaves M9 to the supply pins.
The SDC copies source the sign-off command's helper for the mean clock
arrival, which a reader needs beside them.
Figures that rest on the SRAM macros are estimates, because the kit's macro
models are typical only and sign-off derates them by 10%.

The block holds no hardened partition.
Its sign-off times all paths flat, from the block's extracted parasitics,
and
that flat timing is the block's sign-off timing.
A chip that times flat reads the block's netlist with its SPEF under the
instance path, and sees the same paths inside the block.
A chip that uses the Liberty views sees the block only at its ports.
