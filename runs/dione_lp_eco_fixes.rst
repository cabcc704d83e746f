Top sign-off misses after the first GDS
=======================================

Sign-off ``--only slack,electrical`` on ``dione_lp-10`` failed on four counts:
hold at FF on three router inputs, slew on long top wires, 801 ports wired
straight to a partition, and 259 router violations left by the ECO. Runs
``dione_lp-11`` to ``dione_lp-15`` take them on. Each figure below names the
run that made it.

Port buffers
------------

Sign-off times a partition by its view, so it counts the partition's pins as
logic and does not see the partition's own port buffers::

    fail port_buffers: 801 ports meet logic with no buffer or pad between: p0_rx_data[0], ...

The 801 are the PHY inputs and outputs and the scan pins that run straight
between a die pin and a partition pin (409 inputs, 392 outputs). The cause is
the floorplan. The partitions stood on the core's south edge, so that each PHY
pin dropped onto the partition pin above it, and there was no row between the
two for a buffer.

In ``dione_lp-11`` the ECO put a buffer on each of them on the routed database
of ``dione_lp-10``. The buffers could only go into the channels between the
partitions and the core's side margins, up to 60 um from their pins, and the
detailed route stopped at 5,527 violations, 5,070 of them below y = 10 um. We
dropped it.

The floorplan now has a band of eight rows (2.16 um, a whole step of both the
row and the 0.048 um track grid) below the partitions, and the die grows from
177.5 to 179.66 um. Everything above the band moves up by whole tracks. The
place stage puts a buffer on every port wired to a partition once the scan
chains are stitched, before the incremental placement, and the ECO does it
again for any port that a later step left without one. In ``dione_lp-13`` the
place stage buffered 1,073 ports, 1,064 of whose buffers stand in the band
right under their pins, and the ECO found none left. The floorplan check
passes on the new outline (aspect 2.96, blended utilization 52.8%).

Router violations
-----------------

Of the 259 violations of ``dione_lp-10``, 121 were M6 shorts against VSS at
y = 127.42 to 127.52 um, about one beside each M5 strap pair along the four
partitions::

    Short | srcs: net:_11649_ net:VSS | bbox = (26.485, 127.424) - (26.554, 127.456) on Layer M6

A VSS strap on M6 at y = 127.55 um lay over the partitions' north edge
(127.482 um), where their pins from the strip come in on M5. The M6 straps now
take their offset from the partitions' north edge, which falls halfway between
a VDD and a VSS strap. With only that change (offset 4.16 um, old outline),
``dione_lp-12`` left 63 violations after the route stage against 200 in
``dione_lp-10``, all of them in the strip, and none at the partition edges or
the PHY pins of port 2. Its ECO was stopped, as it still had the channel
buffers of ``dione_lp-11``.

In ``dione_lp-13`` the route stage leaves 178 violations, all in the strip, and
the ECO's detailed route ends at 2, end-of-line keep-outs on M5 between two
nets in the strip::

    Lef58EolKeepOut | srcs: net:net13445 net:net26994 | bbox = (446.4480, 159.0190) - (446.4480, 159.0610) on Layer M5

Slew
----

Sign-off found 140 pins over the slew limit at SS, on the ring wires between
the partitions (``u_port1/ring_in_data[23]`` at 0.459 ns against 0.3183) and on
the crossbar's output flits (``u_crossbar.g_output[0].pin_flit[66]`` at 0.4737
ns against 0.32). The route and ECO stages repaired timing only, so the slew
of the routed wires was never repaired. Slew is
now repaired with a 10% margin on the global routes and again on the extracted
wires in the ECO. In ``dione_lp-13`` the route stage inserted 8,607 buffers and
resized 4,731 cells, and the ECO 220 buffers for 21 slew and 25 long-wire
misses left. The ECO's own report still names one pin 0.26 ps over the limit of
320 ps (``wire28777/A``).

``dione_lp-14`` is ``dione_lp-13`` from the clock stage without the repair on
global routes. Its route stage left 115 violations, but the ECO then had 1,213
buffers to put in for 168 slew misses, and its detailed route ran on at 3 to
18 violations.

