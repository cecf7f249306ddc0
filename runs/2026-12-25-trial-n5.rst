Trial of the five-engine derivative at 1 GHz
============================================

The derivative ``lss_scheduler_n5`` (``rtl/n5/lss_scheduler_n5.v``, the block
with ``ENGINES = 5`` and ten SRAMs) was synthesized at 1.000 ns from the 4.0
RTL as it stands, floorplanned at the requirements' starting utilization of
56% and 1.5:1, and placed with scan flops, clock gates, 5% OCV and 40 ps of
setup uncertainty (``make DESIGN=lss_scheduler_n5 place``, four threads). The
clock tree was built and the design routed globally for the wire-demand map
(``make DESIGN=lss_scheduler_n5 global-route``). No RTL was changed for the
derivative. The figures come from the build of commit ``cf86e0b``.

Synthesis and outline
---------------------

Cells and area by unit come from ``make synth-units``, which keeps each
unit's hierarchy; the flat netlist that the layout reads has 50,025 cells
and 18,725.6 µm² (4.0: 16,437.9 µm²). An engine is counted once, with its
step store.

.. list-table:: Synthesized cells and area by unit, one instance each
   :header-rows: 1

   * - Unit
     - 4.0 cells
     - 4.0 µm²
     - N = 5 cells
     - N = 5 µm²
   * - wavefront engine (each)
     - 5,097
     - 2,115.1
     - 5,160
     - 2,117.6
   * - dispatch
     - 3,980
     - 562.7
     - 5,343
     - 749.9
   * - window
     - 4,497
     - 680.7
     - 4,518
     - 680.1
   * - configuration registers
     - 4,152
     - 609.1
     - 4,180
     - 609.5
   * - scoreboard
     - 4,052
     - 654.1
     - 4,081
     - 653.1
   * - commit
     - 3,099
     - 432.1
     - 3,027
     - 442.0
   * - patch map
     - 2,006
     - 266.1
     - 2,013
     - 267.2
   * - issue port
     - 1,670
     - 266.0
     - 1,670
     - 265.9
   * - occupancy ring (two SRAMs)
     - 936
     - 3,163.0
     - 946
     - 3,164.8
   * - intake (one SRAM)
     - 413
     - 746.7
     - 418
     - 747.2
   * - patch table (two SRAMs)
     - 55
     - 693.9
     - 55
     - 693.9
   * - top level
     - 42
     - 3.8
     - 41
     - 3.7
   * - whole design
     - 45,290
     - 16,538.4
     - 52,092
     - 18,865.1

Dispatch grows by 34% in cells, because its candidate slots, retry
preparation and compares are per engine and the compares grow with the
square of N. Every other unit stays within 3%.

The floorplan stage counts each flop as its scan twin: 7,391.4 µm² of
standard cells and 12,317.2 µm² of macros, so the core needs 35,194 µm² at
56%. Rounded to whole rows and sites at 1.5:1 this gives a die of 230.04 x
153.36 µm (35,279 µm²), 56.3% of the core inset by two rows. The outline
follows the netlist until the derivative's RTL freeze fixes it.

Floorplan
---------

Both edge rows are 46.8 µm tall, which leaves a middle band of 58.6 µm (4.0:
37.6 µm). The north row holds the intake queue flush west, engine 0 and 1's
stores around the 52 µm engine strip, and engine 4's store 26 µm east of
engine 1's, its pins facing that gap. Engine 4 thus has a region of 26 x
46.8 µm (1,217 µm²), as large as half the strip. The south row holds the
patch-table stack flush west, engine 2 and 3's stores around the same
strip, ring copy A against engine 3's store with its pins east, and ring
copy B flush east with its pins west, so that both copies face one 14.3 µm
channel. The engines are not fenced, as in 4.0, and no fence was tried for
the tile arrays. The pins keep 4.0's order on every edge. The west and east
pins spread over the longer band (49.4 to 104.0 µm), and the south pins stay
in the engine strip around the clock pins.

With 230 µm of row, the seven large macros, the two small columns, the
strip, engine 4's region and a pin channel for each ring copy do not fit
with both copies flush east as in 4.0, so the copies stand side by side in
the south-east corner. Which copy stands where was decided from the wire
lengths of two placements. Copy A feeds the engines' row bus and copy B
serves commit.

