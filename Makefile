NUM_GROUPS ?= 2
FLOW_THREADS ?= 8
BUILD := build/flow
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_GDS := $(ECO)/gds/ima_chip.gds

# the layout and sources that the own checks and views read: release 1.1's, unless CHECK_DIR and
# CHECK_RTL name release 1.0's (build/flow and design.json)
CHECK_DIR ?= $(ECO)
CHECK_RTL ?= $(ECO_SRC)/design.json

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
  cts repair_cts global_route detail_route eco_setup eco eco_fast eco_hold finish gds clock-insertion exception-endpoints stage-timing
all: place timing

# content stamps: a target is redone only when the checksums of its inputs change
# levels built side by side may renew one stamp at once, so each writes its own temporary file
define stamp
$(1): FORCE | $(4)
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new && echo '$(3)' >> $$$$new && \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# synthesis
$(eval $(call stamp,$(BUILD)/synth/inputs.sum,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,NUM_GROUPS=$(NUM_GROUPS)))
$(NETLIST): $(BUILD)/synth/inputs.sum
	rm -rf $(@D)/stages
	$(SYNTHESIZE) $(@D) $(NUM_GROUPS) $(SDC_FILE) $(RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "^synthesis:" $(@D)/synth.log
synth: $(NETLIST)

# layout stages, each on the database of the one before, for release 1.0 in build/flow and for
# release 1.1 in build/eco, from each release's own netlist
STAGES := floorplan pads macros scan_swap power_grid global_place scan_stitch clock_trunk place \
  cts repair_cts global_route detail_route eco_setup eco_fast eco eco_hold finish
pads_in := floorplan
macros_in := pads
scan_swap_in := macros
power_grid_in := scan_swap
global_place_in := power_grid
scan_stitch_in := global_place
clock_trunk_in := scan_stitch
place_in := clock_trunk
cts_in := place
repair_cts_in := cts
global_route_in := repair_cts
detail_route_in := global_route
eco_setup_in := detail_route
eco_fast_in := eco_setup
eco_in := eco_fast
eco_hold_in := eco
finish_in := eco_hold

# each session times one corner, the slow one unless the stage names the fast one
eco_fast_corner := fast
eco_hold_corner := fast
eco_rehold_corner := fast

# stages that time every mode at both corners
$(foreach stage,repair_cts global_route detail_route eco_setup eco eco_fast eco_hold eco_slew,$(eval $(stage)_sources := flow/scenes.tcl))
eco_rehold_sources := flow/scenes.tcl

# $(1) stage, $(2) build folder, $(3) netlist, $(4) settings of the level, $(5) the stage before it
# where the level's own stage list differs
define layout_stage
$(eval before := $(or $(5),$($(1)_in)))
$(eval input := $(if $(before),$(2)/$(before)/$(before).odb,$(3)))
$(eval $(call stamp,$(2)/$(1)/inputs.sum,flow/$(1).tcl flow/setup.tcl $($(1)_sources) $(CONSTRAINTS) $(input),$(4),$(input)))
$(2)/$(1)/$(1).odb: $(2)/$(1)/inputs.sum
	@echo "layout $(2): $(1)"
	@$(4) NETLIST=$(3) STAGE_IN=$(input) STAGE_OUT=$$@ FLOW_CORNER=$($(1)_corner) \
	  $(LAYOUT) flow/$(1).tcl > $(2)/$(1)/$(1).log 2>&1 || { tail -30 $(2)/$(1)/$(1).log; exit 1; }
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage),$(BUILD),$(NETLIST))))
$(foreach stage,$(STAGES),$(eval $(stage): $(BUILD)/$(stage)/$(stage).odb))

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
clock-insertion: $(CHECK_DIR)/finish/finish.odb
	@status=0; for corner in $(CORNERS); do \
	  STAGE_IN=$< FLOW_CORNER=$$corner $(LAYOUT) scripts/clock_insertion.tcl > $(CHECK_DIR)/finish/clock_insertion_$$corner.log 2>&1 || status=1; \
	  grep -h "^clock insertion" $(CHECK_DIR)/finish/clock_insertion_$$corner.log; \
	done; exit $$status

