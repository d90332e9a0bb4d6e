Floorplan, power grid and clock structure
=========================================

.. figure:: ../runs/aperture_channel_2_1_routed.png
   :width: 100%

   The routed partition of release 2.1, with the delay-line SRAMs at the west end and the logic towards the east pins.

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
     - 48,192
     - 41,664
   * - of which ABC buffers
     - 9,819
     - 10,661
   * - cells without ABC buffers
     - 38,373
     - 31,003
   * - area without ABC buffers (um2)
     - 559,543
     - 517,641
   * - flops
     - 5,247
     - 5,728
   * - cells at the floorplan, with scan flops
     - 42,859
     - 34,960
   * - area at the floorplan, with scan flops (um2)
     - 668,008
     - 629,470
   * - target utilization
     - 52%
     - 54%

These figures are for four correlator lanes.
At the floorplan the tie cells are spread and scan adds 14.5 um2 to each flop (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1).
The top was sized before its floorplan existed, from its synthesized area with the scan increase (598,872 um2) and 5.7% for tie cells, as the previous netlist of the partition showed, about 633,000 um2.
Its floorplan now measures 629,470 um2, which fills the top region to 53.7%.
Note that both levels are well above the early estimate of 17,000 cells and 420,000 um2 for a partition, so the outlines below are larger than first planned.


Partition
---------

Outline
~~~~~~~

Each SRAM (RM_IHPSG13_2P_256x32_c2_bm_bist) is 702.83 x 136.97 um and keeps a 40 um halo on its logic sides, so each takes 742.83 x 176.97 = 131,459 um2 of the core.
The core was sized from the previous netlist, with 674,093 um2 of cells at the floorplan, which at 52% need 1,296,333 um2, and with both SRAMs the core is 1,559,251 um2.
We keep the core 142 rows tall (536.76 um, rows of 3.78 um), which brings the die of the top to 1.5 times as wide as it is tall, and the core width is then 2,904.96 um.
That netlist filled it to 51.3% up to release 2.0.
Release 2.1 clocks the histogram's bins and the delay line's history through gates in place of their recirculating enables, which took the cells at the floorplan to 648,213 um2, 50.0% of that core and outside its window of one point.
The core keeps its 142 rows, its west end and its west pins, and narrows to what 52% needs: 648,213 / 0.52 = 1,246,563 um2 of free area plus the SRAMs' 262,918 um2, over 536.76 um, is 2,812.17 um, or 2,812.32 um on the site grid (0.48 um).
The partition then starts at 52.0%, and the die is 2,831.52 x 559.44 um.
The core's lower left corner must lie on a row boundary (a multiple of 3.78 um), so the margin is 9.60 um at the sides and 11.34 um at the bottom and top.

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - die
     - 0 to 2,831.52
     - 0 to 559.44
   * - core
     - 9.60 to 2,821.92
     - 11.34 to 548.10
   * - south SRAM, MX
     - 9.60 to 712.43
     - 11.34 to 148.31
   * - north SRAM, R0
     - 9.60 to 712.43
     - 411.13 to 548.10
   * - channel between the SRAMs
     - 9.60 to 712.43
     - 148.31 to 411.13

Both SRAMs sit at the west end with their pin rows facing each other across a channel of 263 um, 183 um inside the halos.
The channel input register, the read data registers and the funnel shifter are placed there, and the interpolator, histogram and correlator fill the core towards the east edge.
The macro script finds the SRAMs by their master name, puts the first by instance name in the south and the second in the north, and fixes both.
Rows are cut under each SRAM and its halo, and each halo also gets a hard placement blockage, because the global placer does not read the row cuts.
The kit needs no tap cells.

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
VDD! covers only the third of each Metal4 supply column next to the pin edge and VDDARRAY! the rest, so the 15 um pitch puts at least three VDD straps across each of them.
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

The partition die is 2,831.52 x 559.44 um.
The four partitions form a column with 20 um channels, 4 x 559.44 + 3 x 20 = 2,297.76 um, which fits in a top core of 608 rows (2,298.24 um).
Each partition keeps a 10 um halo, so the partitions and their halos take a column 2,944.16 um wide over the whole core height.
A 30 um strip at the west edge holds the port buffers of the aperture inputs, and its 20 um with rows count in the top's free area, as the utilization check measures it.

The top region is sized from the floorplan database of the release-2.0 RTL, which holds the peak read-back.
Its cells take 682,590 um2 there, with scan flops and tie cells and without the ABC buffers.
At 54% they need 1,264,056 um2, which over the core height of 2,298.24 um is 550.01 um of free width.
Less the 20 um of strip rows, the top region is 530.01 um wide, and on the site grid (0.48 um) the core grows from release 1.0's by 84 sites to a region of 530.24 um.
The region then starts at 53.98% (``make check-utilization``).
Release 2.1 keeps that region and its width, so the die narrows with the partition by 92.64 um to 3,420.96 x 2,320.92 um (7,939,774 um2, 1.47 to 1), and the same figures stand in ``flow/lamoille_bc/config.mk``.
Release 2.0's die was 3,513.60 um wide (8,154,785 um2).
Release 1.0's outline (3,473.28 um wide, a top region of 489.92 um) was set before the template change of the RTL freeze and started at 56.3%.

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - die
     - 0 to 3,420.96
     - 0 to 2,320.92
   * - core
     - 9.60 to 3,411.36
     - 11.34 to 2,309.58
   * - ``u_channel0``
     - 39.60 to 2,871.12
     - 11.34 to 570.78
   * - ``u_channel1``
     - 39.60 to 2,871.12
     - 590.78 to 1,150.22
   * - ``u_channel2``
     - 39.60 to 2,871.12
     - 1,170.22 to 1,729.66
   * - ``u_channel3``
     - 39.60 to 2,871.12
     - 1,749.66 to 2,309.10
   * - top region
     - 2,881.12 to 3,411.36
     - 11.34 to 2,309.58

The 20 um channels are covered by the halos, so they hold no cells and only route, and 20 um of the west strip has rows.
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
Each partition's ``clk_core`` pin is at the middle of its east edge, so the longest leg from the east clock pins to a partition pin runs to ``u_channel0`` or ``u_channel3``, about 510 um west and 870 um south or north of the pins.
Inside a partition the tree has to reach the SRAMs and the channel input register at the west end, about 2,900 um from the clock pin.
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
     - 52% within one point
     - 54% within one point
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


Routed figures
--------------

Both levels route on these outlines with no overflow and no routing violations (:doc:`runs/channel_signoff_2`, :doc:`runs/release_2`).
On the release-2.0 layouts, timing repair, the clock trees, hold buffers and antenna diodes raise utilization from 51.3% to 59.7% in the partition and from 54.0% to 67.2% in the top region (``make check-utilization``).
A partition holds 50,132 placed cells and the top 46,528 besides the partitions, 247,056 in all against the 83,000 of the plan.
The top's global routing needs more of Metal2 and Metal3 than the partitions, because every partition pin and the combiner tree meet in the 530 um column of the top region; global routing used 27.9% of the top's resources, with no overflow.

Release 1.0's outline was sized from the synthesis of the RTL freeze before the template change: the top region's 629,470 um2 at 54% needed a column 490 um wide and a die of 3,473.28 x 2,320.92 um (8.061 mm2, 1.50 to 1), and the later RTL filled it to 56.3% at the floorplan.
