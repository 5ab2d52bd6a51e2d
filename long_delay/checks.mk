# the derivative's own checks write under LD_CHECKS alone; the layout scripts run inside the
# derivative's copy of the scripts, so that they read its setup and constraints, and a missing input
# fails a check rather than being built by it
LD_CHECKS ?= build/ld-checks
LD_CHECK_DIR ?= $(LD)
LD_CHECK_SCRIPTS ?= $(LD_SCRIPTS)
LD_CHECK_SOURCES ?= $(LD_SRC)
LD_CHECK_RTL ?= $(LD_CHECK_SOURCES)/rtl
LD_CHECK_CONFIG ?= signoff/ima_chip_long_delay.toml
LD_SIGNOFF_OUT ?= build/signoff/ima_chip_long_delay
LD_DELAY_BUFFER ?= RM_IHPSG13_1P_2048x64_c2_bm_bist
LD_FINISH ?= $(LD_CHECK_DIR)/finish/finish

# the netlist checks take the final netlist, or another (synthesized or stitched) before it exists
LD_CHECK_NETLIST ?= $(LD_FINISH).v

# spare scan flops, which the scan check must find on the chains
LD_SPARE_FLOPS ?= u_spare_cells\.u_group\[[0-9]+\]\.u_spare_group\.u_flop

ld_need = @for file in $(1); do [ -r $$file ] || { echo "$@: no $$file"; exit 1; }; done
ld_layout = (cd $(LD_CHECK_SCRIPTS) && FLOW_THREADS=2 $(2) $(LAYOUT) $(abspath $(1)))
ld_tests = DELAY_BUFFER_MACRO=$(LD_DELAY_BUFFER) SIMULATE="$(SIMULATE)"

.PHONY: ld-clock-insertion ld-exception-endpoints ld-scan-shift ld-bist-escape ld-bist-escape-netlist ld-fourstate \
  ld-fourstate-final ld-bscan-random ld-bscan-random-final ld-latency ld-pin-list ld-views ld-tristate-load \
  ld-check-feed ld-spare-access ld-antenna ld-kit-fill-rules ld-own-checks bsdl-ld bsdl-check-ld

