.. ============================================================================
.. 005-top-scan-order.rst : top scan chains reordered for functional timing
.. ============================================================================

==============================================
Run 5: scan order of the top for func timing
==============================================

The top's scan chains were restitched and the top placed again from its
power grid (``make -o pdn-top globalplace-top place-top``), then checked
with ``make check-top``, a timing session of the scan paths on
``4_2_place.odb`` in the ``func`` mode and the scan shift simulation.

1 Cause
=======

In the ``func`` mode every port, the scan ports included, carries 425 ps of
input delay and 380 ps of output delay against ``clk``, so the scan paths
are timed like any other. The first stitching ran each chain from its
``scan_in`` port through a slice of top flops into chain ``c`` of tile
``t``, whose ``scan_out`` pin drove the top port straight. For tiles 4 to 7
that wire runs 600 to 850 um back to the west edge. The first slice of one
chain also began with a ``reg_clk`` flop, so its port path fell under the
crossing bound. The top's clock-tree stage of the earlier placement read as
follows.

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: u_control/u_reg_bridge/request_wdata[10]$_DFF_P_
          -253.2   slack (VIOLATED)
   Startpoint: u_tile[7].u_tile (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[14] (output port clocked by clk)
         -1878.9   slack (VIOLATED)

The placement stage had not shown the second path. The tile abstract
(``remosaic_tile_SS.lib``, written from the placed tile) gives its ``clk``
pin a ``max_clock_tree_path`` of 6,702 ps, and with ideal clocks OpenSTA
subtracts it from every tile output arc, so each path from a tile output
starts at about -6,540 ps at the top's placement. The figures from tile
outputs below were therefore read with a copy of the abstract, outside the
repository, in which that value is zero.

2 Fix
=====

Every top chain now runs east from its ``scan_in`` port over the whole
strip of top flops and back west to its ``scan_out`` port, so the first
and last flops of each chain are among the westmost clk flops. The tile's
chain is spliced in between the two clk flops where it adds the least
stitch wire. For tiles 4 to 7 that is at the east end of the top flops, and
for tiles 0 to 3 it is where the eastward leg passes the tile. The western
chains also cross the centre, because the eastern chains alone cannot hold
its 4,600 flops within 3,200 flops a chain.

Each leg takes one band of the flops' rank in y among their neighbours
within 50 um along the strip, so it keeps its place across the strip and
meets every part of it. The 77 ``reg_clk`` flops sit in the eastward leg of
chain 14, after its first clk flop and between two lockup latches. The
``scan_in`` port buffers, which global placement had put against the tile
pins that the RTL drives, move to each chain's first flop. The stitcher
stops if a chain starts or ends on a flop that is not on ``clk``, and it was
seen to stop on copies that put the ``reg_clk`` flops at either end of a
chain. The tile's stitching gives the same netlist, DEF and chain list as
before on the same global placement.

``check_floorplan.tcl`` now follows each top chain through its tile to the
``scan_out`` port. It failed on a copy of the database with the two chains
of tile 0 swapped at the tile.

3 Results
=========

The stitching and the func-mode scan paths at placement, with ideal clocks
and placement parasitics, are compared in the following table. Slack is at
SS in ps. The earlier stitch wire excludes the wires from the tile pins to
the ports.

======================================  ===========  ===========
item                                    before       after
======================================  ===========  ===========
chain length (flops)                    3023-3024    3023-3024
lockup latches                          1            2
longest hop (um)                        about 850    337
stitch wire per chain (um)              375-1,128    1,495-2,393
worst ``scan_out`` path                 -1497.6      +393.4
worst ``scan_in`` path                  +4.0         +413.5
worst path into a tile ``scan_in``      +370.0       +553.1
worst path from a tile ``scan_out``     -1497.6      +476.3
worst path into an SI or latch D pin    +4.0         +382.9
design WNS, shipped abstract            +4.0         +3.6
======================================  ===========  ===========

No top flop lies east of x = 545 um, so the longest hops run from the east
end of the top flops to the pins of tiles 6 and 7 (up to 288 um in and
337 um out). The flop that feeds a tile's ``scan_in`` is within 100 um of
the pin for tiles 0, 1 and 3, and 109 to 288 um from it for the others
(tile 2 up to 146 um, tile 4 up to 119 um, tiles 5 to 7 farther east than
any flop). The gap between the register port flops and the bus channel at
x = 225 um gives hops of 200 to 250 um on most legs. ``make check-top``
passes, with 5,031 of 5,031 scan flops on the chains. The scan shift
simulation of the placed top with the placed tile netlists passes.

.. code-block:: text

   scan_shift: chain 14  length  3024  inverted 0  compared   257  mismatches 0
   scan_shift: PASS 16 chains, 3280 shift cycles

4 Not checked
=============

The clock tree was not built in this run, so the port budgets against the
mean clock arrival, hold and the lockup latch paths with real clock
latency are still to be read at the top's clock-tree stage. Every
functional path from a tile output is hidden at the top's placement by the
abstract's clock-tree value, and ``repair_timing`` at placement cannot see
it.
