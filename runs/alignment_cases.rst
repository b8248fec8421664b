.. ===========================================================================
.. alignment_cases.rst: join runs of the parity correction
.. ===========================================================================

===========================================
Alignment: joins into the waiting set
===========================================

1 Cause
=======

The design review listed three limits of the parity correction of DR-19
that no run showed: a joiner that leads the reference member by two
symbols or more, a reference member that has already started the next
frame, and two branches that join an empty set in one cycle with opposite
parities. Ten bench runs now cover them and the joins that a new rule could
break. They were run on the RTL of release 1.0 (commit 9b69efd) before any
change to ``dvc_align_control``, so two of them fail at this commit.

The model needed three additions to follow these runs. It times every
stream (start delay, 1,541 transfers and 8 idle cycles a symbol, a resumed
tuner one cycle after the lowest-numbered branch still receiving) and
places each report 18 cycles after the transfer at position 1,535. It
keeps the last combined tag, so a copy that is not newer is released
unread, and a member that joined after the others' copies were combined
loses its own. It notes each join that the join rule tags with another
frame parity than the reference's copies carry. A stream that starts
whole symbols late is given to the testbench as a lag, and the bench
checks that branch that many symbols behind. With the masks known, the
bench takes the expected mask and the symbols that must leave from the
model's output list.

2 Runs
======

Each run is selected by ``+test=NAME`` alone and stands in ``BENCH_RUNS``
and under ``[[extra_bench]]``. The following table gives the join that
each run makes and its result on the release RTL.

====================  ==========================================================  ============
Run                   Join                                                        Release 1.0
====================  ==========================================================  ============
join_same_cycle       Limit (c). Branches 2 and 3 join the empty set in one       fail
                      cycle, own parities opposite (branch 3 missed frame 0)
join_next_frame       Limit (b). Frame 2 ends with symbol 2. Branch 2 joins       fail
                      300 cycles after branch 0, which has started frame 3
join_lead             Limit (a) at the largest lead the interface allows: branch  pass
                      2 leads the reference by 1,400 cycles
join_lag0             Branch 2 reports symbol 2 in the reference's cycle           pass
join_lag1             Branch 2 lags by a symbol less 200 cycles (1,349)            pass
join_lag2             Branch 2 lags by two symbols less 200 cycles (2,898),        pass
                      beyond the interface rule
join_frame_end        Branch 2 leads by 600 cycles, the reference's last report   pass
                      being symbol 5 of the frame before
join_at_null          Branch 2 reports the one data symbol of its frame during    pass
                      the next null symbol, 300 cycles ahead of the reference
join_timeout          Branch 2 joins while the set waits for branch 0, the        pass
                      reference, whose tuner stopped; branch 0 then times out
join_after_reset      Core reset in symbol 3 of frame 2; the first reports after  pass
                      it are symbol 2 of frame 4, with which all four join the
                      empty set in one cycle
====================  ==========================================================  ============

All ten give the same result in Verilator (the sign-off build of the bench,
run with each plusarg) as in the simulator. The design's twelve runs and the
six earlier extra runs still pass.

3 Failures on the release RTL
=============================

In join_same_cycle branches 2 and 3 join at symbol 10 (frame 2, symbol 2)
in one cycle. Each keeps its correction of 0, so their copies carry tags 75
apart, and neither is older than the other. The controller waits on the
copy of branch 2 and times branch 3 out, and symbol 11 leaves from one
branch only (cycle 21,291):

.. code-block:: text

   182624.7 ns: ERROR symbol 13: BRANCH2_STATUS 0x0122, expected 0x0121
   185129.1 ns: ERROR symbol 11 (index 3) beat 0: soft_data 434d2334444c, model 777967777769 (mask 1100, shift 2)
   189564.1 ns: ERROR output 1 combined mask 0000, expected 1100
   run join_same_cycle: 4 output symbols, dropped 0 0 0 0, skipped 0 0 2 1

In join_next_frame branch 2 reports symbol 2 of frame 2 (symbol 10) 300
cycles after branch 0, which started the null symbol of frame 3 nine cycles
after its own report. Branch 2 takes the parity of frame 3, its copies of
frame 3 look newer than the last combined tag while the others' do not, and
the controller waits on them and times branch 2 out (cycle 19,753):

.. code-block:: text

   171754.7 ns: ERROR symbol 12: BRANCH2_STATUS 0x0112, expected 0x0111
   185233.5 ns: ERROR symbol 13: BRANCH2_STATUS 0x0212, expected 0x0211
   run join_next_frame: 3 output symbols, dropped 0 0 0 0, skipped 2 2 3 3

4 Limit (a) cannot occur
========================

