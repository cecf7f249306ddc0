Protocol models
===============

The slot reservation protocol of ``lss_scheduler`` (occupancy ring, head,
commit, retry and tick) is checked with two small Murphi models before its
RTL is written. The message model treats every unit as a process that
exchanges messages, so it covers every order in which searches, commits,
ticks and issues can meet. The pipeline model steps the commit pipeline one
``core_clk`` cycle at a time with the cycle table, the port priorities and the
issue buffer of the specification. Both are checked exhaustively with rumur.

You run them with::

    model/murphi/run.sh              # both models, exits non-zero on any failure
    model/murphi/run.sh --self-test  # every broken case must be rejected

The script needs the Debian package ``rumur`` and a C compiler. It writes the
generated C, the verifiers and their logs to ``build/murphi/``, compiles with
``-O2 -mcx16 -pthread`` and runs each verifier on 4 threads. It is not part of
CI.

Scaled size
-----------

Both models keep the specification's rules and shrink its sizes to the
smallest at which two engines can meet on one slot, one tile and one qubit.

.. list-table::
   :header-rows: 1

   * - quantity
     - specification
     - models
   * - engines
     - 4
     - 2
   * - ring rows
     - 64
     - 4
   * - slot number
     - 7 bits, modulo 128
     - modulo 8
   * - legal commit distance d
     - 2 to 63
     - 2 to 3
   * - scoreboard distance
     - 2 to 64
     - 2 to 4
   * - tiles
     - 16 x 16
     - 3 x 3 grid (message), 5 abstract tiles (pipeline)
   * - qubits, operations
     - 128, 16-entry window
     - 3 qubits, 3 operations
   * - issue buffer, release queue
     - 2, 8
     - 2, 2

Fields that carry no information are undefined (an idle engine's slot, row
and path, an empty mailbox entry, a reservation whose slot has passed, the
commit registers between commits) so that equal states compare equal.

Message model
-------------

``model/murphi/ring_messages.m`` has these processes: dispatch with its
window and scoreboard, two engines, the ring (copy A reads), commit, the
issue buffer and the fabric, the tick source and the patch map. They
exchange the messages below through mailboxes of depth 2. A process that
receives a message its state does not expect stops the check with an error.

.. list-table::
   :header-rows: 1

   * - message
     - from, to
     - contents
   * - search request
     - dispatch, engine
     - operation, slot
   * - row read, row data
     - engine, ring, engine
     - slot, row
   * - search done
     - engine, commit
     - engine (the path stays in the engine)
   * - commit grant
     - commit, engine
     -
   * - commit result, retry
     - commit, engine
     -
   * - issue
     - commit, fabric
     - operation, slot
   * - release
     - tick, patch map
     - move source tile

The engine floods the 3 x 3 grid from its row and the patch map and traces
back north, east, south, west first. A tick is one atomic step that clears
the head row, advances the head, raises scoreboard entries, resets F and
passes due move sources to the patch map. Ticks are otherwise free to come
at any point, so a search can outlive many ticks and its slot number can
wrap.

The start state selects one of six programs of three instructions each.
Patches stand on tiles 0, 2 and 6 unless noted.

.. list-table::
   :header-rows: 1

   * - program
     - instructions
     - what it exercises
   * - 0
     - merge q0 q1, move q2 to tile 1, merge q0 q1
     - S1 and the patch-map check on a merge path
   * - 1
     - move q2 to 7, move q1 to 6, merge q0 q2
     - two chained moves onto one tile
   * - 2
     - move q2 to 2 (held by q1), move q1 to 8, merge q0 q1
     - a move onto a held tile
   * - 3
     - tile 1 defective, q2 on 3: move q2 to 8, merge q0 q1, merge q2 q1
     - flood failure with a pending move (return to window)
   * - 4
     - tiles 1 and 4 defective, q2 on 3: merge q0 q1, merge q1 q2, move q2 to 7
     - unroutable retirement
   * - 5
     - q2 on 8: merge q0 q1, merge q2 q0, merge q1 q2
     - merges that compete for the middle tiles

Pipeline model
--------------

``model/murphi/commit_pipeline.m`` has one rule, a ``core_clk`` cycle, whose
inputs are the ``tick`` and ``issue_ready`` pins and whether each searching
engine finishes in that cycle. Within the cycle it applies, in this order:
the registered tick's head advance, commit cycles 3 and 4, 2, 1 and 0, the
copy A read, the engines, the ring and table writes, the issue port and the
tick's row clear. Ring copies A and B are single-port, so the model raises an
error when two accesses meet on one copy in one cycle. It has only these
stalls and priorities:

* A write to copy A (commit or tick clear) holds an engine's read for a cycle.
  Between engines the lowest index reads first.
* A tick clear in commit cycle 3 wins, and the commit compares the slot with
  the new head and writes in cycle 4.
* Commit waits before cycle 0 while the issue buffer is full.
* The next grant comes in the cycle after the write, and reads the written row.

Operations 0 and 2 are merges of q0 and q1, each with two candidate paths
(over tile 1 or tile 3). Operation 1 moves q2 from tile 2 to tile 1, so the
S1 rule and the patch-map check are exercised on every interleaving. The
search length is free, so a search can end in any cycle.

Properties
----------

Both models check the properties below after every step. Rumur also reports
a state with no enabled rule.

.. list-table::
   :header-rows: 1

   * - kind
     - property
   * - ownership
     - no tile is reserved twice in one slot
   * - ownership
     - an operation is pushed for issue only with 2 <= d <= 3, and the fabric
       never takes it after its slot has become the head
   * - ownership
     - no live reservation shares the head's row unless it is the head slot
   * - data
     - every ring row (both copies in the pipeline model) equals the union of
       the paths committed to its slot and not yet cleared
   * - data
     - every scoreboard entry stays at 2 <= d <= 4, and F is at or after every
       live reservation with d(F) >= 1
   * - order
     - the live slots of one qubit follow program order, and the fabric takes
       one qubit's operations in program order
   * - S1
     - no path committed in a later slot than a move crosses the move's
       destination, and no live path crosses a patch where it stands
   * - unroutable
     - only an operation that the program marks unroutable is retired
   * - deadlock
     - from every reachable state a state is reachable in which every
       operation has been issued or retired (rumur ``liveness``)

Results
-------

These figures are from three runs of ``run.sh`` on 4 threads. A full run,
compilation included, takes about 2.5 minutes.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - ring_messages.m
     - 2,979,976
     - 10,682,040
     - 110 to 131 s
     - no error
   * - commit_pipeline.m
     - 165,879
     - 2,030,080
     - 23 to 24 s
     - no error

Both pass only with the four rules proposed under Findings. Each broken case
in ``tests/cases/murphi/`` is a patch that turns one rule off, or back to its
drafted form. ``run.sh --self-test`` applies it to a copy of its model, and
rumur rejects each copy with its own message.

.. list-table::
   :header-rows: 1

   * - case
     - change
     - rumur reports
   * - ring_messages_no_distance_check.patch
     - commit drops d >= 2
     - scoreboard entry outside 2 to 4
   * - ring_messages_held_destination.patch
     - Finding 1 rule removed
     - liveness violated (program 2)
   * - commit_pipeline_no_clear_priority.patch
     - commit writes in a tick cycle against the old head
     - operation pushed at d = 1
   * - commit_pipeline_grant_during_clear.patch
     - Finding 2 rule removed
     - copy B read and clear in one cycle
   * - commit_pipeline_back_to_back_ticks.patch
     - Finding 3 rule removed
     - commit deferred twice
   * - commit_pipeline_registered_ready.patch
     - Finding 4 rule removed
     - fabric takes one operation twice

Findings
--------

Each finding is a counterexample to the protocol as drafted. The rule that
the models now assume must be added to the specification, and each case
must be added to the testbench, with the expected outcome given here.

Finding 1, a move onto a held tile never ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Program 2: q2 moves onto tile 2, where q1 stands, and a younger instruction
moves q1 away. The move's flood succeeds, because a target tile is always
allowed, and its commit fails on the marked destination. It retries in every
slot, waits for ticks and starts again, with no end. Moves serialise, so the
younger move that would free the tile never dispatches. The same happens
without any later move. Nothing is retired or flagged, and the window fills
behind it.

Proposed rule: at dispatch, a move whose destination is marked in the patch
map and is not the source of an entry in the release queue is rejected as
illegal. Every older move has committed by then, so only the release queue
can still free the tile.

Testbench case: load the patch table with q0, q1, q2 on three tiles, enable,
and send ``move q2 -> tile(q1)``, ``move q1 -> a free tile``,
``merge q0 q1``, with ``tick`` every 32 cycles and ``issue_ready`` high. The
first move must be rejected (ILLEGAL = 1, ``err_illegal`` set, ERROR_INSTR
holding it), and the other two must issue, the merge ending on q1's new
tile. A second case sends the first move alone and checks the same.

Finding 2, a grant reads copy B while a tick clears it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cycle table reads copy B in commit cycle 0 and the tick clears the old
head row in both copies in the cycle after the pin. When the two meet, the
single-port copy B can do only one of them. Either the commit works on a
wrong row or the cleared row keeps its old paths, which then stand 63 slots
ahead.

