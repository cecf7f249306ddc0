===========================
lss_scheduler specification
===========================

``lss_scheduler`` schedules lattice-surgery operations for a 16 x 16 grid of
surface-code tiles that holds up to 128 logical qubits. It takes 64-bit
instructions from the compiler front end, finds a path of free routing tiles for
each operation in a future logical slot, reserves that path in an occupancy ring
of 64 slots and issues the operation, with its 256-bit path mask, to the
tile-controller fabric. The block is one flat ASAP7 design on ``core_clk``,
with an AXI4-Lite configuration port on ``cfg_clk`` at half that rate. With its
four engines it contains nine SRAM macros and about 50,000 placed standard
cells. Release 2.0 added a second speed grade, 900 MHz beside 800 MHz on
``core_clk``, and one layout serves both. Release 3.0 is the same design in an
outline 14% smaller (see `Outline`_). Release 3.1 stops each SRAM's clock in
the cycles in which it is not accessed, in the 3.0 footprint, with no change at
the ports (see `Clock gating`_ and `Power`_). Release 4.0 adds a 1 GHz grade.
It is a new layout in the 3.0 footprint, built from RTL that holds the tick
lead of release 3.3, and it is signed off at 1 GHz, 900 MHz and 800 MHz (see
`Clocks`_ and `Issue`_). The RTL of release 4.0 is frozen at commit ``5b8a6a4``.

Ports, formats and registers are specified in *lss_scheduler interface*.

Design overview
===============

Data flow
---------

An instruction passes through the units below in order. Each module is in its
own file.

.. list-table::
   :header-rows: 1
   :widths: 16 20 34 30

   * - Unit
     - Module
     - State
     - Function
   * - Intake
     - ``intake``
     - 256 x 64 SRAM queue, input register
     - Accepts ``instr_*`` transfers and queues them in order
   * - Window
     - ``window``
     - 16 entries in flops, age and dependency matrices
     - Holds the next 16 instructions and selects the oldest ready one
   * - Scoreboard
     - ``scoreboard``
     - 128 x 7-bit earliest free slot, in flops
     - Gives each qubit's earliest free slot and takes updates from commit
   * - Patch table
     - ``patch_table``, ``patch_map``
     - Two 128 x 64 SRAM copies, patch occupancy map, release queue
     - Reads both operands' tile and orientation in one cycle and tracks which
       tiles hold a patch
   * - Dispatch
     - ``dispatch``
     - Start-slot and engine registers
     - Computes the start slot, rejects illegal operations and hands the
       operation to a free engine
   * - Wavefront engine
     - ``wavefront_engine``, ``ENGINES`` copies
     - Front, reached, free and path registers (256 bits each), 64 x 256
       step-store SRAM
     - Floods one step a cycle, stores each front and traces the path back
   * - Occupancy ring
     - ``occupancy_ring``
     - Two 64 x 256 SRAM copies (A and B), head pointer
     - Holds 64 future slots by 256 tiles and clears the oldest slot on each tick
   * - Commit
     - ``commit_unit``
     - Row, path and write-data registers
     - Re-reads the slot row, checks for collisions, then writes the row or
       sends the engine to retry
   * - Issue
     - ``issue_port``
     - Two-entry 320-bit output buffer
     - Presents ``issue_*`` to the fabric
   * - Configuration
     - ``config_regs``
     - Tile map (256 x 2 bits), control, register bridge
     - AXI4-Lite slave on ``cfg_clk``

SRAMs and clock gates stand behind the wrappers ``sram_256x64``,
``sram_128x64``, ``sram_64x256`` and ``clock_gate``. They instantiate the kit
macros ``fakeram_256x64``, ``fakeram7_128x64`` and ``fakeram7_64x256`` and the
``ICGx*`` cells. Each SRAM has a one-cycle read. On a write cycle the read data
keeps the old word, and no logic uses read data from a write cycle.

The engine count is the parameter ``ENGINES`` of ``lss_scheduler``. It was set
to 4 from the first synthesis (see `Cell count and ENGINES`_), and figures that
depend on it are given for N = 4.

Grid and qubits
---------------

Tile *t* = 16 x row + col, with row 0 at the north and col 0 at the west. Its
neighbours are t - 16 (north, row > 0), t + 16 (south, row < 15), t + 1 (east,
col < 15) and t - 1 (west, col > 0). Side masks are 4 bits wide, with bit 0
north, bit 1 east, bit 2 south and bit 3 west.

The static tile map gives each tile a 2-bit code: 0 routing space, 1
magic-state port, 2 reserved, 3 defective. Only code-0 tiles are routable. Each
of the 128 logical qubits has its patch on one tile, recorded in the patch
table, and a patch normally stands on a code-0 tile.

Operation
=========

Intake
------

The front end writes instructions into the intake queue through an input
register. Because the queue is a single-port SRAM, each cycle holds either a write
from the port or a read into the window. A read takes priority whenever the
window has a free entry and the queue is not empty. The rules for
``instr_ready`` are given in *lss_scheduler interface*, section Instruction
port.

Window
------

The window holds 16 entries in flops, filled in order from the queue. When an
entry is written, its qubits are compared with those of the older entries and
the result is kept in a 16 x 16 dependency matrix. An entry is ready when no
older valid entry and no operation in an engine or in commit shares a qubit
with it. ``qubit_b`` counts only for merges. A move is also not ready while an
older move is in the window or in flight. Moves are therefore handled one at a time.

The oldest ready entry is selected through the age matrix and registered.
Operations on one qubit therefore issue in instruction order. An entry leaves
the window when its operation commits, is retired as unroutable or is rejected
as illegal. A move's entry leaves only when the move has left through the
issue port and its new tile is written into the patch table (see `Patch
table and patch occupancy`_).

Slots, head and horizon
-----------------------

The head *H* is the slot that the fabric executes now. It is a 7-bit count
modulo 128. Slot *s* uses ring row s mod 64, and its distance from the head is
d(s) = (s - H) mod 128. An operation is committed and issued only for a slot
with

    2 <= d(s) <= 63.

The lower bound gives the fabric at least one full tick period to accept an
operation before its slot starts. The upper bound keeps reservations off
the head's own row, which the next tick clears.

