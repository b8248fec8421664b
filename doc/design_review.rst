.. ===========================================================================
.. design_review.rst: faults found in the architecture and their fixes
.. ===========================================================================

=====================================
Jacana-DVC design review
=====================================

1 Findings
==========

The architecture of Jacana-DVC was checked before the RTL was written by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the hazards of the design itself. Each fault below was
shown by a failing case, and the architecture was corrected. Later changes to
the architecture are recorded in the same way from DR-12 on. DR-17 to
DR-22 came from a second reading of the plan against the requirements,
after RTL freeze. Each was shown on the frozen design by the test or check
in the last column before the design was changed. DR-23 to DR-34 came from a
review of the reshaped floorplan of runs branch_09 and top_15, which had only
the statement of work and the changed sections of the specification (3.2,
5.1, 6 and 7.2). It worked area and pins, the read bus across the die, IR
between taps in shift and scan clock spacing through with its own estimates.
The one-cycle read and the 5.1 mm status path held with wide margins (they
fail only beyond about 20 mm and 10 mm of repeated wire), and so did the
scan edge spacing. DR-35 came from bench runs written for three limits of
DR-19 that section 2 listed, which failed on release 1.0 before the
alignment controller was changed. Section 3 records a review of the
changed sections of the specification for the join rule of DR-35. DR-36
came from a bench run written for a limit of the time-out that section 2
listed, which failed on release 1.2. Section 4 records a review of the plan
of the 135 MHz grade (GR-1 to GR-5). DR-37 to DR-44 came from faults
reported on release 1.4, each shown by bench runs that failed on it or, for
DR-44, by the constraints of every mode. DR-45 to DR-48 came from faults
reported on release 1.5, each shown by bench runs that failed on it, and
DR-49 from a bound that interface 2.4 did not give. DR-50 came from a fault
reported on release 1.6, and DR-51 from another, each shown by bench runs
that failed on it.

