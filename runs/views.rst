..
   ===========================================================================
   views.rst: hand-off views of the final layout
   ===========================================================================

=====================================
Run Record: Hand-off Views (V1 to V5)
=====================================

1. Views
========

``make views`` writes the views of the final layout into ``VIEWS_DIR``
(``build/flow/views`` unless given), reading the layout as it stands and
never rebuilding it.
V1 and V2 were built from the layout of R3, whose ``final.def``
(``77ba5a829a21``) is the DEF that passed whole sign-off in F2.
V2 was built into ``build/views_h/views`` with
``make views VIEWS_DIR=build/views_h/views`` and ``-o`` on every layout
stage.
V3 was built by ``make views`` from the closed layout R10, whose whole
sign-off is F4, and its four checks passed (LEF, Liberty, shift arcs with
17 scan pins equal at SS and FF, and netlist with 45,356 cells).
``make views-top`` passed on V3, with hold into ``q_valid`` at +41.6 ps
and out of ``out_valid`` at +68.1 ps at FF.
V4 was built in F8, the whole sign-off of the closed layout R12
(``final.def`` ``64f56e4030f6``, with spare cells), by the ``views``
target on which ``make signoff`` depends.
Its four checks passed (LEF, Liberty with both FF clock-to-output figures
below SS at all 568 outputs, shift arcs with 17 scan pins equal at SS and
FF, and netlist with 46,997 cells).
``make views-top`` passed on V4 among the own checks of F8, with hold into
``q_valid`` at +45.9 ps and out of ``out_valid`` at +78.5 ps at FF, and
the top's registers at 257.8 ps at SS and 156.8 ps at FF.
The next lines are from the log of F8.

.. code-block:: text

   routed_pins      1406
   supply_straps    38 of 38 under a top strap
   result           PASS
   corner           slow
   into     max  u_q_valid_reg/QN     u_block/q_valid          324.0     780.8     456.8
   out_of   max  u_block/out_valid    u_out_valid_reg/D        545.7    1219.5     673.8
   result           PASS
   corner           fast
   into     min  u_q_valid_reg/QN     u_block/q_valid          187.5     141.6      45.9
   out_of   min  u_block/out_valid    u_out_valid_reg/D        265.4     186.9      78.5
   result           PASS

V5, the views of layout R13 of release 1.2, is recorded in section 9.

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

2.1 How they are written
------------------------

Each model is written in a session of its own with only its corner's
libraries loaded, from the database of the final layout and the SPEF of
its corner.
The kit has one set of extraction rules, so ``VIEW_SPEF_ss`` and
``VIEW_SPEF_ff`` in ``flow/views.mk`` both name the flow's one SPEF.
The SDC is the mode's SDC without its ``set_driving_cell`` lines, made in
the work folder by the build.
The script stops if the session holds more than one corner or if the SDC
still sets a port driver, and both stops were seen on a faulty session
(two corners loaded, and ``constraints/func.sdc`` given as it is).
The tree is marked as built before the SDC is read, so that its port
budgets count from the mean clock arrival, and the clocks are propagated.

V1 already wrote the models this way, and V2 keeps the models of V1 byte
for byte.
V2 adds the two stops, the SPEF of each corner by name, and the shift
models of section 3.

2.2 Before and after
--------------------

The notes on partitions warn that a model written with both corners
loaded gets the slow corner's clock-to-output, and that a port driver in
the SDC is counted into every arc.
Both were reproduced from the same database and SPEF.
OpenROAD's writer was run as the flow's stock abstract step runs it (both
corners, the SDC with its drivers, ``write_timing_model -scene``), then
with the fast corner alone, then without the drivers.
The router's writer was run the same ways.
The next table gives the clock-to-output of ``out_valid`` and the least
period of ``clk`` that each FF model holds, with the SS model's beside
them.