A search starts further ahead than the lower bound, because ticks pass while it
runs. A search that outlasts a tick period reaches commit at distance 1 from a
slot chosen at distance 2 and retries. Its retry starts at distance 2 again and
fails the same way, so every operation retries for as long as searches outlast
the tick period. This livelock was seen in simulation. Dispatch therefore keeps
a lead *L*, the minimum start distance, which is 2 plus the number of ticks
that the last resolved search saw between its start and its commit result. A
search is resolved when commit writes its row or sends it to retry, and only
then is the lead updated. Commit resolves a search only in a cycle without a
tick, so a tick that falls at the end of a search defers the result by a cycle
and is counted in the lead.

Each engine counts the ticks that its search sees in a 5-bit register that
holds 2 plus the count. The register holds 2 while the engine does not search,
or 3 in a cycle with a tick, adds one on each tick while it searches and stops
at 31. A search thus counts a tick in its launch cycle. Its start is measured
from the head of that cycle, so that tick brings its slot one closer as well.
When commit resolves a search, *L* takes that engine's count. A core reset sets *L* to 2, so *L*
lies between 2 and 31. Every new search and every retry starts at a distance
of at least *L*, taken from the lead that applies to it as follows, while
commit keeps the bounds above. A start is prepared in the cycle before it
launches. A retry prepared in the cycle of a commit result takes *L* from the
lead that this result sets. The retry of the search that the result sends back
is one of them, and so is a parked retry that the result wakes. A new search
prepared in that cycle takes *L* from the lead before the update. Later
searches and retries use the new lead. The commit result picks the lead that
a retry's floor comes from, because it arrives long before the distance from
the head, and one compare with that floor then serves both leads.

With ticks 8 cycles apart, the minimum that the interface allows, the longest
search (63 steps, about 137 cycles from launch to result) sees about 18 ticks,
a few more when commit queues its result behind those of other engines, so *L*
stays near 20, well below 31 and inside the 63-slot horizon. A search that
sees more ticks than the one before it reaches commit behind its minimum
distance and is sent back, as any search can be. Its retry is prepared from
the lead that its own result sets and commits unless it sees more ticks still.

Each tick advances the head by one. In the same cycle the row of the old head
is cleared in both ring copies.

The scoreboard holds sb[q], the earliest slot in which qubit *q* is free. Each
entry is kept with 2 <= d(sb[q]) <= 64. On each tick, an entry whose distance
has become 1 is raised to the new H + 2. An idle qubit then keeps a valid
entry however many ticks pass. A value at distance 64 means that the qubit must wait
for a tick. After reset all entries hold H + 2. On commit, sb[q] is set to the
committed slot + 1 for each operand qubit (both qubits of a merge, ``qubit_a``
otherwise).

The furthest committed slot *F* is the latest slot that holds a committed
reservation. Commit sets it to the later of *F* and the committed slot. When the
head passes *F*, it is set to H + 1, which means that nothing is reserved. After
a core reset *F* is H + 63, because the ring is then fully occupied, and a ring
clear sets it to H + 1.

Release history of the rule
---------------------------

Release 1.0 prepared the retry of a resolved search from the lead before the
update. When the result raised the lead, the retry started too close to the
head and could be sent back once more. Release 1.1 removes the retry that this
stale lead caused. Release 2.0 adds the 900 MHz grade without a functional
change. Its RTL is the release 1.1 RTL, this rule included, frozen at commit
``c3a1edd``.

Releases 1.0 to 3.2 count at most 3 ticks, so *L* lies between 2 and 5 there.
A search that sees 4 or more ticks reaches commit behind its minimum distance,
and its retry starts at *L* = 5 and fails the same way. Operations make
progress only while no search sees more than 3 ticks. A search of k flood
steps takes about 2k + 11 cycles from launch to result, so the longest one (63
steps) needs a tick period of at least 46 core cycles on those releases, and a
20-tile operation one of at least 17. Below these periods the RETRIES count
rises without bound and the operation stays in the window.

Those releases also leave out a tick in the launch cycle, which brings the slot
one closer all the same. A retry launches in the cycle after its result, so
when the tick period divides the search's launch-to-result time plus one and
a launch falls on a tick, every retry launches on a tick, reaches commit at
distance 1 and is sent back again. This can happen at any tick period up to
about 150 cycles, the longest launch-to-result time with commit queueing.
Release 3.3 counts that tick and widens the count to the rule above, by a
metal-only change over the 3.2 base layers. From release 4.0 the rule is part
of the RTL, and the fabric's only obligation is the 8-cycle tick spacing of
*lss_scheduler interface*, section Tick.

Dispatch
--------

Dispatch reads the patch table for both operands (copy A by ``qubit_a``, copy B
by ``qubit_b``) and the scoreboard, and rejects the operation if it is illegal
(see `Illegal operations`_). The start slot is the later of the operands'
scoreboard slots, compared by distance, and at least L slots after the head.
For a move it is also no earlier than *F*. It is then advanced to the first slot
that no other engine is searching or committing. Concurrent searches then see
exact free maps. If no slot within the
horizon is left, the operation waits in dispatch for a tick or for an engine to
finish. Dispatch also holds while a patch-map rebuild runs, and a move waits
while the release queue is full.

Dispatch then hands the operation to a free engine with its source and target
tiles, their allowed sides and the ring row of the start slot.

From release 4.0 the candidate slots are prepared one cycle ahead. Each cycle
dispatch registers, for the window's operation and for each engine's retry,
the start slot and the three slots after it, each with a flag that says
whether it lies within the horizon, measured from the head that the next
cycle sees. The cycle of the launch only compares these candidates with the
slots of the searching engines and takes the first one that is free, so the
choice still reads the busy set that the previous launch left. A tick in the
cycle of the preparation is in the prepared distances, because they are
measured from the head after it, and the candidates are the slots that 3.3
computes in the launch cycle. No decision takes a cycle more than in 3.3, and
the cycle counts of the workload are unchanged.
Two RTL assertions stop any run in which two searching engines hold one slot
or the window's entry is launched while an engine still holds it.

Instruction semantics
---------------------

Each opcode gives the engine a source, a target and the sides through which the
path may leave the source and enter the target. The bit layout is in *lss_scheduler
interface*, section Instruction format.

