Model check of the bank arbitration
===================================

The arbitration protocol of dce_bank is checked with two Murphi models before
any RTL exists. Rumur turns each model into a C verifier that explores every
reachable state. The first model follows the messages between the requesters
and the per-bank arbiters. The second follows the pipeline cycle by cycle, from
the step counters to the tile input registers, and compares the plain request
loop with the restructured one.

Both models live in ``model/``. The make fragment ``model/model.mk`` builds and
runs them and writes every generated file to ``build/model/``.

Models
------

Messages model
~~~~~~~~~~~~~~

``model/arbitration_messages.m`` has two generators, one fill writer, two
banks of two words and one-bit data. This is the smallest size at which two
reads and a fill write meet on one bank.

Each cycle runs in three phases. In the first, every requester places at most
one message in the inbox of a bank. A generator either reissues its refused
read, issues a new read of any bank and word, steps without a read, or does
nothing while its stall bit is set. The fill writer reissues its refused write,
presents a new write to any word, or stays idle. In the second phase, each
arbiter reads its inbox and answers every message with a grant or a refusal.
In the third, each requester takes its answer. A clock rule then moves the
granted operations into the bank address registers, lets the macros act on
the previous contents, hands read words and zero words to the tiles and
chooses the stall bits of the next cycle.

A generator's job never ends unless ``JOB_STEPS`` is set. With ``JOB_STEPS``
above zero each generator counts its steps, granted reads and steps without a
read alike. After its last step it presents nothing, whatever its stall bit,
until every generator has ended its job. The clock at which the last one ends
starts the next round, and all generators present again in the next cycle.
The fill writer has no slab end and may present a write in any cycle.

Every message that arrives where it is not expected stops the run with an
error. Examples are a second request from one generator in a cycle, a reply
to a requester that did not ask, a reply from a bank that was not asked, a
request left without an answer and a registered fill win without a fill
write.

The read return path is shortened to two stages, the bank address register
and one return register per tile. The exact latency is checked in the pipeline
model.

Pipeline model
~~~~~~~~~~~~~~

``model/arbitration_pipeline.m`` has two generators, one fill writer, two
banks of two words and one-bit data. One rule is one clock cycle. Its free
inputs are the stall bits of the next cycle and a new fill write when the
writer is idle.

Each generator walks a job of two positions with two taps each. Step ``k``
reads bank ``generator XOR tap mask`` at word ``position mod 2``. At dilation 1
the tap mask is the tap number, and at other dilations it is zero. An edge tile
has no read on its first step. The dilation and the edge tiles are chosen at
reset, which gives eight jobs. The job repeats. With ``ROUNDS`` set, a
generator that has taken the last step of its job presents nothing until both
have done so, and both start the job again in the same cycle. The restructured
registers already hold the first two steps of the next job, since it is the
same job.

The model holds the registered stall bit, the step counter, the request, the
compare against each bank, the round-robin grant and pointer update, the
reissue, the bank address register, the macro read, the 2-to-2 crossbar, the
bank output register and the load of the tile input register. A step without a
read sends a zero word through two stages beside the bank path and joins it at
the crossbar.

Both forms of the request loop run side by side. The plain form computes the
request from the step counter in the request cycle. The restructured form
holds the current and the next request in registers and, when the generator
advances, loads the next one and computes the request after it from the
counter. Both request vectors go through the same arbiter logic, and every
cycle asserts that they give the same grants, the same pointers and the same
advancing generators.

Revisions and sizes
~~~~~~~~~~~~~~~~~~~

Constants at the top of each model select what is checked.

.. list-table::
   :header-rows: 1

   * - Constant
     - Meaning
   * - ``ECO``
     - false for the base revision, true for the fill-write age rule
   * - ``CHECK_READ_WAIT``
     - checks that a read is refused at most ``READ_WAIT_LIMIT`` times
   * - ``CHECK_FILL_WAIT``
     - checks that a fill write is refused at most ``FILL_WAIT_LIMIT`` times (4 unless a run sets it)
   * - ``CHECK_READ_LOOP``, ``CHECK_FILL_LOOP``
     - looks for a loop in which a read, or the fill write, is refused and never granted
   * - ``JOB_STEPS``
     - steps in each generator's job in the messages model, 0 for jobs that never end
   * - ``ROUNDS``
     - true in the pipeline model for generators that wait for each other at the end of the job
   * - ``GENERATORS``, ``BANKS``, ``WORDS``
     - model size

