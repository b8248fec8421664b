.. ===========================================================================
.. ir_shift_def.rst: shift IR drop from the database and from the DEF
.. ===========================================================================

================================================
Run ir_shift_def: shift drop from the final DEF
================================================

1 Cause
=======

The shift IR check read each level's ``5_final.odb``, while sign-off reads
``final.def`` with the platform's LEFs. Release 1.3 recorded a top VSS
drop of 0.36% against 0.30% for release 1.2 and found that release 1.2's
layout read back from its DEF also gave 0.36% (runs/release_1_3.rst,
section 7). That difference was not traced there.

All runs below are on the layouts of commit 47a220a, built on 2026-12-23
with the branch's ``final.def`` written at 06:09 and the top's at 06:11 UTC.
The SHA-256 sums of the two DEF files are the following.

==========  ================================================================
Level       SHA-256 of ``final.def``
==========  ================================================================
dvc_branch  098040bf19ca040e3aa88553752ed1029aa58b88ab56d4346ddb15879474879e
dvc_top     73bf15348cf13048b32408bb0cb6aadae271b2c8649c410cd5c2e0c93b7988c9
==========  ================================================================

2 Drops
=======

The check was run with the database, with the DEF and with the DEF after
the platform's ``setRC.tcl``, the flow's RC script, at an activity of 0.5.
The branch draws 25.31 mW and the top's own logic 7.03 mW in every run.

==================================  ===========  ===========  ===========  ===========
Input                               Branch VDD   Branch VSS   Top VDD      Top VSS
==================================  ===========  ===========  ===========  ===========
``5_final.odb`` (``--odb``)         0.34%        0.38%        0.22%        0.30%
``final.def``                       0.11%        0.11%        0.28%        0.37%
``final.def``, ``setRC.tcl``        0.34%        0.38%        0.22%        0.30%
==================================  ===========  ===========  ===========  ===========

Every figure is within its limit (0.5% for the branch, 1.1% for the top).
The worst node of the top on VSS is the same in both inputs, the pin of
``u_branch3`` at (4,451.77, 729.50) um, and reads 3.65 mV from the database
and 4.41 mV from the DEF. The worst node of the branch on VSS moves from
``_26485_`` at (722.17, 245.39) um to ``_26479_`` at (724.66, 253.03) um.

3 Networks
==========

Both inputs give the same network. The decks written with ``--network``
have the same nodes on every layer, the same resistors between the same
nodes, including all TopMetal1 links along the straps and every via
resistor, the same load currents and the same source nodes. The shapes are
read in another order, so about a third of the resistors (76,185 of 242,052
on the top's VSS) stand at another place in the decks, but no link changes
with it. No TopMetal1 link in any deck is longer than 54.52 um, and every
link over 20 um runs straight along x or y. The counts of the top's VSS
deck are given in the following table.

========================  ==========  =========================================
Resistors                 Count       Value from the DEF over the database
========================  ==========  =========================================
Metal1                    154,115     0.0987 on 77,930 pieces, pin links equal
Vias Metal1 to Metal5     11,632      4.09 to 8.46, by level of the stack
Metal5                    5,816       0.753
Vias Metal5 to TopMetal1  5,832       median 7.82
TopMetal1                 45,476      equal
Vias TopMetal1 to 2       16,272      median 9.64
TopMetal2                 2,909       equal
========================  ==========  =========================================

The values differ because the layer resistances differ. The flow's
``setRC.tcl`` calls ``set_layer_rc``, which also writes its wire fits into
the layer resistances of the database, and the final database keeps them.
A DEF read with the LEFs takes the LEF's values. ``layer_resistances.tcl``
printed the values that follow from the top's two inputs.

============  ==========================  ===========================
Layer         ``final.def`` with LEFs     ``5_final.odb``
============  ==========================  ===========================
Metal1        0.135 ohm/sq                1.367 ohm/sq
Metal2        0.103 ohm/sq                0.507 ohm/sq
Metal3        0.103 ohm/sq                0.309 ohm/sq
Metal4        0.103 ohm/sq                0.126 ohm/sq
Metal5        0.103 ohm/sq                0.137 ohm/sq
Via1 to Via4  20 ohm a cut                2 ohm a cut
TopVia1       4 ohm a cut                 0.4 ohm a cut
TopVia2       2.2 ohm a cut               0.22 ohm a cut
TopMetal1     0.021 ohm/sq                0.021 ohm/sq
TopMetal2     0.0145 ohm/sq               0.0145 ohm/sq
============  ==========================  ===========================

With ``setRC.tcl`` sourced after the Liberty files, the DEF gives the
database's values, and ``compare_networks.py`` found no difference between
that network and the database's on any of the four decks. The direction
of the change fits the layers. The database makes the branch's Metal1 rails
ten times more resistive, and its drop rises. It makes the top's TopVia2
arrays, which join the TopMetal2 straps to the branch pins, ten times less
resistive, and its drop falls.

4 Fix
=====

The check now reads ``final.def`` with sign-off's LEFs. ``--odb`` and
``--rc-script`` remain for a comparison, and ``compare_networks.py`` repeats
it (checks/ir_shift/README.rst).

5 Not checked
=============

The layouts of releases 1.2 and 1.3 were not run again, so the 0.30% and
0.36% of release 1.3's record fit this cause but were not shown to come
from it. Sign-off's own drop, whose solver is not the check's, was not run
on these layouts. The check's solver warns at the top that the metal of the
four branch pins of each net is joined to no source and takes it as joined
to the pin's nearest metal, so the top's figures depend on how the branch
view draws its pins.
