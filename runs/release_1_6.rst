.. ===========================================================================
.. release_1_6.rst: functional fixes on a new layout of both levels
.. ===========================================================================

=============================================
Release 1.6: functional fixes
=============================================

1 Change
========

Release 1.6 mends four faults found in release 1.5 (commit f373548) and lays
out both levels afresh from the mended RTL. The same final databases are
signed off at 135 MHz and at 115 MHz. The revision field of ID steps to 0x04
(0x4456_4304). Each fault has runs of its own in tests/cases and the
testbench, and every earlier run is kept as it was, except clear_overtaken,
whose expected outputs held the loss that fault 3 removes. Interface
specification 2.4 now bounds the age of MBIST_STATUS.

=====  ==================================================  ==============================================  ===============================
Fault  Failing case on release 1.5                         Mend                                            Runs
=====  ==================================================  ==============================================  ===============================
1      Tags tell frames apart by one parity bit, so a      Tags carry a 5-bit frame number and an old      empty_frame, hold_frame,
       frame without a combined symbol loses the next      bit, and a joiner's reference must have         join_stopped_two, hold_wrap,
       frame's symbols, and a joiner referred to a         started a null symbol since the joiner's last   empty_wrap
       stopped member mixes two frames                     data symbol
2      A forwarded ``u_prev`` word is used without its     The forwarded entry keeps its tag, compared as  forward_tag
       tag                                                 for a word read from the SRAM
3      The clear after a core reset drops the writes of    The carrier port holds a carrier that can       clear_reset_ahead,
       a symbol that runs ahead of it                      reach a word not yet cleared, and every later   clear_power_up_ahead,
                                                           one until both clears have finished             clear_overtaken
4      A BIST request taken with ``tck`` stopped runs      The BIST controller keeps its record of the     jtag_core_reset,
       again after a later core reset                      taken request through a core reset alone        jtag_core_reset_sweep,
                                                                                                           jtag_core_reset_orders
=====  ==================================================  ==============================================  ===============================

Run clear_overtaken expected the writes of its phase reference symbol ahead
of the clear to read as zero in the next symbol. It is regenerated from the
model with its stimulus unchanged and now expects them kept.

2 Runs on release 1.5
=====================

``make test-faults-1.5`` runs the 12 runs of the faults on the RTL of
release 1.5, with its ID set to 0x4456_4304 so that only the function
differs, and fails if any of them passes there. Every one fails, with these
first errors:

.. code-block:: text

   FAIL  jtag_core_reset 138857.7 ns: ERROR symbol 3: IRQ_STATUS 0x100, expected 0x000
   FAIL  jtag_core_reset_sweep 495724.2 ns: ERROR rst_n 9 clk cycles after Update-DR, tck stopped: BIS...
   FAIL  jtag_core_reset_sweep,tck_run,tck_mhz=1 718350.5 ns: ERROR rst_n 9 clk cycles after Update-DR...
   FAIL  jtag_core_reset_orders 140901.3 ns: ERROR second core reset after a request in core reset: BI...
   FAIL  forward_tag 118926.5 ns: ERROR symbol 10 (index 2) beat 77: soft_data 00e4fd000000, model 000...
   FAIL  clear_reset_ahead 234852.9 ns: ERROR symbol 17 (index 2) beat 66: soft_data 777775777997, mod...
   FAIL  clear_power_up_ahead,sram_fill=17 133466.2 ns: ERROR symbol 9 (index 2) beat 66: soft_data 99...
   FAIL  empty_frame 344405.1 ns: ERROR symbol 25: IRQ_STATUS 0x0ff, expected 0x00f
   FAIL  hold_frame 526325.4 ns: ERROR symbol 32 (index 2) was never combined
   FAIL  join_stopped_two 350283.6 ns: ERROR symbol 15 (index 3) beat 0: soft_data e5b2cc1b05d4, model...
   FAIL  hold_wrap 2114571.5 ns: ERROR symbol 149 (index 2) was never combined
   FAIL  empty_wrap 2014698.0 ns: ERROR symbol 149: IRQ_STATUS 0x0ff, expected 0x00f

The regenerated clear_overtaken fails on release 1.5 too (17 errors). Case C
of fault 1 enabled a third branch by a write to ENABLE; the model does not
follow a branch that is enabled again, so join_stopped_two reaches the same
record instead by replacing branch 2's phase references of the first three
frames, so that it first locks in frame B. hold_wrap and empty_wrap also
fail on the first mend of fault 1, in which 5-bit frame numbers alone
aliased after 30 frames (10 output symbols where 16 are expected).

On the mended RTL all 66 runs of ``make test-bench`` pass, the model's 18
tests pass, and the listed misses timeout_sole and lag_fastest still fail
(``make test-misses``). ``make test-faults-1.4`` still fails all 19 runs of
release 1.5's faults on the RTL of release 1.4.

