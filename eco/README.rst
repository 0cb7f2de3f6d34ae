Release 1.3's functional ECO
============================

This folder keeps the scripts and patches of the functional ECO of release 1.3, which added the trailer's count
of zero-filled slots to release 1.2's routed top (``runs/eco_1.3.rst``; ``doc/release.rst``, Release 1.3):

====================================  ============================================================================
File                                  Content
====================================  ============================================================================
``readout_sequencer.patch``           the RTL patch of the readout sequencer
``abingdon_corr_tb_model.patch``      the testbench and model patch, written from the specification's text
``faults/``                           the three counter faults, each a patch of the RTL patch
``functional_patch.py``               the ECO plan: the cells that the patched netlist adds, and the cut points
``trailer_count.tcl``                 the ECO stage on release 1.2's routed database
``eco.mk``, ``checks.mk``             the make targets of the ECO and of its own checks
``signoff/abingdon_corr_eco.toml``    the ECO'd top's sign-off configuration, with its frozen table and faults
====================================  ============================================================================

They run at commit ``9601d5a`` (release 1.3), where the ``Makefile`` includes ``eco/eco.mk`` and
``eco/checks.mk``, the sign-off configuration stands at ``signoff/abingdon_corr_eco.toml`` and the design
description at ``designs/abingdon_corr_eco.json``. Every other file here is that commit's copy, unchanged. Since
commit ``0193b0e`` the RTL counts the slots itself and the layout is built whole, so the present build and CI
read nothing in this folder.
