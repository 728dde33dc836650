# Included after tests/scan/scan.mk, whose variables the scan check here uses.
# The project's own checks on the ECO engine: the base top and tiles, unchanged, with the ECO bank's netlist,
# parasitics and views. Flat timing and the interface table as for the base; scan on the ECO bank alone (eco-scan)
# and with the top's chains through it; the ECO bank's final targets; the levels' drops together from the ECO's
# sign-off runs (the tile's run is the base's, since the tile is the same layout).
ECO_CHECKS := $(ECO_DIR)/checks
ECO_ENGINE_VIEWS := $(ECO_DIR)/engine_views
ECO_FLAT_INPUTS := $(foreach level,tile top,$(FLOW_BUILD)/$(level)/final.v $(FLOW_BUILD)/$(level)/final.spef) \
  $(ECO_BANK)/final.v $(ECO_BANK)/final.spef

eco-flat-%: $(ECO_FLAT_INPUTS) flow/flat_timing.tcl flow/flat_load.tcl constraints/hadar_dce_func.sdc $(FLOW_LIBS)
	@mkdir -p $(ECO_CHECKS)/flat/$*
	FLAT_CORNER=$* FLAT_OUT=$(ECO_CHECKS)/flat/$* FLAT_BUILD=$(FLOW_BUILD) FLAT_BANK=$(ECO_BANK) \
	  FLAT_SDC=constraints/hadar_dce_func.sdc LIB_DIR=$(FLOW_LIB) sta -no_init -no_splash -exit \
	  -threads $(FLOW_THREADS) flow/flat_timing.tcl > $(ECO_CHECKS)/flat/$*/flat.log 2>&1; status=$$?; \
	  grep "^flat" $(ECO_CHECKS)/flat/$*/flat.log || tail -5 $(ECO_CHECKS)/flat/$*/flat.log; exit $$status

# the engine's view folder of the ECO revision: the tile's views and the ECO bank's
$(ECO_ENGINE_VIEWS)/dce_bank_fast.lib: $(FLOW_VIEWS)/dce_tile.lef $(ECO_VIEWS)/dce_bank.lef \
    $(foreach role,slow typical fast,$(FLOW_VIEWS)/dce_tile_$(role).lib $(ECO_VIEWS)/dce_bank_$(role).lib)
	@mkdir -p $(@D)
	ln -sf $(abspath $^) $(@D)/

eco-interface-%: $(ECO_FLAT_INPUTS) $(FLOW_BUILD)/top/final.odb $(ECO_ENGINE_VIEWS)/dce_bank_fast.lib \
    flow/interface_views.tcl flow/flat_timing.tcl flow/flat_load.tcl constraints/hadar_dce_func.sdc $(FLOW_LIBS)
	@mkdir -p $(ECO_CHECKS)/interface/$*
	$(call flow_env,top) VIEW_DIR=$(ECO_ENGINE_VIEWS) FLOW_SDC=constraints/hadar_dce_func.sdc INTERFACE_CORNER=$* \
	  INTERFACE_EDGE=150 INTERFACE_OUT=$(ECO_CHECKS)/interface/$*/views.txt $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(FLOW_THREADS) -log $(ECO_CHECKS)/interface/$*/views.log flow/interface_views.tcl > /dev/null
	-FLAT_CORNER=$* FLAT_OUT=$(ECO_CHECKS)/interface/$* FLAT_BUILD=$(FLOW_BUILD) FLAT_BANK=$(ECO_BANK) \
	  FLAT_SDC=constraints/hadar_dce_func.sdc FLAT_INTERFACE=$(ECO_CHECKS)/interface/$*/views.txt LIB_DIR=$(FLOW_LIB) \
	  sta -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/flat_timing.tcl \
	  > $(ECO_CHECKS)/interface/$*/flat.log 2>&1
	@grep "^flat $* interface" $(ECO_CHECKS)/interface/$*/flat.log || \
	  { tail -5 $(ECO_CHECKS)/interface/$*/flat.log; exit 1; }

eco-scan-top: $(call scan_netlists,$(top_SCAN_NETLIST) $(tile_SCAN_NETLIST)) $(ECO_BANK)/final.v $(SCAN_CELLS) \
    $(SCAN_SOURCES)
	$(SCAN_CHECK) top --netlist $(top_SCAN_NETLIST) --tile-netlist $(tile_SCAN_NETLIST) \
	  --bank-netlist $(ECO_BANK)/final.v --cells $(SCAN_CELLS) --out $(SCAN_BUILD)/eco_top

eco-final-check: $(ECO_BANK)/final.def flow/final_check.py
	python3 flow/final_check.py --def $< --level bank

eco-clock: $(ECO_BANK)/final.odb flow/clock_report.tcl $(FLOW_COMMON)
	$(eco_env) CLOCK_STAGE=final $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS) \
	  -log $(ECO_BANK)/clock_report.log flow/clock_report.tcl > /dev/null
	@grep "^clock" $(ECO_BANK)/clock_report.log

eco-four-state: eco-rtl
	FOUR_STATE_DESIGN=eco/hadar_dce.json tests/four_state/run.sh closed

eco-ir-share:
	python3 tests/ir/ir_share.py $(SIGNOFF_RESULTS) dce_tile dce_bank_eco hadar_dce_eco

.PHONY: eco-scan-top eco-final-check eco-clock eco-four-state eco-ir-share