3 Mends
=======

Fault 1. A tag of the alignment controller now holds the symbol index, a
5-bit frame number and an old bit. The controller counts each branch's
frame number from its reports and from the null symbols on ``stat_symbol``,
and a joiner takes a frame where it took a parity. Frame numbers alone were
tried first and lost symbols after 30 frames without a combined symbol
(runs hold_wrap and empty_wrap), so a tag that falls 16 frames behind its
branch is marked old and ranks before every young tag, and the last combined
tag L is forgotten once it is old and no slot is stale against it. A member
counts for a joiner's record only once it has started a null symbol since
the joiner's last data symbol, so a member whose tuner stopped in an earlier
frame is passed by. Two old tags that lie 16 or more frames apart still
alias. That needs a branch that keeps one slot through a hold of
``soft_ready`` longer than 32 frames and loses lock and rejoins, or a tuner
that stops and resumes, within it (design review, section 2). The
controller grows by 120 flip-flops, from 417 to 537 (generic synthesis of the
module).

Fault 2. The forwarded queue entry keeps bits 63:60, and ``match`` compares
them with the expected tag as for a word read from the SRAM, after the read
data register as before.

Fault 3. A written bit for each word of both SRAMs would cost 1,024 scan
flip-flops, about 65,000 um2 with their decode, against a branch at 55.1% of
a band that ends at 56% and a top die 0.3% under its limit, and the SRAM
words hold no spare bit. The writes are therefore kept behind the clears.
The input stage holds a carrier whose highest possible position
(``car_index`` + 768 + R) lies at or beyond a word that either clear has
not passed, and from then on every carrier until both clears have finished,
with a one-carrier skid register behind the port so that ``car_ready``
stays a register. The drop of writes and the zero read of words not yet
cleared in ``u_prev`` can no longer occur and are removed. ``u_soft`` keeps
its zero read, since the top reads every word of a slot. The top now reads
a branch's ``u_soft`` only for the symbols that it holds, so the reads for
other branches no longer hold the clear back, and a held branch reports no
new symbol. The hold is therefore bounded: 512 idle cycles of each clear,
at most the two reported slots read, 512 cycles, and the drain of the
carriers already past the port, 1,088 cycles in all, which the testbench
checks after every release. The longest holds of the bench are 454 cycles
(clear_overtaken), 510 (clear_reset_ahead) and 459 (clear_power_up_ahead),
and no other run is held. The branch gains 37 flip-flops, and the port
takes a carrier at the fourth edge after the release as before.

Fault 4. The BIST controller keeps a taken flag, which drives the
acknowledge, and the synchronizer of the TAP's request in the reset that
clears the TAP's request, both ``trst_n`` and the core reset asserted,
brought into ``clk`` through a two-stage reset synchronizer. A flag reset by
the core reset holds off the take until four cycles after the release, so a
request made during a core reset runs after it. The first top layout timed
``trst_n`` into the new synchronizer as recovery against ``clk`` from the
port's 18 ns ``tck`` budget and missed by 16.3 ns. The release has no
relation to ``clk`` and is synchronized there, so it is bounded as an
asynchronous reset after that budget, with no removal check
(constraints/dvc_top/interface.sdc), and listed as a reset crossing.

MBIST_STATUS. From a change of the BIST controller's state to the first
Capture-DR that shows it, the handshake takes at most 7 ``tck`` plus 6
``clk`` cycles: a state change at the edge that loads the copy waits for the
running handshake (request into ``tck`` 2, acknowledge into ``clk`` 2 plus
1, the return to zero 2 ``tck`` and 2 plus 1 ``clk``), and the next request
then reaches the TAP in 2 ``tck`` cycles and loads the copy at the third.
Probe simulations of the TAP and the BIST controller, not kept, reached the
bound exactly at tck / clk of 51 / 17, 50 / 50 and 999 / 333 ns and stayed
below it at 7.407 ns with ``tck`` at 50, 237 and 1,000 ns. They also showed
that a core reset shorter than two ``tck`` cycles can change the copy while
the TAP still loads it, which interface 2.4 and the design review now state.

