.. ===========================================================================
.. bench_byte_enables.rst: byte enables of the writes that act, in the bench
.. ===========================================================================

==============================================
Byte enables of the writes that act
==============================================

1 Fault that passed every run
=============================

A one-line change of ``rtl/top/dvc_register_file.sv`` passed every bench run
and every CI check of commit 0314665, seen at the ports of ``dvc_top``::

    status_clear[8]   = write_strobe[1] && write_data[8];    (RTL)
    status_clear[8]   = write_strobe[0] && write_data[8];    (mutant)

Every write to IRQ_STATUS and BIST_CTRL in the testbench enabled all four
bytes, so no run told byte 0's enable from byte 1's. The same holds for
three further mutants of the register file, found by reading the writes
that act rather than store: IRQ_STATUS[8] cleared with no byte enable,
IRQ_STATUS[7:0] cleared on byte 1's enable, and a BIST run started with no
byte enable. Probes passed runs registers, acquire_odd and timeout_disable
with the second, and runs registers, mbist and jtag with the third. The RTL
follows the byte enables for these writes, and the interface specification,
section 5, now says so; before, it named the byte enables of RW fields
only. The RTL is unchanged.

2 Checks added
==============

* Run registers, after IRQ_STATUS[8] is set by a BIST run with IRQ_ENABLE[8]
  set: a write of all ones with byte enables ``1101`` must leave
  IRQ_STATUS at 0x100 and ``irq`` high, and a write of 0x100 with byte 1
  alone (``0010``) must clear it and drop ``irq``. A second BIST run sets
  the bit again for the existing clear with all bytes enabled. Then a write
  of all ones to BIST_CTRL with byte enables ``1110`` must leave
  BIST_STATUS at 0x2 (done, not busy), read at once and 8 ``aclk`` edges
  later.
* An IRQ clear event of a test case carries its byte enables in
  value[15:12], 0 standing for all four, so every earlier case is read as
  before. The testbench's expected status clears only the bits of enabled
  bytes.
* Run acquire_odd writes 0x0FF to IRQ_STATUS in symbol 10 with byte 1 alone
  enabled. The lock events of branches 1 to 3, which the run clears in
  symbol 12, must still read set in symbols 11 and 12.
* ``make test-mutant-runs`` applies each patch of tests/cases/mutants/ to a
  copy of the RTL and runs the run that must fail on it. It is part of
  ``make ci``.

3 Results
=========

``make test-mutant-runs`` on commit a2d5b76::

    FAIL  registers on mutant irq_status_byte1: 61324.2 ns: ERROR register 0x01c reads 0x00000000, expected 0x00000100
    FAIL  registers on mutant irq_status_byte1_any: 61324.2 ns: ERROR register 0x01c reads 0x00000000, expected 0x00000100
    FAIL  acquire_odd on mutant irq_status_byte0: 160180.3 ns: ERROR symbol 11: IRQ_STATUS 0x000, expected 0x006
    FAIL  registers on mutant bist_ctrl_any: 106647.7 ns: ERROR register 0x024 reads 0x00000001, expected 0x00000002

The target was seen to fail on bad inputs: with the testbench of commit
0314665 the first three runs pass on their mutants, and with that of commit
ac30627 the fourth, and the target lists them as not killed; a patch whose
context does not match is reported as not applying, and a patch that breaks
the RTL's syntax as a run without a verdict. Those two patches were not
kept.

On commit ac30627 ``make test-bench`` passed all 70 runs, ``make
test-misses`` found both listed misses still failing, and ``make
test-model`` passed 18 of 18. On commit a2d5b76, whose testbench adds the
BIST_CTRL check, ``make test-bench`` passed all 70 runs again.

4 Sign-off with the new bench
=============================

The RTL, constraints and flow are those of release 1.7, so the layouts were
rebuilt from commit ac30627 with six threads and compared with
runs/release_1_7.sha256: the synthesis netlists, final DEF and final
netlists of both levels and the top's final GDS are identical. Sign-off then ran on
them from commit a2d5b76 with the release bars, so that the changed runs
registers and acquire_odd ran on the RTL, in the mutants and coverage
checks and on the final netlists:

==========================  ==========================  ========================================
Run                         Configuration               Verdict
==========================  ==========================  ========================================
signoff_branch_12           dvc_branch, ``--release``   SIGNOFF PASS, 30 checks
signoff_top_14              dvc_top, ``--release``      SIGNOFF PASS, 32 checks
signoff_branch_12_115       dvc_branch_115,             SIGNOFF PASS, 30 checks
                            ``--release``
signoff_top_14_115          dvc_top_115, ``--release``  SIGNOFF PASS, 32 checks
==========================  ==========================  ========================================

The verdicts and the top's function checks in signoff_top_14, from the
runs' output::

    SIGNOFF PASS dvc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dvc_top: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS dvc_branch_115: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dvc_top_115: 32 passed; not applicable: frozen, faults

    PASS  bench        21 of 21 items passed, 684 s
    PASS  coverage     3 of 3 items passed, 685 s
    PASS  gatesim      24 of 24 items passed, 726 s
    PASS  mutants      2 of 2 items passed, 975 s

Every figure that release 1.7 recorded (runs/signoff.csv, 15 a branch run
and 17 a top run) came out the same in these four runs: setup +0.312 and
+0.103 ns at 135 MHz, +1.508 and +1.391 ns at 115 MHz, hold +0.041 and
+0.111 ns, power 28.2 and 132.4 mW (24.0 and 112.8 mW at 115 MHz). By the
design's own twelve runs the mutants read 26 of 30 and 19 of 20 in the
branch and 27 of 30 and 17 of 20 at the top, as in release 1.7. Coverage
reads 100% of lines and 99.1% of branches in the branch, and 99.5% of lines
and 96.2% of branches (658 of 684) at the top, where release 1.7 read 96.1%.
The kit's extra DRC rules, which a release run of more than 10,000 cells
leaves out, were not run again: the top's final GDS is that of release 1.7
by hash, and the branch's final DEF and netlist are.

A run of the top's function groups alone (``--only
lock,design,bench,mutants,coverage``) on commit ac30627, before the
BIST_CTRL check, passed all five: the design's twelve runs pass, the top's mutants read 27 of 30 and 17 of 20 by
the design's own runs as in release 1.7, and the same three survive every
run (``u_align_control.older_than[20]`` stuck at 1, the ``u_prev`` write
queue's lookup beyond the newest entry in branch 2, and
``u_align_control.reported[11]`` inverted in the pair update). Branch
coverage of the top rose from 96.1% to 96.2%; line coverage stays at 99.5%.
