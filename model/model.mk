MODEL_BUILD := build/model
MODEL_SOURCES := model/arbitration_messages.m model/arbitration_pipeline.m
MODEL_THREADS ?= 4
MODEL_TIMEOUT := 1800
RUMUR := rumur
MODEL_CC := cc

MODEL_RUNS := messages_base messages_base_read_below messages_starve messages_fill_loop \
              messages_eco messages_eco_fill_below \
              messages_three_read_job1 messages_three_read_job1_below \
              messages_three_read_job2 messages_three_read_job2_below \
              messages_three_eco_read_job1 messages_three_eco_read_job1_below \
              messages_three_eco_read_job2 messages_three_eco_read_job2_below \
              messages_one_bank_eco_read_job1 messages_one_bank_eco_read_job1_below \
              messages_one_bank_eco_read_job4 messages_one_bank_eco_read_job4_below \
              messages_three_read_loop_free messages_three_eco_read_loop_free \
              messages_one_bank_eco_read_loop_free \
              messages_three_endless_read_loop messages_three_eco_endless_read_loop \
              messages_one_bank_eco_endless_read_loop \
              messages_one_bank_read_loop_free messages_one_bank_eco_fill_loop_free \
              pipeline_base pipeline_base_read_below pipeline_starve pipeline_starve_long pipeline_fill_loop \
              pipeline_eco pipeline_eco_read_below pipeline_eco_fill_below \
              pipeline_round_eco pipeline_round_eco_read_below
MODEL_MUTANTS := messages_two_grants messages_lost_write messages_lost_zero \
                 messages_stuck_fill pipeline_two_grants pipeline_early_upcoming \
                 pipeline_wrong_register pipeline_lost_write pipeline_early_zero \
                 pipeline_wrong_step pipeline_late_win messages_early_round

.PHONY: model model-mutants

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.ok)

model-mutants: $(MODEL_MUTANTS:%=$(MODEL_BUILD)/%.ok)

# revisions and checks
$(MODEL_BUILD)/messages_%.ok: MODEL_SOURCE = model/arbitration_messages.m
$(MODEL_BUILD)/pipeline_%.ok: MODEL_SOURCE = model/arbitration_pipeline.m

THREE := GENERATORS=3 BANKS=1 WORDS=1
ONE_BANK := BANKS=1 WORDS=1

# read wait bounds, and each failing one refusal short
$(MODEL_BUILD)/messages_base.ok $(MODEL_BUILD)/pipeline_base.ok: MODEL_SET = CHECK_READ_WAIT=true READ_WAIT_LIMIT=1
$(MODEL_BUILD)/messages_base_read_below.ok $(MODEL_BUILD)/pipeline_base_read_below.ok: \
  MODEL_SET = CHECK_READ_WAIT=true READ_WAIT_LIMIT=0
$(MODEL_BUILD)/pipeline_eco.ok: MODEL_SET = ECO=true CHECK_READ_WAIT=true READ_WAIT_LIMIT=1 CHECK_FILL_WAIT=true
$(MODEL_BUILD)/pipeline_eco_read_below.ok: MODEL_SET = ECO=true CHECK_READ_WAIT=true READ_WAIT_LIMIT=0
$(MODEL_BUILD)/pipeline_round_eco.ok: \
  MODEL_SET = ROUNDS=true ECO=true CHECK_READ_WAIT=true READ_WAIT_LIMIT=1 CHECK_FILL_WAIT=true
$(MODEL_BUILD)/pipeline_round_eco_read_below.ok: MODEL_SET = ROUNDS=true ECO=true CHECK_READ_WAIT=true READ_WAIT_LIMIT=0

