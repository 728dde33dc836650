FLOW_THREADS ?= 4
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
$(FLOW_BUILD)/$(1)/1_synth.v: flow/synth.tcl $$($(1)_RTL) $(FLOW_LIBS)
	@mkdir -p $$(@D)
	DESIGN=$$($(1)_DESIGN) OUT=$$(@D) PERIOD_PS=1000 LIB_DIR=$(FLOW_LIB) BLACKBOX="$$($(1)_BLACKBOX)" \
	  RTL="$$($(1)_RTL)" $(YOSYS) -q -l $$(@D)/synth.log -c flow/synth.tcl

$(FLOW_BUILD)/$(1)/2_floorplan.odb: $(FLOW_BUILD)/$(1)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) \
    constraints/$$($(1)_DESIGN)_flow.sdc $$($(1)_NEEDS)
	$$(call flow_run,$(1),2_floorplan,floorplan)

$(FLOW_BUILD)/$(1)/outline.tcl: $(FLOW_BUILD)/$(1)/2_floorplan.odb

$(FLOW_BUILD)/$(1)/3_pdn.odb: $(FLOW_BUILD)/$(1)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$$(call flow_run,$(1),3_pdn,pdn)

$(FLOW_BUILD)/$(1)/4_scan.odb: $(FLOW_BUILD)/$(1)/3_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$$(call flow_run,$(1),4_scan,scan_swap)

$(FLOW_BUILD)/$(1)/5_global_place.odb: $(FLOW_BUILD)/$(1)/4_scan.odb flow/global_place.tcl $(FLOW_COMMON) \
    constraints/$$($(1)_DESIGN)_flow.sdc
	$$(call flow_run,$(1),5_global_place,global_place)

$(FLOW_BUILD)/$(1)/6_stitch.odb: $(FLOW_BUILD)/$(1)/5_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$$(call flow_run,$(1),6_stitch,scan_stitch)

$(FLOW_BUILD)/$(1)/7_repair.odb: $(FLOW_BUILD)/$(1)/6_stitch.odb flow/repair.tcl $(FLOW_COMMON) \
    constraints/$$($(1)_DESIGN)_flow.sdc
	$$(call flow_run,$(1),7_repair,repair)

$(FLOW_BUILD)/$(1)/8_place.odb: $(FLOW_BUILD)/$(1)/7_repair.odb flow/detail_place.tcl $(FLOW_COMMON) \
    constraints/$$($(1)_DESIGN)_flow.sdc
	$$(call flow_run,$(1),8_place,detail_place)

$(1)-synth: $(FLOW_BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(FLOW_BUILD)/$(1)/2_floorplan.odb
$(1)-pdn: $(FLOW_BUILD)/$(1)/3_pdn.odb
$(1)-scan: $(FLOW_BUILD)/$(1)/4_scan.odb
$(1)-global_place: $(FLOW_BUILD)/$(1)/5_global_place.odb
$(1)-stitch: $(FLOW_BUILD)/$(1)/6_stitch.odb
$(1)-repair: $(FLOW_BUILD)/$(1)/7_repair.odb
$(1)-place: $(FLOW_BUILD)/$(1)/8_place.odb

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
  $(1)-check
endef

$(foreach level,tile bank top,$(eval $(call flow_level,$(level))))

# partition views for the top: an abstract and one Liberty model per corner, each corner in a session of its own
define flow_views
$(FLOW_VIEWS)/$(1).lef: $(FLOW_BUILD)/$(2)/8_place.odb flow/views.tcl $(FLOW_COMMON) constraints/$(1)_flow.sdc
	@mkdir -p $$(@D)
	$$(call flow_env,$(2)) VIEW_CORNER=abstract $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/$(2)/views_abstract.log flow/views.tcl

$(FLOW_VIEWS)/$(1)_%.lib: $(FLOW_BUILD)/$(2)/8_place.odb flow/views.tcl $(FLOW_COMMON) constraints/$(1)_flow.sdc
	@mkdir -p $$(@D)
	$$(call flow_env,$(2)) VIEW_CORNER=$$* $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/$(2)/views_$$*.log flow/views.tcl

$(2)-views: $(FLOW_VIEWS)/$(1).lef $(FLOW_VIEWS)/$(1)_slow.lib $(FLOW_VIEWS)/$(1)_typical.lib $(FLOW_VIEWS)/$(1)_fast.lib
.PHONY: $(2)-views
endef

$(eval $(call flow_views,dce_tile,tile))
$(eval $(call flow_views,dce_bank,bank))

# the bank's arbitration loop and the flow's own checks
bank-loop: $(FLOW_BUILD)/bank/8_place.odb flow/loop_report.tcl $(FLOW_COMMON)
	$(call flow_env,bank) LOOP_DB=$(FLOW_BUILD)/bank/8_place.odb $(OPENROAD) -no_init -no_splash -exit \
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
