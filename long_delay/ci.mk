# ci of the derivative: synthesis through the stitched global placement, the same checks on it as
# for release 1.0, the early sign-off and equivalence with the RTL
LD_CI_DB := $(LD)/scan_stitch/scan_stitch.odb
LD_MACROS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist
.PHONY: ld-ci ld-ci-checks ld-equivalence ld-early ld-check-floorplan
ld-ci-checks: $(LD_CI_DB)
	@mkdir -p $(LD)/ci
	@for mode in $(MODES); do \
	  (cd $(LD_SCRIPTS) && STAGE_IN=$(abspath $(LD_CI_DB)) SDC_FILE=constraints/$$mode.sdc \
	    $(LAYOUT) flow/ci_checks.tcl) > $(LD)/ci/$$mode.log 2>&1; status=$$?; \
	  grep -h "^ci check" $(LD)/ci/$$mode.log; \
	  if grep -E '$(UNMATCHED)' $(LD)/ci/$$mode.log; then echo "ci checks: a constraint of $$mode matches nothing"; exit 1; fi; \
	  [ $$status -eq 0 ] || exit 1; \
	done

ld-equivalence: $(LD_CI_DB)
	EQUIVALENCE_MACROS="$(LD_MACROS)" $(EQUIVALENCE) $(LD)/equivalence $(LD)/scan_stitch/scan_stitch.v $(LD)/synth/stages $(NUM_GROUPS) \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(LD_SRC)/design.json"))["files"]))')

ld-early: $(LD_CI_DB)
	signoff run signoff/ima_chip_long_delay.toml --early $(LD)/scan_stitch/scan_stitch.def

ld-check-floorplan: $(LD_CI_DB)
	python3 scripts/check_floorplan.py $(LD)/scan_stitch/scan_stitch.def $(LD_SCRIPTS)/flow

ld-ci: ld-ci-checks ld-check-floorplan ld-equivalence ld-early

# the derivative's whole sign-off and its own checks, the third part of make signoff; its own flags,
# so that a run of all three levels side by side can record the derivative alone
LD_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
signoff-long-delay: $(LD_GDS)
	python3 scripts/check_feed.py $(LD)/finish/finish.def signoff/ima_chip_long_delay.toml
	-signoff run signoff/ima_chip_long_delay.toml -j $(SIGNOFF_THREADS) $(LD_SIGNOFF_FLAGS); \
	  echo "ima_chip_long_delay: signoff exit $$?" > $(LD)/signoff.status
	-$(MAKE) --no-print-directory -k ld-own-checks; echo "ima_chip_long_delay: own checks exit $$?" >> $(LD)/signoff.status
	-python3 scripts/check_floorplan.py --finished $(LD)/finish/finish.def $(LD_SCRIPTS)/flow; \
	  echo "ima_chip_long_delay: floorplan check exit $$?" >> $(LD)/signoff.status
	@cat $(LD)/signoff.status
	@grep -q "signoff exit 0" $(LD)/signoff.status && grep -q "own checks exit 0" $(LD)/signoff.status && \
	  grep -q "floorplan check exit 0" $(LD)/signoff.status

# the bench's probe build on the derivative's RTL: every address of every macro under BIST, the
# printed power-virus window against the macros' own accesses, and a stuck bit above address 1,023
.PHONY: ld-bist-probes
ld-bist-probes: $(LD_SRC)/design.json
	BIST_PROBES_SOURCES=$(LD_SRC) BIST_PROBES_BUILD=$(LD)/bist_probes tests/bist_probes/run.sh

# map of the spare groups on the finished layout, with the area within 300 um of a group
.PHONY: ld-spare-map
ld-spare-map: $(LD)/finish/finish.odb
	python3 scripts/spare_map.py $(LD)/finish/finish.def $(LD)/spare_cells/spare_cells_groups.csv runs/ima_chip_long_delay_spares.png
	convert runs/ima_chip_long_delay_spares.png -colors 16 PNG8:runs/ima_chip_long_delay_spares.png
