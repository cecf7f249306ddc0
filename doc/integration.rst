===============================
lss_scheduler integration notes
===============================

``lss_scheduler`` is delivered as one flat ASAP7 hard block of 198.45 x
132.30 µm. It takes instructions on its
west edge, issues operations to the tile-controller fabric on its east edge,
and has its clocks, resets, tick, AXI4-Lite and test pins on the south edge.
The outline is frozen as a size for the netlist of commit ``c43f551``
(*lss_scheduler specification*, section Outline). Ports, formats and registers
are given in *lss_scheduler interface*, and the macros, pins and power straps
of the layout in *lss_scheduler floorplan*.

Release 3.3 is release 3.2 with dispatch's tick lead widened by a change in
metal and vias alone, and release 3.2 is release 3.1 with spare cells in its
base layers. Their LEF is byte-equal to that of 3.0 and 3.1, so both drop into
the 3.0 footprint with no change to placement, pin wiring or grid contacts.
The ports, registers, modes and timing budgets are unchanged. What the chip
must take anew: the tick obligation of 3.3 is 8 cycles, while 3.2 and older
need a tick period above 150 cycles (`Fabric obligations`_); the timing models
and clock arrivals below; and the power of 39.38 mW at 900 MHz and 35.14 mW at
800 MHz for 3.3 (3.2: 39.37 and 35.13 mW), of which the specification's SRAM
allowance for the static drop is 25.31 and 22.50 mW. The views of 3.3 are in
``handoff/``, those of 3.2 in ``handoff/3.2`` and those of 3.1 in
``handoff/3.1``. Figures below that name the sign-off run are those of 3.1
unless the text gives 3.2 or 3.3.

Release 3.1 is the 3.0 block with a clock gate in front of each SRAM, in the
3.0 footprint. Its LEF is byte-equal to that of 3.0: the outline, every pin,
the supply pins and the obstructions are those of 3.0, so 3.1 drops into a
chip built around 3.0 with no change to placement, pin wiring or grid
contacts (``make compare-abstract`` compares the footprints). The ports,
registers, modes and timing budgets are unchanged. What the chip must take
anew is the power figure below and the new timing models. Release 3.0 was one
layout of the 1.1 RTL in a 1.5:1 outline of 26,255 µm², 14% smaller than the
30,604.5 µm² of 1.x and 2.0, and did not drop into a 2.0 footprint.

Both releases are signed off in the two speed grades of 2.0: 900 MHz
(``signoff/lss_scheduler_900.toml``), to which the layout is built, and 800
MHz (``signoff/lss_scheduler.toml``).

The evidence for the block is the whole sign-off of both grades at commit
``81409d0``, ``RECORD=1 THREADS=10 FLOW_THREADS=8 scripts/signoff.sh`` (the
script behind ``make signoff``), repeated from a clean clone of the release
commit ``3fc5287``. It is called the sign-off run below, and each figure names
it or another source. Release 3.0 is built from its release commit
``e496406`` and 2.0 from ``a3e40f8``. Their views are in ``handoff/3.0`` and
``handoff/2.0``, with those of 1.1 and 1.0 in ``handoff/1.1`` and
``handoff/1.0``.

Clocks
======

Supply ``core_clk`` and ``cfg_clk`` from the same source, with ``cfg_clk`` at
half the rate, so that it rises with every other rising edge of ``core_clk``
(*lss_scheduler specification*, section Clocks).

.. list-table::
   :header-rows: 1

   * - Grade
     - ``core_clk``
     - ``cfg_clk``
     - Functional SDC of the hand-off
   * - 900 MHz
     - 1.111 ns
     - 2.222 ns
     - ``lss_scheduler_900_func_{slow,typical,fast}.sdc``
   * - 800 MHz
     - 1.25 ns
     - 2.5 ns
     - ``lss_scheduler_800_func_{slow,typical,fast}.sdc``

