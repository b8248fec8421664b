.. ===========================================================================
.. release_1_3.rst: metal-only fix of the release 1.2 top
.. ===========================================================================

==============================================
Release 1.3: a functional fix in metal only
==============================================

1 Change
========

Release 1.3 changes two things of the top's function and nothing of its
base layers. ALIGN_TIMEOUT resets to 7 (1,792 cycles) in place of 8, so a
stopped tuner costs the leading branches one symbol at the fastest delivery
of the FFT, as the specification allows, and not two (run timeout_reset,
DR-36, runs/align_timeout.rst). The ID register reads 0x4456_4302, its low
byte being the revision of the function (interface specification,
section 5). The branch and its views are those of release 1.2, byte for
byte.

Both changes were patched into the routed top of release 1.2 through its
spare cells. Every cell, fill included, stays where it is with its master,
the clock tree and the scan chains are unchanged, and only the masks Via1,
Metal2, Via2 and Metal3 differ from those of release 1.2.

2 Start database
================

``make release-1.2`` clones the repository at commit 4d2ba64 into
build/release_1_2/src, builds both levels there with six threads and
compares their final DEF, netlists, GDS and synthesized netlists with
runs/release_1_2.sha256. The seven files matched in 1 min 25 s. The
hand-off files of that list are not compared, because they need the release
sign-off of that commit. The patch reads the start's final DEF, its spare
report and its supply taps.

3 Mapping
=========

The changed next-state functions were mapped onto the gates in place by
hand, with the nets of the routed netlist, and sign-off's equivalence and
RTL checks prove the result. This reuses every register and almost every
gate. Release 1.1's logic patch had copied 404 gates of new fan-in cones
for a change of 88 synthesized cells, and resynthesis of the release 1.3
RTL gives 9,671 cells against 9,610, so neither would fit the spares.

The flip-flops of ALIGN_TIMEOUT reset only to 0. Bits 0 to 2, which now
reset to 1, therefore hold their value inverted, and bit 3, which held it
inverted for the old value of 8, now holds it true. For bits 0, 1 and 3 an
inverting spare turns the write data. Bit 2's write gate takes the data from
before its existing inverting gate, and the readers of bit 3 move from its
inverted copies to its true ones, both by wiring alone. An inverting spare
behind each of bits 0 to 2 feeds that bit's readers, while the hold gates
and the next scan input stay on Q. The existing next-state gates clear all
four bits on either reset, so the reset value follows.

Net ``_06192_`` is low exactly when a read of the ID register is taken. A
multiplexer sets bit 1 of ``s_axi_rdata`` on that read and an AND gate
clears bit 0. A first mapping took the next state of bit 30 as the select,
which only the ID sets. It matched the RTL in every reachable state, but
sign-off's RTL check compares next states from every start state and
failed on ``s_axi_rdata[0]`` and ``[1]``:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 50 s
           fail registers: 2 of 1837 registers' next states differ from the RTL:
           u_axi_slave.s_axi_rdata[0], u_axi_slave.s_axi_rdata[1]

The spares used are listed in the following table
(``reports/5_patch.rpt``). The patch file is flow/dvc_top/patch_1_3.tcl.

========  ====  ==============================  ===================================
Island    Kind  Spares                          Use
========  ====  ==============================  ===================================
spare_00  B     mux2_1, and2_1                  ID bits 1 and 0
spare_00  B     xnor2_1, nand2_1, nor2_1        write data of bits 0, 1 and 3
spare_00  B     inv_2                           reader of bit 2
spare_03  A     inv_2, nand2_1                  readers of bits 0 and 1
========  ====  ==============================  ===================================

Eight of the 240 spares are used, six of kind B and two of kind A, and no
flip-flop. The NAND, NOR and XNOR gates invert with their other input on
their island's tie nets. 34 pins moved, on 29 nets, eight of them new and
five of them tie nets. The spare check counts the used spares and judges
the 232 free ones as before. The reach of each free kind is unchanged, up to
1,930 um.

4 Routing with the wiring held
==============================

The router moves routed neighbours to make way, so a scratch session holds
every net that the patch does not change as special wiring
(flow/lib/held_route.tcl). Of the changed nets, 12 had wiring above Metal3.
They keep all of it: the landing on each pin that left them is cut, the
dead ends on Metal1 to Metal3 are trimmed (flow/lib/cut_pins.py), and each
pin that joined them is routed on Metal2 and Metal3 to a terminal on the
nearest of their wires on those layers. The other 17 nets are routed again
whole on Metal2 and Metal3. The new wiring is spliced into the patched DEF,
and the whole top's wiring, DRC and antennas are checked before the
database is saved (flow/lib/patch_final.tcl).

The following table gives the ways of routing that were tried. Each was
judged by sign-off's frozen check and by the GDS comparison of section 5.

