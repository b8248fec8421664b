.. ===========================================================================
.. review2.rst: DR-17 to DR-22, their tests, fixes and sign-off
.. ===========================================================================

=============================================
Design review DR-17 to DR-22
=============================================

1 Tests on the frozen design
============================

Each finding of doc/design_review.rst from DR-17 on was first shown by a
directed test or check on the frozen design (commit 9ba67d8), with the new
stimulus where one was needed. The failures are listed in the following
table.

======  ===========================================  ================================================
Case    Test                                         Result on the frozen design
======  ===========================================  ================================================
DR-17   model test test_offset_decisions, 30 dB      error rate 1.0000, 0.5000, 0.0031, 0.4992 and
                                                     0.9937 at offsets -2 to +2 (limit 0.01)
DR-17   sign check of the bench, time-domain cases   10 of 12 runs failed, for example 1,534 soft
                                                     bits of a workload symbol against the limit
                                                     of 384
DR-18   run lock_loss with a tuner that stops        seven symbols never combined, 3 output symbols
                                                     against 10, 33 errors
DR-19   run frames_apart with a tuner a frame late   output stopped, 3 output symbols against 6
DR-20   assertion control_steady_while_clk_low       failed in runs disable and registers
DR-21   runs registers and core_reset, accesses      no response to the read or write under way at
        under way at a core reset                    each core reset (6 and 3 errors)
DR-22   checks/flat_timing, capture with the group   hold -0.920 ns (353 endpoints) with the branch
        ports 1 ns apart                             ports late, -0.627 ns with the top port late
======  ===========================================  ================================================

After the fixes all twelve bench runs pass, the model tests pass except the
listed DR-6 miss, and the six checks above pass. test_offset_decisions reads
0.0000, 0.0000, 0.0031, 0.0060 and 0.0063, and the worst symbol of any run
has 12 sign disagreements. Run lock_loss gives ``FIGURE align_wait 576``
against a time-out of 512 cycles and its bound of 640.

2 Layouts
=========

The derotation adds 1,175 cells to the branch (22,692 synthesized cells
against 21,517), and the floorplan widens the branch from 1,429.92 to
1,474.08 um to keep 53%. The top grows from 8,985 to 9,526 cells with the
time-out, the parity correction and the reset rework. Both levels were
built with ``make`` at four to six threads, each in about two minutes. The
runs are listed in the following table.

============  ==========  =======================================  ==========  =========  ============
Run           Commit      Change                                   Setup WNS   Hold WNS   Hold buffers
============  ==========  =======================================  ==========  =========  ============
branch_07     2429efc     derotation                               +0.982 ns   +0.064 ns  1.06%
top_11        4fb602b     reset rework, carrier ports of each      +0.195 ns   +0.085 ns  5.78%
                          branch on its own clock in every mode
top_12        c65cc71     time-out and parity correction,          +1.145 ns   +0.073 ns  0.78%
                          carrier ports on their branch's clock
                          in capture only
top_13        e2b6d49     carrier ports on the top group in        +1.164 ns   +0.085 ns  1.29%
                          every mode, register paths between
                          groups free of hold in capture
============  ==========  =======================================  ==========  =========  ============

Run top_11 needed 838 hold buffers. With the carrier ports on the branch
clocks in shift as well, their inputs counted from the clock edge without
its insertion delay, because the budget helper finds no register of a branch
clock in the top. At global route hold was -2.437 ns, the worst at
``u_branch3/car_null``, whose clock rises 12 ns into the shift cycle. A
second try (commit 129335b) counted the capture budget from the top group's
mean arrival, and the route stage stopped, because that figure needs a
single corner and the flow times two. Shift keeps the carrier ports on the
top group now. Run top_12 timed them in capture on their branch's clock with
a tester hold of 10 ns, which its sign-off rejected (``fail
input_delay/capture: ... [10, 16] ns against the mean clock arrival``, the
minimum must be at most 0). Run top_13 keeps them on the top group in every
mode, as the frozen design did, and leaves out only the hold checks between
registers of different groups. A first form of it (commit 56cfe96) also cut
the hold of the ``car<b>_ready`` outputs, which the branch groups launch
toward the top group's clock, and its sign-off failed on them (``fail
port_hold: 4 ports are timed against a clock for setup, with hold cut``).
The exceptions now end at the top group's registers.

