=======================================
First synthesis and the equalizer size
=======================================

The first synthesis of the whole tile, with 12 taps as planned, came to
13,268 cells and 1,930 um2 (2,202 registers), against the 24,000 cells of
the plan. The two syntheses below differ by 1,342 cells for two taps, so about
670 cells follow each tap, and the tile stays far below its estimate at any
accepted tap count. The statement of work lets ``EQ_TAPS``
go from 6 to 14 to come nearest the estimate, so it was set to 14, the top of
the range.

==========================  ================  ================
figure                      ``EQ_TAPS`` 12    ``EQ_TAPS`` 14
==========================  ================  ================
tile cells                  13,268            14,610
tile area um2               1,930             2,138
tile registers              2,202             2,442
top cells (tile black box)  17,768            see below
twelve tiles and the top    about 177,000     about 193,000
==========================  ================  ================

The 12-tap tile count is the placed run T6. The 14-tap count is a synthesis
of commit ``67ce392``. The top was synthesized with the tile as a hardened
block read from its slow Liberty. The 14-tap top count follows from the first
synthesis of the top after the register file rework, and is entered in the
table of `Runs <README.rst>`_.

The design therefore stays well off the statement of work's estimate of
about 320,000 cells (24,000 a tile and 32,000 in the top). Nothing was
padded and no function was cut. Most of the difference is the per-tap cost,
which the plan put at 1,400 cells and synthesis at about 670.

Synthesis estimated the 14-tap tile 39 ps short of 680 ps on the
``ted_error`` output path, which has 75% of the period outside the tile.
Placement, with the real port budget, closed the same path at 12 taps with
39 ps to spare.