The specification (section 3.1) lets the streams of the tuners start at
most one symbol transfer apart, 1,600 cycles or less. A joiner reports
symbol 2 three symbol periods and 9 cycles after the start of its null
symbol, and the controller inverts its record of a branch's frame parity 4
cycles after that branch starts a null symbol. The rule therefore goes
wrong only if the reference starts that null symbol more than three symbol
periods and 5 cycles after the joiner, 4,652 cycles at the fastest delivery
of the FFT and far more in operation. The streams cannot be that far apart,
and join_lead passes at 1,400 cycles. The one way to that offset is a
reference whose tuner has stopped without being timed out, which section 2
of the design review lists on its own.

5 Other findings
================

A frame that ends with symbol 2 puts symbol 2 of the next frame exactly 75
frame sequences after it, which is neither older nor newer, so the whole
next frame is released unread. join_next_frame and join_at_null show it
with correct parities, and the model now predicts it. Limit (b) needs such
a frame at any stream offset, or a frame of two data symbols and a joiner
that lags by 1,544 cycles or more, within 60 cycles of the largest offset.

A first version of join_timeout stopped the tuner of branch 0 inside symbol
2. Its late report of that symbol at the resume is a report of symbol 2
made while locked, so the branch rejoins with it, against a reference that
is a frame further on, and takes the wrong parity. The run now stops the
tuner before symbol 2.

6 Fix
=====

The proposed rule took the parity that puts the joiner's symbol 2 nearest
(in frame sequence, modulo 150) to the last tag that the lowest-numbered
member reported. It assumes frames of 75 data symbols. In the bench's
frames of two to four, a member that lags, even by no cycle at all, last
reported a symbol of the frame before, whose tag lies nearer the wrong
symbol 2. The rule failed seven runs that pass on the release RTL:

.. code-block:: text

   frames_apart    198712.3 ns: ERROR symbol 14: BRANCH2_STATUS 0x04f2, expected 0x04f1
   join_lag0       188346.7 ns: ERROR symbol 11 (index 3) was never combined
   join_lead       179181.1 ns: ERROR output 3 combined mask 0000, expected 1111

The rule that went in records, while a branch shows its phase reference
symbol on ``stat_symbol``, the corrected frame parity of the lowest-numbered
member and whether the set held one, and the branch takes it when it joins.
When the joiner starts symbol 2, a member within one symbol transfer has
started the null symbol of that frame and not yet the next one, whatever
the frame's length. With the set empty at that time, the member joined
during the joiner's symbol 2 and its last report gives the frame. Branches
that join an empty set together take the lowest one's parity, as proposed.
The frame parity record of release 1.0 stays. The table gives each run on
the three versions of ``dvc_align_control``.

====================  ============  =============  ===========
Run                   Release 1.0   Proposed rule  Fixed RTL
====================  ============  =============  ===========
join_same_cycle       fail          fail           pass
join_next_frame       fail          pass           pass
join_lead             pass          fail           pass
join_lag0             pass          fail           pass
join_lag1             pass          pass           pass
join_lag2             pass          pass           pass
join_frame_end        pass          fail           pass
join_at_null          pass          fail           pass
join_timeout          pass          fail           pass
join_after_reset      pass          pass           pass
frames_apart          pass          fail           pass
====================  ============  =============  ===========

The other 17 runs of ``make test-bench`` pass on the fixed RTL as well. The
fix adds eight registers. Synthesis of ``dvc_top`` (four branch instances
as black boxes) gives the following figures.

==============  ========  ==========  ===========
RTL             Cells     Registers   Area (um2)
==============  ========  ==========  ===========
Release 1.0     9,526     1,829       159,365.0
Fixed           9,586     1,837       159,990.6
==============  ========  ==========  ===========

The top's mutants and coverage were run with ``signoff run
signoff/dvc_top.toml --only bench,mutants,coverage -j 4``. The sign-off
command refuses ``--release`` together with ``--only``, so the run counted
the runs of ``[[extra_bench]]`` and printed the figures of the design's
twelve runs alone beside them, which are what a release judges. The draw is
that of release 1.0. The following table gives the figures.

========================  ==============  ===============  =========
Figure                    Release 1.0     Fixed, design's  Fixed,
                          (design's       twelve runs      all runs
                          twelve runs)
========================  ==============  ===============  =========
Mutants, all              29 of 30        28 of 30         29 of 30
Mutants, control          18 of 20        18 of 20         19 of 20
Line coverage             99.4%           99.4%            99.4%
Branch coverage           95.9%           95.9%            96.3%
========================  ==============  ===============  =========

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1097 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 3 (all): rtl/branch/dvc_branch_divider.sv:122: 'busy_q && (step_q != 5'd0)' stuck at 1, in the logic of u_branch2.u_divider.divisor_q
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 109 (control): rtl/branch/dvc_branch_bist.sv:89: u_branch3.u_bist.read2_q stuck at 1

No mutant fell in the changed join logic, and coverage reaches both arms of
the new choice. Mutant 3 lies in the branch divider, which did not change.
Its equivalence proof ended without an answer at the 20 s limit, and it
alters the divisor and quotient only after a division has finished. Mutant
90, the slot-hold condition, is now also caught by join_next_frame.