Every check is off unless a run turns it on. The wait counters stop one above
their limit, so a larger limit adds states.

The make fragment copies a model into ``build/model/`` and sets these
constants with ``sed``. A run stops with an error when a constant it sets is
missing from the copy.

Only one word carries data, bank 0 word 0. Writes to other words carry no
value and reads of them return none, which keeps the memory from multiplying
the states. In the messages model every bank and word is treated alike, so the
watched word stands for all of them. In the pipeline model the banks differ
through the job, so the data check there covers bank 0 word 0 only.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Class
     - Property
     - Messages
     - Pipeline
   * - Ownership
     - At most one grant per bank per cycle
     - invariant and error on a second grant
     - assertion on the grant vectors
   * - Ownership
     - A requester is granted by at most one bank
     - error on a second reply
     - assertion
   * - Ownership
     - A fill win is registered only in the ECO revision, and only for the bank of the waiting write
     - invariants
     - invariant and assertion
   * - Data
     - A read returns the last write to its word, in grant order
     - assertion at the tile
     - assertion at the tile input register
   * - Data
     - The macro holds every write that has landed
     - invariant
     - invariant
   * - Order
     - Read words and zero words reach each tile in issue order
     - assertion on tags
     - assertion on step numbers
   * - Order
     - Every issued step is somewhere on its way to the tile
     - invariant
     - invariant
   * - Order
     - One word per tile per cycle at the crossbar
     - error
     - assertion
   * - Loop forms
     - The restructured loop gives the same grants as the plain loop
     - not modelled
     - assertion every cycle, and an invariant on the request registers
   * - Deadlock
     - Some rule leads to a different state
     - rumur stuttering check
     - rumur stuttering check
   * - Progress
     - Read wait bound (``CHECK_READ_WAIT``)
     - invariant
     - invariant
   * - Progress
     - Fill wait bound (``CHECK_FILL_WAIT``)
     - invariant
     - invariant
   * - Progress
     - No request is refused in a loop (``CHECK_READ_LOOP``, ``CHECK_FILL_LOOP``)
     - error at the clock
     - error at the end of the cycle

Cover statements make sure that reads collide, that a fill write is refused,
that a checked wait reaches its limit, that a fill write wins outright in the
ECO revision, that a written one comes back from a read, that zero words
reach the crossbar and, with job ends, that a generator waits for the round.
Rumur reports a cover that is never reached as an error. A run that passes a
wait bound of N therefore also shows a wait of exactly N.

The deadlock check is weak in both models. A generator may always step without
a read and the fill writer may always stay idle, so a state without a way out
cannot arise from the arbitration itself. The wait bounds and the loop check
carry the progress argument instead.

Loop check
~~~~~~~~~~

Rumur checks safety properties, and its ``liveness`` property only asks that
from every state some state with the property can be reached. With free stall
and fill inputs that holds trivially, and rumur has no fairness or temporal
property that could state "refused forever". A wait bound that fails shows
one wait of that length only, however large the bound.

The loop check shows an unbounded wait directly. At the end of a cycle in
which the chosen requester was refused, the clock rule (the cycle rule in the
pipeline model) may copy the whole model state into a mark. The wait counters
are left out of the copy, and so is the fill age in the base revision, because
no rule reads them. A grant to the marked requester drops the mark. If the
state at the end of a later cycle that refused it again equals the mark, the
run stops with ``request refused in a loop``. The cycles between the mark and
that point can then repeat forever with the same inputs, and the requester is
refused in every pass and never granted. Every such loop passes the end of a
cycle that refuses the requester, so marking only there loses none of them.
The mark doubles the state vector of every run, but it adds states only where
a loop check is on.

With job ends the step counts are part of the copy. They only grow within a
round, and the round cannot end while the marked generator holds a refused
read, so a read loop can close only with endless jobs.

Running
-------

``make model`` runs the 36 runs of the results table below.
``make model-mutants`` runs the deliberately broken models. Without the top
Makefile, ``make -f model/model.mk model`` does the same from the repository
root. A target fails when rumur or the C compiler is missing.

