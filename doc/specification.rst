..
   ===========================================================================
   specification.rst: block specification, floorplan and clocking
   ===========================================================================

===========================
Taranto-DSA Specification
===========================

1. Function
===========

Taranto-DSA is the deformable sampling attention unit of the bird's-eye-view
(BEV) NPU.
Each query from the matrix engine carries a reference point with four anchor
heights, sampling offsets for 8 heads, 4 levels and 4 points, and the
attention logits of those points.
The block projects the four anchors into each of the six surround cameras,
keeps the cameras that at least one anchor hits, and samples the camera
feature windows held in its feature banks at each point of each kept
camera.
It returns 32 attention-weighted channels for each head as INT16, equal bit
for bit to the reference model.

The NPU carries four instances of the block.
The block is hardened as one flat ASAP7 layout, ``taranto_dsa``, and closed
at 1.0 GHz at the SS corner (0.63 V, 100 C).
It also carries the NPU's 264-bit activation return bus from the vector unit
on the west to the matrix engine on the east, through two register stages.

Ports, number formats, registers and rounding are fixed by the Taranto-DSA
Interface Specification, and module boundaries by the Taranto-DSA
Microarchitecture.
The rules that the chip must keep are collected in the Taranto-DSA
Integration Notes.

2. Units
========

A query passes the units in the order of the next table.
Query ingest writes it into a free context, the projection and softmax units
complete that context while the other context is sampled, and two sample
ports then walk it, read the feature banks through the bank arbiter and
accumulate the weighted samples.
Cell counts are estimates before buffering and cover all copies of a unit.

.. list-table::
   :header-rows: 1
   :widths: 20 22 44 14

   * - Unit
     - Modules
     - Function
     - Cells
   * - Query ingest
     - ``query_ingest``
     - header check, beat counting, context writes of 64 bits a cycle
     - 1,500
   * - Context store
     - ``context_store``, ``ctx_regfile``
     - two context macros in ping-pong
     - 500
   * - Projection unit
     - ``projection_unit``
     - one pipelined multiply-accumulate and one iterative divider, 24
       reciprocals of W per query, hit test
     - 6,000
   * - Softmax unit
     - ``softmax_unit``
     - maximum, exp table, one reciprocal of the sum per head, 16 UQ0.8
       weights per head
     - 3,000
   * - Sample sequencers
     - ``sample_sequencer`` (2)
     - walk of heads, kept cameras, levels, points and channel groups,
       corner pixels, fractions, bounds, window check, bank and row
     - 4,000
   * - Bank arbiter
     - ``bank_arbiter``
     - two ports and the fill path into eight banks, one-cycle grant and
       stall
     - 500
   * - Fill ingest
     - ``fill_ingest``
     - fill queue, window descriptors, state of the two window buffers
     - 1,500
   * - Feature columns
     - ``feature_column`` (4), ``bank_ram``
     - north and south bank, address and write registers, 2:1 corner select
       for both ports
     - 4,500
   * - Sample weights
     - ``sample_weights`` (2)
     - four rounded corner weights per sample
     - 4,000
   * - Bilinear lanes
     - ``bilinear_lane`` (2 x ``LANES``)
     - one channel a cycle, four corner products summed
     - 5,200
   * - Accumulators
     - ``accumulator`` (2)
     - 32 channels at INT24 per head, rounding to INT16
     - 3,000
   * - Output stage
     - ``output_stage``
     - head order, 16 beats a query, skid buffer
     - 2,500
   * - Pass-through
     - ``pass_through``
     - two stages of 264 registers
     - 800
   * - Ring node and configuration
     - ``ring_node``, ``config_copy``
     - ring protocol, ring registers, compute-side copy and its handshake,
       status
     - 7,000

The units add up to about 44,000 cells at ``LANES`` = 2.
Hold buffers at the 880 macro inputs, hold repair of scan shift and the clock
tree may add up to 9,000 more, and each step of ``LANES`` adds about 3,000
cells over both ports.
The plan estimated about 9,500 flip-flops, whose scan cells
(``SDFHx1_ASAP7_75t_L``, 0.365 µm² each) alone take about 3,460 µm².
Cell area is therefore planned at 7,500 to 9,000 µm², and cells are counted
at the first synthesis and at the first placement.
Synthesis of the frozen RTL at ``LANES`` = 3, the netlist of the signed-off
layouts (runs F2 and R10), gives 11,979 flip-flops, about 4,370 µm² as scan cells.

3. Memories
===========

3.1 Macros
----------

The block contains the ten SRAM macros of the next table.

.. list-table::
   :header-rows: 1
   :widths: 30 22 10 14 10 14

   * - Instances
     - Macro
     - Words x bits
     - Size (µm)
     - Area (µm²)
     - Use
   * - ``u_prep.u_ctx.u_ctx0.u_ram``, ``u_prep.u_ctx.u_ctx1.u_ram``
     - ``fakeregfile_128x64`` (1R1W)
     - 128 x 64
     - 8.36 x 33.60
     - 2 x 281
     - query context, ping-pong
   * - ``u_smp.u_col[j].u_bank_n.u_ram``, ``u_smp.u_col[j].u_bank_s.u_ram``,
       j = 0 to 3
     - ``fakeram_256x64`` (1RW)
     - 256 x 64
     - 16.72 x 42.00
     - 8 x 702
     - feature store
   * - Total
     -
     -
     -
     - 6,180
     -

The signal pins of both macros lie on the west edge, on M4.
A bank has its read data in the lower 18 µm and its address and controls at
the top.
The power pins are M4 stripes across the macro, and the obstructions cover
M1 to M4.

Both macros come with typical Liberty only (0.7 V, 25 C).
Their 218 ps access time and their 50 ps setup and hold at the pins are
therefore estimates at the SS and FF corners, and sign-off derates the
macros by 10%.
The kit's ``fakeregfile_128x64`` model has the wrong ports, and the project
models that macro from its LEF instead.
For the power grid each feature bank counts 3 mW and each context macro
2 mW.
Each macro clock is gated by the macro's accesses (section 13).

3.2 Window store
----------------

The feature banks hold the camera windows that queries sample.
A pixel holds 32 INT8 channels in four words of eight channels, and all
heads sample the same channels, each at its points and with its weights.
Two window buffers, two camera slots per buffer, four levels per slot,
8 x 4 pixels per level and four words per pixel give 2,048 words, which fill
the eight banks of 256 words.

The banks are interleaved by pixel parity, which selects the column, and by a
hash of slot, level and the second position bits, which selects the north or
south half.
The four corners of a sample therefore fall in four different columns, a
fill beat fills the four columns of one half at one row, and whether the two
sample ports collide depends on the offsets.
The bit assignment is given in the Taranto-DSA Interface Specification,
section 8.3.
While one buffer is sampled, the other takes its next load in the bank
cycles that the ports leave idle, and the ordering rules of section 6.4 of
that specification keep a fill from meeting a read on one word.

3.3 Context
-----------

Each context macro holds one query in 128 words, laid out as the Taranto-DSA
Microarchitecture, section 2, gives.
One context is prepared while the other is sampled.
Ingest, projection and softmax share the write port of the prepared context,
and the two sample ports take turns on the read port of the sampled one.

4. Pipeline and rates
=====================

4.1 Sample path
---------------

The path from a sample's context read to its corner words in registers takes
seven cycles without contention, as the next table gives.
The requirements allow at most eight, and an assertion in the sample
sequencer checks the bound.

=====  ================================================
Cycle  Stage
=====  ================================================
1      context read of the offset word
2      offset add
3      level scale and floor
4      window check, bank and row
5      arbiter request register
6      bank address register and macro read
7      2:1 column select into the corner register
=====  ================================================

Each port keeps the current camera's anchors and the current head's weights
in registers and prefetches its next offset word.
An offset word holds two points, and a port needs one context read for two
samples, while the ports alternate on the read port.

4.2 One-cycle loops
-------------------

Two loops must close in one cycle at SS.

The first is the bank read, from the macro clock through the macro, the 2:1
column select and the wire across the centre band into the corner register.
Its budget is given in the next table.

=====================================================  ==========
Item                                                   ps
=====================================================  ==========
clock period                                           1,000
setup uncertainty                                      30
macro access, 218 ps typical derated by 10%            240
2:1 column select and wire into the corner register    60
corner register setup and clock skew, allowance        100
margin                                                 570
=====================================================  ==========

