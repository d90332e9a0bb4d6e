Top, fifth sign-off: edits by hand ahead of the ECO's resizer, SIGNOFF PASS
===========================================================================

This run takes the routed top of :doc:`top_signoff_4` (RTL of commit 09831cb, flow of commit e31553f, the flow variant ``base``) and runs the ECO round again from it, with the edits of ``flow/scripts/eco_edits.tcl`` ahead of the resizer.
The partition is unchanged and keeps its SIGNOFF PASS of :doc:`channel_signoff_3`.
The routed database, the sign-off extraction that the ECO reads and every input of the round but the ECO scripts are those of :doc:`top_signoff_4`, so the round was judged against the same start: in the ECO's own timing with the sign-off extraction::

   ECO before slow setup   0.009 ns  hold   0.188 ns  max cap 139  max slew 13  max fanout 2
   ECO before fast setup   2.468 ns  hold  -0.009 ns  max cap 34  max slew 0  max fanout 2

Causes read from that database
------------------------------

Each open class of :doc:`top_signoff_4` was traced on the routed database with the sign-off extraction loaded.

- Fanout. The two nets over the limit of 8 are ``net18862``, driven by the buffer ``place18863`` on the template's read select, and the output of ``u_combiner.out_tdata[88]``. Each has 9 loads, and on each one of them (five on the second net) is an antenna diode that the router's antenna repair added after the flow's last design repair. In the previous round ``repair_design`` mended the first with a delay cell (1.2 ns), which set the setup miss of -0.585 ns.
- Slew. All 13 pins over the limit lie on two nets, ``soft_tdata[338]`` and ``soft_tdata[350]``, which ``u_channel2`` drives from its output pins across the top region to the combiner (0.43 pF on the pin, 2.653 ns at the far end). The resizer leaves nets that a partition's pin drives alone, so no round had touched them: the slew was the same before and after each earlier ECO.
- Skew and port arrivals. In the flat timing of the routed top (``make check-skew``), the top's registers arrive at 3.38 ns on average and the partitions' registers at 3.92 to 3.96 ns. The partitions' registers arrive 1.47 ns after their clock pins, where the partition's slow view gives 1.272 ns, and the top's registers arrive 0.33 ns earlier than the clock tree stage estimated (3.728 ns). The tree stage, which taps the delay chain from those two figures, therefore set the partitions' pins 0.55 ns too late. The median arrival of all clk_core registers (3.726 ns) is the partitions', and the top's port registers lay 0.55 to 0.59 ns before it.
- The configuration's capture-gate tree reaches its 127 registers at 2.906 ns. Its registers ``settings_core[64]`` and ``settings_core[65]``, the reference channel select, launch the design's worst path (+0.009 ns) through the 128-bit reference multiplexer of the combiner, so they cannot be delayed.

Edits
-----

``flow/scripts/eco_edits.tcl`` runs after the incremental global route has started and before ``repair_design``, and finds every object by query:

1. The partition clock root moves to the net of the delay chain that puts the partitions' pins at the top registers' mean less the partitions' own insertion as the flat timing measured it (``ECO_PARTITION_INSERTION`` = 1.47 ns), as long as the paths into the partitions keep 0.15 ns of their setup slack.
2. Each clock gate in ``ECO_DELAY_GATES`` gets tree buffers ahead of it up to the top registers' mean, but only as many as the setup slack of the paths that its registers launch allows, less 0.15 ns.
3. Each net that the timer reports over the fanout limit is split: a buffer driver is cloned beside the half of the loads farther from it (no stage is added; the net ahead of it must stay within the limit), and any other driver gets a sg13g2_buf_4 for the loads with the most setup slack. Antenna diodes stay on their net.
4. Each net driven by a partition output with more than 2.2 ns of slew at a load (0.3 ns under the limit) gets a sg13g2_buf_8 just outside the partition's edge at the pin.

``flow/scripts/eco.tcl`` now also bars delay cells (``sg13g2_dlygate*``) from design and setup repair, and frees them again for hold repair only.

