===========================
lss_scheduler design review
===========================

The plan was reviewed before design work began, by reviewers who had only the
requirements and the plan, and again after its fixes had changed the
architecture. Each finding below is a failing case that was worked through the
design. The fixes are part of *lss_scheduler specification*. The last column
names the testbench run (``+test=`` name) or the flow run that covers the
finding, with its result. Bench results are those of commit ``0c9ec98``, from
zero, three random starts and all ones, as *Verification*, section Results,
gives them. Flow results are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A qubit idle for 64 or more ticks has a scoreboard slot that reads, modulo
       128, as far ahead of the head, so its next operation lands up to 62 slots
       late.
     - High
     - On each tick, an entry whose distance from the head becomes 1 is raised
       to the new head + 2. Entries then stay 2 to 64 slots ahead.
     - ``slots``: passes
   * - R2
     - A tick in the cycle of a commit write makes the committed slot the head,
       and the operation reaches the fabric after its slot has started. A low
       ``issue_ready`` across a tick does the same.
     - High
     - The slot is compared with the head in the write cycle, counting that
       cycle's tick. The header carries the slot, and a late operation is
       counted with a sticky error bit. Tightened by S4.
     - ``commit_tick``: passes
   * - R3
     - A merge whose qubits are walled off by the tile map retries forever,
       fills the window and stalls intake with no error.
     - High
     - A flood failure on an empty row retires the operation as unroutable,
       with its engine and qubits released, a sticky bit, a counter and the
       instruction readable. Narrowed by S2.
     - ``unroutable``: passes
   * - R4
     - A tile-map write, or ``cfg_rst_n`` alone, changes the map under a running
       search, and a path crosses a patch.
     - High
     - The engines use a ``core_clk`` copy loaded at enable. ``cfg_rst_n`` does
       not touch it, and a tile-map write while not disabled and idle gets
       SLVERR.
     - ``cfg_reset``, ``axi``: passes
   * - R5
     - ``core_rst_n`` alone empties the ring while the fabric still holds
       operations, and a new path takes the same tiles in the same slot.
     - Medium
     - After the reset all rows are written as fully occupied. Ticks free the
       rows, or the ring clear frees them at once when the fabric is empty.
     - ``core_reset``: passes
   * - R6
     - After a move the tile map still calls the destination free, so a later
       merge floods through the patch. Two chained moves onto one tile look
       independent.
     - High
     - A patch occupancy map masks each flood. A move marks its destination at
       commit and frees its source when the head passes its slot. A move to a
       tile whose patch is still waiting for release retries. Narrowed by F1.
     - ``moves``: passes
   * - R7
     - A retry from the last slot of the horizon lands in the head row, and the
       next tick erases its reservation.
     - High
     - Every retry obeys the dispatch rules and waits for a tick when no slot
       is left. Tightened by S5.
     - ``slots``: passes
   * - R8
     - Searches that start in the same slot collide at commit, and one retry
       per operation already costs about 24 cycles per operation at N = 4,
       against 16.
     - High
     - Dispatch moves each start slot past the slots that other engines are
       searching or committing. The workload states its tick period and qubit
       count.
     - ``workload``, ``slots``: passes (15.28 cycles per operation at four engines, mean path 21.3 tiles)
   * - R9
     - The engine strip gives each engine about 1,050 µm², which the placed
       engine fills, and tiles sit up to 30 µm from the write pins.
     - High
     - The strip is 64 µm wide, each tile array is a 12 µm column against its
       pin edge, and the rest of each engine sits in the middle band, about
       1,750 µm² per engine.
     - First placement and the first whole sign-off. The 64 um strip is built, but the tile arrays are not fenced into 12 um columns: each engine's registers spread over about 25 um beside its store. Sign-off setup slack at SS was +113.5 ps, so no fence was added. At 900 MHz the engine trace step came within 5% of the period on the first layout (+49.9 ps), and a 12 µm fence was tried. With the SRAMs clocked from the root, the worst engine path at sign-off has +129.7 ps without a fence, so the condition for the fence is not met, and the fence, which cost 14.7% more wire and four times the gcell edges over the global router's adjusted capacity, was not kept (run record *Engine tile-array fences*).
   * - R10
     - Scan, clock tree, SRAM hold buffers and repair were left out of the
       placed-cell estimate, so N = 4 lands near 36,000 to 45,000, and N = 5
       needs a macro that the floorplan has no room for.
     - Medium
     - The placed count is derived step by step from the first synthesis, N is
       set nearest 50,000, and with N = 5 the floorplan is redrawn before
       freeze.
     - *First synthesis and placement at ENGINES = 4*. ENGINES = 4 gave 51,740 placed standard cells at the first whole sign-off.
   * - R11
     - A 10% derate on the typical-only SRAM views is smaller than the kit's
       own SS to TT spread of 1.35 to 1.5.
     - Medium
     - The constraints derate the SRAM late arcs by 1.5, and all SRAM figures
       are marked as an estimate.
     - Sign-off timing, with the derate in the SDC. Slack passed in both modes at SS, TT and FF in the first whole sign-off, with SRAM paths noted as estimates.
   * - S1
     - A move places its patch on a tile that a path committed in a later slot
       already uses.
     - High
     - A move commits only in a slot no earlier than the furthest committed
       slot, and commit checks each path, except its own end tiles, against
       the current patch map.
     - ``moves``: passes
   * - S2
     - Legal operations are retired as unroutable because a pending move blocks
       them for a while, or because they reached 64 retries.
     - High
     - Retire only after a flood failure on an empty row with no move pending.
       With a move pending the operation returns to the window and dispatches
       again after a tick. There is no retry limit.
     - ``unroutable``, ``moves``: passes
   * - S3
     - Paths leave and enter patches through any side, whatever boundary the
       operation needs.
     - High
     - The first front leaves the source only through its required sides, the
       target is entered only through its required sides, and the first trace
       step obeys the same limit.
     - ``sides``: passes
   * - S4
     - An operation committed for the slot after the head reaches the fabric
       after that slot has started.
     - High
     - Search, commit and issue only at distance 2 or more from the head. The
       fabric must accept an operation within one tick period.
     - ``commit_tick``, ``slots``: passes
   * - S5
     - A reservation 64 slots after the head shares the head row and is erased
       by the next tick.
     - High
     - The horizon is 63. A scoreboard value 64 slots ahead means that the
       qubit waits for a tick.
     - ``slots``: passes
   * - S6
     - Disabling and enabling the scheduler restores the patch positions from
       before the moves, so paths cross moved patches.
     - High
     - The patch map is kept through disable and enable. Software reads and
       loads the patch table while idle, and the map is rebuilt from the table
       after a load or a core reset.
     - ``moves``, ``core_reset``: passes

