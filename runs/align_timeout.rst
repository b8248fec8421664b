.. ===========================================================================
.. align_timeout.rst: time-out at its reset value, fix for release 1.3
.. ===========================================================================

==============================================
Alignment: the time-out at its reset value
==============================================

1 Cause
=======

Release 1.3 carries one functional fix into the routed top of release 1.2,
made in metal only on the spare cells, so the fix must take a few gates.
Section 2 of the design review listed three limits of the time-out that no
run showed. A bench run was written for each and run on the RTL of release
1.2 (commit 4d2ba64) before the RTL was changed.

In run timeout_reset the tuner of branch 3 stops 600 transfers into symbol
7 (frame 1, index 3) and resumes at the null symbol of frame 2, with
ALIGN_TIMEOUT at its reset value of 8 and the fastest delivery of the FFT.
Branch 2, the first to report symbol 7, does so at 108,504 ns. Branch 3 is
timed out 2,063 cycles later. The leading branches had started symbol 9
(the symbol after next) 1,543 cycles after that report and found its slot
full, which the specification allows. The read of symbol 8 ended 27 cycles
after they had started symbol 10, so they dropped symbol 10 as well:

.. code-block:: text

   189529.3 ns: ERROR symbol 10 (index 6) was never combined
   189529.3 ns: ERROR output 3 is symbol 13 (index 2), expected symbol 10
   193964.3 ns: ERROR output 3 combined mask 0000, expected 0111
   run timeout_reset: 8 output symbols, dropped 1 1 1 0, skipped 1 1 1 2

The bench prints its first 30 errors. With that limit raised, the end of
the run also reads DROPPED as 2 in each leading branch, where the case
expects 1:

.. code-block:: text

   247905.6 ns: ERROR 8 output symbols, expected 9
   248036.0 ns: ERROR register 0x044 reads 0x00000002, expected 0x00000001

The following table gives the controller's events in both versions, in
cycles (8.695 ns) after the report of symbol 7 by branch 2.

=======================================  ===============  ===============
Event                                    ALIGN_TIMEOUT 8  ALIGN_TIMEOUT 7
=======================================  ===============  ===============
Branch 3 timed out                       2,063            1,813
Slot of symbol 7 released                2,596            2,346
Slot of symbol 8 released                3,119            2,869
Branch 2 starts symbol 9                 1,543            1,543
Branch 2 starts symbol 10                3,092            3,092
Symbols dropped by each leading branch   9 and 10         9
=======================================  ===============  ===============

2 Candidates
============

The three limits were taken in the order of the following table. The first
fails within the stream rules and has a fix of a few gates, so it was
taken. The others were kept as runs.

==============  ==========================================  ============  ==========================
Run             Limit                                       Release 1.2   Fix in metal only
==============  ==========================================  ============  ==========================
timeout_reset   Two symbols dropped while the controller    fail          ALIGN_TIMEOUT resets to
                waits for a stopped tuner at the reset                    7, six inverting cells
                value (DR-36)
timeout_sole    The only member is never timed out (JR-6)   fail          none fits
timeout_zero    ALIGN_TIMEOUT of 0                          pass          not needed
==============  ==========================================  ============  ==========================

timeout_sole fails on release 1.2 and stays as a listed miss. Its branch is
never shown timed out, and the cut symbol leaves after the resume:

.. code-block:: text

   115195.9 ns: ERROR symbol 8: BRANCH1_STATUS 0x0311, expected 0x0312
   122257.1 ns: ERROR symbol 11 (index 2) was never combined
   122257.1 ns: ERROR output 1 is symbol 12 (index 3), expected symbol 11

A fix needs a time-out that does not wait for another member's report. A
count of the cycles without a report reuses the wait counter in about eight
gates, but it would time out every member between the symbols of operation
(143,290 cycles, against at most 65,280). An idle counter for each branch
would tell a stopped tuner from that pause, at some 64 registers and the
logic around them, which no island can carry.

