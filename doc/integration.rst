===============================
lss_scheduler integration notes
===============================

``lss_scheduler`` is delivered as one flat ASAP7 hard block of 214.272 x
142.830 µm, with die and core the same rectangle. It takes instructions on its
west edge, issues operations to the tile-controller fabric on its east edge,
and has its clocks, resets, tick, AXI4-Lite and test pins on the south edge.
The outline was fixed at RTL freeze, from the netlist of commit ``c43f551``
(*lss_scheduler specification*, section Outline). Ports, formats and registers
are given in *lss_scheduler interface*, and the macros, pins and power straps
of the layout in *lss_scheduler floorplan*.

The evidence for the block is the whole sign-off of the layout of commit
``aee0003`` with the testbench of ``bf60f9d`` (``RECORD=1 make signoff``, run
record *Closure sign-off at the frozen outline*). It ended with SIGNOFF PASS,
and the project's own checks in the same run passed too. It is called the
sign-off run below, and each figure names it or another source. The release
run of version 1.0 repeated it from a clean checkout (*lss_scheduler release
notes*).

Version 1.1 is a functional change on that layout (run record *Release 1.1
change on the routed 1.0 layout*). Its outline, pins, clock tree, power grid
and every 1.0 cell are unchanged, so the rules below hold for it as they
stand. Where its sign-off (``RECORD=1 make signoff`` at ``0fac6a0``) gave
other figures, they are named; it moved the worst setup path into the new
logic (+97.4 ps at SS) and left the port timing, clock arrivals, power and
drop as they were. The views in ``handoff/`` are those of 1.1, and the 1.0
views stay in ``handoff/1.0``.

Clocks
======

Supply ``core_clk`` at 800 MHz (1.25 ns) and ``cfg_clk`` at 400 MHz (2.5 ns)
from the same source, so that ``cfg_clk`` rises with every other rising edge
of ``core_clk`` (*lss_scheduler specification*, section Clocks). Bring
``cfg_clk`` to its own pin, divided outside the block. The paths between the
two clocks are timed as synchronous paths of one ``core_clk`` period and pass
through no synchroniser, so this phase relation is a requirement. Both clock
pins sit at the centre of the south edge, ``core_clk`` on M5 at x = 106.620 µm
and ``cfg_clk`` on M7 at x = 107.664 µm in the routed layout of the sign-off
run (*lss_scheduler floorplan*, section Pins).

The port budgets are counted from the mean arrival of each clock at the
block's registers, not from its clock pin. Sign-off timed the block with both
clock pins switching at the same instant and measured these mean register
arrivals on the extracted wires (sign-off ``clocks`` check of the sign-off run):

.. list-table:: Mean register arrival after the clock pin
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - ``core_clk``
     - ``cfg_clk``
     - ``cfg_clk`` minus ``core_clk``
   * - SS, 0.63 V, 100 °C
     - 201.4 ps
     - 193.4 ps
     - -8.0 ps
   * - TT
     - 148.8 ps
     - 145.3 ps
     - -3.4 ps
   * - FF
     - 120.0 ps
     - 118.8 ps
     - -1.2 ps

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
difference was -8.0 ps at SS on extracted wires, and the clock report of the
same run (``make clock-report``, on wires estimated from placement) gave -14.8
ps at SS and -4.5 ps at FF. A difference between the arrivals at the two clock
pins adds to this directly. Keep the two pins within 15 ps of each other at
every corner, which is the specification's 30 ps less the larger measured
difference. This allowance is derived from the limit and was not timed with
skewed pins.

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

