.. ===========================================================================
.. integration.rst: notes for placing Jacana-DVC in a chip
.. ===========================================================================

=====================================
Jacana-DVC integration notes
=====================================

1 Block
=======

Jacana-DVC is a four-branch DAB transmission mode I soft-decision diversity
combiner, delivered as the hard macro ``dvc_top`` in IHP SG13G2. It takes
carriers from the FFT of the tuner DSP on its north edge and gives 4-bit soft
bits to the deinterleaver of the channel decoder on its south edge. The
AXI4-Lite, JTAG and scan pins are on the west edge. The ports, registers and
transfer rules are given in the interface specification, and the floorplan,
clocks and budgets in the specification.

The macro is 5,085.12 x 1,273.86 um (6.48 mm2). It holds four copies of the
hardened branch ``dvc_branch`` (1,183.68 x 1,016.82 um) in a row along its
north edge. It is built for a core clock of 135 MHz and signed off at 135
MHz and at 115 MHz on the same layout. Figures in these notes come from the
layouts of release 1.4 (runs branch_15_cover and top_49_cover) and their
sign-off runs at 135 MHz, unless a row names another grade or source.
Section 16 lists what changed from release 1.3, and sections 13 to 15 the
earlier releases.

2 Views
=======

``make handoff`` builds the views of both levels from the final layouts into
``build/handoff/<level>/`` and checks each against the layout that it
describes (``checks/handoff``). The views are listed in the following table.

=======================  ==========================  =====================================================
View                     File                        Contents
=======================  ==========================  =====================================================
GDS                      ``L.gds``                   final layout of level L (``dvc_branch`` or
                                                     ``dvc_top``), at the top with the four branch
                                                     layouts merged
LEF                      ``L.lef``                   abstract with signal pins, supply pins and
                                                     obstructions over the whole die on every metal up
                                                     to TopMetal1 (``dvc_branch``) or TopMetal2
                                                     (``dvc_top``)
Liberty                  ``L_slow.lib``,             timing model at the slow (1.08 V, 125 C), typical
                         ``L_typ.lib``,              (1.20 V, 25 C) and fast (1.32 V, -40 C) corners,
                         ``L_fast.lib``              each written in a session of its own. The top's
                                                     model keeps only the input checks that timing of
                                                     the layout finds
Verilog netlist          ``L.v``                     final netlist with scan, clock tree, hold buffers
                                                     and fill cells
SPEF                     ``L_slow.spef``,            parasitics of the final layout, one file a corner.
                         ``L_typ.spef``,             The kit has one set of nominal extraction rules, so
                         ``L_fast.spef``             the slow and fast files are the nominal extraction
                                                     scaled by 1.12 and 0.88, as their headers state
SDC                      ``L_func.sdc``,             one file for each mode, with the port budgets
                         ``L_shift.sdc``,            resolved against reference pins of the final layout
                         ``L_capture.sdc``,
                         ``L_mbist.sdc``
Scan chain description   ``L_scan_chains.txt``       each chain with its scan-in and scan-out ports,
                                                     clock group, length and flip-flop order
Pin order description    ``L_pin_order.txt``         edge, layer and position of each signal pin
Spare-cell list          ``L_spares.txt``            island, instance, cell, place and orientation of
                                                     each spare cell
Grade                    ``L_grade.txt``             speed grade of the views, its clock periods, and
                                                     the other grade that the layout is signed off at
Checksums                ``SHA256SUMS``              SHA-256 sums of the files above
=======================  ==========================  =====================================================

The Liberty port arcs of both levels agree with flat timing of the same
layout within 1.5 ps in the branch and 12.4 ps at the top at every corner
(checks/handoff, port_timing, on the release 1.7 layouts). The top's views
have no hold check of ``trst_n`` against ``clk``, because its release into
``clk`` passes a reset synchronizer (specification, section 4.3). The views are
written with the 135 MHz constraints. The output tables count the pin's own
capacitance, the wire inside the block, in the load, so chip timing adds
only the load outside the block.

The SRAM has a typical-corner Liberty model and an abstract without antenna
areas in the kit. Timing figures through an SRAM at the slow and fast
corners are therefore the kit's derated typical model, and are estimates.

3 Ports
=======

The ports of ``dvc_top`` are placed as in the following table. Positions are
the pin centres in um, counted from the west end of the north and south edges
and from the south end of the west edge. The pin order description gives
each bit.

.. include:: generated/dvc_top_ports.rst

4 Supplies and static levels
============================

