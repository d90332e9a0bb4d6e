Release 1.1 ECO, first sign-off of the ECO layout
=================================================

The ECO layout is run 7 of :doc:`eco_1_1_edit` (functional stage at commit 0c76cb8) with the repair round of commit f073972 (:doc:`eco_1_1_repair`, second attempt), written by ``make eco-layout`` as ``release_1_1/6_final.odb``.
``signoff run signoff/lamoille_bc_1_1.toml -j 12`` judged it at commit f073972 (the except list of ``[frozen]`` written again from run 7's list of changes gave the same 801 names).

Verdict
-------

::

   SIGNOFF FAIL lamoille_bc_1_1 (not signed off): 26 passed; failed: equiv, rtl, slack, electrical, goals, record; not applicable: rebuilt, faults

Passed: lock, design, size, placement, antenna, grid, bench, structure, parasitics, macros, corners, crossings, coverage (99.04% of lines, 95.15% of branches), frozen, exceptions, clocks, constrained, sdc, gatesim, power, routing, ir, mutants, drc, lvs, levels.
The drc run's notes say that the kit's extra rules were not run (a design of over 10,000 cells), that density was not checked, and that the partition was a black box (it passed in its own run).

Failed::

   FAIL  equiv   fail registers: 2 of 6566 registers' next states differ from the synthesised netlist: u_regs.s_axil_rdata[0], u_regs.s_axil_rdata[3]
   FAIL  rtl     fail registers: 2 of 6576 registers' next states differ from the RTL: u_regs.s_axil_rdata[0], u_regs.s_axil_rdata[3]
   FAIL  slack   fail setup/func_a/slow_1p08V_125C: -0.65738 ns, u_status.request$_DFFE_PN0P_/Q to u_status.held_status[155]$_DFFE_PP_/D; 21 of 13888 endpoints miss, by 5.533 ns in all
                 fail setup/func_b/slow_1p08V_125C: -0.36891 ns, s_axil_araddr[7] to u_regs.s_axil_rdata[8]$_SDFFCE_PN0P_/D; 6 of 13888 endpoints miss, by 1.154 ns in all
   FAIL  electrical  fail slew (func_a, func_b, shift, slow): 46 pins over; worst u_status.held_status[149]$_DFFE_PP_/D 3.299 ns (at most 2.507)
   FAIL  goals   fail nets_rerouted: 3766 (at most 2600)

Hold passes at every corner (worst +0.046 ns at the fast corner), and shift-mode setup passes.

Size of the change
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate before the runs
     - Goal
     - This layout
   * - Cells added
     - about 1,700
     - at most 2,000
     - 1,805 (pass)
   * - Cells removed
     - about 420
     - at most 500
     - 416 (pass)
   * - Cells moved
     - 0
     - 0
     - 0 (pass)
   * - Nets rerouted
     - about 2,100
     - at most 2,600
     - 3,766 (fail; 4,474 on run 3's edit)

Own checks on this layout
-------------------------

Run with ``make eco-check-gatesim`` and ``make eco-check-sta`` on the layout and this run's extraction:

- utilization: PASS, top region 56.3% at the floorplan and 72.1% final, partition 51.3% and 59.7%;
- clock insertion: PASS, 3.685 ns in func_a and 3.597 ns in func_b (limit 4.6 ns);
- clock skew: PASS, 0.652 ns (limit 0.7 ns);
- four-state reset: PASS, 11 control output bits known in every clk_a cycle from the release;
- mode switch at gate level: PASS, 4 switches, shortest clk_core phase 3.636 ns;
- the bad-input runs of the gate-level checks: each broken netlist caught (3 of 3);
- port-register arrivals: PASS, -0.193 ns in the top and -0.185 ns in the partition (window 0.3 ns);
- flat timing: stopped unfinished, to free the cores for the rebuild of the layout;
- scan shift through every chain: PASS, 20 chains of 616 to 2,062 flops, 27,536 in all, shifted 2,688 cycles (1,740 s), so the two chains that took the 128 new flops of each clock shift whole.

Causes
------

The two registers that equiv and rtl name are read-data bits of the slave, whose new read mux is part of the functional patch.
``eco/netlist_patch.py`` reuses a released net wherever it carries the same random word as a net of a new cone, and equal words are no proof.
A throw-away script (not part of the flow) evaluated each of the patch's 1,126 reused references on words whose leaves have densities of their own (1/2, 1/8, 7/8 or 1/32, chosen per leaf): one reference did not hold.
The new ``sg13g2_nor3_1`` ``_69720_`` of the read mux took, for its pin A, the released net of ``_57753_/Y`` in place of the patched net ``_34493_``.
The patched net is the inverse of ``u_regs.corr_shift[0]``; the released one equals it except while a write of that register is decoded (``u_regs.write_strobe[0]``, ``u_regs.write_address[1:0]`` and more), which none of the 2,048 uniform words held.
A simulation of the read-data inputs alone on four more word sets of that kind found no difference (the case is rarer still there), and the same script found no net with two drivers and no input without one in the layout's netlist.

The patch now simulates on 16 segments of 2,048 bits, the first uniform and the others with a density of its own for each leaf (commit 34ff84c).
With 4 segments the reference above still held; with 16 it does not, and the patch writes an inverter for ``_34493_`` (912 gates instead of 910, the same 929 endpoints).
The throw-away script then found no reference that fails on eight further word sets.
The layout was built again from the functional stage with this patch (:doc:`eco_1_1_signoff_2`).

The setup and slew misses are the ones the repair round left (:doc:`eco_1_1_repair`): size-1 gates of the new load muxes of the status word and of the new read mux drive 0.12 to 0.29 pF of wire, and the repair, on placement estimates, saw 8 capacitance misses where the extraction has 194.

The nets rerouted are fewer than in run 3, since the clock leaves no longer pull parents across the region, but the router still moves the wires of neighbours of the change.

Picture
-------

``runs/lamoille_bc_1_1_routed.png`` (``make eco-pictures``, from the final report's image of this layout): the four partitions in the west column and the top logic, with the change, in the east column.
