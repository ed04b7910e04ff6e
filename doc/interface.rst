..
   ===========================================================================
   interface.rst: ports, formats and registers of taranto_dsa
   ===========================================================================

===========================================
Taranto-DSA Interface Specification
===========================================

1. Overview
===========

``taranto_dsa`` takes bird's-eye-view queries from the matrix engine,
projects each query's reference point at four heights into six cameras,
samples the camera feature windows held in its feature banks, and returns
8 heads of 32 attention-weighted channels as INT16.
This document fixes what is seen at every port and register, and every
number format and rounding step, so that a bit-exact model and a testbench
can be written from it alone.
Figures in this document are exact unless they are marked as estimates.

The block has one parameter.

=========  =======  ==========  ================================================
Parameter  Default  Range       Meaning
=========  =======  ==========  ================================================
LANES      3        1 to 4      channel lanes per sample port
=========  =======  ==========  ================================================

A channel word holds 8 channels, and each port spends
``ceil(8 / LANES)`` cycles on a word.
At ``LANES`` = 3 a word takes three cycles, the last of which carries two
channels.

2. Ports
========

All ports are listed in the next table.
Every input except the clocks and resets is sampled on the rising edge of
its clock, and every output is driven from registers of its clock.
``q_ready``, ``fill_ready``, ``out_valid`` and ``ring_out_valid`` are also
gated by the reset synchronizer of their domain (section 3.1).
With ``test_mode`` low no output depends combinationally on an input.
With ``test_mode`` high these four outputs are gated by ``rst_n`` or
``ring_rst_n`` directly, so they depend combinationally on that pin.

===================  ===  =====  =========  ===========================================
Port                 Dir  Width  Clock      Description
===================  ===  =====  =========  ===========================================
clk                  in   1                 compute clock, 1.0 GHz
rst_n                in   1      clk        compute reset, active low
ring_clk             in   1                 ring clock, 100 MHz, asynchronous to clk
ring_rst_n           in   1      ring_clk   ring reset, active low
q_valid              in   1      clk        query beat valid
q_ready              out  1      clk        query beat accepted when both are high
q_last               in   1      clk        last beat of a query
q_data               in   256    clk        query beat
fill_valid           in   1      clk        fill beat valid
fill_ready           out  1      clk        fill beat accepted when both are high
fill_desc            in   1      clk        beat is a window descriptor
fill_last            in   1      clk        last beat of a window load
fill_addr            in   9      clk        beat address (section 6)
fill_data            in   256    clk        descriptor or four feature words
out_valid            out  1      clk        output beat valid
out_ready            in   1      clk        output beat taken when both are high
out_last             out  1      clk        last beat of a query's result
out_hits             out  3      clk        number of hit cameras of the query
out_data             out  256    clk        16 channels as INT16
act_w_data           in   264    clk        pass-through bus from the west
act_e_data           out  264    clk        pass-through bus to the east
ring_in_valid        in   1      ring_clk   ring word valid
ring_in_data         in   32     ring_clk   ring word
ring_out_valid       out  1      ring_clk   ring word valid
ring_out_data        out  32     ring_clk   ring word
scan_en              in   1      both       scan shift enable
test_mode            in   1      both       test mode
scan_in              in   8      both       scan chain inputs
scan_out             out  8      both       scan chain outputs
===================  ===  =====  =========  ===========================================

A stream transfer happens on a rising edge of ``clk`` at which valid and
ready are both high.
A source may raise valid without waiting for ready, and must hold valid
and the beat stable until the transfer.
``q_ready`` and ``fill_ready`` may fall without a transfer.

The pass-through bus has no reset and no handshake.
``act_e_data`` in cycle t+2 equals ``act_w_data`` in cycle t while
``scan_en`` is low, also during either reset.
With ``scan_en`` high both stages shift scan data (section 11).

In the RTL, ``scan_out`` is tied low and ``scan_in`` is unread.
The chains are stitched in the layout (section 11).

3. Clocks, resets and modes
===========================

3.1 Resets
----------

With ``test_mode`` low, both resets are synchronized in assertion as well
as in release by a two-flop synchronizer of their own clock, so the
internal reset and every output change only on clock edges.
The synchronizer output follows the port at the second or third rising
edge of the clock after the port changes.
The ready outputs are gated by it, as are ``out_valid`` and
``ring_out_valid``.
The logic behind them is reset from one further register, so that no
transfer happens at an edge at which that logic is in reset.
A reset pulse must be at least four cycles of its clock long.
The clock of a domain must run while its reset is asserted.
With its reset released, ``clk`` may be held low for any time.
The crossings wait meanwhile, and the compute domain takes a request
raised in that time at the first edges after ``clk`` runs again.

