..
   ===========================================================================
   views.rst: hand-off views of the final layout
   ===========================================================================

===============================
Run Record: Hand-off Views (V1)
===============================

1. Views
========

``make views`` writes the views of the final layout into
``build/flow/views``, reading the layout as it stands and never rebuilding
it.
V1 was built from the layout of R3, whose ``final.def`` (``77ba5a829a21``)
is the DEF that passed whole sign-off in F2.
The GDS was streamed again from that layout after F2, so its hash differs
from the one that F2 read.
Each view is rebuilt only when the content of the files that it reads
changes, and each check likewise.
The next table lists the views.

=========================  ===============================================================
File                       Content
=========================  ===============================================================
taranto_dsa.gds            the merged GDS of the flow, copied
taranto_dsa.lef            abstract from ``write_abstract_lef -bloat_occupied_layers``
taranto_dsa_ss.lib         timing model at SS (0.63 V, 100 C), library ``taranto_dsa_ss``
taranto_dsa_ff.lib         timing model at FF, library ``taranto_dsa_ff``
taranto_dsa.v              ``write_verilog`` of the final database without fill, decap
                           and tap cells
taranto_dsa.spef           the SPEF that the flow extracted from the final layout, copied
taranto_dsa_func.sdc       functional mode constraints, copied
taranto_dsa_shift.sdc      scan shift constraints, copied
=========================  ===============================================================

2. Timing models
================

Each model is written in a session of its own with only its corner's
libraries loaded, from the database of the final layout and its SPEF.
The kit has one set of extraction rules, so the same SPEF serves both
corners.
The SDC is a copy of the func SDC without its ``set_driving_cell`` lines,
made in ``build/flow/views/work`` by the build.
The tree is marked as built before the SDC is read, so that its port
budgets count from the mean clock arrival, and the clocks are propagated.

The models carry the block's clock tree as clock tree path arcs on
``clk`` and ``ring_clk`` (282.9 ps at SS for a sharp edge on ``clk``).
A reader must propagate its clocks to see the whole clock-to-output.
With ideal clocks OpenSTA takes that tree off every output arc, and
``out_valid`` then reads 270.3 ps at SS instead of 553.1 ps.

The arc sets are the same in both models, as the next table gives.
Every port except ``scan_en`` and ``test_mode``, which the func mode holds
at 0, has arcs to exactly one clock.

==================================  ==========  ====================================
Ports                               Count       Arc sets each
==================================  ==========  ====================================
data inputs                         832         setup and hold
``rst_n``, ``ring_rst_n``           2           setup (hold is a false path)
outputs                             568         clock-to-output, early and late
``clk``, ``ring_clk``               2           pulse width, period, clock tree path
``scan_en``, ``test_mode``          2           none
==================================  ==========  ====================================

The writer leaves out the exceptions that name ``-to``, which is the bound
on the two resets to the register data pins, so the resets get a plain
setup check instead.

The clock-to-output of the models was read in OpenSTA with the block in a
test top, both models loaded as corners ``ss`` and ``ff``, a sharp clock
edge at each clock port, propagated clocks and the SDC's 5 fF on every
output.
The next table gives it in ps.

==========================  ========  ========  ========  ========
Output                      SS late   SS early  FF late   FF early
==========================  ========  ========  ========  ========
``out_valid``               553.1     420.9     305.9     239.3
``q_ready``                 439.7     381.7     246.2     214.8
``ring_out_valid``          414.3     353.4     241.3     209.8
``act_e_data[0]``           421.3     399.7     239.7     229.2
least of 568 outputs        348.3     328.6     199.2     190.4
greatest of 568 outputs     553.1     507.8     325.3     315.2
==========================  ========  ========  ========  ========

At every output both FF figures lie below the SS ones (1,136 of 1,136).
The models hold no derate.
On the flat layout, with the 5% derates of the SDC, the same path to
``out_valid`` arrives at 580.4 and 400.0 ps at SS and at 320.9 and
227.5 ps at FF, which is the model's figure times 1.05 or 0.95 within
0.5 ps.

