# Hand-off views of both levels, from the layouts that sign off

VIEWS_CHANNEL_VARIANT ?= eco
VIEWS_TOP_VARIANT ?= eco
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func_a func_b shift
VIEWS_COMMIT := $(shell git rev-parse HEAD)

VIEWS_FLOW = $(patsubst $(CURDIR)/%,%,$(BUILD_DIR))
VIEWS_CHANNEL_LAYOUT = $(VIEWS_FLOW)/aperture_channel/results/ihp-sg13g2/aperture_channel/$(VIEWS_CHANNEL_VARIANT)
VIEWS_TOP_LAYOUT = $(VIEWS_FLOW)/lamoille_bc/results/ihp-sg13g2/lamoille_bc/$(VIEWS_TOP_VARIANT)
VIEWS_CHANNEL_SIGNOFF = build/signoff/aperture_channel
VIEWS_TOP_SIGNOFF = build/signoff/lamoille_bc
# The partition views that the top's flow and sign-off read
VIEWS_CHANNEL_FLOW_VIEWS = $(VIEWS_FLOW)/aperture_channel/views/final

VIEWS_CHANNEL = $(VIEWS_DIR)/aperture_channel
VIEWS_TOP = $(VIEWS_DIR)/lamoille_bc
VIEWS_LOGS = $(VIEWS_DIR)/logs

VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_CELL_LIB = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VIEWS_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
VIEWS_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

VIEWS_OPENROAD = PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(VIEWS_PLATFORM) VIEW_COMMIT=$(VIEWS_COMMIT) \
  openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)
VIEWS_STA = sta -no_splash -exit
# Runs a tool into a log, and shows the log's end when it fails
VIEWS_LOGGED = scripts/views/logged.sh

# Every view of a level, relative to VIEWS_DIR
views_of = $(addprefix $(1)/$(1),.gds .lef .v .physical.v $(VIEWS_CORNERS:%=_%.lib) \
  $(VIEWS_CORNERS:%=_%.spef) $(VIEWS_MODES:%=.%.sdc) _pins.rst)
VIEWS_FILES = $(call views_of,aperture_channel) $(call views_of,lamoille_bc)

# The views carry the commit they were built from, so a new commit rebuilds them all.
VIEWS_STAMP = $(VIEWS_DIR)/commit.txt

$(VIEWS_STAMP): FORCE
	mkdir -p $(VIEWS_CHANNEL) $(VIEWS_TOP) $(VIEWS_LOGS)
	test "$$(cat $@ 2>/dev/null)" = "$(VIEWS_COMMIT)" || echo "$(VIEWS_COMMIT)" > $@

.PHONY: FORCE
FORCE:

# GDS, with the SRAMs and at the top the partitions
$(VIEWS_CHANNEL)/aperture_channel.gds: $(VIEWS_CHANNEL_LAYOUT)/6_final.gds scripts/views/check_gds.py $(VIEWS_STAMP)
	$(VIEWS_LOGGED) $(VIEWS_LOGS)/aperture_channel_gds.log \
	  $(VIEWS_PYTHON) scripts/views/check_gds.py $< aperture_channel $(VIEWS_SRAM)
	cp $< $@.part
	mv $@.part $@

$(VIEWS_TOP)/lamoille_bc.gds: $(VIEWS_TOP_LAYOUT)/6_final.gds scripts/views/check_gds.py $(VIEWS_STAMP)
	$(VIEWS_LOGGED) $(VIEWS_LOGS)/lamoille_bc_gds.log \
	  $(VIEWS_PYTHON) scripts/views/check_gds.py $< lamoille_bc aperture_channel $(VIEWS_SRAM)
	cp $< $@.part
	mv $@.part $@

