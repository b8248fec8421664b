.. ===========================================================================
.. release_1_7.rst: functional fixes and hand-off views on a new layout
.. ===========================================================================

=============================================
Release 1.7: functional fixes
=============================================

1 Change
========

Release 1.7 mends two faults found in release 1.6 (commit 8ab6258) and the
one project check that release 1.6 left open, and lays out both levels
afresh from the mended RTL with the outlines, pin edges, taps and dies of
release 1.6. The same final databases are signed off at 135 MHz and at 115
MHz. The revision field of ID steps to 0x05 (0x4456_4305). Each fault has
runs of its own in tests/cases and the testbench, and every earlier run is
kept. The testbench's check that every carrier port is ready outside core
reset is again the check of release 1.5, which release 1.6 had eased to
allow its hold.

=====  ==================================================  ==============================================  ===============================
Fault  Failing case on release 1.6                         Mend                                            Runs
=====  ==================================================  ==============================================  ===============================
1      After a core reset the carrier ports hold the FFT   The branch clears both SRAMs while the core     restart_ahead,
       for up to 510 cycles while the clears after the     reset is asserted, and the symbol tags keep     restart_power_up,
       release finish, and a lone carrier outside the      counting through it                             restart_null
       bins waits unseen in the port
2      Two kept tags 17 to 31 frames apart compare the     The order of every two kept tags is recorded    hold_rejoin
       wrong way round, so a symbol kept through a long    when the later is written
       hold leaves after one stored 19 frames later
3      The top's timing views keep a hold arc of           The view-writing step keeps only the input      ``make handoff``
       ``trst_n`` against ``clk`` that the layout's        checks that timing of the layout finds
       timing excepts
=====  ==================================================  ==============================================  ===============================

2 Runs on release 1.6
=====================

``make test-faults-1.6`` runs the four runs of the faults on the RTL of
release 1.6, with its ID set to 0x4456_4305 so that only the function
differs, and fails if any of them passes there. Every one fails. Each first
fails the testbench's new check that every SRAM word is zero after the
power-up reset, since release 1.6 clears after the release, and then on the
fault itself:

.. code-block:: text

   FAIL  restart_ahead on release 1.6: 4610.0 ns: ERROR 4080 SRAM words not zero after a core reset of 510 clk edges
   FAIL  restart_power_up on release 1.6: 4610.0 ns: ERROR 4080 SRAM words not zero after a core reset of 510 clk edges
   FAIL  restart_null on release 1.6: 4610.0 ns: ERROR 4080 SRAM words not zero after a core reset of 510 clk edges
   FAIL  hold_rejoin on release 1.6: 4610.0 ns: ERROR 4080 SRAM words not zero after a core reset of 510 clk edges

   restart_ahead     160284.7 ns: ERROR car0_ready is 0 outside core reset
   restart_power_up    4617.6 ns: ERROR car0_ready is 0 outside core reset
   restart_null      106508.6 ns: ERROR car0_ready is 0 outside core reset
                     106569.5 ns: ERROR BRANCH0_STATUS shows symbol 127 after the null carrier, expected 0, or 1 once the phase reference symbol has started
   hold_rejoin      1357393.4 ns: ERROR symbol 18 (index 3) beat 0: soft_data 31dd1fd3dee2, model d3ddf2dfed3e (mask 0001, shift 2)

In restart_ahead three core resets of 4, 13 and 24 cycles fall between
symbols, and after each every stream sends positions 384 to 1,535 from the
fourth edge after the release. Release 1.6 takes positions 384 and 385 at
the fourth and fifth edges and then holds every port low to the 515th edge.
restart_power_up sends a lone null carrier at bin 774 at the first ready
edge after power-up and the phase reference symbol's first carrier at the
next. restart_null sends a null symbol of that one carrier after a core
reset, which release 1.6 keeps in its port. In hold_rejoin, branch 1
rejoins 19 frames into a hold of 40 frames, and release 1.6 sends its
symbol 3 of frame A + 20 before branch 0's symbol 3 of frame A + 1.

All 70 bench runs pass on the final RTL, ``make test-model`` gives 18 of 18,
and the listed misses timeout_sole and lag_fastest still fail.

3 Mends
=======

