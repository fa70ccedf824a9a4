.. ============================================================================
.. integration.rst : integration notes for the chip team
.. ============================================================================

=================================
Remosaic engine integration notes
=================================

1 Description
=============

``remosaic_top`` is a hard block in ASAP7 that converts the RGBW raw
stream of a camera sensor into a Bayer stream at 1.06 GHz, two pixels a
cycle. It holds eight copies of the hardened tile ``remosaic_tile`` in
one row, ten 256 x 128 SRAM line buffers (``fakeram_256x128``) in the
centre, and the top's own logic. It takes one supply, VDD and VSS at
0.7 V nominal, fed from bumps over the whole outline.

The function, ports and registers are specified in *Remosaic engine
specification* (``doc/spec.rst``) and *Remosaic engine interface*
(``doc/interface.rst``). This document gives what the chip needs to place
and connect the block. Each figure names the run that made it
(``runs/runs.rst``). The figures are those of run 17, which built both
levels from an empty build folder and whose databases are the ones
signed off (section 12), unless another run is named.

2 Outline and pins
==================

The outline is 960.768 x 174.690 um (167,837 um2), 5.50 to 1, as
``flow/top/floorplan.tcl`` builds it from run 13 on. The height holds the
edge margins, the tile row and the bus channel, and the width is 5.5 times
the height on the 0.576 um grid that keeps the tile pins on the top's
tracks.

.. code-block:: text

   die height   2 x 4.32 + 133.92 + 32 = 174.56 um, rounded up to 0.27 um rows = 174.690 um
   die width    5.5 x 174.690 = 960.795 um, rounded down to 0.576 um           = 960.768 um

From west to east the block holds tiles 0 to 3, the centre section of
360.384 um and tiles 4 to 7. The centre section contains five mirrored
SRAM pairs, each two SRAMs around a 20 um channel, with 19.008 um between
pairs. Run 11 was 870.912 um wide (5.0 to 1), with 14 um pair channels
and 4.32 um between pairs.

The pin sides and layers are set by ``flow/top/pins.tcl`` and listed in
the following table. Positions along an edge are chosen by the pin
placer, at least two tracks apart, and the LEF of the hand-off holds the
final shapes. The east edge has no pins.

=====  ================================  =========  ======  ===============================================
edge   span (um)                         layers     pins    ports
=====  ================================  =========  ======  ===============================================
north  x = 479.384 to 481.384            M5, M7     1       ``clk``
north  x = 300.192 to 660.576            M5, M7     37      ``rst_n``, ``s_axis_tdata``, ``s_axis_tvalid``,
                                                            ``s_axis_tuser``, ``s_axis_tlast``,
                                                            ``s_axis_tready``
south  x = 300.192 to 660.576            M5, M7     36      ``m_axis_*``
west   y = 138.240 to 174.690            M4, M6     114     ``reg_*``, ``scan_en``, ``test_mode``,
                                                            ``bist_mode``, ``scan_in``, ``scan_out``,
                                                            ``bist_done``, ``bist_fail``
=====  ================================  =========  ======  ===============================================

The stream pins face the sensor front end (north) and the Bayer pipe
(south) over the centre section. The clock pin is at the middle of the
north edge, above the root of the clock tree. In run 11 it stood 135 um
east of the middle. The west pins lie level with the bus channel, above
the tile row.

3 Routing layers
================

The top routes signals on M2 to M7 (M1 within cells) and its clock tree on
M4 to M7. M8 and M9 carry the power grid only. The tiles route on M1 to
M6 under the top's M7 straps. The abstract is written with
``write_abstract_lef -bloat_occupied_layers`` and obstructs M1 to M9 over
the whole outline, so no metal layer is left to the chip over the block.
Above M9 the chip has only the Pad layer, which holds the bumps of
section 4.

4 Power
=======

4.1 Supply pins and grid
------------------------

