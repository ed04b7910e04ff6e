..
   ===========================================================================
   equivalence.rst: the placed netlist proved against the RTL
   ===========================================================================

=============================================
Run Record: Equivalence of the Placed Netlist
=============================================

1. Proofs
=========

``make equivalence`` now proves two netlists equal to the RTL: the
netlist of synthesis, as before, and the netlist that
``flow/placed_netlist.tcl`` writes from the placed database
(``3_place.odb``) after ``make place``.
The placed netlist carries the scan flops, the eight stitched chains, the
tie cells and the buffers of placement repair.
It is proved with ``scan_en`` and ``test_mode`` held at 0, and without
``scan_out``, which the RTL ties low and the layout drives from the last
flop of each chain.
The run read the placed database of R3 (netlist ``bc28b21a1edc``,
database ``7c90e15c1a56``) from a fresh build folder at 4 threads.
The next table gives both proofs.

=============  ======  ======  =======  ==========  =================  ======  ==========
Netlist        Cells   Points  Outputs  Macro pins  Registers,         Time    Result
                                                    netlist and RTL
=============  ======  ======  =======  ==========  =================  ======  ==========
synthesized    37,694  2,075   568      892         12,184 and 12,186  25 s    equal
placed         41,072  2,067   560      892         12,184 and 12,186  27 s    equal
=============  ======  ======  =======  ==========  =================  ======  ==========

Both proofs ended with exit 0, dropped no instance, and compared the ten
SRAM macros at their pins.
The two registers of the RTL without a partner are read by nothing.
The placed netlist holds every one of the 41,072 cells of the database
that has a signal pin.
They include 11,965 SDFH scan flops, 14 plain synchronizer flops, 205 clock
gates, 130 TIEHI cells and 2,092 buffers that placement added
(587 input, 568 output, 840 rebuffer, 55 slew and 42 hold buffers).
The 4,297 tap cells have no signal pins and are left out.

The whole ``make equivalence`` took 108 s, which the next table splits.
The old target ran the same synthesis and the synthesized proof, about
80 s of this, so the check adds about half a minute to CI.

==================================  ======
Step                                Time
==================================  ======
placed netlist written              1 s
synthesis that keeps its stages     52 s
two references                      1 s
synthesized proof                   25 s
placed proof (1.4 GB peak)          27 s
whole target                        108 s
==================================  ======

A first trial of the placed proof without the stages of synthesis as a
guide ended with no answer (exit 2) after 554 s, having found no relation
between the registers.
The stages are therefore kept for both proofs.

2. Bad inputs
=============

Three copies of the placed netlist, each with one fault, were given to
the same script in place of the placed netlist.
The next table gives the results.
In each, the synthesized proof passed, the placed proof failed, and the
script printed ``1 passed, 1 failed`` and exited 1.

=============  ===========================================  ====  =========================================  ======
Copy           Fault                                        Exit  Result                                     Proof
=============  ===========================================  ====  =========================================  ======
gate swapped   ``_40871_`` made an ``OR2x2`` from an        1     not equal, first at the macro pin          126 s
               ``AND2x2``                                         ``u_prep.u_ctx.u_ctx0.u_ram.wen_in``
net cut        pin A of hold buffer ``hold4866`` left open  3     netlist refused, an open input pin with    3 s
                                                                  no source
scan enabled   SE of flop ``u_pass.east_stage[0]`` on a     1     not equal, first at ``act_e_data[0]``      107 s
               TIEHI output
=============  ===========================================  ====  =========================================  ======

The tool's own lines for these runs are in the Equivalence Log Excerpts
of the tools folder, section 2.

3. Not checked
==============

Glitches and clock-domain crossings are not looked for, since the two
clocks are asynchronous.
The placed proof says nothing about scan shift (``scan_en`` at 1), which
the scan shift simulation exercises.
Up to release 1.1 the netlists after the clock tree, routing and the final
stage were not proved by this target.

4. The patched final netlist of release 1.2
===========================================

From release 1.2 the second proof reads the final netlist of the patched
layout R13, written from its ``6_final.odb`` by ``flow/layout_netlist.tcl``,
so it covers the clock trees, the hold and repair buffers and the patch.
The next table gives the runs on it, each with the budget of 600 s and
four threads.

==========================================  ==========================  ======
Register list                               Verdict                     Time
==========================================  ==========================  ======
none                                        INCONCLUSIVE (exit 2)       501 s
``spare_c18_flop1`` as                      EQUIVALENT (exit 0)         18 s
``u_ring.packet_dropped``
``spare_c18_flop1`` as a register absent    script stops                0 s
from the synthesized netlist
``spare_c18_flop1`` as ``u_ring.written``   REJECTED (exit 3)           0 s
==========================================  ==========================  ======

Without a name the new flop, a spare by name, had no partner, and the
search ended with "2 points rest on registers without partner" and no
relation found.
The passing proof compared 2,067 points, 560 outputs and 892 macro pins,
with 12,243 registers in the netlist against 12,187 in the reference, as
the tool counts them (12,243 against 12,186 for R12 below).
The same proof of R12's own final netlist against the RTL of release 1.1
ended EQUIVALENT in 18 s.


5. The final netlist of the 1.1 GHz grade
=========================================

``make grade-equivalence`` proves the grade's synthesized netlist and the
netlist written from G4's final database equal to the RTL, with no
register list, since the grade uses no spare.
The next table gives the two proofs of the run that followed F14.

===========  ======  =====================  ======  =======  ==========================
Netlist      Cells   Verdict                Time    Points   Registers (netlist, RTL)
===========  ======  =====================  ======  =======  ==========================
synthesized  38,291  EQUIVALENT (exit 0)    17 s    2,075    12,185, 12,187
G4 final     48,376  EQUIVALENT (exit 0)    18 s    2,067    12,244, 12,187
===========  ======  =====================  ======  =======  ==========================

Sign-off's ``equiv`` check of F14 proves the same final netlist against
the grade's synthesized netlist.

6. The final netlists of release 1.4
====================================

``make equivalence`` and ``make grade-equivalence`` prove each grade's
synthesized netlist and the netlist written from its final database equal
to the RTL of release 1.4, in which every macro clock passes through a
clock gate in the macro's wrapper.
The gates are ICG cells in the RTL and in both netlists, so the proofs
pair them like the other 205 gates, and the macros are compared at their
pins, the gated clock pins included.
The next table gives the four proofs of the runs that followed F20 and
F21.

===========  ======  =====================  ======  =======  ==========================
Netlist      Cells   Verdict                Time    Points   Registers (netlist, RTL)
===========  ======  =====================  ======  =======  ==========================
R14 synth.   37,675  EQUIVALENT (exit 0)    20 s    2,111    12,197, 12,199
R14 final    46,553  EQUIVALENT (exit 0)    21 s    2,103    12,259, 12,199
G5 synth.    38,621  EQUIVALENT (exit 0)    17 s    2,111    12,197, 12,199
G5 final     49,452  EQUIVALENT (exit 0)    17 s    2,103    12,259, 12,199
===========  ======  =====================  ======  =======  ==========================

CI proves the placed netlist of each grade (``EQ_ODB=3_place.odb``) in
the same way.
Sign-off's ``equiv`` check of F20 and F21 proves each final netlist
against its synthesized netlist.