# Sign-off parasitics. They must come from the same layout as every other view.
$(VIEWS_CHANNEL)/aperture_channel_%.spef: $(VIEWS_CHANNEL_SIGNOFF)/parasitics/%.spef $(VIEWS_CHANNEL_LAYOUT)/6_final.odb $(VIEWS_STAMP)
	cmp -s $(VIEWS_CHANNEL_LAYOUT)/6_final.odb $(VIEWS_CHANNEL_SIGNOFF)/layout/final.odb || \
	  { echo "FAIL $(VIEWS_CHANNEL_SIGNOFF) signed off another layout than $(VIEWS_CHANNEL_LAYOUT)"; exit 1; }
	cp $< $@.part
	mv $@.part $@

$(VIEWS_TOP)/lamoille_bc_%.spef: $(VIEWS_TOP_SIGNOFF)/parasitics/%.spef $(VIEWS_TOP_LAYOUT)/6_final.odb $(VIEWS_STAMP)
	cmp -s $(VIEWS_TOP_LAYOUT)/6_final.odb $(VIEWS_TOP_SIGNOFF)/layout/final.odb || \
	  { echo "FAIL $(VIEWS_TOP_SIGNOFF) signed off another layout than $(VIEWS_TOP_LAYOUT)"; exit 1; }
	cp $< $@.part
	mv $@.part $@

