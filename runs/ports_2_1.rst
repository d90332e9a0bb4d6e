Port defects mended in 2.1
==========================

Five defects at the ports were mended in the RTL of commit 99e6bdf, each with a test in the project's testbench that fails on the RTL of commit 2489b99 and passes on the mended one.
The first mend of the AXI4-Lite outputs, gates on aresetn itself, left a timing path from aresetn to the outputs whose bound broke the top's SDC limits; commit c892c6d gates them with a reset synchronizer of aresetn in aclk instead.
The third layout below is the partition laid out from 99e6bdf with a post-route round that trims its clock tree (commit fa6d76f), and the top laid out again on that partition from c892c6d's RTL: both levels gave SIGNOFF PASS and every own check passed, with the clk_core skew through the hierarchy at 0.606 ns against the limit of 0.7 ns. The layout before it read 0.732 ns. Both levels were laid out once more with antenna diodes at the hardened edges, in the same flow (:doc:`antenna_2_1`), which is the layout of record now.

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Defect
     - Cause
     - Mend
   * - Fold phase after ``out_tuser`` moves
     - The tracker counts the phase four words ahead of the output register, but restarted it from the combiner's ``tree_user``, one cycle ahead. After a move of the marker the three words in between kept the old count, and a move of one to four words earlier also ended a symbol.
     - Each partition gives out its marker three cycles ahead of ``soft_tuser`` (``soft_tuser_early``). The combiner registers it five cycles ahead of the output register, and the tracker restarts the phase from the reference's marker there. ``out_tuser`` selects ``soft_tuser`` with the reference setting of that same cycle, so a new reference moves both together.
   * - STATUS bit 0 during a deferred ACQUIRE
     - ``status_busy`` was decoded from the acquisition states alone, without the request that waits for a running fine pass.
     - ``acquire_waiting`` is part of ``status_busy``.
   * - TUSER without TVALID
     - ``channel_input`` registered TUSER whatever TVALID was.
     - TUSER is taken only with TVALID.
   * - AXI4-Lite outputs into aresetn
     - The slave is reset three aclk edges after aresetn falls (the MODE write guard), and the READYs followed the ready flag, which cleared only with that reset.
     - BVALID, RVALID and the three READYs are gated at the ports by a reset synchronizer of aresetn in aclk (``u_regs.u_output_reset``), which aresetn clears at once and which opens on the second aclk edge after the release, one edge before the slave's own reset. The slave's own state and the guard are unchanged. (At 99e6bdf the gate was aresetn itself; see the first layout below.)
   * - READYs at an rst_n assertion
     - rst_n cleared the aclk reset synchronizer and, through it, the ready flag's synchronizer at once, so the READYs fell between aclk edges.
     - rst_n reaches the aclk halves of the handshakes through two flops of its own (``u_regs.link_guard``), and the clk_core ready flag crosses by its synchronizer. The READYs fall on the second aclk edge after the assertion (the third at worst).

Tests
-----

Bench runs of the tests on their own branches (commits 20da75e and 609b37d, with ``signoff run --only bench``), on the old RTL in a scratch copy and on the mended RTL:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Test
     - RTL of 2489b99
     - RTL of 99e6bdf
   * - ``marker_moves`` (run ``acquire``): k = 2, n = 0, W = 20, three acquisitions with a move during the pending restart (OFFSET0 to 19 words, back to 20, reference to aperture 1), every peak load and the final registers against the model
     - ``PEAK2 reads 0x0000278d, which is no load from #0`` in the first search, ``LAG3 reads 0x00000036 ... expected 0x00000034`` at the end, every PEAKN wrong
     - three searches followed, pass
   * - ``idle_tuser`` (run ``acquire``): words with TVALID low and TUSER high on every aperture, the output word for word, then an acquisition
     - ``out_tuser`` high on expect lines 31, 63, 95, 108 and on, ``PEAK0 reads 0x0001c15a ... expected 0x00005814``
     - 420 words, no mismatch, pass
   * - STATUS bit 0 (end of run ``tracking``): func_a, k = 4, ACQUIRE aimed about 4 cycles into a fine pass, STATUS read every 4 aclk cycles from the response
     - ``STATUS bit 0 read 0 at 32 36 40 aclk cycles after the response, 1 from 44``
     - 1 from 12 to 604 aclk cycles, pass
   * - aresetn with B and R waiting (run ``resets``), and the monitor of all five outputs from the first edge of aresetn
     - ``AWREADY WREADY ARREADY BVALID RVALID 11011 while aresetn is low``, 99 errors in the run with the two below
     - ``00000`` from the first edge, pass
   * - Edge monitor (run ``resets``): the five outputs change only on a rising aclk edge or at an aresetn assertion, and rst_n asserted between the READYs and the edge of a write
     - ``went from 11100 to 00000 8.065 ns after a rising aclk edge`` at every rst_n assertion, and ``no write response within 16 aclk cycles``
     - the write answered OKAY and its offset in use after the restart, pass

