.. ===========================================================================
.. spec.rst: architecture, floorplan and budgets of Jacana-DVC
.. ===========================================================================

=====================================
Jacana-DVC specification
=====================================

1 Design
========

Jacana-DVC combines the differential soft bits of four DAB transmission mode I
receiver branches into one 4-bit soft-bit stream for the channel decoder. It
sits between the tuner DSP, whose FFT is shared by all tuners, and the
deinterleaver of the channel decoder. It is built in IHP SG13G2 for a core
clock of 135 MHz, and the same layout is signed off at 115 MHz as well.

One branch partition, ``dvc_branch``, is hardened once and placed four times
as ``u_branch0`` to ``u_branch3`` under the top level ``dvc_top``. The names of
levels, instances, clocks, modes and port prefixes below are fixed, because
the locked limits in ``signoff/`` refer to them. The levels are listed in the
following table with their planned sizes.

==============  ==============================  ===================  ========================================
Level           Instances                       Planned cells        Macros
==============  ==============================  ===================  ========================================
``dvc_branch``  ``u_branch0`` to ``u_branch3``  18,000 each          ``u_prev`` and ``u_soft``, both
                                                                     ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``dvc_top``     one                             12,000 of its own    the four branches
==============  ==============================  ===================  ========================================

Ports, registers, transfer rules and the bit-exact arithmetic are given in
the interface specification. This document gives the structure behind them,
the floorplan, the timing budgets and the plan of verification.

The size of a branch is set by ``NUM_HYPOTHESES``, the number of carrier
offsets that the synchronizer tests in parallel. It is odd and may be set
from 5 to 11, and the value nearest 18,000 cells per branch is taken. Trial
synthesis gave 21,540 cells with 5 and 22,645 with 7 (run branch_00), so the
branch is built with 5, which gives a lock range of +/-2 carriers. Nothing
else is sized to reach a cell count. A change of ``NUM_HYPOTHESES`` changes R
in the interface specification, section 6.1, and with it the bins that the
FFT must send.

2 Branch data path
==================

2.1 Pipeline
------------

Carriers enter at up to one per cycle in ascending bin order. The branch does
not stall the FFT outside reset, because the FFT serves all tuners. A disabled
branch accepts and discards its carriers, and a symbol that finds its slot
full is dropped and counted. The stages of the branch are listed in the
following table in the order of the data flow.

========================  ==============================================================
Stage                     Function
========================  ==============================================================
Input                     Registers the carrier port, subtracts the offset in force and
                          maps the bin to its position (0 to 1,535). Discards bins
                          outside the active set and positions that do not rise. Tracks
                          symbol start and close, null symbols, the symbol index and the
                          frame parity.
Previous-symbol buffer    ``u_prev`` holds the last symbol, three 20-bit carriers a word
                          (512 words for 1,536 carriers) with a symbol tag. One read
                          and one write every three carriers share its single port.
Demodulator               One pipelined complex multiplier forms the product of the
                          carrier and the conjugate of the same carrier one symbol
                          earlier.
Derotation                Turns the product back by the phase step that the offset
                          adds between symbols, 88.59 degrees a bin, as whole quarter
                          turns and a residual from a constant table (interface
                          specification, section 6.4).
Synchronizer              Runs on the phase reference symbol. Forms the product of
                          adjacent carriers and correlates it with the reference phase
                          steps of ETSI EN 300 401, clause 14.3.2, for each hypothesis.
                          One generator feeds a tap line, so each hypothesis needs only
                          a quarter-turn rotation and two accumulators. Selects the
                          winner, compares it with the threshold and keeps the lock
                          state.
Noise estimator           Accumulates, for each of 16 subbands of 96 carriers, the
                          squared distance of the product from the nearest DQPSK axis
                          and its magnitude, and smooths both over symbols with a
                          first-order filter. An empty estimate takes its first sums
                          unsmoothed.
Divider                   Shared and sequential. Computes the gain of each closed
                          subband in rotation, the smoothed magnitude over the smoothed
                          spread, lowered to zero toward a subband of noise alone.
Soft scaling              Multiplies both parts of the product by the gain of its
                          subband, rounds and saturates to 5 bits.
Soft-bit buffer           Packs six carriers into a 60-bit word with a store tag and
                          writes it to ``u_soft`` in a cycle without a read request.
                          Keeps the state of the two slots and reports each symbol to
                          the top.
========================  ==============================================================

The top adds the soft bits of the branches with equal weight, so each branch
scales its products by the weight that a maximum-ratio combination would give
them. A carrier of symbol k is r_k = h s_k + n_k, with channel gain h, a
transmitted symbol of unit magnitude and complex noise of variance N. With
the DQPSK step d, the differential product is::

    z = r_k r_(k-1)* = |h|^2 d + h s_k n_(k-1)* + h* s_(k-1)* n_k + n_k n_(k-1)*

The three noise terms are uncorrelated, so z has the mean ``|h|^2 d`` and the
variance::

    var(z) = 2 |h|^2 N + N^2

The weight that maximizes the signal-to-noise ratio of the sum, and that
makes a soft bit proportional to its log-likelihood ratio for Gaussian noise,
is w = ``|h|^2`` / var(z). It is 1 / 2N for a strong branch and ``|h|^2`` / N^2 for a
branch whose noise dominates, so it falls with the branch's signal-to-noise
ratio G = ``|h|^2`` / N once G is well below 1.

The branch measures, over the carriers of a subband, the mean magnitude
m = E(``|dr|`` + ``|di|``) and the spread s = E(e^2) of interface specification,
section 6.7. For a strong branch m = 1.41 ``|h|^2`` and s = var(z), so the ratio
m / s is 1.41 w. For a branch whose noise dominates, m is the mean magnitude
of the noise term, N, and s is 0.36 N^2, so m / s is 2.75 / N whatever the
channel gain. The ratio alone therefore gives a faded branch soft bits of
unit spread, which was DR-6 of the design review.

The quotient q = m^2 / s depends on G alone. For noise alone z has a uniform
phase, E(``|z|``) = pi N / 4 and E(``|z|^2``) = N^2, so q has its lowest value
q0 = pi / (pi - 2), or 2.75. For a strong branch q is about G. Taking q0 s
as the share of the noise in m^2, ``|h|^2`` is in proportion to
sqrt(m^2 - q0 s), and the weight w to (m / s) sqrt(1 - q0 / q).
The divider approximates the root by a straight line. With the ratio
g = m / s and the floor g0 = g q0 / q, which is a constant over m, the gain
is::

    gain = max(0, min(g, 4 (g - g0)))

The gain is zero for noise alone and equals the ratio where q is at least
4 q0 / 3, or 3.7. Between them it lies above the root for q above 2.9,
because a lower gain there leaves more soft bits at zero after the
combiner's shift. The floor assumes 96 carriers a subband, so a subband with
left-out bins reads as noisier than it is.

The floor is in proportion to 1 / m, so it does not cancel in a filter that
starts from zero as the ratio does. A subband whose smoothed magnitude is
zero, as after reset, therefore takes the sums of its next update unsmoothed.

One sequential divider that delivers a quotient bit a cycle serves all 16
subbands, in rotation from the subband after the one it started last. It
finds the ratio and the floor one after the other, in 35 cycles, or in 19 or
3 cycles when a quotient saturates. With every bin received at one carrier a
cycle a subband closes at most every 96 cycles, the divider is idle at each
close and the gain is ready 40 cycles after it. With bins left out as the
interface specification (section 6.2) allows, all 16 subbands can close
within 32 cycles. A subband then waits for the other 15 and, if it closed
again just after its own division started, for that division too. Estimate
writes never come in consecutive cycles, so each start is deferred by at
most one cycle, and the gain is ready at most 13 + 16 x 36 + 35 - 10 = 614
cycles after the close: 13 cycles to the request, 16 services of 36 cycles,
its own division, less the 10 cycles from a carrier to its gain read. A
second divider would meet 48 cycles in every case only at an area that the
branch cannot spare.

2.2 Buffers and tags
--------------------

``u_prev`` and ``u_soft`` carry a 4-bit tag in bits 63:60 of each word. A
word whose tag does not belong to the symbol in question reads as zero. A
position that no carrier reached therefore needs no write. Clearing the
missed words at the close of a symbol would take up to 512 port cycles while
the next symbol is already arriving, and the branch would have to stall the
FFT.

The words keep their contents through a core reset, and after power-up hold
random data with random tags. The tag counters of ``u_prev`` and ``u_soft``
have no reset and keep counting through a core reset, so the words written
before it carry older tags than any symbol after it and read as zero. While
the core reset is asserted each branch also writes zero to one word of both
SRAMs in every cycle, from a 9-bit word counter without reset that runs on
the reset level, brought into ``clk`` through a two-stage synchronizer
without reset. Each pass ends with word 511, and the tag counters are then
set to zero, so a reset of at least 510 rising edges of ``clk`` at the port
leaves both SRAMs empty and the tags at their start. Power-up needs that
reset, because the tags and words are random until then. A clear after the
release could not keep up with a symbol that starts four cycles later and
leaves out words, without holding the port or losing writes, and a valid
bit for each word (1,024 flip-flops) would take the branch out of its
utilization band. The clear does not write while the SRAMs are on their
BIST ports, and March C- leaves every word at zero.