The severity is high where the output is wrong or stops, medium where a limit
of the specification is missed, and a note where a figure or a method had to
be stated. The findings are listed in the following table with the testbench
run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Branch 2 is disabled. ``car2_ready`` falls, the shared FFT waits on
       tuner 2, and branches 0, 1 and 3 receive nothing, so the output stops.
       An AXI reset alone has the same effect if the enables reset to 0.
     - high
     - ``car<b>_ready`` is low only in core reset. A disabled branch accepts
       and discards its carriers, and ENABLE resets to all branches enabled.
     - run disable
   * - DR-2
     - Each branch chooses its own slot and the top reads one slot number from
       all four. Branches that locked in different frames alternate out of
       step, because a frame holds an odd number of data symbols, and stale
       soft bits are combined at full weight.
     - high
     - The slot is bit 0 of the symbol index in all branches. Each slot is
       tagged with index and frame parity, and a branch whose tag differs is
       masked. A disabled branch still follows null symbols, so its parity
       stays in step.
     - run frames_apart
   * - DR-3
     - ``soft_ready`` is held low for more than a symbol. Branches 0 and 1 drop
       symbol 22 and branches 2 and 3 keep it. The controller waits for symbol
       22 without end or, a frame later, combines symbols 96 ms apart.
     - high
     - The oldest tag is combined once every branch of the waiting set has
       completed it, dropped it or completed a later one. Branches without it
       are masked, and older slots are released unread and counted.
     - run backpressure
   * - DR-4
     - At an offset of +1, bins 0 and 769 hold active carriers that the FFT
       does not send, so ``u_soft`` word 255 is not written and the symbol
       does not complete. At -1, words 0 and 128 leave with old soft bits.
     - high
     - The FFT sends bins -(768 + R) to 768 + R. A branch closes a symbol after
       its last active position or at the next ``car_start``, and a position
       that did not arrive counts as zero.
     - runs acquire_odd, acquire_even and missing_bins
   * - DR-5
     - The phase reference symbol is stored at offset 0 and the branch locks
       to +2. Symbol 2 is then demodulated against carrier k - 2, its soft bits
       have random sign, and its noise estimate is 18 times too large for
       several symbols.
     - high
     - A new or changed offset takes effect at the next null symbol, and lock
       is reported from symbol 2 of the frame that follows.
     - runs acquire_even and acquire_odd
   * - DR-6
     - The noise estimate is the spread of the differential product, which
       grows with the square of the channel gain. A branch in a 20 dB fade
       gets full-scale soft bits of nearly random sign, and the combination
       loses 14 dB.
     - high
     - The estimate is the smoothed spread over the smoothed magnitude, and
       the soft bits are scaled by its inverse. The ratio alone still gave a
       faded branch soft bits of unit spread, so the gain now falls to zero
       where magnitude squared over spread nears its value for noise alone,
       and an empty estimate takes its first sums unsmoothed (specification,
       section 2.1).
     - ``model/test_model.py`` (fading case) and run workload. With a branch
       20 dB down the combined bit error rate is 0.1726, 0.0995 and 0.0442
       at 9, 12 and 15 dB, against 0.1754, 0.1013 and 0.0462 for the best
       branch alone (commit 6b5c6dd). It was 0.1816 against 0.1771 at 9 dB
       before (commit 1e8e658).
   * - DR-7
     - ``rst_n`` falls 0.1 ns after the edge that set the divider high. An
       asynchronous clear leaves a pulse of about 0.3 ns on ``aclk`` and
       ``axi_clk_out``, below the minimum pulse width, and the AXI slave is
       stopped but not reset.
     - high
     - The divider is cleared synchronously by a reset synchronized on both
       edges. The AXI slave keeps its handshake state through a core reset
       and answers the accesses under way after release (DR-21).
     - run core_reset and ``checks/reset_sim``
   * - DR-8
     - ``trst_n`` is released through a two-stage synchronizer, so the TAP
       ignores ``tms`` on the first two edges of ``tck`` and an IDCODE read
       that starts right after reset fails.
     - high
     - ``trst_n`` resets the TAP directly and its release is timed against
       ``tck``. Signals between the TAP and ``clk`` are synchronized, and a BIST request is kept through a TAP reset alone.
     - run jtag
   * - DR-9
     - In shift, the AXI flip-flops hang from the ``aclk`` subtree and the
       other top flip-flops from the main tree. The spread of group 4 is
       estimated at 0.75 to 1.9 ns, over the limit of 0.6 ns, and its spacing
       to group 3 can fall to 1.6 ns.
     - medium
     - The ``aclk`` multiplexer takes its test input from the tree of the top.
       Skew and spacing are checked in shift at both corners over all
       scanned flip-flops of a group.
     - ``checks/scan_targets`` on each routed top
   * - DR-10
     - Branch utilization of 53% excludes the SRAMs, but the utilization of
       sign-off includes them and reads about 67% for the same branch.
     - note
     - The specification states that the figure without the SRAMs binds and
       that the project's check reports it.
     - ``checks/floorplan`` in CI
   * - DR-11
     - A turned SRAM has its Metal4 supply bars running parallel to the Metal5
       straps within 38.8 um of its pin edge, so no Metal5 strap can reach
       them.
     - note
     - Each SRAM is joined by TopMetal1 straps over the 38.8 um band with
       stacked vias.
     - power-grid and IR checks of sign-off on ``dvc_branch``, and the CI
       flow, which fails on an unconnected supply
   * - DR-12
     - Positions that do not arrive are written as zero when the symbol
       closes. A symbol that ends early at the next ``car_start`` leaves up to
       512 words of ``u_prev`` to clear while the next symbol arrives at one
       carrier a cycle, so ``car_ready`` would have to fall.
     - high
     - Each word of ``u_prev`` and ``u_soft`` carries a 4-bit tag, and a
       word whose tag does not match reads as zero. A ``u_soft`` word that no
       carrier reaches for eight uses of its slot in a row can read old data
       because the tag wraps. This is accepted, since the FFT sends each
       bin of the range in operation. The branch clears both SRAMs while
       the core reset is asserted, and the tags keep counting through it
       (DR-50).
     - runs missing_bins, acquire_odd, acquire_even and the clear runs
   * - DR-13
     - The FFT leaves out bins so that successive words of three positions
       each receive one carrier. Each carrier then needs a read and a write
       of ``u_prev``, twice what its single port gives.
     - high
     - The FFT must keep the rule on left-out bins of the interface
       specification, section 6.2. Reads of ``u_prev`` take priority and
       writes wait in a queue of four words for the free cycles. Words that
       alternately receive one and two carriers met the first rule but
       left one free cycle for two writes, so the queue overflowed. The rule
       is now at least two carriers in each word that receives any.
     - run missing_bins, which leaves out bins only in the narrower way
   * - DR-14
     - The branch counts 76 symbols after a null symbol. A frame that is cut
       short, for example by a retune, leaves the count running into the next
       frame, whose symbols then carry wrong indices and are combined with
       other symbols of the other branches.
     - high
     - Every null symbol starts a frame, whatever came before it. The index
       saturates at 127, and after reset nothing is detected or stored in
       ``u_soft`` before the first null symbol.
     - every run that streams carriers, whose frames hold 0 to 4 data
       symbols (core_reset has the shortest)
   * - DR-15
     - A branch joins the waiting set late, holding a tag that the other
       branches have already combined. That tag is the oldest held, so the
       symbol is combined and sent a second time.
     - high
     - The controller keeps the tag that it combined last and releases
       unread, as skipped, any slot whose tag is not newer.
     - runs frames_apart and lock_loss, in which branches join late, with
       the check of every streaming run that each stored symbol is combined
       once
   * - DR-16
     - Trial synthesis put the branch at 22,645 cells with seven offset
       hypotheses, against the planned 18,000, and at 21,540 with five. With
       five, a tuner whose carriers are 3 bins off is never found.
     - note
     - The branch is built with five hypotheses, the value nearest the plan's
       size, and the lock range is +/-2 bins. The FFT sends bins -770 to 770,
       and the tuner must hold its frequency error within 2 carrier spacings
       (2 kHz in mode I).
     - run acquire_odd, whose branch at an offset of +3 must never lock, and
       run acquire_even at -2, 0 and +2 (run branch_00 for the sizes)
   * - DR-17
     - A tuner is one carrier spacing off. FFT windows lie 2,552 samples
       apart, so every carrier turns by 88.6 degrees net from one symbol to
       the next, and subtracting the offset from the carrier index leaves
       that turn in the differential product. Offset 1 flips one soft bit of
       half the carriers, offset 2 both. The synchronizer still locks and the
       noise estimate stays low. Stimulus made by renumbering bins hid it:
       with stimulus built in the time domain, 10 of the 12 runs failed the
       sign check against the sent bits.
     - high
     - The branch turns the product back by the offset's step, as one
       quarter turn per bin and a residual of 25/1024 from a constant
       table, before the noise estimate. Each carrier carries the offset
       that renumbered it. The model builds its stimulus in the time domain
       with guard intervals.
     - model test test_offset_decisions, and the sign check of the combined
       output against the sent bits in every streaming run
   * - DR-18
     - All four branches are locked and tuner 3 stops sending carriers in
       mid-frame. Lock is judged only at a phase reference symbol, so branch
       3 stays locked, and the controller waits for it to complete the
       awaited symbol. The others fill both slots and drop every later
       symbol, so the combined output stops until software disables the
       branch. In run lock_loss seven symbols were never combined.
     - high
     - ALIGN_TIMEOUT (units of 256 cycles, 2,048 cycles after reset) bounds
       the wait. A branch that has not reported the awaited symbol by then
       leaves the set, its slots are released unread, and its status reads
       unlocked and timed out. It rejoins at its next symbol 2.
     - run lock_loss, in which the tuner of branch 3 stops inside a symbol
       and resumes a frame later, with FIGURE align_wait
   * - DR-19
     - Tuner 3 starts one frame after the others. Each branch derives frame
       parity from the null symbols it has seen, so branch 3 tags the same
       transmitted symbols with the other parity, and the controller treats
       the copies as different frames. In run frames_apart the output
       stopped after three symbols.
     - high
     - The controller keeps a parity correction bit per branch, set when the
       branch joins the set from the frame parity that a member of the set
       is in at that time, and applied to every tag of the branch.
     - run frames_apart, with branch 3 one frame late and branch 0 closing a
       symbol after the next null symbol has started, and the model test
       test_alignment
   * - DR-20
     - ``s_axi_aresetn`` falls just before a ``clk`` edge while the core
       combines. The enables, thresholds and shifts that the core samples
       were cleared asynchronously in the AXI slave, so they changed inside
       the setup window of core flip-flops on paths that no synchronizer or
       timing check covers.
     - high
     - The AXI reset is synchronized on both edges into ``aclk`` and clears
       the control registers synchronously. Only the core reset clears them
       asynchronously. The interface specification, section 4, gives the
       control values after each reset.
     - RTL assertion that the control outputs stay steady in the low phase
       of ``clk``, in runs registers and disable, whose AXI reset falls
       0.5 ns before a ``clk`` edge
   * - DR-21
     - A read has been accepted and ``rst_n`` is asserted alone before its
       response. The core reset also reset the AXI slave, so the master,
       which is not reset, waited for a response that never came. A write
       was lost the same way.
     - high
     - Only ``s_axi_aresetn`` clears the handshake state. A copy of the core
       reset holds the ready outputs low, and accesses accepted but not
       answered are answered with SLVERR after release and not performed.
     - runs registers and core_reset, with reads and writes under way at
       each core reset
   * - DR-22
     - In capture the five scan clock ports were assumed to rise together,
       and the paths between the top and the branches had same-edge hold
       checks between groups. With ``scan_clk0`` 0.3 ns later than the top's
       port, hold from the top's registers into branch 0 failed by 0.202 ns,
       and all five groups switched at once.
     - high
     - A capture cycle pulses one group only. The capture constraints leave
       out just the same-edge hold checks between the registers of different
       groups, and the integration notes give the rule.
     - checks/flat_timing, capture with the branch or the top ports 1 ns
       late at both corners
   * - DR-23
     - Outline review, area. The branch die of the sizes table is 1,176.00 x
       1,009.26 um, which is 1,186,890 um2, not the 1,186,874 um2 given, and
       the rounding of W to whole sites was not stated.
     - note
     - Specification, section 6.3: the area corrected, and the rounding of W
       to sites, H to rows and the core height to rows stated.
     - runs branch_09 and top_15, checks/floorplan
   * - DR-24
     - Outline review, area. The top die of 6,400,387 um2 is 1.6% under its
       limit, not about 3%. A branch whose cell area grows by about 2.7%
       moves the top die past 6,500,000 um2, and the number of offset
       hypotheses behind the figures was not given.
     - medium
     - Section 6.3 gives both margins, says that the top binds and names
       ``NUM_HYPOTHESES`` = 5. Every sign-off run of the top checks the
       limit (``die_area_um2``).
     - sign-off of dvc_top, goal die_area_um2
   * - DR-25
     - Outline review, area. Recomputed without rounding, the 50 um wider
       west column costs 0.9% of die area, not 0.6%.
     - note
     - Section 6.3 gives 0.9% before rounding and 0.6% between the layouts.
     - runs top_14 and top_15
   * - DR-26
     - Outline review, area. Sign-off utilization was given as about 67%. The
       cell and SRAM area over the core of run branch_09 is 65%.
     - note
     - Section 6.2 drops the estimate. Sign-off reports cell and core area
       as separate figures and judges no utilization.
     - sign-off of dvc_branch, figures cell_area_um2 and core_area_um2
   * - DR-27
     - Outline review, pins. The 60 south pins do not follow from the ports
       named in the changed sections, and the read port of a branch must fit
       about 74 pins into a short span of the south edge.
     - note
     - None needed. The ports are listed in the interface specification, and
       the branch read port holds 70 pins on 0.96 um or wider pitches over 76
       um (x = 883.68 to 959.52 um in the branch).
     - checks/floorplan (pin sides), hand-off pin order description
   * - DR-28
     - Outline review, read bus. The longest read path was given as 2.8 mm,
       but a register at the west end of the centre fence is 3.6 mm from the
       read port of ``u_branch3``, and the address runs 0.9 mm further inside
       the branch.
     - medium
     - Sections 3.2 and 7.2 give the measured 2.76 mm, the 3.6 mm bound of
       the fence and the 0.9 mm inside the branch. At 0.25 to 0.35 ns/mm of
       repeated wire the one-cycle path fails only beyond 20 mm, and flat
       timing covers the layout.
     - checks/flat_timing, func at both corners
   * - DR-29
     - Outline review, IR. The changed sections stated no load currents, no
       strap sizes and no source model of a branch, so the drop between taps
       could not be checked. The weakest point lies over ``u_branch2``, which
       has no tap over its logic column, and the functional load might be
       heavier than the shift load.
     - medium
     - Section 6.5 gives the current of each load at each level, the straps,
       the branch's pin sources and the drops in both loads. In the branch
       the shift load is the heavier.
     - sign-off IR of both levels, checks/ir_shift
   * - DR-30
     - Outline review, scan clocks. Edge spacing and group skew hold (3.31
       ns, 0.16 ns), but the section did not say which edges and which derate
       the figures cover, nor how capture is clocked.
     - note
     - Section 5.1 states that the figures are the rising, active edges with
       the 5% derate, and points to the rule of one group a capture cycle in
       section 4.1.
     - checks/scan_targets
   * - DR-31
     - Outline review, scan order. A chain that runs from an earlier group
       into a later one was left to the shift simulation, though the chain
       description shows it directly.
     - note
     - checks/scan_targets reads the group order along every chain from the
       chain description. It failed on a copy with the groups of chain 5
       swapped.
     - checks/scan_targets, chain order by shift edge
   * - DR-32
     - Outline review, other. A top read of ``u_soft`` and a branch write can
       meet in one cycle at a fixed read latency.
     - note
     - None needed. Section 3.1 gives the rule: reads take every second
       cycle at most, and writes wait in the queue for a free cycle.
     - runs workload and backpressure
   * - DR-33
     - Outline review, other. A parallel BIST port for each of the eight SRAMs
       would need about 1,200 signals through the strip.
     - note
     - None needed. Section 5.2 gives the BIST ports of the four branches in
       common, with the read data compared inside each branch.
     - runs mbist and mbist_fault
   * - DR-34
     - Outline review, other. 53% is given without a tolerance, and whether
       the SRAM halos count as free area is not said.
     - note
     - Section 6.2 states the check's band of 50 to 56% and that halos count
       as free area.
     - checks/floorplan, utilization
   * - DR-35
     - Branches 2 and 3 join the empty set in one cycle, branch 3 a frame
       late. Each keeps its correction, their copies carry tags 75 apart,
       and branch 3 is timed out. In a frame that ends with symbol 2, branch
       2 joins 300 cycles after branch 0, which has started the next frame,
       and takes that frame's parity. A proposed fix, the parity that puts
       the joiner's symbol 2 nearest the member's last reported tag, failed
       seven runs, because a last report from a frame shorter than 75 data
       symbols lies nearer the wrong tag.
     - high
     - The joiner takes the corrected frame parity that the lowest-numbered
       member had when the joiner started symbol 2, recorded while it shows
       its phase reference symbol. With the set empty then, it takes the
       parity of the member's last report. Branches that join an empty set
       together take the lowest one's parity (specification, section 3.1).
     - runs join_same_cycle and join_next_frame, which failed on release
       1.0, join_lead, join_lag0, join_lag1, join_lag2, join_frame_end,
       join_at_null, join_timeout, join_after_reset and frames_apart, and
       the model test test_join_rule (``runs/alignment_cases.rst``)
   * - DR-36
     - The tuner of branch 3 stops inside a data symbol at the reset value of
       ALIGN_TIMEOUT (2,048 cycles) and the fastest delivery of the FFT.
       Branch 3 is timed out 2,063 cycles after the leading branches report
       the symbol, and the next symbol is released about 30 cycles after they
       have started the symbol two after it. They drop the symbol after next
       and the one after that, one more than the specification allowed.
     - medium
     - ALIGN_TIMEOUT resets to 7 (1,792 cycles), which still waits for a
       branch 1,600 cycles late and costs the leading branches only the
       symbol after next (specification, section 3.1). The revision field of
       ID steps to 0x02. Both are reset values, which eight spare cells carry
       in metal only.
     - run timeout_reset, which failed on release 1.2 (symbol 10 never
       combined), and the reset checks of run registers
       (``runs/align_timeout.rst``)
   * - DR-37
     - The tags of ``u_prev`` and ``u_soft`` restart at reset, while the SRAM
       words keep the tags written before it, or random tags after power-up.
       A slot word that no symbol wrote after power-up reads random soft
       bits, a ``u_soft`` word reads the soft bits stored five stores before
       a core reset, and the phase reference symbol after a core reset is
       demodulated against the symbol that the reset interrupted.
     - high
     - After every release of the core reset each branch writes zero to
       every word of both SRAMs in ascending order in the idle cycles of each
       port, ``u_soft`` word by word across both slots. A word that the clear
       has not reached reads as zero, from a flag registered in the request
       cycle, and a write to it is dropped (release 1.5, replaced by DR-47).
       ``u_prev`` skips the reads of a symbol without history. A valid bit
       for each word was rejected for its 1,024 flip-flops.
     - runs clear_power_up, clear_power_up_prev, clear_overtaken,
       clear_reset_soft and clear_reset_prev, which failed on release 1.4
   * - DR-38
     - ``u_prev`` pushes the last word of a symbol that closes at the next
       ``car_start`` into the write queue in the cycle in which the next
       symbol's first carrier reads that word. Reads go first and nothing
       forwarded a queued write, so the carriers were demodulated against
       zero and the zero products entered the noise estimate.
     - high
     - A read of a word whose write is queued, or pushed in the same cycle,
       takes the newest queued entry for that word, captured beside the read
       data and selected after its register. ``u_soft`` needs none, because
       the top reads a slot only after its report, which leaves the queue
       behind the symbol's writes.
     - run forward_queued, which failed on release 1.4 (word 90 of symbol 4
       read as zero)
   * - DR-39
     - Thin data symbols close all 16 subbands within 32 cycles. The divider
       served the lowest-numbered waiting subband first, 20 to 35 cycles
       each, so subbands 5 to 15 got no new gain for the whole stream.
     - medium
     - Waiting subbands are served in rotation from the one after the
       subband started last, which bounds the wait of a gain at 614 cycles
       after its subband closes (specification, section 2.1). The 48 cycles
       of the interface specification, section 6.7, hold while no other
       subband waits.
     - runs gain_order and gain_wait, which failed on release 1.4
   * - DR-40
     - After a frame whose last combined symbol has index k, tags of the
       next frame with index k or more lay 75 or more frame sequences after
       the last combined tag and counted as not newer, so stored symbols
       after a short frame or a long stall of ``soft_ready`` were released
       unread.
     - high
     - Tags are ordered after the last combined tag by frame, then by index
       (interface specification, section 6.9). The frame sequence modulo
       150 orders tags only while no tag has been combined.
     - runs short_frame and stall_frame, which failed on release 1.4, and
       join_next_frame and join_at_null with their new expected outputs
   * - DR-41
     - The TAP set the BIST request and the instruction register on the
       rising edge of ``tck`` that leaves Update-DR and Update-IR. With
       ``tck`` stopped at 0 after Update-DR no run started, ``trst_n`` soon
       after it cancelled the run, and at 2.5 MHz the run started 26 cycles
       late.
     - medium
     - Both are updated on the falling edge of ``tck``, and the request is
       held until the BIST controller acknowledges it. It is cleared only
       when ``trst_n`` and the core reset are asserted together.
     - runs jtag_update_stopped, jtag_update_reset and jtag_update_slow,
       which failed on release 1.4
   * - DR-42
     - Disabling a timed-out branch cleared its time-out bit at once, while
       the branch's lock fell a few cycles later, so the lock bit read 1 in
       between and two lock change events were raised.
     - medium
     - The time-out bit is cleared by the branch's own lock falling, not by
       the disable.
     - run timeout_disable, which failed on release 1.4 (IRQ_STATUS 0x008)
   * - DR-43
     - The ten MBIST_STATUS bits crossed into ``tck`` through independent
       synchronizers, so a capture between the arrival of done and of a fail
       bit showed a pass for a failing SRAM. Zero-delay simulation cannot
       show it.
     - high
     - The BIST controller holds the status from a request until its
       acknowledge returns, and the TAP loads its own copy only after two
       ``tck`` edges of the synchronized request. Capture-DR captures that
       copy.
     - run jtag_status_skew, whose bench model skews the crossing, which
       failed on release 1.4, and the crossing check of sign-off
   * - DR-44
     - ``scan_en`` was a constant in every mode of both levels, and so was
       the BIST enable, so neither network was timed by sign-off or by the
       delivered constraints.
     - medium
     - Shift leaves ``scan_en`` free with its 45% budget, and mbist the BIST
       enable, so both are timed as single-cycle paths (specification,
       section 4.2).
     - sign-off timing in shift and mbist at both levels
   * - DR-45
     - Tags told frames apart by one parity bit. After a frame in which no
       symbol was combined, or a hold of ``soft_ready`` over a whole frame,
       the next frame's symbols up to the last combined index were released
       unread, and a joiner whose reference member had stopped a frame
       earlier had its copies added to another frame's.
     - high
     - Tags carry a 5-bit frame number and an old bit, and a member counts
       for a joiner's record only once it has started a null symbol since
       the joiner's last data symbol (interface specification, section 6.9).
       The old bit is replaced by DR-51.
     - runs empty_frame, hold_frame, join_stopped_two, hold_wrap and
       empty_wrap, which failed on release 1.5
   * - DR-46
     - A ``u_prev`` word forwarded from the write queue was used without its
       tag, so a word that the phase reference symbol had not stored gave
       the null symbol's carriers.
     - high
     - The forwarded entry keeps its tag, which is compared as for a word
       read from the SRAM.
     - run forward_tag, which failed on release 1.5
   * - DR-47
     - The clear after a core reset dropped the writes of a symbol that ran
       ahead of it, so the next symbol was demodulated against zero there
       and the gain of the subbands stayed 0 with SMOOTH_SHIFT 7.
     - high
     - The carrier port holds a carrier that can reach a word that a clear
       has not passed, and every later one until both clears have finished
       (interface specification, section 6.4). The top reads a branch's
       ``u_soft`` only for the symbols that it holds (release 1.6, replaced
       by DR-50).
     - runs clear_reset_ahead, clear_power_up_ahead and clear_overtaken,
       which failed on release 1.5
   * - DR-48
     - A BIST request from the TAP, taken with ``tck`` stopped, started a
       second run after a later core reset alone.
     - high
     - The BIST controller keeps its record of the taken request in the reset
       that clears the TAP's request, which a core reset alone does not
       assert.
     - runs jtag_core_reset, jtag_core_reset_sweep (also at 1 MHz) and
       jtag_core_reset_orders, which failed on release 1.5
   * - DR-49
     - Interface 2.4 gave the age of MBIST_STATUS as about five ``tck``
       cycles, while a capture 6.2 ``tck`` cycles after done still read busy.
     - note
     - Interface 2.4 gives seven ``tck`` cycles plus six ``clk`` cycles, the
       worst case of the handshake.
     - derivation from the RTL and probe simulations at four clock ratios
   * - DR-50
     - The hold of DR-47 stalled the shared FFT after a core reset for up to
       1,088 cycles, and a lone carrier outside the bins waited unseen in
       the port.
     - high
     - The branch writes zero to every word of both SRAMs while the core
       reset is asserted, one word of each in every cycle, and the symbol
       tags keep counting through a core reset. Power-up needs a reset of
       510 ``clk`` edges (interface specification, sections 4 and 6.4). The
       carrier port is ready whenever the core is out of reset.
     - runs restart_ahead, restart_power_up and restart_null, which failed
       on release 1.6, and the bench's check that every SRAM word is zero
       after such a reset
   * - DR-51
     - Tags 17 to 31 frames apart compared the wrong way round, so a symbol
       kept through a long hold of ``soft_ready`` left after one that a
       rejoining branch stored 19 frames later. Young tags 16 frames apart
       were ordered neither way, and the time-out's wait kept 8 bits of T.
     - high
     - The order of every two kept tags is recorded when the later is
       written (interface specification, section 6.9), and the time-out's
       wait follows T by that order.
     - run hold_rejoin, which failed on release 1.6