Use the SDC of the grade at which the chip runs the block. The two differ only
in their clocks. Bring ``cfg_clk`` to its own pin, divided outside the block. The paths between the
two clocks are timed as synchronous paths of one ``core_clk`` period and pass
through no synchroniser, so this phase relation is a requirement. Both clock
pins sit at the centre of the engine strip on the south edge, ``core_clk`` on
M5 at x = 87.564 µm and ``cfg_clk`` on M7 at x = 88.528 µm (*lss_scheduler
floorplan*, section Pins). In 2.0 they stood at x = 106.620 and 107.664 µm.

The port budgets are counted from the mean arrival of each clock at the
block's registers, not from its clock pin. Sign-off timed the block with both
clock pins switching at the same instant and measured these mean register
arrivals on the extracted wires. For releases 3.2 and 3.3, which share the
clock tree, these are the means over the port registers in the sign-off
``clocks`` check of the 3.3 record run, equal within 0.1 ps in that of 3.2:

.. list-table:: Mean port register arrival after the clock pin, 3.2 and 3.3
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - ``core_clk``
     - ``cfg_clk``
     - ``cfg_clk`` minus ``core_clk``
   * - SS, 0.63 V, 100 °C
     - 238.4 ps
     - 243.7 ps
     - +5.3 ps
   * - TT
     - 175.1 ps
     - 183.2 ps
     - +8.1 ps
   * - FF
     - 140.8 ps
     - 149.6 ps
     - +8.8 ps

The table of release 3.1 gave 219.2 ps and 211.0 ps at SS, so a chip tree
balanced to 3.1 must be balanced again for 3.2 and 3.3.
The arrivals do not depend on the grade.

Balance the chip's clock tree so that the block's clock pins see each edge
this much earlier than the chip registers that exchange data with the block.
The budgets of `Pins and budgets`_ then apply as they stand. Any other
difference between the chip's clock and the block's register clock comes out
of the budget of the port.

The mean register arrivals of the two clocks must stay within 30 ps of each
other at every corner (*lss_scheduler specification*, section Clocks). The
clock tree stage adds buffers at the root of the earlier clock, up to eight,
until the two agree within 15 ps, half of the 30 ps limit
(``clock_balance_limit`` in ``flow/settings.tcl``), and stops with an error if
they still differ by more than 30 ps. In the sign-off run the
difference was -8.2 ps at SS on extracted wires. A
difference between the arrivals at the two clock pins adds to this directly.
Keep the two pins within 15 ps of each other at every corner, which is the
specification's 30 ps less the 15 ps to which the clock tree stage balances
them. This allowance is derived from the limit and was not timed with skewed
pins.

Each SRAM has its own clock branch from the ``core_clk`` root, so the SRAMs
are clocked ahead of the registers (*lss_scheduler floorplan*, section Clock
tree). This is inside the block and asks nothing of the chip.

In scan shift both clocks run at 10 ns with aligned rising edges.

Resets
======