With ``test_mode`` high, each internal reset and the gating of the ready
and valid outputs follow the port directly, so that test patterns control
them, and the cycle timing above does not apply.

The next table gives the effect of each reset alone.

========================  ===============================================  ============================================
Event                     Compute domain                                   Ring domain
========================  ===============================================  ============================================
``rst_n`` asserted        ``q_ready``, ``fill_ready`` and ``out_valid``    runs on
                          fall one cycle before the logic behind them
                          enters reset; queries in flight are dropped; an
                          output burst ends without ``out_last``; both
                          window buffers become empty and released; the
                          feature bank words are kept, except that the
                          data beats still in the fill queue may be
                          written in part or not at all
``rst_n`` released        asks for a configuration copy and keeps          runs on; answers the ask (section 7.4)
                          ``q_ready`` low until the copy has arrived;
                          query ingest is resynchronized (section 4.3)
``ring_rst_n`` asserted   keeps its configuration copy and finishes its    forwards nothing; registers take their
                          queries                                          defaults (section 7.4)
``ring_rst_n`` released   runs on                                          discards ring words up to the next idle cycle
========================  ===============================================  ============================================

3.2 Modes
---------

===========  ===========  ==========  ============  =========================================
Mode         ``scan_en``  test_mode   Clocks        Use
===========  ===========  ==========  ============  =========================================
``func``     0            0           1.0 GHz and   normal operation
                                      100 MHz
``shift``    1            1           100 MHz both  scan shift
===========  ===========  ==========  ============  =========================================

Capture is timed as ``func``.
Every clock gate passes the clock while ``scan_en`` is high.

4. Query stream
===============

4.1 Beat format
---------------

A query is exactly 21 beats, the last with ``q_last`` high.
Beat 0 is the header, beats 1 to 16 hold the sampling offsets, and beats
17 to 20 hold the attention logits.

The header fields are given in the next table.
All signed values are two's complement.

===========  =============  ================================================
Bits         Field          Meaning
===========  =============  ================================================
[15:0]       ref_x          reference point x, signed 16-bit
[31:16]      ref_y          reference point y, signed 16-bit
[47:32]      z0             height of anchor 0, signed 16-bit
[63:48]      z1             height of anchor 1
[79:64]      z2             height of anchor 2
[95:80]      z3             height of anchor 3
[96]         buffer         window buffer that the query samples
[100:97]     load           load number that the query needs in that buffer
[101]        last_use       this query is the last one on that buffer's load
[247:102]    reserved       ignored
[255:248]    start          start code, must be 0xA7
===========  =============  ================================================

The sampling points of a query are numbered
``p = 16 * head + 4 * level + point`` for head 0 to 7, level 0 to 3 and
point 0 to 3.
Point ``k`` of every head and level is taken from anchor ``k``.

Offsets: point ``p`` lies in beat ``1 + p / 8``, at bit offset
``32 * (p % 8)``.
The low 16 bits are ``dx`` and the high 16 bits ``dy``, both signed, in
units of 1/16 pixel at level 0.

Logits: logit ``p`` is the signed INT8 at byte ``p % 32`` of beat
``17 + p / 32``.

4.2 Acceptance
--------------

``q_ready`` is high when the block is out of reset, holds a valid
configuration copy, has a free context, and the ingest beat register is
empty.
A context is free from reset, and again once every sample of the query
that it held has been read.
Ingest takes a beat into its beat register and then writes it into the
context 64 bits a cycle, so it accepts at most one beat in five cycles
after each beat that it writes.
After a discarded beat, or the beat that drops a query, the next beat may
follow sooner, in the next cycle (in the second after a query dropped by
``q_last`` on one of beats 1 to 19).
Context writes of the projection and softmax units go ahead of those of
ingest and can slow it further.

4.3 Framing
-----------

Ingest is idle after reset and after each ``q_last``.
In idle, a beat is taken as a header only if its start code is 0xA7.
Any other beat is discarded, and ingest discards every beat up to and
including the next ``q_last``.
A discarded beat that carries ``q_last`` ends the discarding.
A query whose ``q_last`` comes before beat 20 is dropped at that beat, and
ingest is idle after it.
A query that reaches beat 20 without ``q_last`` is dropped, and ingest then
discards up to and including the next ``q_last``.
A dropped query produces no output and leaves its context free.
After ``rst_n`` the first beat is accepted under the same rule, so a query
cut by the reset is discarded up to its ``q_last``.

