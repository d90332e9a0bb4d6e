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

The top was laid out on the new partition's views in the same build folder at commit 2665cc9 (RTL unchanged since c892c6d), with its two post-route rounds (``make eco-top``).
The first round read the top's 5,942 clk_core registers at a mean of 3.784 ns and the partitions' mid-range insertion at 1.889 ns, and tapped ``delaynet_40_clk_core`` (pins at 1.931 ns by its estimate, one tap earlier than the tree stage's); it delayed the capture gate's 127 registers by three buffers, cloned three buffers over the fanout limit and buffered six partition outputs for slew, and its own diode call added 6 diodes for the gates of those buffers (all 1,190 others in place). Its estimate read +0.113 ns of setup.

The first sign-off run of this top, at commit 8390156, failed one check, ``electrical``: ``place17860/X`` drove 322.2 fF in every mode at the slow corner, against the limit of 300 fF. That buffer drives bit 16 of the template window to two partitions, and its wire to the farther one is about 700 um.
The second round (``flow/scripts/eco_cap_edits.tcl``) therefore first gives the farthest load of each driver that its timer reads above 0.28 pF on the first round's extraction, with that load's antenna diodes, to a sg13g2_buf_4 at the driver. Its timer reads many more drivers there than the sign-off run does: 34 were split, among them ``place17860`` (to ``u_channel3/template_window[16]``, 725 um away); 6 clock nets and the partitions' own output pins stayed as they were. A first run of that round also split three nets of the partitions' clock tree and two leaf nets of the top's, and was stopped before its result was used; clock nets are now left out. The round then sized 2 cells, added 71 cells in all and rerouted 146 nets (estimate +0.109 ns).

After that round the top gives SIGNOFF PASS (31 passed; setup +0.106 ns in func_a, +1.161 ns in func_b, +5.250 ns in shift, hold +0.050 ns, 255.13 mW, IR drop 0.213%; commit c1b179b).
The GDS antenna check has not been run on the top of record. On the top of the first post-route round, before the capacitance split, it fails (2,498 s): one gate inside ``u_channel2`` near its east edge at (2853.6, 1501.8) um reads 713.3 against the limit of 200, first over on Metal3, and two gates read 205.6 (inside ``u_channel1``) and 200.0 (``place18874``), which stand under 220. That miss is open and its cause is not yet found. The own checks through the hierarchy and the gate-level checks have not been run on this layout.

.. list-table:: Sign-off runs of this layout (commit 8390156)
   :header-rows: 1

   * - Figure
     - Partition
     - Top, first run (before the capacitance split)
     - Layout before (``ports_2_1``)
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL, 30 passed, ``electrical`` failed (322.2 fF)
     - PASS on both
   * - Setup, func_a, slow
     - +0.360 ns
     - +0.111 ns
     - +0.370 ns, +0.105 ns
   * - Setup, func_b and shift, slow
     - +2.354 ns, +17.954 ns
     - +1.163 ns, +5.250 ns
     - +2.349 and +17.949 ns, +1.828 and +5.092 ns
   * - Hold, fast
     - +0.062 ns
     - +0.049 ns
     - +0.052 ns, +0.054 ns
   * - Static IR drop, worst rail
     - 0.114%
     - 0.213%
     - 0.112%, 0.245%
   * - Placed cells, cell area
     - 48,567, 777,844 um2
     - 49,208, 871,324 um2
     - 47,682 and 773,007 um2, 46,498 and 851,719 um2
   * - Power, func_a workload, typical
     - 47.56 mW
     - 255.08 mW, partitions counted
     - 47.54 mW, 254.61 mW
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - as here