Proposed rule: commit does not grant in a cycle in which a tick clears the
ring. It grants in the next cycle, so the latency of that commit is 5
cycles.

Testbench case: send one merge on idle qubits and pulse ``tick`` so that it
is registered in the cycle in which the engine reports done. Repeat with the
pulse one cycle earlier and later. The merge must be written and issued once
in a legal slot. Then send an operation that needs the same tiles 63 slots
after the cleared head. It must be placed there and not later.

Finding 3, back-to-back ticks defer a commit twice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``tick`` high in two consecutive cycles, the first clear lands on
commit cycle 3 and the second on the deferred write in cycle 4. The table
has no rule for a second deferral, and the 5-cycle commit bound is broken.
Copy A reads are held for as long as the ticks last.

Proposed rule: ``tick`` pulses are at least two ``core_clk`` cycles apart.
The fabric's tick period is far longer, so the rule costs nothing. With it a
commit write never falls in a tick cycle, so the scoreboard and F updates of
a commit never meet the tick's scoreboard raise or F reset, and no priority
between them is needed.

Testbench case: drive ``tick`` with a two-cycle period around one commit,
with the pulses on every phase of cycles 0 to 4. The merge must be written by
cycle 5 or retried when its slot is no longer at d >= 2. A testbench check
must flag two ``tick`` pulses in consecutive cycles as a stimulus error.

Finding 4, a registered ``issue_ready`` issues an operation twice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer takes place at every edge with ``issue_valid`` and ``issue_ready``
high, and ``issue_valid`` comes from a register. If the buffer pops on
``issue_ready`` registered at the pin, as the input rule asks, the block
learns of a transfer one cycle late and holds the same operation valid for a
second edge, which the fabric takes again.

Proposed rule: ``issue_ready`` drives the pop of the issue buffer directly,
as the one exception to the rule that every input is registered before use.
Its 650 ps input budget leaves about 500 ps for the pop enable.

Testbench case: one merge, ``issue_ready`` held high. Exactly one transfer
must be seen, and ISSUED must read 1. Repeat with ``issue_ready`` toggling
every cycle and with it low for a full tick period after the commit.

Decisions
---------

These choices were made while writing the models and must be written into
the specification the same way.

* A retry after a failed commit starts after the failed slot. If the head
  has passed that slot, or it lies beyond the horizon, the retry is computed
  as a fresh dispatch from the scoreboard.
* An engine that waits for a tick computes its slot again from the
  scoreboard and F after the tick, like a dispatch. The RTL instead continues
  with the slot after the failed one, now within the horizon, which is
  equivalent for safety because commit checks every slot against the present
  state.
* Commit grants the finished engine with the oldest operation. Copy A reads
  of engines that request in the same cycle go lowest engine index first.
  No engine starves, because an engine searches for several cycles after
  each read.
* A move's source is freed at the tick whose old head is the move's slot.
  The model lets the patch map clear the bit later, which only blocks more.
* A move counts as pending for the unroutable rule from dispatch (or while it
  is older in the window) until its source has been freed.
* A search may outlive more than 64 ticks, so its slot number wraps. This is
  safe because commit checks the row, the patch map, F and the distance
  again against the present state. The message model lets ticks run freely
  during a search and finds no fault.
* The fabric's obligation (to take an operation before its slot becomes the
  head) is a constraint on the tick input. The late-issue path is therefore
  not reached in either model.

What the models leave out
-------------------------

Both models start from a cleared ring (F = H + 1), so core reset, ring
initialisation, the ring-clear command, enable and disable and the patch-map
rebuild are not checked. Split, measure and inject, basis sides, illegal
opcodes, the intake queue, AXI4-Lite and the counters are left out. The
message model makes each commit one step between grant and write, allows at
most two ticks in that step, and leaves cycle timing to the pipeline model.
The pipeline model runs one fixed program with two candidate paths per merge
and no unroutable case, which the message model covers. Neither model was
cut down for run time.

Neither model holds the lead or a tick count. Each search starts at the
minimum distance of 2 (``MIN_DIST``) or later, as the scoreboard, the furthest
slot or a failed slot demand, which is the start that a lead of no ticks
gives, and ticks may fall in any step. A larger lead only starts a search
further from the head, which the models do not try. The 3.3 change, which
widens the lead and counts the tick of a search's launch cycle, therefore
leaves both models as they are, and its rules are checked by the bench runs
of the change instead (*Verification*, section Releases 3.2 and 3.3).