5. Projection
=============

5.1 Arithmetic
--------------

Each query is projected when its header has been written and the
projection unit is free.
Projection uses the configuration copy as it stands at the start of the
query's projection (section 7.4).

For camera ``c`` (0 to 5) and anchor ``a`` (0 to 3), with the point
``(x, y, z) = (ref_x, ref_y, z_a)`` and the camera matrix entries
``m[c][r][k]`` (signed 16-bit, section 7.3):

.. code-block:: text

   A_r = m[c][r][0]*x + m[c][r][1]*y + m[c][r][2]*z + m[c][r][3]*256    r = 0, 1, 2
   X = A_0    Y = A_1    W = A_2                                           exact, 34-bit signed
   wvalid = (W > 4096)
   R = floor(2^40 / W)                                                     if wvalid, 28-bit unsigned
   u = sat16(floor(X * R / 2^36))                                          if wvalid, else 0
   v = sat16(floor(Y * R / 2^36))                                          if wvalid, else 0
   hit = wvalid and 0 <= u < 16*width_0 and 0 <= v < 16*height_0

``sat16`` clamps to -32768 to 32767.
``floor`` of a negative product rounds towards minus infinity (an
arithmetic shift).
``u`` and ``v`` are in units of 1/16 pixel at level 0.
The constant 4096 is the W threshold, so an anchor behind the camera or
too close to its plane never hits.

A camera is kept when at least one of its anchors hits, and the query's
hit count is the number of kept cameras (0 to 6).
Kept cameras are sampled in ascending camera order.
An anchor whose ``wvalid`` is 0 contributes nothing in a kept camera, and
its samples make no bank requests.
An anchor with ``wvalid`` 1 that falls outside the image is still sampled
after its offsets are added, and its corners follow the bounds of
section 8.2.

5.2 Timing
----------

The projection unit needs 24 W reciprocals per query.
Projection and softmax of one query together take at most 744 cycles
after its header is written, provided the rest of the query follows at the
full ingest rate.
The bound is reached when all 24 anchor and camera pairs lie above the W
threshold.
It lies within the 768 cycles in which a one-camera query is sampled at
``LANES`` = 3.

6. Fill stream and window buffers
=================================

6.1 Window buffers
------------------

The feature banks hold two window buffers of 1,024 words.
A buffer holds two camera slots.
A slot holds, at each of the four levels, a window of 8 x 4 pixels
(8 in x, 4 in y) with 32 INT8 channels a pixel in four channel groups of
8 channels.

6.2 Descriptor beat
-------------------

A load starts with a beat with ``fill_desc`` high.
On a descriptor beat ``fill_addr[8]`` names the buffer and
``fill_addr[3:0]`` the load number, and ``fill_data`` holds the slots as
the next table gives, with slot ``s`` at bit offset ``128 * s``.

================  ================  =============================================
Bits (in slot)    Field             Meaning
================  ================  =============================================
[2:0]             camera            camera bound to the slot (0 to 5)
[3]               valid             the slot is bound
[15:4]            reserved          ignored
[24l+27:24l+16]   origin_x_l        window origin x at level l, signed 12-bit
[24l+39:24l+28]   origin_y_l        window origin y at level l, signed 12-bit
================  ================  =============================================

The window origin used for sampling is the descriptor's origin plus the
window base (section 7.3) shifted right arithmetically by the level,
``ox_l = origin_x_l + (base_x >>> l)``, taken when the descriptor is
accepted, in 16-bit signed arithmetic.
If both slots are bound to the same camera, slot 0 is used.
``fill_addr[7:4]`` of a descriptor and bits [127:112] of each slot are
ignored.

6.3 Data beats
--------------

Each following beat (``fill_desc`` low) carries one aligned 2 x 2 pixel
quad of one channel group.
``fill_addr`` is ``{buffer, slot, level[1:0], group[1:0], qy, qx[1:0]}``.
The buffer bit of a data beat is ignored, and the descriptor's buffer is
written.
Word ``w`` (``fill_data[64w+63:64w]``) holds the window-relative pixel
``(2*qx + w[0], 2*qy + w[1])``, with channel ``8*group + i`` at byte ``i``.
The beat with ``fill_last`` high ends the load, and the load is then
complete.
A descriptor with ``fill_last`` high is a complete load without data beats,
and the window keeps its words.