A run that states a bound must pass. A run one refusal below a bound, a run
of a bound that the base revision does not meet and a loop run must each stop
with their own message (``MODEL_EXPECT``), and the target fails if such a run
passes or stops with another error. Every wait bound that holds is therefore
seen to fail one refusal short. Given the settings of the ECO fill loop on one
bank, which has no loop, ``messages_fill_loop`` passes and its target fails
with ``did not fail with: request refused in a loop`` (tried at commit
e658cc8 with ``MODEL_SET`` and ``MODEL_BUILD`` given to make).

Each run generates ``build/model/NAME.m``, ``NAME.c``, the verifier ``NAME``
and its output ``NAME.out``. The verifiers of the passing runs use
``MODEL_THREADS`` threads, four unless the environment sets it. The runs that
must find a counterexample use one thread, because only then is the search
strictly breadth first and the printed trace the shortest.

A verifier that has not answered after ``MODEL_TIMEOUT`` seconds (1,800) is
stopped, and its target fails whatever the run expects. With
``MODEL_TIMEOUT=2`` given to make, ``messages_three_read_job2`` failed with
``no answer in 2 s``.

Results
-------

The figures below come from ``make model`` at commit 6ea1ecd, with rumur
2025.02.02 and GCC 12.4 on a 15-core machine that was running a place and
route job beside the models. The runs went one after another, at the lowest
priority and with ``MODEL_THREADS=2``. A time is the wall time of the verifier.
The whole target took 35 minutes.

.. list-table:: Configurations
   :header-rows: 1

   * - Name
     - Model
     - Generators
     - Banks
     - Words a bank
   * - M2
     - messages
     - 2
     - 2
     - 2
   * - M1
     - messages
     - 2
     - 1
     - 1
   * - M3
     - messages
     - 3
     - 1
     - 1
   * - P2
     - pipeline
     - 2
     - 2
     - 2

A bound is a number of refusals of one request. A loop run has no bound and
is reported as "none". The loop-free runs show the loop check passing where a
bound holds, so that a loop run does not stop on every mark.

Endless jobs
~~~~~~~~~~~~

.. list-table:: Runs with endless jobs
   :header-rows: 1

   * - Run
     - Revision
     - Configuration
     - Property
     - Bound
     - Result
     - States
     - Time
   * - ``messages_base``
     - base
     - M2
     - read wait
     - 1
     - holds
     - 10,772,920
     - 82 s
   * - ``messages_base_read_below``
     - base
     - M2
     - read wait
     - 0
     - fails, as required
     - 934
     - 0 s
   * - ``pipeline_base``
     - base
     - P2
     - read wait
     - 1
     - holds
     - 613,716
     - 101 s
   * - ``pipeline_base_read_below``
     - base
     - P2
     - read wait
     - 0
     - fails, as required
     - 5,016
     - 1 s
   * - ``messages_three_endless_read_loop``
     - base
     - M3
     - read wait
     - none
     - refusal loop found
     - 2,702,791
     - 42 s
   * - ``pipeline_eco``
     - ECO
     - P2
     - read wait and fill wait
     - 1 and 4
     - both hold
     - 684,916
     - 117 s
   * - ``pipeline_eco_read_below``
     - ECO
     - P2
     - read wait
     - 0
     - fails, as required
     - 5,016
     - 0 s
   * - ``messages_one_bank_eco_endless_read_loop``
     - ECO
     - M1
     - read wait
     - none
     - refusal loop found
     - 2,370,796
     - 25 s
   * - ``messages_three_eco_endless_read_loop``
     - ECO
     - M3
     - read wait
     - none
     - refusal loop found
     - 2,745,567
     - 45 s
   * - ``messages_starve``
     - base
     - M2
     - fill wait
     - 4
     - fails, as required
     - 9,728,868
     - 151 s
   * - ``pipeline_starve``
     - base
     - P2
     - fill wait
     - 4
     - fails, as required
     - 42,616
     - 3 s
   * - ``pipeline_starve_long``
     - base
     - P2
     - fill wait
     - 32
     - fails, as required
     - 902,724
     - 241 s
   * - ``messages_fill_loop``
     - base
     - M2
     - fill wait
     - none
     - refusal loop found
     - 2,698,053
     - 31 s
   * - ``pipeline_fill_loop``
     - base
     - P2
     - fill wait
     - none
     - refusal loop found
     - 520,460
     - 84 s
   * - ``messages_eco``
     - ECO
     - M2
     - fill wait
     - 4
     - holds
     - 11,618,544
     - 87 s
   * - ``messages_one_bank_read_loop_free``
     - base
     - M1
     - read wait
     - no loop
     - no loop found
     - 621,375
     - 3 s
   * - ``messages_one_bank_eco_fill_loop_free``
     - ECO
     - M1
     - fill wait
     - no loop
     - no loop found
     - 912,615
     - 5 s
   * - ``messages_eco_fill_below``
     - ECO
     - M2
     - fill wait
     - 3
     - fails, as required
     - 8,612,092
     - 133 s
   * - ``pipeline_eco_fill_below``
     - ECO
     - P2
     - fill wait
     - 3
     - fails, as required
     - 8,584
     - 0 s

