# Every stage runs at 8 threads: the placer and the router give the same result only at the same count, and the bank
# and the top of the second pass were built so.
FLOW_THREADS ?= 8
FLOW_BUILD ?= build
FLOW_LIB := $(FLOW_BUILD)/lib
FLOW_VIEWS := $(FLOW_BUILD)/views
FLOW_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
OPENROAD ?= openroad
YOSYS ?= yosys

# run-time copies of the cell libraries, unpacked for abc
FLOW_FLAVOURS := R L
FLOW_CORNERS := SS TT FF
FLOW_LIBS := $(foreach v,$(FLOW_FLAVOURS),$(foreach c,$(FLOW_CORNERS),\
  $(FLOW_LIB)/asap7sc7p5t_AO_$(v)VT_$(c)_nldm_211120.lib \
  $(FLOW_LIB)/asap7sc7p5t_OA_$(v)VT_$(c)_nldm_211120.lib \
  $(FLOW_LIB)/asap7sc7p5t_SIMPLE_$(v)VT_$(c)_nldm_211120.lib \
  $(FLOW_LIB)/asap7sc7p5t_INVBUF_$(v)VT_$(c)_nldm_220122.lib \
  $(FLOW_LIB)/asap7sc7p5t_SEQ_$(v)VT_$(c)_nldm_220123.lib))

$(FLOW_LIB)/%.lib: $(FLOW_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(FLOW_LIB)/%.lib: $(FLOW_NLDM)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# A stage runs again when the content of its inputs changes, not their dates: each stage's output depends on a
# signature of its inputs, which is rewritten only when their hashes change. The scratch file is the shell's own, as
# the own checks' lanes read the same signatures side by side.
FORCE:
%.sig: FORCE
	@mkdir -p $(@D); new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) /dev/null > $$new; \
	  cmp -s $$new $@ && rm $$new || mv $$new $@

.PHONY: FORCE