=============================================  =========================  ==========
Changed nets                                    Result                     Masks
=============================================  =========================  ==========
Wires removed, routed on Metal2 and Metal3      clean; their old wiring    8
                                                above Metal3 removed
Wires kept, Metal2 and Metal3 asked of them     clean; new Via3 and Via4   8
                                                and trimmed Metal4
Wiring above Metal3 held, rest routed again     40 minimum-area faults     --
                                                on the held Via3 pads
Held, joining pins routed to a terminal on      clean, 19 dead ends of     4
the net's wire (release 1.3)                    held wiring
=============================================  =========================  ==========

The third way left each held Metal4 piece connected to nothing, because the
router does not join a net to its own fixed shapes. A terminal of the width
of the wire on its centre line does, and a terminal as wide as the wire
made the new wire only touch the old one at its edge (check_wiring: Tie).
The 19 dead ends are branches of held wiring that led to pins which left
their nets, on ``_04469_``, ``_06037_``, ``net3131``, ``net3133`` and
ALIGN_TIMEOUT bits 0 and 1. They stay on their nets and are driven, and
sign-off's routing and antenna checks pass with them. The figures of the
route are given in the following table.

================================  ======================================
Figure                            Release 1.3 patch
================================  ======================================
Nets changed                      29: 12 joined to held wiring, 17 routed
                                  again whole
New wire                          2,865 um on Metal2 and Metal3, longest
                                  414 um (``_06192_``)
Detailed route, scratch session   5 minimum-area markers on Metal2 of
                                  landings cut in that session only
Whole top after the splice        0 violations but 19 dead ends, 0 antenna
                                  violations
Cells added, removed, moved       0, 0, 0
================================  ======================================

doc/images/dvc_top_patch_1_3.png (``make doc-patch-picture``) shows the
used spares red, the new wires in the colours of their layers and the kept
wiring of the changed nets grey, over the kept cells.

.. image:: ../doc/images/dvc_top_patch_1_3.png
   :width: 100%

5 Masks
=======

flow/lib/mask_diff.py compares the GDS of releases 1.2 and 1.3 cell by cell
and layer by layer. Where via instances differ, it compares the flattened
shapes inside them, so that a via whose enclosure lies inside a pin adds
nothing. The hand-off's ``dvc_top_masks.txt`` holds its report, of which
the following lines differ from release 1.2.

.. code-block:: text

   layer                gds  top before  top after xor shapes  xor um2  result
   Metal1.drawing       8/0         322        322          0     0.00  same when flattened
   Metal2.drawing      10/0       62545      62589         87    67.73  changed
   Via1.drawing        19/0           0          0          0     0.00  changed, flattened 1.42 um2
   Via2.drawing        29/0           0          0          0     0.00  changed, flattened 4.86 um2
   Metal3.drawing      30/0       43107      43201         51   583.27  changed
   cell dvc_top: instances of VIA_Via1_XY differ (20660 before, 20672 after)
   cell dvc_top: instances of VIA_Via1_YY differ (27008 before, 27004 after)
   cell dvc_top: instances of VIA_Via2_YX differ (42919 before, 42962 after)
   layers changed: 4 of 40

The 36 other layers, every base layer, Metal1 and Via3 to TopMetal2 among
them, are the same.

6 Frozen check
==============

signoff/dvc_top.frozen.toml holds release 1.2's final DEF. It keeps
``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, and the layers Metal1, Via3, Metal4, Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2. Its ``except`` list names 18 of the
changed nets, whose Via1 landings on Metal1 pins moved or were cut. The
check counts these as Metal1 changes, while section 5 shows that the
Metal1 mask is the same. No instance is listed. The check's last lines
were:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 28 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=29

7 Timing, power and drop
========================

The sign-off figures of release 1.2 (run signoff_top_8) and of the patched
top (run signoff_top_9, the working-tree run of section 10) are compared in
the following table. The flat figures are those of checks/flat_timing and
the shift drop that of checks/ir_shift on the same layouts.

===============================  ===================  ===================
Figure                           Release 1.2          Release 1.3
===============================  ===================  ===================
Setup, func and mbist, slow      +0.828 ns            +0.828 ns
Setup, func and mbist, fast      +3.269 ns            +3.269 ns
Setup, shift / capture, slow     +6.076 / +7.951 ns   +6.076 / +7.951 ns
Hold, every mode, slow / fast    +0.335 / +0.112 ns   +0.335 / +0.112 ns
Flat setup / hold, func          +0.668 / +0.080 ns   +0.668 / +0.080 ns
Flat setup, shift / capture      +6.168 / +6.186 ns   +6.168 / +6.186 ns
Patched paths, flow SDC, slow    --                   +5.59 ns setup,
                                                      +1.12 ns hold