Faults found since
------------------

These faults were found after the reviews, F1 to F4 by the protocol models (see
*Protocol models*, section Findings) and F5 in simulation of the RTL. Their
fixes are also part of *lss_scheduler specification*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A move onto a tile where another patch stands passes its flood, fails
       every commit and retries without end. Moves are handled one at a time,
       so a later move that would free the tile never dispatches, and the
       window fills.
     - High
     - Dispatch rejects as illegal a move whose destination holds a patch that
       is not waiting for release. A move onto a pending release source
       retries as a collision does.
     - ``moves``: passes
   * - F2
     - A commit grant reads copy B in the cycle in which a tick clears it.
       The single port serves only one of them, so either the commit sees a
       wrong row or the cleared row keeps its old paths.
     - High
     - Commit does not grant in a cycle with a tick clear, and grants in the
       next one.
     - ``commit_tick``: passes
   * - F3
     - Ticks in consecutive cycles defer one commit twice, which breaks the
       5-cycle commit latency and holds copy A reads for as long as the ticks
       last.
     - Medium
     - Tick pulses keep a minimum spacing, so at most one tick clear falls
       within a commit.
     - ``commit_tick``: passes
   * - F4
     - With ``issue_ready`` registered at the pin, the issue buffer pops one
       cycle after a transfer and offers the same operation for a second
       edge, which the fabric takes again.
     - High
     - ``issue_ready`` drives the pop of the issue buffer directly.
     - ``commit_tick``: passes
   * - F5
     - Searches that outlast a tick period reach commit at distance 1 from a
       slot chosen at distance 2. Every retry fails the same way, and the
       scheduler livelocks.
     - High
     - The minimum start distance grows with the ticks that the last resolved
       search saw. The commit bounds are unchanged.
     - ``workload``, ``slots``: passes (15.28 cycles per operation at four engines, mean path 21.3 tiles)

Release 1.1 change
------------------