.. list-table:: Ring copies beside engine 3's store (A) or flush east (B), placed at 1000 ps
   :header-rows: 1

   * - Figure
     - A beside the store (kept)
     - B beside the store
   * - Copy A to the row bus registers, wire (µm)
     - 6,115
     - 8,453
   * - Row bus to the engines, wire (µm) and worst slack
     - 5,962, +318.9 ps
     - 7,428, +286.5 ps
   * - Copy B to commit, wire (µm)
     - 4,671
     - 4,563
   * - Commit to the ring copies, worst slack
     - +242.7 ps
     - +111.2 ps
   * - Placed wire (HPWL)
     - 571,409 µm
     - 564,321 µm
   * - Flow's worst setup slack at placement, clock tree, global route
     - +19.0, +25.5, -35.3 ps
     - +51.3, +33.1, -49.7 ps
   * - Gcell edges over the adjusted capacity, global route
     - 363
     - 378

Copy A beside engine 3's store saves 3,800 µm of bus wire and keeps commit's
writes to both copies short. The worst slacks move by 10 to 40 ps between
placements whose changes lie elsewhere and decide nothing here. The variant
is ``flow/n5/trial_rings_swapped.tcl``.

.. image:: images/trial-n5-placement.png
   :width: 640
   :alt: Placed derivative, 230 x 153 um: four stores and the queue in the north row, the patch tables, two stores and both ring copies in the south row

*Placement of the trial (``build/lss_scheduler_n5/3_place.png``, scaled).*

Placement
---------

.. list-table:: Placement at 1000 ps against 4.0
   :header-rows: 1

   * - Figure
     - Derivative, trial
     - 4.0, release layout's placement
   * - Placed standard cells (``make census``)
     - 58,292 (SLVT 6.8%)
     - 50,788 (SLVT 5.5%)
   * - Placed area, utilization
     - 20,610 µm², 59%
     - 18,037 µm², 69%
   * - Placed wire (HPWL)
     - 571,409 µm
     - 485,781 µm
   * - Flow's worst setup slack, placement
     - +19.0 ps (``engine[1].unit.moves[0]`` to ``engine[1].unit.empty``)
     - +34.6 ps (dispatch)
   * - Flow's worst setup and hold slack, clock tree
     - +25.5 ps, +15.0 ps
     - +29.1 ps, +15.2 ps
   * - Flow's worst setup slack and TNS on the global routes, before repair
     - -35.3 ps, -109.3 ps
     - -22.4 ps, -70.5 ps
   * - Gcell edges over the adjusted capacity, global route before repair
     - 363, all with free tracks
     - 282, all with free tracks
   * - Cell density outside the macros, mean
     - 36.9% (157 bins of 2.16 µm over 80%)
     - 47.9% (160 over 80%)
   * - Wire demand of the guides, mean of the adjusted tracks
     - 33.8% (3,107 gcells over 100%)
     - 42.0% (2,944 over 100%), guides of the routed stage
   * - Spares
     - 2,025: 33 grid groups on a 19 µm pitch, dispatch pool 910, window pool 219
     - 2,000 in the placement

Both the flow's repair on the global routes and the routed repair are still
ahead of these figures. In 4.0 the global-route repair took the worst slack
from -22.4 to +25.5 ps.

.. image:: images/trial-n5-density.png
   :width: 480
   :alt: Cell density of the trial placement

.. image:: images/trial-n5-route.png
   :width: 640
   :alt: Wire demand of the trial's global routes

*Cell density of the clock tree stage and wire demand of its global routes
(``make DESIGN=lss_scheduler_n5 layout-maps``).* Demand is highest over the
middle band from the east end of the strip to commit, where the row bus, the
engines' paths and commit's rows cross, and over engine 1's store, which the
horizontal routes pass over on M5 to M7.

The early sign-off on the placed DEF (``signoff run
signoff/lss_scheduler_n5_1000.toml --early build/lss_scheduler_n5/3_place.def``)
ended in SIGNOFF PARTIAL with lock, placement (taps of 58,292 cells),
exceptions, constrained and sdc passed, and 41,674 timed endpoints. The
floorplan check (``scripts/check_floorplan.tcl`` with the derivative's
settings) passed 10,478 rules and failed the five that hold 4.0's frozen
outline and its die-area limit of 26,300 µm², which do not apply to the
derivative.

