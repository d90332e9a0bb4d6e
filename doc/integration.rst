Integration notes
=================

Lamoille-BC is delivered as one hard block, ``lamoille_bc``, which contains the four ``aperture_channel`` partitions and the top logic.
It sits between the time-tagger, which drives the four aperture streams and the two downlink clocks, and the PPM decoder, which takes the combined stream.
The control fabric reaches it over AXI4-Lite on its own clock.
The ports and registers are listed in :doc:`interface`, and the function is described in :doc:`specification`.

Instantiation
-------------

The block has no parameters.
The number of correlator lanes is fixed at 4 in ``lamoille_pkg`` before hardening and cannot be overridden at instantiation.
The chip-side signal names below are only an example.

.. code-block:: systemverilog

   lamoille_bc u_beam_combiner (
       .clk_a          (tagger_clk_high),
       .clk_b          (tagger_clk_low),
       .scan_clk       (tester_scan_clk),
       .rst_n          (combiner_rst_n),
       .ap0_tdata      (tagger_ap0_tdata),
       .ap0_tvalid     (tagger_ap0_tvalid),
       .ap0_tuser      (tagger_ap0_tuser),
       // ap1 to ap3 in the same way
       .out_tdata      (decoder_tdata),
       .out_tvalid     (decoder_tvalid),
       .out_tuser      (decoder_tuser),
       .aclk           (fabric_aclk),
       .aresetn        (fabric_aresetn),
       .s_axil_awaddr  (combiner_awaddr),
       // remaining AXI4-Lite channels by name
       .test_mode      (chip_test_mode),
       .scan_en        (chip_scan_en),
       .scan_in        (combiner_scan_in),
       .scan_out       (combiner_scan_out)
   );

The streams have no TREADY.
Every clk_core cycle is one word of stream time, so the time-tagger must present a word (valid or not) in every cycle and the decoder must take one in every cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period
     - Used in
   * - clk_a
     - time-tagger
     - 137.5 MHz
     - 7.2727 ns
     - func_a, the high-rate downlink
   * - clk_b
     - time-tagger, asynchronous to clk_a
     - 100 MHz
     - 10.000 ns
     - func_b, the low-rate downlink
   * - aclk
     - control fabric, half of clk_a from the same source
     - 68.75 MHz
     - 14.5454 ns
     - every mode, for the AXI4-Lite slave and the register file
   * - scan_clk
     - tester
     - 25 MHz
     - 40.000 ns
     - shift

clk_core is made inside the block by a glitch-free mux of clk_a and clk_b, followed by scan_clk under test_mode.
It is never an output, and the chip sees it only through the insertion delay of the block.
The insertion delay from the clock pins through the mux to any sink is at most 4.6 ns at the slow corner.
On the layout of release 1.0 (``runs/release_1.rst``, flat through both levels with the sign-off extraction, ``make check-insertion`` and ``make check-port-arrivals`` at commit 69974f5) it is at most 3.657 ns in func_a and 3.570 ns in func_b, and the median clk_core arrival over the block's registers, to which the stream budgets are referenced, is 3.261 ns in func_a and 3.179 ns in func_b. Every stream port register lies within 0.198 ns of it.
The time-tagger's and the decoder's clocks must be balanced to that median, because the stream port budgets are referenced to the clock at the block's port registers.
The hand-off Liberty models carry the same insertion in their arcs, at each corner.
These are the figures of release 1.0, whose layout gives SIGNOFF PASS at both levels from one clean-checkout ``make signoff``.

Although aclk is derived from the same source as clk_a, the block treats every crossing between aclk and clk_core as asynchronous.
The chip constraints must not declare aclk and clk_a synchronous across the block.

Resets
------

Both resets are active low, asserted asynchronously and released synchronously inside the block.
They need no synchronizer at the chip level, but they must be free of glitches.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Minimum length
     - Effect when asserted alone
   * - rst_n
     - chip reset
     - 60 ns
     - clk_core stops and the clk_core logic, the mode register, the delay line's fill counter and its TVALID and TUSER histories are reset. The register file keeps its other values.
   * - aresetn
     - control fabric
     - 60 ns
     - The register file returns to its reset values, except the mode register, and is resent to clk_core. clk_core keeps running.

The full behaviour of each reset alone is given in :doc:`specification` (Clock mux and resets).
No AXI4-Lite transfer is accepted while either side is in reset or while the settings are being resent.
The first access after a reset therefore waits on AWREADY or ARREADY, and the fabric must not time it out.
While test_mode is high both resets are held inactive inside the block.

