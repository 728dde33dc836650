# hand-off to chip integration
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_TOP := $(FLOW_BUILD)/top
HANDOFF_THREADS := 4
HANDOFF_ROLES := slow typical fast
HANDOFF_MODES := func shift
handoff_run = $(call flow_env,top) FLOW_THREADS=$(HANDOFF_THREADS) $(1) $(OPENROAD) -no_init -no_splash -exit \
  -threads $(HANDOFF_THREADS) -log $(2) flow/$(3).tcl > /dev/null || { tail -3 $(2); exit 1; }

.PHONY: handoff handoff-base handoff-eco

handoff: handoff-base handoff-eco
handoff-base: $(HANDOFF)/base/MANIFEST.md
handoff-eco: $(HANDOFF)/eco/MANIFEST.md

# The engine's views are written from the flow's SDC without its driving cells, which write_timing_model would count
# into every arc.
HANDOFF_VIEWS_SDC := $(HANDOFF_WORK)/hadar_dce_views.sdc
$(HANDOFF_VIEWS_SDC): constraints/hadar_dce_flow.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	test $$(grep -c '^set_driving_cell' $<) -eq 2 && ! grep -q 'set_driving_cell' $@

# engine abstract
$(HANDOFF_WORK)/hadar_dce.lef: $(HANDOFF_WORK)/hadar_dce.lef.sig
	$(call handoff_run,VIEW_CORNER=abstract HANDOFF_OUT=$@,$(HANDOFF_WORK)/abstract.log,handoff_views)
	@grep "^handoff" $(HANDOFF_WORK)/abstract.log
$(HANDOFF_WORK)/hadar_dce.lef.sig: $(HANDOFF_TOP)/final.odb flow/handoff_views.tcl $(FLOW_COMMON)

# The mode's SDC written with its values resolved, then read again in a session of its own, which must time the top
# as the committed SDC does.
define handoff_mode
$(HANDOFF_WORK)/hadar_dce_$(1).sdc: $(HANDOFF_WORK)/hadar_dce_$(1).sdc.sig
	$$(call handoff_run,FLOW_SDC=constraints/hadar_dce_$(1).sdc HANDOFF_OUT=$$@,$(HANDOFF_WORK)/sdc_$(1).log,handoff_sdc)
	$$(call handoff_run,FLOW_SDC=$$@,$(HANDOFF_WORK)/sdc_$(1)_read.log,handoff_sdc)
	@test $$$$(grep -c "^worst slack" $(HANDOFF_WORK)/sdc_$(1).log) -eq 2 && \
	  diff <(grep "^worst slack" $(HANDOFF_WORK)/sdc_$(1).log) <(grep "^worst slack" $(HANDOFF_WORK)/sdc_$(1)_read.log) || \
	  { echo "handoff: the written $(1) SDC times the top otherwise than constraints/hadar_dce_$(1).sdc"; rm -f $$@; exit 1; }
	@grep "^worst slack" $(HANDOFF_WORK)/sdc_$(1).log
$(HANDOFF_WORK)/hadar_dce_$(1).sdc.sig: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef constraints/hadar_dce_$(1).sdc \
    flow/handoff_sdc.tcl $(FLOW_COMMON) $(TOP_VIEW_LIBS)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))

# The engine's timing view of a corner, from the routed top with both partitions' views of that corner, which are
# linked into a folder of the revision's own.
define handoff_engine_view
$(HANDOFF_WORK)/$(1)/hadar_dce_$(2).lib: $(HANDOFF_WORK)/$(1)/hadar_dce_$(2).lib.sig
	@mkdir -p $(HANDOFF_WORK)/$(1)/views
	ln -sf $(abspath $(FLOW_VIEWS)/dce_tile_$(2).lib) $(abspath $(3)/dce_bank_$(2).lib) $(HANDOFF_WORK)/$(1)/views/
	$$(call handoff_run,FLOW_SDC=$(HANDOFF_VIEWS_SDC) VIEW_DIR=$(HANDOFF_WORK)/$(1)/views VIEW_CORNER=$(2) \
	  HANDOFF_OUT=$$@,$(HANDOFF_WORK)/$(1)/views_$(2).log,handoff_views)
	@grep "^handoff" $(HANDOFF_WORK)/$(1)/views_$(2).log
$(HANDOFF_WORK)/$(1)/hadar_dce_$(2).lib.sig: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef \
    $(FLOW_VIEWS)/dce_tile_$(2).lib $(3)/dce_bank_$(2).lib $(HANDOFF_VIEWS_SDC) flow/handoff_views.tcl $(FLOW_COMMON)
endef

