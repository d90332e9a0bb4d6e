Release 1.1 ECO, second sign-off of the ECO layout
==================================================

The ECO layout is run 8 of :doc:`eco_1_1_edit` (the functional patch of commit 34ff84c, 912 gates) with the repair round of commit 7126ec8, which buffers the new nets by length (400 um) and repairs slew and capacitance with a 20% margin, both built by one ``make eco-layout``.
``signoff run signoff/lamoille_bc_1_1.toml -j 12`` judged it at commit c1bb1e3 (the except list of ``[frozen]`` written again from run 8's list of changes gave the same 801 names).

Repair round
------------

::

   ECO repair before slow setup  -2.014 ns  hold   0.231 ns  max cap 189  max slew 42  max fanout 0
   ECO repair before fast setup   2.688 ns  hold   0.046 ns  max cap 41  max slew 0  max fanout 0
   ECO repair after  slow setup  -0.577 ns  hold   0.236 ns  max cap 93  max slew 0  max fanout 0
   ECO repair after  fast setup   2.839 ns  hold   0.004 ns  max cap 12  max slew 0  max fanout 0
   ECO repair: cells added 316, resized 4, nets rerouted 570

The "before" lines are timed with the extraction of run 8 and the "after" lines with placement estimates.
Its routing went 6,024, 612, 566 and 0 violations; 7 antenna diodes, then 191, 13, 8 and 0, and no antenna violation after.

Verdict
-------

::

   SIGNOFF FAIL lamoille_bc_1_1 (not signed off): 29 passed; failed: slack, goals, record; not applicable: rebuilt, faults

Passed: lock, design, size, placement, antenna, structure, bench, grid, parasitics, electrical, macros, corners, crossings, equiv, coverage (99.04% of lines, 95.15% of branches), frozen, exceptions, clocks, constrained, sdc, gatesim, routing, power (307.7 mW), rtl, ir, mutants, drc, lvs, levels.
Hold passes at every corner (worst +0.046 ns at the fast corner), and shift-mode setup passes.
The drc run's notes say that the kit's extra rules were not run (a design of over 10,000 cells), that density was not checked, and that the partition was a black box (it passed in its own run).
The record check fails because this run was not made with ``--record``.

The slack check fails on input-port paths through the new read mux::

   fail setup/func_a/slow_1p08V_125C: -0.28263 ns (at least 0), s_axil_araddr[3] to u_regs.s_axil_rdata[8]$_SDFFCE_PN0P_/D; 7 of 13888 endpoints miss, by 0.733 ns in all
   fail setup/func_b/slow_1p08V_125C: -0.28263 ns (at least 0), s_axil_araddr[3] to u_regs.s_axil_rdata[8]$_SDFFCE_PN0P_/D; 3 of 13888 endpoints miss, by 0.5896 ns in all

The path leaves the address buffer through two ``sg13g2_buf_1`` placed by the repair (``place19563``, ``place19562``), a released ``sg13g2_a22oi_1`` (``_58076_``, 0.051 pF, 0.617 ns) and six gates of the new read mux, two of them behind ``sg13g2_buf_8`` wire buffers (``wire22606``, ``wire22603``); ``eco11__69600_`` (``sg13g2_nor4_2``) alone takes 0.836 ns into 0.073 pF.
The data arrives at 14.820 ns against 14.538 ns required.
Equivalence with the patched synthesis and with the patched RTL now passes, and so do the electrical limits (no slew or capacitance miss).

Size of the change
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate before the runs
     - Goal
     - First ECO layout (:doc:`eco_1_1_signoff_1`)
     - This layout
   * - Cells added
     - about 1,700
     - at most 2,000
     - 1,805
     - 2,094 (fail: the repair's 316 buffers by length)
   * - Cells removed
     - about 420
     - at most 500
     - 416
     - 416 (pass)
   * - Cells moved
     - 0
     - 0
     - 0
     - 0 (pass)
   * - Nets rerouted
     - about 2,100
     - at most 2,600
     - 3,766
     - 4,077 (fail)

The cell area is 854,495 um2 (847,970 um2 on the first ECO layout).

Own checks on this layout
-------------------------

Run with ``make eco-check-gatesim`` and ``make eco-check-sta`` on the layout and this run's extraction:

- utilization: PASS, top region 56.3% at the floorplan and 72.6% final, partition 51.3% and 59.7%;
- clock insertion: PASS, 3.708 ns in func_a and 3.621 ns in func_b (limit 4.6 ns);
- four-state reset: PASS, 11 control output bits known in every clk_a cycle from the release;
- mode switch at gate level: PASS, 4 switches, shortest clk_core phase 3.636 ns;
- the bad-input runs of the gate-level checks: each broken netlist caught (3 of 3);
- clock skew: PASS, 0.665 ns (limit 0.7 ns; release 0.674 ns);
- port-register arrivals: PASS, -0.193 ns in the top and -0.185 ns in the partition (window 0.3 ns);
- scan shift through every chain: PASS, 20 chains of 616 to 2,062 flops, 27,536 in all, 2,688 cycles;
- flat timing through both levels: func_a at the slow corner gives setup WNS -0.283 ns and TNS -0.73 ns on the same path (``s_axil_araddr[3]`` to ``u_regs.s_axil_rdata[8]``), as sign-off does, so it fails; its other modes and corners were still running when this record was written.

On the functional stage's layout of run 8 (``make eco-check-edit-clocks``) skew was 0.646 ns, insertion 3.683 ns and port-register arrivals -0.194 ns (top) and -0.185 ns (partition), all passing.

Next
----

The last 0.283 ns of setup on the read mux is for an ECO round on this routed database, as a scripted stage (sizing the read mux's gates and the two ``sg13g2_buf_1`` on the address, with the extraction of this layout), which has not been written.
The goals on cells added and nets rerouted are missed; the goals stay as stated before the runs.

Picture
-------

``runs/lamoille_bc_1_1_routed.png`` (``make eco-pictures``) now shows this layout.