# levels
tile_DESIGN := dce_tile
bank_DESIGN := dce_bank
top_DESIGN := hadar_dce
RTL_COMMON := rtl/dce_pkg.sv rtl/dce_clock_gate.sv rtl/dce_sync2.sv
tile_RTL = $(RTL_COMMON) $(sort $(wildcard rtl/dce_tile*.sv)) rtl/dce_sram_256x64.sv rtl/dce_rf_128x64.sv
bank_RTL = $(RTL_COMMON) $(sort $(wildcard rtl/dce_bank*.sv)) rtl/dce_sram_256x128.sv
top_RTL = $(sort $(wildcard rtl/*.sv))
tile_BLACKBOX :=
bank_BLACKBOX :=
top_BLACKBOX := dce_tile dce_bank
FLOW_STAGES := floorplan pdn scan global_place stitch repair place
FLOW_COMMON := flow/setup.tcl flow/plan.tcl $(FLOW_LIBS)
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_CELL_LEFS := $(foreach v,$(FLOW_FLAVOURS),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef)
FLOW_MACRO_LEFS := $(foreach m,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(FLOW_PLATFORM)/lef/$(m).lef)
FLOW_CELL_GDS := $(foreach v,$(FLOW_FLAVOURS),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(v)_220121a.gds)
PYTHON_EXE ?= python3
tile_VIEW_LEFS :=
bank_VIEW_LEFS :=
top_VIEW_LEFS := $(FLOW_VIEWS)/dce_tile.lef $(FLOW_VIEWS)/dce_bank.lef
# scan_stitch.tcl sources the bank's spares and the top's placements at those levels only
tile_STITCH_NEEDS :=
bank_STITCH_NEEDS := flow/spares.tcl
top_STITCH_NEEDS := flow/top_places.tcl
tile_GDS_NEEDS :=
bank_GDS_NEEDS :=
top_GDS_NEEDS := $(FLOW_BUILD)/tile/final.gds $(FLOW_BUILD)/bank/final.gds
# The top's merge keeps one copy of each cell: def2stream.py would add each partition's copy of a cell to the
# platform's. The partitions keep def2stream.py, which gives them one copy already.
tile_GDS_SCRIPT := $(FLOW_HOME)/util/def2stream.py
bank_GDS_SCRIPT := $(FLOW_HOME)/util/def2stream.py
top_GDS_SCRIPT := flow/merge_gds.py
tile_GDS_CHECK :=
bank_GDS_CHECK :=
top_GDS_CHECK = $(PYTHON_EXE) flow/gds_cells.py $@ --library $(FLOW_CELL_GDS) || { rm -f $@; exit 1; }


# The top places the partitions from their views, and the bank's outline follows the tile's.
tile_NEEDS :=
bank_NEEDS := $(FLOW_BUILD)/tile/outline.tcl
top_NEEDS := $(FLOW_BUILD)/tile/outline.tcl $(FLOW_BUILD)/bank/outline.tcl \
  $(FLOW_VIEWS)/dce_tile.lef $(FLOW_VIEWS)/dce_bank.lef $(FLOW_VIEWS)/dce_tile_slow.lib $(FLOW_VIEWS)/dce_bank_slow.lib

flow_env = LEVEL=$(1) DESIGN=$($(1)_DESIGN) BUILD_DIR=$(FLOW_BUILD)/$(1) LIB_DIR=$(FLOW_LIB) VIEW_DIR=$(FLOW_VIEWS) \
  FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=constraints/$($(1)_DESIGN)_flow.sdc \
  TILE_OUTLINE=$(FLOW_BUILD)/tile/outline.tcl BANK_OUTLINE=$(FLOW_BUILD)/bank/outline.tcl
flow_run = $(call flow_env,$(1)) $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
  -log $(FLOW_BUILD)/$(1)/$(2).log flow/$(3).tcl

define flow_level
$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/1_synth.v.sig
	@mkdir -p $$(@D)
	DESIGN=$$($(1)_DESIGN) OUT=$$(@D) PERIOD_PS=1000 LIB_DIR=$(FLOW_LIB) BLACKBOX="$$($(1)_BLACKBOX)" \
	  RTL="$$($(1)_RTL)" $(YOSYS) -q -l $$(@D)/synth.log -c flow/synth.tcl
$(FLOW_BUILD)/$(1)/1_synth.v.sig: flow/synth.tcl $$($(1)_RTL) $(FLOW_LIBS)

$(FLOW_BUILD)/$(1)/2_floorplan.odb: $(FLOW_BUILD)/$(1)/2_floorplan.odb.sig
	$$(call flow_run,$(1),2_floorplan,floorplan)
$(FLOW_BUILD)/$(1)/2_floorplan.odb.sig: $(FLOW_BUILD)/$(1)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) \
    constraints/$$($(1)_DESIGN)_flow.sdc $$($(1)_NEEDS)

$(FLOW_BUILD)/$(1)/outline.tcl: $(FLOW_BUILD)/$(1)/2_floorplan.odb

$(FLOW_BUILD)/$(1)/3_pdn.odb: $(FLOW_BUILD)/$(1)/3_pdn.odb.sig
	$$(call flow_run,$(1),3_pdn,pdn)
$(FLOW_BUILD)/$(1)/3_pdn.odb.sig: $(FLOW_BUILD)/$(1)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)

$(FLOW_BUILD)/$(1)/4_scan.odb: $(FLOW_BUILD)/$(1)/4_scan.odb.sig
	$$(call flow_run,$(1),4_scan,scan_swap)
$(FLOW_BUILD)/$(1)/4_scan.odb.sig: $(FLOW_BUILD)/$(1)/3_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)

$(FLOW_BUILD)/$(1)/5_global_place.odb: $(FLOW_BUILD)/$(1)/5_global_place.odb.sig
	$$(call flow_run,$(1),5_global_place,global_place)
$(FLOW_BUILD)/$(1)/5_global_place.odb.sig: $(FLOW_BUILD)/$(1)/4_scan.odb flow/global_place.tcl $(FLOW_COMMON) \
    constraints/$$($(1)_DESIGN)_flow.sdc

$(FLOW_BUILD)/$(1)/6_stitch.odb: $(FLOW_BUILD)/$(1)/6_stitch.odb.sig
	$$(call flow_run,$(1),6_stitch,scan_stitch)
$(FLOW_BUILD)/$(1)/6_stitch.odb.sig: $(FLOW_BUILD)/$(1)/5_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON)

$(FLOW_BUILD)/$(1)/7_repair.odb: $(FLOW_BUILD)/$(1)/7_repair.odb.sig
	$$(call flow_run,$(1),7_repair,repair)
$(FLOW_BUILD)/$(1)/7_repair.odb.sig: $(FLOW_BUILD)/$(1)/6_stitch.odb flow/repair.tcl $(FLOW_COMMON) \
    constraints/$$($(1)_DESIGN)_flow.sdc

$(FLOW_BUILD)/$(1)/8_place.odb: $(FLOW_BUILD)/$(1)/8_place.odb.sig
	$$(call flow_run,$(1),8_place,detail_place)
$(FLOW_BUILD)/$(1)/8_place.odb.sig: $(FLOW_BUILD)/$(1)/7_repair.odb flow/detail_place.tcl $(FLOW_COMMON) \
    constraints/$$($(1)_DESIGN)_flow.sdc

$(FLOW_BUILD)/$(1)/6_stitch.odb.sig: $$($(1)_STITCH_NEEDS)

$(FLOW_BUILD)/$(1)/9_cts.odb: $(FLOW_BUILD)/$(1)/9_cts.odb.sig
	$$(call flow_run,$(1),9_cts,clock_tree)
$(FLOW_BUILD)/$(1)/9_cts.odb.sig: $(FLOW_BUILD)/$(1)/8_place.odb flow/clock_tree.tcl flow/top_clock.tcl flow/port_balance.tcl $(FLOW_COMMON) \
    constraints/$$($(1)_DESIGN)_flow.sdc

$(FLOW_BUILD)/$(1)/10_hold.odb: $(FLOW_BUILD)/$(1)/10_hold.odb.sig
	$$(call flow_run,$(1),10_hold,hold)
$(FLOW_BUILD)/$(1)/10_hold.odb.sig: $(FLOW_BUILD)/$(1)/9_cts.odb flow/hold.tcl $(FLOW_COMMON) \
    constraints/$$($(1)_DESIGN)_flow.sdc

$(FLOW_BUILD)/$(1)/11_grt.odb: $(FLOW_BUILD)/$(1)/11_grt.odb.sig
	$$(call flow_run,$(1),11_grt,global_route)
$(FLOW_BUILD)/$(1)/11_grt.odb.sig: $(FLOW_BUILD)/$(1)/10_hold.odb flow/global_route.tcl $(FLOW_COMMON) \
    constraints/$$($(1)_DESIGN)_flow.sdc

$(FLOW_BUILD)/$(1)/12_route.odb: $(FLOW_BUILD)/$(1)/12_route.odb.sig
	$$(call flow_run,$(1),12_route,detail_route)
$(FLOW_BUILD)/$(1)/12_route.odb.sig: $(FLOW_BUILD)/$(1)/11_grt.odb flow/detail_route.tcl $(FLOW_COMMON)

$(FLOW_BUILD)/$(1)/13_eco.odb: $(FLOW_BUILD)/$(1)/13_eco.odb.sig
	$$(call flow_run,$(1),13_eco,route_eco)
$(FLOW_BUILD)/$(1)/13_eco.odb.sig: $(FLOW_BUILD)/$(1)/12_route.odb flow/route_eco.tcl $(FLOW_COMMON) \
    constraints/$$($(1)_DESIGN)_flow.sdc

$(FLOW_BUILD)/$(1)/final.odb: $(FLOW_BUILD)/$(1)/final.odb.sig
	$$(call flow_run,$(1),final,final)
$(FLOW_BUILD)/$(1)/final.odb.sig: $(FLOW_BUILD)/$(1)/13_eco.odb flow/final.tcl $(FLOW_COMMON)

$(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.v $(FLOW_BUILD)/$(1)/final.spef: $(FLOW_BUILD)/$(1)/final.odb

# GDS: the DEF streamed by KLayout with the platform's layer map, the cells' layouts merged in. The technology file
# sits beside the DEF, since its LEF paths count from the DEF's folder. The fakeram and fakeregfile views have no
# layout, so their cells stay empty.
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.gds.sig
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/$(1)/klayout.lyt --reference-dir $(FLOW_BUILD)/$(1) \
	  --lef-files $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) $$($(1)_VIEW_LEFS) \
	  --map-files $(wildcard $(FLOW_PLATFORM)/*map)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$$($(1)_DESIGN) -rd in_def=$(FLOW_BUILD)/$(1)/final.def \
	  -rd in_files="$(FLOW_CELL_GDS) $$($(1)_GDS_NEEDS)" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=$(FLOW_BUILD)/$(1)/klayout.lyt -rd layer_map= \
	  -r $$($(1)_GDS_SCRIPT) > $(FLOW_BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/gds.log; exit 1; }
	@! grep -n "ERROR" $(FLOW_BUILD)/$(1)/gds.log
	$$($(1)_GDS_CHECK)
$(FLOW_BUILD)/$(1)/final.gds.sig: $(FLOW_BUILD)/$(1)/final.def $$($(1)_GDS_NEEDS)

$(1)-synth: $(FLOW_BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(FLOW_BUILD)/$(1)/2_floorplan.odb
$(1)-pdn: $(FLOW_BUILD)/$(1)/3_pdn.odb
$(1)-scan: $(FLOW_BUILD)/$(1)/4_scan.odb
$(1)-global_place: $(FLOW_BUILD)/$(1)/5_global_place.odb
$(1)-stitch: $(FLOW_BUILD)/$(1)/6_stitch.odb
$(1)-repair: $(FLOW_BUILD)/$(1)/7_repair.odb
$(1)-place: $(FLOW_BUILD)/$(1)/8_place.odb
$(1)-cts: $(FLOW_BUILD)/$(1)/9_cts.odb
$(1)-hold: $(FLOW_BUILD)/$(1)/10_hold.odb
$(1)-grt: $(FLOW_BUILD)/$(1)/11_grt.odb
$(1)-route: $(FLOW_BUILD)/$(1)/12_route.odb
$(1)-eco: $(FLOW_BUILD)/$(1)/13_eco.odb
$(1)-final: $(FLOW_BUILD)/$(1)/final.odb
$(1)-gds: $(FLOW_BUILD)/$(1)/final.gds

# placed timing with the functional constraints, congestion, and a picture
$(1)-report: $(FLOW_BUILD)/$(1)/8_place.odb flow/report.tcl flow/picture.tcl $(FLOW_COMMON) \
    constraints/$$($(1)_DESIGN)_func.sdc
	$$(call flow_env,$(1)) REPORT_STAGE=8_place $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/$(1)/report.log flow/report.tcl
	PICTURE_DB=$(FLOW_BUILD)/$(1)/8_place.odb PICTURE_PNG=$(FLOW_BUILD)/$(1)/reports/8_place.png \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

$(1)-check: $(FLOW_BUILD)/$(1)/8_place.odb flow/check_floorplan.tcl flow/plan.tcl
	$$(call flow_env,$(1)) $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/check_floorplan.tcl

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-global_place $(1)-stitch $(1)-repair $(1)-place $(1)-report \
  $(1)-check $(1)-cts $(1)-hold $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-gds
endef

$(foreach level,tile bank top,$(eval $(call flow_level,$(level))))
$(FLOW_BUILD)/top/final.gds.sig: $(top_GDS_SCRIPT)

# partition views for the top: an abstract and one Liberty model per corner, each corner in a session of its own
define flow_view_corner
$(FLOW_VIEWS)/$(1)_$(3).lib: $(FLOW_VIEWS)/$(1)_$(3).lib.sig
	@mkdir -p $$(@D)
	$$(call flow_env,$(2)) VIEW_CORNER=$(3) $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/$(2)/views_$(3).log flow/views.tcl
$(FLOW_VIEWS)/$(1)_$(3).lib.sig: $(FLOW_BUILD)/$(2)/final.odb $(FLOW_BUILD)/$(2)/final.spef flow/views.tcl $(FLOW_COMMON) \
    constraints/$(1)_flow.sdc
endef

define flow_views
$(FLOW_VIEWS)/$(1).lef: $(FLOW_VIEWS)/$(1).lef.sig
	@mkdir -p $$(@D)
	$$(call flow_env,$(2)) VIEW_CORNER=abstract $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/$(2)/views_abstract.log flow/views.tcl
$(FLOW_VIEWS)/$(1).lef.sig: $(FLOW_BUILD)/$(2)/final.odb flow/views.tcl $(FLOW_COMMON) constraints/$(1)_flow.sdc

$(foreach corner,slow typical fast,$$(eval $$(call flow_view_corner,$(1),$(2),$(corner))))

$(2)-views: $(FLOW_VIEWS)/$(1).lef $(FLOW_VIEWS)/$(1)_slow.lib $(FLOW_VIEWS)/$(1)_typical.lib $(FLOW_VIEWS)/$(1)_fast.lib
.PHONY: $(2)-views
endef

$(eval $(call flow_views,dce_tile,tile))
$(eval $(call flow_views,dce_bank,bank))

# the bank's arbitration loop and the flow's own checks
LOOP_STAGE ?= 8_place
bank-loop: $(FLOW_BUILD)/bank/$(LOOP_STAGE).odb flow/loop_report.tcl $(FLOW_COMMON)
	$(call flow_env,bank) LOOP_DB=$(FLOW_BUILD)/bank/$(LOOP_STAGE).odb $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(FLOW_THREADS) flow/loop_report.tcl

.PHONY: bank-loop

# The flow check runs on the bank once its chains are stitched, then on four planted faults, each of which it must
# fail with the expected line: an endpoint left unconstrained, a name that matches nothing, overlapping macros and a
# supply pin on no net.
FLOW_FAULTS := $(FLOW_BUILD)/bank/flow_check_faults
flow_check = $(call flow_env,bank) CHECK_DB=$(1) $(2) $(OPENROAD) -no_init -no_splash -exit flow/flow_check.tcl
flow_fails = $(call flow_check,$(1),$(2)) > $(FLOW_FAULTS)/$(3).log 2>&1; status=$$?; \
  grep -q "$(4)" $(FLOW_FAULTS)/$(3).log && test $$status -ne 0 && echo "flow check fails on $(3), as it must" || \
  { echo "flow check passed $(3)"; exit 1; }

bank-flowcheck: $(FLOW_BUILD)/bank/6_stitch.odb flow/flow_check.tcl flow/flow_check_faults.tcl $(FLOW_COMMON)
	$(call flow_check,$(FLOW_BUILD)/bank/6_stitch.odb) > $(FLOW_BUILD)/bank/flow_check.log 2>&1 || \
	  { grep "flow check" $(FLOW_BUILD)/bank/flow_check.log; exit 1; }
	grep "flow check" $(FLOW_BUILD)/bank/flow_check.log
	@mkdir -p $(FLOW_FAULTS)
	grep -v 'set_output_delay.*\$$step' constraints/dce_bank_flow.sdc > $(FLOW_FAULTS)/unconstrained.sdc
	{ cat constraints/dce_bank_flow.sdc; echo 'set_false_path -to [get_ports no_such_port]'; } > $(FLOW_FAULTS)/unmatched.sdc
	$(call flow_env,bank) CHECK_DB=$(FLOW_BUILD)/bank/6_stitch.odb FAULT_DIR=$(FLOW_FAULTS) $(OPENROAD) -no_init \
	  -no_splash -exit flow/flow_check_faults.tcl > $(FLOW_FAULTS)/make.log 2>&1
	@$(call flow_fails,$(FLOW_BUILD)/bank/6_stitch.odb,CHECK_SDC=$(FLOW_FAULTS)/unconstrained.sdc,unconstrained,unconstrained endpoints)
	@$(call flow_fails,$(FLOW_BUILD)/bank/6_stitch.odb,CHECK_SDC=$(FLOW_FAULTS)/unmatched.sdc,unmatched,not found)
	@$(call flow_fails,$(FLOW_FAULTS)/overlapping_macros.odb,,overlapping_macros,overlap)
	@$(call flow_fails,$(FLOW_FAULTS)/unconnected_supply.odb,,unconnected_supply,on no supply net)

.PHONY: bank-flowcheck

# The floorplan check on three bad inputs, each of which it must fail: a macro mirrored, a chain cut open and a
# database that is not there.
CHECK_FAULTS := $(FLOW_BUILD)/tile/check_faults
check_fails = $(call flow_env,tile) CHECK_DB=$(1) $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl \
  > $(CHECK_FAULTS)/$(2).log 2>&1; status=$$?; \
  grep -q "$(3)" $(CHECK_FAULTS)/$(2).log && test $$status -ne 0 && echo "floorplan check fails on $(2), as it must" || \
  { echo "floorplan check passed $(2)"; exit 1; }

tile-check-faults: $(FLOW_BUILD)/tile/8_place.odb flow/check_floorplan.tcl flow/check_floorplan_faults.tcl $(FLOW_COMMON)
	@mkdir -p $(CHECK_FAULTS)
	$(call flow_env,tile) CHECK_DB=$(FLOW_BUILD)/tile/8_place.odb FAULT_DIR=$(CHECK_FAULTS) $(OPENROAD) -no_init \
	  -no_splash -exit flow/check_floorplan_faults.tcl > $(CHECK_FAULTS)/make.log 2>&1
	@$(call check_fails,$(CHECK_FAULTS)/mirrored_macro.odb,mirrored_macro,its pins must face west)
	@$(call check_fails,$(CHECK_FAULTS)/cut_chain.odb,cut_chain,does not reach scan_out)
	@$(call check_fails,$(CHECK_FAULTS)/missing.odb,missing,missing input)

.PHONY: tile-check-faults

# flat timing across the hierarchy, one corner a session
FLAT_OUT := $(FLOW_BUILD)/flat
FLAT_INPUTS := $(foreach level,tile bank top,$(FLOW_BUILD)/$(level)/final.v $(FLOW_BUILD)/$(level)/final.spef)

flat-%: $(FLAT_INPUTS) flow/flat_timing.tcl flow/flat_load.tcl constraints/hadar_dce_func.sdc $(FLOW_LIBS)
	@mkdir -p $(FLAT_OUT)/$*
	FLAT_CORNER=$* FLAT_OUT=$(FLAT_OUT)/$* FLAT_BUILD=$(FLOW_BUILD) FLAT_SDC=constraints/hadar_dce_func.sdc \
	  LIB_DIR=$(FLOW_LIB) sta -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/flat_timing.tcl \
	  > $(FLAT_OUT)/$*/flat.log 2>&1; status=$$?; grep "^flat" $(FLAT_OUT)/$*/flat.log || tail -5 $(FLAT_OUT)/$*/flat.log; \
	  exit $$status

# interface paths read through the views, as the top's sign-off reads them, and flat: setup at SS, hold at FF
INTERFACE_OUT := $(FLOW_BUILD)/interface
interface-%: $(FLAT_INPUTS) $(FLOW_BUILD)/top/final.odb flow/interface_views.tcl flow/flat_timing.tcl flow/flat_load.tcl \
    constraints/hadar_dce_func.sdc $(FLOW_LIBS)
	@mkdir -p $(INTERFACE_OUT)/$*
	$(call flow_env,top) FLOW_SDC=constraints/hadar_dce_func.sdc INTERFACE_CORNER=$* INTERFACE_EDGE=150 \
	  INTERFACE_OUT=$(INTERFACE_OUT)/$*/views.txt $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	  -log $(INTERFACE_OUT)/$*/views.log flow/interface_views.tcl > /dev/null
	-FLAT_CORNER=$* FLAT_OUT=$(INTERFACE_OUT)/$* FLAT_BUILD=$(FLOW_BUILD) FLAT_SDC=constraints/hadar_dce_func.sdc \
	  FLAT_INTERFACE=$(INTERFACE_OUT)/$*/views.txt LIB_DIR=$(FLOW_LIB) sta -no_init -no_splash -exit \
	  -threads $(FLOW_THREADS) flow/flat_timing.tcl > $(INTERFACE_OUT)/$*/flat.log 2>&1
	@grep "^flat $* interface" $(INTERFACE_OUT)/$*/flat.log || { tail -5 $(INTERFACE_OUT)/$*/flat.log; exit 1; }

# the functional mode's false path from scan_in, on the routed netlists, and the check failing on a data pin moved
# onto a chain input and on a scan enable cut off
SCAN_PORTS_OUT := $(FLOW_BUILD)/scan_ports
SCAN_PORTS_INPUTS := $(foreach level,tile bank top,$(FLOW_BUILD)/$(level)/final.v) flow/scan_ports.tcl \
  flow/flat_load.tcl constraints/hadar_dce_flow.sdc $(FLOW_LIBS)
scan_ports_run = SCAN_PORTS_OUT=$(SCAN_PORTS_OUT)/$(1) SCAN_PORTS_FAULT=$(2) FLAT_BUILD=$(FLOW_BUILD) LIB_DIR=$(FLOW_LIB) \
  sta -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/scan_ports.tcl > $(SCAN_PORTS_OUT)/$(1).log 2>&1

scan-ports: $(SCAN_PORTS_INPUTS)
	@mkdir -p $(SCAN_PORTS_OUT)
	@$(call scan_ports_run,engine,); status=$$?; grep "^scan ports" $(SCAN_PORTS_OUT)/engine.log || \
	  tail -5 $(SCAN_PORTS_OUT)/engine.log; exit $$status

scan-ports-faults: $(SCAN_PORTS_INPUTS)
	@mkdir -p $(SCAN_PORTS_OUT)
	@for fault in d_pin se_pin; do \
	  $(call scan_ports_run,$$fault,$$fault); status=$$?; \
	  grep -q "scan ports: FAIL" $(SCAN_PORTS_OUT)/$$fault.log && test $$status -ne 0 && \
	    echo "scan ports check fails on $$fault, as it must" || { echo "scan ports check passed $$fault"; exit 1; }; \
	done

.PHONY: scan-ports scan-ports-faults

# insertion delay and spread at the registers and SRAMs of a routed level
clock-%: $(FLOW_BUILD)/%/final.odb flow/clock_report.tcl $(FLOW_COMMON)
	$(call flow_env,$*) CLOCK_STAGE=final $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/$*/clock_report.log flow/clock_report.tcl > /dev/null
	@grep "^clock" $(FLOW_BUILD)/$*/clock_report.log

# No .PHONY for these: make skips pattern rules for phony targets, and they then did nothing and passed.

# targets that sign-off does not measure, on each routed level, and two bad inputs that the check must fail
final-check-%: $(FLOW_BUILD)/%/final.def flow/final_check.py
	python3 flow/final_check.py --def $< --level $*

FINAL_FAULTS := $(FLOW_BUILD)/final_check_faults
final_fails = python3 flow/final_check.py --def $(FINAL_FAULTS)/$(1).def --level $(2) > $(FINAL_FAULTS)/$(1).log 2>&1; \
  status=$$?; grep -q "$(3)" $(FINAL_FAULTS)/$(1).log && test $$status -ne 0 && \
  echo "final check fails on $(1), as it must" || { echo "final check passed $(1)"; exit 1; }

# every other logic cell of the routed tile made SLVT, and a DEF that is not there
final-check-faults: $(FLOW_BUILD)/tile/final.def flow/final_check.py
	@mkdir -p $(FINAL_FAULTS)
	python3 -c "import re,sys; t=open(sys.argv[1]).read(); n=[0]; \
	  f=lambda m: (n.__setitem__(0,n[0]+1), m.group(1)+(m.group(2)[:-2]+'_SL' if n[0]%2 and m.group(2).endswith('_R') else m.group(2)))[1]; \
	  open(sys.argv[2],'w').write(re.sub(r'(\n\s*- \S+ )(\S+)', f, t))" $< $(FINAL_FAULTS)/slvt.def
	@$(call final_fails,slvt,tile,SLVT share)
	@$(call final_fails,missing,tile,cannot read)

# a signal wire drawn on M7 in a reserved stripe of the routed top
final-check-faults-top: $(FLOW_BUILD)/top/final.def flow/final_check.py
	@mkdir -p $(FINAL_FAULTS)
	python3 -c "import re,sys; t=open(sys.argv[1]).read(); b=re.search(r'- LAYER M7\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', t); \
	  x=(int(b.group(1))+int(b.group(3)))//2; y=int(b.group(2)); \
	  t=t.replace(' + ROUTED ', ' + ROUTED M7 ( %d %d ) ( * %d )\n    NEW ' % (x, y+2000, y+8000), 1); open(sys.argv[2],'w').write(t)" \
	  $< $(FINAL_FAULTS)/m7.def
	@$(call final_fails,m7,top,in the reserved tracks)

.PHONY: final-check-faults final-check-faults-top
$(FLOW_BUILD)/top/10_hold.odb.sig: $(FLOW_VIEWS)/dce_tile_fast.lib $(FLOW_VIEWS)/dce_bank_fast.lib flow/hold_patch.tcl
$(FLOW_BUILD)/top/13_eco.odb.sig: $(FLOW_VIEWS)/dce_tile_fast.lib $(FLOW_VIEWS)/dce_bank_fast.lib flow/hold_patch.tcl

# the top's ECO on its routed block, which routes only the nets that it changes
# The top's stages read the partitions' timing views, which the floorplan's database does not record, so each stage
# runs again when a view's content changes.
TOP_VIEW_LIBS := $(foreach p,dce_tile dce_bank,$(foreach c,slow typical fast,$(FLOW_VIEWS)/$(p)_$(c).lib))
$(foreach stage,5_global_place 6_stitch 7_repair 8_place 9_cts 10_hold 11_grt 12_route 13_eco 14_fix_second 14_fix final,\
  $(eval $(FLOW_BUILD)/top/$(stage).odb.sig: $(TOP_VIEW_LIBS)))

# Two rounds: in the fourth pass the first round's own reroute left one net of the result unit's reset 1,721 ps slow
# at SS (a detour of 88 fF), which only a second round's repair sees.
$(FLOW_BUILD)/top/14_fix_second.odb: $(FLOW_BUILD)/top/14_fix_second.odb.sig
	FIX_FROM=13_eco FIX_TO=14_fix_first $(call flow_run,top,14_fix_first,route_fix)
	FIX_FROM=14_fix_first FIX_TO=14_fix_second $(call flow_run,top,14_fix_second,route_fix)
$(FLOW_BUILD)/top/14_fix_second.odb.sig: $(FLOW_BUILD)/top/13_eco.odb flow/route_fix.tcl flow/hold_patch.tcl \
    flow/route_violations.tcl eco/cut_ends.py $(FLOW_COMMON) \
    constraints/hadar_dce_flow.sdc $(FLOW_VIEWS)/dce_tile_fast.lib $(FLOW_VIEWS)/dce_bank_fast.lib

# Then setup by threshold voltage alone on the routed result, which moves no cell and changes no wire: the second
# round of run 16 ended at -2.2 ps at SS on the descriptor gates' enables, which its own reroute had moved. The swaps
# aim 30 ps past zero: aiming at 10 ps, release 1.0's three swaps took -2.2 ps to +12.2 ps at sign-off, past the
# margin by chance, and a top built at commit 106ba4a, aiming at 20 ps, read +21.1 ps at sign-off in the shift mode
# on the register port's shadow registers into command_voxels (a bounded crossing that the swaps had left at +22.4).
$(FLOW_BUILD)/top/14_fix.odb: $(FLOW_BUILD)/top/14_fix.odb.sig
	ECO_ROUTED=$(FLOW_BUILD)/top/14_fix_second.odb ECO_OUT=$(FLOW_BUILD)/top/14_fix.odb ECO_MARGIN=30 \
	  $(call flow_env,top) $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/top/14_fix_vt.log flow/eco_timing.tcl > /dev/null || { tail -3 $(FLOW_BUILD)/top/14_fix_vt.log; exit 1; }
	@grep "^eco timing: .* cells swapped" $(FLOW_BUILD)/top/14_fix_vt.log
$(FLOW_BUILD)/top/14_fix.odb.sig: $(FLOW_BUILD)/top/14_fix_second.odb flow/eco_timing.tcl $(FLOW_COMMON) \
    constraints/hadar_dce_func.sdc
$(FLOW_BUILD)/top/final.odb.sig: $(FLOW_BUILD)/top/14_fix.odb
top-fix: $(FLOW_BUILD)/top/14_fix.odb
.PHONY: top-fix

# the SRAM read and write stages of a routed partition at SS
memory-%: $(FLOW_BUILD)/%/final.odb flow/memory_report.tcl $(FLOW_COMMON)
	$(call flow_env,$*) $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/$*/memory_report.log flow/memory_report.tcl > /dev/null
	@grep "^memory" $(FLOW_BUILD)/$*/memory_report.log

# memory-tile and memory-bank are not .PHONY, for the pattern rule to apply.

# The routed engine drawn by flow/picture_engine.py from the top's GDS, each partition's own GDS in its place, the
# macros from their LEF outlines. It draws the layouts as they stand and builds none of them; runs/hadar_dce_engine.png
# is a copy of its picture.
PICTURE_TOP_GDS ?= $(FLOW_BUILD)/top/final.gds
PICTURE_TILE_GDS ?= $(FLOW_BUILD)/tile/final.gds
PICTURE_BANK_GDS ?= $(FLOW_BUILD)/bank/final.gds
PICTURE_ENGINE_PNG ?= $(FLOW_BUILD)/picture/hadar_dce_engine.png
picture-engine: flow/picture_engine.py
	$(PYTHON_EXE) flow/picture_engine.py --top $(PICTURE_TOP_GDS) --partition $(tile_DESIGN)=$(PICTURE_TILE_GDS) \
	  --partition $(bank_DESIGN)=$(PICTURE_BANK_GDS) $(addprefix --macro-lef ,$(FLOW_MACRO_LEFS)) \
	  --png $(PICTURE_ENGINE_PNG)
.PHONY: picture-engine

# Placed instances of a routed level by kind, against its synthesized netlist. CELLS_BUILD names the build folder
# that holds the level, so that a finished build elsewhere can be read as it stands.
CELLS_BUILD ?= $(FLOW_BUILD)
cells-%: $(CELLS_BUILD)/%/final.odb $(CELLS_BUILD)/%/1_synth.v flow/cell_breakdown.tcl
	@mkdir -p $(FLOW_BUILD)/cells
	CELLS_DB=$(CELLS_BUILD)/$*/final.odb CELLS_SYNTH=$(CELLS_BUILD)/$*/1_synth.v $(OPENROAD) -no_init -no_splash -exit \
	  flow/cell_breakdown.tcl > $(FLOW_BUILD)/cells/$*.log 2>&1 || { tail -5 $(FLOW_BUILD)/cells/$*.log; exit 1; }
	@grep "^cells" $(FLOW_BUILD)/cells/$*.log

# Functional ECO of the bank on its routed database (13_eco): the patched RTL is synthesized with the arbiter's
# outputs kept as nets, flow/eco_bank.tcl copies the changed cones in and routes what changes, and flow/final.tcl
# fills and extracts it as for any partition. Every OpenROAD run of the ECO takes 4 threads.
ECO_DIR := $(FLOW_BUILD)/eco
ECO_BANK := $(ECO_DIR)/bank
ECO_ROUTE := $(ECO_DIR)/route
ECO_VIEWS := $(ECO_DIR)/views
ECO_THREADS := 4
ECO_SYNTH_RTL := $(ECO_DIR)/synth_rtl
eco_env = $(call flow_env,bank) BUILD_DIR=$(ECO_BANK) VIEW_DIR=$(ECO_VIEWS) FLOW_THREADS=$(ECO_THREADS)
eco_run = $(eco_env) nice -n 19 $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS) -log $(ECO_BANK)/$(1).log \
  flow/$(2).tcl

# The arbiter's outputs are kept so that the patch can meet the base netlist at the arbiter's edge, where the base
# computes their old functions.
$(ECO_DIR)/synth/1_synth.v: $(ECO_DIR)/synth/1_synth.v.sig
	rm -rf $(ECO_SYNTH_RTL) && mkdir -p $(ECO_SYNTH_RTL) $(@D) && cp rtl/*.sv $(ECO_SYNTH_RTL)/
	patch -d $(ECO_SYNTH_RTL) -p2 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- < eco/rtl.patch
	sed -i -E 's/^  logic(.*\b(grant|write_grant|bank_read|bank_write);)/  (* keep *) logic\1/' $(ECO_SYNTH_RTL)/dce_bank.sv
	test $$(grep -c '(\* keep \*)' $(ECO_SYNTH_RTL)/dce_bank.sv) -eq 4
	DESIGN=dce_bank OUT=$(@D) PERIOD_PS=1000 LIB_DIR=$(FLOW_LIB) BLACKBOX="" \
	  RTL="$(patsubst rtl/%,$(ECO_SYNTH_RTL)/%,$(bank_RTL))" nice -n 19 $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl
$(ECO_DIR)/synth/1_synth.v.sig: eco/rtl.patch flow/synth.tcl $(bank_RTL) $(FLOW_LIBS)

# The ECO is made on one routed base, whose hash eco/base.sha256 holds. The base is built first where it is missing,
# its date does not count, and a base that differs stops the stage.
ECO_BASE := $(FLOW_BUILD)/bank/13_eco.odb
$(ECO_ROUTE)/13_eco.odb: $(ECO_ROUTE)/13_eco.odb.sig | $(ECO_BASE)
	@mkdir -p $(@D)
	echo "$$(cat eco/base.sha256)  $(ECO_BASE)" | sha256sum -c --quiet
	$(eco_env) BUILD_DIR=$(ECO_ROUTE) ECO_BASE=$(ECO_BASE) ECO_SYNTH=$(ECO_DIR)/synth/1_synth.v nice -n 19 \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS) -log $(ECO_ROUTE)/13_eco.log flow/eco_bank.tcl
$(ECO_ROUTE)/13_eco.odb.sig: eco/base.sha256 $(ECO_DIR)/synth/1_synth.v flow/eco_bank.tcl eco/cone_patch.py \
    eco/cut_ends.py $(FLOW_COMMON)

# setup on the routed patch, by threshold voltage alone
$(ECO_BANK)/13_eco.odb: $(ECO_BANK)/13_eco.odb.sig
	@mkdir -p $(@D)
	$(eco_env) ECO_ROUTED=$(ECO_ROUTE)/13_eco.odb nice -n 19 \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS) -log $(ECO_BANK)/13_eco.log flow/eco_timing.tcl
$(ECO_BANK)/13_eco.odb.sig: $(ECO_ROUTE)/13_eco.odb flow/eco_timing.tcl $(FLOW_COMMON) constraints/dce_bank_func.sdc

$(ECO_BANK)/final.odb: $(ECO_BANK)/final.odb.sig
	$(call eco_run,final,final)
$(ECO_BANK)/final.odb.sig: $(ECO_BANK)/13_eco.odb flow/final.tcl $(FLOW_COMMON)

$(ECO_BANK)/final.def $(ECO_BANK)/final.v $(ECO_BANK)/final.spef: $(ECO_BANK)/final.odb

$(ECO_BANK)/final.gds: $(ECO_BANK)/final.gds.sig
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_BANK)/klayout.lyt --reference-dir $(ECO_BANK) \
	  --lef-files $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) \
	  --map-files $(wildcard $(FLOW_PLATFORM)/*map)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dce_bank -rd in_def=$(ECO_BANK)/final.def \
	  -rd in_files="$(FLOW_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_BANK)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BANK)/gds.log 2>&1 || { tail -20 $(ECO_BANK)/gds.log; exit 1; }
	@! grep -n "ERROR" $(ECO_BANK)/gds.log
$(ECO_BANK)/final.gds.sig: $(ECO_BANK)/final.def

# the ECO bank's views, one corner a session, apart from the base's
$(ECO_VIEWS)/dce_bank.lef: $(ECO_BANK)/final.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	$(eco_env) VIEW_CORNER=abstract nice -n 19 $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS) \
	  -log $(ECO_BANK)/views_abstract.log flow/views.tcl
$(ECO_VIEWS)/dce_bank_%.lib: $(ECO_BANK)/final.odb $(ECO_BANK)/final.spef flow/views.tcl $(FLOW_COMMON) \
    constraints/dce_bank_flow.sdc
	@mkdir -p $(@D)
	$(eco_env) VIEW_CORNER=$* nice -n 19 $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS) \
	  -log $(ECO_BANK)/views_$*.log flow/views.tcl

eco-bank: $(ECO_BANK)/final.gds
eco-views: $(ECO_VIEWS)/dce_bank.lef $(ECO_VIEWS)/dce_bank_slow.lib $(ECO_VIEWS)/dce_bank_typical.lib \
  $(ECO_VIEWS)/dce_bank_fast.lib

# the arbitration loop and the scan shift on the ECO bank
eco-loop: $(ECO_BANK)/final.odb flow/loop_report.tcl $(FLOW_COMMON)
	$(eco_env) LOOP_DB=$(ECO_BANK)/final.odb nice -n 19 $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS) \
	  flow/loop_report.tcl

eco-scan: $(ECO_BANK)/final.v $(FLOW_BUILD)/scan_sim/asap7_cells.v tests/scan/scan_check.py tests/scan/netlist.py \
    tests/scan/scan_tb.sv
	python3 tests/scan/scan_check.py bank --netlist $(ECO_BANK)/final.v --cells $(FLOW_BUILD)/scan_sim/asap7_cells.v \
	  --out $(FLOW_BUILD)/scan_sim/eco_bank

eco-signoff: $(ECO_BANK)/final.gds
	nice -n 19 signoff run signoff/dce_bank_eco.toml -j 4

.PHONY: eco-bank eco-views eco-loop eco-scan eco-signoff

# The top's hold buffers by the path that each fixes, on the routed top, and the hold endpoints that the hold stage
# faced, on the tree's database, with a few of each kind's worst paths. HOLD_BUILD names the top's folder, which is
# read as it stands: the databases are not prerequisites, so that make never runs a flow stage for the report.
HOLD_BUILD ?= $(FLOW_BUILD)/top
HOLD_CLASSES := $(FLOW_BUILD)/hold_classes
hold-classes-top: flow/hold_classes.tcl $(FLOW_COMMON)
	@mkdir -p $(HOLD_CLASSES)
	$(call flow_env,top) BUILD_DIR=$(HOLD_BUILD) HOLD_STAGE=final HOLD_BUFFERS=1 HOLD_OUT=$(HOLD_CLASSES)/buffers.tsv \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(HOLD_CLASSES)/buffers.log \
	  flow/hold_classes.tcl > /dev/null
	$(call flow_env,top) BUILD_DIR=$(HOLD_BUILD) HOLD_STAGE=9_cts HOLD_MARGIN=10 HOLD_OUT=$(HOLD_CLASSES)/endpoints.tsv \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(HOLD_CLASSES)/endpoints.log \
	  flow/hold_classes.tcl > /dev/null
	@grep "^hold classes" $(HOLD_CLASSES)/buffers.log $(HOLD_CLASSES)/endpoints.log

.PHONY: hold-classes-top