The model takes a marker only with TVALID, and three self-checks in ``model/test_model.py`` cover a marker without TVALID and markers that move by an offset or by a new reference; each fails on a model with the old behaviour.
The rule that the READYs are low from the second aclk edge after an rst_n assertion cannot fail on the old RTL, whose READYs fall earlier; it gave 18 errors on a scratch copy of the mended RTL with the READYs one edge late.

The sign-off crossing check was run with the narrowed reset waiver of rst_n, which names the five reset synchronizers it covers, on the top's floorplan netlist of each RTL (``signoff run --only crossings``):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - RTL of 2489b99, narrowed waiver
     - PASS, 16 of 16
   * - RTL of 99e6bdf, narrowed waiver and ``rst_n`` to ``u_regs.link_guard`` as a synchroniser
     - PASS, 17 of 17
   * - RTL of 99e6bdf without that synchroniser entry
     - FAIL, ``rst_n (asynchronous) to u_regs.link_guard[0] (aclk)`` unlisted in func_a and func_b

The check takes a reset synchronizer's output as synchronous to its clock and leaves reset-domain crossings out, so it does not see the old RTL's fault, the asynchronous clear of the ready flag's synchronizer through ``u_reset_aclk``.
The bench's edge monitor is the check that fails before the mend.

Layout
------

First layout
~~~~~~~~~~~~

Both levels were first built in one build folder that started empty: the partition's flow and views at commit 99e6bdf (its RTL unchanged since), the top's flow at 0cd0889 and its post-route rounds at 56b1355.
The top's flow was started twice before. The placement gate stopped the first at an unconstrained endpoint, ``u_regs.link_guard[0]/D``, whose only startpoint is the unclocked rst_n port, and the flow SDC now gives rst_n the clocked startpoint at aclk that aresetn already had.
The second was stopped in global routing when the partitions' ``soft_tuser`` turned out to be left unconnected at the top, which the own timing checks read as extraction names missing from the netlist; ``out_tuser`` now takes ``soft_tuser`` again (commit 0cd0889). That global routing also read -0.588 ns at ``s_axil_wready``, on the path from aresetn through the output gates, which the crossing bound of 7.2727 ns left without budget past the 50% output budget.

The first post-route round estimated +0.111 ns and the top's sign-off run then read -0.116 ns in func_a at the slow corner (4 endpoints, 0.381 ns in all)::

   fail setup/func_a/slow_1p08V_125C: -0.11551 ns (at least 0), u_template.high_select[3]$_DFF_PN0_/Q to u_template.bin_count[417]$_DFF_P_/D

The launch register drives the template's group selects through a chain of ten buffers of fanout 7 or 8, 3.85 ns in all, and the nets that the round had rerouted on it had grown.
A second round against the sign-off extraction of the first round's layout read exactly -0.116 ns before it began, resized three cells and rerouted seven nets, and the sign-off run then read +0.104 ns. The top's post-route round has run twice since (``make eco-top``).

The top's sign-off run at fd25e47 gave SIGNOFF OPEN, 30 passed, open: sdc, on three items of the SDC limits::

   fail limits/func_a: set_max_delay: 14.5454 (at most 7.2727)
   fail limits/func_b: set_max_delay: 14.5454 (at most 7.2727)
   fail limits/shift: set_max_delay: 25.2727 (at most 7.2727)

The constraints had bound the path from aresetn through the gates to the five outputs to 7.2727 ns plus the output budget, over the configuration's limit of 7.2727 ns on any set_max_delay, which stays as it is.
That run also failed ``levels`` and ``lvs`` at first, because a later make had merged the partition's GDS again after the partition's run (equal content, new dates), and ``goals``, on the pending power row that nothing failed under any longer; the partition was signed off again on the merged GDS and the top's run then passed all three.
Its figures: setup +0.104 ns (func_a), +1.225 ns (func_b), +4.880 ns (shift), hold +0.054 ns, 255.09 mW, IR drop 0.203%. The own checks passed but flat timing, -0.010 ns from ``u_tracker.template_first`` to ``u_channel0/u_correlator.read_bin[1]``; the skew read 0.693 ns.