Note that the mode register returns to func_a on rst_n.
clk_a must therefore be running when rst_n is released, even on a chip that only uses func_b, because clk_core starts on clk_a and no register access completes until it runs.

Mode changes
------------

The block leaves rst_n in func_a.
A change to func_b, or back, is made by software while the aperture streams are idle:

1. Stop the aperture streams (TVALID low on all four).
2. Write MODE bit 0 (0 for clk_a, 1 for clk_b).
3. Poll MODE bits 9:8 until they read the new source (01 for clk_a, 10 for clk_b).
4. Restart the streams.

Both clk_a and clk_b must run during a change, because the mux waits for the gate of the old source to close in the new source's domain and holds clk_core low for at least two cycles of each source.
clk_core stops low during the change, so every clk_core register keeps its value through it.
The port-to-port latency is the same in both modes.

Pin sides and order
-------------------

The outline is a rectangle of 3,473.28 x 2,320.92 um (8.061 mm2), and the partition's 2,924.16 x 559.44 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Placement
   * - West
     - ``ap0_*`` to ``ap3_*`` (264 pins)
     - in aperture order from south to north, each aperture in front of its own partition
   * - East
     - ``out_tdata``, ``out_tvalid``, ``out_tuser``, ``clk_a``, ``clk_b``, ``scan_clk``, ``rst_n``
     - clock and reset pins at mid-height beside the clock mux, with the output stream pins to the north and south of them
   * - North
     - ``aclk``, ``aresetn``, ``s_axil_*``
     - above the top region
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - beneath the top region

The exact pin order within each edge is in :doc:`pins_lamoille_bc`.
The chip's power grid connects to the block's TopMetal2 horizontal straps, which span the whole die.
Signals inside the block route up to TopMetal1.

Outline and supplies
--------------------

The block's outline is 3,473.28 um wide and 2,320.92 um high (8,061,205 um2), with the core inset by about 10 um on each side (``runs/release_1.rst``).
The chip's power grid connects to the block's TopMetal2 horizontal straps, which span the whole die; the block has one supply and one ground net.
The specification allows 3% of static IR drop per rail, shared between the block's levels at 1.5% each.
Sign-off measured 0.13% inside the partition and 0.34% (4.1 mV) on the top's grid in the release run (``runs/release_1.rst``), with its sources on the TopMetal2 straps, so the drops add to about 0.5%.
The chip's own drop up to those straps is not part of these figures and must fit the chip's budget.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/views/aperture_channel/`` and ``build/views/lamoille_bc/`` from the routed layouts that sign-off judged, the partition's ``base`` and the top's ``eco`` flow variant.
It needs the routed flow results and the sign-off runs in ``build/signoff/``, takes about seven minutes on four threads and fails if any view is missing or empty.
``build/views/manifest.txt`` lists every file with its size, the commit it was built from and each layout's sign-off verdict.
The views are generated layout data and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - the full layout, with the SRAMs and, at the top, the four partitions
   * - LEF
     - ``LEVEL.lef``
     - the abstract with outline, signal and supply pins and every occupied routing layer obstructed. The partition's is the abstract that the top was built with.
   * - Liberty
     - ``LEVEL_slow_1p08V_125C.lib``, ``_typ_1p20V_25C``, ``_fast_1p32V_m40C``
     - a timing model for each corner, each written in an openroad session of its own from the routed database and that corner's sign-off SPEF, in func_a with propagated clocks, so each clock pin's insertion delay is in the arcs. No driving cell is set, because the chip adds its own.
   * - Netlists
     - ``LEVEL.v``, ``LEVEL.physical.v``
     - the routed gate-level netlist without and with the physical-only cells (fill, taps, antenna diodes) and supply connections
   * - SPEF
     - ``LEVEL_CORNER.spef``
     - the sign-off extraction of each corner
   * - SDC
     - ``LEVEL.func_a.sdc``, ``.func_b.sdc``, ``.shift.sdc``
     - flat constraints for each mode that read in any STA tool on their own. Budgets are plain numbers with a comment naming the clock edge and the reference register they count from, and every exception keeps its written reason above it. Each file is read back into OpenSTA against the netlist and the Liberty models before it is kept.
   * - Pin order
     - ``LEVEL_pins.rst``
     - every pin with its edge, position, layer and width, in order along each edge

The pin order tables are also kept in the repository as :doc:`pins_lamoille_bc` and :doc:`pins_aperture_channel`, written by ``scripts/views/pin_table.tcl`` from the routed databases, and ``make views`` fails if they no longer match.

Constraints by mode
-------------------

