..
   ===========================================================================
   design_review.rst: review findings, fixes and coverage
   ===========================================================================

============================
Taranto-DSA Design Review
============================

1. Plan review
==============

The plan of the block was reviewed before design work began, against the
requirements alone.
Each finding was worked through as a concrete case, recomputed against the
plan and the kit's files, and the plan was then fixed.
The findings are given in the next table with the test or run that covers
each of them.
A plain name such as ``windows`` is a run of the testbench, a check of the
sign-off command is named as such, and a ``make`` target is one of the
project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 27 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - The first plan kept 2,048 words of 8 channels as 64 pixels of 256
       channels, a single 8 x 8 window, while a two-camera query samples four
       levels in two cameras, eight windows. The levels aliased onto the same
       words.
     - high
     - A pixel holds 32 channels that all heads share. The store holds two
       buffers of two camera slots of four levels of 8 x 4 pixels, and a
       corner outside its image or its camera's window reads zero.
     - ``bounds``, ``windows``
   * - DR-2
     - Loads wrote the only copy of a window while queries sampled it, so
       heads 2 to 7 of a query read the next window. Holding loads until
       sampling ended would cost 512 cycles a window, or 66.7% at one camera.
     - high
     - Two window buffers. A query names its buffer, a load is accepted only
       while no query uses that buffer, and a query on a buffer being loaded
       waits for ``fill_last``.
     - ``windows``, ``workload``
   * - DR-3
     - A commit taken between queries split the next query, which was
       projected with the old matrices and sampled with the new level sizes.
       Ring writes during a pending commit changed the registers being
       copied.
     - high
     - A query uses the copy as it stands when its projection starts and
       carries its level sizes in its context. A commit is taken between two
       projections, and writes while it is pending are dropped and set a
       sticky status bit.
     - ``ring``
   * - DR-4
     - A synchronous reset does not reach a register behind a closed clock
       gate. Under back-pressure the output beat counter kept 7 through a
       reset, and the next burst ended on its ninth beat.
     - high
     - Clock gates of register groups with a reset are enabled while the
       reset is asserted. Datapath registers have no reset.
     - ``reset_compute`` under back-pressure, the sign-off ``gatesim`` check
       (gate-level runs from random starts), ``make four-state``
   * - DR-5
     - ``rst_n`` alone in mid-stream made ingest take beat 11 of a query as
       beat 0, wrote half a fill beat, and ended a burst without
       ``out_last``.
     - high
     - Ingest discards beats up to the next ``q_last`` unless a query starts
       cleanly, both window buffers are empty after ``rst_n``, the ready
       outputs fall at once, and the Taranto-DSA Integration Notes state that
       a cut burst ends without ``out_last``.
     - ``reset_compute`` in mid-query, mid-load and mid-burst, each with an
       access in the first cycle after release
   * - DR-6
     - A reset on one side of a crossing changed the held data while the
       other side still saw the request. ``ring_rst_n`` between the words of
       a packet made the next node take the following word as data.
     - medium
     - Held data has no reset and is stable while request or acknowledge is
       high, and a side leaving reset ignores an acknowledge that it did not
       request. Packets end with an idle cycle, incomplete packets are
       dropped, and a node leaving reset discards words up to the next idle
       cycle.
     - ``reset_ring`` in mid-packet and mid-transfer
   * - DR-7
     - Choosing ``LANES`` by cell count alone could pick 3, where eight
       channels do not split evenly, or 4, where a one-camera query samples
       for 512 cycles, less than the next query's preparation, and loads lose
       their idle bank cycles.
     - medium
     - A word takes ``ceil(8 / LANES)`` cycles for each value. ``LANES`` is
       the value nearest 48,000 placed cells among those at which
       preparation fits within one-camera sampling and the workload reaches
       80%.
     - ``workload`` (``sustained_pct`` at the chosen value), ``make lanes``
       (the bench at ``LANES`` = 1 to 4), Run Record: LANES Choice
   * - DR-8
     - Both ports starting a query need five context words in one cycle (two
       offset words, the anchors and two weight words) from the single read
       port, which pushed the second port past 8 cycles.
     - low
     - Each port keeps its camera's anchors and its head's weights in
       registers and prefetches its next offset word, and the ports take
       turns on the read port.
     - assertion ``a_read_to_corner`` in the sample sequencer, and the bench
       checker ``a_head_weight_in_time`` (``make test``), in every run
   * - DR-9
     - The cell area cannot fall below that of about 9,500 flops (3,460 µm²
       of scan flops alone), so 6,400 µm² was too low. About 880 macro inputs
       need hold buffers, scan shift needs more, and channels of 16.6 µm left
       cells more than 30 µm from a tap.
     - medium
     - The estimate was raised to 7,500 to 9,000 µm² of cells (core about
       235 x 118 µm) with up to 9,000 buffer cells. The channels keep room
       for hold buffers and get their own tap cells.
     - the sign-off ``placement`` check (taps, cell area) and ``slack``
       check (hold), ``make check`` in CI, Run Record: Cell Counts
   * - DR-10
     - An anchor behind a camera (W of 0 or less) mirrored into the image,
       and a query right after power-on ran on random matrices.
     - medium
     - An anchor hits only with W above a fixed threshold. After ``rst_n``
       the compute side loads a copy and keeps ``q_ready`` low until it has
       arrived.
     - ``bounds``, ``make four-state`` (``q_ready`` rises after the copy),
       the bench's ``q_ready`` check after every release

