.. ===========================================================================
.. interface.rst: ports, registers and transfer rules of Jacana-DVC
.. ===========================================================================

=====================================
Jacana-DVC interface specification
=====================================

1 Scope
=======

Jacana-DVC is a four-branch DAB transmission mode I soft-decision diversity
combiner. This document gives what is seen at the ports of ``dvc_top`` and
``dvc_branch`` and in the AXI4-Lite registers, fully enough to verify the
block from it. The arithmetic behind the soft bits is in section 6. Section
numbers of ``doc/spec.rst`` are cited where the data path is
described in more detail.

Every signal is active high unless its name ends in ``_n``. Every port of the
core clock domain is sampled and driven on the rising edge of ``clk``. A
cycle is one period of ``clk`` unless stated otherwise.

2 Ports of dvc_top
==================

2.1 Carrier ports
-----------------

The four carrier ports are identical. The table uses ``b`` for the branch
number 0 to 3.

=====================  =====  =====  ================================================
Port                   Dir    Width  Description
=====================  =====  =====  ================================================
``car<b>_valid``       in     1      a carrier is offered
``car<b>_ready``       out    1      low only while the core is in reset
``car<b>_i``           in     10     in-phase part, two's complement
``car<b>_q``           in     10     quadrature part, two's complement
``car<b>_index``       in     11     signed FFT bin, -1024 to 1023
``car<b>_start``       in     1      first carrier of a symbol
``car<b>_null``        in     1      every carrier of a null symbol
=====================  =====  =====  ================================================

A carrier is transferred in a cycle in which ``car<b>_valid`` and
``car<b>_ready`` are both high. The FFT sends the bins of one symbol in
ascending order, with ``car<b>_start`` on the first transfer of the symbol.
It must send bins -(768 + R) to 768 + R, where R = (``NUM_HYPOTHESES`` - 1)
/ 2, and may leave out bins (rules in 6.2). Transfers may come in every
cycle. Bins outside that range are accepted and discarded. ``car<b>_null``
must be equal on every carrier of one symbol.

2.2 Soft-bit port
-----------------

=====================  =====  =====  ================================================
Port                   Dir    Width  Description
=====================  =====  =====  ================================================
``soft_valid``         out    1      a beat is offered
``soft_ready``         in     1      the deinterleaver accepts the beat
``soft_data``          out    48     six carriers x two soft bits x 4 bits
``soft_start``         out    1      first beat of a symbol
``soft_symbol``        out    7      symbol index, 2 to 76
=====================  =====  =====  ================================================

A symbol leaves as 256 beats in carrier order. Beat w carries carrier
positions 6w to 6w + 5 (position as defined in 6.1). Carrier j of the beat
(0 to 5) occupies ``soft_data[8j+3:8j]`` (from the real part of the
differential product) and ``soft_data[8j+7:8j+4]`` (from the imaginary part),
each a 4-bit two's complement value from -7 to +7. ``soft_valid`` stays high
and the beat stays unchanged until it is accepted. ``soft_start`` and
``soft_symbol`` hold for the whole beat.

2.3 Clock, reset and AXI4-Lite
------------------------------

=========================  =====  =====  ==========================================
Port                       Dir    Width  Description
=========================  =====  =====  ==========================================
``clk``                    in     1      core clock, up to 135 MHz
``rst_n``                  in     1      core reset, asynchronous assertion
``s_axi_aresetn``          in     1      AXI reset, asynchronous assertion
``axi_clk_out``            out    1      ``aclk``, the AXI clock (``clk`` / 2)
``s_axi_awaddr``           in     12     write address
``s_axi_awprot``           in     3      ignored
``s_axi_awvalid``          in     1
``s_axi_awready``          out    1
``s_axi_wdata``            in     32
``s_axi_wstrb``            in     4      byte enables
``s_axi_wvalid``           in     1
``s_axi_wready``           out    1
``s_axi_bresp``            out    2      OKAY (00), or SLVERR (10) after a core reset
``s_axi_bvalid``           out    1
``s_axi_bready``           in     1
``s_axi_araddr``           in     12     read address
``s_axi_arprot``           in     3      ignored
``s_axi_arvalid``          in     1
``s_axi_arready``          out    1
``s_axi_rdata``            out    32
``s_axi_rresp``            out    2      OKAY (00), or SLVERR (10) after a core reset
``s_axi_rvalid``           out    1
``s_axi_rready``           in     1
``irq``                    out    1      level interrupt, ``aclk`` domain
=========================  =====  =====  ==========================================

Every ``s_axi_*`` port and ``irq`` belong to ``aclk``, which leaves the block
on ``axi_clk_out``. The AXI master outside samples and drives them against
the rising edge of ``axi_clk_out``.

2.4 JTAG and test
-----------------

=====================  =====  =====  ================================================
Port                   Dir    Width  Description
=====================  =====  =====  ================================================
``tck``                in     1      JTAG clock, up to 20 MHz, asynchronous
``tms``                in     1
``tdi``                in     1
``tdo``                out    1      driven on the falling edge of ``tck``
``trst_n``             in     1      TAP reset, asynchronous
``test_mode``          in     1      0 in operation
``scan_en``            in     1      0 in operation
``scan_clk0`` to 4     in     1      scan clocks of groups 0 to 4
``scan_in``            in     16     chain inputs
``scan_out``           out    16     chain outputs
=====================  =====  =====  ================================================