7 Stopped member and empty set
==============================

A review of the changed sections of the specification found two faults of
the rule above (design review, JR-1 and JR-8). The record took the parity
of a member whose tuner had stopped before the null symbol of the joiner's
frame, and a branch that joined an empty set kept its correction although
its record held a member and the last combined tag was still kept for a
read. Two runs show them:

* join_stalled. The tuner of branch 0, the lowest-numbered member, stops
  after symbol 7 (frame 1, index 3) and resumes at the null symbol of frame
  3. Branch 2 starts symbol 2 of frame 2 300 cycles after branch 1 and joins
  before branch 0 is timed out (ALIGN_TIMEOUT 2).
* join_empty_read. Branch 1 missed frame 0 and is the only member from
  frame 2 on. ``soft_ready`` is held low while its symbol 14 (frame 3,
  index 2) leaves, and the branch is disabled in mid-read. Branch 2, 1,000
  cycles behind and of opposite own parity, joins the empty set with that
  symbol before the read ends. Branches 0 and 3 never lock.

The testbench used to refuse a write of ENABLE while a symbol leaves. A
disable is now allowed there, because the mask is fixed at the decision and
the branch's slot is read to the end. Both runs failed on the alignment
controller of commit 6f79fe4, with the new cases and testbench:

.. code-block:: text

   158293.3 ns: ERROR symbol 11: BRANCH2_STATUS 0x03f2, expected 0x03f1
   167093.6 ns: ERROR output 3 combined mask 0000, expected 1110
   279037.2 ns: ERROR symbol 15 (index 3) beat 0: soft_data c3dc4cc4cc4c, model 43c444cd4de4 (mask 0100, shift 2)
   304803.5 ns: ERROR symbol 18 (index 2) was never combined
   304803.5 ns: ERROR symbol 19 (index 3) was never combined

In join_stalled branch 2 recorded frame 1 from branch 0, was not ready for
the others' tag and was timed out with branch 0. In join_empty_read branch
2 kept its correction, so its copies of frame 3 lay 75 or more frame
sequences after the last combined tag and were released unread, and so was
symbol 2 of frame 4.

The record is now taken only from a member whose ``stat_symbol`` is 2 or
less, and a branch that joins an empty set takes its record when it holds a
member. No register was added. The model follows the same rule, and
without the index test it refuses join_stalled. The following table gives
both runs on the two versions of ``dvc_align_control``.

====================  ================  ===========
Run                   Commit 6f79fe4    Commit b6e89d8
====================  ================  ===========
join_stalled          fail              pass
join_empty_read       fail              pass
====================  ================  ===========

All 30 runs of ``make test-bench THREADS=4`` pass on commit b6e89d8, and
``make test-model`` passes its 15 tests. No listed miss was added.
Synthesis of ``dvc_top`` (``make synth-top THREADS=4``, branches as black
boxes) gives the following figures.

==============  ========  ==========  ===========
RTL             Cells     Registers   Area (um2)
==============  ========  ==========  ===========
Commit 6f79fe4  9,586     1,837       159,990.6
Commit b6e89d8  9,614     1,837       160,665.8
==============  ========  ==========  ===========

The top's mutants and coverage were run again with ``signoff run
signoff/dvc_top.toml --only bench,mutants,coverage -j 4`` on commit
b6e89d8. The draw changed with the RTL, four mutants being set aside by the
tool's rule and redrawn. The following table gives the figures.

========================  ===============  =========
Figure                    Design's twelve  All runs
                          runs
========================  ===============  =========
Mutants, all              29 of 30         30 of 30
Mutants, control          18 of 20         19 of 20
Line coverage             99.5%            99.5%
Branch coverage           95.9%            96.3%
========================  ===============  =========

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1144 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 109 (control): rtl/branch/dvc_branch_bist.sv:89: u_branch3.u_bist.read2_q stuck at 1

One mutant fell in the changed logic, ``sample_valid_q[reference]`` stuck
at 1 in the correction of a branch that joins an empty set, and it is
caught. No line of the changed logic is left uncovered. Mutant 109 is the
survivor that section 2 of the design review explains.

8 Not checked
=============

No run applies a stream offset between 1,400 and 1,541 cycles, where a
leading branch drops the symbol after next while it waits, nor one beyond
the bound, where the record goes wrong in a frame that ends with symbol 2.
No run covers a tuner that stops inside symbol 2 and resumes, a member
that stops after a frame that ends with symbol 2, two null symbols in a
row, or a frame without data symbols between frames of equal parity. These
are reasoned in section 2 of the design review. The model keeps the parity
of the lowest joiner for branches that join an empty set, because at symbol
level a set emptied by a disable empties only in the next symbol, so
join_empty_read is predicted through a join into the member's set.
