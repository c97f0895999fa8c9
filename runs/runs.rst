.. ===========================================================================
.. runs.rst
.. Table of layout and sign-off runs
.. ===========================================================================

=================
SUNDRESS-TPD Runs
=================

1. Runs
=======

Every run that decided something is listed in the table below, with its
record. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty. Area is the standard-cell area, without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `01 <01_trial_placement.rst>`_
     - b00d840
     - global route
     - +0.800
     - 0
     - -0.686
     - 887
     - not run
     - 623,332
   * - `02 <02_first_signoff.rst>`_
     - dd2acf1
     - full sign-off
     - +0.722
     - 0
     - -0.039
     - 0 after detailed route
     - 0
     - 661,302
   * - `03 <03_frozen_outline.rst>`_
     - bddcb70
     - full sign-off
     - -0.024
     - -0.028
     - -0.096
     - 1,925
     - 0
     - 669,440
   * - `04 <03_frozen_outline.rst>`_
     - 6dc1132
     - full sign-off
     - +0.052
     - 0
     - -0.056
     - 1,888
     - 0
     - 658,141
   * - `05 <05_signoff_pass.rst>`_
     - 38847bd
     - sign-off pass
     - +0.291
     - 0
     - +0.040
     - 2,128
     - 0
     - 656,568
   * - `06 <06_global_route.rst>`_
     - 8dd26f8
     - global route (trials)
     - n/a
     - n/a
     - n/a
     - 2,124 to 369
     - not run
     - n/a
   * - `07 <07_final_revision.rst>`_
     - e5657f3
     - sign-off pass (final revision)
     - +0.105
     - 0
     - +0.035
     - 999
     - 0
     - 738,363
   * - `08 <08_base_revision.rst>`_
     - e5657f3
     - sign-off pass (base)
     - +0.141
     - 0
     - +0.038
     - 850
     - 0
     - 667,233
   * - `09 <09_clean_checkout.rst>`_
     - 5fb0b8e
     - sign-off pass, both revisions from a clean checkout
     - +0.105 / +0.141
     - 0
     - +0.035 / +0.038
     - 999 / 850
     - 0
     - 738,363 / 667,233
   * - `10 <10_metal_revision.rst>`_
     - 17957fc
     - sign-off pass, metal revision on release 1.0's spare cells
     - +0.106
     - 0
     - +0.035
     - 999 (release 1.0's)
     - 0
     - 738,363
   * - `11 <11_clean_checkout_metal.rst>`_
     - 610a192
     - sign-off pass, release 1.1 from a clean checkout; the other two again
     - +0.106
     - 0
     - +0.035
     - 999 (release 1.0's)
     - 0
     - 738,363
   * - `12 <12_fast_trial.rst>`_
     - f497f97
     - speed grade trial, release 1.1's RTL at 8.00 ns, routed
     - +0.035
     - 0
     - -0.070
     - 780
     - not run
     - 718,067
   * - `13 <13_fast_closure.rst>`_
     - e99238f
     - speed grade, RTL changes and flow fits, ECO layout checks
     - +0.124
     - 0
     - +0.079
     - 1,449
     - 0
     - 755,008
   * - `14 <14_fast_signoff.rst>`_
     - 15f50a8
     - sign-off pass and release, speed grade at 8.00 ns
     - +0.124
     - 0
     - +0.079
     - 1,449
     - 0
     - 755,008
   * - `15 <15_clean_checkout_fast.rst>`_
     - 15f50a8
     - sign-off pass, release 1.2 and the three released revisions from
       clean checkouts
     - +0.124
     - 0
     - +0.079
     - 1,449
     - 0
     - 755,008
   * - `16 <16_extra_drc.rst>`_
     - 328c1de
     - extra DRC rules on releases 1.2 and 1.1, no other check
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (extra and main rules)
     - n/a
   * - `17 <17_siso_proof.rst>`_
     - 3d70e50
     - property check of the speed grade's SISO change against release
       1.1, proved by induction; no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `18 <18_reset_sweeps.rst>`_
     - c1dfeac
     - function sign-off of the four levels with the testbench's new reset
       sweeps and least-lag check; no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `19 <19_mutant_proofs.rst>`_
     - 59a8279
     - property checks of surviving mutants 15 and 93; 91 not proved; no
       layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `20 <20_tapeout_signoff.rst>`_
     - 5c03618
     - full sign-off of the four levels again from clean checkouts, with
       the new testbench; grade, metal, final, base
     - +0.124, +0.106, +0.105, +0.141
     - 0
     - +0.079, +0.035, +0.035, +0.038
     - 1,449, 999, 999, 850
     - 0
     - 755,008 (grade)
   * - `21 <21_power_split.rst>`_
     - e84a418
     - release 1.1 rebuilt and signed off, power split by class, unit and
       clock gate, register activity and macro energy counted
     - +0.106
     - 0
     - +0.035
     - 999
     - 0
     - 738,363
   * - `22 <22_lowpower_trials.rst>`_
     - bc46f40 to ebf7852
     - low-power trials through the ECO and the power recovery, judged by
       power, slack and clocks; best a9
     - +0.420 (a9)
     - 0
     - +0.053 (a9)
     - 842 (a9)
     - not run
     - 735,347 (a9)
   * - `23 <23_lowpower_proofs.rst>`_
     - b396686
     - low-power units against release 1.1, proofs and failing copies; no
       layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `24 <24_lowpower_signoff.rst>`_
     - 9e1adda (layout ebf7852)
     - full sign-off of the low-power revision with --record, own scripts,
       --release
     - +0.420
     - 0
     - +0.053
     - 842
     - 0
     - 735,347
   * - `25 <25_clean_checkouts.rst>`_
     - 9e1adda, 231bb83
     - full sign-off of the five levels from clean checkouts; low-power,
       grade, metal, final, base
     - +0.420, +0.124, +0.106, +0.105, +0.141
     - 0
     - +0.053, +0.079, +0.035, +0.035, +0.038
     - 842, 1,449, 999, 999, 850
     - 0
     - 735,347 (low-power)
   * - `26 <26_release_1_3_rebuild.rst>`_
     - a032ca3
     - release 1.3 rebuilt from a clean checkout as the counter ECO's
       start, checksums recorded
     - +0.420 (run 24)
     - 0
     - +0.053 (run 24)
     - 842
     - 0
     - 735,347
   * - `27 <27_counter_eco.rst>`_
     - 022fd6d
     - counter ECO on release 1.3's routed layout: patch, two repair
       rounds, routing pass 1, repair on sign-off's parasitics, pass 2
     - +0.290
     - 0
     - +0.053
     - 842 (release 1.3's)
     - 0
     - 744,619
   * - `28 <28_counter_verification.rst>`_
     - 022fd6d
     - counter revision's function sign-off, unit testbench, proof against
       release 1.3, mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `29 <29_counter_signoff.rst>`_
     - 022fd6d
     - full sign-off of the counter revision with --record, own scripts,
       --release
     - +0.290
     - 0
     - +0.053
     - 842 (release 1.3's)
     - 0
     - 744,619
   * - `30 <30_extra_drc.rst>`_
     - a032ca3, 022fd6d
     - extra DRC rules on the GDS of releases 1.3 and 1.4
     - not run
     - not run
     - not run
     - not run
     - 0
     - not run
   * - `31 <31_clean_checkouts.rst>`_
     - 022fd6d
     - full sign-off of the six levels from clean checkouts, and CI alone
       on the machine
     - +0.290, +0.420, +0.124, +0.106, +0.105, +0.141
     - 0
     - +0.053, +0.053, +0.079, +0.035, +0.035, +0.038
     - 842, 842, 1,449, 999, 999, 850
     - 0
     - 744,619 (counter)
   * - `32 <32_square_candidates.rst>`_
     - b8c7aaa
     - global route of the square derivative's pinwheel and columns
       candidates, and four more pinwheel floorplans
     - +0.678, -0.230
     - 0, -0.338
     - -0.002, -0.011
     - 82, 321
     - not run
     - not run
   * - `33 <33_square_signoff.rst>`_
     - 7de5556
     - full sign-off of the square derivative with --record, own scripts,
       --release, hand-off
     - +0.514
     - 0
     - +0.067
     - 114
     - 0
     - 732,321
   * - `34 <34_clean_checkouts.rst>`_
     - 331c2b6, b97b496, 7681c19
     - full sign-off of the seven levels from clean checkouts (twice), and
       CI alone on the machine
     - +0.514, +0.290, +0.420, +0.124, +0.106, +0.105, +0.141
     - 0
     - +0.067, +0.053, +0.053, +0.079, +0.035, +0.035, +0.038
     - 114, 842, 842, 1,449, 999, 999, 850
     - 0
     - 732,321 (square)
   * - `35 <35_compact_floorplans.rst>`_
     - 1d96b17, f768ea1, 9502749
     - global route of the compact derivative's back-to-back and facing
       frame RAMs in four trials each
     - +0.195, +0.322
     - 0, 0
     - not read
     - 316, 1,392
     - not run
     - not read
   * - `36 <36_compact_first_signoff.rst>`_
     - f768ea1
     - full sign-off of the compact derivative, ports found half outside
       the die
     - +0.062
     - 0
     - +0.055
     - 316
     - 0
     - 745,533
   * - `37 <37_compact_no_frame_advance.rst>`_
     - 74bdcd1, 1de7c58
     - full sign-off with --record, own scripts, hand-off, frame RAMs
       without a clock advance
     - +0.161
     - 0
     - +0.020
     - 316
     - 0
     - 755,892
   * - `38 <38_compact_signoff.rst>`_
     - 01382f3
     - full sign-off of release 3.0 with --record, own scripts, --release,
       hand-off, extra DRC rules
     - +0.249
     - 0
     - +0.020
     - 292
     - 0
     - 741,895
   * - `39 <39_clean_checkouts.rst>`_
     - 01382f3, 1de7c58, 564cec2
     - full sign-off of the eight levels from clean checkouts, and CI alone
       on the machine
     - +0.249, +0.290, +0.514, +0.420, +0.124, +0.106, +0.105, +0.141
     - 0
     - +0.020, +0.053, +0.067, +0.053, +0.079, +0.035, +0.035, +0.038
     - 292, 842, 114, 842, 1,449, 999, 999, 850
     - 0
     - 741,895 (compact)