``tdo`` is driven in Shift-IR and Shift-DR and is 0 otherwise (no tri-state).
In operation ``test_mode`` and ``scan_en`` are 0 and the scan clocks are
ignored.

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions are listed below.

============  ======  =====  =====================================================
Instruction   Code    DR     Data register
============  ======  =====  =====================================================
IDCODE        0001    32     0x1D5C_0001, selected in Test-Logic-Reset
BYPASS        1111    1      every code not listed here also selects BYPASS
MBIST_CTRL    0010    1      Update-DR with 1 requests a BIST run
MBIST_STATUS  0011    10     captured as {fail[7:0], done, busy}
============  ======  =====  =====================================================

The fail bits are ordered as in BIST_STATUS (5). The instruction register
and the BIST request are updated on the falling edge of ``tck`` in Update-IR
and Update-DR. The request is held until the BIST controller acknowledges
it, so it starts a run within eight ``clk`` cycles of that edge whatever
``tck`` does next and whether or not ``trst_n`` is asserted after the edge,
or after the core reset if that is asserted. Each request starts one run. A
core reset alone neither clears a request nor starts it again once the BIST
controller has taken it, even while the TAP still holds it because ``tck``
has stopped. A request that has not been acknowledged is cleared only when
``trst_n`` and ``rst_n`` are asserted together. MBIST_STATUS captures a copy
that the TAP takes through a handshake, so its ten bits show one state of
the BIST controller. A change of that state that just misses a handshake is
carried by the next one. Every Capture-DR whose rising edge of ``tck`` comes more than seven
``tck`` cycles plus six ``clk`` cycles after the rising edge of ``clk`` at
which the state changed shows the change, at any ratio and phase of the two
clocks while both run. A core reset shorter than two ``tck`` cycles can
change the copy while the TAP still takes it, so one capture can then show
bits of two states, and the next handshake restores it.

While a BIST run is busy, no enabled branch may receive carriers. The
branches must be disabled or their streams stopped for the run. A run
overwrites both SRAMs of every branch, so symbols held or read during it
leave with undefined soft bits, and the first symbol after it is demodulated
against zero.

3 Ports of dvc_branch
=====================

A branch has the carrier port of 2.1 without the digit, and the ports below
toward the top. Every port is in the ``clk`` domain.

======================  =====  =====  ===============================================
Port                    Dir    Width  Description
======================  =====  =====  ===============================================
``clk``                 in     1      core clock (scan clock in test mode)
``rst_n``               in     1      synchronized core reset, asynchronous assertion
``rd_req``              in     1      read request to ``u_soft``
``rd_addr``             in     9      slot (bit 8) and word (bits 7:0)
``rd_data``             out    60     read data, two cycles after the request
``rd_release``          in     1      release a slot
``rd_release_slot``     in     1      the slot released
``sym_valid``           out    1      a symbol is reported (one-cycle pulse)
``sym_drop``            out    1      the reported symbol was dropped
``sym_index``           out    7      its symbol index, 2 to 76
``sym_parity``          out    1      its frame parity
``cfg_enable``          in     1      branch enable
``cfg_threshold``       in     8      lock threshold
``cfg_smooth``          in     3      smoothing shift
``cfg_loss_limit``      in     4      missed detections before lock is lost
``stat_lock``           out    1      lock
``stat_offset``         out    4      offset in force, two's complement
``stat_symbol``         out    7      symbol index of the last symbol started
``stat_dropped``        out    16     symbols dropped for want of a slot
``bist_en``             in     1      SRAMs on their BIST ports
``bist_men``            in     1      memory enable
``bist_wen``            in     1      write
``bist_ren``            in     1      read
``bist_addr``           in     9      word address
``bist_wdata``          in     1      data background, copied to all 64 bits
``bist_check``          in     1      compare the data of this read
``bist_expect``         in     1      expected value of every bit
``bist_clear``          in     1      clear both fail bits
``bist_fail``           out    2      sticky fail bits: bit 0 ``u_prev``, bit 1 ``u_soft``
``test_mode``           in     1
``scan_en``             in     1
``scan_in``             in     4      segment inputs
``scan_out``            out    4      segment outputs
======================  =====  =====  ===============================================

3.1 Read port
-------------

The top raises ``rd_req`` with ``rd_addr`` for one cycle and never in two
consecutive cycles. The request reaches the SRAM address pins without a
register in the branch, so the SRAM captures it at the next rising edge
(edge 1). The word is registered at the SRAM's output pins at edge 2 and
``rd_data`` holds it from edge 2 to edge 3. Word bits are arranged as in 2.2
with 5-bit soft bits: carrier j at ``rd_data[10j+4:10j]`` (real part) and
``rd_data[10j+9:10j+5]`` (imaginary part). A word that was not written for the
symbol now held in the slot reads as zero (see 6.8). Outside the two cycles
after a request ``rd_data`` is undefined.

A write of the branch's own soft bits waits for a cycle without
``rd_req``, so a read and a write never meet at the SRAM port.