The block runs from one core supply of 1.2 V nominal and is timed at 1.08 V
at the slow corner. It has no power domains and no level shifters.

In operation the test pins are set as in the following table.

==========================  ============  =====================================================
Port                        Level         Note
==========================  ============  =====================================================
``test_mode``               0
``scan_en``                 0
``scan_clk0`` to 4          0             ignored in operation, but must not float
``scan_in``                 0
``trst_n``                  pulsed low    at power-up, then high or held low when JTAG is
                                          not used
``tck``, ``tms``, ``tdi``   0, 1, 1       when JTAG is not used
==========================  ============  =====================================================

5 Clocks
========

The clocks at the boundary are listed in the following table with their
insertion delay from the port to the registers: for the functional clocks
the mean over the registers that face the ports (sign-off's clocks check at
135 MHz), for the scan clocks the spread of the latest arrival over each
scan group (``checks/scan_targets``). Both come from static timing with one
corner loaded at a time.

=================  ===============  ==========================================  ===================
Port               Frequency,       Connection                                  Insertion, slow /
                   135 / 115 grade                                              fast (ns)
=================  ===============  ==========================================  ===================
``clk``            135 / 115 MHz    core clock, shared with the FFT outputs     2.47 / 1.05
                                    and the deinterleaver inputs that face the
                                    block
``axi_clk_out``    67.5 / 57.5 MHz  output, ``clk`` divided by two inside the   2.78 / 1.18
                                    block (``aclk``). The AXI master must be    from ``clk``
                                    clocked from it, because all ``s_axi_*``
                                    ports and ``irq`` belong to this clock.
``tck``            20 MHz max       asynchronous to ``clk``                     0.42 / 0.18
``scan_clk0`` to   25 MHz           shift and capture clocks of the five scan   3.2 to 3.6 /
``scan_clk4``                       groups, from the tester                     1.3 to 1.5
=================  ===============  ==========================================  ===================

Inside the branch, the mean insertion from its clock pin to the registers
at its ports is 1.30 ns at the slow corner and 0.55 ns at the fast one. Its
SRAMs are clocked 0.40 ns ahead of those registers at the slow corner, for
their read path (specification, section 7.1).

The chip clock tree must balance the FFT and deinterleaver registers
against the insertion of ``clk``, since the port budgets count from the
clock arrival at the block's own registers (section 10). ``axi_clk_out``
stops low for the whole of a core reset.

In shift the scan clocks rise at 0, 4, 8, 12 and 16 ns of the 40 ns cycle,
in the order ``scan_clk0`` to ``scan_clk4``, so that the groups do not
switch together. In capture each cycle pulses the scan clock of exactly one
group and holds the other four low. A pattern may capture in several groups
one cycle after another. The capture constraints leave out the same-edge
hold checks between groups on this condition, so a pattern that pulses two
groups on one edge is not covered by the timing sign-off. The functional
inputs are timed against ``scan_clk4`` in capture, and the tester must hold
them until the scan clock edge of the cycle has passed at every group.

6 Resets
========

The three resets are independent. The following table gives what each does
alone. The interface specification, section 4, gives the cycle counts.

====================  ===================================================================
Reset                 Effect
====================  ===================================================================
``rst_n``             Resets the branches, alignment controller, combiner, output FIFO,
                      BIST controller and clock divider. ``car<b>_ready`` and
                      ``soft_valid`` are low and ``axi_clk_out`` stops low. The AXI
                      slave keeps the accesses under way and answers them after release,
                      with SLVERR for those not answered when the reset fell. The TAP
                      runs on, and a BIST request from it is kept. One made during
                      the reset runs after release, and one that the BIST controller
                      has already taken does not run again.
``s_axi_aresetn``     Resets the AXI slave, the RW registers and IRQ_STATUS. The core goes
                      on with the reset values (every branch enabled), so the output
                      continues. The RO registers go on showing the state of the core.
``trst_n``            Resets the TAP only, to Test-Logic-Reset with IDCODE selected.
                      A BIST request not yet acknowledged is kept.
====================  ===================================================================

At power-up the sequence of the following table applies.

====  ========================================================================================
Step  Action
====  ========================================================================================
1     Hold ``rst_n``, ``s_axi_aresetn`` and ``trst_n`` low while ``clk`` runs. ``rst_n`` must
      stay low for at least 510 rising edges of ``clk``, so that the branches clear
      their buffers, and the other two for at least 8 cycles, so that the divider is
      cleared and ``axi_clk_out`` stops low.
