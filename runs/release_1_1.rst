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
patched top (sign-off run in the working tree at e63d78a's content, section
6) are compared in the following table. Only setup at the slow corner in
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
(constraints/dvc_top/interface.sdc). On release 1.1 the check passes with
412 endpoints, every one the D pin of a scan flip-flop held in shift. Its
self-test, a copy of the netlist with one endpoint flip-flop made a plain
one, fails as it should.

6 Sign-off and checks
=====================

In the working tree, with the branch of release 1.0 and the patched top,
``signoff run signoff/dvc_top.toml --record`` gave:

::

  PASS  equiv        6 of 6 items passed, 166 s
  PASS  frozen       7 of 7 items passed, 213 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail dvc_branch: build/signoff/dvc_branch/report.json says PASS, but changed since:
          rtl/top/dvc_align_control.sv
  SIGNOFF FAIL dvc_top (not signed off): 31 passed; failed: levels; not applicable: faults, record

Every other check passed, slack, DRC, LVS, IR and the bench among them. The
levels check failed because the branch's sign-off, whose bench runs through
the top RTL, predates the last change of the alignment controller. Every
project check passed on the patched layout in the same tree: scan shift
through 4 and 16 chains, reset simulation on RTL and netlist, read latency,
scan targets (20), flat timing (12), shift drop (4), BIST on the final
netlists (5), shift_mcp (3), the top's floorplan (13) and the strict antenna
check (31 rules).

``make -j3 signoff SIGNOFF_FLAGS=--release`` on a clean clone of e63d78a
ended the branch in SIGNOFF PASS (29 checks) with the new RTL, and passed
reset simulation, read latency, branch scan shift and the branch's floorplan
checks. It then stopped before the top's sign-off, because the top's power
sources were written into a layout folder that a clean build had not made
yet. f2a3b3d fixes the rule. ``make handoff`` after it built and checked
the branch views (LEF against GDS, SPEF, port arcs, mode SDCs, netlist
EQUIVALENT) and the top's LEF, SPEF and port arcs, and stopped at the top's
mode check, which needs the top's sign-off report.

7 Branch
========

check-branch-release passed in the working tree: the branch's DEF, netlist,
LEF, GDS and Liberty views equal release 1.0's by the SHA-256 sums of
runs/release_1_0.sha256. The branch's hand-off files are held to
runs/release_1_0_handoff_branch.sha256 by ``make handoff``, which did not
reach that step in the clean run.

8 Not run
=========

A clean-checkout ``make signoff`` and ``make handoff`` of f2a3b3d or later
has not run, so release 1.1 is not signed off. The top's sign-off with a
fresh branch report, the top's hand-off mode check and the branch hand-off
hash check are the steps left.