A patch's required sides for a basis follow from the orientation bit *o* of its
patch-table entry and the basis bit *b* of the instruction. With b XOR o = 0 they
are north and south, otherwise east and west. With o = 0 the Z boundaries
therefore face north and south.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 21 21

   * - Opcode
     - Source
     - Target
     - Exit sides of source
     - Entry sides of target
   * - merge
     - tile of ``qubit_a``
     - tile of ``qubit_b``
     - required sides of ``qubit_a`` for ``basis_a``
     - required sides of ``qubit_b`` for ``basis_b``
   * - move
     - tile of ``qubit_a``
     - instruction ``tile``
     - all four
     - all four
   * - inject
     - instruction ``tile`` (a magic-state port)
     - tile of ``qubit_a``
     - all four
     - required sides of ``qubit_a`` for ``basis_a``
   * - split, measure
     - tile of ``qubit_a``
     - none
     - no flood
     - no flood

A split or a measure reserves its patch's own tile for one slot, and its path
mask is that tile alone. A move's destination must be routable and must not hold
a patch. The scheduler does not check that an inject's tile is a magic-state
port.

Wavefront engines
-----------------

**Free-map load.** The engine requests the row of its slot from ring copy A. A
write to copy A (commit, tick clear, initialisation or ring clear) takes
priority, and the read then waits one cycle. The row returns through two
register stages, a broadcast register shared by all engines and then the
engine's own register, where the free map is formed:

    free = routable AND NOT patch_map AND NOT row

The source and target are allowed in the flood whatever their state, because
they are patches or ports, but only through their allowed sides. The engine
also records whether the row was all zeros (an empty row).

**Flood.** Front 0 is the source tile alone and is written to row 0 of the step
store. At step k (1 to 63), the next front is the union of the north, east,
south and west neighbours of front k-1, masked by the free map and by the tiles
already reached. At step 1 only the source's exit sides are expanded, and the
target joins a front only from a tile across one of its entry sides. Each front
is written to row k of the step store, one step a cycle. The flood succeeds
when front k contains the target. It fails when front k is empty, or when step
63 ends without the target. An inject whose tile is its own patch's tile has
the target as its source. Its flood succeeds at once, and its path is that
tile alone.

**Trace.** The trace starts at the target and reads the step store from row
k-1 down to row 0, one row a cycle, with the address for row j issued while row
j+1 is in use. At each row it moves to the neighbour of the current tile that is
in that row, taking north, east, south and west in that order of priority. At
row k-1 only the entry sides of the target are considered, and the path enters
the target as the flood did. The tiles visited, source and target included, form
the path mask, and the path length is its population count.

A split or a measure skips the flood and the step store. Its path is the
patch's tile, checked against the loaded row. If that tile is reserved in the
row, the operation retries in the next slot.

The engine reports ``done`` with ``found``, ``row_empty`` and the path, and
holds them until commit or dispatch acknowledges them.

Commit
------

Commit takes one finished engine at a time, oldest operation first. The cycles
are counted from the grant.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Action
   * - 0
     - Grant the engine and read the slot's row from ring copy B.
   * - 1
     - Register the row, the engine's path mask and the slot.
   * - 2
     - Register the collision flag and the new row (row OR path). A collision
       is any of: a path tile already set in the row, a path tile marked in the
       patch map other than the operation's own end tiles, a move whose slot is
       earlier than *F*, a move whose destination is marked in the patch map.
   * - 3
     - Compare the slot with the head, counting a tick registered in this
       cycle. Without a collision and with 2 <= d(slot) <= 63, write the new row
       to both ring copies, push the operation into the issue buffer, update the
       scoreboard, *F* and (for a move) the patch map, and release the engine
       and, unless the operation is a move, its window entry. Otherwise the
       engine retries.

The own end tiles are the operand patches' tiles (both tiles for a merge, the
tile of ``qubit_a`` for the other opcodes).

Copy B has a single port, which a tick clear takes for one cycle. Commit
therefore does not grant in a cycle in which a tick clears the ring, and grants
in the next cycle instead. If a tick clears the head row in cycle 3, the commit
repeats its head comparison and writes in cycle 4.

Only one commit is in flight. The next grant, and with it the next read of copy
B, comes in the cycle after the write. A read in the cycle after a write to the
same row returns the new row. Back-to-back commits to one slot therefore see
each other without a bypass. When the issue buffer has no free entry, commit waits
before cycle 0.

Issue
-----

The issue buffer holds two operations, the one on the port and the one behind
it, and a single cycle of low ``issue_ready`` does not hold commit back.
Operations leave in commit order, with the slot in the header. An operation
that is still in the buffer when its slot becomes the head is issued all the
same, because withdrawing it would break the order on its qubits. The fabric's
acceptance rule and the late-issue count are given in *lss_scheduler
interface*, section Acceptance rule.

``issue_ready`` comes from the fabric late in the cycle. At 1 GHz it has
0.31 ns inside the block (see `Ports`_), so it drives only the clock-gate
enable of the port register, the valid bits of the two entries and two
registers that keep a copy of the transfer and of the port register's load.
All of them are placed beside the east edge. The block cannot use a
registered ready for the transfer itself, because it would then offer a
transferred operation for a second edge. The late flags of the two entries
and the late-issue event that feeds ``LATE_ISSUE`` and
``STATUS.err_late_issue`` follow the registered copy, one cycle behind, so
the event is raised in the cycle after the tick that makes an operation late
(up to release 3.3, in the tick cycle). This holds in every grade.

Commit's stall reads the valid bit of the second entry, a register, as in
3.3. Commit is granted only while the second entry is empty and pushes once
per grant, so a push always finds room, whatever ``issue_ready`` does in
between. An RTL assertion stops a run in which a push meets an occupied
second entry. The second entry loads on every push, and its valid bit alone
says whether it holds an operation. The valid and ready protocol is
unchanged, and one operation can still be transferred in every cycle. Had
the input missed its budget, the port would have taken at most one transfer
every two cycles, eight times the rate that the workload needs. The routed
layout meets the budget at 1 GHz (*lss_scheduler release notes*, Version
4.0), so the RTL holds no such fallback.

Retries and unroutable operations
---------------------------------

An operation retries in the next slot after a commit collision, after a flood
failure on a row that was not empty, and after a split or measure finds its tile
reserved. The retry starts at the slot after the failed one, or at distance L
if the head has passed the failed slot or the slot after it is closer than L,
and then obeys the dispatch rules. If no slot is left within the horizon, the
engine waits for a tick or for another engine to finish. The retry then
continues with the slot after the failed one, which the tick has brought within
the horizon, and is not dispatched afresh. There is no limit on the number of
retries.