2     Release ``rst_n``. The first carrier transfer can take place four cycles later.
3     Release ``s_axi_aresetn`` with ``rst_n`` or later. The AXI slave accepts the first
      request at the fourth rising edge of ``axi_clk_out`` after the later of the two
      releases.
4     Release ``trst_n`` against ``tck``. The TAP follows ``tms`` from the next rising edge
      of ``tck``.
====  ========================================================================================

7 Scan and memory test
======================

Scan runs with ``test_mode`` at 1. ``scan_en`` at 1 shifts the 16 chains
from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the staggered scan clocks of
section 5, and ``scan_en`` at 0 captures, one group a cycle. Each chain
starts with flip-flops of the top (group 4) and ends in one of the four
segments of a branch (group 0 to 3), 1,056 to 1,065 flip-flops in all. The
chain description ``dvc_top_scan_chains.txt`` of the hand-off gives every
chain's ports, groups, length and flip-flop order, and ``checks/scan_shift``
shifts patterns through all 16 chains of the final netlist. Patterns are
not delivered. After scan test the core must be reset for at least 510
cycles, as at power-up, because shift and capture change the symbol tags and
can write the SRAMs. The memory BIST runs March C- on all eight SRAMs in
functional mode. It is started over AXI or through the TAP, and it reports
a fail bit per SRAM. While a run is busy, no enabled branch may receive
carriers, so the branches must be disabled or their streams stopped for the
run. A run overwrites both SRAMs of every branch. Symbols held or read during
it leave with undefined soft bits, and the first symbol after it is
demodulated against zero (interface specification, section 2.4).

8 Power connection
==================

Each rail has six taps on TopMetal2, three on each long edge, at W/6, W/2
and 5W/6 of the die width W. The chip grid must join all twelve. Their
centres are given in the following table.

======  ======  ==========================================
Rail    Edge    Tap centres x, y (um)
======  ======  ==========================================
VDD     south   (847.52, 23.74), (2,542.56, 23.74), (4,237.60, 23.74)
VDD     north   (847.52, 1,250.12), (2,542.56, 1,250.12), (4,237.60, 1,250.12)
VSS     south   (847.52, 6.74), (2,542.56, 6.74), (4,237.60, 6.74)
VSS     north   (847.52, 1,267.12), (2,542.56, 1,267.12), (4,237.60, 1,267.12)
======  ======  ==========================================

The specification limits the static drop to 2% of the 1.20 V supply at 1.25
times the heavier load, or 1.6% at the load. The following table gives the
current of each load and the share of that 1.6% that the block uses inside
its taps. The rest is left to the chip grid up to the taps.

=======================================  =============  ============  ============  ============
Load                                     Current per    Drop, top     Drop, branch  Left to the
                                         rail           (limit 1.1%)  (limit 0.5%)  chip
=======================================  =============  ============  ============  ============
Functional at 135 MHz, all branches      105 mA         0.37%         0.07%         1.16%
receiving
Random-pattern shift at 25 MHz           90 mA          0.37%         0.12%         1.11%
=======================================  =============  ============  ============  ============

The functional figures are sign-off's, and the shift figures those of
``checks/ir_shift``, which reads the final DEF as sign-off does and feeds
each branch where the top's TopMetal2 straps cross its supply pins. With
every flip-flop toggling in every shift cycle, which a random pattern does
in half of them, the branch reads 0.25% and the top 0.63%
(``checks/ir_shift --toggle 1.0``). At 115 MHz the functional load draws
less (section 16).

9 Boundary rules
================

The block uses every layer up to TopMetal2 over its whole area, and its LEF
obstructs them all, so no chip wire may cross it. Its signal pins lie on
Metal2, Metal3 and Metal4 at the die edge. A chip wire that reaches a pin
should leave it on the pin's layer or the one above.

Sign-off reads each level alone, and the branch through its abstract, which
states no antenna areas. The top's layout puts an ``sg13g2_antennanp`` diode
beside each branch input and beside each top gate that a branch drives.
``checks/antenna_strict`` runs the kit's antenna deck, made strict for
drivers that only a higher metal joins, on the merged GDS of the top. The
block's input pins carry no diode of their own, so a chip net longer than
the kit's ratios allow into a block input needs a diode outside the block.

10 Port budgets
===============

The budgets at the ports are the share of the clock period that the chip
may take outside the block. They count from the clock arrival at the
block's registers, so the chip clock tree must match the insertion of
section 5. The following table gives them, with what the chip must meet.