# insertion delay of clk at every clock pin in every mode at the slow corner, clock slew at both
ld-clock-insertion:
	$(call ld_need,$(LD_FINISH).odb $(LD_CHECK_SCRIPTS)/flow/setup.tcl)
	@mkdir -p $(LD_CHECKS)/clock_insertion
	@status=0; for corner in $(CORNERS); do \
	  $(call ld_layout,scripts/clock_insertion.tcl,STAGE_IN=$(abspath $(LD_FINISH).odb) FLOW_CORNER=$$corner \
	    INSERTION_PARASITICS=$(abspath $(LD_CHECKS))/clock_insertion/insertion) \
	    > $(LD_CHECKS)/clock_insertion/$$corner.log 2>&1 || status=1; \
	  grep -h "^clock insertion" $(LD_CHECKS)/clock_insertion/$$corner.log || tail -5 $(LD_CHECKS)/clock_insertion/$$corner.log; \
	done; rm -f $(LD_CHECKS)/clock_insertion/*.spef; exit $$status

# endpoints reached by each timing exception of every mode
ld-exception-endpoints:
	$(call ld_need,$(LD_FINISH).odb $(LD_CHECK_SCRIPTS)/flow/setup.tcl)
	@mkdir -p $(LD_CHECKS)/exception_endpoints
	@$(call ld_layout,scripts/exception_endpoints.tcl,STAGE_IN=$(abspath $(LD_FINISH).odb) FLOW_CORNER=slow) \
	  > $(LD_CHECKS)/exception_endpoints/exception_endpoints.log 2>&1; status=$$?; \
	  grep -h "^exception endpoints" $(LD_CHECKS)/exception_endpoints/exception_endpoints.log || \
	  tail -5 $(LD_CHECKS)/exception_endpoints/exception_endpoints.log; exit $$status

# scan shift through every chain, the spare flops included
ld-scan-shift:
	@$(ld_tests) SCAN_BUILD=$(LD_CHECKS)/scan_shift SCAN_SPARE='$(LD_SPARE_FLOPS)' tests/scan/run.sh $(LD_CHECK_NETLIST)

# memory BIST with port B of the cell buffers stopped, on the rtl and on a netlist; the march over
# 2,048 addresses takes 23,040 cycles
LD_BIST_BENCH ?= tests/bist_escape/bist_escape_tb.sv
LD_BIST_TEST = BIST_ESCAPE_BENCH=$(LD_BIST_BENCH) BIST_ESCAPE_JTAG=$(LD_CHECK_SOURCES)/tb/ima_tb_jtag.sv \
  BIST_ESCAPE_PLUSARGS=+march_cycles=23040
ld-bist-escape: $(LD_SRC)/design.json
	@$(ld_tests) $(LD_BIST_TEST) BIST_ESCAPE_RTL=$(LD_CHECK_RTL) BIST_ESCAPE_BUILD=$(LD_CHECKS)/bist_escape \
	  tests/bist_escape/run.sh
ld-bist-escape-netlist: $(LD_SRC)/design.json
	@$(ld_tests) $(LD_BIST_TEST) BIST_ESCAPE_BUILD=$(LD_CHECKS)/bist_escape tests/bist_escape/run.sh $(LD_CHECK_NETLIST)

# no control output unknown after reset, on the rtl and on the final netlist
ld-fourstate: $(LD_SRC)/design.json
	@$(ld_tests) FOURSTATE_BUILD=$(LD_CHECKS) tests/fourstate/run.sh $(LD_CHECK_RTL)
ld-fourstate-final:
	$(call ld_need,$(LD_CHECK_NETLIST))
	@$(ld_tests) FOURSTATE_BUILD=$(LD_CHECKS) tests/fourstate/run.sh $(LD_CHECK_NETLIST)

# boundary scan from random start states, 32 on the rtl and 4 on the final netlist
ld-bscan-random: $(LD_SRC)/design.json
	@$(ld_tests) BSCAN_SOURCES=$(LD_CHECK_SOURCES) BSCAN_BUILD=$(LD_CHECKS)/bscan_random $(if $(LD_BSDL),BSCAN_BSDL=$(LD_BSDL)) $(if $(LD_BSCAN_SEEDS),BSCAN_SEEDS="$(LD_BSCAN_SEEDS)") \
	  tests/bscan_random/run.sh
ld-bscan-random-final: $(LD_SRC)/design.json
	@$(ld_tests) BSCAN_SOURCES=$(LD_CHECK_SOURCES) BSCAN_BUILD=$(LD_CHECKS)/bscan_random $(if $(LD_BSDL),BSCAN_BSDL=$(LD_BSDL)) $(if $(LD_BSCAN_SEEDS),BSCAN_SEEDS="$(LD_BSCAN_SEEDS)") \
	  tests/bscan_random/run.sh $(LD_CHECK_NETLIST)

# antenna rules on the finished layout by the layout tool's check, which takes a macro pin's gate area
# on the layer that the LEF names; it stands in for the sign-off's antenna check on a receive cell
# buffer address pin (signoff/pending)
ld-antenna:
	$(call ld_need,$(LD_FINISH).odb)
	@mkdir -p $(LD_CHECKS)/antenna
	@STAGE_IN=$(abspath $(LD_FINISH).odb) REPORT=$(abspath $(LD_CHECKS))/antenna/antenna.rpt $(LAYOUT) scripts/antenna_check.tcl \
	  > $(LD_CHECKS)/antenna/antenna.log 2>&1; status=$$?; \
	  grep -h "^antenna" $(LD_CHECKS)/antenna/antenna.log || tail -5 $(LD_CHECKS)/antenna/antenna.log; exit $$status

# the kit's main and extra rules on the GDS's metal fill alone, over the whole die (KIT_FILL_FAULT=narrow
# adds one fill piece below the least width)
ld-kit-fill-rules:
	$(call ld_need,$(LD_CHECK_DIR)/gds/ima_chip.gds)
	@mkdir -p $(LD_CHECKS)
	@KIT_FILL_FAULT=$(KIT_FILL_FAULT) python3 scripts/kit_fill_rules.py $(LD_CHECK_DIR)/gds/ima_chip.gds $(LD_CHECKS)/kit_fill_rules \
	  > $(LD_CHECKS)/kit_fill_rules.log 2>&1; status=$$?; \
	  grep -h "^kit fill rules" $(LD_CHECKS)/kit_fill_rules.log || tail -5 $(LD_CHECKS)/kit_fill_rules.log; exit $$status

# receive latency on the rtl, against the specification's 11 cycles unless LD_LATENCY_LIMIT gives another;
# the bench first reads the derivative's own CHIP_ID
LD_CHIP_ID := 1A1A0002
ld-latency: $(LD_SRC)/design.json
	@$(ld_tests) RTL_DIR=$(LD_CHECK_RTL) LATENCY_BUILD=$(LD_CHECKS)/latency $(if $(LD_LATENCY_LIMIT),LATENCY_LIMIT=$(LD_LATENCY_LIMIT)) \
	  LATENCY_PLUSARGS=+chip_id=$(LD_CHIP_ID) tests/latency/run.sh

# pin list of the finished layout against release 1.0's: the same pads, edges, order, cells and
# orientations on a larger die, so the coordinates differ
ld-pin-list:
	$(call ld_need,$(LD_FINISH).def)
	@mkdir -p $(LD_CHECKS)/pins
	@python3 scripts/pin_list.py $(LD_FINISH).def $(LD_CHECKS)/pins/pins.csv
	@python3 scripts/pin_order.py $(LD_CHECKS)/pins/pins.csv runs/ima_chip_pins.csv

# hand-off views, two sessions at a time, one corner each: GDS, abstract, netlist, parasitics,
# timing models and constraints, and beside them the pin list, the BSDL file, the drop analysis'
# voltage tables with their worst areas, and the spare cells for a metal-only change
LD_VIEWS = $(LD_CHECKS)/views
LD_VIEW_FILES = $(LD_VIEWS)/ima_chip.gds $(LD_VIEWS)/ima_chip.lef $(LD_VIEWS)/ima_chip.v \
  $(foreach corner,$(CORNERS),$(LD_VIEWS)/ima_chip_$(corner).spef $(foreach mode,$(MODES),$(LD_VIEWS)/ima_chip_$(mode)_$(corner).lib)) \
  $(foreach mode,$(MODES),$(LD_VIEWS)/ima_chip_$(mode).sdc) \
  $(LD_VIEWS)/ima_chip_pins.csv $(LD_VIEWS)/ima_chip_long_delay.bsdl \
  $(foreach rail,VDD VSS,$(LD_VIEWS)/ir/$(rail).voltage.csv) $(LD_VIEWS)/ir/hot_spots.txt \
  $(LD_VIEWS)/ima_chip_long_delay_spares.csv
ld-views:
	$(call ld_need,$(LD_FINISH).odb $(LD_CHECK_DIR)/gds/ima_chip.gds $(LD_CHECK_SCRIPTS)/flow/views.tcl \
	  $(foreach rail,VDD VSS,$(LD_SIGNOFF_OUT)/ir/$(rail).voltage.csv))
	@rm -rf $(LD_VIEWS); mkdir -p $(LD_VIEWS)
	@for mode in $(MODES); do \
	  for corner in $(CORNERS); do \
	    $(call ld_layout,$(LD_CHECK_SCRIPTS)/flow/views.tcl,STAGE_IN=$(abspath $(LD_FINISH).odb) VIEWS=$(abspath $(LD_VIEWS)) \
	      MODE=$$mode FLOW_CORNER=$$corner) > $(LD_VIEWS)/views_$${mode}_$$corner.log 2>&1 & \
	  done; wait; \
	done
	@cp $(LD_CHECK_DIR)/gds/ima_chip.gds $(LD_VIEWS)/ima_chip.gds
	@python3 scripts/pin_list.py $(LD_FINISH).def $(LD_VIEWS)/ima_chip_pins.csv
	@python3 scripts/pin_order.py $(LD_VIEWS)/ima_chip_pins.csv runs/ima_chip_pins.csv
	@cp doc/ima_chip_long_delay.bsdl $(LD_VIEWS)/ima_chip_long_delay.bsdl
	@mkdir -p $(LD_VIEWS)/ir
	@cp $(foreach rail,VDD VSS,$(LD_SIGNOFF_OUT)/ir/$(rail).voltage.csv) $(LD_VIEWS)/ir/
	@python3 scripts/ir_hotspots.py $(LD_FINISH).def $(LD_CHECK_CONFIG) $(LD_SIGNOFF_OUT)/ir > $(LD_VIEWS)/ir/hot_spots.txt
	@python3 scripts/spare_list.py $(LD_FINISH).def $(LD_VIEWS)/ima_chip_long_delay_spares.csv
	@status=0; for file in $(LD_VIEW_FILES); do \
	  [ -s $$file ] || { echo "views: $$file was not written"; status=1; }; \
	done; [ $$status -eq 0 ] && echo "views: $(words $(LD_VIEW_FILES)) files in $(LD_VIEWS)"; exit $$status

# clock-to-out of the tri-state pads into the board load at the slow corner, on the layout and
# parasitics that sign-off read; the utopia outputs are held to the specification's 12 ns
ld-tristate-load:
	$(call ld_need,$(LD_SIGNOFF_OUT)/layout/final.odb $(LD_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef)
	@mkdir -p $(LD_CHECKS)/tristate_load
	@status=0; for mode in func bscan; do \
	  (cd $(LD_CHECK_SCRIPTS) && LAYOUT_DB=$(abspath $(LD_SIGNOFF_OUT))/layout/final.odb \
	    LAYOUT_SPEF=$(abspath $(LD_SIGNOFF_OUT))/parasitics/slow_1p08V_125C.spef \
	    SDC_FILE=constraints/$$mode.sdc FLOW_CORNER=slow FLOW_THREADS=2 \
	    env $$([ $$mode = func ] && echo CLOCK_TO_OUT_LIMIT=12) openroad -no_splash -exit $(abspath scripts/tristate_load.tcl)) > $(LD_CHECKS)/tristate_load/$$mode.log 2>&1 || \
	    { tail -5 $(LD_CHECKS)/tristate_load/$$mode.log; status=1; }; \
	  sed -n "s/^clock to out/$$mode: clock to out/p" $(LD_CHECKS)/tristate_load/$$mode.log; \
	done; exit $$status

# feed points of the sign-off configuration on the finished layout's own core supply feed
ld-check-feed:
	$(call ld_need,$(LD_FINISH).def $(LD_CHECK_CONFIG))
	@python3 scripts/check_feed.py $(LD_FINISH).def $(LD_CHECK_CONFIG)

# every pin of every spare cell entered by the router on the finished layout: a trial change that
# wires each spare logic input and the flop's data input to an open output of its group is routed
# in a scratch session, which writes nothing back
ld-spare-access:
	$(call ld_need,$(LD_FINISH).odb)
	@mkdir -p $(LD_CHECKS)/spare_access
	@LAYOUT_DB=$(abspath $(LD_FINISH).odb) DRC_REPORT=$(abspath $(LD_CHECKS))/spare_access/trial_drc.rpt FLOW_THREADS=2 \
	  $(LAYOUT) scripts/spare_access.tcl > $(LD_CHECKS)/spare_access/spare_access.log 2>&1; code=$$?; \
	  grep -h "^spare access" $(LD_CHECKS)/spare_access/spare_access.log | cut -c1-400; \
	  [ $$code -eq 0 ] || { tail -3 $(LD_CHECKS)/spare_access/spare_access.log | cut -c1-400; exit 1; }

# the bench's runs at eight groups, spread, fill, disable and removal at two, and its bist run with a power-up value in a port B
# collar, on the derivative's sources
.PHONY: ld-groups ld-groups-two ld-power-up
ld-groups:
	$(call ld_need,$(LD_CHECK_SOURCES)/design.json)
	@GROUPS_BUILD=$(LD_CHECKS)/groups DELAY_BUFFER_MACRO=$(LD_DELAY_BUFFER) tests/groups/run.sh $(LD_CHECK_SOURCES)
ld-groups-two:
	$(call ld_need,$(LD_CHECK_SOURCES)/design.json)
	@GROUPS_BUILD=$(LD_CHECKS)/groups_two DELAY_BUFFER_MACRO=$(LD_DELAY_BUFFER) GROUPS_BUILT=2 GROUPS_RUNS="spread fill disable removal" \
	  tests/groups/run.sh $(LD_CHECK_SOURCES)
ld-power-up:
	$(call ld_need,$(LD_CHECK_SOURCES)/design.json)
	@POWER_UP_BUILD=$(LD_CHECKS)/power_up DELAY_BUFFER_MACRO=$(LD_DELAY_BUFFER) tests/power_up/run.sh $(LD_CHECK_SOURCES)

# every check above, each to its end, with a status line each
LD_OWN_CHECKS := ld-clock-insertion ld-exception-endpoints ld-scan-shift ld-bist-escape ld-bist-escape-netlist ld-fourstate \
  ld-fourstate-final ld-bscan-random ld-bscan-random-final ld-latency ld-pin-list ld-views ld-tristate-load ld-check-feed \
  ld-bist-probes ld-spare-access ld-groups ld-groups-two ld-power-up ld-antenna ld-kit-fill-rules
ld-own-checks:
	@mkdir -p $(LD_CHECKS)
	@: > $(LD_CHECKS)/own_checks.status
	@status=0; for check in $(LD_OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -k $$check; code=$$?; \
	  echo "$$check exit $$code" >> $(LD_CHECKS)/own_checks.status; \
	  [ $$code -eq 0 ] || status=1; \
	done; cat $(LD_CHECKS)/own_checks.status; exit $$status

# the derivative's BSDL file: the chip's, with the derivative's entity name and IDCODE part number
LD_PART_NUMBER := 0xA1A9
LD_BSDL_OPTIONS = --entity ima_chip_long_delay --part-number $(LD_PART_NUMBER) --target bsdl-ld
bsdl-ld:
	python3 scripts/bsdl.py $(LD_BSDL_OPTIONS) doc/ima_chip_long_delay.bsdl
bsdl-check-ld: $(LD_SRC)/design.json
	python3 scripts/bsdl.py --check $(LD_BSDL_OPTIONS) --rtl $(LD_SRC)/rtl --bench $(LD_SRC)/tb/ima_chip_tb.sv \
	  doc/ima_chip_long_delay.bsdl

# each check once on a copy of its input with one fault, made here under LD_CHECKS/faults, where it
# must fail; the line that it failed on is printed
LD_FAULTS = $(LD_CHECKS)/faults
LD_TRUNK_STAGE ?= clk_trunk_station_south
LD_TRUNK_WEAK ?= sg13g2_inv_1
LD_SPARE_FLOP_D ?= u_core.u_spare_cells.u_group?0?.u_spare_group.u_flop/D
ld_must_fail = rm -rf $(LD_FAULTS)/$(1); mkdir -p $(LD_FAULTS); $(MAKE) --no-print-directory $(1) LD_CHECKS=$(LD_FAULTS)/$(1) $(2) > $(LD_FAULTS)/$(1).log 2>&1; \
	  code=$$?; cat $(LD_FAULTS)/$(1).log; \
	  if [ $$code -eq 0 ]; then echo "$(1): passed on its faulty input"; exit 1; fi; \
	  line=$$(grep -h -E '$(3)' $(or $(4),$(LD_FAULTS)/$(1).log) | head -1); \
	  [ -n "$$line" ] || { echo "$(1): stopped without a line $(3)"; exit 1; }; \
	  echo "$(1): failed on its faulty input, as required: $$line"

LD_FAULT_CHECKS := $(addprefix ld-fault-,clock-insertion exception-endpoints scan-shift bist-escape bist-escape-netlist \
  fourstate fourstate-final bscan-random bscan-random-final latency pin-list views tristate-load check-feed bsdl \
  spare-access antenna kit-fill-rules)
.PHONY: $(LD_FAULT_CHECKS) ld-faults

# the first trunk stage on the kit's smallest inverter
ld-fault-clock-insertion:
	$(call ld_need,$(LD_FINISH).odb)
	@mkdir -p $(LD_FAULTS)/layout/clock_insertion/finish
	@STAGE_IN=$(LD_FINISH).odb STAGE_OUT=$(LD_FAULTS)/layout/clock_insertion/finish/finish.odb FAULT_INSTANCE=$(LD_TRUNK_STAGE) \
	  FAULT_MASTER=$(LD_TRUNK_WEAK) $(LAYOUT) scripts/long_delay_faults.tcl > $(LD_FAULTS)/layout/clock_insertion/fault.log 2>&1 || \
	  { tail -5 $(LD_FAULTS)/layout/clock_insertion/fault.log; exit 1; }
	@grep -h "^faults:" $(LD_FAULTS)/layout/clock_insertion/fault.log
	@$(call ld_must_fail,ld-clock-insertion,LD_CHECK_DIR=$(LD_FAULTS)/layout/clock_insertion LD_FINISH=$(LD_FAULTS)/layout/clock_insertion/finish/finish,over the limit|clock slew over); \
	  rm -f $(LD_FAULTS)/layout/clock_insertion/finish/finish.odb

# a false path to the data input of a spare flop, which is tied and starts no path
ld-fault-exception-endpoints:
	@rm -rf $(LD_FAULTS)/scripts/exception_endpoints; mkdir -p $(LD_FAULTS)/scripts
	@cp -r $(LD_CHECK_SCRIPTS) $(LD_FAULTS)/scripts/exception_endpoints
	@echo 'set_false_path -to [get_pins {$(LD_SPARE_FLOP_D)}]' >> $(LD_FAULTS)/scripts/exception_endpoints/constraints/func.sdc
	@echo "faults: func.sdc ends in set_false_path -to $(LD_SPARE_FLOP_D)"
	@$(call ld_must_fail,ld-exception-endpoints,LD_CHECK_SCRIPTS=$(LD_FAULTS)/scripts/exception_endpoints,reaches no endpoint)

# the scan input of the first spare flop tied low
ld-fault-scan-shift:
	$(call ld_need,$(LD_CHECK_NETLIST))
	@mkdir -p $(LD_FAULTS)/netlist
	@python3 scripts/long_delay_faults.py scan-cut $(LD_CHECK_NETLIST) $(LD_FAULTS)/netlist/scan_cut.v '$(LD_SPARE_FLOPS)'
	@$(call ld_must_fail,ld-scan-shift,LD_CHECK_NETLIST=$(LD_FAULTS)/netlist/scan_cut.v,scan input tied)

# a bench that expects the receive cell buffer's fail bit alone with port B stopped
LD_FAULT_BENCH = $(LD_FAULTS)/bench/bist_escape_tb.sv
$(LD_FAULT_BENCH): tests/bist_escape/bist_escape_tb.sv
	@mkdir -p $(@D)
	@sed "s/expected = escape ? 12'h500 : 12'h000;/expected = escape ? 12'h400 : 12'h000;/" $< > $@
	@cmp -s $< $@ && { echo "faults: the bench's expected fail bits were not found"; rm $@; exit 1; } || \
	  echo "faults: $@ expects fail bits 400 with port B stopped"
ld-fault-bist-escape: $(LD_FAULT_BENCH)
	@$(call ld_must_fail,ld-bist-escape,LD_BIST_BENCH=$(LD_FAULT_BENCH),^fail bits 500. 400 expected)
ld-fault-bist-escape-netlist: $(LD_FAULT_BENCH)
	@$(call ld_must_fail,ld-bist-escape-netlist,LD_BIST_BENCH=$(LD_FAULT_BENCH),^fail bits 500. 400 expected)

# the utp_rx_clav enable left out of the UTOPIA receive side's reset
ld-fault-fourstate: $(LD_SRC)/design.json
	@python3 scripts/long_delay_faults.py drop-line $(LD_CHECK_RTL) $(LD_FAULTS)/rtl ima_utopia_rx.sv "utp_rx_clav_oe <= 1'b0;"
	@$(call ld_must_fail,ld-fourstate,LD_CHECK_RTL=$(LD_FAULTS)/rtl,utp_rx_clav enable is x)
ld-fault-fourstate-final:
	$(call ld_need,$(LD_CHECK_NETLIST))
	@mkdir -p $(LD_FAULTS)/netlist
	@python3 scripts/long_delay_faults.py flop-reset $(LD_CHECK_NETLIST) $(LD_FAULTS)/netlist/no_reset.v 'u_core\.u_utopia_rx\.utp_rx_clav_oe'
	@$(call ld_must_fail,ld-fourstate-final,LD_CHECK_NETLIST=$(LD_FAULTS)/netlist/no_reset.v,utp_rx_clav enable is x)

# the derivative's BSDL file with the ports of its first two cells swapped
LD_FAULT_BSDL = $(LD_FAULTS)/bsdl/ima_chip_long_delay.bsdl
$(LD_FAULT_BSDL): doc/ima_chip_long_delay.bsdl
	@mkdir -p $(@D)
	@python3 scripts/long_delay_faults.py swap-cells $< $@ 0 1
ld-fault-bscan-random: $(LD_FAULT_BSDL)
	@$(call ld_must_fail,ld-bscan-random,LD_BSDL=$(abspath $(LD_FAULT_BSDL)) LD_BSCAN_SEEDS=1,CHECK FAILED round [0-9]+: cell [01] ,$(LD_FAULTS)/ld-bscan-random/bscan_random/rtl/seed_*.log)
ld-fault-bscan-random-final: $(LD_FAULT_BSDL)
	@$(call ld_must_fail,ld-bscan-random-final,LD_BSDL=$(abspath $(LD_FAULT_BSDL)) LD_BSCAN_SEEDS=4,CHECK FAILED round [0-9]+: cell [01] ,$(LD_FAULTS)/ld-bscan-random-final/bscan_random/netlist/seed_*.log)

# the finished layout with its antenna diodes taken out
ld-fault-antenna:
	@$(call ld_must_fail,ld-antenna,ANTENNA_FAULT=diodes,antenna check: [1-9][0-9]* net)

# one Metal2 fill piece 0.5 um wide
ld-fault-kit-fill-rules:
	@$(call ld_must_fail,ld-kit-fill-rules,KIT_FILL_FAULT=narrow,M2Fil.a1 [1-9])

# the receive latency against a budget one cycle below the measured one
ld-fault-latency: ld-latency
	@worst=$$(cat $(LD_CHECKS)/latency/alone.log $(LD_CHECKS)/latency/two_groups.log $(LD_CHECKS)/latency/eight_groups.log | \
	  sed -n 's/^maximum latency \([0-9]*\) cycles.*/\1/p' | sort -n | tail -1); \
	  [ -n "$$worst" ] || { echo "faults: no latency in the logs of $(LD_CHECKS)/latency"; exit 1; }; \
	  echo "faults: latency budget $$((worst - 1)) cycles against the measured $$worst"; \
	  $(call ld_must_fail,ld-latency,LD_LATENCY_LIMIT=$$((worst - 1)),above the limit)