Slew, capacitance, fanout        met                  met
Power, workload                  105.8 mW             105.8 mW
IR drop, function, VDD / VSS     0.185% / 0.309%      0.185% / 0.309%
IR drop, shift, top              0.30%                0.36%
Wire length                      1,678,600 um         1,680,800 um
Spares used                      0 of 240             8 of 240 (A 2, B 6)
Masks changed                    --                   4 of 40 layers
Nets with new wiring             --                   29
Cells placed, top                15,516               15,516
===============================  ===================  ===================

The worst setup path of release 1.3 is that of release 1.2: the input port
``soft_ready`` to ``u_output_fifo.soft_data[17]``, through the FIFO's pop
logic, the 670 um chain of the read enable's buffers and the read
multiplexer (runs/release_1_2.rst, section 4). It is limited by the port
budget and by that chain. No patched gate lies on it. The paths through
the patched gates keep at least 5.59 ns of setup and 1.12 ns of hold at
the slow corner with the flow's constraints, the closest being the ID
multiplexer into ``s_axi_rdata[1]`` in the ``aclk`` group (+5.67 ns in
sign-off's report).

The shift drop of the top reads 0.36% on VSS where release 1.2 read 0.30%,
and 0.27% on VDD against 0.21%. The patch does not touch the grid, and the
supply nets of the two final DEF files are the same, line for line. The
difference comes from the database that the check reads. Release 1.3's is
read from the patched DEF, and release 1.2's own layout read back from its
final DEF the same way gives 0.27% and 0.36% as well. The solver's network
of a strap depends on the order of its shapes (section 9.1), and this
difference was not traced further. The higher figure stands, within the
top's share of 1.1%. Sign-off's own drop, which reads the DEF, is the same
for both releases.

8 Scan
======

No flip-flop was added, so the 16 chains and their lengths (1,056 to 1,058)
are those of release 1.2 and the chain file is the start's. The hand-off's
scan chain description now lists the flip-flops whose Q holds the
complement of their register bit. These are the registers that reset to 1
on a cell that resets to 0, and ALIGN_TIMEOUT bits 0 to 2, which the patch
declares inverted, less bit 3, which it declares true: 1,078 flip-flops
with the branches. A declaration that names a flip-flop on no chain is
refused. The shift simulation through every chain, the shift multicycle
check and the scan targets passed on the patched netlists (section 10).

9 Review of release 1.2
=======================

9.1 Static drop on VSS
----------------------

Sign-off's drop of the top on VSS read 0.540% on commit 135a0da and 0.309%
on 4d2ba64, and VDD 0.184% and 0.185%. The grid that the solver read, its
loads and its taps were compared between the two runs, by scripts in a
scratch area that are not kept in the repository. The TopMetal1 and
TopMetal2 shapes, the TopMetal1 to TopMetal2 vias (57,210 cuts on VSS), the
pins, the tap boxes and the via resistances are the same, and both logs
report every VSS shape connected. The loads are 106.50 and 105.80 mW, with
23.28 mW in each branch. The worst node is the same point in ``u_branch3``
(4,451.77, 729.50 um) in both runs.

The difference lies in the resistor network. The solver joins the nodes of
a TopMetal1 strap in a chain, each to its nearest node not yet joined. On
135a0da the full-width rail via stacks put a column of nodes just east of
the strap's TopMetal2 via column in the south strip. The chain of the VSS
channel strap at x = 2,634 um then joined the node at y = 180.04 um sideways
to that column, left no link across the branch's south edge, and ended in a
false link of 1,036 um from y = 196.56 to 1,232.28 um (1.977 ohm, against
0.108 ohm for the strap's real path). Five VSS straps and four VDD straps
broke so. On 4d2ba64 the four-cut stack stands west of the via column, and
the chain follows the strap. With the full-height straps rebuilt as ladders
in the solver's own network, 135a0da reads 0.312% on VSS and 4d2ba64
0.309%, and with every top-metal shape rebuilt, 0.312% and 0.313%. The
current that enters the south taps is 58.0 mA in both once rebuilt, against
38.8 mA in the solver's network of 135a0da.

0.309% is therefore the right figure, and the 0.540% of the earlier cut was
the solver's fault, not a drop of the layout. The present grid is right
because of where its via stacks stand, and a stack moved east of the via
column would break the chain again. VDD was little affected because its
strip TopMetal2 strap lands on the branch pins directly.

Releases 1.0 and 1.1 have the same full-width stacks and the same false
links. Their sign-off power was not kept, so each cell was given the mean
power of its master at release 1.2 (105.2 mW). Release 1.1 then reads
0.383% on VDD and 0.322% on VSS in the solver's network, and 0.364% and
0.227% with the straps rebuilt. The recorded 0.385% is the VDD figure, and
it stands as an upper bound about 0.02% high. The VSS figures of those
releases were overstated by about 40% but stayed below VDD. Both figures
are estimates, and a run of the IR check on those layouts with their own
power would confirm them. Release 1.3 keeps the grid of release 1.2.

9.2 For a fresh layout
----------------------

The next change of the base layers should also change the following, which
a metal-only fix cannot.

* Spare reach. The four rows north of the branches hold 398 cells and no
  island, up to 1,930 um from a spare of kind A, and the south strip holds
  one grid line, so each kind comes back every 831 um along it. Islands
  along the north rows, about 415 um apart, and a second line in the strip
  would bring every row within about 500 um of each kind. Both islands used
  here lie beside the register file, and spare_00 has only its buffer, its
  OR gate and its flip-flop left.
* Clock leaves. Every leaf of both levels drives eight sinks, the fanout
  limit of the library, because the tree is built with a cluster size of 8
  (setup.tcl, ``cluster_size``). A cluster size of 7 would leave one load
  free on each leaf, so a spare flip-flop could join a leaf in metal without
  moving an existing flip-flop behind a buffer. Spare flip-flops hung on the
  tree at layout, with their data tied, would serve as well, at the cost of
  their clock power.
* Output FIFO. The worst setup path of releases 1.2 and 1.3 runs from
  ``soft_ready`` through the FIFO's pop logic near the south pins and a
  670 um chain of enable buffers to the FIFO's data registers at
  x = 2,895 to 2,964 um. A fence that keeps ``u_output_fifo`` within about
  150 um of the ``soft_*`` pins would shorten it.

10 Sign-off
===========

The working tree at commit f7761b7 ran ``make -j3 signoff SIGNOFF_JOBS=8
THREADS=6 SIGNOFF_FLAGS=--release``, then ``make handoff THREADS=6`` and
``make check-spares-selftest``, in 24 minutes. The last lines of the two
sign-off runs were:

.. code-block:: text

   SIGNOFF PASS dvc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dvc_top: 33 passed; not applicable: faults

Every project check passed on the patched top: the spare check (25 items,
8 of 240 used), flat timing in every mode at both corners (12 items), the
shift simulation through all 16 chains and the branch's four, BIST and BIST
with a stuck bit in each branch on the final netlists, the reset
simulation, the scan targets, the shift multicycle, the shift drop, the
strict antenna deck (31 rules, no gate flagged), the floorplan of both
levels and the read latency. The spare check's self-test rejected both of
its bad copies at both levels. ``make handoff`` built and checked the views
of both levels. The top's port arcs agree with flat timing within 11.8 ps,
each mode's SDC matches sign-off, and the delivered netlist is EQUIVALENT to
the new RTL's synthesis. The branch's views are those of release 1.2, byte
for byte, but for its spare list, which now gives each spare as used or
free. The top's views add ``dvc_top_masks.txt``. runs/signoff.csv still
holds the figures of release 1.2, and the record check found every figure
of release 1.3 within 2% of them.

Release 1.3 is commit 1c43c9b. It differs from f7761b7 in documents and in
two make rules that a clean build needed: the patched top now takes the
start's chain file and spare report into its own folder, and the power
sources rule makes its folder. Two clean checkouts stopped there
(``check-scan-shift-top`` without the chain file, and
``power_sources.toml`` without its folder) before those fixes. A clean
checkout of 1c43c9b then ran the same commands in 47 minutes. The branch
gave SIGNOFF PASS with 29 checks and the top with 32, the lock check being
N/A without the locked limits beside the clone, and frozen, equiv, rtl and
record passing at the top. Every project check passed, and the spare
self-test rejected both bad copies at both levels. ``make handoff`` built
and checked the views of both levels, with port arcs within 1.8 ps in the
branch and 11.8 ps at the top and both netlists EQUIVALENT. All 40 files
of runs/release_1_3.sha256, which were taken from the working tree's
build, came out equal. ``.ci/run`` passed with an empty HOME.

``make release-1.2`` (1 min 25 s, 7 files), ``make release-1.1`` (3 min
20 s, 19 files) and ``make release-1.0`` (1 min 41 s, 9 files) rebuilt their
layouts and matched their hashes. runs/release_1_3.sha256 holds the hashes
of the files of release 1.3 from the working tree's build.


11 Not checked
==============

* The patch was mapped by hand and is proved by sign-off's equivalence and
  RTL checks, not by a tool that computes patches.
* The 19 dead ends of held wiring add capacitance that the extraction
  includes, and are left on purpose to hold the masks above Metal3.
* The release 1.0 and 1.1 drop figures of section 9.1 rest on estimated
  loads.
* The kit's density rules were not run. Its extra DRC rules passed on the
  patched top (``signoff run --only drc`` with an output folder of its own,
  3 items, 1,217 s).