# the kit's main and extra rules on the GDS's metal fill alone, over the whole die; the fault run adds
# one fill piece below the least width, which must fail
kit-fill-rules: $(CHECK_DIR)/gds/ima_chip.gds
	@python3 scripts/kit_fill_rules.py $< $(CHECK_DIR)/kit_fill_rules > $(CHECK_DIR)/kit_fill_rules.log 2>&1; \
	  status=$$?; grep -h "^kit fill rules" $(CHECK_DIR)/kit_fill_rules.log || tail -5 $(CHECK_DIR)/kit_fill_rules.log; exit $$status
fault-kit-fill-rules: $(CHECK_DIR)/gds/ima_chip.gds
	@KIT_FILL_FAULT=narrow python3 scripts/kit_fill_rules.py $< $(CHECK_DIR)/kit_fill_rules_fault \
	  > $(CHECK_DIR)/kit_fill_rules_fault.log 2>&1; status=$$?; grep -h "^kit fill rules" $(CHECK_DIR)/kit_fill_rules_fault.log; \
	  line=$$(grep -h "M2Fil.a1 [1-9]" $(CHECK_DIR)/kit_fill_rules_fault.log); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "kit fill rules: failed on its faulty input, as required"; \
	  else echo "kit fill rules: did not fail on its faulty input with M2Fil.a1"; exit 1; fi

# the kit's main and extra rules in windows of a GDS, at the places that AT names (x,y in um, blank
# apart), KIT_WINDOW um square
KIT_WINDOW_GDS ?= $(CHECK_DIR)/gds/ima_chip.gds
KIT_WINDOW ?= 40
kit-drc-window:
	@[ -n "$(AT)" ] || { echo "kit-drc-window: AT names no place"; exit 1; }
	python3 scripts/kit_drc_window.py $(KIT_WINDOW_GDS) $(CHECK_DIR)/kit_drc_window $(AT) --size $(KIT_WINDOW) --jobs 6

# endpoints reached by each timing exception of every mode, and their total in each mode
exception-endpoints: $(CHECK_DIR)/finish/finish.odb
	@STAGE_IN=$< FLOW_CORNER=slow $(LAYOUT) scripts/exception_endpoints.tcl > $(CHECK_DIR)/finish/exception_endpoints.log 2>&1; \
	  status=$$?; grep -h "^exception endpoints" $(CHECK_DIR)/finish/exception_endpoints.log || \
	  tail -5 $(CHECK_DIR)/finish/exception_endpoints.log; exit $$status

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
# constraints of every mode, from release 1.1's layout unless CHECK_DIR names another; each session
# times one mode at one corner
VIEWS ?= build/views
VIEW_FILES := $(VIEWS)/ima_chip.gds $(VIEWS)/ima_chip.lef $(VIEWS)/ima_chip.v \
  $(foreach corner,$(CORNERS),$(VIEWS)/ima_chip_$(corner).spef $(foreach mode,$(MODES),$(VIEWS)/ima_chip_$(mode)_$(corner).lib)) \
  $(foreach mode,$(MODES),$(VIEWS)/ima_chip_$(mode).sdc)
.PHONY: views kit-fill-rules fault-kit-fill-rules kit-drc-window
views: $(CHECK_DIR)/gds/ima_chip.gds $(CHECK_DIR)/finish/finish.odb
	@rm -rf $(VIEWS); mkdir -p $(VIEWS)
	@for corner in $(CORNERS); do \
	  for mode in $(MODES); do \
	    STAGE_IN=$(CHECK_DIR)/finish/finish.odb VIEWS=$(VIEWS) MODE=$$mode FLOW_CORNER=$$corner FLOW_THREADS=2 \
	      $(LAYOUT) flow/views.tcl > $(VIEWS)/views_$${mode}_$$corner.log 2>&1 & \
	  done; wait; \
	done
	@cp $(CHECK_DIR)/gds/ima_chip.gds $(VIEWS)/ima_chip.gds
	@status=0; for file in $(VIEW_FILES); do \
	  [ -s $$file ] || { echo "views: $$file was not written"; status=1; }; \
	done; [ $$status -eq 0 ] && echo "views: $(words $(VIEW_FILES)) files in $(VIEWS)"; exit $$status

