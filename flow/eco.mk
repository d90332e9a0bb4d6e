# ECO stage on a routed level, as a flow variant of its own

ECO_LEVEL ?= aperture_channel
ECO_BASE ?= base
ECO_VARIANT ?= eco

# The repair times new and split nets without their new wire, so setup keeps 0.1 ns in hand.
ECO_SETUP_MARGIN ?= 0.1
ECO_HOLD_MARGIN ?= 0.05

# Edits by hand ahead of the resizer (flow/scripts/eco_edits.tcl), at the top only.
# ECO_PARTITION_INSERTION is the partitions' own mid-range clock insertion, halfway between
# their earliest and latest register, which the make rule eco-top measures on the flat timing
# of the layout that the round starts from, with its sign-off extraction
# (scripts/sta/partition_insertion.py), so the round takes no figure from an earlier layout.
# A clock move keeps 0.15 ns of the setup slack that it spends. The slew threshold leaves
# 0.3 ns below the slow corner's limit of 2.507 ns for the extraction of the new wires.
ECO_EDITS_TCL ?=
ECO_PARTITION_INSERTION ?=
ECO_DELAY_GATES ?= u_config.u_capture_gate.u_cell
ECO_CLOCK_MARGIN ?= 0.15
# The capture gate's registers launch the reference select and the period code, whose paths
# had 0.007 ns before the round, so a gate delay bounded by that slack added nothing and left
# the skew at 0.953 ns. The skew needs the gate about 0.3 ns later (the tree model of
# runs/top_signoff_5.rst). The floor of -0.3 ns lets three 0.1 ns buffers in and leaves the
# setup repair that follows to win those paths back: on the routed database of record it did
# with four cells resized, setup +0.149 ns and skew 0.674 ns (runs/top_trial_2.rst).
ECO_GATE_SLACK_FLOOR ?= -0.3
ECO_FANOUT_LIMIT ?= 8
ECO_PARTITION_SLEW ?= 2.2

# The detailed router's result depends on its thread count, so it is fixed to repeat a run.
ECO_THREADS = 8

ECO_WORK = $(BUILD_DIR)/$(ECO_LEVEL)
ECO_FOLDER = ihp-sg13g2/$(ECO_LEVEL)

# Inputs. The parasitics belong to the sign-off run's own copy of the database, which stays
# as it was when the flow's 6_final.odb is rebuilt.
ECO_SIGNOFF = $(CURDIR)/build/signoff/$(ECO_LEVEL)
ECO_ODB ?= $(ECO_SIGNOFF)/layout/final.odb
ECO_SLOW_SPEF ?= $(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef
ECO_FAST_SPEF ?= $(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
ECO_SDC ?= $(ECO_WORK)/$(ECO_LEVEL).flow.sdc
ECO_INPUTS = ECO_ODB=$(ECO_ODB) ECO_SLOW_SPEF=$(ECO_SLOW_SPEF) ECO_FAST_SPEF=$(ECO_FAST_SPEF) \
  ECO_SDC=$(ECO_SDC) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_EDITS_TCL=$(ECO_EDITS_TCL) ECO_PARTITION_INSERTION=$(ECO_PARTITION_INSERTION) \
  ECO_DELAY_GATES="$(ECO_DELAY_GATES)" ECO_CLOCK_MARGIN=$(ECO_CLOCK_MARGIN) \
  ECO_GATE_SLACK_FLOOR=$(ECO_GATE_SLACK_FLOOR) \
  ECO_FANOUT_LIMIT=$(ECO_FANOUT_LIMIT) ECO_PARTITION_SLEW=$(ECO_PARTITION_SLEW)

ECO_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(ECO_THREADS) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(ECO_LEVEL)/config.mk WORK_HOME=$(ECO_WORK) \
  FLOW_VARIANT=$(ECO_VARIANT) CHANNEL_VIEW_DIR=$(TOP_VIEWS)
ECO_RESULTS = $(ECO_WORK)/results/$(ECO_FOLDER)/$(ECO_VARIANT)
ECO_OBJECTS = $(ECO_WORK)/objects/$(ECO_FOLDER)/$(ECO_VARIANT)

.PHONY: eco
eco: $(ECO_SDC)
	test "$(ECO_VARIANT)" != "$(ECO_BASE)"
	mkdir -p $(ECO_OBJECTS)
	cp -a $(ECO_WORK)/objects/$(ECO_FOLDER)/$(ECO_BASE)/. $(ECO_OBJECTS)/
# The layer file finds its LEFs relative to the results folder. Left pointing at the base
# variant, the GDS would lose its vias with only a warning.
	sed -i 's|/$(ECO_BASE)/klayout_tech.lef|/$(ECO_VARIANT)/klayout_tech.lef|' $(ECO_OBJECTS)/klayout.lyt
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco $(ECO_INPUTS)
	$(ECO_FLOW) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	test "$$(grep -c 'Invalid via' $(ECO_WORK)/logs/$(ECO_FOLDER)/$(ECO_VARIANT)/6_1_merge.log)" = 0
