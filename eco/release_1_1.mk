# Release 1.1: aperture peak read-back, as a functional ECO on the routed release-1.0 top

ECO11_DIR = build/eco
ECO11_SOURCE = $(ECO11_DIR)/src
ECO11_DESIGN = $(ECO11_DIR)/lamoille_bc.json
ECO11_PATCHES = eco/release_1_1_rtl.patch eco/release_1_1_tests.patch

# Patched copy of the top's RTL, the testbench and the gate-level benches, and the design
# file that names it
.PHONY: eco-source
eco-source: $(ECO11_DESIGN)

$(ECO11_DESIGN): $(ECO11_PATCHES) eco/design_file.py designs/lamoille_bc.json $(wildcard rtl/*.sv tb/*.sv scripts/gatesim/*)
	rm -rf $(ECO11_SOURCE)
	mkdir -p $(ECO11_SOURCE)/scripts
	cp -r rtl tb $(ECO11_SOURCE)/
	cp -r scripts/gatesim $(ECO11_SOURCE)/scripts/
	for patch in $(ECO11_PATCHES); do patch -p1 -s -d $(ECO11_SOURCE) < $$patch || exit 1; done
	cmp -s rtl/lamoille_pkg.sv $(ECO11_SOURCE)/rtl/lamoille_pkg.sv
	python3 eco/design_file.py designs/lamoille_bc.json designs/aperture_channel.json $(ECO11_SOURCE) $@

# Synthesis of the patched copy, as the flow synthesizes the top, in a flow variant of its own
ECO11_WORK = $(BUILD_DIR)/lamoille_bc
ECO11_FOLDER = ihp-sg13g2/lamoille_bc
ECO11_SYNTH_VARIANT = release_1_1_synth
ECO11_EDIT_VARIANT = release_1_1_edit
ECO11_VARIANT = release_1_1
ECO11_SYNTH = $(ECO11_WORK)/results/$(ECO11_FOLDER)/$(ECO11_SYNTH_VARIANT)/1_2_yosys.v
ECO11_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/lamoille_bc/config.mk \
  WORK_HOME=$(ECO11_WORK) CHANNEL_VIEW_DIR=$(TOP_VIEWS)
ECO11_KEY = python3 eco/content_key.py

.PHONY: eco-synth eco-patch eco-edit eco-repair eco-layout FORCE
# eco-layout (the ECO layout: functional stage, repair round, timing round) is defined with
# the timing round below
eco-synth: $(ECO11_SYNTH)

$(ECO11_DIR)/synth.key: FORCE $(ECO11_DESIGN) $(TOP_SDC)
	$(ECO11_KEY) $@ $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO11_DESIGN)"))["files"]))' 2>/dev/null) \
	  flow/lamoille_bc/config.mk constraints/lamoille_bc.flow.sdc

$(ECO11_SYNTH): $(ECO11_DIR)/synth.key
	rm -rf $(ECO11_WORK)/results/$(ECO11_FOLDER)/$(ECO11_SYNTH_VARIANT)
	$(ECO11_FLOW) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(ECO11_SYNTH_VARIANT) \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO11_DESIGN)"))["files"]))' 2>/dev/null))" \
	  $@

# The functional patch: what the patched synthesis changes against the released one.
# Yosys names the peak registers after the tracker's new output status_peaks.
ECO11_RELEASED_SYNTH = $(ECO11_WORK)/results/$(ECO11_FOLDER)/base/1_2_yosys.v
ECO11_PATCH = $(ECO11_DIR)/patch.json
ECO11_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(TOP_VIEWS)/aperture_channel_slow.lib

eco-patch: $(ECO11_PATCH)

$(ECO11_PATCH): $(ECO11_SYNTH) $(ECO11_RELEASED_SYNTH) eco/netlist_patch.py
	python3 eco/netlist_patch.py $(ECO11_RELEASED_SYNTH) $(ECO11_SYNTH) $@.new \
	  --rename 'u_tracker.peak_value=u_tracker.status_peaks' $(ECO11_LIBERTY) | tee $(ECO11_DIR)/patch.log
	$(ECO11_KEY) $(ECO11_DIR)/patch.key $@.new
	cmp -s $@.new $@ || cp $@.new $@

# The functional edit on the released layout, timed with its sign-off extraction
ECO11_START = $(ECO11_WORK)/results/$(ECO11_FOLDER)/eco/6_final.odb
ECO11_START_RC = build/signoff/lamoille_bc/parasitics
ECO11_EDIT_RESULTS = $(ECO11_WORK)/results/$(ECO11_FOLDER)/$(ECO11_EDIT_VARIANT)
# Thread count of the ECO's placement and routing sessions, pinned since routing repeats
# exactly only at a fixed count
ECO11_THREADS = 12
ECO11_ROUTE_SCRIPTS = eco/session.tcl eco/route_change.tcl

# New clock sinks go on leaves whose registers arrive within 0.12 ns of their tree's mean
# (the clk_core window of the release is 3.21 to 3.66 ns at the slow corner, mean 3.39 ns):
# a released one with room within 40 um of the flop, or else a new leaf of this stage on the
# parent of the nearest such leaf, at the flops' own position but no further than 100 um
# from that leaf, taking flops within 40 um.
# New cells keep out of 25 um bins that they would fill past 80%.
ECO11_EDIT_INPUTS = ECO_PATCH=$(CURDIR)/$(ECO11_PATCH) ECO_PREFIX=eco11_ \
  ECO_ODB=$(ECO11_START) ECO_SLOW_SPEF=$(CURDIR)/$(ECO11_START_RC)/slow_1p08V_125C.spef \
  ECO_FAST_SPEF=$(CURDIR)/$(ECO11_START_RC)/fast_1p32V_m40C.spef ECO_SDC=$(TOP_SDC) \
  ECO_FANOUT_LIMIT=8 ECO_LEAF_WINDOW=0.12 ECO_LEAF_DISTANCE=40 ECO_LEAF_RADIUS=40 ECO_LEAF_BRANCH=100 ECO_BIN_SIZE=25 ECO_BIN_UTILIZATION=0.8 \
  ECO_AVOID_BRANCH='u_tracker.status_peaks*'

eco-edit: $(ECO11_EDIT_RESULTS)/6_1_fill.odb

# A stage's key holds its scripts, its inputs and its settings (written to a file of their
# own, so that other edits of this file do not redo the stage).
$(ECO11_DIR)/edit.key: FORCE $(ECO11_PATCH)
	$(file >$(ECO11_DIR)/edit.settings,$(ECO11_EDIT_INPUTS) threads=$(ECO11_THREADS))
	$(ECO11_KEY) $@ $(ECO11_PATCH) eco/functional_eco.tcl $(ECO11_ROUTE_SCRIPTS) $(ECO11_DIR)/edit.settings $(ECO11_START) \
	  $(ECO11_START_RC)/slow_1p08V_125C.spef $(ECO11_START_RC)/fast_1p32V_m40C.spef

$(ECO11_EDIT_RESULTS)/6_1_fill.odb: $(ECO11_DIR)/edit.key $(TOP_SDC)
	rm -rf $(ECO11_WORK)/objects/$(ECO11_FOLDER)/$(ECO11_EDIT_VARIANT) $(ECO11_EDIT_RESULTS)
	mkdir -p $(ECO11_WORK)/objects/$(ECO11_FOLDER)/$(ECO11_EDIT_VARIANT)
	cp -a $(ECO11_WORK)/objects/$(ECO11_FOLDER)/base/. $(ECO11_WORK)/objects/$(ECO11_FOLDER)/$(ECO11_EDIT_VARIANT)/
	$(ECO11_FLOW) NUM_CORES=$(ECO11_THREADS) FLOW_VARIANT=$(ECO11_EDIT_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/eco/functional_eco.tcl RUN_LOG_NAME_STEM=6_0_eco_functional $(ECO11_EDIT_INPUTS)

# Extraction of the edited layout by the sign-off command, from a copy of the ECO's
# configuration that names the edit and leaves out the frozen comparison
ECO11_EDIT_TOML = $(ECO11_DIR)/lamoille_bc_1_1_edit.toml
ECO11_EDIT_RC = build/signoff/lamoille_bc_1_1_edit
ECO11_RESULTS = $(ECO11_WORK)/results/$(ECO11_FOLDER)/$(ECO11_VARIANT)

.PHONY: eco-edit-rc
eco-edit-rc: $(ECO11_EDIT_RC)/parasitics/slow_1p08V_125C.spef

$(ECO11_EDIT_RC)/parasitics/slow_1p08V_125C.spef: $(ECO11_EDIT_RESULTS)/6_1_fill.odb $(ECO11_DESIGN)
	sed -e 's#/$(ECO11_TIMING_VARIANT)/6_final.odb#/$(ECO11_EDIT_VARIANT)/6_1_fill.odb#' -e '/^\[frozen\]/,/^$$/d' \
	  signoff/lamoille_bc_1_1.toml > $(ECO11_EDIT_TOML)
	grep -q "$(ECO11_EDIT_VARIANT)/6_1_fill.odb" $(ECO11_EDIT_TOML)
	! grep -q "^\[frozen\]" $(ECO11_EDIT_TOML)
	signoff run $(ECO11_EDIT_TOML) --only parasitics -j $(NUM_CORES) --out $(ECO11_EDIT_RC)
	test -s $@

# Repair round against that extraction, then the final report and GDS of the ECO layout.
# New nets are buffered by length at 600 um: at 400 um the round put 297 buffers on 228 nets
# of the change (cells added 2,119 against the goal of 2,000), and the resizer warns that
# lengths under 1,932 um slow the wire (RSZ-0065). Probes of repair_design alone on that
# functional stage gave 297 buffers at 400 um, 108 at 600, 81 at 800 and 73 (slew and
# capacitance alone) at 1,200; 600 um keeps half the margin against routes longer than
# their estimate.
ECO11_REPAIR_INPUTS = ECO_ODB=$(ECO11_EDIT_RESULTS)/6_1_fill.odb \
  ECO_SLOW_SPEF=$(CURDIR)/$(ECO11_EDIT_RC)/parasitics/slow_1p08V_125C.spef \
  ECO_FAST_SPEF=$(CURDIR)/$(ECO11_EDIT_RC)/parasitics/fast_1p32V_m40C.spef ECO_SDC=$(TOP_SDC) \
  ECO_CHANGES=$(ECO11_EDIT_RESULTS)/6_eco_functional_changes.txt ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.05 \
  ECO_MAX_WIRE_LENGTH=600 ECO_DESIGN_MARGIN=20
ECO11_OBJECTS = $(ECO11_WORK)/objects/$(ECO11_FOLDER)/$(ECO11_VARIANT)

eco-repair: $(ECO11_RESULTS)/6_final.odb

$(ECO11_DIR)/repair.key: FORCE $(ECO11_EDIT_RC)/parasitics/slow_1p08V_125C.spef
	$(file >$(ECO11_DIR)/repair.settings,$(ECO11_REPAIR_INPUTS) threads=$(ECO11_THREADS))
	$(ECO11_KEY) $@ eco/functional_repair.tcl $(ECO11_ROUTE_SCRIPTS) $(ECO11_DIR)/repair.settings $(ECO11_EDIT_RESULTS)/6_1_fill.odb \
	  $(ECO11_EDIT_RC)/parasitics/slow_1p08V_125C.spef $(ECO11_EDIT_RC)/parasitics/fast_1p32V_m40C.spef

$(ECO11_RESULTS)/6_final.odb: $(ECO11_DIR)/repair.key
	rm -rf $(ECO11_OBJECTS) $(ECO11_RESULTS)
	mkdir -p $(ECO11_OBJECTS)
	cp -a $(ECO11_WORK)/objects/$(ECO11_FOLDER)/base/. $(ECO11_OBJECTS)/
	sed -i 's|/base/klayout_tech.lef|/$(ECO11_VARIANT)/klayout_tech.lef|' $(ECO11_OBJECTS)/klayout.lyt
	$(ECO11_FLOW) NUM_CORES=$(ECO11_THREADS) FLOW_VARIANT=$(ECO11_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/eco/functional_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair $(ECO11_REPAIR_INPUTS)
	$(ECO11_FLOW) NUM_CORES=$(ECO11_THREADS) FLOW_VARIANT=$(ECO11_VARIANT) do-6_report do-gds
	cp $(ECO11_RESULTS)/6_1_fill.sdc $(ECO11_RESULTS)/6_final.sdc
	test "$$(grep -c 'Invalid via' $(ECO11_WORK)/logs/$(ECO11_FOLDER)/$(ECO11_VARIANT)/6_1_merge.log)" = 0

# Extraction of the repaired layout by the sign-off command, as for the edit
ECO11_REPAIR_TOML = $(ECO11_DIR)/lamoille_bc_1_1_repair.toml
ECO11_REPAIR_RC = build/signoff/lamoille_bc_1_1_repair

.PHONY: eco-repair-rc eco-timing
eco-repair-rc: $(ECO11_REPAIR_RC)/parasitics/slow_1p08V_125C.spef

$(ECO11_REPAIR_RC)/parasitics/slow_1p08V_125C.spef: $(ECO11_RESULTS)/6_final.odb $(ECO11_DESIGN)
	sed -e 's#/$(ECO11_TIMING_VARIANT)/6_final.odb#/$(ECO11_VARIANT)/6_final.odb#' -e '/^\[frozen\]/,/^$$/d' \
	  signoff/lamoille_bc_1_1.toml > $(ECO11_REPAIR_TOML)
	grep -q "/$(ECO11_VARIANT)/6_final.odb" $(ECO11_REPAIR_TOML)
	! grep -q "^\[frozen\]" $(ECO11_REPAIR_TOML)
	signoff run $(ECO11_REPAIR_TOML) --only parasitics -j $(NUM_CORES) --out $(ECO11_REPAIR_RC)
	test -s $@

# Timing round on the repaired layout and that extraction: the cells of the setup paths
# below the margin of 0.15 ns are sized (a released cell only where its larger size fits in
# place), and a gate whose stage on such a path takes over 0.35 ns gets a buf_4 at its
# output; then the changed nets are routed again, and the final report and GDS of the ECO
# layout are written. New cells take the prefix eco11_t_; cells named eco11_* may move.
# A gate of the change whose extracted output slew passes 2.2 ns (0.3 ns below the slow
# corner's limit of 2.507 ns, as in the release-1.0 round) gets such a buffer as well: with
# the length buffering at 600 um, three routed nets of the status word's load muxes came out
# at 2.51 to 2.79 ns (electrical check of the first layout of commit 53b3bfa).
ECO11_TIMING_VARIANT = release_1_1_timing
ECO11_TIMING_RESULTS = $(ECO11_WORK)/results/$(ECO11_FOLDER)/$(ECO11_TIMING_VARIANT)
ECO11_TIMING_OBJECTS = $(ECO11_WORK)/objects/$(ECO11_FOLDER)/$(ECO11_TIMING_VARIANT)
ECO11_TIMING_INPUTS = ECO_ODB=$(ECO11_RESULTS)/6_final.odb \
  ECO_SLOW_SPEF=$(CURDIR)/$(ECO11_REPAIR_RC)/parasitics/slow_1p08V_125C.spef \
  ECO_FAST_SPEF=$(CURDIR)/$(ECO11_REPAIR_RC)/parasitics/fast_1p32V_m40C.spef ECO_SDC=$(TOP_SDC) \
  ECO_PREFIX=eco11_t_ ECO_MOVABLE='eco11_*' ECO_SETUP_MARGIN=0.15 ECO_HOLD_MARGIN=0.05 \
  ECO_STAGE_DELAY=0.35 ECO_BUFFER=sg13g2_buf_4 ECO_SLEW_LIMIT=2.2

eco-timing: $(ECO11_TIMING_RESULTS)/6_final.odb
eco-layout: $(ECO11_TIMING_RESULTS)/6_final.odb

$(ECO11_DIR)/timing.key: FORCE $(ECO11_REPAIR_RC)/parasitics/slow_1p08V_125C.spef
	$(file >$(ECO11_DIR)/timing.settings,$(ECO11_TIMING_INPUTS) threads=$(ECO11_THREADS))
	$(ECO11_KEY) $@ eco/timing_eco.tcl $(ECO11_ROUTE_SCRIPTS) $(ECO11_DIR)/timing.settings $(ECO11_RESULTS)/6_final.odb \
	  $(ECO11_REPAIR_RC)/parasitics/slow_1p08V_125C.spef $(ECO11_REPAIR_RC)/parasitics/fast_1p32V_m40C.spef

$(ECO11_TIMING_RESULTS)/6_final.odb: $(ECO11_DIR)/timing.key
	rm -rf $(ECO11_TIMING_OBJECTS) $(ECO11_TIMING_RESULTS)
	mkdir -p $(ECO11_TIMING_OBJECTS)
	cp -a $(ECO11_WORK)/objects/$(ECO11_FOLDER)/base/. $(ECO11_TIMING_OBJECTS)/
	sed -i 's|/base/klayout_tech.lef|/$(ECO11_TIMING_VARIANT)/klayout_tech.lef|' $(ECO11_TIMING_OBJECTS)/klayout.lyt
	$(ECO11_FLOW) NUM_CORES=$(ECO11_THREADS) FLOW_VARIANT=$(ECO11_TIMING_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/eco/timing_eco.tcl RUN_LOG_NAME_STEM=6_0_eco_timing $(ECO11_TIMING_INPUTS)
	$(ECO11_FLOW) NUM_CORES=$(ECO11_THREADS) FLOW_VARIANT=$(ECO11_TIMING_VARIANT) do-6_report do-gds
	cp $(ECO11_TIMING_RESULTS)/6_1_fill.sdc $(ECO11_TIMING_RESULTS)/6_final.sdc
	test "$$(grep -c 'Invalid via' $(ECO11_WORK)/logs/$(ECO11_FOLDER)/$(ECO11_TIMING_VARIANT)/6_1_merge.log)" = 0

# Own checks on the ECO layout. The gate-level checks run from the patched copy, whose
# benches expect the release-1.1 ID. A chain that takes the 128 new flops of its clock grows
# from at most 1,934 to about 2,062 flops, so the shift runs 2,304 flops deep.
ECO11_SIGNOFF = build/signoff/lamoille_bc_1_1
ECO11_FINAL = $(ECO11_TIMING_RESULTS)/6_final.odb
ECO11_GATESIM = $(ECO11_SOURCE)/scripts/gatesim
ECO11_STA = build/checks/sta_1_1
ECO11_STA_SPEF = $(ECO11_STA)/spef
ECO11_STA_LEVELS = --top-netlist $(ECO11_SIGNOFF)/layout/final.v --top-spef $(ECO11_STA_SPEF)/lamoille_bc_{corner}.spef \
  --channel-netlist $(SIGNOFF_OUT)/aperture_channel/layout/final.v \
  --channel-spef $(ECO11_STA_SPEF)/aperture_channel_{corner}.spef

ECO11_GATE_CHECKS = eco-check-scan-top eco-check-reset-four-state eco-check-mode-switch eco-check-gate-bad-inputs
ECO11_STA_CHECKS = eco-check-utilization eco-check-port-arrivals eco-check-insertion eco-check-skew eco-check-flat-timing

.PHONY: eco-check-gatesim eco-check-sta eco-check-sta-inputs $(ECO11_GATE_CHECKS) $(ECO11_STA_CHECKS)
eco-check-gatesim: $(ECO11_GATE_CHECKS)
eco-check-sta: $(ECO11_STA_CHECKS)

eco-check-scan-top: $(ECO11_DESIGN)
	SCAN_LONGEST=2304 $(ECO11_GATESIM)/scan_shift.sh $(ECO11_FINAL) $(CHANNEL_FINAL)

eco-check-reset-four-state: $(ECO11_DESIGN)
	$(ECO11_GATESIM)/reset_four_state.sh $(ECO11_FINAL) $(CHANNEL_FINAL)

eco-check-mode-switch: $(ECO11_DESIGN)
	$(ECO11_GATESIM)/mode_switch_gates.sh $(ECO11_FINAL) $(CHANNEL_FINAL)

eco-check-gate-bad-inputs: $(ECO11_DESIGN)
	$(ECO11_GATESIM)/bad_inputs.sh $(ECO11_FINAL) $(CHANNEL_FINAL)

eco-check-sta-inputs:
	mkdir -p $(ECO11_STA_SPEF)
	for pair in lamoille_bc:$(ECO11_SIGNOFF) aperture_channel:$(SIGNOFF_OUT)/aperture_channel; do \
	  level=$${pair%%:*}; run=$${pair#*:}; \
	  ln -sfn $(CURDIR)/$$run/parasitics/slow_1p08V_125C.spef $(ECO11_STA_SPEF)/$${level}_slow.spef; \
	  ln -sfn $(CURDIR)/$$run/parasitics/typ_1p20V_25C.spef $(ECO11_STA_SPEF)/$${level}_typ.spef; \
	  ln -sfn $(CURDIR)/$$run/parasitics/fast_1p32V_m40C.spef $(ECO11_STA_SPEF)/$${level}_fast.spef; \
	done

eco-check-utilization:
	python3 scripts/sta/utilization.py --top-final $(ECO11_FINAL) --out $(ECO11_STA)/utilization

eco-check-port-arrivals: eco-check-sta-inputs
	python3 scripts/sta/port_arrivals.py $(ECO11_STA_LEVELS) --out $(ECO11_STA)/port_arrivals

eco-check-insertion: eco-check-sta-inputs
	python3 scripts/sta/clock_insertion.py $(ECO11_STA_LEVELS) --out $(ECO11_STA)/clock_insertion

eco-check-skew: eco-check-sta-inputs
	python3 scripts/sta/clock_skew.py $(ECO11_STA_LEVELS) --out $(ECO11_STA)/clock_skew

eco-check-flat-timing: eco-check-sta-inputs
	python3 scripts/sta/flat_timing.py $(ECO11_STA_LEVELS) --out $(ECO11_STA)/flat_timing

# Release 1.1 on release 1.0: the patched copy and its synthesis (beside the top's flow), the
# ECO layout on the released top once its sign-off run has left its extraction, the ECO's
# sign-off run and the own checks on the ECO layout, in the graph of make signoff (Makefile).
# On a built release 1.0 only the ECO's stages run. The own checks of release 1.1 follow those
# of release 1.0, since both write the gate-level checks' work folders, and run four at a time,
# since nothing else runs beside them; the longest, scan shift, takes about 24 minutes.
ECO11_RUN_DONE = $(ECO11_SIGNOFF)/make.done
CHECKS_1_1_DONE = build/checks/release_1_1.done

.PHONY: signoff-1.1 stage-eco-synth stage-eco-layout
signoff-1.1: $(CHECKS_1_1_DONE)

stage-eco-synth: $(TOP_SDC) | stage-views-channel
	$(MAKE) -j1 eco-source
	$(MAKE) -j1 eco-synth

stage-eco-layout: $(TOP_RUN_DONE) | stage-eco-synth stage-eco-top
	$(MAKE) -j1 eco-layout

$(MAKE_STAMPS)/eco_run.key: FORCE $(SIGNOFF_VERSION) $(CHANNEL_RUN_DONE) | stage-eco-layout
	$(RUN_KEY) $@ $(SIGNOFF_VERSION) $(SIGNOFF_SOURCES_1_1) $(ECO11_DESIGN) $(CHANNEL_RUN_DONE) $(ECO11_SYNTH) \
	  $(ECO_TOP_RESULT) $(ECO11_FINAL) $(ECO11_FINAL:.odb=.gds) $(CHANNEL_RESULTS)/6_final.gds $(CHANNEL_VIEW_FILES)

$(ECO11_RUN_DONE): $(MAKE_STAMPS)/eco_run.key
	signoff run signoff/lamoille_bc_1_1.toml -j $(SIGNOFF_JOBS_ALONE)
	cp $< $@

$(MAKE_STAMPS)/checks_1_1.key: FORCE $(CHANNEL_RUN_DONE) $(ECO11_RUN_DONE)
	$(RUN_KEY) $@ $(CHECK_SOURCES_1_1) $(ECO11_DESIGN) $(CHANNEL_RUN_DONE) $(ECO11_RUN_DONE) $(CHANNEL_FINAL) $(ECO11_FINAL)

$(CHECKS_1_1_DONE): $(MAKE_STAMPS)/checks_1_1.key | $(CHECKS_1_0_DONE)
	rm -f $@
	$(MAKE) -k -j4 eco-check-gatesim eco-check-sta
	cp $< $@

# Clock checks on the edited layout and its extraction, ahead of the repair round. The
# checks need parasitics on every net, which a placed database lacks for the new nets, so
# they run on the edit's routed wires.
ECO11_EDIT_STA = build/checks/sta_1_1_edit
ECO11_EDIT_LEVELS = --top-netlist $(ECO11_EDIT_RC)/layout/final.v --top-spef $(ECO11_EDIT_STA)/spef/lamoille_bc_{corner}.spef \
  --channel-netlist $(SIGNOFF_OUT)/aperture_channel/layout/final.v \
  --channel-spef $(ECO11_EDIT_STA)/spef/aperture_channel_{corner}.spef

.PHONY: eco-check-edit-clocks
eco-check-edit-clocks: $(ECO11_EDIT_RC)/parasitics/slow_1p08V_125C.spef
	mkdir -p $(ECO11_EDIT_STA)/spef
	for pair in lamoille_bc:$(ECO11_EDIT_RC) aperture_channel:$(SIGNOFF_OUT)/aperture_channel; do \
	  level=$${pair%%:*}; run=$${pair#*:}; \
	  for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	    ln -sfn $(CURDIR)/$$run/parasitics/$${corner#*:}.spef $(ECO11_EDIT_STA)/spef/$${level}_$${corner%%:*}.spef; \
	  done; \
	done
	status=0; \
	python3 scripts/sta/clock_skew.py $(ECO11_EDIT_LEVELS) --out $(ECO11_EDIT_STA)/clock_tree || status=1; \
	python3 scripts/sta/clock_insertion.py $(ECO11_EDIT_LEVELS) --out $(ECO11_EDIT_STA)/clock_tree || status=1; \
	python3 scripts/sta/port_arrivals.py $(ECO11_EDIT_LEVELS) --out $(ECO11_EDIT_STA)/port_arrivals || status=1; \
	exit $$status

# Hand-off views of release 1.1: the partition's of release 1.0 and the top's from the ECO
# layout and its sign-off run
.PHONY: eco-views eco-frozen-list
eco-views:
	$(MAKE) views VIEWS_TOP_VARIANT=$(ECO11_TIMING_VARIANT) VIEWS_DIR=build/views_1_1 VIEWS_TOP_SIGNOFF=$(ECO11_SIGNOFF)

# The except list of the ECO's [frozen] table, from the functional stage's list of changes.
# The timing round's cells need no entry: its new cells carry the prefix eco11_t_, and a
# cell sized in place is no placement change to the frozen check (11 such names, listed,
# matched no change).
eco-frozen-list: $(ECO11_EDIT_RESULTS)/6_1_fill.odb
	python3 eco/frozen_except.py $(ECO11_EDIT_RESULTS)/6_eco_functional_changes.txt signoff/lamoille_bc_1_1.toml

# Picture of the ECO layout in runs/, from the final report's image, reduced with ImageMagick
.PHONY: eco-pictures
eco-pictures:
	convert $(ECO11_WORK)/reports/$(ECO11_FOLDER)/$(ECO11_TIMING_VARIANT)/final_all.webp.png \
	  -resize 900x -colors 64 runs/lamoille_bc_1_1_routed.png