Hold
----

The three misses were router inputs into ``in_flit_first`` of router port 3,
at -1.8 ps at FF, where the flow's own report had read +1.5 ps. The ECO padded
only endpoints that missed, with no margin for the difference between the
flow's extraction and sign-off's. It now keeps 5 ps. In ``dione_lp-13`` the
ECO added 22 hold buffers, and the flow reads +5.3 ps of hold at FF and +13.0
ps at SS.

Results
-------

Sign-off ``--only slack,electrical`` on ``dione_lp-13``::

    FAIL  slack        39 of 40 items passed, 1023 s
            fail pending/*: nothing fails under the pending row dione_lp:slack: remove the row
    OPEN  electrical   12 of 13 items passed, 1021 s
            fail port_buffers: 16 ports meet logic with no buffer or pad between: p0_tx_fclk[0], ...
    figures: period_ns=0.941 setup_slack_ns=0.034133 hold_slack_ns=0.004089

Every timing item passes, and the slack check fails only because the pending
list still holds a row for it. The 16 ports left are the forwarded lane clocks,
which the place stage skipped as clock ports. A forwarded clock now gets its
buffer as the data beside it do.

========================== ======================== ========================
item                       ``dione_lp-10``          ``dione_lp-13``
========================== ======================== ========================
die                        532 x 177.5 um           532 x 179.66 um
setup, func SS             +55.9 ps                 +34.1 ps
hold, func FF              -1.8 ps (3 endpoints)    +4.1 ps
hold, func SS / TT         +16.6 / +7.8 ps          +10.2 / +8.4 ps
slew, SS                   140 pins over            none over, worst 0.3194 ns
ports without a buffer     801                      16 (``p*_tx_fclk``)
router violations, ECO     259                      2
cell area with blocks      71,244 um2               71,954 um2
========================== ======================== ========================

Shift mode reads the same hold, with +1,785.5 ps of setup at SS in
``dione_lp-13``. The worst setup path is now the queue macro's write data from
the top's registers (``u_top_regs.inj_bit_b[7]`` to ``wdata_in[46]`` of queue
0's second macro), and the worst hold is a scan path in the crossbar.

``dione_lp-15`` is the ECO of ``dione_lp-13`` again with that change. It
buffered the 16 forwarded clock ports, and its detailed route ended at 4
end-of-line keep-outs on M5 in the strip. The flow reads +5.2 ps of hold at FF
and +13.0 ps at SS, for 71,956 um2. Its sign-off had not finished when this
record was written, so the port buffer count of 16 from ``dione_lp-13`` stands
as the figure, and the forwarded clock buffers' effect on the transmit skew is
unmeasured.

Lane skew
---------

The lane skew script on ``dione_lp-13`` fails every one of its 32 lane
corners, with the same figures within 0.2 ps on all four ports:

==== ============================ ========================
lane transmit skew, SS / FF, ps   receive spread, SS / FF
==== ============================ ========================
0    -32.7, 65.9 / -10.9, 25.8    162.5 / 57.5 ps
1    -31.8, 58.6 / -9.8, 23.0     203.5 / 77.7 ps
2    -32.0, 60.6 / -10.0, 23.7    194.0 / 71.6 ps
3    -63.3, 98.3 / -23.9, 40.2    175.1 / 63.6 ps
==== ============================ ========================

The specification's limits are +-60 ps of transmit skew and 40 ps of receive
spread. The script had not been run on the top before, so we do not know how
much of this the port buffers add. In ``dione_lp-13`` the data pins had a
buffer and the forwarded clocks had none, which delays the data against its
clock. ``dione_lp-15`` buffers the clocks too, and the script has not been run
on it. The receive spread is over four times the limit at SS on every lane and
is the largest open item of the top.

Not run or not checked:

* The flat timing over both levels was not run.
* The pending list still holds rows for the top's slack and electrical checks
  from before the top was routed.
* The other sign-off checks (routing, drc, lvs, ir, antenna and the rest). The
  router violations above are the router's own count, not sign-off's.
* The GDS of ``dione_lp-13`` was not streamed.