Mutants. The branch's draw left four survivors. Runs skid_start and
gain_skip catch two of them (``u_input.skid_start_q`` stuck at 0, and one
step of the divider's rotation search), each shown failing with the mutant
applied by hand. ``u_noise.data2_q`` stuck at 1 adds the magnitude of a
cycle without a carrier, which is zero because the previous carrier of such
a cycle is zero, and ``u_input.enable_q`` without its reset differs only
before the first carrier can move. Both are equivalent and no run was
forced. Run idle_inside puts idle cycles between the carriers of a symbol,
which no run did before.

4 Layout
========

Both levels were laid out from the RTL of release 1.6 with the outlines,
pin edges, taps and dies of release 1.5. The flow's own figures of each
layout are listed below (runs/runs.csv). Sign-off's figures follow in
section 5.

====================  ==========================================  ==================================
Run                   Change                                      Result (flow, slow and fast)
====================  ==========================================  ==================================
branch_19_rtl         release 1.6 RTL, 24,395 cells               +0.229 / +0.047 ns, 55.55%; spares
                                                                  300 of 30,102 placed, 0.997%
branch_20_spare       a 26th spare island, for the input stage    +0.338 / +0.070 ns, 55.84%; spares
                                                                  312 of 30,239, 1.03%
top_55_rtl            TAP and BIST request RTL, before the old    -16.31 ns: ``trst_n`` into the new
                      bit of the tags                             reset synchronizer, timed as
                                                                  recovery against ``clk``
top_56_trst           the release bounded as an asynchronous      +0.209 / +0.109 ns
                      reset after the port's budget
top_57_rtl            release 1.6 RTL, 10,677 cells               +0.017 / +0.109 ns; flat timing
                                                                  -0.008 ns, soft_ready into the
                                                                  output FIFO
top_58_ports          inputs of clk repaired against a start      +0.479 / +0.108 ns; flat +0.097 ns
                      0.3 ns later
top_59_spare          on the branch of branch_20_spare            +0.103 / +0.110 ns; flat +0.270 /
                                                                  +0.046 ns
====================  ==========================================  ==================================

The first top layout with the request record of fault 4 timed ``trst_n``
into the record's reset synchronizer from the port's input delay of 18 ns
against ``tck`` as a recovery check against ``clk``, and missed by 16.31
ns. That release has no relation to ``clk`` and is synchronized there, so
it is bounded as an asynchronous reset of one core period after the port's
budget, with no removal check, and sign-off's crossings check lists it as a
reset crossing in func and mbist and as other in the test modes, where the
synchronizer is bypassed. A bound of one period from the port missed by
11.42 ns, since it counts from the port's input delay, and a false path in
its place failed sign-off's constrained check, which wants every crossing
bounded.

Flat timing of top_57_rtl read -0.008 ns at 135 MHz in func and mbist,
soft_ready through the pop enable of the output FIFO into its data
registers, where the top's own timing read +0.25 ns:

.. code-block:: text

   func          slow       -0.008    -0.008        1     0.219     0.000        0  FAIL
   mbist         slow       -0.008    -0.008        1     0.219     0.000        0  FAIL

Flat timing counts the top's ports from the mean clock arrival over the
registers of both levels, 3.045 ns on this path against the top's own
2.800 ns, because the branches' trees reach their registers later. The flow
now repairs the inputs of ``clk`` against a start 0.3 ns later
(constraints/dvc_top/flow.sdc); the sign-off constraints are unchanged.

The final branch then placed 300 spares among 30,102 cells, 0.997%, under
the floor of 1% (checks/spares). A 26th island of twelve, for the input
stage that the hold for the clear grew, gives 312 of 30,239 (1.03%) at
55.84% utilization, inside its band of 53% +/- 3%, and the top was laid out
again on that branch.

Global route of the final layouts left 2 gcell edges one track over the
adjusted capacity in the branch, and at the top 5 edges at the first route
and 12 after repair, each one track over and each with free tracks. Detailed routing of
both levels ended with no violation, and sign-off's routing check found
none.

5 Sign-off
==========

The sign-off command ran on the final databases of branch_20_spare and
top_59_spare. The figures were first written with ``--record`` in runs of
every check but drc (the branch's on the layout before its spare island,
within 2% of the final one, which its release runs confirmed), and then each
configuration ran whole with the release bars:

==================================  ======================================================
Run                                 Verdict
==================================  ======================================================
dvc_branch, 135 MHz, ``--release``  SIGNOFF PASS, 30 checks; frozen, rebuilt, levels and
                                    faults not applicable
dvc_branch_115, ``--release``       SIGNOFF PASS, 30 checks
dvc_top, 135 MHz, ``--release``     SIGNOFF PASS, 32 checks; frozen and faults not
                                    applicable
dvc_top_115, ``--release``          SIGNOFF PASS, 32 checks
dvc_branch, ``--only drc``          drc with the kit's extra rules passed (1,617 s)
dvc_top, ``--only drc``             drc with the kit's extra rules passed (3,112 s)
dvc_branch, ``--only mutants``      29 of 30 and 19 of 20 with every run
==================================  ======================================================

A release run of more than 10,000 cells leaves the kit's extra rules out,
so they were judged by a run of each level's drc check alone on the same
final GDS. The main figures follow (runs/runs.csv, rows signoff_branch_10,
signoff_top_12 and their 115 MHz runs):

==============================  ================  ================  ================  ================
Figure                          branch, 135 MHz   branch, 115 MHz   top, 135 MHz      top, 115 MHz
==============================  ================  ================  ================  ================
Setup, slow, func               +0.357 ns         +1.375 ns         +0.474 ns         +1.551 ns
Hold, fast                      +0.066 ns         +0.066 ns         +0.110 ns         +0.110 ns
Setup, shift                    +17.03 ns         +17.03 ns         +0.837 ns         +0.837 ns
Power, workload                 28.7 mW           24.5 mW           131.1 mW          111.7 mW
Clock power                     5.66 mW           4.82 mW           5.16 mW           4.40 mW
IR drop, function               0.062%            0.052%            0.381%            0.325%
Mutants, design's own bench     26/30, 17/20      26/30, 17/20      28/30, 18/20      28/30, 18/20
Coverage, lines and branches    100%, 97.0%       100%, 97.0%       99.5%, 96.8%      99.5%, 96.8%
==============================  ================  ================  ================  ================

With every run, the top's mutants read 29 of 30 and 20 of 20, and the
branch's 29 of 30 and 19 of 20 (``--only mutants`` on the final branch). The
branch's survivors are ``u_input.enable_q`` without its reset and
``u_noise.data2_q`` stuck at 1, equivalent by the argument of section 3. The
top's survivor is bit 0 of the index of one step of the ``u_prev`` write
queue's lookup stuck at 1, in a step beyond the newest entry, which the
word rule leaves unreached (design review, section 2). Run forward_alone
catches that mutant in the step of the newest entry, and hold_wrap_even the
class of T kept through the scan. By the design's own twelve runs, which
bind at a release, the branch's draw also leaves the BIST write enable,
``u_demod.side7_q`` without reset, the skid register's start flag and its
enable, and one step of the divider's search, which runs of the extra bench
catch.

The first top layouts' sign-off runs were stopped or repeated as the
layouts changed (section 4): a record run on top_56_trst failed rtl and
rebuilt, because it ran on a netlist synthesized before the old bit of the
tags and without the power sources file built, and the release runs of
top_58_ports were stopped for the spare island of the branch.

The project's checks (``make checks`` and the floorplan checks) passed on
the final layouts: flat timing at both grades in every mode (+0.270 / +0.046
ns at 135 MHz, +1.524 / +0.046 ns at 115 MHz in func, +0.756 ns in shift,
+5.396 ns in capture with ports 1 ns off), scan shift through all chains
(979 to 980 in the branch, 1,098 to 1,100 at the top), reset simulation,
scan targets (hold buffers 0.43% and 1.59%, group skew 0.260 and 0.287 ns,
edge spacing 3.131 ns), read latency, shift IR (0.12% and 0.40%), strict
antennas, BIST on the final netlists, the shift multicycle, spares (312 at
1.03% and 408 at 2.43%, reach 478 and 481 um), clock leaves (1,112 and 482,
every one with a free load) and utilization (55.8%).

``make handoff`` built the views of both levels and checked them. The
branch's port arcs agree with its layout within 2.1 ps, every mode's
figures match sign-off's, and both hand-off netlists are EQUIVALENT to
their synthesized netlists. At the top, 1,247 of 1,248 port figures agree
within 11.1 ps, but the timing views keep a hold arc of ``trst_n`` against
``clk`` (1.124 ns at the slow corner) that the layout's timing excepts, so
checks/handoff port_timing fails on it at all three corners:

.. code-block:: text

   input   trst_n                hold    rise  clk     rise      1.1238        --       --  not found by timing
   port_timing dvc_top: 0 passed, 3 failed

The layout tool's model writer keeps the arc although the constraints make
that path a false hold path to the pins of the BIST request record's reset
synchronizer, as they do for ``rst_n`` into its own synchronizer, whose arc
the writer drops. The same exception stated against the clock in the views'
constraints was tried and left the arc in place, so it was not kept. The
arc is pessimistic, since the release of ``trst_n`` has no removal relation
to ``clk``, and it stays open (README, section 2). runs/release_1_6.sha256
holds the sha256sum of the same 41 files as runs/release_1_5.sha256, from
this working tree, and ``make release-1.5`` rebuilt the layouts and netlists
of release 1.5 and matched its hashes.

6 Not run
=========

- The kit's density rules were not run, as in earlier releases.
- No run covers a branch that is enabled again, since the model does not
  follow such a branch's status, nor two old tags 16 or more frames apart.
- The full-toggle shift IR of release 1.4 was not run again.
- The probe benches of the MBIST_STATUS bound and the scratch copies of the
  mutants are not kept.
- Run jtag_status_skew runs on the RTL only, as before.
