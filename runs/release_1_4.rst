.. ===========================================================================
.. release_1_4.rst: the 135 MHz grade on a fresh layout
.. ===========================================================================

=============================================
Release 1.4: the 135 MHz grade
=============================================

1 Change
========

Release 1.4 is a faster grade of the same function. Both levels are laid out
afresh from the RTL of release 1.3 for a core clock of 7.407 ns (135 MHz),
with the AXI clock at 14.814 ns, and the same final databases are signed off
at 115 MHz as well. The RTL, the register map, the ID (0x4456_4302), the
testbench, the SRAM model and the cases of tests/cases are those of release
1.3, byte for byte. The testbench and the SRAM model are held by the
specification's lock.

The period is set once, in constraints/grade.tcl, from which every mode's
SDC derives the clock, the AXI clock, the port budgets, the reset bound and
the maximum delay into the TCK synchronizers. Without PERIOD it gives
7.407 ns, which synthesis, layout and the hand-off views take. The second
sign-off configuration of each level (signoff/dvc_branch_115.toml and
signoff/dvc_top_115.toml) and ``make check-flat-timing-115`` set PERIOD to
8.695 ns. Both configurations include one common file per level, so they
judge the same files with the same bars apart from the clock. The 135 MHz
configurations tighten the specification's core clock (and at the top the
AXI clock) to the grade.

2 SRAM read budget
==================

The SRAM's clock to ``A_DOUT`` is 6.4 to 6.6 ns at the slow corner, 6.93 ns
with the 5% derate. The following table gives the budget of the read
register at both grades, before and after the SRAM clocks are advanced.

=================================================  ==========  ==========
Item (ns)                                          115 MHz     135 MHz
=================================================  ==========  ==========
Period                                             8.695       7.407
Clock to ``A_DOUT``, 6.6 ns with 5% derate         -6.93       -6.93
Setup uncertainty                                  -0.25       -0.25
Register setup, about                              -0.2        -0.2
Left for wire and skew, SRAM clocked with the      1.32        0.03
registers
SRAM clock advanced by 0.40 ns                     1.72        0.43
=================================================  ==========  ==========

At 7.407 ns no placement of the read register closes the path, so one of
two changes was needed. A read over two cycles would capture ``A_DOUT`` one
cycle later than the model's branch pipeline does, which is a change of
function outside this grade (the cycle at which a carrier takes its gain or
offset moves, GR-2). The SRAMs are therefore clocked early, which changes
no RTL. After the tree is built, each SRAM clock pin joins the tree net of
its own clock whose timed arrival at the pin comes nearest 0.40 ns before
the mean arrival at the registers (flow/dvc_branch/clock.tcl, setting
``sram_clock_advance``). The pins joined at 0.36 to 0.41 ns ahead in the
flow's estimate.

Sign-off's clock check holds the registers on port paths to within 0.5 ns
of their mean arrival at every corner (3% of the period or 500 ps, with
macros). It counts 1,671 registers of the branch and leaves the SRAMs out,
so the advance is bounded by the project: 0.40 ns keeps the SRAM inside
that bound as well, with 0.1 ns for the spread of the tree.

The advance costs the paths into the SRAM and helps its hold, as the
following table gives for the slow corner. The SRAM's setup on address,
data and controls is negative (-0.74 to -0.07 ns on ``A_ADDR``) and its hold
is up to 0.85 ns.

============================================  ==========  ==========
Path into the SRAM (ns)                       115 MHz     135 MHz
============================================  ==========  ==========
Register to pin, period less advance and      8.05        6.76
uncertainty
``rd_addr``, ``rd_req`` from the branch       3.70        3.05
port (50% of the period outside)
Hold margin gained at the slow corner         0.40        0.40
============================================  ==========  ==========

The branch's ``rd_`` input budgets stay at half the period outside, as the
top's read request crosses up to 2.8 mm in that half. At the fast corner the
advance shrinks with the tree's delay. The tightest hold into an SRAM was
``A_DIN`` of ``u_prev`` in flat timing at the fast corner (section 6).

The same paths carry the memory BIST, which reads the SRAMs on their BIST
ports at the core clock, and its clock pin ``A_BIST_CLK`` is advanced in the
same way. Sign-off times mbist as its own mode at both corners.