3.2 Symbol reports and slots
----------------------------

``u_soft`` holds two slots. The slot of a symbol is bit 0 of its index. A
slot is full from the start of the symbol written into it until the top
releases it with ``rd_release`` and ``rd_release_slot``. At the start of a
symbol with index 2 to 76 that the branch must store (6.7), the branch drops
the symbol if its slot is full, counts it in ``stat_dropped`` (saturating at
65,535) and reports it with ``sym_drop`` high once the symbol has closed.
Otherwise it writes the symbol and reports it with ``sym_drop`` low once its
last word is written. Reports leave in symbol order, one per symbol, with
``sym_index`` and ``sym_parity``. A release of a slot that is not full is
ignored.

The branch checks the slot of a new symbol at a fixed rising edge of ``clk``,
counted from the edge that transfers the symbol's ``car_start`` (edge 0). The
edge depends on ``NUM_HYPOTHESES`` as the following table gives.

================  ==========
NUM_HYPOTHESES    Slot check
================  ==========
5 (built)         edge 13
7                 edge 15
9                 edge 17
11                edge 19
================  ==========

A release with ``rd_release`` high at that edge or earlier takes effect
first, so the symbol is stored. A release at a later edge comes too late for
the symbol.

3.3 Memory BIST port
--------------------

``bist_en`` selects the BIST port of both SRAMs and is held for the whole
test. The branch registers every other ``bist_`` input once and drives both
SRAMs' BIST pins from those registers, so an operation reaches the SRAMs one
cycle after the top presents it. When ``bist_check`` accompanies a read, the
branch compares all 64 bits of each SRAM's read data with ``bist_expect``
once the data is registered, and sets the fail bit of an SRAM on any
mismatch. Fail bits stay set until ``bist_clear`` or reset. ``bist_fail`` is
valid four cycles after the last checked read was presented.

4 Clocks, resets and modes
==========================

``aclk`` is ``clk`` divided by two in the top. Its rising edge coincides
with a rising edge of ``clk``, so transfers between the two domains are
synchronous.

The effect of each reset alone is given in the following table.

====================  ===========================================================
Reset                 Effect while asserted and after release
====================  ===========================================================
``rst_n``             Branches, alignment controller, combiner, output FIFO,
                      BIST controller (except its record of a BIST request
                      from the TAP) and divider are reset at once.
                      ``car<b>_ready`` and ``soft_valid`` are low. ``aclk`` stops
                      low after a full high phase. At the second rising edge of
                      ``clk``, after ``aclk`` has stopped, the registers go to
                      their reset values and the ready outputs of the AXI slave
                      fall. The slave keeps the accesses under way and answers
                      them after release (4.1). The TAP keeps running. A
                      BIST request from it is kept, so one made during the
                      reset runs after release and one already taken does
                      not run again. The branches' symbol tags keep their
                      count, and each branch writes zero to its SRAMs while
                      the reset lasts (6.4).
``s_axi_aresetn``     The AXI slave drops every handshake output at once and
                      forgets the accesses under way. The RW registers and
                      IRQ_STATUS go to their reset values at the third rising
                      edge of ``aclk`` and keep them until release. The RO
                      registers go on showing the state of the core (section 5).
                      The core goes on and takes the reset values from that edge
                      (every branch enabled), so the output continues.
``trst_n``            Only the TAP is reset, to Test-Logic-Reset with IDCODE
                      selected. A BIST request that the controller has not yet
                      acknowledged is kept. Release is timed against ``tck``
                      and the TAP follows ``tms`` from the first rising edge of
                      ``tck`` after release.
====================  ===========================================================

After either reset alone the core works with the control values below, which
are the reset values of section 5. Under an AXI reset alone they change at
one rising edge of ``aclk``, which is a rising edge of ``clk``, and never
between edges.

===================  ========  ===============================
Control              Value     Register
===================  ========  ===============================
``cfg_enable``       0xF       ENABLE, every branch enabled
``cfg_threshold``    0x40      LOCK_THRESHOLD
``cfg_smooth``       3         SMOOTH_SHIFT
``cfg_loss_limit``   2         LOSS_LIMIT
``combine_shift``    2         COMBINE_SHIFT
``align_timeout``    7         ALIGN_TIMEOUT
===================  ========  ===============================

``rst_n`` must stay low for at least four ``clk`` cycles, and at power-up
for at least 510 rising edges of ``clk`` with ``clk`` running, so that both
SRAMs of every branch are cleared (6.4).
The core reset is released through a two-stage synchronizer, so
``car<b>_ready`` rises at the third rising edge of ``clk`` after ``rst_n``
rises, and the first carrier is transferred at the fourth. Outside core
reset every carrier port stays ready.
The ready outputs ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
rise at the second rising edge of ``aclk`` after ``rst_n`` rises, and at the
third after ``s_axi_aresetn`` rises. ``aclk`` makes no edge while the core is
in reset, so for an AXI reset released before or with ``rst_n`` the edges
count from the restart of ``aclk``. A request is therefore accepted from the
third ``aclk`` edge after ``rst_n`` rises and from the fourth after
``s_axi_aresetn`` rises, whichever comes later. No port accepts a transfer
while the logic behind it is in reset.