timeout_zero passes on release 1.2, so ALIGN_TIMEOUT of 0 is no defect.
Only the stopped branch is timed out, and each symbol leaves within 66
cycles of its last carrier (``FIGURE align_wait 66``). The saturation of
the wait counter cannot hold a time-out back (design review, section 2),
and no run of the bench is long enough to reach it.

A time-out short enough to keep symbol 9 as well, about 990 cycles, was
tried on release 1.2 with ALIGN_TIMEOUT written to 3 in both cases of
timeout_reset and lag_fastest. The stopped tuner then cost no symbol, but
the branch whose stream starts 1,300 cycles after the others was timed out
at the second data symbol of each frame and left out of the rest of it.
That branch costs symbols at the fastest delivery with any time-out,
because each decision waits for it. Run lag_fastest shows it as a listed
miss:

.. code-block:: text

   151440.8 ns: ERROR output 3 combined mask 0000, expected 1111
   259306.0 ns: ERROR register 0x044 reads 0x00000004, expected 0x00000000
   run lag_fastest: 10 output symbols, dropped 0 0 0 0, skipped 4 4 4 5

3 Fix
=====

ALIGN_TIMEOUT resets to 7 (1,792 cycles) after either reset, and the
revision field of ID steps to 0x02 (interface specification, section 5).
The RTL change is the following.

.. code-block:: text

   rtl/top/dvc_register_file.sv
   -  localparam logic [31:0] ID_VALUE = 32'h4456_4301;
   +  localparam logic [31:0] ID_VALUE = 32'h4456_4302;
   -      align_timeout  <= 8'd8;      (core reset and AXI reset, both)
   +      align_timeout  <= 8'd7;

Four bits of ALIGN_TIMEOUT change their reset value. The flip-flops of the
routed netlist (``sg13g2_sdfrbpq_2``) reset to 0 only. Each of bits 0 to 2
therefore comes to hold its bit inverted, and bit 3, which the netlist
holds inverted to reset it to 1, comes to hold its bit true. A flip-flop
that is inverted takes the inverse of the write data into its next-state
gate, which then clears it under the AXI reset as before, and its readers
take its output through an inverter. The AXI write select already includes
the AXI reset, so the write term needs no reset of its own. The following
table gives the changes on the routed netlist of release 1.2.

====  ==============================================  ================================================
Bit   Change                                          Nets and cells of release 1.2
====  ==============================================  ================================================
0     write data inverted into the next-state gate    ``net3130`` (write_data[0]) through an inverter
                                                      to ``_13964_.A1``, in place of ``_03761_``
0     output inverted to the read and compare logic   ``\u_register_file.align_timeout[0]`` through an
                                                      inverter to ``_13709_.A1`` and
                                                      ``rebuffer3133.A``
1     write data inverted                             ``net3131`` through an inverter to
                                                      ``_13966_.A1``
1     output inverted                                 ``\u_register_file.align_timeout[1]`` through an
                                                      inverter to ``_13751_.A2`` and
                                                      ``rebuffer3134.A``
2     write data inverted                             ``_13969_.A1`` from ``_04469_`` to ``net3132``,
                                                      no cell, because ``_04469_`` is a NAND of it
2     output inverted                                 ``\u_register_file.align_timeout[2]`` through an
                                                      inverter to ``_13769_.B1`` and
                                                      ``rebuffer3135.A``
3     write data inverted                             ``net3133`` through an inverter to
                                                      ``_13970_.A1``
3     output true to the read logic                   ``_13785_.A2`` from ``_06037_`` to ``_00010_``
3     output true to the compare logic                ``_15460_.B1`` and ``_15461_.A1`` swap
                                                      ``net3017`` and ``net3018``
====  ==============================================  ================================================