==========================================  ===============  ============  ==========================================
Ports                                       Reference        Outside       Chip must meet, 135 / 115 MHz
==========================================  ===============  ============  ==========================================
``car*`` inputs, ``soft_ready``             ``clk``          40%           2.96 / 3.48 ns from its register to the pin
``car*_ready``, ``soft_*`` outputs          ``clk``          40%           2.96 / 3.48 ns from the pin to its register
``s_axi_*``, ``irq``                        ``axi_clk_out``  50%           7.41 / 8.70 ns each way
``scan_in*``, ``scan_out*``, ``scan_en``    scan clocks      45%           18 ns each way, tester
``tdi``, ``tms``, ``tdo``                   ``tck``          18 ns         18 ns each way
==========================================  ===============  ============  ==========================================

The delivered SDC files are those of the 135 MHz grade. A chip that runs
the block at 115 MHz sets the core period to 8.695 ns and the AXI clock to
17.39 ns, and the budgets above follow as the shares of those periods.

In shift and capture the same shares apply against the scan clocks: the
top group's ``scan_clk4`` for every functional port except ``car<b>_ready``,
which is timed against the scan clock of branch b's group, since branch b
drives it. Until release 1.1 the ready outputs were timed against
``scan_clk4`` and fell under the shift mode's multicycle from the branch
groups, which only the scan enable justifies at flip-flops (section 7).

Drivers of ``sg13g2_buf_4`` strength and loads of 10 fF are assumed at every
port. Every minimum delay is zero, so the chip must hold each input for the
hold time that the Liberty view gives.

11 FFT side
===========

The FFT serves all tuners, and the block stalls it only in core reset.
In return the FFT must keep the rules of the following table on each carrier
port. The sections are those of the interface specification.

=========  ===========================================================================
Section    Obligation
=========  ===========================================================================
2.1        Send bins -(768 + R) to 768 + R of each symbol, with R = 2 for the
           delivered ``NUM_HYPOTHESES`` of 5. Bins outside that range are discarded.
6.2        Send the bins of a symbol in ascending order.
2.1        Raise ``car<b>_start`` on the first transfer of each symbol.
2.1        Hold ``car<b>_null`` high on all carriers of a null symbol, and low on all
           carriers of other symbols.
6.2        Leave out bins only within the rule on left-out bins.
=========  ===========================================================================

The branches clear their buffers while the core reset is asserted
(specification, section 2.2), so no carrier waits after the release. The branch accepts one carrier a cycle on each port, and the
FFT may send at full rate. A disabled branch also accepts and discards its
carriers.

12 Channel decoder side
=======================

The soft-bit port gives 256 beats for each combined symbol. ``soft_ready``
may be held low at any time. The output FIFO and the two slots of each branch
absorb about one symbol. If ``soft_ready`` is held low for longer, the
branches drop symbols and count them, and output resumes with the oldest
symbol that a locked branch still holds, and every symbol stored after it
follows in order, whatever the length of the hold. The deinterleaver must
therefore accept 256 beats within each symbol period on average.

13 Changes in release 1.1
=========================

Release 1.1 changes the rule by which the alignment controller corrects
the frame parity of a branch that joins the waiting set (specification,
section 3.1). Release 1.1 is commit 4aed9ab, signed off at both levels from
a clean checkout, with its views built and checked by ``make handoff``
(runs/release_1_1.rst, section 6). Ports, pins, pin order, outline,
supplies and the branch are unchanged. The changes that chip integration
sees are listed in the following table.

=========================  ================================================================
View or figure             Change from release 1.0
=========================  ================================================================
``dvc_branch`` views       none, each file byte for byte that of release 1.0
``dvc_top`` GDS, netlist,  the patch in the centre strip: 441 cells added, 138 removed,
SPEF                       no other cell moved or resized, and the nets that touch them
                           rerouted
``dvc_top`` LEF            same pins, outline and obstructions
``dvc_top`` Liberty        regenerated from the patched layout at every corner
``dvc_top`` SDC            in shift and capture, ``car<b>_ready`` is budgeted against the
                           scan clock of branch b (section 10)
Scan chains                eight flip-flops added to chain 5, 1,056 to 1,065 flip-flops
                           a chain
Registers                  ``dvc_align_control`` keeps for each branch the parity recorded
                           at its phase reference symbol and whether a member gave it
Timing                     setup in operation at the slow corner +0.537 ns (was +0.838),
                           flat +0.275 ns (was +0.634); hold unchanged, and setup in
                           the test modes within 7 ps of release 1.0