From the round's log::

   [INFO FLW-0950] Top clk_core registers: 5804, mean arrival 3.381 ns.
   [INFO FLW-0952] Partition pins at 2.470 ns, wanted at 1.911 ns.
   [INFO FLW-0954] Partition clock root taps delaynet_26_clk_core (was delaynet_31_clk_core); setup slack into the partitions was 1.504 ns.
   [INFO FLW-0956] u_config.u_capture_gate.u_cell: 127 registers at 2.906 ns, launch slack 0.007 ns, 0 buffers ahead.
   [INFO FLW-0957] net18862: fanout 9, place18863 (sg13g2_buf_8) cloned as eco_clone_0 for 4 loads.
   [INFO FLW-0958] net4878: fanout 9, eco_fanout_1 (sg13g2_buf_4) takes 2 loads with the most setup slack (2.753 ns and more).
   [INFO FLW-0961] Buffered 14 partition output nets.
   ECO after  slow setup   0.154 ns  hold   0.232 ns  max cap 139  max slew 2  max fanout 0  cells added 57 resized 2  nets rerouted 121
   ECO after  fast setup   2.709 ns  hold   0.050 ns  max cap 34  max slew 0  max fanout 0  cells added 57 resized 2  nets rerouted 121

The 14 buffered nets are all ``u_channel2``'s, with 2.203 to 2.653 ns of slew.
The gate delay added nothing, since the reference select leaves no slack to spend.
The same log reads -7.561 ns of setup between the edits and the resizer; that figure was read before the new nets had any wire or extraction, and it was not traced further.
``repair_design`` then added one buffer for a fanout miss left after the edits, and hold repair 40 hold buffers (38 endpoints).
The first attempt of this round stopped on a unit error in the script (slack read as seconds), and a second on a bracket escape in an instance name; both were mended before the round of record, which ran in 19 minutes on 8 threads.

Sign-off
--------

``signoff run signoff/lamoille_bc.toml -j 10 --record`` with the two rows of the top's slack and electrical classes taken out of ``signoff/pending`` (a first run with them still in failed only on "nothing fails under the pending row")::

   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS lamoille_bc: 31 passed; not applicable: rebuilt, faults, record

.. list-table:: Top, sign-off figures
   :header-rows: 1

   * - Figure
     - :doc:`top_signoff_4`
     - This run
   * - Setup WNS, func_a slow (ns)
     - -0.585 (131 endpoints)
     - +0.166
   * - Setup WNS, func_b slow and shift slow (ns)
     - met
     - +2.160 and +5.599
   * - Hold WNS, fast corner, every mode (ns)
     - +0.047
     - +0.048
   * - Pins over the slew limit
     - 13
     - 0
   * - Pins over capacitance or fanout limits
     - 0
     - 0
   * - Cells added, resized by the ECO
     - 58, 6
     - 57, 2
   * - Cell area (um2)
     - 815,664
     - 815,709
   * - Power (mW), static IR drop
     - 303.7
     - 303.9, 0.34%
   * - Sign-off's own clock figures, func_a slow
     - not read
     - clk_core mean arrival 3.220 ns, clock skew 0.723 ns, port skew 0.132 ns

This is the top's first SIGNOFF PASS.
It was not made by a clean-checkout ``make signoff``: the flow database is that of :doc:`top_signoff_4`, and only the ECO round and sign-off ran again.
``make eco-top`` runs the same round with the same edits, so a clean checkout rebuilds this layout as long as the flow repeats at its fixed thread count.

Own checks
----------

