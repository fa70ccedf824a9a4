.. ============================================================================
.. 011-top-first-full-pass.rst : the top routed to GDS and signed off
.. ============================================================================

=============================================
Run 11: the top from synthesis to GDS
=============================================

The top RTL of commit f8c9392 (stripe overlap, committed curve bank) was
synthesized and taken through every stage to GDS on the tile of run 10.
Three faults of the flow showed on the way, and each was fixed before the
stage was run again.

Global placement diverged (GPL-0305). The routability mode estimated 38%
of the bins as overflowed, because it counts the tracks over the tiles and
SRAMs as full, and it inflated the cells by 108% before the step length
turned to NaN. The global route of run 8 had used 8.3% of the tracks with
no overflow. The top now has its own global placement script without the
routability mode, and placed setup came out at +4.1 ps.

Global route then ended with 35 slew violations, all on one scan enable
net of the register file. A clone of the capture clock gate stood 164 um
west of the net's repeater. With placement parasitics the clone's enable
pin read 227 ps, which the repair accepts, and with global-route
parasitics 425 ps against 320. A second electrical repair after the
timing rounds did not see them either, and its 464 long-wire buffers cost
99 ps of setup, so it was dropped. The stage now moves the loads that lie
farther than half the wire limit from their driver behind a buffer half
way, grouped by side, with the router in incremental mode. This took three
buffers and left no violation. The tile has no violation there, so this
step does nothing in the tile, and the tile's stages were not run again
for it.

.. code-block:: text

   stage                  6_1_grt
   setup wns SS           11.2 ps
   hold wns SS            16.7 ps
   hold wns FF            6.0 ps
   overflow               0
   logic cells            30225
   cell area              5649.2 um2
   utilization            61.9 %
   slvt cells             18.5 %
   slew and cap pins      0
   clock insertion        SS 811.3 FF 502.3
   port register offset   26.2 ps over 120 registers
   block clock offset     -50.4 ps

Detailed route took 43 minutes at 8 threads and ended with no violation.
Extraction cost hold, which the final stage reads as -8.8 ps at FF:

.. code-block:: text

   stage                  7_final
   setup wns SS           3.3 ps
   hold wns SS            -5.5 ps
   hold wns TT            -3.6 ps
   hold wns FF            -8.8 ps
   drc                    0
   taps                   7056
   clock insertion        SS 715.5 TT 544.8 FF 450.4
   port register offset   43.3 ps over 120 registers
   block clock offset     56.6 ps
   clock slew TT          52.5 ps

The final stage stopped once on PSM-0021, because the platform gives M8
and M9 no resistance. It now sets them to the extraction rules' values
before the drop analysis.

Sign-off
--------

The reruns named below used ``--only structure,equiv,rtl,crossings,slack``
on the same database, with the configuration and shift constraints of
commit 14e969a.

``signoff run signoff/remosaic_top.toml`` on the final database and GDS
of this run gave the following misses. Every other check passed (bench,
coverage, mutants, gatesim, size, power, routing, electrical, corners,
parasitics, grid, placement, sdc, constrained, exceptions, levels, and
drc on the 317 of 1,584 windows that it drew). The run took 54 minutes
at six threads, most of it in drc. Power under the workload at TT is
254.1 mW, of which 227.0 mW are the tiles and SRAMs and 27.1 mW the top's
own cells.