Second layout
~~~~~~~~~~~~~

Commit c892c6d gates the five outputs with ``u_regs.u_output_reset``, a reset synchronizer of aresetn, and drops the extra bound; the aresetn reset crossing in the sign-off configuration names the new synchronizer.
The outputs now fall through the synchronizer's clear pins, an arc that the timer does not propagate, and rise from its second flop in aclk, so no path runs from aresetn to them and every set_max_delay of the top is the crossing bound of 7.2727 ns.
The bench on that RTL (``signoff run --only bench``) passed 18 of 18 runs, with the aresetn case and the edge monitor of run ``resets``.

The partition's layout stayed as it was. The top was laid out again from c892c6d in the same build folder with one ``make signoff SIGNOFF_FLAGS=--record``, which also ran the partition's sign-off again and every own check.
The top's flow read -0.106 ns at global routing after repair, and its routed database -0.026 ns with the sign-off extraction. The first post-route round estimated +0.087 ns, its layout read +0.097 ns extracted, and the second round estimated +0.155 ns.

The own skew check then failed: 0.732 ns against 0.7 ns, between ``u_channel0/u_histogram.gen_bin[22].count[3]`` (late) and ``u_channel3/u_correlator.hold_carry[0][51]`` (early), whose clock paths part at the top's partition clock root.
From the tree that the check writes (slow corner, early and late with the derates of 0.95 and 1.05), at the root's output 1.361 and 1.506 ns, so the credit for the shared path is 0.145 ns:

.. list-table:: Partition clock pins and the partitions' own trees in the second layout, func_a, slow, ns
   :header-rows: 1

   * - Partition
     - Pin, early
     - Pin, late
     - Latest sink, late
     - Earliest sink, early
   * - u_channel0
     - 1.806
     - 1.997
     - 4.088
     - 3.255
   * - u_channel1
     - 1.786
     - 1.975
     - 4.055
     - 3.226
   * - u_channel2
     - 1.800
     - 1.991
     - 4.060
     - 3.231
   * - u_channel3
     - 1.786
     - 1.976
     - 4.039
     - 3.211

The partitions' own trees give 0.666 ns of the pair (u_channel0's latest sink 2.090 ns late after its pin, u_channel3's earliest 1.425 ns early after its pin), and the 0.47 ns of top tree after the root, a 585 um wire to a branch buffer of each pair, the buffer and a 290 um wire to each pin, give 0.066 ns, since it is timed late on one side and early on the other.
u_channel0's pin is the latest, with 0.123 ns on its wire against 0.072 to 0.101 ns on the others, and its own tree is 0.01 to 0.03 ns slower behind that pin's slew.
The pairs that do not involve u_channel0's late end stay within the limit (u_channel1 against u_channel3: 0.699 ns), but by the figures above a balance of the pins alone does not win 0.032 ns: a delay ahead of u_channel2 and u_channel3, which takes their early ends later but their late ends later still, evens the pairs out at about 0.71 ns (a linear estimate from the table, with early delays at 0.905 of late ones, not a run).

In each partition the latest sinks are its gated registers: the histogram bins (u_channel0: 4.088 ns late) and, 0.029 ns earlier, the gated history groups of the delay line (4.059 ns), with the correlator's registers at the early end. A mend inside the partition's tree would have to bring both gated groups earlier, not the bins alone, and that is a new partition layout.

One try to shorten the top's part is kept out of the round. Commit b603786 gave each partition pin but the first of a pair a buf_16 of its own beside the branch buffer, to halve each buffer's load. In that layout the root drove four buffers over its two 585 um wires, which then took 0.26 ns instead of 0.10 ns, so every partition came 0.12 ns later: the skew read 0.840 ns, now between u_channel1 and a template register of the top (0.732 ns between partitions, as before), with insertion 4.203 ns and port arrivals -0.255 ns. Commit 72d5afa takes the edit out again, and the layout of record is the round of c892c6d, built again from the same routed flow database. The edit stays in ``scripts/eco/partition_clock_leaves.tcl``, which nothing in the build reads.