# read wait bounds with job ends, and each failing one refusal short
$(MODEL_BUILD)/messages_three_read_job1.ok: MODEL_SET = $(THREE) JOB_STEPS=1 CHECK_READ_WAIT=true READ_WAIT_LIMIT=2
$(MODEL_BUILD)/messages_three_read_job1_below.ok: MODEL_SET = $(THREE) JOB_STEPS=1 CHECK_READ_WAIT=true READ_WAIT_LIMIT=1
$(MODEL_BUILD)/messages_three_read_job2.ok: MODEL_SET = $(THREE) JOB_STEPS=2 CHECK_READ_WAIT=true READ_WAIT_LIMIT=3
$(MODEL_BUILD)/messages_three_read_job2_below.ok: MODEL_SET = $(THREE) JOB_STEPS=2 CHECK_READ_WAIT=true READ_WAIT_LIMIT=2
$(MODEL_BUILD)/messages_three_eco_read_job1.ok: MODEL_SET = $(THREE) JOB_STEPS=1 ECO=true CHECK_READ_WAIT=true READ_WAIT_LIMIT=3
$(MODEL_BUILD)/messages_three_eco_read_job1_below.ok: \
  MODEL_SET = $(THREE) JOB_STEPS=1 ECO=true CHECK_READ_WAIT=true READ_WAIT_LIMIT=2
$(MODEL_BUILD)/messages_three_eco_read_job2.ok: MODEL_SET = $(THREE) JOB_STEPS=2 ECO=true CHECK_READ_WAIT=true READ_WAIT_LIMIT=5
$(MODEL_BUILD)/messages_three_eco_read_job2_below.ok: \
  MODEL_SET = $(THREE) JOB_STEPS=2 ECO=true CHECK_READ_WAIT=true READ_WAIT_LIMIT=4
$(MODEL_BUILD)/messages_one_bank_eco_read_job1.ok: \
  MODEL_SET = $(ONE_BANK) JOB_STEPS=1 ECO=true CHECK_READ_WAIT=true READ_WAIT_LIMIT=2
$(MODEL_BUILD)/messages_one_bank_eco_read_job1_below.ok: \
  MODEL_SET = $(ONE_BANK) JOB_STEPS=1 ECO=true CHECK_READ_WAIT=true READ_WAIT_LIMIT=1
$(MODEL_BUILD)/messages_one_bank_eco_read_job4.ok: \
  MODEL_SET = $(ONE_BANK) JOB_STEPS=4 ECO=true CHECK_READ_WAIT=true READ_WAIT_LIMIT=3
$(MODEL_BUILD)/messages_one_bank_eco_read_job4_below.ok: \
  MODEL_SET = $(ONE_BANK) JOB_STEPS=4 ECO=true CHECK_READ_WAIT=true READ_WAIT_LIMIT=2

# fill wait bound of the ECO, and failing one refusal short
$(MODEL_BUILD)/messages_eco.ok: MODEL_SET = ECO=true CHECK_FILL_WAIT=true
$(MODEL_BUILD)/messages_eco_fill_below.ok $(MODEL_BUILD)/pipeline_eco_fill_below.ok: \
  MODEL_SET = ECO=true CHECK_FILL_WAIT=true FILL_WAIT_LIMIT=3

# the base fill wait, past the ECO's bound and past 32 refusals
$(MODEL_BUILD)/messages_starve.ok $(MODEL_BUILD)/pipeline_starve.ok: MODEL_SET = CHECK_FILL_WAIT=true
$(MODEL_BUILD)/pipeline_starve_long.ok: MODEL_SET = CHECK_FILL_WAIT=true FILL_WAIT_LIMIT=32

# requests refused forever, the read loops only with endless jobs
$(MODEL_BUILD)/messages_fill_loop.ok $(MODEL_BUILD)/pipeline_fill_loop.ok: MODEL_SET = CHECK_FILL_LOOP=true
$(MODEL_BUILD)/messages_one_bank_eco_endless_read_loop.ok: MODEL_SET = $(ONE_BANK) ECO=true CHECK_READ_LOOP=true
$(MODEL_BUILD)/messages_three_endless_read_loop.ok: MODEL_SET = $(THREE) CHECK_READ_LOOP=true
$(MODEL_BUILD)/messages_three_eco_endless_read_loop.ok: MODEL_SET = $(THREE) ECO=true CHECK_READ_LOOP=true