The change of release 1.1 (retries prepared from the lead that the commit
result sets) was reviewed from the specification and the RTL patch alone,
working the cases below cycle by cycle. Where the review could not see the
logic that decides a case, the row says what the RTL does. The checks named
in the last column are in the release 1.1 bench at
commit ``adc606d``, and passed on the patched RTL. Where a check also fails
on the 1.0 RTL, the column says so. The other checks pass on both releases
and have not been seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A tick falls in commit cycle 3 of a search that it sends back. The
       retry must start from the head after that tick, at the new L.
     - None
     - Dispatch and commit both use the head after that cycle's tick.
     - ``commit_tick``, "tick at the commit result" and "lead raised by a
       returned search": pass, fail on 1.0
   * - E2
     - A tick in the result cycle is not counted in the lead, so the retry
       starts one slot short and, with ticks phased on every result, is sent
       back for ever.
     - None
     - Commit resolves only in a cycle without a tick, so that tick defers
       the result by a cycle and is counted. Stated in the specification.
     - ``commit_tick``, "deferred result" and "no tick": pass
   * - E3
     - The specification does not say which ticks the lead counts.
     - Low
     - The specification now says that a tick at the end of a search is
       counted. A tick in the launch cycle is not counted, as in 1.0.
     - ``commit_tick``, "launch tick": passes, fails on 1.0 for the tick one
       cycle after launch
   * - E4
     - A result lowers the lead from 3 to 0. Retries prepared in that cycle
       start at L = 2, where 1.0 gave 5, and a long one can be sent back once
       more.
     - Low
     - As specified. The new search and the retry follow the lead that
       applies to each.
     - ``commit_tick``, "two returned searches" (the second result lowers
       the lead from 3 to 2): passes, fails on 1.0
   * - E5
     - A retry at distance 63 must wait for a tick and not land in the head's
       row.
     - None
     - L is at most 5, so the new floor never reaches the horizon.
     - ``commit_tick``, "horizon": passes on both
   * - E6
     - Two results in consecutive cycles.
     - None
     - One commit is in flight at a time, so results are at least 4 cycles
       apart. Back-to-back commits follow the rule.
     - ``commit_tick``, "two returned searches" (results in back-to-back
       commits): passes, fails on 1.0
   * - E7
     - A parked retry woken by a result.
     - None
     - Its distance is prepared from the new lead, but a retry parks only at
       the horizon or behind F, which set its start. The effect is not
       visible at the ports, so no check covers it.
     - not covered
   * - E8
     - A core reset in the result cycle leaves a stale retry distance.
     - None
     - The engines are emptied and the distance is prepared again every
       cycle.
     - ``commit_tick``, "reset at result" (7 offsets): passes
   * - E9
     - The lead counts at most 3 ticks. A search that sees 4 or more is sent
       back for ever. Tick pulses 8 cycles apart allow this for a 20-tile
       operation.
     - High
     - Not changed in 1.1. The specification and the integration notes now
       give the tick periods that avoid it (46 cycles for the longest
       search, 17 for a 20-tile operation). The fabric's logical cycle is far
       longer. Widening the lead is left for a later release.
     - ``floods``, "longest search" (63 steps at 46 cycles): passes; the
       behaviour below the bound was not simulated
   * - E10
     - A tick count that wraps would reset the lead after 4 ticks.
     - None
     - Each engine's count saturates at 3.
     - not covered by a separate check
   * - E11
     - A new search prepared in the result cycle uses the lead before the
       update and can be sent back once.
     - None
     - As specified.
     - ``commit_tick``, "result cycle": passes
   * - E12
     - "Removes that extra retry" overstated the change.
     - Low
     - Reworded: 1.1 removes the retry caused by the stale lead. A retry that
       sees more ticks than its search can still be sent back.
     - specification text
   * - E13
     - Short searches reset the lead, so long ones that follow start close
       and can be sent back.
     - Low
     - Not changed. The throughput workload is not affected (95 RETRIES on
       both releases).
     - ``workload``: passes, same figures on both
   * - E14
     - A new path from the commit result into every retry distance.
     - Low
     - Timed by the sign-off. The worst setup path of 1.1 now ends at a retry
       distance (+97.4 ps at SS).
     - run record *Release 1.1 change on the routed 1.0 layout*
   * - E15
     - A move prepared in a commit cycle that raises F uses the old F and can
       be sent back once.
     - Low
     - Not changed in 1.1. Left for a later release.
     - not covered
   * - E16
     - "Every search starts at least at L" conflicts with the result-cycle
       rule.
     - Low
     - Reworded to the lead that applies to each start.
     - specification text