Lesser points were fixed in the plan at the same time.
``ring_rst_n`` is asynchronous and has no port budget, the port driver is
the LVT buffer that the flow loads, ``test_mode`` is defined, the corner
weights are rounded before the lanes so that INT24 keeps its headroom (run
``extremes``), and the collision test forces both ports into lockstep (run
``lockstep``).

2. Interface review
===================

The interface specification was reviewed in the same way, and the four
cases of the next table were found.
Each is settled by the Taranto-DSA Interface Specification as it stands,
in the section named.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 27 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-11
     - Queries and loads were not ordered against each other, so a query
       could sample the old window of its buffer.
     - high
     - Beat 0 of a query and the descriptor of a load carry a load number,
       and the last query of a load sets ``last_use``. A query samples only
       its complete load, and a buffer takes a new load only after that last
       query (section 6.4).
     - ``windows``
   * - DR-12
     - Asynchronous assertion of a reset changed handshake outputs at any
       time, inside the setup window of the neighbours' registers.
     - medium
     - Assertion is synchronized as well as release, and a reset pulse lasts
       at least four cycles of its clock (section 3.1).
     - ``reset_compute``, ``reset_ring``
   * - DR-13
     - A compute reset alone could load a configuration that was written but
       never committed.
     - medium
     - The written flag holds the copy back until the next commit (section
       7.4).
     - ``reset_compute``, ``ring``
   * - DR-14
     - The samples of an anchor that missed the camera were undefined in a
       camera kept for another anchor.
     - medium
     - Each anchor has a ``wvalid`` bit. Samples with ``wvalid`` clear
       contribute zero, and an anchor with valid W outside the image is
       still sampled (section 5.1).
     - ``bounds``

3. Cases found while writing the specification
===============================================

The cases of the next table were found by working concrete cases through
the interface specification against the requirements.
Their fixes are part of the Taranto-DSA Interface Specification, in the
sections named.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 27 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-15
     - Buffer 0 holds load 1 and buffer 1 holds load 2. The queries name
       (buffer 0, load 1), (0, 3), (1, 2) and (1, 4), each the last use of
       its load, and the fill stream sends load 4 before load 3, which keeps
       the order per buffer that section 6.4 asks for. Load 4 waits for
       buffer 1, which only the third query releases. That query waits
       behind the second, which waits for load 3 behind load 4, and both
       streams stop.
     - high
     - Loads are sent in the order in which the query stream first names
       them, across both buffers (section 6.4, last paragraph).
     - ``windows`` with loads interleaved over both buffers, ``workload``
   * - DR-16
     - The four NPU instances are copies of one layout, so ``RING_ID`` is the
       same in all four. The first of them on the ring executes every packet
       for that identifier and sets its done bit, and the other three can
       neither be written nor read.
     - high
     - The header's top byte counts the nodes still to pass. A node executes
       a packet whose count is 0 and decrements it otherwise, so each
       instance is addressed by its position on the ring and no identifier
       is needed (Interface Specification, section 7.1).
     - ``ring`` with packets for this node and for another node
   * - DR-17
     - Buffer 0 holds load 3. Its last query finishes and releases the
       buffer, and the next query names load 3 again for a new window whose
       descriptor has not yet been accepted. The buffer still holds a
       complete load 3, and the query samples the old window without any
       sign at the ports.
     - medium
     - Releasing a buffer also empties it (section 6.4), so a query that
       names the same load number again waits for the new load.
     - ``windows`` with a load number used twice in a row
   * - DR-18
     - A load into buffer 0 is cut before ``fill_last``. A new descriptor
       for buffer 0 is not accepted, because the first one cleared the
       release and no query can release a buffer without a complete load. A
       descriptor for buffer 1 abandons the load, but buffer 0 stays empty
       and not released, and its queries and its next descriptor wait until
       ``rst_n``.
     - medium
     - An abandoned load leaves its buffer empty and released, and the new
       descriptor is then taken under the rules of section 6.4 (section
       6.3).
     - ``windows`` with a load cut by a descriptor for each buffer
   * - DR-19
     - A query ends with ``q_last`` on beat 5. Section 4.3 drops it and then
       discards up to and including the next ``q_last``, which ends the
       following well-formed query, although the same section makes ingest
       idle after each ``q_last``. A discarded header that carries ``q_last``
       has the same effect.
     - medium
     - A query whose ``q_last`` comes early is dropped at that beat, and
       ingest is idle after it. Only a query that reaches beat 20 without
       ``q_last``, or a discarded beat without ``q_last``, starts discarding
       up to the next ``q_last`` (section 4.3).
     - ``random`` with framing errors
   * - DR-20
     - ``rst_n`` falls, the synchronizer output rises at edge E0, and
       ``q_ready``, a register cleared by that output, falls at E1. At E1
       ``q_valid`` and ``q_ready`` are both high, so a beat is transferred at
       an edge at which ingest is already in reset, and it is lost. The
       requirements allow no transfer into logic in reset.
     - low
     - The ready registers are cleared from the synchronizer output and the
       logic behind them from one further register stage, so that ready is
       low at each edge at which that logic is in reset (section 3.1).
     - the bench checker ``a_ready_low_in_reset`` (``make test``), at
       power-on in every run and at each reset of ``reset_compute`` and
       ``passthrough``
   * - DR-21
     - Section 1 gives ``LANES`` = 3 four cycles a word, while its own rule
       ``ceil(8 / LANES)`` and section 8.1 give three. A one-camera query
       then samples for 1,024 or for 768 cycles depending on the paragraph,
       and the conflict-free figure differs by a third. The range column
       also leaves out 3, which the requirements accept.
     - low
     - Section 1 gives the range 1 to 4 and three cycles a word at
       ``LANES`` = 3, as DR-7 fixed.
     - ``workload`` (``sustained_pct`` against three cycles a word)
   * - DR-22
     - Section 2 keeps ``act_e_data`` two cycles behind ``act_w_data`` in
       every mode, but both stages are scan flops (section 11). With
       ``scan_en`` high they shift chain data, and ``act_e_data`` carries the
       chain.
     - low
     - Section 2 gives the latency while ``scan_en`` is low, during either
       reset too, and states that the stages shift scan data in ``shift``.
     - ``passthrough``, ``make scan-sim``