Data beats that arrive when no load is open are discarded.
A descriptor that arrives while a load is open abandons that load.
The abandoned buffer becomes empty and released, and the descriptor is then
taken under the rules of section 6.4.
A load may be abandoned only by sending its own descriptor again.
Any other descriptor breaks rule 4 of the Taranto-DSA Integration Notes,
section 10, and can stop both streams until ``rst_n``.

6.4 Ordering of loads and queries
---------------------------------

Each buffer has a state: empty, loading, or holding load ``n``.
It is also released or not.
Both buffers are empty and released after ``rst_n``.

* A descriptor for buffer ``b`` is accepted only while ``b`` is released.
  Accepting it clears the release.
  ``fill_ready`` falls while a descriptor waits.
* Buffer ``b`` is released again, and becomes empty, when a query naming
  ``b`` with ``last_use`` set has finished sampling.
  From the start of that query until the release, ``b`` no longer counts
  as holding its load.
* A query that names buffer ``b`` and load ``n`` starts sampling only when
  ``b`` holds the complete load ``n``.
  It waits otherwise, and queries behind it wait too.

So a query never samples a window that is being written, a load never
overwrites a window that a query still needs, and the order in which a
header and a descriptor arrive does not matter.
A query with no hit camera waits for its load in the same way.
A scheduler must send the loads of both buffers in the order in which the
query stream first names them, and must mark the last query of every load.

6.5 Fill writes
---------------

Fill beats go into a two-entry queue, and ``fill_ready`` is high while the
queue has room, no descriptor waits at its head, the block is out of reset
and the compute domain holds a valid configuration copy, whose window base
the descriptors need.
The four words of a data beat go to the four banks of one half at one row
(section 8.3).
A word is written in a cycle in which neither sample port requests its
bank, and the queue advances when all four words are written.
A fill word and a sample read never meet on one word, because of the
ordering above.

7. Ring
=======

7.1 Packets
-----------

The ring carries packets of exactly two contiguous valid words, the header
and the data, each packet followed by at least one idle cycle.
A run of valid words of any other length is an incomplete packet and is
dropped whole, and the drop sets the sticky packet-dropped bit, STATUS
bit 4 (section 7.3).

=========  ===========  =====================================================
Bits       Field        Meaning
=========  ===========  =====================================================
[11:0]     address      register word address
[21:12]    reserved     forwarded unchanged
[22]       done         set by the node that executed the packet
[23]       write        1 for a write, 0 for a read
[31:24]    hops         nodes still to pass before the target
=========  ===========  =====================================================

A node executes a packet whose hops field is 0 and whose done bit is 0.
It forwards a packet whose hops field is not 0 and whose done bit is 0
with the hops field decreased by one, so a controller addresses the node
by its position on the ring and the four instances need no identifier of
their own.
For a write it writes the data word and forwards the packet with done set.
For a read it forwards the packet with done set and the register's value
in place of the data word.
A packet whose done bit is set is forwarded unchanged.
A word leaves ``ring_out`` exactly 3 ``ring_clk`` cycles after it entered
``ring_in``, so packets keep their spacing.

7.2 Reset
---------

While the ring's internal reset is asserted, ``ring_out_valid`` is low and
input words are ignored.
After its release the node ignores input words up to and including the
next idle cycle.

7.3 Register map
----------------

The registers are 32 bits wide and addressed by word.
Unmapped addresses read 0 and ignore writes.

============================  ===========  ======  ==========  ===================================================
Address                       Name         Access  Reset       Contents
============================  ===========  ======  ==========  ===================================================
0x000                         ID           RO      0x7D5A0101  identification: [31:8] 0x7D5A01, the design and its
                                                               function; [7:0] metal revision, 0x01
0x001                         STATUS       RO/W1C  0           bit 0 commit pending,
                                                               bit 1 write dropped (sticky, write 1 to clear),
                                                               bit 2 configuration written since the last commit,
                                                               bit 3 compute copy valid,
                                                               bit 4 packet dropped (sticky, write 1 to clear)
