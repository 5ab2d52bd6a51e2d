NUM_GROUPS ?= 2
FLOW_THREADS ?= 8
BUILD := build/flow

include tools/tools.mk

export FLOW_THREADS
export TMPDIR := /tmp

RTL := rtl/ima_pkg.sv $(filter-out rtl/ima_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
MODES := func bist shift bscan
NETLIST := $(BUILD)/synth/ima_chip.v
SDC_FILE := constraints/func.sdc
export SDC_FILE

.PHONY: all synth floorplan pads macros scan_swap power_grid global_place scan_stitch clock_trunk \
  place timing picture ci ci-checks equivalence early check-floorplan check-feed power-sources FORCE \
  cts repair_cts global_route detail_route eco_setup eco eco_fast eco_hold finish gds clock-insertion stage-timing
all: place timing

# content stamps: a target is redone only when the checksums of its inputs change
define stamp
$(1): FORCE | $(4)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new && echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
$(eval $(call stamp,$(BUILD)/synth/inputs.sum,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,NUM_GROUPS=$(NUM_GROUPS)))
$(NETLIST): $(BUILD)/synth/inputs.sum
	rm -rf $(@D)/stages
	$(SYNTHESIZE) $(@D) $(NUM_GROUPS) $(SDC_FILE) $(RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "^synthesis:" $(@D)/synth.log
synth: $(NETLIST)

# layout stages, each on the database of the one before
STAGES := floorplan pads macros scan_swap power_grid global_place scan_stitch clock_trunk place \
  cts repair_cts global_route detail_route eco_setup eco_fast eco eco_hold finish
floorplan_in := $(NETLIST)
pads_in := $(BUILD)/floorplan/floorplan.odb
macros_in := $(BUILD)/pads/pads.odb
scan_swap_in := $(BUILD)/macros/macros.odb
power_grid_in := $(BUILD)/scan_swap/scan_swap.odb
global_place_in := $(BUILD)/power_grid/power_grid.odb
scan_stitch_in := $(BUILD)/global_place/global_place.odb
clock_trunk_in := $(BUILD)/scan_stitch/scan_stitch.odb
place_in := $(BUILD)/clock_trunk/clock_trunk.odb
cts_in := $(BUILD)/place/place.odb
repair_cts_in := $(BUILD)/cts/cts.odb
global_route_in := $(BUILD)/repair_cts/repair_cts.odb
detail_route_in := $(BUILD)/global_route/global_route.odb
eco_setup_in := $(BUILD)/detail_route/detail_route.odb
eco_fast_in := $(BUILD)/eco_setup/eco_setup.odb
eco_in := $(BUILD)/eco_fast/eco_fast.odb
eco_hold_in := $(BUILD)/eco/eco.odb
finish_in := $(BUILD)/eco_hold/eco_hold.odb

# each session times one corner, the slow one unless the stage names the fast one
eco_fast_corner := fast
eco_hold_corner := fast

# stages that time every mode at both corners
$(foreach stage,repair_cts global_route detail_route eco_setup eco eco_fast eco_hold,$(eval $(stage)_sources := flow/scenes.tcl))

define layout_stage
$(eval $(call stamp,$(BUILD)/$(1)/inputs.sum,flow/$(1).tcl flow/setup.tcl $($(1)_sources) $(CONSTRAINTS) $($(1)_in),,$($(1)_in)))
$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sum
	@echo "layout: $(1)"
	@NETLIST=$(NETLIST) STAGE_IN=$($(1)_in) STAGE_OUT=$$@ FLOW_CORNER=$($(1)_corner) \
	  $(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }
$(1): $(BUILD)/$(1)/$(1).odb
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# gds of the finished layout with the kit's cell, io and sram layouts, seal ring and fill
GDS := $(BUILD)/gds/ima_chip.gds
$(eval $(call stamp,$(BUILD)/gds/inputs.sum,flow/gds.py flow/fill.py $(BUILD)/finish/finish.def,,$(BUILD)/finish/finish.odb))
$(GDS): $(BUILD)/gds/inputs.sum
	@echo "layout: gds"
	@DEF=$(BUILD)/finish/finish.def GDS=$@ \
	  klayout -b -r flow/gds.py > $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }
	@GDS=$@ klayout -b -r flow/fill.py > $(@D)/fill.log 2>&1 || { tail -30 $(@D)/fill.log; rm -f $@; exit 1; }
	@grep -h "^fill:" $(@D)/fill.log
gds: $(GDS)

# setup and hold of every mode at both corners after each stage from the tree on, one session a
# mode and corner
cts_parasitics := placement
repair_cts_parasitics := placement
global_route_parasitics := global_routing
detail_route_parasitics := extracted
eco_setup_parasitics := extracted
eco_parasitics := extracted
eco_fast_parasitics := extracted
eco_hold_parasitics := extracted
finish_parasitics := extracted
PNR_STAGES := cts repair_cts global_route detail_route eco_setup eco_fast eco eco_hold finish
CORNERS := slow fast
stage-timing: $(BUILD)/finish/finish.odb
	@status=0; \
	$(foreach stage,$(PNR_STAGES), \
	  for corner in $(CORNERS); do \
	    for mode in $(MODES); do \
	      STAGE_IN=$(BUILD)/$(stage)/$(stage).odb MODE=$$mode FLOW_CORNER=$$corner PARASITICS=$($(stage)_parasitics) FLOW_THREADS=2 \
	        $(LAYOUT) flow/report_modes.tcl > $(BUILD)/$(stage)/timing_$${mode}_$$corner.log 2>&1 & \
	    done; wait; \
	  done; \
	  for corner in $(CORNERS); do \
	    for mode in $(MODES); do \
	      grep -h "^$(stage):" $(BUILD)/$(stage)/timing_$${mode}_$$corner.log || { echo "$(stage): $$mode $$corner not timed"; status=1; }; \
	    done; \
	  done;) \
	exit $$status

# insertion delay of clk at every clock pin, every mode, slow corner; clock slew at both corners
clock-insertion: $(BUILD)/finish/finish.odb
	@status=0; for corner in $(CORNERS); do \
	  STAGE_IN=$< FLOW_CORNER=$$corner $(LAYOUT) scripts/clock_insertion.tcl > $(BUILD)/finish/clock_insertion_$$corner.log 2>&1 || status=1; \
	  grep -h "^clock insertion" $(BUILD)/finish/clock_insertion_$$corner.log; \
	done; exit $$status

# worst setup slack at placement in func and bist
$(eval $(call stamp,$(BUILD)/timing/inputs.sum,flow/report_timing.tcl flow/setup.tcl $(CONSTRAINTS) $(BUILD)/place/place.odb,,$(BUILD)/place/place.odb))
$(BUILD)/timing/summary.txt: $(BUILD)/timing/inputs.sum
	@for mode in func bist; do \
	  STAGE_IN=$(BUILD)/place/place.odb SDC_FILE=constraints/$$mode.sdc \
	    $(LAYOUT) flow/report_timing.tcl > $(@D)/$$mode.log 2>&1 || { tail -20 $(@D)/$$mode.log; exit 1; }; \
	  echo "$$mode $$(grep '^worst slack' $(@D)/$$mode.log) $$(grep '^tns' $(@D)/$$mode.log)"; \
	done > $@
timing: $(BUILD)/timing/summary.txt
	@cat $<

# hand-off views: GDS, abstract LEF, netlist, SPEF and a Liberty model at each corner, and the
# constraints of every mode; each session times one mode at one corner
VIEWS := build/views
VIEW_FILES := $(VIEWS)/ima_chip.gds $(VIEWS)/ima_chip.lef $(VIEWS)/ima_chip.v \
  $(foreach corner,$(CORNERS),$(VIEWS)/ima_chip_$(corner).spef $(foreach mode,$(MODES),$(VIEWS)/ima_chip_$(mode)_$(corner).lib)) \
  $(foreach mode,$(MODES),$(VIEWS)/ima_chip_$(mode).sdc)
.PHONY: views
views: $(GDS) $(BUILD)/finish/finish.odb
	@rm -rf $(VIEWS); mkdir -p $(VIEWS)
	@for corner in $(CORNERS); do \
	  for mode in $(MODES); do \
	    STAGE_IN=$(BUILD)/finish/finish.odb VIEWS=$(VIEWS) MODE=$$mode FLOW_CORNER=$$corner FLOW_THREADS=2 \
	      $(LAYOUT) flow/views.tcl > $(VIEWS)/views_$${mode}_$$corner.log 2>&1 & \
	  done; wait; \
	done
	@cp $(GDS) $(VIEWS)/ima_chip.gds
	@status=0; for file in $(VIEW_FILES); do \
	  [ -s $$file ] || { echo "views: $$file was not written"; status=1; }; \
	done; [ $$status -eq 0 ] && echo "views: $(words $(VIEW_FILES)) files in $(VIEWS)"; exit $$status

# pictures of the placed and the finished layout
runs/ima_chip_placed.png: $(BUILD)/place/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/place.def PICTURE=$@ \
	  openroad -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1 || { tail -20 $(BUILD)/place/picture.log; exit 1; }
runs/ima_chip_finished.png: $(BUILD)/finish/finish.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/finish/finish.def PICTURE=$@ PICTURE_LAYERS="Metal4 Metal5" \
	  openroad -exit flow/picture.tcl > $(BUILD)/finish/picture.log 2>&1 || { tail -20 $(BUILD)/finish/picture.log; exit 1; }
	convert $@ -colors 64 PNG8:$@
picture: runs/ima_chip_placed.png runs/ima_chip_finished.png

# ci: synthesis through the stitched global placement, then the checks on it
CI_DB := $(BUILD)/scan_stitch/scan_stitch.odb
ci-checks: $(CI_DB)
	@mkdir -p $(BUILD)/ci
	@for mode in $(MODES); do \
	  STAGE_IN=$(CI_DB) SDC_FILE=constraints/$$mode.sdc \
	    $(LAYOUT) flow/ci_checks.tcl > $(BUILD)/ci/$$mode.log 2>&1; status=$$?; \
	  grep -h "^ci check" $(BUILD)/ci/$$mode.log; \
	  if grep -E '$(UNMATCHED)' $(BUILD)/ci/$$mode.log; then echo "ci checks: a constraint of $$mode matches nothing"; exit 1; fi; \
	  [ $$status -eq 0 ] || exit 1; \
	done

equivalence: $(CI_DB)
	$(EQUIVALENCE) $(BUILD)/equivalence $(BUILD)/scan_stitch/scan_stitch.v $(BUILD)/synth/stages $(NUM_GROUPS) $(RTL)

SIGNOFF_CONFIG ?= signoff/ima_chip.toml
early: $(CI_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/scan_stitch/scan_stitch.def

check-floorplan: $(CI_DB)
	python3 scripts/check_floorplan.py $(BUILD)/scan_stitch/scan_stitch.def flow

# the static drop analysis feeds the core at one point on each core supply pad's own straps
check-feed: $(CI_DB)
	python3 scripts/check_feed.py $(BUILD)/scan_stitch/scan_stitch.def $(SIGNOFF_CONFIG)

# the feed points of the sign-off configuration, written from the finished layout
power-sources: $(BUILD)/finish/finish.odb
	python3 scripts/power_sources.py $(BUILD)/finish/finish.def $(SIGNOFF_CONFIG)
	python3 scripts/check_feed.py $(BUILD)/finish/finish.def $(SIGNOFF_CONFIG)

ci: ci-checks check-floorplan equivalence early

# load and clock-to-out of the tri-state pads at the slow corner, on the layout and parasitics that
# sign-off read
SIGNOFF_OUT := build/signoff/ima_chip
.PHONY: tristate-load
tristate-load:
	@for mode in func bscan; do \
	  LAYOUT_DB=$(SIGNOFF_OUT)/layout/final.odb LAYOUT_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  SDC_FILE=constraints/$$mode.sdc FLOW_CORNER=slow FLOW_THREADS=2 \
	    openroad -no_splash -exit scripts/tristate_load.tcl > $(SIGNOFF_OUT)/tristate_load_$$mode.log 2>&1 || \
	    { tail -5 $(SIGNOFF_OUT)/tristate_load_$$mode.log; exit 1; }; \
	  sed -n "s/^clock to out/$$mode: clock to out/p" $(SIGNOFF_OUT)/tristate_load_$$mode.log; \
	done

# own checks
.PHONY: latency fourstate scan-shift bist-escape bist-escape-netlist
latency:
	tests/latency/run.sh
fourstate:
	SIMULATE="$(SIMULATE)" tests/fourstate/run.sh
scan-shift: $(BUILD)/finish/finish.odb
	SIMULATE="$(SIMULATE)" tests/scan/run.sh $(BUILD)/finish/finish.v
bist-escape:
	tests/bist_escape/run.sh
bist-escape-netlist: $(BUILD)/finish/finish.odb
	tests/bist_escape/run.sh $(BUILD)/finish/finish.v

# surviving mutants: equivalence with the sources at the ports of their block, and the chip's pins
# in every bench run against those of the sources
.PHONY: mutant-proofs mutant-traces
mutant-proofs:
	MUTANT_PROOF="$(MUTANT_PROOF)" tests/mutant_proofs/run.sh
mutant-traces:
	tests/mutant_proofs/port_trace.sh

# sign-off checks of the sources: lock, design description, bench, mutants and coverage
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
.PHONY: function test
function:
	signoff run signoff/ima_chip.toml --only $(FUNCTION_CHECKS) -j $(FLOW_THREADS) --out build/signoff/function

# the test command: every CI check
test:
	scripts/run_tests.sh

# BSDL file from the interface manual and the pin list
# bsdl-check also runs the BSDL checker of the Debian package urjtag
.PHONY: bsdl bsdl-check
bsdl:
	python3 scripts/bsdl.py doc/ima_chip.bsdl
bsdl-check:
	python3 scripts/bsdl.py --check doc/ima_chip.bsdl

# protocol models, outside CI (Debian package rumur)
.PHONY: model
model:
	$(MAKE) -C model model

# pin list of the finished chip, committed under runs/
.PHONY: pin-list signoff
pin-list: $(BUILD)/finish/finish.odb
	python3 scripts/pin_list.py $(BUILD)/finish/finish.def runs/ima_chip_pins.csv

# the whole sign-off from a clean checkout: every stage to the GDS, the command, and the own checks;
# the drop analysis' feed points must lie on the finished layout's own feed before the command runs;
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv after a change that moves them
SIGNOFF_FLAGS ?=
signoff: $(GDS)
	python3 scripts/check_feed.py $(BUILD)/finish/finish.def $(SIGNOFF_CONFIG)
	-signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS); echo "signoff exit $$?" > $(BUILD)/signoff.status
	$(MAKE) --no-print-directory clock-insertion scan-shift bist-escape-netlist fourstate latency pin-list views tristate-load
	python3 scripts/check_floorplan.py --finished $(BUILD)/finish/finish.def flow
	@cat $(BUILD)/signoff.status; grep -q "signoff exit 0" $(BUILD)/signoff.status

# release 1.1: the functional ECO on the routed database of release 1.0; its RTL and bench changes
# are the patches in eco/, applied in order to a copy of the sources
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json $(sort $(wildcard rtl/*.sv tb/* doc/*.rst doc/*.bsdl))
$(eval $(call stamp,$(ECO_SRC).sum,$(ECO_COPIED) $(ECO_PATCHES) scripts/eco_sources.py,))
$(ECO_SRC)/design.json: $(ECO_SRC).sum
	python3 scripts/eco_sources.py $(ECO_SRC) $(ECO_PATCHES)
.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json
