Receive lane spread at the top
==============================

Runs ``lp_port-9`` and ``dione_lp-16`` (commit 67994bf, RTL of 001a469),
then ``lp_port-11`` (commit 3ecca8c). The lane skew script measures every
lane of all four partitions flat, with the partitions' netlists and
parasitics, at SS and FF with 5% OCV.

Cause
-----

On ``dione_lp-16`` the transmit side met its +-60 ps (worst +59.5 ps, lane 0
at SS), but every receive lane missed its 40 ps, as on ``dione_lp-13``::

    port lane corner tx skew min tx skew max edge   tx rx spread flops   rx
      p0    0     ss       -21.3        59.5 fall   ok     159.8    33 MISS
      p0    2     ss       -20.2        50.8 fall   ok     193.1    33 MISS
      p0    2     ff        -8.1        21.5 fall   ok      71.5    33 MISS

The top adds almost nothing. A timing session on the same database gave the
lane bits 324.6 to 327.6 ps at the partition's pins (early, SS) and the lane
clock 22.2 to 26.6 ps: each bit passes one port buffer, and the clock one
tree root buffer. The spread comes from inside the partition. The script's
log shows each bit reaching its capture flop about 330 ps (early) to 370 ps
(late) after the pin, where the wire and the input cells take some 40 ps::

    ARRIVAL rx p0_0 port p0_rx_data[0]
    (p0_rx_clk ^) r 300.00:550.00 f 300.00:550.00
    ARRIVAL rx p0_0 data p0_rx_data[0] u_port0/u_rx_lane.capture_data\[0\]$_DFF_P_
    (p0_rx_clk ^) r 626.51:918.70 f 689.19:986.93
    ARRIVAL rx p0_0 clock p0_rx_data[0] u_port0/u_rx_lane.capture_data\[0\]$_DFF_P_
    (p0_rx_clk ^) r 144.94:178.31 f ---:---

The rest is hold padding. The layout timed the lane inputs with a minimum of
0 ps from the lane clock's pin, so that one hold repair would also cover shift
mode, whose minimum is 0 ps. Shift mode counts that minimum from the capture
registers' mean clock arrival, about 150 ps later than the pin. So hold repair
padded every bit by the clock's insertion and more. With 5% OCV, late and
early arrivals of a 330 ps path lie some 35 ps apart, before any difference
between the bits, and the spread counts the latest late against the earliest
early arrival of the lane.

Fix
---

The first fix (commit 3ecca8c, ``lp_port-11``) let the partition's layout take
shift mode's minimum as shift mode then stated it, 0 ps from the registers'
mean clock arrival. That still padded every bit with three or four buffers,
about 120 ps at SS::

    560.0  560.0 v input external delay
      2.4  562.4 v rx_data[79] (in)
     42.3  604.7 v hold3637/Y (BUFx4_ASAP7_75t_R)
     41.2  645.8 v hold3638/Y (BUFx4_ASAP7_75t_R)
     31.1  676.9 v hold3639/Y (BUFx2_ASAP7_75t_R)

and the partition alone then missed 40 ps on three lanes (39 to 99 ps at SS).

The second fix (commit 988292d, ``lp_port-12``) gives the lane pins the PHY's
minimum in both modes at both levels: 290 ps from the lane clock at the
partition's pins and 300 ps at the top's. The PHY drives them that far from
its clock in every mode, and in shift mode the capture flops take their scan
inputs. The flow no longer adds a shift minimum of its own for them. The top
has no registers of the partitions to count from anyway, since it times them
by their views.

Results
-------

Partition alone, lane skew script, worst lane at SS:

========================== ============== ============== ==============
item                       ``lp_port-11`` ``lp_port-12`` ``lp_port-13``
========================== ============== ============== ==============
hold buffers, clock stage  2,203          1,780          1,780
receive spread             39 to 99 ps    19 to 38 ps    19 to 37 ps
transmit skew              -50.0, +62.8   -40.1, +63.5   -65.3, +54.7
setup, SS (flow)           +17.9 ps       +22.4 ps       +21.5 ps
hold, FF (flow)            +9.5 ps        +9.3 ps        +8.5 ps
========================== ============== ============== ==============

``lp_port-10`` (commit a4b2b99, before either fix) had 2,837 hold buffers at
the clock stage.

The receive side now meets its 40 ps at both corners. The transmit side misses
by 3.5 ps at SS. Its window is about 104 ps wide with 5% OCV: the launch
flop's clock-to-output and the forwarded clock's delay cell and inverter lie
behind the lane's common leaf buffer, and the inverter falls some 27 ps faster
than it rises, so the two edges of the forwarded clock bound the two sides.
The delay cell is chosen from steps of about 13 ps. ``lp_port-13`` chose it
on both edges (commit 149a5e4) and took the next slower cell, which moved the
miss to the early side (-65.3 ps), so the choice on the rising edge stays
(commit 622813b). A finer step, such as a pair of cells, or an inverter that
rises and falls alike, is the next thing to try.

The top's figures for ``lp_port-12`` are in the record of its sign-off run.