Both resets are active low and synchronous to their own clock, with an input
budget of 550 ps. They need no order. Either can be asserted alone, and they
can be released in either order or in the same cycle (*lss_scheduler
specification*, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Reset
     - Minimum low time
     - Effect
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Clears the scheduler, then writes the ring as fully occupied and rebuilds
       the patch occupancy map. ``instr_ready`` stays low and accesses to
       ``core_clk`` registers are held until this ends.
   * - ``cfg_rst_n``
     - 2 ``cfg_clk`` cycles
     - Resets the AXI4-Lite slave, the tile map and ``CONTROL``. Running
       searches keep their own copy of the tile map.

Reset the AXI4-Lite master together with ``cfg_rst_n``. The slave gives no
response to a transfer that was in flight when the reset fell.

The bench runs ``core_reset``, ``cfg_reset`` and ``reset_random`` passed on
the RTL and on the synthesized and routed netlists from four start states in
the sign-off run, at the periods of both grades.
They apply each reset alone in mid-traffic, at its minimum length in each of
24 cycles of a register access, and both together from time zero with random
levels on every input (*Verification*, section
Runs). The four-state run of the routed netlist in the same run (``make
xcheck``) held both resets for exactly their minimum times from an unknown
start and found no unknown output in the 600 cycles after the release.

Bring-up
========

#. Start both clocks and hold both resets low for at least their minimum
   times.
#. Read ``STATUS``. The read completes once initialisation has ended, and
   ``idle`` is then 1.
#. With ``CONTROL.enable`` at 0, write the 16 ``TILE_MAP`` words and all 128
   ``PATCH`` entries. Write ``valid`` as 0 for qubits without a patch. The
   patch table has no reset, and each entry must be written.
#. If the fabric holds no operation, as after power-up, write
   ``COMMAND.ring_clear`` and wait until ``STATUS.init_busy`` is 0. Otherwise
   the ring rows become free one per tick over the next 64 ticks.
#. Write ``CONTROL.enable`` as 1, then wait until ``STATUS.running`` is 1 and
   ``STATUS.init_busy`` is 0. The tile map is copied and the patch occupancy
   map is rebuilt in about 130 cycles.
#. Stream instructions on ``instr_*``. The intake also accepts instructions
   while the scheduler is disabled, until its 256-entry queue and the 16-entry
   window are full.
#. Drive ``tick`` once per logical cycle of the fabric.

To change the configuration later, clear ``CONTROL.enable`` and wait for
``STATUS.idle``. Keep ``tick`` running meanwhile, because ``idle`` also waits
for the source tiles of recent moves to be released as the head passes their
slots. You can then read the patch table, which holds the tile of each
committed move, and write new tile-map words and patch entries. When you enable
again without writing the patch table, the scheduler keeps its patch occupancy
map as it was.

A ``core_rst_n`` on its own leaves ``CONTROL.enable`` as it is. If it was 1,
the scheduler runs again once initialisation has ended.

Fabric obligations
==================

The fabric must meet these rules:

* Send one ``tick`` pulse, one ``core_clk`` cycle long, at the start of each
  logical cycle, within the 550 ps input budget. Tick pulses must be at least
  8 ``core_clk`` cycles apart (*lss_scheduler interface*, section Tick).
  Closer ticks can defer a commit twice and break its 5-cycle bound
  (*Protocol models*, section Findings, finding 3). The tick period that
  each release needs for every operation to commit:

  .. list-table::
     :header-rows: 1

     * - Release
       - Tick period
       - Reason
     * - 3.3
       - 8 cycles or more, the interface's minimum
       - The lead counts up to 29 ticks, the tick of a search's launch cycle
         among them
     * - 3.2 and older
       - above 150 cycles
       - Below 46 cycles the longest searches see more than the 3 ticks that
         the lead counts. Up to about 150 cycles a retry that launches on a
         tick can be sent back for ever when the period divides its search
         time plus one

  A logical cycle exceeds both by far. Releases up to 3.1 stated 46 cycles,
  which the review of the 3.3 change showed to be short of the second case
  (*lss_scheduler specification*, section Release history of the rule).
* Accept each operation on ``issue_*`` before its slot becomes the head. A
  fabric that keeps ``issue_ready`` high meets this. A fabric that stalls must
  accept each operation in less than half a tick period from the cycle in
  which it is offered (*lss_scheduler interface*, section Acceptance rule),
  which is fewer than 16 ``core_clk`` cycles with the 32-cycle tick of the
  throughput workload.
* Execute each operation in the slot of its header, on the tiles set in
  ``issue_path``, in the bit order given in `Issue port order`_.
* Count its slots from the ticks it sends, in step with ``STATUS.head``. The
  head returns to 0 at a core reset.
* Let software know when it holds no operation, because a ring clear is only
  safe then.

Late issues are counted in ``LATE_ISSUE`` and flagged in
``STATUS.err_late_issue``. A nonzero count means that the fabric broke the
acceptance rule.

The testbench flags ticks closer than 8 cycles as a stimulus error. Its
``commit_tick`` run sends bursts of three ticks 8 cycles apart at every offset
around a commit and holds ``issue_ready`` low across one, two and ten ticks,
and its ``backpressure`` run takes operations with ``issue_ready`` high in half
of the cycles (*Verification*, sections Testbench and Runs). Both passed in
the sign-off run on the RTL and on the synthesized and routed netlists at the
periods of both grades.

Issue port order
================

``issue_path[t]`` belongs to tile t = 16 x row + col, with row 0 at the north
and col 0 at the west, so ``issue_path[0]`` is the north-west tile of the grid
(*lss_scheduler interface*, section Pin order, and *lss_scheduler
specification*, section Grid and qubits).

On the east edge the pins run from north to south in this order:
``issue_valid``, ``issue_ready``, ``issue_header[0]`` to ``issue_header[63]``,
then ``issue_path[0]`` to ``issue_path[255]``. The path pins therefore run
from the north row of the grid to the south row. The 322 east pins stand at a
0.104 µm pitch between y = 82.896 and 49.404 µm, on M4 and M6 in turn
(*lss_scheduler floorplan*, section Pins), where 2.0 had 0.140 µm between
y = 93.968 and 48.876 µm. The floorplan check (``make check-floorplan``)
holds every one of the 532 signal pins to the pin plan: its edge, its place in
the order, its layer, its track, its spacing and its span.

Pins and budgets
================

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Pins
     - Ports, in order along the edge
     - Span of the pin centres, layers
   * - West
     - 66
     - ``instr_valid``, ``instr_ready``, ``instr_data[0]`` to ``[63]``, north
       to south
     - y 82.704 to 49.596 µm, M4 and M6
   * - East
     - 322
     - ``issue_*`` as in `Issue port order`_, north to south
     - y 82.896 to 49.404 µm, M4 and M6
   * - South
     - 144
     - ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``,
       ``core_rst_n``, ``tick``, ``core_clk``, ``cfg_clk``, ``cfg_rst_n`` and
       the AXI4-Lite channels AW, W, B, AR, R, west to east
     - x 65.676 to 110.988 µm, M5 and M7

The positions of every pin and group are tabulated in *lss_scheduler
floorplan*, section Pins. Each pin is a rectangle 0.5 µm deep
from the edge of the block, 0.024 µm wide on M4 and M5 and 0.032 µm wide on M6
and M7.

Each port has its register next to its pin, apart from the exceptions listed in
*lss_scheduler interface*, section Ports. The external budgets, counted from
the mean clock arrival at the block's registers, are 500 ps for ``instr_*``,
650 ps for ``issue_*``, 550 ps for ``tick`` and the resets, and 1.1 ns for
``s_axi_*``, with a minimum of 0 (*lss_scheduler specification*, section
Ports). They are the same at both grades, so the block's own share shrinks
at 900 MHz. In scan shift every port has 2.0 ns. Inputs are characterised
with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 5 fF load. The minimum
of 0 means that an input may change no earlier than the clock edge at the
block's registers.

The issue port is the tightest. At 900 MHz the block keeps 421 ps of each
cycle for ``issue_*`` in each direction, against 560 ps at 800 MHz. Its
registers, and those that ``issue_ready`` steers, stand within 10 µm of
the east edge with their clocks near the mean arrival, so that the budget
holds from the pin as well as from the mean.

.. list-table:: Slack with these budgets in the sign-off run
   :header-rows: 1

   * - Grade
     - Setup, SS
     - Hold, FF
     - Worst ``issue_*`` input, setup
     - Worst ``issue_*`` output, setup
   * - 900 MHz
     - +33.3 ps
     - +17.9 ps
     - +76.3 ps
     - +167.0 ps
   * - 800 MHz
     - +172.3 ps
     - +17.9 ps
     - +215.3 ps
     - +306.0 ps

The worst input path runs from ``issue_ready`` to the enable of the issue
buffer's spare-register clock gate (``issue.spare_gate.icg/ENA``), and the
worst output path ends at ``issue_valid``. The port registers of
``core_clk`` stand within 16.0 ps of the mean at SS (sign-off ``clocks``
check), against the 55.6 ps that the 900 MHz sign-off allows.

Supply
======

The block's VDD and VSS pins are its M9 straps. Connect the chip grid to
them. They run vertically over the full height of the block, and on M8 below
them horizontal straps of the same width and pitch join them to the lower
grid. A VSS strap and the VDD strap next to it stand 2.0 µm apart. The supply
pins also carry short stubs of the M1, M2, M6 and M8 straps at the east and
west edges, but the drop analysis below fed the block through M9 alone.

The 3.0 abstract is new. Its M9 supply straps keep the x positions of 2.0
within the narrower outline and run over the lower height, and the rail and
strap stubs at the west and east edges moved with the outline and the rows.

.. list-table:: Top straps, centre lines from the south-west corner
   :header-rows: 1
   :widths: 10 10 40 20 20

   * - Layer
     - Net
     - Centre lines
     - Width
     - Straps
   * - M9
     - VDD
     - x = 7.6 to 197.6 µm, every 10 µm
     - 1.6 µm
     - 20
   * - M9
     - VSS
     - x = 4.0 to 194.0 µm, every 10 µm
     - 1.6 µm
     - 20
   * - M8
     - VDD
     - y = 7.6 to 127.6 µm, every 10 µm
     - 1.6 µm
     - 13
   * - M8
     - VSS
     - y = 4.0 to 124.0 µm, every 10 µm
     - 1.6 µm
     - 13

The M8 and M9 straps keep the pitch and offsets of 2.0, so those that lie
inside the smaller outline stand where they stood (*lss_scheduler floorplan*,
section Power grid).

The static drop was analysed with ideal supplies at bumps on a 40 µm pitch for
each rail, the VSS bumps offset by half a pitch, each landing on a 16 µm pad
that joins the M9 strap of its net beneath it over the pad's length. The power
grid stage writes ten strap-wide feed points along the strap under each pad to
``bumps.txt``, and ``make bump-sources`` (``scripts/bump_sources.py``) turns
them into ``signoff/lss_scheduler.bumps.toml``, which the sign-off run read. That file holds 180 points for 20 VDD bumps and 150 points
for 15 VSS bumps, at 1.6 µm steps from 7.2 µm below to 7.2 µm above each bump
centre. The pads of the five VDD bumps at y = 130 µm reach past the die, so
those get six points each.

.. list-table:: Bump centres of the drop analysis
   :header-rows: 1
   :widths: 12 44 44

   * - Net
     - x (µm)
     - y (µm)
   * - VDD
     - 7.6, 47.6, 87.6, 127.6, 167.6
     - 10, 50, 90, 130
   * - VSS
     - 24, 64, 104, 144, 184
     - 30, 70, 110

The drop is analysed at each grade's macro power, the Liberty power of each
SRAM plus the specification's allowance, which is 3.375 mW for each 64x256
macro and 1.6875 mW for each smaller one at 900 MHz, and 3 and 1.5 mW at 800
MHz (*lss_scheduler specification*, section Power). The activity comes from a
simulation without cell delays, so glitch power is left out. The specification
allows 3% on each rail.

.. list-table:: Power and static drop in the sign-off run (sign-off ``power`` and ``ir`` checks)
   :header-rows: 1

   * - Grade
     - Power, workload (3.0)
     - Limit
     - VDD (3.0)
     - VSS (3.0)
   * - 900 MHz
     - 39.15 mW (54.95 mW)
     - 46.0 mW
     - 0.59%, 4.2 mV (1.20%)
     - 0.97%, 6.8 mV (1.91%)
   * - 800 MHz
     - 34.93 mW (48.98 mW)
     - 41.0 mW
     - 0.53%, 3.7 mV (1.07%)
     - 0.87%, 6.1 mV (1.70%)

For the chip's power budget, take the power figure of the grade. It holds
the specification's SRAM allowance for the static drop (25.31 mW at 900 MHz,
22.50 mW at 800 MHz), which the sign-off adds whatever the SRAMs do. Without
it the block drew 13.83 mW at 900 MHz and 12.43 mW at 800 MHz on the
workload: 6.70 and 5.95 mW in the SRAM clock pins, 1.16 mW of SRAM leakage,
and the rest in the logic and its clock tree (``make power-census``). The
SRAM clock power follows their duty, so a workload that keeps the engines
busier draws more, up to about 21.8 and 19.4 mW for the nine SRAM clock pins
if every SRAM were accessed in every cycle, as in 3.0. The figures are at the
typical corner with the workload of the testbench.