900 MHz grade
=============

The plan for the 900 MHz grade was reviewed as well. Its findings concern
timing and size rather than function, so each is covered by a flow check or a
sign-off check, named in the last column with its result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The external budgets stay the same in nanoseconds, so at 1111 ps the
       issue port keeps only 421 ps inside the block in each direction. The
       sign-off accepts a port register clocked up to 55.6 ps from the mean
       arrival, and a register away from the east edge or from the mean
       spends that slack on its port path.
     - High
     - The registers that drive ``issue_*`` and those that ``issue_ready``
       steers are moved to within 10 µm of the east edge after global
       placement, level with their pins, and the clock report gives their
       arrival against the mean.
     - Sign-off port budgets and port-register skew of the 900 MHz
       configuration. On the layout with the SRAM clock branches: worst issue
       input +65.0 ps, worst issue output +198.6 ps, port skew 11.7 ps, issue
       registers -6.8 to +4.0 ps from the mean at SS (run record *SRAM clock
       branches and hold buffers*). Record run of 2.0 (layout of ``7bbe625``):
       worst issue input +61.3 ps, output +182.8 ps and port skew 9.5 ps,
       which pass
   * - G2
     - Every path loses the period's shortening of its own clock: 139 ps on
       ``core_clk`` and 278 ps on ``cfg_clk`` against the 1.0 layout. Taken
       on the 1.0 netlist, the slot search in ``dispatch`` (+138.5 ps at
       1.25 ns) would end about 0.5 ps short.
     - High
     - Count setup endpoints by clock and unit at the first placement at
       1111 ps, and split a path only where it lies within 5% of the period.
     - Path census of the first 900 MHz placement (run record *First
       placement and route at 900 MHz*): no endpoint within 55.6 ps, worst
       +73.9 ps, ``dispatch`` +88.8 ps, longest ``cfg_clk`` paths +361 ps.
       No path was split.
   * - G3
     - Synthesis and repair at the shorter period add and upsize cells, and
       the outline frozen from the 1.0 netlist at 56% utilization may not hold
       them.
     - Medium
     - The outline stays. The cell count is taken at the first synthesis and
       placement at 1111 ps, and the placement figures are checked at every
       sign-off.
     - First synthesis at 1111 ps: 42,067 cells against 42,000 in 1.0 (run
       record *First placement and route at 900 MHz*). Sign-off placement
       figures: 49,542 placed standard cells on the first 900 MHz layout and
       48,703 (58.7% utilization) in the record run of 2.0 (layout of
       ``7bbe625``), which pass

Compact outline
===============

The plan of release 3.0, the same block in a 26,300 µm² outline, was reviewed
against the budgets of that outline by a reviewer who had the requirements,
the whole plan and the facts of the 2.0 layout. Each finding is covered by a
flow check or a sign-off check of the 3.0 record run (layout of
``932b243``), named in the last column with its result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the clock pins at the die centre and a 52 µm engine strip,
       ``cfg_rst_n`` and the 106 AXI4-Lite pins get 11.7 µm, so M5 pins
       stand 0.22 µm apart where a strap needs 0.288 µm, and at least two
       straps of each net land on pins and cut the vias of the rails below.
     - High
     - The clock pins stand at the centre of the engine strip, which gives the
       107 pins east of them 20.4 µm. The south pins stand on a 0.192 µm
       slot lattice with every M5 pin on an even slot, and the floorplan stage
       derives the M5 strap offset from the pins and puts every strap on an
       odd slot.
     - Floorplan stage guard and ``make check-floorplan``: 76 M5 straps at
       least 0.12 µm from 73 south M5 pins, each reaching the south rails.
       Sign-off ``grid``: nothing cut off. ``ir``: VDD 1.20%, VSS 1.91% at
       900 MHz, 1.07% and 1.70% at 800 MHz, which pass
   * - C2
     - A 65% starting utilization gives 17,103 / 0.65 = 26,312 µm², and
       rounded up to whole rows and sites 491 x 3,683, 26,366 µm², over the
       26,300 µm² limit.
     - Medium
     - The outline is frozen as a size, 198.45 x 132.30 µm (26,255 µm²).
     - Sign-off ``goals``: 26,255 µm² (at most 26,300) in both grades. The
       floorplan check's outline test: the die equals the frozen size and is
       within both limits, which pass
   * - C3
     - The plan's 15,100 µm² for logic counts the 5 µm pin channels and 1 µm
       halos, which take 22 of the 82 µm of logic columns in the macro rows.
       About 13,000 µm² can take cells, so the cells sit near 54%, 6 points
       under the placement target density of 0.60.
     - Low
     - The plan states 54% on the usable area. Channels, halos and density
       were judged at the first placement.
     - First placement of the compact outline (run record of that name): at
       0.60 the mean density outside the macros is 45.2% with 64 bins over
       80% and 199 gcell edges over the adjusted capacity. At 0.66, 148 bins
       and 292 edges, so 0.60 was kept. Both routed with free tracks

