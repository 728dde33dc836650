SHELL := /bin/bash
LEVELS := dce_tile dce_bank hadar_dce
SIGNOFF_CORES ?= 8
# the two engines' sign-offs run side by side, once the top is built; drc is most of each
SIGNOFF_CORES_TOP ?= 7
CI_OUT := build/ci

include flow/flow.mk
include flow/handoff.mk
include model/model.mk
include tests/four_state/four_state.mk
include tests/scan/scan.mk
include flow/eco_checks.mk

.PHONY: ci ci-parts ci-top ci-partitions ci-layout model-test function early floorplan-check signoff signoff-own tools \
  install-tools \
  tools-negative route-violations-faults

# The checks that every landing must pass, in three lanes side by side:
#   the top's function run, then its and the tile's early checks (4 threads)
#   the model tests, the partitions' function runs and the bank's flow check (2)
#   the three syntheses, the bank's flow to placement, its early and floorplan checks (4)
# The lanes keep CI at 10 threads. The counts are pinned because the placer gives the same result only at the same
# count. The flow check sets openroad to FLOW_THREADS, but its timing reads keep to about one core.
# .WAIT needs GNU make 4.4.
CI_JOBS := 5
CI_FLOW_THREADS := 4
CI_PARTS := tools-negative route-violations-faults model-test eco-proof $(addprefix function-,$(LEVELS)) bank-flowcheck $(addprefix early-,$(LEVELS)) floorplan-check

ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target --keep-going FLOW_THREADS=$(CI_FLOW_THREADS) ci-parts
	@echo "ci: $(words $(CI_PARTS)) passed, 0 failed"

ci-parts: ci-top ci-partitions ci-layout
ci-top: function-hadar_dce .WAIT early-hadar_dce .WAIT early-dce_tile
ci-partitions: tools-negative .WAIT route-violations-faults .WAIT model-test .WAIT eco-proof .WAIT function-dce_tile .WAIT function-dce_bank .WAIT bank-flowcheck
ci-layout: tile-synth bank-synth top-synth .WAIT early-dce_bank .WAIT floorplan-check

model-test:
	@mkdir -p build/refmodel
	python3 -m pytest -q -p no:cacheprovider model/test_dce_model.py

# bench and mutants on the RTL: the tile where it stands in the top's bench, the bank on a bench of its own
FUNCTION_CORES_dce_tile := 2
FUNCTION_CORES_dce_bank := 2
FUNCTION_CORES_hadar_dce := 4

function: $(addprefix function-,$(LEVELS))

$(addprefix function-,$(LEVELS)): function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES_$*) \
	  --out $(CI_OUT)/$*-function

# constraints on the placed bank and the synthesized tile and top
EARLY_CORES := 4

early: $(addprefix early-,$(LEVELS))

early-dce_bank: build/bank/8_place.odb
	signoff run signoff/dce_bank.toml --early $< -j $(EARLY_CORES) --out $(CI_OUT)/dce_bank-early

early-dce_tile: build/tile/1_synth.v
	signoff run signoff/dce_tile.toml --early $< -j $(EARLY_CORES) --out $(CI_OUT)/dce_tile-early

early-hadar_dce: build/top/1_synth.v
	signoff run signoff/hadar_dce.toml --early $< -j $(EARLY_CORES) --out $(CI_OUT)/hadar_dce-early

.PHONY: $(addprefix function-,$(LEVELS)) $(addprefix early-,$(LEVELS))

floorplan-check: bank-check

# Release: both revisions, every level from its sources to GDS, and their hand-off; each sign-off configuration as
# soon as what it reads is built; then the project's own checks on both. With make -j 4 the partitions' flows, the
# ECO bank and the partitions' sign-offs overlap the top's flow, and the two engines' sign-offs run side by side.
# SIGNOFF_MODE is --release by default: the release bars, under which each run compares its figures with
# runs/signoff.csv; SIGNOFF_MODE=--record writes them there instead (each run appends its own rows). A configuration's
# run goes on after another's fails, and make fails at the end if any did.
SIGNOFF_RESULTS := build/signoff
SIGNOFF_MODE ?= --release
SIGNOFF_CONFIGS := dce_tile dce_bank hadar_dce dce_bank_eco hadar_dce_eco
signoff: install-tools .WAIT tools
	@status=0; $(MAKE) --no-print-directory signoff-configs handoff || status=1; \
	  $(MAKE) --no-print-directory signoff-own || status=1; exit $$status