The supply pins are the M9 wires of VDD and VSS, one pin a wire: the
straps, which run the full height of the block except where the other
net's bump pad cuts them, and the pads' columns and bridges. The upper
layers of the grid are listed in the following table.

=====  ============  ========  ======================  ========  =========================================
layer  direction     width     pitch of each net       share     role
=====  ============  ========  ======================  ========  =========================================
M9     north-south   1.6 um    5.4 um, nets alternate  59%       supply pins, a pad under each bump
M8     east-west     1.6 um    5.4 um, nets alternate  59%       spreads the bump current along the strip
M7     north-south   0.544 um  8.64 um                 13%       feeds the tiles' M6 pin straps
=====  ============  ========  ======================  ========  =========================================

4.2 Bump rule
-------------

The IR figures assume the bumps below, which ``scripts/bump_map.tcl``
derives from the outline and the grid and writes as feed points to
``signoff/remosaic_top.bumps.toml``. The chip's package must place its
bumps exactly so, or the pads and the map must be made again for the
chip's array and the drop analysed again.

===================  ==========================================================
item                 rule
===================  ==========================================================
array                50 um in both directions, ``floor(960.768 / 50)`` x
                     ``floor(174.690 / 50)`` = 19 x 3 bumps, centred on the outline
first bump           (30.384, 37.345) um, column 0 at the west, row 0 at the south
nets                 VDD where column + row is even, VSS elsewhere, 29 VDD and 28 VSS
landing              an M9 mesh pad of the bump's net, 7.0 or 12.4 um each way,
                     centred on the bump (specification, section 9.3)
feed point           one a bump, on the pad's column nearest the bump's centre,
                     at the bump's centre line
===================  ==========================================================

The package contacts each pad at its centre. No contact with other straps
under a bump is assumed.

5 Clocks
========

The clocks are listed in the following table. The insertion delay is the
mean clock arrival at the registers from the clock pin, which the views
of each corner write beside their Liberty file (``*.insertion``).

===========  =====  =========  =====================================  ========================================
clock        pin    period     insertion SS / TT / FF                 relation
===========  =====  =========  =====================================  ========================================
``clk``      north  943 ps     593.5 / 446.9 / 364.2 ps (run 17)      core clock of the stream, SRAMs and tiles
``reg_clk``  west   5 ns       142.8 / 102.8 / 80.4 ps (run 17)       asynchronous to ``clk``, register port
===========  =====  =========  =====================================  ========================================

The ``clk`` figures are the views' (no derate). Sign-off, with its 5%
derate on late arrivals, reads 619.0 / 462.5 / 374.6 ps; the ``reg_clk``
figures are sign-off's. Inside the block, each tile's clock pin is
reached earlier than the top's registers by the tile's own insertion
delay of 292.1 / 217.3 / 175.0 ps (run 17, the same as runs 10 to 16),
so that the registers on both sides of a tile port are clocked together.
Flat timing of run 17 puts the tiles' registers 69.5 ps (SS) and 57.9 ps
(FF) after the top's on average. Run 11's insertion, with the clock pin
135 um east of the middle, was 687.4 / 527.3 / 438.5 ps.

Setup uncertainty is 28 ps and hold uncertainty 8 ps. On-chip variation is
a 5% derate on cells and nets, and 10% on the SRAMs. In the functional
and BIST modes the two clocks meet only in the register port, through
two-flop synchronizers with held data, bounded by ``set_max_delay`` of
943 ps with no hold check.

The port budgets of the functional and BIST modes are listed in the
following table. They count from the mean clock arrival at the block's
registers, with a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on
each output. In the shift and capture modes every port has 4 ns each way.