4.1 Accesses under a core reset
-------------------------------

The AXI master is not reset with the core, so the slave answers every access
that it has accepted. An access that has been accepted but not answered when
``aclk`` stops is answered after release with SLVERR, and a write among them
is not performed. A write of which one half has been accepted counts as
accepted. A response that is offered when ``aclk`` stops stays OKAY
and is given after release. ``aclk`` can make one more rising edge within
half a ``clk`` cycle after ``rst_n`` falls. An access that is completed at
that edge is performed normally, because the registers are still intact.

========  ===========  =========  ================================================
Mode      test_mode    scan_en    Purpose
========  ===========  =========  ================================================
func      0            0          operation
shift     1            1          scan shift, group clocks staggered by 4 ns
capture   1            0          stuck-at capture, one group a capture cycle
mbist     0            0          SRAMs on their BIST ports (BIST running)
========  ===========  =========  ================================================

5 AXI4-Lite registers
=====================

The slave decodes ``addr[11:2]``. A write is performed at the first rising
edge of ``aclk`` after the edge that accepts the later half of the write
(address or data), and ``s_axi_bvalid`` rises at that edge. Unmapped
addresses read 0 and ignore writes, with an OKAY response. Every response is
OKAY, except that an access interrupted by a core reset ends with SLVERR
(4.1). ``s_axi_wstrb`` enables bytes of RW fields, of the clear of
IRQ_STATUS and of the start bit of BIST_CTRL: byte 0 holds bits 7:0 and
byte 1 bits 15:8, so a write clears IRQ_STATUS[7:0] only with byte 0
enabled and IRQ_STATUS[8] only with byte 1 enabled, and starts BIST only
with byte 0 enabled.

The core reset sets every register to its reset value. An AXI reset alone
resets the RW registers and IRQ_STATUS (section 4). The RO registers show the
state of the core, which only ``rst_n`` resets, so SYMBOLS_OUT,
BIST_STATUS and the BRANCHb_STATUS, BRANCHb_DROPPED and BRANCHb_SKIPPED
registers go on unchanged through an AXI reset. The registers are listed in
the following table.

======  ==================  ====  ============  ========================================
Offset  Name                Type  Reset         Fields
======  ==================  ====  ============  ========================================
0x000   ID                  RO    0x4456_4305   [31:8] 0x44_5643, [7:0] revision
0x004   ENABLE              RW    0x0000_000F   [3:0] branch enables
0x008   LOCK_THRESHOLD      RW    0x0000_0040   [7:0] lock threshold, fraction x 256
0x00C   SMOOTH_SHIFT        RW    0x0000_0003   [2:0] smoothing shift
0x010   LOSS_LIMIT          RW    0x0000_0002   [3:0] missed detections before unlock
0x014   COMBINE_SHIFT       RW    0x0000_0002   [1:0] combiner right shift
0x018   IRQ_ENABLE          RW    0x0000_0000   same bits as IRQ_STATUS
0x01C   IRQ_STATUS          W1C   0x0000_0000   [3:0] lock change of branch b,
                                                [7:4] drop event of branch b,
                                                [8] BIST done
0x020   BIST_CTRL           W     --            [0] write 1 to start a BIST run,
                                                reads 0
0x024   BIST_STATUS         RO    0x0000_0000   [0] busy, [1] done, [15:8] fail
                                                bits, 2b for ``u_prev`` and
                                                2b + 1 for ``u_soft`` of branch b
0x028   SYMBOLS_OUT         RO    0x0000_0000   [15:0] symbols combined, wraps
0x02C   ALIGN_TIMEOUT       RW    0x0000_0007   [7:0] alignment time-out, units of
                                                256 cycles (6.9)
0x040   BRANCH0_STATUS      RO    0x0000_7F00   [0] lock, [1] timed out, [7:4] offset,
                                                [14:8] symbol
0x044   BRANCH0_DROPPED     RO    0x0000_0000   [15:0] ``stat_dropped`` of the branch
0x048   BRANCH0_SKIPPED     RO    0x0000_0000   [15:0] slots released unread,
                                                saturates at 65,535
0x050   BRANCH1_STATUS      ...                 as branch 0, at 0x050 to 0x058
0x060   BRANCH2_STATUS      ...                 at 0x060 to 0x068
0x070   BRANCH3_STATUS      ...                 at 0x070 to 0x078
======  ==================  ====  ============  ========================================

The revision field of ID counts the revisions of the design that change its
function. It reads 0x01 in releases 1.0 to 1.2, 0x02 in releases 1.3 and
1.4, and 0x03 in release 1.5, and each later revision that changes the
function steps it by one. The upper
bytes hold the ASCII code of DVC and do not change.

``irq`` is registered. It is high while any bit of IRQ_STATUS AND
IRQ_ENABLE is set, and follows a change of either within two ``aclk``
cycles. The lock bit of BRANCHb_STATUS reads 0 while bit 1 is set, which
shows that the alignment controller has timed the branch out (6.9). Every
change of the lock bit raises the lock change event of the branch, whatever
its cause. The drop event of a branch is raised when the branch reports a
dropped symbol (``sym_drop``), or when a slot of the branch is released
unread (6.9). The reset values of ENABLE keep every branch receiving after
an AXI reset, because a stalled branch would stop the shared FFT.