The peak of VSS is at the patch-table SRAMs in the south-west corner and that
of VDD at ring copy A in the north-east corner. The maps of both grades are
in ``doc/images`` (``ir_vdd_900.png`` and the others, from ``make ir-map``).

The block's limit covers the drop from its M9 straps down. The drop in the chip
grid down to those straps adds to it and belongs to the chip budget. A chip
grid that feeds the block through fewer or narrower contacts than the pads
above must repeat the analysis, because M9 is thin and most of the drop arises
next to the feed points. With one point for each bump instead of ten along each
pad, and the straps at twice the pitch, the first whole sign-off saw 4.75% on
VDD and 5.66% on VSS (run records *First whole sign-off*, commit ``fb0b06a``,
and *Static drop at the bump pads*, commit ``dddb7bd``).

Scan
====

The block has 16 scan chains, stitched by the flow after placement. Connect
``scan_in[i]`` and ``scan_out[i]`` to the chip's test controller. Hold
``scan_en`` at 0 in functional mode and at 1 in shift, and keep it static in
each mode, because sign-off times each mode with ``scan_en`` held by case
analysis. Shift at up to 100 MHz, with both clocks at 10 ns and their rising
edges aligned (*lss_scheduler specification*, section Modes and scan). In the
sign-off run the shift mode had +7.54 ns of setup slack at SS and +17.9 ps of
hold slack at FF. Shift timing is the
same in both grades. The clock gates take ``scan_en`` as their
test enable, so every register is clocked in shift (*lss_scheduler
specification*, section Clock gating).

