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
39,947 before the clock tree and the hold buffers.
The plan allows up to 9,000 cells for the tree and hold, which would bring
the block to about 49,000 at ``LANES`` = 2.
The outline from this netlist is 231.12 x 115.56 um at 52% utilization,
close to the first cut of 235 x 118 um.
