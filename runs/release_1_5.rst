.. ===========================================================================
.. release_1_5.rst: functional fixes on a new layout of both levels
.. ===========================================================================

=============================================
Release 1.5: functional fixes
=============================================

1 Change
========

Release 1.5 mends eight faults found in release 1.4 (commit e586cd7), seven
in the function and one in the constraints, and lays out both levels afresh
from the mended RTL. The same final databases are signed off at 135 MHz and
at 115 MHz. The revision field of ID steps to 0x03 (0x4456_4303). The
testbench and the SRAM model are the project's own again, so each fault has
runs of its own in tests/cases and the testbench, and every earlier run is
kept as it was.

=====  ==================================================  ==============================================  ===============================
Fault  Failing case on release 1.4                         Mend                                            Runs
=====  ==================================================  ==============================================  ===============================
1      Tags restart at reset while the SRAM words keep     Background clear of both SRAMs after every      clear_power_up,
       theirs, so words that no symbol wrote since reset   release of the core reset, in the idle cycles   clear_power_up_prev,
       read old or random soft bits                        of each port; a word not yet cleared reads as   clear_overtaken,
                                                           zero and a write to it is dropped               clear_reset_soft,
                                                                                                           clear_reset_prev
2      A ``u_prev`` word still in the write queue is read  The read takes the newest queued entry of its   forward_queued
       before its write                                    word, selected after the read register
3      Gains are late without bound when subbands close    Waiting subbands are served in rotation, so a   gain_order, gain_wait
       faster than the divider serves them                 gain is ready within 614 cycles
4      Stored symbols after a short frame or a long stall  Tags are ordered after the last combined tag    short_frame, stall_frame,
       are released unread                                 by frame, then index                            join_next_frame, join_at_null
5      The TAP takes a BIST request on the rising edge     Falling-edge update, and a request held until   jtag_update_stopped,
       of ``tck`` that leaves Update-DR                    the BIST controller acknowledges it             jtag_update_reset,
                                                                                                           jtag_update_slow
6      Disabling a timed-out branch raises a lock change   The time-out bit is cleared by the branch's     timeout_disable
       event                                               own lock                                        
7      MBIST_STATUS can be captured with done and without  Status held from a request to its acknowledge,  jtag_status_skew
       the fail bits                                       loaded by the TAP after two ``tck`` edges
8      ``scan_en`` and the BIST enable are timed in no     Shift leaves ``scan_en`` free with its 45%      sign-off, shift and mbist
       mode                                                budget, mbist the BIST enable                   
=====  ==================================================  ==============================================  ===============================

The runs join_next_frame and join_at_null held fault 4 in their expected
outputs, where the model released the next frame's symbols unread after a
frame that ended with symbol 2. They are regenerated from the mended model
and now expect 5 output symbols where they expected 3.

2 Runs on release 1.4
=====================

``make test-faults-1.4`` runs the 19 runs of the faults on the RTL of
release 1.4, with its ID set to 0x4456_4303 so that only the function
differs, and fails if any of them passes there. Every one fails, with these
first errors:

.. code-block:: text

   FAIL  gain_order 127822.5 ns: ERROR symbol 11 (index 7) beat 77: soft_data 000000000000, model 004cc4000000...
   FAIL  gain_wait 119961.3 ns: ERROR symbol 17 (index 13) beat 45: soft_data 00ccc4000000, model 000000000000...
   FAIL  timeout_disable 142344.8 ns: ERROR symbol 10: IRQ_STATUS 0x008, expected 0x000
   FAIL  short_frame 250105.7 ns: ERROR symbol 18: IRQ_STATUS 0x0ff, expected 0x00f
   FAIL  stall_frame 337752.6 ns: ERROR symbol 17 (index 3) was never combined
   FAIL  join_next_frame 198834.0 ns: ERROR symbol 14: IRQ_STATUS 0x0ff, expected 0x08f
   FAIL  join_at_null 198834.0 ns: ERROR symbol 14: IRQ_STATUS 0x0ff, expected 0x03f
   FAIL  clear_power_up,sram_fill=7 88977.5 ns: ERROR symbol 8 (index 2) beat 3: soft_data 1220133d120d, model...
   FAIL  clear_power_up_prev,sram_fill=11 86594.8 ns: ERROR symbol 6 (index 2) beat 16: soft_data bbccaa6667a7...
   FAIL  clear_overtaken,sram_fill=13 75098.7 ns: ERROR symbol 6 (index 2) beat 0: soft_data 000000000000, mod...
   FAIL  clear_reset_soft 300333.8 ns: ERROR symbol 24 (index 4) beat 1: soft_data bb5cb6799a79, model 0000000...
   FAIL  clear_reset_prev 308951.5 ns: ERROR symbol 23 (index 2) beat 0: soft_data 444444ccccc4, model 7777779...
   FAIL  forward_queued 225696.0 ns: ERROR symbol 16 (index 4) beat 90: soft_data 000000000000, model 34a26900...
   FAIL  jtag_update_stopped 49558.5 ns: ERROR BIST_STATUS 0x00000002 400 clk cycles after Update-DR with tck ...
   FAIL  jtag_update_slow 96343.0 ns: ERROR tck at 2.5 MHz: run started 26 clk cycles after the falling edge i...
   FAIL  jtag_update_reset,tck_mhz=19 115778.5 ns: ERROR trst_n 0 clk cycles after Update-DR at 19.0 MHz: no B...
   FAIL  jtag_update_reset,tck_mhz=9 116804.7 ns: ERROR trst_n 0 clk cycles after Update-DR at 9.0 MHz: no BIS...
   FAIL  jtag_update_reset,tck_mhz=3.7 119587.4 ns: ERROR trst_n 0 clk cycles after Update-DR at 3.7 MHz: no B...
   FAIL  jtag_status_skew,status_skew,sram_fault=1:soft:200:63 502411.6 ns: ERROR capture 0.25 ns after the st...

Fault 7 cannot be shown without delays. The bench file tb/dvc_tb_skew.sv
delays done by 2 ns and the fail bits by 4 ns against busy at the TAP's
status inputs, and run jtag_status_skew sweeps the capture over the start
and end of 26 BIST runs in 1 ns steps. It forces nets inside the TAP, so it
runs on the RTL only and stands outside sign-off's benches.

On the mended RTL all 49 runs of ``make test-bench`` pass, the model's 18
tests pass, and the listed misses timeout_sole and lag_fastest still fail
(``make test-misses``).

3 Mends
=======

Fault 1. A valid bit for each SRAM word would cost 1,024 flip-flops in each
branch, which the utilization band and the top's die area cannot take. Each
SRAM instead gets a 9-bit clear counter that runs from every release of the
core reset, one word in each cycle in which its port has no read and no
queued write. A symbol without history needs no reads of ``u_prev``, so a
first symbol after reset leaves two cycles in three to the clear. A symbol
that leaves out whole words before the clear has finished can overtake it,
and its writes ahead of the clear read as zero in the next symbol (run
clear_overtaken, interface specification, section 6.4). The clear and the
forwarding of fault 2 add 87 flip-flops to the branch.

Fault 3. A second divider would meet the 48 cycles of the interface
specification, section 6.7, in every case, at an area that the branch does
not have. The rotation bounds the wait at 614 cycles, derived in the
specification, section 2.1, from a service of 35 cycles and one cycle of
deferred start. A throw-away bench of the divider alone gave 611 cycles from
the request to the gain for the worst order, which with the 13 cycles to the
request and the 10 cycles from a carrier to its gain read is 614. The model
stops the generator on any gain later than 614 cycles. The longest waits of
the cases are 599 cycles (gain_order) and 588 cycles (gain_wait).

Fault 4. With the last combined tag L known, a tag of the other parity is
the next frame and newer than L, and a tag of L's parity is newer only above
L's index. The modulo-150 order stays for the first choice after the set was
empty. A frame in which nothing is combined still leaves L's parity on the
next frame (design review, JR-4), and a joiner tagged a frame early (JR-1)
now combines copies of two frames, where it was timed out before. No run
covers JR-1.

Fault 5 and 7. The request flip-flop and its acknowledge synchronizer are
reset only when ``trst_n`` and the core reset are asserted together, so a
request survives a TAP reset. The first top layout timed the core reset's
release into them as a recovery check against ``tck`` and missed it by 3.20
ns. The flip-flops keep their reset value through that release, because
``trst_n`` holds the TAP in Test-Logic-Reset and the acknowledge is low, so
the path is bounded by one core period as a crossing
(constraints/dvc_top/interface.sdc).

Fault 8. Shift no longer sets ``scan_en`` by case analysis, and mbist no
longer sets the BIST enable. Both are single-cycle paths and met on the
release 1.4 layouts before any change of layout:

================================  ==============  ==============
Path (release 1.4 layouts)        Setup, slow     Hold, fast
================================  ==============  ==============
branch ``scan_en``, shift         +17.20 ns       +0.149 ns
branch ``bist_en``, mbist         +2.63 ns        +0.133 ns
top ``scan_en`` to ``u_branch0``  +0.191 ns       --
top BIST enable to ``u_branch3``  +2.61 ns        +0.884 ns
================================  ==============  ==============

The top's ``scan_en`` reaches branch 0, whose group clock rises 16 ns before
the top group's, with the least margin, because both budgets of 45% are
counted from the top group.

4 Layout
========

Both levels were laid out from the RTL of release 1.5 with the outlines, pin
edges, taps and dies of release 1.4. The flow's own figures of each layout are
listed below (runs/runs.csv); sign-off's figures follow in section 5.

====================  ==========================================  ==================================
Run                   Change                                      Result (flow, slow and fast)
====================  ==========================================  ==================================
branch_17_rtl         release 1.5 RTL, 24,130 cells               +0.253 / +0.061 ns, utilization
                                                                  56.2%, over the band of 53% +/- 3%
branch_18_ties        ties shared by up to four loads within      +0.329 / +0.043 ns, 55.1%, 1,283 of
                      20 um after the split                       2,538 ties merged
top_50_rtl            release 1.5 RTL, 9,961 cells                -3.198 ns: core reset release into
                                                                  the TAP's request flip-flops, timed
                                                                  as recovery against ``tck``
top_51_reset          the release bounded as a crossing           +0.091 / +0.110 ns; sign-off slew
                                                                  1.187 ns on the test_mode net
top_52_length         ECO cuts the 2.2 mm net by wire length      sign-off slew 1.189 ns on the new
                                                                  buffers, setup +0.012 ns; dropped
top_53_strongest      ECO sizes the net's driver to strength 16   sign-off slew 1.062 ns
top_54_split          ECO also moves the net's four loads         +0.091 / +0.110 ns; sign-off slew
                      behind a buffer at their centre             within 1 ns
====================  ==========================================  ==================================

With the release 1.5 RTL the branch's cell area grew from 481,808 to 496,901
um2. The clear and the forwarding take 87 flip-flops, and the split of the
tie cells, one for each of the 2,538 loads of release 1.4's flow, took 18,600
um2 of sg13g2_tiehi. The placer buffers a tie net only above its fanout
limit, so ties are merged again after the split, in bands of 20 um swept
in a serpentine, four loads at most, which no repair touches. The utilization
fell to 55.1% (checks/floorplan, final placement), 487,640 um2.

The first top layout failed the flow's timing by 3.198 ns on the release of
the core reset into the three flip-flops of the TAP that ``trst_n`` and the
core reset reset together. Section 3 gives the reason for the bound that
replaced it. The next layout met timing but sign-off read 1.187 ns of slew
at the far end of the test_mode net, 1.0 ns allowed, where the flow's
extraction gave 0.628 ns:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer2489/A 1.187 ns (at most 1),
        u_clock_reset.u_clock_mux_branch2.u_cell/S 1.064 ns (at most 1)

The net runs 2.2 mm from the test_mode tree along the north edge down the
channel between two branches to the clock muxes in the south strip. A
cut by wire length in the ECO put weak buffers on it and read 1.189 ns, so
it was dropped. The strongest driver alone gave 1.062 ns. The final ECO
gives every net beyond 2 mm the strongest driver and moves its loads
behind a buffer at their centre (flow/dvc_top/eco.tcl), and only the
test_mode net qualifies.

Global route left gcell edges one track over the adjusted capacity: 1 in
the branch at the first route and after repair, and 3 at the top at the
first route and 8 after repair, beside the output FIFO. The detailed
router cleared them, and sign-off's routing check found no violation.

5 Sign-off
==========

The sign-off command ran on the final databases of branch_18_ties and
top_54_split. The figures were first written with ``--record`` in runs of
every check but drc, and then each configuration ran whole with the release
bars:

==================================  ======================================================
Run                                 Verdict
==================================  ======================================================
dvc_branch, 135 MHz, ``--release``  SIGNOFF PASS, 30 checks; frozen, rebuilt, levels and
                                    faults not applicable
dvc_branch_115, ``--release``       SIGNOFF PASS, 30 checks
dvc_top, 135 MHz, ``--release``     SIGNOFF PASS, 32 checks; frozen and faults not
                                    applicable
