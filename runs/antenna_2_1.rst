Antenna diodes at the hardened edges (2.1)
==========================================

The sign-off antenna check runs check_antennas on the routed database.
There the SRAMs' abstract and the partition's abstract carry no antenna figures, so the check cannot judge a gate inside them against the metal outside, nor count the SRAM's own wire behind its pins.
The kit's antenna rule read on the GDS, with the metal and gates inside the blocks, is the check that sees those nets: ``make check-antenna-gds`` (``scripts/antenna/check_antenna_gds.sh``) runs the kit's antenna deck on each level's final GDS from a copy made at run time in which a driver or diode counts for a gate only from the metal layer that joins it, and fails on any gate over a cumulative metal ratio of 220 (the technology LEF's limit is 200; ratios from 200 to 220 are listed) and on any marker of the deck's other antenna rules.
``signoff/pending`` lists the sign-off check's blind spot as a ``tool:`` row with this check in its place.

The check was not run on the layout before this one, whose build folder was not kept.
Its own test (``make check-antenna-gds-bad``, part of ``make test``) generates three layouts (``tests/cases/antenna_gds/generate.py``): one with a gate under a Metal1 plate of 311 times its area and no diode, and a gate under such a Metal2 plate whose diode only Metal3 joins, which the kit's own deck passes; the check must fail on exactly those two, at 311.2 on Metal1 and on Metal2. It must pass the first gate with a diode on its plate, and fail on a layout with no gate, which it cannot judge.

Diodes
------

Both levels put one sg13g2_antennanp beside each gate that an input port drives, each input of a block-class instance (the SRAMs in the partition, the partitions at the top) and each gate of a standard cell that such a block drives (``flow/scripts/antenna_diodes.tcl``).
The flow inserts them after global routing and its setup repair, legalizes them and routes their nets incrementally ahead of the flow's antenna repair (``flow/scripts/global_route_post.tcl``); each post-route round calls the same procedure after its repair, which finds the flow's diodes by name and adds them only for the gates that the round put on such a net.
A net whose loads, diodes counted, would go over the fanout limit of 8 gets no diode for that pin, and the log names it.

.. list-table:: Diodes put in by the flow after global routing (``5_1_grt.log`` of each level)
   :header-rows: 1

   * - Kind
     - Partition
     - Top
   * - Gates behind input ports
     - 197
     - 347
   * - Inputs of the SRAMs (partition) and the partitions (top)
     - 615, one left out: ``u_delay_line.u_sram_low.u_macro/A_ADDR[6]``, whose net has 8 loads
     - 785, three left out: ``cfg_period_code[2]`` of ``u_channel2`` and ``cfg_period_code[0]`` and ``[1]`` of ``u_channel3``, whose nets have 8 loads
   * - Gates that the SRAMs or the partitions drive
     - 64
     - 1,202, 18 left out on nets of 8 to 14 loads
   * - Diodes of the flow's own antenna repair
     - 2
     - 4