A waiting retry is woken by a tick, a commit result or a failed search of
another engine. It looks for a slot again in the cycle after a commit result or
failed search, and in the second cycle after the rising edge that samples a
tick, however long it has waited. Its search therefore restarts a fixed number
of cycles after the tick. A retry that finds no slot in the same cycle as one of
these events does not wait, and looks again in the next cycle.

A flood that fails on an empty row met only the tile map and the patches. The
operation is retired as unroutable only if, in addition, no move is pending. A
move is pending while it is older in the window, in an engine, in the issue
buffer or in the release queue. A retired operation releases its engine and its
qubits, sets the sticky unroutable bit, increments the unroutable counter and
leaves its instruction readable over AXI4-Lite.

If a move is pending, the operation goes back to the window, its engine is
freed, and it becomes ready again after the next tick, when a source tile may
have been released.

Illegal operations
------------------

Dispatch rejects an operation as illegal, and never issues it, in these cases:

* opcode 5, 6 or 7,
* a merge whose two qubits are equal,
* an operation whose ``qubit_a`` entry in the patch table is not valid, or a
  merge whose ``qubit_b`` entry is not valid,
* a move to a tile that is not routable,
* a move to a tile that holds a patch which is not waiting for release (marked
  in the patch occupancy map and not the source of a release-queue entry).

A rejected operation releases its qubits, sets the sticky illegal bit,
increments the illegal counter and leaves its instruction readable, in the same
way as an unroutable one.

Every older move has left through the issue port before a move dispatches, so only the release
queue can still free a marked destination. Without the last rule such a move
would retry forever and hold back every later move. A move whose destination is
the source of a pending release is legal. It fails its commit check and retries
like any collision until the tick that frees the tile.

Patch table and patch occupancy
-------------------------------

The patch table has 128 entries, one for each qubit, in two SRAM copies. An entry
holds the tile, the orientation and a valid bit. Software writes both copies over
AXI4-Lite while the scheduler is disabled and idle. A move writes the new tile
of ``qubit_a`` into both copies in the cycle after it leaves through the issue
port, and its window entry leaves in the same cycle. A core reset empties the
issue buffer, so the table then holds, for each qubit, the tile of the last
move that reached the fabric. A dispatch read never meets a move's write to
the same entry, because no operation on the moving qubit is ready until that
write.

The patch occupancy map has one bit for each tile on which a patch stands. It is
kept in flops on ``core_clk`` and masks each flood. The rules for keeping it
are these:

* A move marks its destination when it commits.
* A move's source tile is freed when the head passes the move's slot. Commit
  places the tile and the slot in a release queue of 8 entries, and the tick
  that moves the head past the slot frees the tile.
* Commit checks each path, except its own end tiles, against the current
  map. This catches an operation whose free map was loaded before a move
  marked its destination.
* A move commits only in a slot no earlier than *F*. No committed path in a
  later slot can then cross its destination, which the patch will occupy from
  that slot on.

The map is kept as it is when the scheduler is disabled and enabled again. It is
rebuilt from copy A of the patch table, by a sweep over the 128 entries that
takes about 130 cycles, after a core reset and when the scheduler is enabled
after software wrote the patch table. A rebuild drops the pending releases.
A ``PATCH`` access or a table write takes copy A from the sweep for its cycle,
and the sweep reads that entry again in the next cycle, so every entry reaches
the map.
Software can therefore read the current patch positions from the table while
the scheduler is idle, and load new ones, and idle includes an empty release
queue so that a rebuild cannot free a tile the fabric still holds (see
`Enable`_).

Clocks and resets
=================

Clocks
------

The block is specified in three speed grades. One layout must meet all three.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Grade
     - ``core_clk`` period
     - ``cfg_clk`` period
   * - 1 GHz
     - 1.000 ns
     - 2.000 ns
   * - 900 MHz
     - 1.111 ns
     - 2.222 ns
   * - 800 MHz
     - 1.25 ns
     - 2.5 ns

The layout is built to the 1 GHz grade. The 900 MHz periods are 1111 ps and 2222 ps. The exact 1111.1 ps is not used
because it lies above the specification's 1.111 ns. In every grade ``cfg_clk``
comes from the same source as ``core_clk``, and its rising edges coincide with
every other rising edge of ``core_clk``. Only ``config_regs`` and the AXI4-Lite
port run on ``cfg_clk``. Paths between the two clocks are timed as a
synchronous path of one ``core_clk`` period, and the block has no
synchronisers. For this to hold, both clock trees must reach their registers
within 30 ps of each other at every corner.

The constraints of a grade set only its two clocks. They are read ahead of the
functional constraints, which give every budget in absolute time and are the
same for every grade.

The engines never read the AXI4-Lite copy of the tile map. They use a
``core_clk`` copy of the routable bits, loaded when the scheduler is enabled.
Counters and status live on ``core_clk`` and are read by ``config_regs``
through a request and acknowledge between the two clocks.

Enable
------

``STATUS.running`` shows the ``core_clk`` copy of ``CONTROL.enable``. The core
follows ``CONTROL.enable`` as a level, not as an edge. The copy turns on in the
first cycle in which ``CONTROL.enable`` is 1, no engine, commit or
issue-buffer entry is busy and no reset, initialisation, ring clear or
patch-map rebuild runs. Moves awaiting release do not delay it. In that
cycle the routable tiles are copied from the tile map, and a rebuild of the
patch occupancy map starts if the patch table was written since the last
rebuild. ``STATUS.idle`` reads 0 from that cycle while the copy is on, and
``STATUS.init_busy`` reads 1 from that cycle until such a rebuild ends, so
dispatch and the bring-up wait for the same rebuild. The copy turns off as soon
as ``CONTROL.enable`` is 0. Dispatch then stops, and the operations in the
engines, in commit and in the issue buffer finish.

The scheduler is idle when the copy is off, no engine, commit or issue-buffer
entry is busy and the release queue is empty. The release queue drains only as
ticks pass the slots of recent moves. Tile-map writes, patch-table accesses and
the ring clear are accepted only when ``CONTROL.enable`` is 0 and the scheduler
is idle.

Resets
------