# What the release run installs where it is missing, before the tool check: each command with its Debian package,
# then the klayout module of $(PYTHON_EXE) from PyPI. Debian's packages need root, or sudo without a password; the
# package lists are read again only when an install from the present ones fails. The EDA tools, the signoff command
# and the platform come with the machine's installation and are only checked (tools).
INSTALL_APT := rumur:rumur cc:gcc gzip:gzip patch:patch sha256sum:coreutils
APT_GET ?= apt-get
install-tools:
	@mkdir -p build; need=; for pair in $(INSTALL_APT); do \
	  command -v $${pair%%:*} > /dev/null || need="$$need $${pair#*:}"; done; \
	  if [ -n "$$need" ]; then \
	    root=; test "$$(id -u)" = 0 || root="sudo -n"; \
	    apt="$$root env DEBIAN_FRONTEND=noninteractive $(APT_GET)"; \
	    echo "install-tools: installing$$need from Debian's packages"; \
	    { $$apt install -y -q --no-install-recommends $$need || \
	      { $$apt update -q && $$apt install -y -q --no-install-recommends $$need; }; } > build/install-tools.log 2>&1 || \
	      { echo "install-tools: could not install$$need (build/install-tools.log; README, Building)"; exit 1; }; \
	  fi; \
	  $(PYTHON_EXE) -c 'import klayout.db' 2> /dev/null || { echo "install-tools: installing klayout in $(PYTHON_EXE)"; \
	    $(PYTHON_EXE) -m pip install --quiet --disable-pip-version-check klayout >> build/install-tools.log 2>&1 || \
	      { echo "install-tools: could not install klayout (build/install-tools.log; README, Building)"; exit 1; }; }; \
	  echo "install-tools: Debian's packages and the klayout module in place"

# Every tool that the release run calls, checked before its first stage: the model checks come last, hours in.
RELEASE_TOOLS := signoff yosys openroad sta klayout iverilog vvp verilator sby yices-smt2 rumur cc gzip patch sha256sum \
  python3
