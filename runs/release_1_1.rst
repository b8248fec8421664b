.. ===========================================================================
.. release_1_1.rst: logic patch and sign-off of release 1.1
.. ===========================================================================

=======================================
Release 1.1: logic patch of the top
=======================================

1 Change
========

Release 1.1 changes the parity correction of a branch that joins the
waiting set (specification, section 3.1; interface specification, sections
5.1 and 6.9). Bench runs written for the three limits of DR-19 showed two of
them failing on release 1.0, and the third cannot occur under the
specification's stream offset (runs/alignment_cases.rst, sections 3 and 4).
A joiner now takes the corrected frame parity that the lowest-numbered member
at index 2 or below had while the joiner showed its phase reference symbol,
and branches that join an empty set take one parity between them (DR-35,
JR-1 to JR-13 of doc/design_review.rst). Only ``dvc_align_control`` changes.
The branch RTL, the branch ports and the top's ports do not.

The change was carried into the routed top of release 1.0 as a patch of its
logic rather than a new layout, so that every unchanged cell keeps its place
and master, the clock tree is not rebuilt, and ``dvc_branch`` is untouched.

2 Start database
================

``make release-1.0`` extracts commit 9b69efd with ``git archive`` into
build/release_1_0/src, builds the top there with ``make layout-top
THREADS=6``, the thread count of the clean release build, and checks the
result against runs/release_1_0.sha256. That file holds the SHA-256 sums of
the top's final DEF and netlist and of the branch's DEF, netlist, LEF, GDS
and Liberty views, taken from the clean build of the release commit
(runs/release_1_0.rst, section 4). The rebuild took 3 min 20 s and every
file matched:

::

  build/dvc_top/layout/final.def: OK        (2833096a662a5fe6...)
  build/dvc_top/layout/final.v: OK
  build/dvc_branch/layout/final.def: OK     (6d8d8ec082cab928...)
  build/dvc_branch/layout/final.v: OK
  build/dvc_branch/views/dvc_branch.lef: OK
  build/dvc_branch/views/dvc_branch.gds: OK
  build/dvc_branch/views/dvc_branch_slow.lib: OK
  build/dvc_branch/views/dvc_branch_typ.lib: OK
  build/dvc_branch/views/dvc_branch_fast.lib: OK

The target stops with a message when the release commit is not in the
checkout's history, for example in a shallow clone.

3 Patch
=======

flow/lib/eco_cones.py compares the synthesized netlist of release 1.0 with
that of the changed RTL over 262,144 random states of the registers, macro
outputs and ports. It found 53 registers whose inputs change (the four
correction bits and the slot and last tags that carry the corrected parity)
and eight added registers (``sample_q[3:0]`` and ``sample_valid_q[3:0]``),
and none removed. Their fan-in cones in the new netlist hold 404 gates. The
stage flow/dvc_top/functional_eco.tcl copies them into the routed database,
joins their inputs by register, macro pin or port name, sweeps the gates
left without loads, places the new cells with every other cell locked, and
repairs design rules, setup and hold with every start cell and untouched net
marked don't-touch. The added flip-flops are scan flip-flops on clock leaves
below the tree's cluster size of 8, and each follows its nearest neighbour
on that leaf in the scan chain. The touched nets lose their wires, global
routing ends incrementally, fill is placed again and the router completes
the wiring.

The figures of the patch are given in the following table. The setup and
hold figures are the stage's own, the worst over the flow and test modes at
the slow and fast corners.

===============================  =============================================
Figure                           Release 1.1 patch
===============================  =============================================
Cells added                      441: 404 cone gates, 8 flip-flops, 29 from
                                 repair
Cells removed                    138 gates of the old cones
Start cells resized or moved     0 and 0
Nets rerouted                    746 whose pins changed
Global route                     711 nets rerouted incrementally; 46 gcell
                                 edges above the adjusted capacity by 66
                                 tracks, all with free tracks
Detailed route                   202 violations at the first pass, 0 after
                                 the sixth
Scan chains                      16 of 1,056 to 1,065 flip-flops (0.85%
                                 apart), the eight added ones in chain 5
Setup, stage                     +0.866 ns before, +0.655 ns after
Hold, stage                      +0.112 ns before and after
===============================  =============================================

The patched area spans 1,395 to 2,245 um in x and 18 to 205 um in y in the
centre strip, where the alignment controller lies. doc/images/dvc_top_eco.png
shows it (``make doc-eco-picture``): kept cells grey, new cells red and the
places of removed cells blue. The new cells sit in the free rows next to
the controller's registers, and no unchanged cell moved.