A written control value reaches the branches through one ``clk`` register.
The following table gives the first use of a new value of ENABLE,
LOCK_THRESHOLD, SMOOTH_SHIFT and LOSS_LIMIT in the built branch. Edges are
rising edges of ``clk``, counted from the ``aclk`` edge that performs the
write (edge 0), and a negative edge lies before the write. A symbol or
subband closes at the edge that transfers the carrier or ``car_start`` that
closes it (6.2, 6.7), and a decision takes effect 13 edges after its phase
reference symbol closes (6.6).

==================  ===========================================================
Register            New value first used by
==================  ===========================================================
ENABLE              the carriers, ``car_start`` included, transferred from
                    edge 1
LOCK_THRESHOLD      the decision on a phase reference symbol that closes at
                    edge -4 or later, which takes effect at edge 9 or later
SMOOTH_SHIFT        the update of a subband that closes at edge -12 or later,
                    or at edge -13 or later when position 1,535 closes it
LOSS_LIMIT          a decision that takes effect at edge 2 or later
==================  ===========================================================

5.1 Requests that meet
----------------------

================================================  ====================================
Case                                              Outcome
================================================  ====================================
AXI read and write of one register in one cycle   The read returns the old value.
Write of 1 to an IRQ_STATUS bit and a new event   The event wins and the bit stays set.
  of that bit in the same cycle
BIST start from AXI and from JTAG together, or    One run. A start while busy is
  either while a run is busy                      ignored.
Both AXI channels valid in one cycle              Independent. The order between a
                                                  read and a write to different
                                                  addresses is free.
``rd_release`` and a new symbol's slot check      The release takes effect first.
  in one cycle (branch)
``rd_req`` and a branch's own write               The read goes first, the write
                                                  waits one cycle.
A read by the top of a slot that the branch is    Cannot occur: the top reads only
  writing                                         slots that were reported complete.
A branch reports T in the cycle in which the      A report during the scan or in the
  controller would time it out                    cycle of the decision defers the
                                                  decision by one scan, so the report
                                                  counts and the branch stays in the
                                                  set.
Several branches join in one cycle                Each takes its own record R(b) of
                                                  the member (6.9). Into an empty set
                                                  all take the choice of the
                                                  lowest-numbered of them.
A branch joins in a cycle in which R is recorded  R is recorded from the registered set,
  for another                                     without the joining branch.
The only member leaves in the cycle in which a    The set counts as holding that member,
  branch joins                                    which is the member whose last report
                                                  counts if R(b) has no member.
A write to ALIGN_TIMEOUT while the controller     The next decision compares the count
  waits for T                                     with the new value.
================================================  ====================================

6 Data path
===========

6.1 Carrier positions
---------------------

The synchronizer tests N = ``NUM_HYPOTHESES`` offsets, from -R to +R with
R = (N - 1) / 2. The branch is built with N = 5, so offsets of -2 to +2 bins
are found and the FFT sends bins -770 to 770 (1,541 bins a symbol).

The branch subtracts the offset in force, o, from ``car_index``: k = index - o.
The carrier keeps this o for its derotation (6.4), even if another offset
comes into force while it is in the pipeline.
Active carriers are k = -768 to -1 and 1 to 768. Position p is k + 768 for k
below 0 and k + 767 for k above 0, so p runs from 0 to 1,535. A carrier with
any other k is accepted and discarded.

6.2 Symbols and frames
----------------------

A symbol starts with ``car_start``. A symbol with ``car_null`` high is a null
symbol. It starts a new frame: the symbol index is set to 0 and the frame
parity is inverted. Every other symbol increments the index, which saturates
at 127. After reset the index is 127 and the parity 0. Symbols before the
first null symbol are demodulated, written to ``u_prev`` and update the
estimate. Only detection and ``u_soft`` wait for the first null symbol. The
first symbol after a null symbol (index 1) is the phase reference
symbol. Symbols with index 2 to 76 carry data. A branch closes a symbol after
its position 1,535 has been processed, or at the next ``car_start``, whichever
comes first. Carriers that arrive after a symbol has closed and before the
next ``car_start`` are discarded, by the synchronizer too. Every position of
a closed symbol that did not arrive counts as zero, both in ``u_prev`` and in
``u_soft``.

Bins may be left out, with one rule: every word of three positions (6.4)
that receives a carrier must receive at least two. A symbol that breaks the
rule can lose writes to ``u_prev``, and the words lost then read as zero in
the next symbol.

Positions must rise within a symbol. A carrier whose position is not above
the previous position of the symbol is discarded.

6.3 Branch enable
-----------------

A disabled branch (``cfg_enable`` low) accepts every carrier and discards it.
It still follows null symbols, so its frame parity stays in step. Disabling
clears the branch's lock, offset and pending symbol. A symbol in progress is
abandoned without a report and frees the slot it claimed. A symbol that has
closed (6.2) is still written and reported, except a symbol that closes
before its slot check (3.2) and is disabled before that check, which is
neither stored nor reported. Subbands that closed before the
branch was disabled keep their estimate update, and the open one is not
updated. Symbols that a disabled branch discards store nothing in
``u_prev``, so the first symbol after enable is demodulated against zero. On
enable the branch starts acquisition afresh. Carriers of a symbol in
progress when the branch is enabled are discarded. The branch starts with
the next ``car_start``. The symbol index and the frame parity keep counting
while the branch is disabled.