2 Known limits of the fixes
===========================

The fixes of DR-6, DR-17 to DR-22, DR-35 to DR-43, DR-45 to DR-48 and DR-50 to DR-51 leave the following
limits. They were found by reasoning about the rules and by reading
coverage. Runs timeout_sole and lag_fastest show two of them on the design
and stand as listed misses (``make test-misses``). No failing run shows the
others.

* Parity correction (DR-19, DR-35, JR-1 to JR-13). A joiner that leads the
  reference by two symbols or more cannot occur. The rule of release 1.0
  went wrong only beyond three symbol periods and 5 cycles (4,652 cycles at
  the fastest delivery of the FFT), and the streams start less than 1,541
  cycles apart (run join_lead passes at 1,400 cycles). A member that leads
  by more than 1,542 cycles into a frame that ends with symbol 2 puts the
  joiner in the next frame (JR-3). A member whose tuner stopped in an
  earlier frame has started no null symbol since the joiner's last data
  symbol and is ignored by the record (JR-1, run join_stopped_two). If the
  set holds only stopped members when a branch joins, the branch takes the
  frame of the last report of the lowest-numbered of them, and its copies
  of its first frame at or below L's index are released unread. Two null
  symbols in a row show on ``stat_symbol`` as one change to 0, so F(b) is a
  frame low until that branch's next report (JR-7).