Reads of ``u_prev`` take priority, because the demodulator cannot wait.
Writes wait in a queue of four words for the free cycles of the port. A word
that receives at least two carriers leaves one free cycle for its own write.
A read of a word whose write is still queued, or is pushed in the same
cycle, takes the newest queued entry for that word with its tag, which is
captured beside the read data and selected after its register, and the tag
is compared as for a word read from the SRAM.
Bins may therefore be left out only as the interface specification, section
6.2, allows (see DR-13 of the design review).

``u_soft`` holds two slots of 256 words. The slot of a symbol is bit 0 of its
index in all branches, so the four branches agree on where a symbol lies. Symbol 76 and the next frame's symbol 2 share slot 0 three symbol
periods apart. A slot is written only after the top has released it.

Soft bits are stored for symbols 2 to 76 of a frame. Every null symbol starts
a frame, whatever the count of symbols before it, so a short or broken frame
brings the index back in step at the next null symbol.

2.3 Acquisition and lock
------------------------

A detected offset that differs from the one in force becomes pending and
takes effect at the start of the next null symbol. ``u_prev`` then always
holds a phase reference symbol that was stored at the offset in force, and
lock is reported from symbol 2 of the frame that follows. The soft bits of
the frame in which the offset was detected are not combined.

3 Top level
===========

3.1 Alignment and combination
-----------------------------

The top contains the alignment controller and the combiner at the centre of
the south strip, and the AXI4-Lite slave, the memory BIST controller, the TAP
and the clock divider in the west column.

The alignment controller keeps the tags of the full slots of each branch. It
selects the oldest tag held by a branch of the waiting set and combines that
symbol once every branch of the set has completed it, dropped it or completed
a later one. Older slots are released unread and counted. The controller also
keeps the tag that it combined last and releases unread any slot that is not
newer, so a branch that joins the set late cannot bring back a symbol that
was already combined. The controller then issues 256 reads of the slot in
lockstep to the branches whose slot holds the symbol and masks the others,
whose buffer ports are left to them.

A branch whose tuner stops sending carriers keeps its lock, because lock is
judged only on a phase reference symbol after a null symbol, and would hold
the set without end. The controller therefore times out a branch that has
not completed the awaited symbol within ALIGN_TIMEOUT units of 256 cycles,
releases its slots and combines without it. The branch rejoins with its next
symbol 2, the first symbol of a frame that it has followed from the null
symbol on, so a tuner that resumes in mid-frame with a wrong symbol count
cannot join.

The reset value of 7 units (1,792 cycles, 15.6 us) is derived from the
delivery of the FFT. A branch accepts a symbol within 1,600 cycles, and the
streams of the tuners start less than one symbol transfer apart, so the last
branch of the set can complete a symbol 1,600 cycles after the first. The
other 192 cycles cover the write of the last words, the report and the
decision loop of 10 cycles. While the controller waits for a symbol, a
leading branch holds it in one slot and the next symbol in the other. At the
fastest delivery the leading branch starts the symbol after next about 1,540
cycles after its report of the awaited one, and the symbol after that about
3,090 cycles after it, and each of them is dropped if its slot has not been
released by then. Counted from the same report, the awaited symbol is read
and released about 550 cycles after the wait ends, and the next symbol about
1,070 cycles after it. A wait of more than about 990 cycles therefore makes
the leading branches drop the symbol after next, and a wait of more than
about 2,020 cycles the symbol after that as well. Seven units is the one
setting that waits for the last branch and costs the leading branches no
more than the symbol after next. The reset value of 8 units of releases 1.0
to 1.2 cost two symbols (design review, DR-36). In operation the mode I
symbol period is 1,246 us (143,290 cycles), so the wait costs no symbol.

Each branch derives its frame parity from the null symbols it has seen, and
no frame number is shared between branches. A tuner that starts one frame
later than the others, or misses a null symbol while it is stopped, therefore
tags the same symbols with the opposite parity. The controller counts a
5-bit frame number for every branch from its reports and from the null
symbols seen on its ``stat_symbol`` port, so the branch ports are unchanged,
and keeps a frame correction for each branch, which it sets when the branch
joins the set. The order of every two kept tags is recorded when the later
of them is written. It is taken from the frame numbers while the reporting
branch has started fewer than two null symbols since the earlier one was
written, and the earlier one is older after that, so the order holds over a
hold of ``soft_ready`` or a run of frames without data symbols of any
length. A 2-bit count of null symbols for each kept tag and branch, and two
order bits for each slot against every other kept tag, hold this record. While a branch shows its phase reference symbol, the controller
records the frame number of the lowest-numbered member of the set that
shows index 2 or less and has started a null symbol since the branch's last
data symbol, and the branch takes that frame when it joins with its report
of symbol 2. The choice is not made at the report because at the fastest
delivery of the FFT the report comes after a leading member has started the
next frame if the frame ends with symbol 2, and after a lagging member has
reported only the frame before.

The streams of the tuners must start less than 1,541 cycles apart, the
shortest transfer of a symbol (1,541 bins at one a cycle). A member of the
joiner's frame then shows its null symbol, its phase reference or symbol 2
when the joiner starts symbol 2, and has started the null symbol of that
frame but not the next one. A member whose tuner stopped in an earlier frame
has started no null symbol since the joiner's last data symbol and is
ignored. The record stays right while the member starts its next null
symbol no earlier than one cycle before the joiner starts symbol 2. With a
frame that ends with symbol 2 at the fastest delivery, that holds up to a
lead of 1,542 cycles, so the bound leaves two cycles. A member that leads by
more takes the joiner into the next frame undetected.

If no member qualified while the branch was in its phase reference symbol,
and the set holds a member when the branch joins, that member joined during
the branch's symbol 2, less than a symbol ahead, and the branch takes the
frame of the last report of the lowest-numbered member. A branch that joins
an empty set takes its own record if it was made from a member, because the
last combined tag can still be kept while a read ends. Branches that join an
empty set in one cycle all take the choice of the lowest-numbered of them,
which is its record or, if it recorded no member, its own report frame with
its correction bit unchanged.
Interface specification, section 6.9, gives the rule cycle by cycle.

Reads are issued at most every second cycle, so a branch write waits at most
one cycle. A read is issued only when
the output FIFO has room for it and for the reads still in flight. The FIFO
holds at least 8 beats. A symbol takes at least 512 cycles to read, less than
the 1,600 cycles in which a branch accepts a symbol, so the output keeps pace
with the fastest delivery of the FFT. A lagging stream delays each decision,
though, and at the fastest delivery the leading branches drop symbols when
the streams start more than about 990 cycles apart (design review, section
2).

The combiner adds the four masked 5-bit soft bits of each carrier and part
into 7 bits, shifts right with rounding by COMBINE_SHIFT and saturates to
4 bits.

3.2 Read latency
----------------

The lockstep read crosses the die twice. The following table gives the
registers along it, from the request in the alignment controller to the
combiner output.

====  ===============================================  ========================================
Edge  Register                                         Location and path into it
====  ===============================================  ========================================
0     read request in the alignment controller         die centre
1     ``u_soft`` address capture                       branch, after up to 2.8 mm of top wiring
2     read-data register at the ``u_soft`` pins        branch, after the SRAM access
3     combiner input register                          die centre, after up to 2.8 mm of top
                                                       wiring
4     combiner sum register                            die centre
5     combiner output register                         die centre
====  ===============================================  ========================================

The latency is 5 cycles against the specification's limit of 8. The request
reaches the SRAM address pins without a register in the branch, and the read
data leaves the branch from the register at the SRAM pins. The assertion
``read_latency`` in ``dvc_top`` requires the combiner output register to
follow every request five edges later, in every bench run. It fired in run
workload on a copy of the RTL with one more stage in the combiner.

The 2.8 mm is the longest path between a register of the alignment
controller or the combiner and the read port of ``u_branch3`` in the layout
of run top_16 (2,796 um of Manhattan wire, from x = 2,037 um to the port at
x = 4,734 um). The read port lies between x = 4,675 and 4,812 um on the south
edge of ``u_branch3`` at y = 203 um. The centre fence of section 6.3 spans x
= 1,328 to 3,732 um, so a register at its west end would be up to 3.7 mm
from the port. Inside the branch the address runs up to 0.9 mm further to
the ``u_soft`` pins, within the branch's half of the cycle. The repeaters on
these paths stand in the strip. Flat timing of run top_16 gives the func
mode +0.548 ns of setup at the slow corner.

3.3 Other top units
-------------------

The AXI4-Lite slave has 32-bit data and a 4 KB address space on ``aclk``. Its
registers hold the branch controls, the branch status, the combiner shift,
BIST control and status, an identification register and the interrupt.

