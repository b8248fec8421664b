.. ===========================================================================
.. release_1_0.rst: release runs of Jacana-DVC 1.0
.. ===========================================================================

=============================
Release 1.0: sign-off runs
=============================

1 Clean checkout
================

``make -j3 signoff SIGNOFF_JOBS=10 THREADS=6 SIGNOFF_FLAGS=--release`` ran on
a clean clone of commit a957252. It rebuilt both levels from RTL to GDS, and
the final DEF files of both levels were identical in components and nets to
those of the working build (runs branch_10 and top_16). The branch passed
with every figure within 2% of runs/signoff.csv:

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dvc_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top failed its slew limit at the slow corner on one net, which every
mode reported:

::

  FAIL  electrical   33 of 37 items passed, 218 s
          fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer1628/A 1.154 ns (at most 1),
          rebuffer1627/Y 1.064 ns (at most 1)

net1628 runs 1.3 mm from rebuffer1627, an ``sg13g2_inv_2`` that timing
repair had put there, to rebuffer1628. The flow's extraction and the
resizer's wire estimate both read its slew far below the limit (0.16 ns in
static timing of the flow's slow SPEF), so neither repair saw it. The run
was stopped after that result. The project checks that had finished in it
passed, and the strict antenna check had not finished.

2 Fix and top release run
=========================

The top's ECO stage (commit 84597f0) now sizes the driver of every net whose
loads lie more than 1 mm away up to the strength-8 cell of its kind and
reroutes the touched nets. In run top_17 it sized 74 drivers, among them
rebuffer1627, and the hold repair that follows added 104 buffers. The
routed database reads setup +0.866 ns and hold +0.112 ns.

``signoff run signoff/dvc_top.toml --release`` on top_17, with the branch
GDS and sign-off report of the clean checkout, gave:

::

  PASS  electrical   37 of 37 items passed, 170 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dvc_top: 32 passed; not applicable: frozen, faults

``make checks`` and both floorplan checks passed on branch_10 and top_17,
the strict antenna check among them (31 rules, no gate flagged). The top's
figures before and after the ECO are given below.

=========================  ================  ================
Figure                     top_16            top_17
=========================  ================  ================
Sign-off setup / hold      +0.838 / +0.112   +0.838 / +0.112
Worst slew, slow           1.154 ns          under 1 ns
Cell area                  233,929 um2       234,096 um2
Flat func setup / hold     +0.633 / +0.065   +0.634 / +0.065
=========================  ================  ================

A second clean run of the whole design after the fix was not made.
