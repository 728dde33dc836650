SCAN_BUILD := $(FLOW_BUILD)/scan_sim
SCAN_CELLS := $(SCAN_BUILD)/asap7_cells.v
SCAN_CHECK := python3 tests/scan/scan_check.py
SCAN_FAULT := python3 tests/scan/scan_fault.py
SCAN_SOURCES := tests/scan/scan_check.py tests/scan/netlist.py tests/scan/scan_tb.sv
tile_SCAN_NETLIST ?= $(FLOW_BUILD)/tile/final.v
bank_SCAN_NETLIST ?= $(FLOW_BUILD)/bank/final.v
top_SCAN_NETLIST ?= $(FLOW_BUILD)/top/final.v

# Cell models from the Liberty functions, any corner being as good as another. The clock gate has no function in
# its Liberty view, so yosys skips it and the model in sim/ stands in. Merging shared terms and dropping the unused
# inverted state leaves every function and its X behaviour as read, and shifts about twice as fast in Icarus.
SCAN_LIBERTY := $(foreach v,R L,AO_$(v)VT_TT_nldm_211120 OA_$(v)VT_TT_nldm_211120 SIMPLE_$(v)VT_TT_nldm_211120 \
  INVBUF_$(v)VT_TT_nldm_220122 SEQ_$(v)VT_TT_nldm_220123)

$(SCAN_CELLS): tests/scan/scan.mk
	@mkdir -p $(@D)
	@reads=; for name in $(SCAN_LIBERTY); do \
	  file=$(FLOW_NLDM)/asap7sc7p5t_$$name.lib; \
	  if [ -f $$file.gz ]; then file=$$file.gz; elif [ ! -f $$file ]; then echo "no $$file"; exit 1; fi; \
	  reads="$$reads read_liberty -ignore_miss_func $$file;"; \
	done; \
	$(YOSYS) -q -l $(SCAN_BUILD)/cells.log -p "$$reads opt_merge; opt_clean; write_verilog -noattr $@.part" && \
	  mv $@.part $@

# Placed netlists, written again whenever the database is newer. The database is not a prerequisite, so that make
# never runs a flow stage to bring it up to date.
SCAN_PLACED := $(SCAN_BUILD)/tile.v $(SCAN_BUILD)/bank.v $(SCAN_BUILD)/top.v

$(SCAN_PLACED): $(SCAN_BUILD)/%.v: tests/scan/write_netlist.tcl scan-sim-always
	@mkdir -p $(@D)
	@database=$(FLOW_BUILD)/$*/8_place.odb; \
	test -f $$database || { echo "scan check FAIL $*: no $$database"; exit 1; }; \
	if [ ! -f $@ ] || [ $$database -nt $@ ] || [ tests/scan/write_netlist.tcl -nt $@ ]; then \
	  echo "writing $@ from $$database"; \
	  SCAN_DB=$$database SCAN_NETLIST=$@.part $(OPENROAD) -no_init -no_splash -exit -threads 1 \
	    -log $(SCAN_BUILD)/$*_netlist.log tests/scan/write_netlist.tcl > /dev/null && mv $@.part $@; \
	fi

scan-sim-always:

# Only the netlists written here are prerequisites. A missing final.v is left to the check, which fails on it.
scan_netlists = $(filter $(SCAN_BUILD)/%,$(1))

scan-tile: $(call scan_netlists,$(tile_SCAN_NETLIST)) $(SCAN_CELLS) $(SCAN_SOURCES)
	$(SCAN_CHECK) tile --netlist $(tile_SCAN_NETLIST) --cells $(SCAN_CELLS) --out $(SCAN_BUILD)/tile

scan-bank: $(call scan_netlists,$(bank_SCAN_NETLIST)) $(SCAN_CELLS) $(SCAN_SOURCES)
	$(SCAN_CHECK) bank --netlist $(bank_SCAN_NETLIST) --cells $(SCAN_CELLS) --out $(SCAN_BUILD)/bank