The margin is an estimate, because the macro model is typical only.
A real macro at 0.63 V and 100 C is slower, and the margin covers an access
time of up to about 800 ps.
The 2:1 select replaces an 8:1 gather, because corner register j of either
port can only be fed from the north or the south bank of column j.
The half of each corner is known three cycles ahead, and the select is
driven from a register.

The second loop is the arbiter's grant and stall.
It starts at the two ports' request registers, each holding a mask of the
four banks that the port's next word needs.
The masks are compared across the eight banks, the port that lost the last
collision wins this one, and the stall reaches the losing port's pipeline
enables, which are clock gate enables.
The fill path writes a word only to a bank that neither port requests in
that cycle.
The planned budget is given in the next table, and the run records give the
measured paths.

=====================================================  ==========
Item                                                   ps
=====================================================  ==========
clock period                                           1,000
setup uncertainty                                      30
request register, clock to output                      60
eight-bank compare and collision flag                  60
priority select                                        30
stall fan-out to the port's clock gate enables         150
clock gate enable setup                                50
margin                                                 620
=====================================================  ==========

4.3 Throughput
--------------

Each port samples four heads.
For each kept camera a port reads 4 levels x 4 points x 4 channel groups,
64 words a head and 256 words in all, and the lanes spend
``ceil(8 / LANES)`` cycles on a word.
A query with ``k`` kept cameras therefore samples for
``k * 256 * ceil(8 / LANES)`` cycles without collisions, 768 ``k`` cycles
at the chosen ``LANES`` = 3, and the next query's sampling starts 6 cycles
behind it (0, 2, 6 and 10 cycles at ``LANES`` = 1 to 4, Taranto-DSA
Interface Specification, section 8.1).

Ingest, projection and softmax of the next query run while the current one
is sampled.
They must finish within the sampling time of a one-camera query, so that a
stream of one-camera queries keeps the ports busy apart from the 6-cycle
switch-over, at 774 cycles a query.
Ingest takes at least 105 cycles (21 beats at one beat in five cycles), and
projection and softmax together take at most 744 cycles after the header is
written, when all 24 anchor and camera pairs lie above the W threshold.
That is within the 768 cycles of one-camera sampling at ``LANES`` = 3.

A full window load is one descriptor and 256 data beats.
At ``LANES`` = 3 a port that is granted a bank requests none for the next
two cycles, and a port that loses a collision requests again while the
winner waits, so at least one cycle in three is free of requests from
both ports.
With both sources always valid, a load then enters in at most 768 cycles
from the acceptance of its descriptor, with or without collisions: the
first data beat is taken one cycle after it, the second five cycles later,
and each later beat within three cycles.
That is the sampling time of one one-camera query on the other buffer.

The conflict-free figure of a workload is the sum of
``k * 256 * ceil(8 / LANES)`` over its queries.
The workload run of the bench prints ``FIGURE sustained_pct``, which is 100
times the conflict-free figure divided by the measured cycles from the first
query beat to the last output beat.
The limit is 80.
The recorded workload changes windows as a scheduler would, with loads
overlapping the other buffer's queries.
The figure therefore includes collisions, fill traffic and waits for
windows.

4.4 Channel lanes
-----------------

``LANES``, the number of channel lanes per sample port, is the parameter
that moves size most.
It takes any value from 1 to 4, and a word takes ``ceil(8 / LANES)`` cycles
for each value, as the next table gives.

=========  ==============  ==================  ==================  =================
``LANES``  Cycles a word   One camera          Two cameras         Cells against 2
=========  ==============  ==================  ==================  =================
1          8               2,048 cycles        4,096 cycles        about -3,000
2          4               1,024 cycles        2,048 cycles        0
3          3               768 cycles          1,536 cycles        about +3,000
4          2               512 cycles          1,024 cycles        about +6,000
=========  ==============  ==================  ==================  =================

At ``LANES`` = 3 the last cycle of a word carries two channels.
At ``LANES`` = 4 a one-camera query samples for 512 cycles, less than the
next query's preparation, and the ports read in nearly every cycle, which
leaves loads few idle bank cycles.
``LANES`` is set after the first synthesis and the first placement to the
value whose placed cell count is nearest 48,000, among the values at which
preparation fits within one-camera sampling and the workload reaches the 80%
limit (Taranto-DSA Design Review, DR-7).
The first placements gave 39,947 cells at ``LANES`` = 2 and 41,019 at
``LANES`` = 3, and ``LANES`` = 4 is excluded because a 744-cycle
preparation does not fit in 512 cycles, so ``LANES`` is 3.
The preparation margin at that value is 24 cycles.

5. Clocks, resets and modes
===========================

The block has two clocks.
``clk`` (1.0 GHz) clocks everything except the ring node and its registers,
which run on ``ring_clk`` (100 MHz), asynchronous to ``clk``.
What each reset does at the ports, and the settings of both modes, are given
in the Taranto-DSA Interface Specification, section 3.

Two crossings join the domains.
The configuration copy moves 1,248 bits of held data from the ring registers
into the compute-side copy, and the status read-back brings the copy-valid
flag into the ring domain.
Both use a request and an acknowledge, each through a two-flop synchronizer.
The held data has no reset and does not change while its request or
acknowledge is high, and a side leaving reset ignores an acknowledge that it
did not request.
The crossing paths are bounded by a maximum delay of 1.0 ns, the longest
that the limits of this specification allow, and carry no hold check.

Each reset is synchronized by a three-stage synchronizer of its clock, in
assertion as well as in release.
The second stage gates the ready and valid outputs of its domain, and the
third resets the logic behind them one cycle later, so that no transfer is
taken by logic in reset.
Control state resets synchronously, because no scan flop of the kit has an
asynchronous reset, and datapath registers have no reset.
A clock gate whose register group has a reset is enabled while the reset is
asserted, and the reset then reaches all registers behind it.
With ``test_mode`` high each internal reset follows its port, so that test
patterns control it.

Two modes are timed.
In ``func`` both clocks run at speed with ``scan_en`` and ``test_mode`` low.
In ``shift`` both clocks run at 100 MHz with both signals high, and all
clock gates pass the clock.
Capture is timed as ``func``.
Setup uncertainty is 30 ps and hold uncertainty 10 ps in both modes, with 5%
on-chip variation on cells and nets, and hold is also met at FF.

6. Floorplan
============

6.1 Outline
-----------

The outline is a 2:1 rectangle with its long side east-west, sized for 52%
utilization of cells, tap cells and macros over the core.
The next table derives the first cut from the area estimates.
The outline is fixed at RTL freeze from the placed netlist.
The RTL was frozen at ``LANES`` = 3, and the outline it fixes is a core of
230.04 x 113.94 µm (die 232.2 x 116.1 µm), filled to 51.5% at the
floorplan against the planned 52%.
After the freeze an RTL change needs a reason from a report, a review row
or a failing test.

==============================  ==============  ==============
Item                            Low estimate    High estimate
==============================  ==============  ==============
standard cells (µm²)            7,500           9,000
tap and end cells (µm²)         120             120
macros (µm²)                    6,180           6,180
total (µm²)                     13,800          15,300
core at 52% (µm²)               26,540          29,420
2:1 core (µm)                   230 x 115       243 x 121
==============================  ==============  ==============

The first cut takes the middle, a core of 236.52 x 118.26 µm (4,380 sites of
0.054 µm by 438 rows of 0.27 µm), or 27,970 µm².
Its utilization is 49% at the low cell estimate and 55% at the high one.

6.2 Regions
-----------

Data flows from west to east through the middle of the core, as the sketch
shows.

.. code-block:: text

    north:  q_ pins           clk     fill_ pins over the bank block     ring_ pins (NE)
          +-----------------+------------------------------------+-----------------+
          | ctx0 ctx1       | n0 |ch A| n1  n2 |ch B| n3         | ring node,      |
          | query ingest    | north banks, pins into channels    | configuration,  |
  act_w ->| softmax         | pass-through bus on M6 and M7      | projection      |-> act_e
          +-----------------+------------------------------------+-----------------+
          | sequencers,     | arbiter, column selects,           | lanes,          |
          | address gen     | corner registers                   | accumulators    |
          +-----------------+------------------------------------+-----------------+
          |                 | s0 |ch A| s1  s2 |ch B| s3         | output stage    |
          +-----------------+------------------------------------+-----------------+
    south:  scan_ pins                                              out_ pins