=========================================================  ===========  ==============  ===============
ports                                                      clock        input delay     output delay
=========================================================  ===========  ==============  ===============
``s_axis_*``, ``m_axis_*``, ``rst_n``                      ``clk``      425 ps          380 ps
``scan_*``, ``test_mode``, ``bist_*``                      ``clk``      425 ps          380 ps
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``,      ``reg_clk``  2.5 ns          2.5 ns
``reg_rdata``, ``reg_ack``, ``reg_rst_n``
=========================================================  ===========  ==============  ===============

6 Resets
========

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both are active low and asynchronous. ``rst_n`` must stay low for
at least four ``clk`` cycles and at least 20 ns (four ``reg_clk``
cycles), and ``reg_rst_n`` for at least four ``reg_clk`` cycles. Each is
synchronized by two flip-flops in its own domain, acts from the third edge
of its clock after it falls and ends two edges after it rises. The effect
of each reset alone is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - stream
     - register port
   * - ``rst_n`` alone
     - From the third ``clk`` edge, the edge at which the reset acts,
       ``s_axis_tready`` and ``m_axis_tvalid`` are low. The frame in
       progress is abandoned, the output FIFO is emptied, the registers
       take their reset values and the BIST results are cleared. The
       engine then waits for a start of frame, and the first frame sends
       the reset curve to the tiles.
     - From the fourth ``reg_clk`` edge, ``reg_ack`` is low. A request
       held across the reset is performed after it ends, on the reset
       register values.
   * - ``reg_rst_n`` alone
     - Not affected. Frames go on.
     - ``reg_ack`` is low from the fourth ``reg_clk`` edge. A request
       dropped during the reset takes effect if ``reg_req`` was high at
       two or more ``reg_clk`` edges before the third edge after
       ``reg_rst_n`` falls, has no effect if it was high at none of
       them, and may take effect or not if it was high at one. The first
       request after the reset completes normally.

A transfer in the first cycle after a reset ends is handled as any other.
While ``test_mode`` is 1, the core reset follows ``rst_n`` directly, so
that the tester controls it.

7 Modes
=======

The block has four modes, set by three static pins and, in capture, by
``scan_en`` as listed in the following table.

===========  ===========  =============  =============  ==========  ===========================
mode         ``scan_en``  ``test_mode``  ``bist_mode``  ``clk``     ``reg_clk``
===========  ===========  =============  =============  ==========  ===========================
func         0            0              0              943 ps      5 ns, asynchronous
shift        1            1              0              10 ns       10 ns, in phase with ``clk``
capture      tester       1              0              10 ns       10 ns, in phase with ``clk``
bist         0            0              1              943 ps      5 ns, asynchronous
===========  ===========  =============  =============  ==========  ===========================

In the functional mode, frames are accepted once CONTROL.ENABLE is
written to 1 over the register port, and a frame starts with an input
beat that carries TUSER.

In the capture mode ``scan_en`` and ``rst_n`` are tester inputs with 4 ns
of input delay at the 10 ns tester clock, like every other port. The
switch of ``scan_en`` to every SE pin and clock-gate test enable, and
``rst_n`` through the test-mode path of the core reset, are then timed
together with the capture paths. No register has an asynchronous reset,
so the core reset is a data input of the registers that it reaches and
has setup and hold checks rather than recovery and removal.

7.1 Test procedure
------------------

The capture mode assumes the following procedure for each stuck-at
pattern.

1. Shift the pattern in with ``scan_en`` and ``test_mode`` at 1,
   ``bist_mode`` at 0 and both clocks at 100 MHz in phase (section 8.1).
   ``rst_n`` and ``reg_rst_n`` are held at 1 while shifting.
2. Lower ``scan_en`` within 4 ns after the last shift edge. It reaches
   the farthest SE pin 5.25 ns after the pin at SS (flat timing of run
   20's ECO database: about 3.5 ns along the bus channel to tile 7 and
   1.76 ns inside the tile, to a register of lane 4), so it settles in
   the same cycle with 606.5 ps to spare and no dead cycle is needed. A
   tester that drives it later than 4.6 ns after the edge needs one more
   shift cycle before the capture.
