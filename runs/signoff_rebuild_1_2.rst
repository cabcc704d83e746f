Release 1.2 rebuilt and signed off again with signoff 1.6d
===========================================================

Release 1.2's layouts were rebuilt from a clean clone of commit 2a671d2, whose
RTL, constraints, flow and tool steps are those of commit 650e174, with
``make synth eco-lp_port eco-dione_lp gds-lp_port gds-dione_lp`` (about 20
minutes on 15 cores). The rebuilt layouts are ``lp_port-30`` and
``dione_lp-41``. Both levels were then signed off with ``signoff run`` at
signoff 1.6d, which has the extra runs of the configurations counted for the
mutant check (no ``--release``), and without ``--record``. The clone had no
locked limits beside it, so the lock check was not applicable (N/A).

The rebuild gave release 1.2's sign-off figures to the last digit: the
partition at setup +24.1 ps and hold +8.1 ps, 40,295 cells after synthesis,
26.7 mW; the top at setup +9.6 ps and hold +6.1 ps, 33,961 cells. Its
pictures are those of release 1.2 (``runs/pictures/lp_port_1_2.png``,
``runs/pictures/dione_lp_1_2.png``).

Partition, ``lp_port-30``
-------------------------

``signoff run signoff/lp_port.toml -j 4`` on commit 2a671d2::

    PASS  equiv        6 of 6 items passed, 572 s
    PASS  slack        39 of 39 items passed, 832 s
    PASS  bench        18 of 18 items passed, 2110 s
    PASS  ir           2 of 2 items passed, 2747 s
    PASS  drc          3 of 3 items passed, 2807 s
    PASS  mutants      2 of 2 items passed, 3156 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    figures: ... power_mw=26.701 period_ns=0.941 setup_slack_ns=0.024124 hold_slack_ns=0.008122
    SIGNOFF PASS lp_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The mutant survivors are 8, 15, 90 and 108, as in the release run, so the
extra run rx_reset_frames caught none of them.

Top, ``dione_lp-41``, first run
-------------------------------

``signoff run signoff/dione_lp.toml -j 8`` on commit 2a671d2, started beside
the partition's run::

    PASS  slack        39 of 39 items passed, 658 s
    PASS  bench        24 of 24 items passed, 874 s
    PASS  mutants      2 of 2 items passed, 4245 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 91 (control): ...
            note: survivor 97 (control): ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail lp_port: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 102.57, recorded as 209.37 (within 4.19)
    SIGNOFF FAIL dione_lp (not signed off): 27 passed; failed: levels, record; ...

The top's run needs the partition's passing run on the same GDS, which had
not ended when the top's started; the power of the four partitions (106.8 mW)
was then left out of the unit's. These two failures come from the order of
the runs, not from the layout. The other 27 checks passed. The mutant check
lists no survivor in the whole draw: with rx_reset_frames counted, the top's
survivor 14 of the release run (the rx crossing's read pointer reset to 8) is
caught in the sign-off's harness, 30 of 30 and 18 of 20 (survivors 91 and 97).
The design's own bench alone catches 28 of 30 (93.3%) and 18 of 20 (90.0%),
as at the release.

Top, second run
---------------

Run again on commit 006ba99 after the partition's run had ended, with the
extra run last_block_index0 in the configuration. Every check up to gatesim
passed except two that could not run::

    PASS  slack        39 of 39 items passed, 835 s
    PASS  power        12 of 12 items passed, 1677 s
    PASS  ir           2 of 2 items passed, 1958 s
    ERROR coverage     1 of 2 items passed, 2042 s
            error run: run test=last_block_index0 of dione_lp_tb does not pass: BENCH FAIL timed
            out waiting for the unit to train: partner 1, damaged marker in word 0 of lane 2 in trial 0
    ERROR mutants      0 of 1 items passed, 2581 s
    PASS  gatesim      24 of 24 items passed, 2582 s

The run ended::

    PASS  drc          3 of 3 items passed, 4360 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL dione_lp (not signed off): 27 passed; failed: coverage, mutants; ...

With the partition's run in place, levels and record passed, and the unit's
power was again 209.37 mW. last_block_index0 passed in the simulator at
NUM_VC 2 and 6 but failed in the harness's own build of the bench, so commit
70f16c1 took it out of the extra runs. The cause was the partner's marker
damage, a bit-select write into its queue of words that the two-state build
left undone, so the damaged word went out whole there; in the same build
last_block_marker had damaged nothing. Commit ba0c8d5 damages the word by a
whole-word XOR, and both runs then passed in a build made with the harness's
command; commit c18a0fe puts last_block_index0 back among the extra runs.
On that commit CI's function checks (the sign-off's bench, coverage and
mutant checks alone) passed at both levels with the same survivors; no whole
sign-off run has ended on it. No top run
of this rebuild has ended in SIGNOFF PASS: every check passed in one of the
two runs, but not all in one. Release 1.2's own release run stands as its
sign-off.