6.4 Previous-symbol buffer and demodulation
-------------------------------------------

``u_prev`` holds the last symbol at word p / 3, lane p mod 3, with I in bits
20l+9:20l and Q in 20l+19:20l+10 of lane l, and a 4-bit symbol tag in bits
63:60. The tag counts every stored symbol, null and phase reference included.
Each carrier y = I + jQ of position p is multiplied by the conjugate of the
carrier yp of the same position in the previous symbol. yp is zero if that
symbol did not store its word, and for the first symbol after reset or after
the branch is enabled, because ``u_prev`` then holds no symbol. A word whose
write is still queued when it is read gives the queued entry, whose tag is
compared as for a word read from the SRAM. The 4-bit
tag wraps after 16 symbols, so a word that receives no carrier for 16
symbols in a row can read old data. The tag keeps counting through a core
reset, so a word written before the reset reads as zero after it, within
the same wrap.

While the core reset is asserted, each branch writes zero to one word of
``u_prev`` and one of ``u_soft`` in every cycle, in ascending address order,
from the third rising edge of ``clk`` after ``rst_n`` falls to the fourth
after it rises. A reset of at least 510 rising edges of ``clk`` therefore
clears every word, and the symbol tags of both SRAMs restart at zero with
the last word. Power-up needs such a reset, because the words and tags are
unknown until then. No carrier waits for the clear, and every write after
the release reaches its word.

The product of each carrier is::

    dr = (I * Ip + Q * Qp) >>> 8
    di = (Q * Ip - I * Qp) >>> 8

``>>>`` is an arithmetic shift (rounding toward minus infinity). dr and di are
13-bit two's complement values.

The FFT windows of consecutive symbols lie 2,552 samples apart, so an offset
of o bins turns every carrier by 2 pi o 504 / 2048 (88.59 degrees for each
bin) from one symbol to the next. The branch turns the product back before
the noise estimate and the scaling, with the offset o of 6.1 (0 while none is
in force)::

    xr = (C * dr - S * di + 512) >>> 10
    xi = (C * di + S * dr + 512) >>> 10

C + jS = (-j)^o (1024 + j 25 o), which is o quarter turns back and a residual
of 25 o / 1024 radians forward. The coefficients of the built branch are
listed below with the turn and gain that they give.

======  =======  =======  ===============  ===============  =======
o       C        S        Turn (degrees)   Step (degrees)   Gain
======  =======  =======  ===============  ===============  =======
-2      -1024    50       177.205          -177.188         1.0012
-1      25       1024     88.601           -88.594          1.0003
0       1024     0        0                0                1
1       25       -1024    -88.601          88.594           1.0003
2       -1024    -50      -177.205         177.188          1.0012
======  =======  =======  ===============  ===============  =======

Both sums are rounded once, half up. Because ``|dr|`` and ``|di|`` never
exceed 2,048, ``|xr|`` and ``|xi|`` stay below 2,150 and fit in 13 bits
without saturation.
In 6.7, dr and di stand for xr and xi.

6.5 Synchronizer
----------------