# the engine as one hierarchy file, linked against the cell libraries
define handoff_netlist
$(HANDOFF_WORK)/$(1)/hadar_dce_engine.v: $(HANDOFF_TOP)/final.v $(FLOW_BUILD)/tile/final.v $(2)/final.v \
    flow/handoff_netlist.tcl $(FLOW_LIBS)
	@mkdir -p $$(@D)
	cat $(HANDOFF_TOP)/final.v $(FLOW_BUILD)/tile/final.v $(2)/final.v > $$@.new
	LIB_DIR=$(FLOW_LIB) HANDOFF_NETLIST=$$@.new sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS) \
	  flow/handoff_netlist.tcl > $(HANDOFF_WORK)/$(1)/netlist.log 2>&1 || \
	  { tail -3 $(HANDOFF_WORK)/$(1)/netlist.log; rm -f $$@.new; exit 1; }
	@grep "^handoff netlist" $(HANDOFF_WORK)/$(1)/netlist.log
	mv $$@.new $$@
endef

$(foreach role,$(HANDOFF_ROLES),$(eval $(call handoff_engine_view,base,$(role),$(FLOW_VIEWS))))
$(foreach role,$(HANDOFF_ROLES),$(eval $(call handoff_engine_view,eco,$(role),$(ECO_VIEWS))))
$(eval $(call handoff_netlist,base,$(FLOW_BUILD)/bank))
$(eval $(call handoff_netlist,eco,$(ECO_BANK)))