With endless jobs the read wait bound is one refusal with two generators in
the base revision, in both models, and in the ECO revision of the pipeline
model. Zero fails in each. With three generators there is no bound in either
revision, and the ECO revision of the messages model has none with two
generators either. The fill wait of the base revision has no bound in either
model, and in the ECO revision it is four refusals in both, with three
failing.

The ECO loop with two generators was found in M1, not M2. M2 holds every run
of M1, with both requesters on bank 0 word 0 and bank 1 idle, so the loop is
one of M2 too. A loop search in M2 itself, with the model of commit e6ff9ff,
was stopped after 10 minutes at 45.6 million states without an answer. Before
the loop check the two runs then listed as misses showed these faults as
failed bounds of two, ``messages_eco_read_wait`` in M2 (12,940,420 states,
206 s) and ``messages_three_read_wait`` in M3 (1,512,789 states, 26 s), both
run again at commit c2c4b95.

Job ends
~~~~~~~~

.. list-table:: Read wait runs with job ends
   :header-rows: 1

   * - Run
     - Revision
     - Configuration
     - Job steps
     - Bound
     - Result
     - States
     - Time
   * - ``messages_three_read_job1``
     - base
     - M3
     - 1
     - 2
     - holds
     - 961,556
     - 11 s
   * - ``messages_three_read_job1_below``
     - base
     - M3
     - 1
     - 1
     - fails, as required
     - 7,174
     - 0 s
   * - ``messages_three_read_job2``
     - base
     - M3
     - 2
     - 3
     - holds
     - 6,182,894
     - 70 s
   * - ``messages_three_read_job2_below``
     - base
     - M3
     - 2
     - 2
     - fails, as required
     - 1,136,153
     - 19 s
   * - ``messages_three_read_loop_free``
     - base
     - M3
     - 1
     - no loop
     - no loop found
     - 2,827,102
     - 29 s
   * - ``messages_three_eco_read_job1``
     - ECO
     - M3
     - 1
     - 3
     - holds
     - 1,123,776
     - 12 s
   * - ``messages_three_eco_read_job1_below``
     - ECO
     - M3
     - 1
     - 2
     - fails, as required
     - 865,543
     - 18 s
   * - ``messages_three_eco_read_job2``
     - ECO
     - M3
     - 2
     - 5
     - holds
     - 7,998,877
     - 88 s
   * - ``messages_three_eco_read_job2_below``
     - ECO
     - M3
     - 2
     - 4
     - fails, as required
     - 7,994,897
     - 186 s
   * - ``messages_three_eco_read_loop_free``
     - ECO
     - M3
     - 1
     - no loop
     - no loop found
     - 17,829,199
     - 183 s
   * - ``messages_one_bank_eco_read_job1``
     - ECO
     - M1
     - 1
     - 2
     - holds
     - 68,157
     - 1 s
   * - ``messages_one_bank_eco_read_job1_below``
     - ECO
     - M1
     - 1
     - 1
     - fails, as required
     - 55,617
     - 1 s
   * - ``messages_one_bank_eco_read_job4``
     - ECO
     - M1
     - 4
     - 3
     - holds
     - 1,053,809
     - 7 s
   * - ``messages_one_bank_eco_read_job4_below``
     - ECO
     - M1
     - 4
     - 2
     - fails, as required
     - 1,049,540
     - 13 s
   * - ``messages_one_bank_eco_read_loop_free``
     - ECO
     - M1
     - 2
     - no loop
     - no loop found
     - 1,611,776
     - 10 s
   * - ``pipeline_round_eco``
     - ECO
     - P2
     - 4
     - 1, and 4 for the fill wait
     - both hold
     - 431,152
     - 73 s
   * - ``pipeline_round_eco_read_below``
     - ECO
     - P2
     - 4
     - 0
     - fails, as required
     - 5,016
     - 0 s

