============
Verification
============

The top-level testbench ``lss_tb`` (``tb/lss_tb.sv``) drives ``lss_scheduler``
through its ports only and checks every operation that leaves the issue port
against the reference model in ``model/lss_model.sv``. Both are written from
*lss_scheduler specification* and *lss_scheduler interface*. The testbench has
one top module, no DPI, no file access and no parameter override, and it runs
in Verilator with ``--binary --timing``.

Reference model
===============

The model is a SystemVerilog class in the package ``lss_model_pkg``. It keeps
the state that the specification makes visible or predictable:

* the tile map, the patch table, the patch occupancy map with its release
  queue, and the ``core_clk`` copy of the routable tiles,
* the head, counted in ticks from power-up, the ring row of every slot as the
  union of the paths issued for it, the scoreboard and the furthest committed
  slot *F*,
* every instruction by its tag, with one queue of pending tags per qubit,
* the counters, the sticky bits and the error instruction.

The flood and trace follow the engine: the first front leaves the source
only through its exit sides, the target joins a front only across one of its
entry sides, and the trace takes north, east, south and west in that order.
An inject from its own patch's tile has that tile alone as its path.
Because dispatch keeps concurrent searches in different slots, the row that the
model holds for a slot when an operation is issued is the row its engine
loaded. The model therefore predicts the exact path of every operation, also
under full load.

When an operation is issued, the model checks the following:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - Header
     - Bits 63:37 equal the instruction, bits 29:24 are zero, the tag is known
       and was not issued, rejected, retired or dropped by a reset.
   * - Order
     - The operation is the oldest pending one on each of its qubits.
   * - Slot
     - 1 <= d <= 63 when the fabric takes it (d = 2 at commit, less one tick in
       the buffer). A slot at the head or behind it is a late issue, allowed only
       where the test holds ``issue_ready`` low. The slot is no earlier than the
       scoreboard entry of each qubit, and a move is no earlier than *F*.
   * - Path
     - Equal to the model's flood and trace for that slot. A path that matches
       only with a just-released move source counted as free is accepted
       within two ticks of the release, because the release queue may clear
       the bit after the tick.
   * - Ring
     - No tile is shared with an earlier path of the same slot, counting the
       fully occupied rows after a core reset. A second map, kept across core
       resets and cleared only by a ring clear, holds what the fabric was given
       for each logical cycle and must not overlap either.
   * - Patches
     - The path crosses no patch other than its own end tiles, and a move's
       destination is free.

A move is judged illegal as dispatch judges it, after every older move has
finished. The model checks its destination when the move becomes the oldest
pending one. A destination that holds a patch and is not the source of a
queued release makes the move illegal.

For an operation sent while nothing else is in flight, the model also
predicts the slot, the number of retries and the outcome (issue, wait for a
tick, return to the window, unroutable, illegal). The testbench compares the
slot and the ``RETRIES`` increment exactly. After a wait at the horizon the
retry continues in the slot after the failed one, which after the tick is
the new horizon slot.

At the end of each step the testbench reads ``ISSUED``, ``ACCEPTED``,
``ILLEGAL``, ``UNROUTABLE``, ``LATE_ISSUE``, ``TICKS``, ``STATUS`` and
``ERROR_INSTR`` and compares them with the model. ``ERROR_INSTR`` must read
zero while no error has occurred since the last core reset. After an error it
must match the last one exactly only where the order of errors is fixed
(nothing else pending), and otherwise one of the errors seen.

Testbench
=========

The testbench drives its inputs a quarter period after each rising edge of
``core_clk`` and samples the ports on the falling edge, so no process of the
testbench races the design. ``cfg_clk`` runs at half the rate and rises with
every other rising edge of ``core_clk``. The ``core_clk`` period comes from
``+period_ns`` (default 1.25 ns).

Port checks that run in every test:

* ``instr_ready`` and ``issue_valid`` are low from the first rising edge that
  samples ``core_rst_n`` low (``PORT_RESET_EDGES`` in the model package), and
  ``instr_ready`` stays low for at least the 64 cycles of ring initialisation
  after the reset.
* The AXI4-Lite readies and responses are low from the third ``cfg_clk`` edge
  of a cfg reset on.
* An offer on the issue port, and an AXI4-Lite response, stays unchanged until
  it is taken.
* A write response comes only after both its address and data were taken, and
  a read response only after its address.
* Tick pulses are at least 8 ``core_clk`` cycles apart (a stimulus check).
* After ``CONTROL.enable`` is cleared, ``STATUS.idle`` stays low while the
  model still holds the release of a move source. The testbench sends ticks
  until ``idle`` rises, as the integration notes ask, before it touches the
  patch table.

The commit latency is not visible at the ports. An assertion in the commit unit
checks it during every testbench run against the bound given in
*lss_scheduler specification*, section Commit latency. Its window opens at
the grant, so a grant that a tick clear moves by one cycle is not counted.

A watchdog ends a run after 600,000 ``core_clk`` cycles. A run prints
``BENCH PASS`` as its last line only if every check passed, and otherwise
``BENCH FAIL`` followed by ``$error``.

Every run must also pass from any start state of the design and of the
testbench, because the gate-level runs start all registers, memories and
uninitialised testbench variables random or at all ones. The testbench
therefore sets its variables in its main ``initial`` block before their use, and
its clocks start low in their declarations, so that no edge occurs at time
zero. The model's associative arrays default to zero, because the simulator
adds a missing key with that default when it is read, and the model reads a
slot only after checking that it exists. No port is judged before a reset has
acted, as the port checks above show.