The next table gives the regions of the first cut and an estimate of their
fill, at 0.17 µm² a cell (8,250 µm² over 48,000 cells).
Buffers and the clock tree, about 700 µm², come on top and spread over all
three.

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 16 12

   * - Region
     - x (µm)
     - Contents
     - Cells and macros (µm²)
     - Fill
   * - West
     - 0 to 68
     - context macros, query ingest, context store, softmax, sample
       sequencers, first pass-through stage
     - 1,620 + 560
     - 27%
   * - Bank block
     - 68 to 168
     - eight banks, two channels, feature columns, arbiter, fill ingest,
       sample weights
     - 1,800 + 5,620
     - 63%
   * - East
     - 168 to 236.5
     - ring node and configuration, projection unit, lanes, accumulators,
       output stage, second pass-through stage
     - 4,140
     - 51%

The bank block is the fullest region and the west has room to spare.
If the global-route congestion map shows the centre band crowded, the sample
weights move to the west region, next to the sequencers that feed them.

6.3 Bank block and channels
---------------------------

The eight banks form a block about 100 µm wide in the middle of the core,
made of four columns of 16.72 µm and two channels of 16.6 µm.
Column j stacks north bank j over south bank j.
North banks sit flush with the north core edge with their read data towards
the centre, and south banks sit flush with the south edge, mirrored so that
their read data faces the centre too.
Columns 0 and 1 face each other across channel A, columns 2 and 3 face each
other across channel B, and the backs of columns 1 and 2 abut.
The orientations that follow from the pins on the west edge of each macro
are given in the next table.

======  ==========  ==========  ============================
Column  North bank  South bank  Pins face
======  ==========  ==========  ============================
0       MY          R180        east, into channel A
1       R0          MX          west, into channel A
2       MY          R180        east, into channel B
3       R0          MX          west, into channel B
======  ==========  ==========  ============================

Each channel holds, for its two columns, the address and write registers of
four banks (74 each), the corner registers of both ports (128 a column) with
their 2:1 selects, the hold buffers of the macro inputs, and its tap cells.
That is about 550 flip-flops and up to about 1,500 hold buffers
(``HB1xp67_ASAP7_75t_L``, five for each of the 296 inputs), about 310 µm² in
a channel of about 1,960 µm².
With the macros clocked ahead of their registers (section 8), the layout of
run R10 holds 228 hold cells at all macro inputs together.
The channel thus stays below 20% utilization and leaves its tracks to the
256 read-data wires that enter it from its two columns.
The kit's tap insertion leaves short rows beside a macro without taps, so
the floorplan places the channels' tap cells itself and keeps each cell
within 30 µm of a tap.

6.4 Centre band
---------------

Between the bank rows lies a centre band of 34.26 µm.
It holds the arbiter, the column selects and the corner registers at the
mouths of the channels, and it carries the 512 corner bits of both ports east
to the lanes.
Its horizontal layers M4 and M6 offer about 1,170 tracks across the band
after the M6 straps, of which the corner data takes less than half.
The global-route congestion map confirms or moves this band.

6.5 Pass-through bus
--------------------

The pass-through bus enters at the west edge below the context macros and
leaves at the east edge level with the north bank row (section 6.6).
Its first stage sits in a strip along the west edge and its second stage
along the east edge.
Between them the 264 bits cross the north bank row on M6 and M7, above the
macros' obstructions on M1 to M4, and the centre band keeps its tracks for
the columns and lanes.
Over the 42 µm bank row M6 offers 656 tracks, about 560 after the straps, so
the bus takes about half of them.
The wire between the stages is about 240 µm long, and its delay from the
platform's M6 figures (11.9 Ω/µm, 0.18 fF/µm) is about 60 ps without
repeaters.
Each end has 0.42 ns between pin and stage register, the 0.55 ns outside
budget and the 30 ps uncertainty taken from the period.

6.6 Pins and layers
-------------------

The pins are placed by interface as the next table gives.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Interface
     - Pins
     - Edge
     - Position
   * - query stream (``q_``)
     - 259
     - north
     - west part, over the west region
   * - fill stream (``fill_``)
     - 269
     - north
     - over the bank block
   * - ``clk``, ``rst_n``
     - 2
     - north
     - centre
   * - ring (``ring_``), ``ring_clk``, ``ring_rst_n``
     - 68
     - north
     - northeast corner
   * - output stream (``out_``)
     - 262
     - south
     - east part
   * - scan and test (``scan_``, ``test_mode``)
     - 18
     - south
     - west part
   * - pass-through in (``act_w_data``)
     - 264
     - west
     - below the context macros
   * - pass-through out (``act_e_data``)
     - 264
     - east
     - whole edge
   * - total
     - 1,406
     -
     -

The pin placer puts the north and south pins on M5 and the west and east
pins on M4, one pin every 0.096 µm, which is every second track.
The densest runs are the 264 pass-through pins on each side edge, which
take 25.2 µm.
The floorplan gives ``act_w_data`` the west edge from the south corner up
to the halo of the context macros, because those macros block M1 to M4 in
the north of the edge, and ``act_e_data`` the whole east edge.
In the layout of run F2 the placer put the west pins at y = 54.2 to
79.4 µm and the east pins at y = 88.8 to 114.1 µm.
With the two stages held to their edges (run R10) it spreads them over
their whole spans, the west pins from y = 2.0 to 79.4 µm and the east pins
from 2.0 to 114.1 µm.
The context macros sit in the north of the west region, clear of the strip
of the first pass-through stage, with their pins turned east towards the
region's logic.

Signals route on M1 to M7, and M8 and M9 carry power only.
LVT is the main cell flavour, and SLVT may replace at most 25% of the cells
where timing needs it.

6.7 Spare cells
---------------

The base layers carry clusters of spare cells, so that a logic fix found
after tape-out can be made in the metal layers alone.
One cluster serves one small fix, and a larger fix takes the clusters
around it.
The fixes that an ECO of this block is expected to need, and the cells that
each takes, are given in the next table.

========================================================  ==========================================
Fix                                                       Cells
========================================================  ==========================================
changed condition in a sample sequencer or the arbiter     NAND2 or NOR2, AOI21 or OAI21, inverter
inverted or extra term in a state machine                  inverter or XOR2, NAND2 or NOR2
one more register bit in the ring node                     scan flop, AOI22 as load select, inverter,
                                                           NAND2 to decode the write
changed select in the output stage                         AOI21 or OAI21, inverter, BUFx4 to drive
                                                           the select's 256 loads
========================================================  ==========================================

A cluster holds enough cells for any one fix of the table, or for two of
the gate-only fixes at once, from the cells that synthesis already uses,
as the next table gives.
All are LVT, and the flop is the scan flop of the design.

=========================  =====  =========================================
Cell                       Count  Use
=========================  =====  =========================================
``INVx2_ASAP7_75t_L``      2      inversion, small drive
``BUFx4_ASAP7_75t_L``      1      drive of a wide select
``NAND2x1_ASAP7_75t_L``    2      terms, write decode
``NOR2x1_ASAP7_75t_L``     2      terms
``AOI21x1_ASAP7_75t_L``    1      conditions
``OAI21x1_ASAP7_75t_L``    1      conditions
``AOI22x1_ASAP7_75t_L``    1      2:1 select, register load
``XOR2x2_ASAP7_75t_L``     1      inverted term, compare
``SDFHx1_ASAP7_75t_L``     1      register bit
``TIEHIx1_ASAP7_75t_L``    1      constant 1 for a fix
``TIELOx1_ASAP7_75t_L``    1      holds the cluster's inputs, constant 0
=========================  =====  =========================================

That is 13 spares and one tie cell, 2.97 x 0.54 µm in two rows.
Every input of a spare is tied to the cluster's tie-low cell, and every
output is left open.
The flop's clock, data, scan enable and scan input are tied low, and it is
kept out of the scan chains.
The gates and tie cells are dont_touch, so no repair resizes, moves or
uses them.
The flop is left free, because the tree builder stops on a flop it may not
touch, and its clock pin is tied, so the tree never reaches it.

The clusters lie on a base grid of 26 x 22.8 µm over the whole core (nine
columns by five rows), which puts every point of the core within 17.3 µm
of a grid point.
A second grid, offset by half a pitch in both directions, adds points in
the centre band between the bank rows and east of the bank block, where
the sample path and the lanes make the logic densest.
There every point is within 11.5 µm of a grid point.
A point that falls in a macro or its 2 µm halo, in a keep-out, or in a
pass-through band with its halo takes the nearest legal two-row box within
half a pitch.
A point with no such box looks as far as a whole pitch, because the
channels beside the keep-outs between the bank columns would otherwise lie
beyond the reach of every cluster.
The two points on the keep-out between columns 1 and 2 (x = 118.1 µm), in
the north and south bank rows, find their boxes this way, at x = 137.1 µm
in channel B.
A strip between a macro's halo and the west or east edge of the core that
is narrower than half a pitch but wide enough for a cluster gets one more
point at its middle, because the grid points beside such a macro find
their boxes on its far side.
The strip between context macro 0 and the west edge is the only one, and
its cluster lies at (2.3, 98.0 µm).