With job ends every read wait has a bound, and the loop check passes where it
found the endless-job loops. Each loop-free run with job ends has the settings
of an endless-job run that finds its loop, apart from ``JOB_STEPS``. In the
messages model with one bank and jobs of J steps the bounds are the following.

.. list-table:: Read wait bound with jobs of J steps
   :header-rows: 1

   * - Generators
     - Revision
     - Bound
     - J = 1
     - J = 2
     - J = 3
     - J = 4
   * - 2
     - base
     - 1
     - 1
     - 1
     - 1
     - 1
   * - 2
     - ECO
     - 2 + floor(J/4)
     - 2
     - 2
     - 2
     - 3
   * - 3
     - base
     - J + 1
     - 2
     - 3
     - 4
     -
   * - 3
     - ECO
     - J + 2 + floor(J/2)
     - 3
     - 5
     - 6
     -

The two-generator bound of the base revision is that of ``messages_base``,
which the count gives for any job. The other figures come from the runs above
and from single runs of the same model outside ``make model``, listed below.
Each of those passed at its bound, so its cover shows a wait of exactly that
length and one refusal less must fail.

.. list-table:: Single runs outside make model
   :header-rows: 1

   * - Generators
     - Revision
     - J
     - Bound
     - States
     - Time
   * - 3
     - base
     - 3
     - 4
     - 26,426,413
     - 296 s
   * - 3
     - ECO
     - 3
     - 6
     - 36,787,258
     - 399 s
   * - 2
     - ECO
     - 2
     - 2
     - 236,888
     - 2 s
   * - 2
     - ECO
     - 3
     - 2
     - 549,794
     - 4 s
   * - 2
     - ECO
     - 5
     - 3
     - 1,766,084
     - 11 s
   * - 2
     - ECO
     - 8
     - 4
     - 5,192,741
     - 34 s

They used the rules of commit eab4631 and two threads. The runs of three steps
with three generators take about five minutes or more, so ``make model`` stops
at two steps.

Each figure is the count of the specification (Read wait) with the steps of
the other generators. With three generators, generator g+2 is the one before
g, and with two, g+1 is the only other one. In the base revision one refusal
comes from g+1 and every further one takes a step of g+2. In the ECO revision
fill wins add one win from an age built before the wait and one for every four
grants to the others.

The pipeline model with ``ROUNDS`` keeps the ECO read wait of one refusal and
the fill wait of four with two generators.

A state of M2 takes 370 bits and one of P2 290 bits, about half of
each being the mark. The largest runs peaked at 660 MB (``messages_starve``,
one thread) and 760 MB (``messages_eco``, four threads) resident at commit
5d5ec79.

Loop checks that must pass in M2 and P2 were tried and stopped after 10
minutes without an answer: the base read loop and the ECO fill loop in P2
(1.3 and 1.8 million states) and the ECO fill loop in M2 (41 million states).
The loop check with three generators and jobs of two steps was stopped after
10 minutes at 68.8 million states, so the loop-free runs with three
generators use jobs of one step. A pipeline run with three generators and
``ROUNDS`` fails a read wait limit of 1 and of 2, and at a limit of 3 it was
stopped after five minutes at 3.6 million states without an answer.

Broken models
~~~~~~~~~~~~~

Each broken model is a one-line ``sed`` edit of a copy. Its run must fail with
the message in the table, and the target fails if the edit does not apply.

