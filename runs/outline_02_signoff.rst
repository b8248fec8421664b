.. ===========================================================================
.. outline_02_signoff.rst: sign-off at the outline of RTL freeze
.. ===========================================================================

=================================================
Runs branch_10 and top_16: sign-off at the outline
=================================================

1 Runs
======

The branch RTL took the noise floor of the soft-bit gain (DR-6), which grew
it from 22,692 to 22,758 synthesized cells. Its shape follows from its area,
so run branch_10 came out 1,177.44 x 1,013.04 um and run top_16 5,060.16 x
1,266.30 um. The top's dont-use list now holds the decap cells, which the
router had put beside its antenna diodes, and timing did not move.

``signoff run signoff/dvc_branch.toml --record`` on branch_10 and
``signoff run signoff/dvc_top.toml --record`` on top_16 (commit 5c135a9 with
the top's dont-use change of the next commit) gave the last lines below.

::

  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS dvc_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS dvc_top: 31 passed; not applicable: frozen, faults, record

2 Figures
=========

The table compares the last signed-off layouts (branch_07 and top_13) with
these. Every figure is sign-off's, except the shift IR of checks/ir_shift
and the flat timing of checks/flat_timing. The shift IR of branch_07 was
computed with the branch fed at the midpoints of its pins, and these with
the crossings of the top's straps.

==============================  ====================  ====================
Figure                          branch_07 / top_13    branch_10 / top_16
==============================  ====================  ====================
Branch die (um2)                1,186,840             1,192,789
Top die (um2), limit 6,500,000  9,603,057             6,407,681
Branch setup / hold (ns)        +0.980 / +0.085       +0.955 / +0.082
Top setup / hold (ns)           +1.403 / +0.087       +0.469 / +0.104
Flat func setup / hold (ns)     +0.982 / +0.022       +0.548 / +0.083
IR, function, branch / top      0.064% / 0.533%       0.059% / 0.384%
IR, shift, branch / top         0.48% / 0.34%         0.31% / 0.38%
Power, workload                 105.7 mW              106.0 mW
Wire length, branch / top (m)   1.097 / 2.339         1.140 / 1.958
Cell area, branch / top (um2)   456,997 / 240,905     462,641 / 230,171
Mutants, branch (all, control)  27/30, 18/20          28/30, 18/20
Mutants, top (all, control)     29/30, 17/20          30/30, 18/20
==============================  ====================  ====================

The top's setup now binds on the core reset into ``u_branch3``
(``u_core_reset_sync.stage2_q`` to ``u_branch3/rst_n``, +0.469 ns), which
runs from the west column to the far branch. Its worst functional drop,
0.38% on VDD, lies in ``u_branch3`` at (4,446, 731) um, about 600 um from
the nearest tap. The mutant figures count the bench runs of
``[[extra_bench]]``. By the design's own twelve runs, which bind at a
release, both levels catch 90% of the control mutants.

Every project check passed on these layouts: floorplan (branch utilization
52.9%), scan shift through 4 and 16 chains, reset simulation on RTL and
netlist, read latency, scan targets (chains 1,056 to 1,058, edge spacing
3.24 ns, group skew at most 0.24 ns), flat timing in every mode at both
corners, shift IR, and the strict antenna check (31 rules, no gate flagged,
25 minutes). With every flip-flop toggling in every shift cycle the branch
reads 0.62% on VDD, above its 0.5% share, as before.