# Abstract LEF and netlists. The partition's abstract must be the one that the top was
# built and signed off with.
$(VIEWS_CHANNEL)/aperture_channel.lef $(VIEWS_CHANNEL)/aperture_channel.v $(VIEWS_CHANNEL)/aperture_channel.physical.v &: \
  $(VIEWS_CHANNEL_LAYOUT)/6_final.odb scripts/views/physical_views.tcl $(VIEWS_STAMP)
	rm -rf $(VIEWS_CHANNEL)/physical.part
	mkdir -p $(VIEWS_CHANNEL)/physical.part
	$(VIEWS_LOGGED) $(VIEWS_LOGS)/aperture_channel_physical.log \
	  env VIEW_LEVEL=aperture_channel VIEW_DB=$< VIEW_DIR=$(VIEWS_CHANNEL)/physical.part $(VIEWS_OPENROAD) scripts/views/physical_views.tcl
	grep -q "USE POWER ;" $(VIEWS_CHANNEL)/physical.part/aperture_channel.lef
	grep -q "USE GROUND ;" $(VIEWS_CHANNEL)/physical.part/aperture_channel.lef
	cmp $(VIEWS_CHANNEL)/physical.part/aperture_channel.lef $(VIEWS_CHANNEL_FLOW_VIEWS)/aperture_channel.lef
	mv $(VIEWS_CHANNEL)/physical.part/* $(VIEWS_CHANNEL)/
	rmdir $(VIEWS_CHANNEL)/physical.part

$(VIEWS_TOP)/lamoille_bc.lef $(VIEWS_TOP)/lamoille_bc.v $(VIEWS_TOP)/lamoille_bc.physical.v &: \
  $(VIEWS_TOP_LAYOUT)/6_final.odb scripts/views/physical_views.tcl $(VIEWS_STAMP)
	rm -rf $(VIEWS_TOP)/physical.part
	mkdir -p $(VIEWS_TOP)/physical.part
	$(VIEWS_LOGGED) $(VIEWS_LOGS)/lamoille_bc_physical.log \
	  env VIEW_LEVEL=lamoille_bc VIEW_DB=$< VIEW_DIR=$(VIEWS_TOP)/physical.part $(VIEWS_OPENROAD) scripts/views/physical_views.tcl
	grep -q "USE POWER ;" $(VIEWS_TOP)/physical.part/lamoille_bc.lef
	grep -q "USE GROUND ;" $(VIEWS_TOP)/physical.part/lamoille_bc.lef
	mv $(VIEWS_TOP)/physical.part/* $(VIEWS_TOP)/
	rmdir $(VIEWS_TOP)/physical.part

# Liberty, one openroad session a corner, in mode func_a and with no driving cell
$(VIEWS_CHANNEL)/aperture_channel_%.lib: $(VIEWS_CHANNEL_LAYOUT)/6_final.odb $(VIEWS_CHANNEL)/aperture_channel_%.spef \
  constraints/aperture_channel.views.sdc scripts/views/timing_view.tcl $(VIEWS_STAMP)
	$(VIEWS_LOGGED) $(VIEWS_LOGS)/aperture_channel_$*_lib.log \
	  env VIEW_LEVEL=aperture_channel VIEW_CORNER=$* VIEW_DB=$< VIEW_SPEF=$(word 2,$^) \
	  VIEW_SDC=constraints/aperture_channel.views.sdc VIEW_OUT=$@.part $(VIEWS_OPENROAD) scripts/views/timing_view.tcl
	grep -q 'related_pin : "clk_core"' $@.part
	mv $@.part $@

$(VIEWS_TOP)/lamoille_bc_%.lib: $(VIEWS_TOP_LAYOUT)/6_final.odb $(VIEWS_TOP)/lamoille_bc_%.spef \
  constraints/lamoille_bc.views.sdc scripts/views/timing_view.tcl $(wildcard $(VIEWS_CHANNEL_FLOW_VIEWS)/*.lib) $(VIEWS_STAMP)
	$(VIEWS_LOGGED) $(VIEWS_LOGS)/lamoille_bc_$*_lib.log \
	  env VIEW_LEVEL=lamoille_bc VIEW_CORNER=$* VIEW_DB=$< VIEW_SPEF=$(word 2,$^) VIEW_CHANNEL_DIR=$(VIEWS_CHANNEL_FLOW_VIEWS) \
	  VIEW_SDC=constraints/lamoille_bc.views.sdc VIEW_OUT=$@.part $(VIEWS_OPENROAD) scripts/views/timing_view.tcl
	grep -q 'related_pin : "clk_a"' $@.part
	mv $@.part $@

# Flat SDC of each mode, expanded at the slow corner as sign-off reads it, then read back
# against the hand-off netlist and Liberty alone
VIEWS_CHANNEL_CHECK = CHECK_TOP=aperture_channel CHECK_NETLIST=$(VIEWS_CHANNEL)/aperture_channel.v \
  CHECK_LIBS="$(VIEWS_CELL_LIB) $(VIEWS_SRAM_LIB)"
VIEWS_TOP_CHECK = CHECK_TOP=lamoille_bc CHECK_NETLIST=$(VIEWS_TOP)/lamoille_bc.v \
  CHECK_LIBS="$(VIEWS_CELL_LIB) $(VIEWS_CHANNEL)/aperture_channel_slow_1p08V_125C.lib"

$(VIEWS_CHANNEL)/aperture_channel.%.sdc: constraints/aperture_channel.%.sdc $(wildcard constraints/aperture_channel.*.tcl) \
  $(VIEWS_CHANNEL_LAYOUT)/6_final.odb $(VIEWS_CHANNEL)/aperture_channel_slow_1p08V_125C.spef $(VIEWS_CHANNEL)/aperture_channel.v \
  scripts/views/flatten_sdc.tcl scripts/views/check_sdc.tcl $(VIEWS_STAMP)
	$(VIEWS_LOGGED) $(VIEWS_LOGS)/aperture_channel_$*_sdc.log \
	  env VIEW_LEVEL=aperture_channel VIEW_MODE=$* VIEW_DB=$(VIEWS_CHANNEL_LAYOUT)/6_final.odb \
	  VIEW_SPEF=$(VIEWS_CHANNEL)/aperture_channel_slow_1p08V_125C.spef VIEW_LIBS="$(VIEWS_CELL_LIB) $(VIEWS_SRAM_LIB)" \
	  VIEW_OUT=$@.part VIEW_TIMER_SDC=$(VIEWS_LOGS)/aperture_channel_$*_timer.sdc $(VIEWS_OPENROAD) scripts/views/flatten_sdc.tcl
	$(VIEWS_LOGGED) $(VIEWS_LOGS)/aperture_channel_$*_sdc_check.log \
	  env CHECK_SDC=$@.part CHECK_REFERENCE=$(VIEWS_LOGS)/aperture_channel_$*_timer.sdc CHECK_WRITTEN=$(VIEWS_LOGS)/aperture_channel_$*_read.sdc \
	  $(VIEWS_CHANNEL_CHECK) $(VIEWS_STA) scripts/views/check_sdc.tcl
	mv $@.part $@

$(VIEWS_TOP)/lamoille_bc.%.sdc: constraints/lamoille_bc.%.sdc $(wildcard constraints/lamoille_bc.*.tcl) \
  $(VIEWS_TOP_LAYOUT)/6_final.odb $(VIEWS_TOP)/lamoille_bc_slow_1p08V_125C.spef $(VIEWS_TOP)/lamoille_bc.v \
  $(VIEWS_CHANNEL)/aperture_channel_slow_1p08V_125C.lib scripts/views/flatten_sdc.tcl scripts/views/check_sdc.tcl $(VIEWS_STAMP)
	$(VIEWS_LOGGED) $(VIEWS_LOGS)/lamoille_bc_$*_sdc.log \
	  env VIEW_LEVEL=lamoille_bc VIEW_MODE=$* VIEW_DB=$(VIEWS_TOP_LAYOUT)/6_final.odb \
	  VIEW_SPEF=$(VIEWS_TOP)/lamoille_bc_slow_1p08V_125C.spef \
	  VIEW_LIBS="$(VIEWS_CELL_LIB) $(VIEWS_CHANNEL_FLOW_VIEWS)/aperture_channel_slow.lib" \
	  VIEW_OUT=$@.part VIEW_TIMER_SDC=$(VIEWS_LOGS)/lamoille_bc_$*_timer.sdc $(VIEWS_OPENROAD) scripts/views/flatten_sdc.tcl
	$(VIEWS_LOGGED) $(VIEWS_LOGS)/lamoille_bc_$*_sdc_check.log \
	  env CHECK_SDC=$@.part CHECK_REFERENCE=$(VIEWS_LOGS)/lamoille_bc_$*_timer.sdc CHECK_WRITTEN=$(VIEWS_LOGS)/lamoille_bc_$*_read.sdc \
	  $(VIEWS_TOP_CHECK) $(VIEWS_STA) scripts/views/check_sdc.tcl
	mv $@.part $@

# Pin order
$(VIEWS_CHANNEL)/aperture_channel_pins.rst: $(VIEWS_CHANNEL_LAYOUT)/6_final.odb scripts/views/pin_table.tcl $(VIEWS_STAMP)
	$(VIEWS_LOGGED) $(VIEWS_LOGS)/aperture_channel_pins.log \
	  env VIEW_LEVEL=aperture_channel VIEW_DB=$< VIEW_OUT=$@.part $(VIEWS_OPENROAD) scripts/views/pin_table.tcl
	mv $@.part $@

$(VIEWS_TOP)/lamoille_bc_pins.rst: $(VIEWS_TOP_LAYOUT)/6_final.odb scripts/views/pin_table.tcl $(VIEWS_STAMP)
	$(VIEWS_LOGGED) $(VIEWS_LOGS)/lamoille_bc_pins.log \
	  env VIEW_LEVEL=lamoille_bc VIEW_DB=$< VIEW_OUT=$@.part $(VIEWS_OPENROAD) scripts/views/pin_table.tcl
	mv $@.part $@

# The committed pin tables must match the routed databases, and the manifest lists every view.
.PHONY: views views-doc views-bad
views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	scripts/views/compare_pin_table.sh doc/pins_aperture_channel.rst $(VIEWS_CHANNEL)/aperture_channel_pins.rst
	scripts/views/compare_pin_table.sh doc/pins_lamoille_bc.rst $(VIEWS_TOP)/lamoille_bc_pins.rst
	python3 scripts/views/manifest.py --views $(VIEWS_DIR) --commit $(VIEWS_COMMIT) \
	  --level aperture_channel $(VIEWS_CHANNEL_LAYOUT)/6_final.odb $(VIEWS_CHANNEL_SIGNOFF) \
	  --level lamoille_bc $(VIEWS_TOP_LAYOUT)/6_final.odb $(VIEWS_TOP_SIGNOFF) \
	  --out $(VIEWS_DIR)/manifest.txt $(VIEWS_FILES)

# Takes the fresh pin tables into doc/ after a change of pins
views-doc: $(VIEWS_CHANNEL)/aperture_channel_pins.rst $(VIEWS_TOP)/lamoille_bc_pins.rst
	cp $(VIEWS_CHANNEL)/aperture_channel_pins.rst doc/pins_aperture_channel.rst
	cp $(VIEWS_TOP)/lamoille_bc_pins.rst doc/pins_lamoille_bc.rst

# Each check must reject a broken input: a moved pin, an SDC that sources a file, one with a
# variable, one with an exception whose reason was removed, one that names a missing port,
# one with a changed budget, and an empty view.
VIEWS_BAD = $(VIEWS_DIR)/bad
VIEWS_BAD_SDC = $(VIEWS_CHANNEL)/aperture_channel.func_a.sdc

views-bad: $(VIEWS_CHANNEL)/aperture_channel_pins.rst $(VIEWS_BAD_SDC) $(VIEWS_CHANNEL)/aperture_channel.v
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	sed '0,/  Metal3  0.200$$/s//  Metal3  0.300/' doc/pins_aperture_channel.rst > $(VIEWS_BAD)/pins_aperture_channel.rst
	! cmp -s doc/pins_aperture_channel.rst $(VIEWS_BAD)/pins_aperture_channel.rst
	! scripts/views/compare_pin_table.sh $(VIEWS_BAD)/pins_aperture_channel.rst $(VIEWS_CHANNEL)/aperture_channel_pins.rst
	{ cat $(VIEWS_BAD_SDC); echo "source constraints/aperture_channel.clock.tcl"; } > $(VIEWS_BAD)/source.sdc
	sed 's/-period 7.2727/-period $$core_period/' $(VIEWS_BAD_SDC) > $(VIEWS_BAD)/variable.sdc
	awk '/^# test_mode and scan_en are low/ {skip = 1; next} skip {skip--; next} {print}' $(VIEWS_BAD_SDC) \
	  | sed '/^# Functional operation$$/d' > $(VIEWS_BAD)/reason.sdc
	sed 's/get_ports {rst_n}/get_ports {rst_b}/' $(VIEWS_BAD_SDC) > $(VIEWS_BAD)/object.sdc
	sed 's/-max 3.10908/-max 3.2/' $(VIEWS_BAD_SDC) > $(VIEWS_BAD)/budget.sdc
	for case in source:"'source' is not an SDC command" variable:"can't read \"core_period\"" \
	    reason:"set_case_analysis has no written reason" object:"read_sdc gave" budget:"differ from the timer's copy"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  ! cmp -s $(VIEWS_BAD_SDC) $(VIEWS_BAD)/$$name.sdc || exit 1; \
	  if env CHECK_SDC=$(VIEWS_BAD)/$$name.sdc CHECK_REFERENCE=$(VIEWS_LOGS)/aperture_channel_func_a_timer.sdc \
	      CHECK_WRITTEN=$(VIEWS_BAD)/$$name.read.sdc $(VIEWS_CHANNEL_CHECK) $(VIEWS_STA) scripts/views/check_sdc.tcl \
	      > $(VIEWS_BAD)/$$name.log 2>&1; then echo "the SDC check passed $$name.sdc"; exit 1; fi; \
	  grep "^FAIL" $(VIEWS_BAD)/$$name.log; \
	  grep -q "$$expected" $(VIEWS_BAD)/$$name.log || exit 1; \
	done
	mkdir -p $(VIEWS_BAD)/views/aperture_channel
	: > $(VIEWS_BAD)/views/aperture_channel/aperture_channel.lef
	! python3 scripts/views/manifest.py --views $(VIEWS_BAD)/views --commit $(VIEWS_COMMIT) \
	  --out $(VIEWS_BAD)/manifest.txt aperture_channel/aperture_channel.lef
	@echo "views-bad: every check rejected its broken input"