In the sign-off run the bench runs ``core_reset``, ``cfg_reset``
and ``reset_random`` passed on the RTL and on the synthesized and routed
netlists from four start states. They apply each reset alone in mid-traffic, at
its minimum length in each of 24 cycles of a register access, and both together
from time zero with random levels on every input (*Verification*, section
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
  (*Protocol models*, section Findings, finding 3). Keep the tick period at
  46 cycles or more, which a logical cycle exceeds by far: below it the
  longest searches can see more than 3 ticks and are sent back for as long as
  that lasts (*lss_scheduler specification*, section Slots, head and
  horizon).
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
the sign-off run on the RTL and on the synthesized and routed
netlists.

Issue port order
================

``issue_path[t]`` belongs to tile t = 16 x row + col, with row 0 at the north
and col 0 at the west, so ``issue_path[0]`` is the north-west tile of the grid
(*lss_scheduler interface*, section Pin order, and *lss_scheduler
specification*, section Grid and qubits).

On the east edge the pins run from north to south in this order:
``issue_valid``, ``issue_ready``, ``issue_header[0]`` to ``issue_header[63]``,
then ``issue_path[0]`` to ``issue_path[255]``. The path pins therefore run
from the north row of the grid to the south row. In the routed layout of the
sign-off run the 322 east pins stand at a 0.140 µm pitch between y = 93.968
and 48.876 µm, on M4 and M6 in turn (*lss_scheduler floorplan*, section Pins,
generated from the routed DEF of the sign-off run). The floorplan check of
the same run (``make check-floorplan``, 9,409 checks passed) holds the edge
and order of every pin to the settings.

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
     - y 93.712 to 49.164 µm, M4 and M6
   * - East
     - 322
     - ``issue_*`` as in `Issue port order`_, north to south
     - y 93.968 to 48.876 µm, M4 and M6
   * - South
     - 144
     - ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``,
       ``core_rst_n``, ``tick``, ``core_clk``, ``cfg_clk``, ``cfg_rst_n`` and
       the AXI4-Lite channels AW, W, B, AR, R, west to east
     - x 66.540 to 125.868 µm, M5 and M7

The spans come from the routed DEF of the sign-off run
(*lss_scheduler floorplan*, section Pins). Each pin is a rectangle 0.5 µm deep
from the edge of the block, 0.024 µm wide on M4 and M5 and 0.032 µm wide on M6
and M7.

Each port has its register next to its pin, apart from the exceptions listed in
*lss_scheduler interface*, section Ports. The external budgets, counted from
the mean clock arrival at the block's registers, are 500 ps for ``instr_*``,
650 ps for ``issue_*``, 550 ps for ``tick`` and the resets, and 1.1 ns for
``s_axi_*``, with a minimum of 0 (*lss_scheduler specification*, section
Ports). In scan shift every port has 2.0 ns. Inputs are characterised with a
``BUFx4_ASAP7_75t_R`` driver and outputs with a 5 fF load. With these budgets
the sign-off run had +138.5 ps of setup slack at SS and +8.8 ps of hold slack
at FF. The minimum of 0 means that an input may change no earlier than the
clock edge at the block's registers. The worst hold path ends at an SRAM input,
and the worst port path has 15.2 ps of hold.

Supply
======

The block's VDD and VSS pins are its M9 straps. Connect the chip grid to
them. They run vertically over the full height of the block, and on M8 below
them horizontal straps of the same width and pitch join them to the lower
grid. A VSS strap and the VDD strap next to it stand 2.0 µm apart. The supply
pins also carry short stubs of the M1, M2, M6 and M8 straps at the east and
west edges, but the drop analysis below fed the block through M9 alone.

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
     - x = 7.6 to 207.6 µm, every 10 µm
     - 1.6 µm
     - 21
   * - M9
     - VSS
     - x = 4.0 to 204.0 µm, every 10 µm
     - 1.6 µm
     - 21
   * - M8
     - VDD
     - y = 7.6 to 137.6 µm, every 10 µm
     - 1.6 µm
     - 14
   * - M8
     - VSS
     - y = 4.0 to 134.0 µm, every 10 µm
     - 1.6 µm
     - 14

The strap positions come from the routed DEF of the sign-off run (*lss_scheduler floorplan*, section Power grid).

The static drop was analysed with ideal supplies at bumps on a 40 µm pitch for
each rail, the VSS bumps offset by half a pitch, each landing on a 16 µm pad
that joins the M9 strap of its net beneath it over the pad's length. The power
grid stage writes ten strap-wide feed points along the strap under each pad to
``bumps.txt``, and ``make bump-sources`` (``scripts/bump_sources.py``) turns
them into ``signoff/lss_scheduler.bumps.toml``, which the sign-off run read. That file holds 240 points for 24 VDD bumps and 150 points
for 15 VSS bumps, at 1.6 µm steps from 7.2 µm below to 7.2 µm above each bump
centre.

.. list-table:: Bump centres of the drop analysis
   :header-rows: 1
   :widths: 12 44 44

   * - Net
     - x (µm)
     - y (µm)
   * - VDD
     - 7.6, 47.6, 87.6, 127.6, 167.6, 207.6
     - 10, 50, 90, 130
   * - VSS
     - 24, 64, 104, 144, 184
     - 30, 70, 110

In the sign-off run the throughput workload (bench run
``workload``, 800 MHz, TT) drew 49.0 mW, of which the nine SRAMs drew 43.0 mW
(sign-off ``power`` check). The SRAM share is their Liberty power plus the
specification's allowance of 3 mW for each 64x256 macro and 1.5 mW for each
smaller one, 22.5 mW in all (*lss_scheduler specification*, section Power). The
activity comes from a simulation without cell delays, so glitch power is left
out. At 0.7 V this is about 70 mA on each rail, about 60 mA of it drawn at the
macro rows. The static drop was 1.82% (12.7 mV) on VDD and 1.58% (11.1 mV) on
VSS against the specification's 3%, with the VDD peak at the clock buffer of
``engine[3]``'s SRAM in the south edge row and the VSS peak at the patch-table
SRAMs in the south-west corner (sign-off ``ir`` check).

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
sign-off run the shift mode had +7.53 ns of setup slack at SS
and +8.8 ps of hold slack at FF. The clock gates take ``scan_en`` as their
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
of ``make scan-shift`` in the sign-off run.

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

Die and core are the same rectangle, so the rows and the grid reach every edge
of the block. The straps and the M9 supply pins end at the die edge, but the
M1 and M2 rails of the north and south edge rows are centred on the edge, so
half of each rail (9 nm) lies outside the die, and so do the landings of the
vias that join those rails to the M5 straps, up to 23 nm on M5 (*lss_scheduler
floorplan*, section Power grid).
Keep chip metal on M1 to M5 out of those strips, and check the spacing of the
chip's own cells and wells against the block's edge rows with the chip's DRC.

Hand-off views
==============

``make eco-handoff`` builds the views of 1.1 below in ``build/eco/handoff/``
from the changed layout, and ``handoff/`` in the repository holds the
committed copies of the small ones, which the sign-off's ``rebuilt`` check
compares with each new build. ``make handoff`` does the same for 1.0 into
``build/handoff/``, compared with ``handoff/1.0``. Each timing model is written in a session with its corner alone, from
the functional constraints of that corner without port drivers. The checks
below ran in the whole sign-off of *Closure sign-off at the frozen outline*
(layout of commit ``aee0003``), with ``make check-handoff`` and ``make
model-vs-flat`` (after the fix of ``51d16a0``).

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
file's own corner. Because ``core_clk`` carries 8.3 fF against 1.2 fF on
``cfg_clk``, that driver delays the two clocks by about 18 ps apart, so time
the paths between the clocks with your own clock drivers. In shift mode with
OpenSTA, use copies of the kit's SEQ Liberty in which the clock gates' CLK to
GCLK arc has no enable condition, or the registers behind the clock gates are
left untimed (``scripts/icg_liberty.py`` writes them).

The timing model was compared with flat timing on a test top
(``tests/timing_model``) that places a register on every port, clocked from
the same ``core_clk`` and ``cfg_clk`` ports. The flat view lumps each input
port's wire onto the top's net, because the block's SPEF does not annotate a
net driven from outside the block.

.. list-table:: Timing model less flat timing on the test top (ps; positive is optimistic)
   :header-rows: 1

   * - Port group
     - Check
     - Slow corner
     - Fast corner
   * - instructions, inputs
     - setup
     - +4.30
     - +4.48
   * - instructions, inputs
     - hold
     - -5.41
     - -5.51
   * - instructions, outputs
     - setup
     - -6.70
     - -6.38
   * - instructions, outputs
     - hold
     - +4.73
     - +4.79
   * - issue, inputs
     - setup
     - +2.71
     - +2.92
   * - issue, inputs
     - hold
     - -4.15
     - -4.01
   * - issue, outputs
     - setup
     - -10.27
     - -7.58
   * - issue, outputs
     - hold
     - +4.79
     - +4.68
   * - tick, inputs
     - setup
     - +4.41
     - +4.46
   * - tick, inputs
     - hold
     - -5.57
     - -5.55
   * - axi, inputs
     - setup
     - -0.54
     - -0.22
   * - axi, inputs
     - hold
     - -5.44
     - -0.19
   * - axi, outputs
     - setup
     - -1.67
     - -0.86
   * - axi, outputs
     - hold
     - +1.05
     - +0.49
   * - scan, inputs
     - setup
     - +4.48
     - +4.48
   * - scan, inputs
     - hold
     - -0.07
     - -0.15
   * - resets, inputs
     - setup
     - +4.18
     - +4.42
   * - resets, inputs
     - hold
     - -0.01
     - -0.15

The scan outputs are held at 0 by ``scan_en`` in both views. The model is at
most 4.8 ps optimistic (output hold), so keep 5 ps of hold margin at the top
on the block's ports.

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
* DRC ran the flow's own deck, 258 rules, on 66 of the die's 330 windows. The
  55,680 markers in 13 rules that stock blocks also break were not judged.
* One set of extraction rules serves every corner, so the wires are the same
  at SS and FF.
* The equivalence checks compared the netlists with ``scan_en`` at 0, and the
  ``scan_out`` ports were not compared.