# pictures of the placed layout and of release 1.1's finished one
runs/ima_chip_placed.png: $(BUILD)/place/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/place.def PICTURE=$@ \
	  openroad -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1 || { tail -20 $(BUILD)/place/picture.log; exit 1; }
runs/ima_chip_finished.png: $(CHECK_DIR)/finish/finish.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CHECK_DIR)/finish/finish.def PICTURE=$@ PICTURE_LAYERS="Metal4 Metal5" \
	  openroad -exit flow/picture.tcl > $(CHECK_DIR)/finish/picture.log 2>&1 || { tail -20 $(CHECK_DIR)/finish/picture.log; exit 1; }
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
SIGNOFF_OUT ?= build/signoff/ima_chip_eco1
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
.PHONY: latency latency-release fourstate scan-shift bist-escape bist-escape-netlist
latency: $(CHECK_RTL)
	RTL_DIR=$(dir $(CHECK_RTL))rtl LATENCY_BUILD=$(CHECK_DIR)/latency tests/latency/run.sh

# release 1.0's RTL, which misses the limit while other groups read (a listed miss, in signoff/pending)
latency-release:
	RTL_DIR=rtl LATENCY_BUILD=build/latency_release tests/latency/run.sh
fourstate: $(CHECK_RTL)
	SIMULATE="$(SIMULATE)" FOURSTATE_BUILD=$(CHECK_DIR)/fourstate_check tests/fourstate/run.sh $(dir $(CHECK_RTL))rtl
fourstate-final: $(CHECK_DIR)/finish/finish.odb
	SIMULATE="$(SIMULATE)" FOURSTATE_BUILD=$(CHECK_DIR)/fourstate_check tests/fourstate/run.sh $(CHECK_DIR)/finish/finish.v
scan-shift: $(CHECK_DIR)/finish/finish.odb
	SIMULATE="$(SIMULATE)" SCAN_BUILD=$(CHECK_DIR)/scan_shift tests/scan/run.sh $(CHECK_DIR)/finish/finish.v
bist-escape:
	tests/bist_escape/run.sh
bist-escape-netlist: $(CHECK_DIR)/finish/finish.odb
	BIST_ESCAPE_BUILD=$(CHECK_DIR)/bist_escape tests/bist_escape/run.sh $(CHECK_DIR)/finish/finish.v

# boundary scan from random start states on the patched sources, 32 on the rtl and 4 on a netlist (NETLIST=path)
.PHONY: bscan-random bscan-random-netlist
bscan-random: eco-src
	BSCAN_BUILD=$(CHECK_DIR)/bscan_random_rtl tests/bscan_random/run.sh
bscan-random-netlist: eco-src
	tests/bscan_random/run.sh $(NETLIST)

# boundary scan from four random start states on the final netlist
.PHONY: bscan-random-final fourstate-netlist
bscan-random-final: eco-src $(CHECK_DIR)/finish/finish.odb
	BSCAN_BUILD=$(CHECK_DIR)/bscan_random tests/bscan_random/run.sh $(CHECK_DIR)/finish/finish.v

# the bench's runs at eight groups, spread, fill, disable and removal at two, and its bist run with a power-up value in a port B
# collar, on release 1.1's sources
.PHONY: groups groups-two power-up
groups: $(ECO_SRC)/design.json
	GROUPS_BUILD=$(ECO)/groups tests/groups/run.sh $(ECO_SRC)
groups-two: $(ECO_SRC)/design.json
	GROUPS_BUILD=$(ECO)/groups_two GROUPS_BUILT=2 GROUPS_RUNS="spread fill disable removal" tests/groups/run.sh $(ECO_SRC)