Release 1.1's plan dropped the two keep-out points and had no cluster in
that strip, 59 clusters in all.
Laid out from the RTL of release 1.4 at 1.0 GHz, it left a projection cell
in the strip 20.6 µm from every cluster, over the reach of 20 µm, and the
plan above replaced it.
The next table gives what the plan reaches in the final layouts, as the
spare check reads them.
R14 and G5 have their clusters at the same places.

==============================================  ==============  ==============  ==============
Item                                            R12             R14             G5
==============================================  ==============  ==============  ==============
clusters (base grid, offset grid, edge strip)   59 (43, 16, 0)  62 (45, 16, 1)  62 (45, 16, 1)
spares                                          767             806             806
tie cells                                       59              62              62
spares, share of the placed cells               1.6%            1.7%            1.6%
farthest logic cell from a cluster              19.3 µm         19.2 µm         19.2 µm
limit                                           20 µm           20 µm           20 µm
==============================================  ==============  ==============  ==============

The clusters are created after global placement and placed fixed, so
detailed placement legalizes the logic around them.
The Taranto-DSA Integration Notes, section 15, give the map of the
clusters.

6.8 Metal patch of release 1.2
------------------------------

Release 1.2 adds STATUS bit 4, packet dropped, and the metal revision 0x01
in ID (Taranto-DSA Interface Specification, section 7.3) to the layout of
release 1.1 in the metal layers alone.
The base layers are those of run R12, and the patch was the first change
of the RTL after freeze.
It is written from R12's final netlist, so each term below is a net that
R12 already has.
The next table gives the nets that the patch reads.

============  ===================================================  ================
Net           Function in R12                                      Driver
============  ===================================================  ================
``_13050_``   the first word of a run is in the second stage       AND3x2
``_15469_``   no whole packet (the inverse of ``packet_whole``)    OR3x1
``net5369``   ring reset, active high                              INVx2
``_13783_``   write strobe                                         INVx1
``_15553_``   write data bit 4                                     INVx1
``_14735_``   STATUS not addressed                                 INVx1
``_14734_``   STATUS addressed                                     AND3x1
``_14741_``   ID not addressed                                     INVx1
``_13052_``   a read is being answered                             INVx1
``_13051_``   no read is being answered                            OR2x2
``_14968_``   inverse of the old next value of read data bit 4     OA211x2
``_14785_``   inverse of the old next value of read data bit 0     OA332x1
============  ===================================================  ================

The flag is held in the spare flop of cluster c18 and made by four spare
gates.
With ``b`` for the flag and ``drop`` for the first net of the table and
the inverse of the second, its next value is::

    not reset and (drop or (b and not (STATUS addressed and write strobe
    and write data bit 4)))

Read data bit 4 takes ``b`` where a read of STATUS is answered, and read
data bit 0 takes 1 where a read of ID is answered.
The two read terms replace the data inputs of ``ring_out_data[4]`` and
``ring_out_data[0]``, whose old drivers stay in place with their outputs
open.
The next table gives every spare that the patch takes.
An AOI21 ANDs its first two inputs and an OAI21 ORs them.

===================  ======  =======================================================  =====================
Spare                Cell    Inputs                                                   Output
===================  ======  =======================================================  =====================
``spare_c13_nand1``  NAND2   ``_13783_``, ``_15553_``                                 ``eco_clear_n``
``spare_c13_nor1``   NOR2    ``_14735_``, ``eco_clear_n``                             ``eco_clear``
``spare_c18_nor1``   NOR2    ``eco_dropped_n``, ``eco_clear``                         ``eco_hold``
``spare_c18_aoi1``   AOI21   ``_13050_`` and ``_15469_``, ``eco_hold``                ``eco_next_n``
``spare_c18_nor2``   NOR2    ``net5369``, ``eco_next_n``                              ``eco_next``
``spare_c18_flop1``  SDFHx1  D ``eco_next``, SI ``_00533_``, SE ``net3741``           ``eco_dropped_n``
``spare_c13_nand2``  NAND2   ``_13052_``, ``_14734_``                                 ``eco_status_read_n``
``spare_c13_oai1``   OAI21   ``eco_status_read_n`` or ``eco_dropped_n``, ``_14968_``  ``eco_read_data4``
``spare_c44_oai1``   OAI21   ``_13051_`` or ``_14741_``, ``_14785_``                  ``eco_read_data0``
===================  ======  =======================================================  =====================

Cluster c18 (90.6, 80.7 µm) lies beside the ring node's framing logic and
c13 (58.6, 80.7 µm) beside its read multiplexer, and c44 (77.5, 69.4 µm)
lies between that multiplexer and ``ring_out_data[0]``.
The flop is clocked from ``clknet_leaf_17_ring_clk``, the leaf of
``ring_out_data[4]`` and its neighbours 0.4 µm from it, and its scan
enable comes from ``net3741``, the ``scan_en`` buffer of the same flops.
It joins chain 7 between ``ring_out_data[4]`` and ``ring_out_data[6]``:
its scan input takes the former's output, and the latter's scan input
takes the new flop's output, which is also the flag's inverse.
No cell is added, removed, moved or resized.
The plan is the file ``flow/eco/status_drop.plan``, from which both the
patch and the spare check read it.

From release 1.4 both speed grades are synthesized from RTL that holds
STATUS bit 4 and the metal revision, so neither layout carries the patch
and none of their spares is used.
The patch, its plan and layout R13 are kept at commit ``5190980``, from
which ``make gds`` builds R12 and R13 again.

7. Power grid
=============

The grid runs from M1 rails on each cell row through M5 and M6 straps to
straps on M7, M8 and M9, and the block's supply pins are its M9 straps.
The banks and context macros have their power pins on M4, across the macro,
and a macro grid of M5 straps over each macro joins them to the grid.

Static drop is limited to 3% of 0.7 V, 21 mV per rail.
It is computed at the workload's power plus 3 mW for each feature bank and
2 mW for each context macro, 28 mW of macro power in all.
The grid is fed at the NPU's bump positions, assumed to be 16 µm pads on a
50 µm grid for each rail, with the VDD and VSS grids interleaved.

Until the workload's power is measured, the grid is sized for 45 mW of logic
power, about 1.6 W/mm² over the core, an assumption on the safe side.
The loads that follow are given in the next table.

==============================================  ================
Item                                            Value
==============================================  ================
logic power, sizing assumption                  45 mW
macro power                                     28 mW
current per rail at 0.7 V                       104 mA
pads per rail over the core                     about 11
current per pad                                 about 9.5 mA
current per feature bank                        4.3 mA
drop budget per rail                            21 mV
M1 rail drop between straps 5.4 µm apart        under 0.2 mV
==============================================  ================

The M5 straps reach the M2 rails through stacked vias at every rail.
The rails lie every 0.27 µm and the M4 tracks every 0.048 µm, so a stack's
M4 pad centred on its rail falls between two tracks and blocks both.
The stacks are built with their M3 and M4 pads on the routing grid, where
each pad blocks one M4 track, which adds 2.3% to the M4 capacity of global
routing (run R11).

With the M5 straps of each rail 5.4 µm apart, the M1 rails take almost none
of the budget, which is left to the vias and to the M5 to M9 straps between
the pads.
At that pitch three M5 straps of each rail cross each bank.

Sign-off counts each macro's Liberty power on top of the 3 mW and 2 mW
above, so the measured macro power was 61.7 mW, not 28 mW, of 71.8 mW in
all on the workload (an estimate, since the macro views are typical only).
Most of it was the macro clock pins, clocked in every cycle until release
1.4 gated them (section 13).
The grid was therefore widened, as the next table gives, and its drop is
1.99% on VDD and 2.49% on VSS.

======  ==============================================
Layer   Straps
======  ==============================================
M5      0.216 µm wide, each rail 5.4 µm apart
M7      5.4 µm pitch
M8      10.8 µm pitch
M9      12.5 µm pitch, a strap pair under every pad
======  ==============================================

With the macro clocks gated, the macros draw 35.0 mW of 46.6 mW in all
on the workload in layout R14 (run F21, an estimate), 28 mW of it the
fixed power above, and the drop is 2.06% on VDD and 1.55% on VSS.
The grid stays as it is, since it was sized for the larger load.