Gated SRAM clocks
=================

The plan of release 3.1, a clock gate in front of each SRAM in the 3.0
footprint, was reviewed by a reviewer who had the requirements, the whole
plan, the facts of the 3.0 layout and the kit's SRAM Liberty (P1 and P2).
The change itself, the RTL and the specification of 3.1, was then read by a
reviewer who had only those two (G1 to G4). Each finding is covered by a
check of the record run of 3.1 or by a project check, named in the last
column with its result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A wider enable drawn from one unit's state stops the clock during an
       access. With the queue gated by a valid intake beat, a read while the
       front end pauses returns the old word, so one instruction is taken
       twice and the next is lost. With copy B gated by the commit state, a
       tick clear while no commit is in flight leaves stale bits in both
       copies.
     - Medium
     - The gate's enable is ``ce`` itself in every wrapper, so it is true in
       every cycle of every access. Each wrapper checks the gated clock
       against ``ce`` at every edge (``gate_check`` and ``gate_idle_check``).
     - Every RTL bench run (12 runs, tick, ring clear, moves and both resets
       among them): passes. ``make gate-check``: three faulted copies of the
       queue wrapper each stopped. Sign-off ``bench``, ``gatesim``, ``rtl``
       and ``equiv`` in both grades: pass
   * - P2
     - A gate at the root of the SRAM's branch gates a net of several
       buffers and pulls the enable to the south edge. A gate beside the pin
       leaves the branch above it ungated.
     - Low
     - The gate ends the SRAM's own branch, beside its clock pin, at least two
       rows from the core edges. The branch keeps its own tap and tap buffer.
     - ``make clock-report``: every SRAM gate 4 rows or more from the core
       edges, each beside its clock pin, with the arrivals of gate and SRAM
       (*lss_scheduler floorplan*, section Clock tree). Path census of the
       gate enables: none under 200 ps at the first placement, worst +222.3
       ps on the routed layout of the record run, which pass
   * - G1
     - The first wrapper check compared ``ce`` with the gate's enable, which
       is ``ce`` itself, so it could never fail. A gate whose enable pin is
       wired to ``we`` loses every read and passed it.
     - Medium
     - The checks sample the gated clock in the high phase after each edge
       against ``ce`` at that edge. The clock must rise at every access and
       stay low in every other cycle outside scan shift.
     - ``make gate-check``: the enable pin on ``we`` stops the run with ``an
       access without a macro clock edge``, an enable one cycle late and a
       gate held open stop it with ``a macro clock edge without an access``
   * - G2
     - The gate's delay comes off every SRAM read path and adds to the hold
       of every SRAM input. The RTL's ``ICGx1`` takes about 190 ps at SS to
       drive the 25 fF clock pin.
     - Medium
     - The placement stage gives each SRAM gate ``ICGx5`` and the tree stage
       taps each SRAM branch so that the SRAMs stay ahead of the register
       mean. The specification gives the gate's delay and the SRAM arrivals.
     - 3.1 record run: SRAMs 55.6 to 101.7 ps ahead of the register mean at
       SS (``make clock-report``), 63 hold buffers on SRAM inputs as in 3.0
       (``make hold-census``), worst SRAM gate enable +222.3 ps, and
       sign-off ``slack`` +35.6 ps setup and +17.9 ps hold at 900 MHz, which
       pass
   * - G3
     - The commit row loaded ``row | path`` in every state but LOAD, so only
       its gate kept it, and the comment gave 3% of the cycles for LOAD and
       CHECK.
     - Low
     - The row loads in CHECK alone again, so the gate saves power only, and
       the comment gives two cycles of each commit. The enable is high in
       9.7% of the workload.
     - Sign-off ``rtl`` and ``equiv``: pass. Enable duty from the sign-off's
       activity (run record *Power census of release 3.0*)
   * - G4
     - The power limit did not say what it counts, and whether the IR
       allowance is part of it.
     - Low
     - The specification defines the limit as the sign-off's power on the
       workload at the typical corner, with the routed parasitics, the
       workload's activity and the allowance included.
     - Sign-off ``goals`` in both grades: 39.15 mW (at most 46.0) and 34.93
       mW (at most 41.0), which pass