tools:
	@missing=; for tool in $(RELEASE_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	  $(PYTHON_EXE) -c 'import klayout.db' 2> /dev/null || missing="$$missing $(PYTHON_EXE)(klayout)"; \
	  test -d $(FLOW_PLATFORM) || missing="$$missing $(FLOW_PLATFORM)"; \
	  if [ -n "$$missing" ]; then echo "tools: missing$$missing (README, Building)"; exit 1; fi; \
	  echo "tools: $(words $(RELEASE_TOOLS)) commands, the klayout module and the ASAP7 platform found"

tools-negative:
	@mkdir -p build
	@$(MAKE) --no-print-directory tools RELEASE_TOOLS="yosys no_such_tool" > build/tools-negative.log 2>&1 && \
	  { echo "tools passed a missing command"; exit 1; } || true
	@grep -q "tools: missing no_such_tool" build/tools-negative.log && echo "tools fails on a missing command, as it must"
	@$(MAKE) --no-print-directory install-tools INSTALL_APT="no_such_tool:no-such-package" APT_GET=false \
	  > build/install-tools-negative.log 2>&1 && { echo "install-tools passed a package it could not install"; exit 1; } || true
	@grep -q "install-tools: could not install no-such-package" build/install-tools-negative.log && \
	  echo "install-tools fails on a package it cannot install, as it must"

# The count of routing violations that the top's routed ECO (flow/route_fix.tcl) fails on, on a report with one, an
# empty one, one in another form and a missing one.
route-violations-faults: flow/route_violations.tcl tests/route_violations.tcl
	@$(OPENROAD) -no_init -no_splash -exit tests/route_violations.tcl 2>&1 | grep "^route violations:"; \
	  test $${PIPESTATUS[0]} = 0

signoff_config = signoff run signoff/$(1).toml $(SIGNOFF_MODE) -j $(2) > $(SIGNOFF_RESULTS)-$(1).log 2>&1; \
  echo $$? > $(SIGNOFF_RESULTS)-$(1).rc; echo "$(1): $$(tail -n 1 $(SIGNOFF_RESULTS)-$(1).log)"

signoff-dce_tile: build/tile/final.gds $(FLOW_VIEWS)/dce_tile_typical.lib $(FLOW_VIEWS)/dce_tile_fast.lib
	@$(call signoff_config,dce_tile,$(SIGNOFF_CORES))
signoff-dce_bank: build/bank/final.gds $(FLOW_VIEWS)/dce_bank_typical.lib $(FLOW_VIEWS)/dce_bank_fast.lib
	@$(call signoff_config,dce_bank,$(SIGNOFF_CORES))
signoff-hadar_dce: build/top/final.gds
	@$(call signoff_config,hadar_dce,$(SIGNOFF_CORES_TOP))
signoff-dce_bank_eco: $(ECO_BANK)/final.gds $(ECO_DIR)/synth/1_synth.v eco-rtl eco-tb
	@$(call signoff_config,dce_bank_eco,$(SIGNOFF_CORES))
signoff-hadar_dce_eco: $(HANDOFF_ECO_GDS) eco-rtl eco-views
	@$(call signoff_config,hadar_dce_eco,$(SIGNOFF_CORES_TOP))

signoff-configs: $(addprefix signoff-,$(SIGNOFF_CONFIGS))
	@failed=0; for name in $(SIGNOFF_CONFIGS); do \
	  test "$$(cat $(SIGNOFF_RESULTS)-$$name.rc 2>/dev/null)" = 0 || { echo "$$name: failed"; failed=1; }; \
	done; exit $$failed

.PHONY: signoff-configs $(addprefix signoff-,$(SIGNOFF_CONFIGS))

# The project's own checks on both revisions, in four lanes side by side; the checks of a lane follow one another,
# and no two lanes build the same file. An own check that fails while signoff/pending holds its row is open, not
# failed; one that passes while its row is still there fails, since the row must go.
OWN_RESULTS := build/own
OWN_LANE_1 := flat-SS flat-FF interface-SS interface-FF scan-ports scan-ports-faults eco-flat-SS eco-flat-FF \
  eco-interface-SS eco-interface-FF
OWN_LANE_2 := scan-tile scan-bank scan-top eco-scan eco-scan-top
OWN_LANE_3 := clock-tile clock-bank clock-top eco-clock final-check-tile final-check-bank final-check-top \
  eco-final-check ir-share eco-ir-share four-state eco-four-state eco-proof eco-synth
OWN_LANE_4 := model model-mutants
OWN_CHECKS := $(OWN_LANE_1) $(OWN_LANE_2) $(OWN_LANE_3) $(OWN_LANE_4)
OWN_PENDING_eco-synth := eco_gates

own-lane-%:
	@mkdir -p $(OWN_RESULTS); : > $(OWN_RESULTS)/lane-$*.txt; for target in $(OWN_LANE_$*); do \
	  $(MAKE) --no-print-directory $$target > $(OWN_RESULTS)/$$target.log 2>&1 && result=pass || result=FAIL; \
	  echo "$$target $$result" >> $(OWN_RESULTS)/lane-$*.txt; \
	done

signoff-own:
	@rm -rf $(OWN_RESULTS)
	@$(MAKE) --no-print-directory -j 4 own-lane-1 own-lane-2 own-lane-3 own-lane-4
	@status=0; for entry in $(foreach check,$(OWN_CHECKS),$(check):$(or $(OWN_PENDING_$(check)),-)); do \
	  target=$${entry%:*}; key=$${entry#*:}; \
	  result=$$(awk -v t=$$target '$$1 == t { print $$2 }' $(OWN_RESULTS)/lane-*.txt); \
	  row=no; test "$$key" != - && grep -q "^$$key " signoff/pending && row=yes; \
	  case "$$result/$$row" in \
	    pass/no) echo "$$target: pass";; \
	    pass/yes) echo "$$target: FAIL, passes while signoff/pending holds $$key"; status=1;; \
	    FAIL/yes) echo "$$target: open (signoff/pending $$key), $(OWN_RESULTS)/$$target.log";; \
	    FAIL/no) echo "$$target: FAIL, $(OWN_RESULTS)/$$target.log"; status=1;; \
	    *) echo "$$target: FAIL, not run"; status=1;; \
	  esac; \
	done; exit $$status

.PHONY: signoff-own

# the levels' static drops together against the rail's limit, and the check failing on results that are not there
ir-share:
	python3 tests/ir/ir_share.py build/signoff

ir-share-negative:
	@python3 tests/ir/ir_share.py build/no_such_results > /dev/null 2>&1 && { echo "ir share passed missing results"; exit 1; } || \
	  echo "ir share fails on missing results, as it must"

# Functional ECO. The frozen rtl/ and tb/ are copied under build/eco and patched there; a patch that does not apply
# exactly, without fuzz, stops the target.
ECO_BUILD := build/eco
ECO_PATCHES ?= eco
eco_patch = rm -rf $(ECO_BUILD)/$(1) && mkdir -p $(ECO_BUILD) && cp -r $(1) $(ECO_BUILD)/$(1) && \
  patch -p1 -d $(ECO_BUILD) --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- < $(ECO_PATCHES)/$(1).patch

.PHONY: eco-rtl eco-tb eco-function