Events that set IRQ_STATUS bits arise in the ``clk`` domain and may last a
single cycle. They must be held until the next rising edge of ``aclk`` to
avoid losing an event that falls between two edges of ``aclk``.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The design is built for a core clock of 135 MHz and signed off at 135 MHz
and at 115 MHz on the same layout. The clocks of both levels are listed in
the following table, with the period of each grade. Setup uncertainty is
0.25 ns and hold uncertainty 0.05 ns on every clock, with a 5% OCV derate.
The constraints take the core period from ``constraints/grade.tcl`` (7.407
ns, or ``PERIOD`` where it is set), and derive from it the AXI clock, the
port budgets, the reset bound and the maximum delay of the crossings
between ``tck`` and ``clk``.

=========================  ==============================================  ================  ===============  ===========================
Clock                      Source                                          Period (ns),      Modes            Flip-flops
                                                                           135 / 115 MHz
=========================  ==============================================  ================  ===============  ===========================
``clk``                    port ``clk``                                    7.407 / 8.695     func, mbist      branches and top
``aclk``                   divide-by-2 of ``clk``, defined on the cell     14.814 / 17.39    func, mbist      AXI slave
                           after the divider register
``axi_clk_out``            ``aclk`` forwarded to port ``axi_clk_out``      14.814 / 17.39    func, mbist      AXI master outside
``tck``                    port ``tck``, asynchronous                      50                all              TAP
``scan_clk0`` to 3         ports, rise at 0, 4, 8, 12 ns in shift          40                shift, capture   branch b on ``scan_clk<b>``
``scan_clk4``              port, rises at 16 ns in shift                   40                shift, capture   scanned top flip-flops
=========================  ==============================================  ================  ===============  ===========================

In capture each group is clocked alone. A capture cycle pulses the scan
clock of exactly one group and holds the other four low, so the five ports
need no alignment and the capture current is that of one group. A path
between groups is launched in one capture cycle and captured in a later one,
so its setup is timed over the 40 ns cycle and it has no same-edge hold
check. In test mode a clock multiplexer in
front of each group selects its scan clock. The multiplexer of a branch sits
in the top next to the branch clock pin, so the branch has the single clock
port ``clk``. In the branch constraints for shift and capture that clock is
named ``scan_clk``.

The ``aclk`` multiplexer takes its test input from the clock tree of the top,
so the AXI flip-flops belong to group 4 in shift and capture.

Transfers between ``clk`` and ``aclk`` are synchronous and timed. Single
signals between ``tck`` and ``clk`` pass through two-stage synchronizers.
The ten BIST status bits for MBIST_STATUS are held by the BIST controller
from a status request until its acknowledge returns, and the TAP loads them
only after two ``tck`` edges of the synchronized request.

Each level's trees are built with clusters of at most seven sinks, one
below the library's fanout limit of eight, so that every leaf keeps a free
load for a spare flip-flop joined in metal (section 6.6). The SRAM clock
pins are joined to the tree 0.40 ns ahead of the registers (section 7.1).
``checks/clock_leaves`` counts the loads of every leaf of the final layouts.

4.2 Modes
---------

The four modes are set by ``test_mode``, ``scan_en`` and the BIST enable, as
given in the interface specification, section 4. The following table gives
what each mode constrains.

===========  ==============================  ==============================================
Mode         Clocks                          Case analysis and timed paths
===========  ==============================  ==============================================
func         ``clk``, ``aclk``, ``tck``      functional paths, BIST enable 0
shift        scan clocks, ``tck``            scan and functional paths, ``scan_en`` free
                                             with its port budget, group stagger
capture      scan clocks, ``tck``            functional paths, one group a cycle, ``scan_en`` 0
mbist        ``clk``, ``aclk``, ``tck``      functional paths and SRAM BIST ports, BIST
                                             enable free
===========  ==============================  ==============================================

``scan_en`` is timed in shift from its port to the scan enable of every scan
flip-flop and the test pin of every clock gate, against the scan clocks with
the budget of section 7.4. The BIST enable register of the top is timed in
mbist against ``clk`` to the branches' ``bist_en`` ports, and each branch
times ``bist_en`` to its BIST register. Both are single-cycle paths, so no
exception applies to them. ``test_mode`` is a static pin, held for the whole
test, and is a constant in every mode.

4.3 Resets
----------

The effect of each reset alone is given in the interface specification,
section 4. The core reset ``rst_n`` and the AXI reset ``s_axi_aresetn`` are
asserted asynchronously and released through two-stage synchronizers in their
own domain. The synchronized core reset is routed to the branches on their
``rst_n`` port.

The divider that makes ``aclk`` is not cleared asynchronously. An asynchronous
clear that arrives just after a rising edge of the divider would cut the high
phase of ``aclk`` to a fraction of a nanosecond, below the minimum pulse width
of the flip-flops. The divider is therefore cleared synchronously by a copy of
the core reset that is synchronized on both edges of ``clk``, and ``aclk``
stops low after a full high phase.

The AXI side takes three resets, which are listed in the following table.

======================  ==========================================  ==========================================
Reset                   Source                                      Clears
======================  ==========================================  ==========================================
``axi_reset_n``         ``s_axi_aresetn``, asserted at once and     the handshake state of the AXI slave
                        released through two ``aclk`` flip-flops
``axi_core_reset_n``    the core reset, both edges through two      the registers, the status copies and the
                        ``clk`` flip-flops                          pending events. In the slave it holds the
                                                                    ready outputs low and marks the accesses
                                                                    under way.
``axi_sync_reset_n``    ``axi_reset_n`` through two more ``aclk``   the RW registers, IRQ_STATUS and the
                        flip-flops, so both edges are synchronized  pending events, as a synchronous clear
======================  ==========================================  ==========================================

The core reset leaves the handshake state of the slave alone. The AXI master
is not reset with the core, and it would wait without end for the response
to an access that a reset slave had forgotten. The slave instead answers such
an access with SLVERR after release and does not perform it. The copy of the
core reset for the AXI side falls two ``clk`` edges after the core, when the
divider has already stopped ``aclk``, and rises after the first ``aclk`` edge
of the restart. The slave and the registers therefore never see it change
near an ``aclk`` edge. One ``aclk`` edge can still follow ``rst_n`` within half
a ``clk`` cycle. The registers hold their values there, and the status of
the core is read through copies in the register file that the same reset
clears, so an access completed at that edge returns no bits that are being
cleared.

An AXI reset alone must not clear the control registers asynchronously,
because they feed the core. A clear at any time between edges would reach
the core flip-flops inside their setup window, with no synchronizer on the
way, and two flip-flops could take one enable differently. The registers
therefore take the AXI reset synchronized on both edges as a synchronous
clear. They change at an ``aclk`` edge, which is a ``clk`` edge that static
timing covers. The slave itself is still cleared at once, because AXI
requires ``BVALID`` and ``RVALID`` to be low during reset.

A write that is performed at the ``aclk`` edge at which ``s_axi_aresetn``
falls can lose its enable inside the setup window of that edge, and the
written register can then go metastable. The core samples it one ``clk``
period later, so the register acts as the first stage of a synchronizer, and
the synchronous clear follows two ``aclk`` edges later. This needs a write and
an AXI reset within one setup window and is accepted.

``trst_n`` resets the TAP directly on assertion and release. Its release is
timed against ``tck`` like a JTAG input, so the TAP follows ``tms`` from the
first rising edge of ``tck``. The BIST start request and the synchronizer of
its acknowledge in the TAP, and the request synchronizer and taken flag of
the BIST controller, are cleared only when ``trst_n`` and the core reset are
asserted together, so that a request survives either reset alone and runs
once. The controller takes that reset through a two-stage reset
synchronizer in ``clk``, which test mode bypasses.

5 Test
======

5.1 Scan
--------

Scan has 16 chains, balanced within 5%, and five shift-clock groups. Group b
(0 to 3) is branch b and group 4 holds the scanned flip-flops of the top,
the AXI slave included. The TAP flip-flops are not scanned. Clock gates use
``sg13g2_slgcp_1`` with ``scan_en`` on its test pin.

Chain c starts on ``scan_in[c]`` with one sixteenth of the group 4 flip-flops
and ends with segment c mod 4 of branch c div 4 on ``scan_out[c]``. Each
branch holds four equal segments between its ``scan_in[3:0]`` and
``scan_out[3:0]``. In the layouts of runs branch_10 and top_16 the branch
segments hold 946 and 947 flip-flops and the chains 1,056 to 1,058, which
balances them within 0.2%.

The shift edges of the groups are staggered by 4 ns to keep the shift current
within what the package supply carries. The specification's limits are an
edge spacing of at least 2 ns at the flip-flops and a skew of at most 0.6 ns
within a group. The stagger leaves 2 ns for the difference in insertion delay
between two groups.

