..
   ===========================================================================
   reset_output_path.rst: ring reset reaching ring_out_valid in shift
   ===========================================================================

==========================================
Run Record: Ring Reset on ring_out_valid
==========================================

1. Runs
=======

The first placements, of the stand-in (S1) and of the first full RTL (P1),
met the clk paths but reported one path far behind all others.
The layout flow times with ``scan_en`` and ``test_mode`` free, so the reset
bypass of ``reset_sync`` is live there, as it is in the ``shift`` mode.

The placement runs were first numbered R1 to R7, and the routing runs
that followed reused R1 to R7.
The placement runs R1, R3, R4, R5, R6 and R7 are now P1 to P6 in that
order, and the later placement with the pass-through stages held to bands,
first named P1, is P7.
The runs table keeps the old identifier of each renamed run in its column
``former``.

=====  ==========  ===============  ===============  ==========================
Run    RTL         WNS (ps, SS)     clk group (ps)   Worst path
=====  ==========  ===============  ===============  ==========================
S1     stand-in    -3080.1          +72.2            ring_rst_n to ring_out_valid
P1     full RTL    -3077.9          +142.4           ring_rst_n to ring_out_valid
P2     full RTL    +64.9            +64.9            bilinear lane sum
=====  ==========  ===============  ===============  ==========================

The path of P1, from the placement report at the slow corner:

.. code-block:: text

   Startpoint: ring_rst_n (input port)
   Endpoint: ring_out_valid (output port clocked by ring_clk)
       0.0    0.0 v input external delay
       3.0    3.0 v ring_rst_n (in)
      63.5   66.5 v _39093_/Y (AO33x2_ASAP7_75t_L)
            66.5   data arrival time
    1000.0 1000.0   max_delay
   -4000.0 -3000.0  output external delay
            -3077.9 slack (VIOLATED)

2. Cause
========

The RTL registers ``ring_out_valid`` with a synchronous reset, but
synthesis builds the output as that register ANDed with the inverted ring
reset, ``q & ~(test_mode ? ~ring_rst_n : logic_reset)`` (cell ``_39093_``,
inputs ``test_mode``, ``ring_rst_n`` and ``u_ring_rst_sync.held``).
With ``test_mode`` high the port therefore reaches the output through one
gate.
The bound on the reset ports (``set_max_delay 1000`` from the ports) then
applied to this port-to-port path against the 4 ns output budget of the
ring, which no layout can meet.
The path does not exist in ``func``, where ``test_mode`` is 0.

3. Fix
======

The reset bound now ends at register data pins
(``-to [all_registers -data_pins]``), which is what the reset synchronizers
and the bypassed resets need in both modes.
P2 and later runs have no such path in their reports.
The gate itself comes from synthesis, not from the RTL, and was not
changed; it makes ``ring_out_valid`` fall in the cycle in which the ring
reset rises rather than one cycle later, which an equivalence check
against the RTL is expected to flag.

4. Not checked
==============

Whether sign-off's equivalence check accepts the gate, and whether
``shift`` timing at sign-off times the path (it is not covered by a port
budget there), were not run.