3 Release 1.3 timed at 7.407 ns
===============================

Release 1.3's final databases were timed by sign-off's timing group with
the constraints of the grade (``signoff run ... --only timing`` into a
folder of their own), and by the flat check (``checks/flat_timing``), with
no new layout. The following table gives the failing endpoints at the slow
corner, classed by cause. Func and mbist give the same paths.

========================  ==========  =========  ==================================  ===================
Class                     Level       Failing    Worst path and slack (ns)           Cause
========================  ==========  =========  ==================================  ===================
SRAM access               branch      128        ``u_prev`` ``A_DOUT[44]`` to        SRAM clock to
                                                 ``u_prev_control.read_word[44]``,   output, and the SRAM
                                                 -0.283                              clocked 0.18 ns after
                                                                                     the read register
Logic depth               branch      117        ``u_divider.pending_q[14]`` to      40 levels, quotient
                                                 ``u_noise.g_subband[11].``          fanned out to 16
                                                 ``error_value_q[20]``, -0.267       subbands
Logic depth and skew      branch,     12         ``u_sync.begin2_q`` to              6.95 ns of logic, and
                          flat                   ``u_sync.imag_acc_q[2][26]``,       the capture clock
                                                 -0.116 (branch), -0.620 (flat)      0.29 ns early in flat
Logic depth               top         1          ``u_align_control.``                64-bit sequence
                                                 ``slot_sequence_q[25]`` to          compare and count
                                                 ``skipped[31]``, -0.012
Branch view               top         4          ``u_branch0/clk`` minimum period,   the view's own worst
                                                 -0.620                              internal path
Port budget               top         0          ``soft_ready`` to                   read enable buffered
                                                 ``u_output_fifo.soft_data[17]``,    over the strip
                                                 +0.055
========================  ==========  =========  ==================================  ===================

The branch failed at 257 of 7,909 endpoints and the flat timing at 2,635
(-573.9 ns in all), the four branches' paths and the top's. Hold, shift and
capture passed everywhere. Each class was fixed where its cause lies:

- SRAM access: the SRAMs are clocked early (section 2), in the flow.
- Logic depth in the branch and at the top: synthesis at 7.407 ns, which
  restructures the divider, correlator and sequence paths. No RTL change
  was needed, so the pipeline, the cycle counts of the model and the locked
  bench stay as they are (GR-2), and the mutants stay those of release 1.3
  (GR-5).
- The branch view's minimum period follows the re-hardened branch.
- Port budget: the output FIFO's fence above the ``soft_*`` pins
  (section 4).

No class needed a change of the RTL, so none of the three attempts that a
miss of the grade would need was spent.

4 Fresh layout
==============

Both levels were laid out afresh from the synthesis at 7.407 ns. The
branch netlist has 23,270 cells (367,271 um2) against 22,756 (361,804 um2)
at 8.695 ns, and the top's 9,651 against 9,671. The branch floorplan would
have sized the core 9 sites and 2 rows larger, which would have widened the
top die, so the core is held at release 1.3's 2,446 sites and 267 rows
(GR-3) and utilization takes up the cells. The findings of release 1.3 for
the next layout were taken as follows.

================================  ===================================================
Finding of release 1.3            Taken in release 1.4
================================  ===================================================
Output FIFO 670 um from the       fence ``output_fifo`` in the middle of the strip,
``soft_*`` pins                   right above the pins (specification, section 6.7)
No free load on the clock         clusters of 7 at both levels, and
leaves                            ``checks/clock_leaves`` counts the loads
Spares out of reach of the north  islands placed for a reach of 500 um, kind by kind,
rows (1,930 um at the top)        on the north rows and along the strip (section 6.6)
Via stacks west of the TopMetal2  kept: the supply nets of both final DEF files equal
via column                        release 1.3's, byte for byte
Shift drop read from another      ``checks/ir_shift`` reads the final DEF, as sign-off
file than sign-off reads          does, and the difference is traced
                                  (runs/ir_shift_def.rst)
================================  ===================================================