Setup uncertainty is 3% of the period and hold uncertainty 50 ps in every mode.
Stream budgets are taken against the mean arrival of clk_core at the port registers, and AXI4-Lite budgets against the mean arrival of aclk.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core
     - ``apN_*`` input delay
     - ``out_*`` output delay
     - AXI4-Lite input and output delay
   * - func_a
     - clk_a, 7.2727 ns
     - 2.909 ns (40%)
     - 3.273 ns (45%)
     - 7.273 ns (50% of aclk)
   * - func_b
     - clk_b, 10.000 ns
     - 4.000 ns (40%)
     - 4.500 ns (45%)
     - 7.273 ns (50% of aclk)
   * - shift
     - scan_clk, 40.000 ns
     - 40% of scan_clk
     - 45% of scan_clk
     - 40% and 45% of scan_clk

In shift, test_mode and scan_en are high and test_mode also clocks the aclk domain from scan_clk, so every port is held to 40% in and 45% out of scan_clk, scan_in and scan_out included.
rst_n and aresetn are asynchronous inputs bounded with set_max_delay, with no hold check and no port budget.
Every exception and its reason is listed in :doc:`constraints`.

Release 1.1
-----------

Release 1.1 adds the aperture peak read-back to release 1.0 and changes nothing else at the block's pins.
Control software reads PEAK0 to PEAK3 (0x50 + 4N) after an acquisition, beside LAG0 to LAG3, to find a faded or blocked aperture and lower its gain (:doc:`interface`, register map).
The ID register reads 0x4C42_0101, so software can tell the two releases apart, and 0x44 to 0x4C and 0x60 upward still answer SLVERR.
Note that every peak is a correlation against the reference aperture, so a blocked reference shows as four peaks at or near 0, and software then selects another reference and acquires again.

The change is a functional ECO on the routed top of release 1.0, and the partition, its layout and its views are those of release 1.0.
Its hand-off views come from ``make eco-views`` into ``build/views_1_1/``, with the same files and contents as the views above.
In the release run (``runs/release_1_1.rst``, commit 91b9ffb, from a clean checkout's ``make signoff``) ``make eco-views`` wrote all 28 views from the release-1.1 layout in 5 minutes; the manifest gives the partition's sign-off verdict PASS and the top's OPEN.
The top's layout meets every limit of the specification; the one open item is a size goal of the change itself (3,805 nets rerouted against a goal of 2,600, ``signoff/pending``), which is why ``signoff run --release`` fails on the ECO's configuration, and release 1.1 went ahead with it.
The top's pins and their order are those of release 1.0 (``doc/pins_lamoille_bc.rst``; the release run's table is equal line for line).
At the top's pins the timing changed little: setup +0.030 ns and hold +0.045 ns inside the top, clk_core insertion 3.683 ns in func_a (3.657 ns in release 1.0), and the port registers within 0.196 ns of the clk_core median (0.198 ns).

Open items
----------

``signoff/pending`` in the repository is the full list. At release 1.0 (commit 69974f5) it held no row: both levels give SIGNOFF PASS, also with ``--release``, and every own check passes (``runs/release_1.rst``).
At release 1.1 (commit 91b9ffb) it holds the size goal of the ECO that was missed (nets rerouted) and the release row that follows from it; every limit of the specification is met and every own check passes (``runs/release_1_1.rst``).
The clk_core skew through the hierarchy, open until release 1.0, is 0.674 ns there against the specification's 0.7 ns (``make check-skew``), after the release-1.0 ECO delays the configuration's capture gate by 0.3 ns (``runs/top_trial_2.rst``), and 0.649 ns in release 1.1 (``make eco-check-skew``).

Still listed as a weakness, though no check fails on it:

- Release 1.1's timing round buffers released paths too, and on one of them the buffers cost more than they gained: the worst func_a setup path, ``u_config.settings_core[1]`` to ``u_tracker.symbols[7]``, has +0.030 ns where release 1.0 had +0.159 ns (flat, slow corner), since three buffers of the round (``eco11_t_buffer_22512`` to ``22514``, 0.90 ns in all) sit on it against 0.75 ns that they took off the stages they unload, and both clocks of the path arrive later by 0.058 and 0.079 ns (``scripts/sta/path_compare.py``, ``runs/release_1_1.rst``). The path meets its limit; it is the top's least margin in func_a.

- A switch of the template source between the reference and the combined stream skips or repeats one word at the template. :doc:`design_review` shows from the RTL that this word always precedes the end that the tracker discards after the switch; that argument was read, not simulated.