Fault 1. A clear after the release cannot keep the writes of a symbol that
starts four cycles later, leaves out whole words and runs faster than the
idle cycles of the SRAM, without holding the port (release 1.6) or losing
the writes (release 1.5). After power-up the words that such a symbol
passes without writing hold random data with random tags, and telling them
from its own writes needs a bit for each word, 1,024 flip-flops against a
branch at the top of its utilization band. The clear therefore moved into
the reset. The core reset's level is brought into ``clk`` through a
two-stage synchronizer without reset, and a 9-bit word counter without
reset writes zero to one word of both SRAMs in every cycle of the reset,
at the lowest priority of each SRAM port. The symbol tag counters of
``u_prev`` and ``u_soft`` lost their reset and keep counting through a core
reset, so the words written before it carry older tags and read as zero, as
any word that the previous symbol did not write. They are set to zero at
the end of each full pass of the counter, when both SRAMs are all zero. A
full pass needs 510 rising edges of ``clk`` with ``rst_n`` low at the port:
two edges for the synchronizer, 512 words, and four edges after the release
before the branch leaves reset. Power-up and the end of scan test need that
reset (integration notes, sections 6 and 7). The testbench holds
``rst_n`` low for 510 edges at power-up and checks, four edges after every
release that follows such a reset, that every word of the eight SRAM models
is zero. It failed with 509 edges (8 words) and 506 edges (32 words). The
input stage is again that of release 1.5: the hold, the skid register and
the clear-progress inputs are gone, and ``u_soft`` lost its zero read of
words that the clear had not reached.

Fault 2. The controller now keeps, for every slot tag against every other
kept tag (the eight slots, the four last reported tags, L, and W, a copy of
T at each decision), two bits: older, or the same symbol. They are set when
one of the pair is written from a report of branch b: by the order of frame
numbers while b has started fewer than two null symbols since the other was
written, and older otherwise. The streams start less than a symbol transfer
apart, so every copy of a symbol and every later symbol is reported before
the reporting branch has started its second null symbol since, and within
that window the frame numbers lie within two frames, where the order modulo
32 is exact. L and W copy T's row. The old bits, the aging of T and L and
the rule that forgets an old L are gone, and the time-out's wait goes on
exactly while T is the same symbol as W. Each report is compared once with
every kept tag and with the other reports, and the pairs select from those
results. The first layout with the mend missed setup by 0.61 ns on the
path from the report into the pair bits (section 4), so the comparisons of
the report's index with ``stat_symbol`` and with 2 are registered beside
both, and the frame number is kept beside its neighbours, which takes every
adder off the report's tag. The top's synthesis grows from 1,968 to 2,250
registers and from 10,649 to 14,042 cells.

Fault 3. The layout tool's model writer leaves out every path exception
with ``-to`` or ``-through``, and says so in its log, so the false hold
path from ``trst_n`` to the BIST request record's reset synchronizer stayed
in the views as a hold check against ``clk``. ``rst_n``'s exception names
only its port and was honoured. No form of the exception that the writer
keeps is also exact: ``-hold -from [get_ports trst_n]`` alone also removes
the real hold checks against ``tck``, and disabling the removal arcs of the
synchronizer removes the recovery check against ``clk`` too. The view step
(flow/lib/top_timing_view.tcl) now times every input against each port
clock in the session that wrote the model, with every exception in force,
and flow/lib/trim_model.py removes the setup and hold groups that timing
does not find. It stops on a check that timing finds and the model lacks,
and ``make handoff-trim-selftest`` shows both outcomes on a small model in
tests/cases/trim_model. On the release 1.6 layout it removed that one group
at each corner and left every other line of the three views unchanged. The
branch's views were already written one corner a session: its fast view
gives a mean clock-to-output of 1.000 ns against 2.487 ns in the slow one.

4 Layout
========

Both levels were laid out from the RTL of release 1.7 with the outlines,
pin edges, taps and dies of release 1.6. The flow's own figures of each
layout are listed below (runs/runs.csv). Sign-off's figures follow in
section 5.

====================  ==========================================  ==================================
Run                   Change                                      Result (flow, slow and fast)
====================  ==========================================  ==================================
branch_21_rtl         release 1.7 RTL, 23,965 cells               +0.321 / +0.047 ns, 54.63%
top_60_rtl            release 1.7 RTL, 13,768 cells               -0.612 / +0.111 ns: the recorded
                                                                  tag order; flat -0.254 ns, flat
                                                                  shift -0.127 ns
