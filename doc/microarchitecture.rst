..
   ===========================================================================
   microarchitecture.rst: unit boundaries and internal interfaces
   ===========================================================================

=====================================
Taranto-DSA Microarchitecture
=====================================

1. Structure
============

The top module ``taranto_dsa`` instantiates the reset synchronizers, the
preparation path, the sample path, the ring node and the pass-through.
The next table lists the modules, one per file in ``rtl/``.

=========================  ====================================================
Module                     Contents
=========================  ====================================================
taranto_dsa                top level, wiring only
reset_sync                 three-stage reset synchronizer with test bypass
bit_sync                   two-flop synchronizer of one level signal
clock_gate                 integrated clock gate with test enable
pass_through               two stages of 264 flops
prepare_path               query ingest, context store, projection, softmax,
                           compute-side configuration copy
query_ingest               header check, beat counting, context writes
context_store              two context macros in ping-pong, port muxes
ctx_regfile                one ``fakeregfile_128x64``, read and write clocks
                           each behind a clock gate
projection_unit            multiply-accumulate, W reciprocal, hit test
softmax_unit               maximum, exp table, sum reciprocal, weights
config_copy                compute-side copy and its handshake
ring_node                  packet handling, ring registers, ring-side handshake
sample_path                both sample ports, arbiter, columns, fill, lanes,
                           accumulators, output stage
sample_sequencer           one port's walk and address generation
sample_weights             one port's corner weights
bank_arbiter               two ports and the fill path into eight banks
feature_column             one column: north and south bank and selects
bank_ram                   one ``fakeram_256x64``, clock behind a clock gate
fill_ingest                fill queue, descriptors, window buffer state
bilinear_lane              one channel a cycle: four products summed
accumulator                32 channels at INT24, rounding to INT16
output_stage               head reordering, beat framing, skid buffer
=========================  ====================================================

Instance names of the macros are fixed: ``u_prep.u_ctx.u_ctx0.u_ram``,
``u_prep.u_ctx.u_ctx1.u_ram`` for the context and
``u_smp.u_col[j].u_bank_n.u_ram`` and ``u_smp.u_col[j].u_bank_s.u_ram``
for the feature banks, j = 0 to 3.

2. Context layout
=================

Each context macro holds one query in 128 words of 64 bits, as the next
table gives.
Query ingest writes words 0 to 83, the projection unit words 100 to 113,
and the softmax unit words 84 to 99.

==========  ===============================================================
Words       Contents
==========  ===============================================================
0 to 3      header beat, word ``w`` = ``q_data[64w+63:64w]`` of beat 0
4 to 67     offsets, beats 1 to 16 in the same way (point ``p`` at word
            ``4 + p/2``, bits ``[32(p%2)+31:32(p%2)]``)
68 to 83    logits, beats 17 to 20 (logit ``p`` at word ``68 + p/8``,
            byte ``p%8``)
84 to 99    weights UQ0.8 (weight ``p`` at word ``84 + p/8``, byte ``p%8``)
100 to 111  anchor positions: camera ``c``, anchor ``a`` at word
            ``100 + 2c + a/2``, with ``u`` at bits ``[32(a%2)+15:32(a%2)]``
            and ``v`` at ``[32(a%2)+31:32(a%2)+16]``
112         [23:0] wvalid of camera ``c``, anchor ``a`` at bit ``4c+a``;
            [29:24] kept-camera mask; [34:32] hit count
113         level sizes: width_l at ``[16l+7:16l]``, height_l at
            ``[16l+15:16l+8]``
114 to 127  unused
==========  ===============================================================

3. Preparation to sampling
==========================

Contexts are prepared in the order 0, 1, 0, 1 and sampled in the same
order.
A dropped query does not advance the order.

=================  =====  ==============================================================
Signal             Dir    Meaning (direction from prepare_path)
=================  =====  ==============================================================
ctx_ready[1:0]     out    context i is prepared; held until ``ctx_done`` names it
ctx_done           in     one-cycle pulse: every context read of the current query is done
ctx_done_sel       in     context that ``ctx_done`` names
smp_ctx_sel        in     context that the sample path reads
smp_rd_en          in     read enable
smp_rd_addr[6:0]   in     read address
smp_rd_data[63:0]  out    read data, one cycle after ``smp_rd_en``
=================  =====  ==============================================================

The sample path reads only a context whose ``ctx_ready`` bit is set, and
the preparation path writes only a context whose bit is clear and that
the sample path does not read.

4. Fill to sample path
======================

``fill_ingest`` keeps the window state, and the sample sequencers read it.

=======================  =====  ===============================================================
Signal                   Dir    Meaning (direction from fill_ingest)
=======================  =====  ===============================================================
buf_complete[1:0]        out    buffer b holds a complete load
buf_load[1:0][3:0]       out    load number that buffer b holds
slot_valid[1:0][1:0]     out    [b][s]: slot bound
slot_camera[1:0][1:0]    out    [b][s]: camera (3 bits)
slot_ox[1:0][1:0][3:0]   out    [b][s][l]: window origin x with the base added (16 bits)
slot_oy[1:0][1:0][3:0]   out    [b][s][l]: window origin y with the base added (16 bits)
buf_release[1:0]         in     pulse: the last-use query of buffer b has finished sampling
fw_valid                 out    a data beat is waiting to be written
fw_half                  out    half of the four words (0 north, 1 south)
fw_row[7:0]              out    row of the four words
fw_data[3:0][63:0]       out    word of column j
fw_pending[3:0]          out    words not yet written, by column
fw_written[3:0]          in     the word of column j is written in this cycle
window_base_x[15:0]      in     from the configuration copy
window_base_y[15:0]      in     from the configuration copy
=======================  =====  ===============================================================

The arbiter writes the word of column j in a cycle in which neither port
requests bank ``(fw_half, j)``, and raises ``fw_written[j]`` in that cycle.
The slot state of a buffer is stable while the buffer holds a complete
load.

5. Corner registers to lanes
============================

Each port's corner registers feed its lanes with the interface below.

=======================  =====  ===============================================================
Signal                   Dir    Meaning (direction from the sample port)
=======================  =====  ===============================================================
word_valid               out    one-cycle pulse: a new word is in the corner registers
word_data[3:0][63:0]     out    corner word by column, zero for an invalid corner
word_weight[3:0][7:0]    out    corner weight by column
word_group[1:0]          out    channel group of the word
word_head[2:0]           out    head of the word
word_head_end            out    last word of the head's last sample
word_empty               out    the pulse carries no word: the query has no kept camera,
                                and ``word_head_end`` is set
word_hits[2:0]           out    hit count of the word's query
lane_hold                in     registered: the lanes can take no further word
=======================  =====  ===============================================================

The corner registers and weights stay unchanged for ``ceil(8 / LANES)``
cycles after ``word_valid``, and ``word_valid`` comes at most once in that
many cycles.
While ``lane_hold`` is high the port issues no new bank request, and a
word already in flight still arrives.
The lanes are free to take that word, so ``lane_hold`` rises while at
least the pipeline's depth of words can still be taken.

6. Accumulators to output stage
===============================

When a head's last word has passed the lanes, the port's accumulator
rounds its 32 channels and hands them to the output stage as 512 bits
(channel ``i`` at ``[16i+15:16i]``) with the head number and the query's
hit count.
The output stage sends heads 0 to 7 in order, two beats each.