The reference phase of carrier k is phi(k) = (h(i, k - k') + n) mod 4 quarter
turns, with k', i and n from the mode I table of the phase reference symbol
and h from its table of h values (ETSI EN 300 401, clause 14.3.2, tables 23
and 24), for k = -768 to -1 and 1 to 768. The phase step of carrier k is
dphi(k) = (phi(k) - phi(k - 1)) mod 4, defined for k = -767 to -1 and 2 to 768.

The synchronizer works on the raw ``car_index`` of the phase reference
symbol. For each accepted carrier with raw index r it forms the adjacent
product of the carrier and the previous carrier of the symbol::

    pr = (I * Ip1 + Q * Qp1) >>> 6
    pi = (Q * Ip1 - I * Qp1) >>> 6

where Ip1 + jQp1 is the previous carrier accepted in this symbol if its raw
index is r - 1, and zero otherwise. pr and pi are 15-bit values. A generator
gives t(r) = dphi(r + R), or "none" where that is undefined. Tap 0 of a tap
line is t(r) of the current carrier, and tap h (1 to N - 1) holds the t of
the carrier accepted h carriers earlier in the symbol ("none" before the
first). Hypothesis h (0 to N - 1) tests offset o = h - R with tap h, which is
dphi(r - o) when no bin is left out. The hypothesis rotates the product by -dphi quarter
turns and adds it to its two 27-bit accumulators C_re and C_im::

    dphi 0: ( pr,  pi)   1: ( pi, -pr)   2: (-pr, -pi)   3: (-pi,  pr)

A tap of "none" adds nothing. The energy E is the sum of ``|pr| + |pi|`` over
every carrier of the symbol. At the close of the phase reference symbol the magnitude
of each hypothesis is M = ``|C_re| + |C_im|``. The winner is the hypothesis with
the largest M, the lowest h on a tie. It is detected when
M * 256 >= threshold * E, with the threshold of ``cfg_threshold``.

6.6 Lock
--------

The branch decides at the close of every phase reference symbol, as the
following table gives.

================================================  ===================================
Event at the close of a phase reference symbol    Action
================================================  ===================================
Detected, no offset in force or another offset    The winner becomes pending. Lock is
                                                  cleared. Misses are cleared.
Detected, equal to the offset in force            Misses are cleared.
Not detected                                      Misses are counted. When they reach
                                                  ``cfg_loss_limit``, lock and the
                                                  offset in force are cleared.
================================================  ===================================

A ``cfg_loss_limit`` of 0 acts as 1. Edges below are rising edges of ``clk``
in the built branch, and each lies ``NUM_HYPOTHESES`` - 5 edges later for
other values. The decision takes effect at edge 13, counted from the edge
that transfers the carrier or ``car_start`` that closes the phase reference
symbol (edge 0), and lock and the offset in force change at that edge when
the decision clears them. A pending offset comes into force with the first
null symbol whose ``car_start`` is transferred at edge 12 or later, one edge
after that transfer, so a null symbol that follows the phase reference
symbol more closely defers it by a frame. At the start of symbol 2, lock is
set if an offset is in force and none is pending. ``stat_lock`` then rises at
edge 13, counted from the edge that transfers the ``car_start`` of symbol 2.
Symbol 2 takes the lock that the decision on its frame's phase reference
symbol leaves, however soon after that symbol it starts. ``stat_offset``
shows the offset in force (0 without one). A branch stores and reports
symbols 2 to 76 of a frame in which it is locked at the start of symbol 2,
and only while lock lasts.

6.7 Noise estimate and scaling
------------------------------

Subband s (0 to 15) holds positions 96s to 96s + 95. For each carrier the
branch forms::

    e = |dr| - |di|,  ae = (e * e) >> 8,  am = |dr| + |di|

and sums ae and am over the subband in the symbol (AE, 25 bits and AM, 20
bits). At the close of the subband (a carrier of a later subband arrives, or
the symbol closes) both smoothed values are updated, with k = ``cfg_smooth``,
or k = 0 while SM is zero::

    SE = SE + ((AE - SE) >>> k),  SM = SM + ((AM - SM) >>> k)

SE and SM are 26-bit and 21-bit two's complement registers, zero after reset.
A subband that receives no carrier in a symbol is not updated. Once updated,
the subband's gain g is computed from the ratio r and the noise floor f
(specification, section 2.1), with integer division::

    r = 65535                         if SE <= 0
    r = min(65535, (SM * 256) / SE)   otherwise
    f = 65535                         if SM <= 264
    f = (264 * 65536) / SM            otherwise
    g = max(0, min(r, 4 * (r - f)))

The gain of subband s computed during symbol t is used for the same subband
of symbol t + 1 and later, until it is computed again. The divider serves
the updated subbands one at a time, in rotation from the subband after the
one it served last. A gain is ready within 48 cycles after its subband
closes while no other subband waits or is served, as when subbands close at
most every 96 cycles, and within 614 cycles for every stream that keeps the
rule of 6.2. Carriers of the subband that arrive before then are scaled with
the gain before it. A subband that closes again while it waits keeps its
place and is served with its newest estimate. Gains are 65,535 after
reset. Each soft bit is::

    soft = sat15((dr * g + 32768) >>> 16)   and likewise for di

where sat15 limits to -15 to +15. Every symbol updates the estimate, whether
it is stored or not, and null symbols too.

6.8 Soft-bit buffer
-------------------

``u_soft`` word w of slot s (address 256s + w) holds positions 6w to 6w + 5 in
the layout of 3.1, and a 4-bit store tag in bits 63:60. The store tag counts
the symbols written to ``u_soft``. Each slot remembers the tag of the symbol
it holds, and a word whose tag differs reads as zero. A word that no carrier
reached for eight uses of its slot in a row can read old data, because the
tag wraps after 16 stores. The store tag keeps counting through a core
reset, and the clear of 6.4 covers both slots.

6.9 Alignment and combination
-----------------------------

The top keeps, for each branch, the tags of its full slots and of the last
symbol it reported. A tag holds the symbol index and a 5-bit frame number,
the branch's F(b) at the report (below). For every slot tag and every other
kept tag (the slot tags, the last reported tags, L and W below) the top also
keeps which of the two is older, or that both are the same symbol. This
order is set when the later of the two is written from a report of branch
b. Against a kept tag written before b had started its second null symbol
since, the order by frame number decides, and two tags with equal frame
number and index are the same symbol. Every other kept tag is older. Two
tags written from reports in one cycle are ordered by frame number. In the
order by frame number, tag a is older than tag b when (frame(b) - frame(a))
mod 32 is 1 to 15, or 0 with b's index above a's. The streams start less
than a symbol transfer apart (specification, section 3.1), so a branch
reports every copy of a symbol before it has started its second null symbol
since another member's report of that symbol. The order therefore holds over
a hold of ``soft_ready`` or a run of frames without data symbols of any
length. A branch joins
the waiting set with a report of symbol 2 made while it is locked and
enabled. It leaves the set when it loses lock, is disabled or is timed out.
The slots of a branch outside the set are released unread, in the cycles of
the scan and the decision.

The top follows the frame number of each branch, F(b), from the branch's
ports. At each report of index k and parity p, the report's frame is F(b),
less 1 if ``stat_symbol`` is then below k (a null symbol has started since),
and one more if its lowest bit then differs from p inverted by b's
correction bit. F(b) is set to that frame, plus 1 if a null symbol has
started since. Between reports, F(b) is incremented when ``stat_symbol``
changes from another value to 0. ``stat_symbol`` counts from every null
symbol whatever the lock and enable of the branch (6.2). Two null symbols in
a row show on ``stat_symbol`` as one change to 0, so F(b) is then one frame
low until the branch's next report. A frame holds one null symbol followed
by the phase reference symbol, so this occurs only outside that rule. F(b)
is 0 after reset.

In every cycle in which ``stat_symbol`` of branch b is 1, whatever b's lock
and enable, the top records R(b), F(a) for the lowest-numbered member a of
the set whose ``stat_symbol`` is 2 or less and that has started a null
symbol since b last started a symbol of index 2 or more, and a flag that
such a member existed. A member whose tuner stopped in an earlier frame has
started no null symbol since and is passed by. R(b), its flag, every F and
every correction bit are 0 after a core reset. The alignment state, the
time-out bits included, is reset only by ``rst_n``. An AXI reset alone
leaves it as it is, and the controller goes on with the control values of
section 4. Every choice below uses the membership and correction bits as
registered at the start of the cycle, so a branch that joins in a cycle is
not yet a member in it, and a member that leaves in a cycle still is.

When b joins and the set holds a member, b takes R(b) if its flag is set,
otherwise the frame of the last tag that the lowest-numbered member
reported. When b joins an empty set, b takes R(b) if its flag is set,
otherwise its own report frame, with F(b) and its correction bit unchanged.
Branches that join an empty set in one cycle all take the choice of the
lowest-numbered of them. b's tag gets the frame taken, F(b) follows from it,
and b's correction bit is set to the frame's lowest bit XOR the parity it
reported. Both copies of a symbol
get the same tag when a has started the null symbol of b's frame at least
two cycles before b starts symbol 2, and starts the next one no earlier than
one cycle before. The streams start less than 1,541 cycles apart
(specification, section 3.1), which meets both.

The controller keeps L, the tag it combined last (none after reset, and none
while the set is empty and no symbol is being read). When T is combined, L
takes T's tag and T's order against every slot. A full slot whose tag is not
newer than L is released unread, so a symbol is never combined twice. The
controller selects T, the oldest tag held in a full slot of a branch of the
set. If neither of two held tags is older, T
is the one found first in the scan, which takes branch 0 to 3 and slot 0
before slot 1. It combines T once every branch of the set has reported T or
a later tag.

The controller decides every 10 cycles, after a scan of the eight slots.
From the first decision that finds T held and a branch of the set that has
not reported T or a later tag, it counts cycles. At each decision T is
copied to W, with its order against every slot, and the count goes on only
while T is the same symbol as W. At the first decision that
follows a scan without a report or a change of the set, with the count at
least 256 * ALIGN_TIMEOUT, every such branch is timed out: it leaves the
set, its full slots are released unread, and BRANCHb_STATUS shows lock 0 and
bit 1 set. A timed-out branch keeps its own lock. It rejoins with its next
report of symbol 2 made while locked and enabled, which clears bit 1 and
restores the lock bit. Bit 1 is also cleared when the branch's own lock
falls, which a disable causes (6.3) a few cycles after the write to ENABLE.
The lock bit therefore stays 0, and neither case raises a lock change event. A symbol in progress when a tuner stops is reported only when the
next ``car_start`` closes it. Its branch is then timed out, so the slot is
released unread.

When the controller combines T, it releases every slot of every branch that
holds a tag older than T, unread. Every slot released unread, for any of
these reasons or because its branch is outside the set, counts in that
branch's SKIPPED register. It issues 256 reads of words 0 to 255 of slot
T.index[0], one read in every second cycle at most, and only while the
output FIFO has room for the read and for every read still in flight. A
branch takes part (its mask bit is set) if it is in the set and its slot
holds T, and only such a branch is read. Afterwards every slot that held T is released. SYMBOLS_OUT
counts T. Slots are released unread only between reads. A release that falls
due while T is read is made after its last read.

For each carrier of a beat and each of its two soft bits, with the branch
soft bits x_b masked to zero where the mask bit is clear::

    sum = x_0 + x_1 + x_2 + x_3                      (-60 to +60)
    y   = sat7((sum + r) >>> c)                      r = 2^(c-1), or 0 if c = 0

with c = COMBINE_SHIFT and sat7 limiting to -7 to +7. The beat carries T's
index on ``soft_symbol`` and ``soft_start`` on word 0.

6.10 Latency
------------

A read request is registered in the alignment controller at edge 0 and the
combined beat is registered at the combiner output at edge 5. It enters the
output FIFO at edge 6 and can be offered on ``soft_valid`` in the cycle after.