Power                      106.4 mW on the workload (was 106.3)
=========================  ================================================================

14 Changes in release 1.2
=========================

Release 1.2 keeps the RTL, ports, clocks, modes, grid and chains of release
1.1 and lays out both levels again with spare cells. The changes that chip
integration sees are listed in the following table.

=========================  ================================================================
View or figure             Change from release 1.1
=========================  ================================================================
Outline                    ``dvc_top`` 5,085.12 x 1,273.86 um (was 5,060.16 x 1,266.30),
                           ``dvc_branch`` 1,183.68 x 1,016.82 um (was 1,177.44 x 1,013.04)
Pins                       same pins, edges and layers; positions follow the new outline
                           (``L_pin_order.txt``)
Power taps                 same rule, new centres (section 8)
Power grid                 same rings, straps and taps; the via stacks from the Metal1 rails
                           to the TopMetal1 straps of ``dvc_top`` hold four cuts side by side
                           in the middle of each strap (specification, section 6.4)
Spare cells                408 in 34 islands in each branch and 240 in 20 islands at the
                           top, listed in ``L_spares.txt``, tied and dont_touch, with open
                           outputs (specification, section 6.6)
Scan chains                16 chains of 1,056 to 1,058 flip-flops; no spare is on a chain
Timing                     setup in operation at the slow corner +0.828 ns (was +0.537),
                           flat +0.668 ns (was +0.275); hold +0.112 ns (was +0.112)
Power                      105.8 mW on the workload (was 106.4)
IR drop, function          0.31% at the top (was 0.39%), 0.06% in the branch
DRC                        clean with the kit's extra rules at both levels
=========================  ================================================================

15 Changes in release 1.3
=========================

Release 1.3 resets ALIGN_TIMEOUT to 7 (1,792 cycles) in place of 8, and the
ID register reads 0x4456_4302, its low byte being the revision of the
function (interface specification, section 5). Both are patched into the
top of release 1.2 in metal only. The changes that chip integration sees are
listed in the following table.

=========================  ================================================================
View or figure             Change from release 1.2
=========================  ================================================================
Function                   a stopped tuner costs the leading branches one symbol at the
                           fastest delivery of the FFT (was two); software that wrote
                           ALIGN_TIMEOUT sees no change
Masks                      Via1, Metal2, Via2 and Metal3 of ``dvc_top`` differ
                           (``dvc_top_masks.txt``); every other layer, and all of
                           ``dvc_branch``, is the same
Outline, pins, power taps  same
LEF, Liberty, SPEF         ``dvc_top`` views rebuilt from the patched layout; the branch's
                           are those of release 1.2
Spare cells                8 of 240 at the top used, marked in ``dvc_top_spares.txt``;
                           the branch's list marks all 408 as free
Scan chains                same chains and order; ``dvc_top_scan_chains.txt`` now lists
                           the 1,078 flip-flops whose Q holds the complement of their
                           register bit, ALIGN_TIMEOUT bits 0 to 2 among them
Timing                     setup +0.828 ns and hold +0.112 ns, as before
Power, IR drop             105.8 mW, 0.31% at the top, as before
=========================  ================================================================

16 Changes in release 1.4
=========================

Release 1.4 is the 135 MHz grade of release 1.3's function, laid out
afresh at both levels. The function, the register map, the ID and the
ports are those of release 1.3. The changes that chip integration sees are
listed in the following table.

=========================  ================================================================
View or figure             Change from release 1.3
=========================  ================================================================
Clocks                     ``clk`` up to 135 MHz (7.407 ns) and ``axi_clk_out`` up to 67.5
                           MHz; signed off at 115 MHz as well
Port budgets               the same shares of the shorter periods (section 10)
Insertion                  ``clk`` 2.47 / 1.05 ns (was 2.36 / 1.01), ``axi_clk_out`` 2.78 /
                           1.18 ns (was 2.72 / 1.15)
Outline, pins, power taps  same outline, pin edges and taps; pins placed afresh
                           (``dvc_top_pin_order.txt``)
All views                  rebuilt from the new layouts of both levels, and every mask
                           differs from release 1.3
Timing models, SDC         written at 135 MHz; the SDC files give the 135 MHz periods
Spare cells                300 in each branch and 408 at the top, every row within
                           500 um of each kind; every clock leaf has a free load
Scan chains                16 chains of 1,056 to 1,058 flip-flops, in a new order
Power, IR drop             125.8 mW at 135 MHz and 107.2 mW at 115 MHz; 0.37% and 0.31% at
                           the top