0x002                         COMMIT       WO      0           any write requests a commit; reads 0
0x004                         WINDOW_BASE  RW      0           [15:0] base_x, [31:16] base_y, signed
0x008 + l (l = 0 to 3)        LEVEL_l      RW      0           [7:0] width_l, [15:8] height_l, pixels
0x040 + 16c + 4r + k          M_c_r_k      RW      0           [15:0] m[c][r][k], signed;
(c = 0 to 5, r, k as 5.1)                                      for c 0 to 5, r 0 to 2, k 0 to 3
============================  ===========  ======  ==========  ===================================================

WINDOW_BASE, LEVEL_l and M_c_r_k are the configuration registers.
Unused high bits read 0.
STATUS bit 3 is the compute domain's copy-valid flag brought into the ring
domain through a two-flop synchronizer.

ID's lowest byte is the metal revision. It was 0x00 (ID 0x7D5A0100) in the
first layout and is 0x01 from the first metal-only fix, which added STATUS
bit 4, so software can tell the two revisions apart.

ID names the function seen at the ports and registers, and its metal
revision, not the netlist or the layout.
A revision that changes nothing at the ports and registers keeps its ID.
Release 1.4 gates the macro clocks by their accesses, which changes the
netlist and nothing at the ports or registers, so it reads 0x7D5A0101
like releases 1.2 and 1.3.
The 1.0 GHz and 1.1 GHz grades are two layouts of that function and read
the same ID, so software cannot tell the grades, or these releases, apart
from ID.
A chip carries one grade, which is a property of the part, known from its
marking and test program and not from a register.
A metal patch of either grade raises the metal revision as before.

STATUS bit 4, packet dropped, tells a ring controller that a packet was
lost rather than slow:

* It is set in the cycle that the node drops a run of valid words as an
  incomplete packet (section 7.1): the cycle in which the run's first word
  is in the node's second input stage, once for each dropped run, whatever
  its header holds (hops, done, write and address alike).
* Words that the node ignores while its reset is asserted, or after its
  release up to the next idle cycle (section 7.2), are not a dropped run
  and do not set it.
* A write to STATUS with data bit 4 set clears it; the write's other bits
  act as before.
* ``ring_rst_n`` clears it, and a run whose first word reaches the second
  stage in a cycle in which the ring's internal reset is asserted does not
  set it.
* When a drop and a clearing write meet in one cycle, the bit stays set.
  With the framing of section 7.1 they never do: the drop is decided on a
  run's first word and the write on a whole packet's second word, and the
  two cannot be in the same stage at once. The closest they come is a
  drop two cycles after a clearing write, which leaves the bit set; a
  clearing write in a run that is itself dropped is not executed, so that
  drop too leaves the bit set.

7.4 Commit and configuration copy
---------------------------------

The compute domain keeps its own copy of the configuration registers.
The copy moves by a request and acknowledge handshake, each through a
two-flop synchronizer, and the ring domain holds its registers unchanged
while its request is high.

* A write to COMMIT sets commit pending and clears the written flag.
* After ``rst_n`` the compute domain asks for a copy.
* The ring domain raises its request when commit is pending, or when the
  compute domain asks and the written flag is clear.
  An ask that comes while the written flag is set waits for the next
  commit, so the compute domain never holds a set that was not committed.
* The compute domain takes the copy when it sees the request and its
  projection unit is between two queries, raises its acknowledge, marks
  its copy valid and clears its ask.
  It lowers its acknowledge when the request has fallen.
* The ring domain lowers its request when it sees the acknowledge, and
  clears commit pending.

A ring write to a configuration register while commit is pending or the
request is high is dropped and sets the sticky write-dropped bit.
A write to a configuration register at any other time sets the written
flag.
Commit stays pending until the acknowledge of its copy has been seen.
No request is raised while the acknowledge is high, and the acknowledge
is held high through a compute reset, so a commit written during a
compute reset stays pending, and writes are dropped, until the reset has
ended and the copy has been taken.

``ring_rst_n`` clears commit pending, the written flag and the sticky
write-dropped bit.
The configuration registers take their reset values as soon as no
transfer is in progress, that is, at once unless the request is high, and
otherwise when the acknowledge has been seen.
While the compute domain is in reset its acknowledge is held high, so a
request that was in flight completes and the registers can reset.
The compute domain drops the copy and asks again after its own reset, and
a copy arriving during its reset is not taken.

8. Sampling
===========

8.1 Order
---------