Two faults of the flow were found on the way and fixed before the layouts
below. The timing-driven placement buffered the tie-high net of the
registers without reset into a tree of inverters. The flow times such a
tree as constant and never repaired it, while sign-off read 1.17 ns of slew
at 26 ``RESET_B`` pins of ``u_soft_control.read_word`` (limit 1 ns). The
ties are now split, one a load, before the timing-driven placement, which
adds about 2,200 tie cells to each branch. The first cover of the spare
islands was greedy alone and took 19 islands of each kind at the top, where
a sweep along the strips takes 14, so the cover keeps the smaller of the
two.

5 Layouts
=========

The layouts were judged at placement and global route, and by sign-off's
timing group between runs. The following table gives the runs that decided
something (runs/runs.csv). Each whole layout takes about 30 s for the
branch and 75 s for the top with eight threads.

====================  ==========================================  ================================
Run                   Change                                      Result
====================  ==========================================  ================================
branch_12_grade       synthesis at 7.407 ns, SRAM clocks          +0.362 / +0.054 ns; outline
                      advanced 0.40 ns, clusters of 7             grown 9 sites and 2 rows
branch_13_outline     outline held, islands for reach             26 RESET_B slews over 1 ns
branch_14_ties        ties split before timing-driven placement   electrical passes, +0.361 /
                                                                  +0.053 ns
branch_15_cover       ten islands at control units, cover of      +0.357 / +0.047 ns, final
                      two methods
top_47_fifo_overlap   FIFO fence (first as an overlapping         detailed placement failed
                      fence)                                      (DPL-0036)
top_48_fifo_fence     FIFO fence flanked by the centre fence,     +0.432 / +0.111 ns
                      north-row islands
top_49_cover          final branch views, cover of two methods    +0.385 / +0.108 ns, final
====================  ==========================================  ================================

The slacks are sign-off's setup at the slow corner and hold at the fast
corner at 135 MHz, from ``--only timing`` runs. Global route of the final
branch left 5 gcell edges one track over the adjusted capacity at the
first route and 3 after repair, beside the west SRAM's pin channel, and the
top 0 and 1. Detailed routing ended with no violation at both levels. The
final layouts were not routed again to clear those edges.

The worst paths of the final layouts at 135 MHz, slow corner, are listed
in the following table. Func and mbist give the same paths.

=========  ==========================================  =======  ==========================================
Level      Path                                        Slack    Cause
=========  ==========================================  =======  ==========================================
branch     ``u_soft`` ``A_DOUT[1]`` to                 +0.357   SRAM clock to output, with the 0.40 ns
           ``u_soft_control.read_word[1]``                      advance
top        ``soft_ready`` to                           +0.385   port budget of 2.963 ns, a hold delay cell
           ``u_output_fifo.soft_data[47]``                      at the input (0.42 ns) and the pop select
                                                                fanned out through 13 buffers (1.6 ns)
flat       ``u_branch3/u_divider.pending_q[5]`` to     +0.135   logic depth, and the capture clock 0.26 ns
           ``u_noise.g_subband[1].``                            before the launch clock behind a gate
           ``magnitude_value_q[15]``
=========  ==========================================  =======  ==========================================

At 115 MHz the branch's worst path is the read request ``rd_req`` into the
advanced SRAM's ``A_ADDR[4]`` (+1.348 ns) and the top's is the same
``soft_ready`` path (+1.158 ns).

The branch was also laid out with clusters of eight and every other setting
the same (run branch_16_cluster8, flow figures), to measure what the free
leaf loads cost: 5.49 mW of clock power at 135 MHz against 5.60 mW with
clusters of seven, both by sign-off's power check.

6 Sign-off
==========

Each level was signed off at both grades on the final layouts of section 5
(runs signoff_branch_8 and signoff_top_10, and their 115 MHz runs), in the
working tree at commits ee84e18 to 6430cef, whose flow and layouts are the
same. The following table gives the runs and their verdicts.

==================================  ======================================================
Run                                 Verdict
==================================  ======================================================
branch, 135 MHz, ``--record``       all 27 checks that ran passed, power and IR failed on
                                    the workload's period (section 7); the kit's extra
                                    DRC rules passed in 1,016 s; figures recorded
branch, 135 MHz, power and IR       both passed, 27.65 mW recorded
alone, ``--record``
branch, 135 MHz, ``--release``      SIGNOFF PASS, 30 checks
top, 135 MHz, ``--record``          SIGNOFF PASS, 31 checks, with the kit's extra DRC
                                    rules (862 rules, 1,582 s); figures recorded