top_61_share          one comparison of each report with every    -0.613 / +0.111 ns
                      kept tag, shared by the pairs
top_62_tag            the report's tag without adders             +0.026 / +0.111 ns
branch_22_scan_en     ``scan_en`` repaired from half the cycle    +0.298 / +0.040 ns, 54.77%; spares
                                                                  312 of 29,471, 1.06%
top_63_margin         index compared with 2 one cycle earlier,    +0.470 / +0.056 ns; flat +0.030 /
                      setup repaired with a 0.20 ns margin        +0.022 ns, shift +0.802 ns
top_64_port           a buffer back at the port of                +0.467 / +0.061 ns; flat +0.026 /
                      ``s_axi_aresetn`` (section 5)               +0.022 ns, shift +0.802 ns
====================  ==========================================  ==================================

The first top layout with the recorded tag order missed setup on the paths
from the report registers into the pair bits, through the report's frame
number (an index comparison, two adders and the joiner's choice), the
12-bit order comparison and the pair's select. Sharing one comparison of
each report with every kept tag among the pairs took 1% off the top's
synthesis area and nothing off the slack, since synthesis had already
shared most of them. The
comparison of the report's index with ``stat_symbol`` is now registered
beside both, and the frame number is kept beside its neighbours, so the
tag needs no adder, and the comparison of the index with 2 is registered
too. Flat timing of top_62_tag read the pair order 0.28 ns worse than the
flow, from a spread of 0.45 ns between the tree's arrivals at the report
and pair registers:

.. code-block:: text

   func          slow       -0.254    -6.416       59     0.184     0.000        0  FAIL
   -0.254 u_align_control.report_index_q[9]$_DFF_PP0_ u_align_control.pair_older_q[53]$_DFFE_PP0P_

The top now repairs setup with a margin of 0.20 ns (flow/dvc_top/setup.tcl).
Flat shift read -0.127 ns from ``scan_en`` into branch 0, whose own tree of
``scan_en`` took 4.2 ns, after the top's tree and the 24 ns between the
rise of group 4 and that of group 0 less the port's 18 ns budget. The
branch now repairs ``scan_en`` from half the cycle in its flow constraints
(constraints/dvc_branch/flow.sdc), and flat shift reads +0.802 ns. The
sign-off constraints are unchanged.

Global route of the final top ended 6,365 tracks over the adjusted
capacity on 5,087 gcell edges, 5,815 of the overflow on Metal3 and Metal5,
with the tightest area at (1,440, 202) um in the strip of the alignment
controller, where release 1.6 ended with 5 edges. The wire length grew
from 2.30 m to 3.35 m. A layout with the fence of that strip at 25% in
place of 33% overflowed more (11,924) and missed setup by 2.1 ns, and one
at 42% overflowed less (4,603) with +0.004 ns, so the fence was kept.
The detailed router ended with no violation at both levels, and sign-off's
routing check found none. The branch's global route ended 3 tracks over on
3 edges.

5 Sign-off
==========

The sign-off command ran on the final databases of branch_22_scan_en and
top_64_port. The figures were first written with ``--record`` in runs of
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
dvc_branch, ``--only drc``          drc with the kit's extra rules passed (1,658 s)
dvc_top, ``--only drc``             drc with the kit's extra rules passed (3,932 s)
==================================  ======================================================

A release run of more than 10,000 cells leaves the kit's extra rules out,
so they were judged by a run of each level's drc check alone on the same
final GDS. The main figures follow (runs/runs.csv, rows signoff_branch_11,
signoff_top_13 and their 115 MHz runs):

==============================  ================  ================  ================  ================
Figure                          branch, 135 MHz   branch, 115 MHz   top, 135 MHz      top, 115 MHz
==============================  ================  ================  ================  ================
Setup, slow, func               +0.312 ns         +1.508 ns         +0.103 ns         +1.391 ns
Hold, fast                      +0.041 ns         +0.041 ns         +0.111 ns         +0.111 ns
Setup, shift                    +17.16 ns         +17.16 ns         +0.851 ns         +0.851 ns
Power, workload                 28.2 mW           24.0 mW           132.4 mW          112.8 mW
Clock power                     5.66 mW           4.83 mW           6.69 mW           5.71 mW
IR drop, function               0.065%            0.056%            0.414%            0.353%
Mutants, design's own bench     26/30, 19/20      26/30, 19/20      27/30, 17/20      27/30, 17/20
Coverage, lines and branches    100%, 99.1%       100%, 99.1%       99.5%, 96.1%      99.5%, 96.1%
==============================  ================  ================  ================  ================

With every run (the record runs), the branch's mutants read 29 of 30 and 19
of 20, and the top's 28 of 30 and 19 of 20. The branch's survivors are
``u_input.enable_q`` without its reset and ``u_noise.data2_q`` stuck at 1,
equivalent by the argument of runs/release_1_6.rst, section 3, as in release
1.6. The top's survivors are one step of the ``u_prev`` write
queue's lookup beyond the newest entry, which the word rule leaves
unreached (design review, section 2), and two mutants of the recorded tag
order: the order of slot 1 of branch 0 against slot 0 of branch 3 stuck at
older, and the branch of the pair's update for a report of branch 3's last
tag taken on the wrong condition. No run holds those two slots with
different symbols at one decision, or reaches the second case with a result
that differs, and no run was added for them in this release. By the
design's own twelve runs, which bind at a release, the top's draw also
leaves the BIST read enable of branch 2 inverted, the CHECK state's match
of the hold flags and the history flag of ``u_prev`` after a begin, which
runs of the extra benches catch.

The first sign-off runs of the top, on top_63_margin, failed one item of the
electrical check at both grades, and every other check passed:

.. code-block:: text

   FAIL  electrical   36 of 37 items passed, 1665 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_aresetn

Setup repair after the tree had taken out the port buffer of
``s_axi_aresetn``, whose net then reached the AXI reset synchronizer and the
test-mode bypass mux directly. The top's repair of the routed database
(flow/dvc_top/eco.tcl) now puts a buffer back at every input port whose net
meets logic, and its setup repair removes no buffer. In top_64_port it
buffered that one port and rerouted 808 nets, at +0.467 / +0.061 ns. The
first run of the top's extra rules, on top_63_margin, was killed for memory
beside four sign-off runs, and was repeated alone on the final GDS.

The project's checks passed on the final layouts: flat timing at both
grades in every mode (+0.026 / +0.022 ns at 135 MHz, +1.314 / +0.022 ns at
115 MHz in func, +0.802 ns in shift, +5.254 ns in capture with ports 1 ns
off), scan shift through all chains (968 to 969 in the branch, 1,104 to
1,106 at the top), reset simulation, scan targets (hold buffers 0.39% and
2.03%, group skew 0.215 and 0.282 ns, edge spacing 2.860 ns), read latency
(5 cycles), shift IR (0.13% and 0.40%), strict antennas, BIST on the final
netlists, the shift multicycle, spares (312 at 1.06% and 408 at 1.82%,
reach 478 and 481 um), clock leaves (928 and 581, every one with a free
load) and the floorplan (54.8%, channels 39.84 um).

``make handoff`` built the views of both levels and checked them, and every
hand-off check passed. The branch's port arcs agree with its layout within
1.5 ps and the top's within 12.4 ps at every corner, every mode's figures
match sign-off's, and both hand-off netlists are EQUIVALENT to their
synthesized netlists. At each corner the trim of the top's views logged
``trst_n hold against clk removed, no such check in timing`` and ``236
input ports examined, 1 groups removed``. The port check that failed on
release 1.6 now reads:

.. code-block:: text

   dvc_top slow: 1247 port figures, 0 off, largest difference 12.4 ps
   dvc_top typ: 1247 port figures, 0 off, largest difference 8.4 ps
   dvc_top fast: 1247 port figures, 0 off, largest difference 4.7 ps
   port_timing dvc_top: 3 passed, 0 failed

runs/release_1_7.sha256 holds the sha256sum of the same 41 files as
runs/release_1_6.sha256, from this working tree, and ``make release-1.6``
rebuilt the layouts and netlists of release 1.6 and matched its hashes.

6 Not run
=========

- The kit's density rules were not run, as in earlier releases.
- No run shows two tags 16 frames apart or two T's two frames apart with
  one index across a time-out wait, which the recorded order also mends.
- In hold_rejoin the model and the RTL differ on the estimate of a branch
  that a disable stops inside a null symbol, so the run uses SMOOTH_SHIFT 0
  (design review, section 2). The model was not changed.
- The full-toggle shift IR of release 1.4 was not run again.
- Run jtag_status_skew runs on the RTL only, as before.
