Design review
=============

The plan was reviewed independently before design work started, against the requirements and the plan alone.
Each finding below is a fault shown with a concrete case.
Rows R1 to R18 come from the first review.
Rows C1 to C6 come from a second review of the revised plan, and every one of them was held for the plan.
All fixes are in the specification, which is the plan of record.

In the last column a plain name (``acquire``, ``resets`` and so on) is a run of the top-level testbench ``tb/lamoille_bc_tb.sv``, and a model check is one of the self-checks in ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Apertures at 0, 5, 17 and 40 slots with every offset at 0. Against the combined template each channel peaks at lag 0 from its own share of the sum, so no offset moves.
     - serious
     - The coarse template is the reference aperture alone (LOOP register, aperture 0 after reset). The combined template is used only for tracking.
     - ``acquire``
   * - R2
     - With y = g((8 - f)x[i] + f x[i+1]) a larger f made the output earlier, so a step from 10.875 to 11.000 slots moved it by 1.875 slots.
     - serious
     - Slot 0 is the earliest and y = g((8 - f)x(n - D) + f x(n - D - 1)), which gives a delay of exactly D + f/8.
     - model check of the interpolator sweep in 1/8 steps across a word boundary, ``latency_a``
   * - R3
     - With the write at edge 2 and the read at edge 3, D = 4080 to 4095 read the address that port A was writing (257 words needed in 256). The macro has no conflict handling.
     - serious
     - The read is on the write edge at (t - W) mod 256, and W = 0 is served from the input register.
     - ``delay_limits`` at D = 0, 15, 16, 4079, 4080 and 4095 with f = 7, with the SRAM wrapper's simulation model flagging any same-address access of the two ports
   * - R4
     - An offset step from 31.875 to 32.000 gave word delays of 31.875, 31.0, 16.0, 16.0 and 32.0, which lost 15 slots and repeated 16.
     - serious
     - W, S and f are sampled together at the read edge, and S and f travel with their word.
     - ``offset_steps``, model offset-step check
   * - R5
     - A common offset on all four channels changes no discriminator. The PI integrators random-walk and a rounding bias ramps every offset into a limit.
     - serious
     - A common discriminator is subtracted before the loop filters (the mean at first, the reference aperture's since C2). The filter keeps guard bits below 1/8 slot and rounds to nearest.
     - ``tracking``, a long run in which the reference offset stays where software set it
   * - R6
     - The top's named registers alone (3,900 scan flops, 248,700 um2) left 6.4 um2 for each logic cell, and the SRAMs need 40 um halos rather than 10 um.
     - serious
     - Areas are estimated from register counts at 63.5 um2 a scan flop and 11 um2 a logic cell. The partition core is about 2,400 x 450 um and the die about 2,850 x 1,900 um.
     - cell counts of the first synthesis, ``make check-utilization`` (51.3% and 53.0% at the floorplan, 59.7% and 63.8% routed)
   * - R7
     - The mux's three cells take about 0.6 ns at the slow corner, not 0.4 ns. With an 880 um leg from clock pins on the south edge, the port driver and the 5% derate, insertion came to about 4.5 ns of 4.6 ns. OCV on 3 ns of divergence costs about 0.3 ns of the 0.7 ns skew.
     - serious
     - Clock pins are on the east edge beside the mux. Insertion is budgeted at 3.8 ns (4.0 ns derated). Skew is measured with derates on the unshared path, and the tree gets 0.2 ns per level.
     - ``make check-insertion`` and ``make check-skew`` in ``func_a`` and ``func_b``: insertion 3.657 ns and skew 0.674 ns (both pass) on the levels of release 1.0 (:doc:`runs/release_1`); skew 0.953 ns, with the configuration's gated tree early, on those of :doc:`runs/top_signoff_5`; 3.53 ns and 0.736 ns on those of :doc:`runs/top_signoff_3`
   * - R8
     - A 40-bit carry-propagate add with shift and saturation needs about 6.2 ns of the 5.95 ns available, and a loop filter with shift, add and clamp about 6.5 ns.
     - serious
     - The channel resolves late minus early itself. Resolve, error, and the two loop-filter stages get a cycle each, so the loop takes 7 cycles to the read and 10 to the interpolator. The error cycle holds only the subtraction, since its inputs cross the die, and the gain shifts go with the integrator.
     - loop latency checked word by word in ``tracking`` (``fine_k5``, ``fine_k6``), the split proven cycle-equal at the tracker's outputs (``make check-equiv``), and routed timing of those stages in :doc:`runs/top_signoff_3`
   * - R9
     - aresetn alone in func_b returned the mode register to func_a and switched clk_core under traffic. The toggle handshakes then loaded defaults or not depending on the parity of past writes. A mux leaving rst_n with clk_a enabled could also release clk_core's reset before the select for clk_b arrived.
     - serious
     - The mode register is reset by rst_n only. Both halves of every handshake are reset by either reset and the aclk side resends the held registers. AWREADY and ARREADY stay low while either side is in reset. The mux leaves rst_n with neither source enabled and releases clk_core's reset only once the selected source runs.
     - ``resets``, each reset alone at its minimum length in mid-traffic in func_a and func_b, then an access in the first cycle after release
   * - R10
     - A correction of -0.25 at D = 0.125 wrapped to 4095.875, which the loop cannot tell apart modulo P, and the stream sat 4,096 slots late while the loop reported lock. A coarse peak of -3 read as unsigned gave +61.
     - serious
     - Offsets saturate with a sticky STATUS bit, the coarse peak is a signed lag of -32 to +31 bins, and software starts offsets mid-range.
     - ``acquire`` with corrections pushing outward at both limits, model lag check
   * - R11
     - A bin collects up to 2^(n+k) x 255. At n + k = 9 a bin of 70,000 read as 4,464 and the search took a false peak, and L = 4 needs such long integrations.
     - serious
     - The accumulating bins are 20 bits and saturate, a programmed shift with saturation gives the correlator its 16-bit bins, the bank is frozen for a whole search, and the register map limits n + k to 12.
     - ``histogram_limits``, the longest legal integration at k = 6 with full-scale counts
   * - R12
     - When L does not divide 64 the coarse search takes more than 4,096/L cycles (448 against 410 at L = 10).
     - minor
     - L is 4 or 8.
     - ``acquire``, SEARCH register reads 4,096/L (1,024 at L = 4)
   * - R13
     - At k = 5 and 6 consecutive words land in one bin, and a read-modify-write pipeline dropped every other word.
     - minor
     - The binning network sums a bin's words before the bin adders.
     - ``histogram_limits``, model fold check
   * - R14
     - Rise and fall asymmetry narrows steady clk_a pulses to about 3.59 ns, so a pulse check with delays has no margin against half a clk_a period.
     - minor
     - Pulses are checked in a zero-delay netlist simulation, and real widths are left to the timer's minimum pulse width check.
     - mode-switch gate-level simulation, ``make check-gatesim`` (A to B to A at random phase, shortest pulse and latency in both modes)
   * - R15
     - The reset synchronizers in clk_a and clk_b were on scan chains that no scan clock reaches.
     - minor
     - They stay off the chains, with the clock mux's flops.
     - scan shift simulation through all 20 chains, ``make check-gatesim``
   * - R16
     - Stale delay-line data left after rst_n was marked valid.
     - minor
     - A fill counter zeroes the read data, with TVALID and TUSER low, until the word read has been written since rst_n.
     - ``resets``, rst_n in mid-traffic at a large offset
   * - R17
     - The port budgets referenced the AXI4-Lite ports to clk_core instead of aclk and gave rst_n and aresetn a 40% budget.
     - minor
     - AXI4-Lite budgets are taken against aclk's mean arrival, and rst_n and aresetn are bounded with set_max_delay.
     - ``signoff run --early`` on both levels, in the test command
   * - R18
     - With L x 32 result bits per partition about 980 wires crossed the middle of the top region, against about 1,840 vertical tracks (Metal2, Metal4, TopMetal1) that also carry local routing.
     - minor
     - Coarse results go one a cycle on a 32-bit bus during the next pass, and only the 16-bit fine discriminator is in the tracking loop.
     - global routing of the top without overflow (:doc:`runs/top_route_1`)
   * - C1
     - Each channel folded on its own symbol marker, so the tracker aligned markers rather than streams. With aperture 1 two words late, every D = 2048 and k = 0, both histograms peak in one bin at lag 0 and D1 stays at 2048 instead of moving to 2016.
     - serious
     - Held for the plan. Every channel and the template fold on one common phase, counted from ``out_tuser``, matched in latency and independent of every channel's offset.
     - ``acquire`` (the 32-slot case), model lag check
   * - C2
     - Subtracting the mean discriminator moved the output symbol boundary. At k = 4 with apertures 1 to 3 four slots late the loops settle at D0 = 2051 and D1 to D3 = 2047, so aperture 0's symbols start in output slot 3 and its latency moves.
     - serious
     - Held for the plan. The reference aperture's discriminator is subtracted, so its offset stays as programmed. ``out_tuser`` is the reference's ``soft_tuser``, and a symbol starts at slot S of the reference offset in the marked word.
     - ``tracking``, reference offset unchanged
   * - C3
     - A change of word offset joined the wrong previous word in the funnel shifter. From 2048.000 to 2047.875, 15 of the 16 slots came out 16 slots too old.
     - serious
     - Held for the plan. The previous word is replaced by zero counts in the cycle in which W changes, and the tracker places that word in the guard interval.
     - ``offset_steps``, model offset-step check
   * - C4
     - For long symbols the update landed mid-symbol (at k = 6 about word 74 of 256).
     - serious
     - Held for the plan. Each fine pass starts at a fold phase given per k, so the first word read with the new offset is the last word of a symbol.
     - ``tracking`` cases ``fine_k5`` and ``fine_k6``, word by word against the model, and the model's fine-pass timing check
   * - C5
     - Counters cannot rebuild TVALID gaps across a long delay (W = 128 with 10 valid words, 3 idle, 20 valid and 5 idle).
     - serious
     - Held for the plan. The channel keeps 256-entry TVALID and TUSER histories in flops, read with the SRAMs, and ``out_tvalid`` is the OR of the four ``soft_tvalid``.
     - ``offset_steps``
   * - C6
     - An asynchronous assertion of aresetn clears the slave's write enable and data at slightly different times, so it could write a wrong value into the mode register and switch clk_core.
     - serious
     - Held for the plan. Two synchronizing flops that aresetn does not reset block the mode register's write enable, and the slave is reset one aclk cycle later. The minimum length of aresetn covers both.
     - ``resets`` with aresetn alone in func_b, four-state reset simulation in ``make check-gatesim``


Template histogram split bins
-----------------------------

The template histogram was changed after the RTL freeze for the setup misses of :doc:`runs/top_signoff_3` (:doc:`runs/top_template_1`), and each round of the change had one independent review, from the specification and the change alone, that tried to break it.
This first review covers the split bins and the total, the text of the first round.
The change keeps each 22-bit template bin as two 11-bit halves.
The low half is added to in the lanes' cycle, and the high half one cycle later with the low half's carry and the word's top three bits.
The total became one add of two registers.
We ran the new text beside the previous one (commit c909448) in ``tb/run_template_review.sh``, which compares ``template_window`` and the whole template bank every cycle.
The bench also checks the bank against the specification.
From 8 cycles after the end word of a copied integration reaches the module, every bank entry must equal sat16((bin - mean) >>> template_shift), computed by the bench from the words it sent, and the bank must rotate with each pass.

The constrained mode follows the fold phase rules.
The phase counts 0 to Pw - 1 and restarts at 0 on a symbol mark, ends fall on phase Pw - 1 only, and the tracker's pass and copy timing is kept.
A source switch discards the next symbol end, and a period code change is made between integrations.
This mode fails on any difference.
The free mode drives arbitrary phases, ends, period codes, source switches, resets, rotations and scan_en, and sorts every difference into a class.
It fails only on a difference that no class explains.

Each mode ran with seeds 1, 2 and 3 in Verilator 5.046, two-state with random initial values, using the latch-and-AND clock gate model in ``scripts/gatesim/clock_gate_cell.v``.
Every seed ran 4,320,776 constrained cycles, with no difference at the window or the bank and between 48,045 and 54,380 templates checked against the specification, and 2,400,000 free cycles.
Icarus 13 rejects the new text (see the last row), so a copy with the four selects written as casts was proved equal to it with Yosys and run in Icarus at one fiftieth of the length (86,413 constrained and 48,000 free cycles), with the same results.
Four broken copies each failed on the first case: the high half clocked by ``group_hit``, the carry dropped, the high half read with ``read_select`` and the mean taken from ``total``.

.. list-table::
   :header-rows: 1

   * - Case
     - What happened
     - Class
   * - The same group on consecutive cycles with carries out of the low half, for k = 0 to 6.
       The bench steers low halves to exactly 2047 and then adds 1.
       It also hits the same bin on consecutive cycles (k = 5 and 6) and runs bins of n + k = 12 up to high halves of 2040 and more.
     - No difference.
       Seed 1 saw 1.66 million high-half updates with a carry, 1.46 million of them straight after a high update of the same group, and 887,000 low halves stepped over from 2047.
     - No issue
   * - The last word of a symbol and of an integration, copied or discarded, including an end on every symbol at k = 0 (a conversion every 4 cycles).
     - No difference, and the template is complete 8 cycles after the end word.
     - No issue
   * - An end word that falls in group 0 (an end at a phase below 2^k, free mode only).
     - Group 0 is read in the cycle in which the end word's high half is written, so the new text converts it without the word's carry and top bits.
       The previous text included them (13,715 group reads in seed 1).
       The last word of an integration is at phase Pw - 1, which is in group 3 for every k.
     - Outside the specification
   * - Word j after a copied end falling in group j, for j = 1 to 3 (a forward jump of the fold phase, free mode only).
     - The new text converts that group with the next integration's low half and the old high half.
       The previous text converts the next integration's whole bin, so both texts differ from the specification (31,160 reads).
       A phase that restarts at 0 after an end puts word j in a group below j.
     - Outside the specification
   * - A period code written while integrations run.
     - Written between integrations (759 changes), the two texts agree.
       Written anywhere (1,476 changes in free mode), they differ only through the two rows above.
       The specification now leaves such an integration undefined.
     - Outside the specification
   * - The template source switched between the reference and the combined stream, with the reference stream 1 to 4 words ahead.
     - The two texts agree.
       The module takes phase, end and copy from the selected stream, so a switch to the reference skips up to that lead of words and can drop the symbol end that the tracker discards.
       The next copied integration then holds combined words from before the switch (10 integrations in 1,994 constrained switches).
       This holds for both texts.
     - Not this change.
       In the top, read in the RTL and not simulated: the reference markers are the tracker's second fold stage and the combined markers its third, so the reference leads by one word, and the source select changes in the cycle t0 in which the tracker enters ``ACQUIRE_RESTART`` or ``TRACK_RESTART``, the only states entered with a change of source.
       The switch skips or repeats the fold word of cycle t0 - 3 at the template, while the tracker takes its discarded end from the fold stage only from cycle t0 on, and the template sees that end two or three cycles later, from the new source.
       So the switch cannot fall between the two copies of the discarded end in the top, and the copied integration after it holds words of the new source only.
       Release 2.0's case ``template_switch`` simulated this (row T1) and corrected the reading in two places: the words hit are the fold words of cycles t0 - 4 and t0 - 3, since the reference leads by two words at the template, and clearing TRACK also changes the source, on the way to idle, without a restart.
   * - The bank frozen for a pass or a coarse search, with ends during and just after it discarded, and a conversion after it.
     - The bank rotates 64 places per pass and returns unchanged.
       The window matches bins (j + m) mod 64 in every pass cycle, and the next conversion loads the new template (569 passes in the search case).
     - No issue
   * - Core reset in the middle of an integration, asserted at random points in the cycle, 1 to 6 cycles long, at every k.
     - A high-half update pending at the reset is lost, so the group keeps a torn bin.
       Every group is fresh after the reset and is rewritten on its first touch, so with the fold phase restarting at 0 no torn bin was converted (846 resets in seed 1).
       With the phase carried on through the reset (free mode), torn bins of untouched groups were converted (174 reads).
       The previous text converts the stale bins of those groups.
     - No issue.
       Outside the specification with the phase carried on.
   * - scan_en high in functional operation.
     - Every gate opens and both texts write every group, each in its own way, so the bins differ until each group is rewritten fresh (817 reads).
       scan_en is high only in the shift mode, in which the flops shift scan data.
     - Outside the specification
   * - The total and the mean.
     - The new total plus the registered word sum equals the previous total in every cycle of every run, resets included.
     - No issue
   * - Icarus 13 and the new text.
     - Icarus rejects the part-selects of variable-indexed packed elements at lines 183, 191, 192 and 250, which the previous text did not use.
       The project simulates netlists in Icarus, so nothing fails today.
     - No issue for the design.
       A four-state RTL run would need these written as casts.


Template histogram fetch stage
------------------------------

The second round of the change fetches each group into ``converted`` g cycles after the end and forms its differences a cycle later, registers the reference aperture's word in the combiner after its mux, and saturates the tracker's integrator on the sum's top bits.
A second engineer with no part in it reviewed it from the specification and the change, and brought the classifier of ``tb/run_template_review.sh`` in line with the fetch timing.
With seed 1 at the default length the constrained mode compared 4,396,776 cycles with no difference at the window or the bank and checked 176,539 groups against the specification, all passing, and the free mode compared 2,680,000 cycles with every difference classified.
A run at four times the length with seed 2 gave the same result (17,587,104 and 10,720,000 cycles).
The two ``saturate24`` texts were proven equal for every input by a Yosys SAT miter, and a copy that tests bit 22 fails it.

.. list-table::
   :header-rows: 1

   * - Case
     - What happened
     - Class
   * - Copied ends 4 cycles apart at k = 0 (integrations of n = 2, 0, 0 and 3)
     - The second conversion starts in the cycle in which group 3 of the first is fetched. Both templates match the specification group by group, and the text matches the previous one in every cycle.
     - No issue
   * - An end followed at once by writes to group 0, k = 0 to 6
     - Group 0 is fetched one cycle before the first word of the next integration reaches the lanes, so the fresh overwrite never reaches the fetch. The bank matches the specification.
     - No issue
   * - A write to group g in its fetch cycle, or in the cycle before (phase jumps, free mode)
     - The fetch holds the low halves of its own cycle and the high halves of the cycle before. It needs an end word outside group 3 or a group touched before its turn, which the fold phase never gives.
     - Outside the specification
   * - The specification said that the conversion reads group g in cycle g + 1 after the end
     - The text fetches group g in cycle g, which is safe for every legal phase sequence. The specification now says so.
     - Defect in the document, fixed
   * - ``difference`` in a cycle with an asynchronous core reset (Verilator)
     - In about 20 reset cycles ``difference`` did not equal ``converted`` less the mean of the cycle before. The reset clears ``loading``, so such a value never reaches the bank. The cause was not found.
     - No issue, cause not found
   * - The reference aperture written while the streams run (LOOP bits 17:16)
     - ``reference_word`` follows a new setting one word after ``out_tuser`` does. The one word lies in an integration that is already mixed, and the specification now asks for the reference to be held through a copied integration. Reviewed by reading only, not simulated.
     - Outside the specification
   * - A switch of the template source from combined to reference (from the first review)
     - The module takes phase, end and copy from the selected stream, so a switch can skip the symbol end that the tracker discards, and the next copied integration then holds combined words from before the switch. This holds for the previous text too, and rests on an assumed lead of the reference stream of 1 to 4 words. In the top the tracker takes its discarded end only after the switch (see the template review's table). This was first read in the RTL alone; release 2.0's case ``template_switch`` simulates it (row T1 below), and found the lead at the template to be two words, not one.
     - No issue in the top, simulated

Release 1.1: peak read-back
---------------------------

Release 1.1 adds PEAK0 to PEAK3 as a functional ECO on the release-1.0 top (:doc:`specification`, Tracker).
The plan of the ECO was reviewed against the released RTL, flow and run records, which gave rows E1 to E5.
The RTL patch was then reviewed from the specification and the patch alone, by working cases in the top-level testbench, which gave rows P1 to P9.
Rows P3 to P9 were worked and found to be handled, and they stay in the bench as cases.
The tasks ``review_*`` and the checks of ``acquire_peaks`` came in release 1.1's test patch and are part of the testbench from release 2.0. The ECO scripts named in rows E1 to E5 stay at release 1.1's commit (91b9ffb).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The release-1.0 ECO round (partition clock re-tap, capture-gate delay cells, fanout clones) is already in the released layout. Running ``eco_edits.tcl`` again would compute the gate delay anew from the +0.149 ns launch slack and create cells whose names exist (``eco_gatebuf_0``, ``eco_clone_0``).
     - serious
     - The functional stage applies none of those edits and stops if a cell with its own prefix ``eco11_`` exists already. In the buffering of the new loads and in the repair round every released cell and net outside the change is held with dont_touch, and a released cell on a changed net keeps its size. The repair round reads the sign-off extraction of the edited, routed database, since the start database's extraction has no wire on the new nets, and measures the change with it; it repairs on placement estimates, buffering the new nets by length and with a margin, because with the extraction alone the resizer could not buffer the nets that it makes (:doc:`runs/eco_1_1_repair`). A timing round follows on the routed, repaired layout and its own sign-off extraction: it sizes cells of the setup paths below 0.15 ns (a released cell only where its larger size fits in its own place, and it stays locked there) and puts a buffer after each gate whose stage takes over 0.35 ns, and after each gate of the change whose extracted output slew passes 2.2 ns, with the prefix ``eco11_t_``; a released cell that legalization would move stops the stage (:doc:`runs/eco_1_1_timing`, :doc:`runs/eco_1_1_signoff_4`). On the release-1.1 layout frozen passes with 0 cells moved.
     - ``make eco-layout`` (``eco/functional_eco.tcl``, ``eco/functional_repair.tcl``, ``eco/timing_eco.tcl``), frozen check of ``signoff/lamoille_bc_1_1.toml`` (:doc:`runs/release_1_1`)
   * - E2
     - 128 new clk_core and 128 new aclk sinks against 26 ps of skew margin. The status registers' leaves have about 6 free places, so most new sinks would land on distant leaves and slow every sink there, and one on the branch of ``u_tracker.peak_value`` (the late end of the worst pair) spends the margin.
     - serious
     - A new bit of a register stands with that register's released bits. It takes a leaf of its own tree whose registers arrive within 0.12 ns of the tree's mean, off the peak registers' branch and off every clock-gate tree, with room under the fanout limit of 8 and within 40 um. Where none has room, a copy of the nearest such leaf's buffer is put on that leaf's parent, if the parent has room, beside the flops and no more than 100 um from that leaf; where no parent near the flops has room, a copy of a near parent's buffer is put on that buffer's own parent and takes the new leaves.
     - ``make eco-check-edit-clocks`` on the edited layout, then ``make eco-check-skew``, ``eco-check-insertion`` and ``eco-check-port-arrivals``; on the release-1.1 layout (:doc:`runs/release_1_1`) skew 0.649 ns (release 1.0: 0.674 ns, limit 0.7 ns), insertion 3.683 ns in func_a (release 1.0: 3.657 ns), port-register arrivals -0.196 ns at the top (release 1.0: -0.198 ns), all passing
   * - E3
     - ``peak_value`` had no reset while ``peak_lag`` cleared on the control reset, so after aresetn alone LAG0 read 0 and PEAK0 the stale peak, and at power-up PEAK was unknown in RTL and random at gate level.
     - serious
     - The peak registers reset with the lags. The 128 reset pins that this connects, and their reset buffers, are part of the change.
     - ``resets``, ``review_reset_cases`` in ``resets``, ``make eco-check-reset-four-state``
   * - E4
     - ``scripts/gatesim/top_gates_tb.sv`` and ``tb/lamoille_bc_tb.sv`` expect ID 0x4C42_0100.
     - minor
     - The test patch changes both, and the ECO's own gate-level checks run from the patched copy.
     - ``axil``, ``make eco-check-reset-four-state``
   * - E5
     - Setting ``files.synth`` alone leaves design, bench, coverage, mutants and rtl on the release-1.0 RTL and testbench, so rtl fails at the new addresses and the new cases never run.
     - serious
     - The ECO's configuration names the design file ``build/eco/lamoille_bc.json``, which ``make eco-source`` writes with the patched copy. It lists the patched top-only RTL, the patched testbench and the cases, with the partition's sources at their released paths, and the patched synthesis reads the same list.
     - ``signoff run signoff/lamoille_bc_1_1.toml``
   * - P1
     - ACQUIRE written after the power-on reset, then STATUS read at once. STATUS bit 0 read 0 twice and first read 1 116 ns after the write response (func_a), while LAG1 and PEAK1 still read 0. The register map said that the pair is final once STATUS bit 0 has read 0, and gave no bound on when an ACQUIRE shows in STATUS, so software could not tell a search that had not started from one that had ended.
     - minor
     - The register map now says that bit 0 reads 1 no later than 32 aclk cycles after the ACQUIRE write response, and that the pair is final once bit 0 has read 1 and then 0.
     - ``acquire`` (search reads)
   * - P2
     - The reference aperture blocked (zero counts, TVALID and TUSER kept). The template is zero, so every coarse result is 0 and all four peaks and lags read 0, and the blocked aperture does not stand out as the specification promised.
     - minor
     - No RTL change. The specification now says that the peaks are correlations against the reference, that a blocked reference gives four peaks at or near 0, and that software then selects another reference and acquires again.
     - ``acquire`` (reference blocked)
   * - P3
     - The specification's example, gains (16, 24, 16, 12) on one pattern: PEAK0 to PEAK3 read 85,656, 128,484, 85,656 and 64,242, which is 1, 1.5, 1 and 0.75 times PEAK0, with the lags worked out from the pattern. Aperture 2 blocked alone reads 0 at lag 0.
     - handled
     - None needed.
     - ``acquire``
   * - P4
     - PEAK1, LAG1 and PEAK1 read back to back through a coarse search. The reads never went back, and every LAG1 read was the lag of a result between the PEAK1 reads around it. A copy that took PEAKN from clk_core instead of the status word failed at once.
     - handled
     - None needed.
     - ``acquire`` (search reads)
   * - P5
     - corr_shift 12, where five lags tie at the peak. LAGN read the first lag reported and PEAKN the shifted results.
     - handled
     - None needed.
     - ``acquire``
   * - P6
     - rst_n alone and aresetn alone, asserted in 8 steps across one round trip of the status handshake after the last read of a pair, and once in a coarse search. The first access after release was a PEAK1 read, which waited for ARREADY and returned 0 with OKAY, and the next acquisition gave the exact pair. A copy whose peak registers keep no reset failed 72 checks.
     - handled
     - None needed.
     - ``resets``
   * - P7
     - A mode switch after an acquisition, with PEAK1 and LAG1 read while MODE showed no source running, and a switch in the middle of a coarse search with the streams idle. The first read the last pair and the second a step of the running maximum, and the search ended with the exact pair and SEARCH at 1,024.
     - handled
     - None needed.
     - ``mode_switch``
   * - P8
     - Six rounds of all eight LAGN and PEAKN reads while tracking, across fine updates, and ACQUIRE while tracking. Fine passes changed no pair, and the new acquisition read the old pair until its first result and never again after it.
     - handled
     - None needed.
     - ``tracking``
   * - P9
     - ID, the reset values, 0x44 to 0x4C, 0x60 and 0x64, writes to PEAKN and addresses with bits 1:0 set. ID read 0x4C42_0101, PEAKN read 0 after reset, the unmapped addresses answered SLVERR with 0, and writes to PEAKN answered SLVERR and changed nothing. A copy that decoded 0x44 to 0x4C failed.
     - handled
     - None needed.
     - ``axil``

Release 2.0: the top respun with the peak read-back in its RTL
--------------------------------------------------------------

Release 2.0 writes release 1.1's function into the RTL and implements the top afresh in an outline sized for 54%.
The plan of the respin was reviewed against the requirements, the locked limits and the released flow and run records, which gave rows S1 to S5.
Row T1 is the template source switch, simulated for the first time in this release.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The clock stage tapped the partitions' clock root from the view's 1.272 ns, while the routed top measured 1.47 ns, so the partition pins came 0.55 ns late and the top's port registers 0.55 to 0.59 ns early. Skew reached 0.674 ns only with the post-route re-tap and the 0.3 ns capture-gate delay (0.953 ns before), and padding that gate at the clock stage cost 0.93 ns of setup.
     - serious
     - The clock stage takes the partitions' insertion as 1.47 ns (``CTS_PARTITION_INSERTION``). Its first run showed a second cause: the top registers' mean was read with the partition root still on the mux's output, which made it 0.19 ns late, so the stage now reads pins and mean again for each tap (:doc:`runs/top_2_0_clock_stage`). The post-route round stays a scripted stage (``make eco-top``), and reads the partitions' insertion from the flat timing of the 2.0 layout with its own sign-off extraction (``scripts/sta/partition_insertion.py``), and everything else from that extraction and the layout's own timing.
     - ``make check-cts-clocks`` on the clock-stage database: skew 0.816 ns (the capture gate, delayed after routing), insertion 3.702 ns, port arrivals -0.187 ns. After the post-route round, on the sign-off extraction: skew 0.557 ns, insertion 3.572 ns, port arrivals -0.212 ns at the top (``make check-skew``, ``check-insertion``, ``check-port-arrivals``, :doc:`runs/release_2`)
   * - S2
     - 2.0 is not a drop-in replacement for 1.1: the outline grows, the pin script moves the east pins and recentres the north and south rows, and a new tree moves the clk_core median to which the chip balances the time-tagger's and decoder's clocks (3.279 ns in func_a in 1.1).
     - serious
     - The integration notes say that 2.0 is a new macro for the chip, with a new outline, pin table and clock balance, and give its insertion and median in each mode beside 1.1's. The insertion and port-arrival checks print both.
     - ``make check-insertion`` and ``make check-port-arrivals`` print release 1.1's figures beside 2.0's: insertion 3.572 and 3.552 ns against 3.683 and 3.597 ns, median 3.243 and 3.224 ns against 3.279 and 3.196 ns (func_a, func_b); ``scripts/views/pin_compare.py`` on the two pin tables: every edge's order unchanged, the east edge 40.32 um and the north and south rows 20.16 um east, the west edge in place
   * - S3
     - The earlier releases' commits hold the die-area goal of 8,100,000 um2, so a build of one of them beside today's limits fails lock, and main's make graph keyed its stages with a script in eco/.
     - minor
     - The content keys moved to ``scripts/content_key.py`` before the release-1.1 files left main. Each earlier release is built in a checkout of its own at its release commit, as the README says. Both earlier outlines meet the raised goal (8,061,205 um2).
     - At 69974f5 and 91b9ffb beside today's limits: lock fails and nothing else (design passes); at 91b9ffb in a checkout of its own: lock not applicable, design and bench pass after ``make eco-source`` (:doc:`runs/release_2`). Main's ``make signoff`` (:doc:`runs/release_2`).
   * - S4
     - check-equiv proved the tracker against its text at the freeze, but the 1.1 tracker has a new output (``status_peaks``) and a reset on ``peak_value``, so equiv_make stops on the unmatched port, and the broken-copy test passes for that wrong reason.
     - serious
     - The tracker is proved against release 1.1's patched tracker (the rtl/ of 91b9ffb with its RTL patch), and each broken copy must leave an unproven equivalence cell in its log. The proof against the freeze text stays with release 1.0's commit.
     - ``make check-equiv``: 1,314 equivalence cells proven; ``make check-equiv-bad``: 2 and 68 unproven cells in the two broken copies; the old proof now stops on the unmatched port, which the new test rejects
   * - S5
     - At 690,000 um2 the plan's 550 um region gave 52.7% and its 3,515 um die 54.4%, because the utilization check counts the 20 um of west-strip rows in the top's free area.
     - minor
     - The region's width is the 2.0 floorplan's cell area over 0.54 over the core height, less those 20 um, on the site grid: 682,590 um2 give 530.24 um and a die of 3,513.60 x 2,320.92 um (:doc:`floorplan`). The utilization check holds both levels within one point of their targets.
     - ``make check-utilization``: top region 54.0% at the floorplan, partition 51.3%; ``make check-utilization-bad`` fails on release 1.0's floorplan (56.3%, 2.3 points off); die area 8,154,785 um2 (``signoff run`` goals) against 8,250,000 um2
   * - T1
     - The template source switched between the reference and the combined stream on every word phase: ACQUIRE waiting for a fine pass, ACQUIRE between passes, the switch into tracking, and TRACK cleared.
     - handled
     - None needed. The reference leads by two words at the template, so a switch in cycle t0 skips or repeats the output words of cycles t0 and t0 + 1, while the restart discards the first end at t0 + 5 or later, three words of margin. Clearing TRACK also changes the source but starts no pass. A copy of the RTL whose source select is 4 cycles late fails the case.
     - ``template_switch`` in the ``tracking`` run, checked against the model at every write arrival from 0 to 48 cycles, where leads of 1 to 4 words also stay inside the discarded integration

Release 2.1: power recovery
---------------------------

Release 2.1 keeps the function, register map and ID of release 2.0 and clocks the partition's histogram bins and delay-line history through gates, for less power in the func_a workload (:doc:`runs/power_2_0`).
The plan was reviewed against the requirements, the locked limits, the sign-off command's definition of power and the released RTL, testbench and flow, which gave rows P1 to P5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Gating the delay-line SRAM writes leaves a stale word wherever TVALID was low, and the funnel shifter joins each word to the one before it, so a valid output at S or f not zero carries stale slots. The workload has TVALID high throughout, and channel 0's read port is already off at D = 0, so the figure would credit nothing anyway.
     - serious
     - The SRAMs keep their write in every cycle, and the power table credits them nothing.
     - the locked testbench (``offset_steps`` has TVALID gaps at S and f not zero) passes on the 2.1 RTL; :doc:`runs/power_2_0` lists the SRAMs with no fix
   * - P2
     - The figure is the top's own cells plus four times the partition's own run, which takes ``u_channel0``'s activity at D = 0 in a run with no search and no tracking, so a saving in an idle unit counts in full and one in the partition four times.
     - serious
     - Causes are ranked from the partition's own per-instance report, the power instance stays ``u_channel0``, the specification says what the figure covers (Power), and ``scripts/power/run_power.sh`` reports the tracking run and channel 3 (D = 2000.75) beside it from the sign-off netlists and extraction.
     - :doc:`runs/power_2_0`; ``run_power.sh`` on release 2.0: tracking run 336.83 mW for the whole block, ``u_channel3`` 70.14 mW and ``u_channel0`` 60.70 mW in the workload (sign-off's partition run 60.44 mW)
   * - P3
     - The partition starts at 51.3%, so only about 3,900 um2 of cells may go before its window of one point fails, while gating the bins and the history removes their enable muxes.
     - serious
     - The two fixes took the partition's cells at the floorplan from 665,663 to 648,213 um2 (50.0% of the 2.0 core), so the partition narrows at its height and west pins to a core of 2,812.32 um (52.0%), the top region keeps its 530.24 um and the die narrows by 92.64 um to 3,420.96 x 2,320.92 um. The integration notes call it a new footprint.
     - ``check-floorplan`` on the placed partition: 52.2%; the top's cells are unchanged (682,590 um2), so its region stays at 53.98%
   * - P4
     - New gates move their registers in the clock tree, and padding costs power and setup; the histogram's hit logic is on the partition's worst path of 2.0 (+0.031 ns).
     - serious
     - The tree builder puts every gate on its macro tree and delays the register tree to balance the gates' subtrees. The tree stage then balances each gate in rounds (``cts_post.tcl``, ``CTS_BALANCE_GATES`` in the partition's settings): a late gate moves up past a tree or delay buffer or gives up padding, an early one gets sg13g2_buf_2 ahead of it. The bins are set 0.1 ns after the ungated registers' mean, inside their spread; 0.45 ns, which their adder needed without buffering, made them the block's latest sinks. Setup repair after the tree and after global routing may buffer, and every chain of four or more of its buffers is taken out again (``setup_repair.tcl``), which the bin adder's carry needed. The hit logic drives the gate's enable. The capture gate's delay stays in the top's post-route round. Gates taken off the tree and hung on the register tree were tried and dropped (:doc:`runs/channel_2_1_tree`).
     - :doc:`runs/channel_2_1_tree`: at the tree stage the partition's registers arrive from 2.166 to 2.668 ns with the bins 2.388 to 2.588 ns (pass A: to 2.955 ns), with 15 padding buffers (0.06 mW in the sign-off power) against 234; the partition of ad95a59 signed off setup +0.240 ns; the top's clock stage on it read 0.854 ns of skew, 4.337 ns of insertion and +0.196 ns of port arrival before the post-route round; the partition built again with a hold margin of 0.12 ns signs off (setup +0.130 ns, hold +0.014 ns, 47.65 mW). On the 2.1 layout with the port defects mended (:doc:`runs/ports_2_1`) the routed partition's gated groups lay up to 0.18 ns from where the tree stage had estimated them, and the clk_core skew through the hierarchy read 0.732 ns against 0.7 ns; a post-route round on the partition (``flow/scripts/channel_eco_edits.tcl``) moves the gated groups and single registers outside a window about the ungated mean by a tree step against the sign-off extraction. On the layout of record both levels sign off, the partition at setup +0.370 ns, hold +0.052 ns and 47.54 mW and the top at 254.61 mW, so the power goal is met, with skew 0.606 ns, insertion 3.993 ns and port arrivals +0.127 ns (top) and +0.151 ns (partition)
   * - P5
     - The fold check and the proofs tie rtl/ to release 1.1's text and cannot see through a latch-based gate, so any 2.1 change fails them for that reason alone.
     - serious
     - Each changed module is proven against its 2.0 text (commit e427443), with every gated register modelled as a register with its gate's enable and scan_en tied low; the fold check and the proofs against 1.0 and 1.1 stay with release 2.0 at its commit.
     - ``make check-equiv-2-1``: histogram 3,224 and delay line 1,622 equivalence cells proven; ``make check-equiv-2-1-bad``: 1,280, 64, 512 and 512 unproven cells in the four broken copies (bin gate without the clear, saturation at 0xFFFFE, history decoded one group late, history reset on the gated clock alone)

Minor: most logic is already at its smallest size, so no downsizing step was added; both levels must be recorded again, since the record check holds power within 2% (the partition's record check fails on the 2.1 layout until then); the top's mutant run on the 2.1 RTL caught 27 of 30 and 18 of 20, one survivor lying in the new history groups (``gen_history[1].user_words[6]`` stuck at 0), against bars of 26 and 14, and the ``mode_switch`` bench run now marks every history address of each channel in turn, which catches it (28 of 30 and 18 of 20, :doc:`runs/ports_2_1`).
