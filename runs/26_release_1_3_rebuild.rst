.. ===========================================================================
.. 26_release_1_3_rebuild.rst
.. Release 1.3's routed layout rebuilt as the ECO's start
.. ===========================================================================

======================================================
Run 26: Release 1.3 Rebuilt as the Counter ECO's Start
======================================================

1. What was run
===============

The counter revision is an ECO on release 1.3's routed layout, so its start
must be make's rebuild of release 1.3 from committed files, and that rebuild
must equal the released layout. Commit a032ca3, the last commit before the
counter revision, was cloned into an empty folder with a build folder of its
own and an empty home folder, and ``make REVISION=lowpower eco`` rebuilt
release 1.3 from its RTL through synthesis, layout, the two sign-off
extractions, the timing ECO and the power recovery to the routed DEF and
GDS of ``build/flow_lowpower/8_power``.

``scripts/layout_checksum.py --write`` then recorded the two files in
``runs/26_release_1_3_layout.sha256``, the GDS with the dates of its library
and structure records set to zero. The ECO's first make rule
(``$(FLOW_DIR)/start.ok``) checks every rebuild of the start against these
checksums and stops on a difference, as the metal revision does with
release 1.0's (run 10).

2. Results
==========

The rebuild took 11 min 28 s of wall time on the 15-core machine with other
runs beside it. The checksums are given in the table below. The DEF equals
run 24's, whose layout gave SIGNOFF PASS and passed ``--release``, and the
rebuild in the working tree gave the same two sums.

===========  ====================================================================
File         SHA-256
===========  ====================================================================
DEF          788dcab0521d6b62a1b569c60d4017559423c2016facbb28cb3c5b45b9c2e9be
GDS          d15b7151e585b048fbac3fb44fdec557241342efbc010c6d11c9d66814801362
===========  ====================================================================

::

  layout_checksum: build/flow_lowpower/8_power/6_final.def equals the recorded layout
  layout_checksum: build/flow_lowpower/8_power/6_final.gds equals the recorded layout

The check is seen to fail on a bad input by ``make REVISION=counter
counter-start-bad``: a copy of the start DEF with one cell moved by 1 nm
stops it.

3. Not run
==========

No sign-off ran on the rebuild itself. Its DEF is byte for byte the one that
run 24 signed off.
