Floorplan, power grid and clock structure
=========================================

Lamoille-BC is built in two levels.
The aperture channel is hardened once as a partition with two delay-line SRAMs, and the top places it four times in a column along its west edge, with the top logic in a column to the east.
Data enters every partition at its west edge and leaves at its east edge, which faces the top logic.
All sizes below come from the first synthesis of the RTL at 7.2727 ns, with ``ABC_AREA = 1`` and the buffers that ABC inserts left out.


Cell area
---------

Utilization is the standard-cell area with scan flops, before clock tree and repair buffers, over the core area less the macros and their halos.
We take the partition's area from its floorplan database, after the ABC buffers are removed, the tie cells are spread and the flops are swapped for scan flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - cells after synthesis
     - 112,471
     - 41,598
   * - of which ABC buffers
     - 58,571
     - 10,692
   * - cells without ABC buffers
     - 53,900
     - 30,906
   * - area without ABC buffers (um2)
     - 706,760
     - 518,146
   * - flops
     - 5,424
     - 5,726
   * - cells at the floorplan, with scan flops
     - 61,536
     - not yet measured
   * - area at the floorplan, with scan flops (um2)
     - 848,818
     - about 630,000
   * - target utilization
     - 52%
     - 54%

The partition gained about 7,600 tie cells at the floorplan, because every flop without a reset gets a tie cell on its reset pin, and scan added 14.5 um2 to each flop (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1).
For the top we took the synthesized area plus the same scan increase (601,260 um2) and allowed about 5% for tie cells.
Note that both levels are well above the early estimate of 17,000 cells and 420,000 um2 for a partition, so the outlines below are larger than first planned.


Partition
---------

Outline
~~~~~~~

Each SRAM (RM_IHPSG13_2P_256x32_c2_bm_bist) is 702.83 x 136.97 um and keeps a 40 um halo on its logic sides, so each takes 742.83 x 176.97 = 131,459 um2 of the core.
At 52% the cells need 848,818 / 0.52 = 1,632,342 um2, and with both SRAMs the core is 1,895,260 um2.
We keep the core 155 rows tall (585.90 um, rows of 3.78 um), which sets the die aspect ratio of the top near 1.5, and the core width is then 3,235.2 um.

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - die
     - 0 to 3,254.40
     - 0 to 608.58
   * - core
     - 9.60 to 3,244.80
     - 11.34 to 597.24
   * - south SRAM, MX
     - 9.60 to 712.43
     - 11.34 to 148.31
   * - north SRAM, R0
     - 9.60 to 712.43
     - 460.27 to 597.24
   * - channel between the SRAMs
     - 9.60 to 712.43
     - 148.31 to 460.27

Both SRAMs sit at the west end with their pin rows facing each other across a channel of 312 um, 232 um inside the halos.
The channel input register, the read data registers and the funnel shifter are placed there, and the interpolator, histogram and correlator fill the core towards the east edge.
The macro script finds the SRAMs by their master name, puts the first by instance name in the south and the second in the north, and fixes both.
Rows are cut under each SRAM and its halo, and the kit needs no tap cells.

Pins
~~~~

Every signal pin is on Metal3, on every second horizontal track (0.84 um).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, south to north
   * - west
     - ``ap_tdata``, ``ap_tvalid``, ``ap_tuser``, centred on the die's mid-height, which lies in the SRAM channel
   * - east, south half
     - ``soft_*``, ``fold_*``, then ``offset_*`` and ``cfg_*``
   * - east, middle
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, then ``clk_core`` at mid-height, then ``scan_out``
   * - east, north half
     - ``template_*`` and ``search_*``, then ``result_*``

Groups are 8.4 um apart.
The pin script places ports by name pattern and stops with an error if any port falls outside the groups.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Purpose
   * - Metal1
     - horizontal
     - 0.44
     - 3.78 (rows)
     - cell rails
   * - Metal5
     - horizontal
     - 3.0
     - 15.0
     - straps over each SRAM, crossing its Metal4 supply pins
   * - TopMetal1
     - vertical
     - 2.2
     - 75.6
     - straps over the whole core, which are the partition's VDD and VSS pins

The SRAMs' VDD! and VDDARRAY! pins join VDD, and VSS! joins VSS.
VDD! covers only the lower third of each Metal4 supply column and VDDARRAY! the rest, so the 15 um pitch puts at least two VDD straps across each of them.
Signals route on Metal2 to Metal5 (``MAX_ROUTING_LAYER = Metal5``), so TopMetal1 is left to the grid.

Scan
~~~~

Every flop is swapped for its scan twin at the floorplan, before the grid is built, because scan_replace fails on this kit once the grid exists.
After global placement the flops are cut into four upright strips of equal count from west to east, one chain each, on ``scan_in[3:0]`` and ``scan_out[3:0]``.
Within a strip the chain runs in bands of four rows, alternating east and west, so most hops are a few microns long.
A chain never ends on a flop that already drives a port.