Each scan clock runs from its port on the west edge to the clock multiplexer
of its group on a line of fixed ``sg13g2_buf_8`` repeaters, one every 700 um
or less, on a row of its own in the strip. A branch multiplexer stands below
the branch clock pin, so the lines are 0.8 to 4.4 mm long (3 to 8
repeaters), and the line of group 4 reaches the top's clock root at x =
1,881 um. In the layouts of runs branch_10 and top_16 the closest edges of
two groups at the flip-flops are 3.24 ns apart at the slow corner and 3.66
ns at the fast corner, and the skew within a group is at most 0.24 ns. The
figures compare the rising edges, on which every scan flip-flop shifts,
with the 5% derate of section 4.1 on the clock arrivals. Capture clocks one
group a cycle, as section 4.1 gives.

Each crossing between groups runs from group 4, which rises at 16 ns, into a
branch group that rose 4 to 16 ns earlier. The capturing flip-flop has
already taken its previous value when the new one is launched, so no lockup
latch is needed. The hold margin on the crossing is the stagger itself, and
setup has 24 to 36 ns. A chain must not run from an earlier group into a
later one. That path would pass a value through two flip-flops in one shift
cycle while static timing still reports setup and hold as met, so only the
shift simulation through every chain can find it.

5.2 Memory BIST
---------------

The BIST controller in the top runs March C- on all eight SRAMs at once
through their BIST ports at ``clk``, with a solid data background. It is
started from the TAP or from BIST_CTRL, and its busy, done and fail bits are
visible to both. The controller drives the ``bist_`` ports of the four
branches in common. Each branch registers the operation once, compares the
read data of its own SRAMs and keeps a sticky fail bit per SRAM, so no
64-bit read data crosses the die. March C- makes ten passes over the 512
words, so a run takes 5,120 operations and a few cycles of pipeline.
A run overwrites both SRAMs of every branch, so no enabled branch may
receive carriers while it is busy (interface specification, section 2.4).

5.3 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions IDCODE (selected on reset), BYPASS, MBIST_CTRL and MBIST_STATUS.
The instruction register and the MBIST_CTRL request are updated on the
falling edge of ``tck`` in Update-IR and Update-DR. MBIST_CTRL requests a
BIST run through a request and acknowledge handshake, and MBIST_STATUS
captures the busy, done and fail bits from a copy taken through a second
handshake.

6 Floorplan
===========

6.1 Die and pins
----------------

The die has an aspect ratio of about 4:1. Its north long edge faces the tuner
DSP and its south long edge the channel decoder. The branches stand in a row
along the north edge, ``u_branch0`` at the west end, with channels of at most
40 um between them. The top logic fills a strip along the south edge, with
the alignment controller and the combiner at its centre, and a column at the
west end. The pins are placed as in the following table.

==========  =====  ========================================================================
Edge        Pins   Ports
==========  =====  ========================================================================
north       140    ``car<b>_*``, 35 for each branch, above that branch
south       60     ``soft_*``, ``clk`` and ``rst_n``, at the centre
west        159    AXI4-Lite (115 including ``s_axi_aresetn``, ``axi_clk_out`` and
                   ``irq``), JTAG (5) and scan and test (39)
east        0
==========  =====  ========================================================================

6.2 Branch
----------

``u_prev`` stands against the west edge of the branch and ``u_soft`` against
the east edge, both on the south core edge. They are turned by 90 degrees so
that their pin edges face the logic column between them. The full width of
the branch above the SRAMs holds the input stages. The carrier pins lie on
the north edge of the logic column and the other pins on its south edge.
Data flows from the north pins to the demodulator and the correlators, down
past ``u_prev`` to the scaling, and to ``u_soft`` and the read port at the
south-east corner of the logic column.

Branch utilization is the standard-cell area over the core area less the
SRAM area, so the halos count as free area. It must be 53% at final
placement, and the floorplan check accepts 50 to 56%. Sign-off reports the
cell area and the core area as separate figures (cell_area_um2 and
core_area_um2) and judges no utilization.

A turned SRAM has its Metal4 supply bars running east-west within 38.8 um of
its pin edge, parallel to the Metal5 straps, so Metal5 cannot cross them. Each
SRAM is therefore joined to the grid by TopMetal1 straps over that band with
stacked vias. These straps run the full height of the branch, so they also
feed the rows above the SRAM.

6.3 Sizes
---------

The top die is the row of four branches with a west column, three channels
and an east margin, and its height is a quarter of its width. The branch row
stands a north margin below the north edge, and the south strip takes the
rest. For a branch of width w and height h:

- W = west column + 4w + 3 x channel + east margin, rounded up to whole
  sites
- H = W / 4, rounded up to whole rows
- south strip = H - h - north margin

The south strip must be at least 200 um high. With a west column of 200 um,
channels of 40 um, an east margin of 30 um and a north margin of 50 um, W =
4w + 350 um, and the strip is 200 um when h = w - 162.5 um. The branch is
given this shape. Its area is fixed by its cells, since the core less the
SRAMs must be 53% full, so the two conditions together set w and h. The
floorplan rounds the core height down to whole rows, so h stays at most w -
162.5 um (1.90 um less in the table below) and the strip at least 200 um.

The west column was first 150 um wide. Its foot, where the buses of all
four branches turned up the column, then overflowed on Metal2 at global
route (run top_14). Because the branch takes the column into its shape, the
wider column adds only 0.9% of die area before rounding, and 0.6% between
the layouts of runs top_14 and top_15. Since release 1.2 the units that
those buses serve stand in the strip at the foot of the column (section
6.7), and the column holds only the AXI clock and reset cells.

The following table works the sizes through for the synthesized branch of
22,758 cells (run branch_10, release 1.2). A_cell is the synthesized cell
area, g = 1.28 its growth to final placement, A_spare the area of the spare
islands (section 6.6), which do not grow, and U = 53% the utilization
target. The floor
plan rounds the core height down to whole rows of 3.78 um and the width up
to whole sites of 0.48 um, and adds a core margin of 4.80 um at the sides
and 3.78 um at the ends.

============================  ===============================================  ================
Quantity                      Derivation                                       Value
============================  ===============================================  ================
SRAM on its side              191.34 x 784.48 um, 150,102 um2                  --
Standard-cell area A_cell     synthesized netlist                              361,804 um2
Spare area A_spare             34 islands of 166.9 um2                          5,675 um2
Core area                     (A_cell x g + A_spare) / U + 2 x 150,102 um2     1,184,702 um2
Branch core                   rows and sites of h = w - 162.5 um at that area  1,174.08 x 1,009.26 um
Branch die w x h              core and margins                                 1,183.68 x 1,016.82 um
Branch die area               at most 1,230,000 um2                            1,203,589 um2
Die width W                   200 + 4 x 1,183.68 + 3 x 40 + 30 um              5,085.12 um
Die height H                  W / 4, rounded up to whole rows                  1,273.86 um
South strip                   1,273.86 - 1,016.82 - 50 um                      207.04 um
Die area                      at most 6,500,000 um2                            6,477,731 um2
============================  ===============================================  ================

An SRAM on its side needs 784.48 + 5 um of the 1,009.26 um core height, so
220 um of full-width rows lie above the SRAMs. The branch die is 2.1% under
its limit and the top die 0.3% under its own. The top binds, since a branch
whose cell area grows by about 0.5% more moves the top die past 6,500,000
um2. The spares took 1.9 points of the top's margin of release 1.1 (6,407,681
um2).
The figures are those of the delivered ``NUM_HYPOTHESES`` of 5.

Release 1.4 holds this outline. Its netlist, synthesized at 7.407 ns, has
23,270 cells and 367,271 um2, 1.5% more area, which the sizing above would
turn into a core 9 sites wider and 2 rows taller and a top die over its
limit. The branch's core is therefore held at 2,446 sites and 267 rows
(``held_core`` in flow/dvc_branch/setup.tcl), and utilization takes up the
added cells, as it does for release 1.5. The following table counts them
against release 1.3.

==============================  ===============  ===============  ===============  ===============  ===============
Cells of the branch             Release 1.3      Release 1.4      Release 1.5      Release 1.6      Release 1.7
==============================  ===============  ===============  ===============  ===============  ===============
Synthesis                       22,756           23,270           24,130           24,393           23,965
Tie cells                       361              2,549            1,514            1,550            1,547
Clock buffers                   1,349            1,289            1,357            1,358            1,139
Spare cells                     408              300              300              312              312
Placed, fill aside              27,892           29,763           29,830           30,239           29,471
Utilization, final              52.8%            54.5%            55.1%            55.8%            54.8%
==============================  ===============  ===============  ===============  ===============  ===============

Release 1.4 split the ties one a load. With the 862 cells that release 1.5
adds, that left the branch at 56.2%, over its band, so release 1.5 merges
neighbouring ties again, up to four loads within 20 um a tie
(``tie_share_loads`` and ``tie_share_span`` in flow/dvc_branch/setup.tcl),
far below the fanout at which the placer would buffer a tie net.