Path census
-----------

``make DESIGN=lss_scheduler_n5 path-census`` sorts the setup endpoints by
class and unit, with wires estimated from placement and ideal clocks. The
4.0 columns are the trial of the 3.3 function at 1000 ps (run record *Trial
at 1 GHz and the RTL rounds*), the placement of the 4.0 release layout, and
that layout routed, with the flow's extraction and propagated clocks.

.. list-table:: Worst setup slack by class and unit (ps), endpoints under 50 ps in parentheses
   :header-rows: 1

   * - Class and unit
     - Derivative placed
     - 4.0 trial placed
     - 4.0 placed
     - 4.0 routed
   * - commit
     - +48.4 (1)
     - +54.2
     - +77.7
     - +114.2
   * - engines
     - +50.2
     - +66.5
     - +64.6
     - +46.8 (1)
   * - intake
     - +58.1
     - +20.7 (1)
     - +76.0
     - +64.4
   * - ``issue_header`` outputs
     - +61.7
     - +114.2
     - +56.3
     - +74.8
   * - configuration registers
     - +65.2
     - +68.7
     - +48.2 (1)
     - +45.6 (1)
   * - ``issue_ready`` input, issue port
     - +81.2
     - -11.7 (3)
     - +93.0
     - +40.3 (3)
   * - dispatch
     - +81.8
     - +5.9 (74)
     - +34.7 (34)
     - +50.4
   * - window
     - +102.9
     - +48.7 (1)
     - +45.8 (2)
     - +77.2
   * - patch map (``occupancy``)
     - +173.7
     - +82.4
     - +43.8 (18)
     - +167.1
   * - ring
     - +232.0
     - +139.4
     - +79.7
     - +113.2

.. list-table:: Buses that five engines widen, placed (``scripts/bus_slack.tcl``)
   :header-rows: 1

   * - Bus
     - Derivative, worst ps
     - Derivative, wire µm (longest net)
     - 4.0 placed, worst ps
     - 4.0 placed, wire µm (longest net)
   * - Ring copy A to the row bus registers
     - +583.6
     - 6,115 (51.2)
     - +587.8
     - 4,049 (37.5)
   * - Ring row bus to the engines
     - +318.9
     - 5,962 (72.9)
     - +290.8
     - 7,236 (104.6)
   * - Routable-tile map to the engines
     - +365.9
     - 5,418 (48.2)
     - +355.2
     - 7,624 (66.9)
   * - Patch map to the engines
     - +410.7
     - 2,845 (25.2)
     - +404.4
     - 3,728 (34.1)
   * - Engine paths to commit, worst engine
     - +478.6 (engine 4)
     - 2,221 to 2,976 each (110.1)
     - +484.6 (engine 1)
     - 1,656 to 2,588 each (128.3)
   * - Ring copy B to commit
     - +527.7
     - 4,671 (29.3)
     - +521.6
     - 9,740 (51.9)
   * - Commit to the ring copies
     - +242.7
     - 
     - +79.7
     - 
   * - Dispatch to dispatch (the five-way compares), endpoints under 200 ps
     - +125.0, 168
     - 
     - +40.6, 267
     - 
   * - ``issue_ready`` to the issue registers
     - +81.2
     - 
     - +93.0
     - 

The buses that the plan expected to fail keep ample slack at placement: the
row bus +318.9 ps, the tile and patch maps +365.9 and +410.7 ps, and
commit's five path inputs +478.6 ps at worst. Dispatch's five-way compares
keep +125.0 ps, better than four-way dispatch in 4.0's placement, because
the derivative's outline starts at 56% against 4.0's 66.5%. The
``issue_ready`` loads lose 11.8 ps against 4.0 on the longer east edge. In
4.0 that input lost 53 ps from placement to the routed layout, so it stays
the endpoint to watch.

The census and the flow disagree on one path. The flow's placement stage
gives the derivative's worst endpoint, ``engine[1].unit.empty``, +19.0 ps,
while the census, which reads the placed DEF and estimates its wires in the
open timer, gives +50.4 ps. The path runs through a BUFx16f that drives 60
loads and a chain of AND4 and AND5 cells with 6 to 8 fF of wire. In 4.0 the
same engine path was +17.1 ps in the flow at placement and +46.8 ps routed
(census on the flow's extraction).

Workload at five engines
------------------------

The bench's workload run on the RTL as it stands (sign-off ``bench`` of
``signoff/lss_scheduler_n5_1000.toml``) gives 13.27 cycles per operation,
so five engines take 66.35 engine cycles per operation against the limit of
64, and the block would issue 75.4 operations per microsecond at 1 GHz
against the goal of 78.125. Four engines give 15.22 and 60.88 on the same
run.