The chip's drop from its supply to the pads adds to the block's drop, as
the Taranto-DSA Integration Notes, section 8, say.

8. Clock structure
==================

``clk`` enters at the centre of the north edge and drives one tree over the
compute domain.
``ring_clk`` enters at the northeast corner and drives a small tree over the
ring node and its registers, about 1,400 flip-flops in the northeast.
The two trees share no buffers.

The macro clock pins are clocked 50 ps ahead of the mean register arrival.
Each macro input must hold 50 ps after the macro clock, and the registers
that launch into it give about 20 ps of clock-to-output at FF, so a macro
clocked with its registers would need a hold cell on nearly every one of
its 880 inputs.
Clocked ahead, the bank read and the context read gain 50 ps, and the macro
inputs, whose setup slack is about 500 ps, lose it.
The macros stay on the register tree, so the lead follows the tree at
every corner.
Each macro clock branch passes through the macro's clock gate (section
13.1), which sits in the macro's wrapper between the tree and the macro
clock pin.

The 1.0 GHz grade and the compact derivative set the lead as a clock
latency on the macro clock pins before the tree is built, and the tree
builds it as skew through the gate, whose delay becomes part of the
branch.
The 1.1 GHz grade and the parity derivative build the tree without the
lead, because a tree that builds it delays every register instead.
Each group of macro clock gates is then re-tapped on a branch buffer of
its own where its pins arrive 50 ps ahead of the registers
(``flow/macro_branch.tcl``).
The next table gives the final layouts (``make clock-report``, SS, no
derates, extracted parasitics).

=============================  ============  ============  ============  ============
Item                           R15           D4            G7            B3
=============================  ============  ============  ============  ============
macro clock pins, ps           264 to 276    234 to 246    243 to 254    241 to 267
gated registers, mean, ps      325           298           296           299
gated registers, spread, ps    24            26            28            41
bank input hold slack, ps      76.5          77.6          73.7          64.7
context input hold slack, ps   85.5          98.0          90.0          86.5
=============================  ============  ============  ============  ============

The gate's own clock pin lies ahead of the macro clock pin, so the enable
of each gate is timed against an earlier edge than the registers see
(section 13.1).

Port registers sit next to their pins, and the tree clocks them close to the
mean arrival that the port budgets count from.
No port register then loses part of its budget to skew.
The two pass-through stages are port registers at opposite edges.

Each register group of more than eight flops with a load enable is behind
an integrated clock gate (``ICGx1_ASAP7_75t_L``) whose test enable is
``scan_en``, and the stall of each sample port acts on these gate enables.
Smaller groups with a load enable (control state, and the eight-flop
``maximum`` of the softmax unit, ``buf_load`` of fill ingest, the token
entries of each accumulator and ``smp_rd_addr``) keep a hold multiplexer,
because gates would save at most 0.10 mW on the workload for all of them
together at 1.0 GHz and 0.11 mW at 1.1 GHz (Run Record: Power, section 3).
Each macro clock is behind a gate of the same cell in the macro's wrapper,
enabled in the cycles that access the macro, with ``scan_en`` as its test
enable too.
The two flops of each synchronizer are placed side by side with no logic
between them.

9. Scan
=======

All flip-flops except those of the reset and crossing synchronizers are
scan flops (``SDFHx1_ASAP7_75t_L``) in the layout.
Flops are swapped for scan flops after the floorplan and stitched by
location after the first global placement into the eight chains of the next
table.
Once the clock tree stands, each chain keeps its flops and is ordered again
by clock leaf, the latest leaf first and then from flop to nearest flop, so
that no shift path captures on a later leaf than it launches from.

======  ============  =============================================
Chain   Clock         Flip-flops (runs R13, R14 and G5)
======  ============  =============================================
0 to 6  ``clk``       1,513 or 1,514 each, balanced within 10%
7       ``ring_clk``  1,373 (1,372 in R12)
======  ============  =============================================

No chain ends on the first stage of a synchronizer.
The scan flop has only an inverted output, and the chains invert at each
stage (Taranto-DSA Interface Specification, section 11).
Shift hold is repaired with ``scan_en`` left free in the flow, and
``scan_en`` gets a separate buffer tree.
At 100 MHz one load of the longest chain, 1,514 flops, takes 15.1 µs.
The macros are clocked in every shift cycle, and their contents are
undefined after a scan test (section 13.4).

10. Verification plan
=====================

A bit-exact reference model is written from the Taranto-DSA Interface
Specification before the RTL.
The self-checking testbench is written from the same specification,
independently of the RTL, and checks each output beat against the model.
Its runs are given in the next table, and all of them together take under
40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Coverage
   * - ``workload``
     - the recorded workload, with window changes and loads overlapping the
       other buffer's queries. It prints ``FIGURE sustained_pct`` and gives
       the activity for power.
   * - ``random``
     - random traffic, gaps in valid, back-pressure on ``out_ready``, and
       framing errors on the query stream
   * - ``lockstep``
     - both ports in lockstep on colliding banks, arbiter priority, stalls,
       and fill writes between reads
   * - ``bounds``
     - corners outside the image and the window at every level and slot,
       anchors with W at or below the threshold, missed anchors in kept
       cameras, queries with no hit
   * - ``windows``
     - loads during the other buffer's queries, a query waiting for its load,
       release by ``last_use``, loads interleaved over both buffers, a load
       cut by a new descriptor
   * - ``extremes``
     - softmax and rounding extremes, such as equal logits, one dominant
       logit and saturation at the output
   * - ``ring``
     - register map, reads and writes, packets for another node, incomplete
       packets, a commit in mid-query, a write during a pending commit
   * - ``ring_drop``
     - STATUS bit 4: runs of 1, 3 and 4 words each before a whole packet,
       headers of every kind in dropped runs, writes that do and do not
       clear it, a clearing write next to a drop and inside a dropped run,
       runs during and just after the ring reset, a dropped run whose first
       word meets the reset's first cycle, and reads of ID
   * - ``reset_compute``
     - ``rst_n`` alone in mid-query, mid-load and mid-burst under
       back-pressure, an access in the first cycle after release, and a
       compute reset with configuration written but not committed
   * - ``reset_ring``
     - ``ring_rst_n`` alone in mid-packet and mid-transfer, with a packet in
       the first cycle after release
   * - ``passthrough``
     - the two-cycle latency of the bus, also during either reset
   * - ``reuse``
     - a query that names a buffer and load number while the buffer's
       last-use query is still in flight waits for the next load, with a
       second query that hits a camera and one that hits none; and
       ``rst_n`` falling at each of five cycles in a row while a query that
       hits no camera passes its head entries down the sample sequencer,
       with no output beat after the release

The further checks of the next table complete the plan.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Coverage
   * - Gate-level runs
     - each bench run on the synthesized and on the final netlist, from
       random start states and from all ones, at sign-off
   * - Four-state simulation
     - a short run from an unknown state, in which no control output is
       unknown once reset has acted
   * - Scan shift simulation
     - a pattern shifted through each of the eight chains of the final
       netlist, with the inversion at each stage
   * - Sample path assertion
     - the 8-cycle bound from context read to corner registers, in the
       sample sequencer, during all runs
   * - ``LANES`` runs
     - the bench at ``LANES`` = 1 to 4, outside sign-off
   * - Equivalence
     - the last netlist of the flow in CI against the RTL, and the
       synthesized and final netlists of each grade against the RTL
       (``make equivalence``, ``make grade-equivalence``)
   * - Ring mutants
     - hand-written mutants of the packet-dropped logic against the ring
       runs (``make ring-mutants``)
   * - Sequencer mutants
     - hand-written mutants of the sample sequencer against every run, in
       the grades' RTL and the parity derivative's, each shown at the ports
       where its listing says so (``make sequencer-mutants``)

The run records say which of these runs have been made and what they gave.

11. Main sizes and margins
==========================

