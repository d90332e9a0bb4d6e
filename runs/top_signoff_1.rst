Top, first routed sign-off
==========================

The top of commit e738ef4 was routed with the four partitions of :doc:`channel_signoff_2` as macros, from their LEF and one Liberty view a corner.
Three things had to change on the way, each seen in a report.

- The tree builder treated every clock gate as a macro and padded the clk_a and clk_b roots with nine delay buffers each, ahead of the mux gates, and the placer had pulled the mux cell a millimetre from the OR gate that feeds it. The clock mux cells now go beside the clock pins before the tree, and the delay chains are taken out after it. The clk_core source latency fell from 3.3 to 1.3 ns.
- The first global route overflowed by 1,249 tracks, mostly upright beside the middle partitions and spilling over the partitions' east ends. The top now keeps more Metal2 and Metal3 (reductions of 0.45 and 0.3 in place of 0.65 and 0.5), set just ahead of global routing, since the floorplan's settings live in the database. The second global route had no overflow.
- The stage reports stalled for 25 minutes in ``report_checks`` behind the clock mux select, so the top skips them.

Detailed routing ended with no violations.
``signoff run signoff/lamoille_bc.toml`` then gave::

   fail setup/func_a/slow_1p08V_125C: -0.97429 ns (at least 0), u_tracker.state[2]$_DFF_PN0_/Q to u_template.quad[46]$_DFF_P_/D; 267 of 12209 endpoints miss, by 52.03 ns in all
   fail capacitance/func_a/slow_1p08V_125C: 21 pins over; worst u_config.settings_core[26]$_DFF_PN0_/Q 394 fF (at most 300)
   fail aperture_channel: build/signoff/aperture_channel/report.json says OPEN
   figures: synth_cells=39504 die_area_um2=8.0612e+06 cell_area_um2=7.6357e+05 power_mw=310.99 hold_slack_ns=0.038359

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - After the constraint fixes
   * - lock, design, size, placement, antenna, grid, parasitics, corners, macros, equiv, coverage, gatesim, routing, clocks, power, sdc, rtl, ir, mutants, lvs, drc
     - passed
     - not changed
   * - structure
     - 2 constant and 4 unread AXI4-Lite bits
     - passed, listed with their reason
   * - crossings, constrained, exceptions
     - scan_in timed as asynchronous, the aresetn guard under a wrong name
     - passed
   * - slack, shift
     - -14.8 ns, scan_in[19] and scan_out[19] against clk_core
     - met
   * - slack, func_a
     - -0.974 ns
     - -0.974 ns
   * - electrical
     - 21 pins over 300 fF
     - 21 pins over 300 fF
   * - levels
     - the partition is OPEN
     - the partition is OPEN

The last scan chain holds the control domain's flops, so its two ports are now timed against the control clock, and scan_in is timed again in every mode.
In shift the control domain got a clock of its own at its mux, since its tree reaches its flops about 3 ns before clk_core's and the handshakes between them were timed as ordinary paths.
The second column comes from ``signoff run --only structure,crossings,slack,constrained,exceptions,sdc,clocks,electrical`` on the same layout.

The func_a miss is the template's source select.
A decode of ``u_tracker.state`` drives the 160-bit mux in front of the quad adders of the template histogram, through a buffer chain with a nor2_1 on 146 fF (1.5 ns), and 267 endpoints miss.
The fix is a register for the source select inside the template histogram; because the integration in progress is discarded when the source changes, a select one cycle later changes no copied histogram, but the testbench has to show that before the RTL is frozen.
The capacitance misses are the configuration registers in ``u_config``, each of which drives all four partitions across the die height.
The flow's own repair saw them within limits, so they need buffering against the sign-off parasitics.

The own checks then ran on the netlists and parasitics of the two sign-off runs (``make check-gatesim``, ``make check-sta``)::

   PASS scan_shift: 20 chains, 488 to 1743 flops, 26707 in all (top, 2432 cycles, 766 s)
   PASS reset_four_state: 11 control output bits known in every clk_a cycle from the release (seed 1, 65 s)
   PASS mode_switch_gates: 4 switches, shortest clk_core high 3.636 ns, low 3.636 ns (limit 3.636), latency A 10 10 10, B 10 10 cycles (seed 1, 78 s)
   PASS bad_inputs: 3 of 3 broken netlists caught
   PASS utilization: partition 51.3% at the floorplan, 59.9% final; top region 52.8% at the floorplan, 65.1% final
   FAIL port_arrivals: lamoille_bc func_a -0.338 ns, ... aperture_channel func_a -0.201 ns (window 0.3 ns)
   FAIL clock_insertion: func_a slow 5.276 ns, func_b slow 5.257 ns (limit 4.6 ns)
   FAIL clock_skew: func_a slow 0.937 ns, func_b slow 0.937 ns (limit 0.7 ns)
   FAIL flat_timing: setup WNS -0.974 ns (func_a slow) TNS -54.00 ns, hold WNS 0.036 ns (shift fast) TNS 0.00 ns

Flat timing finds the same setup miss as the top's own run and no path across a partition boundary that misses, so the partition views held.
The insertion is set by the partition's own tree (about 2.5 ns, up to 17 levels along the 2.9 mm partition) on top of about 2.6 ns from the clock pins through the mux and across the top.
Bringing it under 4.6 ns needs a shallower partition tree, for example a spine along the partition's length driven from its east edge, and a top tree that is no longer padded to the gated branches.

Not checked here: the kit's extra DRC rules, which a top of over 10,000 cells leaves out.