* A member whose frame number is wrong is not detected (JR-2). Its copies
  rank a frame away from the other members' copies of the same symbols, so its
  last tag counts as T or later and it is never awaited or timed out. Its
  held copies are combined with the other members' copies of another frame
  that carry the same tags, until it loses lock or is disabled, and as the
  lowest-numbered member it passes its frame on. It is reached only through
  the cases above, which lie outside the stream offset and frame rules of
  the specification. The readiness test uses the order after L of the interface
  specification, section 6.9.

* When the next ``car_start`` closes a subband, the RTL requests its
  division one cycle earlier than the model, 12 cycles after the start
  where the model takes 13, so the new gain applies one carrier earlier.
  Runs whose timed subbands close that way would differ from the model by
  that carrier. Run gain_skip is laid out so that none does, and no run
  shows the difference. Changing the model would change an existing model
  test, and neither was changed in this release.
* The write queue of ``u_prev`` is looked up at the age of its newest
  entry only. Under the word rule of the interface specification, section
  6.2, two reads never fall in consecutive cycles and each gap pops the
  queue, so at most one entry is queued at a read. This is found by
  reasoning, no run reaches a lookup at age 1 to 3, and run forward_alone
  covers the lookup at an even and an odd queue index.
* The BIST controller's taken flag is not reset by the core reset, while
  the flag that allows a take is. A take in the cycle in which the core
  reset is asserted can leave the taken flag metastable. It settles within
  the reset of at least four cycles, and either value is accepted, because
  the run is reset too.
