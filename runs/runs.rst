.. ============================================================================
.. runs.rst : table of flow runs and their records
.. ============================================================================

====
Runs
====

1 Table of runs
===============

Every run that decided something is listed in the following table. Slack
is at SS (0.63 V, 100 C) for setup and at SS and FF for hold, in ps, with
the flow's own estimate of parasitics. Area is the standard-cell area
without taps and fill. A dash means that the stage had not produced the
figure.

.. list-table::
   :header-rows: 1
   :widths: 5 10 14 9 9 14 8 6 10 15

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS SS / FF
     - overflow
     - DRC
     - area um2
     - record
   * - 1
     - tile
     - placement
     - +6.4
     - 0
     - ideal clock
     - \-
     - \-
     - 5,060
     - `001-tile-trial-placement.rst`
   * - 2
     - top
     - placement
     - +4.0
     - 0
     - ideal clock
     - 0
     - \-
     - 90,906 with macros
     - `002-top-trial-placement.rst`
   * - 3
     - tile
     - global route
     - +10.3
     - 0
     - +11.4 / +6.0
     - 0
     - \-
     - 5,436
     - `003-tile-first-route.rst`
   * - 3
     - tile
     - detailed route, flow estimate
     - +70.1
     - 0
     - -70.4 / -41.6
     - 0
     - 0
     - 5,436
     - `003-tile-first-route.rst`
   * - 3
     - tile
     - final, extracted
     - +13.5
     - 0
     - +16.4 / +0.7
     - 0
     - 0
     - 5,436
     - `003-tile-first-route.rst`
   * - 4
     - tile
     - sign-off
     - +16.7
     - 0
     - +16.4 / +0.7
     - 0
     - 0
     - 5,436
     - `004-tile-first-signoff.rst`
   * - 5
     - top
     - placement, scan restitched
     - see record
     - \-
     - ideal clock
     - \-
     - \-
     - \-
     - `005-top-scan-order.rst`
   * - 6
     - tile
     - global route, spine trial
     - +1.0
     - 0
     - +16.0 / +11.0
     - 0
     - \-
     - \-
     - `006-tile-spine-trial.rst`
   * - 7
     - tile
     - sign-off, rerouted
     - +28.9
     - 0
     - +7.5 at FF
     - 0
     - 0
     - 5,503
     - `007-tile-signoff.rst`
   * - 8
     - top
     - global route
     - -240.2
     - -822.8
     - +21.8 / +6.1
     - 0
     - \-
     - 4,288
     - `008-top-first-route.rst`
   * - 9
     - tile
     - ECO of run 4, rerouted
     - +12.3
     - 0
     - +15.7 / +1.0
     - \-
     - 0
     - 5,436
     - `009-tile-eco-port-buffers.rst`
   * - 10
     - tile
     - sign-off, second clock-net split
     - +17.9
     - 0
     - +9.7 at FF
     - 0
     - 0
     - 5,649
     - `010-tile-clock-split.rst`
   * - 11
     - top
     - global route
     - +11.2
     - 0
     - +16.7 / +6.0
     - 0
     - \-
     - 5,649
     - `011-top-first-full-pass.rst`
   * - 11
     - top
     - final, extracted
     - +3.3
     - 0
     - -5.5 / -8.8
     - \-
     - 0
     - 5,649
     - `011-top-first-full-pass.rst`
   * - 11
     - top
     - sign-off, not passed
     - +31.6
     - 0
     - -5.5 / -21.1
     - \-
     - 0
     - 5,649
     - `011-top-first-full-pass.rst`
   * - 12
     - top
     - placement, routed tile views
     - +2.1
     - 0
     - ideal clock
     - \-
     - \-
     - \-
     - `012-top-routed-tile-views.rst`
   * - 12
     - top
     - global route, 20 ps hold margin
     - +4.9
     - 0
     - +25.8 / +15.6
     - 0
     - \-
     - 5,960
     - `012-top-routed-tile-views.rst`
   * - 13
     - top
     - final, 5.5 to 1 outline
     - +1.0
     - 0
     - +16.0 / -5.5
     - 0
     - 0
     - 6,204
     - `013-top-wide-outline.rst`
   * - 14
     - tile
     - final, from an empty build folder
     - +7.4
     - 0
     - +30.8 / +9.7
     - 0
     - 0
     - 5,649
     - `014-clean-signoff.rst`
   * - 14
     - top
     - final, from an empty build folder
     - -28.0
     - -269.3
     - +21.8 / +4.1
     - 0
     - 0
     - 6,205
     - `014-clean-signoff.rst`
   * - 14
     - top
     - ECO swaps (ECO session)
     - +7.5
     - 0
     - \- / +10.1
     - \-
     - \-
     - 6,205
     - `014-clean-signoff.rst`
   * - 15
     - top
     - ECO route step (full route from the guides)
     - -27.5
     - -197.9
     - +21.7 / +3.6
     - \-
     - 0
     - 6,205
     - `015-top-eco-two-steps.rst`
   * - 15
     - top
     - ECO swap step, the database in sign-off
     - +7.9
     - 0
     - +21.7 / +6.5
     - \-
     - 0
     - 6,205
     - `015-top-eco-two-steps.rst`
   * - 15
     - top
     - second ECO (tile input slew), failed and taken back
     - +6.3
     - 0
     - \- / +6.7
     - \-
     - 0
     - \-
     - `015-top-eco-two-steps.rst`
   * - 16
     - tile
     - final, from an empty build folder
     - +7.4
     - 0
     - +30.8 / +9.7
     - \-
     - 0
     - 5,649
     - `016-clean-build-tile-pin-slew.rst`
   * - 16
     - top
     - global route, tile pins limited
     - -2.6
     - -5.9
     - +42.8 / +18.5
     - 0
     - \-
     - 6,384
     - `016-clean-build-tile-pin-slew.rst`
   * - 16
     - top
     - final
     - -4.2
     - -17.1
     - +20.5 / -5.7
     - \-
     - 0
     - 6,384
     - `016-clean-build-tile-pin-slew.rst`
   * - 16
     - top
     - ECO, the database in sign-off
     - +5.8
     - 0
     - +57.6 / +18.9
     - \-
     - 0
     - 6,603
     - `016-clean-build-tile-pin-slew.rst`
   * - 17
     - tile
     - final, from an empty build folder
     - +7.4
     - 0
     - +30.8 / +9.7
     - \-
     - 0
     - 5,649
     - `017-clean-build-view-slew-budget.rst`
   * - 17
     - top
     - global route, views at 150 ps
     - +10.1
     - 0
     - +44.1 / +10.4
     - 0
     - \-
     - 5,969
     - `017-clean-build-view-slew-budget.rst`
   * - 17
     - top
     - final
     - -16.4
     - -32.7
     - +22.1 / -0.1
     - \-
     - 0
     - 5,969
     - `017-clean-build-view-slew-budget.rst`
   * - 17
     - top
     - ECO, stopped at hold -2.2 ps
     - +5.6
     - 0
     - +20.2 / -2.2
     - \-
     - 0
     - 5,969
     - `017-clean-build-view-slew-budget.rst`
   * - 17
     - top
     - ECO route, second pass (commit c483a60)
     - -17.5
     - -43.4
     - +22.1 / -3.3
     - \-
     - 0
     - 5,969
     - `017-clean-build-view-slew-budget.rst`
   * - 17
     - top
     - ECO, the database in sign-off
     - +5.9
     - 0
     - +22.1 / +5.1
     - \-
     - 0
     - 5,969
     - `017-clean-build-view-slew-budget.rst`
   * - 18
     - tile
     - final, from an empty build folder, equal to run 17's
     - +7.4
     - 0
     - +30.8 / +9.7
     - \-
     - 0
     - 5,649
     - `018-clean-rebuild-at-release.rst`
   * - 18
     - top
     - final, equal to run 17's
     - -16.4
     - -32.7
     - +22.1 / -0.1
     - \-
     - 0
     - 5,969
     - `018-clean-rebuild-at-release.rst`
   * - 18
     - top
     - ECO, equal to run 17's
     - +5.9
     - 0
     - +22.1 / +5.1
     - \-
     - 0
     - 5,969
     - `018-clean-rebuild-at-release.rst`
   * - 19
     - tile
     - final, sign-off with capture
     - +7.4
     - 0
     - +30.8 / +9.7
     - \-
     - 0
     - 5,649
     - `019-capture-mode-standalone-sdc.rst`
   * - 19
     - top
     - final
     - -16.4
     - -32.7
     - +22.1 / -0.1
     - \-
     - 0
     - 5,969
     - `019-capture-mode-standalone-sdc.rst`
   * - 19
     - top
     - first ECO, stopped with a net unrouted
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `019-capture-mode-standalone-sdc.rst`
   * - 19
     - top
     - second ECO, stopped on 53 slew pins
     - +5.7
     - 0
     - +22.2 / +5.5
     - \-
     - 0
     - 5,970
     - `019-capture-mode-standalone-sdc.rst`
   * - 20
     - top
     - ECO, killed for memory in its route
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `020-top-capture-signoff.rst`
   * - 20
     - top
     - ECO, stopped on a stale slack reading
     - +7.9
     - 0
     - +18.4 / +5.4
     - \-
     - 0
     - 5,970
     - `020-top-capture-signoff.rst`
   * - 20
     - top
     - ECO, sign-off with capture
     - +7.9
     - 0
     - +18.4 / +5.4
     - \-
     - 0
     - 5,970
     - `020-top-capture-signoff.rst`
   * - 21
     - top
     - placement, repeated from one database
     - +2.4
     - 0
     - ideal clock
     - \-
     - \-
     - 92,135 with macros
     - `021-top-place-repeat.rst`
   * - 22
     - tile
     - trial final, hold margin 16 ps
     - +10.6
     - 0
     - +22.8 / +3.1
     - \-
     - 0
     - 5,728
     - `022-release-1-2-first-build.rst`
   * - 22
     - tile
     - final, sign-off failed on slack and record
     - +2.1
     - 0
     - +43.1 / +20.2
     - \-
     - 0
     - 5,926
     - `022-release-1-2-first-build.rst`
   * - 22
     - tile
     - final in a third clone, sign-off failed on setup
     - -22.8
     - -57.9
     - +35.5 / +19.9
     - \-
     - 0
     - 5,926
     - `022-release-1-2-first-build.rst`
   * - 22
     - top
     - global route, setup guard missed
     - -83.4
     - -1,969.8
     - +33.3 / +20.0
     - 0
     - \-
     - 6,135
     - `022-release-1-2-first-build.rst`
   * - 22
     - top
     - detailed route; ECO stopped on unrouted nets
     - -34.2
     - -578.0
     - +9.4 / -0.6
     - \-
     - 0
     - 6,135
     - `022-release-1-2-first-build.rst`
   * - 23
     - top
     - ECO route of a moved tie load, metal only (copy of run 20)
     - +7.9
     - 0
     - \- / +5.4
     - \-
     - 0
     - 5,970
     - `023-top-incremental-eco.rst`
   * - 23
     - top
     - ECO route of a resized buffer (copy of run 20)
     - +7.9
     - \-
     - \- / +5.4
     - \-
     - 0
     - \-
     - `023-top-incremental-eco.rst`
   * - 24
     - top
     - clock tree with a fan-out limit of 4 (run 22's placement)
     - +3.6
     - 0
     - +32.9 / +18.1
     - \-
     - \-
     - 6,301
     - `024-top-clock-tree-depth.rst`
   * - 24
     - top
     - global route, setup guard missed (m_axis_tready paths)
     - -11.6
     - -85.9
     - +27.8 / +12.2
     - 0
     - \-
     - 6,576
     - `024-top-clock-tree-depth.rst`
   * - 24
     - tile
     - final at 8 threads, sign-off open on setup
     - -4.7
     - -8.0
     - +34.2 / +18.0
     - \-
     - 0
     - 5,925
     - `024-top-clock-tree-depth.rst`
   * - 24
     - top
     - detailed route with the output skid
     - +13.1
     - 0
     - +0.1 / -3.3
     - \-
     - 0
     - 6,547
     - `024-top-clock-tree-depth.rst`
   * - 24
     - tile
     - final with hold cells downsized at global route
     - +0.4
     - 0
     - +36.6 / +19.5
     - \-
     - 0
     - 5,923
     - `024-top-clock-tree-depth.rst`
   * - 24
     - top
     - ECO, stopped on 8 slew pins
     - +17.0
     - 0
     - +30.7 / +7.2
     - \-
     - 0
     - 6,552
     - `024-top-clock-tree-depth.rst`
   * - 25
     - tile
     - final, rebuilt from an empty build folder
     - +0.4
     - 0
     - +36.6 / +19.5
     - \-
     - 0
     - 5,923
     - `025-one-feed-point-a-bump.rst`
   * - 25
     - top
     - global route
     - +30.1
     - 0
     - +33.0 / +9.4
     - 0
     - \-
     - 6,543
     - `025-one-feed-point-a-bump.rst`
   * - 25
     - top
     - detailed route
     - +6.8
     - 0
     - +29.8 / +2.8
     - \-
     - 0
     - 6,543
     - `025-one-feed-point-a-bump.rst`
   * - 25
     - top
     - ECO, first form: capture chains in the scan-pin room, late registers moved alone
     - +22.3
     - 0
     - +42.2 / +12.3
     - \-
     - 0
     - 6,545
     - `025-one-feed-point-a-bump.rst`
   * - 25
     - top
     - ECO, second form: the late leaf moved
     - +25.5
     - 0
     - +36.9 / +12.3
     - \-
     - 0
     - 6,545
     - `025-one-feed-point-a-bump.rst`
   * - 26
     - top
     - RTL simulation: request dropped in a register port reset, locked bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `026-register-reset-drop.rst`

2 Records
=========

Each record is a file beside this one.