Each clock has its own active-low reset, ``core_rst_n`` sampled by
``core_clk`` and ``cfg_rst_n`` sampled by ``cfg_clk``. Both are synchronous, so
all registers can use scan flops without an asynchronous pin. Each reset is
registered in its own domain before it fans out.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum low time
     - Derivation
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - The pin register delays the reset by one cycle, and every ``core_clk``
       register clears on the next edge. The ``cfg_clk`` side of the register
       bridge must also see the reset at an edge after that, to hold its
       access. ``cfg_clk`` samples on every second ``core_clk`` edge, and in the
       worst phase that is the second ``cfg_clk`` edge of the reset. Four
       ``core_clk`` cycles contain two ``cfg_clk`` edges in every phase.
   * - ``cfg_rst_n``
     - 2 ``cfg_clk`` cycles (4 ``core_clk`` cycles)
     - The pin register takes one ``cfg_clk`` cycle, and every ``cfg_clk``
       register clears on the next edge. The ``core_clk`` side of the bridge
       sees the registered reset on two of its edges in that time.

**core_rst_n alone** clears all ``core_clk`` state. The window, engines, commit
and issue buffer are emptied (``issue_valid`` low), the intake queue is
emptied, the head returns to 0, the scoreboard is set to H + 2, the counters,
sticky bits and error instruction are cleared and the enable copy is turned
off. The ``core_clk`` tile-map copy is cleared, and nothing is routable until
the next enable. After the reset, initialisation writes all ring rows as fully
occupied, one row a cycle in both copies (64 cycles), and rebuilds the patch
occupancy map from the patch table, whose SRAMs keep their contents.
``instr_ready`` stays low until both have ended.

``instr_ready`` and ``issue_valid`` are low from the first rising edge of
``core_clk`` that samples ``core_rst_n`` low, because their registers also take
the reset pin directly. The rest of the ``core_clk`` state clears one edge
later, through the pin register.

The rows start occupied because the fabric may still hold operations planned
before the reset. A row becomes free when a tick clears it, or at once by the
ring clear. The AXI4-Lite side is not reset. An access to a ``core_clk``
register during the reset or the initialisation is held until both have ended.
Because ``CONTROL.enable`` is not reset, a scheduler that was enabled turns on
again by itself once initialisation ends.

A tick while ``core_rst_n`` is low is ignored. The tick register masks the
pin with the reset pin itself, not with its register, so a tick at the first
edge that samples ``core_rst_n`` high is counted, and the head stays in step
with the fabric's count of the ticks that it sends. A tick during
initialisation advances the head, is counted and clears the head row, as any
tick does. The
initialisation sweep may write that row as fully occupied afterwards, which
only blocks more. A row left empty is also safe, because the slot that it then
serves starts 63 ticks later, when the fabric has executed every operation
planned before the reset.

**cfg_rst_n alone** resets the AXI4-Lite slave and the ``cfg_clk``
registers. The tile map returns to all zeros and ``CONTROL.enable`` to 0. While
the reset is low the port accepts nothing (``awready``, ``wready`` and
``arready`` low) and gives no response. The ``core_clk`` copy of the tile map
is not touched, and the running searches keep a consistent map. Clearing enable
stops new dispatch, and the operations in flight finish.

Ring clear
----------

``COMMAND.ring_clear`` writes all ring rows as empty, one row a cycle in both
copies (64 cycles), and sets *F* to H + 1. It is accepted only while the
scheduler is disabled and idle. Use it when the fabric holds no operation,
for example after power-up, to avoid waiting 64 ticks for the occupied rows to
drain. The patch occupancy map and the release queue are not changed.
``STATUS.init_busy`` is high while the ring clear runs.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``, 1 GHz
     - ``core_clk`` 1.000 ns, ``cfg_clk`` 2.000 ns
     - ``scan_en`` = 0
   * - ``func``, 900 MHz
     - ``core_clk`` 1.111 ns, ``cfg_clk`` 2.222 ns
     - ``scan_en`` = 0
   * - ``func``, 800 MHz
     - ``core_clk`` 1.25 ns, ``cfg_clk`` 2.5 ns
     - ``scan_en`` = 0
   * - ``shift``
     - ``core_clk`` and ``cfg_clk`` 10 ns
     - ``scan_en`` = 1

The block has 16 scan chains. Chains 0 to 14 hold the ``core_clk`` registers and
are balanced in length, 503 or 504 flops each at the first placement. Chain 15
holds the 638 ``cfg_clk`` flops and is the longest, so it sets the shift
length. Chains of equal length across the two clocks would need lockup latches,
which the approved cell list does not have. The chains are stitched by location
after the first global placement.
In the RTL ``scan_in[15:0]`` and ``scan_out[15:0]`` are ports, and each
``scan_out`` bit is tied low until stitching drives it.

Clock gating
------------

The ``clock_gate`` wrapper instantiates ``ICGx1_ASAP7_75t_R``, or a larger
``ICGx*`` cell where the fanout needs it, with its test enable tied to
``scan_en``. One gate switches each engine's 256-bit arrays, one each window
entry and one each group of scoreboard rows.

Since release 3.1 every SRAM and two more register groups have a gate of
their own. The reason is the power census of the 3.0 layout (run record
*Power census of release 3.0*): the kit's SRAM Liberty charges 1.345 pJ on
every edge of a macro's clock pin whatever ``ce_in`` is, so the nine SRAMs
drew 21.8 mW at 900 MHz while they were accessed in only 6.5 to 55.9% of the
workload's cycles.

.. list-table:: Clock gates added in release 3.1
   :header-rows: 1
   :widths: 22 38 40

   * - Gate
     - Enable
     - Why the enable is safe
   * - ``gate`` in each SRAM wrapper (``sram_64x256``, ``sram_128x64``,
       ``sram_256x64``), nine in all
     - ``ce``, the wrapper's own chip enable
     - The enable is ``ce`` itself, so it is true in every cycle of every
       access: engine writes and reads, ring reads and commit writes, tick
       clears, the ring initialization after ``core_rst_n``, the ring-clear
       command, queue writes and reads, patch table reads, the move's rewrite
       of both copies and AXI4-Lite writes. ``ce`` stays on the macro pin, so
       the data never depend on the gate, and a macro whose clock is stopped
       holds ``rd_out`` as one whose ``ce`` is low does.
   * - ``row_gate`` in ``commit_unit``
     - ``state`` is LOAD or CHECK
     - ``row`` loads only in those two states and holds in the others.
   * - ``map_gate`` in ``patch_map``
     - a sweep cycle with data, a mark, a queue front that has passed, or a
       clear (``core_rst_n`` or a rebuild start)
     - A map bit changes only on a rebuild set, a mark, a release or a clear.
       The enable covers each of them and is wider where it leaves out the
       patch table's read data and the release's priority.