.. image:: ../doc/images/dvc_top_eco.png
   :width: 100%

A first version of the stage moved the first load on a chain's scan path to
an added flip-flop. On chain 5 that load was a buffer that also fed branch
1's slot logic, so 30 registers read the added flip-flop, and the sign-off's
proof of the patched netlist against the resynthesized one failed:

::

  FAIL  equiv        5 of 6 items passed, 258 s
          fail registers: 30 of 1837 registers' next states differ from the
          synthesised netlist: u_align_control.drop_event[1], u_align_control.full_q[3], ...

The stage now moves the successor's scan input pin itself, and sweeps the
buffers that this leaves without loads.

4 Timing, power and drop before and after
=========================================

The sign-off figures of release 1.0 (clean build of 9b69efd) and of the
patched top (clean build of 4aed9ab, section 6, whose figures equal those of
the earlier working-tree run at e63d78a's content) are compared in the
following table. Only setup at the slow corner in
operation moved, on paths through the patched cones.

==============================  ================  ================
Figure                          Release 1.0       Release 1.1
==============================  ================  ================
Setup, func and mbist, slow     +0.838 ns         +0.537 ns
Setup, func and mbist, fast     +3.113 ns         +3.113 ns
Hold, every mode, slow / fast   +0.335 / +0.112   +0.335 / +0.112
Setup, shift, slow / fast       +5.697 / +6.449   +5.694 / +6.449
Setup, capture, slow / fast     +6.038 / +6.449   +6.038 / +6.449
Flat setup / hold, func         +0.634 / +0.065   +0.275 / +0.065
Flat setup, shift / capture     +5.724 / +6.003   +5.717 / +6.003
IR drop, function               0.385%            0.385%
IR drop, shift, branch / top    0.31% / 0.38%     0.31% / 0.38%
Power, workload                 106.3 mW          106.4 mW
Cell area, top                  234,096 um2       237,236 um2
Placed cells, top               15,245            15,548
Cells, synthesis                9,522             9,610
==============================  ================  ================

The flat figures are those of checks/flat_timing and the shift drop that of
checks/ir_shift on the same layouts.

5 Shift multicycle
==================

checks/shift_mcp lists every endpoint of the shift mode's multicycle from
the branch groups into ``scan_clk4`` by a path search on the final top
netlist, with its cell and the net on its scan-enable pin. On release 1.0 it
found 444 endpoints: 440 scan flip-flops whose SCE lies on the ``scan_en``
tree, and the four ``car<b>_ready`` outputs, which the multicycle covered
although no scan enable protects them, so the check failed. The ready
outputs are now budgeted against the scan clock of their own branch
(constraints/dvc_top/interface.sdc). On release 1.1 (clean build of
4aed9ab) the check passes with 440 endpoints, every one the D pin of a scan
flip-flop (408 ``sg13g2_sdfrbpq_1``, 32 ``sg13g2_sdfrbpq_2``) whose SCE lies
on the ``scan_en`` tree, timed for setup and hold; these are the 444 of
release 1.0 less the four ready outputs. The figure of 412 endpoints that
an earlier version of this record gave for the working tree was not
repeated: the clean build reads 440, as the 444 of release 1.0 less the four
ready outputs predicts, and the working tree's report is no longer at hand.
412 equals the patch's count of cone cells (reports/5_eco.figures), the
likely source of the slip. Its self-test, a copy of the
netlist with one endpoint flip-flop made a plain one, fails as it should.

::

  shift multicycle of dvc_top into scan_clk4, netlist build/dvc_top/layout/final.v
    kinds: 408 sg13g2_sdfrbpq_1, 32 sg13g2_sdfrbpq_2
    item                            result figure                        target
    endpoints of the multicycle     pass   440 (440 setup, 440 hold)     > 0
    on scan flip-flop D pins        pass   440 of 440                    all
    SCE on the scan_en tree         pass   440 of 440                    all, even inversions
  shift_mcp: 3 passed, 0 failed

6 Sign-off and checks
=====================

Release 1.1 is commit 4aed9ab. A clean clone of it, with ``build`` linked to
an empty folder, ran

::

  make -j3 signoff SIGNOFF_JOBS=10 THREADS=6 SIGNOFF_FLAGS=--release
  make handoff THREADS=6

in 15 and 17 minutes on 15 cores (row signoff_clean_6 of runs/runs.csv). The
first command synthesized and laid out the branch, signed it off, rebuilt
release 1.0's top from 9b69efd and checked it by hash, patched it, and
signed off the top:

::

  SIGNOFF PASS dvc_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 84 s
  PASS  frozen       7 of 7 items passed, 99 s
          note: placement: frozen.except allows 138 changes
          note: clock_tree: frozen.except allows 8 changes
  PASS  slack        96 of 96 items passed, 127 s
  PASS  rtl          6 of 6 items passed, 222 s
  PASS  drc          3 of 3 items passed, 342 s
  PASS  lvs          10 of 10 items passed, 348 s
  PASS  mutants      2 of 2 items passed, 439 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dvc_top: 32 passed; not applicable: lock, faults

The lock check is not applicable because the specification's locked limits
do not lie beside a clone; the limits files in signoff/ are those the checks
read. The record check compared the run's figures with runs/signoff.csv,
written by ``--record`` from the working tree at e63d78a's content, and
every one matched (top setup +0.537 ns, hold +0.112 ns, 9,610 synthesized
cells, 106.37 mW). The top's mutants are 29 of 30 and 18 of 20 with the
design's runs, its coverage 99.45% of lines and 95.94% of branches; the
branch reads 27 of 30, 19 of 20, 100% and 99.38%.

Every project check passed in the same build: reset simulation on RTL and
netlist (13 and 13), read latency, scan shift through the branch's 4 and
the top's 16 chains, scan targets (20: chains 1,056 to 1,065, 0.85% apart;
hold buffers 1.08% and 1.71% of the area; shift skew 0.218 and 0.170 ns;
edge spacing 3.211 ns), shift drop (4), flat timing in every mode at both
corners (12), BIST on the final netlists (5), shift_mcp (3), the floorplan
checks of both levels (branch 11 placed and 12 final, top 13), the
frozen-table check and the strict antenna check (31 rules, no gate flagged,
9.9 minutes). The frozen-table
check found the table generated from this patch equal to the committed
signoff/dvc_top.frozen.toml.

