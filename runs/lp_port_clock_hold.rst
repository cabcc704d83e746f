Partition clock stage: 5,687 hold buffers
=========================================

Runs ``lp_port-1`` and ``lp_port-2``, on the same synthesized netlist of the
partition (39,891 cells, 13,372 flops).

Cause
-----

The clock stage of ``lp_port-1`` added 5,687 hold buffers (+4.1% of area)
after a setup repair that resized 8,764 cells and added 1,850 buffers. Its log
ends with::

    [INFO LPN-0116] The worst path runs from test_mode to u_rx_lane.skip\[0\]$_DFFE_PP_/D, with slack -221.298.
    [INFO RSZ-0046] Found 5122 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5687 hold buffers.

We read the paths right after the tree was built, before any repair. Only 282
endpoints missed hold there: 150 data inputs of boundary registers fed
straight from input ports (``txf_flit`` into ``router_flit``) and 132 scan
inputs. The 5,122 came from the 10 ps hold margin. With it, 4,846 scan inputs
fell short, most of them by under 10 ps. A typical one runs from
``u_tx_cross.g_entry[0].stored[21]`` to ``g_entry[2].stored[21]``: the two
flops sit side by side but behind different clock gates, the capture clock
comes 28 ps after the launch clock, and the slack is +7.8 ps at FF.

So the tree is not the cause by itself. The chains were stitched by location
before the tree existed and hop between the subtrees of neighbouring gates on
almost every step. Every such hop pays the skew between two gated branches
(up to about 30 ps), while a hop between two flops on one leaf pays none.

The setup side had a second cause. The flow times scan_en and test_mode as
live core_clk inputs at 565 ps (60% of the period), but both are static in
both sign-off modes. Repair chased those paths (-272 ps at the SE pins, -221
ps through the reset synchronizer bypass) and swapped cells to faster ones,
which made the short paths shorter still.

Fix
---

* The flow holds test_mode at 0 and gives the paths from scan_en five core
  periods, one tester cycle. scan_en stays free, so shift paths keep their
  hold repair.
* After the tree is built, each chain is ordered by clock leaf: the flops of
  one leaf follow each other, leaves in the order in which the placed chain
  met them, and the last flop of the chain stays last.

Results
-------

========================== ============= ============= =============
clock stage                ``lp_port-1`` ``lp_port-2`` ``lp_port-3``
========================== ============= ============= =============
setup WNS after repair, SS -221.3 ps     +35.9 ps      +30.7 ps
setup repair: resized      8,764         5,955         12,643
setup repair: buffers      1,850         0             151
hold endpoints in repair   5,122         1,002         717
hold buffers               5,687         1,535         1,071
cell area                  10,714 um2    not kept      10,058 um2
========================== ============= ============= =============

``lp_port-2`` has both fixes. ``lp_port-3`` also builds the tree of LVT
buffers (see the record of the partition's clock trees).

The remaining hold buffers sit on hops between the per-entry clock gates of
``u_tx_queue`` (the chains still cross about a hundred leaves each) and on the
boundary registers behind ``txf_flit``, whose clock comes later than the mean
arrival that the port budget counts from. We did not check whether ordering
the leaves by clock arrival as well would remove the first group.