eco-rtl:
	$(call eco_patch,rtl)

eco-tb:
	$(call eco_patch,tb)

# the bank's bench, coverage and mutants on the patched copies
eco-function: eco-rtl eco-tb
	nice -n 19 signoff run signoff/dce_bank_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/eco-function
	nice -n 19 signoff run signoff/hadar_dce_eco.toml --only lock,design,bench -j 4 --out build/eco-function-engine

.PHONY: eco-engine eco-signoff-engine
eco-engine: $(HANDOFF_ECO_GDS)

eco-signoff-engine: $(HANDOFF_ECO_GDS) eco-rtl eco-views
	signoff run signoff/hadar_dce_eco.toml --record -j $(SIGNOFF_CORES_TOP)

# The patched arbiter against a reference written from the specification, proved by k-induction, and two planted
# faults (a win after three refusals, the pointer moving in a win cycle) that the proof must reject.
ECO_PROOF := $(ECO_BUILD)/proof
eco_proof_copy = mkdir -p $(ECO_PROOF)/$(1)/rtl $(ECO_PROOF)/$(1)/eco && \
  cp $(ECO_BUILD)/rtl/dce_pkg.sv $(ECO_BUILD)/rtl/dce_bank_arbiter.sv $(ECO_PROOF)/$(1)/rtl/ && \
  cp eco/arbiter_proof.sv $(ECO_PROOF)/$(1)/eco/ && cp eco/arbiter_proof.sby $(ECO_PROOF)/$(1)/
eco_proof_run = (cd $(ECO_PROOF)/$(1) && timeout 900 sby -f arbiter_proof.sby > sby.out 2>&1); \
  tail -1 $(ECO_PROOF)/$(1)/sby.out; grep -q 'DONE ($(2),' $(ECO_PROOF)/$(1)/sby.out

.PHONY: eco-proof
eco-proof: eco-rtl
	rm -rf $(ECO_PROOF)
	$(call eco_proof_copy,patched)
	$(call eco_proof_copy,age)
	$(call eco_proof_copy,turn)
	sed -i "s/fill_age == 2'd3/fill_age == 2'd2/" $(ECO_PROOF)/age/rtl/dce_bank_arbiter.sv
	sed -i 's/(|wanting\[k\] & ~fill_win\[k\])/(|wanting[k])/' $(ECO_PROOF)/turn/rtl/dce_bank_arbiter.sv
	! cmp -s $(ECO_PROOF)/age/rtl/dce_bank_arbiter.sv $(ECO_PROOF)/patched/rtl/dce_bank_arbiter.sv
	! cmp -s $(ECO_PROOF)/turn/rtl/dce_bank_arbiter.sv $(ECO_PROOF)/patched/rtl/dce_bank_arbiter.sv
	$(call eco_proof_run,patched,PASS)
	$(call eco_proof_run,age,FAIL)
	$(call eco_proof_run,turn,FAIL)

# The frozen bank and the patched one through the flow's synthesis, whole and as the arbiter alone, and the cells
# that the ECO adds against its requirement of under 60 gates; both comparisons are printed before either fails.
# They have a folder of their own, since build/eco/synth holds the netlist that the ECO stage patches in.
ECO_COUNT := $(ECO_BUILD)/count
eco_synth = mkdir -p $(ECO_COUNT)/$(1) && DESIGN=$(2) OUT=$(ECO_COUNT)/$(1) PERIOD_PS=1000 LIB_DIR=$(FLOW_LIB) \
  BLACKBOX="" RTL="$(3)" nice -n 19 $(YOSYS) -q -l $(ECO_COUNT)/$(1)/synth.log -c flow/synth.tcl
eco_rtl = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(1))

.PHONY: eco-synth

eco-synth: eco-rtl $(FLOW_LIBS)
	$(call eco_synth,bank_base,dce_bank,$(bank_RTL))
	$(call eco_synth,bank,dce_bank,$(call eco_rtl,$(bank_RTL)))
	$(call eco_synth,arbiter_base,dce_bank_arbiter,rtl/dce_pkg.sv rtl/dce_bank_arbiter.sv)
	$(call eco_synth,arbiter,dce_bank_arbiter,$(call eco_rtl,rtl/dce_pkg.sv rtl/dce_bank_arbiter.sv))
	@status=0; for level in arbiter bank; do echo "$$level:"; \
	  python3 eco/cell_diff.py $(ECO_COUNT)/$${level}_base/synth_stat.txt $(ECO_COUNT)/$$level/synth_stat.txt 60 || status=1; \
	done; exit $$status