# tck and tdo swapped with their bond pads
ld-fault-pin-list:
	$(call ld_need,$(LD_FINISH).def)
	@mkdir -p $(LD_FAULTS)/layout/pin_list/finish
	@python3 scripts/long_delay_faults.py swap-pads $(LD_FINISH).def $(LD_FAULTS)/layout/pin_list/finish/finish.def u_pad_tck u_pad_tdo
	@$(call ld_must_fail,ld-pin-list,LD_CHECK_DIR=$(LD_FAULTS)/layout/pin_list LD_FINISH=$(LD_FAULTS)/layout/pin_list/finish/finish,^pin order: position); rm -f $(LD_FAULTS)/layout/pin_list/finish/finish.def

# the constraints without the boundary-scan mode
ld-fault-views:
	$(call ld_need,$(LD_FINISH).odb $(LD_CHECK_DIR)/gds/ima_chip.gds)
	@rm -rf $(LD_FAULTS)/scripts/views $(LD_FAULTS)/layout/views; mkdir -p $(LD_FAULTS)/scripts $(LD_FAULTS)/layout/views/finish $(LD_FAULTS)/layout/views/gds
	@cp -r $(LD_CHECK_SCRIPTS) $(LD_FAULTS)/scripts/views
	@rm $(LD_FAULTS)/scripts/views/constraints/bscan.sdc
	@ln -s $(abspath $(LD_FINISH).odb) $(LD_FAULTS)/layout/views/finish/finish.odb
	@ln -s $(abspath $(LD_CHECK_DIR)/gds/ima_chip.gds) $(LD_FAULTS)/layout/views/gds/ima_chip.gds
	@echo "faults: constraints/bscan.sdc removed from a copy of the scripts"
	@$(call ld_must_fail,ld-views,LD_CHECK_SCRIPTS=$(LD_FAULTS)/scripts/views LD_CHECK_DIR=$(LD_FAULTS)/layout/views LD_FINISH=$(LD_FAULTS)/layout/views/finish/finish,was not written)