scan-top: $(call scan_netlists,$(top_SCAN_NETLIST) $(tile_SCAN_NETLIST) $(bank_SCAN_NETLIST)) $(SCAN_CELLS) \
    $(SCAN_SOURCES)
	$(SCAN_CHECK) top --netlist $(top_SCAN_NETLIST) --tile-netlist $(tile_SCAN_NETLIST) \
	  --bank-netlist $(bank_SCAN_NETLIST) --cells $(SCAN_CELLS) --out $(SCAN_BUILD)/top

# The check on the tile's netlist with a chain cut, a chain crossed into the other, the two outputs swapped, a
# clock gate's test enable tied low, no netlist at all and a lockup latch that never opens. Each must fail with the
# line given. A lockup latch on the launching flop's clock must pass.
SCAN_FAULTS := $(SCAN_BUILD)/faults
scan_fails = $(SCAN_CHECK) tile --netlist $(1) --cells $(SCAN_CELLS) --out $(SCAN_FAULTS)/$(2) \
  > $(SCAN_FAULTS)/$(2).log 2>&1; status=$$?; \
  grep -qF "$(3)" $(SCAN_FAULTS)/$(2).log && test $$status -ne 0 && echo "scan check fails on $(2), as it must" || \
  { echo "scan check did not fail on $(2) with \"$(3)\""; exit 1; }

scan-tile-faults: $(call scan_netlists,$(tile_SCAN_NETLIST)) $(SCAN_CELLS) $(SCAN_SOURCES) \
    tests/scan/scan_fault.py
	@mkdir -p $(SCAN_FAULTS)
	$(SCAN_FAULT) cut $(tile_SCAN_NETLIST) $(SCAN_FAULTS)/cut_chain.v --cells $(SCAN_CELLS)
	$(SCAN_FAULT) crossed $(tile_SCAN_NETLIST) $(SCAN_FAULTS)/crossed_chain.v --cells $(SCAN_CELLS)
	$(SCAN_FAULT) swapped $(tile_SCAN_NETLIST) $(SCAN_FAULTS)/swapped_outputs.v --cells $(SCAN_CELLS)
	$(SCAN_FAULT) gate $(tile_SCAN_NETLIST) $(SCAN_FAULTS)/gate_test_low.v --cells $(SCAN_CELLS)
	@$(call scan_fails,$(SCAN_FAULTS)/cut_chain.v,cut_chain,scan_out[0] matches no scan_in pattern)
	@$(call scan_fails,$(SCAN_FAULTS)/crossed_chain.v,crossed_chain,scan_out[0] shows the pattern of scan_in[1])
	@$(call scan_fails,$(SCAN_FAULTS)/swapped_outputs.v,swapped_outputs,scan_out[1] shows the pattern of scan_in[0])
	@$(call scan_fails,$(SCAN_FAULTS)/gate_test_low.v,gate_test_low,is unknown at cycle)
	@$(call scan_fails,$(SCAN_FAULTS)/no_such_netlist.v,missing_netlist,no netlist)
	$(SCAN_FAULT) closed_lockup $(tile_SCAN_NETLIST) $(SCAN_FAULTS)/closed_lockup.v --cells $(SCAN_CELLS)
	@$(call scan_fails,$(SCAN_FAULTS)/closed_lockup.v,closed_lockup,is unknown at cycle)
	$(SCAN_FAULT) lockup $(tile_SCAN_NETLIST) $(SCAN_FAULTS)/lockup.v --cells $(SCAN_CELLS)
	$(SCAN_CHECK) tile --netlist $(SCAN_FAULTS)/lockup.v --cells $(SCAN_CELLS) --out $(SCAN_FAULTS)/lockup \
	  > $(SCAN_FAULTS)/lockup.log 2>&1 && echo "scan check passes a chain through a lockup latch, as it must" || \
	  { tail -5 $(SCAN_FAULTS)/lockup.log; exit 1; }

.PHONY: scan-sim-always scan-tile scan-bank scan-top scan-tile-faults