==========================================  ===========  ===========  ===========  ==========
Session                                     FF late      FF early     SS late      FF period
==========================================  ===========  ===========  ===========  ==========
OpenROAD, both corners, drivers             578.5 ps     567.4 ps     583.5 ps
OpenROAD, one corner, drivers               319.9 ps     312.2 ps     583.5 ps
OpenROAD, one corner, no drivers            311.4 ps     303.7 ps     563.9 ps
router, both corners, drivers               305.9 ps     239.3 ps     553.1 ps     963.4 ps
router, one corner, drivers                 305.9 ps     239.3 ps     553.1 ps     638.6 ps
router, one corner, no drivers (the view)   305.9 ps     239.3 ps     553.1 ps     638.6 ps
==========================================  ===========  ===========  ===========  ==========

With both corners loaded, OpenROAD's FF model carries 578.5 ps, the slow
figure, where the fast corner alone gives 319.9 ps, so a top would read
its hold from ``out_valid`` about 260 ps better than it is.
The drivers add 8.5 ps at FF and 19.6 ps at SS in OpenROAD's models.
OpenROAD's models hold one arc set for each output, so their early figure
is close to their late one.
The router's writer refuses to write with two corners until one is named.
Named, it gives the FF model the same arcs, but the ``minimum_period`` of
``clk`` and ``ring_clk`` come from the slow corner (963.4 and 870.2 ps
instead of 638.6 and 510.6 ps).
It leaves the drivers out of its arcs, so its models come out the same
byte for byte with or without them.
The views keep to one corner a session and to an SDC without drivers, so
that they do not rest on that behaviour.

2.3 Arcs and clock-to-output
----------------------------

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

3. Shift mode
=============

No shift model is handed over.
The build writes a model of each corner from the shift SDC as well, keeps
it in the work folder, and ``check_shift`` holds the pin groups of all 17
scan ports equal, tables and templates included, between the func and
shift models.
They are equal at both corners (17 of 17, 32 arcs each), because the
shift mode changes only the period and the case values, and neither
reaches the scan ports' arcs.
A Liberty model holds no period, and ``scan_en`` and ``test_mode`` have
no arcs in either mode, since each mode holds them constant.
The chip therefore times shift with the SS and FF views and its own shift
SDC, and ``scan_en`` and ``test_mode`` need budgets in the integration
notes whichever view is used.

The ports whose arcs differ between the modes are not used in shift.
With ``test_mode`` high the resets reach the registers and some outputs
directly (``out_valid`` gains a combinational arc from ``rst_n``), and the
functional data ports lose or change some arcs, while every scan flop
takes its chain input.

For the budget of ``scan_en``, the shift SDC was read with ``scan_en``
left free (outside the build).
With its 4.0 ns input delay on ``clk``, it reaches the last scan enable of
the ``clk`` registers at 5,639.6 ps at SS (4,511.9 ps of setup slack in
the 10 ns period), so the block's own distribution takes 1.64 ns.
It holds with 32.9 ps at FF and 0 ns of input delay.
Its paths to the ``ring_clk`` registers fall under the 1 ns bound of the
clock crossing and read as violated, which holds only for a signal that
changes in every cycle.
In the same sessions the scan ports' shortest paths held with 7.2 ps
(``scan_in[5]``), 13.1 ps (``scan_in[7]``), 17.4 ps (``scan_out[0]``) and
27.8 ps (``scan_out[7]``) at FF, with 0 ns of port delay.

4. Abstract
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

Each supply pin is 19 M9 straps of 1.6 um on a 12.5 um pitch, with a
``VSS`` strap nearest the west edge.
M1 to M8 are obstructed over the whole block, and M9 carries only the
supply pins.
The writer also obstructed M9 and the implant layers, which the build
drops.
M8 stays obstructed although the block routes no signal there, because
its own power straps run on M8, and a top's M8 strap across the block
would short them.

5. Netlist and parasitics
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

6. Checks
=========