The top's own cells grow from 15,520 to 15,802 placed, with 34 spare islands
in place of 20. Release 1.6 adds 265 cells to the branch, the hold of the
carrier port for the clear and the forwarded tag among them, and one spare
island for the input stage, which keeps the spares above 1% of the placed
cells. The utilization rises to 55.8%, within the band. Release 1.7 takes
the hold and the clear after the release out of the branch and clears the
SRAMs during the reset, which leaves 23,965 cells and 54.8%.

The top's fences are given in section 6.7.

6.4 Layers and power
--------------------

Signals and the power grid are split between the levels as in the following
table.

==============  ====================================  ================================================
Level           Signals                               Power
==============  ====================================  ================================================
``dvc_branch``  Metal1 to Metal5                      Metal5 and TopMetal1 straps, pins on TopMetal1
``dvc_top``     Metal1 to Metal5, outside branches    TopMetal1 outside the branches, TopMetal2 over
                                                      the whole die
==============  ====================================  ================================================

Each rail has six taps on TopMetal2, three on each long edge at W/6, W/2
and 5W/6 (x = 843.36, 2,530.08 and 4,216.80 um), so taps on one edge stand
1,687 um apart. Sign-off takes them as the power sources. The top's grid has
TopMetal2 straps of 30 um at an 80 um pitch over the whole die and TopMetal1
straps outside the branches, in pairs of 11 um straps 4 um apart, one pair
every 50.98 um (a 24th of the branch pitch). The Metal1 rails reach a
TopMetal1 strap through a via stack at each crossing. Since release 1.2 the
vias of that stack hold four cuts side by side in the middle of the strap
(a pad of about 1.5 um on Metal2 to Metal4 and 3.1 um on Metal5). A stack as
wide as the strap left Metal2 and Metal4 almost no track across the rows
under 43% of the south strip, which was the cause of the top's last
global-route overflow (section 6.7). The four-cut stacks stand west of each
strap's TopMetal2 via column. Sign-off's drop solver joins the nodes of a
strap in a chain to the nearest node not yet joined, and stacks east of that
column once made it link the strap's ends by a false 1 mm resistor, which
raised the top's drop on VSS from 0.31% to 0.54% (runs/release_1_3.rst,
section 9.1). The stacks must therefore stay west of the column. The supply
nets of release 1.4 are those of release 1.3, line for line in both final
DEF files. A branch has TopMetal1 straps of 2.2 um at a
75.6 um pitch over its logic column and of 3 um at a 14 um pitch over its
SRAMs, with Metal5 straps of 2 um at a 90.72 um pitch below them.

6.5 IR drop
-----------

The specification limits the static drop to 2% of each rail at 1.25 times
the heavier of two loads. Because the drop scales with the current, that is
1.6% at the load itself. The drops of the two levels add, so the 1.6% is
split into 1.1% for the top and 0.5% for a branch.

The functional load is the workload run with all four branches receiving,
at 135 MHz, the heavier of the two grades. The shift load is random-pattern
shift at 25 MHz, in which each scan flip-flop toggles in half of the cycles.
Sign-off evaluates the functional load, and ``checks/ir_shift`` evaluates the
shift load against the same split, reading the final DEF as sign-off does.
The following table gives both for the layouts of release 1.4 (runs
branch_15_cover and top_49_cover), with the worse rail of each level.

==========  ==================  ============  ============  ==========================
Load        Power, all levels   Top drop      Branch drop   Source
==========  ==================  ============  ============  ==========================
Function    125.8 mW (105 mA)   0.37%         0.07%         sign-off, ir, 135 MHz
Shift       108.6 mW (90 mA)    0.37%         0.12%         ``checks/ir_shift``
==========  ==================  ============  ============  ==========================

Sign-off feeds a branch over the whole of its TopMetal1 pins.
``checks/ir_shift`` feeds it only where the top's TopMetal2 straps of the
same net cross those pins, as in the chip. The top's worst point lies in
``u_branch3`` at (4,452, 729) um, about 600 um from the nearest tap. The
figures are at the load, so together they leave at least 1.11% of the 1.6%
to the chip's grid up to the taps. Shift figures of releases up to 1.3 were
read from the layout database, whose layer resistances the flow's RC script
overwrites, and differ from these (runs/ir_shift_def.rst).

6.6 Spare cells
---------------

Both levels carry spare cells, so that a functional fix after masks can be
made in the metal layers only. The mix follows the fixes that this design
has needed. The logic patch of release 1.1 added 404 gates, most of them
inverters (84), NAND2 (63), AOI22 (62), OAI21 (45), NOR2 (24) and buffers
(22), with XOR and XNOR gates for a comparison and eight flip-flops with
reset. A state bit with its next-state logic takes a scan flip-flop with
reset, a MUX2 for its enable, an AOI21 or OAI21 and an inverter. The spares
stand in islands of twelve cells, of the two kinds given in the following
table. The kinds alternate on the grid like the squares of a chess board.

======  ======================================================================
Island  Cells
======  ======================================================================
A       tiehi, 2 x tielo, inv_2, buf_2, nand2_1, nor2_1, xor2_1, mux2_1,
        a21oi_1, o21ai_1, sdfrbpq_1
B       tiehi, 2 x tielo, inv_2, buf_2, nand2_1, nor2_1, and2_1, or2_1,
        xnor2_1, mux2_1, sdfrbpq_1
======  ======================================================================

An island is 22.56 x 7.56 um (two rows) and takes 166.9 um2. An AND22 or
AOI22 is made from three NAND2 or from a NAND2 pair and an AOI21 of two
neighbouring islands. One island serves a fix of up to about ten gates or
one state bit. A larger fix takes the neighbouring islands as well.

Each spare input is tied through the island's own tie cells, never to a
rail. A tie cell drives at most eight inputs, the library's fanout limit,
so each island has two low ties and one high tie. A spare flip-flop has its
clock, scan enable, scan input and data input low and its reset released. It
is in no scan chain and on no clock tree. Spare outputs are left open. Every
spare cell and tie net is marked dont_touch, and the islands are placed FIRM
so that later legalization does not move them.

Every placed row of each level must lie within 500 um of an island holding
each spare cell, measured along x plus y, so that a fix anywhere reaches
its spares over a short wire. The islands are placed for that reach first.
Each kind of island is placed in turn over a sample of the rows (every
fourth row, every 20 um) by two covers, and the one with fewer islands is
kept. The first is greedy, each island going where it reaches the most
points that no island of its kind reaches yet. The second sweeps along
each band of rows and sets each island as far along as it still reaches
the band's leading points. Both drop islands that the others make
redundant. An island's centre must come within 475 um of each point, which
leaves 25 um for the sampling. An island keeps 25 um clear of every macro
across x, which keeps it out of the SRAM halos and the channels between the
branches. In the branch it keeps the same clearance along y as well, and at
the top it may stand on the north rows just above the branches.

The control units then get islands of their own, each at the centre of a
cluster of the unit's cells, found by k-means over their places after
placement. The branch's rows take fewer islands for their reach than 1% of
its cells, so its control units take ten islands and bring the spares to
that share. The top's north rows and south strip, each about 5 mm long,
need a line of islands of each kind, which the sweep lays about 790 um
apart along the strip's middle and 950 um apart on the north rows, and the
west column takes one of each kind. That takes 2.6% of the top's cells, so
the top's share may reach 3% where the branch's stays within 2%. The following table gives the plan and
the stage's report (``reports/2_spares.rpt``) of the release 1.4 layouts.

===============================  ====================  ====================
Figure                           dvc_branch            dvc_top
===============================  ====================  ====================
Islands                          25                    34
For reach                        15 (7 A, 8 B)         28 (14 A, 14 B)
At control units                 10: synchronizer 5,   6: alignment
                                 lock 2, BIST,         controller 3,
                                 previous and soft     register file 2,
                                 SRAM control 1 each   BIST controller 1
Spare cells                      300 (1.01% of         408 (2.58% of
                                 29,763 placed)        15,798 placed)
Share bound                      1% to 2%              1% to 3%
===============================  ====================  ====================

``checks/spares`` measures the largest distance from any row to the nearest
island holding each cell, sampled every 5 um along every row, and holds
every cell to 500 um at both levels. The following table gives the figures
of the release 1.4 layouts.

===============================================  ===============  ===============
Cells                                            dvc_branch       dvc_top
===============================================  ===============  ===============
In both kinds (ties, inv_2, buf_2, nand2_1,      470 um           470 um
nor2_1, mux2_1, sdfrbpq_1)
Kind A only (xor2_1, a21oi_1, o21ai_1)           478 um           480 um
Kind B only (and2_1, or2_1, xnor2_1)             470 um           480 um
===============================================  ===============  ===============

In the branch the farthest point is the north-east corner of the rows above
the SRAMs. At the top it lies on the strip's upper row (y = 198 um). In
release 1.3 the top's islands stood on one grid line along the strip, and
its four north rows, 5 um above the branches, held none, so the top's reach
was 1,930 um.

