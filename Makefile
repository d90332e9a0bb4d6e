# Implementation flow on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD_DIR ?= $(CURDIR)/build/flow

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES)
CHANNEL = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/aperture_channel/config.mk WORK_HOME=$(BUILD_DIR)/aperture_channel
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/lamoille_bc/config.mk WORK_HOME=$(BUILD_DIR)/lamoille_bc

PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

CHANNEL_RESULTS = $(BUILD_DIR)/aperture_channel/results/ihp-sg13g2/aperture_channel/base
# The partition's layout of record is the routed flow database after its post-route round
CHANNEL_ECO_RESULTS = $(BUILD_DIR)/aperture_channel/results/ihp-sg13g2/aperture_channel/eco
TOP_RESULTS = $(BUILD_DIR)/lamoille_bc/results/ihp-sg13g2/lamoille_bc/base

# A new checkout dates every file anew. Inputs whose content is unchanged since the last
# successful flow target get their recorded dates back, so that only a changed input makes
# ORFS and the rules below redo a stage.
FLOW_INPUTS := $(sort $(wildcard rtl/*.sv designs/*.json constraints/* flow/*/config.mk flow/scripts/*))
FRESH = python3 scripts/fresh_inputs.py $(BUILD_DIR)/inputs.json
FRESH_RESTORED := $(shell $(FRESH) restore $(FLOW_INPUTS))
RECORD = $(FRESH) record $(FLOW_INPUTS)

# ORFS redoes a stage when a prerequisite it knows of is newer. These hooks and settings are
# not among them, so a stale result is removed here first.
FLOORPLAN_HOOKS = flow/scripts/make_tracks.tcl flow/scripts/fastroute.tcl flow/scripts/scan_replace.tcl
PLACE_HOOKS = flow/scripts/global_place_post.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_checks.tcl
TOP_HOOKS = flow/scripts/layer_rc.tcl flow/scripts/resize_post.tcl
CTS_HOOKS = flow/scripts/cts_post.tcl flow/scripts/clock_sinks.tcl flow/scripts/setup_repair.tcl
GRT_HOOKS = flow/scripts/global_route_post.tcl flow/scripts/setup_repair.tcl flow/scripts/antenna_diodes.tcl

$(CHANNEL_RESULTS)/2_1_floorplan.odb: flow/aperture_channel/config.mk $(FLOORPLAN_HOOKS)
	rm -f $@
$(CHANNEL_RESULTS)/3_3_place_gp.odb: $(PLACE_HOOKS)
	rm -f $@
$(TOP_RESULTS)/2_1_floorplan.odb: flow/lamoille_bc/config.mk $(FLOORPLAN_HOOKS) $(TOP_HOOKS)
	rm -f $@
$(TOP_RESULTS)/3_3_place_gp.odb: $(PLACE_HOOKS)
	rm -f $@
$(CHANNEL_RESULTS)/4_1_cts.odb: $(CTS_HOOKS)
	rm -f $@
$(TOP_RESULTS)/4_1_cts.odb: $(CTS_HOOKS) flow/scripts/top_cts_pre.tcl
	rm -f $@
$(CHANNEL_RESULTS)/5_1_grt.odb: $(GRT_HOOKS)
	rm -f $@
$(TOP_RESULTS)/5_1_grt.odb: $(GRT_HOOKS)
	rm -f $@

# ORFS copies the SDC into its results folder, so the flow gets a file that sources the
# project's SDC where it lies.
CHANNEL_SDC = $(BUILD_DIR)/aperture_channel/aperture_channel.flow.sdc
TOP_SDC = $(BUILD_DIR)/lamoille_bc/lamoille_bc.flow.sdc

$(CHANNEL_SDC): constraints/aperture_channel.flow.sdc $(wildcard constraints/aperture_channel.*.tcl)
	mkdir -p $(dir $@)
	echo "source $(CURDIR)/constraints/aperture_channel.flow.sdc" > $@
$(TOP_SDC): constraints/lamoille_bc.flow.sdc $(wildcard constraints/lamoille_bc.*.tcl)
	mkdir -p $(dir $@)
	echo "source $(CURDIR)/constraints/lamoille_bc.flow.sdc" > $@

CHANNEL_STALE = $(CHANNEL_SDC) $(CHANNEL_RESULTS)/2_1_floorplan.odb $(CHANNEL_RESULTS)/3_3_place_gp.odb \
  $(CHANNEL_RESULTS)/4_1_cts.odb $(CHANNEL_RESULTS)/5_1_grt.odb
TOP_STALE = $(TOP_SDC) $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/4_1_cts.odb \
  $(TOP_RESULTS)/5_1_grt.odb

.PHONY: synth-channel place-channel cts-channel route-channel final-channel views-channel-cts \
  views-channel synth-top place-top cts-top route-top final-top ci-flow check-floorplan \
  check-floorplan-bad pictures

# Partition
synth-channel: $(CHANNEL_SDC)
	$(CHANNEL) synth
	$(RECORD)

place-channel: $(CHANNEL_STALE)
	$(CHANNEL) place
	$(RECORD)

cts-channel: place-channel
	$(CHANNEL) cts
	$(RECORD)

route-channel: cts-channel
	$(CHANNEL) route
	$(RECORD)

final-channel: route-channel
	$(CHANNEL) finish
	$(RECORD)

# Timing views, one openroad session a corner, since with several corners loaded every view
# gets the slow corner's clock-to-output. The views of the clock-tree database let the top
# place and build its tree while the partition routes; the top routes with the final views.
CHANNEL_VIEWS = $(BUILD_DIR)/aperture_channel/views
VIEW_RUN = PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  openroad -exit -no_init -threads 4 flow/scripts/write_views.tcl

views-channel-cts: cts-channel
	mkdir -p $(CHANNEL_VIEWS)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(CHANNEL_RESULTS)/4_cts.odb VIEW_DIR=$(CHANNEL_VIEWS)/cts \
	    $(VIEW_RUN) > $(CHANNEL_VIEWS)/cts_$$corner.log 2>&1 || exit 1; \
	done

# The final views read the sign-off extraction of each corner. The flow's own 6_final.spef is
# the nominal extraction, and slow views written from it had setup arcs up to 0.4 ns short.
CHANNEL_RC = build/signoff/aperture_channel_rc

# The views are written into a folder of their own, and a view replaces the one in final/
# only when its content changed: the top's flow reads them by date, so views written again
# with the same content would otherwise redo the top from placement.
views-channel: eco-channel
	mkdir -p $(CHANNEL_VIEWS)
	signoff run signoff/aperture_channel.toml --only parasitics -j $(NUM_CORES) --out $(CHANNEL_RC)
	rm -rf $(CHANNEL_VIEWS)/final.new
	for pair in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  corner=$${pair%%:*}; spef=$(CURDIR)/$(CHANNEL_RC)/parasitics/$${pair#*:}.spef; \
	  test -s $$spef || { echo "no $$corner extraction in $(CHANNEL_RC)"; exit 1; }; \
	  VIEW_CORNER=$$corner VIEW_DB=$(CHANNEL_ECO_RESULTS)/6_final.odb VIEW_SPEF=$$spef \
	    VIEW_DIR=$(CHANNEL_VIEWS)/final.new $(VIEW_RUN) > $(CHANNEL_VIEWS)/final_$$corner.log 2>&1 || exit 1; \
	done
	mkdir -p $(CHANNEL_VIEWS)/final
	for view in $(CHANNEL_VIEWS)/final.new/*; do \
	  if cmp -s $$view $(CHANNEL_VIEWS)/final/$${view##*/}; then echo "unchanged: $${view##*/}"; \
	  else cp $$view $(CHANNEL_VIEWS)/final/ && echo "written: $${view##*/}"; fi; \
	done
	rm -rf $(CHANNEL_VIEWS)/final.new

# The partition's post-route round trims its clock tree (flow/scripts/channel_eco_edits.tcl)
# and repairs timing against the sign-off extraction of the routed flow database. It is keyed
# on the content of its inputs, as the top's round is.
CHANNEL_ECO_KEY = $(BUILD_DIR)/aperture_channel/eco_channel.key
CHANNEL_ROUTE_TOML = $(BUILD_DIR)/aperture_channel.route.toml
CHANNEL_ROUTE_RC = build/signoff/aperture_channel_route

.PHONY: eco-channel
eco-channel: final-channel
	$(MAKE) -j1 $(CHANNEL_ECO_RESULTS)/6_final.odb

$(CHANNEL_ECO_KEY): FORCE
	python3 scripts/content_key.py $@ $(CHANNEL_RESULTS)/6_final.odb signoff/aperture_channel.toml \
	  flow/aperture_channel/config.mk flow/eco.mk flow/scripts/eco.tcl flow/scripts/antenna_diodes.tcl \
	  flow/scripts/channel_eco_edits.tcl \
	  flow/scripts/clock_sinks.tcl $(CHANNEL_SDC) $(wildcard constraints/aperture_channel.*)

$(CHANNEL_ECO_RESULTS)/6_final.odb: $(CHANNEL_ECO_KEY)
	sed -e 's#/aperture_channel/eco/6_final#/aperture_channel/base/6_final#' -e '/^\[frozen\]/,/^keep/d' \
	  signoff/aperture_channel.toml > $(CHANNEL_ROUTE_TOML)
	! grep -q "aperture_channel/eco/6_final\|^\[frozen\]" $(CHANNEL_ROUTE_TOML)
	signoff run $(CHANNEL_ROUTE_TOML) --only parasitics -j $(NUM_CORES) --out $(CHANNEL_ROUTE_RC)
	$(MAKE) eco ECO_LEVEL=aperture_channel ECO_VARIANT=eco ECO_SIGNOFF=$(CURDIR)/$(CHANNEL_ROUTE_RC) \
	  ECO_EDITS_TCL=$(CURDIR)/flow/scripts/channel_eco_edits.tcl

# Top; its netlist needs no partition views, but linking it into a database does. The early
# views serve placement and the clock tree, and routing needs the final ones.
TOP_VIEWS ?= $(CHANNEL_VIEWS)/final
TOP_FLOW = $(TOP) CHANNEL_VIEW_DIR=$(TOP_VIEWS)

synth-top: $(TOP_SDC)
	$(TOP) $(TOP_RESULTS)/1_2_yosys.v
	$(RECORD)

place-top: $(TOP_STALE)
	$(TOP_FLOW) place
	$(RECORD)

cts-top: place-top
	$(TOP_FLOW) cts
	$(RECORD)

route-top: cts-top
	$(TOP_FLOW) route
	$(RECORD)

final-top: route-top
	$(TOP_FLOW) finish
	$(RECORD)

# CI: partition through global placement, then the floorplan and scan targets. It runs as a
# flow variant of its own without timing-driven placement, which would take most of the time.
CI_RESULTS = $(BUILD_DIR)/aperture_channel/results/ihp-sg13g2/aperture_channel/ci

$(CI_RESULTS)/2_1_floorplan.odb: flow/aperture_channel/config.mk $(FLOORPLAN_HOOKS)
	rm -f $@
$(CI_RESULTS)/3_3_place_gp.odb: $(PLACE_HOOKS)
	rm -f $@

ci-flow: $(CHANNEL_SDC) $(CI_RESULTS)/2_1_floorplan.odb $(CI_RESULTS)/3_3_place_gp.odb
	$(CHANNEL) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 3_3_place_gp
	$(MAKE) --no-print-directory check-floorplan CHANNEL_PLACED=$(CI_RESULTS)/3_3_place_gp.odb

# Scripted ECO on a routed level against its sign-off parasitics, as a flow variant
include flow/eco.mk

# Hand-off views of both levels
include flow/views.mk

# Layout pictures in runs/, from the flow's final images, reduced with ImageMagick. The top's
# picture has the whole die beside the top region's cells and clock tree.
.PHONY: pictures
pictures:
	convert build/flow/aperture_channel/reports/ihp-sg13g2/aperture_channel/eco/final_all.webp.png \
	  -resize 1200x -colors 64 runs/aperture_channel_2_1_routed.png
	convert build/flow/lamoille_bc/reports/ihp-sg13g2/lamoille_bc/eco/final_all.webp.png -resize x700 \
	  \( build/flow/lamoille_bc/reports/ihp-sg13g2/lamoille_bc/eco/final_clocks.webp.png \
	  -gravity East -crop 22%x100%+0+0 +repage -resize x700 \) +append -colors 64 runs/lamoille_bc_2_1_routed.png

# Floorplan and scan targets on the latest placed database of each level; the top is
# checked once it has been placed.
CHANNEL_PLACED = $(firstword $(wildcard $(CHANNEL_RESULTS)/3_place.odb $(CHANNEL_RESULTS)/3_3_place_gp.odb) $(CHANNEL_RESULTS)/3_3_place_gp.odb)
TOP_PLACED = $(firstword $(wildcard $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_3_place_gp.odb))

check-floorplan:
	CHECK_LEVEL=aperture_channel CHECK_DB=$(CHANNEL_PLACED) CHECK_CONFIG=flow/aperture_channel/config.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl
ifneq ($(TOP_PLACED),)
	CHECK_LEVEL=lamoille_bc CHECK_DB=$(TOP_PLACED) CHECK_CONFIG=flow/lamoille_bc/config.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl
endif

# The check must reject the deliberately bad partition floorplan.
check-floorplan-bad:
	mkdir -p $(BUILD_DIR)
	! CHECK_LEVEL=aperture_channel CHECK_DB=tests/cases/floorplan_bad/aperture_channel.def \
	  CHECK_CONFIG=tests/cases/floorplan_bad/config.mk \
	  CHECK_LEFS="$(PLATFORM_LEF_DIR)/sg13g2_tech.lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef $(SRAM_LEF)" \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(BUILD_DIR)/floorplan_bad.log 2>&1
	grep -q "floorplan check failed" $(BUILD_DIR)/floorplan_bad.log
	grep "^FAIL" $(BUILD_DIR)/floorplan_bad.log

# The project's test command, which CI runs
.PHONY: test
test:
	scripts/run_tests.sh

# Own gate-level checks on the final netlists: scan shift through every chain, the
# four-state reset simulation and the mode-switch simulation, then each on a broken netlist.
CHANNEL_FINAL = $(CHANNEL_ECO_RESULTS)/6_final.odb
TOP_FINAL = $(BUILD_DIR)/lamoille_bc/results/ihp-sg13g2/lamoille_bc/eco/6_final.odb

GATE_CHECKS = check-scan-partition check-scan-top check-reset-four-state check-mode-switch check-gate-bad-inputs

.PHONY: check-gatesim $(GATE_CHECKS)
check-gatesim: $(GATE_CHECKS)

check-scan-partition:
	scripts/gatesim/scan_shift.sh $(CHANNEL_FINAL)

check-scan-top:
	scripts/gatesim/scan_shift.sh $(TOP_FINAL) $(CHANNEL_FINAL)

check-reset-four-state:
	scripts/gatesim/reset_four_state.sh $(TOP_FINAL) $(CHANNEL_FINAL)

check-mode-switch:
	scripts/gatesim/mode_switch_gates.sh $(TOP_FINAL) $(CHANNEL_FINAL)

check-gate-bad-inputs:
	scripts/gatesim/bad_inputs.sh $(TOP_FINAL) $(CHANNEL_FINAL)

# Own timing checks through the hierarchy, on the netlists and parasitics that the sign-off
# runs of both levels wrote: flat timing in every mode and corner, clk_core skew and
# insertion, port-register clock arrivals, and utilization.
SIGNOFF_OUT = build/signoff
STA_SPEF = build/checks/sta/spef
STA_LEVELS = --top-netlist $(SIGNOFF_OUT)/lamoille_bc/layout/final.v --top-spef $(STA_SPEF)/lamoille_bc_{corner}.spef \
  --channel-netlist $(SIGNOFF_OUT)/aperture_channel/layout/final.v --channel-spef $(STA_SPEF)/aperture_channel_{corner}.spef

STA_CHECKS = check-utilization check-port-arrivals check-insertion check-skew check-flat-timing

.PHONY: check-sta check-sta-inputs $(STA_CHECKS)
check-sta: $(STA_CHECKS)

check-sta-inputs:
	mkdir -p $(STA_SPEF)
	for level in lamoille_bc aperture_channel; do \
	  ln -sfn $(CURDIR)/$(SIGNOFF_OUT)/$$level/parasitics/slow_1p08V_125C.spef $(STA_SPEF)/$${level}_slow.spef; \
	  ln -sfn $(CURDIR)/$(SIGNOFF_OUT)/$$level/parasitics/typ_1p20V_25C.spef $(STA_SPEF)/$${level}_typ.spef; \
	  ln -sfn $(CURDIR)/$(SIGNOFF_OUT)/$$level/parasitics/fast_1p32V_m40C.spef $(STA_SPEF)/$${level}_fast.spef; \
	done

check-utilization:
	python3 scripts/sta/utilization.py

check-port-arrivals: check-sta-inputs
	python3 scripts/sta/port_arrivals.py $(STA_LEVELS)

check-insertion: check-sta-inputs
	python3 scripts/sta/clock_insertion.py $(STA_LEVELS) --out build/checks/sta/clock_insertion

check-skew: check-sta-inputs
	python3 scripts/sta/clock_skew.py $(STA_LEVELS) --out build/checks/sta/clock_skew

check-flat-timing: check-sta-inputs
	python3 scripts/sta/flat_timing.py $(STA_LEVELS)

# The kit's extra DRC rules, which the sign-off configuration leaves out and --release skips
# over 10,000 cells, once on the top's final layout, from a copy of the configuration that
# turns them on with four times the time-outs. They run on one core.
DRC_EXTRA_TOML = $(BUILD_DIR)/lamoille_bc.drc_extra.toml

.PHONY: check-drc-extra
check-drc-extra:
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^design = .*/&\npatience = 4/' \
	  signoff/lamoille_bc.toml > $(DRC_EXTRA_TOML)
	grep -q "^extra_rules = true$$" $(DRC_EXTRA_TOML)
	signoff run $(DRC_EXTRA_TOML) --only drc -j 4 --out build/signoff/lamoille_bc_drc_extra

# The same on the partition, whose extra rules take over an hour on one core
DRC_EXTRA_CHANNEL_TOML = $(BUILD_DIR)/aperture_channel.drc_extra.toml

.PHONY: check-drc-extra-channel
check-drc-extra-channel:
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^design = .*/&\npatience = 4/' \
	  signoff/aperture_channel.toml > $(DRC_EXTRA_CHANNEL_TOML)
	grep -q "^extra_rules = true$$" $(DRC_EXTRA_CHANNEL_TOML)
	signoff run $(DRC_EXTRA_CHANNEL_TOML) --only drc -j 4 --out build/signoff/aperture_channel_drc_extra

# Antennas on each level's GDS, with the SRAMs' and the partitions' own metal and gates, which
# the sign-off antenna check (check_antennas on the routed database) does not see
# (scripts/antenna/check_antenna_gds.sh). The partition's check reads its GDS with the SRAMs,
# the top's the whole die with the four partitions.
ANTENNA_OUT = build/checks/antenna

.PHONY: check-antenna-gds check-antenna-gds-channel check-antenna-gds-top check-antenna-gds-bad
check-antenna-gds: check-antenna-gds-channel check-antenna-gds-top

check-antenna-gds-channel:
	scripts/antenna/check_antenna_gds.sh $(CHANNEL_FINAL:.odb=.gds) aperture_channel \
	  $(ANTENNA_OUT)/aperture_channel $(CHANNEL_FINAL)

check-antenna-gds-top:
	scripts/antenna/check_antenna_gds.sh $(TOP_FINAL:.odb=.gds) lamoille_bc $(ANTENNA_OUT)/lamoille_bc $(TOP_FINAL)

# The join reader (scripts/antenna/diode_joins.py) on a net drawn by hand: one diode joined
# through Metal2, one only through Metal4 and one at a block pin on Metal3. It must name those
# layers, list the second as joined above Metal3, and fail on a route on a layer it does not
# know and on a net missing from the DEF.
DIODE_JOINS_CASES = build/checks/diode_joins

.PHONY: check-diode-joins
check-diode-joins:
	rm -rf $(DIODE_JOINS_CASES)
	mkdir -p $(DIODE_JOINS_CASES)
	python3 scripts/antenna/diode_joins.py tests/cases/diode_joins/pins.txt tests/cases/diode_joins/route.def \
	  $(DIODE_JOINS_CASES)/joins.txt --over Metal3
	cut -f 1,3 $(DIODE_JOINS_CASES)/joins.txt | diff tests/cases/diode_joins/expected.txt -
	test "$$(cat $(DIODE_JOINS_CASES)/joins.txt.over)" = ANTENNA_EDGE_g2_A
	sed 's/NEW Metal5/NEW Metal9/' tests/cases/diode_joins/route.def > $(DIODE_JOINS_CASES)/bad_layer.def
	! python3 scripts/antenna/diode_joins.py tests/cases/diode_joins/pins.txt $(DIODE_JOINS_CASES)/bad_layer.def \
	  $(DIODE_JOINS_CASES)/bad_layer.txt
	sed 's/- n1 /- n2 /' tests/cases/diode_joins/route.def > $(DIODE_JOINS_CASES)/no_net.def
	! python3 scripts/antenna/diode_joins.py tests/cases/diode_joins/pins.txt $(DIODE_JOINS_CASES)/no_net.def \
	  $(DIODE_JOINS_CASES)/no_net.txt
	@echo "PASS diode-joins: the hand-drawn net reads as expected and both bad inputs fail"

# The check must fail on the generated bad layout, on its two gates only (a Metal1 plate with
# no diode, and a Metal2 plate whose diode only Metal3 joins), pass the good one, and fail on
# a layout without gates, which it cannot judge.
ANTENNA_CASES = build/checks/antenna_cases

check-antenna-gds-bad:
	rm -rf $(ANTENNA_CASES)
	python3 tests/cases/antenna_gds/generate.py $(ANTENNA_CASES)
	! scripts/antenna/check_antenna_gds.sh $(ANTENNA_CASES)/antenna_bad.gds antenna_bad \
	  $(ANTENNA_CASES)/bad > $(ANTENNA_CASES)/bad.log 2>&1
	cat $(ANTENNA_CASES)/bad.log
	grep -q "^FAIL antenna-gds antenna_bad: 2 gates over 220, 0 markers of other rules, 0 unread$$" $(ANTENNA_CASES)/bad.log
	grep -q "^  311.2  Metal1     Metal1      antenna_bad  (1.000, 0.500)  1$$" $(ANTENNA_CASES)/bad.log
	grep -q "^  311.2  Metal2     Metal2      antenna_bad  (1.000, 20.500)  1$$" $(ANTENNA_CASES)/bad.log
	scripts/antenna/check_antenna_gds.sh $(ANTENNA_CASES)/antenna_good.gds antenna_good $(ANTENNA_CASES)/good
	! scripts/antenna/check_antenna_gds.sh $(ANTENNA_CASES)/antenna_none.gds antenna_none \
	  $(ANTENNA_CASES)/none > $(ANTENNA_CASES)/none.log 2>&1
	cat $(ANTENNA_CASES)/none.log
	grep -q "^FAIL antenna-gds antenna_none: no activ_drw polygon was read from " $(ANTENNA_CASES)/none.log

# Skew, insertion and port-register arrivals on the top's clock-tree database, before routing:
# the top with the flow's placement estimate of its wires, the partition with its sign-off
# extraction. The estimate serves every corner, and only the slow one is read.
CTS_CHECK = build/checks/cts
CTS_LEVELS = --top-netlist $(CTS_CHECK)/export/lamoille_bc.v --top-spef $(CTS_CHECK)/export/lamoille_bc_{corner}.spef \
  --channel-netlist $(CHANNEL_RC)/layout/final.v --channel-spef $(CHANNEL_RC)/parasitics/slow_1p08V_125C.spef

.PHONY: check-cts-clocks
check-cts-clocks:
	rm -rf $(CTS_CHECK)
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/sta/export_cts.tcl RUN_LOG_NAME_STEM=4_2_export_cts \
	  EXPORT_DIR=$(CURDIR)/$(CTS_CHECK)/export > /dev/null
	test -s $(CTS_CHECK)/export/lamoille_bc.v
	test -s $(CTS_CHECK)/export/lamoille_bc_slow.spef
	status=0; \
	python3 scripts/sta/clock_skew.py $(CTS_LEVELS) --out $(CTS_CHECK)/skew || status=1; \
	python3 scripts/sta/clock_insertion.py $(CTS_LEVELS) --out $(CTS_CHECK)/insertion || status=1; \
	python3 scripts/sta/port_arrivals.py $(CTS_LEVELS) --levels lamoille_bc --out $(CTS_CHECK)/port_arrivals || status=1; \
	exit $$status

# Release 2.1 clock gating against release 2.0 (commit e427443). Each gated register is proven
# as a register with its gate's enable, with scan_en tied low. The histogram's bad cases drop
# clear from the bin gate's enable and saturate at 0xFFFFE, and the delay line's decode each
# group one group late and reset the history on the gated clock alone. Each must leave an
# unproven equivalence cell.
EQUIV_2_1 = build/equiv_2_1
RELEASE_2_0 = e427443

.PHONY: check-equiv-2-1 check-equiv-2-1-bad
check-equiv-2-1:
	scripts/equiv/gated_against_revision.sh $(RELEASE_2_0) histogram
	scripts/equiv/gated_against_revision.sh $(RELEASE_2_0) delay_line

check-equiv-2-1-bad:
	mkdir -p $(EQUIV_2_1)
	sed 's/\.enable      (clear || hit)/.enable      (hit)/' rtl/histogram.sv > $(EQUIV_2_1)/bin_enable.sv
	! cmp -s rtl/histogram.sv $(EQUIV_2_1)/bin_enable.sv
	! scripts/equiv/gated_against_revision.sh $(RELEASE_2_0) histogram $(EQUIV_2_1)/bin_enable.sv > $(EQUIV_2_1)/bin_enable.log 2>&1
	grep -E 'Found a total of [0-9]+ unproven \$$equiv cells' $(EQUIV_2_1)/bin_enable.log
	grep -m 3 'Unproven \$$equiv' $(EQUIV_2_1)/bin_enable.log
	sed "s/count <= total\[20\] ? 20'hFFFFF/count <= total[20] ? 20'hFFFFE/" rtl/histogram.sv > $(EQUIV_2_1)/saturation.sv
	! cmp -s rtl/histogram.sv $(EQUIV_2_1)/saturation.sv
	! scripts/equiv/gated_against_revision.sh $(RELEASE_2_0) histogram $(EQUIV_2_1)/saturation.sv > $(EQUIV_2_1)/saturation.log 2>&1
	grep -E 'Found a total of [0-9]+ unproven \$$equiv cells' $(EQUIV_2_1)/saturation.log
	grep -m 3 'Unproven \$$equiv' $(EQUIV_2_1)/saturation.log
	sed "s/== 5'(g))/== 5'(g + 1))/" rtl/delay_line.sv > $(EQUIV_2_1)/group_decode.sv
	! cmp -s rtl/delay_line.sv $(EQUIV_2_1)/group_decode.sv
	! scripts/equiv/gated_against_revision.sh $(RELEASE_2_0) delay_line $(EQUIV_2_1)/group_decode.sv > $(EQUIV_2_1)/group_decode.log 2>&1
	grep -E 'Found a total of [0-9]+ unproven \$$equiv cells' $(EQUIV_2_1)/group_decode.log
	grep -m 3 'Unproven \$$equiv' $(EQUIV_2_1)/group_decode.log
	sed 's/always_ff @(posedge group_clk or negedge rst_n)/always_ff @(posedge group_clk)/' rtl/delay_line.sv > $(EQUIV_2_1)/group_reset.sv
	! cmp -s rtl/delay_line.sv $(EQUIV_2_1)/group_reset.sv
	! scripts/equiv/gated_against_revision.sh $(RELEASE_2_0) delay_line $(EQUIV_2_1)/group_reset.sv > $(EQUIV_2_1)/group_reset.log 2>&1
	grep -E 'Found a total of [0-9]+ unproven \$$equiv cells' $(EQUIV_2_1)/group_reset.log
	grep -m 3 'Unproven \$$equiv' $(EQUIV_2_1)/group_reset.log

# The utilization check must fail on a top floorplan off its target, such as release 1.0's
# (56.3% of the top region). UTILIZATION_BAD_FLOW is the flow folder of such a build, made
# in a checkout of its own, and UTILIZATION_BAD_TOP its top floorplan.
UTILIZATION_BAD_FLOW ?=
UTILIZATION_BAD_TOP ?= $(UTILIZATION_BAD_FLOW)/lamoille_bc/results/ihp-sg13g2/lamoille_bc/base/2_floorplan.odb
UTILIZATION_BAD_CHANNEL = $(UTILIZATION_BAD_FLOW)/aperture_channel/results/ihp-sg13g2/aperture_channel/base
UTILIZATION_BAD = $(BUILD_DIR)/utilization_bad

.PHONY: check-utilization-bad
check-utilization-bad:
	test -n "$(UTILIZATION_BAD_FLOW)"
	test -f $(UTILIZATION_BAD_TOP)
	mkdir -p $(UTILIZATION_BAD)
	! python3 scripts/sta/utilization.py --top-floorplan $(UTILIZATION_BAD_TOP) \
	  --top-final $(UTILIZATION_BAD_FLOW)/lamoille_bc/results/ihp-sg13g2/lamoille_bc/eco/6_final.odb \
	  --channel-floorplan $(UTILIZATION_BAD_CHANNEL)/2_floorplan.odb --channel-final $(UTILIZATION_BAD_CHANNEL)/6_final.odb \
	  --out $(UTILIZATION_BAD) > $(UTILIZATION_BAD)/utilization.log 2>&1
	grep "^  top region: .* points from the target" $(UTILIZATION_BAD)/utilization.log
	grep "^FAIL utilization" $(UTILIZATION_BAD)/utilization.log

# The template histogram beside its text at commit c909448 in simulation, with the fold phase
# as the top counts it (strict) and free (every difference classified)
.PHONY: check-template-review
check-template-review:
	tb/run_template_review.sh

# The top's ECO reads the sign-off extraction of the routed flow database. The sign-off
# configuration names the ECO's result, so that extraction runs from a copy that names the
# flow database instead and leaves out the frozen comparison.
TOP_ROUTE_TOML = $(BUILD_DIR)/lamoille_bc.route.toml
# The round is keyed on the content of its inputs (the routed flow database, the sign-off
# configuration, the ECO's rules and scripts, the flow SDC and the partition's views), so that
# a make on a built tree does not extract and repair the top again when nothing changed.
ECO1_TOP_RESULT = $(BUILD_DIR)/lamoille_bc/results/ihp-sg13g2/lamoille_bc/eco1/6_final.odb
ECO_TOP_RESULT = $(BUILD_DIR)/lamoille_bc/results/ihp-sg13g2/lamoille_bc/eco/6_final.odb
ECO_TOP_KEY = $(BUILD_DIR)/lamoille_bc/eco_top.key

.PHONY: eco-top
eco-top: $(ECO_TOP_RESULT)

$(ECO_TOP_KEY): FORCE
	python3 scripts/content_key.py $@ $(TOP_RESULTS)/6_final.odb signoff/lamoille_bc.toml flow/eco.mk \
	  flow/scripts/eco.tcl flow/scripts/antenna_diodes.tcl flow/scripts/eco_edits.tcl \
	  scripts/sta/partition_insertion.py \
	  scripts/sta/clock_tree.py scripts/sta/clock_tree.tcl $(TOP_SDC) $(sort $(wildcard $(TOP_VIEWS)/*))

# The round re-taps the partitions' clock root from their insertion as the flat timing of this
# layout reads it, with the top's sign-off extraction and the partition's own.
PARTITION_INSERTION = $(BUILD_DIR)/lamoille_bc/partition_insertion.txt
TOP_RC = build/signoff/lamoille_bc

$(ECO1_TOP_RESULT): $(ECO_TOP_KEY)
	sed -e 's#/lamoille_bc/eco/6_final#/lamoille_bc/base/6_final#' -e '/^\[frozen\]/,/^keep/d' \
	  signoff/lamoille_bc.toml > $(TOP_ROUTE_TOML)
	! grep -q "lamoille_bc/eco/6_final\|^\[frozen\]" $(TOP_ROUTE_TOML)
	signoff run $(TOP_ROUTE_TOML) --only parasitics -j $(NUM_CORES) --out $(TOP_RC)
	rm -f $(PARTITION_INSERTION)
	python3 scripts/sta/partition_insertion.py --top-netlist $(TOP_RC)/layout/final.v \
	  --top-spef $(TOP_RC)/parasitics/slow_1p08V_125C.spef --channel-netlist $(CHANNEL_RC)/layout/final.v \
	  --channel-spef $(CHANNEL_RC)/parasitics/slow_1p08V_125C.spef --out build/checks/partition_insertion \
	  --result $(PARTITION_INSERTION)
	$(MAKE) eco ECO_LEVEL=lamoille_bc ECO_VARIANT=eco1 ECO_EDITS_TCL=$(CURDIR)/flow/scripts/eco_edits.tcl \
	  ECO_PARTITION_INSERTION=$$(cat $(PARTITION_INSERTION))

# A second round reads the extraction of the first round's layout, in which the nets that the
# first round made or rerouted have their wire, and sizes cells only. The first round of the
# 2.1 top repaired to +0.111 ns on its own estimate and read -0.116 ns at sign-off, on the
# buffer chain of the template's high select, whose rerouted nets had grown.
TOP_ECO1_TOML = $(BUILD_DIR)/lamoille_bc.eco1.toml
TOP_ECO1_RC = build/signoff/lamoille_bc_eco1

# It also splits the load of a driver near the pin capacitance limit of 300 fF
# (flow/scripts/eco_cap_edits.tcl), and is keyed on the first round's result and that script.
ECO2_TOP_KEY = $(BUILD_DIR)/lamoille_bc/eco2_top.key
ECO2_TOP_RESULT = $(BUILD_DIR)/lamoille_bc/results/ihp-sg13g2/lamoille_bc/eco2/6_final.odb

$(ECO2_TOP_KEY): FORCE
	python3 scripts/content_key.py $@ $(ECO1_TOP_RESULT) flow/scripts/eco_cap_edits.tcl

$(ECO2_TOP_RESULT): $(ECO1_TOP_RESULT) $(ECO2_TOP_KEY)
	sed -e 's#/lamoille_bc/eco/6_final#/lamoille_bc/eco1/6_final#' -e '/^\[frozen\]/,/^keep/d' \
	  signoff/lamoille_bc.toml > $(TOP_ECO1_TOML)
	grep -q "eco1/6_final.odb" $(TOP_ECO1_TOML)
	! grep -q "^\[frozen\]" $(TOP_ECO1_TOML)
	signoff run $(TOP_ECO1_TOML) --only parasitics -j $(NUM_CORES) --out $(TOP_ECO1_RC)
	$(MAKE) eco ECO_LEVEL=lamoille_bc ECO_BASE=eco1 ECO_VARIANT=eco2 ECO_SIGNOFF=$(CURDIR)/$(TOP_ECO1_RC) \
	  ECO_SETUP_SEQUENCE=sizeup ECO_EDITS_TCL=$(CURDIR)/flow/scripts/eco_cap_edits.tcl

# The last round moves antenna diodes at partition pins that the router joined to their pin
# only over Metal4 or higher beside that pin, and routes their nets again
# (flow/scripts/eco_antenna.tcl). On the second round's layout, 173 of the 785 such diodes were
# joined so, and a gate inside a partition read 713 against the antenna limit of 200 there.
# Only the diodes of flow/lamoille_bc/antenna_moves.txt move: moving all 173 used up the free
# tracks beside the partitions (eco_antenna.tcl). It is keyed on the second round's result,
# that list and its scripts.
ECO3_TOP_KEY = $(BUILD_DIR)/lamoille_bc/eco3_top.key

$(ECO3_TOP_KEY): FORCE
	python3 scripts/content_key.py $@ $(ECO2_TOP_RESULT) flow/scripts/eco_antenna.tcl \
	  flow/scripts/antenna_joins.tcl flow/scripts/antenna_diodes.tcl scripts/antenna/diode_joins.py \
	  flow/lamoille_bc/antenna_moves.txt

$(ECO_TOP_RESULT): $(ECO2_TOP_RESULT) $(ECO3_TOP_KEY)
	$(MAKE) eco-antenna ECO_LEVEL=lamoille_bc ECO_BASE=eco2 ECO_VARIANT=eco \
	  ECO_ANTENNA_DIODES=$(CURDIR)/flow/lamoille_bc/antenna_moves.txt

.PHONY: eco-antenna
eco-antenna:
	test "$(ECO_VARIANT)" != "$(ECO_BASE)"
	mkdir -p $(ECO_OBJECTS)
	cp -a $(ECO_WORK)/objects/$(ECO_FOLDER)/$(ECO_BASE)/. $(ECO_OBJECTS)/
	sed -i 's|/$(ECO_BASE)/klayout_tech.lef|/$(ECO_VARIANT)/klayout_tech.lef|' $(ECO_OBJECTS)/klayout.lyt
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_antenna.tcl RUN_LOG_NAME_STEM=6_0_eco_antenna \
	  ECO_ODB=$(ECO_WORK)/results/$(ECO_FOLDER)/$(ECO_BASE)/6_final.odb \
	  ECO_SDC_IN=$(ECO_WORK)/results/$(ECO_FOLDER)/$(ECO_BASE)/6_final.sdc ECO_JOIN_ROUNDS=2 \
	  ECO_ANTENNA_DIODES=$(ECO_ANTENNA_DIODES)
	$(ECO_FLOW) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	test "$$(grep -c 'Invalid via' $(ECO_WORK)/logs/$(ECO_FOLDER)/$(ECO_VARIANT)/6_1_merge.log)" = 0

# Everything from a clean checkout: both levels to GDS, the top's post-route round, the
# sign-off command on each level, then the own checks.
#
# The stages form one graph, which make signoff runs up to four at a time:
#   eco-channel -> views-channel -> final-top -> eco-top -> top sign-off run -> own checks
# with the partition's sign-off run beside the top's flow. The top's levels check reads the
# partition's run. Each flow stage keeps its thread count (NUM_CORES, ECO_THREADS), so the
# layouts do not depend on what runs beside them.
#
# A sign-off run and the set of own checks is keyed on the content of what it reads (the
# committed sources, constraints, scripts and configurations, the layouts, the views and the
# sign-off command's version) and is not run again while that is unchanged, so that a make
# signoff that stopped goes on where it stopped. A run's stamp lies in its own output folder,
# which every sign-off run empties: any other run into that folder makes the next make signoff
# run it again. Only a run or a set of checks that succeeded (SIGNOFF PASS or OPEN, every own
# check passing) leaves a stamp.
MAKE_STAMPS = build/make
SIGNOFF_VERSION = $(MAKE_STAMPS)/signoff.version
RUN_KEY = python3 scripts/content_key.py
# Committed files that a sign-off run reads (the configurations, the design files and what they
# name, the flow settings, the record), and those that the own checks read besides (their
# scripts and make rules)
FIND_SOURCES = find $(1) -type f -not -path '*/.*' -not -path '*/__pycache__/*' 2>/dev/null
SIGNOFF_SOURCES = $(sort $(shell $(call FIND_SOURCES,rtl tb tests model constraints designs signoff \
  flow/aperture_channel flow/lamoille_bc flow/scripts)) doc/specification.rst runs/signoff.csv)
CHECK_SOURCES = $(sort $(SIGNOFF_SOURCES) $(shell $(call FIND_SOURCES,scripts)) Makefile $(wildcard flow/*.mk))
# Extra flags of both sign-off runs, such as --record, which writes a run's figures to
# runs/signoff.csv for the record check of later runs
SIGNOFF_FLAGS ?=
# Threads of a sign-off run beside the top's flow, and of one that runs alone
SIGNOFF_JOBS_BESIDE = 6
SIGNOFF_JOBS_ALONE = 12

# The partition's views, named, since a wildcard read when make starts misses views not yet written
CHANNEL_VIEW_FILES = $(addprefix $(TOP_VIEWS)/aperture_channel,.lef _slow.lib _typ.lib _fast.lib)
CHANNEL_RUN_DONE = $(SIGNOFF_OUT)/aperture_channel/make.done
TOP_RUN_DONE = $(SIGNOFF_OUT)/lamoille_bc/make.done
CHECKS_DONE = build/checks/release.done

.PHONY: signoff stage-views-channel stage-final-top stage-eco-top FORCE
signoff:
	$(MAKE) -j4 $(CHECKS_DONE)

$(SIGNOFF_VERSION): FORCE
	mkdir -p $(dir $@)
	signoff --version > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# The flow stages decide themselves what to redo. Each runs in a make of its own with one job.
stage-views-channel: $(CHANNEL_SDC)
	$(MAKE) -j1 views-channel

stage-final-top: $(TOP_SDC) | stage-views-channel
	$(MAKE) -j1 final-top

stage-eco-top: | stage-final-top
	$(MAKE) -j1 eco-top

$(MAKE_STAMPS)/channel_run.key: FORCE $(SIGNOFF_VERSION) | stage-views-channel
	$(RUN_KEY) $@ $(SIGNOFF_VERSION) $(SIGNOFF_SOURCES) $(CHANNEL_RESULTS)/1_2_yosys.v \
	  $(CHANNEL_RESULTS)/6_final.odb $(CHANNEL_ECO_RESULTS)/6_final.odb $(CHANNEL_ECO_RESULTS)/6_final.gds

$(CHANNEL_RUN_DONE): $(MAKE_STAMPS)/channel_run.key
	signoff run signoff/aperture_channel.toml -j $(SIGNOFF_JOBS_BESIDE) $(SIGNOFF_FLAGS)
	cp $< $@

$(MAKE_STAMPS)/top_run.key: FORCE $(SIGNOFF_VERSION) $(CHANNEL_RUN_DONE) | stage-eco-top
	$(RUN_KEY) $@ $(SIGNOFF_VERSION) $(SIGNOFF_SOURCES) $(CHANNEL_RUN_DONE) $(TOP_RESULTS)/1_2_yosys.v \
	  $(TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULT) $(ECO_TOP_RESULT:.odb=.gds) $(CHANNEL_ECO_RESULTS)/6_final.gds \
	  $(CHANNEL_VIEW_FILES)

$(TOP_RUN_DONE): $(MAKE_STAMPS)/top_run.key
	signoff run signoff/lamoille_bc.toml -j $(SIGNOFF_JOBS_ALONE) $(SIGNOFF_FLAGS)
	cp $< $@

$(MAKE_STAMPS)/checks.key: FORCE $(CHANNEL_RUN_DONE) $(TOP_RUN_DONE)
	$(RUN_KEY) $@ $(CHECK_SOURCES) $(CHANNEL_RUN_DONE) $(TOP_RUN_DONE) $(CHANNEL_FINAL) $(TOP_FINAL)

$(CHECKS_DONE): $(MAKE_STAMPS)/checks.key
	rm -f $@
	$(MAKE) -k -j4 check-gatesim check-sta check-antenna-gds
	cp $< $@