# four times the board load on every output
ld-fault-tristate-load:
	@rm -rf $(LD_FAULTS)/scripts/tristate_load; mkdir -p $(LD_FAULTS)/scripts
	@cp -r $(LD_CHECK_SCRIPTS) $(LD_FAULTS)/scripts/tristate_load
	@sed -i 's/^set_load 10 \[all_outputs\]$$/set_load 40 [all_outputs]/' $(LD_FAULTS)/scripts/tristate_load/constraints/common.sdc
	@grep -q "^set_load 40 " $(LD_FAULTS)/scripts/tristate_load/constraints/common.sdc || { echo "faults: no board load found"; exit 1; }
	@echo "faults: set_load 40 [all_outputs] in a copy of the constraints"
	@$(call ld_must_fail,ld-tristate-load,LD_CHECK_SCRIPTS=$(LD_FAULTS)/scripts/tristate_load,over the limit)

# the first VDD feed point moved 200 um east of its pad
ld-fault-check-feed:
	$(call ld_need,$(LD_CHECK_CONFIG))
	@mkdir -p $(LD_FAULTS)/config
	@python3 scripts/long_delay_faults.py move-source $(LD_CHECK_CONFIG) $(LD_FAULTS)/config/$(notdir $(LD_CHECK_CONFIG)) VDD 200
	@$(call ld_must_fail,ld-check-feed,LD_CHECK_CONFIG=$(LD_FAULTS)/config/$(notdir $(LD_CHECK_CONFIG)),lies on no VDD wire)

