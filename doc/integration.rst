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
AXI4-Lite, JTAG and scan pins are on the west edge. The
ports, registers and transfer rules are given in the interface specification,
and the floorplan, clocks and budgets in the specification.

2 Views
=======

The views delivered with the block are listed in the following table. They
are built from a clean checkout.

=======================  ==========================  =====================================================
View                     File in build/handoff/L/    Contents
=======================  ==========================  =====================================================
GDS                      ``L.gds``                   final layout of level L (``dvc_branch`` or
                                                     ``dvc_top``), at the top with the four branch
                                                     layouts merged
LEF                      ``L.lef``                   abstract with signal pins, supply taps and
                                                     obstructions over the whole die on every metal up
                                                     to TopMetal1 (``dvc_branch``) or TopMetal2
                                                     (``dvc_top``)
Liberty                  ``L_slow.lib``,             timing model at the slow (1.08 V, 125 C), typical
                         ``L_typ.lib``,              (1.20 V, 25 C) and fast (1.32 V, -40 C) corners
                         ``L_fast.lib``
Verilog netlist          ``L.v``                     final netlist with scan, clock tree, hold buffers
                                                     and fill cells
SPEF                     ``L_slow.spef``,            parasitics of the final layout, one file a corner.
                         ``L_typ.spef``,             The kit has one set of nominal extraction rules, so
                         ``L_fast.spef``             the three files hold the same values. The top's
                                                     files cover its own nets, and the branch files are
                                                     read for each of the four instances.
SDC                      ``L_func.sdc``,             one file for each mode, with the port budgets
                         ``L_shift.sdc``,            resolved against reference pins of the final layout
                         ``L_capture.sdc``,
                         ``L_mbist.sdc``
Scan chain description   ``L_scan_chains.txt``       order and length of the chains (16 at the top, 4 in
                                                     the branch), checked against the netlist
Pin order description    ``L_pin_order.txt``         edge, layer and position of each signal pin
Checksums                ``SHA256SUMS``              SHA-256 sums of the files above
=======================  ==========================  =====================================================

3 Supplies and static levels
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

4 Clocks and modes
==================

The clocks at the boundary are listed in the following table.

======================  ===========  ===============================================================
Port                    Frequency    Connection
======================  ===========  ===============================================================
``clk``                 115 MHz      core clock, shared with the FFT outputs and the deinterleaver
                                     inputs that face the block
``axi_clk_out``         57.5 MHz     output, ``clk`` divided by two inside the block. The AXI
                                     master must be clocked from it, because all ``s_axi_*``
                                     ports and ``irq`` belong to this clock.
``tck``                 20 MHz max   asynchronous to ``clk``
``scan_clk0`` to 4      25 MHz       in shift, from the tester, staggered by 4 ns in the order
                                     0, 1, 2, 3, 4. In capture, one group a cycle (below).
======================  ===========  ===============================================================

The insertion delay of ``clk`` to the port registers is 3.05 ns at the slow
corner and 1.30 ns at the fast corner (sign-off run of ``dvc_top`` at commit
e2b6d49), and the Liberty model carries it. The chip clock tree must balance the FFT and deinterleaver
registers against it.

``axi_clk_out`` stops low for the whole of a core reset. The AXI master is
not reset with the core and keeps its state. Each access that it has under
way is answered after release, with SLVERR if it had not been answered when
the reset fell (interface specification, section 4.1).

The chip paths to and from the ports may take the shares of the period
given in the specification, section 7.4. The Liberty model gives the paths
inside the block.

Capture patterns must pulse the scan clock of exactly one group in each
capture cycle and hold the other four low. A pattern may capture in several
groups one cycle after another. The constraints of the capture mode leave out
the same-edge hold checks between groups on this condition, so a pattern that
pulses two groups on one edge is not covered by the timing sign-off. The
group ports then need no alignment to each other. The functional inputs are
timed against ``scan_clk4`` in capture, and the tester must hold them until
the scan clock edge of the cycle has passed at every group. The flat timing check times
capture with either side 1 ns late (``checks/flat_timing``).

The modes are selected by ``test_mode``, ``scan_en`` and a BIST run, as given
in the interface specification, section 4. The memory BIST runs in
functional mode and is started over AXI or through the TAP. The scan chain
description gives the chain that each ``scan_in`` and ``scan_out`` bit
belongs to.

5 Reset sequence
================

The three resets are independent. Their effects are given in the interface
specification, section 4. At power-up the sequence of the following table
applies.

====  ========================================================================================
Step  Action
====  ========================================================================================
1     Hold ``rst_n``, ``s_axi_aresetn`` and ``trst_n`` low while ``clk`` runs for at least 8
      cycles, so that the divider is cleared and ``aclk`` stops low.
2     Release ``rst_n``. The first carrier transfer can take place three cycles later.
3     Release ``s_axi_aresetn`` with ``rst_n`` or later. The AXI slave accepts transfers at
      most three ``aclk`` cycles after the later of the two releases.
4     Release ``trst_n`` against ``tck``. The TAP follows ``tms`` from the next rising edge
      of ``tck``.
====  ========================================================================================

An AXI reset alone leaves every branch enabled, so the output continues. A
core reset alone also resets the registers, but not the accesses under way
on the AXI bus.

6 FFT side
==========

The FFT serves all tuners, and the block does not stall it outside core reset.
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

The FFT must also send the full range of bins at least once after power-up
before it leaves out a whole word of three positions (specification,
section 2.2). The branch accepts one carrier a cycle on each port, and the
FFT may send at full rate. A disabled branch also accepts and discards its
carriers.

7 Channel decoder side
======================

The soft-bit port gives 256 beats for each combined symbol. ``soft_ready``
may be held low at any time. The output FIFO and the two slots of each branch
absorb about one symbol. If ``soft_ready`` is held low for longer, the
branches drop symbols and count them, and output resumes with the oldest
symbol that a locked branch still holds. The deinterleaver must
therefore accept 256 beats within each symbol period on average.

8 Power connection
==================

Each rail has six taps on TopMetal2, three on each long edge near W/6, W/2
and 5W/6 of the die width W. Their exact positions are in the LEF. The chip
grid must join all taps. The block uses all layers up to TopMetal2 over its
whole area, so no chip wire may cross it.

The static drop inside the block is measured from the taps and limited as in
the specification, section 6.5. The drop of the chip grid up to the taps
comes on top of it. The loads to plan for are given in the following table.

====================================  =============================================
Load                                  Current per rail
====================================  =============================================
Functional, all branches receiving    88 mA (105.7 mW at 1.20 V, sign-off power)
Random-pattern shift at 25 MHz        89 mA (106.7 mW at 1.20 V, checks/ir_shift)
====================================  =============================================

9 Status
========

Both levels pass the sign-off, and the project's own checks pass, on the
layouts of runs branch_07 and top_13 (commits 1418a28 and e2b6d49), and
again in a rebuild from a clean checkout of commit f3d4e0d (``make
signoff``). One item
of the project's own stays in ``signoff/pending``: the design-review model
test of a faded branch misses at 9 dB (section 2 of the README gives its
figures and the other limits of what was run).