Spare cells and the metal-only change
=====================================

The plan of releases 3.2 and 3.3, spare cells in the base and the tick lead of
E9 widened by a metal-only change, was reviewed by a reviewer who had the
requirements, the whole plan, the specification's rules on the lead and commit
latency, the dispatch RTL, the fabric obligations, E9, E10, the 1.1 change's
run record and the sign-off's ``frozen`` and ``equiv`` checks (S1 to S4). The
change itself, the RTL patch with the specification and interface, was then
read by a reviewer who had only those (T1 to T3).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ticks 8 cycles apart, engines 1 to 3 carry 20-tile merges (6 or 7
       ticks each) while engine 0 runs the 63-step search (17 or 18 ticks). A
       registered floor gives its retry L = 9 and sends it back for as long as
       the stream lasts. A wider compare behind the commit result would slow
       the 28 ``retry_distance`` flops.
     - High
     - Each count and the lead hold L itself (2 + ticks, 5 bits, saturating
       at 31), and the 1.1 rule stays. The plan had the commit result drive
       only a final select between two candidates. On the routed base it
       arrives at about 400 ps against 740 to 850 ps for the distance from the
       head, so the change picks the floor first and one compare serves both
       leads, which closed timing where the plan's form did not.
     - Bench run ``tick_lead`` (fails on 3.1 and 3.2, passes on 3.3), the
       locked ``commit_tick`` run with its 3.3 expectation, the path census's
       ECO class at 1111 ps (run record *Tick lead change in metal*)
   * - S2
     - The change rebuilds the compare and select on distance bits 2 to 5 in
       five cones beside four counters and the lead, about 220 gates against a
       pool planned for 100, and one XOR2 and one XNOR2 per group cannot serve
       it.
     - High
     - The change was first built as a trial netlist on 3.1 from the spare
       types and counted: 384 cells. The pool holds at least twice each type
       within 15 µm of the dispatch lead registers, groups hold two XOR2 and
       two XNOR2, and dispatch's slot and lead registers are fenced beside
       the pool.
     - ``make spare-census`` in ``make signoff`` (fails on a short pool), run
       records *Trial netlist of the tick lead change on the 3.1 layout* and
       *Spare cells in the 3.2 base*
   * - S3
     - A spare flop behind a clock gate is clocked about 30 ps late, and on a
       frozen tree only spare buffers could repair its hold.
     - Medium
     - Spare flops hang ungated on the clock port net until the tree stage
       clocks them from its leaf buffers.
     - Spare census (every spare flop clocked by a ``BUFx12`` leaf buffer),
       clock report (spare flops 253.7 to 267.1 ps at SS against a dispatch
       mean of 263.4 ps), hold of the changed layout
   * - S4
     - Spares in the RTL would hold D tied while the changed netlist gives
       the same name a counter bit, and ``equiv`` and ``rtl`` would fail.
     - Medium
     - The old ``ticks_seen`` and ``lead`` flops keep the low bits. One spare
       flop rewired on a copy of the first 3.2 layout passed ``equiv`` and
       ``rtl``, so the spares stay out of the RTL and the patch is written by
       hand.
     - Run record *Equivalence trial with a rewired spare flop*, ``equiv``
       and ``rtl`` of the 3.3 configurations
   * - T1
     - A search's start is measured from the head of its launch cycle, but a
       tick in that cycle was not counted. A retry launches in the cycle after
       its result, so with the tick period dividing the search time plus one,
       every retry launches on a tick, reaches commit at distance 1 and is
       sent back for ever. This holds on every release up to 3.2, at any
       period up to about 150 cycles, and held on the first 3.3 patch.
     - High
     - The count is loaded with 2 + tick outside a search, so the launch
       cycle's tick is counted. The specification and the integration notes
       give 3.2 and older a tick period above 150 cycles.
     - Bench run ``tick_launch`` (63 steps at a 137-cycle period, 62 steps at
       9 and 45 cycles): fails on 3.2 and on the first patch, passes on 3.3
       (run record *Tick lead change on the 3.1 RTL and on the patched RTL*)
   * - T2
     - The new assertion is a concurrent one in a ``.v`` file, which Icarus
       and Yosys refuse.
     - Medium
     - None needed for this project, whose synthesis, simulator and the
       sign-off's simulator all read it, as they read the SRAM wrappers'
       checks of 3.1. A second check was added as the reviewer proposed: a
       commit result names exactly one engine and never comes with a tick.
     - Every bench run of the patched copy, synthesis of the patched RTL
   * - T3
     - "At most 18 ticks, L reaches 20" leaves out the wait for commit: with
       three older results queued, the 63-step search sees 19 ticks.
     - Low
     - The specification says about 18 ticks, a few more when commit queues
       the result, and L well below 31.
     - The specification's section Slots, head and horizon