.. list-table:: Chains of the routed netlist, sign-off run
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Clock
     - Flops in each
     - Output
   * - 0 to 14
     - ``core_clk``
     - 503 or 504, 7,556 in all
     - inverted where the length is odd (chains 0, 3, 7 and 11)
   * - 15
     - ``cfg_clk``
     - 634
     - not inverted

The chains invert at every flop, because each scan input is fed from the
previous flop's inverted output. Chain 15 is the longest and sets the shift
length of 634 cycles. The lengths and polarities come from the netlist trace
of ``make scan-shift`` on the routed netlist of the sign-off run, where all 16
chains passed.

The same ``make scan-shift`` simulated the routed netlist without cell or
wire delays. It shifted 3,392 cycles at 10 ns into all 16 chains at once, a
pseudo-random stream for each chain and then a walking one, with every
functional input held still and both resets released. Each output followed
its own ``scan_in`` at exactly one length and polarity, equal to the netlist
trace, and showed no unknown value once flushed. No capture cycle was applied,
so the paths from the functional logic into the chains were not simulated, and
no test patterns or fault coverage were produced. The equivalence checks of
sign-off compared the netlists with ``scan_en`` at 0 only.

Layers and keep-outs
====================

The block uses M1 to M7 for signals. The router uses M2 to M7 for signal nets
and M4 to M7 for the clock, and the cells use M1. No net of the block runs
above M7 (sign-off ``routing`` check in the sign-off run). M8
and M9 carry only the power grid, and their straps cover the whole outline, so
no layer is free above the block. Route no chip wire across the block and place
nothing over it. Reach the block only at its edge pins and its M9 straps.