The sizes and margins derived in this document are collected in the next
table.
Figures that rest on the typical-only macro models are marked as estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 32 18

   * - Item
     - Value
     - Section
   * - cells before buffering, ``LANES`` = 2
     - about 44,000
     - 2
   * - placed cells, target
     - about 48,000
     - 4.4
   * - cell area
     - 7,500 to 9,000 µm²
     - 2
   * - macro area
     - 6,180 µm²
     - 3.1
   * - core, first cut
     - 236.52 x 118.26 µm
     - 6.1
   * - utilization of the first cut
     - 49% to 55%
     - 6.1
   * - sample path, context read to corner registers
     - 7 cycles (at most 8)
     - 4.1
   * - bank read loop margin
     - about 570 ps (estimate)
     - 4.2
   * - arbiter loop margin, planned
     - about 620 ps
     - 4.2
   * - one-camera sampling at ``LANES`` = 3
     - 768 cycles
     - 4.3
   * - full window load at ``LANES`` = 3
     - at most about 770 cycles
     - 4.3
   * - sustained figure
     - at least 80%
     - 4.3
   * - channel utilization
     - under 20%
     - 6.3
   * - centre band tracks used by corner data
     - under half
     - 6.4
   * - M6 tracks over the bank row used by the pass-through bus
     - about half
     - 6.5
   * - static drop budget
     - 21 mV per rail
     - 7
   * - longest scan chain
     - 1,514 flops, 15.1 µs at 100 MHz (runs F2, R10 and R14)
     - 9
   * - macro clock pin power on the workload, gated
     - 5.6 mW at 1.0 GHz, 6.1 mW at 1.1 GHz (estimate)
     - 13.2
   * - workload energy, goal
     - at most 834 nJ at 1.0 GHz, 849 nJ at 1.1 GHz
     - 13.3

12. Speed grades
================

12.1 Grades
-----------

The block is made in two speed grades of one logic.
From release 1.4 both grades are laid out from the same RTL at
``LANES`` = 3 by one set of rules (``flow/grade.mk``), the 1.0 GHz grade
for a compute clock of 1.000 ns at SS and the 1.1 GHz grade for 0.909 ns.
STATUS bit 4 is built by synthesis in logic in both, not from spare cells.
A chip carries one grade, and either grade fits the same slot.
The next table gives the two grades.

==========================  =====================================  ========================================
Item                        1.0 GHz grade                          1.1 GHz grade
==========================  =====================================  ========================================
``clk`` at SS               1.0 GHz, period 1.000 ns               1.1 GHz, period 0.909 ns
layout                      R15, flow variant ``g1000``            G7, flow variant ``g1100``
ID                          0x7D5A0101                             0x7D5A0101
sign-off configuration      ``signoff/taranto_dsa.toml``           ``signoff/taranto_dsa_1100.toml``
limits                      ``signoff/taranto_dsa.limits.toml``    ``signoff/taranto_dsa_1100.limits.toml``
design file                 ``design.json``                        ``design_1100.json``
flow target, build folder   ``make gds``, ``build/flow``           ``make grade-gds``, ``build/g1100``
release run                 F44                                    F45
==========================  =====================================  ========================================

In release 1.3 the 1.0 GHz grade was layout R13, the layout R12 of
release 1.1 with the metal patch of section 6.8, and the 1.1 GHz grade
was layout G4 of the same logic.

The 1.1 GHz grade keeps every other figure of the 1.0 GHz grade:
``ring_clk`` at 10 ns, scan shift at 100 MHz, the uncertainties and OCV of
section 5, the port budgets in ps, the layers (signals up to M7, supply
pins on M9), the size ceiling of 96,000 cells, the outline and the
sustained-rate goal of 80%.
The port budgets stay in ps because the logic and wires outside the block
do not get faster, so each port path loses 91 ps inside the block.
The pass-through bus then has 0.329 ns between pin and stage register,
against 0.42 ns in section 6.5.
The testbench and its cases are locked and shared by both grades.

The limits, the constraints and the design file differ between the
grades.
The 1.1 GHz limits give ``clk`` a period of 0.909 ns and the crossings and
asynchronous resets a longest delay bound of 0.909 ns.
They count 3.3 mW per feature bank and 2.2 mW per context macro for the
static drop, the 3 and 2 mW of section 7 scaled with the clock (30.8 mW
of macro power in all).
Each mode keeps one SDC, which reads the compute period in ps from the
environment variable ``CLK_PERIOD_PS``, takes 1000 when it is not set,
and bounds the crossings and resets to one period.
The 1.0 GHz flow sets 1000, and the 1.1 GHz flow and sign-off modes set
909.
The 1.1 GHz design file differs from ``design.json`` in ``clk`` alone, at
0.909 ns for period and target, so the bench, the workload power and the
drop are run at the grade's clock.
The goals of section 13.3 hold each grade to its own cycles, run length
and workload energy.

Each grade's flow synthesizes the RTL at the grade's period and runs
floorplan, grid, placement, scan, clock tree, routing, spares, fill and the
final report.
The spares follow the plan of section 6.7, and none is used.
Both layouts keep R12's floorplan plan, with its macros, regions,
keep-outs and grid.
The 1.0 GHz grade builds the clock tree with R12's settings, and the
1.1 GHz grade builds it without the macro clock lead, with its macro clock
gates re-tapped after the tree and its ring clock gates beside their
registers (section 8).
Their global routes keep a reserve of 0.10 on M6 instead of R12's 0.15,
because M6 is the only horizontal layer across the banks (they block M1
to M4) and the nets that cross a bank need no pin access there.
Macros, regions, grid and clock tree may later change, each with its
reason.

12.2 Closure targets
--------------------

The layout of each grade is closed to the targets of the next table, with
``clk`` at the grade's period.

==============================================  ============================================
Item                                            Target
==============================================  ============================================
setup slack at SS after routing                 at least +10 ps, the margin that a later
                                                metal patch needs
hold slack at FF                                not negative
static drop                                     at most 3% per rail (21 mV)
SLVT cells                                      at most 25% of cells
``clk`` skew, registers and macro clock pins    at most 100 ps, the block's own bound
global-route overflow                           none
routing violations                              none
==============================================  ============================================

The fixed cycles of section 4 hold in both grades.
The bank read reaches the corner registers through the column select in one
cycle, a sample's context read reaches its corner words in at most 8
cycles, and the arbiter's grant and stall close in one cycle.
At 0.909 ns the loops of section 4.2 keep their allowances and lose 91 ps
of margin, which leaves about 479 ps on the bank read (an estimate) and a
planned 529 ps on the arbiter loop.

A class of path that misses is closed in the layout.
The RTL is changed for the 1.1 GHz grade alone only where the layout
cannot close a class of path, and then as a parameter whose default
follows a define that only that grade's design file sets, so the logic of
the 1.0 GHz grade stays as it is.
No such change has been made.

Each grade is signed off with its own configuration, whose ``gatesim``
check runs the whole bench on the final netlist.
The project's own checks run on each layout: equivalence of the final
netlist to the RTL (``make equivalence``, ``make grade-equivalence``), the
scan-shift simulation of its chains, the spare check, the LEF check of
section 12.3 and every other own check.

12.3 Outline and pins
---------------------

Both grades have the outline of release 1.2, a die of 232.2 x 116.1 µm,
and its pins in the same places and the same order.
Their LEFs therefore have release 1.2's outline and pins.
The flow places each pin at the floorplan where the pin placement of
R12's flow put it, and stops when a signal port is missing from that
placement.
The first global placement is made with the pins in place, so that the
cells that meet them, the pass-through stages above all, are placed
beside them.
``make lef-check`` and ``make grade-lef-check`` compare each grade's LEF
with R12's, which equals release 1.2's LEF byte for byte, and fail on any
difference in outline, pin names, pin order, direction, use, layers or
shapes.
Obstructions are not compared, since the inside of the block may differ.

13. Power
=========

13.1 Macro clock gates
----------------------

Each macro clock is behind an integrated clock gate
(``ICGx1_ASAP7_75t_L``, in the ``clock_gate`` wrapper) inside the macro's
wrapper, and the gate is enabled in the cycles in which the macro is
accessed.
The test enable of each gate is ``scan_en``.
A macro holds its read data while it is disabled, so a stopped clock
changes nothing at its ports, and the block gives the same outputs in the
same cycles as with free-running macro clocks.
The next table gives the twelve gates and their enables.

.. list-table::
   :header-rows: 1
   :widths: 36 12 14 38

   * - Gates
     - Macro pin
     - Enable
     - Source of the enable
   * - ``u_smp.u_col[j].u_bank_n.u_clock_gate``,
       ``u_smp.u_col[j].u_bank_s.u_clock_gate``, j = 0 to 3
     - ``clk``
     - ``ce_in``
     - ``bank_enable`` of ``feature_column``, a register
   * - ``u_prep.u_ctx.u_ctx0.u_read_gate``,
       ``u_prep.u_ctx.u_ctx1.u_read_gate``
     - ``rclk``
     - ``ren_in``
     - ``rd_en`` of ``context_store``, set for a sample port's read or the
       softmax read of that context and decoded from registers in the
       cycle of the read
   * - ``u_prep.u_ctx.u_ctx0.u_write_gate``,
       ``u_prep.u_ctx.u_ctx1.u_write_gate``
     - ``wclk``
     - ``wen_in``
     - ``wr_en`` of ``context_store`` for the prepared context, set for
       the writes of ingest, projection and softmax

