.. ============================================================================
.. 014-clean-signoff.rst : both levels rebuilt from an empty build folder
.. ============================================================================

=====================================================
Run 14: both levels from an empty build folder
=====================================================

The machine of run 13 was replaced before its hold ECO ran, and its build
folder was lost. Run 14 is ``make signoff`` (``scripts/signoff.sh``) at
commit 09443af, at 8 threads, from an empty build folder: both levels
from synthesis to GDS, the top's ECO, sign-off of both levels and the
project's own checks. The top's synthesis ran beside the tile's back end
(``make synth-top``, 8 threads) to save its time; it is the same target
that the build would have run.

1 Tile
======

The tile was rebuilt from its RTL in about 70 minutes. Its final stage
reports setup +7.4 ps at SS and hold +9.7 ps at FF, with no router
violation. ``signoff run signoff/remosaic_tile.toml -j 4`` gave the same
verdict and figures as run 10:

.. code-block:: text

   figures: ... die_area_um2=9102.3 core_area_um2=8666.1 cell_area_um2=5649.1
     power_mw=20.205 period_ns=0.943 setup_slack_ns=0.017877
     hold_slack_ns=0.009714 timed_endpoints=21792 ...
   SIGNOFF PASS remosaic_tile: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults

The scan shift check on the routed tile (``scripts/scan_shift_sim.sh``)
passed: two chains of 2,709 flops, 257 bits compared on each, no mismatch.

2 Top, placement to final
=========================

The top's placement and clock tree gave the same figures as run 13. Its
global route did not: setup +12.2 ps at SS against +5.4 ps, and hold
+17.6 ps at FF against +8.7 ps, at the same inputs. The cause of the
difference was not found. Detailed route took 57 minutes and ended with no
violation.

=========================  ============  ============  ============
figure                     clock tree    global route  final
=========================  ============  ============  ============
setup WNS, SS              +13.0 ps      +12.2 ps      -28.0 ps
setup TNS, SS              0             0             -269.3 ps
hold WNS, SS / FF          +31.7 / +18.3 +30.3 / +17.6 +21.8 / +4.1
cell area                  \-            6,205.4 um2   6,205.4 um2
SLVT share                 \-            16.3%         16.3%
clock insertion, SS / FF   659.7 / 395.4 684.8 / 410.0 622.5 / 376.4
port register offset       22.7 ps       49.4 ps       38.6 ps
block clock offset         7.6 ps        18.1 ps       41.7 ps
pins over slew limit       \-            0             18
=========================  ============  ============  ============

The final stage stopped on the 18 pins over the slew limit (after writing
its database), so the build ended there. The worst setup path runs from
``u_schedule/column_select[2]`` through the gearbox's select wires to
``u_launch/bus_raw[79]``:

.. code-block:: text

   673.6 ^ u_schedule/column_select[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   799.0 v u_schedule/_1671_/Y (INVx4_ASAP7_75t_R)
   907.1 v u_gearbox/wire19843/Y (BUFx16f_ASAP7_75t_R)
  1022.0 v u_gearbox/wire19842/Y (BUFx16f_ASAP7_75t_R)
  1095.9 v u_gearbox/wire19841/Y (BUFx16f_ASAP7_75t_R)
  1250.7 v u_gearbox/_8273_/Y (AO221x2_ASAP7_75t_R)
  1348.1 v u_gearbox/wire17997/Y (BUFx12f_ASAP7_75t_R)
  1472.7 v u_gearbox/_8339_/Y (OR5x1_ASAP7_75t_SL)
  1479.8 v u_launch/bus_raw[79]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  -28.0   slack (VIOLATED)

Three RVT wire buffers take 297 ps on the select wire, and the 18 pins
over the limit (333 ps against 320 ps) are the A2 inputs of gearbox
cells on the same select wires. The launching register is clocked
through the delayed register branch (673.6 ps) and the capturing one
through the launch unit's data gate (547.2 ps), so the path also carries
126 ps of clock skew, which the tree chose to balance the top's registers
against the tiles'.

Two changes followed, neither of which touches a stage before the final
database:

- ``flow/top/final_stage.sh`` lets the top's final stage pass with its
  slew misses, which go to the ECO. Any other error still fails it, and
  it was seen to fail on an unrouted-net error and on a second error.
- The ECO (``flow/top/eco_hold.tcl``) first swaps the cells on failing
  setup paths and the drivers of the pins over the slew limit to a faster
  threshold (RVT to LVT to SLVT), keeping each swap only where it raises
  the endpoint's setup slack (or removes a slew miss), keeps hold through
  the cell at 5 ps or where it was and the design's worst hold at or above
  its start, while the SLVT share stays under 25%.

3 ECO on the routed top
=======================

The first sign-off read of the database after the setup swaps alone
(``signoff run``, stopped after its timing groups to free the memory for
the ECO's routing) gave:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
     fail slew/func/SS: 18 pins over; worst u_gearbox/_5230_/A2 0.3332 ns (at most 0.32)
   OPEN  slack        51 of 54 items passed
     fail hold/func/FF: -0.002847 ns (at least 0), s_axis_tvalid to
       u_input/stage_data[9]$_DFFE_PP_/D; 5 of 15174 endpoints miss
   FAIL  lvs, macros  only the stale pending rows (nothing fails under them)

Setup passed in every mode and corner. Sign-off read hold 6.9 ps lower at
FF than the ECO's own session (+4.1 ps there), so the hold swaps now aim
at 10 ps. The 18 slew pins are the loads of two AO221x1 cells that were
already at SLVT (``u_gearbox/_5227_`` and ``_5307_``, ten loads each),
which a threshold swap cannot strengthen; the ECO now gives such a driver
the next drive strength, places it again with the fill around it taken
out, and routes its nets again.

The ECO (``make eco-top``, 8 threads) then reported:

.. code-block:: text

   eco hold: before, setup -28.0 ps, hold 4.1 ps
   eco hold: 14 setup and slew swaps, setup 7.5 ps, hold 4.1 ps, 18 slew and capacitance pins, SLVT 16.3%
   eco hold: 7 threshold swaps, hold 10.1 ps, setup 7.5 ps
   eco hold: 0 cells added
   eco hold: 2 cells upsized, 0 slew and capacitance pins
   eco hold: 5 fill cells taken out for 2 new cells
   eco hold: 12 nets rerouted

The setup swaps took four gearbox cells from LVT to SLVT and ten from RVT
to LVT; the hold swaps took one line-buffer register, five wire buffers
and the input buffer ``input69`` from LVT to RVT.

Two ECO runs before this one stopped: the first crashed the timer while
reading the pins of a max path end from ``find_timing_paths`` (a vertex
index out of range), so the endpoints now come from the timer's endpoint
report and each path's cells are found back from the endpoint by pin
slack; the second, run beside the sign-off of the swap-only database, was
killed by the kernel for memory (31 GB in detailed route). A detailed
route must not run beside a sign-off of the top.

The detailed route of the ECO's 12 nets stopped 9 minutes in, at 60% of
its first pass with 392 violations and 31.2 GB:

.. code-block:: text

   [ERROR DRT-1231] Pin u_bank/g_buffer\[7\].word\[106\]$_DFF_P_/SE does not have access point

The pin belongs to a register that the ECO did not touch, on the scan
enable net, which the ECO did not reroute. The ECO then got a retry: on
DRT-1231 it reads the pin from the stage's log, destroys the wires of its
net and routes again. Its run stopped at the same pin and point of the
route with:

.. code-block:: text

   Error: eco_hold.tcl, 650 eco hold: DRT-1231 without a pin name in build/remosaic_top/logs/8_eco.log

The router's error line stands in that log after the session ended, but
was not yet written to it when the script read it, so the retry needs
another source for the pin name.

4 State at the end of the session
=================================

* Tile: rebuilt from an empty build folder, SIGNOFF PASS (section 1).
* Top: routed, final database with setup -28.0 ps at SS and 18 slew pins;
  the ECO's swaps mend setup (+7.5 ps) and hold (+10.1 ps at FF in the
  ECO's session), and the upsizing mends the slew pins, but the ECO's
  routing of the two upsized cells stopped on DRT-1231 twice (the second
  time in its retry), so there is no 8_eco database of this ECO and no
  sign-off of it.
* Not run on run 14: the top's full sign-off, flat timing, the top's scan
  shift check, the four-state reset check, the bump map comparison and
  the floorplan check of the top.

A third ECO run, with the pin read from the router's own output
(``utl::teeStringBegin``), passed that point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_bank/g_buffer\[7\].word\[106\]$_DFF_P_/SE does not have access point
   eco hold: DRT-1231 on u_bank/g_buffer\[7\].word\[106\]$_DFF_P_/SE, net net20721 destroyed and routed again
   [INFO DRT-0199]   Number of violations = 989.

The second route ended its first pass with 989 violations after 16
minutes at 32.8 GB and was still repairing them when the session ended,
so its result, the GDS, the views and the sign-off of that database are
not known.