``make views`` runs four checks after the views and fails on any fault.
Their reports are in the work folder.
The next table gives what each one reads and holds.

==============  ========  ================================================================
Check           Tool      Holds
==============  ========  ================================================================
check_lef       OpenROAD  abstract read with the final DEF: size equals the die, every port
                          a pin of the same name, direction, layer and shape, every signal
                          pin on an edge, supply pins on M9 only, obstructions M1 to M8
check_lib       OpenSTA   both models read: ports equal the abstract's signal pins, arcs
                          to one clock a port, FF clock-to-output below SS at every output
check_shift     Tcl       scan port pin groups of the func and shift models equal at SS
                          and FF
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
FF shift model with one ``scan_out[3]`` value   check_shift fails: ``scan_out[3]`` differs
changed                                         between the func and shift models at FF
netlist written with fill, decap and taps       check_netlist fails: 69,470 cells
SPEF without its last 266 nets                  check_netlist fails: 266 loaded drivers
==============================================  ==========================================

7. Test top
===========

7.1 Top
-------

``make views-top`` places the block from its abstract in a test top of
its own and times it on its models.
It runs outside CI, reads the views in ``VIEWS_DIR`` (building them if
they are missing), and works in ``VIEWS_DIR/top``.
The top (``tests/cases/views_top``) brings every block port out to a top
port, except ``q_valid``, which a register on ``clk`` drives, and
``out_valid``, which a register on ``clk`` takes.
Both registers have only an inverted output, so their top ports are
active low.

The layout session builds a die 10 um wider than the block on every side
and places the block in R0 on the row grid.
Rows are kept only above and below the block, and each register stands
2 um outside the edge that holds its block pin.
The grid has M1 rails and M9 straps with via stacks between them.
Its M9 straps take their width, spacing, pitch and first net from the
abstract's supply pins, and each pair of straps that pdngen stops short of
the block is joined across it, so every strap of the block lies under a
top strap of its net.
The top's pins are placed on M4 and M5, and every net is routed globally
on M2 to M7.
The session then fails on any of these faults:

- a port of the SS model that the abstract lacks, or a different number
  of signal pins,
- a top net with one pin only,
- a block signal pin that no route guide of its net reaches on its layer,
- a supply strap of the block that no top M9 strap of its net covers.

The next lines are from the layout report and the router's log.

.. code-block:: text

   die_um           252.200 x 136.100
   model_ports      1406
   signal_pins      1406
   routed_pins      1406
   supply_straps    38 of 38 under a top strap
   strap_um         width 1.600, pitch 12.500, first at 11.770
   Total          1456983         24570            1.69%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 15624 um
   [INFO GRT-0014] Routed nets: 1408

The router stops on any overflow unless told to accept it, and the route
had none.
While the grid script was written, the supply check failed twice: once
with every strap off by half its width, since pdngen puts a strap's centre
at its offset, and once with the straps stopped short of the block
(0 of 38 covered).

7.2 Timing
----------

Two more sessions time the top, one on each corner's libraries and model,
with the parasitics that the layout session estimated from its routes.
SS is judged on setup and FF on hold, and the other side is reported.
The top has no clock tree.
Its two registers take, as ideal latency, the middle of the block's clock
tree path arcs at the session's corner, which is where a top tree balanced
to the block would clock them.
Without that, a top register at the clock port launches into ``q_valid``
about 230 ps before the block's registers see the edge, and hold fails by
110 ps even at SS.
Each path must start and end at the expected pins and have one path on
each side.
The next table gives the paths in ps.

======  ===============================  ========  ========  ========  ======
Corner  Path                             Side      Arrival   Required  Slack
======  ===============================  ========  ========  ========  ======
SS      register to ``q_valid``          setup     300.4     765.5     465.1
SS      ``out_valid`` to register        setup     571.1     1193.9    622.8
FF      register to ``q_valid``          hold      167.6     123.2     44.5
FF      ``out_valid`` to register        hold      234.1     164.3     69.8
======  ===============================  ========  ========  ========  ======