Sample port 0 takes heads 0, 2, 4 and 6, and port 1 takes heads 1, 3, 5
and 7.
Each port walks its heads in ascending order, and within a head the kept
cameras, then levels 0 to 3, then points 0 to 3, then channel groups 0
to 3.
A channel word takes ``ceil(8 / LANES)`` cycles, so without collisions a
query with ``k`` kept cameras samples for ``k * 256 * ceil(8 / LANES)``
cycles, and the next query's sampling starts ``S`` cycles behind it, with
``S`` = 0, 2, 6 and 10 at ``LANES`` = 1, 2, 3 and 4.
The switch-over comes from query control, which reads the next query's
header, hit and level words only after both ports have left address
generation, and from each port, which then reads its first anchors and
weights before its first offset.
At ``LANES`` = 4 the next query's preparation takes longer than the
sampling of one camera, so a stream of one-camera queries with all 24
anchor and camera pairs above the W threshold takes 750 cycles a query.

8.2 Sample position and corners
-------------------------------

For head ``h``, kept camera ``c``, level ``l`` and point ``k``, with the
anchor's ``(u, v)`` and the point's ``(dx, dy)``:

.. code-block:: text

   px = u + dx        py = v + dy                    17-bit signed, exact
   sx = px >>> l      sy = py >>> l                  1/16 pixel at level l
   x0 = sx >>> 4      fx = sx & 15
   y0 = sy >>> 4      fy = sy & 15

The four corners are ``(x0, y0)``, ``(x0+1, y0)``, ``(x0, y0+1)`` and
``(x0+1, y0+1)``, with bilinear weights in units of 1/256:

.. code-block:: text

   b(x0,   y0  ) = (16 - fx) * (16 - fy)
   b(x0+1, y0  ) =  fx       * (16 - fy)
   b(x0,   y0+1) = (16 - fx) *  fy
   b(x0+1, y0+1) =  fx       *  fy

A corner ``(x, y)`` is valid when all of these hold:

* the anchor's ``wvalid`` is 1,
* ``0 <= x < width_l`` and ``0 <= y < height_l``,
* the query's buffer has a slot bound to camera ``c``,
* ``0 <= wx < 8`` and ``0 <= wy < 4``, where ``wx = x - ox_l`` and
  ``wy = y - oy_l`` with the slot's origin at level ``l``.

A valid corner reads its feature word, and an invalid corner reads zero
and makes no bank request.

8.3 Bank and row
----------------

A valid corner's word for channel group ``g`` lies in the bank and row
below, where ``s`` is the slot and ``b`` the buffer.

.. code-block:: text

   column = 2*wy[0] + wx[0]                                   0 to 3
   half   = s ^ l[0] ^ l[1] ^ wx[1] ^ wy[1]                    0 north, 1 south
   bank   = u_col[column].u_bank_n if half == 0 else u_col[column].u_bank_s
   row    = {b, s, l[1:0], g[1:0], wx[2], wx[1]}              8 bits

The four corners of a sample always fall in four different columns, and
the four words of a fill beat fall in the four columns of one half at one
row.

8.4 Sample value
----------------

The head weight ``w`` of the point comes from the softmax (section 9).
Each corner weight is rounded once, before the lanes:

.. code-block:: text

   cw = rhe(w * b / 256)                                       0 to 255

``rhe`` rounds half to even.
The value of channel ``ch`` for the sample is the sum over the four
corners of ``cw * f``, where ``f`` is the corner's INT8 feature of that
channel, or 0 for an invalid corner.

8.5 Accumulation and output value
---------------------------------

Each port accumulates, for the head it is sampling, 32 channels as 24-bit
signed sums over kept cameras, levels and points.
The sum of at most 96 samples of at most 32,768 in magnitude cannot leave
the 24-bit range.
The four corner weights of a sample sum to at most 256 (for example
``w`` = 254 with ``fx`` = ``fy`` = 8), and a feature is at least -128.
When a head is complete, each channel's output is

.. code-block:: text

   out = sat16(rhe(acc / 2))

The corner weights of one camera's 16 samples of a head add up to about
256, so a camera moves a channel's output by about 16,384 at most.
Only the two cameras that hold a slot read features, and the output
saturates when both do with large features of one sign.

9. Softmax
==========

For each head, the 16 logits ``x_i`` (``i = 4 * level + point``) become
16 weights in UQ0.8:

.. code-block:: text

   m    = max(x_i)
   d_i  = m - x_i                                  0 to 255
   e_i  = E[d_i]                                   E[d] = 0 for d >= 128
   S    = sum of e_i                               65,535 to 1,048,560
   R    = floor(2^32 / S)                          17-bit
   w_i  = min(255, rhe(e_i * R / 2^24))

