Integration notes
=================

Lamoille-BC is delivered as one hard block, ``lamoille_bc``, which contains the four ``aperture_channel`` partitions and the top logic.
It sits between the time-tagger, which drives the four aperture streams and the two downlink clocks, and the PPM decoder, which takes the combined stream.
The control fabric reaches it over AXI4-Lite on its own clock.
The ports and registers are listed in :doc:`interface`, and the function is described in :doc:`specification`.

Instantiation
-------------

The block has no parameters.
The number of correlator lanes is fixed at 8 in ``lamoille_pkg`` before hardening and cannot be overridden at instantiation.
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
The time-tagger's and the decoder's clocks must be balanced to that delay, because the stream port budgets are referenced to the clock at the block's port registers.
The figure to balance against will be taken from the hand-off timing model.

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

The outline is a rectangle of about 2,850 x 1,900 um (an estimate until the first synthesis).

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

The exact pin order within each edge is written by the pin placement script and delivered with the LEF.
The chip's power grid connects to the block's TopMetal2 horizontal straps, which span the whole die.
Signals inside the block route up to TopMetal1.

Hand-off views
--------------

The Makefile will build the following views from the routed database that signs off.
They are planned and none of them has been built yet.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the full layout, SRAM macros included
   * - LEF
     - the abstract with outline, pins, routing obstructions and TopMetal2 supply straps
   * - Liberty
     - a timing model of the ports at the slow and fast corners
   * - Netlist
     - the routed gate-level netlist in Verilog
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - one constraint file for each mode (func_a, func_b and shift)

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
