# Metal-only ECO on the routed top from an edit list in eco/, into
# build/rssi_mapper_eco/EDIT/ (make eco-metal-top ECO=eco/inverter_pair.txt).
# The changed nets are routed in a scratch session in which every other net is
# special, so that no other wire moves, and spliced into the start DEF.

ECO ?= eco/inverter_pair.txt
ECO_NAME = $(basename $(notdir $(ECO)))
ECO_DIR = $(BUILD)/rssi_mapper_eco/$(ECO_NAME)
ECO_RESULTS = $(ECO_DIR)/results/ihp-sg13g2/rssi_mapper/base
ECO_START ?= $(TOP_BUILD)/6_final.def

# the edit's wires on Metal2 and Metal3, with Metal1 and Via1 to reach the
# pins; a changed net whose present wires reach higher fails the edit
ECO_BOTTOM_LAYER := Metal2
ECO_TOP_LAYER := Metal3

eco_env = ECO_LEFS="$(TOP_LEFS)" ECO_DIR=$(ECO_DIR) ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER)
eco_def = $(PYTHON) scripts/eco_def.py
eco_elapsed = echo "eco: $(1) done $$(( $$(date +%s) - $$(cat $(ECO_DIR)/started) )) s after the start" | tee -a $(ECO_DIR)/eco.log
eco_step = $(1) >> $(ECO_DIR)/eco.log 2>&1 || (tail -20 $(ECO_DIR)/eco.log; exit 1)

# the stock flow's GDS merge in the ECO's own folder, so that the KLayout
# technology file finds the LEFs relative to the ECO's DEF
eco_make = $(MAKE) -C $(ECO_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/rssi_mapper/config.mk PROJECT_DIR=$(PROJECT_DIR) \
	LEVEL_NETLIST=$(PROJECT_DIR)/$(BUILD)/synth/rssi_mapper/synth.v \
	LEVEL_FLOORPLAN=$(PROJECT_DIR)/$(TOP_BUILD)/floorplan.mk \
	LANE_VIEWS=$(PROJECT_DIR)/$(LANE_VIEWS) OPENROAD_EXE=$(PNR_EXE)

.PHONY: eco-metal-top eco-signoff-top

eco-metal-top:
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_RESULTS) $(ECO_DIR)/logs/ihp-sg13g2/rssi_mapper/base
	date +%s > $(ECO_DIR)/started
	$(call eco_step,$(eco_def) apply --def $(ECO_START) --edits $(ECO) --lef $(TOP_LEFS) --top-layer $(ECO_TOP_LAYER) \
	  --patched $(ECO_DIR)/patched.def --scratch $(ECO_DIR)/scratch.def --nets $(ECO_DIR)/nets.txt)
	@$(call eco_elapsed,edits)
	$(eco_env) ECO_SCRATCH_DEF=$(ECO_DIR)/scratch.def ECO_ROUTED_DEF=$(ECO_DIR)/routed.def \
	  $(call run_script,flow/rssi_mapper/eco_metal.tcl) > $(ECO_DIR)/route.log 2>&1 || (tail -20 $(ECO_DIR)/route.log; exit 1)
	grep "^eco:" $(ECO_DIR)/route.log >> $(ECO_DIR)/eco.log
	@$(call eco_elapsed,route)
	$(call eco_step,$(eco_def) splice --patched $(ECO_DIR)/patched.def --routed $(ECO_DIR)/routed.def \
	  --nets $(ECO_DIR)/nets.txt --lef $(TOP_LEFS) --top-layer $(ECO_TOP_LAYER) --out $(ECO_RESULTS)/6_final.def)
	$(eco_env) ECO_DEF=$(ECO_RESULTS)/6_final.def ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_NETLIST=$(ECO_RESULTS)/6_final.v \
	  $(call run_script,flow/rssi_mapper/eco_final.tcl) > $(ECO_DIR)/final.log 2>&1 || (tail -20 $(ECO_DIR)/final.log; exit 1)
	$(eco_make) do-gds > $(ECO_DIR)/gds.log 2>&1 || (tail -20 $(ECO_DIR)/gds.log; exit 1)
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_DIR)/
	$(call eco_step,$(PYTHON) flow/common/gds_vias.py --gds $(ECO_DIR)/6_final.gds --def $(ECO_DIR)/6_final.def)
	@$(call eco_elapsed,DEF and GDS)
	for corner in $(VIEW_CORNERS); do \
	  memories=$$(echo $$corner | sed 's/m40C/m55C/'); \
	  LEVEL_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$corner.lib $(foreach macro,$(rssi_mapper_MACROS),$(SRAM_DIR)/lib/$(macro)_$$memories.lib) $(LANE_VIEWS)/rssi_lane_$$corner.lib" \
	  STAGE_ODB=$(ECO_RESULTS)/6_final.odb LEVEL_SDC=$(PROJECT_DIR)/constraints/rssi_mapper.sdc CLOCK_TREE_BUILT=1 \
	  PARASITICS=extracted PARASITICS_DIR=$(ECO_DIR)/parasitics/final_$$corner REPORT_DIR=$(ECO_DIR)/reports/6_final_$$corner \
	  $(call run_script,flow/common/report_timing.tcl) > $(ECO_DIR)/timing_final_$$corner.log 2>&1 || exit 1; \
	  echo "eco: $$corner" >> $(ECO_DIR)/eco.log; grep "^worst slack\|^tns" $(ECO_DIR)/timing_final_$$corner.log >> $(ECO_DIR)/eco.log; \
	done
	@$(call eco_elapsed,parasitics and timing)
	$(call eco_step,$(eco_def) compare --before $(ECO_START) --after $(ECO_DIR)/6_final.def --nets $(ECO_DIR)/nets.txt \
	  --lef $(TOP_LEFS) --json $(ECO_DIR)/compare.json)
	@$(call eco_elapsed,comparison) > /dev/null
	grep -v "^compare: net " $(ECO_DIR)/eco.log

# the ECO's qualification: sign-off's layout, logic and timing checks on the
# ECO's DEF and GDS, with the release's routed DEF as the frozen start
ECO_SIGNOFF_CHECKS := routing,antenna,equiv,rtl,frozen,timing
eco-signoff-top:
	signoff run signoff/rssi_mapper_eco.toml -D edit=$(ECO_NAME) --only $(ECO_SIGNOFF_CHECKS) \
	  -j $(THREADS) --out $(ECO_DIR)/signoff
