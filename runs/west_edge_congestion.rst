..
   ===========================================================================
   west_edge_congestion.rst: pass-through pins moved below the context macros
   ===========================================================================

=========================================
Run Record: West-edge Congestion at Place
=========================================

1. Finding
==========

A global route of placement P4, with the layers and adjustment of the
flow (M2 to M7, 0.25), left 26 gcell edges short of tracks.
Most lay in a strip 8 um wide between the west die edge and ``u_ctx0``,
at y = 94 to 115 um, where the ``act_w_data`` and ``q_data`` nets crowd
past the macro:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:act_w_data[100] net:act_w_data[138] ... net:q_data[128] ...
     comment: capacity:9 usage:11 congestion:2
     bbox = (7.9800, 114.0000) - (8.5500, 114.5700)

2. Cause and fix
================

The pins of the pass-through bus were spread over the whole west edge.
The context macros stand flush with the north edge and block M1 to M4, so
the bus bits that enter beside them had to squeeze round on M6 alone.
The floorplan plan now gives ``act_w_data`` the west edge from the south
corner up to the context macros' lower halo.

3. Result
=========

The RTL changed between the runs as well (36,296 to 36,540 synthesized
cells), so the figures compare the congestion, not the timing.
The next table gives the global route of each placement.

====  ===================  ==============  ===========  ==============
Run   act_w_data pins      Edges short     M6 usage     Wire (um)
====  ===================  ==============  ===========  ==============
P4    whole west edge      26              35.6%        511,543
P5    below the contexts   7               30.2%        498,789
P6    below the contexts   15              31.1%        504,084
====  ===================  ==============  ===========  ==============

All edges left in P5 and P6 but one lie in the centre band between bank
columns 1 and 2 (x = 109 to 120 um), on M4, where the crossbar and the
fill bus cross.
They are few enough for placement; a partial blockage at the mouth of that
gap is the next step if detailed routing finds them.
