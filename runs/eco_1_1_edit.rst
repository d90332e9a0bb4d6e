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
That check found two read-data bits wrong on the first ECO layout (:doc:`eco_1_1_signoff_1`), from a released net reused by an equal uniform word; the patch now simulates on 16 segments whose leaf densities differ, which writes 912 gates for the same 929 endpoints.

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

Runs 4 to 6: new bits with their register, routing with wires held
-------------------------------------------------------------------

Why run 3's clock moved
~~~~~~~~~~~~~~~~~~~~~~~

A comparison of the wires of run 3 with those of the release (a throw-away script that decodes each net's wire in both databases; it is not part of the flow) found 2,670 released nets with other wires, 259 of them clock nets.
The largest changes were on the parents of the new leaves, whose wires grew to reach leaves that the bin spreading had moved away from the candidate leaves they were copied from, and on released leaves that took new flops up to 150 um away::

   clknet_6_52__leaf_clk_core_regs    752 um -> 1,273 um
   clknet_4_3__leaf_aclk_clock        163 um ->   548 um
   clknet_4_2__leaf_aclk_clock        129 um ->   492 um
   clknet_leaf_165_clk_core_regs       81 um ->   379 um

Among the 40 largest changes the smallest were about 8 um, on released clock nets that took no new sink, where the router moved the wire round the change.

Placement of the new bits (commit 84e16c9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first change put each new leaf at its flops' own position, between their sources and loads.
In a placement-only run of it the nearest candidate whose parent had room lay up to 1,011 um from the clk_core flops and 928 um from the aclk flops, since the peak registers stand beside their apertures over the whole height of the top region (y from 333 to 2,162 um) and the read mux beside the slave at the top (y about 2,276 um), so that clock branches as long as the data wires they replace would have followed.

The stage now places a new bit of a register with that register's released bits: the new bits of ``u_status.held_status`` and ``u_status.status_aclk`` stand with the status word at about (3,214, 2,097) um, as the lags' bits do in the release, and the load muxes between them and the peak registers stretch over the way, where ``repair_design`` buffers them with placement parasitics (in the run without those parasitics it saw wire-load models and left them unbuffered).
A new flop takes a released leaf with room within 40 um, or a new leaf beside it, a copy of the nearest candidate's buffer on that candidate's parent, at most 100 um from the candidate.
Where every parent near the flops is full, a copy of a near parent's buffer goes on that buffer's own parent and takes the new leaves.
The renamed peak registers are now locked in legalization with the other released cells; in a probe without that, legalization could not place four of them (``DPL-0036``).

The placement-only probe of this script gave:

- clk_core: 16 new leaves on 2 new parents, both copies of the parent of ``clknet_leaf_166_clk_core_regs`` on ``clknet_5_29_0_clk_core_regs``, 11 um from the flops, 2.990 ns mean arrival of that leaf;
- aclk: 16 new leaves on four released parents, 47 to 82 um from their candidate leaves, 0.806 to 0.823 ns;
- 279 buffers in 50 nets from ``repair_design``; 453,874 um of half-perimeter wire on the new nets, 302 of them over 500 um (369,529 um and 208 in the probe of run 3's script), since the long way now lies on buffered data nets rather than beside distant clock leaves.

Routing with wires held (commit 84e16c9, stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To keep the router off the released wires, the change was routed in a scratch session read from the placed DEF, with the held nets turned into special nets whose shapes were their wires, and the routed wires copied back into the stage's database.
Released nets whose wires lay on a new cell or over one of its pins were routed with the change.

.. list-table::
   :header-rows: 1

   * - Trial
     - Held
     - Routed
     - Violations after detailed-routing iterations
     - Result
   * - every net held (on run 3's placement)
     - 41,913 nets
     - 2,185 changed and 2,192 in the way
     - 39,939, 20,054, 19,532
     - stopped, not converging
   * - clock nets held (this placement)
     - 1,182 clock nets
     - 2,206 changed, 194 clock nets in the way, the rest free with their wires
     - 19,288, 7,423, 7,270, 6,722, 6,545
     - stopped, not converging

In the second trial the router did not clear Metal2 spacing (3,637) and shorts (2,330) that run 3's router cleared at its fourth iteration.
The likely cause, not tested: a DEF carries no global-route guides, so the scratch session's free nets had only guides drawn from their own wires, and the router could not move them round the change as it moves them in the stage's own database.
Run 6 therefore routes in the stage's own session again, as run 3 did, and the scratch scripts are not kept.

Run 6: routed in the stage's session (commit 7fa1858)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 6 is the placement above, routed as run 3 was, with 12 threads: 12,769, 4,150, 4,176, 281, 1 and 0 violations after iterations 0 to 5; three rounds of antenna diodes (78 nets, then 4, then 1), each routed to 0; 65 minutes.
Its sign-off extraction passed (``make eco-edit-rc``, 144 s).
``make eco-check-edit-clocks`` then failed::

   FAIL clock_skew: func_a slow 0.781 ns, func_b slow 0.781 ns (limit 0.7 ns)
     top: 5928 sinks, late 3.309 to 3.858 ns (u_status.held_status[201]$_DFFE_PP_/CLK)
     u_clock_mux.u_core_select.u_mux/X at 0.823 to 0.910 ns

The new status flops were the late end.
Their leaf nets spanned up to 463 by 454 um: every new flop had been given the status word's mean position, the leaves were chosen there, and only then did the bin spreading move the flops out over the crowded status area.
The stage now places the new flops in their bins first and chooses the leaves by where they stand (commit 0c76cb8).
The repair round started on run 6 was stopped.

Run 7: flops in their bins first (commit 0c76cb8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage made 69 new leaves (41 clk_core, 28 aclk) and 4 new clk_core parents (on ``clknet_5_28_0``, ``clknet_5_29_0`` twice and ``clknet_5_31_0``, 20 to 44 um from their flops), put 6 flops on released leaves, and moved 1,131 of its 1,367 new cells to a bin under 80%::

   ECO functional: cells added 1776, removed 288, nets rerouted 2264, new gates 910, new registers 256

Detailed routing went 10,116, 3,603, 3,761, 221, 2 and 0 violations; three antenna rounds (64 nets, then 0 after their routing went 2,060 to 0, then 84 to 0), about 40 minutes in all with 12 threads.
The sign-off extraction passed (108 s), and ``make eco-check-edit-clocks`` passed on it:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (:doc:`release_1`)
     - Run 3
     - Run 7
     - Limit
   * - clk_core skew, func_a and func_b
     - 0.674 ns
     - 0.696 ns
     - 0.653 ns, late end ``u_tracker.status_peaks[56]``, early end ``u_config.offsets_core[54]``
     - 0.7 ns
   * - clk_core insertion, func_a and func_b
     - 3.657 and 3.570 ns
     - 3.760 and 3.671 ns
     - 3.693 and 3.605 ns, at the peak registers
     - 4.6 ns
   * - Port-register arrivals, largest distance from the median in the top and in the partition
     - 0.198 and 0.185 ns
     - +0.221 and -0.185 ns
     - -0.193 ns at ``u_channel3/u_input.word[24]`` (``ap3_tvalid``) and -0.185 ns
     - window 0.3 ns

The clock mux output arrives at 0.795 to 0.878 ns in func_a (0.823 to 0.910 ns in run 6).
Some new leaf nets still span up to 300 um, probably because the gates were put in bins before the leaf buffers and took the room near the flops (not tested); skew passed, so that was left.

Run 8: the patch of 912 gates (commit 34ff84c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 8 is run 7's script on the corrected functional patch (:doc:`eco_1_1_signoff_1`, Causes), started by ``make eco-layout``::

   ECO functional: cells added 1778, removed 288, nets rerouted 2264, new gates 912, new registers 256

Detailed routing went 9,805, 3,681, 3,814, 261, 9 and 0 violations; 62 antenna diodes on 60 nets, then 1,942, 169, 136 and 0, and no antenna violation after.
The sign-off extraction passed (98 s), and on it ``make eco-check-edit-clocks`` gave clk_core skew 0.646 ns and insertion 3.683 ns (func_a) and 3.596 ns (func_b), both passing.