``make check-gatesim`` and ``make -k check-sta`` ran at commit 116fd59 on this layout, the partition of :doc:`channel_signoff_3` and the two sign-off runs' extraction::

   PASS scan_shift: 20 chains, 488 to 1934 flops, 27280 in all (top, 2432 cycles, 1739 s)
   PASS scan_shift: 4 chains, 1312 to 1312 flops, 5248 in all (partition, 2432 cycles, 328 s)
   PASS reset_four_state: 11 control output bits known in every clk_a cycle from the release (seed 1, 155 s)
   PASS mode_switch_gates: 4 switches, shortest clk_core high 3.636 ns, low 3.636 ns (limit 3.636), latency A 10 10 10, B 10 10 cycles (seed 1, 181 s)
   PASS bad_inputs: 3 of 3 broken netlists caught
   PASS utilization: partition 51.3% at the floorplan, 59.7% final; top region 56.3% at the floorplan, 69.4% final (targets 52% and 54% within 3.0 points)
   PASS port_arrivals: lamoille_bc func_a -0.198 ns, lamoille_bc func_b -0.198 ns, lamoille_bc shift -0.198 ns, aperture_channel func_a -0.185 ns, aperture_channel func_b -0.185 ns, aperture_channel shift -0.185 ns (window 0.3 ns)
   PASS clock_insertion: func_a slow 3.657 ns, func_b slow 3.570 ns (limit 4.6 ns)
   FAIL clock_skew: func_a slow 0.953 ns, func_b slow 0.953 ns (limit 0.7 ns)
   PASS flat_timing: setup WNS 0.031 ns (func_a slow) TNS 0.00 ns, hold WNS 0.048 ns (func_a fast) TNS 0.00 ns

Flat timing ran every mode at every corner, shift included, in 45 minutes; its worst setup path lies inside ``u_channel1`` (``period_code_reg[1]`` to ``u_histogram.bin_total[287]``, the partition's own +0.031 ns).
The bad inputs are the broken netlists of each gate-level check (a cut chain link, a flop without reset, a mux without break-before-make), and each was caught.

.. list-table:: Own checks, before and after
   :header-rows: 1

   * - Check
     - :doc:`top_signoff_4`
     - This run
   * - Port-register arrivals (window 0.3 ns)
     - 0.590 ns early (fail)
     - 0.198 ns early (pass)
   * - clk_core skew (0.7 ns)
     - 1.374 ns
     - 0.953 ns (fail)
   * - clk_core insertion (4.6 ns)
     - 4.076 ns
     - 3.657 ns
   * - Flat timing
     - setup -0.585 ns, shift not finished
     - met in every mode and corner, setup +0.031 ns, hold +0.048 ns

The skew's early end is ``u_config.offsets_core[11]`` (2.898 ns) behind the configuration's capture gate and its late end ``u_tracker.peak_value[56]`` (3.657 ns), both in the top.
The re-tap brought the partitions' registers to 3.22 to 3.58 ns, within the top's own spread of 2.90 to 3.66 ns, so the partitions no longer set either end.
With the round's result timed again with the sign-off extraction, the configuration registers that launch the least slack are ``settings_core[1]`` (+0.240 ns), ``[65]`` (+0.364 ns), ``[0]`` and ``[64]``; a model of the flat tree of :doc:`top_signoff_4` (the ``make check-skew`` dump, with the re-tap applied) gave 0.956 ns without a gate delay, which the routed result met at 0.953 ns, 0.775 ns with 0.2 ns and 0.684 ns with 0.3 ns, which those paths cannot give up with the ECO's 0.15 ns margin.
The skew stays open in ``signoff/pending`` with its three attempts.

Repeat and views
----------------

The round was run a second time from the committed scripts of commit 116fd59 (after the shared clock-tree procedures moved into ``flow/scripts/clock_sinks.tcl``) as the flow variant ``eco_r``: its DEF and netlist equal those of the layout of record line for line.
``make views`` then wrote all 28 views from both signed-off layouts, with the verdict PASS for each level in the manifest, and both pin tables matched those in the repository.

``scripts/equiv/template_proof.sh c909448``, the template half of ``make check-equiv``, as committed in 116fd59, proved the template histogram equal to its text at c909448 in 26 minutes (base case to depth 7 by bmc3 in about 19 minutes, induction step by smtbmc in about 26, side by side; ABC's pdr was still running and was stopped); the depth-10 attempt of :doc:`top_signoff_4` had left it undecided. ``make check-equiv-bad`` then found a counterexample in both broken copies of the template and failed both broken copies of the tracker. A whole ``make check-equiv`` at commit 11fad61 then passed both proofs (the tracker against ec2a5b4, and the template again at depth 7) in 29 minutes.