* The gain of a subband can wait up to 614 cycles after the subband closes
  when thin symbols close subbands faster than the divider serves them
  (DR-39), beyond the 48 cycles that hold while no other subband waits.
* A BIST request that the controller has not acknowledged is cleared only
  when ``trst_n`` and the core reset are asserted together, through an OR of
  the two resets. A release of ``trst_n`` in the same instant as an assertion
  of the core reset can glitch that OR low and clear the request, or clear
  only the BIST controller's record that it has taken the request, which
  then runs again (DR-41). MBIST_STATUS lags the BIST controller by up to
  seven ``tck`` cycles plus six ``clk`` cycles (interface specification,
  section 2.4), so the first capture after ``tck`` restarts can show an
  older state, always a consistent one (DR-43). A core reset shorter than
  two ``tck`` cycles can change the BIST controller's copy while the
  TAP still loads it, so one capture can show bits of two states, and the
  next handshake restores it. Run jtag_status_skew forces nets inside the
  TAP, so it runs on the RTL only.
* The order of every two kept tags is recorded when the later of them is
  written (JR-4, DR-51), so it holds over frames without data symbols and
  over holds of ``soft_ready`` of any length (runs empty_frame, hold_frame,
  hold_wrap, empty_wrap and hold_rejoin). Two tags 16 frames apart and two
  T's two frames apart with one index across a time-out wait are ordered and
  told apart by the recorded order, which is found by reasoning. No run
  covers those two cases. A member whose tuner stops during a hold and misses
  null symbols still gets a wrong frame number (JR-2).
