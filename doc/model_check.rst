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
reset, which gives eight jobs. The job repeats.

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
   * - ``CHECK_FILL_WAIT``
     - checks that a fill write is refused at most ``FILL_WAIT_LIMIT`` (4) times
   * - ``CHECK_READ_WAIT``
     - checks that a read is refused at most once per other generator, plus once in the ECO revision
   * - ``GENERATORS``, ``BANKS``, ``WORDS``
     - model size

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

Cover statements make sure that reads collide, that a fill write is refused,
that a fill write wins outright in the ECO revision, that a written one comes
back from a read and that zero words reach the crossbar. Rumur reports a cover
that is never reached as an error.

The deadlock check is weak in both models. A generator may always step without
a read and the fill writer may always stay idle, so a state without a way out
cannot arise from the arbitration itself. The two wait bounds carry the
progress argument instead.

Running
-------

``make model`` runs the six required runs. ``make model-mutants`` runs the
deliberately broken models. ``make model-misses`` runs the checks that fail at
present. Without the top Makefile, ``make -f model/model.mk model`` does the
same from the repository root. A target fails when rumur or the C compiler is
missing.

Each run generates ``build/model/NAME.m``, ``NAME.c``, the verifier ``NAME``
and its output ``NAME.out``. The verifiers use four threads. The runs that
must find a counterexample use one thread, because only then is the search
strictly breadth first and the printed trace the shortest.

Results
-------

All runs below used rumur 2025.02.02 and GCC on a 15-core machine. A time is
the wall time of the verifier.

.. list-table::
   :header-rows: 1

   * - Run
     - Model
     - Revision and checks
     - States
     - Time
     - Verdict
   * - ``messages_base``
     - messages
     - base, read wait
     - 10,772,920
     - 34 s
     - no error
   * - ``messages_starve``
     - messages
     - base, fill wait
     - 9,728,868
     - 121 s
     - fill wait bound fails, as required
   * - ``messages_eco``
     - messages
     - ECO, fill wait
     - 14,346,152
     - 46 s
     - no error
   * - ``pipeline_base``
     - pipeline
     - base, read wait
     - 613,716
     - 43 s
     - no error
   * - ``pipeline_starve``
     - pipeline
     - base, fill wait
     - 42,616
     - 3 s
     - fill wait bound fails, as required
   * - ``pipeline_eco``
     - pipeline
     - ECO, read and fill wait
     - 684,916
     - 50 s
     - no error
   * - ``messages_eco_read_wait``
     - messages
     - ECO, read and fill wait
     - 12,940,420
     - 174 s
     - read wait bound fails (open)
   * - ``messages_three_read_wait``
     - messages, three generators, one bank of one word
     - base, read wait
     - 1,512,789
     - 22 s
     - read wait bound fails (open)

A state of the messages model takes 183 bits and one of the pipeline model
143 bits.

In the ECO revision no fill write is refused more than four times, in either
model. In the base revision the bound fails in both. The read wait bound holds
in the base revision with two generators in both models, and in the ECO
revision of the pipeline model. It fails in the two runs of ``model-misses``.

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

All eleven failed as required.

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

Read refused without bound, messages model, ECO revision (open)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Cycle 0. Both generators read bank 0 and the fill writer presents a write
   to bank 0. Generator 0 wins and the pointer of bank 0 moves to generator 1.
   Generator 1 and the write are refused.
#. Cycles 1 to 3. Generator 1 is stalled. Generator 0 reads bank 0 and wins
   each cycle. The write is refused three more times, and at the end of cycle
   3 the win for bank 0 is registered.
#. Cycle 4. Generator 1 is unstalled and reissues its read. Generator 0 steps
   without a read. The fill write wins bank 0 outright and generator 1 is
   refused a second time.
#. Cycles 5 to 8. Generator 1 is stalled again. The fill writer presents a new
   write to bank 0, and generator 0 reads bank 0 in every cycle, so the new
   write is refused four times and its win is registered.
#. Cycle 9. Generator 1 reissues and loses to the second fill win. That is its
   third refusal, one more than the bound of two.

Cycles 5 to 9 can repeat forever. Generator 1 presents its read once every five
cycles and is refused each time, although the pointer of bank 0 points at it
throughout. A result-collection stall that repeats every five cycles is enough.
The pipeline model with its job does not reach this case, because there no
generator reads one bank in four cycles running while another waits for it.

Read refused without bound, three generators, base revision (open)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This run uses three generators and a single bank of one word.

#. Cycle 0. Generators 0 and 2 read the bank and generator 1 steps without a
   read. Generator 0 wins, the pointer moves to 1 and generator 2 is refused.
#. Cycle 1. Generators 1 and 2 read the bank and generator 0 steps without a
   read. Generator 1 wins, the pointer moves to 2 and generator 2 is refused a
   second time.
#. Cycle 2. Generator 2 is stalled. Generator 0 reads the bank and wins, and
   the pointer moves past generator 0 to generator 1.
#. Cycle 3. Generator 2 reissues and generator 1 reads the bank. The pointer
   points at generator 1, which wins. Generator 2 is refused a third time,
   one more than the bound of two.

Cycles 2 and 3 can repeat forever. The pointer passes a stalled generator, so
a generator that is stalled in every other cycle can lose every time it
presents. The design has four generators, so this applies to it.

What the models leave out
-------------------------

* Sizes are two generators, two banks of two words and one-bit data, against
  four generators and eight banks of 256 words. The only three-generator run
  is the messages model with one bank of one word.
* Data is tracked for one word. An address mix-up between two words of a bank
  in the RTL would not show here.
* The messages model lets every step read any word. The pipeline model has a
  single job shape of four steps that repeats. Neither loads a new job, and
  neither models job ends, reset during operation or the slab order of the
  fill writer, which may write any word at any time.
* The stall bits are free inputs. Result collection itself is not modelled.
* The messages model returns read words two cycles after the grant. Only the
  pipeline model has the full latency.
* The crossbar is 2-to-2 and routes by the owner that travels with each
  operation.
* Rumur liveness properties are not used. With free stall and fill inputs
  every state can reach every progress condition, so they would hold
  trivially.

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
     - Counted in refused presentations of one request, with stalled cycles left out. The bound is one less than the number of generators in the base revision and the number of generators with the ECO. Both bounds fail under some stall patterns, as shown above, and need a rule or an accepted limit.
   * - Fill wait in the base revision
     - Unbounded, as shown above. The specification should state whether the base revision is acceptable with it.
   * - Next job and the restructured loop
     - Not modelled. When a job starts, both request registers must be loaded from the new job, and the request after next that is computed in the last two steps of a job must come from the parameters of the job that follows, or the generator must wait.