.. list-table::
   :header-rows: 1
   :widths: 12 53 35

   * - check
     - miss
     - state after this run
   * - slack
     - hold, func and bist: -21.1 ps at FF on 33 endpoints, from ``scan_in[3]`` and between top flops (scan SI pins)
     - hold ECO written (``make eco-top``), did not finish, see below
   * - slack
     - hold, shift: -631 ps at SS on the register port's crossing D pins, which both scan clocks time
     - shift SDC lifts hold on those 75 D pins only, rerun: shift then misses by the same -21.1 ps as func
   * - clocks
     - port skew 47.6 ps against 47.15 ps, 9 of 121 port registers (``access_wdata`` behind the capture gate's clone)
     - open
   * - ir
     - VDD 2.51% (17.6 mV) at ``u_gearbox/wire17069``, (379.4, 41.3) um, against 2.0%. VSS passed.
     - open
   * - lvs
     - 3 shorts of top wires into tiles 1, 4 and 7
     - cause found, fix in the flow, not run
   * - macros
     - the tile LEF of the layout differs from the routed tile's
     - same cause as lvs
   * - structure
     - 12 unread ``s_axis_tdata`` bits and 12 constant ``m_axis_tdata`` bits (the stream's padding bits)
     - listed under ``[[allow]]``, rerun: passes
   * - equiv, rtl
     - 16 tile ``scan_in`` pins differ from the synthesized netlist
     - held at 0 under ``[[inserted]]``, rerun: both pass
   * - crossings
     - 66 register port crossings without an entry
     - three entries, rerun: passes

The LVS shorts and the LEF difference have one cause. The top is placed
and routed with the tile abstract written at the tile's placement
(``build/remosaic_tile/abstract``), whose obstructions leave a band along
the tile's edges open, while the routed tile has wires there. The top's
router ran net18753 0.8 um into tile 4 on M2 and M3, for example. The top
must read the routed tile's LEF from its floorplan on, which also gives
placement the routed tile's timing.

Flat timing
-----------

``make flat-timing`` (``scripts/flat_timing.tcl``, both final netlists,
each tile's SPEF by path) read the same misses as sign-off in the func
and bist modes: setup +5.9 ps at SS, hold -5.5 ps at SS and -8.8 ps at FF,
all between the top's own flops. Clock arrival at the registers:

======  =======================  =======================  ===========
corner  top, min / mean / max    tiles, min / mean / max  tiles later
======  =======================  =======================  ===========
SS      674.5 / 763.1 / 888.1    735.2 / 801.6 / 880.4    38.4 ps
FF      423.6 / 479.3 / 555.0    460.5 / 504.4 / 556.6    25.1 ps
======  =======================  =======================  ===========

The tile's registers stand within 40 ps of the top's, against the 200 to
300 ps of a tree balanced at the tile pins (DR-13). The shift-mode runs
first failed in the script itself, on clock pins that the mode leaves
unclocked (an arrival of -inf), and were run again with those skipped and
with the new shift constraints: setup +1,316.8 ps and hold +18.0 ps at
SS, hold +3.1 ps at FF. In that mode only 684 of the top's 5,148
registers and 2,896 of the tiles' 43,344 had a clock arrival, because
OpenSTA passes no edge through a clock gate whose test enable is held at
1. Flat timing in the shift mode therefore leaves most registers
untimed, and sign-off's own shift timing is the check that covers them.

Own checks
----------

``scripts/scan_shift_sim.sh remosaic_top`` on the final database (with
the tile's final database) shifted a pattern through all 16 chains, of 3,034 and 3,035 cells
each, with no mismatch in 3,291 shift cycles.

Hold ECO
--------

``make eco-top`` (``flow/top/eco_hold.tcl``) reads the final database with
its extracted parasitics, takes the fill out, adds hold buffers with
``repair_timing -hold`` and places only the new cells, puts the fill back
and reroutes the touched nets. It was started twice. The first start
spent 20 minutes in a five-path hold report, which was cut to one path.
The second passed the repair and the placement, then spent over 35
minutes re-creating the fill one instance at a time (the database's name
lookup, seen with a debugger) and was stopped, so it has written no
database. The next run therefore keeps 20 ps of hold margin at global
route in place of 6 ps, since extraction cost 14.8 ps from global route
to the final stage here. An ECO on a later database should take out only
the fill that the new buffers need.

``scripts/xcheck_sim.sh`` (four-state Icarus simulation of the RTL of
f8c9392) passed: 384 of 384 output beats after one frame and no unknown
control output after reset. On a scratch copy of the RTL whose
``bist_done`` register keeps its value in reset, it failed with 6,385
unknown control output samples, as it should. The tile's two routed
chains also shifted clean (2,709 cells each, 2,965 cycles) on the final
database of run 10.
