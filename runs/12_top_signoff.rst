Top to GDS and the first whole sign-off runs
=============================================

Run 11 took the top through a clean detailed route. This run added scan
stitching's last constraints, a repair stage on the extracted routes, a
denser M8 and M9 grid, and made two whole ``signoff run`` passes on the top
after one on the tile. The figures come from ``make top THREADS=8`` at
commit e798a84 (run 12b), with the tile of commit 99cef58, whose GDS is
byte for byte the one that the tile's sign-off passed.

Tile
----

``signoff run signoff/acs_tile.toml`` gave SIGNOFF PASS with the figures of
run 08 (setup +11.2 ps, hold +2.6 ps, IR drop 0.35%, no DRC error), on a GDS
that is now written without time stamps, so that the top's level check sees
the same file.

Top, first pass (run 12a, before the repair stage)
--------------------------------------------------

The whole run on the layout of run 11 failed five checks::

    FAIL  electrical   slew/func/SS: 9 pins over; worst u_tile_4/pm_even_in[11] 0.3838 ns (at most 0.3199)
    FAIL  slack        setup/func/SS: -0.027344 ns, u_tile_2/pm_lo_out[413] to u_tile_1/pm_even_in[413]
    FAIL  equiv        macros: 64 of 23974 macro inputs differ from the synthesised netlist: u_tile_9/scan_in[0] ...
    FAIL  rtl          macros: 64 of 23974 macro inputs differ from the RTL: u_tile_9/scan_in[0] ...
    FAIL  ir           drop/VDD: 8.7057 % (at most 2.25); drop/VSS: 10.212 % (at most 2.25)
    FAIL  lvs          wells: 2480 n-wells reach no tap (fill every row): 220.878,360.42 um ...

* Slew and setup. The long hops between tiles came out of detailed routing
  slower than on the global routes, and sign-off's extraction read the loop
  about 22 ps worse than the flow's. A new stage (``6_eco``) extracts the
  routed top, repairs slew and setup with 25% and 25 ps in hand, using no
  buffer or inverter weaker than x4, and routes the touched nets again. A
  first version that allowed BUFx2 left a two-row hop at -48.2 ps.
* The tiles' scan inputs. The chains drive them, and the RTL ties them low.
  The tiles read them only in shift, so the equivalence checks now hold
  them low along with ``scan_en``.
* IR drop. Most of the drop lay along M9 (0.4 ohm a square) and M8, which
  may be no wider than 2 um, with one pair of straps every 25 um. They now
  stand every 12.5 um.
* Wells. All 2,480 flagged n-wells lie inside the tiles. The tile's own
  sign-off passes the same check on the same GDS, so the top's check does
  not see the taps inside a hardened block. This is listed as a tool item.

Top, second pass (run 12b)
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12a
     - Run 12b
   * - Setup, slow corner, flow's extraction
     - -5.7 ps
     - +36.4 ps
   * - Hold, fast corner, flow's extraction
     - +10.4 ps
     - +10.1 ps
   * - Path metric loop, flat, slow corner
     - -5.8 ps
     - +36.3 ps
   * - Router violations (route, repair route)
     - 0
     - 0, 0
   * - Sign-off electrical and slack
     - 9 slew misses, -27.3 ps
     - pass, pass

The flat timing of the loop (``make flat-timing``) reads +36.3 ps at the
slow corner and +45.9 ps of hold at the fast one. Hold inside each tile copy
reads +9.3 ps flat at the fast corner, as for the tile alone. Seven
``lab_data`` outputs read -1.1 ps of hold flat, where the constraints' mean
clock arrival takes in the tiles' registers, which clock about 40 ps after
the top's; the top's own timing and sign-off pass them.

Whole sign-off of run 12b
-------------------------

``signoff run signoff/motueka_tsd.toml --record`` passed 26 checks, timing
(+24.2 ps setup and +9.7 ps hold, worst over every corner and mode) and
electrical among them, and failed three::

    FAIL  ir    drop/VDD: 6.571 % (at most 2.25), 46 mV at u_tile_0 (87.576, 50.008)
                drop/VSS: 6.0897 % (at most 2.25), 42.6 mV at u_tile_0 (87.384, 50.022)
    FAIL  drc   rule/M4.S.2: 608 of 'Min. horizontal spacing between M4 : 40nm' at (137.64, 198.06) ...
    FAIL  lvs   wells: 2480 n-wells reach no tap (fill every row): 220.878,360.42 um ...

* IR drop fell from 8.7% and 10.2% with the denser M8 and M9. The top's own
  cells now see at most 2.7%; the rest lies between the top's M6 straps and
  the tiles' M5 straps, which meet only where a strap pair crosses a tile
  every 10.8 um.
* Each DRC marker lies between an SRAM's own signal pin and its own M4
  supply rail, which start 24 nm apart in the kit's SRAM abstract (the
  pins at x 0 to 0.024 um, the rails from 0.048 um). The kit has no SRAM
  layout, so the GDS holds the abstract as drawn metal. The top's wiring is
  in none of the markers.
* The n-well item is the one of run 12a, a fault of the command at a level
  with hardened blocks.

Each stands in ``signoff/pending`` with its figure. The verdict lines are in
``runs/excerpts/12_motueka_tsd_signoff.txt``, and the figures in
``runs/signoff.csv``. Power on the workload is 380.4 mW at TT with the 16
tiles and the SRAMs' estimates.

Experiment 12c, not kept
------------------------

To test the cause of the drop in the tiles, the top's M6 straps were laid
every 5.4 um in place of 10.8 um, on a build of its own
(``signoff run --only ir``). The drop fell to 4.88% on VDD and 4.85% on VSS,
still over 2.25%, while the denser M6 left the shuffle fewer tracks: global
route ended with 280 overfull edges besides the pin ones, and slow-corner
setup fell to -24.9 ps on the flow's extraction. The layout of run 12b stays.
The next grid needs more than M6 alone: the top's own cells already see
2.7%.