The spares are created by the stage ``2_spares`` after placement and before
the clock tree. The tree builder stops on a flip-flop marked dont_touch,
even one with its clock tied, so the tree stage clears the mark on the
spare flip-flops while the tree is built and sets it again right after.

A fix in metal only joins a spare flip-flop to its clock, reset and scan
chain as follows. Every clock leaf drives at most seven loads, one below
the library's limit of eight (section 4.1), so the spare flip-flop's clock
pin joins the nearest leaf of its clock directly. Most reset nets and most
scan enable nets already drive eight loads. The island's spare buf_2
therefore takes the place of the nearest flip-flop on such a net, and
drives that flip-flop and the spare one. The spare flip-flop's scan input
takes the output of the chain's flip-flop before it, its output drives the
scan input of the one after it, and the scan chain description gains one
flip-flop.

The free leaf loads were bought with clusters of seven in place of eight.
The branch laid out with the same flow and clusters of eight (run
branch_16_cluster8) draws 5.49 mW of clock power at 135 MHz against 5.60
mW, so the free loads cost 0.12 mW, 0.4% of the branch's power. The
alternative was a spare flip-flop hung on the tree in every island, whose
clock pin would toggle in every cycle for nothing. From the library's
clock-pin energy (about 0.011 pJ an edge) and pin capacitance (2.9 fF),
each such flip-flop draws about 3.5 uW at 135 MHz, so the branch's 25 would
draw about 0.09 mW, an estimate of the same order. Clusters of seven are
kept, because they let a fix join its flip-flop to any of the 1,060 leaves
of the branch, where the hung flip-flops serve only the islands, and the
spare flip-flops stay unclocked.

6.7 Top fences
--------------

The top's own cells are placed in four fences, each sized from its cells'
area at 33%, with a placement density of 0.40. The following table gives
the boxes of release 1.4.

============  =============================================  ==============================
Fence         Units                                          Box (um)
============  =============================================  ==============================
west_foot     register file, BIST controller, AXI slave,     30 to 750 by 30 to 187
              TAP
centre_strip  alignment controller, combiner                 1,108 to 2,083 and 3,002 to
                                                             3,977 by 30 to 187
output_fifo   output FIFO                                    2,083 to 3,002 by 30 to 187
west_column   AXI clock divider, buffer and multiplexer,     30 to 180 by 207 to 1,244
              AXI reset synchronizer
============  =============================================  ==============================

The output FIFO's pop logic and data registers stand in a slice of the
centre fence right above the ``soft_*`` pins, which lie within 120 um of the
die's centre line. In releases 1.2 and 1.3 the FIFO shared the centre fence,
and ``soft_ready`` reached its data registers through about 670 um of read
enable buffers. The centre fence takes the two sides of the slice, since
the legalizer cannot serve two fences over one place.

A gate joins a fence when every load of its output already belongs to that
fence. The control, status and BIST buses of the four branches (about 250
nets) end in the west foot fence and do not turn up the west column. In
releases 1.0 and 1.1 these units stood in the column, and the read
multiplexer of the register file joined the AXI slave there, so every
status register's output ran up the column as well. Global route then
exceeded the adjusted capacity by 250 tracks, most of them at the column's
foot (section 9 of runs/release_1_2.rst gives the maps).

With the fences, 37 tracks were left over the adjusted capacity, each on
a single gcell edge beside or under a TopMetal1 strap pair in the strip,
where the via stacks down to the rails took every Metal2 and Metal4 track
across the rows. The via stacks now keep to four cuts side by side (section
6.4), and the cells that the floorplan fixes in the strip (the clock
multiplexers at the branch clock pins and the scan clock repeaters) stand
at least 3 um beside a strap pair, since the branch clock pins lie under
pairs. Global route then exceeds the adjusted capacity nowhere, before or
after repair (section 3 of runs/release_1_2.rst).

7 Timing budgets
================

7.1 SRAM read path
------------------

The SRAM read path binds inside the branch. The first register after
``A_DOUT`` must therefore sit at the SRAM pins with no logic before it. The
following table gives the budget at the slow corner for both grades.

=================================================  ==========  ==========
Item (ns)                                          115 MHz     135 MHz
=================================================  ==========  ==========
Period                                             8.695       7.407
Clock to ``A_DOUT``, 6.6 ns with 5% derate         -6.93       -6.93
Setup uncertainty                                  -0.25       -0.25
Register setup, about                              -0.2        -0.2
SRAM clock advance                                 +0.40       +0.40
Left for the wire from the pins to the register    1.72        0.43
=================================================  ==========  ==========

Without the advance, 0.03 ns would be left at 135 MHz, which no placement
of the register closes. The SRAMs are therefore clocked 0.40 ns ahead of
the mean arrival at the registers at the slow corner. A read over two
cycles was not taken, because it would move the cycle at which the read
data enters the branch pipeline. After the tree is built, each SRAM clock
pin joins the tree net of its own clock whose arrival at the pin comes
nearest that target, within 400 um. ``A_BIST_CLK`` is joined in the same
way, since the memory BIST reads the SRAMs at the core clock.

The advance is bounded by the port paths. The read request on ``rd_addr``
and ``rd_req`` goes straight to the SRAM pins, so the SRAM is a register on
a port path and is kept within 0.5 ns of the mean arrival, the bound that
sign-off sets for the registers on port paths where a design has macros.
Sign-off's clock check counts the branch's flip-flops there and not the
SRAMs, so the 0.40 ns is held by the flow. The paths into the SRAM lose the
advance, as the following table gives at the slow corner. The SRAM's setup
on address, data and controls is negative (-0.74 to -0.07 ns on
``A_ADDR``), and its hold of up to 0.85 ns gains the advance.

============================================  ==========  ==========
Path into the SRAM (ns)                       115 MHz     135 MHz
============================================  ==========  ==========
Register to pin (period less advance and      8.05        6.76
uncertainty)
``rd_addr``, ``rd_req`` from the branch       3.70        3.05
port, 50% of the period outside
============================================  ==========  ==========

7.2 Cross-die paths
-------------------

The read request and the read data each cross up to 2.8 mm of the top in
one cycle, from register to register, with no logic on the way. The branch
port budgets on ``rd_`` follow from the top: the request arrives late in the
cycle and goes straight to the SRAM address pins, and the read data leaves a
register at the SRAM pins. The budgets of the other branch ports are derived
from those of the top in the same way.

Branch controls, status and BIST ports run between the west column and the
branches, up to 5.3 mm of Manhattan wire for ``u_branch3`` (the BIST
controller's register at x = 146 um, y = 951 um, to its port at x = 4,715 um
on the south edge of the branch, run top_16). They are timed as single-cycle
paths of ``clk`` without exception.

7.3 Hold
--------

The SRAM address and data pins need up to 1.05 ns of hold at the slow corner
and 0.41 ns at the fast corner, so they need hold buffers. The SRAM clock's
advance (section 7.1) covers 0.40 ns of that at the slow corner and less at
the fast one, where the tree is faster. Hold buffers are counted in the
limit of 8% of cell area. In shift, the crossings between groups carry the
stagger as hold margin.

7.4 Ports
---------

The budgets at the ports of ``dvc_top`` are given in the following table as
the share of the period taken outside the block, with the delay at each
grade. Drivers are ``sg13g2_buf_4`` and loads 10 fF at all ports.

==========================================  ===============  ============  ==================  ==============
Ports                                       Reference        Outside       135 / 115 MHz (ns)  Modes
==========================================  ===============  ============  ==================  ==============
``car*``, ``soft_*``                        ``clk``          40%           2.963 / 3.478       func, mbist
``s_axi_*``, ``irq``                        ``axi_clk_out``  50%           7.407 / 8.695       func, mbist
``scan_in*``, ``scan_out*``, ``scan_en``    scan clocks      45%           18                  shift
``tdi``, ``tms``, ``tdo``                   ``tck``          --            18                  all
==========================================  ===============  ============  ==================  ==============

The branch ports take half of the core period outside the branch (3.704 ns
at 135 MHz and 4.348 ns at 115 MHz), as derived from these budgets in
``constraints/dvc_branch/interface.sdc``.

8 Verification
==============

8.1 Model and testbench
-----------------------

A bit-exact Python model (``model/``) implements the interface specification
and writes stimulus and expected soft bits to ``tests/cases/``. The
self-checking testbench of ``dvc_top`` is written from the specification, not
from the RTL. It reads the cases, compares each output beat and each
register value with the model, and checks the port rules. Sign-off repeats
every run on the final netlist, which gives the memory BIST run on the final
netlist.

The model has its own tests in ``model/test_model.py``. One of them fades one
branch by 20 dB and checks that the combined soft bits are no worse than those
of the best branch alone.

8.2 Testbench runs
------------------

The runs of the testbench are listed in the following table.

======================  =================================================================
Run                     Stimulus and checks
======================  =================================================================
workload                All four branches receive several frames on multipath channels.
                        Each beat is compared with the model. The run prints
                        ``FIGURE symbol_cycles``, the most cycles that a branch takes to
                        accept the bins of one symbol offered one per cycle (limit
                        1,600), and gives the activity for the functional power load.