=========================  ================================================================

17 Changes in release 1.5
=========================

Release 1.5 mends eight faults of release 1.4 and is laid out afresh at both
levels with the outlines, pin edges and taps of release 1.4. The changes
that chip integration sees are listed in the following table.

=========================  ================================================================
View or figure             Change from release 1.4
=========================  ================================================================
ID                         0x4456_4303, revision 0x03
Function                   buffers cleared after every core reset, queued ``u_prev``
                           writes forwarded, gains in rotation (within 614 cycles), tags
                           ordered after the last combined tag by frame, time-out bit
                           cleared by the branch's own lock (interface specification,
                           sections 6.4, 6.7 and 6.9)
TAP                        falling-edge update in Update-IR and Update-DR, a BIST request
                           kept through a TAP reset alone, MBIST_STATUS through a
                           handshake (interface specification, section 2.4)
SDC                        ``scan_en`` timed in shift with its 45% budget, the BIST
                           enable timed in mbist (specification, section 4.2)
All views                  rebuilt from the new layouts of both levels
Scan chains                16 chains of 1,081 to 1,083 flip-flops, in a new order
Power, IR drop             129.3 mW at 135 MHz and 110.2 mW at 115 MHz; 0.39% and 0.33%
                           at the top
=========================  ================================================================

18 Changes in release 1.6
=========================

Release 1.6 mends four faults of release 1.5 and is laid out afresh at both
levels with the outlines, pin edges and taps of release 1.5. The changes
that chip integration sees are listed in the following table.

=========================  ================================================================
View or figure             Change from release 1.5
=========================  ================================================================
ID                         0x4456_4304, revision 0x04
Carrier ports              after a core reset ``car<b>_ready`` can fall once, for at most
                           1,088 cycles, while the branch holds a carrier for its clear
                           (interface specification, section 6.4)
Function                   no write lost to the clear after reset, forwarded ``u_prev``
                           words matched by their tag, tags with 5-bit frame numbers and an
                           old bit (interface specification, sections 6.4 and 6.9)
TAP                        a BIST request taken with ``tck`` stopped runs once through a
                           core reset alone, MBIST_STATUS within seven ``tck`` plus six
                           ``clk`` cycles of the state (interface specification, 2.4)
SDC                        ``trst_n`` bounded into the reset synchronizer of the BIST
                           request record (specification, section 4.3)
All views                  rebuilt from the new layouts of both levels
Scan chains                16 chains of 1,098 to 1,100 flip-flops, in a new order
Power, IR drop             131.1 mW at 135 MHz and 111.7 mW at 115 MHz; 0.38% and 0.32%
                           at the top
=========================  ================================================================

19 Changes in release 1.7
=========================

Release 1.7 mends two faults of release 1.6 and the top's timing views, and
is laid out afresh at both levels with the outlines, pin edges and taps of
release 1.6. The changes that chip integration sees are listed in the
following table.

=========================  ================================================================
View or figure             Change from release 1.6
=========================  ================================================================
ID                         0x4456_4305, revision 0x05
Carrier ports              ``car<b>_ready`` is low only in core reset, as in release 1.5
Power-up                   ``rst_n`` low for at least 510 rising edges of ``clk`` (section 6),
                           and the same reset after scan test (section 7)
Function                   buffers cleared while the core reset is asserted, symbol tags
                           kept through a core reset, and the order of every two kept tags
                           recorded when the later is written (interface specification,
                           sections 6.4 and 6.9)
Liberty                    the top's views have no hold check of ``trst_n`` against ``clk``
                           (section 2)
All views                  rebuilt from the new layouts of both levels
Scan chains                16 chains of 1,104 to 1,106 flip-flops, in a new order
Power, IR drop             132.4 mW at 135 MHz and 112.8 mW at 115 MHz; 0.41% and 0.35%
                           at the top
=========================  ================================================================

20 Not checked
==============

The following was not run or not checked for this release.

* No scan patterns were generated, so the fault coverage of the block, and
  of capture with one group a cycle, is not known.
* The kit gives one set of nominal extraction rules. The slow and fast
  parasitics are that set scaled, so corner spreads of the wiring are
  estimates.
* The SRAMs are timed at the slow and fast corners through their derated
  typical model.
* The kit's density rules were not run at either level.
* Static IR drop only. No dynamic drop or electromigration beyond
  sign-off's checks of the block's own grid was analysed, and the chip grid
  up to the taps is not modelled.
* Glitch power is left out of the power figures, since the activity comes
  from a simulation without cell delays.