The enable of each gate is the enable pin of the macro that it clocks.
A context macro has one gate for each of its two clocks.
On the recorded workload its reads and writes never fall in one cycle, and
a single gate for both clocks would cost 10.6 nJ more (section 13.2).

The latch of the gate holds the enable while the clock is high, so the
gated clock cannot glitch as long as the enable settles before the rising
edge at the gate's clock pin.
That pin lies in the macro's clock branch, which the tree builds ahead of
the registers (section 8), so the enable has somewhat less than one period
from its launching register.
The flow reports the twelve enable paths as the path class
``macro gate enables``, and sign-off times them with the other setup
paths.
At the first placement of R14 the class has +332.7 ps at SS, worst from
``u_prep.u_ctx.prep_sel`` to the read gate of ``u_ctx0``.

13.2 Access rates and macro clock power
---------------------------------------

Each macro clock pin draws 1.345 pJ per edge in the macro's Liberty view,
so a pin clocked in every cycle draws 2.69 mW at 1.0 GHz.
The ten macros have twelve clock pins, ``clk`` of each feature bank and
``rclk`` and ``wclk`` of each context macro.
Gated, a pin draws in proportion to the rate of the accesses that enable
its gate on the recorded workload.
The rates of the next table were counted by ``scripts/access_rates.py`` in
the bench's workload run at 1.0 GHz on the RTL of release 1.4, over the
14,133 cycles from the first clock edge after the reset release.

========================  ============  ============  ============
Macro                     Reads (%)     Writes (%)    Accessed (%)
========================  ============  ============  ============
feature bank, each        18.9 to 19.3  3.6           22.5 to 22.9
context macro 0           7.6           4.8           12.4
context macro 1           10.7          4.8           15.5
========================  ============  ============  ============

Each feature bank takes 512 writes, and neither context macro is read and
written in one cycle of the run.
The next table gives the power of the macro clock pins at 1.0 GHz and
their energy over the whole workload run of 14,237 cycles, before and
after gating.
Both rest on the typical-only macro views and are estimates.

==================================  ====  ==========  ==========  ==========  ==========
Group                               Pins  Ungated     Ungated     Gated       Gated
                                          (mW)        (nJ)        (mW)        (nJ)
==================================  ====  ==========  ==========  ==========  ==========
feature banks, ``clk``              8     21.5        306.4       4.9         68.9
context macros, ``rclk``, ``wclk``  4     10.8        153.2       0.8         10.6
all                                 12    32.3        459.6       5.6         79.6
==================================  ====  ==========  ==========  ==========  ==========

At 1.1 GHz the pins draw 35.5 mW ungated (464.9 nJ over the 14,403 cycles
of that run) and 6.1 mW gated, for the same 79.6 nJ.
Gating therefore saves about 380 nJ of the workload energy at 1.0 GHz and
385 nJ at 1.1 GHz.
With a single gate for both clocks of a context macro, the context pins
would take 21.2 nJ instead of 10.6 nJ.
The estimate leaves out the gates themselves and the tree buffers ahead of
them, which are still clocked in every cycle.

13.3 Workload energy
--------------------

The workload energy is sign-off's power on the recorded workload, at TT in
``func`` with the activity of every pin from the simulation of the final
netlist, times the length of that run.
It includes the macro power that the limits add for the static drop
(section 7), 28.0 mW at 1.0 GHz and 30.8 mW at 1.1 GHz.
The energy per query is the workload energy over the 12 queries of the
workload.
Each grade must use at least 20% less workload energy than its layout of
release 1.3, without giving up a cycle of the workload and with the whole
run timed, as the goals of the next table give.

==========================================  ==================  ==================
Goal                                        1.0 GHz grade       1.1 GHz grade
==========================================  ==================  ==================
workload cycles of the bench                at most 12,252      at most 12,251
length of the power run                     at least 14,230 ns  at least 13,100 ns
workload energy                             at most 834 nJ      at most 849 nJ
==========================================  ==================  ==================

The next table gives the energy of each layout.
On the RTL of release 1.4 the bench's workload run lasts 14,237 ns at
1.0 GHz and 13,107 ns at 1.1 GHz, as on the layouts of release 1.3.

======  =======  ===  ==========  ===========  ===========  ===========
Layout  Grade    Run  Power (mW)  Run (ns)     Energy (nJ)  Per query
                                                            (nJ)
======  =======  ===  ==========  ===========  ===========  ===========
R13     1.0 GHz  F10  73.3        14,237       1,043.3      86.9
G4      1.1 GHz  F14  81.0        13,107       1,061.8      88.5
R14     1.0 GHz  F21  46.6        14,237       663.2        55.3
G5      1.1 GHz  F20  52.4        13,107       686.6        57.2
======  =======  ===  ==========  ===========  ===========  ===========

Less the savings of section 13.2, R13's energy comes to about 663 nJ
(55.3 nJ a query), as R14 gives in F21, and G4's to about 676 nJ
(56.4 nJ a query), against 686.6 nJ for G5 in F20.
The fixed macro power of the limits, 398.6 nJ at 1.0 GHz, is now the
larger part of the workload energy.

13.4 Scan shift
---------------

With ``scan_en`` high every clock gate passes the clock, the macro clock
gates included.
The macros are then clocked in every shift cycle, while their enables,
addresses and write data come from scan flops, directly or through logic,
and change with the chain data.
A macro may therefore be read and written in any shift cycle, and the
contents of the feature banks and the context macros are undefined after
a scan test.
A functional reset (``rst_n``) and new window loads must follow before
the next query, as after power-on.
The same held while the macro clocks ran free.

14. Compact derivative
======================

14.1 Outline
------------

The compact derivative ``taranto_dsa_compact`` is the 1.0 GHz grade's
logic in a smaller slot.
It has the same RTL (``LANES`` = 3, ID ``0x7D5A0101``), top module,
clocks, modes, port budgets, routing layers and grid rules, and its own
floorplan, pins, grid feed points, views and sign-off configuration
(``signoff/taranto_dsa_compact.toml``).
Its die is the largest 2:1 rectangle on whole row pairs that stays within
80% of the fixed outline's 26,958.4 µm².
The next table gives its outline against the 1.0 GHz grade's.

=================================  ==================  ==================
Item                               1.0 GHz grade       Compact derivative
=================================  ==================  ==================
die (µm)                           232.2 x 116.1       207.36 x 103.68
die area (µm²)                     26,958.4            21,499.1
die width over height              2.000               2.000
core (µm), 1.08 µm margin          230.04 x 113.94     205.20 x 101.52
cell rows of 0.27 µm               422                 376
start utilization, planned         52%                 65%
start utilization, accepted        50 to 54%           63 to 67%
=================================  ==================  ==================

Utilization counts cells, tap cells and macros over the core, as in
section 6.1.
The derivative's netlist fills its core to 64.7% at the floorplan.
A die rounded up to a row pair from 207.7 x 103.8 µm would be 21,724 µm²,
over the limit.

14.2 Macros
-----------

The macros keep the arrangement of sections 6.3 and 6.4 in the smaller
core: both bank rows flush with the north and south core edges, columns 0
and 1 facing across channel A and columns 2 and 3 across channel B, the
backs of columns 1 and 2 two halos apart, and the context macros in the
northwest, facing across their own channel.
The bank block is centred and 104.14 µm wide, as before.
The centre band between the rows falls from 29.93 µm to 17.50 µm (the north row sits on the M4 grid
just inside the core edge).
The band keeps the arbiter, column selects and corner registers at the
channel mouths, and the wires that cross it may also run on M5 to M7 over
both bank rows, since the macros block M1 to M4 only.
The next table gives the lower left corners in the derivative.

==========================  ================  ==========  ==========
Macros                      x (µm)            y (µm)      Orientation
==========================  ================  ==========  ==========
north banks, columns 0-3    51.624, 84.996,   60.576      MY, R0,
                            105.678, 139.05               MY, R0
south banks, columns 0-3    as north          1.08        R180, MX,
                                                          R180, MX
context macros 0 and 1      8.64, 27.81       68.976      MY, R0
==========================  ================  ==========  ==========

14.3 Pins
---------