``make handoff`` then built and checked the views of both levels: every
view read back, LEF against GDS (11 and 11), SPEF statements (3 and 3),
the port arcs of the Liberty views against the layout at every corner (760
figures a corner in the branch, largest difference 1.5 ps; 1,246 at the
top, largest 12.1 ps slow, 6.7 typical, 5.1 fast), the mode SDCs (8 and 8)
and the proofs of both delivered netlists (EQUIVALENT). The top's scan chain
description names the eight added flip-flops (``u_align_control.sample_q``
and ``sample_valid_q``) in chain 5.

runs/release_1_1.sha256 holds the SHA-256 sums of the top's final DEF,
netlist and GDS, its synthesized netlist and its hand-off files from this
build, written by ``sha256sum`` in the clone's root
(``sha256sum --check --strict runs/release_1_1.sha256`` there repeats the
comparison). The final DEF is ``7aa2e5b169743e7395108eadb911d473e1b55a8c...``.

7 Branch
========

In the clean build, check-branch-release found the branch's DEF, netlist,
LEF, GDS and Liberty views equal to release 1.0's by the SHA-256 sums of
runs/release_1_0.sha256, and ``make handoff`` found all 15 of the branch's
hand-off files equal to runs/release_1_0_handoff_branch.sha256:

::

  build/handoff/dvc_branch/dvc_branch.gds: OK
  build/handoff/dvc_branch/dvc_branch.lef: OK
  build/handoff/dvc_branch/dvc_branch.v: OK
  build/handoff/dvc_branch/dvc_branch_slow.lib: OK
  ... (11 more, each OK)

``dvc_branch`` of release 1.1 is therefore byte for byte that of release 1.0.
Its sign-off was run again because its bench runs through the top's RTL.

8 Repeat
========

A second clean clone, of 1a1dea6 (4aed9ab with this record's first
version), ran the same two commands: SIGNOFF PASS for both levels (29 and
32 checks), every project check passed, and ``make handoff`` passed with
the branch's 15 hand-off files equal to release 1.0's. All 19 files of
runs/release_1_1.sha256 matched, so the patched top, its GDS and its views
repeat byte for byte from a clean checkout. The continuous-integration
script (.ci/run, with an empty home folder) passed on 1a1dea6 as well.

9 Not run
=========

* The kit's extra DRC rules were left out at both levels, as at release 1.0
  (``[decks] extra_rules = false``).
* The patch holds every start cell, so its setup figure is that of the new
  cones placed into free rows; no resizing of start cells was tried.