dvc_top_115, ``--release``          SIGNOFF PASS, 32 checks
dvc_branch, 135 MHz, whole run      drc with the kit's extra rules passed (834 s)
dvc_top, ``--only drc``             drc with the kit's extra rules passed (1,335 s)
==================================  ======================================================

A release run of more than 10,000 cells leaves the kit's extra rules out,
so they were judged by the branch's first whole run on the same final GDS
and by a run of the top's drc check alone. The main figures follow
(runs/runs.csv, rows signoff_branch_9, signoff_top_11 and their 115 MHz
runs):

==============================  ================  ================  ================  ================
Figure                          branch, 135 MHz   branch, 115 MHz   top, 135 MHz      top, 115 MHz
==============================  ================  ================  ================  ================
Setup, slow, func               +0.343 ns         +1.380 ns         +0.302 ns         +1.075 ns
Hold, fast                      +0.042 ns         +0.042 ns         +0.111 ns         +0.111 ns
Setup, shift                    +17.03 ns         +17.03 ns         +0.400 ns         +0.400 ns
Power, workload                 28.4 mW           24.2 mW           129.3 mW          110.2 mW
Clock power                     5.62 mW           4.79 mW           5.32 mW           4.54 mW
IR drop, function               0.077%            0.065%            0.392%            0.334%
Mutants, design's own bench     26/30, 19/20      26/30, 19/20      28/30, 18/20      28/30, 18/20
Coverage, lines and branches    100%, 99.1%       100%, 99.1%       99.5%, 96.0%      99.5%, 96.0%
==============================  ================  ================  ================  ================

The first whole run of the branch caught 25 of 30 mutants with the
design's own twelve runs, one below the release bar. Three of the five
misses were caught only by runs of the extra bench, one of them by
clear_power_up (``u_soft_control.clearing_q`` kept set). The branch's own
runs now take clear_power_up in place of jtag, which exercises the branch
little and moves to the branch's extra bench, and catch 26. The survivors
are ``u_input.enable_q`` without its reset and a stuck bit of the divider's
rotation index in one step of its search (branch), and at the top a stuck
bit of the write queue's lookup index and ``history_q`` of ``u_prev`` set
at every symbol start. No run was added for them.

The first record run of the top lost power, ir and lvs, because the
branch's release run of the same grade emptied its sign-off folder, whose
report the top reads, while the top ran. Those three checks were run again
with ``--record`` after the branch's run had finished.

The project's checks (``make checks`` and the floorplan checks) passed on
the final layouts: flat timing at both grades in every mode (+0.146 / +0.022
ns at 135 MHz, +0.919 / +0.022 ns at 115 MHz in func), scan shift through
all chains, reset simulation, scan targets (hold buffers 0.47% and 3.09%,
group skew 0.336 ns, edge spacing 2.977 ns), read latency, shift IR (0.12%
and 0.39%), strict antennas, BIST on the final netlists, the shift
multicycle, spares (300 at 1.01% and 408 at 2.51%, reach 478 and 481 um) and
clock leaves (1,119 and 480, every one with a free load). A clean checkout
of commit b6a6571 rebuilt both synthesized netlists and both levels'
final.def, final.v and final.gds equal to the working tree's, with
THREADS=8, and ``.ci/run`` passed on it with an empty HOME in 6 min 40 s.

``make handoff`` built the views of both levels and checked them. The port
arcs of the timing views agree with the layouts within 3.9 ps in the
branch and 12.1 ps at the top, every mode's figures match sign-off's, and
both hand-off netlists are EQUIVALENT to their synthesized netlists.
runs/release_1_5.sha256 holds the sha256sum of the same 41 files as
runs/release_1_4.sha256, from this working tree.

6 Not run
=========

- The kit's density rules were not run, as in earlier releases.
- No run covers a branch that is enabled again: a trial run failed on the
  model, which does not follow such a branch's status, and was not kept.
- No run covers JR-1 with the new tag order (section 3), nor the clear
  resuming after a BIST run with traffic following, nor the ``u_soft`` flag
  of words not yet cleared, which the top never reads during the clear.
- The throw-away bench that gave the divider's worst wait, and the probe
  benches of the latency figures of the interface specification, are not
  kept.
- Run jtag_status_skew runs on the RTL only, and its sweep rests on two
  bench constants of the register file's latency.
- The full-toggle shift IR of release 1.4 was not run again.