.. list-table::
   :header-rows: 1

   * - Run
     - Edit
     - Caught by
   * - ``messages_two_grants``
     - the fill writer is granted when a read wins its bank
     - at most one grant per bank
   * - ``messages_lost_write``
     - the macro ignores writes
     - macro holds every landed write
   * - ``messages_lost_zero``
     - zero words are dropped after issue
     - every issued step is on its way to the tile
   * - ``messages_stuck_fill``
     - a refused fill write is never presented again
     - deadlock
   * - ``pipeline_two_grants``
     - the generator after the winner is granted too
     - two grants on one bank in a cycle
   * - ``pipeline_early_upcoming``
     - the restructured loop loads the request after next one step too early
     - restructured registers hold the current and next step
   * - ``pipeline_wrong_register``
     - the restructured loop presents its next request instead of its current one
     - restructured loop grants differently
   * - ``pipeline_lost_write``
     - the macro ignores writes
     - macro holds every landed write
   * - ``pipeline_early_zero``
     - zero words skip one stage
     - every issued step is on its way to the tile
   * - ``pipeline_wrong_step``
     - the macro output carries the wrong step number
     - step reaches its tile out of order
   * - ``pipeline_late_win``
     - the ECO win is registered when the write has waited four cycles
     - fill wait bound
   * - ``messages_early_round``
     - the next round starts when one generator has ended its job, in the run of ``messages_three_read_job2``
     - read wait bound

All twelve failed as required at commit 6ea1ecd (``make model-mutants``,
two threads a run, and one for ``messages_early_round``, which stops after
5,663,729 states in about two minutes).

Counterexamples
---------------

Cycles count from the first cycle after reset. Every generator is unstalled
unless a step says otherwise, and all pointers start at generator 0.

Fill starvation, messages model, base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Cycle 0. Generator 0 reads bank 0 word 0, generator 1 steps without a
   read, and the fill writer presents a write of 0 to bank 0 word 0. Bank 0
   grants generator 0 and refuses the write.
#. Cycles 1 to 4. The same requests repeat. Generator 0 wins bank 0 every
   time and the write is refused again.
#. After cycle 4 the write has been refused five times, one more than the
   bound. It stays refused for as long as some read wants bank 0 in every
   cycle.

Fill starvation, pipeline model, base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Reset with a dilation other than 1 and no edge tile, so every step of
   generator 0 reads bank 0 and every step of generator 1 reads bank 1.
#. Cycle 0. The fill writer presents a write of 0 to bank 0 word 0. Generator
   0 reads bank 0 and wins. Generator 1 reads bank 1.
#. Cycles 1 to 4. Generator 0 reads bank 0 at each step and wins each time.
   The write is refused in every cycle.
#. After cycle 4 the write has been refused five times. With no stall it waits
   until generator 0 leaves bank 0, which at this dilation is the end of the
   job.

In the full design each generator reads only its own bank class at dilations
above 1, so in the base revision a fill write into a class that a running
generator uses waits for the rest of that job.

Fill refused in a loop, base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``messages_fill_loop`` cycle 0 has no reads and no write. In cycle 1
generator 0 reads bank 0 word 0 and wins, and the fill writer presents a write
to the same word, which is refused. The mark is taken at the end of cycle 1.
Cycle 2 repeats cycle 1, and its end equals the mark. The loop is one cycle
long.

In ``pipeline_fill_loop`` the job is at a dilation other than 1 with no edge
tile. The fill writer presents a write to bank 0 word 0 in cycle 2 and is
refused, and the mark is taken. Generator 0 reads bank 0 at every step, and at
the end of cycle 6 its counter has come round the four steps of the job and
the state equals the mark. The loop is one pass of the job, with the write
refused in each of its four cycles. ``pipeline_starve_long`` shows the same
case as a wait of 33 refusals, from cycle 0 to cycle 32, with no stall.

Read refused in a loop, three generators, endless jobs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``messages_three_endless_read_loop`` and
``messages_three_eco_endless_read_loop`` print the same trace. The fill writer
stays idle throughout.

#. Cycle 0. Generators 0 and 1 read the bank and generator 2 steps without a
   read. Generator 0 wins, the pointer moves to generator 1 and generator 1 is
   refused. The mark is taken.
#. Cycle 1. Generator 1 is stalled. Generator 2 reads the bank and wins, and
   the pointer moves past generator 1 to generator 0.
#. Cycle 2. Every generator is stalled.
#. Cycle 3. Generator 0 reads the bank and wins against the reissued read of
   generator 1, and generator 2 steps without a read. The state equals the
   mark.