* In run hold_rejoin the model updates every subband of the null symbol that
  a disable abandons, while the RTL keeps only the subbands that closed
  before the disable (interface specification, section 6.3). With the
  default SMOOTH_SHIFT of 3 the soft bits of the re-enabled branch then
  differ by one LSB for several symbols, so the run uses SMOOTH_SHIFT 0. The
  model was not changed in this release.
* A branch joins on a late report of symbol 2 (JR-5). A tuner that stops
  inside symbol 2 and resumes in a later frame without a null symbol closes
  that symbol at the resume, and the report makes the branch join with the
  record of the earlier frame and an index that runs on from 2. Its copies
  are then combined with wrong indices or with another frame. Joining on any
  report of symbol 2 is the rule of release 1.0, and a tuner that resumes
  without a null symbol lies outside the stream rules of the interface
  specification, section 6.2, so the rule stays. No run covers it.
* A sole member is never timed out (JR-6). The time-out counts only while
  another member holds T, so the only member of the set whose tuner stops
  stays in the set, and its partial symbol is combined when the resume
  closes it, with the index it counts. In run timeout_sole the tuner stops
  inside symbol 7 (index 3) and resumes at the next null symbol. The branch
  is never shown timed out, and the cut symbol leaves after the resume,
  where the next data symbol (symbol 11, index 2) was expected:

  .. code-block:: text

     115195.9 ns: ERROR symbol 8: BRANCH1_STATUS 0x0311, expected 0x0312
     122257.1 ns: ERROR symbol 11 (index 2) was never combined
     122257.1 ns: ERROR output 1 is symbol 12 (index 3), expected symbol 11

  A resume without a null symbol would also carry on the wrong indices
  (JR-5). No fix fits a change in metal only. With no other member there is
  no report to time the member against, and a time-out on the silence of
  the set would fire between the symbols of operation, whose period of
  143,290 cycles exceeds the largest time-out of 65,280 cycles. Telling a
  stopped tuner from that pause needs an idle counter for each branch, some
  64 registers.
* The time-out (DR-18) also removes a branch that is late for a legitimate
  reason, which then loses the rest of its frame. At the reset value and the
  fastest delivery of the FFT, the leading branches drop the symbol after
  next while they wait (DR-36, run timeout_reset). No setting avoids it. A
  wait short enough, about 990 cycles, would time out every member whose
  stream starts more than that after the others, in every frame. If the set
  empties during a read that back pressure holds up and a branch joins
  before the read ends, the joiner's tags that carry L's parity are judged stale
  up to L's index. The model follows the alignment symbol by symbol and places each
  time-out at the latest report plus the time-out, but not the decision
  loop, so the bench allows 128 cycles beyond it. Run timeout_zero passes
  with an ALIGN_TIMEOUT of 0, at which only the stopped branch is timed out
  and each symbol leaves within 66 cycles of its last carrier. No run
  reaches the saturation of the wait counter. Its upper byte reaches 255,
  which is not below any ALIGN_TIMEOUT, 255 cycles before it saturates, so
  saturation cannot hold a time-out back, and no run of the bench is long
  enough to hold a wait of 65,280 cycles.
* Streams that start more than about 990 cycles apart, within the offset of
  1,541 cycles that the interface allows, make the leading branches drop
  symbols at the fastest delivery of the FFT, because every decision waits
  for the lagging branch and the read of a symbol takes 512 cycles more. In
  run lag_fastest branch 3 lags by 1,300 cycles in frames of five data
  symbols, and 4 of the 10 data symbols leave with its copy alone (DROPPED
  reads 4 in each leading branch). Three slots in each branch, or a stream
  offset below about 990 cycles, would avoid it. In operation the symbol
  period leaves ample time.
* The steadiness assertion of the control outputs (DR-20) samples only the
  low phase of ``clk``. A write that completes at the ``aclk`` edge at which
  ``s_axi_aresetn`` falls can leave that register briefly metastable
  (specification, section 4.3). A request can still be accepted at the one
  ``aclk`` edge that may follow the fall of ``rst_n`` and is then answered
  with SLVERR (DR-21). A write of which only the address or the data was
  accepted before a core reset has no directed test, and the test-mode bypass
  of the reset retiming register is not covered by the bench.
* The derotation (DR-17) rounds half up. The ties occur only where dr or di
  is exactly +/-256 or +/-512, and the bench does not show how often its
  cases reach them. The model's echoes end within the guard interval. The
  bench's sign check counts only non-zero outputs and skips the symbols right
  after a replaced phase reference symbol. test_offset_decisions reads 0.0063
  at offset +2 against its limit of 0.01.
* The noise floor of the gain (DR-6) assumes 96 carriers a subband, so a
  subband with left-out bins gets a lower gain than its noise calls for. It
  also lowers the gain where the squared magnitude over the spread lies
  between 2.75 and 3.7, at moderate signal-to-noise ratios.
* The model times a branch's transfers, one a cycle with 8 idle cycles
  between symbols, to follow the interface rules on a deferred pending
  offset and on the cycle from which a new gain applies (interface
  specification, sections 6.6 and 6.7). The alignment model times each
  report from its stream and keeps the last combined tag and each
  branch's frame number, so it predicts the symbols released unread, but it decides at symbol level and avoids reports within 24 cycles
  of a decision except a joiner's first symbol. The test-mode reset of the bench pulses
  ``rst_n`` in the high phase of ``clk``, since a pulse in the low phase
  changes the control outputs where their assertion forbids it.
