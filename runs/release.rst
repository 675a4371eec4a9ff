Release 1.1 (not yet released)
==============================

Release 1.1 is to be the layout of runs P15 (partition) and T20 (top). Its
build and recorded runs are below; ``make signoff RELEASE=1`` on T20's
databases has not been run yet, and this section gains its record when it
has.

T20 was built with the port-strip TopMetal2 pair of release 1.0, 2 um apart,
and so breaks ``stomp_ispp:drc:rule/TM2.bR`` as release 1.0 does (Release
1.0, Known issues).

The clean-checkout run (T19, commit 2123c37)
--------------------------------------------

``make signoff`` ran in a fresh clone of commit 2123c37 with an empty build
folder, ``THREADS=8`` and ``SIGNOFF_JOBS=12``, on a 15-core machine.
Console: ``make_signoff_2123c37.txt``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - ``ispp_plane_build``
     - pass
     - 2,714
   * - ``ispp_plane_signoff``
     - pass, ``SIGNOFF PASS ispp_plane: 29 passed``
     - 1,423
   * - ``stomp_ispp_build``
     - pass
     - 3,933
   * - ``handoff``
     - pass
     - 316
   * - ``stomp_ispp_signoff``
     - FAIL (1), ``clocks`` alone: latch clock slew, port skew
     - 4,520
   * - ``scan_shift_ispp_plane``
     - pass
     - 20
   * - ``scan_shift_stomp_ispp``
     - pass
     - 311
   * - ``four_state``
     - pass
     - 3
   * - ``flat_timing``
     - pass
     - 438
   * - ``flat_timing_kit``
     - pass
     - 487
   * - ``power_taps``
     - pass
     - 4
   * - ``targets``
     - pass
     - 4

It ended ``signoff: FAIL (1 of 12 steps, 11,658 s in all)``. The top's
sign-off failed its ``clocks`` check in 9 of 55 items
(``signoff_stomp_ispp_t19.txt``); ``top_back_end.rst`` gives the cause and
the fix (commit db6784b).

The recorded run (T20, commit db6784b)
--------------------------------------

``make signoff`` ran in a fresh clone of commit db6784b, with a copy of
T19's build folder as its ``build/`` and the same thread counts. The
stamps reused the partition's stages and the top's up to the route, whose
inputs' content had not changed; the top's ECO and final stages, the
hand-off views and every check ran anew. A CI run shared the machine for
its first half hour. Both sign-off runs wrote ``runs/signoff.csv``
(``--record``). Console: ``make_signoff_db6784b.txt``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - ``ispp_plane_build``
     - pass, nothing rerun
     - 7
   * - ``ispp_plane_signoff``
     - pass, ``SIGNOFF PASS ispp_plane: 29 passed``
     - 1,918
   * - ``stomp_ispp_build``
     - pass, the ECO stage and after
     - 1,126
   * - ``handoff``
     - pass
     - 279
   * - ``stomp_ispp_signoff``
     - pass, ``SIGNOFF PASS stomp_ispp: 30 passed``
     - 4,826
   * - ``scan_shift_ispp_plane``
     - pass
     - 35
   * - ``scan_shift_stomp_ispp``
     - pass
     - 300
   * - ``four_state``
     - pass
     - 6
   * - ``flat_timing``
     - pass, setup +0.271 ns, hold +0.057 ns
     - 427
   * - ``flat_timing_kit``
     - pass, setup +0.081 ns, hold +0.020 ns
     - 478
   * - ``power_taps``
     - pass
     - 3
   * - ``targets``
     - pass, IR sum 1.051%, hold buffers 5.94% and 7.51%
     - 5

It ended ``signoff: PASS (12 steps, 7,234 s in all)``.

Changes since release 1.0, and why: the supply taps of both rails reach the
north edge on TopMetal2 (review row H1); the pump arbiter sits midway along
the strip with repeaters on the long strip nets, and the top's ECO stage
balances the clock on the extracted routes, so that setup holds with the
kit's newer Liberty too (H2); the ECO stage adds a clock buffer among the
scan segment end latches and new clock leaves for late port registers (H5);
the timing summary equals sign-off (H3); the bench stretches transfers from
another slave and cuts ``BCM_DATA`` reads with ``hresetn`` (H4). The RTL is
unchanged.

Not run yet: the release bars (``make signoff RELEASE=1``); a build of the
final flow code from an empty build folder (T19 was one, at 2123c37).

Release 1.0
===========

Release 1.0 is the layout of runs P13 (partition) and T10 (top), built by one
``make signoff`` from a clean checkout and judged under the signoff command's
release bars by ``make signoff RELEASE=1``. This page records both runs:
the time of each step, each level's verdict, the project's checks, and what
was not run.

The build and the recorded run (commit cd511e1)
-----------------------------------------------