# a spare inverter moved by hand into a delay buffer's outline, where the macro's metal shuts its
# pins in. A spare under a via stack of the grid is no such input: the stack stands on the rail,
# and the trial route reaches the pins of a cell under it
LD_SPARE_MOVED ?= u_core.u_spare_cells.u_group\[0\].u_spare_group.u_inv_0
LD_SPARE_MOVED_TO ?= 800.16 1500.66
ld-fault-spare-access:
	$(call ld_need,$(LD_FINISH).odb)
	@mkdir -p $(LD_FAULTS)/layout/spare_access/finish
	@STAGE_IN=$(LD_FINISH).odb STAGE_OUT=$(LD_FAULTS)/layout/spare_access/finish/finish.odb FAULT_INSTANCE='$(LD_SPARE_MOVED)' \
	  FAULT_AT='$(LD_SPARE_MOVED_TO)' $(LAYOUT) scripts/spare_move.tcl > $(LD_FAULTS)/layout/spare_access/fault.log 2>&1 || \
	  { tail -5 $(LD_FAULTS)/layout/spare_access/fault.log; exit 1; }
	@grep -h "^faults:" $(LD_FAULTS)/layout/spare_access/fault.log
	@$(call ld_must_fail,ld-spare-access,LD_CHECK_DIR=$(LD_FAULTS)/layout/spare_access LD_FINISH=$(LD_FAULTS)/layout/spare_access/finish/finish,No access point for .*u_inv_0,$(LD_FAULTS)/ld-spare-access/spare_access/spare_access.log); \
	  rm -f $(LD_FAULTS)/layout/spare_access/finish/finish.odb