acquire_odd             Acquisition at odd carrier offsets. Each symbol completes, no
                        soft bit of the frame of detection is combined, and the output
                        matches the model. A write of ones to IRQ_STATUS[7:0] with
                        byte 1 alone enabled leaves the lock events set.
acquire_even            Acquisition at even carrier offsets, including 0, and an offset
                        that changes between frames. Two branches get phase reference
                        symbols whose lock figure lies exactly on LOCK_THRESHOLD or
                        one step below it, so that a small error in the correlator
                        arithmetic changes a lock decision.
missing_bins            The FFT leaves out bins within the rule of the interface
                        specification, section 6.2. Each symbol completes and matches
                        the model. A sparse symbol closes subbands a few cycles apart
                        so that gain divisions queue, and a symbol that ends early is
                        followed by one that starts in the same word.
frames_apart            The branches lock in different frames, and the tuner of branch 3
                        starts one frame late, so its frame parity is inverted. The
                        last symbol of branch 0 before the others join closes only at
                        the next null symbol. The copies of each symbol are summed, and
                        output is compared beat by beat.
backpressure            ``soft_ready`` is held low long enough for some branches to drop
                        a symbol. Output resumes with the right symbols, and DROPPED and
                        SKIPPED read the model's counts. A second hold releases one slot
                        while the other still holds an unread symbol, and the branch
                        must drop the next symbol of that slot.
disable                 One branch is disabled and the AXI slave is reset alone in
                        mid-traffic, 0.5 ns before a rising edge of ``clk``. Each
                        ``car<b>_ready`` stays high outside core reset and the other
                        branches keep correct output. An assertion in the register
                        file holds the control outputs steady in the low phase of
                        ``clk`` while the core is out of reset.
core_reset              The core reset alone at several phases of ``aclk`` in
                        mid-traffic, each with a write under way, which must end with
                        SLVERR if it was not answered and with OKAY if its response was
                        offered. A carrier and an AXI access follow in the first cycle
                        that each port allows after release.
jtag                    IDCODE read from the first rising edge of ``tck`` after
                        ``trst_n`` is released, BYPASS, a TAP reset alone in
                        mid-traffic, and BIST started and read through the TAP.
mbist                   March C- on all eight SRAMs, started from AXI, with done and
                        fail bits read from both AXI and the TAP.
lock_loss               A branch misses the phase reference symbol until it loses lock.
                        It leaves the waiting set and is masked, and the interrupt is
                        raised. With ALIGN_TIMEOUT at 2, the tuner of branch 3 stops
                        inside a data symbol and resumes at a null symbol after
                        missing one. Each symbol must leave within the time-out plus
                        128 cycles after its last carrier (``FIGURE align_wait``).
                        BRANCH3_STATUS shows the time-out, the cut symbol counts as
                        skipped, and the branch rejoins at the next symbol 2.
registers               Reset values, read and write of each register, write-1-to-clear,
                        byte enables (IRQ_STATUS[8] is cleared by byte 1 alone and
                        kept by every other byte, and BIST_CTRL without byte 0 starts
                        nothing), unmapped addresses and the meeting requests of
                        the interface specification, section 5.1. The AXI reset alone
                        with every control field changed, before both kinds of ``clk``
                        edge, and three core resets with a read and a write under way,
                        one of them at the ``aclk`` edge that can follow ``rst_n``.
join_same_cycle         Two branches with opposite own parities join the empty set in
                        one cycle, and the others join them two frames later.
join_next_frame         A frame ends with symbol 2, and a branch joins with it 300
                        cycles after the reference member has started the next frame.
join_lead               A branch joins 1,400 cycles ahead of the members.
join_lag0               A branch joins in the cycle of the reference member's report.
join_lag1               A branch joins 1,349 cycles behind the members.
join_lag2               A branch joins 2,898 cycles behind, beyond the stream offset of
                        section 3.1, with ALIGN_TIMEOUT at 16.
join_frame_end          A branch joins 600 cycles ahead of a member whose last report is
                        symbol 5 of the frame before.
join_at_null            A branch reports the one data symbol of its frame during the next
                        null symbol, 300 cycles ahead of the members.
join_timeout            The tuner of the lowest-numbered member stops before symbol 2,
                        and a branch joins while the controller waits for it.
join_after_reset        A core reset in mid-frame, after which all four branches join the
                        empty set in one cycle.
join_stalled            The tuner of the lowest-numbered member stops after the last data
                        symbol of a frame, and a branch joins in the next frame before
                        the member is timed out.
join_empty_read         The only member is disabled while its symbol 2 is read under
                        back pressure, and a branch with the opposite own parity joins
                        the empty set before the read ends.
timeout_reset           At the reset value of ALIGN_TIMEOUT and the fastest delivery, the
                        tuner of branch 3 stops inside a data symbol of a frame of five
                        and resumes at the next null symbol. The leading branches drop
                        only the symbol after next (DROPPED reads 1 in each), and every
                        other symbol leaves with their copies.
timeout_zero            As timeout_reset with ALIGN_TIMEOUT at 0 and frames of three data
                        symbols. Only branch 3 is timed out, and each symbol leaves
                        within 128 cycles of its last carrier.
timeout_sole            Branch 1 is the only member, and its tuner stops inside a data
                        symbol and resumes at the next null symbol. The branch must be
                        timed out and the cut symbol released unread (6.9 of the
                        interface specification). Listed miss.
lag_fastest             Branch 3 lags by 1,300 cycles at the fastest delivery, in frames
                        of five data symbols, and every symbol must leave with all four
                        copies. Listed miss.
gain_order              Thin data symbols that carry two positions of one word in each
                        subband, 150 idle cycles apart, close all 16 subbands within 32
                        cycles. Branch 0 alone locks. The stored symbols show the gains
                        of the rotation and match the model.
gain_wait               56 thin symbols, 30 idle cycles apart, between full symbols. The
                        stored ones match the model, and every gain follows its estimate
                        within the 614 cycles of the interface specification, section
                        6.7.
timeout_disable         A timed-out branch is disabled after IRQ_STATUS is cleared, and
                        no lock change event is raised.
short_frame             A frame of one data symbol between frames of two and four, and
                        every stored symbol leaves.
stall_frame             ``soft_ready`` is held low from symbol 2 of a frame until symbol
                        2 of the next has started, and every symbol stored after it
                        leaves.
clear_power_up          With random SRAM words (``+sram_fill=7``) the first null symbol
                        carries every bin and the data symbols every other ``u_soft``
                        word only. Every slot word that no symbol wrote must read as zero
                        from the first store.
clear_power_up_prev     With random SRAM words (``+sram_fill=11``) every null symbol from
                        power-up on leaves out every third ``u_prev`` word, and the phase
                        reference symbols must be demodulated against zero there.
clear_overtaken         With random SRAM words (``+sram_fill=13``) the null symbol after
                        power-up sends two words and the phase reference symbol starts at
                        word 300. Every word reads as the symbols wrote it.
clear_reset_soft        Four full stores, a core reset, then data symbols that leave out
                        every third ``u_soft`` word, which must not show the stores of
                        before the reset.
clear_reset_prev        A core reset in the symbol whose ``u_prev`` tag wraps to that of
                        the first symbol after it. The null symbols after it leave out
                        every third ``u_prev`` word, which the phase reference symbol
                        must find zero.
forward_queued          Data symbols that carry only ``u_prev`` word 181 and close at the
                        next ``car_start``, so that a read meets the write of its word
                        pushed in the same cycle, and then still queued behind a single-
                        carrier word.
jtag_update_stopped     ``tck`` stops at 0 after the falling edge in Update-DR of a BIST
                        request. The run must start within eight ``clk`` cycles of that
                        edge, and no second run when ``tck`` runs again.
jtag_update_reset       ``trst_n`` falls 0 to 12 ``clk`` cycles after that edge at 19, 9
                        and 3.7 MHz (``+tck_mhz``), and each request must start exactly
                        one run within eight cycles. ``trst_n`` alone must start none.
jtag_update_slow        Requests at 2.5 MHz, 20 MHz and 100 kHz, each started within
                        eight cycles.
jtag_status_skew        BIST with a stuck bit, and a bench model of the status crossing
                        that delays done by 2 ns and the fail bits by 4 ns. MBIST_STATUS
                        captures are swept in 1 ns steps over the start and end of a run,
                        then taken with ``tck`` stopped, at 1 MHz and after a TAP reset.
                        No capture may show busy with done, done without the run's fail
                        bits, or neither.
jtag_core_reset         A request with ``tck`` stopped in Run-Test/Idle runs once.
                        ``rst_n`` alone for 20 cycles after the run must start no other,
                        and the workload sent from the release must match the model.