Cycles 1 to 3 can repeat forever. Generator 1 presents once every three cycles
and loses every time, because while it is stalled the pointer moves past it
to the next winner. The arbiter of dce_bank moves its turn the same way.
Every pass takes a step of generators 0 and 2, so the loop lasts only while
their jobs do. With job ends generator 1 is granted at the latest once both
have ended theirs.

Read refused in a loop, ECO revision, two generators, endless jobs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``messages_one_bank_eco_endless_read_loop`` uses one bank of one word.

#. Cycles 0 to 2. Generator 0 reads the bank and wins, generator 1 steps
   without a read, and a fill write presented in cycle 0 is refused three
   times.
#. Cycle 3. Generator 0 is stalled. Generator 1 reads the bank and wins, the
   write is refused a fourth time and its win is registered.
#. Cycle 4. Generator 0 presents a new read, generator 1 steps without a
   read, and the fill write wins outright. Generator 0 is refused and the mark
   is taken.
#. Cycles 5 to 8. Generator 0 is stalled. The fill writer presents a new
   write, generator 1 reads the bank and wins in every cycle, and the write is
   refused four times and its win is registered.
#. Cycle 9. Generator 0 reissues, generator 1 steps without a read, and the
   fill write wins outright. Generator 0 is refused and the state equals the
   mark.

Cycles 5 to 9 can repeat forever. Generator 0 presents once every five cycles
and loses to a fill win each time, although the pointer points at it
throughout. The pipeline model does not reach this case, because there no
generator reads one bank in four cycles running while the other waits for it.
Each fill win takes four steps of generator 1, so with job ends the loop
stops when generator 1 ends its job.

Read wait with job ends
~~~~~~~~~~~~~~~~~~~~~~~

``messages_three_read_job2_below`` stops when generator 2 is refused a third
time. The fill writer stays idle.

#. Cycle 0. All three generators read the bank. Generator 0 wins and the
   other two are refused.
#. Cycle 1. Generator 0 is stalled. Generator 1 wins against generator 2,
   and the pointer moves to generator 2.
#. Cycle 2. Generators 1 and 2 are stalled. Generator 0 reads the bank, wins
   and ends its job, and the pointer moves to generator 1.
#. Cycle 3. Generator 1 wins against generator 2 a third time and ends its
   job.

Generator 2 is then alone and wins in cycle 4. Its first refusal came from
generator 0, the one after it, and the other two from generator 1, one for
each step of its job.

``messages_three_eco_read_job2_below`` stops when generator 0 is refused a
fifth time.

#. Cycles 0 to 3, two rounds. Generator 0 reads the bank and wins in every
   cycle, and generators 1 and 2 step without a read. A fill write presented
   in cycle 0 is refused four times, and its win is registered.
#. Cycle 4, the third round. Generators 1 and 2 are stalled. The fill write
   wins and refuses the new read of generator 0.
#. Cycle 5. Generator 2 is stalled. Generator 1 reads the bank and wins
   against generator 0, as the pointer still points at it. A new fill write
   is refused.
#. Cycle 6. Generator 1 is stalled. Generator 2 wins against generator 0, and
   the pointer moves to generator 0. The write is refused again.
#. Cycle 7. Generators 0 and 2 are stalled. Generator 1 wins and ends its
   job, and the pointer moves to generator 2. The write is refused a third
   time.
#. Cycle 8. Generator 2 wins against generator 0 and ends its job. The write
   is refused a fourth time and its win is registered.
#. Cycle 9. The fill write wins and refuses generator 0 a fifth time.

Generator 0 is then alone and wins in cycle 10. The grants of cycles 5, 6
and 8 both refuse it and age the second fill write, and the grant of cycle 7
ages the write while generator 0 is stalled.

Bounds one refusal short
~~~~~~~~~~~~~~~~~~~~~~~~

* ``messages_base_read_below``. In cycle 0 both generators read bank 0
  word 0, generator 0 wins and generator 1 is refused once.
* ``pipeline_base_read_below`` and ``pipeline_eco_read_below`` print the same
  trace. At dilation 1 generator 0 is stalled in cycle 1 while generator 1
  advances, and in cycle 2 both read bank 1. Generator 0 wins and generator 1
  is refused once.
* The other runs with job ends that stop one refusal short follow the same
  pattern as the two traces above, with fewer steps.
  ``pipeline_round_eco_read_below`` prints the trace of
  ``pipeline_eco_read_below``, which ends before any job does.