Each SRAM wrapper checks its gated clock in every RTL run. In the high
phase after each ``core_clk`` edge, outside scan shift, ``gate_check`` stops
the run with ``clock gate check:`` if ``ce`` was high at the edge and the
macro's clock did not rise, and ``gate_idle_check`` stops it if ``ce`` was low
and the clock rose. ``make gate-check`` shows the checks stopping runs on
three faulted copies (*Verification*, section Release 3.1). In ``shift`` mode
``scan_en`` holds every gate open, so the SRAMs and all scan flops are clocked
in every shift cycle as before 3.1.

Each SRAM's gate stands at the end of the SRAM's own clock branch, beside its
clock pin and at least two rows from the north and south core edges, so the
gated net is one short wire and the branch keeps its own tap on the
``core_clk`` tree (see `Placement`_). The layout gives the SRAM gates the
drive of a tree buffer (``ICGx5``), because the RTL's ``ICGx1`` took about
190 ps to drive a 25 fF SRAM clock pin at the slow corner. The layout sizes
the gate as it sizes every other cell, and the sign-off's equivalence proof
covers the swap. The gate's delay and the SRAMs' arrivals are given in
`Register to register`_.

Performance
===========

Workload
--------

Throughput is measured on a workload with a tick every 32 core cycles and 64
active qubits, placed so that merge paths are near 20 tiles. Instructions are
always offered, and the figures are taken after warm-up over at least 200
operations. The run prints ``FIGURE cycles_per_op``, ``FIGURE engines`` (read
from ``CAPABILITY``) and ``FIGURE path_tiles`` (mean population count of
``issue_path`` over the measured operations). The specification's limits are
cycles_per_op x engines <= 64 and path_tiles >= 18. The 1 GHz and 900 MHz
grades must also sustain one operation per 16 cycles of their clock, counted
as

    1000 / (cycles_per_op x period in ns) >= 62.5 (1 GHz) or 56.25 (900 MHz).

The 800 MHz grade has no limit in time.

The ring never fills on this workload, and the figure measures the engines
rather than the fabric. At the target rate the scheduler commits 32 / (64/N) = N/2
operations per tick period, 2 at N = 4 and 2.5 at N = 5. With at most two
qubits per operation, that is at most five qubit uses per tick period, and a
qubit is used on average once in about 13 tick periods. Its scoreboard entry
has fallen back to H + 2 before it is used again, so operations start within a
few slots of the minimum start distance L. Concurrent searches take different
slots, and each row has room for several disjoint 20-tile paths among the 192
tiles that the patches leave. The reservations therefore stay far inside the
horizon of 63.

Throughput budget
-----------------

The requirement is one operation per 64/N core cycles, 16 at N = 4. One engine
must then finish an operation every 64 cycles. A 20-tile operation holds an
engine for about 49.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Step
     - Cycles
     - Basis
   * - Hand-over from dispatch
     - 1
     - Start fields registered by the engine
   * - Free-map load
     - 3
     - Copy A read, broadcast register, engine register
   * - Flood
     - 20
     - 19 steps reach a tile 19 steps away, and one cycle registers the result
   * - Trace
     - 21
     - 19 row reads, one cycle of read latency and one to present the path
   * - Commit
     - 4
     - Cycles 0 to 3 of the commit table
   * - Total
     - 49
     -

This leaves 15 cycles per operation, about 23% of the engine budget, for
dispatch waits, retries and queuing at commit. Because dispatch keeps
concurrent searches in different slots, collisions occur only near a full ring
and do not spend this margin on the workload. Commit takes at most 5 cycles per
operation against 64/N. At N = 5 it is busy at most 40% of the time.

Commit latency
--------------

The requirement allows at most 5 core cycles from a finished search to the
written row, without contention. Commit grants in cycle 0 and writes in cycle 3,
so the row is written 4 cycles after the search finishes. A tick clear takes
copy B for one cycle. In the cycle in which commit would grant, it moves the
grant one cycle later, and in cycle 3 it moves the write to cycle 4. Either
case gives 5 cycles. Tick pulses are at least 8 cycles apart (see
*lss_scheduler interface*, section Tick), so at most one tick clear falls
within a commit and the latency never exceeds 5 cycles. Only contention for
commit itself (another engine finishing first, or a full issue buffer) delays
the grant further.

Floorplan
=========

Outline
-------

The outline is a rectangle 1.5 times as wide as it is tall, sized for the
starting utilization of 56%, which counts the macros:

    core area = (standard-cell area + macro area) / 0.56

    width = sqrt(1.5 x core area), height = width / 1.5

At N = 4 the macros are six ``fakeram7_64x256`` (33.25 x 46.8 µm, four step
stores and two ring copies), two ``fakeram7_128x64`` (16.72 x 21.6 µm, the
patch table) and one ``fakeram_256x64`` (16.72 x 42.0 µm, the intake queue):

    macro area = 6 x 1,556.1 + 2 x 361.2 + 702.2 = 10,761 µm²

The netlist of the first synthesis gave a core of 213.84 x 142.56 µm. At RTL
freeze (commit ``c43f551``) the scan-inserted netlist held 6,341.9 µm² of
standard cells, which fixes the core at 214.272 x 142.830 µm (30,604 µm²,
55.9%), rounded up to whole rows and sites. The die is the same rectangle.

Release 3.0 keeps that netlist, 17,103 µm² with the macros, and puts it into a
die of 198.45 x 132.30 µm (490 rows by 3,675 sites, 26,255 µm²), because the
specification's die-area limit for 3.0 is 26,300 µm². The outline is frozen
as that size, not derived from a utilization, since 17,103 / 0.65 rounded up
to whole rows and sites gives 26,366 µm². It starts at 65.1% of the die and
65.7% of the core inset two rows, where the requirements start the outline at
56%. The floorplan of 3.0 is given in *lss_scheduler floorplan*.