3. Pulse exactly one capture clock, ``clk`` or ``reg_clk``. The pattern
   may drive ``rst_n``, which in test mode reaches the core reset past its
   synchronizer. ``reg_rst_n`` passes its synchronizer in every mode.
4. Raise ``scan_en`` within 4 ns after the capture edge and shift the
   response out while the next pattern is shifted in.

Paths between ``reg_clk`` and ``clk`` are bounded to one tester period
with no hold check in the capture mode, because the procedure pulses one
capture clock per pattern. A pattern generator must therefore never pulse
both clocks in one capture. The chains' own paths between the two
domains, through the lockup latches, are timed in phase in the shift mode.

Inside the block ``scan_en`` reaches the tiles along the bus channel.
Each tile is signed off with ``scan_en`` arriving at least 80 ps after the
mean clock arrival at its registers, which the top's ECO keeps at every
tile pin and flat timing checks on the whole path.

8 Scan and BIST
===============

8.1 Scan chains
---------------

Every flip-flop except the first stage of each synchronizer is a scan
flip-flop. The chains are listed in the following table.

======================  ===================================================================
item                    value
======================  ===================================================================
chains                  16, ``scan_in[15:0]`` to ``scan_out[15:0]``, on the west edge
route of chain 2t + c   east through a share of the top's flip-flops, through chain c of
                        tile t, and back west through a second share
length                  3,034 or 3,035 cells (run 17)
clock domains           the ``reg_clk`` flip-flops sit in one chain between two lockup latches
clock gates             ICG cells with ``scan_en`` on the test enable
shift                   ``scan_en`` and ``test_mode`` at 1, ``bist_mode`` at 0, ``rst_n`` and
                        ``reg_rst_n`` at 1, ``clk`` and ``reg_clk`` at 100 MHz in phase
======================  ===================================================================

A pattern was shifted through all 16 chains of run 17's routed database,
with the tile's routed netlist in each tile, in 3,291 shift cycles with no
mismatch (``scripts/scan_shift_sim.sh``).

8.2 Line-buffer BIST
--------------------

The BIST runs a March C- test on all ten line buffers in parallel at core
speed. It is run as follows.

1. Hold ``scan_en`` and ``test_mode`` at 0, with ``clk`` running at
   943 ps, and raise ``bist_mode``. The pin is asynchronous and passes a
   two-flop synchronizer. A frame in progress is abandoned, and
   ``s_axis_tready`` and ``m_axis_tvalid`` are low from the fourth
   ``clk`` edge.
2. Wait for ``bist_done``. It rises 2,565 ``clk`` cycles (2.42 us) after
   ``bist_mode`` in the bench's ``bist`` run on the RTL of f8c9392.
3. Read ``bist_fail``, which is 1 if any read differed. The register port
   stays available, and BIST_MAP (0x09) has a bit for each line buffer in
   which a fault was found.
4. Lower ``bist_mode``, then assert ``rst_n``. The stream stays stopped
   until the core reset, because the buffers hold March data. The test
   runs once after each core reset while ``bist_mode`` is 1, so the pin
   must be low when the reset ends. The reset clears ``bist_done``,
   ``bist_fail`` and BIST_MAP.

9 Revision field
================

Bits 7:0 of the ID register (0x00) are the revision, 0x01 in release 1.2.
Each bit comes from a revision cell in the register file, which contains
a TIEHI and a TIELO placed side by side. The bit's net is on one of the
two output pins and the other pin is open. The cells of bit ``b`` are
named as follows in the synthesized netlist, where ``b`` runs from 0 to 7.

============================================================  ===================  ======  ===============
instance                                                      cell                 pin     drives
============================================================  ===================  ======  ===============
``u_control/u_reg_file/g_revision[b].u_revision/u_tie_high``  TIEHIx1_ASAP7_75t_R  ``H``   bit 0 in 1.2
``u_control/u_reg_file/g_revision[b].u_revision/u_tie_low``   TIELOx1_ASAP7_75t_R  ``L``   bits 7:1 in 1.2
============================================================  ===================  ======  ===============