The core is inset two rows (0.54 µm) from the north and south edges of the
die, which is 198.45 x 132.30 µm. The M1 and M2 rails of the edge
rows and their vias lie inside the die, and no shape of the block lies beyond
it (``make check-floorplan``). In 1.x half of each edge rail lay beyond the
north and south edges, and chip metal on M1 to M5 had to be kept out of a
strip along them. That strip is not needed since 2.0. The 0.54 µm between the
die edge and the core holds no rows, so check the spacing of the chip's own
cells and wells against the block's edge with the chip's DRC.

Hand-off views
==============

``make handoff`` builds the views below in ``build/handoff/`` from the
routed layout, and ``handoff/`` in the repository holds the committed copies
of the small ones, which the sign-off's ``rebuilt`` check of each grade
compares with each new build. The views of 2.0, 1.1 and 1.0 stay in
``handoff/2.0``, ``handoff/1.1`` and ``handoff/1.0``. Each timing model is written in a session
with its corner alone, from the functional constraints of that corner without
port drivers. The sign-off run checks the views of each grade with ``make
check-handoff GRADE=900`` and ``GRADE=800`` and ``make model-vs-flat`` at both
grades.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - Content
     - Check
   * - ``lss_scheduler.lef``
     - Abstract with pins, obstructions and the supply straps
     - Equal to the committed copy
   * - ``lss_scheduler_{slow,typical,fast}.lib``
     - Timing models, derated as the SDC
     - Equal to the committed copies, and within 5 ps of flat timing on a test
       top
   * - ``lss_scheduler_{900,800}_{func,shift}_{slow,typical,fast}.sdc``
     - Constraints of each speed grade, mode and corner
     - Every endpoint within 2 ps of the sign-off at the slow (setup) and fast
       (hold) corners
   * - ``lss_scheduler_{slow,typical,fast}.spef``
     - Extracted parasitics (the kit has one set of extraction rules)
     - Extracted with the sign-off's rules and via resistances
   * - ``lss_scheduler.v``, ``lss_scheduler.gds``
     - Routed netlist with its census, and the merged layout
     - No cell off the approved list