The registers took 229.5 ps at SS (tree path arcs of 176.2 and 282.9 ps)
and 134.2 ps at FF (104.4 and 164.0 ps).

7.3 Faulty abstract
-------------------

``make views-top-bad`` takes ``fill_data[100]`` (``TOP_BAD_PIN``) out of
the built abstract with ``scripts/views_top_bad_lef.py``, into
``VIEWS_DIR/top_bad``, and runs the layout session on it.
The target passes only if that session fails and its report names the pin.
Linking leaves the pin's net open with a warning only, and the session
then failed on three faults, as the next lines give.

.. code-block:: text

   [WARNING ORD-2002] Liberty cell taranto_dsa pin fill_data[100] missing from LEF macro.
   signal_pins      1405
   routed_pins      1405
   fault            block pin fill_data[100] of the timing model is missing from the abstract
   fault            top net fill_data[100] has one pin only
   fault            block has 1405 signal pins and its timing model 1406
   result           FAIL

8. Run times
============

Every step ran with 4 threads, one at a time.
The next table gives the time of each target and step.

===============================================  ========
Step                                             Time (s)
===============================================  ========
``make views`` from an empty folder              82
``make views`` with nothing changed              7
one timing model                                 11 to 13
check_shift                                      2
``make views-top`` on built views                9
``make views-top-bad`` on built views            5
===============================================  ========

With V1's rules a build from an empty folder took 67 s on the same machine,
so the two shift models and check_shift add about 15 s.
A run with nothing changed is mostly the hashing of about 500 MB of
inputs.

9. Views of R13 (V5)
====================

9.1 Build and checks
--------------------

V5 was built by ``make views`` from R13, the layout of release 1.2
(``final.def`` ``f81d9de91080``), whose whole sign-off is F10.
The rules, scripts and checks are those of V4.
All four checks passed, and the next lines are from the beginning of
their reports.

.. code-block:: text

   size_um        232.200 x 116.100
   signal_pins    1406
   pins_on_edge   1406
   supply_pins    2 on M9
   obstructions   M1 M2 M3 M4 M5 M6 M7 M8
   result         PASS
   ss ports          1406
   ff ports          1406
   outputs           568
   ff_below_ss       1136 of 1136
   result            PASS
   ss   scan_pins 17, equal 17, arcs 32
   ff   scan_pins 17, equal 17, arcs 32
   result    PASS
   ports               1406
   cells               46997
   nets                50250
   unlinked_cells      0
   physical_cells      0
   unannotated         894 drivers, 0 of them loaded
   result              PASS

The netlist has the 46,997 cells of V4 and 9 nets more (50,241 in V4),
the nets ``eco_*`` of the patch, and 7 fewer drivers without annotation,
none of them loaded in either.
The arc sets of both models are those of V4, and no value of the clock
tree path arcs moved by more than 0.05 ps (``clk`` 219.9 to 295.7 ps at
SS, 134.5 to 179.2 ps at FF).

9.2 Test top
------------

``make views-top`` passed on V5.
Its layout report and global route equal those of V4 (1,406 routed pins,
38 of 38 straps under a top strap, 1,408 nets and 15,599 µm without
overflow).
The registers took 257.8 ps at SS and 156.8 ps at FF, and the judged
paths are given in ps in the next table.

======  ===============================  ========  ========  ========  ======
Corner  Path                             Side      Arrival   Required  Slack
======  ===============================  ========  ========  ========  ======
SS      register to ``q_valid``          setup     324.0     780.8     456.8
SS      ``out_valid`` to register        setup     545.7     1219.5    673.8
FF      register to ``q_valid``          hold      187.5     141.6     45.9
FF      ``out_valid`` to register        hold      265.4     186.9     78.5
======  ===============================  ========  ========  ========  ======