# The ECO engine's GDS is the base top's DEF streamed as make top-gds streams it, with the tile's GDS and the ECO
# bank's. The technology file takes its LEF paths from the DEF's own folder: from a link elsewhere klayout found no
# partition LEF, and placed the mirrored tiles at their unmirrored origins.
HANDOFF_ECO_GDS := $(HANDOFF_WORK)/eco/hadar_dce.gds
$(HANDOFF_ECO_GDS): $(HANDOFF_TOP)/final.def $(FLOW_BUILD)/tile/final.gds $(ECO_BANK)/final.gds \
    $(FLOW_VIEWS)/dce_tile.lef $(ECO_VIEWS)/dce_bank.lef $(top_GDS_SCRIPT)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --reference-dir $(HANDOFF_TOP) \
	  --lef-files $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) \
	  $(FLOW_VIEWS)/dce_tile.lef $(ECO_VIEWS)/dce_bank.lef --map-files $(wildcard $(FLOW_PLATFORM)/*map)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=hadar_dce -rd in_def=$(HANDOFF_TOP)/final.def \
	  -rd in_files="$(FLOW_CELL_GDS) $(FLOW_BUILD)/tile/final.gds $(ECO_BANK)/final.gds" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	  -r $(top_GDS_SCRIPT) > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	@! grep -n "ERROR" $(@D)/gds.log
	$(top_GDS_CHECK)

# Each engine GDS is checked again for the hand-off, which takes the base top's GDS as make top-gds left it.
define handoff_gds_cells
$(HANDOFF_WORK)/$(1)/gds_cells.txt: $(2) flow/gds_cells.py
	@mkdir -p $$(@D)
	$(PYTHON_EXE) flow/gds_cells.py $(2) --library $(FLOW_CELL_GDS) > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@cat $$@.new
	mv $$@.new $$@
endef
$(eval $(call handoff_gds_cells,base,$(HANDOFF_TOP)/final.gds))
$(eval $(call handoff_gds_cells,eco,$(HANDOFF_ECO_GDS)))

# The check on the engine streamed as release 1.0 streamed it, with def2stream.py adding each partition's copy of a
# cell to the platform's, and on a GDS that is not there; the target fails if the check passes either.
GDS_FAULTS := $(FLOW_BUILD)/gds_faults
GDS_FAULT_LINE := ^  [A-Za-z0-9_]*: [0-9]* shapes, library [0-9]*$$
gds_cells_fails = $(PYTHON_EXE) flow/gds_cells.py $(GDS_FAULTS)/$(1).gds --library $(FLOW_CELL_GDS) \
  > $(GDS_FAULTS)/$(1).log 2>&1; status=$$?; grep -q "$(2)" $(GDS_FAULTS)/$(1).log && test $$status -ne 0 && \
  echo "gds cells fails on $(1), as it must" || { echo "gds cells passed $(1)"; exit 1; }

gds-cells-faults: $(HANDOFF_TOP)/final.def $(top_GDS_NEEDS) $(top_VIEW_LEFS) flow/gds_cells.py
	@mkdir -p $(GDS_FAULTS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(GDS_FAULTS)/klayout.lyt --reference-dir $(HANDOFF_TOP) \
	  --lef-files $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) $(top_VIEW_LEFS) \
	  --map-files $(wildcard $(FLOW_PLATFORM)/*map)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=hadar_dce -rd in_def=$(HANDOFF_TOP)/final.def \
	  -rd in_files="$(FLOW_CELL_GDS) $(top_GDS_NEEDS)" -rd seal_file= -rd out_file=$(GDS_FAULTS)/release_merge.gds \
	  -rd tech_file=$(GDS_FAULTS)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(GDS_FAULTS)/stream.log 2>&1 || { tail -20 $(GDS_FAULTS)/stream.log; exit 1; }
	@rm -f $(GDS_FAULTS)/missing.gds
	@$(call gds_cells_fails,release_merge,$(GDS_FAULT_LINE))
	@$(call gds_cells_fails,missing,cannot read)

.PHONY: gds-cells-faults

# Each file is NAME|SOURCE|MAKE TARGET|SOURCE DATABASES, the databases joined by +. A revision's folder replaces the
# old one only once every file is there.
TOP_DB := $(HANDOFF_TOP)/final.odb
TILE_DB := $(FLOW_BUILD)/tile/final.odb
BANK_DB := $(FLOW_BUILD)/bank/final.odb
ECO_DB := $(ECO_BANK)/final.odb
handoff_engine = \
  hadar_dce.lef|$(HANDOFF_WORK)/hadar_dce.lef|handoff-$(1)|$(TOP_DB) \
  $(foreach role,$(HANDOFF_ROLES),hadar_dce_$(role).lib|$(HANDOFF_WORK)/$(1)/hadar_dce_$(role).lib|handoff-$(1)|$(TOP_DB)+$(TILE_DB)+$(2)) \
  hadar_dce.v|$(HANDOFF_TOP)/final.v|top-final|$(TOP_DB) \
  hadar_dce_engine.v|$(HANDOFF_WORK)/$(1)/hadar_dce_engine.v|handoff-$(1)|$(TOP_DB)+$(TILE_DB)+$(2) \
  hadar_dce.spef|$(HANDOFF_TOP)/final.spef|top-final|$(TOP_DB) \
  $(foreach mode,$(HANDOFF_MODES),hadar_dce_$(mode).sdc|$(HANDOFF_WORK)/hadar_dce_$(mode).sdc|handoff-$(1)|$(TOP_DB))
handoff_partition = \
  $(1).gds|$(2)/final.gds|$(3)|$(2)/final.odb \
  $(1).lef|$(4)/$(1).lef|$(5)|$(2)/final.odb \
  $(foreach role,$(HANDOFF_ROLES),$(1)_$(role).lib|$(4)/$(1)_$(role).lib|$(5)|$(2)/final.odb) \
  $(1).v|$(2)/final.v|$(6)|$(2)/final.odb \
  $(1).spef|$(2)/final.spef|$(6)|$(2)/final.odb

HANDOFF_base := hadar_dce.gds|$(HANDOFF_TOP)/final.gds|top-gds|$(TOP_DB)+$(TILE_DB)+$(BANK_DB) \
  $(call handoff_engine,base,$(BANK_DB)) \
  $(call handoff_partition,dce_tile,$(FLOW_BUILD)/tile,tile-gds,$(FLOW_VIEWS),tile-views,tile-final) \
  $(call handoff_partition,dce_bank,$(FLOW_BUILD)/bank,bank-gds,$(FLOW_VIEWS),bank-views,bank-final)
HANDOFF_eco := hadar_dce.gds|$(HANDOFF_ECO_GDS)|handoff-eco|$(TOP_DB)+$(TILE_DB)+$(ECO_DB) \
  $(call handoff_engine,eco,$(ECO_DB)) \
  $(call handoff_partition,dce_tile,$(FLOW_BUILD)/tile,tile-gds,$(FLOW_VIEWS),tile-views,tile-final) \
  $(call handoff_partition,dce_bank,$(ECO_BANK),eco-bank,$(ECO_VIEWS),eco-views,eco-bank)

handoff_field = $(foreach file,$(HANDOFF_$(1)),$(word $(2),$(subst |, ,$(file))))
handoff_files = $(foreach file,$(HANDOFF_$(1)),--file $(subst |, ,$(file)))

# The ECO's bank and views are what make eco-bank and make eco-views build, and the ECO manifest compares each file
# with the base's.
$(HANDOFF)/base/MANIFEST.md: flow/handoff_manifest.py flow/handoff.mk $(HANDOFF_WORK)/base/gds_cells.txt \
    $(call handoff_field,base,2) \
    $(subst +, ,$(call handoff_field,base,4))
	$(PYTHON_EXE) flow/handoff_manifest.py --revision base --out $(HANDOFF)/base $(call handoff_files,base)
$(HANDOFF)/eco/MANIFEST.md: flow/handoff_manifest.py flow/handoff.mk $(HANDOFF)/base/MANIFEST.md \
    $(HANDOFF_WORK)/eco/gds_cells.txt $(call handoff_field,eco,2) \
    $(subst +, ,$(call handoff_field,eco,4))
	$(PYTHON_EXE) flow/handoff_manifest.py --revision eco --out $(HANDOFF)/eco --base $(HANDOFF)/base/MANIFEST.md \
	  $(call handoff_files,eco)