4. Changes after freeze
=======================

The RTL changed after freeze for release 1.2, in the metal layers alone,
and again for release 1.4 (section 6).
The next table gives the change of release 1.2 with its reason and the
runs that cover it.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 27 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-23
     - The ring node drops an incomplete packet whole and without trace
       (Interface Specification, section 7.1), so a ring controller cannot
       tell a lost packet from a slow one except by a time-out. After a
       fix in the metal layers, software cannot tell the two revisions
       apart either, since ID is fixed.
     - medium
     - STATUS bit 4, packet dropped: sticky, set once for each run dropped
       as an incomplete packet, write 1 to clear, cleared by
       ``ring_rst_n``. ID's lowest byte is the metal revision, 0x01 from
       this change (section 7.3). Made from nine spares of layout R12
       (Specification, section 6.8).
     - ``ring_drop``, ``ring``, ``reset_ring``; ``make ring-mutants``;
       the sign-off checks ``equiv``, ``rtl``, ``frozen`` and ``gatesim``
       of run F10

5. Speed grade of 1.1 GHz
=========================

The 1.1 GHz grade (Specification, section 12) changes no logic, but it adds
a second layout of the block with its own limits, design file and sign-off.
The next table gives its plan as the first row of DR-24, and below it the
faults found in that plan, each with the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 27 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-24
     - R13 closes with +56.3 ps of setup at SS at 1.0 ns (run F10), worst
       in port 1's accumulator from ``product[3][1]`` to ``sum[16]``. At
       0.909 ns every path of the same layout loses 91 ps, and that path
       misses by about 35 ps, so a 1.1 GHz part needs a layout of its own.
     - high
     - The logic of release 1.2 (same RTL, ``LANES`` = 3, ID 0x7D5A0101) is
       synthesized and laid out again for ``clk`` at 0.909 ns by its own
       flow variant, ``g1100``, in release 1.2's outline with R12's pin
       places and R12's floorplan plan. It has its own limits, design file
       and sign-off configuration, and both SDCs read the period from
       ``CLK_PERIOD_PS``. The RTL changes only for a class of path that the
       layout cannot close, behind a define that only the grade's design
       file sets.
     - the whole sign-off of the grade and its own checks (F14)
   * -
     - While a grade option is tried, a pending list that holds a single
       wildcard row lets release 1.2's own checks stand as pending too.
       Release 1.2's configuration then ends ``SIGNOFF OPEN``, and CI
       still ends green.
     - high
     - Release 1.2's configuration must end ``SIGNOFF PASS`` with nothing
       pending at the commit of release 1.3.
     - the release run of the 1.0 GHz grade at the release 1.3 commit
       (F18)
   * -
     - A case of the bench fails on the grade and stands as a listed miss
       while the grade claims ``SIGNOFF PASS``.
     - high
     - No miss is listed for the grade. Its ``bench``, ``gatesim``,
       ``equiv`` and ``rtl`` checks must pass, and a failure there is a
       fault of the grade's flow or netlist, which is fixed there.
     - the whole sign-off of the grade (F14) and its release run (F17)
   * -
     - With the testbench locked alone, the expected results of its cases
       can still change, and a grade can pass against edited results.
     - medium
     - The testbench and its cases are locked together. The locked bench
       is newer than the commit of release 1.2, which therefore fails the
       new lock, so release 1.2's layout is signed off again at the
       release 1.3 commit.
     - the sign-off ``lock`` check, the release run of the 1.0 GHz grade
       at the release 1.3 commit (F18)
   * -
     - The bench, the workload power and the drop run at the design file's
       clock. Judged with ``design.json``, the grade runs them at 1.0 ns
       and fails its power check on the period. An RTL option set by a
       parameter in the flow never reaches the locked bench or the ``rtl``
       check.
     - high
     - The grade has its own design file, which differs from
       ``design.json`` only in ``clk`` at 0.909 ns, period and target. An
       RTL option follows a define that only that file sets.
     - the whole sign-off of the grade (``power``, ``ir``, ``bench``,
       ``rtl``; F14)
   * -
     - A CI that covers the grade only as far as fits lets a broken grade
       configuration, design file or constraint land green.
     - medium
     - CI runs the grade's ``lock``, ``design`` and ``bench`` checks and
       the early sign-off of the grade's placed database, in a run near
       20 minutes.
     - CI on every landing
   * -
     - A layout that closes at placement misses the +10 ps setup target at
       SS after routing, once detailed wires and their coupling are in.
     - high
     - Each class of path is timed at placement and after routing. A
       class that misses is repaired by the scripted ECO stage, and only a
       class that the layout cannot close gets an RTL option.
     - the grade's path classes at placement and after routing (G2, G4),
       the sign-off ``slack`` check (F14); no ECO stage was needed
   * -
     - The flow's pin placement, run on a new netlist, moves or reorders a
       pin, and the grade no longer fits release 1.2's slot.
     - high
     - Every pin is put at the floorplan where the pin placement of R12's
       flow put it, and the flow stops when a signal port is missing from
       that placement. The first global placement is made with the pins in
       place, so the cells that meet them are placed beside them (the
       pins put back after that placement left pass-through stages up to
       72 µm from their pins in G3).
     - ``make grade-lef-check`` against release 1.2's LEF; the
       ``lef_pin_moved`` fault of the grade's sign-off
   * -
     - A new clock tree and faster cells shorten the shift paths between
       neighbouring chain flops, and hold at FF goes negative in
       ``shift``, although shift runs at 100 MHz.
     - medium
     - Shift hold is repaired with ``scan_en`` left free, and the chains
       are ordered again by clock leaf after the tree (Specification,
       section 9).
     - the sign-off timing in ``shift``, the scan-shift simulation of the
       grade's chains
   * -
     - The macro power added for the drop rises from 28 to 30.8 mW, and the
       workload's power rises with the clock. Scaled by 1.1, R13's drop of
       2.39% on VSS (run F10) becomes about 2.6% on R12's grid, close to
       the 3% limit before any new hot spot.
     - medium
     - The grade keeps R12's grid. A drop over 3% is traced to its cells
       before the grid is widened: G3's 3.16% on VDD came from pass-through
       repeaters crowded into a weakly fed row by stages placed away from
       their pins, and G4, whose stages are beside their pins, reads 2.47%
       on VDD and 2.63% on VSS.
     - the sign-off ``ir`` check at 3.3 mW per feature bank and 2.2 mW
       per context macro (F13 failed, F14)