branch, 115 MHz, ``--record``,      28 checks passed; figures recorded
all but drc
branch, 115 MHz, ``--release``      SIGNOFF PASS, 30 checks
top, 115 MHz, ``--record``, all     30 checks passed, levels reading the branch's 115
but drc                             MHz run; figures recorded
==================================  ======================================================

A release run may not write the record, so each configuration's figures
were recorded in a run of its own first. The 115 MHz runs judge the same
GDS as the 135 MHz ones, so their record runs left out the DRC that the 135
MHz runs had passed with the extra rules, and their release runs ran the
deck without them, as a release run of more than 10,000 cells does.

7 Faults found by sign-off
==========================

The first whole run of the branch at 135 MHz failed power and IR:

.. code-block:: text

   ERROR ir           0 of 1 items passed, 479 s
           error run: the workload's power is not known (period/clk: the
           workload test=workload runs clk at 8.696 ns, and the mode func
           signs it off at 7.407 ns; pass the bench that period in
           power.workload)

The locked testbench runs ``clk`` at 8.695 ns unless ``+period_ns`` is
given, so the 135 MHz configurations pass ``+period_ns=7.407`` in the power
workload, and the 115 MHz ones keep the bench's own period. Each top
configuration also names the branch's run of its own grade, so that the top
at 115 MHz counts each branch with its 115 MHz power.

Before that, sign-off's timing group had failed the electrical check of a
branch layout at 26 ``RESET_B`` pins (section 4), which the flow's own
repair could not see.

The first clean checkout (commit 6430cef) then failed the top at 135 MHz
on its record alone:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 109.47, recorded as 125.85 (within 2.52)

Without a report named under its ``[[macro]]``, sign-off took the newest run
of the branch's design, which in that checkout was the branch at 115 MHz,
and counted each branch with 23.55 mW. The 135 MHz configuration now names
``build/signoff/dvc_branch/report.json``, and the top's power run on the
working tree read 125.85 mW again. Every other check of that checkout,
both branch runs and the top at 115 MHz passed, and the layouts and
netlists came out equal to runs/release_1_4.sha256.

8 Clean checkout
================

A clean checkout of commit e586cd7 ran ``make -j3 signoff SIGNOFF_JOBS=8
THREADS=8 SIGNOFF_FLAGS=--release``, then ``make handoff``, the spare and
clock-leaf self-tests and the hashes of runs/release_1_4.sha256. The results
are given in the following table.

=============================  ==========================================  ==========
Step                           Result                                      Time
=============================  ==========================================  ==========
Sign-off, branch, 135 MHz      SIGNOFF PASS, 29 checks, lock N/A           18 min,
Sign-off, branch, 115 MHz      SIGNOFF PASS, 29 checks                     with the
Sign-off, top, 135 MHz         SIGNOFF PASS, 31 checks                     checks
Sign-off, top, 115 MHz         SIGNOFF PASS, 31 checks
Project checks                 every check passed, flat timing at both
                               grades among them
Hand-off                       both levels built and checked, port arcs    15 min
                               within 1.4 ps and 10.7 ps, EQUIVALENT
Self-tests                     spares and clock leaves rejected their      13 s
                               bad copies at both levels
Hashes                         41 of 41 files equal                        1 s
=============================  ==========================================  ==========

The figures of the four runs equal those recorded in runs/signoff.csv from
the working tree, and the layouts were built with the same eight threads.
The lock check is N/A in a clone with no locked files beside it. It passes
in the working tree. ``.ci/run`` passed with an empty HOME on commit
e586cd7 in 9 min 2 s. An earlier clean checkout of a476c9e, before the hand-off
named the grade in ``L_grade.txt``, gave the same verdicts and 39 equal
files.

9 Not run
=========

The kit's density rules were not run. No scan patterns were generated. The
top at 115 MHz was not given the extra DRC rules in a run of its own,
because its GDS is the one that passed them at 135 MHz. Sign-off's own drop
was not compared with the network of ``checks/ir_shift`` on these layouts.
The global-route edges of section 5 were not routed again.
