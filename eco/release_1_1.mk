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