The exp table holds ``E[d] = round(65535 * exp(-d / 8))`` for ``d`` = 0
to 127, computed in IEEE double precision.
Its entries are listed in the generated file ``rtl/exp_table.svh`` and
in the reference model.

10. Output stream
=================

Each query that was not dropped produces exactly 16 beats, in the order in
which the queries were accepted.
Beat ``j`` holds head ``j / 2``, channels ``16 * (j % 2)`` to
``16 * (j % 2) + 15``, with channel ``16 * (j % 2) + i`` as INT16 at
``out_data[16i+15:16i]``.
``out_hits`` holds the query's hit count on every beat, and ``out_last``
is high on beat 15.
A query with no kept camera produces 16 beats of zeros with ``out_hits``
0.
``out_valid`` and the beat stay stable until ``out_ready`` is high.
Back-pressure stalls the sample ports when the output stage is full,
without loss.

11. Scan
========

Every flip-flop except the reset and crossing synchronizers' is a scan
flip-flop in the layout, in eight chains: chains 0 to 6 hold the
compute-domain flops, balanced within 10%, and chain 7 holds the ring
domain's.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.
ASAP7's scan flop has only an inverted output, so the chains invert; the
scan shift test in tests/ gives the expected pattern of each chain.

12. Bank parity derivative
==========================

The bank parity derivative ``taranto_dsa_parity`` has the ports, clocks,
modes and function of the 1.0 GHz grade, and adds even parity on every
feature bank word.
It is built from the same RTL with the define ``DSA_PARITY``.
This section gives what the derivative adds; the rest of this document
holds for it unchanged.

12.1 Parity groups
------------------

A feature word is four 16-bit groups, group ``g`` being bits
``[16g+15:16g]``.
Each feature bank is two ``fakeram7_256x34`` macros at the same address,
enable and write enable, as the next table gives.

=========  ==================  ==================================
Macro      Bits [31:0]         Bits [33:32]
=========  ==================  ==================================
``lo``     word bits [31:0]    parity of groups 0 (bit 32) and 1
``hi``     word bits [63:32]   parity of groups 2 (bit 32) and 3
=========  ==================  ==================================

The parity bit of group ``g`` is written as the XOR of the group's 16 bits
and bit ``g`` of the injection mask of the load that writes the word
(section 12.4), so that each stored group with its parity bit has an even
number of ones unless an error was planted.

Every bank read of a valid corner (section 8.2) is checked in the cycle in
which its data leaves the macros, one check for each group.
A read is erroneous when one or more of its groups has an odd number of
ones.
The word is used as read: the check detects and records, and changes no
output of the query stream.

The check covers the macros' storage and read.
It does not cover the gather crossbar, the corner registers or the lanes,
which hold no parity, nor the context macros, for which the kit has no
wider 1R1W macro.
A fault there is not seen by this check.

12.2 Error state
----------------

The error state lives in the compute domain and is cleared by ``rst_n``
and by a clearing write (section 12.3).
It has three parts:

* the error flag, set by the first erroneous read;
* the error count, the number of erroneous reads, which saturates at 255;
* the first-error record: the bank, row, port, failing groups and query of
  the first erroneous read since the state was last cleared.

A read with errors in several groups counts once, and the record holds
all its failing groups.
Several erroneous reads in one ``clk`` cycle (up to four a port, one in
each column, from both ports) each count, and the record, if empty, takes
the read of the lowest port and, within a port, of the lowest bank number.
The two ports need not read in the same cycle, and which port reads first
at one point of their walks is free.
The bank number is ``2 * column + half`` (section 8.3).
The query number is the query's position in the output stream since the
last ``rst_n``, counting from 0 and modulo 65,536, so the first query
after a reset is query 0.

12.3 Registers
--------------

The derivative maps the registers of the next table in addition to those
of section 7.3.
In the grades and the compact derivative these addresses are unmapped:
they read 0 and ignore writes, and STATUS bit 5 reads 0.

==============  =============  =========  ==========  ==================================================
Address         Name           Access     Reset       Contents
==============  =============  =========  ==========  ==================================================
0x000           ID             RO         0x7D5A0201  [31:8] 0x7D5A02, the design with bank parity;
                                                      [7:0] metal revision, 0x01
0x001           STATUS         RO/W1C     0           bits 0 to 4 as section 7.3; bit 5 parity error
                                                      (sticky, write 1 to clear)