In the partition the legalizer moved no cell more than 69.2 um (the diodes by the SRAMs' pins, past the macro halo), in the top 67.9 um.
The partition's post-route round found all 876 of the flow's diodes in place and added none.

Partition
---------

The partition was laid out from an empty build folder at commit 2665cc9 (RTL unchanged since 99e6bdf), with its post-route round (``make eco-channel``) and views, and signed off in the ``make signoff SIGNOFF_FLAGS=--record`` of commit 8390156.
Its round's log (``6_0_eco.log``): ungated registers 1.988 ns on average, -0.261 to +0.185 ns about it; 13 late gates moved one tree level up, 2 padding buffers out, 21 buffers in ahead of early gates and registers, ``gen_history[6]`` (+0.179 ns) and ``gen_bin[7]`` (+0.161 ns) left where they are for the fanout limit; repair_design split 5 nets over the fanout limit with 6 buffers and the hold repair added one buffer.
The ``[frozen]`` comparison with the routed flow database counted 28 cells added, 4 removed and 368 nets rerouted, with ports, logic, pins and outline unchanged.

The GDS antenna check on the partition's final GDS (its ``eco`` variant) found no marker, in 982 s; on the routed flow database's GDS, before the round, none either, in 1,116 s.

Top
---

The top was laid out on the new partition's views in the same build folder at commit 2665cc9 (RTL unchanged since c892c6d), with its post-route rounds (``make eco-top``): two at commit c1b179b, and the third, below, at commit 0fcabac.
The first round read the top's 5,942 clk_core registers at a mean of 3.784 ns and the partitions' mid-range insertion at 1.889 ns, and tapped ``delaynet_40_clk_core`` (pins at 1.931 ns by its estimate, one tap earlier than the tree stage's); it delayed the capture gate's 127 registers by three buffers, cloned three buffers over the fanout limit and buffered six partition outputs for slew, and its own diode call added 6 diodes for the gates of those buffers (all 1,190 others in place). Its estimate read +0.113 ns of setup.

The first sign-off run of this top, at commit 8390156, failed one check, ``electrical``: ``place17860/X`` drove 322.2 fF in every mode at the slow corner, against the limit of 300 fF. That buffer drives bit 16 of the template window to two partitions, and its wire to the farther one is about 700 um.
The second round (``flow/scripts/eco_cap_edits.tcl``) therefore first gives the farthest load of each driver that its timer reads above 0.28 pF on the first round's extraction, with that load's antenna diodes, to a sg13g2_buf_4 at the driver. Its timer reads many more drivers there than the sign-off run does: 34 were split, among them ``place17860`` (to ``u_channel3/template_window[16]``, 725 um away); 6 clock nets and the partitions' own output pins stayed as they were. A first run of that round also split three nets of the partitions' clock tree and two leaf nets of the top's, and was stopped before its result was used; clock nets are now left out. The round then sized 2 cells, added 71 cells in all and rerouted 146 nets (estimate +0.109 ns).

After that round the top gave SIGNOFF PASS (31 passed; setup +0.106 ns in func_a, +1.161 ns in func_b, +5.250 ns in shift, hold +0.050 ns, 255.13 mW, IR drop 0.213%; commit c1b179b).
The GDS antenna check failed on it (commit d1f457c's layout, 2,179 s), as on the first round's top (2,498 s): one gate inside ``u_channel2`` near its east edge at (2853.6, 1501.8) um read 713.3 against the limit of 200, first over on Metal3, and two gates read 205.6 (inside ``u_channel1``) and 200.0 (``place18874``), which stand under 220.

Diode joins
-----------

The gate at 713.3 is the input of the delay cell ``hold16260`` inside the partition, the only gate behind the partition pin ``template_window[15]``.
Its diode inside the partition stood 57.2 um from it and the top's diode of that pin 37.7 um from the pin, where the legalizer had found free sites, and the router joined each to its pin only over Metal5.
So the top's wire on that net below Metal5, about 131 um of Metal2 and 106 um of Metal3 besides the Metal4 to the other partition, counted against that gate with no diode.

``scripts/antenna/diode_joins.py`` reads the routed DEF and names, for each diode of ``antenna_diodes.tcl``, the lowest metal through which it joins the pin that it protects (``flow/scripts/antenna_joins.tcl`` writes the pins from the database; ``make check-diode-joins``, part of ``make test``, runs it on a hand-drawn net with joins through Metal2, Metal3 and Metal4 and on two bad inputs, which must fail).
On the top after the second round it read:

.. list-table:: Edge diodes by the metal that joins them to their pin, top after the second round
   :header-rows: 1

   * - Protected pin
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
   * - Partition pins (785)
     - 0
     - 612
     - 98
     - 73
     - 2
   * - Gates of the top (1,555)
     - 428
     - 915
     - 178
     - 34
     - 0

The joins follow the distance: of the partition pins' diodes 10 to 20 um from the pin (the halo is 10 um), 500 of 524 were joined through Metal3, of those 20 to 30 um away 49 of 82, and of those 30 um or more away 63 of 179.
In the partition, 89 of the 197 diodes of gates behind its input pins are joined to their gate above Metal3 (36 through Metal4, 53 through Metal5); the GDS check of the partition alone finds no marker, and at the top the diode in front of the pin protects those gates where it joins the pin through Metal3.
Of the 347 diodes of the top's own input-port gates, 77 are joined above Metal3 (74 through Metal4, 3 through Metal5); those pins lie on Metal3 (268) and Metal4 (77).

A third post-route round at the top (``flow/scripts/eco_antenna.tcl``, variant ``eco``; the second round is now variant ``eco2``) moves diodes of partition pins that are joined above Metal3 into a row within 25 um of the pin, shifting the cells of that row aside by the diode's width where the row has no free site (clock cells are not shifted), reroutes the nets whose pins moved, reads the joins again and repeats once for diodes not yet moved.
A first version moved all of them: of 172 such diodes (a clock pin's aside) it moved 142 in two passes, shifted 586 cells and rerouted 480 nets. Afterwards 139 partition pins' diodes were still joined above Metal3, and the GDS antenna check on that top found no gate at or over 200 (2,474 s). But its sign-off run failed: four template drivers drove up to 352.5 fF against the limit of 300 fF, and setup was -0.082 ns from ``u_channel1/result_disc[6]``. A sizing round after it, with the capacitance split again and a buffer beside that partition output, mended setup and three of the drivers, but ``place17833`` still drove 351.5 fF: its net to ``u_channel1``, whose ends lie about 130 um apart, was routed over 1.5 mm, out to the die's east edge and back. The global route of that net alone on that database took the same way with the layer adjustments at zero and with ``-allow_congestion``: the upright tracks beside the partitions between its ends were full. Both rounds were withdrawn.
The round now moves only the diodes listed in ``flow/lamoille_bc/antenna_moves.txt``: the top's diode of ``u_channel2/template_window[15]``. It moved 13.7 um to 13.4 um from the pin, five cells shifted, ten nets were rerouted, and the diode now joins the pin through Metal3. The joins of the other diodes stay as in the table above, 383 of 2,340 joined above Metal3 (``6_eco_antenna.rpt``).

On that top, the layout of record, the GDS antenna check finds no gate over 220 (2,635 s): two cells stand over 200, a gate inside ``u_channel1`` at (2844.9, 918.8) um at 205.6, as before, and ``place18874`` at 200.4, each read as two markers.
The top gives SIGNOFF PASS (31 passed; setup +0.105 ns in func_a, +1.161 ns in func_b, +5.250 ns in shift, hold +0.050 ns, 255.13 mW, IR drop 0.213%, 49,242 placed cells, 871,799 um2; its ``[frozen]`` comparison with the routed flow database counts 281 cells added, 11 moved and 10 resized), and the unchanged partition SIGNOFF PASS again (30 passed, figures as in the table), in one ``make signoff SIGNOFF_FLAGS=--record`` at commit 0fcabac, which went on to the own checks. The own checks of that run pass: utilization (partition 62.0% final, top region 67.7%), port-register arrivals (-0.154 ns at the top, +0.152 ns in the partition, window 0.3 ns), clk_core insertion 4.054 ns (limit 4.6 ns) and skew 0.658 ns (limit 0.7 ns) through the hierarchy, flat timing (setup +0.089 ns in func_a at the slow corner, hold +0.050 ns in shift at the fast corner), scan shift through all 4 chains of the partition and all 20 of the top, the four-state reset simulation, the mode-switch gate simulation, the three broken netlists caught, and the GDS antenna check on both levels.

.. list-table:: Sign-off runs of this layout (partition and first top run at commit 8390156, top of record at 0fcabac)
   :header-rows: 1

   * - Figure
     - Partition
     - Top, first run (before the capacitance split)
     - Top of record (three rounds)
     - Layout before (``ports_2_1``)
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL, 30 passed, ``electrical`` failed (322.2 fF)
     - SIGNOFF PASS, 31 passed
     - PASS on both
   * - Setup, func_a, slow
     - +0.360 ns
     - +0.111 ns
     - +0.105 ns
     - +0.370 ns, +0.105 ns
   * - Setup, func_b and shift, slow
     - +2.354 ns, +17.954 ns
     - +1.163 ns, +5.250 ns
     - +1.161 ns, +5.250 ns
     - +2.349 and +17.949 ns, +1.828 and +5.092 ns
   * - Hold, fast
     - +0.062 ns
     - +0.049 ns
     - +0.050 ns
     - +0.052 ns, +0.054 ns
   * - Static IR drop, worst rail
     - 0.114%
     - 0.213%
     - 0.213%
     - 0.112%, 0.245%
   * - Placed cells, cell area
     - 48,567, 777,844 um2
     - 49,208, 871,324 um2
     - 49,242, 871,799 um2
     - 47,682 and 773,007 um2, 46,498 and 851,719 um2
   * - Power, func_a workload, typical
     - 47.56 mW
     - 255.08 mW, partitions counted
     - 255.13 mW, partitions counted
     - 47.54 mW, 254.61 mW
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - as here