Top
---

Outline
~~~~~~~

The partition die is 3,254.40 x 608.58 um.
The four partitions form a column with 20 um channels, 4 x 608.58 + 3 x 20 = 2,494.32 um, which fits in a top core of 660 rows (2,494.80 um).
At 54%, about 630,000 um2 of top cells need 1,167,000 um2, which over that height is a region 468 um wide.
A 30 um strip at the west edge holds the port buffers of the aperture inputs.

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - die
     - 0 to 3,781.44
     - 0 to 2,517.48
   * - core
     - 9.60 to 3,771.84
     - 11.34 to 2,506.14
   * - ``u_channel0``
     - 39.60 to 3,294.00
     - 11.34 to 619.92
   * - ``u_channel1``
     - 39.60 to 3,294.00
     - 639.92 to 1,248.50
   * - ``u_channel2``
     - 39.60 to 3,294.00
     - 1,268.50 to 1,877.08
   * - ``u_channel3``
     - 39.60 to 3,294.00
     - 1,897.08 to 2,505.66
   * - top region
     - 3,304.00 to 3,771.84
     - 11.34 to 2,506.14

The die is 1.50 times as wide as it is tall.
Each partition keeps a 10 um halo, so the 20 um channels hold no cells and only route, and 20 um of the west strip has rows.
The macro script finds the partitions by master name and stacks them by instance name from the south.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - Metal3
     - ``apN_*`` for each aperture, centred on the height of its own partition's ``ap_*`` pins, aperture 0 in the south
   * - east
     - Metal3
     - ``clk_a``, ``clk_b``, ``scan_clk``, ``rst_n`` at mid-height, the lower half of ``out_*`` below them and the upper half above
   * - north
     - Metal4
     - ``aclk``, ``aresetn``, ``s_axil_*``, centred over the top region
   * - south
     - Metal4
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, centred under the top region

The top routes signals up to TopMetal1 (``MAX_ROUTING_LAYER = TopMetal1``).

Power grid
~~~~~~~~~~

The top has Metal1 rails in its own rows, TopMetal1 vertical straps (2.2 um on a 75.6 um pitch) over the top region and TopMetal2 horizontal straps (5.0 um on a 75.6 um pitch) over the whole die.
The TopMetal2 straps are the block's supply pins.
Over the partitions the TopMetal1 straps stop, because the abstracts block that layer, and a macro grid with only ``add_pdn_connect`` joins the partitions' TopMetal1 supply pins to the TopMetal2 straps above them.

Scan
~~~~

The top's four chains use ``scan_in[19:16]`` and ``scan_out[19:16]``.
Flops clocked by aclk form the last chain on their own, so the clk_core chains need no lockup latch.
The clock mux's flops, including the reset synchronizers ``u_reset_a`` and ``u_reset_b``, stay off the chains, and no chain ends on the first stage of a synchronizer.
The partitions' chains pass through ``scan_in[15:0]`` and ``scan_out[15:0]`` by RTL wiring.


Clock structure
---------------

clk_a, clk_b and scan_clk enter at mid-height on the east edge, next to the clock mux in the top region, and clk_core leaves the mux towards the four partition clock pins and the top's own registers.
Each partition's ``clk_core`` pin is at the middle of its east edge, so the longest leg from the east clock pins to a partition pin runs to ``u_channel0`` or ``u_channel3``, about 1,260 um of Manhattan distance.
Inside a partition the tree has to reach the SRAMs and the channel input register at the west end, about 3,200 um from the clock pin.
Both distances are longer than in the early plan (950 um and 2,400 um), which leaves less margin in the insertion-delay budget.


Flow checks
-----------

After global placement a hook stops the flow on an unconstrained endpoint, an SDC command that matches nothing, an illegal macro placement or a supply pin that does not reach the grid.
``scripts/check_floorplan.tcl`` then holds the placed database and the level's flow settings to the targets above, as listed below.

.. list-table::
   :header-rows: 1

   * - Target
     - Partition
     - Top
   * - utilization
     - 52% within 3 points
     - 54% within 3 points
   * - halo, no row or cell inside
     - 40 um
     - 10 um
   * - macros
     - south SRAM MX, north SRAM R0, at the west end of the core
     - ``u_channel0`` to ``u_channel3`` south to north, channels at most 20 um
   * - pins
     - every port on its edge
     - every port on its edge
   * - scan chains traced from ``scan_in`` to ``scan_out``
     - 4
     - 4, and ``scan_in[15:0]``, ``scan_out[15:0]`` connected
   * - ``MAX_ROUTING_LAYER``
     - Metal5
     - TopMetal1

``make check-floorplan-bad`` runs the check on ``tests/cases/floorplan_bad``, a partition DEF with swapped SRAM orientations, rows under the SRAMs, an aperture pin on the east edge and no scan chain, and passes only if the check rejects it.
