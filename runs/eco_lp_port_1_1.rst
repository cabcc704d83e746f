Functional ECO of the partition for release 1.1
===============================================

Runs ``lp_port-21`` to ``lp_port-25``. Release 1.1 widens the core-reset epoch
to eight bits ("Dione-LP design specification", section Repeated core
resets). The RTL and testbench changes are ``eco/release_1_1.patch``. Make
applies it to a copy of the frozen tree, synthesizes the copy with release
1.0's script, and the ECO puts the difference into the routed database of
release 1.0 (``lp_port-20``, whose DEF every clean build of commit 869f6ff
gives byte for byte). The top keeps its own layout (``dione_lp-35``).

The patch
---------

The patched partition synthesizes to 40,118 cells against 39,916, and 13,409
registers against 13,365. ``scripts/eco_patch.py`` compares the synthesized
netlist with release 1.0's routed one register by register, by simulation on
8,192 random patterns and on patterns that force each rarely switching net of
the changed cones (the CRC compare of a training block among them). It copies
the fan-in cones of the changed registers, reusing every release net that
computes the same function, and checks the patched netlist against the new one
on fresh patterns before it writes the patch. The equivalence check of the
sign-off proves the result.

===================================  ==========
patch of ``lp_port-25``              count
===================================  ==========
registers added                      44
registers renamed (one-bit epoch     3
and echo registers kept as bit 0)
registers with a changed next state  71
logic cells added                    411
release cells dropped                149
release pins reconnected             73
===================================  ==========

The 44 registers are bits 7 to 1 of the epoch, of the echo epoch and of the
epoch of the partner's last flagged block, the wide-epoch bit, eight bits of
the echo agreement and fourteen bits of the block's second word. No spare
cells stand in the release layout, so every cell is added.

The stage (``flow/lp_port/patch.tcl``) reads release 1.0's last database,
removes the fill, applies the patch, places each new cell beside the cells it
connects to with every release cell locked, hangs each new register on the
nearest leaf of its clock's tree and stitches it into the nearest chain of
that clock, copies a release gate that takes four or more new loads, routes
the changed nets incrementally, repairs only with buffers and the new cells'
sizes, and fills again. Release cells moved or resized: 0, counted by the
stage and by the sign-off's frozen check.

Runs
----

``lp_port-21``: the first patch, 403 cells. The enable of the new echo
registers was rebuilt from the leaves of the CRC compare, since random
patterns never make a 32-bit compare hold and the release net of the same
function could not be told from its look-alikes. Setup at SS in the flow's
report was -76.8 ps, seven new gates behind the release's late CRC-good
signal. A trial of the sign-off's equivalence check found eight registers
(``last_echo[2]`` to ``[9]``) whose next state differed from the new netlist:
a cone had taken a release net that agreed on the one pattern in 8,192 that
switched it.

``lp_port-22``: the generator forces each rare net to its rare value (192
patterns), matches it to the release net that feeds the same registers, and
searches for a pattern that sets the two apart before it takes the match. 341
cells. Setup -11.9 ps: the release AND3 that makes the block-done enable took
29 loads, 19 of them new, at 74 ps.

``lp_port-23`` (commit fb34caa): release gates with four or more new loads are
copied, nine of them. Flow figures: setup +2.3 ps at SS, hold +9.2 ps at FF.
Its whole sign-off passed 27 checks and failed one: the equivalence check left
two registers undecided, ``u_tx_link.crc_state[6]`` and
``u_tx_link.u_replay.crc_state[19]``. The release's CRC trees and the
resynthesised ones group their XORs differently, and the check gives each
miter 50,000 conflicts, which its patience does not raise. yosys-abc's
``iprove`` proved the same residual miter in 8.2 s with 199,001 conflicts.

``lp_port-24``: the whole next-state cones of those two registers copied from
the new netlist, 887 cells. The copies loaded the release's transmit data
nets, and setup at SS fell to -44.2 ps (``u_tx_queue.offer_flit[96]`` to
``u_tx_cross.staged_data[23]``). Not used.

``lp_port-25`` (commit 665a785): the two cones are copied only down to nets of
20 inputs or fewer, which are taken from the release where it computes them
(66 and 48 cells). 455 cells in all.

=====================  ==============  ==============  ==============  ==============
figure                 ``lp_port-20``  ``lp_port-23``  ``lp_port-24``  ``lp_port-25``
=====================  ==============  ==============  ==============  ==============
cells added            (release)       350 + 2         887 + 2         464 + 2
flow setup SS, ps      +29.7           +2.3            -44.2           +2.1
flow hold FF, ps       +9.2            +9.2            +9.2            +8.4
sign-off setup SS, ps  +35.9           +12.8                           +14.2
sign-off hold FF, ps   +8.9            +8.4                            +7.9
equivalence            pass            2 undecided                     6 of 6 pass
whole sign-off         PASS, 27        FAIL (equiv)                    PASS, 28
=====================  ==============  ==============  ==============  ==============

Cells added count the patch's cells with the release gates copied for new
loads, plus repair's buffers. The sign-off's frozen check of ``lp_port-25``
counts 469 cells added, 152 removed, 0 moved, 0 resized and 1,476 nets
rerouted, where the three widened registers count as removed and added under
their new names, and the neighbours that the router moved count as rerouted.

Setup
-----

Every path that limits setup now ends at a new register: the epoch, echo and
agreement bits, which take their enable from the release's block-done logic
at the end of the receive CRC compare (``u_rx_link.in_train`` to
``reset_seen_epoch[6]`` and ``last_echo[6]``). Those registers sit on leaves
that the tree reaches at about 198 ps, 40 ps before the launch flop's, since
the ECO hangs each new register on the nearest leaf of its clock. Setup at SS
in the sign-off is +14.2 ps, 21.7 ps below release 1.0's +35.9 ps, and hold
at FF +7.9 ps, 1.0 ps below its +8.9 ps. A later leaf for those registers
would take back most of it; it was not tried, because each new register also
launches the echo compare into the transmitter.

Goals
-----

The configuration's goals hold the ECO to what its patch needs: 469 cells
added, 152 removed, 1,476 nets rerouted, and no release cell moved or resized.
They were added after the whole run of ``lp_port-25``, and a run of the frozen
check and the goals alone on the same layout passed them (``--only
frozen,goals``, SIGNOFF PARTIAL, 5 of 5 goals).
