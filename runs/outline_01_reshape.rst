.. ===========================================================================
.. outline_01_reshape.rst: the branch reshaped for the outline goal
.. ===========================================================================

================================================
Runs branch_08 to top_15: the outline at freeze
================================================

1 Cause
=======

The branch of run branch_07 was one turned SRAM high (805.14 um) and had
to be 1,474.08 um wide to stay at 53% utilization. The top die follows from
the branch row at 4:1, so it came to 6,196.32 x 1,549.80 um (9.60 mm2), and
its south strip was 695 um high with the top's cells filling about 5% of
it. The outline goals now limit the branch die to 1,230,000 um2 and the top
die to 6,500,000 um2.

2 Fix
=====

* The top's outline settings moved to ``flow/lib/outline.tcl``, which both
  levels read. The branch solves for the shape whose die height is k x die
  width - c, which leaves the top exactly its minimum strip of 200 um, at
  the same core area (branch_08).
* The SRAMs stay turned, pin edges to the logic, and stand on the south
  core edge. The rows above them span the full width.
* The top's centre fence is sized from the cell area of its units at 40%,
  since the strip is now only 160 um high inside the fence (2,291 um wide in
  top_14, against 900 um before).
* top_14 overflowed at global route on Metal2 (1,660 tracks over the
  adjusted capacity, 646 of 710 congested edges vertical, most of them at
  the foot of the west column at x < 200 um and y = 100 to 400 um). Every
  control, status and BIST bus of the four branches runs down that column
  into the strip. The column went from 150 to 200 um (top_15 at Metal2 0.65:
  946 tracks), and the top's global route keeps 55% of Metal2 in place of
  35% (top_15: 280 tracks, all on edges with free tracks). The branch takes
  the column into its shape, so the die grew by 0.6%.

3 Result
========

The table compares the signed-off layouts with the reshaped ones. Setup and
hold are the flow's figures on the routed, extracted database; shift IR is
``checks/ir_shift`` (random pattern, worse rail).

==========================  ======================  ======================  ======================
Figure                      branch_07 / top_13      branch_08 / top_14      branch_09 / top_15
==========================  ======================  ======================  ======================
Branch die (um)             1,474.08 x 805.14       1,184.64 x 1,001.70     1,176.00 x 1,009.26
Branch die area (um2)       1,186,840               1,186,654               1,186,890
Branch utilization          52.7%                   52.5%                   52.9%
Branch setup / hold (ns)    +0.982 / +0.064         +0.795 / +0.077         +0.977 / +0.081
Branch overflow, wire       2 tracks, 1.097 m       7 tracks, 1.090 m       4 tracks, 1.086 m
Branch shift IR             0.48%                   0.38%                   0.40%
Top die (um)                6,196.32 x 1,549.80     5,039.04 x 1,262.52     5,054.40 x 1,266.30
Top die area (um2)          9,603,057               6,361,888               6,400,387
South strip (um)            694.66                  210.82                  207.04
Top setup / hold (ns)       +1.164 / +0.085         +0.627 / +0.069         +0.674 / +0.056
Top overflow, wire          9 tracks, 2.339 m       1,660 tracks, 1.921 m   280 tracks, 1.971 m
Top cell area (um2)         240,905                 228,551                 228,264
Top shift IR                0.34%                   0.20%                   0.21%
==========================  ======================  ======================  ======================

Flat timing of top_15 with the branch_09 copies passes in every mode at both
corners (func +0.603 / +0.073 ns, shift +5.793 / +0.087 ns at the worse
corner of each). Scan edge spacing is 3.31 ns at the slow corner, group skew
at most 0.16 ns, and the chains balance within 0.1%. The top's overflow in
top_15 is against the adjusted capacity only, and detailed routing ended
with no violations. Sign-off was not run on these layouts, whose branch
netlist predates the estimator change.
