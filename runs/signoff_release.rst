First whole sign-off of the partition
====================================

We rebuilt both levels from a clean clone of commit 7cd3bbc (RTL of commit
001a469, NUM_VC 2) with ``make signoff``, which synthesizes, lays out both
levels to their ECO stage, streams both GDS and then runs the whole sign-off
of the partition and of the top. The partition's sign-off ran on this rebuild
(``lp_port`` release run). The top's sign-off had not started when the run was
stopped, so the top has no whole sign-off yet.

Results of the partition
------------------------

Every check ran. The lines below are from the sign-off log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  structure    6 of 6 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 742 s
    OPEN  crossings    8 of 9 items passed, 856 s
    PASS  parasitics   3 of 3 items passed, 1029 s
    PASS  corners      11 of 11 items passed, 1032 s
    PASS  power        6 of 6 items passed, 1904 s
    PASS  macros       11 of 11 items passed, 1967 s
    PASS  clocks       28 of 28 items passed, 2213 s
    PASS  sdc          23 of 23 items passed, 2214 s
    PASS  routing      5 of 5 items passed, 2267 s
    PASS  ir           2 of 2 items passed, 2319 s
    PASS  bench        18 of 18 items passed, 2369 s
    PASS  coverage     3 of 3 items passed, 2456 s

Static drop is 0.64% on VDD and 0.73% on VSS against the partition's share of
1.0%. lvs, electrical and slack found no fault of the design: each failed only
because a row of the pending list named a miss that the layout no longer has::

    FAIL  lvs          7 of 8 items passed, 254 s
            fail pending/*: nothing fails under the pending row lp_port:lvs: remove the row
    FAIL  slack        39 of 40 items passed, 1032 s
            fail pending/hold/shift/*: nothing fails under the pending row lp_port:slack:hold/shift/*: remove the row

Those rows are gone from the list. The real miss is one crossing item::

    fail synchroniser/u_rx_cross.write_gray*: u_tx_cross.write_gray[4] to u_tx_cross.u_write_sync.meta[4]:
    stage 1 of 2 (u_tx_cross.u_write_sync.meta[4]) must feed one flip-flop of its own clock and nothing
    else, and feeds scan_out[6], u_tx_cross.u_write_sync.stable[4]

The stitcher orders each chain by clock leaf after the tree is built, and the
tx_clk chain happens to end on the first stage of the write pointer's
synchronizer. The fix is in the stitcher, which must keep every synchronizer's
first stage off a chain's end. It is not made yet.

Later checks of the same run::

    PASS  rtl          7 of 7 items passed, 2578 s
    FAIL  drc          3 of 4 items passed, 2734 s
            fail pending/*: nothing fails under the pending row lp_port:drc: remove the row
    FAIL  gatesim      0 of 24 items passed, 2575 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: lp_crossbar.sv:323:
            Assertion failed in dione_lp_tb.dut.u_crossbar.g_output[2].a_read_aligned

drc passes (its stale row is gone). rtl rests on 362 of 40,630 compare points
checked over 20,000 random cycles, all at the retry macro's write data. gatesim
fails in the top's RTL, which the partition's netlist runs inside: the
crossbar's assertion is disabled only while its reset reads low, and that
reset comes through a pipeline of flops without reset, which starts at a
random value. The assertion then judges state before the reset has acted. The
assertion needs a guard of its own, and the run is listed as open.

What did not finish
-------------------

The mutants and the project checks (goals, record, levels) of the partition,
and the whole sign-off of the top, were still to come when the run was
stopped. Their rows stay in the pending list. The partition's mutant
check passes in its own run (27 of 30 and 14 of 20, testbench a5fd426).