Each interface keeps its edge, and each edge keeps release 1.2's pin order.
Every pin is moved into its interface's span of the derivative's plan, at
the same fraction of the span as in release 1.2, and set on the M4 or M5
tracks at least two tracks from its neighbour.
The spans follow from the bank block as in section 6.6, and are given in
the next table.

==================  ======  ==================  ==================
Interface           Edge    Release 1.2 (µm)    Derivative (µm)
==================  ======  ==================  ==================
query               north   2.0 to 64.0         2.0 to 51.6
fill, west half     north   64.0 to 114.1       51.6 to 101.7
clock and reset     north   114.1 to 118.1      101.7 to 105.7
fill, east half     north   118.1 to 168.2      105.7 to 155.8
ring                north   208.9 to 230.2      188.2 to 205.4
output              south   168.2 to 230.2      155.8 to 205.4
scan                south   2.0 to 64.0         2.0 to 51.6
pass-through in     west    2.0 to 79.4         2.0 to 67.0
pass-through out    east    2.0 to 114.1        2.0 to 101.7
==================  ======  ==================  ==================

The derivative's LEF is checked against its plan, not against release
1.2's LEF: the outline must be 207.36 x 103.68 µm, every pin must lie on
its interface's edge and inside its span, and the pins along each edge
must stand in release 1.2's order.

14.4 Grid and targets
---------------------

The derivative's grid is that of section 7 in the smaller core.
Sign-off feeds it, as for the grades, from 16 µm pads on a 50 µm grid for
each rail, at the offset chosen by the same rule.
Its closure targets are those of the 1.0 GHz grade (section 12.2), with
the outline of section 14.1 and workload energy of at most 670 nJ.

15. Bank parity derivative
==========================

15.1 Function
-------------

The bank parity derivative ``taranto_dsa_parity`` protects the feature
banks with parity for the NPU's safety case.
It is the 1.0 GHz grade's function plus even parity on every bank word,
in the grade's outline and with release 1.2's pins, so it can take the
1.0 GHz grade's slot in the chip.
It is built from the same RTL with the define ``DSA_PARITY``, which only
its design file (``design_parity.json``) and its flow set.
Logic that only the derivative has lies in modules of its own under
``rtl/parity/``, which only its file list names, and the shared files
hold their additions in blocks under the define, so the other
configurations' preprocessed sources do not change.
A package constant was not used, since choosing the bank's macros by a
constant needs a generate block, which renames the grades' macro
instances.

Each feature bank is two ``fakeram7_256x34`` macros (8.93 x 42.00 µm,
1RW, pins on the west edge on M4).
The low macro holds word bits 31:0 and the high macro bits 63:32, each
with the even parity of its two 16-bit groups in its two extra bits
(Interface Specification, section 12.1).
Both macros of a bank take the same address, enable and write enable, and
the bank's one clock gate (section 13.1) drives both clock pins.
The context macros are unchanged and unprotected, since the kit has no
wider 1R1W macro.
The block then has 18 macros of 6,563 µm², 383 µm² more than the grade.

15.2 Parity path
----------------

Parity is formed from the fill data, together with the load's injection
mask, in the cycle in which the column's write data register is loaded,
and written with the word.
A granted read is checked in the cycle in which its data leaves the
macros: the 68 bits of each bank are checked group by group, in parallel
with the column select, into check registers of their own, beside the
corner registers.
The one-cycle bank read into the corner registers and the gather
crossbar keep their logic and their 512 bits.
The check's result then passes two further stages: the first counts the
cycle's erroneous reads and picks the record of the lowest port and,
within it, the lowest bank, and the second adds that count to the error
count, saturates it and keeps the first error's record.
No cycle is added to any query, so the grade's runs give the same outputs
in the same cycles (12,252 on the workload).

The check covers the macros' storage and read path up to the macro
outputs.
The gather crossbar, the corner registers and the lanes carry no parity
and are not covered, because checking them would put logic in front of
the corner registers on the one-cycle bank read, or widen the 512-bit
crossbar across the centre band.
The context macros are not covered, as above.

15.3 Error state and crossings
------------------------------

The error flag, the saturating count and the first-error record live in
the compute domain, where the errors arise (Interface Specification,
sections 12.2 to 12.5).
Two crossings of their own join them to the ring domain:

* the status snapshot, compute to ring: the compute domain loads a holding
  register with the whole state in one cycle and raises a request; the
  ring domain copies the register through a clock gate opened by the
  synchronized request, and acknowledges; the holding register does not
  change while the request is high;
* the clear, ring to compute: a write to STATUS with bit 5 set raises a
  request, which the compute domain takes at the first edge at which it
  sees it, and acknowledges.

Each request and acknowledge passes a two-flop synchronizer.
The snapshot crossing is declared as a qualified crossing of held data
behind its synchronized request, and the four handshake bits as
synchronizer crossings, in the derivative's sign-off configuration.
The injection mask does not cross on its own: it is a configuration
register, copied at a commit with the others and taken by each load at
its descriptor, so the planted words follow from the order of commits and
loads and not from crossing timing.

15.4 Floorplan
--------------

The derivative has the 1.0 GHz grade's outline, a die of 232.2 x 116.1 µm
with a core of 230.04 x 113.94 µm, and keeps R14's arrangement: context
macros in the northwest, bank rows flush with the north and south core
edges with their read data towards the centre band, the sample path in
the band, and the pass-through stages in their bands along the west and
east edges.
The two macros of a bank stand side by side in the bank's column place,
with both pin edges facing a channel of their own: the low half to the
west, mirrored so that its pins face east, and the high half to the
east.
The channel holds the column's write data and parity registers for both
bank rows and the hold cells of the macro inputs, the column's address,
corner and check registers stand at its mouths in the centre band, and
neighbouring columns stand back to back two halos apart under hard
keep-outs.
The next table gives the lower left corners.

==============================  ====================================  ==========  ==============
Macros                          x (µm), columns 0 to 3                y (µm)      Orientation
==============================  ====================================  ==========  ==============
north banks, low half           54.810, 86.454, 118.098, 149.742      73.008      MY
north banks, high half          73.494, 105.138, 136.782, 168.426     73.008      R0
south banks, low half           as north                              1.08        R180
south banks, high half          as north                              1.08        MX
context macros 0 and 1          8.64, 27.81                           81.408      MY, R0
==============================  ====================================  ==========  ==============

The channel between the halves of a bank is 9.754 µm, the narrowest that
gives each macro pin facing it as many free vertical tracks (M3, M5 and
M7) as R14's channels give theirs.
With channels of R14's 16.63 µm the bank block would be 150.2 µm wide and
the west region would hold its cells at 72% of its free area.
The bank block is 122.55 µm wide and centred, the west and east regions
are 53.7 µm wide each, and the centre band keeps its height of 29.93 µm.
Turning the outer half of each outer column towards the west or east
region was not taken, because it splits a bank's address and data over
two channels.

Utilization counts cells, tap cells and macros over the core, as in
section 6.1.
The next table gives the derivative's band against the grades'.

==============================  ==============  ==============
Item                            1.0 GHz grade   Derivative
==============================  ==============  ==============
macros (µm²)                    6,180           6,563
start utilization, planned      52%             54%
start utilization, accepted     50 to 54%       52 to 56%
placed layout, accepted         48 to 62%       50 to 64%
placement density               0.60            0.62
==============================  ==============  ==============

The placement density leaves at least 5% of the placed cell area above
the least feasible density, the placed cell area over the free area of
the placer's top-level region (the core less macros with their halos,
keep-outs, fixed cells and the pass-through regions).

15.5 Pins, grid and targets
---------------------------

The derivative has release 1.2's pins at their places and in their order,
from the grades' pin placement (section 12.3), so its LEF must have
release 1.2's outline and pins.
``make parity-lef-check`` compares it with R12's LEF as
``make lef-check`` does for the 1.0 GHz grade.

The grid is that of section 7, with its macro grids over both halves of
every bank.
Sign-off feeds it from the same pads as the 1.0 GHz grade, 10 VDD and 10
VSS pads of 16 µm on the 50 µm grid at the origin 28.9, 45.55 µm, since
the grades' rule for the pad offset gives the same pads on the same
grid.
Static drop is computed with 1.6 mW for each ``fakeram7_256x34`` and
2 mW for each context macro, 29.6 mW of macro power in all.

The closure targets are those of the 1.0 GHz grade (section 12.2), with
a workload energy of at most 800 nJ.
Every clock gate of both clocks is set beside its registers before the
tree is built, the ring clock gates as in the compact derivative.