# the loop check passing where a bound holds
$(MODEL_BUILD)/messages_one_bank_read_loop_free.ok: MODEL_SET = $(ONE_BANK) CHECK_READ_LOOP=true
$(MODEL_BUILD)/messages_one_bank_eco_fill_loop_free.ok: MODEL_SET = $(ONE_BANK) ECO=true CHECK_FILL_LOOP=true
$(MODEL_BUILD)/messages_three_read_loop_free.ok: MODEL_SET = $(THREE) JOB_STEPS=1 CHECK_READ_LOOP=true
$(MODEL_BUILD)/messages_three_eco_read_loop_free.ok: MODEL_SET = $(THREE) JOB_STEPS=1 ECO=true CHECK_READ_LOOP=true
$(MODEL_BUILD)/messages_one_bank_eco_read_loop_free.ok: MODEL_SET = $(ONE_BANK) JOB_STEPS=2 ECO=true CHECK_READ_LOOP=true

MODEL_READ_BELOW := $(MODEL_BUILD)/messages_base_read_below.ok $(MODEL_BUILD)/pipeline_base_read_below.ok \
                    $(MODEL_BUILD)/pipeline_eco_read_below.ok $(MODEL_BUILD)/pipeline_round_eco_read_below.ok \
                    $(patsubst %,$(MODEL_BUILD)/messages_%_below.ok,three_read_job1 three_read_job2 \
                      three_eco_read_job1 three_eco_read_job2 one_bank_eco_read_job1 one_bank_eco_read_job4)
MODEL_FILL_BELOW := $(MODEL_BUILD)/messages_eco_fill_below.ok $(MODEL_BUILD)/pipeline_eco_fill_below.ok \
                    $(MODEL_BUILD)/messages_starve.ok $(MODEL_BUILD)/pipeline_starve.ok $(MODEL_BUILD)/pipeline_starve_long.ok
MODEL_LOOPS := $(patsubst %,$(MODEL_BUILD)/%.ok,$(filter %_loop,$(MODEL_RUNS)))
$(MODEL_READ_BELOW): MODEL_EXPECT = invariant "read wait bounded" failed
$(MODEL_FILL_BELOW): MODEL_EXPECT = invariant "fill wait bounded" failed
$(MODEL_LOOPS): MODEL_EXPECT = request refused in a loop

# One thread searches strictly by depth, so these runs print the shortest counterexample.
$(MODEL_READ_BELOW) $(MODEL_FILL_BELOW) $(MODEL_LOOPS): MODEL_THREADS = 1

