Release 1.1 ECO, a smaller change and its sign-off
==================================================

The ECO layout of :doc:`eco_1_1_signoff_3` met every limit but missed two size goals of the change: 2,119 cells added (goal 2,000) and 4,160 nets rerouted (goal 2,600).
This record is the third attempt at those goals, after the two routing trials with other wires held (:doc:`eco_1_1_edit`): a smaller change.
Both layouts below were built by ``make eco-layout`` with 12 threads in a clone of the repository whose build folder had been empty at commit 1be7ca5 and held release 1.0 from that clone's own ``make signoff`` (:doc:`eco_1_1_signoff_3`, A clean clone); no release-1.0 stage was built again.

What changed
------------

- Tie cells (commit 53b3bfa, ``eco/functional_eco.tcl``). The 128 new clk_core status flops have no reset, and the functional stage gave each reset pin a tie cell of its own, as the flow does. Once the flops stand beside their clock leaves, the flops of one leaf (at most 8, the fanout limit) now share one tie cell: 42 tie cells serve the 128 pins.
- Buffering by length in the repair round (commit 53b3bfa, ``ECO_MAX_WIRE_LENGTH`` in ``eco/release_1_1.mk``): 600 um instead of 400. At 400 um the round had put 297 buffers on 228 nets, and the resizer warns that lengths under 1,932 um slow the wire (``RSZ-0065``). Probes of ``repair_design`` alone, on the functional stage of :doc:`eco_1_1_signoff_3` with 4 threads each, gave:

  .. list-table::
     :header-rows: 1

     * - Maximum wire length
       - Long wires found
       - Buffers
     * - 400 um (as before)
       - 228
       - 297
     * - 600 um
       - 93
       - 108
     * - 800 um
       - 51
       - 81
     * - 1,200 and 1,900 um
       - none over the length
       - 73 (slew and capacitance alone)

  600 um keeps part of the margin against routes that come out longer than their estimate.
- Slew in the timing round (commit aba453a, ``eco/timing_eco.tcl``): a gate of the change whose output slew at the slow corner on the extraction passes 2.2 ns (0.3 ns below the limit of 2.507 ns) gets a ``buf_4`` after it, as a gate with a slow stage on a setup path already did. It was added because the first layout below failed the electrical check.