jtag_core_reset_sweep   ``rst_n`` falls 0 to 12 ``clk`` cycles after Update-DR, with
                        ``tck`` stopped or at 1 MHz (``+tck_run +tck_mhz=1``). A reset
                        before the second synchronizer stage leaves the run to the
                        release, one after eight cycles leaves none, and no request runs
                        twice.
jtag_core_reset_orders  Requests in core reset, a TAP reset alone, both resets in either
                        release order, and a request during a run over AXI, each run at
                        most once.
forward_tag             The null symbol carries two positions of one ``u_prev`` word, the
                        phase reference symbol one carrier outside the bins, and symbol
                        2 starts at that word in the next cycle, while the null symbol's
                        word is still queued. The products there must be zero.
clear_reset_ahead       A core reset with SMOOTH_SHIFT 7, then a symbol from position 384
                        at the fourth edge after the release, a full symbol and frames
                        of three data symbols. Every soft bit matches the model.
clear_power_up_ahead    The same from power-up with random SRAM words
                        (``+sram_fill=17``).
empty_frame             A frame of the null and phase reference symbols alone between
                        two frames of data symbols, and every stored symbol leaves.
hold_frame              ``soft_ready`` is held low from symbol 6 of a frame until the
                        phase reference of the frame after next, and every stored symbol
                        leaves.
join_stopped_two        The lowest-numbered member's tuner stops after symbol 2. A joiner
                        takes the frame of the live member, and no symbol mixes frames.
hold_wrap               ``soft_ready`` is held low over 64 frames. Every branch keeps two
                        symbols and drops one, and every symbol stored after the hold
                        leaves in order.
empty_wrap              63 frames of the null and phase reference symbols alone between
                        frames of data symbols, and every stored symbol leaves.
hold_wrap_even          As hold_wrap a symbol earlier, so that the old kept symbol that
                        leaves after the hold stands in slot 0 of every branch. Every
                        symbol stored after the hold leaves in order.
gain_skip               Triples of thin symbols: subband L, then an odd subband S that
                        comes pending alone after L was served, with S - L over 2 to 16
                        modulo 16, then S again from the cycle after its close. The third
                        symbol's beats show the point at which the new gain of S applies,
                        and every beat matches the model. Two full symbols follow every
                        four triples.
skid_start              After power-up the null symbol is one carrier at a high position,
                        and the phase reference symbol follows with no idle cycle. Every
                        status and beat matches the model.
idle_inside             Full symbols on multipath channels with about one cycle in four
                        idle between the carriers of a symbol (``+car_idle_percent=25``),
                        random values on the idle port. Every beat matches the model.
forward_alone           Two data symbols end at the second position of a ``u_prev`` word,
                        and each following symbol opens with one carrier outside the bins
                        and then starts at that word. Each read finds the word's write as
                        the only queued entry, once at an even and once at an odd queue
                        index, and every soft bit matches the model.
restart_ahead           Four locked branches, then three core resets of 4, 13 and 24
                        cycles between symbols. After each release every stream sends a
                        symbol of positions 384 to 1,535 from the fourth edge at one
                        carrier a cycle, and frames follow. Every port stays ready, the
                        first two carriers pass at the fourth and fifth edges, and every
                        soft bit matches the model.
restart_power_up        After power-up a lone null carrier outside the bins passes at the
                        fourth edge and the phase reference symbol's first carrier at the
                        fifth. Every port stays ready and every beat matches the model.
restart_null            After a core reset a null symbol of one carrier outside the bins
                        passes at the fourth edge, and BRANCHb_STATUS read within 64 cycles
                        shows it.
hold_rejoin             Branches 0 and 1 alone. ``soft_ready`` is held low over 40 frames
                        from symbol 2 of frame A. Branch 0 keeps symbol 3 of A + 1, and
                        branch 1, disabled in A + 1 and enabled again in A + 18, keeps
                        symbol 3 of A + 20. The symbol of A + 1 leaves first, and every
                        beat matches the model.
======================  =================================================================

Each join run checks every output beat and mask against the model, the
status and counters of every branch, and the joins that the model's rule
predicts. The join runs, the runs timeout_reset and timeout_zero and the
runs from gain_order to jtag_update_slow and from jtag_core_reset to
hold_rejoin stand under ``[[extra_bench]]`` of
the sign-off file, so they do not count at a release. Run jtag_status_skew
forces nets inside the TAP, so it runs on the RTL only. The listed misses fail on the design, which does not meet those
limits (design review, section 2). ``make test-misses`` runs them and fails
if one of them passes.

``tests/cases/mutants/`` holds four mutants of the byte enables, which
sign-off's own set does not hold, each with the run that must fail on it.
Beside them stand the patches of sign-off's own mutants 6, 91 and 109
(branch_6, branch_91 and branch_109) and the SRAM model sram_hold.sv, which
the equivalence proofs of the design review, section 2, use
(``tools/prove_mutant.sh`` and ``tests/prove_mutant_miter.sh``); those
three mutants have no run that must fail on them. ``make test-mutant-runs``
applies each of the four patches of the byte enables to a copy of the RTL
and runs its run. It fails if a patch does not apply or changes nothing, if
a run passes on its mutant, and if a run ends without the testbench's
verdict. The four mutants move the byte enable of a write that acts:
IRQ_STATUS[8] cleared with byte 0 or with no byte enable and BIST started
with no byte enable (run registers), and IRQ_STATUS[7:0] cleared with byte
1 (run acquire_odd).

8.3 Skip bits of lagging branches
---------------------------------

A run may start the stream of a branch whole symbols after the others, and
the testbench then checks that branch as many symbols behind. Such a branch
reports a symbol long after the others, when the symbol has already been
combined without it, and its copy is released unread. The model leaves a
joining branch out of a symbol when its report comes more than 24 cycles
after the decision, because its slot is then not newer than the last
combined tag. The case file of the run names, for each copy that a lagging
branch releases unread, the window whose IRQ_STATUS read first shows the skip
bit, or the read at the end of the run. The skip bit of a lagging branch is
compared in every window and at the end, and only a drop of that branch
leaves it unchecked. At the end the testbench also requires that the number
of copies left out of the output equals the number of releases placed by
the model.

The release is placed from the cycle of the report. The specification does
not say whether the scan that releases a stale slot goes on while a symbol
is read, so a report that falls in a read may be released as late as the end
of that read. That end is bounded by 576 cycles after the decision or after
the end of a hold of ``soft_ready``. The generator stops with an error
unless the report comes more than 200 cycles after the window before, which
covers that window's reads, and the bound plus 48 cycles for the release to
reach IRQ_STATUS falls before the window given. Random back
pressure and core resets are not combined with a lagging stream, since the
model does not carry the output timing or the restart of the streams. A start
delay changed with ``+start_delay<b>`` would move the reports against the
windows, so such a change is not made in these runs.

The runs that compare the skip bits of lagging branches are listed in the
following table, with the number of these bits compared in the windows.

================  ==============  ========  ================================
Run               Lagging         Window    Releases and the read that first
                  branches        reads     shows them
================  ==============  ========  ================================
join_lead         0 and 1, by 1   24        symbol 6 of each, window 8
join_lag1         2, by 1         12        symbol 10, end of run
join_lag2         2, by 2         13        symbols 10 and 11, end of run
join_empty_read   2, by 1         20        symbol 14, reported during the
                                            held read, window 16
================  ==============  ========  ================================

The window reads expect the bit clear before the window given and set from
it on. In join_lag1 and join_lag2 the release follows the last window, so
there the windows check only that the bit stays clear.

8.4 Project checks
------------------

Targets that sign-off does not measure are covered by the project's own
checks in ``checks/``, listed in the following table.

=========================  ==========================================================================
Check                      Scope
=========================  ==========================================================================
``checks/scan_shift``      Shifts a random pattern through each chain of the final netlist with the
                           staggered shift clocks and compares the delay with the chain length.
``checks/reset_sim``       Four-state simulation from an unknown state, on RTL and netlist. No
                           control output may be unknown after reset.
``checks/flat_timing``     Both levels timed together with the extracted parasitics of each branch,
                           in every mode at both corners, and in capture with the branch or top
                           group ports 1 ns late.
``checks/scan_targets``    Chain balance, group skew and edge spacing in shift at both corners over
                           all scanned flip-flops, and the hold-buffer area, on each routed top.
``checks/floorplan``       Utilization, channels, pin sides, SRAM orientation, routing layers and
                           chains of the placed design, in CI.
``checks/latency``         Read request register to combiner output register, against 8 cycles.
``checks/ir_shift``        Static drop at the shift load against the split of section 6.5.
``checks/spares``          Spare cells by kind, grid pitch, reach from every row to each kind, tied
                           inputs, open outputs and flip-flops out of the chains (section 6.6).
=========================  ==========================================================================

Results and the runs that made them are kept in ``runs/`` and
``checks/README.rst``. Items that do not pass yet are listed in
``signoff/pending``. The shift simulation has no cell delays, so it checks
the connection and order of the chains, and shift timing rests on the
sign-off's shift mode and on flat timing. Flat timing covers all four modes,
which the sign-off also times level by level.