Placement
---------

The plan below was drawn for an earlier estimate of 221 x 147 µm and N = 4,
with x measured from the west edge of the core. The columns keep their widths
from the west at the derived outline, and only the commit datapath narrows.
In release 3.0 the intake logic, engine strip and commit columns are 12, 52
and 18 µm wide and the middle band 37.6 µm tall, in the same order.
Each 64 x 256 macro is 46.8 µm tall.
The north and south rows take 93.6 µm and leave a middle band of about 49 µm.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Region
     - x (µm)
     - Contents
   * - North row, flush with the north edge
     - 0 to 17
     - Intake SRAM, flush west, pins east
   * -
     - 17 to 31
     - Intake logic
   * -
     - 31 to 64
     - Engine 0 step store, pins east
   * -
     - 64 to 128
     - Engine strip, with engine 0's tile array against x = 64 and engine 1's
       against x = 128
   * -
     - 128 to 161
     - Engine 1 step store, pins west
   * -
     - 161 to 188
     - Commit datapath
   * -
     - 188 to 221
     - Ring copy A, flush east, pins west
   * - South row, mirrored about the centre line
     - same
     - Patch-table copies stacked at the west, engines 2 and 3, commit
       datapath, ring copy B
   * - Middle band
     - 0 to 64
     - Instruction pins and input register, window, scoreboard, patch-table
       control and occupancy map, dispatch
   * -
     - 64 to 161
     - Engine control and path registers, free-map broadcast registers
   * -
     - 161 to 221
     - Commit control, issue buffer, issue pins on the east edge

The SRAM pins all lie on one long edge, on M4. On a 64 x 256 macro the 256
read-data pins fill one 12.3 µm window and the 256 write-data pins another.
Each engine's tile array (front and reached registers with their neighbour
logic, about 570 µm² at 60% density) is placed as a column about 12 µm wide
against its store's pin edge, ordered by bit, so no tile is more than about
25 µm from its write pin. The rest of each engine sits in the middle band
beside its strip, which gives each engine about 1,750 µm² in all.

Macros stand flush with the core edge or at least 14 µm from it, because
shorter rows get no tap cells. Each pin edge keeps a 5 µm channel for hold
buffers. The 1,024 path-mask wires of the four engines run along the middle
band on M4 and M6 and over the macros on M5 to M7, which the SRAMs do not
block. The scripts find the macros by master and hierarchy.

If the first synthesis sets N to 5, the fifth store and its strip go in the
middle band between the west logic and the engine control, and the floorplan is
redrawn and its area derived again before RTL freeze. N = 3 leaves out the
south row's second store.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Pins
     - Ports
   * - West
     - 66
     - ``instr_valid``, ``instr_ready``, ``instr_data[63:0]``
   * - East
     - 322
     - ``issue_valid``, ``issue_ready``, ``issue_header[63:0]``,
       ``issue_path[255:0]``
   * - South
     - 144
     - Clocks, resets, ``tick``, 106 AXI4-Lite pins, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``

The east edge is the densest, at about one pin per 0.44 µm of edge, which the
M4 and M6 tracks take easily. The pin order is given in *lss_scheduler
interface*, section Pin order.

Timing budget
=============

Register to register
--------------------

Timing is signed off at the slow corner (SS, 0.63 V, 100 °C) with 40 ps of
setup uncertainty and a 5% derate. This leaves the following time for a path
between ``core_clk`` registers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Budget
     - 1 GHz
     - 900 MHz
     - 800 MHz
   * - Period
     - 1.000 ns
     - 1.111 ns
     - 1.25 ns
   * - After setup uncertainty
     - 0.960 ns
     - 1.071 ns
     - 1.21 ns
   * - After the derate
     - about 0.91 ns
     - about 1.02 ns
     - about 1.15 ns
   * - After an SRAM read (see below)
     - about 0.6 ns
     - about 0.7 ns
     - about 0.8 ns

Hold is checked with 10 ps of uncertainty at the slow and fast corners.

The SRAMs have a typical view only, while the kit's own cells are 1.35 to 1.5
times slower at SS than at TT. The constraints therefore derate the late arcs
of the SRAMs (clock to output and setup) by 1.5, well beyond the 10% that the
timing sign-off asks for. Their 218 ps clock to output becomes about 330 ps,
which the last row of the table takes off the derated period. All SRAM figures
in this document and in the run records are estimates. The 50 ps hold on each SRAM
input costs one or two buffers a pin. The nine macros have 1,804 input pins, so
this adds about 1,800 to 3,600 buffers.

The paths most at risk are the trace step (read data through four 256-bit
reductions to the next tile), the commit collision reduction, the 16-entry
window select with its 64-bit output multiplexer, the 128-entry scoreboard read,
and the free-map and path buses that cross the die. Each is registered at both
ends. Each is split in the RTL if placed timing shows it within 5% of the
period. For release 2.0 this was judged at 1.111 ns. The first placement at
that period had no endpoint within 5% of it, and its worst setup slack was
+73.9 ps (run record *First placement and route at 900 MHz*, section Placement
by path class). No path was split. A flood step still takes one cycle, the
commit latency stays within 5 cycles, and the workload gives the cycle counts
of release 1.1.

For release 4.0 it was judged again at 1.000 ns (run record *Trial at 1 GHz
and the RTL rounds*). The trial placement of the 3.3 function had its worst
endpoints at the ``issue_ready`` input (-11.7 ps) and in dispatch's slot
choice (+5.9 ps). The issue port and the slot choice were changed in the RTL
without a stage of latency (see `Issue`_ and `Dispatch`_), so the cycle
counts of the workload are those of 3.3.

Since release 3.1 each SRAM's clock passes its own gate. The gate
(``ICGx5_ASAP7_75t_L`` in the layout) takes 56 to 67 ps at SS and 30 to 37 ps
at FF from its clock pin to the SRAM's, about 30 ps more than the leaf buffer
it replaced, so the SRAM branches leave the ``core_clk`` tree at the port net,
ahead of the root buffer. In the 4.0 layout the SRAMs are clocked 67.1 to
103.1 ps ahead of the register mean at SS and 33.5 to 64.0 ps at FF (3.1:
55.6 to 101.7 and 26.4 to 65.1 ps; 3.0: 35.6 to 84.0 and 13.1 to 52.3 ps). A
read path gains that lead, and an SRAM input path and the gate's enable lose
it. In the 4.0 layout the SRAM inputs took 54 hold buffers (3.1: 63), and the
worst SRAM gate enable had +172.7 ps of setup at SS at 1000 ps on the flow's
extraction (3.1: +222.3 ps at 1111 ps).