# the BSDL file with release 1.0's part number, against the derivative's RTL
ld-fault-bsdl: $(LD_SRC)/design.json
	@mkdir -p $(LD_FAULTS)/bsdl
	@python3 scripts/bsdl.py --entity ima_chip_long_delay --target bsdl-ld $(LD_FAULTS)/bsdl/release_part_number.bsdl
	@if python3 scripts/bsdl.py --check --entity ima_chip_long_delay --target bsdl-ld --rtl $(LD_SRC)/rtl \
	  $(LD_FAULTS)/bsdl/release_part_number.bsdl; then echo "ld-fault-bsdl: passed on its faulty input"; exit 1; fi; \
	  echo "ld-fault-bsdl: failed on its faulty input, as required"

# every faulty input, each to its end, with a status line each
ld-faults:
	@mkdir -p $(LD_FAULTS)
	@: > $(LD_FAULTS)/faults.status
	@status=0; for check in $(LD_FAULT_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -k $$check; code=$$?; \
	  echo "$$check exit $$code" >> $(LD_FAULTS)/faults.status; \
	  [ $$code -eq 0 ] || status=1; \
	done; cat $(LD_FAULTS)/faults.status; exit $$status

# the lods run's late start read against the specification's exact lag, 289 or 290 in every read of
# a link that lies 289 whole cells behind from the start; a listed miss, because such a link reads 288
# in part of the reads, so the target stays out of the own checks and fails while the miss stands
.PHONY: ld-late-start-exact
ld-late-start-exact: ld-bist-probes
	@$(LD)/bist_probes/obj/Vima_chip_tb +test=lods +exact_lag > $(LD)/bist_probes/exact_lag.log 2>&1; \
	  grep -h "late from the start\|CHECK FAILED" $(LD)/bist_probes/exact_lag.log; \
	  grep -q "^BENCH PASS" $(LD)/bist_probes/exact_lag.log && ! grep -q "BENCH FAIL" $(LD)/bist_probes/exact_lag.log
