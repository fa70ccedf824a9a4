.. ============================================================================
.. 026-register-reset-drop.rst : request dropped in a register port reset
.. ============================================================================

=================================================================
Run 26: a request dropped during ``reg_rst_n``, read at the ports
=================================================================

The reset tables of the specification (6.3) and the integration notes (6)
said that a request dropped during ``reg_rst_n`` takes effect if the
register port took ``reg_req`` at a ``reg_clk`` edge before the third
edge after the fall. At the ports that can only mean that ``reg_req`` was
high at such an edge, and one sequence contradicts it. A write to CURVE3
raised in the edge that first sees ``reg_ack`` low after a read, with
``reg_rst_n`` falling before the next edge and ``reg_req`` dropped just
after that edge, is high at one edge before the third edge and never
takes effect. The RTL is kept, and both tables now give the rule at the
ports.

1 Cause
=======

``reg_bridge`` launches a request only while its synchronized copy of
the core's acknowledge is low. After ``reg_ack`` falls, the previous
access's acknowledge stays in that two-flop synchronizer for two more
``reg_clk`` edges, so the first edge of a request raised at once does not
launch it. The following table traces the sequence above, with edge d the
one at which the host sees ``reg_ack`` of the read.

========  ============  ===================  ==========================================
edge      ``reg_req``   acknowledge, synced  action
========  ============  ===================  ==========================================
d         high (read)   1                    host lowers ``reg_req``
d+1       low           1                    ``reg_ack`` falls after this edge
d+2       low           1                    host sees ``reg_ack`` low, raises the write
d+3       high          1                    no launch, host lowers ``reg_req``
d+4       low           0                    nothing to launch
d+5       low           0                    third edge after the fall, the reset acts
========  ============  ===================  ==========================================

``reg_rst_n`` falls between d+2 and d+3. A request launched at any edge
before the reset acts stays high for at least one ``reg_clk`` cycle, about
five ``clk`` cycles, so the core captures it and ``reg_file`` performs it
even when it is withdrawn. A request that is high at two edges before the
third edge is therefore launched at one of them, one that is high at none
is never launched, and one that is high at one is launched only if the
synchronizer has already cleared. The new sentence in both tables states
exactly that.

2 Simulation
============

A scratch testbench around ``remosaic_control`` (RTL, with the clock gate
and tie cell models of ``tests/xcheck/cell_models.v``, Icarus Verilog)
ran the sequence with the write raised 0 to 3 edges after d+2, held for 1
to 4 edges, ``reg_rst_n`` falling 0 to 3 edges after d+2 and low for 20
or 45 ns, at five phases of ``reg_clk`` against ``clk``. CURVE3 was read
after each reset. Of the 640 runs, 490 dropped the request during the
reset, as listed in the following table. The scratch testbench is not
kept in the repository.

=================================================  ======  ============  =============
edges with ``reg_req`` high before the third edge  runs    took effect   had no effect
=================================================  ======  ============  =============
0                                                  85      0             85
1                                                  145     135           10
2 or more                                          260     260           0
=================================================  ======  ============  =============

The ten runs with no effect at one edge are the sequence of the trace at
every phase and both reset lengths.

3 Locked testbench
==================

``tb/remosaic_tb.sv`` now checks ``s_axis_tready`` and ``m_axis_tvalid``
low from the third ``clk`` edge after ``rst_n`` falls, and
``tb/axis_sink.sv`` no longer cites the fourth edge in a comment. Both are
the locked copies. ``signoff run signoff/remosaic_top.toml --only
lock,bench`` on the RTL gave the following lines.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 251 s
   figures: bench_pixels_per_kilocycle=1987 bench_steady_from_ns=5362.4 bench_steady_to_ns=12652 bench_cycles=17666

The verification document's row for the core reset check now says the
third edge. No layout, gate-level simulation, mutant or coverage run was
made for this change.