* Three mutants survive every bench run of the project, those of
  ``[[extra_bench]]`` included (``signoff run --only mutants`` on the clean
  checkout of commit 9b69efd: branch 29 of 30 and 19 of 20, top 30 of 30
  and 19 of 20). In the branch,
  the input enable register without reset (``dvc_branch_input.sv``, line
  65) changes nothing that is read, since every reader is at its reset
  value until a carrier is accepted, and the noise sum updated in every
  cycle (``dvc_branch_noise.sv``, line 142) adds only zeros, since the
  previous carrier reads as zero outside a data carrier. In the top, the
  BIST read flag of branch 3 stuck at 1 (``dvc_branch_bist.sv``, line 89)
  changes the read register only while the SRAM output holds. Three
  attempts to settle them failed. Bench runs aimed at each (the runs of
  ``[[extra_bench]]``) catch the other survivors of the release draw but
  not these, as the causes above predict. Proofs of each mutated level
  against the original with the equivalence checker
  (``tools/prove_mutant.sh``) ended without an answer: mutants 6 and 109
  inconclusive after 1,200 s, 91 without an answer after 720 s. A
  sequential miter of the branch and its mutated copy
  (``tests/prove_mutant_miter.sh``: SRAM arrays cut out with a free read
  word shared by both designs and their write pins compared, clocks and
  asynchronous resets modelled by Yosys's ``clk2fflogic``, all registers
  starting at 0) was undecided by ABC: ``pdr`` after 1,500 s for 6, 91 and
  109, and for 6 also ``dprove`` after 1,800 s and ``scorr -F 4`` after
  2,400 s. The miter found a mutant with ``car_ready`` inverted in frame
  0, but it was also undecided after 1,500 s of ``pdr`` and 1,800 s of
  ``dprove`` on mutant 10, which a test-mode reset run catches, so it has
  not been seen to find a difference that deep. None of the three is shown
  equivalent, and each stays listed with its cause. The BIST
  enables, the late lock decision, the divider's finish condition, the
  slot-hold register of the alignment controller and the demodulator's
  register without reset are caught (runs mbist_fault, acquire_even,
  missing_bins, frames_apart with branch 2 started 420 cycles late, and
  core_reset with a test-mode reset). The mbist_fault runs and the two late
  or test-mode runs stand in ``[[extra_bench]]``, which does not count at a
  release, so the release runs by the design's twelve runs also leave the
  branch's BIST write enable stuck at 1 (mutant 8) and the demodulator's
  ``side7_q`` without reset (mutant 10), and the top's BIST read enable of
  branch 2 inverted (mutant 9) and slot-hold condition (mutant 90): branch
  27 of 30 and 19 of 20, top 29 of 30 and 18 of 20, within the bars of 85%
  and 70%. After DR-35 the draw of the top is the same. Its mutant 3, the
  divider's ``busy_q && (step_q != 5'd0)`` stuck at 1 in ``u_branch2``
  (``dvc_branch_divider.sv`` of release 1.4, line 122), now survives every run, and its
  equivalence proof ends undecided at the tool's 20 s limit. It shifts the
  divisor and quotient only after a division has finished. The top reads
  29 of 30 and 19 of 20 with every run, and 28 of 30 and 18 of 20 by the
  design's twelve runs, still within the bars. No mutant was drawn in the
  changed join logic. After JR-1 and JR-8 (commit b6e89d8) the draw changed
  with the RTL. The top reads 30 of 30 and 19 of 20 with every run, and 29
  of 30 and 18 of 20 by the design's twelve runs, and the one mutant drawn
  in the changed join logic is caught (``runs/alignment_cases.rst``).
* The capture protocol of DR-22 is a rule for the pattern generator. The
  project generates no patterns, so the fault coverage of capture with one
  group a cycle was not measured.
* The logic patch of release 1.1 copied the changed registers' fan-in
  cones from the new synthesized netlist, and no copied gate reuses logic
  already in the layout. A change of 88 synthesized cells therefore took
  404 cone gates in and 138 out. A fix in metal only on the spare cells of
  release 1.2 (specification, section 6.6) must be a few gates, so that
  flow cannot make it as it stands (flow/lib/README.rst, section 5).
  Release 1.3 maps its change onto the gates in place by hand, with eight
  spares (flow/dvc_top/patch_1_3.tcl), and rests on sign-off's equivalence
  and RTL checks. No tool computes such a patch.
* Until release 1.2 the testbench did not compare the skip interrupt bit of
  a branch that joins whole symbols late. The model now places each copy
  that such a branch leaves unread, and the bench compares the bit in every
  window and at the end of runs join_lead, join_lag1, join_lag2 and
  join_empty_read (specification, section 8.3). The release is placed
  within a bound, since the specification leaves open whether the scan
  that releases a stale slot goes on during a read.

3 Review of the join rule
=========================

The join rule of DR-35 was checked by a review of the changed sections of
the specification (section 3.1 and interface specification, sections 5.1
and 6.9), given only those sections and the statement of work, which worked
cases through the rule. Joins with leads and lags within one symbol, at
either delivery rate, joins at and after null symbols, with simultaneous
joiners, during a time-out, after each reset alone, and across a disable
came out right. The faults and ambiguities it found are listed in the
following table. In the table, P(N) is the corrected parity of frame N and
L the last combined tag.