0x00C           PARITY_INJECT  RW         0           [3:0] injection mask, one bit a group
0x010           PARITY_COUNT   RO         0           [7:0] error count, saturating at 255
0x011           PARITY_FIRST   RO         0           [7:0] row, [10:8] bank, [11] port,
                                                      [15:12] failing groups, [31:16] query number
==============  =============  =========  ==========  ==================================================

PARITY_INJECT is a configuration register: it is written, dropped and
committed under the rules of section 7.4, and moves to the compute domain
with the configuration copy.
Unused high bits read 0.
PARITY_FIRST reads 0 while the flag is clear.
ID's function byte (bits [15:8]) is 0x02 in the derivative and 0x01 in
the grades and the compact derivative, and the metal revision is 0x01 in
all, since all carry STATUS bit 4.

The ring domain reads STATUS bit 5, PARITY_COUNT and PARITY_FIRST from a
held snapshot of the error state.
The compute domain takes the snapshot whole in one ``clk`` cycle and
passes it by a request and acknowledge handshake, each through a two-flop
synchronizer, and the ring domain copies it while the request is high.
At 1.0 GHz and 100 MHz a change of the error state is seen by every read
executed 16 or more ``ring_clk`` cycles after the ``clk`` edge of the
change.
A read of the three registers in three packets can see three snapshots:
software that needs one set reads PARITY_COUNT before and after the
others and repeats if it changed.

12.4 Clearing and injection
---------------------------

A write to STATUS with data bit 5 set requests a clear.
The request crosses to the compute domain by a request and acknowledge
handshake of its own, each through a two-flop synchronizer, since the
configuration copy moves only at a commit.
The ring domain holds the request until it sees the acknowledge, and the
compute domain lowers the acknowledge when it sees the request fall, as
for the configuration copy (section 7.4).
The ring domain raises the request at the next ``ring_clk`` edge at which
no earlier clear is in flight, and a clearing write that arrives while one
is in flight raises a second request after it.
The compute domain takes the clear at the first ``clk`` edge at which it
sees the request, and the clear takes the flag, the count and the record
to zero at that edge.
With ``clk`` running at 1.0 GHz, reads executed 20 or more ``ring_clk``
cycles after the clearing write see the cleared state, together with any error recorded after the clear.

Where a clear and an erroneous read meet, the order is fixed in ``clk``
cycles:

===========================================  =====================================================
Event at one ``clk`` edge                    Error state after the edge
===========================================  =====================================================
clear taken, no erroneous read               flag 0, count 0, record 0
clear taken and ``n`` erroneous reads        flag 1, count ``n``, record of the first of the ``n``
``n`` erroneous reads, no clear              count raised by ``n`` (at most 255); flag set; record
                                             taken only if the flag was clear
===========================================  =====================================================

An erroneous read recorded at an edge before the clear is cleared with
the rest.

The injection mask lets software plant errors through the fill stream in
words that it can name.
The compute domain takes its copy's mask when it accepts a load's
descriptor, and inverts the parity bits of the masked groups in every word
that the load writes.
A commit in mid-load changes the mask of later loads only.
A read of a word of such a load is erroneous in the masked groups.

12.5 Resets
-----------

========================  ==================================================  ==============================================
Event                     Compute domain                                      Ring domain
========================  ==================================================  ==============================================
``rst_n`` asserted        error state cleared, and held clear during the      snapshot shows the cleared state 16 cycles
                          reset; a clear in flight is acknowledged            after the reset is seen
``ring_rst_n`` asserted   error state kept; the copy's injection mask is      PARITY_INJECT reads 0 under the rules of
                          kept, so loads go on planting until the next        section 7.4; a clear in flight completes;
                          commit, which copies the reset value 0              reads executed 16 or more ``ring_clk``
                                                                              cycles after the release see the current
                                                                              error state
========================  ==================================================  ==============================================

A clearing write that still waits behind a clear in flight (section 12.4)
is dropped by ``ring_rst_n``.

A bank word holds a random value after power-up and after a scan test,
and a read of a word that no load has written since then can be
erroneous.
A load that ``fill_last`` ends early leaves such words in its window, and
sampling can read them through valid corners.
Software must therefore write every word of both buffers (256 data beats
a buffer, one complete load of each) after power-up and after each scan
test, and clear the error state, before it relies on the flag.
The testbench does the same before it counts errors.