Ports
-----

Each port has its register next to its pin, with the exceptions given in
*lss_scheduler interface*, section Ports. Budgets are external delays,
counted from the mean arrival of the clock at the registers of the block. The
insertion delay of the clock tree is not charged to the port. The external
delays are the same in every grade, in nanoseconds, because the logic and
wires outside the block do not speed up with its clock. The internal share is
what is left of the period after the external delay and 40 ps of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 17 17 18

   * - Interface
     - Clock
     - External
     - Internal, 1 GHz
     - Internal, 900 MHz
     - Internal, 800 MHz
   * - ``instr_*``, in and out
     - ``core_clk``
     - 500 ps
     - 460 ps
     - 571 ps
     - 710 ps
   * - ``issue_*``, out and in
     - ``core_clk``
     - 650 ps
     - 310 ps
     - 421 ps
     - 560 ps
   * - ``tick``, ``core_rst_n``
     - ``core_clk``
     - 550 ps
     - 410 ps
     - 521 ps
     - 660 ps
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 550 ps
     - 1.410 ns
     - 1.632 ns
     - 1.91 ns
   * - ``s_axi_*``, in and out
     - ``cfg_clk``
     - 1.1 ns
     - 0.860 ns
     - 1.082 ns
     - 1.36 ns
   * - All ports in ``shift``
     - both
     - 2.0 ns
     - 7.96 ns
     - 7.96 ns
     - 7.96 ns

The issue port is the tightest. At 1 GHz each direction keeps 310 ps, about
0.29 ns after the derate. The timing sign-off accepts a port register whose
clock arrives up to 50 ps from the mean at 1 GHz (55.6 ps at 900 MHz), and a
register away from the mean gains or loses that offset on its port path. The issue
registers and the logic that ``issue_ready`` steers are therefore placed at
the east edge, with a clock arrival near the mean.

Each input is driven by ``BUFx4_ASAP7_75t_R``, and each output carries 5 fF.

Power
=====

Signals use M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps over
the logic and the macros, and M8 and M9 straps that carry only power. The IR
analysis feeds the grid from bump positions on M9, at a pitch that the power
plan derives, rather than from each strap end.

For IR analysis the macro power is scaled with the clock of each grade.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Grade
     - 64 x 256 macro
     - Smaller macro
     - Nine macros (N = 4)
   * - 1 GHz
     - 3.75 mW
     - 1.875 mW
     - 28.1 mW
   * - 900 MHz
     - 3.375 mW
     - 1.6875 mW
     - 25.3 mW
   * - 800 MHz
     - 3 mW
     - 1.5 mW
     - 22.5 mW

These figures are the IR allowance that the sign-off adds to each macro
whatever its activity, and they stay in release 3.1. Since release 3.1 the
workload power has a limit in each grade. It applies to the sign-off's power
figure (``power_mw``): every instance of the routed netlist at the typical
corner with the routed parasitics, at the grade's period, with the activity
of each pin from the simulation of the routed netlist on the testbench's
workload run, plus the allowance above. Each macro's own power, from its
Liberty and the activity of its pins, is part of it too.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Grade
     - Power on the workload, limit
     - Release 3.0, before the SRAM clock gates
   * - 1 GHz
     - at most 51.0 mW
     - not built
   * - 900 MHz
     - at most 46.0 mW
     - 54.95 mW
   * - 800 MHz
     - at most 41.0 mW
     - 48.98 mW

The power of the logic comes from the activity of the workload run. The static
drop must stay within 3% of the supply on each rail in every grade. Because the
block is flat, this limit is not shared with a lower level. The drop in the
chip grid down to the M9 straps of the block adds to it and belongs to the chip
budget.

Cell count and ENGINES
======================

``ENGINES`` is set to the value between 3 and 5 whose placed instance count
comes nearest 50,000. The first synthesis and placement at N = 4, recorded in
the run record *First synthesis and placement at ENGINES = 4* in the runs
folder, set it to 4. The placed count is derived from the synthesized netlist
in the steps below. Scan replaces flops one for one and adds no cells.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - N = 4
   * - Synthesized cells, with the 9 macros
     - 41,781
   * - Registers
     - 8,194
   * - Standard cells after placement, without taps, after the scan swap,
       port buffers and repair
     - 46,760
   * - Clock-tree buffers, one for about 18 flops (estimate)
     - about 460
   * - SRAM hold buffers (estimate, see `Register to register`_)
     - 1,800 to 3,600
   * - Placed standard cells
     - about 49,000 to 51,000

One more engine adds about 5,200 synthesized cells and one more 64 x 256 macro,
which puts N = 5 near 56,000 and N = 3 near 44,000 to 46,000. N = 4 is
therefore the value nearest 50,000. N = 3 and N = 5 were not synthesized.

The synthesized cells of each unit come from a run that keeps the units apart.
That run is about 2,400 cells larger than the flat one, because synthesis does
not optimise across the kept boundaries.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Unit
     - Synthesized cells
   * - ``wavefront_engine``, each
     - 5,121 to 5,212
   * - ``window``
     - 5,231
   * - ``config_regs``
     - 4,093
   * - ``scoreboard``
     - 3,791
   * - ``commit_unit``
     - 3,221
   * - ``dispatch``
     - 2,622
   * - ``patch_map``
     - 2,263
   * - ``issue_port``
     - 1,984
   * - ``occupancy_ring``
     - 935
   * - ``intake``
     - 409
   * - ``patch_table``
     - 46

Approved cells
==============

The block uses only the approved subset of the kit. The flow derives it from
the installed libraries at build time and removes these cells, and no others:

* cells with a drive strength below x1,
* AOI, OAI, AO and OA cells with a three-input group (for example
  ``AOI33`` or ``OAI321``),
* majority and adder cells,
* latches other than integrated clock gates.

RVT and LVT cells are otherwise free to use. SLVT cells may make up at most 32%
of the instances. No instance may be off the list, counting buffers, the clock
tree and hold fixes.
