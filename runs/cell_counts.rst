..
   ===========================================================================
   cell_counts.rst: first cell counts after synthesis and placement
   ===========================================================================

==========================
Run Record: Cell Counts
==========================

1. Counts
=========

The first counts of the full RTL at ``LANES`` = 2 come from run P6 (netlist
hash ``8aa27e1ecba1``), the last placement made before this record.
Cells exclude the ten macros and the tap cells; areas are LEF areas, with
the flops after synthesis counted as plain flops and after placement as
their scan twins.
The next table gives the counts by kind.

=======================  =========  ==========  =========  ==========
Kind                     Synthesis  Area (um2)  Placement  Area (um2)
=======================  =========  ==========  =========  ==========
flops                       11,815     3,445.7     11,815     4,309.6
clock gates                    209        54.8        209        54.8
logic                       16,741     2,267.7     16,741     2,274.6
buffers and inverters        7,664       339.1     11,052       624.5
ties                             2         0.1        130         5.7
all cells                   36,432     6,107.4     39,947     7,269.1
tap cells                        0         0.0      4,283       124.9
=======================  =========  ==========  =========  ==========

SLVT cells are 5.0% of the cells after synthesis and 4.0% after placement.
Of the flops, 14 are synchronizer stages and stay plain (two reset_sync
instances of three stages, four bit_sync instances of two), and 11,801 are
scan flops.
The scan swap adds 864 um2 (a quarter of the flop area), and placement adds
3,388 buffers, most of them the port buffers (1,395) and the ``scan_en``
tree.

2. Against the plan
===================

The plan estimated about 45,000 cells before buffering and 9,500 flops.
The RTL has 11,815 flops (the configuration copy and its ring registers
alone hold 2,496), so flops are 30% of the cells, and the placed count is
39,947 before the clock tree and the hold repair.
The plan allows up to 9,000 cells for the tree and hold, which would bring
the block to about 49,000 at ``LANES`` = 2.
The outline from this netlist is 231.12 x 115.56 um at 52% utilization,
close to the first cut of 235 x 118 um.

3. Hold cells
=============

Hold cells are the delay cells ``HB1xp67`` to ``HB4xp67`` that the flow's
hold repair places, counted in the final DEF with spare cells left out.
The hold repair names each cell that it inserts ``hold`` and a number, so a
hold cell is a delay cell of that name.
Two other counts appear in the run records, each under its own name:

* Hold repair buffers are every cell that the hold repair places, the hold
  cells and the plain buffers (``BUFx2``, ``BUFx4``) that it also inserts.
  ``make clock-report`` counts these by the pin that their chain ends on.
* Delay cells are every ``HB1xp67`` to ``HB4xp67`` cell, whatever placed it.
  The tree stage frees them for the hold repair, and from then on the
  flow's other repair steps also use them for port and repair buffers.
  The grade comparison (Run Record: The 1.1 GHz Grade, section 5) counts
  these.

The next table gives the counts in the final DEFs of R13 (sha256
``f81d9de91080``, run F10) and G4 (sha256 ``743ece8fdc26``, run F14).
Port buffers are the cells named ``input`` and ``output`` and a number, and
repair buffers those named ``rebuffer`` and ``load_slew``.
No spare cell is a delay cell.

====================================  ======  ======
Count                                    R13      G4
====================================  ======  ======
hold cells, ``HB1xp67``                1,725   1,648
hold cells, ``HB2xp67``                  512     545
hold cells, ``HB3xp67``                  762     741
hold cells, ``HB4xp67``                  244     276
hold cells                             3,243   3,210
plain buffers of the hold repair           7     510
hold repair buffers                    3,250   3,720
delay cells as port buffers            1,246   1,300
delay cells as repair buffers          1,084     843
delay cells                            5,573   5,353
====================================  ======  ======

R12 has the counts of R13, since the metal patch adds no cell.
In R12's databases no delay cell stands at the placement, where the hold
repair put in 6 plain buffers at 3 failing ends.
Of R12's 2,330 delay cells that are not hold cells, 1,556 stood at the
placement as plain buffers (``BUFx2`` to ``BUFx24``) and became delay cells
from the tree stage on, and 774 were inserted from the tree stage on.
G4's hold repair put in 33 plain buffers at the placement, of which 29
remain after the tree stage, and the repair during routing brought them to
510.

The hold counts of earlier layouts in the run records (11,494 in F2 and
2,530 in R10, by ``make clock-report``, and 3,293 in R11) are read as hold
repair buffers, as R12's 3,250 from the same report are.
Their DEFs were not counted again, so their hold cells are not known.