* ``messages_eco_fill_below`` and ``pipeline_eco_fill_below``. Generator 0
  reads bank 0 in cycles 0 to 3 and wins each time. A fill write to bank 0
  presented in cycle 0 is refused four times, and its win is registered at the
  end of cycle 3. It would be granted in cycle 4.

What the models leave out
-------------------------

* Sizes are two generators, two banks of two words and one-bit data, against
  four generators and eight banks of 256 words. The three-generator runs and
  the ECO read wait runs with two generators use the messages model with one
  bank of one word. No run has four generators. The four-generator read wait
  bound of the specification is counted from the runs with two and three.
* Jobs in the messages model have one to four steps in ``make model`` and up
  to eight in the single runs, against 27 sweeps of at least 8 steps in the
  design. The bound grows with the job length as the count predicts for every
  length that was run, and longer jobs are argued, not run. Runs of three
  steps with three generators take five minutes or more and are left out of
  ``make model``.
* Data is tracked for one word. An address mix-up between two words of a bank
  in the RTL would not show here.
* The messages model lets every step read any word, and every job of a
  round has the same number of steps. The pipeline model has a single job
  shape of four steps that repeats, and it waits for the round only with
  ``ROUNDS``. Neither loads a new job with other parameters, and neither
  models a round queue, reset during operation or the slab order and slab
  end of the fill writer, which may write any word at any time.
* The stall bits are free inputs. Result collection itself is not modelled.
  In the design a stall bit is high only while its tile is ahead of the
  others, and whether result collection can produce the stall patterns of the
  long read waits above is not checked.
* The messages model returns read words two cycles after the grant. Only the
  pipeline model has the full latency.
* The crossbar is 2-to-2 and routes by the owner that travels with each
  operation.
* Rumur liveness properties are not used (see Loop check). A loop run shows
  that one input sequence refuses a request forever. A wait bound that holds
  shows that no input sequence refuses one request more often.
* The pipeline model has no three-generator run that ends (see Results).

Decisions for the specification
-------------------------------

The rules of the protocol leave the following points open. The models take the
choice given here.

.. list-table::
   :header-rows: 1

   * - Point
     - Choice in the models
   * - Load of the tile input register
     - The bank output register holds the word in cycle n+3 and the tile input register loads it at the end of n+3.
   * - Zero words
     - A zero word runs through two per-generator stages and joins the bank path at the crossbar in n+2, so that it reaches the bank output register with a read's latency.
   * - Crossbar select
     - The generator index of each grant is registered beside the bank address register and carried to the macro output cycle, where it selects the bank output register.
   * - Reads after a stall
     - A stall stops new presentations only. Reads already granted keep flowing, so a tile must take up to three more words after its stall bit rises.
   * - Stall of a refused generator
     - A refused generator that is stalled keeps its request and presents it again in its first cycle without stall.
   * - Pointer when the fill wins
     - The pointer of a bank moves only when a read wins, so it stays put when the fill write is granted, in either revision.
   * - Pointer after reset
     - Every pointer starts at generator 0.
   * - Read order against writes
     - The last write is taken in grant order. Reads and writes of one bank pass the same address register one cycle apart, so no bypass is needed.
   * - Fill writer
     - A refused write is presented again unchanged. A new write may be presented in the cycle the writer has it.
   * - ECO age
     - The age counts refusals of the current write and clears on its grant. The win bit is set at the end of a cycle in which a write of age 3 is refused, and the write is granted in the next cycle, after four refusals.
   * - Read wait bound
     - Counted in refused presentations of one request, with stalled cycles left out. With endless jobs, one refusal with two generators in the base revision, and no bound with three generators in either revision, nor with two in the ECO revision of the messages model. With job ends, bounded by the steps left in the other generators' jobs, as given above. The specification states the read wait with this result.
   * - Fill wait
     - Unbounded in the base revision, as shown above, which the requirements accept. Four refusals with the ECO.
   * - Next job and the restructured loop
     - Modelled only for a job that starts again with the same parameters (``ROUNDS``). When a job starts, both request registers must be loaded from the new job, and the request after next that is computed in the last two steps of a job must come from the parameters of the job that follows, or the generator must wait.