The next-state gates (``_13964_``, ``_13966_``, ``_13969_``, ``_13970_``),
the flip-flops (``\u_register_file.align_timeout[0..3]$_DFFE_PP0P_`` and
``$_DFFE_PP1P_``), the write select ``_06215_`` and ``net5044``, the AXI
reset ``net3021``, the inverters ``_13784_``, ``rebuffer3016`` and
``rebuffer3017`` and the comparator of the alignment controller are reused.
Each scan input keeps the flip-flop's own output, so the chains are
unchanged, and a shifted pattern sees bits 0 to 3 inverted. The ID step
takes a MUX2 on ``s_axi_rdata[0]`` and an OR2 on ``s_axi_rdata[1]``, both
selected by ``_06211_``, the next state of ``s_axi_rdata[30]``, which only
the ID register sets. An island holds one inverter, so the other inverting
cells of kind A stand in for inverters, each with its other inputs on the
island's ties. The following table gives the fix by kind of gate, with
the six inverting cells from spare_03 (kind A, x 632 um) and the ID cells
from spare_00 (kind B, x 381 um), the two islands at the register file.

==========  =====  ===============================================
Kind        Count  Use
==========  =====  ===============================================
inv         1      inverter
nand2       1      inverter, other input high
nor2        1      inverter, other input low
xor2        1      inverter, other input high
a21oi       1      inverter, A2 high and B1 low
o21ai       1      inverter, A2 low and B1 high
mux2        1      ID bit 0
or2         1      ID bit 1
buf         0
and2        0
xnor2       0
flip-flop   0
==========  =====  ===============================================

The bench runs registers, timeout_reset, timeout_zero and lock_loss were
made on the routed netlists of release 1.2 with these changes, with the
cell models of ``checks/bench_netlist``. All four pass, with the figures
of the RTL runs (``FIGURE align_wait`` 66 and 576). On the netlists as
released, registers and timeout_reset fail as on the RTL of release 1.2.

Synthesis of the changed RTL (``make synth-top THREADS=4``, branches as
black boxes) gives 9,675 cells and 160,790.5 um2, against 9,614 cells and
160,665.8 um2 for release 1.2, with the same 1,837 flip-flops. The
difference is synthesis reshaping the logic around the changed constants,
which is why the patch is made on the routed netlist by hand.

4 Results
=========

The following table gives the changed runs on both versions.

===============  =============  =============  ================  ================
Run              RTL 4d2ba64    Fixed RTL      Netlist 1.2       Netlist 1.2
                                               as released       with the fix
===============  =============  =============  ================  ================
timeout_reset    fail           pass           fail              pass
registers        fail           pass           fail              pass
timeout_zero     pass           pass           --                pass
lock_loss        pass           pass           --                pass
timeout_sole     fail           fail           --                --
lag_fastest      fail           fail           --                --
===============  =============  =============  ================  ================

registers fails on release 1.2 because it now reads ID as 0x4456_4302 and
ALIGN_TIMEOUT as 7 after reset, and after the AXI reset alone and a core
reset alone with every bit of ALIGN_TIMEOUT away from that value:

.. code-block:: text

   408.7 ns: ERROR register 0x000 reads 0x44564301, expected 0x44564302
   8669.9 ns: ERROR register 0x02c reads 0x00000008, expected 0x00000007
   192781.6 ns: ERROR register 0x02c reads 0x00000008, expected 0x00000007

All 32 runs of ``make test-bench THREADS=4`` pass on the fixed RTL, and
``make test-misses`` reports timeout_sole and lag_fastest as misses.
``make test-model`` passes its 17 tests, and ``signoff run
signoff/dvc_top.toml --only lock,design,bench`` passes (bench 21 of 21
items). The model now shows a time-out on
a branch's status from the first window after its decision, and it times
out the only member when its tuner stops inside a symbol, as the interface
specification (section 6.9) requires. The case files of the earlier runs
did not change.

5 Not checked
=============

The fixed netlist was not proved equivalent to the fixed RTL, and no
layout of the patch was made. The timing of the changed paths, the wires to
the islands and the sense of the four inverted bits in the scan description
are left to the patch. The gate-level runs have no cell delays.