Every cycle of every engine was classified in the simulator, in an analysis
copy of the 4.0 bench that reads inner signals and the counters
(``ISSUED``, ``RETRIES``, ``TICKS``). The copy is not part of the
repository. The cycles add up to the run's window times N, and ``RETRIES``
equals the failed floods plus the searches that commit sent back.

.. list-table:: Engine cycles per operation on the workload run (seed 1), and over 40 seeds of 1,200 operations
   :header-rows: 1

   * - Engine cycles spent
     - N = 4
     - N = 5
     - N = 4, 40 seeds
     - N = 5, 40 seeds
   * - Searching for operations that commit
     - 47.50
     - 48.35
     - 47.41
     - 48.03
   * - Waiting for commit, and in commit
     - 4.38
     - 4.72
     - 4.49
     - 4.62
   * - Failed floods and their retry launch
     - 7.41
     - 12.41
     - 8.19
     - 14.99
   * - Sent back by commit
     - 1.53
     - 0.74
     - 2.43
     - 0.88
   * - Idle
     - 0.07
     - 0.11
     - 0.08
     - 0.31
   * - Total
     - 60.90
     - 66.33
     - 62.59
     - 68.82

The engines wait on themselves. At N = 5 the 240 operations of the window
took 135 retries (132 failed floods) against 82 at N = 4, and the failed
floods alone add 5.0 engine cycles per operation. A slot must carry about
2.4 paths at the five-engine rate against 2.1 at four, and a flood into a
row that already holds two paths fails 70% of the time (31% with one, 92%
with three or more). Commit is busy 30.9% of cycles (27.0% at N = 4), one
engine waits for it in 17% of cycles, and the window always held a ready
operation. Empty windows, dependencies, the slot choice, ticks and a full
issue buffer cost no engine cycle on this run. The run holds
``issue_ready`` high.

Seed 1 is a favourable draw at both counts. Over 200 seeds of the same run,
four engines average 62.6 engine cycles per operation (23 seeds above 64)
and five engines 68.9 (every seed above 64).

Changes for the next round were tried on copies of the RTL in the simulator
only, without synthesis or timing:

.. list-table:: Cycles per operation at N = 5 with changes tried in the simulator (mean of 200 seeds, and 40 seeds of 1,200 operations)
   :header-rows: 1

   * - Change
     - 200 seeds
     - 1,200 operations
   * - None (4.0 RTL)
     - 13.77
     - 13.77
   * - A flood from the target as well, which ends a search with no path early
     - 13.35
     - 13.40
   * - That, with the retry launched in the failure cycle and a new operation launched in the cycle its engine's commit succeeds
     - 13.17
     - 13.18
   * - Those, with the row read requested in the start cycle
     - 12.97
     - 13.02
   * - All of them, and new searches that skip rows holding two paths within 8 slots
     - 11.87
     - 12.81

The change to make first is the target-side flood with the retry in the
failure cycle and the launch at commit. It cuts the cost of a failed flood
directly and passes the 12 bench runs at N = 4 unchanged, but it reaches
only 65.9 engine cycles per operation in the long runs. The second flood
costs about half an engine in cells (about 14,000 cells for five engines)
and a second loop of the same shape as the engines' worst placed path. The
retry in the failure cycle repeated a decision in its first form (a search
taken twice, seen in 10 of 200 seeds), so it needs an assertion against a
second hand-over as review H2 asks. Reaching 64 needs the crowded-row slot
choice as well, which adds a lookup to dispatch's preparation, its worst
routed path, and fails five bench runs at N = 4 that predict exact slots,
so it changes the bench's expectations. The specification's Workload
section says that a row has room for several disjoint paths of 20 tiles;
at five engines two paths in a row already make most floods fail.

Not run
-------

The trial was not routed in detail, and neither the equivalence proof nor a
whole sign-off run was made on it. The spare grid's pitch (19 µm) and the
pools were carried over without a trial change.