.. list-table::
   :header-rows: 1
   :widths: 7 33 14 26 20

   * - ID
     - Failing case
     - Decision
     - Fix
     - Covered by
   * - JR-1
     - Members 0 and 1. Tuner 0 stops after the last data symbol of frame
       N - 1. Branch 2 starts symbol 2 of N and records P(N - 1) from
       branch 0, whose parity record never flipped, joins before branch 0
       is timed out, and is timed out with it, losing frame N.
     - fault, fixed
     - R(b) is recorded only from the lowest-numbered member whose
       ``stat_symbol`` is 2 or less and that has started a null symbol since
       the joiner's last data symbol, and none counts as an empty set.
     - run join_stalled, which failed before the change (branch 2 timed
       out at symbol 11), run join_stopped_two, which failed on release
       1.5, and test_join_rule
   * - JR-2
     - A member with a wrong parity that lags has its last tag 74 after T,
       which counts as T or later. It is never timed out and its slots are
       released unread.
     - known limit
     - None. Reached only outside the rules of the specification or
       through the case left by JR-1 (section 2).
     - reasoning, section 2
   * - JR-3
     - A lag of 1,600 cycles, still one symbol transfer, behind a member
       whose symbol 2 takes 1,536 cycles puts the member in the next frame
       64 cycles before the joiner starts symbol 2, so the joiner takes
       P(N + 1).
     - bound stated
     - The streams start less than 1,541 cycles apart, the shortest symbol
       transfer. The record holds up to a lead of 1,542 cycles, two cycles
       of margin, and beyond it the joiner takes the next frame
       (specification, section 3.1).
     - reasoning from the record cycle, one cycle before the joiner shows
       symbol 2, and run join_lead at 1,400 cycles
   * - JR-4
     - A frame without data symbols, or a stall that covers a whole frame,
       left L in place.
     - fixed
     - 5-bit frame numbers, and the order of every two kept tags recorded at
       the write of the later one (interface specification, section 6.9).
     - runs empty_frame, hold_frame, hold_wrap, empty_wrap and hold_rejoin
   * - JR-5
     - A tuner stops inside symbol 2 and resumes in a later frame without a
       null symbol. The report at the resume makes the branch join with the
       old frame's record and run-on indices.
     - known limit
     - None. The join on a report of symbol 2 is that of release 1.0, and
       the resume lies outside the stream rules (section 2).
     - not covered by a run
   * - JR-6
     - The only member's tuner stops. No slot holds T, so it is never timed
       out, and its symbols after the resume are combined with wrong
       indices.
     - known limit
     - None. The time-out is that of DR-18 (section 2).
     - run timeout_sole, a listed miss
   * - JR-7
     - Two null symbols in a row. The branch inverts its parity twice,
       ``stat_symbol`` shows one change to 0, and F(b) inverts once.
     - text fixed
     - Interface 6.9 states that F(b) is then wrong until the next report,
       and that this occurs only outside the frame rule of 6.2. The RTL of
       the branch inverts at every null symbol, so the proposed sentence
       (one inversion for a run of nulls) would not hold.
     - reading of ``dvc_branch_input.sv`` and ``dvc_align_control.sv``
   * - JR-8
     - Member 1 is disabled while its symbol 2 is read. Branch 0, with a
       correction that does not match, joins the empty set during the read,
       keeps its correction, and its copies of the frame are 75 or more
       from L, so the rest of the frame and symbol 2 of the next are lost.
     - fault, fixed
     - A branch that joins an empty set takes R(b) when it was recorded
       from a member. Simultaneous joiners take the choice of the
       lowest-numbered of them.
     - run join_empty_read, which failed before the change (symbols 15, 18
       and 19 lost)
   * - JR-9
     - Whether ``stat_symbol`` counts before lock, and the reset values of
       R(b), its flag and F(b), were not given.
     - text fixed
     - Interface 6.9: ``stat_symbol`` counts from every null symbol, R(b)
       is recorded whatever the lock and enable, R(b), its flag and the
       correction bits are 0 after a core reset, and F(b) is set by the
       first report. The RTL matches.
     - reading of the RTL, and run join_after_reset
   * - JR-10
     - The order within a cycle of a join and a record, and a join in the
       cycle in which the only member leaves, were not given.
     - text fixed
     - Membership and correction bits are those registered at the start of
       the cycle. Interface 5.1 gains both rows.
     - reading of the RTL
   * - JR-11
     - Sections 3.1, 5.1 and 6.9 disagreed on the empty set, the member
       whose report counts, and whether simultaneous joiners use one
       member. Section 3.1 assumed every frame holds symbol 2.
     - text fixed
     - The three sections were reworded to one rule, and the assumption was
       removed.
     - reading
   * - JR-12
     - Held tags exactly 75 apart, with L unknown, had no oldest tag.
     - text fixed
     - Interface 6.9: T is then the tag found first in the scan, branch 0
       to 3 and slot 0 before slot 1, which is what the RTL does. The other
       branch is timed out if it is a member.
     - reading of the RTL
   * - JR-13
     - What the AXI reset clears of the alignment state was not given.
     - text fixed
     - Interface 6.9 points to section 4. The alignment state and the
       time-out bits are reset only by ``rst_n``.
     - run disable (AXI reset alone in mid-traffic)

4 Review of the 135 MHz grade
=============================

The plan of release 1.4, the 135 MHz grade on a fresh layout with the
testbench held by the specification's lock, was checked by reading it
against the statement of work, the project at release 1.3 and the
specification's limits. The findings are listed in the following table.
None needed a change of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - The SRAM's clock to ``A_DOUT`` takes 6.93 ns at the slow corner with
       the derate. At 7.407 ns, after uncertainty and setup, 0.03 ns is left
       for wire and skew, so the branch's read registers fail in func and
       mbist on any placement. Release 1.3 timed at 7.407 ns missed there
       by 0.283 ns at 128 endpoints.
     - high
     - The SRAM clock pins are joined to the tree 0.40 ns ahead of the
       registers' mean arrival, which needs no RTL change. The budgets into
       the SRAMs and of the ``rd_`` ports are derived again (specification,
       section 7.1).
     - the read budget of the specification at both grades, and sign-off's
       setup of the branch at the slow corner in func and mbist
       (``runs/release_1_4.rst``, sections 2 and 3)
   * - GR-2
     - A pipeline stage in the branch would move the cycle at which a
       carrier near a symbol boundary takes its gain or offset, so the
       locked testbench would fail against the unchanged cases.
     - high
     - No pipeline stage was added. The logic-depth paths that missed at
       7.407 ns were closed by synthesis at the new period.
     - the locked testbench on the RTL and on both final netlists, with
       tests/cases and the model of release 1.3 (sign-off's bench and
       gatesim at both levels)
   * - GR-3
     - The top is 0.34% under its die area goal, and its width follows the
       branch's, so more cells from synthesis at 7.407 ns, clock leaves and
       islands would grow the die past 6.5 mm2.
     - high
     - Both outlines are those of release 1.3. The branch's core is held at
       2,446 sites and 267 rows, and its utilization rises within the
       floorplan check's band.
     - sign-off's die area goals and ``checks/floorplan`` at both levels
   * - GR-4
     - A reach of 500 um to each spare kind along about 5 mm of north rows
       and a second line in the strip takes more islands than the share
       bound of 2%.
     - medium
     - The islands are placed for the reach, kind by kind, and the share
       bound follows from their count: 3% at the top, 2% in the branch
       (specification, section 6.6).
     - ``checks/spares`` with the reach of 500 um at both levels
   * - GR-5
     - A surviving mutant of changed RTL is listed, and a release run, in
       which nothing may be open, cannot pass with it.
     - medium
     - The RTL did not change, so the mutants are those of release 1.3.
     - sign-off's mutants at both levels
