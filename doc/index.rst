.. ===========================================================================
.. index.rst: contents of the Jacana-DVC design documents
.. ===========================================================================

=====================================
Jacana-DVC design documents
=====================================

Jacana-DVC is a four-branch DAB transmission mode I soft-decision diversity
combiner in IHP SG13G2 at 135 MHz, signed off at 115 MHz as well. One
branch partition, ``dvc_branch``, is placed four times under the top level
``dvc_top``.

1 Documents
===========

The design is described in the documents of the following table.

=================================================  ==================================================
Document                                           Contents
=================================================  ==================================================
`Interface specification <interface.rst>`_         ports, registers, transfer rules and bit-exact
                                                   arithmetic
`Specification <spec.rst>`_                        architecture, clocks, test, floorplan, budgets
                                                   and verification
`Integration notes <integration.rst>`_             views, levels, clocks, resets and obligations of
                                                   the chip around the block
`Design review <design_review.rst>`_               faults found in the architecture, their fixes and
                                                   the runs that cover them
=================================================  ==================================================

The build and its results are described in the README at the root of
the repository.
