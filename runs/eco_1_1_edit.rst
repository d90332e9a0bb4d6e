Release 1.1 ECO, functional stage
=================================

The functional stage (``make eco-edit``, ``eco/functional_eco.tcl``) puts the peak read-back into the routed top of release 1.0.
Its start is the released layout (``eco/6_final.odb``, commit 69974f5) with that layout's sign-off extraction.
Three runs of the stage were made at commits 4e0fa2a to 439b9d8, on the patch of the patched synthesis below.

Functional patch
----------------

``eco/netlist_patch.py`` compared the patched synthesis (``release_1_1_synth/1_2_yosys.v``) with the released one.
ABC maps the two netlists differently in every unit, so a comparison of cone structure flagged 5,460 endpoints and 17,617 gates.
Compared on 2,048 random words instead, the change is exactly the one the RTL patch makes::

   endpoints_changed 929
   registers_added 256
   registers_removed 0
   registers_changed 161
   registers_renamed 128
   gates_added 910

The 256 new registers are ``u_status.held_status[249:122]`` (clk_core) and ``u_status.status_aclk[249:122]`` (aclk).
The changed ones are the 128 peak registers, which gain their reset and take the synthesized name ``u_tracker.status_peaks`` from the tracker's new output, and the read data and read error registers of the slave (``u_regs.s_axil_rdata``, ``u_regs.r_error``).
The 910 gates are the two 128-bit load muxes of the status word (nand2 and o21ai pairs) and the new read mux.
Equal words are no proof, so the sign-off equivalence check of the ECO's configuration must still prove the layout against the patched synthesis.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Detailed routing
     - Result
   * - 1
     - first complete run
     - 16,629, 5,339 and 5,320 violations after iterations 0 to 2
     - stopped, not converging
   * - 2
     - wide nets buffered before routing
     - 17,185, 5,401, 5,503, then 7 and 0; after 90 antenna diodes 5,213 to 0, then 0 again
     - routed, extraction failed
   * - 3
     - net names apart from instance names, 12 router threads
     - 17,185 to 0 after six iterations; after 90 antenna diodes 889, 168, then 0; one more diode, then 0
     - routed, extracted (``make eco-edit-rc``, parasitics PASS), 72 minutes

In run 1 the router warned of nets of 265 and 263 pins (the load selects of the two status muxes), and of 137 pins (the control reset, the handshake reset and two scan enables).
The new flops sit beside clock leaves spread over the whole top region, so these nets crossed it unbuffered.
Run 2 runs ``repair_design`` on the changed nets before routing, with every released cell and net held (``Inserted 251 buffers in 17 nets``).
Its router still began with about 17,000 violations, mostly Metal2 shorts beside the new cells, and left them almost untouched for three iterations, because the incremental router does not reroute routed nets in its first iterations.
Iteration 3 cleared them.

The sign-off extraction of run 2 failed::

   FAIL  parasitics   0 of 3 items passed, 163 s
           fail slow_1p08V_125C: 158 of 46294 loaded nets have no or partial parasitics (unrouted or open?):
           eco11_clock_leaf_4_clk_core, eco11_clock_leaf_7_clk_core, ...

Every net was routed and had its ``D_NET`` in the SPEF.
The 128 tie nets and 31 clock-leaf nets of the stage had the names of their own instances, so the SPEF's name map held each name twice and the check took the instance.
The stage now names those nets with a ``_net`` suffix.
Renaming the nets of run 2 in place was tried, but the changed script made ``make`` redo the stage, which removed run 2's result first, so run 3 is a full run of the fixed script.

Size of the change
------------------

The figures of run 3 are sign-off's frozen comparison of the edited layout with the released one, from ``signoff run`` with ``--only frozen,structure,crossings,placement,goals`` on a copy of ``signoff/lamoille_bc_1_1.toml`` that names the edit (placement, structure, crossings and frozen PASS, 413 crossings found).

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate before the runs
     - Goal
     - Run 3
   * - Cells added
     - about 1,700 (910 gates, 256 flops, 128 ties, about 400 buffers, leaves and diodes)
     - at most 2,000
     - 1,704, 128 of them the renamed peak registers and 251 buffers (pass)
   * - Cells removed
     - about 420
     - at most 500
     - 416: 128 tie cells of the peak registers, 160 gates of the old read mux and the 128 old register names (pass)
   * - Cells moved
     - 0
     - 0
     - 0, released cells locked through legalization (pass)
   * - Nets rerouted
     - about 2,100
     - at most 2,600
     - 4,474 (fail); the stage itself changed the pins of 2,189, and the router moved the wires of about as many neighbours

Clock leaves and scan
---------------------

In the stage's session (flow SDC, sign-off extraction of the release) the top's 5,800 clk_core registers arrive at 2.813 to 3.241 ns on 871 leaves, mean 2.986 ns, and 322 leaves lie within 0.12 ns of the mean off the peak registers' branch and the gated trees.
aclk has 488 registers on 64 leaves, mean 0.812 ns, and 63 candidates.
Most new flops had no leaf with room within 150 um, so the stage made 15 new clk_core leaves and 16 aclk leaves, each a copy of a candidate's buffer on its parent, with up to 8 new flops beside it.
The 128 new clk_core flops joined a clk_core chain between ``u_template.bin_count[172]`` and ``u_template.converted[219]``, and the 128 new aclk flops the control chain between ``u_status.status_aclk[77]`` and ``u_status.status_aclk[76]``.

Clocks on the edited layout
---------------------------

``make eco-check-edit-clocks`` timed run 3 flat through both levels with its sign-off extraction, ahead of the repair round.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (:doc:`release_1`)
     - Run 3
     - Limit
   * - clk_core skew, func_a and func_b
     - 0.674 ns
     - 0.696 ns, late end ``u_tracker.status_peaks[56]``, early end ``u_config.offsets_core[41]``
     - 0.7 ns
   * - clk_core insertion, func_a and func_b
     - 3.657 and 3.570 ns
     - 3.760 and 3.671 ns, at the peak registers
     - 4.6 ns
   * - Port-register arrivals, top and partition
     - 0.198 and 0.185 ns
     - 0.221 ns at ``out_tdata[25]`` and 0.185 ns
     - 0.3 ns

All three pass, but skew keeps only 4 ps of margin.
The late end moved from 3.657 to 3.760 ns at the peak registers, whose leaves took no new sink, and the clock mux output itself arrives about 0.04 ns later than in release 1.0 (0.827 to 0.914 ns in func_a).
The cause was not found in this run: the new leaves load their parents, and new wires run beside the tree, but neither was measured alone.

Not done in these runs: the sign-off of the ECO layout (the repair round is recorded in :doc:`eco_1_1_repair`).