6. Macro clock gating
=====================

Release 1.4 gates each macro clock by the macro's accesses (Specification,
section 13) and lays out both grades again from the new RTL.
The next table gives the change as the first row of DR-25, its risks
below it, and then the faults that the review of its plan found, each with
the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 27 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-25
     - The power of release 1.3 by group shows the twelve macro clock pins
       clocked in every cycle, 32.3 mW of R13's 73.3 mW on the workload
       (F10), while a bank is accessed in about 22% of the cycles and a
       context macro in 12 to 16%. The requirements ask for clock gating
       throughout.
     - medium
     - Each macro clock is behind an ICG in the macro's wrapper with
       ``scan_en`` as test enable, enabled by the macro's enable: a bank's
       registered ``bank_enable``, and a context macro's ``rd_en`` and
       ``wr_en``, each on a gate of its own. Both grades are laid out again
       (R14, G5). The workload energy is 663.2 nJ for R14 (F21) and
       686.6 nJ for G5 (F20), against 1,043.3 and 1,061.8 nJ for R13 and
       G4 (estimates).
     - the sign-off ``power`` check and the workload energy goals of both
       grades (F20, F21)
   * -
     - A gate's enable is timed at the gate's own clock pin, which the tree
       clocks ahead of the registers, and a context macro's enables are
       decoded in the cycle of the access, so an enable may miss setup.
     - medium
     - The flow reports the gate enables as a path class of their own. At
       the first placement of R14 its worst slack is +332.7 ps at SS, from
       ``prep_sel`` to the read gate of context macro 0.
     - path class ``macro gate enables`` at the first placement of R14;
       the sign-off ``slack`` check (F20, F21)
   * -
     - A glitch on a gated macro clock clocks a macro without an access or
       cuts a pulse short, and the macro reads or writes a wrong word.
     - high
     - The gates are latch-based ICG cells, which hold the enable while the
       clock is high. A bank's enable comes from a register, and every
       enable is timed to the gate's clock pin.
     - sign-off's setup timing of the gate enables (F20, F21)
   * -
     - The 50 ps lead of the macro clock pins (Specification, section 8) is
       lost if the tree balances the macro pins behind the gates with the
       registers, and hold cells come back on the 880 macro inputs.
     - medium
     - The lead is set as a latency on the macro clock pins, and the tree
       builds it as skew through the gate. In the final layouts the macro
       pins lead the registers by about 50 ps (R14 and G5).
     - ``make clock-report`` and ``make grade-clock-report`` on the final
       layouts
   * -
     - The gate adds a cell to each macro clock branch, and the macro
       inputs, which hold 50 ps after the macro clock, fail hold at FF.
     - medium
     - Hold is met at the macro inputs with the lead kept. In the final
       layouts the bank inputs have 75.7 ps (R14) and 67.1 ps (G5) of hold
       slack at SS and the context inputs 88.9 and 99.1 ps.
     - the sign-off hold timing at FF (F20, F21); the macro input hold of
       the clock report
   * -
     - In scan shift a gate closed by chain data stops its macro, or a
       macro clocked in shift is read and written from chain data.
     - low
     - The gates pass the clock with ``scan_en``, as every other gate
       does. The macros' contents are undefined after a scan test, and a
       functional reset and new window loads follow (Specification,
       section 13.4).
     - ``make scan-sim`` and ``make grade-scan-sim``
   * -
     - A gate on the wrong macro pin or a swapped enable changes the
       function only in cycles that the bench may not reach.
     - medium
     - The equivalence check proves the synthesized and final netlists of both grades
       equal to the RTL, through the gates.
     - ``make equivalence`` and ``make grade-equivalence``; the sign-off
       ``equiv`` check (F20, F21)
   * -
     - Sign-off's power takes a gated clock net at a default toggle rate,
       as if clocked in every cycle, and reports a saving that the layout
       does not make, or hides one that it does.
     - medium
     - Sign-off's activity annotates every pin from the workload
       simulation of the final netlist and lists the pins that it could not
       annotate. In F20 and F21 that list is empty, the gated clock pins
       included.
     - the sign-off ``power`` check (F20, F21)
   * -
     - The bank read checker was bound to the macro model and ran on the
       macro's own clock. Gated by the enable, that clock had no idle edge,
       the checker was never armed, and mutant 8, which only it catches,
       survived unseen.
     - high
     - The checker binds to the wrapper ``bank_ram``, whose clock is not
       gated, with its property unchanged. Sign-off's mutant check
       simulates a flattened netlist without the wrappers, where mutant 8
       survived F19, so the checker also binds to each feature macro,
       clocked by the bench's clock.
     - the bank read checker in ``make test``; the sign-off ``mutants``
       check, which catches mutant 8 in F20 and F21
   * -
     - A goal of the same cycles as R13 cannot hold for the 1.1 GHz grade,
       whose workload takes 12,251 cycles against R13's 12,252, because
       ``ring_clk`` stays at 10 ns.
     - medium
     - Each grade keeps the outputs and cycles of its release 1.3 layout at
       its own period, with goals of 12,252 and 12,251 cycles.
     - the bench and the cycle goals of both grades (F20, F21)
   * -
     - The sign-off configuration may set the power run, its window or
       corner, and a window shorter than the workload meets the energy goal
       without any change in the design.
     - high
     - The power check keeps its default run, window, mode and corner, and
       each limits file bounds the run from below, at 14,230 and
       13,100 ns.
     - the run-length goals of both grades (F20, F21)
   * -
     - The locked cases read ID 0x7D5A0101 while the Interface
       Specification said that ID names the logic. The release changes the
       logic and keeps the ID, so the document would contradict the
       product.
     - low
     - ID names the function seen at the ports and registers and its metal
       revision (Interface Specification, section 7.3).
     - review of the Interface Specification for the release

