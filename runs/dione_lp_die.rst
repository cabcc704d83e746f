Top die outline from the placed areas
=====================================

Runs ``lp_port-4`` (placement) and ``dione_lp-1`` (floorplan through
placement on the old outline, the flow as it stood).

Cause
-----

The floorplan check of the top, on the 517 x 173 um outline, read::

    blended utilization: 56.2% of the die in cells and macros of both levels, target 53.0% within 2.0 points

The outline had been derived from the first synthesis. The placed cells of
both levels now take more: the partition places 9,829 um2 of cells and macros
and the top 10,610 um2.

Derivation
----------

* Cells and macros, both levels: 10,610 + 4 x 9,829 = 49,925 um2.
* At 53%: 49,925 / 0.53 = 94,200 um2.
* As a 3:1 rectangle: 531.6 x 177.2 um, taken as 532.0 x 177.5 um (94,430 um2,
  52.9%).
* The row of partitions is 4 x 118.368 + 3 x 11.988 = 509.436 um long. It is
  centred, 11.286 um from the west edge (a whole number of sites), which leaves
  11.28 um at each end for the scan pins and their logic.
* The strip above the partitions grows from 44 to 48.6 um. The queue macros
  (33.6 um) stay flush with the north edge, so the band between them and the
  partitions, which carries the core_clk trunk, is 15 um high.

Results
-------

The figures after the top's placement on the new outline are in the record of
the top's layout run.
