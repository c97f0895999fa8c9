.. ===========================================================================
.. 30_extra_drc.rst
.. Extra DRC rules on releases 1.3 and 1.4
.. ===========================================================================

===============================================
Run 30: Extra DRC Rules on Releases 1.3 and 1.4
===============================================

1. What was run
===============

The kit's extra DRC rules are left out of every sign-off run of this size
(``decks.extra_rules = false``), so they ran on the GDS of the two newest
releases in runs of their own outside CI, as runs 07 and 16 did for
releases 1.0 to 1.2. Each run judged a copy of the layout folder with its
own output folder:

::

  signoff run signoff/sundress_tpd_lowpower.toml -j 4 -D decks=extra \
      -D layout=COPY_OF_build/flow_lowpower/8_power --only drc --out OUT_1_3
  signoff run signoff/sundress_tpd_counter.toml -j 4 -D decks=extra \
      -D layout=COPY_OF_build/flow_counter/9_counter --only drc --out OUT_1_4

Release 1.3's copy is the rebuild of run 26, equal to its checksums.
Release 1.4's copy is the layout of runs 27 and 29, whose checksums are given
in the table below; run 31's clean rebuild gave the same files.

=============  ==================  ==================  ==================
Release        DEF SHA-256         GDS SHA-256         Run that made it
=============  ==================  ==================  ==================
1.3            788dcab0521d6b62    d15b7151e585b048    runs 24 and 26
1.4            34b7fce4d9f557f7    19b89e43ca6b1dde    runs 27 and 29
=============  ==================  ==================  ==================

2. Results
==========

Release 1.3's run passed with no marker in any part, in 42 min 50 s of
wall time with other runs on the machine:

::

  PASS  drc          3 of 3 items passed, 2568 s
        note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
        note: density was not checked

Its report gives ``ran 862 KLayout rules`` and 0 shapes missing from the
GDS. Release 1.4's run passed in the same way, with 862 rules, 0 markers
and 0 shapes missing, in 50 min 49 s beside the clean-checkout sign-offs
of run 31:

::

  PASS  drc          3 of 3 items passed, 3047 s
        note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
        note: density was not checked

3. Not run
==========

The density rules, which need the chip's fill, were not run on either
release.
