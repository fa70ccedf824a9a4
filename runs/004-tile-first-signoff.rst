.. ============================================================================
.. 004-tile-first-signoff.rst : first whole sign-off run of the tile
.. ============================================================================

==================================
Run 4: first sign-off of the tile
==================================

The tile of run 3, routed and finished by ``flow/final.tcl`` (die
68.544 x 135.0 um, from a placement before the die was rounded to the
top's track grid), was given to ``signoff run signoff/remosaic_tile.toml``
as a whole. Twenty-three checks passed and four failed.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  structure    5 of 6 items passed
   FAIL  electrical   12 of 13 items passed
   FAIL  gatesim      0 of 22 items passed
   ERROR record       0 of 1 items passed

The figures that sign-off measured are listed below.

=========================================  ===========================
figure                                     value
=========================================  ===========================
setup slack, func, SS                      +16.7 ps
hold slack, func, FF                       +0.7 ps
clock latency at SS                        333 ps
clock slew at TT                           36.6 ps (limit 60)
port register skew at SS                   33.8 ps (limit 47.2)
power, workload, TT                        19.93 mW
static drop VDD / VSS                      0.265% / 0.190% (limit 0.4%)
DRC markers outside stock rules            0
=========================================  ===========================

Causes and fixes:

* ``structure``: ``col_last`` and ``test_mode`` are tile inputs that the
  tile does not read. Both are part of the interface, and are now listed
  under ``[[allow]]`` with the reason.
* ``electrical``: ``scan_in[0]``, ``scan_out[0]`` and ``scan_out[1]`` meet
  flip-flops with no port buffer, because the chains are stitched after
  the flow buffers the ports. An ECO stage on the routed database
  (``flow/eco.tcl``) inserts the buffers.
* ``gatesim``: every run failed at 3.87 ns with "reg_ack rose with no
  request pending". The gate-level runs start the top's flip-flops at
  random values, and the bench judged ``reg_ack`` before the register
  reset had acted. The bench now arms that check after the fourth
  ``reg_clk`` edge of the first register reset, as the specification
  states.
* ``record``: ``runs/signoff.csv`` has no row yet. It is written with
  ``--record`` on the final run.

IR hot spots under the power virus (the ``workload`` run, 19.93 mW at TT,
tile fed over its 31 M6 pin straps) were the following. Both are under
the tile's share of 0.4%, so no fix was made.

=====  ==========================================================  ==========  =====
rail   worst point                                                 drop        share
=====  ==========================================================  ==========  =====
VDD    clock buffer of the reciprocal divider, (66.9, 72.1) um     1.85 mV     0.265%
VSS    clock buffer of the beat registers, (39.7, 129.6) um        1.33 mV     0.190%
=====  ==========================================================  ==========  =====