3 Sign-off
==========

``signoff run signoff/dvc_branch.toml --record`` passed on the layout of
branch_07 at commit 1d70974 and again at commit 1418a28, after the read
latency assertion was added to the top's RTL, which the branch's bench runs
include. ``signoff run signoff/dvc_top.toml --record`` passed on the layout
of top_13 at commit e2b6d49. Lines of the two passing runs::

    PASS  slack        84 of 84 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1365 s
    SIGNOFF PASS dvc_branch: 28 passed; not applicable: frozen, rebuilt,
    levels, goals, faults, record

    PASS  slack        96 of 96 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 1155 s
    SIGNOFF PASS dvc_top: 31 passed; not applicable: frozen, faults, record

Their main figures are listed below.

============================  ====================  ====================
Figure                        dvc_branch            dvc_top
============================  ====================  ====================
Setup slack, slow, func       0.980 ns              1.403 ns
Setup slack, slow, shift      16.73 ns              5.593 ns
Hold slack, fast              0.085 ns              0.087 ns
Synthesized cells             22,692                9,522
Placed cells                  27,386                15,872 own
Die                           1,474.08 x 805.14 um  6,196.32 x 1,549.80 um
Power, workload               23.2 mW               105.7 mW in all
Static IR drop                0.064%                0.533%
Line and branch coverage      100%, 99.4%           99.4%, 95.8%
Mutants caught                27 of 30, 18 of 20    29 of 30, 17 of 20
DRC and LVS markers           0                     0
============================  ====================  ====================

Four top runs before it were stopped. The first failed ``rebuilt``, because
the committed power sources still held the taps of the narrower die. The
second (commit 30574c4) was stopped to add the read latency assertion. The
third (commit 4920752) failed ``sdc`` on the tester hold of top_12, and the
fourth (commit 56cfe96) failed ``constrained`` on the ready outputs
(section 2).

An earlier run of the same layout, from commit 4fb602b in a separate
worktree, failed gatesim in every run: the new register file assertion
compared the first rising edge of ``clk`` with a start state that the gate
simulation draws at random. The assertion now starts at the second edge.

``make checks`` and both floorplan checks passed on the layouts of
branch_07 and top_13.

==========================  ==================================================
Check                       Result
==========================  ==================================================
scan_shift                  branch 4 chains of 937, top 16 chains of 1,047
                            and 1,048
reset_sim                   13 passed on RTL and on the final netlists
scan_targets                19 passed, balance 0.10%, group skew at most
                            0.157 ns, edge spacing 3.069 ns (slow), hold
                            buffers 1.06% and 1.32%
flat_timing                 12 passed, func +0.982 / +0.022 ns, shift
                            +5.688 / +0.085 ns, capture +6.093 / +0.085 ns,
                            capture with either side 1 ns late +6.093 /
                            +0.097 ns
latency                     5 cycles
ir_shift                    branch 0.29% and 0.48%, top 0.23% and 0.34%
                            (VDD, VSS)
ir_shift --toggle 1.0       branch 0.57% and 0.96%, failed, top 0.39% and
                            0.58%
floorplan                   branch 12 and top 13 passed, 52.7% utilization,
                            channels 39.84 um
==========================  ==================================================

4 Clean checkout
================

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of commit f3d4e0d with an
empty build folder rebuilt both levels at the pinned four threads and ran
both sign-off configurations and every project check in 57 minutes. Both
final DEF files were byte for byte those of branch_07 and top_13, and the
recorded figures compared within their bounds::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS dvc_branch: 29 passed; not applicable: frozen, rebuilt,
    levels, goals, faults
    SIGNOFF PASS dvc_top: 32 passed; not applicable: frozen, faults
    scan_shift dvc_branch: 4 passed, 0 failed
    scan_shift dvc_top: 16 passed, 0 failed
    reset_sim rtl: 13 passed, 0 failed
    reset_sim netlist: 13 passed, 0 failed
    scan_targets: 19 passed, 0 failed
    flat_timing: 12 passed, 0 failed
    latency: 1 passed, 0 failed
    ir_shift: 4 passed, 0 failed

``.ci/run`` passed in 7.7 minutes from a clone of commit 3d880f5 with an
empty HOME.