Each SDC stands alone and names no file. The functional SDC of a grade holds
that grade's clocks, and the two grades differ in nothing else. The shift
SDC is the same in both grades. The timing models are written from the 900
MHz functional constraints and do not depend on the clock periods, so they
serve both grades. Clocks are propagated, and the port
budgets count from the mean clock arrival at the block's registers, given as
numbers for the file's corner. The late arrival is added to each ``-max``
figure and the early one to each ``-min`` figure. Every input, the clocks
included, is driven by a ``BUFx4_ASAP7_75t_R`` from the INVBUF library of the
file's own corner. The 3.1 timing models give ``core_clk`` 19.11 fF against
1.40 fF on ``cfg_clk`` at the slow corner (21.64 and 1.63 fF at the fast
one), because the nine SRAM clock branches now leave the tree at the
``core_clk`` port net (3.0: 8.44 and 1.35 fF; 2.0: 6.74 and 1.38 fF). In 3.0
that driver delayed the rising edge of ``core_clk`` by 14.0 ps more than that
of ``cfg_clk`` at the slow corner, 9.2 ps at the typical and 6.4 ps at the
fast one (a single driver with a 10 ps input transition, timed with the kit's
RVT INVBUF Liberty of each corner, on OpenSTA's ``report_dcalc``). For 3.1
the difference grows with the larger load and was not timed again. Drive
``core_clk`` with a clock buffer sized for about 20 fF, and time the paths
between the clocks with your own clock drivers. In shift mode with
OpenSTA, use copies of the kit's SEQ Liberty in which the clock gates' CLK to
GCLK arc has no enable condition, or the registers behind the clock gates are
left untimed (``scripts/icg_liberty.py`` writes them).

The timing model was compared with flat timing on a test top
(``tests/timing_model``) that places a register on every port, clocked from
the same ``core_clk`` and ``cfg_clk`` ports. The flat view writes each input
port's wire from the block's SPEF onto the top's net, because the timer does
not annotate a net driven from outside the block, and the test fails if a
loaded port net is left without wire.

.. list-table:: Timing model less flat timing on the test top (ps; positive is optimistic)
   :header-rows: 1

   * - Port group
     - Check
     - Slow corner
     - Fast corner
   * - instructions, inputs
     - setup
     - -0.31
     - -0.13
   * - instructions, inputs
     - hold
     - +0.30
     - +0.06
   * - instructions, outputs
     - setup
     - -1.22
     - -0.73
   * - instructions, outputs
     - hold
     - +0.35
     - +0.21
   * - issue, inputs
     - setup
     - -0.06
     - -0.04
   * - issue, inputs
     - hold
     - +0.06
     - +0.01
   * - issue, outputs
     - setup
     - -2.71
     - -1.91
   * - issue, outputs
     - hold
     - +0.24
     - +0.17
   * - tick, inputs
     - setup
     - -0.27
     - -0.07
   * - tick, inputs
     - hold
     - +0.32
     - +0.04
   * - AXI4-Lite, inputs
     - setup
     - -0.27
     - -0.11
   * - AXI4-Lite, inputs
     - hold
     - +0.30
     - +0.09
   * - AXI4-Lite, outputs
     - setup
     - -0.58
     - -0.26
   * - AXI4-Lite, outputs
     - hold
     - +0.34
     - +0.22
   * - scan, inputs
     - setup
     - -0.30
     - -0.01
   * - scan, inputs
     - hold
     - +0.24
     - +0.09
   * - resets, inputs
     - setup
     - -0.51
     - -1.07
   * - resets, inputs
     - hold
     - +0.35
     - +0.10

The scan outputs are held at 0 by ``scan_en`` in both views. The table comes
from ``make model-vs-flat`` at both grades in the sign-off run, and the two
grades gave the same differences to the hundredth of a picosecond. The model
is at most 0.35 ps optimistic (input hold of the resets and output hold of the
instruction port at the slow corner) and at most 2.71 ps pessimistic (output
setup of the issue port at the slow corner). On the 2.0 views the same test
gave -3.50 to +0.36 ps. The test fails a model that is over 5 ps optimistic on
any row, and ``make test-model-vs-flat`` shows it rejecting a slow model whose
``tick`` setup arc was made 10 ps faster. Keep 1 ps of margin at the top on
the block's ports, which covers the largest optimistic difference seen on any
layout. The comparison holds for the test top's registers and wires only. A
top that loads the ports differently should be timed flat once.

Limits of the evidence
======================

The sign-off run passed within these limits:

* The kit ships typical-only timing views for its SRAMs. The constraints
  derate their late arcs (clock to output and setup) by 1.5 and their early
  arcs by 0.9, and every path that touches an SRAM is an estimate
  (*lss_scheduler specification*, section Register to register). SRAM power,
  and with it the drop, is an estimate too.
* The kit has no layout for its SRAMs, so they are black boxes in DRC and LVS,
  taken as their LEF pins.
* ASAP7 has no antenna rules, so antenna was not checked.
* ASAP7 has no LVS deck. LVS traced the metal and vias of the GDS to the
  cells' pins and extracted no device.
* DRC ran the flow's own deck, 258 rules, on 56 of the die's 280 windows. The
  50,196 markers in the 13 rules that stock blocks also break were not
  judged.
* One set of extraction rules serves every corner, so the wires are the same
  at SS and FF.
* The equivalence checks compared the netlists with ``scan_en`` at 0, and the
  ``scan_out`` ports were not compared.
