.. ============================================================================
.. 009-tile-eco-port-buffers.rst : ECO stage for the tile's scan port buffers
.. ============================================================================

=========================================
Run 9: port buffers as an ECO on the tile
=========================================

Run 4 failed the electrical check on three ports. The scan stitcher had
connected ``scan_in[0]``, ``scan_out[0]`` and ``scan_out[1]`` straight to
flip-flops after the flow had buffered the ports.

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between:
        scan_in[0], scan_out[0], scan_out[1]

The ECO stage ``flow/eco.tcl`` (``make eco-tile``) reads ``7_final.odb``
and lists every signal port whose net reaches a cell that Liberty does not
call a buffer. Each such port gets a ``BUFx2_ASAP7_75t_L``. An input's loads
move behind the buffer, and an output keeps its driver and loads while the
port moves to the buffer's output. Fill and decap are taken out, every
other cell is locked, the new buffers are legalized next to their pins, and
the fill is put back. The changed nets get new guides by incremental global
route, and the block is routed again from the guides. The stage then writes
``8_eco`` database, DEF, netlist, SPEF, GDS and the views one corner a
session.

1 The edit on the database of run 4
===================================

The stage was run on a copy of the run 4 database. It found the three
ports and placed the buffers as follows.

.. code-block:: text

   port buffers: scan_in[0]     port_buffer_scan_in_0 at (16.956, 133.650), 8.0 um from the pin
   port buffers: scan_out[0]    port_buffer_scan_out_0 at (58.158, 133.110), 2.1 um from the pin
   port buffers: scan_out[1]    port_buffer_scan_out_1 at (58.212, 133.650), 1.4 um from the pin
   port buffers: fill cells 42871 before, 42869 after, 8 changed

The rows along the north edge are full of hold buffers, so
``scan_in[0]`` found room 8 um from its pin. The fill came back in the
same gaps everywhere but beside the three buffers.

The first attempt routed only the changed nets and kept every other wire.
The router stopped with ``DRT-1231`` on a pin of an untouched net
(``selection/lanes[4].patch_held[50]$_DFF_P_/SE``). With that net's wire
destroyed as well, the next attempt stopped in its third iteration on
another untouched pin (``window/.../kept.sample[8]$_DFF_P_/SI``). Each
attempt cost about ten minutes, and both pins lie far from the three
buffers, so the router was reworking untouched parts of the block. The stage therefore destroys
every signal wire and routes again from the kept guides. This took 28
minutes on 8 threads and ended with 0 violations.

The figures before and after are listed in the following table. Slack is
from the stage's own extraction, and the sign-off figures are from
``signoff run --only electrical,routing,placement,slack,drc,lvs,equiv``
on a configuration that differs from ``signoff/remosaic_tile.toml`` only
in the database and GDS that it names.

=========================================  ===============  ===============
figure                                     run 4            ECO of run 4
=========================================  ===============  ===============
setup slack, SS (stage)                    +13.5 ps         +12.3 ps
hold slack, SS / TT / FF (stage)           +16.4 / +7.5 /   +15.7 / +7.1 /
                                           +0.7 ps          +1.0 ps
setup slack, sign-off                      +16.7 ps         +16.1 ps
hold slack, sign-off                       +0.7 ps          +1.0 ps
hold slack, ``scan_in[0]`` at FF           +26.7 ps         +17.0 ps
logic cells                                37,667           37,670
router violations                          0                0
electrical (``port_buffers``)              fail             pass
placement, routing, drc, lvs, equiv        pass             pass
=========================================  ===============  ===============

2 The edit on the signed-off tile
=================================

The database of run 7 was placed again with its scan ports buffered by
the flow. On it the stage finds no port to buffer and writes the database
unchanged, without rerouting.

.. code-block:: text

   port buffers: 0 ports meet logic unbuffered:

``signoff/remosaic_tile.toml`` now names ``8_eco.odb`` and ``8_eco.gds``.
The requested checks pass on them.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  equiv        5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   setup_slack_ns=0.028949 hold_slack_ns=0.007491

3 Not checked
=============

Only the seven checks above were run on either database. Gate-level
simulation, power, drop, clocks and the rest were not rerun on the ECO
outputs. The shift simulation of the chains was not run on the ECO of
run 4. The equivalence check holds scan off, so it does not compare
``scan_out`` through the new buffers. The ECO of run 4 was written to a
scratch folder and is not the tile's database.

``views-tile`` and ``eco-tile`` write the same view files, so the target
that ran last decides which views the top reads. The top's back end and
GDS merge, and the tile macro in ``signoff/remosaic_top.toml``, still
name ``views-tile`` and ``7_final.gds``.