``make signoff`` ran in a fresh clone of commit 9325a5e with an empty build
folder, ``THREADS=8`` and ``SIGNOFF_JOBS=8``, on a 15-core machine that other
runs shared. The clone was updated to cd511e1 (the top's route stage) while
the partition was being built; that commit changes no file that the
partition's stages read, and the top's build started after it. Both sign-off
runs wrote ``runs/signoff.csv`` (``--record``). Console:
``make_signoff_cd511e1.txt``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - ``ispp_plane_build`` (P13)
     - pass
     - 2,418
   * - ``ispp_plane_signoff``
     - pass, ``SIGNOFF PASS ispp_plane: 28 passed``
     - 1,523
   * - ``stomp_ispp_build`` (T10)
     - pass
     - 2,402
   * - ``handoff``
     - pass, 31 views
     - 307
   * - ``stomp_ispp_signoff``
     - pass, ``SIGNOFF PASS stomp_ispp: 29 passed``
     - 5,454
   * - ``scan_shift_ispp_plane``
     - pass, 277 to 278 cycles
     - 20
   * - ``scan_shift_stomp_ispp``
     - pass, 1,232 to 1,237 cycles
     - 404
   * - ``four_state``
     - pass
     - 3
   * - ``flat_timing``
     - FAIL, setup -0.117 ns at slow (kit ``libs.ref`` Liberty)
     - 422
   * - ``targets``
     - pass
     - 6

It ended ``signoff: FAIL (1 of 10 steps, 10,702 s in all)``. The partition's
sign-off ran beside the top's build, and the hand-off views, the four-state
simulation and the partition's scan shift beside the top's sign-off. ``lock``
was not applicable in that clone. The flat check's miss came from its
Liberty revision, not from the hierarchy (``top_back_end.rst``, T10): the
check now reads the Liberty that the signoff command reads, and on the same
databases it passed at setup +0.101 ns and hold +0.073 ns (commit 84bfe99,
a run of the check alone). ``signoff/pending`` was then emptied.

The release run (commit 6f2a857)
--------------------------------

``make signoff RELEASE=1`` ran in a fresh clone of commit 6f2a857, where the
signoff command's ``lock`` comparison can run, with the build folder of the
run above as its ``build/`` and the same thread counts. Every stage found its
inputs' content unchanged and did not rerun, so the release judges the
databases of P13 and T10. Each sign-off run applied the release bars
(``--release``), which compare the figures with ``runs/signoff.csv`` and
fail on any open item; ``signoff/pending`` was empty.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - ``ispp_plane_build``
     - pass, nothing rerun
     - 3
   * - ``ispp_plane_signoff``
     - pass, ``SIGNOFF PASS ispp_plane: 30 passed`` (lock and record compared)
     - 750
   * - ``stomp_ispp_build``
     - pass, nothing rerun
     - 2
   * - ``handoff``
     - pass, nothing rerun
     - 4
   * - ``stomp_ispp_signoff``
     - pass, ``SIGNOFF PASS stomp_ispp: 31 passed`` (lock, levels and record compared)
     - 5,642
   * - ``scan_shift_ispp_plane``
     - pass, 277 to 278 cycles
     - 31
   * - ``scan_shift_stomp_ispp``
     - pass, 1,232 to 1,237 cycles
     - 436
   * - ``four_state``
     - pass
     - 5
   * - ``flat_timing``
     - pass, setup +0.101 ns at slow, hold +0.073 ns at fast, every mode
     - 412
   * - ``targets``
     - pass, IR sum 0.882%, hold buffers 5.94% and 6.90%
     - 7

It ended ``signoff: PASS (10 steps, 6,838 s in all)``. The figures of both
release runs equal the record (``record`` passed at both levels). Excerpts:
``signoff_ispp_plane_release.txt`` and ``signoff_stomp_ispp_release.txt``.
The timing summary of every mode (``timing_summary.rst``) is generated from
these runs and this flat check.

What was not run or not judged
------------------------------

- The partition's release left out the kit's extra DRC rules, as the
  signoff command does for a release of over 10,000 cells; the recorded run
  at cd511e1 ran them on the same GDS and passed. The top's release ran them
  (its own cells are under 10,000) and passed.
- Density was not checked at either level (the signoff command's note).
- The SRAM macros are black boxes to DRC and LVS (the kit's own layouts).
- Flat timing is the project's own check; the signoff command does not
  judge it. With the kit's ``libs.ref`` Liberty the same databases read top
  setup -0.072 ns and flat -0.117 ns at slow, which the README lists as open.
- The release did not rebuild the layout; the build of the recorded run,
  from a clean checkout, is the one it judges.

Known issues
------------

- ``stomp_ispp:drc:rule/TM2.bR``: the top's two 6 um TopMetal2 supply straps
  along the port strip (``VSS`` at y = 4.78 to 10.78 um, ``VDD`` at 12.78 to
  18.78 um) run the die's width 2 um apart, where the kit's rule TM2.bR asks
  for 5 um beside TopMetal2 wider than 5 um over a run of more than 50 um,
  with one marker at (3613.20, 11.78). This follows from the grid script
  that built T10 (the pair's line in ``flow/stomp_ispp/pdn.tcl`` did not
  change from the top's first flow to commit a37be6d); the marker was found
  on T22's GDS, and T10's GDS was not measured again. The signoff command's
  DRC passed the release. Layout run T23 lays the pair 5 um apart; no release holds it
  (README, Closed and open).
