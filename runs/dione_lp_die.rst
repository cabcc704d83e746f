Top die outline from the placed areas
=====================================

Runs ``dione_lp-1`` (the flow as it stood, on the old outline), the placement
shared by ``lp_port-3`` to ``lp_port-7``, and ``dione_lp-2`` (the new outline).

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
* The row of partitions is 4 x 118.368 + 3 x 11.952 = 509.328 um long. It is
  centred, 11.328 um from the west edge. Corner and channels are whole steps
  of the 0.048 um grid of the M4 and M5 tracks, which the partitions' pins
  follow (``dione_lp-5`` found the pins unreachable off that grid).
* The strip above the partitions grows from 44 to 48.6 um. The queue macros
  (33.6 um) stay flush with the north edge, so the band between them and the
  partitions, which carries the core_clk trunk, is 15 um high.

Results
-------

========================== =========== ================
floorplan check            517 x 173   532 x 177.5
========================== =========== ================
blended utilization        56.2%       52.6% (placed), 53.9% (after ECO)
outline aspect             2.99        3.00
========================== =========== ================

The figures of 532 x 177.5 um come from ``dione_lp-2`` and ``dione_lp-10``.
The specification's outline still gives 517 x 173 um and is to be brought up
to date.
