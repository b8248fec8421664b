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

3 Clean checkout of the release commit
======================================

``make -j3 signoff SIGNOFF_JOBS=10 THREADS=6 SIGNOFF_FLAGS=--release``
followed by ``make handoff THREADS=6`` ran on a clean clone of commit
3fed9f8 with an empty build folder (build/ under /var/cache), from 00:39 to
01:48 UTC. The commit holds the long-net ECO of 84597f0, a GDS merge that
writes no date into the file headers, and the corrected load of the port
arc check (checks/handoff/README.rst, section 4.4). Both levels passed, and
every project check and every hand-off check passed:

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dvc_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dvc_top: 31 passed; not applicable: lock, frozen, faults
  reset_sim rtl: 13 passed, 0 failed          reset_sim netlist: 13 passed, 0 failed
  latency: 1 passed, 0 failed                 scan_shift dvc_branch: 4 passed, 0 failed
  scan_shift dvc_top: 16 passed, 0 failed     scan_targets: 20 passed, 0 failed
  ir_shift: 4 passed, 0 failed                flat_timing: 12 passed, 0 failed
  antenna_strict: 31 passed, 0 failed         floorplan: 11 (branch) and 13 (top) passed
  lef_gds: 11 + 11 passed                     spef_corners: 3 + 3 passed
  port_timing: 3 + 3 passed                   mode_timing: 8 + 8 passed
  equivalence of both delivered netlists: EQUIVALENT (exit 0)

The lock check reads N/A because a clean clone has no copy of the locked
limits beside it; signoff/ holds the same limits files. The top counts 31
checks here against 32 in the run of section 2, which was made in the
working tree, where the lock check ran and passed.

Two gaps showed in this run. The branch's floorplan check ran on the
placement, the newest database when make started it, so it showed the
utilization (50.4% at placement) without judging it; on the final layout
it read 52.9% and passed 12 items, run by hand. And the sign-off's gate
simulation runs the design's twelve bench runs only, not those of
``[[extra_bench]]``, so the BIST runs with a stuck SRAM bit had not run on
the final netlists. Commit 9b69efd adds checks/bench_netlist to ``make
checks`` and names the database of each floorplan target (section 4).

The figures of the clean run are compared with those of the README, which
came from runs branch_10 and top_17, in the following table.

==============================  ======================  ======================
Figure                          README (branch_10,      Clean run of 3fed9f8
                                top_17)
==============================  ======================  ======================
Branch die (um)                 1,177.44 x 1,013.04     1,177.44 x 1,013.04
Top die (um)                    5,060.16 x 1,266.30     5,060.16 x 1,266.30
Branch setup / hold (ns)        +0.955 / +0.082         +0.955 / +0.082
Top setup / hold (ns)           +0.838 / +0.112         +0.838 / +0.112
Shift setup, branch / top (ns)  +16.76 / +5.70          +16.76 / +5.70
Flat func setup / hold (ns)     +0.634 / +0.065         +0.634 / +0.065
Flat shift setup (ns)           +5.724                  +5.724
Flat capture setup (ns)         +6.003                  +6.003
Chains, branch / top            946 to 947 / 1,056      946 to 947 / 1,056
                                to 1,058                to 1,058
Group skew / edge spacing (ns)  0.218 / 3.221           0.218 / 3.221
IR, function, branch / top      0.059% / 0.385%         0.059% / 0.385%
IR, shift, branch / top         0.31% / 0.38%           0.31% / 0.38%
Hold buffers, branch / top      1.08% / 1.74%           1.08% / 1.74%
Cell area, top (um2)            234,096 (runs.csv)      234,096
Power, workload                 106.3 mW                106.3 mW
Cells (synthesis)               22,756 / 9,522          22,756 / 9,522
Mutants, branch                 27/30, 19/20            27/30, 19/20
Mutants, top                    29/30, 18/20            29/30, 18/20
Coverage, branch / top (lines,  100%, 99.4% / 99.4%,    100%, 99.4% / 99.4%,
branches)                       95.9%                   95.9%
Channels between branches       39.84 um                39.84 um
DRC and LVS markers             0                       0
==============================  ======================  ======================

Every figure agrees. The layout picture in doc/images was drawn again from
the GDS of this run, since the committed one showed the layout before the
long-net ECO.

4 Clean checkout of commit 9b69efd
==================================

The same two commands ran on a clean clone of commit 9b69efd, which adds
checks/bench_netlist and the named databases of the floorplan targets to
3fed9f8, from 02:04 to 03:13 UTC. Both levels passed again with the figures
of section 3, and every project check and every hand-off check passed:

::

  SIGNOFF PASS dvc_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS dvc_top: 31 passed; not applicable: lock, frozen, faults
  floorplan dvc_branch, placement: 11 passed   (utilization 50.4%, shown)
  floorplan dvc_branch, final:     12 passed   (utilization 52.9%, 53 +/- 3%)
  floorplan dvc_top, final:        13 passed   (channels 39.84 um)
  bench_netlist: 5 passed, 0 failed   (mbist, and mbist_fault in each branch)
  scan_shift 4 + 16, reset_sim 13 + 13, latency 1, scan_targets 20,
  ir_shift 4, flat_timing 12, antenna_strict 31: all passed, 0 failed
  lef_gds 11 + 11, spef_corners 3 + 3, port_timing 3 + 3, mode_timing 8 + 8,
  equivalence of both delivered netlists: all passed, EQUIVALENT (exit 0)

The final DEF, the final netlist and the merged GDS of each level are byte
for byte those of the clean run of section 3, and so are the fifteen
hand-off files of each level (SHA256SUMS identical). The flow therefore
repeats exactly from a clean checkout, and the GDS files too since the merge
writes no date.

``signoff run --only mutants`` without ``--release`` on this checkout, so
with the runs of ``[[extra_bench]]``, caught 29 of 30 and 19 of 20 mutants
in the branch and 30 of 30 and 19 of 20 at the top. The survivors are
mutants 6 and 91 of the branch and 109 of the top (doc/design_review.rst,
section 2).

5 Proofs of the surviving mutants
=================================

tests/prove_mutant_miter.sh builds a sequential miter of ``dvc_branch`` and
a mutated copy with Yosys and hands it to ABC (doc/design_review.rst,
section 2, gives the model). It ran on this machine after the clean runs,
each engine on one core; the miter of the branch has 13,126 latches and
134,220 AND nodes. The results are listed in the following table.

=============================================  ===========  ==========================
Mutant                                         Engine       Result
=============================================  ===========  ==========================
6, ``u_input.enable_q`` without reset          pdr          undecided after 1,500 s
6                                              dprove       no answer after 1,800 s
6                                              scorr -F 4   no answer after 2,400 s
91, ``magnitude_sum_q`` summed every cycle     pdr          undecided after 1,500 s
109, BIST read flag stuck at 1                 pdr          undecided after 1,500 s
10, ``u_demod.side7_q`` without reset,         pdr          undecided after 1,500 s
caught by the test-mode reset run              dprove       no answer after 1,800 s
``car_ready`` inverted (made for the           pdr          difference in frame 0,
check, not kept)                                            exit 1
=============================================  ===========  ==========================

No survivor was shown equivalent, and the method found only the shallow
difference, so the three survivors stay listed.