Two trials were made outside the build.
With both corners loaded in one session, the router's model writer
refused to write until a corner was named, and with the fast corner named
it gave the same FF figures as the view.
With the drivers left in the SDC, the SS model came out identical byte for
byte, so this writer does not count them.
The copy without drivers is still used, so that the views do not rest on
that behaviour.

3. Abstract
===========

The abstract is 232.2 x 116.1 um, the size of the die, with 1,408 pins:
1,406 signal pins and ``VDD`` and ``VSS``.
The next table gives the signal pins by edge and layer, each identical in
layer and shape to its port in the DEF.

======  =====  ====
Edge    Layer  Pins
======  =====  ====
north   M5     598
south   M5     280
west    M4     264
east    M4     264
======  =====  ====

Each supply pin is 20 M9 straps of 1.6 um on a 12.5 um pitch.
M1 to M8 are obstructed over the whole block, and M9 carries only the
supply pins.
The writer also obstructed M9 and the implant layers, which the build
drops.
M8 stays obstructed although the block routes no signal there, because
its own power straps run on M8, and a top's M8 strap across the block
would short them.

4. Netlist and parasitics
=========================

The netlist has 1,406 ports, 53,268 cells (the 10 SRAMs among them) and
57,278 nets, and links in OpenSTA against the SS libraries with every cell
found.
It equals the flow's own final netlist, which has one header line more.
The SPEF holds 57,145 nets.
The 133 nets that it leaves out are each driven by the ``CON`` output of a
full adder whose inverted carry is unused, so they have no load and no
wire.
Every driver with a load is annotated.

5. Checks
=========

``make views`` runs three checks after the views and fails on any fault.
Their reports are in ``build/flow/views/work``.
The next table gives what each one reads and holds.

==============  ========  ================================================================
Check           Tool      Holds
==============  ========  ================================================================
check_lef       OpenROAD  abstract read with the final DEF: size equals the die, every port
                          a pin of the same name, direction, layer and shape, every signal
                          pin on an edge, supply pins on M9 only, obstructions M1 to M8
check_lib       OpenSTA   both models read: ports equal the abstract's signal pins, arcs
                          to one clock a port, FF clock-to-output below SS at every output
check_netlist   OpenSTA   netlist links with no missing or physical-only cell, SPEF read,
                          every loaded driver annotated
==============  ========  ================================================================

Each check was shown to fail on a faulty view, as the next table gives.

==============================================  ==========================================
Faulty view                                     Result
==============================================  ==========================================
LEF with ``act_e_data[0]`` moved 32 um west     check_lef fails: pin differs, off the edge
LEF with ``q_last`` renamed                     check_lib fails: ports differ from the pins
FF model that is the SS model renamed           check_lib fails at 1,136 of 1,136
netlist written with fill, decap and taps       check_netlist fails: 69,470 cells
SPEF without its last 266 nets                  check_netlist fails: 266 loaded drivers
==============================================  ==========================================

6. Run times
============

The views were built with 4 threads, one step at a time.
The next table gives the time of each step.

=====================  ========
Step                   Time (s)
=====================  ========
GDS and SPEF copies    0.9
abstract LEF           2.2
netlist                1.9
SS model               11.9
FF model               12.9
check_lef              6.6
check_lib              4.0
check_netlist          22.1
=====================  ========

A build from an empty folder took 52 to 57 s, and a run with nothing changed
takes 5 to 6 s, which is the hashing of about 500 MB of inputs.

7. Not covered
==============

No model is written for the shift mode, so shift timing across the
boundary rests on the shift SDC alone.
The input setup and hold tables were read but not compared with the flat
layout.
No top was built, so no router has yet read the abstract.
Both SDC copies source the sign-off helper from ``/opt/signoff``, which a
reader of them needs too.