# deliberately broken models
$(MODEL_BUILD)/messages_two_grants.ok: MODEL_EDIT = s/reply_fill(REFUSE, b);/reply_fill(GRANT, b);/
$(MODEL_BUILD)/messages_two_grants.ok: MODEL_EXPECT = invariant "at most one grant per bank" failed
$(MODEL_BUILD)/messages_lost_write.ok: MODEL_EDIT = s/memory := operation.data;/memory := memory;/
$(MODEL_BUILD)/messages_lost_write.ok: MODEL_EXPECT = invariant "macro holds every landed write" failed
$(MODEL_BUILD)/messages_lost_zero.ok: MODEL_EDIT = s/^    zero_stage := zero_issue;/    undefine zero_stage;/
$(MODEL_BUILD)/messages_lost_zero.ok: MODEL_EXPECT = invariant "every issued step is on its way to the tile" failed
$(MODEL_BUILD)/messages_stuck_fill.ok: MODEL_EDIT = /rule "fill reissues write"/{n;s/phase = PRESENT/false \& phase = PRESENT/}
$(MODEL_BUILD)/messages_stuck_fill.ok: MODEL_EXPECT = deadlock
$(MODEL_BUILD)/pipeline_two_grants.ok: MODEL_EDIT = s/pointer_next\[b\] := (winner + 1) % GENERATORS;/& grant[b][(winner + 1) % GENERATORS] := true;/
$(MODEL_BUILD)/pipeline_two_grants.ok: MODEL_EXPECT = two grants on one bank in a cycle
$(MODEL_BUILD)/pipeline_early_upcoming.ok: MODEL_EDIT = s/upcoming\[g\] := step_request(g, (counter\[g\] + 1) % STEPS);/upcoming[g] := step_request(g, counter[g]);/
$(MODEL_BUILD)/pipeline_early_upcoming.ok: MODEL_EXPECT = invariant "restructured registers hold the current and next step" failed
$(MODEL_BUILD)/pipeline_wrong_register.ok: MODEL_EDIT = s/restructured\[g\] := presented(g, current\[g\]);/restructured[g] := presented(g, upcoming[g]);/
$(MODEL_BUILD)/pipeline_wrong_register.ok: MODEL_EXPECT = restructured loop grants differently
$(MODEL_BUILD)/pipeline_lost_write.ok: MODEL_EDIT = s/memory := operation.data;/memory := memory;/
$(MODEL_BUILD)/pipeline_lost_write.ok: MODEL_EXPECT = invariant "macro holds every landed write" failed
$(MODEL_BUILD)/pipeline_early_zero.ok: MODEL_EDIT = s/zero_stage2 := zero_stage1;/zero_stage2 := zero_issue;/
$(MODEL_BUILD)/pipeline_early_zero.ok: MODEL_EXPECT = invariant "every issued step is on its way to the tile" failed
$(MODEL_BUILD)/pipeline_wrong_step.ok: MODEL_EDIT = s/macro_out\[b\].step := operation.step;/macro_out[b].step := (operation.step + 1) % STEPS;/
$(MODEL_BUILD)/pipeline_wrong_step.ok: MODEL_EXPECT = step reaches its tile out of order
$(MODEL_BUILD)/pipeline_late_win.ok: MODEL_SET = ECO=true CHECK_FILL_WAIT=true
$(MODEL_BUILD)/pipeline_late_win.ok: MODEL_EDIT = s/fill.age = FILL_WIN_AGE - 1 then/fill.age = FILL_WIN_AGE then/
$(MODEL_BUILD)/pipeline_late_win.ok: MODEL_EXPECT = invariant "fill wait bounded" failed
$(MODEL_BUILD)/messages_early_round.ok: MODEL_SET = $(THREE) JOB_STEPS=2 CHECK_READ_WAIT=true READ_WAIT_LIMIT=3
$(MODEL_BUILD)/messages_early_round.ok: \
  MODEL_EDIT = s/JOB_STEPS > 0 \& forall g: generator_t do job_ended(g) end;/JOB_STEPS > 0 \& exists g: generator_t do job_ended(g) end;/
$(MODEL_BUILD)/messages_early_round.ok: MODEL_EXPECT = invariant "read wait bounded" failed
$(MODEL_BUILD)/messages_early_round.ok: MODEL_THREADS = 1

# A run with MODEL_EXPECT must fail with that message; any other run must finish without error.
$(MODEL_BUILD)/%.ok: $(MODEL_SOURCES) model/model.mk
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found" >&2; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@rm -f $@
	@cp $(MODEL_SOURCE) $(MODEL_BUILD)/$*.m
	@for setting in $(MODEL_SET); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$*.m; \
	  grep -q "^  $$name: $$value;" $(MODEL_BUILD)/$*.m || { echo "model: $*: no constant $$name" >&2; exit 1; }; \
	done
	@if [ -n '$(MODEL_EDIT)' ]; then \
	  sed -i -e '$(MODEL_EDIT)' $(MODEL_BUILD)/$*.m; \
	  if cmp -s $(MODEL_SOURCE) $(MODEL_BUILD)/$*.m; then echo "model: $*: edit did not apply" >&2; exit 1; fi; \
	fi
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.out 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAILED, no answer in $(MODEL_TIMEOUT) s" >&2; \
	  exit 1; \
	fi; \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.out | tail -n 1); \
	if [ -z '$(MODEL_EXPECT)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.out; then \
	    grep -A 2 'error trace for the error' $(MODEL_BUILD)/$*.out >&2; \
	    echo "model: $* FAILED, see $(MODEL_BUILD)/$*.out" >&2; \
	    exit 1; \
	  fi; \
	  echo "model: $* passed, $$states states in $$seconds s"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$(MODEL_EXPECT)' $(MODEL_BUILD)/$*.out; then \
	    grep -A 2 'error trace for the error' $(MODEL_BUILD)/$*.out >&2; \
	    echo 'model: $* did not fail with: $(MODEL_EXPECT)' >&2; \
	    exit 1; \
	  fi; \
	  echo "model: $* failed as required, $$states states in $$seconds s"; \
	fi
	@touch $@
