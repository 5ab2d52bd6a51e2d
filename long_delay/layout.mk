# layout stages of the derivative, each on the database of the one before; every stage runs inside
# the copy of the scripts, so that the scripts it sources are the patched ones
LD_STAGES := floorplan pads macros scan_swap power_grid spare_cells global_place scan_stitch clock_trunk place \
  cts repair_cts global_route detail_route eco_setup eco_fast eco eco_hold finish
ld_floorplan_in := $(LD_NETLIST)
ld_pads_in := $(LD)/floorplan/floorplan.odb
ld_macros_in := $(LD)/pads/pads.odb
ld_scan_swap_in := $(LD)/macros/macros.odb
ld_power_grid_in := $(LD)/scan_swap/scan_swap.odb
ld_spare_cells_in := $(LD)/power_grid/power_grid.odb
ld_global_place_in := $(LD)/spare_cells/spare_cells.odb
ld_scan_stitch_in := $(LD)/global_place/global_place.odb
ld_clock_trunk_in := $(LD)/scan_stitch/scan_stitch.odb
ld_place_in := $(LD)/clock_trunk/clock_trunk.odb
ld_cts_in := $(LD)/place/place.odb
ld_repair_cts_in := $(LD)/cts/cts.odb
ld_global_route_in := $(LD)/repair_cts/repair_cts.odb
ld_detail_route_in := $(LD)/global_route/global_route.odb
ld_eco_setup_in := $(LD)/detail_route/detail_route.odb
ld_eco_fast_in := $(LD)/eco_setup/eco_setup.odb
ld_eco_in := $(LD)/eco_fast/eco_fast.odb
ld_eco_hold_in := $(LD)/eco/eco.odb
ld_finish_in := $(LD)/eco_hold/eco_hold.odb
ld_eco_fast_corner := fast
ld_eco_hold_corner := fast

# release 2.0's core and die, which the repaired RTL keeps
ld_floorplan_env := CORE_SIZE="2260.32 4520.88"

define ld_stage
$(eval $(call stamp,$(LD)/$(1)/inputs.sum,$(LD_SCRIPTS).sum $(ld_$(1)_in),$(ld_$(1)_env),$(ld_$(1)_in) $(LD_SCRIPTS)/flow/setup.tcl))
$(LD)/$(1)/$(1).odb: $(LD)/$(1)/inputs.sum
	@echo "long delay: $(1)"
	@cd $(LD_SCRIPTS) && $(ld_$(1)_env) NETLIST=$(abspath $(LD_NETLIST)) STAGE_IN=$(abspath $(ld_$(1)_in)) STAGE_OUT=$(abspath $$@) \
	  FLOW_CORNER=$(ld_$(1)_corner) $(LAYOUT) flow/$(1).tcl > $(abspath $(LD)/$(1)/$(1).log) 2>&1 || \
	  { tail -30 $(abspath $(LD)/$(1)/$(1).log); exit 1; }
.PHONY: ld-$(1)
ld-$(1): $(LD)/$(1)/$(1).odb
endef
$(foreach stage,$(LD_STAGES),$(eval $(call ld_stage,$(stage))))

# gds with the kit's cell, io and sram layouts, seal ring and fill
LD_GDS := $(LD)/gds/ima_chip.gds
$(eval $(call stamp,$(LD)/gds/inputs.sum,$(LD_SCRIPTS).sum $(LD)/finish/finish.def,,$(LD)/finish/finish.odb))
$(LD_GDS): $(LD)/gds/inputs.sum
	@echo "long delay: gds"
	@DEF=$(LD)/finish/finish.def GDS=$@ klayout -b -r $(LD_SCRIPTS)/flow/gds.py > $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }
	@GDS=$@ klayout -b -r $(LD_SCRIPTS)/flow/fill.py > $(@D)/fill.log 2>&1 || { tail -30 $(@D)/fill.log; rm -f $@; exit 1; }
	@grep -h "^fill:" $(@D)/fill.log
.PHONY: ld-gds
ld-gds: $(LD_GDS)

# worst setup slack at placement in func and bist, ideal clocks
$(eval $(call stamp,$(LD)/timing/inputs.sum,$(LD_SCRIPTS).sum $(LD)/place/place.odb,,$(LD)/place/place.odb))
$(LD)/timing/summary.txt: $(LD)/timing/inputs.sum
	@for mode in func bist; do \
	  (cd $(LD_SCRIPTS) && STAGE_IN=$(abspath $(LD)/place/place.odb) SDC_FILE=constraints/$$mode.sdc \
	    $(LAYOUT) flow/report_timing.tcl) > $(@D)/$$mode.log 2>&1 || { tail -20 $(@D)/$$mode.log; exit 1; }; \
	  echo "$$mode $$(grep '^worst slack' $(@D)/$$mode.log) $$(grep '^tns' $(@D)/$$mode.log)"; \
	done > $@
.PHONY: ld-timing ld-stage-timing ld-picture
ld-timing: $(LD)/timing/summary.txt
	@cat $<

# setup and hold of every mode at both corners after each stage from the tree on, one session a
# mode and corner
ld-stage-timing: $(LD)/finish/finish.odb
	@status=0; \
	$(foreach stage,$(PNR_STAGES), \
	  for corner in $(CORNERS); do \
	    for mode in $(MODES); do \
	      (cd $(LD_SCRIPTS) && STAGE_IN=$(abspath $(LD)/$(stage)/$(stage).odb) MODE=$$mode FLOW_CORNER=$$corner \
	        PARASITICS=$($(stage)_parasitics) FLOW_THREADS=2 $(LAYOUT) flow/report_modes.tcl) \
	        > $(LD)/$(stage)/timing_$${mode}_$$corner.log 2>&1 & \
	    done; wait; \
	  done; \
	  for corner in $(CORNERS); do \
	    for mode in $(MODES); do \
	      grep -h "^$(stage):" $(LD)/$(stage)/timing_$${mode}_$$corner.log || { echo "$(stage): $$mode $$corner not timed"; status=1; }; \
	    done; \
	  done;) \
	exit $$status

# picture of the derivative's finished layout
runs/ima_chip_long_delay_finished.png: $(LD)/finish/finish.odb $(LD_SCRIPTS).sum
	cd $(LD_SCRIPTS) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(LD)/finish/finish.def) \
	  PICTURE=$(abspath $@) PICTURE_LAYERS="Metal4 Metal5" openroad -exit flow/picture.tcl \
	  > $(abspath $(LD)/finish/picture.log) 2>&1 || { tail -20 $(abspath $(LD)/finish/picture.log); exit 1; }
	convert $@ -colors 64 PNG8:$@
ld-picture: runs/ima_chip_long_delay_finished.png