A revision is changed in M1 and M2 alone. For every bit that changes, the
wire of the bit's net is cut from the output pin of its present tie cell
and connected to the output pin of the other cell of the pair: the TIELO
for a 0 and the TIEHI for a 1. No cell is added, removed or moved, so the
base layers stay as they are, and the cell left behind keeps an open
output. The moved net must then be routed again even though no cell
changed, and the new value is read from the ID register.

10 Timing views and hand-off files
==================================

``make handoff`` collects the files of both levels from their final
databases into ``build/handoff``, with a ``README.txt`` that lists them.
The files are listed in the following table, for ``remosaic_top`` and
likewise for ``remosaic_tile``, whose modes are ``func``, ``shift`` and
``capture``.

==============================================  ==============================================================
file                                            content
==============================================  ==============================================================
``remosaic_top.gds``                            layout, with the tiles' layout merged and the SRAM cells empty
``remosaic_top.lef``                            abstract
``remosaic_top_slow.lib``                       timing view, SS 0.63 V 100 C, estimate
``remosaic_top_typical.lib``                    timing view, TT 0.70 V 25 C, estimate
``remosaic_top_fast.lib``                       timing view, FF 0.77 V 0 C, estimate
``remosaic_top.v``                              netlist
``remosaic_top_{slow,typical,fast}.spef``       parasitics, one extraction under each corner's name
``remosaic_top_<mode>[_<corner>].sdc``          stand-alone constraints of each mode, a file a corner if needed
==============================================  ==============================================================

Each Liberty view is written by ``write_timing_model`` in its own session
with one corner loaded, from the extracted database with propagated
clocks and the functional mode's SDC. It models the arcs from the ports
to the registers and from the registers to the ports, with the clock
insertion of section 5. The following are left out.

* The port driver. The views' SDC drops ``set_driving_cell``, because the
  timing model would add the clock port's driver to every arc, so the
  chip's timing adds its own drivers.
* Input slew. ``write_timing_model`` writes scalar setup and hold checks
  at the slew that each input has in its session, and no
  ``max_transition``. The flow writes each view's setup checks at an
  input slew budget and its hold checks at 0 ps, the fast end
  (``write_view_constraints`` in ``flow/backend.tcl``), and then gives
  every input the budget as ``max_transition`` (``add_input_slew_limit``):
  320 ps for the top, the ASAP7 cells' own limit, and 150 ps for the
  tile. A session that reads a view, the chip's and sign-off's included,
  then checks each input against the slew at which its setup was
  written. The chip must drive the top's inputs within 320 ps. Views
  written before commit b505d3f held every input at 0 ps: in run 16 the
  top's sign-off read +74.1 ps behind tile 7's ``cfg_data[4]``, driven at
  181 ps, where flat timing read -10.8 ps.
* The shift and BIST modes. They are timed on the netlist and SPEF with
  their own SDC.
* SRAM corners. The SRAMs have a typical timing view only, read at every
  corner with a 10% derate, so the top's views rest on it and are
  estimates. The tile's views do not depend on it.

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same extraction.

The SDC files need only the hand-off files and the kit. The constraints
that the flow and sign-off read (``constraints/``) refer the port budgets
to the mean clock arrival at the registers through ``at_mean_arrival`` of
the sign-off installation. ``make handoff`` writes each mode of each level
again from the final database, one corner a session
(``scripts/handoff_sdc.tcl``), with that call resolved: every budget is
given with ``-clock`` and ``-reference_pin`` on the clock pin of the
register nearest the mean arrival at that corner, and a comment above it
names the register, its arrival and the mean. A timer without
``-reference_pin`` can give the budget with ``-clock`` alone and add the
stated arrival. The header names the database, mode, corner and commit.
Where the three corners take the same reference registers, one file
serves them; otherwise a mode has one file a corner. At the top the
registers are the top's own, since the tiles are read as macros; the flat
timing script (``scripts/flat_timing.tcl``) takes the same registers.