1 GHz grade on a new base
=========================

The plan of release 4.0, a 1 GHz grade on one new layout that also passes 900
and 800 MHz, with the 3.3 function in the RTL, was reviewed against the
requirements and the whole plan (H1 and H2). The issue port's change, with
the specification and interface as changed for 4.0, was then reviewed with
only those in hand (K1 to K6). That review also proved the changed port's
outputs, ``space`` and ``empty`` equal to those of 3.3 in every cycle, and
its late count equal to 3.3's one cycle later, with an open model checker,
and ran the port against a model of the acceptance rule. Those runs are not
part of this repository.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A registered ``issue_ready`` lets the block learn of a transfer one
       cycle late: with ready held high, operation A is taken twice and B,
       popped on the ready of the cycle before, is dropped.
     - High
     - ``issue_ready`` stays combinational and drives only the port
       register's gate enable, the two valid bits and a registered copy of
       the transfer and of the port load, all placed at the east edge. The
       late flags and the late-issue event follow the copy one cycle later.
       Commit's stall reads the second entry's valid bit, and an assertion
       stops a run in which a push meets an occupied second entry.
     - Locked bench runs ``backpressure`` and ``workload`` (ready toggled and
       held high) and every other run, all passing; in the 1 GHz record run
       the five ``issue_ready`` endpoints have +32.4 ps
       (``issue.spare_valid``, the block's worst setup endpoint) to +67.1 ps
       (the gate enable) at SS, and the sign-off ``slack`` passes
   * - H2
     - A stage in the window pick or the slot choice that registers its
       decision before it enters the busy set lets two engines take one slot
       after a ring clear (a collision and about 51 cycles lost), the window
       hand one entry over twice, or a slot staged in a tick cycle become the
       head.
     - Medium
     - No stage of decision was added. Dispatch prepares its candidate slots
       a cycle ahead from registered values, and the launch cycle compares
       them with the searching slots that the previous launch left. Two
       assertions stop a run in which two searching engines hold one slot or
       the window's entry is launched while an engine holds it.
     - The assertions in every bench run, each seen to stop a faulted copy
       (``make bench-faults``, rows ``new_search_skips_engine`` and
       ``entry_offered_twice``); ``make unit-bench`` (100 bursts after a ring
       clear, a tick at every offset), seen to fail on a copy whose new
       searches ignore the last engine's slot; workload 60.88 engine cycles
       per operation against 64
   * - K1
     - The issue port's new concurrent assertion in a ``.v`` file is refused
       by Yosys and Icarus Verilog.
     - High as found
     - None needed for this project: its synthesis, its simulator and the
       sign-off's simulator read the file, as they read the assertions of
       dispatch and the SRAM wrappers. The finding stands for any other tool
       that reads the RTL.
     - Synthesis of every layout stage, every bench run and the sign-off
       ``design``, ``bench`` and ``gatesim`` checks
   * - K2
     - The claim that ``issue_ready`` meets its 0.31 ns named no run, and the
       port register's clock gate, clocked ahead of the register mean, is the
       hardest endpoint. ``taken`` and ``loaded`` were not named.
     - Medium
     - The specification names the five endpoints and that they stand at the
       east edge. The placement stage moves every register that samples
       ``issue_ready`` to within 10 µm of the edge.
     - Sign-off timing of the 1 GHz record run at SS: ``spare_valid`` +32.4,
       ``issue_valid`` +35.9, ``loaded`` +38.5, ``taken`` +63.4, gate enable
       +67.1 ps (``make timer-correlation``, which finds the flow within 6.5
       ps of these)
   * - K3
     - The specification still judged register-to-register paths at 1.111 ns
       and said that no path was split.
     - Medium
     - The section Timing budget gives the 1.000 ns trial, the two RTL
       changes and that neither adds a cycle.
     - Run record *Trial at 1 GHz and the RTL rounds*
   * - K4
     - The sections Modes and scan, Power and Workload left out the 1 GHz
       grade.
     - Medium
     - Each now has its 1 GHz row: the mode, the macro power for IR analysis
       (3.75 and 1.875 mW), the power limit of 51.0 mW and the rate of 62.5
       operations per microsecond.
     - Sign-off ``ir``, ``power`` and ``goals`` of the 1 GHz configuration
   * - K5
     - What a driver sees differently from 3.3 was only partly given: a
       ``STATUS`` read can show the head at a late operation's slot one cycle
       before ``err_late_issue``, and the delay holds in every grade.
     - Low
     - The interface says both.
     - *lss_scheduler interface*, opening and section Acceptance rule
   * - K6
     - The Issue text did not match the RTL: it left out ``taken`` and
       ``loaded``, listed commit's stall under the registered copy, and
       described a fallback that the RTL does not hold.
     - Low
     - The text now names the registered copy, says that the stall reads the
       second entry's valid bit as in 3.3, and that the fallback was not
       needed.
     - *lss_scheduler specification*, section Issue

Five-engine derivative
======================

The plan of release 5.0, the derivative ``lss_scheduler_n5`` with five
engines, ten SRAMs and its own outline at 56% in the three grades of 4.0,
beside the unchanged four-engine block, was reviewed against the
requirements and the whole plan (D1 to D3). The covers below are those of
the derivative's first part, which reaches a trial placement and changes no
RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A change made for five engines, proved equal at N = 4, still renames
       registers or renumbers cells. The flow finds the dispatch fence and
       the pool centres by register name, so the 4.0 layout moves, and it
       keeps only +32.4 ps at 1 GHz.
     - High
     - ``make check-release`` compares the rebuilt routed DEF and the 26
       hand-off views with the sums of the 4.0 release build
       (``handoff/4.0/release.sha256``) and fails on a difference. The
       derivative's top, descriptions and layout settings are files of its
       own (``rtl/n5/``, ``design_n5*.json``, ``flow/n5/settings.tcl``), and
       ``rtl/*.v`` is unchanged.
     - ``make check-release``: all 27 files equal after the synthesis,
       floorplan and clock tree scripts changed for the derivative;
       ``make test-release-sums`` fails on a DEF with one line more. Both
       ran in ``make signoff`` up to commit ``75a7ad0``. Release 4.1 changes
       the RTL and the layout on purpose, so they no longer run there
   * - D2
     - A bench that instantiates ``lss_scheduler`` reads 4 from the
       capability register at its default, checks it against itself and
       passes every run, and its gate-level runs do not link against a
       netlist whose module is ``lss_scheduler_n5``.
     - High
     - Every bench of the top takes ``LSS_DUT`` and ``LSS_ENGINES`` from the
       design file's bench defines, stops at time 0 without them and checks
       ``CAPABILITY.engines`` against the count.
     - ``make bench-engines``: a bench built for five engines on the
       four-engine top (and the reverse) fails ``axi``, and one built
       without defines stops. At N = 5 the 12 runs pass on the RTL and on
       the trial's synthesized netlist from four starts (sign-off ``bench``
       and ``gatesim``), the unit benches pass on the RTL, and the scan
       shift and four-state benches pass on the trial's placed netlist
   * - D3
     - The plan said that each engine's tile array lies against its store
       and that the ring copies stay central, as in 4.0. In 4.0 the engines
       stand unfenced between their stores, and the ring copies are flush
       east. A fenced 18 µm column gives the lone engine about 840 µm².
     - Low
     - The plan states 4.0's arrangement. Engine 4 faces a region of 26 x
       46.8 µm (1,217 µm²) of its own, no fence is used, and the ring
       copies' place comes from the trial's wire lengths.
     - Run record *Trial of the five-engine derivative at 1 GHz*
