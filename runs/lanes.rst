..
   ===========================================================================
   lanes.rst: choice of LANES at the first placement
   ===========================================================================

=========================
Run Record: LANES Choice
=========================

1. Rule
=======

``LANES`` is the value from 1 to 4 whose first placement comes nearest
48,000 cells, among the values at which a query's preparation fits within
one-camera sampling and the recorded workload reaches 80% of the
conflict-free rate.
One-camera sampling takes ``256 * ceil(8 / LANES)`` cycles, and the
preparation takes at most 744 cycles (all 24 anchor and camera pairs above
the W threshold).

2. Figures
==========

The next table gives the figures at each value.
Cells are placed cells without taps and macros, from runs P6 (``LANES`` = 2)
and L3 (``LANES`` = 3) of the placement flow.
The sustained figures come from ``make lanes``, which runs the bench on a
copy of the RTL with each default.

=======  ==============  ===========  ==========  =============  ==========
LANES    One-camera      Preparation  Sustained   Synthesis      Placement
         sampling        fits         (workload)  cells          cells
=======  ==============  ===========  ==========  =============  ==========
1        2,048 cycles    yes          97.9%       not run        not run
2        1,024 cycles    yes          95.7%       36,432         39,947
3        768 cycles      yes          94.0%       37,694         41,019
4        512 cycles      no           81.9%       not run        not run
=======  ==============  ===========  ==========  =============  ==========

``LANES`` = 1 has fewer cells than 2, so it lies further from 48,000 and
was not placed.
``LANES`` = 4 is excluded by the preparation rule.
``LANES`` = 3 is nearest 48,000 and is the design's value.
Its preparation margin is 24 cycles, so a later change that lengthens the
projection schedule must be checked against it.

3. Timing
=========

Both placements met the clock with ideal clocks at SS: +63.7 ps at
``LANES`` = 2 (P6) and +66.8 ps at ``LANES`` = 3 (L3), with TNS 0.