7. Compact derivative
=====================

Release 1.5 lays out the logic of the 1.0 GHz grade in a smaller die as
the compact derivative (Specification, section 14).
The next table gives the change as the first row of DR-26, its risks
below it, and then the faults that the review of its plan found, each
with the run, check or commit that covers it.
D1 was the derivative's first layout.
D2 sets the ring clock gates beside their registers before the tree, and
its whole sign-off run F26 failed on its ``electrical`` check alone.
D3 is D2 with a scripted repair of slew and load on the routed layout,
and its whole sign-off run F27 passes every check, as do the project's
own checks on it.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 27 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-26
     - The derivative must hold the 1.0 GHz grade's RTL and closure
       targets in a die of at most 80% of the fixed outline's
       26,958.4 µm², 21,566 µm², while the ten macros keep their
       6,180 µm², so every region of R14's plan loses area and the core
       starts near 65% full instead of 52%.
     - medium
     - A 2:1 die of 207.36 x 103.68 µm (21,499.1 µm², 79.7%) with R14's
       arrangement: the bank block keeps its 104.14 µm and stays centred,
       the band between the bank rows takes the height that the die
       loses, and the west and east regions take the width. D3 starts at
       64.7% and ends at 68.7% after routing.
     - the sign-off goals ``die_area_um2`` and ``die_aspect`` (F27);
       ``make compact-check`` and ``make compact-layout-targets``
   * -
     - The band between the bank rows falls from 29.93 to 17.50 µm and
       keeps 59% of R14's free horizontal tracks, while the bank read data
       and the corner data run along it. Global routing may overflow
       there, and the bank read and the arbiter loop may stretch.
     - high
     - The band keeps the arbiter, column selects and corner registers at
       the channel mouths, and wires that cross it may also use M5 to M7
       over both bank rows. The global routes of D1 and D2 end without
       overflow, and D3 keeps D2's routes. D2's tightest gcells reach
       121% of what detailed routing can fill, at the south edge over
       the pins of the south bank of column 2 and not in the band, with
       4.6% of the die above 100% against R14's 120% and 2.3%. At the
       first placement, which D1 to D3 share, every path class has
       positive slack at SS, the bank read to the corner registers
       +590.5 ps (R14 +576.7 ps) and the arbiter loop +275.7 ps (R14
       +258.3 ps).
     - global routes of D1 and D2 (``5_1_grt.log``); ``make
       compact-path-classes`` at the first placement; the sign-off
       ``routing`` and ``slack`` checks (F27)
   * -
     - The same power in a core 20.5% smaller raises the current density,
       and at the pad rule of the grades the smaller die gets 8 VDD pads
       instead of 10. Scaled from R14's drop map, the drop was estimated
       at about 2.6% on VDD, 0.4 points inside the 3% limit (Run Record:
       The Compact Derivative, section 1.4).
     - medium
     - The grid keeps the grades' rules, and sign-off feeds it from 8 VDD
       and 10 VSS pads of 16 µm on the 50 µm grid, placed by the rule of
       the 1.0 GHz grade. F27 reads 1.65% on VDD and 0.97% on VSS,
       against 2.06% and 1.55% for R14 in F21.
     - the sign-off ``ir`` check (F27); D1 read 1.55% and 0.94% in a
       sign-off run of its power, drop, timing and clock checks alone;
       at the pad offset with 8 pads on each rail D3 reads 1.27% and
       0.93% (F31)
   * -
     - Each edge is 10.7% shorter and carries the same 1,406 pins, so
       pins moved into the smaller spans could come closer than two
       tracks, leave their edge or change their order.
     - medium
     - Each pin is moved to the same fraction of its interface's span and
       set on the M4 or M5 tracks at least two tracks from its
       neighbour. In D3's LEF the least distance between neighbouring
       pins is 0.096 µm, two tracks, on every interface, and every edge
       keeps release 1.2's order.
     - ``make compact-lef-check`` (edges, spans, order and no two pins at
       one place) and its planted fault ``lef_pin_moved`` (F27); the
       least distance from ``scripts/pin_map.py``, since the LEF check
       does not measure it
   * -
     - A denser placement lengthens the clock tree and the hold repair.
       In D1 the placer left the 78 ring clock gates up to 130 µm from
       their registers, and with the 50 ps lead of the macro clock pins
       built as skew the tree of ``clk`` grew to 1,314 buffers in 10
       levels and that of ``ring_clk`` to 332, against R14's 868 in 7 and
       148, with 2,670 hold buffers at the tree against R14's 2,274.
     - medium
     - Before the tree the flow sets each ring clock gate at the centre of
       its registers (``flow/ring_gates.tcl``, commit ``843780c``). D2's
       tree of ``clk`` has 907 buffers in 7 levels and that of
       ``ring_clk`` 142, with 1,930 hold buffers at the tree, and D3
       keeps that tree. D3's final layout holds 2,599 hold cells and 595
       plain buffers of the hold repair against R14's 2,926 and 19, and
       F27 reads +8.5 ps of hold slack at FF (R14 +4.3 ps in F21).
     - ``make compact-clock-trees``; ``scripts/hold_cells.py`` on both
       final layouts; the sign-off hold timing at FF (F27)
   * -
     - The repair during routing works on estimated parasitics, and with
       the extracted ones a net of the routed layout can exceed its slew
       limit. In F26 three pins of one pass-through scan net exceed the
       320 ps slew limit at SS, the worst by 10.5 ps (``rebuffer1776/A``),
       and the ``electrical`` check, the only check of F26 to fail,
       fails.
     - medium
     - The derivative's routed layout gets a scripted repair of slew and
       load with margins of 10% between fill and the final report
       (``flow/eco_electrical.tcl``, commit ``4674d27``). In D3 it
       inserts one buffer on that net and leaves setup and hold as they
       were.
     - the sign-off ``electrical`` check of D3 in F27, in which no pin
       exceeds its slew or load limit (worst slew ``rebuffer1727/A``
       255.2 ps at SS)
   * -
     - The plan's own checks and planted faults read the released build
       of the 1.0 GHz grade in ``build/flow``, so the derivative's
       sign-off would find R14's layout free of faults and never look at
       its own.
     - high
     - The derivative's configuration points every own check and every
       planted fault at ``build/compact``, and adds a fault that moves a
       context macro off the plan (commit ``8038d5b``).
     - the sign-off ``faults`` check of F27, which catches all 11 faults
       planted outside a release run, ``context_off_plan`` among them
   * -
     - The own layout checks held every layout to the released outline,
       release 1.2's LEF and a start utilization of 50 to 54%, so the
       derivative would fail them, or pass only with targets loosened for
       all configurations.
     - high
     - Each configuration reads its own targets (``flow/targets/*.toml``,
       commit ``8038d5b``). The derivative is held to its plan's outline,
       with every macro within 1 nm of its planned place, to a start
       utilization of 63 to 67%, and its LEF to the plan's outline,
       edges and spans and to release 1.2's pin order. The grades keep
       their targets.
     - ``make compact-check``, ``make compact-layout-targets`` and ``make
       compact-lef-check``, with the faults ``context_off_plan``,
       ``bank_flipped`` and ``lef_pin_moved`` (F27), and ``core_widened``
       and ``slvt_third``, which are planted at a release run only
   * -
     - A die of 207.7 x 103.8 µm rounded up to whole row pairs would be
       21,724 µm², over the 21,566 µm² limit. At the grades' placement
       density of 0.60 global placement cannot place the derivative,
       whose least feasible density at its first placement is 0.6946
       (``3_3_place_gp.log``, GPL-1004).
     - high
     - The die is exactly 207.36 x 103.68 µm (21,499.1 µm²), with a core
       of 376 rows of 0.27 µm. The derivative's placement density is 0.70
       (``flow/compact_config.mk``), which converged with no global-route
       overflow, but it lies only 0.005 above the least feasible density,
       so a netlist grown by more than about 0.8% of its movable area
       stops global placement (Run Record: The Compact Derivative,
       section 1.1).
     - the sign-off goals ``die_area_um2`` and ``die_aspect`` (F27); the
       GPL-1004 line of the first placement, which D1 to D3 share
   * -
     - The grade comparison had one latency row, sign-off's
       ``clock_latency_ns``, which is one clock's mean arrival without the
       clock's name (``ring_clk`` for R14, ``clk`` for G5), so the
       derivative would be compared on the wrong clock.
     - medium
     - ``scripts/grade_table.py`` gives one latency row for each clock,
       from sign-off's clock arrival at the port registers of that clock
       (commit ``e7ae71b``).
     - the grade table of D3 against R14 from F27 and F21

8. Bank parity derivative
=========================

Release 1.6 adds the bank parity derivative, the 1.0 GHz grade's function
with even parity on every feature bank word, in the grade's outline and
with release 1.2's pins (Specification, section 15).
The next table gives the change as the first row of DR-27, its risks
below it, and then the faults that the review of its plan found (PAR-1,
PAR-2, CDC-1, INJ-1 and OPT-1), each with the run, test or commit that
covers it.
B1 is the derivative's layout, and its whole sign-off run F33 passes
every check, as do the project's own checks on it.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 27 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-27
     - Each feature bank becomes two ``fakeram7_256x34`` macros, whose
       pins lie on each macro's west edge, so the block holds 18 macros
       of 6,563 µm² in the grade's fixed outline, each bank needs a pin
       channel for each half, and the west and east regions lose the
       width that the bank block gains.
     - medium
     - Each bank's halves face a channel of their own, 9.754 µm wide, the
       narrowest that gives each facing pin R14's share of vertical
       tracks; the bank block is 122.55 µm wide and the west region's
       cells are planned at 51.3% of its free area. B1 starts at 54.0%
       and ends at 57.4% after routing, with no global-route overflow.
     - the plan (Run Record: The Bank Parity Derivative, section 1);
       ``make parity-check``, ``make parity-layout-targets``; F33
   * -
     - The check must not lengthen the one-cycle bank read into the
       corner registers, which crosses the centre band.
     - high
     - The check registers take the macro outputs beside the column
       select, and nothing is added in front of the corner registers or
       in the crossbar. In B1 every path class meets timing at SS, and
       F33 reads +54.6 ps of setup slack and +8.5 ps of hold slack.
     - path classes of B1 (Run Record: The Bank Parity Derivative,
       section 2); the sign-off ``slack`` check (F33)
   * -
     - The derivative's clock trees are deeper than R14's: ``clk`` 945
       buffers in 9 levels against 868 in 7 (mean latency at SS 311.6
       against 260.9 ps), and ``ring_clk`` 344 buffers against 148.
     - low
     - Trees built alone on copies of B1's placed database trace the
       ``clk`` depth to the 50 ps macro clock lead, which B1's tree meets
       by delaying every register instead of tapping the macro gates
       high, partly because each bank gate now drives two macro pins; and
       the ``ring_clk`` growth to the tree builder splitting the leaves
       of the 16-register camera entry gates, which small changes set off
       or not, in R14's and D2's databases too. A parity-only step that
       gives each such gate one placed leaf buffer brought ``ring_clk``
       to 171 buffers on a copy, but it is not in B1, and no fix of the
       ``clk`` depth held. Both trees meet every clock check of F33 (skew
       17.2 ps).
     - ``make parity-clock-trees``; the tree experiments of the run
       record, section 2; the sign-off ``clocks`` check (F33)
   * -
     - Two mutants of the parity logic survived the first mutant check:
       the check of one group of port 0 in column 3 stuck off (3), and
       the clear request falling before its acknowledge (20).
     - medium
     - The parity run reads every single-group mask by each port alone
       in every bank, and writes a clear while ``clk`` is stopped, which
       the Interface Specification now allows (sections 3.1 and 12.4).
       Both mutants fail the run, and all 30 drawn mutants are caught.
     - the sign-off ``mutants`` check of the derivative (commit
       ``66da689``, out of run F33's commit)
   * - PAR-1
     - A parity run judged only by its figure passes a mutant that stops
       the error counter, or a netlist that lost one group's check.
     - high
     - The parity run compares STATUS bit 5, PARITY_COUNT and
       PARITY_FIRST with the model at every read-back and fails on any
       mismatch; the figure is only the record.
     - the parity run; the mutant check of the derivative
   * - PAR-2
     - A figure of errors reported over errors planted falls below 100
       as soon as the 8-bit counter saturates, so the goal of exactly 100
       cannot be met by a run that tests saturation.
     - high
     - ``parity_detected_pct`` is 100 times the read-backs that equal the
       model's values, saturated where the counter saturates, over all
       read-backs.
     - the goal ``bench_parity_detected_pct`` (100 in F33)
   * - CDC-1
     - Errors arise in the compute domain while STATUS and its
       write-1-to-clear live in the ring domain, so a clear without a
       commit never re-arms the record, and a clear meeting an error has
       no defined outcome across asynchronous clocks.
     - high
     - The error state lives in the compute domain. The ring reads a
       held snapshot through a request and acknowledge of its own, and
       the clear crosses by another, with the meeting of a clear and
       errors given in ``clk`` cycles (Interface Specification, section
       12.4). Both crossings are declared in the sign-off configuration.
     - the parity run's clear meeting errors; the sign-off ``crossings``
       check (F33)
   * - INJ-1
     - A mask driven straight from a ring register, or through bit
       synchronizers, plants errors in words that depend on crossing
       timing, so the model cannot name the expected count.
     - high
     - The mask is a configuration register, committed with the copy and
       taken by each load at its descriptor. A ring reset alone leaves
       the compute copy planting until the next commit (Interface
       Specification, section 12.5).
     - the parity run, its ring reset step
   * - OPT-1
     - A configuration package constant choosing the banks' macros needs
       a generate block, which renames the grades' macro instances, so
       R14, G5 and D3 would no longer rebuild byte for byte.
     - high
     - The option is the define ``DSA_PARITY``, which only the
       derivative's design file and flow set; the derivative's own logic
       lies in ``rtl/parity/``. Without the define the preprocessed
       sources equal the release 1.5 sources, and the three layouts
       rebuild byte for byte.
     - the release runs of release 1.6, each rebuilding its layout byte
       for byte

9. Clock tree recovery
======================

Release 1.7 lays out the 1.1 GHz grade again as G6 and the bank parity
derivative as B2, from G5's and B1's netlists and placements, with the
macro clock gates re-tapped high in the built ``clk`` tree and with one
leaf buffer under each compact ring clock gate (Run Record: Clock Tree
Recovery).
The next table gives the change as the first row of DR-28, its risks
below it, and then the faults that the review of its plan found (CTR-1 to
CTR-4), each with the run, test or commit that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 27 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-28
     - G5 and B1 meet the 50 ps macro clock lead by delaying every
       register through chains of single-load buffers (244 in G5, 116 in
       B1), so their ``clk`` trees are deeper than R14's (12 and 9 levels
       against 7) and cost power, OCV margin and hold cells; their
       ``ring_clk`` trees hold 376 and 344 buffers against 148.
     - medium
     - The tree is built without the lead, and each group of macro clock
       gates then gets a branch buffer tapped from the trunk where its
       pins arrive 50 ps before the registers (``flow/macro_branch.tcl``);
       each ring gate is set beside its registers, and each compact ring
       gate gets one leaf buffer kept out of the builder
       (``flow/ring_leaves.tcl``). G6: 7 levels, 1,061 ``clk`` buffers,
       ``ring_clk`` 149; B2: 7 levels, 107 buffers above the gates, 32
       with one load, ``ring_clk`` 164.
     - ``make grade-clock-trees``, ``make parity-clock-trees``; G6, B2;
       F38, F39
   * -
     - A branch tapped on the arrivals at SS may leave the macro pins
       too early or too late, which moves hold cells onto the macro
       inputs or setup slack off the macro outputs.
     - medium
     - The step measures the arrivals of the built tree and tries 16 taps
       a group, adding chain buffers where a tap is still early; the
       macro pins of G6 lie within -1.8 to +7.0 ps of the lead and B2's
       within -7.8 to +5.3 ps, and every macro class of path meets timing
       after the tree and in the final layout. B2's repair puts 126 more
       cells on the bank write data than B1's, whose cause was not
       traced.
     - path classes and hold cells (Run Record: Clock Tree Recovery,
       sections 6 and 7); the sign-off ``slack`` check (F38, F39)
   * -
     - Leaf nets kept out of the tree builder are not balanced by it, so
       the ring registers behind them may arrive apart from the rest of
       ``ring_clk``.
     - low
     - The ring clock is asynchronous to ``clk`` and its paths keep about
       +790 ps of setup slack; the sign-off clock check holds its skew.
     - the sign-off ``clocks`` and ``crossings`` checks (F38, F39)
   * - CTR-1
     - B2's bound of at most 960 ``clk`` buffers cannot be met by the
       chosen method: trees built without the lead have more buffers in
       all (1,054 on a copy of B1, 993 on R14), and B1 already meets it
       with 945, so the bound neither tells the repaired tree apart nor
       bounds what costs power.
     - medium
     - B2's ``clk`` targets bound the buffers above the clock gates (at
       most 215), the buffers with one load (at most 40), the levels and
       the latency, and the steps were first tried by trees built alone on
       copies. B2 has 107 and 32.
     - trees built alone on copies of B1's database (Run Record: Clock
       Tree Recovery, section 3); B2's tree table
       (``make parity-clock-trees``)
   * - CTR-2
     - The gate placement step alone may not fix G6's ring tree: B1 has
       its ring gates beside their registers and still builds 344
       ``ring_clk`` buffers.
     - medium
     - G6 takes the ring leaf step as well as the gate step, and the
       ``ring_clk`` bound is 200 buffers. On a copy of G5 the gate step
       alone gave 139 and the leaf step alone 150; G6 has 149.
     - trees built alone on copies of G5's database; G6's tree table
       (``make grade-clock-trees``)
   * - CTR-3
     - The parity goal was called locked while the locked file still
       said 800 nJ, and F33 ran where the lock comparison was not
       applicable, so a B2 at 782 nJ would have passed every sign-off of
       the job.
     - high
     - Both goals are in the locked files before the job (678 and 781
       nJ), and each new layout's whole sign-off and every release run
       runs where the lock comparison passes.
     - the sign-off ``lock`` check of F38, F39 and the release runs of
       release 1.7
   * - CTR-4
     - A parity goal of 779 nJ asks for 84 to 91% of the energy that the
       tree can give back.
     - medium
     - The parity goal is 781 nJ, about half of what is recoverable, as
       for the grade.
     - the sign-off goal ``workload_energy_nj`` of the parity derivative
       (F39)

10. Query start on a buffer being released
==========================================

Release 1.8 changes the query start of the sample path and the function
checks that every landing runs on the parity derivative.
The next table gives the two findings, each with its fix and the test that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 27 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-29
     - Buffer 0 holds load 2, and its last-use query Q1 is sampling. A
       descriptor of a new load 2 for buffer 0 waits in the fill queue.
       Query Q2 names buffer 0 and load 2 and reaches query control before
       Q1's last bank reads have landed. The buffer still holds a complete
       load 2 until Q1's release, so Q2 starts on it, and the new load's
       data beats are then written into the window that Q2 samples. DR-17
       is met only when Q2 arrives after Q1 has landed its last word.
     - high
     - A buffer no longer counts as holding its load while a last-use
       query on it is in the release queue or its release pulse is high
       (Taranto-DSA Interface Specification, section 6.4), so Q2 waits for
       the new load.
     - ``reuse``, with a second query that hits a camera and one that
       hits none, at ``LANES`` = 1 to 4 (``make lanes``) and in the parity
       derivative (``make test``)
   * - DR-30
     - The function checks of every landing measure coverage and mutants
       on the grades' RTL only, so the RTL that only the parity derivative
       compiles (``rtl/parity/`` and the ``DSA_PARITY`` branches) is never
       measured on a landing.
     - medium
     - The parity derivative's function checks take coverage and mutants
       as well (``make parity-signoff-function``).
     - the sign-off ``coverage`` and ``mutants`` checks of the parity
       derivative in CI