The estimate before the runs, written into ``signoff/lamoille_bc_1_1.toml`` at commit 53b3bfa: about 1,850 cells added (1,692 from the functional stage's placement probe, about 130 from the repair round and 30 from the timing round), 416 removed, and about 3,700 nets rerouted.

Stages
------

Functional stage (commit 53b3bfa, 03:22 to 03:49)::

   ECO functional: cells added 1692, removed 288, nets rerouted 2178, new gates 912, new registers 256

It made 69 new clock leaves (41 clk_core, 28 aclk) and 4 new clk_core parents, put 42 tie cells on the 128 tied pins, moved 1,047 of its 1,283 new cells to a bin under 80%, and buffered the wide nets of the change (``Inserted 281 buffers in 51 nets``).
Detailed routing went 10,232, 3,616, 3,624, 262, 18 and 0 violations; 61 antenna diodes on 59 nets, then 2,047, 158, 150 and 0; 2 diodes on 1 net, then 118 and 0; no antenna violation after.

Repair round (commit 53b3bfa, about 04:07), with the sign-off extraction of the functional stage::

   ECO repair before slow setup  -2.056 ns  hold   0.229 ns  max cap 186  max slew 35  max fanout 0
   ECO repair after  slow setup  -0.489 ns  hold   0.236 ns  max cap 92  max slew 0  max fanout 0
   ECO repair after  fast setup   2.854 ns  hold   0.004 ns  max cap 13  max slew 0  max fanout 0
   ECO repair: cells added 128, resized 12, nets rerouted 270

``repair_design`` found 94 long wires and put 108 buffers on 99 nets; hold repair added 18 buffers (``RSZ-0032``).
The "after" figures time the new nets on placement estimates, and the capacitance counts are mostly released pins, which the round holds.
Routing went 4,484, 437, 327 and 0 violations; 9 diodes, then 271, 8, 3 and 0.

Timing round, first run (commit 53b3bfa, to 04:23): on the repair's extraction, setup -0.621 ns before, -0.340 ns after 21 sizing steps; 37 buffers after gates with a slow stage; cells added 37, nets rerouted 109, no released cell moved.

Timing round, second run (commit aba453a, 04:49 to 05:08), the only stage redone::

   ECO timing before slow setup  -0.621 ns  hold   0.230 ns
   ECO timing: 58 paths below 0.15 ns, 212 cells on them may change
   ECO timing: 7 gates of the change over 2.2 ns of output slew
   ECO timing sized  slow setup  -0.340 ns  hold   0.230 ns
   ECO timing: 44 buffers
   ECO timing: cells added 44, resized 18, nets rerouted 123
   ECO timing: released cells moved: 0

The seven gates are ``o21ai_1`` cells of the status word's load muxes (``eco11__60523_`` at 2.787 ns, ``eco11__60507_`` 2.602 ns, ``eco11__60527_`` 2.518 ns, and four between 2.23 and 2.48 ns).
Routing went 697, 195, 176, 1 and 0 violations; 2 diodes on 1 net, then 64, 4, 1 and 0.

Sign-off
--------

First layout (timing round of commit 53b3bfa), ``signoff run signoff/lamoille_bc_1_1.toml --record -j 14`` at commit e03ec4a, whose changes touch no stage's input::

   SIGNOFF FAIL lamoille_bc_1_1 (not signed off): 28 passed; failed: electrical, goals; not applicable: lock, rebuilt, faults, record
   fail slew/func_a/slow_1p08V_125C: 6 pins over; worst u_status.held_status[129]$_DFFE_PP_/D 2.789 ns (at most 2.507), eco11__60523_/Y 2.787 ns (at most 2.507)
   fail nets_rerouted: 3791 (at most 2600)

Three nets of the load muxes came out over the slew limit (2.79, 2.59 and 2.52 ns): the cost of the shorter buffering by length.
The goals gave 1,857 cells added, and the row ``lamoille_bc_1_1:goals:cells_added`` of ``signoff/pending`` failed, since nothing failed under it any more.
Setup was +0.029 ns in func_a and hold +0.045 ns.
Its figures were not committed.

Second layout (timing round of commit aba453a), ``signoff run signoff/lamoille_bc_1_1.toml --record -j 14`` at commit aba453a, 05:08 to 05:25::

   SIGNOFF FAIL lamoille_bc_1_1 (not signed off): 29 passed; failed: goals; not applicable: lock, rebuilt, faults, record
   fail pending/cells_added: nothing fails under the pending row lamoille_bc_1_1:goals:cells_added: remove the row
   fail nets_rerouted: 3805 (at most 2600)

Passed: design, size, placement, antenna, grid, bench, structure, macros, parasitics, electrical, crossings, slack, corners, equiv, coverage, frozen, gatesim, exceptions, clocks, constrained, sdc, routing, power, rtl, ir, mutants, lvs, drc, levels.
Lock had nothing to compare in the clone, which has no locked set beside it.
The run wrote its 16 main figures to the clone's ``runs/signoff.csv``, which commit 21f4825 brings into the repository, with the cells_added row taken out of ``signoff/pending`` and the nets_rerouted row given its new figure.

Timing at sign-off, slow corner for setup and fast for hold::

   setup/func_a/slow_1p08V_125C 0.030032 ns, u_config.settings_core[1]$_DFF_PN0_/Q to u_tracker.symbols[7]$_DFFE_PN0P_/D
   setup/func_b/slow_1p08V_125C 0.17275 ns, s_axil_araddr[2] to u_regs.s_axil_rdata[13]$_SDFFCE_PN0P_/D
   setup/shift/slow_1p08V_125C  3.4419 ns, u_status.held_status[151]$_DFFE_PP_/Q to u_status.status_aclk[151]$_DFFE_PN0P_/D
   hold/func_a/fast_1p32V_m40C  0.045287 ns, u_template.bank[398]$_DFF_P_/Q to u_tracker.integrator[27]$_DFFE_PN0P_/SCD

The worst func_a path is a released clk_core path, as in :doc:`eco_1_1_signoff_3` (+0.081 ns there, +0.149 ns in release 1.0); why the released paths lose slack in the ECO (rerouted neighbours, or clock arrivals moved by the new leaves) was not measured.
Power 307.7 mW, cell area 850,598 um2, wire 3,661,898 um, 46,245 placed cells in the top.

Size of the change
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - :doc:`eco_1_1_signoff_3`
     - Estimate before these runs
     - Second layout
   * - Cells added
     - at most 2,000
     - 2,119
     - about 1,850
     - 1,864 (pass): functional stage 1,692, repair round 128, timing round 44
   * - Cells removed
     - at most 500
     - 416
     - 416
     - 416 (pass)
   * - Cells moved
     - 0
     - 0
     - 0
     - 0 (pass)
   * - Nets rerouted
     - at most 2,600
     - 4,160
     - about 3,700
     - 3,805 (fail, open in ``signoff/pending``)

The frozen check also gives 15 cells resized (released cells that the repair and timing rounds sized in place), for which no goal was set.
The three stages changed the pins of 2,178, 270 and 123 nets, 2,571 in all with some counted twice, so the change's own nets nearly fill the goal of 2,600; the rest of the 3,805 are neighbours whose wires the router moved.
This was the third attempt at the goal; it stays open, with its figure and cause, and release 1.1 goes ahead with it (:doc:`release_1_1`).