``make handoff-check`` reads each hand-off SDC in a new OpenSTA session
with only the hand-off netlist and SPEF of the level, the kit's Liberty
and, at the top, the tile's hand-off Liberty (``scripts/handoff_check.tcl``).
A ``source`` of a file outside the hand-off folder, a name that matches
nothing, a register without a clock, a port without a budget or any other
finding of ``check_setup`` fails it. It prints setup and hold WNS of each
mode and corner beside sign-off's figures for the same database.
In ``make signoff`` of run 20 it passed for all 21 files (the tile's
nine and the top's twelve), with the slack of func, bist and capture
equal to sign-off's at every corner. In shift it reads hold up to 6.4 ps
higher than sign-off at the top and 10.7 ps at the tile, because OpenSTA
passes no rising edge through a clock gate whose SE is held at 1; the
check counts those registers and prints them. It fails on release 1.0's
SDC as a missing hand-off file (run 19).

11 IR-drop budget
=================

The specification limits the static drop to 3% of each rail at 1.25
times the power-virus power, with all tiles in place. Drop scales with
current, so that is 2.4% at the virus power that sign-off simulates, and
the limit is shared between the levels because their drops add. The
shares are listed in the following table, with the virus power of each
level.

==========  ==================  ================  ================  ==========================
level       virus power         limit at virus    limit at 1.25     worst drop
                                power             times the power
==========  ==================  ================  ================  ==========================
tile        20.72 mW (run 25)   0.4%, 2.8 mV      0.5%, 3.5 mV      VSS 0.277% (run 25)
top         262.8 mW (run 25)     2.0%, 14.0 mV     2.5%, 17.5 mV     VSS 1.53% (run 25)
sum                             2.4%, 16.8 mV     3.0%, 21.0 mV     VSS 1.80%, 2.25% at 1.25
                                                                    times (run 25)
==========  ==================  ================  ================  ==========================

The top's power is that of the whole block. It counts each tile at the
20.72 mW of its own run and each SRAM at 3.5 mW, because the SRAM models
carry no power, and the top's drop is therefore an estimate. The analysis
feeds each bump at one point (section 4.2) and holds it at exactly 0.7 V
or 0 V. Drop in the package and the
bumps is outside these shares, and the chip must keep it within its own
budget. The hot spots, their causes and fixes
are recorded in *IR hot spots under the power virus*
(``doc/ir_hotspots.rst``).

12 Open items
=============

Both levels of run 17 have SIGNOFF PASS, also under ``signoff run
--release`` at commit c71e818, which is release 1.0. Release 1.1 (commit
e8dc42e) adds the capture mode and the stand-alone SDC, with run 20's
databases. Run 17 built both
levels from an empty build folder, beginning at commit a3250d8 and going
on from the top's ECO at commit c483a60. The items that were open during
the closure, and those still open, are listed in the following table with
their figures and with what the flow does about each.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - item
     - figure
     - flow now
   * - top IR drop
     - closed: VDD 1.47% and VSS 1.53% against 2.0% at 262.8 mW with one
       feed point a bump (sign-off, run 25)
     - M8 and M9 at 5.4 um, an M9 pad under each bump, wider pair
       channels, the wider die (runs 13 and 25)
   * - top LVS and macro LEF
     - closed: no short in sign-off's LVS of runs 13 to 17 (run 11 had 3
       shorts into tiles 1, 4 and 7)
     - reads the routed tile's LEF from the floorplan on
   * - top hold
     - closed: +5.1 ps at FF in sign-off and in flat timing (run 17); run
       14 missed by 2.8 ps from ``s_axis_tvalid``
     - the ECO's swaps read sign-off's port reference register at each
       corner and move the port targets by it (run 15)
   * - top setup and slew
     - closed: setup +5.9 ps at SS and no pin over the slew limit in
       sign-off (run 17); run 14's final stage had -28.0 ps and 18 pins
     - the ECO upsizes SLVT drivers, routes the whole top again from its
       guides and then swaps thresholds on the routed wires (run 15)
   * - top port skew
     - closed: 38.6 ps against 47.15 ps at FF (sign-off, run 17)
     - no clock gate is cloned at placement
   * - slew at the tile pins
     - closed: no pin over the limit in sign-off of runs 16 and 17, the
       tile pins counted (at most 115.4 ps in run 17 against the views'
       150 ps); run 15's top drove them at up to 1,503 ps unchecked
     - the tile's views are written at a 150 ps input budget and carry it
       as ``max_transition``; the top gives each constant load its own
       tie cell (commits ecf5c57 and b505d3f)
   * - flat timing
     - closed: setup +8.0 ps at SS and hold +5.1 ps at FF in every mode,
       every register of both levels clocked (run 17); run 16 missed
       setup by 10.8 ps behind tile 7's ``config_data[4]``
     - the tile's views carry the input slew budget, so the top repairs
       the tile inputs against it (commit b505d3f); flat timing refers the
       port budgets to the top's registers, as sign-off does, and holds
       ``scan_en`` constant in shift (commits b505d3f and a3250d8)
   * - top clock slew
     - closed: 53.7 ps at TT against 60 ps (sign-off, run 17); run 16 read
       65.9 ps on ten registers behind one leaf
     - the ECO moves a leaf driver over 56 ps at TT to its loads (commit
       6521921); run 17's ECO moved three
   * - sign-off record
     - closed: renewed from run 17 (5,969 um2 of cells, commit 75991f1);
       run 16's 6,603 um2 was 6.4% over run 15's record
     - the ECO adds hold cells only in front of the endpoints under 5 ps
       (commit c483a60)
   * - release 1.0
     - commit c71e818, with run 17's databases: SIGNOFF PASS under
       ``--release`` at both levels (tile 28 checks, top 30)
     - closed: run 18, one ``make signoff`` from an empty build folder
       with the release's flow files, gave the same databases and passed
       every step (``runs/018-clean-rebuild-at-release.rst``)
   * - top abstract
     - closed: every M9 strap is a pin shape in run 17's LEF, 177 of VDD
       and 178 of VSS; run 11's named 16 and 12
     - ``write_abstract_lef`` as before; when the change came between
       runs 11 and 17 was not traced
   * - tile window
     - not placed as the plan's spine (DR-12). The tile routes with no
       overflow, and the spine trial of run 6 was worse.
     - accepted
   * - interior stripe rate
     - 1.972 output pixels a cycle, below 1.981, because 12 of 1,536
       columns are computed and not sent
     - accepted
   * - capture mode, top
     - closed: hold +18.4 ps at SS and +5.4 ps at FF in sign-off (run
       20), the functional paths; the final database of run 19 missed by
       60.7 ps at FF (``scan_en`` into the register file's write data)
       and gave tile 0's ``scan_en`` pin 45.5 ps before its registers
     - the ECO puts chains of hold cells, each ending in a BUFx4f, in
       front of the missing endpoints (four chains, 12 cells in run 20)
   * - capture mode, tile
     - closed: hold +13.4 ps at SS and +9.7 ps at FF (sign-off, runs 19
       and 20)
     - ``scan_en`` budget of 80 ps after the registers' mean, kept by
       the top's ECO
   * - release 1.1
     - commit e8dc42e, with run 20's databases: SIGNOFF PASS under ``--release`` at both levels (tile 28 checks, top 30)
     - the rebuild from an empty build folder at one commit is not
       complete (run 20, section 6)
