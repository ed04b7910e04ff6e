..
   ===========================================================================
   route_congestion.rst: global route congestion and routed layout
   ===========================================================================

=======================================================
Run Record: Congestion and Routing (G1 to G4, R1 to R3)
=======================================================

1. Congestion map
=================

The global routes G1 to G4 start from the tree of C2 (50,429 cells) and
route M2 to M7.
The congestion report of G1, with the platform's reserve of a quarter on
every layer, held eight gcell edges over the reserve after the first
rounds and five after the repairs that follow global routing.
All of them are horizontal edges in two places:

- the mouth of the gap between bank columns 1 and 2 (x = 113 to 120 um,
  y = 62 to 65 um), where the sequencers of both ports, the fill window
  registers and the corner registers of column 2 meet;
- under the south-west corner of bank n3 (x = 151 to 153 um, y = 68 to
  70 um), where the bank's M4 pins turn from channel B into the centre
  band.

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:15 usage:17 congestion:2
     bbox = (152.1900, 68.4000) - (152.7600, 68.9700)
   violation type: Horizontal congestion
     comment: capacity:18 usage:19 congestion:1
     bbox = (113.4300, 62.7000) - (114.0000, 63.2700)

The nets named there are local ones (sequencer, fill and corner register
nets, clock leaves) and some pass-through bits with their buffers.

2. What was tried
=================

G2 held the 264 pass-through wires between the two stages to M6 and M7.
M4 use stayed at 34.5% and the short edges at nine, so the bus was not the
cause: it already ran on M6.
G3 added soft blockages, about 6.5 um deep, at the mouths of both bank
channels and of the column gap.
The first routes then overflowed 29,074 tracks instead of 17,455, the
displaced cells crowded the bank edges, and the short edges moved under
bank n3 and onto M6 over the banks.
Both were dropped.

The short edges lie where a gcell straddles a bank edge or a strap, whose
tracks the obstruction already takes out of the capacity, so the flat
quarter counted them twice.
G4 keeps the reserve of a quarter on M2 and M3, where the cells' pins are
reached, and takes 0.15 on M4 to M7.

=====  ==============================  ====================  ==============
Run    Change                          First-route overflow  Edges over
=====  ==============================  ====================  ==============
G1     platform reserve (0.25)         17,239 tracks         8, then 5
G2     pass-through on M6 and M7       17,455 tracks         9, then 3
G3     G2 and soft blockages           29,074 tracks         10, then 3
G4     0.25 on M2-M3, 0.15 on M4-M7    12,684 tracks         1
=====  ==============================  ====================  ==============

The one edge left in G4 is on M2 at the mouth of the column gap
(119.7, 63.3 um), one track over the reserve with free tracks; M2 at 0.20
moved it rather than removing it.
Global routing of G4 uses 17.6% of M2, 22.8% of M3, 31.1% of M4, 13.7% of
M5, 27.8% of M6 and 13.5% of M7, with 523,000 um of wire.

3. Detailed routing
===================

R1 routed G4 in four rounds (4,633, then 291, then 1 violation) and then
left 15 markers, all metal spacing between the VDD and VSS straps on M8
and M9:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:VDD net:VSS
     bbox = (3.3800, 1.0710) - (3.7800, 115.0290) on Layer M9

Straps of 1.6 um need 1.0 um of spacing on M8 and M9 (the LEF's
spacing table above 1.0 um of width), and the grid gave them 0.4.
The grid now spaces them 1.0 um apart, and the M9 pitch is 25 um, half the
bump pitch, so a strap pair runs under every pad.
R2 then routed clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.

4. Hold after routing
=====================

With extracted wires the gated branches of the tree came out further
apart than the estimates had shown, and hold missed on scan and port
paths.
A repair on the extracted routes (setup and hold at both corners, 5 ps of
margin each) follows detailed routing, and reroutes what it changed.
In R2 it was the router's own repair command; from R3 on it is the plain
sequence of extraction, incremental global route, repair, legalisation and
detailed route, which left hold within 1 ps of it on the same database.
The timer's first reading straight after extraction in a fresh session
showed hold at -20.9 ps (SS); a second extraction, or the same parasitics
read from a SPEF file, showed +15.5 ps, and sign-off agreed with the
latter.
The flow's own reports therefore read the parasitics from a SPEF file.

=====  ===========  ============  ============  ======  =======
Run    WNS SS (ps)  Hold SS (ps)  Hold FF (ps)  DRC     Cells
=====  ===========  ============  ============  ======  =======
R1     +75.3        -29.5 *       -24.2 *       15      51,577
R2     +40.9        +15.5         +7.4          0       52,007
R3     +36.6        +25.7         +7.3          0       53,258
=====  ===========  ============  ============  ======  =======

R3 is the final layout, on the reworked grid (Run Record: Grid and IR
Drop); its global route ended with two edges one track over the reserve,
with free tracks, and its detailed route with no violation.

Figures marked * are the stale first reading.
Sign-off gave +52.8 ps of setup and +7.0 ps of hold on R2, and +45.2 ps
and +7.1 ps on R3.
The picture of the routed block was ``runs/route.png`` (cells in grey,
clock nets in colour) at the commit of these runs, and the file now shows
the latest layout.
