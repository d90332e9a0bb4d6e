# Lamoille-BC top: the four aperture channels as placed abstracts, and the top logic east of them

export DESIGN_NAME = lamoille_bc
export DESIGN_NICKNAME = lamoille_bc
export PLATFORM = ihp-sg13g2

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Sources and constraints
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/lamoille_bc.json))
# Read through a one-line file from the root Makefile, as at the partition
export SDC_FILE ?= $(WORK_HOME)/lamoille_bc.flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Partition views, one Liberty file a corner, written by flow/scripts/write_views.tcl
export CHANNEL_VIEW_DIR ?= $(PROJECT_DIR)/build/flow/aperture_channel/views/final
export SYNTH_BLACKBOXES = aperture_channel
export ADDITIONAL_LEFS = $(CHANNEL_VIEW_DIR)/aperture_channel.lef
export ADDITIONAL_SLOW_LIBS = $(CHANNEL_VIEW_DIR)/aperture_channel_slow.lib
export ADDITIONAL_FAST_LIBS = $(CHANNEL_VIEW_DIR)/aperture_channel_fast.lib
export ADDITIONAL_TYP_LIBS = $(CHANNEL_VIEW_DIR)/aperture_channel_typ.lib
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/aperture_channel/results/ihp-sg13g2/aperture_channel/eco/6_final.gds
export CORNERS = slow fast

# Synthesis maps against the slow corner, where sign-off judges setup. The SRAM's view is
# read only so that the front end knows the macro inside the blackboxed partition.
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)
export ADDITIONAL_LIBS = $(SRAM_LIB)

export NUM_CORES ?= 8

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 7272.7
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0

# Floorplan. The top region east of the partition column is 530.24 um wide: 682,590 um2 of
# cells at the floorplan over 54% and the 2,298.24 um core height, less the 20 um of west-strip
# rows that also hold top cells, rounded to the site grid (doc/floorplan.rst). The die is as
# much narrower than release 2.0's as the partition (92.64 um).
export DIE_AREA = 0 0 3420.96 2320.92
export CORE_AREA = 9.60 11.34 3411.36 2309.58
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl

# Partitions and power grid
export CHANNEL_WEST_STRIP = 30.0
export CHANNEL_SPACING = 20.0
export MACRO_PLACE_HALO = 10 10
export MACRO_KEEPOUT = $(MACRO_PLACE_HALO)
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# Parasitic estimates at every stage, fitted to the sign-off extraction of the routed top
# (runs/top_capacitance.rst), in place of the platform's setRC.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# Placement
export PLACE_DENSITY = 0.64
export MAX_WIRE_LENGTH_UM = 700
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/resize_post.tcl
# Routability-driven placement inflated the top region's cells until the overflow rose again
# and the wirelength grew fivefold, so the top places for wirelength and timing alone.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 16
export SCAN_EXCLUDE = u_clock_mux*
export SCAN_AVOID_LAST = *meta* *stages?0?* *guard?0?*
export SCAN_OWN_CHAIN_CLOCK = aclk

# The stage reports never finish at the top: report_checks from a register stalls where the
# clock mux's select input sits ahead of the generated clock (25 minutes at global route).
export SKIP_REPORT_METRICS ?= 1

# Clock tree. The tree builder reads each partition's clock insertion from its view and
# balances the top's own registers against it. A buffer every 150 um keeps every tree
# buffer, the roots behind the clock gates too, within the cells' fanout limit of 8.
export CTS_BUF_DISTANCE = 150
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export CTS_ROOT_BYPASS = clk_a clk_b
export CTS_CORE_MUX = u_clock_mux.u_core_select.u_mux
# The partitions' clock pins get a tree of their own after the tree builder's (cts_post.tcl).
export CTS_PARTITION_TREE = aperture_channel
# The partitions' registers arrived 1.47 ns (release 1.0) and 1.452 ns (release 2.0) after their
# clock pins in the flat timing of the routed top with its sign-off extraction, where the
# partition's slow view gave 1.272 ns, because the view's tree starts from an ideal slew at the
# pin. The clock stage taps their root from the view's figure plus 0.19 ns, and the post-route
# round measures the insertion again on the layout.
export CTS_PARTITION_INSERTION_OFFSET = 0.19
export CTS_BALANCE_GATES = u_template.gen_group*.u_bin_gate.u_cell u_template.gen_group*.u_high_gate.u_cell
export SETUP_SLACK_MARGIN = 0.05
# The rebuffer move strung 45 buf_1 cells on one adder bit into the template bins (5 ns at
# the slow corner) and then failed on it, so setup repair at the top only sizes, swaps,
# clones and splits loads. repair_design still buffers long wires and large fanouts.
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split
export HOLD_SLACK_MARGIN = 0.05

# Routing. The floorplan stores the partitions' capacity reductions in the database, and the
# top's own are set again just ahead of global routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/fastroute_top.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_post.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