You build and run it from the repository root::

    verilator --binary --timing -Wno-fatal --top-module lss_tb -j 4 \
      -DLSS_DUT=lss_scheduler -DLSS_ENGINES=4 \
      --Mdir build/tb/obj_dir -o lss_tb \
      model/lss_model.sv tb/lss_tb.sv rtl/*.v tb/macros/*.v
    build/tb/obj_dir/lss_tb +test=workload +period_ns=1.25

For the five-engine derivative, give ``-DLSS_DUT=lss_scheduler_n5
-DLSS_ENGINES=5`` and add ``rtl/n5/lss_scheduler_n5.v``. A bench built
without the two defines stops at time 0.

``+seed=N`` changes the random stimulus, and ``+axi_trace`` prints the
AXI4-Lite signals at every ``cfg_clk`` edge.

Layouts
-------

The lattice layout has 64 patches on the odd rows and columns, routing on
the even ones and four magic-state ports (tiles 0, 15, 128, 240) placed so
that every patch keeps a route on both axes.

The directed layout has a defective wall down column 8 with one gap (tile 136)
between two patches, a patch walled in by four defective tiles (qubit 9), a
corridor in the south-east that only a patch standing in it blocks (qubits 16
to 18), two adjacent patches (qubits 7 and 8), two ports (48, 31) and a
reserved tile (163).

The ``sides`` run also uses three random layouts with 8 to 20% defective
tiles, some reserved tiles and ports, and 28 patches.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - Run
     - Cases
     - Review
     - Protocol models
   * - ``workload``
     - Lattice layout, a tick every 32 cycles, merges on pairs with 19 to 21
       tile paths, instructions always offered, ``issue_ready`` high. After 40
       operations it measures 240 and prints ``FIGURE cycles_per_op``,
       ``FIGURE engines`` (read from ``CAPABILITY``), ``FIGURE path_tiles`` and
       ``FIGURE cycles``. Every path is checked.
     - R8
     -
   * - ``axi``
     - Every register and its reset or loaded value, address bits 1:0, unused
       bits, unmapped addresses (SLVERR, reads zero), writes to read-only
       registers, every partial ``wstrb``, AW before W, W before AW and both
       together, refused ``TILE_MAP``, ``PATCH`` and ring clear while enabled
       (no change, and no error clear in the same write), ``init_busy`` during
       a ring clear, back-to-back writes in order, every ``TILE_MAP`` bit
       written as 1 and as 0, random response delays.
     - R4
     -
   * - ``sides``
     - Merges in all four basis combinations through patches on the wall, a
       row and the grid edge, injects, splits, measures with unused fields set,
       every kind of illegal operation and a later operation on their qubits,
       then up to 120 single operations of every kind on three random layouts with
       exact slot, path and retry prediction, and 40 concurrent routable
       merges with a tick every 37 cycles on each of them.
     - S3
     -
   * - ``slots``
     - A qubit idle for 195 and then 130 more ticks is placed at H + 2. A chain
       of 62 splits reaches H + 63 and the next waits for a tick. 62 merges
       fill the gap tile in every slot and a merge through it retries up to the
       horizon, waits and lands in the new H + 63. Injects collide on one port
       at commit. After a core reset an adjacent merge collides in every fully
       occupied row and lands after the first tick. On a layout with 128
       patches, every qubit gets a slot far ahead through a merge that its
       neighbour's chain of splits pushes, as ``qubit_a`` and as ``qubit_b``,
       and its next operations, also after a tick, must not land earlier.
       A chain of splits whose unused ``qubit_b`` field names the next qubit
       must leave that qubit at H + 2. Every qubit is then ``qubit_b`` of a
       merge at an exact slot, at two heads 32 slots apart. With the gap tile
       taken in every slot, merges through it wait at the horizon in engines
       1, 2 and 3 and are woken by a tick 300 or 301 cycles after their
       transfer, and a merge through it retries slot by slot in engine 2. After
       a core reset a measure waits at the horizon and a tick wakes it at seven
       offsets, the first of them in the cycle of its last retry. Ticks after
       the wait must give equal latencies to the issue.
     - R1, R7, R8
     - S4, S5
   * - ``commit_tick``
     - A tick at every offset from the instruction transfer to two cycles after
       the issue of one merge, then bursts of three ticks 8 cycles apart (the
       minimum spacing) at every offset around the commit. Each merge must
       land in H + 2 or a later legal slot, never at the head. A row cleared
       during the sweep then serves a merge in the horizon slot.
       ``issue_ready`` is held low across one tick (not late), across two with
       two merges buffered, and across ten with one (late, counter and sticky
       bit, error clear).
       One merge with ``issue_ready`` high gives one transfer, then 12 with
       ``issue_ready`` toggling every cycle, then 60 with random
       ``issue_ready``. Four merges sent together must take H + 2 to H + 5, and
       a fifth held to H + 3, H + 4 or H + 5 must pass the slots of the
       searches still running and land in H + 6. A disable while merges wait
       for an engine returns them to the window. Four ticks across four
       concurrent searches send every commit back, and the retries must land
       in H + 2 (the first, with the lead before its own result) and H + 5 to
       H + 7. An inject from its own patch's tile runs in each engine.
     - R2
     - S4, findings 2, 3 and 4
   * - ``unroutable``
     - A merge with a walled-off qubit retires, the error bit, counter and
       instruction read back, and later operations on both qubits issue. 20
       such merges among 40 routable ones all retire while the others issue.
       A merge retries on four occupied rows and retires on the first empty
       one. A merge blocked only by a moving patch returns to the window until
       the source is released, and a walled-off merge is not retired while a
       move is pending. With a move of qubit 0 still in the window, a
       walled-off merge in each of the 16 window entries, and in entry 5 with
       the move in entry 10, must wait in the window without failing again and
       retire only after the move's source is released. A move onto the tile
       that the move in entry 7 takes must wait for it and be illegal.
     - R3
     - S2
   * - ``moves``
     - A patch-table write with the scheduler disabled is seen by the next
       search (rebuild), a merge while a move source is still held, the
       idle wait across the release, the map kept through disable and
       enable, a move then merges across both of its tiles, two chained moves
       onto one tile, merges with moved qubits as either operand and a
       read-back of the moved entry, a move behind a merge committed eight
       slots ahead, merges searched while a move commits, a move that marks
       a tile on the path of a merge still searching (the merge must retry), a
       move onto a
       standing patch (illegal) that holds back no later move, a move onto
       the tile that an older move in the window takes (illegal) and one onto
       the tile it leaves (legal), and after a core reset a move onto the
       qubit's own tile (illegal) and back to its old tile. Last, a move marks
       tile 131 and then tile 138 on the path of an older merge that loaded its
       free map before, in the next slot, so that only the patch-map check of
       commit can stop the merge.
     - R6
     - S1, S6, finding 1
   * - ``cfg_reset``
     - ``cfg_rst_n`` alone in mid-traffic: a refused ``TILE_MAP`` write before,
       an access in the first cycle after, running operations finish on the
       old ``core_clk`` tile map, counters are kept. Then a reset of minimum
       length in each of 24 cycles of a ``TICKS`` read and of a ``PATCH``
       write.
     - R4
     -
   * - ``core_reset``
     - ``core_rst_n`` alone in mid-traffic, with an instruction and a
       ``core_clk`` register read in the first cycle after it, traffic on the
       fully occupied ring with no overlap of earlier paths, a ``TILE_MAP``
       write during initialisation and a ``CONTROL`` write answered during it,
       the same reset followed by a ring clear,
       then a reset of minimum length in each of 24 cycles of a ``TICKS`` read
       and of a ``PATCH`` write. Then a move caught by a reset while it is
       offered with ``issue_ready`` low, one whose push meets the first edge of
       the reset and one taken at that edge, each followed by its ``PATCH``
       entry, an inject that crosses the tile and a measure, and a tick at the
       first edge that samples ``core_rst_n`` high.
     - R5
     - S6
   * - ``reset_random``
     - Random levels on every input while both resets are low from time zero,
       then six rounds of traffic ended by a core reset, a cfg reset or both at
       their minimum length, on either phase of ``cfg_clk``, with random
       instructions offered during the reset.
     -
     -
   * - ``backpressure``
     - Directed layout, 150 operations of every kind including illegal ones,
       ``instr_valid`` offered 60% and ``issue_ready`` high 50% of the cycles,
       a tick every 41 cycles. Then the window is filled while the scheduler
       is stopped, 13 times, with a chain of merges on one qubit and one
       independent split in entry 1 to 13. The split must issue before every
       later merge of the chain, and entry 15 must wait for entry 14, with
       which it shares a qubit.
     - R8
     -
   * - ``floods``
     - Sixteen layouts of 16 sites 4 tiles apart block every tile once, by the
       tile map or by a patch. Each site injects from a free tile beside the
       blocked one into a patch beyond it that may only be entered across the
       blocked tile or from its far side, so the path must go round. Each site
       runs once in each engine, in groups of four sent after the engines
       drained. Straight injects along every row and column, and round each
       corner, then cross every tile in each engine. A move onto every tile of
       a fully defective map is illegal. Qubit 0 steps along row 8 and qubit 1
       follows onto the tile it left, with that tile's release in each of the
       8 release-queue entries. Eight further cases end the run (see
       `Cases for the five-engine mutants`_), with ``PATCH`` reads during a
       rebuild among them.
     -
     -

The findings of the protocol models are covered as follows. Finding 1 is
covered by the illegal moves of the ``moves`` run and by the chained moves,
whose second move waits for the release of its destination. Finding 2 is
covered by the tick sweep and the horizon-slot merge after it, finding 3 by
the tick bursts, the stimulus check and the commit-latency assertion, and
finding 4 by the transfer counts with ``issue_ready`` high and toggling.

Results
=======

The figures below come from the sign-off function checks, run from the
repository root on the testbench, model and documents of commit ``bf60f9d``::

    signoff run signoff/lss_scheduler.toml -j 2 \
      --only design,bench,coverage --out build/signoff/v-cov

All twelve runs pass at 1.25 ns with seed 1. Together they take about
15.6 s of wall time against the 40 s that the sign-off allows. The
workload figures are unchanged (cycles_per_op 15.28, path_tiles 21.30).

.. list-table::
   :header-rows: 1
   :widths: 20 15 12 15 38

   * - Run
     - Cycles
     - Time (s)
     - Result
     - Note
   * - ``workload``
     - 6,863
     - 0.29
     - pass
     - cycles_per_op 15.28, engines 4, path_tiles 21.30
   * - ``axi``
     - 5,165
     - 0.17
     - pass
     -
   * - ``sides``
     - 32,069
     - 1.05
     - pass
     -
   * - ``slots``
     - 53,465
     - 3.10
     - pass
     -
   * - ``commit_tick``
     - 51,501
     - 4.88
     - pass
     -
   * - ``unroutable``
     - 20,607
     - 0.78
     - pass
     -
   * - ``moves``
     - 12,357
     - 0.46
     - pass
     -
   * - ``cfg_reset``
     - 8,979
     - 0.36
     - pass
     -
   * - ``core_reset``
     - 14,345
     - 0.51
     - pass
     -
   * - ``reset_random``
     - 15,877
     - 0.46
     - pass
     -
   * - ``backpressure``
     - 10,387
     - 0.55
     - pass
     -
   * - ``floods``
     - 33,679
     - 2.95
     - pass
     - New

Seeds 2 and 3 also pass in all twelve runs, and so do a random start
(``+verilator+rand+reset+2 +verilator+seed+5``) and an all-ones start
(``+verilator+rand+reset+1``), in a Verilator build of commit ``bf60f9d``. The
gate-level check passes 24 of 24 items with the new runs, each run on the
synthesized and on the final netlist from three random starts and from all
ones, on the netlists that the build folder held at the time::

    signoff run signoff/lss_scheduler.toml -j 8 --only gatesim \
      --out build/signoff/v-gatesim

The cases added here cost about 68,400 cycles, 265,294 in all against
196,869 before. The ``floods`` run takes 33,679 of them, and ``slots``,
``unroutable``, ``commit_tick`` and ``moves`` grow by 19,142, 10,598, 4,286
and 404. The times were taken while three mutant draws ran on the same
machine.

Coverage
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Figure
     - Limit
   * - Lines
     - 835 of 835 (100%)
     - 90%
   * - Branches
     - 364 of 364 (100%)
     - 90%

The two branches of ``dispatch`` that earlier runs missed are reached by
directed cases. A disable written while merges wait for an engine
(``commit_tick``) cancels the launch of the waiting entry and returns it to
the window. A tick that reaches dispatch in the cycle of the last, failed
retry of a measure at the horizon (``slots``, the first of its seven offsets)
leaves the retry ready, and it takes its slot in the next cycle. Both were
seen in a copy of the testbench that prints the dispatch decisions, which is
not committed.

Mutants
-------

Each draw was run on the testbench of commit ``0b744ef`` and again on the
testbench of commit ``bf60f9d``, with its own output folder under
``build/signoff``::

    signoff run signoff/lss_scheduler.toml -j 2 --only mutants [--seed N] \
      --out build/signoff/v-final-...

The default draw before the change is the recorded sign-off run of commit
``17c9388``, whose survivors are the five of `Earlier sign-off run`_. The
draws with seeds 11 and 12 before the change ran with ``-j 3``.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Draw
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - Default
     - 28 of 30
     - 30 of 30
     - 17 of 20
     - 19 of 20
   * - Seed 11
     - 22 of 30
     - 30 of 30
     - 17 of 20
     - 20 of 20
   * - Seed 12
     - 23 of 30
     - 29 of 30
     - 17 of 20
     - 20 of 20

Seed 11 also had 2 mutants proved equivalent and 3 set aside by rule, and
seed 12 had 1 proved equivalent and 1 set aside. Before the change the
draws with seeds 11 and 12 missed the bar of 26 of 30.

Every survivor of the three draws is listed below with the case that now
catches it, or with the argument why no port or specified state can differ.
Where a mutant sits in one engine, one window entry or one tile, the case
covers every engine, entry or tile where that was practical.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Draw
     - Mutant
     - Test or argument
   * - Default
     - ``commit_unit``, own tile 131 forced (``own_tiles`` source term stuck
       at 1)
     - ``moves``, race at tile 131. A move onto tile 131 commits in H + 3
       while the older merge 0-1 across it still searches in H + 2, so only the
       patch-map check of commit can send the merge back.
   * - Default
     - ``wavefront_engine`` 2, open bit of tile 172 stuck at 1
     - ``floods``, every tile blocked once beside an inject in every engine.
   * - Default
     - ``dispatch``, ``exclude[2]`` inverted for the fourth candidate slot
       (control)
     - Argument, no test. When dispatch looks for a slot, at most three other
       engines are searching, because a new launch needs a free engine and a
       retry's own engine is not searching. The fourth candidate is taken
       only if the three before it are, so no fourth engine can hold it, and
       a taken term of the fourth candidate never changes the slot. The
       ``commit_tick`` bursts cover the first three candidates. The sign-off
       replaces a survivor with another mutant when its equivalence proof
       finishes within the time that the proof gets. On this machine it did
       not, so the draw gives 19 of 20. A clean-checkout ``make signoff`` of
       ``48a4a2d`` on another machine finished that proof, replaced the
       mutant as equivalent and gave 20 of 20. The outcome of this mutant
       therefore depends on whether its proof finishes in the time it gets,
       and both figures pass the bar of 14 of 20.
   * - Default
     - ``intake``, port reset term of ``instr_ready`` stuck at 0 (control)
     - Port check from the first rising edge that samples ``core_rst_n`` low,
       a timing settled in *lss_scheduler specification*, section Resets.
   * - Default
     - ``dispatch``, ``wake`` inverted for a parked retry of engine 2
       (control)
     - ``slots``, a merge waiting at the horizon in engines 1, 2 and 3, woken
       by ticks one cycle apart, must issue at equal latency. Engine 0 has the
       measure after a core reset. The timing is settled in *lss_scheduler
       specification*, section Retries and unroutable operations.
   * - 11
     - ``dispatch``, ``searching[2]`` stuck at 0 for the second candidate
     - ``commit_tick``, fifth merge held to H + 3 behind the burst.
   * - 11
     - ``dispatch``, constant bit 4 of the retry distance inverted
     - ``commit_tick``, four ticks across four concurrent searches, retries
       in exact slots.
   * - 11
     - ``wavefront_engine`` 3, ``same_tile`` stuck at 0 in the flood enables
     - ``commit_tick``, an inject from its own patch's tile in each engine.
       The one-tile path is settled in *lss_scheduler specification*, section
       Wavefront engines, and in the model.
   * - 11
     - ``dispatch``, bit 15 of the destination row match inverted
     - ``floods``, a move onto every tile of a fully defective map.
   * - 11
     - ``commit_unit``, own tile 138 forced
     - ``moves``, race at tile 138.
   * - 11
     - ``window``, wait flag of entry 10 not set on a return
     - ``unroutable``, a walled-off merge in every window entry must not fail
       again before a tick.
   * - 11
     - ``scoreboard``, bit 5 of qubit 82 stuck at 1 on the ``qubit_b`` read
     - ``slots``, every qubit as ``qubit_b`` at an exact slot, at two heads 32
       slots apart.
   * - 11
     - ``patch_map``, bit 6 of one release-queue tile inverted in the
       destination check
     - ``floods``, a move onto a released tile from every queue entry.
   * - 11
     - ``dispatch``, slot-taken term of engine 2 for the third candidate
       stuck at 0 (control)
     - ``commit_tick``, the fourth merge of the burst.
   * - 11
     - ``config_regs``, ``aw_core`` stuck at 1 (control)
     - ``core_reset``, a ``CONTROL`` write during initialisation must be
       answered before it ends.
   * - 11
     - ``dispatch``, bit 0 of the failed entry index stuck at 0 in the
       pending-move look-up (control)
     - ``unroutable``, walled-off merge in the odd window entries.
   * - 12
     - ``wavefront_engine`` 1, front bit of tile 31 stuck at 0
     - ``floods``, straight injects across every tile in every engine.
   * - 12
     - ``window``, entry 10 left out of the older-move look-up of entry 5
     - ``unroutable``, walled-off merge in entry 5 with the move in entry 10.
   * - 12
     - ``clock_gate`` of scoreboard entry 1 clocked on the inverted clock
     - Argument, no test. The entry then takes the same value half a cycle
       early, and dispatch registers it one edge early. A commit update comes
       at least four cycles before an operation on that qubit can launch, and
       a tick raise only lifts an entry to H + 2, which the clamp to L gives
       in any case, so no port can differ. Not proved formally.
   * - 12
     - ``dispatch``, tick count of a search stuck (``searching && tick``
       term at 0)
     - ``commit_tick``, four ticks across four concurrent searches.
   * - 12
     - ``dispatch``, routable bit of tile 214 stuck at 1 in the destination
       check
     - ``floods``, a move onto every tile of a fully defective map.
   * - 12
     - ``dispatch``, retry distance of engine 2 taken from engine 0's slot
     - ``slots``, retries of a merge through the gap in engine 2, exact slot.
   * - 12
     - ``window``, ``is_move[7]`` inverted in the move dependency
     - ``unroutable``, a move onto the tile that the move in entry 7 takes.
   * - 12
     - ``patch_map``, release-queue tile match stuck at 0 (control)
     - ``floods``, a move onto a released tile from every queue entry.
   * - 12
     - ``dispatch``, saturation of the tick count of engine 3 stuck at 0
       (control)
     - ``commit_tick``, second round of four ticks, with engine 3 resolved
       first.
   * - 12
     - ``dispatch``, ``fail_retire`` inverted in ``error_valid`` (control)
     - ``ERROR_INSTR`` must read zero with no error since the core reset.

On the testbench of commit ``bf60f9d`` two mutants survive, both with the arguments
above. They are the fourth candidate of dispatch in the default draw and the
inverted clock of scoreboard entry 1 in the draw with seed 12.

Faults seen failing
-------------------

Every new check was seen to fail once on a copy of the RTL under the build
folder with one change, built with the testbench as it stood when the case was
added, while the unchanged RTL passed. None of these copies is committed
except the patch below.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Copy of the RTL
     - Run
     - Failure
   * - Commit patch-map check off
       (``tests/faults/commit_no_map_check.patch``)
     - ``moves``
     - Merge across tiles 131 and 138 in H + 2, chained move and the older
       race fail too
   * - Own tile 131 forced in commit
     - ``moves``
     - Path crosses patch tile 131, merge not sent back
   * - Open bit of tile 172 stuck at 1 in engine 2
     - ``floods``
     - Inject never issued (path across a patch)
   * - ``exclude`` of engine 2 inverted for every candidate
     - ``commit_tick``
     - Burst slots H + 6 and H + 5 swapped
   * - Port reset term of ``instr_ready`` removed
     - ``core_reset``
     - ``instr_ready`` high after the first reset edge
   * - Parked retries woken when nothing happens, all engines
     - ``slots``
     - Latencies 13 and 12 after the tick
   * - The same for engine 2 only
     - ``slots``
     - Latencies 59 and 60 after the tick
   * - Retry distance of engine 2 from engine 0's slot
     - ``slots``
     - Merge through the gap never issued
   * - Tick count of a search never raised, all engines and engine 3
     - ``commit_tick``
     - Retries in H + 3 to H + 5 instead of H + 5 to H + 7
   * - ``fail_retire`` inverted in ``error_valid``
     - ``core_reset``
     - ``ERROR_INSTR`` nonzero after a core reset
   * - ``aw_core`` stuck at 1
     - ``core_reset``
     - ``CONTROL`` write held until the initialisation ended
   * - Routable bit of tile 214 stuck at 1 for moves
     - ``floods``
     - 255 illegal moves and one unroutable, 256 illegal expected
   * - Wait flag of entry 10 never set
     - ``unroutable``
     - 16 more failures before the tick
   * - Failed entry index bit 0 stuck at 0
     - ``unroutable``
     - Merge retired while the move was pending
   * - Entry 10 left out of the look-up of entry 5
     - ``unroutable``
     - Merge retired while the move was pending
   * - ``is_move[7]`` inverted
     - ``unroutable``
     - Younger move issued ahead of the older one
   * - Bit 6 of queue entry 3 inverted in the destination check
     - ``floods``
     - Follow-on move held back, moves out of order
   * - ``same_tile`` ignored in the flood enables of engine 3
     - ``commit_tick``
     - Path of 5 tiles for the inject from its own tile
   * - Bit 5 of qubit 82 stuck at 1 on the ``qubit_b`` read
     - ``slots``
     - Merge 83-82 in slot 920, expected 888

The patch is the deliberate fault for the sign-off faults check. It fails
``test=moves`` on a patched copy and the unpatched RTL passes. The entry for
``signoff/lss_scheduler.toml`` is::

    [[fault]]
    patch = "tests/faults/commit_no_map_check.patch"
    fails = "bench:test=moves"

Earlier sign-off run
--------------------

The figures below come from the sign-off function checks, run from the
repository root on commit ``c43f551`` with the testbench, model and this
document as described here (not yet committed)::

    signoff run signoff/lss_scheduler.toml -j 4 \
      --only lock,design,bench,coverage,mutants --out build/signoff/tb2

All eleven runs pass at 1.25 ns with seed 1. Together they take about 7.6 s
of wall time, against the 40 s that the sign-off allows, and the build about
40 s on 4 threads. The commit-latency assertion did not fire in any run.

.. list-table::
   :header-rows: 1
   :widths: 20 15 12 15 38

   * - Run
     - Cycles
     - Time (s)
     - Result
     - Note
   * - ``workload``
     - 6,843
     - 0.31
     - pass
     - cycles_per_op 15.28, engines 4, path_tiles 21.30
   * - ``axi``
     - 5,145
     - 0.19
     - pass
     -
   * - ``sides``
     - 32,069
     - 1.18
     - pass
     -
   * - ``slots``
     - 34,323
     - 1.96
     - pass
     -
   * - ``commit_tick``
     - 47,215
     - 1.65
     - pass
     -
   * - ``unroutable``
     - 10,009
     - 0.22
     - pass
     -
   * - ``moves``
     - 11,953
     - 0.26
     - pass
     -
   * - ``cfg_reset``
     - 8,939
     - 0.21
     - pass
     -
   * - ``core_reset``
     - 14,289
     - 0.54
     - pass
     -
   * - ``reset_random``
     - 15,697
     - 0.57
     - pass
     -
   * - ``backpressure``
     - 10,387
     - 0.47
     - pass
     -

Before the testbench was updated, ``moves`` failed at HEAD for two settled
changes of the specification. It waited for ``STATUS.idle`` after a disable
without sending ticks, while a move source was still queued for release, and
it expected a move onto a standing patch to retry.

.. list-table:: Coverage and mutants
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Figure
     - Limit
   * - Lines
     - 835 of 835 (100%)
     - 90%
   * - Branches
     - 362 of 364 (99.5%)
     - 90%
   * - Mutants, all modules
     - 28 of 30
     - 26 of 30
   * - Mutants, control logic
     - 17 of 20
     - 14 of 20

The two branches that no run reached are both in ``dispatch``. One is the
return of a window entry whose launch is cancelled because the scheduler was
disabled, or a rebuild started, while the entry waited for an engine. The other
is a retry that finds no slot in the same cycle as a tick, a commit result or
a failed search, and so stays ready instead of parking. Both are reached now
(see `Coverage`_).

The first sign-off run of the updated testbench caught 21 of 30 mutants over
all modules and 16 of 20 in control logic. The tile-map, window, scoreboard
and late-issue cases were then added, and they catch the survivors in the
tile-map register, the window's dependency matrix, the scoreboard's read,
write and raise logic and the late count of the port entry. The five mutants
that still survived are answered in `Mutants`_ below.

Seeds 2 and 3 pass in all eleven runs. Each new check was seen to fail once
on a bad input. With copies of the RTL in which dispatch does not reject a
move onto a held tile and ``STATUS.idle`` ignores the release queue,
``moves`` fails on the illegal count, the error record and the idle check.
Bursts of ticks 7 or 2 cycles apart fail the stimulus check. The
commit-latency assertion fires when its bound is cut by one cycle in a copy
of the commit unit.

Random start state
------------------

At commit ``5b7a772`` every run passed from a zero start, but every gate-level
run failed, and the failure was repeated in RTL simulation with a random start
(``+verilator+rand+reset+2 +verilator+seed+1``), here in ``axi`` and
``workload``::

    ERROR 2599.6 ns: tag 3 op 1 qubits 5,0 slot 3 overlaps a path the fabric already holds at tiles 213
    ERROR 2266.8 ns: tag 3 op 0 qubits 0,58 slot 10 overlaps a path the fabric already holds at tiles 17 34 ...

The design was not at fault. The model kept the paths that the fabric holds
in an associative array by slot and read it as ``fabric.exists(slot) ?
fabric[slot] : '0``. The simulator evaluates ``fabric[slot]`` ahead of the
test, and a read of a missing key adds the key with the array's default value.
A random start fills that default as any other variable, so the first issue in
every slot found a row of random tiles, and from all ones a full row. The
tiles listed above were random bits, not earlier paths.

The model now reads the array through a function that tests for the key first,
as it already did for the ring rows, and its associative arrays of tiles and
slots default to zero. Its statistics counters are set in the constructor.
In the testbench the clocks start low in their declarations. With the
clocks set in an ``initial`` block, a start at 1 gave a falling edge at time
zero, and the cycle count of every run was one higher than from a zero
start. No register of the RTL was changed. With the fix, the messages and
counts of all runs from the random starts equal those from a zero start, line
for line. A model that keeps the fabric's paths across a ring clear still
fails ``sides`` on the overlap check.

.. list-table:: Runs passed, of 11, on commit ``5b7a772`` with the fix
   :header-rows: 1
   :widths: 40 20 20 20

   * - Start state
     - Before
     - After
     - Time (s)
   * - Zero
     - 11
     - 11
     - 6.9
   * - Random, ``+verilator+seed+1``
     - 0
     - 11
     - 8.2
   * - Random, ``+verilator+seed+2``
     - 0
     - 11
     - 7.3
   * - Random, ``+verilator+seed+3``
     - 0
     - 11
     - 8.0
   * - All ones (``+verilator+rand+reset+1``)
     - 0
     - 11
     - 6.9

The times are totals of the eleven runs at seed 1, with four start states
running side by side. The stimulus seeds 2 and 3 also pass from a random start
and from all ones. The sign-off checks were then run from the repository
root::

    signoff run signoff/lss_scheduler.toml -j 4 \
      --only lock,design,bench,gatesim --out build/signoff/randinit

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Check
     - Items passed
     - Note
   * - ``lock``
     - 2 of 2
     -
   * - ``design``
     - 14 of 14
     -
   * - ``bench``
     - 15 of 15
     - 8.2 s for all runs, cycles_per_op 15.28, path_tiles 21.30
   * - ``gatesim``
     - 22 of 22
     - Each run on the synthesized and on the final netlist, from three
       random starts and from all ones

Four-state runs
---------------

``make sim`` runs every run of the testbench on the RTL in the
four-state simulator, from an unknown start, and passes only if each one ends
with ``BENCH PASS``. On commit ``b8128cf`` all eleven pass in about 15 s in all.
On the testbench of commit ``bf60f9d`` all twelve pass in about 13 s on 2 threads
(``SIM_DIR=build/v/sim THREADS=2 tools/sim_bench.sh``).
The simulator draws its own random stream, so the workload differs from the
Verilator run (15.69 cycles per operation and a mean path of 21.17 tiles with
seed 1). A copy of the RTL whose issue buffer drops a push fails the
``backpressure`` run there. CI runs it on every landing.

What is not checked
-------------------

The assertion in the commit unit measures from the grant, so a grant that a
tick clear moves by one cycle is not counted, and the 5-cycle bound from a
finished search is seen only as at most 5 cycles from the grant.

Two survivors rest on arguments and have no test: the fourth candidate slot
of dispatch and the inverted clock of one scoreboard entry (see `Mutants`_).
Neither argument was checked by a formal tool. The mutant draws cover one bit
of each kind in one engine, entry or tile. The cases added here sweep every
engine, every tile and every window entry for the kinds drawn, but the taken
terms of dispatch are covered only for the candidate and engine pairs that the
bursts reach (engine 0 at the first candidate, engine 1 at the first two, and
engines 2 and 3 at the first three), the patch-map check of commit only at tiles 131 and 138 and
at the move destinations of the other cases, and the older-move look-up of the
window only for the move in entry 15, 14 or 10. The other sign-off checks
were not run.

Release 2.0
===========

Release 2.0 is the 1.1 RTL on a new layout, signed off at 900 MHz and at
800 MHz. The testbench, the reference model and the SRAM macro models are the
locked ones of release 1.1 (``tb/lss_tb.sv``, ``model/lss_model.sv`` and
``tb/macros/``), and they run unchanged at the period of each grade:
``+period_ns=1.111`` for 900 MHz and ``+period_ns=1.25`` for 800 MHz, each
from its own sign-off configuration. In the record run of 2.0 the bench runs
passed at both periods on the RTL and on the synthesized and routed netlists
(``RECORD=1 THREADS=14 FLOW_THREADS=8 scripts/signoff.sh`` on the layout of
``7bbe625``, both configurations SIGNOFF PASS with 30 checks passed).

The bench of 1.1 is the 1.0 bench with the checks of the retry-lead change.
``commit_tick`` expects the 1.1 rule wherever a retry follows a raised lead,
and adds the directed case of the change (a search sent back after raising the
lead retries in H + 4 after 1 retry, where 1.0 gives H + 5 after 2) and the
checks for the review of the change (*lss_scheduler design review*, section
Release 1.1 change). ``floods`` adds a 63-step search at a tick period of 46
cycles. The reference model does not model the lead, so the bench predicts
the retry slots itself. The figures below were taken on the bench at
``adc606d``, when the change was still applied as a patch.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - 1.1 RTL
     - 1.0 RTL
   * - The 1.1 bench
     - 16 of 16 items pass
     - ``commit_tick`` fails (the directed case, the launch tick, the tick at
       the commit result, the two returned searches)
   * - The 1.0 bench
     - ``commit_tick`` fails (a retry in H + 4 where 1.0 expects H + 2 or 3)
     - 16 of 16 items pass
   * - Coverage, lines and branches
     - 836 of 836, 366 of 366
     - 
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 

The draw on the 1.1 RTL has one new mutant, on the changed line (the retry
floor compare stuck at 1), which ``unroutable`` catches. The survivor is the
same ``exclude[2]`` mutant as in 1.0. Five of the checks added for the review
pass on 1.0 too ("deferred result", "no tick", "result cycle", "reset at
result" and "longest search"). Each of them has since been seen to fail on a
copy of the RTL with one deliberate fault (see `Checks on faulted RTL`_), but
"reset at result" only on a counter fault, because its core reset does not
fall near a commit result. Release 1.1 itself is built from its release
commit.

Project checks
--------------

The layout of 2.0 brought new project checks. Each is shown failing once on a
bad input by a ``make`` target that passes only if the check rejects that
input with the message given.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Target
     - Check
     - Bad input and expected message
   * - ``test-path-classes``
     - Summary of the path census by class and unit
     - An endpoint line with a field missing: ``cannot parse line 4``
   * - ``test-timer-correlation``
     - Flow timing against a sign-off run on its 20 worst setup and hold
       endpoints
     - A sign-off report with an unparsed line (``cannot parse line 5 of``),
       one cut short (``has no closing line``), one that disagrees with its
       own path report (``gives occupancy.map.190.* 49.0 ps``) and one that
       names an endpoint the layout lacks (``is missing from the layout``)
   * - ``test-check-floorplan``
     - Pins against the 1.1 abstract, shapes beyond the die (two new cases)
     - ``s_axi_awready`` moved by one M5 track (``pin s_axi_awready differs
       from handoff/1.1/lss_scheduler.lef``) and an M2 rail on the south die
       edge (``M1 or M2 shapes and vias of VSS lie beyond the die``)
   * - ``test-clock-report``
     - SRAM clock buffers clear of the edge rows
     - One SRAM clock leaf buffer moved into the second row of the core:
       ``lies within 2 rows of the core edge``
   * - ``test-model-vs-flat``
     - Timing model against flat timing on the test top, per grade
     - A slow model whose ``tick`` setup arc is 10 ps faster, reported
       optimistic on the ``tick`` setup row (+9.84 ps)
   * - ``test-check-handoff``
     - Hand-off SDC of a grade against that grade's sign-off, per grade
     - An SDC with an arrival 10 ps off (``hold/func/FF endpoints: ... FAIL``)
       and the other grade's SDC timed against this grade's sign-off
       (``setup/func/SS ... FAIL``)
   * - ``test-ir-map``
     - Drop map from a sign-off voltage file
     - A voltage file with a short line: ``cannot parse line 4``

``make test`` runs ``test-path-classes`` and ``test-ir-map`` with the other
checks that need no layout. ``test-check-floorplan`` and
``test-clock-report`` need a placed or clock-tree layout and run in
``ci-test``. ``test-timer-correlation``, ``test-model-vs-flat`` and
``test-check-handoff`` need a routed layout, its hand-off views or a sign-off
run, and are run by hand with ``GRADE=900`` and ``GRADE=800`` where a grade
applies. None of them is part of the record run.

Release 3.0
===========

Release 3.0 puts the same RTL into a smaller outline, and the bench, model
and macro models are those of 2.0, unchanged. In the 3.0 record run
(``RECORD=1 THREADS=10 FLOW_THREADS=8 scripts/signoff.sh`` on the layout of
``932b243``) both configurations passed the bench on the RTL and on the
synthesized and routed netlists, coverage with 836 of 836 lines and 366 of
366 branches, and mutants with 30 of 30 and 20 of 20, where the
``exclude[2]`` control mutant was proved equivalent and replaced, as on
``48a4a2d`` (see `Mutants`_). The scan shift through all 16 chains and the
four-state run of the routed netlist passed too.

Project checks of 3.0
---------------------

The floorplan check now holds the pins to the pin plan, and a map script
was added. Each is shown failing once on a bad input, as above.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Target
     - Check
     - Bad input and expected message
   * - ``test-check-floorplan``
     - Outline, pins against the pin plan, M5 straps against the south pins,
       shapes beyond the die
     - Another frozen outline (``not the frozen 214.272 x 142.830 um``), two
       issue pins swapped (``east edge leaves the plan order``), a south pin
       on the other layer (``leaves the M5/M7 alternation``), an M5 pin two
       tracks towards a strap (``M5 straps come within the M5 spacing of a
       south pin``), a pin off its track (``instr_ready at y = ... on M4``),
       ``core_clk`` 5 µm west (``from the centre of the engine strip``), an
       M5 strap cut short (``stop short of the south core edge rows``), and
       the two cases kept from 2.0 (instruction pins on the east edge, an M2
       rail on the south die edge). The 1.1 abstract case is gone.
   * - ``test-layout-maps``
     - Density and wire-demand maps of a layout
     - A guide file with a short line: ``cannot parse line 4``
   * - ``bench-faults``
     - Its own check of each faulted run
     - A patch that adds only a comment, one that does not apply, a missing
       patch, a table line without a label, a copy that does not compile and
       a real fault given another check's label were each rejected once by
       hand (below). These are not a make target.

``test-layout-maps`` runs in ``make test``, and ``test-check-floorplan`` and
``bench-faults`` in ``ci-test``.

Checks on faulted RTL
---------------------

Each of the five checks has a patch in ``tests/bench_faults/`` that puts one
fault into a copy of the RTL, and ``tests/bench_faults/faults.txt`` gives the
bench run and the expected label of each. You run them from the repository
root with::

    make bench-faults

The target runs ``tests/bench_faults/run.sh``. For each patch the script
copies the RTL and bench files that ``design.json`` lists into
``build/bench_faults/NAME/``, applies the patch there and writes a design file
for the copy that lists only the one bench run. It then runs that file through
``tools/sim_bench.sh`` on 4 threads. The committed RTL and testbench are never
touched. A patch passes only if its run ends with ``BENCH FAIL`` and the log
holds an error whose text begins with the expected label. The script fails on
a patch that is missing, does not apply or changes no file, and on a run that
passes, leaves no log, ends without ``BENCH FAIL`` (a crash, or the 300 s
time-out of ``tools/sim_bench.sh``) or fails without the label. You can give it
another table as its argument.

.. list-table::
   :header-rows: 1
   :widths: 13 12 27 28 20

   * - Check
     - Run
     - Fault
     - Result
     - Faults not caught
   * - "deferred result"
     - ``commit_tick``
     - Commit resolves a search in a tick cycle, so a tick at the end of a
       search no longer defers the result (``commit_resolves_in_tick``)
     - ``deferred result: H + 3 after 0 retries in 51 cycles``, where 52
       cycles are expected
     - none
   * - "no tick"
     - ``commit_tick``
     - A search that commits can only raise the lead, so a search that sees
       no tick no longer sets it back to 0 (``lead_kept_on_commit``)
     - ``no tick: H + 4 after 0 retries, next search H + 3``
     - none
   * - "result cycle"
     - ``commit_tick``
     - A new search prepared in the result cycle is clamped to the retry
       floor, which already holds the new lead (``new_search_new_lead``)
     - ``result cycle: 0 offsets with the split in H + 3``
     - none
   * - "reset at result"
     - ``commit_tick``
     - ``RETRIES`` is cleared by the cfg reset instead of the core reset
       (``retries_on_cfg_reset``)
     - ``reset at result: reset at 45 cycles: expected no stale issue``, at
       all 7 reset cycles
     - The lead register, and the engine state in dispatch, each taking a
       commit result ahead of the core reset in the same cycle
   * - "longest search"
     - ``floods``
     - The flood stops after 62 steps instead of 63 (``flood_62_steps``)
     - ``longest search: not issued with no tick``, then the same at each of
       the 5 tick phases
     - none

On 4 threads each faulted run takes 2 to 3 s for ``commit_tick`` and about
5 s for ``floods``, and the whole script 14 to 17 s.

Other checks fail with some of the faults. Without the deferral, "tick at
the commit result" and "two returned searches" fail too. With the lead kept
on commit, 316 checks fail and only the first 40 are printed, among them the
sweep of "tick at the commit result", "launch tick", "deferred result" and
"result cycle". The flood limit also fails the count of operations never
issued and the ``UNROUTABLE``, ``STATUS`` and ``ERROR_INSTR`` checks after the
longest search. The patches for "result cycle" and "reset at result" fail
their own check alone. A lead that saturates at 2 instead of 3 also fails
"longest search", which then finds the operation not issued after 21 or 22
retries at every tick phase.

No fault was found that fails "no tick" alone. Every lead case of the run
starts with a search that sees no tick, so that the lead is 0, and a fault
that breaks this rule fails the earlier sweeps first. Applying the floor of *F* to
every operation instead of moves alone was also tried, and it fails "no tick"
with 38 other checks.

"reset at result" does not test what its comment describes. The run passes it
the latency of the first merge after bring-up (229 cycles from its send to its
issue) in place of the 51 cycles from transfer to issue that the sweep
measures. The tick then falls at 114 cycles, well after the merge has
committed with no tick, and the reset follows at once in all 7 iterations,
about 68 cycles after the merge was issued. No search is in flight and the
lead is already 0, so faults in the reset of the lead or of the engines cannot
show there. Only the parts of the check that hold for any core reset
(``RETRIES`` at 0 and the next merge at H + 2) can fail. The pulse is also 1 ``core_clk`` cycle long, below the
4-cycle minimum of ``core_rst_n`` in *lss_scheduler specification*, section
Resets. The testbench is locked and was not changed.

The script was also seen to fail on bad inputs of its own. A patch that adds
only a comment line to ``rtl/dispatch.v`` fails with ``the run passed on the
faulted copy``. A patch whose context does not match, a missing patch, a
table line without a label, a copy that does not compile (``ended without
BENCH FAIL``) and a right patch given another check's label each fail as
well. The time-out path was not run, because the simulator rejects a
zero-delay loop and the watchdog ends a run that stalls in simulated time with
``BENCH FAIL``.

Release 3.1
===========

Release 3.1 adds a clock gate in front of each SRAM and two gates on
register groups (*lss_scheduler specification*, section Clock gating). The
bench, model and macro models are those of 3.0, unchanged, and every run of
the bench passes on the RTL of 3.1 in the simulator and in the sign-off's
Verilator runs. In the 3.1 record run (commit ``81409d0``) and in the
release runs from a clean clone of ``3fc5287``, both configurations passed
the bench on the RTL and on the synthesized and routed netlists, coverage
with 836 of 836 lines and 365 of 366 branches, and mutants with 30 of 30 and
20 of 20. The uncovered branch is the implicit else of the commit row's load
(``rtl/commit_unit.v``, line 175): the row's gate clocks it only in LOAD and
CHECK, so that branch cannot be taken. The ``exclude[2]`` control mutant of
``dispatch`` survived in the first sign-off of 3.1 and in a run of the
function checks alone (19 of 20), and did not in the record and release
runs, as in 2.0 and 3.0 (see `Mutants`_). The scan shift through all 16
chains and the four-state run of the routed netlist passed.

Clock gate checks
-----------------

Each SRAM wrapper holds two assertions on its gated clock. In the high phase
after every ``core_clk`` edge, outside scan shift, they compare the macro's
clock with ``ce`` as it stood at that edge:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Assertion
     - Fails when
     - Message
   * - ``gate_check``
     - ``ce`` was high and the macro's clock did not rise
     - ``clock gate check: ... an access without a macro clock edge``
   * - ``gate_idle_check``
     - ``ce`` was low and the macro's clock rose
     - ``clock gate check: ... a macro clock edge without an access``

Both stop the run with ``$fatal``, so every RTL bench run checks every access
of every SRAM. They sample the gated clock, not the gate's enable, because
the enable is ``ce`` itself and a check of the enable could never fail. They
do not exist in the netlists, so the gate-level runs rely on the sign-off's
``equiv`` and ``rtl`` proofs of the gates.

``make gate-check`` (``tests/gate_check/run.sh``, in ``ci-test``) first runs
``commit_tick`` on the RTL as it is, which must pass without the message,
and then on a copy of the RTL with each patch of ``tests/gate_check/``, which
must stop with it:

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Patch
     - Fault in the queue's wrapper
     - Stopped by
   * - ``queue_gate_on_writes``
     - The gate's enable pin takes ``we``, so every read meets a stopped
       clock
     - ``gate_check``, at the first read
   * - ``queue_gate_late``
     - The gate's enable is ``ce`` of the cycle before
     - ``gate_idle_check``, at the first idle cycle after an access
   * - ``queue_gate_always_open``
     - The test enable is tied high, so the clock runs in every cycle
     - ``gate_idle_check``, at the first idle cycle

The first check of 3.1, which compared ``ce`` with the gate's enable, passed
the first patch. Finding G1 of *lss_scheduler design review* gave the cause.

Mutants that change only power
------------------------------

The locked bench does not measure power, so a mutant that only widens a
gate's enable cannot fail it. Three such mutants were run by hand on copies
of the RTL (all 12 bench runs each, in the simulator):

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Mutant
     - Bench
     - Caught by
   * - SRAM gate enable tied high in the three wrappers
     - 12 of 12 pass
     - ``gate_idle_check``, once the wrapper checks sample the gated clock
       (the ``queue_gate_always_open`` patch shows the same fault caught)
   * - ``map_gate`` enable in ``patch_map`` tied high
     - 12 of 12 pass
     - nothing: the map loads its own value in every cycle the enable
       adds, so only power changes
   * - ``row_gate`` enable in ``commit_unit`` tied high
     - 12 of 12 pass
     - nothing: the row loads only in LOAD and CHECK, so only power changes

The last two stay uncaught, because they change power alone. The sign-off's
``mutants`` check draws its mutants at random and did not draw either in the
runs of 3.1. Whether it would prove such a mutant equivalent was not tried,
and a draw that it does not prove would count as a survivor. The power limits
of both grades in the sign-off's ``goals`` check would catch a widened enable
only if it raised the power over the limit.

Project checks of 3.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Target
     - Check
     - Bad input and expected message
   * - ``test-power-census``
     - Power by part, SRAM duties and register groups of a sign-off run
     - A power row with four fields (``expected 6 fields``) and an activity
       file without an SRAM's ``ce_in`` (``no workload activity for
       u_ram.macro.ce_in``); a small clean case must pass
   * - ``test-compare-abstracts``
     - Footprint of the built abstract against 3.0's
     - The 2.0 abstract (``differences in the footprint``) and an abstract
       cut off after its first pins (``is not closed``)
   * - ``test-clock-report``
     - SRAM gates and tap buffers clear of the edge rows
     - One SRAM gate moved into the second row of the core (``lies within 2
       rows of the core edge``)
   * - ``gate-check``
     - The wrappers' gate checks
     - The three patches above
   * - ``test-scan-shift``
     - Scan trace and shift of a netlist, ``scan_en`` followed through
       inverter pairs by polarity
     - Chain 3's output gate opened by an inverted ``scan_en`` (``broken at
       net scan_chain_gated_3``), kept with the two cases of 1.0. The same
       rule in the floorplan check's chain walk was seen passing the 3.1
       layout only

``test-power-census`` and ``test-compare-abstracts`` run in ``make test``,
and ``test-clock-report`` and ``gate-check`` in ``ci-test``.

Releases 3.2 and 3.3
====================

Release 3.2 adds spare cells to the base layers and keeps the RTL, bench,
model and macro models of 3.1, so every 3.1 check applies to it unchanged.
Release 3.3 changes dispatch's tick lead (*lss_scheduler specification*,
section Slots, head and horizon) as patches in ``eco/tick_lead``: the RTL
patch, and a bench patch that brings the locked ``commit_tick`` run to the new
rule and extends it. The locked bench itself is never edited. The sign-off
allows twelve bench runs, so the new cases run inside ``commit_tick``:

* ``tick_lead``: ticks 8 cycles apart, the interface's minimum, while the
  63-step search runs in engine 0 beside a stream of 20-tile merges in the
  other engines, in eight rounds, one for each tick phase. The long search may
  retry twice at most, every merge must commit and at least six must commit
  beside it, and every transfer must lie within 2 <= d <= 63.
* ``tick_launch``: one operation alone, first launched on a tick, with ticks
  at a period that divides its retry period (63 steps at 137 cycles, 62 steps
  at 9 and at 45 cycles), and at most two retries.
* The launch-tick case of the locked run now expects H + 4 after one retry,
  since the launch cycle's tick is counted, and the four-ticks case expects
  the first retry in H + 6 instead of H + 5.

On the 3.1 and 3.2 RTL (the bench patch alone) ``commit_tick`` fails with 37
check failures, 27 of them in the two new parts. On the first 3.3 patch, which
did not count the launch tick, ``tick_launch`` failed in all three cases. On
the 3.3 patch all twelve runs pass (run record *Tick lead change on the 3.1
RTL and on the patched RTL*). The patched RTL holds two checks in dispatch:
commit resolves only a searching engine, and a commit result names exactly
one engine and never comes with a tick. Both run in every bench run of the
patched copy.

The sign-off configurations of 3.3 (``signoff/lss_scheduler_900_eco.toml`` and
``signoff/lss_scheduler_eco.toml``) run the bench, coverage and mutants on the
patched copy (``build/eco/src``), ``equiv`` against the patched RTL's
synthesis, ``rtl`` against the patched RTL, and ``frozen`` against the rebuilt
3.2 layout, with ``base_layers``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` kept and M8, V8 and M9 frozen. The project
writes no check of its own for the frozen layers.

Project checks of 3.2 and 3.3
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Target
     - Check
     - Bad input and expected message
   * - ``test-spare-census``
     - Spares by type and distance, pool against twice the trial netlist,
       spare flops' clock drivers, tied inputs, share of spares
     - A required count above the pool (``the pool holds 2 free
       NAND2x1_ASAP7_75t_L within 15 um``), a spare flop behind a clock gate,
       a floating spare input, a share below the bound, a DEF without nets
       and an unparsed net line; a small clean case with one used spare must
       pass
   * - ``test-eco-map``, ``test-eco-map-arrivals``, ``test-eco-map-spares``,
       ``test-eco-map-split``
     - Mapping of a change onto a base netlist and its spares
     - A register in the patched netlist that is not listed as new, an
       unknown cell, a broken arrivals file, a base whose only spare of a
       type is in use, a split without a buffer master; small clean cases
       must give their expected cell counts and pin moves
   * - ``test-path-classes``
     - Path classes, the change's endpoints as the class ECO
     - A change list that moves no register's D pin

``make signoff`` runs the spare census on both layouts and every 3.1 project
check (cell census, floorplan check, clock report, scan shift, four-state run,
hold census, power census, hand-off SDC check, timing model against flat
timing) on each layout and grade. What is not checked: the change's mapping
reuses base nets by random simulation, and only the sign-off's ``equiv`` and
``rtl`` prove the result; the bench's new cases observe the lead only through
the issue port; the passing ``tick_launch`` operations are transferred one
cycle after a tick, which the bench's transfer check allows.

Release 4.0
===========

Release 4.0 builds the function of release 3.3 from ``rtl/``, with two RTL
changes for the 1 GHz grade. The issue port keeps a registered copy of the
transfer, and dispatch prepares its candidate slots a cycle ahead
(*lss_scheduler specification*, sections Issue and Dispatch). The locked
bench is the bench of 3.3. ``tb/lss_tb.sv`` now holds the ``commit_tick``
run with the ``tick_lead`` and ``tick_launch`` cases that 3.3 applied as a
patch, and the sign-off's ``lock`` check passes it in all three
configurations. The model and macro models are those of 3.3, and so are the
twelve bench runs. The patches of ``eco/tick_lead`` left the main line with
the change folded in, and release 3.3 builds from ``444acd6``.

Neither RTL change adds a cycle. The 12 bench runs in the simulator were
equal cycle for cycle before and after round 2, and the workload gives 15.22
cycles per operation with four engines, 60.88 engine cycles per operation as
in the 3.3 record run, against the limit of 64 (run record *Trial at 1 GHz
and the RTL rounds*).

In the record runs of the three configurations (``signoff run CONFIG
--record`` on the layout of ``d48b175``), the bench passed all 12 runs on the
RTL at the period of each grade and on the synthesized and routed netlists
from four start states each (``bench`` 16 of 16, ``gatesim`` 24 of 24).
Coverage reached 876 of 876 lines and 369 of 370 branches, and the uncovered
branch is the implicit else of the commit row's load (``rtl/commit_unit.v``,
line 175), as in 3.1. Mutants were caught 30 of 30 and 18 of 20 in the
control draw, against the bars of 85% and 70%. The two control survivors are
the same in all three configurations:

.. code-block:: text

   survivor 94 (control): rtl/dispatch.v:208: the value after 'if (from_furthest) begin' stuck at 0, in the logic of dispatch.slot_retry
   survivor 104 (control): rtl/dispatch.v:208: bit 0 of a constant inverted in 'if (from_furthest) begin', in the logic of dispatch.slot_retry_in_range

Both sit in the round 2 branch that starts a move's retry candidates at the
furthest committed slot *F*. The locked bench never sends a move back while
later slots are committed, and commit sends back a move whose slot is
earlier than *F* (*lss_scheduler specification*, section Commit), so with the
branch off the move still lands at *F*, only after more retries. The move
retry bench (see `Unit benches`_) now catches that fault. The sign-off's
``mutants`` check runs the locked bench alone, so it still counts both as
survivors. The ``exclude[2]`` control mutant that survived in earlier
releases, and in the first full pass at 1 GHz, no longer exists, because
round 2 removed the ``exclude`` mask.

RTL checks of 4.0
-----------------

Three assertions were added. Each stops the run with ``$fatal``, so every
RTL bench run checks them. They do not exist in the netlists, and the
gate-level runs rely on the sign-off's ``equiv`` and ``rtl`` proofs. The two
checks that 3.3 put into dispatch with its patch (commit resolves only a
searching engine, and a commit result names exactly one engine and never
comes with a tick) are now part of ``rtl/dispatch.v``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Assertion
     - Stops a run when
     - Seen failing
   * - ``push_room_check`` (``issue_port``)
     - commit pushes while the second entry holds an operation
       (``issue check: ... a push while the spare holds an entry``)
     - ``grant_without_room`` (``tests/unit_bench``) in the slot choice
       bench's burst with ``issue_ready`` low for 60 cycles: commit is
       granted whether or not the buffer has room
   * - ``slot_check`` (``dispatch``)
     - two searching engines hold one slot (``dispatch check: ...
       engines 1 and 3 both search in slot 15``)
     - ``new_search_skips_engine`` in ``workload``: the new operation's slot
       compare leaves out the last engine
   * - ``entry_check`` (``dispatch``)
     - the window's entry is launched while an engine still holds it
       (``dispatch check: ... window entry 0 launched again while this
       engine holds it``)
     - ``entry_offered_twice`` in ``slots``: the window never marks a taken
       entry as dispatched

``push_room_check`` guards the rule that commit is granted only while the
second entry is empty and pushes once per grant. No run of the locked bench
holds ``issue_ready`` low long enough to fill both entries while commit has
more to push, so the faulted copy passes all 12 locked runs. The slot choice
bench's burst with ``issue_ready`` low for 60 cycles fills them, and on that
copy the check stops it (``make test-unit-bench``).

Checks on faulted RTL, 4.0
--------------------------

``tests/bench_faults/faults.txt`` has two new rows for the dispatch
assertions, and ``make bench-faults`` caught 7 of 7 rows on the 4.0 RTL.
``run.sh`` now also accepts a run that an RTL check stopped, when a line of
the log that begins with ``FATAL:`` holds the row's label. A run that ends
in ``BENCH FAIL`` is judged as before.

.. list-table::
   :header-rows: 1
   :widths: 24 12 30 34

   * - Patch
     - Run
     - Label
     - Stopped by
   * - ``entry_offered_twice``
     - ``slots``
     - ``launched again while this engine holds it``
     - ``entry_check``, at window entry 0
   * - ``new_search_skips_engine``
     - ``workload``
     - ``both search in slot``
     - ``slot_check``, engines 1 and 3 in slot 15

The five rows of 3.3 were brought to the new dispatch. The patches
``lead_kept_on_commit`` and ``new_search_new_lead`` follow its renamed
registers. The ``commit_resolves_in_tick`` patch now also drops the tick term
of dispatch's result check, because that check stopped the run before the
bench's own "deferred result" could fail. The five still fail with their own
labels (``deferred result: slot H + 3 after 0 retries, issue after 51
cycles`` and the others of `Checks on faulted RTL`_).

Note that the locked bench alone does not see the shared slot. The patch
header of ``new_search_skips_engine`` records that ``workload`` and ``slots``
pass with the fault once the slot check is removed, because commit sends the
colliding search back and the operation still issues correctly. Whether the
locked bench sees ``entry_offered_twice`` without the entry check was not
recorded.

Unit benches
------------

Two benches of their own test dispatch's decisions that the locked bench
reaches rarely or not at all. Each drives the whole block through its ports
at a 1.000 ns period on the RTL of ``design_1000.json``. ``make unit-bench``
runs both (``tools/unit_bench.sh`` with the bench's name, four threads and a
fixed seed), and a bench passes only on a last line of ``BENCH PASS``. CI
runs them as their own step, and ``make test-unit-bench`` in ``ci-test``.

**Slot choice.** ``tb/unit/slot_choice_tb.sv`` tests dispatch's slot choice
after a ring clear, where all four engines are free and their first searches
overlap. Each of four quadrants, walled off by defective tiles on row 7 and
column 7, holds four merges whose straight paths cross the two of the other
direction, so any set of these paths in one slot leaves a path for the rest.
Each burst clears the ring, fills the window with the 16 merges, enables the
scheduler and sends at most one tick. Three bursts have no tick
(``issue_ready`` held high, toggled, then low for the first 60 cycles after
the enable), and then one burst runs for each tick offset from the enable
write to the last issue, 101 bursts in all. Each burst checks:

* every merge issued once, its path connected through routable tiles, and
  no two merges in one slot with a common tile,
* without a retry, the first four hand-overs in four different slots,
* ``RETRIES`` at 0, or at most 1 when the tick falls inside the searches,
* ``ISSUED`` and ``ACCEPTED`` up by 16, ``UNROUTABLE``, ``ILLEGAL`` and
  ``LATE_ISSUE`` unchanged, ``TICKS`` up by the ticks sent and
  ``STATUS.head`` equal to the bench's head,
* the burst within a bound from list scheduling of 16 searches on four
  engines, one round more, one search for each retry and the cycles with
  ``issue_ready`` held low.

It runs in about 2 s. On the 4.0 RTL every burst passes. Without a retry a
burst takes 91 or 92 cycles, 5.69 cycles per operation, against a bound of
178. With ``issue_ready`` low for 60 cycles the burst takes 120 cycles
against a bound of 238, with no retry. In 78 bursts, with the tick at offsets
8 to 87, one search is sent back, and the burst takes 98 to 103 cycles
against a bound of 212.

``make test-unit-bench`` runs it on a copy of the RTL whose new searches leave
out the last engine's slot, with ``slot_check`` removed, and expects ``RETRIES
rose by``. The copy failed 38 of the 100 bursts of the sweep before the
burst with ``issue_ready`` low was added, those with the tick at
offsets 8 to 15, 20 to 34 and 39 to 53, each with ``RETRIES rose by 3`` or
``by 2``.

The slot choice bench has these weaknesses:

* It sees a shared slot only through its effects at the ports. Commit sends
  a colliding search back, so the fault above shows as retries and not as a
  wrong issue, and a shared slot whose paths do not touch is seen only among
  the first four hand-overs, and only when the burst had no retry.
* The faulted copy passed 62 of those 100 bursts, both bursts without a tick
  among them, so a shorter sweep of tick offsets could miss the fault.
* The paths are at most 4 steps long, so every search is short, only merges
  are used, and each burst has a single tick. Long searches, several ticks
  and the other opcodes are left to the locked bench.
* It runs on the RTL alone, in one simulator, and is not part of the
  sign-off.

**Move retry.** ``tb/unit/move_retry_tb.sv`` (``e17794d``) tests the branch
of the two surviving control mutants. It builds twice a move that is sent
back while *F* lies beyond its next slot, once by commit's check with no
tick and once by a tick during its search, beside three merges in the slots
after it. It checks from the ports that the move is issued at *F* after
exactly one retry and after every earlier slot. On the 4.0 RTL both cases
pass with one retry each:

.. code-block:: text

   no tick: move in H+2 sent back with F at H+5 or later, retried into H+5, merges H+3 H+4 H+5
   no tick: RETRIES rose by 1 (seen by cycle 98), move path 34 steps, issued 168 cycles after the enable, 16 polls

``make test-unit-bench`` runs it on a copy with the branch disabled
(``tests/unit_bench/move_retry_no_furthest.patch``), which is survivor 94's
fault, and expects ``RETRIES rose by ... exactly 1 expected``. The copy still
issues the move at *F*, but after 3 retries without a tick and 2 with one,
and both cases fail. Survivor 104 itself was not run against the bench. The
bench covers one layout and these two cases, on the RTL alone, and the
sign-off does not run it.

Project checks of 4.0
---------------------

The project's checks on the release layout gave the figures below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Result on the release layout
   * - ``make census`` (routed netlist)
     - 0 cells off the approved list, SLVT share 4.5% against the cap of 32%
   * - ``make check-floorplan``
     - 9,696 of 9,696 passed, 8,440 scan flops in 16 chains (520 or 521 in
       each ``core_clk`` chain, 634 in chain 15), placed utilization 70.29%
   * - ``make clock-report``
     - Passed. ``core_clk`` 7,806 registers with a mean of 265.6 ps and
       28.7 ps of skew at SS, ``cfg_clk`` -4.4 ps from it at SS and +3.3 ps
       at FF, SRAMs 67.1 to 103.1 ps ahead of the register mean at SS, the
       324 issue registers at -7.8 to +5.0 ps from it, the 112 spare flops
       at 255.2 to 267.0 ps
   * - ``make scan-shift``
     - All 16 chains traced and shifted
   * - ``make xcheck``
     - No unknown output in the 600 cycles after the reset
   * - ``make hold-census``
     - 1,612 hold buffers, 54 of them on SRAM inputs with a worst hold of
       +37.6 ps (3.2: 55 of 1,346)
   * - ``make spare-census``
     - 4 checks run, 0 failed. Every type of the dispatch pool at least
       twice the trial netlist within 15 µm, every spare flop on a leaf
       buffer, every free input tied, 1,897 spares (3.60% of 52,745 placed
       cells)
   * - ``make compare-abstract``
     - Equal footprints, 534 pins with 1,291 shapes, LEF byte-equal to 3.0's
   * - ``make power-census``
     - 43.87, 39.59 and 35.32 mW by part. At 1 GHz the SRAM clock pins take
       7.45 mW, the clock tree 2.50 mW, SRAM leakage 1.16 mW and the 112 spare
       flops 0.14 mW, beside the 28.13 mW allowance
   * - ``make check-handoff``
     - Every figure of the hand-off SDC within 2.0 ps of the sign-off, in all
       three grades
   * - ``make model-vs-flat``
     - Model within -4.30 and +1.74 ps of flat timing on the test top in all
       three grades (limit 5 ps optimistic)
   * - ``make timer-correlation``
     - Against the 1 GHz record run, 0 of 40 endpoints differ by more than
       20 ps. The largest differences are +6.5 ps (flow optimistic, on the
       ``issue_ready`` endpoints) and -4.3 ps

These checks, new or changed in 4.0, were each seen failing on a bad
input:

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Target
     - Check
     - Bad input and expected message
   * - ``test-clock-driver``
     - Delay and slew of candidate chip drivers into the clock pins of the
       timing models
     - A timing model without the clock pin's capacitance (``no capacitance
       for pin core_clk``)
   * - ``test-unit-bench``
     - Slot choice and move retry benches
     - The two copies above (``RETRIES rose by`` and ``RETRIES rose by ...
       exactly 1 expected``)
   * - ``test-power-census``
     - Power by part of a sign-off run, as in 3.1
     - An instance with a negative total (``negative or undefined
       power``). Since ``6ed8b6a`` one with negative internal power and a
       positive total is accepted, because the 1 GHz census first stopped on
       ``_61558_``, whose internal power from the Liberty tables is
       -6.1e-14 W

``test-clock-driver`` and ``test-power-census`` run in ``make test``, and
``test-unit-bench`` and ``bench-faults`` in ``ci-test``.

What was not run, or not seen failing, for 4.0:

* The slot choice bench sees a shared slot only through retries, and the
  locked bench alone does not see it (see `Unit benches`_ and `Checks on
  faulted RTL, 4.0`_).
* The two control mutants of the move's retry floor still count as
  survivors in the sign-off, which runs the locked bench alone. The move
  retry bench catches survivor 94's fault and was not run on survivor 104.
* The unit benches run on the RTL alone and are not part of the sign-off.
* The RTL checks and the SRAM wrappers' gate checks do not exist in the
  netlists, so the gate-level runs rely on the sign-off's ``equiv`` and
  ``rtl`` proofs for them.
* The timer correlation was run against the 1 GHz record run only.

Five-engine derivative (release 5.0, in progress)
=================================================

The one bench serves the block and the derivative ``lss_scheduler_n5``.
Every bench that instantiates the top (``lss_tb``, the unit benches
``slot_choice`` and ``move_retry``, ``scan_shift_tb`` and ``xcheck_tb``)
takes the design under test and its engine count from the bench defines of
the design file, ``LSS_DUT`` and ``LSS_ENGINES`` (``lss_scheduler`` and 4 in
``design*.json``, ``lss_scheduler_n5`` and 5 in ``design_n5*.json``). A bench
built without them stops at time 0, and ``CAPABILITY.engines`` must read the
defined count in ``axi``, ``workload`` and the unit benches. The runs are
written for four and five engines.

The runs that assumed four engines now follow N:

* ``commit_tick``: one merge for each engine lands in H + 2 to H + N + 1,
  and one more merge, held to H + N + 1 or to one of H + 3 to H + N, must
  land in H + N + 2. N ticks go across N searches, starting 4N + 4 cycles
  after the transfers, and the disable case uses 2N merges. Injects from a
  patch's own tile run in every engine.
* ``slots``: the parked merge runs in engines 1 to N - 1. During the
  scoreboard sweep, whose concurrent searches push the entries outwards, the
  bench sends a tick only while the model holds an operation whose qubit is
  free beyond the horizon, where dispatch must wait for one. That never
  happens at N = 4 and happened once at N = 5.
* ``floods``: every flood site runs once in each engine. Where N does not
  divide the number of sites, a window of N sites slides by one. At N = 5
  the corner frame gets a straight filler inject, and the corner injects
  start six tiles along the edge, because their two-step searches otherwise
  ended before the fifth launch.
* ``slot_choice``: the commit-queue term, the bound and the first slots
  follow N. At N = 5 it drives all five engines free after a ring clear with
  16 independent merges and a tick at each offset (93 bursts, 79 of the 90
  tick bursts with one retry, each within its bound).

Eight cases end ``floods``; the six of `Cases for the five-engine
mutants`_ follow these two. In *move retry at F*, qubit 1 is held at H + 63,
the ring is cleared and a 63-step move starts in H + 2 while the split of
qubit 1 commits in H + 63. The move must issue at the furthest committed
slot after exactly one retry, with no tick, within 600 cycles. This is the
branch of ``rtl/dispatch.v`` that starts a move's retry at that slot. In
*last candidate*, N - 1 long west merges hold H + 3 to H + N + 1 and a
walled-off merge in the last engine must retry into H + N + 2, its last
candidate, after exactly one retry.

At N = 4 every run prints the lines of the 4.0 bench apart from those eight
cases. You reproduce the comparison with::

    make bench-engines

which runs ``tests/bench_engines/compare_n4.sh``. It builds the bench of
``7bb933f`` and ``tb/lss_tb.sv`` with Verilator at N = 4, runs the 12 runs of
``design_1000.json`` at 1.0 ns on both, diffs the logs run by run and fails
if a run fails or if lines other than the new cases' differ. Its output must
equal the saved ``tests/bench_engines/n4_logs.diff``. Eleven runs are equal.
In ``floods`` the diff holds the 598 lines of the eight cases and the
closing count (63,035 cycles against 35,547). The script failed, as it
should, on a copy with one changed line in ``axi``.

The same target builds the bench for five engines on the four-engine top
and for four on the derivative's top, and ``axi`` fails both (``CAPABILITY:
register 000 reads 40801004, expected 40801005`` and the reverse). A bench
built without defines stops with ``LSS_DUT is not defined``. The bench of
4.0 passes all three, which is review finding D2. It also applies
``tests/unit_bench/move_retry_no_furthest.patch`` and
``tests/bench_engines/last_candidate_stale.patch`` to copies of the RTL, and
``floods`` fails on each at N = 4 and N = 5, while the 4.0 bench passes
both.

.. list-table:: Function checks on the RTL and the trial netlist
   :header-rows: 1

   * - Check
     - N = 4, ``signoff/lss_scheduler_1000.toml``
     - N = 5, ``signoff/lss_scheduler_n5_1000.toml``
   * - Sign-off ``bench``, 12 runs
     - 16 of 16 items, 15.22 cycles per operation
     - 16 of 16 items, 13.27 cycles per operation
   * - Sign-off ``coverage``, lines and branches
     - 100%, 99.7% (876 of 876, 369 of 370)
     - 100%, 99.7%
   * - Sign-off ``gatesim``, four starts
     - 24 of 24 on the release layout's synthesized and routed netlists,
       with the bench of this release
     - 12 of 13 items on the trial's synthesized netlist; the item of the
       routed netlist cannot run, since the trial is not routed
   * - The 12 runs in the four-state simulator (``make sim``)
     - passed
     - 12 of 12 (``make DESIGN=lss_scheduler_n5 sim``)
   * - Unit benches (``make unit-bench``)
     - passed
     - passed (``make DESIGN=lss_scheduler_n5 unit-bench``)
   * - Scan shift and four-state runs on the placed netlist
     - passed on the routed release netlist
     - 16 of 16 chains of 572 to 634 flops, 13 of 13 outputs known, on
       ``build/lss_scheduler_n5/3_place.v``

Cases for the five-engine mutants
---------------------------------

The first mutant draw of ``signoff/lss_scheduler_n5_1000.toml`` caught 24 of
30 mutants over all modules and 18 of 20 in control logic, below the bar of
26. Six more cases therefore follow the two above at the end of ``floods``.
They run at both engine counts. At N = 4 they add 598 lines to the log of
``floods`` (63,035 cycles), and the other eleven runs print the lines of the
4.0 bench unchanged. A failure in one of the late cases ends the run there,
because the cases after it judge the counters against the model.

.. list-table:: Cases at the end of ``floods``
   :header-rows: 1
   :widths: 16 54 30

   * - Case
     - Stimulus and check
     - Survivor answered
   * - *reverse floods*
     - Straight injects to the west along every row and to the north along
       every column in every engine, each a path of 16 tiles
     - 23: engine 4 never entered tile 252 from the east
   * - *patch map*
     - 128 patches on the odd rows, then on the even rows, and a move of
       qubit 0 onto every patch. All 256 moves must be illegal.
     - 9: the bit of tile 144 cleared by a later update of column 0
   * - *read at rewrite*
     - Qubit 0 steps east along row 8 twelve times, each move followed 0 to
       11 cycles later by 12 illegal injects, so that a patch-table read
       meets the move's rewrite. Every inject must be rejected.
     - 3: a read granted in a write cycle
   * - *late wrap*
     - Two merges wait in the issue buffer with ``issue_ready`` low for 140
       ticks, until the head comes round to their slot numbers again.
       ``LATE_ISSUE`` must rise by 2.
     - 29: the second entry's late flag kept for one cycle only
   * - *ticks alone*
     - A merge of 25 tiles in engine k sees two ticks while the other
       engines are free. The next search must start at H + 4.
     - 17: engine 2 counting from engine 3's ticks
   * - *candidate sweep*
     - For every engine j and every rotation of the others over its first
       N - 1 retry candidates, merge 63-62 fails in engine j in H + 2 and
       must issue in H + N + 2 after exactly one retry. Two passes put H + 3
       at 0 and at 12 modulo 16.
     - 96 and 21: terms of the retry candidates

The mutant runs leave out the RTL assertions, so the sweep judges each retry
by its issue slot. A first form of the sweep that relied on dispatch's slot
assertion caught a hand-made copy of survivor 96 and missed the sign-off's.

.. list-table:: Mutants caught (sign-off ``mutants``, lock, design, bench and coverage passed in the same runs)
   :header-rows: 1
   :widths: 40 30 30

   * - Configuration and bench
     - All modules (bar 26)
     - Control (bar 14)
   * - ``lss_scheduler_1000``, bench of 4.0 (record runs)
     - 30 of 30
     - 18 of 20 (94, 104)
   * - ``lss_scheduler_1000``, with the move retry and last-candidate cases
     - 30 of 30
     - 19 of 20 (104)
   * - ``lss_scheduler_n5_1000``, with those two cases
     - 24 of 30, fails
     - 18 of 20 (96, 108)
   * - ``lss_scheduler_n5_1000``, with all eight cases
     - 30 of 30, 1 proved equivalent
     - 19 of 20 (108)
   * - ``lss_scheduler_1000``, with all eight cases
     - 30 of 30
     - 19 of 20 (104)

Survivor 104 forces the in-range flag of engine 3's first candidate from
the furthest committed slot to 1, which it always is, because that slot lies
within 63 slots of the head. Survivor 108 inverts the condition that loads
the moved qubit and entry in commit. Both registers are read only in the
cycle after a successful move. In the cycle before the success,
``view_select`` and the selected record are those of the success, so the
registers already hold the value that is written, and no port can differ.
Neither argument was checked by a formal tool, and the sign-off's own proof
did not decide either mutant, so both count as survivors.

With all eight cases the 12 runs take 16.1 s of the sign-off's RTL
simulation at N = 5 and 10.3 s at N = 4, against 40 s.

What was not run, or not seen failing, in this part:

* The other cases of ``floods`` were seen failing on hand-made copies of
  their mutants in a scratch folder only. Those copies are not kept, apart
  from the two patches of ``make bench-engines``.
* The patch-map case catches a lost patch bit only where a later patch in
  the same column follows it, so rows 0 and 15 are not covered that way.
  The candidate sweep drives bits 2 and 3 of the compared slots through both
  values, and the other bits take what the head gives. The bench does not
  report at which offset *read at rewrite* meets the rewrite.
* Which engine runs a site, an inject or a parked merge is inferred from the
  launch order. At N = 5 an analysis copy of the bench that reads inner
  signals confirmed it (256 of 256 flood sites in every engine); that copy is
  not part of the repository.
* The horizon ticks of ``slots`` could hide a lost wake at the horizon
  during the sweep; other runs cover that wake.
* The runs serve four and five engines only, and ``compare_n4.sh`` builds
  without the sign-off's ``--x-initial unique`` option.
* The reference model accepts a split or measure of an invalid qubit, which
  dispatch rejects. No run sends one.
* ``gatesim`` at N = 5 ran on the trial's synthesized netlist only; the
  derivative has no routed netlist yet, and its ``goals`` check was not run
  (the workload gives 66.35 engine cycles per operation against 64).

Release 4.1
===========

Three cases of the bench cover the faults that 4.1 mends. Each failed on the
4.0 RTL at four and at five engines and passes on the RTL of 4.1.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Case
     - What it checks
     - Failure on the 4.0 RTL
   * - *tick at release*, end of ``core_reset``
     - ``core_rst_n`` low for four edges, a one-cycle tick at the fifth, which
       samples it high. ``TICKS`` and ``STATUS.head`` must read 1 after the
       initialisation. A stimulus check confirms that the tick was sampled
       at that edge.
     - ``TICKS 0 and STATUS.head 0 after the initialisation, expected 1 and 1``
   * - *move at reset*, ``core_reset``
     - A one-tile move caught by a core reset while it is offered with
       ``issue_ready`` low, one whose push meets the first edge of the reset
       with ``issue_ready`` high, and one taken at that edge. After each
       reset the ``PATCH`` entry, an inject whose path would cross the tile
       if the rebuilt map were wrong, and a measure must put the qubit on the
       tile of the last move that the fabric took. The push edge is timed
       from an equal move sent just before, and the third case checks that
       timing.
     - ``PATCH[5] reads 0000031a after the core reset, expected 0000031b``,
       an inject on the wrong tiles and a measure on tile 26; the same at
       the push (``PATCH[21] reads 0000035a``)
   * - *reads at rebuild*, ``floods``
     - On the 128 patches that the moves before it leave, a ``PATCH`` write,
       an enable cleared while its rebuild runs, ``STATUS`` idle 1 and
       ``init_busy`` 1, eight ``PATCH`` reads answered OKAY with the right
       entry, then an enable without a write and a move onto every patch,
       each of which must be rejected as illegal.
     - ``ILLEGAL 633, expected 640, so 7 moves onto patches were not
       rejected``

The bench's monitor now also records an operation taken at the edge that
first samples ``core_rst_n`` low, where ``issue_valid`` is still high. The
cases add 1,130 cycles to ``core_reset`` and 910 to ``floods`` at either
engine count. At N = 4 the comparison with the 4.0 bench finds 9 of 12 runs
equal; ``core_reset`` differs by its 23 new lines and one issue line,
``reset_random`` by one issue line and ``floods`` by 601 lines. The script
accepts an added issue line anywhere, and fails on a changed or dropped one
(seen on two copies of the ``reset_random`` log).

The sign-off of 4.1 runs the bench on the RTL and on the synthesized and
routed netlists (``gatesim``, from three random starts and all ones), with
100% line and 99.7% branch coverage (373 of 374) and 30 of 30 and 19 of 20
control mutants caught at every grade. At five engines the bench passes 16
of 16 items of the sign-off ``bench`` and 12 of 13 of ``gatesim`` on the
derivative's synthesized netlist of the 4.1 RTL.

What these cases do not cover:

* *move at reset* relies on two equal moves being pushed at the same cycle
  after their transfer. The case after it fails with "case not reached" if
  that drifts, and on the 4.1 RTL the case at the push cannot tell a reset
  one edge early from the exact edge.
* *tick at release* drives the reset and the tick an eighth of a period
  after the bench's usual drive point, to keep clear of the tick driver.
* Which entries *reads at rebuild* meets depends on the read timing (seven
  on the 4.0 RTL), and the case relies on the layout that the case before it
  leaves.
* A ``PATCH`` write during a rebuild is taken into the map by the rebuild at
  the next enable; no case checks the map between the two.

Release 4.2
===========

Three cases at the end of the ``axi`` run cover the first ``core_clk`` cycle
of the enable copy. Each failed on the 4.1 RTL at four and at five engines
and passes on the RTL of 4.2. They run on two patches (tiles 0x22 and 0x29)
in a map of routing tiles only.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Case
     - What it checks
     - Failure on the 4.1 RTL
   * - *idle at turn-on*
     - A merge held in the issue buffer keeps a new enable from turning the
       copy on. A ``STATUS`` read is sent, and the merge is taken at the
       read's address edge plus 0, 1, 2 cycles until the read sees the copy
       still off, so that the round before read the first cycle of the copy.
       No word may show idle 1 with running 1.
     - ``STATUS reads 00000b03 with the merge taken at address edge + 1,
       expected idle 0 with running 1``
   * - *rebuild at turn-on*
     - An enable meets the rebuild that a cleared enable left running, after
       a ``PATCH`` write and four or five ``PATCH`` reads, and ``STATUS`` is
       read back to back across the turn-on. The reads are stepped by a
       ``cfg_clk`` cycle until the turn-on lies between two reads one cycle
       apart, at both ``cfg_clk`` phases. Every word with running 1 must show
       idle 0 and ``init_busy`` 1.
     - ``STATUS read 5 after the enable reads 00000b03, expected idle 0 and
       init_busy 1 with running 1``
   * - *dispatch at rebuild*
     - A merge waits in the window while an enable starts a rebuild and is
       cleared again. ``STATUS`` must read idle 1 and ``init_busy`` 1 with
       one window entry, a ``PATCH`` write that moves qubit 1 to tile 0x39
       must be answered OKAY and read back, and the next enable must rebuild
       the map and issue the merge across tile 0x29 in the slot that the
       model gives.
     - ``STATUS reads 00010b04 during the rebuild, expected idle 1, running
       0, init_busy 1 and one window entry``, then SLVERR for the write and
       the read

Each case fails with "case not reached" when its timing is not met. On RTL
with only part of the mend, the cases split as expected: with only the idle
bit mended, *rebuild at turn-on* and *dispatch at rebuild* fail; with idle
and ``init_busy`` mended, *dispatch at rebuild* fails; with only dispatch held,
the first two fail. A ``PATCH`` write during a rebuild that does not mark the
table as changed fails *rebuild at turn-on*, and *dispatch at rebuild* with a
path that differs from the model's. These partial and faulted copies were
run once and are not kept.

The cases add 3,766 cycles to ``axi`` (5,177 to 8,943). The sign-off's RTL
simulation of all runs takes 11.9 s at N = 4 and 14.5 s at N = 5, against
its 40 s limit. At N = 4 the comparison with the 4.0 bench still finds 9 of
12 runs equal. ``axi`` differs by the new cases, whose first line the script
now takes as the start of that run's allowed differences. ``reset_random``
is now equal to the 4.0 log, and ``core_reset`` and ``floods`` shift by a few
nanoseconds. The mended RTL takes the first operation after an enable that
starts a rebuild from the window a few cycles later than 4.1 did.

The sign-off of 4.2 runs the bench on the RTL and on the synthesized and
routed netlists (``gatesim``), with 100% line and 99.7% branch coverage and
30 of 30 and 19 of 20 control mutants caught at every grade (survivor 103,
the change that 4.1 numbered 104). At five engines the bench passes 16 of 16
items of the sign-off ``bench`` and 12 of 13 of ``gatesim`` on the
derivative's synthesized netlist of the 4.2 RTL.

What these cases do not cover:

* *idle at turn-on* and *rebuild at turn-on* assume that the register bridge
  samples ``STATUS`` a fixed time after the address edge and that the timing
  repeats from round to round. The first tries offsets 0 to 5, the second at
  most 8 rounds of 16 reads.
* A window selection in the first cycle of the copy while the enable stays
  set is not visible at the ports, so no case checks it directly.
* The cases use no ticks, moves, release queue or ring clear, and none
  turns the copy on after the initialisation that follows a core reset.
* ``init_busy`` is checked only in the reads just after the turn-on.
* ``STATUS.idle`` is defined by the engines, commit, the issue buffer and
  the release queue. The expected idle 1 of *dispatch at rebuild* therefore
  rests on the concurrency table (*lss_scheduler interface*, ``PATCH``
  access and a patch-map rebuild), which states it for a cleared enable.
