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
     - ``make check-insertion`` and ``make check-skew`` in ``func_a`` and ``func_b``: insertion 3.53 ns (passes), skew 0.736 ns (open in the pending list) on the routed levels of :doc:`runs/top_signoff_3`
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