Every figure of the table equals V4's.
Of the sides that are only reported, the two hold arrivals at SS are
0.1 ps later than on V4 (316.4 and 457.4 ps).

The top was also timed with its registers at zero latency, by its timing
script without the latency, outside the build.
Hold into ``q_valid`` then fails by 129.2 ps at SS and 99.2 ps at FF on
V5, and by 129.2 and 99.1 ps on V4.
The integration notes of release 1.1 gave 140.7 and 110.9 ps on V4, from
a session whose settings were not recorded, so the difference lies in the
session and not in the views.

9.3 Against V4
--------------

``scripts/compare_views.py`` compares V5 with V4, which the flow of
release 1.1 built and this release keeps unchanged.
The LEF is identical byte for byte (sha256 ``0eca9464feb9``), and so are
both SDC copies, while the GDS, the SPEF, the netlist and both Liberty
views differ.
The script takes the largest value of each arc's tables.
Of the 2,238 arcs of each model, 9 at SS and 3 at FF moved by 0.5 ps or
more, as the next table gives.

=====================  ============  ===============  ======  =======  =======  ===========
Pin                    Clock         Arc              Corner  V4 (ps)  V5 (ps)  Change (ps)
=====================  ============  ===============  ======  =======  =======  ===========
``ring_in_valid``      ``ring_clk``  setup            SS      133.87   147.70   +13.83
``ring_out_data[4]``   ``ring_clk``  clock to output  SS      790.58   792.16   +1.58
``fill_data[92]``      ``clk``       setup            SS      6.27     7.80     +1.53
``ring_out_data[10]``  ``ring_clk``  clock to output  SS      770.30   771.81   +1.51
``ring_out_data[3]``   ``ring_clk``  clock to output  SS      665.81   664.57   -1.24
``fill_data[92]``      ``clk``       hold             SS      242.48   241.68   -0.80
``ring_out_data[5]``   ``ring_clk``  clock to output  SS      804.53   805.07   +0.54
``ring_in_data[22]``   ``ring_clk``  setup            SS      -38.90   -39.41   -0.51
``ring_out_data[25]``  ``ring_clk``  clock to output  SS      771.44   771.95   +0.51
``ring_in_valid``      ``ring_clk``  setup            FF      74.20    81.34    +7.14
``fill_data[92]``      ``clk``       setup            FF      0.49     1.19     +0.70
``fill_data[92]``      ``clk``       hold             FF      149.13   148.62   -0.51
=====================  ============  ===============  ======  =======  =======  ===========

Read by the check of the views, with a sharp clock edge and 5 fF, the
clock-to-output of no output moved by more than 1.8 ps (``ring_out_data[4]``,
early at SS), and the least and greatest over the 568 outputs moved by
0.1 ps at most.

10. Not covered
===============

The top is routed globally only, with no detailed route, DRC or LVS, and
its timing rests on the router's estimate from global routes.
Its registers are clocked by an ideal latency in place of a tree, so the
test holds the block's arcs and budgets and not a tree's skew.
The supply check holds that the top's straps cover the block's supply
pins, and no drop across the join was computed.
The shift budgets for ``scan_en`` rest on a session outside the build.
The input setup and hold tables were read but not compared with the flat
layout.
Both SDC copies source the sign-off helper from ``/opt/signoff``, which a
reader of them needs too.

For V5 the following was not checked.

* ``make views-top-bad`` was not run on V5.
* The comparison with V4 looks at the largest value of each arc's tables,
  so a change below 0.5 ps there can hide a larger one elsewhere in the
  same table.
* The GDS carries the date of its writing in its headers.
  The patch stage was run again after F10 and gave the same final DEF,
  and the GDS of V5 is a copy of the GDS of that run, whose checksum
  (``607ce422ad68``) differs from the one that F10 recorded
  (``9db756abc9ca``).
  The earlier GDS was not kept, so it was not shown that only the dates
  differ.