power-up: $(ECO_SRC)/design.json
	POWER_UP_BUILD=$(ECO)/power_up tests/power_up/run.sh $(ECO_SRC)

# the four-state reset check on a netlist (NETLIST=path)
fourstate-netlist:
	SIMULATE="$(SIMULATE)" tests/fourstate/run.sh $(NETLIST)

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
pin-list: $(CHECK_DIR)/finish/finish.odb
	python3 scripts/pin_list.py $(CHECK_DIR)/finish/finish.def $(CHECK_DIR)/finish/pins.csv
	cmp $(CHECK_DIR)/finish/pins.csv runs/ima_chip_pins.csv && echo "pin list: equal to runs/ima_chip_pins.csv"

# the whole sign-off from a clean checkout: every stage of release 1.0 and of release 1.1 to the
# GDS, the command on each, and the own checks on each layout; the drop analysis' feed points
# must lie on the finished layout's own feed before the command runs; release 1.0's own checks are
# run and reported, release 1.1's must pass; SIGNOFF_FLAGS=--record writes the run's figures to
# runs/signoff.csv after a change that moves them; signoff-release, signoff-eco and
# signoff-long-delay are its three parts. With make -j2 the releases run one after the other beside
# the derivative, since three whole sign-offs at once would not fit in memory (their DRC alone takes
# up to 16 GB at the derivative's size). The layouts keep FLOW_THREADS, at which they repeat
# exactly, each sign-off takes SIGNOFF_THREADS, and every level's own checks write under its own
# build folder
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= $(FLOW_THREADS)
OWN_CHECKS := clock-insertion exception-endpoints scan-shift bist-escape-netlist fourstate fourstate-final bscan-random bscan-random-final \
  latency pin-list views tristate-load kit-fill-rules fault-kit-fill-rules
.PHONY: signoff-release signoff-eco signoff-long-delay signoff-releases
signoff-releases:
	-$(MAKE) --no-print-directory signoff-release
	-$(MAKE) --no-print-directory signoff-eco
signoff: signoff-releases signoff-long-delay
	@cat $(BUILD)/signoff.status $(ECO)/signoff.status $(LD)/signoff.status
	@grep -q "signoff exit 0" $(BUILD)/signoff.status && grep -q "signoff exit 0" $(ECO)/signoff.status && \
	  grep -q "own checks exit 0" $(ECO)/signoff.status && grep -q "floorplan check exit 0" $(ECO)/signoff.status && \
	  grep -q "signoff exit 0" $(LD)/signoff.status && grep -q "own checks exit 0" $(LD)/signoff.status && \
	  grep -q "floorplan check exit 0" $(LD)/signoff.status
signoff-release: $(GDS)
	python3 scripts/check_feed.py $(BUILD)/finish/finish.def signoff/ima_chip.toml
	-signoff run signoff/ima_chip.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS); echo "ima_chip: signoff exit $$?" > $(BUILD)/signoff.status
	-$(MAKE) --no-print-directory -k $(OWN_CHECKS) CHECK_DIR=$(BUILD) CHECK_RTL=design.json VIEWS=$(BUILD)/views \
	  SIGNOFF_OUT=build/signoff/ima_chip; echo "ima_chip: own checks exit $$?" >> $(BUILD)/signoff.status
	-python3 scripts/check_floorplan.py --finished $(BUILD)/finish/finish.def flow
# release 1.1's sign-off holds its pins, pin order and outline to release 1.0's finished DEF
# (signoff/ima_chip_eco1.toml, [frozen]), so release 1.0's layout is built to its finish first
signoff-eco: $(ECO_GDS) $(BUILD)/finish/finish.odb
	python3 scripts/check_feed.py $(ECO)/finish/finish.def signoff/ima_chip_eco1.toml
	-signoff run signoff/ima_chip_eco1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS); echo "ima_chip_eco1: signoff exit $$?" > $(ECO)/signoff.status
	-$(MAKE) --no-print-directory -k $(OWN_CHECKS) groups groups-two power-up; echo "ima_chip_eco1: own checks exit $$?" >> $(ECO)/signoff.status
	-python3 scripts/check_floorplan.py --finished $(ECO)/finish/finish.def flow; echo "ima_chip_eco1: floorplan check exit $$?" >> $(ECO)/signoff.status
	@cat $(ECO)/signoff.status
	@grep -q "signoff exit 0" $(ECO)/signoff.status && grep -q "own checks exit 0" $(ECO)/signoff.status && \
	  grep -q "floorplan check exit 0" $(ECO)/signoff.status

