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
On the 2.1 layout (``runs/ports_2_1.rst``, flat through both levels with the sign-off extraction, ``make check-insertion`` and ``make check-port-arrivals``) it is at most 3.993 ns in func_a and 3.948 ns in func_b, and the median clk_core arrival over the block's registers, to which the stream budgets are referenced, is 3.592 ns in func_a and 3.550 ns in func_b. Every stream port register lies within 0.127 ns of it. Release 2.0's layout read 3.572 and 3.552 ns, with medians of 3.243 and 3.224 ns.
The time-tagger's and the decoder's clocks must be balanced to that median, because the stream port budgets are referenced to the clock at the block's port registers.
The hand-off Liberty models carry the same insertion in their arcs, at each corner.
Release 1.1's figures, which a chip built for it was balanced to, are given under Releases below.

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
No AXI4-Lite transfer is accepted while either side is in reset: from the assertion of aresetn, whose BVALID and RVALID fall with the READYs, and from the fourth aclk edge after an assertion of rst_n alone, after which the AXI4-Lite outputs change only on aclk edges.
What a transfer accepted on the first three aclk edges after rst_n is asserted does is given in :doc:`specification` (Clock mux and resets).
The first access after a reset waits on AWREADY or ARREADY, and the fabric must not time it out.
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

The outline is a rectangle of 3,513.60 x 2,320.92 um (8.155 mm2), and the partition's 2,924.16 x 559.44 um.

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

The block's outline is 3,513.60 um wide and 2,320.92 um high (8,154,785 um2), with the core inset by about 10 um on each side (``runs/release_2.rst``).
The chip's power grid connects to the block's TopMetal2 horizontal straps, which span the whole die; the block has one supply and one ground net.
The specification allows 3% of static IR drop per rail, shared between the block's levels at 1.5% each.
Sign-off measured these drops, with the sources on the TopMetal2 straps at the top and on the TopMetal1 supply pins in the partition:

.. list-table::
   :header-rows: 1

   * - Rail
     - Top (``runs/release_2.rst``)
     - Partition
     - Sum
   * - VDD
     - 0.178% (2.13 mV)
     - 0.134% (1.61 mV)
     - 0.31%
   * - VSS
     - 0.224% (2.69 mV)
     - 0.116% (1.39 mV)
     - 0.34%

The chip's own drop up to those straps is not part of these figures and must fit the chip's budget.

Antenna protection at the pins
------------------------------

