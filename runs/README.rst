Runs
====

Every run that decided something, with a record of its own beside this
table. Slack is at the slow corner (hold at the fast corner where the run had
one), with ideal clocks before the clock tree. Overflow is the global route's
total in tracks. Area is the cell area, or the die for the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Commit
   * - 01
     - tile
     - placement
     - +12.7
     - 0
     - +2.6
     - 
     - 
     - 2,094 um2
     - 4566d91
   * - 02
     - top
     - global route
     - -212.6 (placed), -448.7 (routed)
     - -88.0
     - -5.5
     - 807,359
     - 
     - 310.7 x 388 um
     - 3eb8b72
   * - 03
     - top
     - global route
     - +39.1 (placed), -147.5 (routed)
     - -4.9
     - 
     - 149,184
     - 
     - 317.0 x 388 um
     - ed7ffd3
   * - 04
     - top
     - global route
     - +43.4 (placed), -40.8 (routed)
     - -0.26
     - +22.0
     - 53,178
     - 
     - 317.0 x 388 um
     - 61329f5
   * - 05
     - tile
     - sign-off
     - +8.4
     - 0
     - +3.5
     - 0
     - 0
     - 2,362 um2
     - 3be47f9
   * - 06
     - both
     - tile routed, top global route
     - tile +5.1, top +38.8 (placed), -47.6 (routed)
     - -0.25
     - +21.9 (top, placed)
     - 55,113
     - 0 (tile)
     - 317.0 x 388 um
     - 45d7725
   * - 07
     - top
     - global route
     - +72.0 (placed), -61.8 (routed)
     - -0.56
     - +22.4
     - 33,225
     - 
     - 317.0 x 388 um
     - 45c9305
   * - 08
     - tile
     - sign-off, pin grid
     - +11.2
     - 0
     - +2.6
     - 0
     - 0
     - 2,362 um2
     - e0fba69
   * - 09
     - top
     - global route, order not kept
     - +48.7 (placed), -42.9 (routed)
     - -0.14
     - +21.9
     - 43,638
     - 
     - 317.0 x 388 um
     - 8129792
   * - 10
     - top
     - global route, PM bits 3:0 tied
     - +75.4 (placed), -49.2 (routed)
     - -0.10
     - +22.4
     - 124
     - 
     - 317.0 x 388 um
     - 7ad99e7
   * - 11
     - top
     - detailed route, first clean
     - -5.7 (extracted)
     - -0.006
     - +10.4 (FF)
     - 131 (101 at tile pins)
     - 0
     - 317.0 x 388 um
     - 4f9817a
   * - 12a
     - top
     - sign-off, before the repair stage
     - -27.3 (sign-off)
     - -0.036
     - +9.9 (sign-off)
     - 131 (101 at tile pins)
     - 0 router, 594 deck (M4.S.2)
     - 317.0 x 388 um
     - 4f9817a
   * - 12b
     - top
     - sign-off, repair stage, M8 and M9 at 12.5 um
     - +36.4 (extracted)
     - 0
     - +10.1 (FF)
     - 123 (100 at tile pins)
     - 0 router, 608 deck (M4.S.2)
     - 317.0 x 388 um
     - e798a84
   * - 12
     - tile
     - sign-off again, GDS without time stamps
     - +11.2
     - 0
     - +2.6
     - 0
     - 0
     - 2,362 um2
     - 99cef58
   * - 13
     - tile
     - sign-off with 0.312 um M5 straps
     - +13.2
     - 0
     - +1.7 (FF)
     - 0
     - 0
     - 2,411 um2
     - 0a4b950
   * - 13a
     - top
     - sign-off, new grid of via stacks
     - +30.7 (extracted)
     - 0
     - +12.8 (FF)
     - 5, 11 and 81 over adjusted capacity
     - 0 router, 2,356 deck (M7.W.3)
     - 317.0 x 388 um
     - 99e34f0
   * - 13b
     - both
     - ``make signoff`` from a clean checkout
     - +17.2 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 12, 10 and 36 over adjusted capacity
     - 0
     - 317.0 x 388 um
     - 93f967c
   * - 14
     - both
     - ``make signoff`` from a clean checkout, then ``--release``
     - +17.2 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 12, 10 and 36 over adjusted capacity
     - 0
     - 317.0 x 388 um
     - f519c5c, 441ba2d
   * - 15a
     - 1g16 top
     - flat timing of the routed top
     - -4.4 (global route, repaired); flat loop -40.7
     - 
     - 
     - 99
     - 0
     - 317.0 x 388 um
     - 5d2aa38 and its working tree
   * - 15b
     - 1g16 top
     - global route
     - -14.2
     - 
     - 
     - 212
     - 
     - 317.0 x 388 um
     - 5d2aa38 and its working tree
   * - 15c
     - 1g16 top
     - global route
     - +5.0
     - 
     - 
     - 55
     - 
     - 317.0 x 388 um
     - 5d2aa38 and its working tree
   * - 15d
     - 1g16 top
     - global route
     - -78.9
     - 
     - 
     - 109
     - 
     - 317.0 x 388 um
     - 5d2aa38 and its working tree
   * - 15e
     - 1g16 top
     - routed, partial sign-off
     - -5.6 (global route); flat loop +26.0
     - 0
     - +13.4 (flow, FF)
     - 44, 35, 35
     - 0
     - 317.0 x 388 um
     - 06bc49e
   * - 15f
     - 1g16 top
     - routed, partial sign-off
     - +12.1 (global route); flat loop +50.0
     - 0
     - +8.0 (partial sign-off)
     - 70, 51, 51
     - 0
     - 317.0 x 388 um
     - 06bc49e and its working tree
   * - 15g
     - 1g16 top
     - routed, partial sign-off
     - +38.7 (partial sign-off); flat loop +44.6
     - 0
     - +3.3 (partial sign-off)
     - 84, 68, 68
     - 0
     - 317.0 x 388 um
     - ffbba28
   * - 15h
     - 1g16 both
     - routed, partial sign-off
     - +27.2 (partial sign-off); flat loop +48.5
     - 0
     - +1.2 (partial sign-off)
     - 106, 76, 76
     - 0
     - 317.0 x 388 um
     - 2686b78
   * - 15
     - both grades
     - ``make signoff`` from clean checkouts, 1g16 ``--release``
     - 1g05 +17.2, 1g16 +27.2 (sign-off)
     - 0
     - 1g05 +6.2, 1g16 +1.2 (sign-off)
     - 1g05 12, 10, 36; 1g16 106, 76, 76
     - 0
     - 317.0 x 388 um
     - 3331736, 2686b78
   * - 16
     - both grades
     - bench fix; ``make signoff`` from clean checkouts, ``--release`` on
       both tops
     - 1g05 +17.2, 1g16 +27.2 (sign-off)
     - 0
     - 1g05 +6.2, 1g16 +1.2 (sign-off)
     - 1g05 12, 10, 36; 1g16 106, 76, 76
     - 0
     - 317.0 x 388 um
     - 1285d6a
   * - 17
     - both grades
     - 1g16 power recovery; ``make signoff`` from clean checkouts,
       ``--release`` on 1g16's tile and top
     - 1g05 +17.2, 1g16 +34.3 (sign-off)
     - 0
     - 1g05 +6.2, 1g16 +8.1 (sign-off)
     - 1g05 12, 10, 36; 1g16 83, 70, 70, 72
     - 0
     - 317.0 x 388 um
     - a42a79a
   * - 18
     - top, both grades
     - channel grid, tops rebuilt, sign-off's ``ir`` and timing checks,
       1g16's layout checks
     - 1g05 +20.6, 1g16 +21.9 (sign-off)
     - 0
     - 1g05 +13.8, 1g16 +6.3 (sign-off)
     - 1g05 11, 25, 28; 1g16 93, 105, 105, 1
     - 0 (1g16, 250 of 1,248 windows)
     - 317.0 x 388 um
     - 46ee94b
   * - 18
     - grade 1g05
     - power recovery at both levels; sign-off of both levels
     - +9.5 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 14, 2, 28, 29
     - 0
     - 317.0 x 388 um
     - a5a3c38
   * - 18
     - tile and top, both grades, with spare cells
     - release 1.4: whole sign-off of both levels of both grades, SIGNOFF PASS;
       ``--release`` on all four and DRC draws 2 and 3, SIGNOFF PASS
     - 1g05 tile +3.6, top +24.2; 1g16 tile +2.5, top +15.8 (sign-off)
     - 0
     - 1g05 tile +2.1, top +12.4; 1g16 tile +2.0, top +8.6 (sign-off)
     - edges over capacity: 1g05 18, 9, 42, 42; 1g16 135, 108, 108, 108
     - 0
     - 317.0 x 388 um
     - 3e39c82
   * - 19
     - tops of both grades rebuilt (tiles as release 1.4)
     - counter handshake crossings mended; whole sign-off of both levels of
       both grades, SIGNOFF PASS
     - 1g05 tile +3.6, top +19.6; 1g16 tile +2.5, top +14.5 (sign-off)
     - 0
     - 1g05 tile +2.1, top +10.5; 1g16 tile +2.0, top +7.7 (sign-off)
     - edges over capacity: 1g05 20, 16, 40, 40; 1g16 41, 22, 22, 5
     - 0
     - 317.0 x 388 um
     - 06e34c1

Records: ``01_tile_trial.rst``, ``02_top_trial.rst``, ``03_shuffle_grid.rst``,
``04_top_route.rst``, ``05_tile_route.rst``, ``06_clean_build.rst``, ``07_top_route.rst``, ``08_tile_signoff.rst``,
``09_tile_order.rst``, ``10_pm_low_bits.rst``, ``11_top_clock_route.rst``,
``12_top_signoff.rst``, ``13_power_grid.rst``, ``14_tap_master.rst``,
``15_speed_grade.rst``, ``16_bench_fix.rst``, ``17_power_recovery.rst``,
``18_channel_grid.rst``, ``18_power_recovery_1g05.rst``, ``18_spare_cells.rst``,
``19_counter_crossings.rst``.
``signoff.csv`` holds the
figures of the last whole sign-off run of each level, which the sign-off
command compares with its next run.
