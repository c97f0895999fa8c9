.. ===========================================================================
.. 16_extra_drc.rst
.. Extra DRC rules on releases 1.1 and 1.2
.. ===========================================================================

=================================================
Run 16: Extra DRC Rules on Releases 1.1 and 1.2
=================================================

1. What was run
===============

The kit's extra DRC rules are left out of every sign-off run of this size
(``decks.extra_rules = false``), so they ran once on the GDS of each of the
two later releases, in runs of their own outside CI, as run 07 did for
release 1.0. Each run judged a copy of the released layout folder, with its
own output folder, at commit 328c1de:

::

  signoff run signoff/sundress_tpd_fast.toml -j 4 -D decks=extra \
      -D layout=COPY_OF_build/flow_fast/7_eco --only drc --out OUT_FAST
  signoff run signoff/sundress_tpd_metal.toml -j 4 -D decks=extra \
      -D layout=COPY_OF_build/flow_metal/7_eco --only drc --out OUT_METAL

The two runs went side by side on the 15-core machine. The layouts were the
released ones, as the checksums in the table below show.

=============  ==================  ==================  ==================
Release        DEF SHA-256         GDS SHA-256         Run that made it
=============  ==================  ==================  ==================
1.2 (grade)    04e67d4a9f73c28a    4b2c8cc4b0085c79    runs 14 and 15
1.1 (metal)    f9fe09d665315455    a787376007d822b7    runs 10, 11 and 15
=============  ==================  ==================  ==================

2. Results
==========

Both runs passed with no marker in any part. The lines below are from the
grade's run, and the metal revision's run printed the same with its own
time (2,614 s):

::

  PASS  drc          3 of 3 items passed, 2788 s
        note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
        note: density was not checked

The report gives ``ran 862 KLayout rules`` and 0 shapes missing from the
GDS for each release. The deck ran in the parts given in the table below,
where the extra rules are counted by their output statements and the
times are from the first and last time stamps of each part's log. The
whole runs took 46 min 30 s (release 1.2) and 43 min 36 s (release 1.1)
of wall time, with at most 3.1 GB resident.

=======  =========================================  =======  ===========  ===========
Part     Rules                                      Markers  Time, 1.2    Time, 1.1
=======  =========================================  =======  ===========  ===========
extra0   179, from NW.a (wells and front end)       0        37.5 min     38.1 min
extra1   LU.a (latch-up)                            0        5.3 min      6.0 min
extra2   LU.d                                       0        8.1 min      8.0 min
extra3   LU.d1                                      0        8.2 min      7.8 min
extra4   LU.c, LU.c1                                0        43.9 min     40.8 min
extra5   88, from M1.c (metals and vias)            0        4.6 min      4.5 min
wells    main rules, tables nwell and nbulay        0        3.6 min      3.7 min
front    main rules, front-end tables               0        3.9 min      3.8 min
back     main rules, table main                     0        4.5 min      4.5 min
=======  =========================================  =======  ===========  ===========

No marker was found, so nothing was changed in the grade's flow or in the
metal ECO's script, and release 1.1's masks above Metal4 stay as released.

3. Not run
==========

The density rules were not run, because the block carries no metal fill
and the chip adds it. The SRAM macros are black boxes to the deck, as in
every sign-off run. The base revision, which is not a release, has not
been run with the extra rules.