Each gate that an input pin drives has an antenna diode (sg13g2_antennanp) on its net, which the legalizer puts at the free site nearest the gate (``flow/scripts/antenna_diodes.tcl``; where the fanout limit of 8 leaves a net no room for one more load the pin has none, and the flow's log counts it).
A diode protects a gate only from the metal layer that joins them.
On the 2.1 layout of record, 270 of the 347 diodes of the top's input-port gates are joined to their gate through Metal2 or Metal3, and 77 only through Metal4 (74) or Metal5 (3), while the input pins lie on Metal3 (268) and Metal4 (77) (``runs/antenna_2_1.rst``). A wire that the chip brings to such a pin counts against its gate without a diode on the layers below the join, so the chip's antenna check on the merged GDS must include the chip's wire to each input pin.
The same diodes stand inside the block at every edge that an abstract hides: each gate behind a partition's input pins, each input of the partitions and the SRAMs, and each gate that a partition or an SRAM drives. The top's last post-route round moves a listed diode of a partition pin beside that pin (``flow/scripts/eco_antenna.tcl``, ``flow/lamoille_bc/antenna_moves.txt``).
An output pin is driven by a cell's diffusion inside the block; a gate of the chip's on an output net needs the chip's own protection.
The abstract LEF carries no antenna figures (no ANTENNAGATEAREA or ANTENNADIFFAREA on its pins), so an antenna check of the chip on the abstract does not see the block's side of a net. ``make check-antenna-gds`` runs the kit's antenna rules on the block's GDS, with a driver or diode counted only from the metal that joins it; a chip check on the merged GDS reads the block's side the same way. On the 2.1 layout of record it finds no gate over 220 on the partition's GDS (no marker) and on the top's (two gates stand at 205.6, inside ``u_channel1``, and 200.4, ``place18874``, against the limit of 200).

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/views/aperture_channel/`` and ``build/views/lamoille_bc/`` from the routed layouts that sign-off judged, the partition's ``base`` and the top's ``eco`` flow variant.
It needs the routed flow results and the sign-off runs in ``build/signoff/``, takes about seven minutes on four threads and fails if any view is missing or empty.
``build/views/manifest.txt`` lists every file with its size, the commit it was built from and each layout's sign-off verdict.
The views are generated layout data and are not kept in the repository.
In the release run of release 2.0 (``runs/release_2.rst``, commit e427443) ``make views`` wrote all 28 views from the release layouts in under five minutes, with the sign-off verdict PASS for both levels in the manifest, and the top's pin table equal to :doc:`pins_lamoille_bc`.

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

Releases
--------

Release 2.0 (commit e427443) is the latest released block, and the figures in these notes are its own.
Release 2.1, in progress in this repository, keeps 2.0's register map and reads the same ID, 0x4C42_0200.
It mends five defects at the ports, which software and the fabric can see:

- The fold phase restarts on the word that carries ``out_tuser`` also after the marker moves (a write of the reference aperture's OFFSETN, or a new reference aperture), so LAGN and PEAKN of an acquisition during which the marker moved come from a whole integration.
- STATUS bit 0 reads 1 while an ACQUIRE waits for a running fine pass, so it reads 1 no later than 32 aclk cycles after the write response in every case.
- TUSER on a word without TVALID is ignored.
- BVALID, RVALID, AWREADY, WREADY and ARREADY are low from the assertion of aresetn.
- After an assertion of rst_n alone the READYs fall on an aclk edge, the second after the assertion or the third at worst, and no transfer is accepted from the fourth. A transfer accepted before completes normally.

For the chip it is a new footprint: its clock gates in the partition remove 17,450 um2 of partition cells, so the partition narrows to 2,831.52 x 559.44 um and the die by as much, to 3,420.96 x 2,320.92 um (7,939,774 um2), with the top region's width kept.
The west aperture pins stay where they are, while the east edge and the north and south rows move 92.64 um west with the die's east edge and the top region, and the clock tree, its insertion and the clk_core median are new.
The partition has one pin more, ``soft_tuser_early``, which stays inside the block.
The pin tables :doc:`pins_lamoille_bc` and :doc:`pins_aperture_channel` are those of the 2.1 layout, written by ``scripts/views/pin_table.tcl`` from its routed databases; release 2.0's tables are in its release commit.

It carries release 1.1's function, the aperture peak read-back (PEAK0 to PEAK3 at 0x50 + 4N beside LAG0 to LAG3, :doc:`interface`), written into the RTL, and its ID register reads 0x4C42_0200.
Control software reads the peaks after an acquisition to find a faded or blocked aperture and lower its gain.
Note that every peak is a correlation against the reference aperture, so a blocked reference shows as four peaks at or near 0, and software then selects another reference and acquires again.

No port is added or removed, but 2.0 is a new macro for the chip, not a drop-in replacement for 1.1:

- The outline is 40.32 um wider (3,513.60 x 2,320.92 um), so that the top region starts at the specified 54% (:doc:`floorplan`).
- The pins keep their order on every edge. The west aperture pins stay where they were, the east edge with the clock and output pins moves 40.32 um east with the die's edge (their heights are unchanged), and the north AXI4-Lite and south test rows move 20.16 um east, centred over the wider top region (``scripts/views/pin_compare.py`` against release 1.1's table). The new table is :doc:`pins_lamoille_bc`.
- The clock tree is new, so the insertion and the clk_core median, to which the chip balances the time-tagger's and decoder's clocks, move (table below).
- The partition and its views are those of releases 1.0 and 1.1, rebuilt from the same sources (``scripts/fingerprints.py`` against ``runs/release_1_1_fingerprints.txt``).

.. list-table:: clk_core at the slow corner, flat through both levels with the sign-off extraction (``make check-insertion``, ``make check-port-arrivals``)
   :header-rows: 1

   * - Figure
     - 2.1 layout, func_a
     - 2.1 layout, func_b
     - Release 2.0, func_a
     - Release 2.0, func_b
     - Release 1.1, func_a
     - Release 1.1, func_b
   * - Insertion, clock pins to the latest sink
     - 3.993 ns
     - 3.948 ns
     - 3.572 ns
     - 3.552 ns
     - 3.683 ns
     - 3.597 ns
   * - Median over the block's registers (the reference of the stream budgets)
     - 3.592 ns
     - 3.550 ns
     - 3.243 ns
     - 3.224 ns
     - 3.279 ns
     - 3.196 ns
   * - Worst stream port register against that median
     - +0.127 ns
     - +0.127 ns
     - -0.212 ns
     - -0.212 ns
     - -0.196 ns
     - -0.196 ns

The chip must balance the time-tagger's and the decoder's clocks to the median of the layout it uses. The 2.1 layout's lies 0.349 ns later than release 2.0's in func_a and 0.326 ns later in func_b, because the partitions' clock gates add to their insertion and the top balances its registers to them.

Releases 1.0 (commit 69974f5, ID 0x4C42_0100) and 1.1 (commit 91b9ffb, ID 0x4C42_0101) keep their outline of 3,473.28 x 2,320.92 um and their own pin table and clock figures, which their records give (``runs/release_1.rst``, ``runs/release_1_1.rst``).
Each builds from its release commit in a checkout of its own.

Open items
----------

``signoff/pending`` in the repository is the full list.
On the 2.1 layout of record, with antenna diodes at the hardened edges (``runs/antenna_2_1.rst``), it holds the row ``antenna_gds``: the sign-off antenna check reads the routed database, where the SRAMs' and the partitions' abstracts carry no antenna figures, so ``make check-antenna-gds`` stands in for it. Both levels give SIGNOFF PASS, and the GDS antenna check finds no gate over 220 on either level's GDS, with two gates of the top standing at 205.6 and 200.4 against the limit of 200. Every own check passes on it, the clk_core skew through the hierarchy at 0.658 ns against the limit of 0.7 ns and flat timing at +0.089 ns of setup and +0.050 ns of hold. The clock figures above are those of the layout before the antenna diodes (commit 5cfa80c, ``runs/ports_2_1.rst``), and ``make views`` has not been run on the layout of record. ``signoff run --release`` has not been run on either.
At release 2.0 (e427443) it held no row: both levels gave SIGNOFF PASS, also with ``--release``, and every own check passed (``runs/release_2.rst``).
At release 1.0 (commit 69974f5) it held no row either, and at release 1.1 (commit 91b9ffb) it held the size goal of that ECO (nets rerouted), which a respin has no counterpart of.

Still listed as weaknesses, though no check fails on them:

- The antenna diodes stand where the legalizer found room, and the router joins many of them to their pin only above Metal3: on the top of record 171 of the 785 diodes of partition pins and 212 of the 1,555 of the top's own gates, among them 77 of the 347 diodes of the top's input-port gates, and in the partition 89 of the 197 diodes of the gates behind its input pins (``scripts/antenna/diode_joins.py``, ``runs/antenna_2_1.rst``). The GDS antenna check finds no gate over 220 on either level of this layout, but a new route can expose a gate elsewhere, so every new layout needs that check; ``make signoff`` runs it.
- Message IDs FLW 970 to 972 and FLW 975 to 979 each stand for two messages, of ``flow/scripts/channel_eco_edits.tcl`` and of the antenna scripts (``antenna_diodes.tcl``, ``antenna_joins.tcl``, ``eco_antenna.tcl``); renumbering them would change the inputs of both levels' post-route rounds.
- The 2.1 layout of record's least hold margins are 0.062 ns in the partition and 0.050 ns in the top at the fast corner (0.050 ns flat through both levels), and its least setup margin in func_a is 0.105 ns at the top (0.089 ns flat); on the layout before the antenna diodes the setup margin was also 0.105 ns, from the configuration registers to the template (``u_config.settings_core[0]`` to ``u_template.lane[126]``).
- The clk_core skew through the hierarchy has 0.042 ns to spare on the layout of record (0.094 ns on the layout before the antenna diodes, whose late end was a histogram bin gate of each partition (``gen_bin[7]``) that the partition's post-route round could not move up the tree, since the net above it already drives eight loads; ``runs/ports_2_1.rst``). The late end on the layout of record was not read.
- Two of the top's mutants in the correlator's pass flag, one in the template's pair sums and one in the tracker's coarse operand survive, and in the partition the current-zero flag and ``soft_tuser_early`` without their resets and one pass-end condition, each in logic whose change the specification leaves undefined or which the reset sequence hides (``runs/mutants_2.rst``, ``runs/ports_2_1.rst``).
- The bench's tests of the fold phase after a marker move and of STATUS bit 0 during a deferred acquisition rely on the bench's own write and crossing latencies, and the READY rule after an rst_n assertion is held to the second aclk edge, which holds in simulation only (``runs/ports_2_1.rst``).