# release 1.1: release 1.0's sources with the patches in eco/ applied in order to a copy, laid out
# anew by release 1.0's scripts in build/eco. The scripts of the earlier metal ECO on release 1.0's
# routed database stay in eco/ and run at commit fbea760
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json $(sort $(wildcard rtl/*.sv tb/* doc/*.rst doc/*.bsdl))
$(eval $(call stamp,$(ECO_SRC).sum,$(ECO_COPIED) $(ECO_PATCHES) scripts/eco_sources.py,))
$(ECO_SRC)/design.json: $(ECO_SRC).sum
	python3 scripts/eco_sources.py $(ECO_SRC) $(ECO_PATCHES)
.PHONY: eco-src function-eco
eco-src: $(ECO_SRC)/design.json

# sign-off checks of the patched sources
function-eco: $(ECO_SRC)/design.json
	signoff run signoff/ima_chip_eco1.toml --only lock,design,bench -j $(FLOW_THREADS) --out build/signoff/function_eco1

# synthesis of the patched RTL with the release's script
ECO_NETLIST := $(ECO)/synth/ima_chip.v
$(eval $(call stamp,$(ECO)/synth/inputs.sum,$(ECO_SRC).sum $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,NUM_GROUPS=$(NUM_GROUPS),$(ECO_SRC)/design.json))
$(ECO_NETLIST): $(ECO)/synth/inputs.sum
	rm -rf $(@D)/stages
	$(SYNTHESIZE) $(@D) $(NUM_GROUPS) $(SDC_FILE) $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))') \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "^synthesis:" $(@D)/synth.log

# layout stages of release 1.1, release 1.0's scripts on release 1.1's netlist, in release 1.0's
# core and die, since the two releases share one package; a stage after the tree ends each delay
# chain on its strong cells, a slew and setup round at the slow corner follows the last hold round,
# and a hold round at the fast corner follows it
ECO_CORE_SIZE := CORE_SIZE="1908.96 3507.84"
$(foreach stage,$(filter-out repair_cts finish,$(STAGES)),$(eval $(call layout_stage,$(stage),$(ECO),$(ECO_NETLIST),$(ECO_CORE_SIZE))))
$(eval $(call layout_stage,cts_chain,$(ECO),$(ECO_NETLIST),$(ECO_CORE_SIZE),cts))
$(eval $(call layout_stage,repair_cts,$(ECO),$(ECO_NETLIST),$(ECO_CORE_SIZE),cts_chain))
$(eval $(call layout_stage,eco_slew,$(ECO),$(ECO_NETLIST),$(ECO_CORE_SIZE),eco_hold))
$(eval $(call layout_stage,eco_rehold,$(ECO),$(ECO_NETLIST),$(ECO_CORE_SIZE),eco_slew))
$(eval $(call layout_stage,finish,$(ECO),$(ECO_NETLIST),$(ECO_CORE_SIZE),eco_rehold))

$(eval $(call stamp,$(ECO)/gds/inputs.sum,flow/gds.py flow/fill.py $(ECO)/finish/finish.def,,$(ECO)/finish/finish.odb))
$(ECO_GDS): $(ECO)/gds/inputs.sum
	@echo "eco: gds"
	@DEF=$(ECO)/finish/finish.def GDS=$@ \
	  klayout -b -r flow/gds.py > $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }
	@GDS=$@ klayout -b -r flow/fill.py > $(@D)/fill.log 2>&1 || { tail -30 $(@D)/fill.log; rm -f $@; exit 1; }
	@grep -h "^fill:" $(@D)/fill.log
.PHONY: eco eco-synth
eco-synth: $(ECO_NETLIST)

eco: $(ECO_GDS)

# the derivative ima_chip_long_delay: release 1.1's sources with the patches of long_delay/src
# applied after those of eco/, and release 1.0's layout scripts and constraints with the patches of
# long_delay/flow, each applied to a copy under build/long_delay
LD := build/long_delay
LD_SRC := $(LD)/src
LD_PATCHES := $(sort $(wildcard long_delay/src/*.patch))
$(eval $(call stamp,$(LD_SRC).sum,$(ECO_COPIED) $(ECO_PATCHES) $(LD_PATCHES) scripts/eco_sources.py,))
$(LD_SRC)/design.json: $(LD_SRC).sum
	python3 scripts/eco_sources.py $(LD_SRC) $(ECO_PATCHES) $(LD_PATCHES)
.PHONY: ld-src ld-layout-src ld-synth function-ld
ld-src: $(LD_SRC)/design.json

LD_SCRIPTS := $(LD)/scripts
LD_FLOW_PATCHES := $(sort $(wildcard long_delay/flow/*.patch))
LD_STAGE_SCRIPTS := $(sort $(wildcard long_delay/*.tcl))
# release 1.1's chain order stage and last hold round are no stages of the derivative, whose tree
# stage orders its chains itself
LD_FLOW_FILES := $(filter-out flow/eco_rehold.tcl flow/cts_chain.tcl,$(sort $(wildcard flow/* constraints/*)))
$(eval $(call stamp,$(LD_SCRIPTS).sum,$(LD_FLOW_FILES) $(LD_FLOW_PATCHES) $(LD_STAGE_SCRIPTS) scripts/long_delay_layout.py,))
$(LD_SCRIPTS)/flow/setup.tcl: $(LD_SCRIPTS).sum
	python3 scripts/long_delay_layout.py $(LD_SCRIPTS) $(LD_FLOW_PATCHES) $(LD_STAGE_SCRIPTS)
ld-layout-src: $(LD_SCRIPTS)/flow/setup.tcl

# synthesis of the derivative's RTL
LD_NETLIST := $(LD)/synth/ima_chip.v
$(eval $(call stamp,$(LD)/tools.sum,tools/synth.tcl $(LONG_DELAY_SYNTH_PATCH),))
$(LD)/tools/synth.tcl: $(LD)/tools.sum
	rm -rf $(@D) && mkdir -p $(@D) && cp tools/synth.tcl $@ && patch -s $@ $(LONG_DELAY_SYNTH_PATCH)
$(eval $(call stamp,$(LD)/synth/inputs.sum,$(LD_SRC).sum $(LD_SCRIPTS).sum $(LD)/tools.sum tools/tools.mk,NUM_GROUPS=$(NUM_GROUPS),$(LD_SRC)/design.json $(LD_SCRIPTS)/flow/setup.tcl $(LD)/tools/synth.tcl))
$(LD_NETLIST): $(LD)/synth/inputs.sum
	rm -rf $(@D)/stages
	$(LONG_DELAY_SYNTHESIZE) $(@D) $(NUM_GROUPS) $(SDC_FILE) \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(LD_SRC)/design.json"))["files"]))') \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "^synthesis:" $(@D)/synth.log
ld-synth: $(LD_NETLIST)

# sign-off checks of the derivative's sources, mutants and coverage included since its RTL freeze
FUNCTION_LD_CHECKS ?= lock,design,bench,mutants,coverage
function-ld: $(LD_SRC)/design.json
	signoff run signoff/ima_chip_long_delay.toml --only $(FUNCTION_LD_CHECKS) -j $(FLOW_THREADS) --out build/signoff/function_long_delay

include long_delay/layout.mk
include long_delay/ci.mk
include long_delay/checks.mk

# power and drop of releases 1.0 and 1.1 over the window in which all 12 macros run, as an analysis
# of record beside their sign-off, which averaged over the whole test: copies of their
# configurations with the window, each run on its own output folder. The window is the first port
# A element's 256 cycles, which start 516 ns before the bench's bist_start_ns in both benches
# (776,651 ns in release 1.0's, 776,851 ns in release 1.1's)
WINDOW := build/window
WINDOW_RELEASES := ima_chip:776135:778695 ima_chip_eco1:776335:778895
.PHONY: power-window
power-window:
	@mkdir -p $(WINDOW)
	@status=0; for release in $(WINDOW_RELEASES); do \
	  name=$${release%%:*}; bounds=$${release#*:}; from=$${bounds%%:*}; to=$${bounds#*:}; \
	  sed -e "s/^from_ns = .*/from_ns = $$from/" -e "s/^to_ns = .*/to_ns = $$to/" -e "/^include = /a name = \"$$name\"" \
	    signoff/$$name.toml | awk '/^\[/ { top = 1 } !(!top && /^name = / && seen++)' > $(WINDOW)/$$name.toml; \
	  signoff run $(WINDOW)/$$name.toml --only power,ir -j $(FLOW_THREADS) --out build/signoff/window_$$name \
	    > $(WINDOW)/$$name.log 2>&1 || status=1; \
	  echo "$$name: $$(tail -1 $(WINDOW)/$$name.log)"; \
	done; exit $$status

# the bist run's stretches in which all 12 macros run, listed by a probe bound into each release's bench, whose own
# files stay frozen
.PHONY: bist-stretches
bist-stretches: $(ECO_SRC)/design.json
	BIST_PROBES_SOURCES=. BIST_PROBES_BUILD=build/bist_stretches/ima_chip tests/bist_probes/stretches.sh
	BIST_PROBES_SOURCES=$(ECO_SRC) BIST_PROBES_BUILD=build/bist_stretches/ima_chip_eco1 tests/bist_probes/stretches.sh

# power and drop over each of those stretches at every level, each on a copy of the level's configuration with its
# own output folder (make -j 4 power-stretches FLOW_THREADS=2 runs four side by side). The releases' bounds are
# those that make bist-stretches lists, and the derivative's bench prints its own
STRETCHES := build/stretches
STRETCH_LEVELS := ima_chip ima_chip_eco1 ima_chip_long_delay
STRETCH_BOUNDS_ima_chip := 776135:778695 786375:791495 806855:811975 842695:847815 863175:870855
STRETCH_BOUNDS_ima_chip_eco1 := 776335:778895 786575:791695 807055:812175 842895:848015 863375:871055
STRETCH_BOUNDS_ima_chip_long_delay := $(foreach n,1 2 3 4 5,"bist_stretch$(n)_start_ns":"bist_stretch$(n)_end_ns")
STRETCH_RUNS := $(foreach level,$(STRETCH_LEVELS),$(foreach n,1 2 3 4 5,power-stretch-$(level).$(n)))
.PHONY: power-stretches $(STRETCH_RUNS)
power-stretches: $(STRETCH_RUNS)
$(STRETCH_RUNS): power-stretch-%: $(ECO_SRC)/design.json $(LD_SRC)/design.json
	@mkdir -p $(STRETCHES)
	@level=$(basename $*); bounds='$(word $(subst .,,$(suffix $*)),$(STRETCH_BOUNDS_$(basename $*)))'; \
	  sed -e "s/^from_ns = .*/from_ns = $${bounds%%:*}/" -e "s/^to_ns = .*/to_ns = $${bounds#*:}/" -e "/^include = /a name = \"$$level\"" \
	    signoff/$$level.toml | awk '/^\[/ { top = 1 } !(!top && /^name = / && seen++)' > $(STRETCHES)/$*.toml; \
	  signoff run $(STRETCHES)/$*.toml --only power,ir -j $(FLOW_THREADS) --out build/signoff/stretch_$* \
	    > $(STRETCHES)/$*.log 2>&1; status=$$?; \
	  echo "$*: $$(tail -1 $(STRETCHES)/$*.log)"; exit $$status