The sign-off runs of this layout, at 72d5afa: the partition SIGNOFF PASS (29 passed; setup +0.268 ns, hold +0.050 ns, 47.56 mW, 47,660 cells in 772,853 um2), the top SIGNOFF PASS (31 passed; setup +0.149 ns in func_a, +1.530 ns in func_b, +4.962 ns in shift, hold +0.051 ns, 254.69 mW, IR drop 0.209%). Every own check but the skew passed on it (flat timing setup +0.149 ns and hold +0.050 ns, insertion 4.088 and 4.048 ns, port-register arrivals +0.177 and +0.155 ns), and the kit's extra DRC rules passed on both levels at 9515651.

Third layout
~~~~~~~~~~~~

This was the layout of record until the antenna diodes of :doc:`antenna_2_1`.


The partition's tree stage balances each gated group on the placement estimate of the clock wires, and on the routed partition with the sign-off extraction that estimate was off by up to 0.18 ns for some groups: 16 gated groups came 0.14 to 0.18 ns earlier than the tree stage had estimated them and 8 history groups about 0.1 ns later (the tree stage's log of the second layout against the tree that the skew check wrote for it).
The tree builder had also left nine correlator registers behind branch buffers of the correlator's own gated trees, each clocked alone, 0.19 to 0.26 ns ahead of the ungated registers' mean.
A tree rebuilt from the placement estimate would repeat the first fault, so the partition gets a post-route round instead, on the routed flow database and against its sign-off extraction (``make eco-channel``: ``flow/eco.mk`` with ``flow/scripts/channel_eco_edits.tcl``, commit fa6d76f).
It measures every register's clock arrival and moves what lies outside a window around the ungated registers' mean (0.13 ns before it to 0.16 ns after it, 0.15 ns before it for a single register), one tree step of about 0.1 ns at a time.
Its log (``6_0_eco.log`` of the partition's ``eco`` variant), at the slow corner: ungated mean 1.990 ns, ungated registers from -0.256 to +0.183 ns about it, the latest gated group +0.232 ns (``gen_bin[22]``).

- 13 late gates moved one level up the tree, onto the input net of the tree or delay buffer that drove them; two of those buffers were left without loads and taken out.
- 2 late gates gave up a padding buffer of the tree stage.
- 2 late gates stayed, since the net above had 8 loads already: ``gen_history[6]`` (+0.179 ns) and ``gen_bin[7]`` (+0.165 ns).
- 6 early gates (``gen_history[0]`` and bins 23, 37, 41, 42 and 58, 0.16 to 0.21 ns early on their mean) got two sg13g2_buf_2 each, and the nine single correlator registers one each.
- repair_design split 4 data nets over the fanout limit (5 buffers); the setup and hold repair found nothing to do (estimate +0.365 ns setup, +0.052 ns hold at the fast corner).

The round added 26 cells, removed 4 and rerouted 348 nets, which the partition's sign-off configuration checks under ``[frozen]`` against the routed flow database (ports, logic, pins and outline unchanged).
Run again from the same database at 72f170d, it gave the same database, netlist and DEF byte for byte.
The partition's pins and outline are unchanged.

The top's flow was run again from placement on the new partition views at fa6d76f, and its post-route round (``make eco-top``) now centres the partitions' clock range on the top's (commits 0394963 and 8c45daf): the partition clock root taps the delay chain that puts the middle of the partitions' registers' arrivals, by the flat timing of the routed top with the sign-off extraction, at the middle of the top registers' arrivals, in place of matching the means, and the registers that the round's gate delay moves are left out of the top's range.
By the flat timing of the routed top (``scripts/sta/partition_insertion.py``) the partitions' registers arrive 1.696 to 2.065 ns after their pins, with a mean of 1.867 ns; matching the means, 3.792 - 1.867 = 1.925 ns, would have kept the tree stage's tap (pins at 1.977 ns).
On the routed top the round read the top registers from 3.610 to 3.921 ns (5,811 registers, the 127 behind the capture gate left out) and a mid-range partition insertion of 1.881 ns, wanted the pins at 1.885 ns and tapped ``delaynet_37_clk_core`` (pins at 1.862 ns by its estimate), one tap earlier than the tree stage's.
The top's routed flow database read -0.068 ns in func_a with the sign-off extraction; the first round estimated +0.131 ns, its layout read +0.049 ns extracted, and the second round, sizing one cell, estimated +0.105 ns, which the sign-off run read.

The own skew check then read 0.606 ns in func_a and func_b (0.739 ns without the credit for the shared path), between ``u_channel1/u_histogram.gen_bin[7].count[10]`` (late), the gate that the partition's round could not move, and ``u_template.mean[13]`` (early).
In func_b, by the check's log, the top's sinks arrive late from 3.566 to 3.874 ns and the partitions' from 3.553 to 3.948 ns, ``u_channel1`` the latest.

.. list-table:: Sign-off runs of the third 2.1 layout
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Release 2.0, top
   * - Verdict
     - SIGNOFF PASS, 30 passed (commit 8c45daf)
     - SIGNOFF PASS, 31 passed (commit 8c45daf)
     - SIGNOFF PASS
   * - Setup, func_a, slow
     - +0.370 ns
     - +0.105 ns
     - +0.099 ns
   * - Setup, func_b and shift, slow
     - +2.349 ns, +17.949 ns
     - +1.828 ns, +5.092 ns
     - +1.826 ns, +5.476 ns
   * - Hold, fast
     - +0.052 ns
     - +0.054 ns
     - +0.030 ns
   * - Static IR drop, worst rail
     - 0.112%
     - 0.245%
     - 0.224%
   * - Worst slew, capacitance and fanout
     - within limits
     - 2.189 ns, 246 fF, 8
     - 2.188 ns, 248.7 fF, 8
   * - Placed cells, cell area
     - 47,682, 773,007 um2
     - 46,498, 851,719 um2
     - 46,528, 852,661 um2
   * - Power, func_a workload, typical
     - 47.54 mW
     - 254.61 mW, partitions counted
     - 306.3 mW
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20
     -

Own checks on the third layout (``make check-gatesim check-sta`` in the same ``make signoff`` at 8c45daf, on the netlists and extraction of the sign-off runs above):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - pass: 20 chains of the top, 620 to 1,980 flops, 27,550 in all; the partition's 4 chains of 1,312
   * - Four-state reset
     - pass: 11 control output bits known in every clk_a cycle from the release
   * - Mode switch
     - pass: 4 switches, shortest clk_core pulse 3.636 ns high and low, latency 10 cycles in both modes
   * - Broken netlists
     - pass: 3 of 3 caught
   * - Utilization
     - pass: partition 52.2% at the floorplan and 62.0% final, top region 54.1% and 67.1%
   * - clk_core skew through the hierarchy
     - pass: 0.606 ns in func_a and func_b (limit 0.7 ns), as above
   * - clk_core insertion
     - pass: 3.993 ns in func_a, 3.948 ns in func_b (limit 4.6 ns)
   * - Port-register arrivals
     - pass: top +0.127 ns, partition +0.151 ns (window 0.3 ns); median clk_core arrival over the block's registers 3.592 ns in func_a, 3.550 ns in func_b
   * - Flat timing
     - pass: setup +0.105 ns (func_a, slow), hold +0.051 ns (func_a and func_b, fast); across the partition boundary at least +0.199 ns of setup (``u_channel0/u_correlator.result_disc[2]`` to ``u_tracker.error_sample[46]``) and +0.264 ns into the partitions (``u_tracker.template_valid`` to ``u_channel0/u_correlator.read_bin[1]``)

``make views`` at 8c45daf wrote the 28 hand-off views of this layout with their manifest, and its pin tables equal the committed ones but for the line that names the commit. The kit's extra DRC rules pass on the partition: ``make check-drc-extra-channel`` at 0394963, on the GDS of the partition's round, 3 of 3 items in 4,331 s with the SRAMs black boxes; density was not checked.
On the top they pass too: ``make check-drc-extra`` at 8c45daf, 3 of 3 items in 1,580 s with the partition a black box; density was not checked.

Mutants
-------

The draw on the top at commit 0cd0889 (``signoff run --only bench,coverage,mutants``) caught 27 of 30 mutants and 18 of 20 in control logic.
One survivor was new with release 2.1's history groups: ``u_channel1.u_delay_line.gen_history[1].user_words[6]`` stuck at 0, the TUSER history bit of write address 14 in channel 1.
The bench's traffic marked TUSER only in cycles that are multiples of 8, and the delay line's write pointer runs freely from reset, so each channel's markers fell on one history address in eight, and no word-for-word case used channel 1 as the reference.
The ``mode_switch`` run now makes each aperture the reference in turn and marks every fifth word for 1,280 words, so every one of the 256 history entries of that channel carries a marker once and no marker four times, with every output word compared exactly.
On a copy of the RTL with that bit stuck at 0 in channel 1 alone it fails::

   ERROR at 25361.500 ns: mode_switch: output at cycle 3367 is 142150260b0521583808044120660d01e0c8280c8, expected 342150260b0521583808044120660d01e0c8280c8 (exact)

The next draw (commit d4918bb) caught 28 of 30 and 18 of 20. Its survivors are those of :doc:`mutants_2` (the correlator's ``pass_done`` in two channels, the template's pair sums at period code 4, the tracker's coarse operand).

The partition's draws in its sign-off runs at 6bd0d8d and d4918bb caught 29 of 30 and 18 of 20.
Its new survivor is ``soft_tuser_early`` without its reset.
The flop loads ``read_user`` on every clk_core edge, and after every release of rst_n clk_core runs at least two edges while the partition is still in reset, with ``read_user`` held at 0, so the flop is 0 when the partition leaves reset with or without its own reset, as :doc:`mutants_2` found for ``pass_done``.
No sequence within the specification shows it at a port, and it stays a survivor.

The sign-off runs of the second layout at 72d5afa drew the same: the top caught 28 of 30 and 18 of 20, the partition 29 of 30 and 18 of 20, with the survivors named above.

The runs of the third layout at 8c45daf drew again. The top caught 28 of 30 and 18 of 20, and its survivors are those of :doc:`mutants_2` (``pass_done`` without its reset in ``u_channel0`` and ``u_channel2``, the template's ``level_one`` at period code 4, the tracker's coarse operand). The partition caught 29 of 30 and 18 of 20, with ``soft_tuser_early`` without its reset (above) and two survivors new to this draw:

- ``u_delay_line.current_zero`` without its reset (all mutants). The flop loads ``current_zero_copy`` on every clk_core edge, and the partition's reset holds that register at 1. After every release of rst_n, clk_core runs at least two edges while the partition is still in reset, so ``current_zero`` is 1 when the partition leaves reset with or without its own reset, as for ``pass_done`` in :doc:`mutants_2`. aresetn alone never reaches the partitions.
- The enable of ``u_correlator.pass_base`` and ``pass_fine`` stuck at 1 in place of ``pass_end`` (control). The two registers then follow ``base`` and ``fine`` one cycle late instead of holding the values of the pass's last cycle. Both are read only when ``pass_done`` is set, two cycles after that last cycle. ``base`` and ``fine`` change only at the edge after a pass's first cycle, and a pass takes 64 cycles (specification, Correlator), so the earliest new value, from a pass that starts in the cycle after the last one, appears in ``base`` and ``fine`` in the cycle that reads the two registers and reaches the mutant's registers a cycle after that. The mutant therefore holds the same values wherever they are read, and no sequence within the specification shows it.

Neither can fail a test of the bench, and both stay survivors.

Weaknesses of the tests
-----------------------

- ``marker_moves`` places its writes on this bench's own write timing (a write queued on a line reaches clk_core 8 or 9 cycles later, the second 16 or 17), with windows of 8, 6 and 4 lines. If the bench's master or the crossings' latency moved by more than about two cycles, the case would still pass on the mended RTL but could stop catching the old fault, and nothing at the ports would tell.
- The STATUS case relies on two simulated latencies (11 and 12 cycles). If they change, its own checks (exactly one fine update during the acquisition, later than 32 cycles after the response) fail the case rather than let it pass silently.
- The monitor holds the READYs to the second aclk edge after an rst_n assertion, which holds in simulation only. The third edge, the worst case in silicon, is not simulated.
- TUSER without TVALID on an aperture other than the reference is checked only as having no effect at the ports.
- The TVALID history is covered less well: ``out_tvalid`` is the OR of the four channels' TVALID, and the traffic has TVALID high on every channel, so a TVALID history bit stuck at 0 in one channel shows only where the other three are idle (the ``offset_steps`` case alone has one aperture valid on its own).
- The marker window of ``mode_switch`` marks every fifth word at k = 0, where a symbol is four words. The tracker is idle there, so no integration depends on it, but it is outside the rule that TUSER marks every Pw-th word.
