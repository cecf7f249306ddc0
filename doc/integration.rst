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

Release 4.2 is a new layout of the block in the 4.1 footprint, signed off
at 1 GHz, 900 MHz and 800 MHz on that one layout. Its RTL is that of 4.1
with the first cycle of the enable copy mended: ``STATUS`` shows the
scheduler busy, and a rebuild that the turn-on starts, from that cycle, and
dispatch holds from it (*lss_scheduler release notes*, Version 4.2). Its LEF
is byte-equal to that of 3.0 to 4.1, so it drops into the same footprint
with no change to placement, pin wiring or grid contacts. What the chip must
take anew are the new mean clock arrivals, timing models and SDC
(`Clocks`_): the ``cfg_clk`` registers are clocked 15.3 ps earlier at SS
than in 4.1.

Release 4.1 mended three faults of the 4.0 RTL (a tick at the first edge
after a core reset, a move dropped by a core reset, a ``PATCH`` access during
a rebuild) and gave each clock pin one buffer, so that both pins load the
driver alike, about 2.5 fF each (`Clock driver`_). The ports, registers,
modes, the tick obligation of 8 cycles and the timing budgets are those of
4.0. Release 4.0 added the 1 GHz grade to 3.3, with
its issue port and dispatch's slot choice changed to close at 1 GHz, and it
moved the late-issue event, which ``LATE_ISSUE`` and ``STATUS.err_late_issue``
show one cycle after the tick that makes an operation late (`Fabric
obligations`_).

Releases 3.1 to 4.1 share the 3.0 footprint with 4.2. Release 3.1 added a
clock gate in front of each SRAM, 3.2 placed spare cells in the base layers,
and 3.3 widened dispatch's tick lead by a change in metal and vias over the
3.2 base. Release 3.0 put the 1.1 RTL into an outline 14% smaller than that
of 1.x and 2.0 and did not drop into a 2.0 footprint.

The views of 4.2 are in ``handoff/``. Those of 4.1 are in ``handoff/4.1``,
those of 4.0 in ``handoff/4.0``, and those of 3.3 down to 1.0 in
``handoff/3.3`` to ``handoff/1.0``. Release 4.1 is built from commit
``2cfb4c4``, 4.0 from ``7bb933f``, 3.3 from ``444acd6``, 3.2 from
``5eb83d3``, 3.1 from ``3fc5287``, 3.0 from ``e496406`` and 2.0 from
``a3e40f8``.

The evidence for 4.2 is ``THREADS=12 make signoff`` at commit ``0ea47cc``:
the sign-off of the three configurations, all SIGNOFF PASS with 31 checks
passed, and the project's own checks on that layout (run record *Layout and
sign-off of 4.2*), repeated in a clean clone of ``88ca7c3`` with the same
layout and figures, which are recorded in ``runs/signoff.csv``. The clock
sections below give its figures. Sections
Supply, Scan and Timing models give the figures of the 4.0 record runs (the
layout of commit ``d48b175``, figures in ``runs/signoff.csv`` at
``060b56e``); on the 4.2
layout the power census, the scan shift through every chain, the hand-off
SDC and the timing model against flat timing passed the same checks in every
grade, and the sign-off figures of power and drop are in *lss_scheduler
release notes*, Version 4.2.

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
   * - 1 GHz
     - 1.000 ns
     - 2.000 ns
     - ``lss_scheduler_1000_func_{slow,typical,fast}.sdc``
   * - 900 MHz
     - 1.111 ns
     - 2.222 ns
     - ``lss_scheduler_900_func_{slow,typical,fast}.sdc``
   * - 800 MHz
     - 1.25 ns
     - 2.5 ns
     - ``lss_scheduler_800_func_{slow,typical,fast}.sdc``

Use the SDC of the grade at which the chip runs the block. The three differ
only in their clocks, and the layout is the same in every grade. The layout
is built to the 1 GHz grade, and the sign-off configurations are
``signoff/lss_scheduler_1000.toml``, ``signoff/lss_scheduler_900.toml`` and
``signoff/lss_scheduler.toml`` (800 MHz). Bring ``cfg_clk`` to its own pin,
divided outside the block. The paths between the two clocks are timed as
synchronous paths of one ``core_clk`` period and pass through no
synchroniser, so this phase relation is a requirement. Both clock pins sit at
the centre of the engine strip on the south edge, ``core_clk`` on M5 at
x = 87.564 µm and ``cfg_clk`` on M7 at x = 88.528 µm (*lss_scheduler
floorplan*, section Pins), as in every release since 3.0.

The port budgets are counted from the mean arrival of each clock at the
block's registers, not from its clock pin. The sign-off timed the block with
both clock pins switching at the same instant, each behind a
``BUFx4_ASAP7_75t_R``, and measured these mean register arrivals on the
extracted wires. The table gives the means over the port registers (407 of
``core_clk`` and 101 of ``cfg_clk``) in the sign-off ``clocks`` check, which
are the same in the three grades:

.. list-table:: Mean port register arrival after the clock pin, 4.2
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - ``core_clk``
     - ``cfg_clk``
     - ``cfg_clk`` minus ``core_clk``
   * - SS, 0.63 V, 100 °C
     - 231.3 ps
     - 224.3 ps
     - -7.0 ps
   * - TT
     - 175.9 ps
     - 167.9 ps
     - -8.0 ps
   * - FF
     - 145.5 ps
     - 136.6 ps
     - -8.9 ps

Release 4.1 gave 231.1 ps and 239.6 ps at SS, so a chip tree balanced to
4.1 must be balanced again for ``cfg_clk``.

Balance the chip's clock tree so that the block's clock pins see each edge
this much earlier than the chip registers that exchange data with the block.
The budgets of `Pins and budgets`_ then apply as they stand. Any other
difference between the chip's clock and the block's register clock comes out
of the budget of the port.

The mean register arrivals of the two clocks must stay within 30 ps of each
other at every corner (*lss_scheduler specification*, section Clocks). Each
clock pin drives one buffer beside it, and the clock tree stage balances the
two trees behind these buffers. In the 4.2 layout the ``cfg_clk`` register
mean is -9.3 ps from that of ``core_clk`` at SS and -9.9 ps at FF
(``make clock-report``, all registers of each clock), the same within 0.2 ps
whichever of the cells of `Clock driver`_ drives both pins. A difference
between the edges at the two clock pins adds to this directly. Keep the two
pins within 15 ps of each other at every corner. The clock report fails if
the two means differ by more than the remaining 15 ps behind any of those
cells.

Each SRAM has its own clock branch from the ``core_clk`` pin buffer, so the
SRAMs are clocked ahead of the registers (*lss_scheduler floorplan*, section
Clock tree). This is inside the block and asks nothing of the chip.

In scan shift both clocks run at 10 ns with aligned rising edges.

Clock driver
------------

Each clock pin drives one ``BUFx16f_ASAP7_75t_L`` beside it and nothing else,
so both pins load the chip's driver alike:

.. list-table:: Clock pin capacitance of the 4.2 timing models
   :header-rows: 1

   * - Corner
     - ``core_clk``
     - ``cfg_clk``
   * - SS
     - 2.41 fF
     - 2.53 fF
   * - TT
     - 2.59 fF
     - 2.71 fF
   * - FF
     - 2.87 fF
     - 2.98 fF

Drive both pins with the same cell. Any cell from ``BUFx4_ASAP7_75t_R`` up
will do, since it then delays both pins alike and the register means of the
sign-off hold. ``make clock-driver`` (``scripts/clock_driver.py``) timed
three cells into these loads:

.. list-table:: Rise delay and output slew into the clock pins (``make clock-driver``)
   :header-rows: 1

   * - Corner
     - Driver
     - Delay
     - Slew
     - ``core_clk`` minus ``cfg_clk``
   * - SS
     - ``BUFx4_ASAP7_75t_R``
     - 34.3 ps
     - 19.6 ps
     - -0.2 ps
   * - SS
     - ``BUFx12_ASAP7_75t_L``
     - 22.7 ps
     - 11.8 ps
     - -0.1 ps
   * - SS
     - ``BUFx16f_ASAP7_75t_L``
     - 18.8 ps
     - 9.1 ps
     - -0.1 ps
   * - TT
     - ``BUFx4_ASAP7_75t_R``
     - 25.0 ps
     - 13.1 ps
     - -0.2 ps
   * - TT
     - ``BUFx16f_ASAP7_75t_L``
     - 14.7 ps
     - 6.6 ps
     - 0.0 ps
   * - FF
     - ``BUFx4_ASAP7_75t_R``
     - 19.5 ps
     - 9.8 ps
     - -0.1 ps
   * - FF
     - ``BUFx16f_ASAP7_75t_L``
     - 12.3 ps
     - 5.4 ps
     - 0.0 ps

``make clock-report`` times the same three cells on both pins of the routed
layout and gives the two trees' register means behind each:

.. list-table:: Mean register arrival behind the clock pins, the same cell on both (``make clock-report``, 4.2)
   :header-rows: 1

   * - Corner
     - Driver
     - ``core_clk``
     - ``cfg_clk``
     - ``cfg_clk`` minus ``core_clk``
   * - SS
     - ``BUFx4_ASAP7_75t_R``
     - 233.9 ps
     - 224.6 ps
     - -9.3 ps
   * - SS
     - ``BUFx12_ASAP7_75t_L``
     - 228.8 ps
     - 219.4 ps
     - -9.4 ps
   * - SS
     - ``BUFx16f_ASAP7_75t_L``
     - 227.6 ps
     - 218.1 ps
     - -9.5 ps
   * - FF
     - ``BUFx4_ASAP7_75t_R``
     - 147.5 ps
     - 137.5 ps
     - -9.9 ps
   * - FF
     - ``BUFx12_ASAP7_75t_L``
     - 145.3 ps
     - 135.3 ps
     - -10.0 ps
   * - FF
     - ``BUFx16f_ASAP7_75t_L``
     - 144.7 ps
     - 134.7 ps
     - -10.0 ps

A stronger cell clocks both trees earlier by the same amount, 6.3 ps at SS
and 2.8 ps at FF for a ``BUFx16f_ASAP7_75t_L`` against the sign-off's
``BUFx4_ASAP7_75t_R``. The port budgets count from the sign-off's means, so
this difference adds to the chip's side of each budget of `Pins and
budgets`_.

Each driver was timed on its rising edge with a 10 ps input transition, into
the pin capacitance of each corner's timing model as a lumped load with no
wire, on OpenSTA's ``report_dcalc`` with the kit's INVBUF Liberty of the
driver's threshold and corner. The wire from the driver to the pin, the
chip's tree ahead of the driver, the falling edge and any derate on the
driver were not timed. Time the drivers with the chip's own wires, and keep
the two pins within 15 ps of each other.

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
       ``core_clk`` registers are held until this ends. Operations still in
       the issue buffer are dropped, and a dropped move leaves its patch on
       its old tile in the patch table.
   * - ``cfg_rst_n``
     - 2 ``cfg_clk`` cycles
     - Resets the AXI4-Lite slave, the tile map and ``CONTROL``. Running
       searches keep their own copy of the tile map.

Reset the AXI4-Lite master together with ``cfg_rst_n``. The slave gives no
response to a transfer that was in flight when the reset fell.

The bench runs ``core_reset``, ``cfg_reset`` and ``reset_random`` passed on
the RTL and on the synthesized and routed netlists from four start states in
the record run, at the periods of the three grades. They apply each reset
alone in mid-traffic, at its minimum length in each of 24 cycles of a
register access, and both together from time zero with random levels on
every input (*Verification*, section Runs). The four-state run of the routed
netlist of the release layout (``make xcheck``) held both resets for exactly
their minimum times from an unknown start and found no unknown output in the
600 cycles after the release.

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
slots. You can then read the patch table, which holds the tile of each move
that the fabric has taken, and write new tile-map words and patch entries. When you enable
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
     * - 4.0 and 3.3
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
acceptance rule. In 4.0 both follow one cycle after the tick that makes an
operation late, in every grade (3.3 and older in the tick cycle), so a
``STATUS`` read can show ``head`` at a late operation's slot one cycle before
``err_late_issue`` is set, and ``TICKS`` one tick ahead of ``LATE_ISSUE``
(*lss_scheduler interface*, section Acceptance rule). Software that compares
the two counts must allow for that cycle.

The testbench flags ticks closer than 8 cycles as a stimulus error. Its
``commit_tick`` run sends bursts of three ticks 8 cycles apart at every offset
around a commit and holds ``issue_ready`` low across one, two and ten ticks,
and its ``backpressure`` run takes operations with ``issue_ready`` high in half
of the cycles (*Verification*, sections Testbench and Runs). The
``commit_tick`` run also holds the ``tick_lead`` and ``tick_launch`` cases of
3.3, with ticks 8 cycles apart beside the longest search. Both runs passed in
the record run on the RTL and on the synthesized and routed netlists at the
periods of the three grades.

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
Ports). They are the same in every grade, so the block's own share shrinks
as the clock gets faster. In scan shift every port has 2.0 ns. Inputs are
characterised with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 5 fF
load. The minimum of 0 means that an input may change no earlier than the
clock edge at the block's registers.

The issue port is the tightest. At 1 GHz the block keeps 310 ps of each cycle
for ``issue_*`` in each direction, against 421 ps at 900 MHz and 560 ps at
800 MHz. Its registers, and those that ``issue_ready`` steers, stand within
10 µm of the east edge with their clocks near the mean arrival, so that the
budget holds from the pin as well as from the mean. ``issue_ready`` drives
only the port register's clock-gate enable, the two valid bits and a
registered copy of the transfer (*lss_scheduler specification*, section
Issue).

Slack with these budgets in the record run (sign-off ``slack``):

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup, SS
     - Hold, FF
     - Worst output, setup, SS
   * - 1 GHz
     - +32.4 ps
     - +16.0 ps
     - +82.6 ps
   * - 900 MHz
     - +143.4 ps
     - +16.0 ps
     - +193.7 ps
   * - 800 MHz
     - +282.4 ps
     - +16.0 ps
     - +332.7 ps

In every grade the worst setup path of the block is the ``issue_ready``
input to ``issue.spare_valid``, the second entry's valid bit, and the worst
output path ends at ``issue_header[31]``. At 1 GHz the five endpoints of
``issue_ready`` have +32.4 ps (``spare_valid``), +35.9 ps (``issue_valid``),
+38.5 ps (``loaded``), +63.4 ps (``taken``) and +67.1 ps (the port gate's
enable) at SS. The worst hold path is a scan connection between two spare
flops of the pools (``spare_pool_sdfh_265`` to ``spare_pool_sdfh_198``). The
port registers of ``core_clk`` stand within 10.1 ps of their mean at SS
(sign-off ``clocks`` check), against the 50 ps that the 1 GHz sign-off
allows.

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
them into ``signoff/lss_scheduler.bumps.toml``, which the record run read.
That file holds 180 points for 20 VDD bumps and 150 points for 15 VSS bumps,
at 1.6 µm steps from 7.2 µm below to 7.2 µm above each bump centre. The pads
of the five VDD bumps at y = 130 µm reach past the die, so those get six
points each.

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
SRAM plus the specification's allowance, which is 3.75 mW for each 64x256
macro and 1.875 mW for each smaller one at 1 GHz, 3.375 and 1.6875 mW at
900 MHz, and 3 and 1.5 mW at 800 MHz (*lss_scheduler specification*, section
Power). The activity comes from a simulation without cell delays, so glitch
power is left out. The specification allows 3% on each rail.

.. list-table:: Power and static drop in the record run (sign-off ``power`` and ``ir`` checks)
   :header-rows: 1

   * - Grade
     - Power, workload (3.3)
     - Limit
     - VDD
     - VSS (3.3)
   * - 1 GHz
     - 43.87 mW (not a 3.3 grade)
     - 51.0 mW
     - 0.66%, 4.6 mV
     - 1.07%, 7.5 mV
   * - 900 MHz
     - 39.59 mW (39.38 mW)
     - 46.0 mW
     - 0.59%, 4.1 mV
     - 0.97%, 6.8 mV (0.97%)
   * - 800 MHz
     - 35.32 mW (35.14 mW)
     - 41.0 mW
     - 0.53%, 3.7 mV
     - 0.87%, 6.1 mV (0.87%)

For the chip's power budget, take the power figure of the grade. It holds
the specification's SRAM allowance for the static drop (28.13 mW at 1 GHz,
25.31 mW at 900 MHz, 22.50 mW at 800 MHz), which the sign-off adds whatever
the SRAMs do. Without it the block drew 15.74 mW at 1 GHz, 14.28 mW at
900 MHz and 12.82 mW at 800 MHz on the workload (``make power-census``):

.. list-table:: Power by part without the SRAM allowance
   :header-rows: 1

   * - Part
     - 1 GHz
     - 900 MHz
     - 800 MHz
   * - SRAM clock pins
     - 7.45 mW
     - 6.70 mW
     - 5.95 mW
   * - SRAM leakage
     - 1.16 mW
     - 1.16 mW
     - 1.16 mW
   * - Clock tree
     - 2.50 mW
     - 2.25 mW
     - 2.00 mW
   * - Registers and logic, clock gates included
     - 4.64 mW
     - 4.18 mW
     - 3.71 mW

The 112 spare flops of the base layers are clocked in every cycle and take
0.14 mW of the registers at 1 GHz. The SRAM clock power follows their duty,
54.5 to 55.1% for the step stores and 6.5 to 15.2% for the others on the
workload, so a workload that keeps the engines busier draws more. The
figures are at the typical corner with the workload of the testbench.

The peak of VSS is at ``patch_table.copy_a`` in the south-west corner and
that of VDD at ring copy A in the north-east corner, in every grade. The
maps in ``doc/images`` (``ir_vdd_1000.png`` and the others, from ``make
ir-map``) are drawn from the three record runs of 4.0.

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
record run the shift mode had +7.53 ns of setup slack at SS and +16.0 ps of
hold slack at FF. Shift timing is the same in every grade. The clock gates
take ``scan_en`` as their test enable, so every register is clocked in shift
(*lss_scheduler specification*, section Clock gating).

.. list-table:: Chains of the 4.0 release layout
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Clock
     - Flops in each
     - Output
   * - 0 to 14
     - ``core_clk``
     - 520 or 521, 7,806 in all
     - inverted where the length is odd (chains 2, 4, 7, 9, 12 and 14)
   * - 15
     - ``cfg_clk``
     - 634
     - not inverted

The chains invert at every flop, because each scan input is fed from the
previous flop's inverted output. The ``core_clk`` chains hold the 112 spare
flops of the base layers as well. Chain 15 is the longest and sets the shift
length of 634 cycles. The lengths are those that the placement stage
stitched (``3_place.log`` of the release layout), and the routing stages keep
each chain's flops. ``make scan-shift`` on the routed netlist of the release
layout traced and shifted all 16 chains and passed.

``make scan-shift`` simulates the routed netlist without cell or wire delays.
It shifts into all 16 chains at once at 10 ns, a pseudo-random stream for
each chain and then a walking one, with every functional input held still and
both resets released, and checks that each output follows its own ``scan_in``
at exactly one length and polarity, equal to the netlist trace, with no
unknown value once flushed. No capture cycle is applied, so the paths from
the functional logic into the chains were not simulated, and no test patterns
or fault coverage were produced. The equivalence checks of sign-off compared
the netlists with ``scan_en`` at 0 only.

Layers and keep-outs
====================

The block uses M1 to M7 for signals. The router uses M2 to M7 for signal nets
and M4 to M7 for the clock, and the cells use M1. No net of the block runs
above M7 (sign-off ``routing`` check in the record run). M8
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
compares with each new build. The views of 3.3 are in ``handoff/3.3``, and
those of older releases in ``handoff/3.2`` to ``handoff/1.0``. Each timing
model is written in a session with its corner alone, from the functional
constraints of that corner without port drivers. The views of each grade are
checked with ``make check-handoff GRADE=1000`` (``900``, ``800``) and ``make
model-vs-flat`` at the same grades.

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
   * - ``lss_scheduler_{1000,900,800}_{func,shift}_{slow,typical,fast}.sdc``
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
that grade's clocks, and the three grades differ in nothing else. The shift
SDC is the same in every grade. The timing models are written from the 1 GHz
functional constraints and do not depend on the clock periods, so they serve
every grade. Clocks are propagated, and the port budgets count from the mean
clock arrival at the block's registers, given as numbers for the file's
corner. The late arrival is added to each ``-max`` figure and the early one
to each ``-min`` figure. Every input, the clocks included, is driven by a
``BUFx4_ASAP7_75t_R`` from the INVBUF library of the file's own corner. That
cell is too weak for the ``core_clk`` pin at 1 GHz, whose load is given in
`Clock driver`_ (3.1: 19.11 fF, 3.0: 8.44 fF at the slow corner), so time the
block in the chip with the chip's own clock drivers in its place. In shift
mode with OpenSTA, use copies of the kit's SEQ Liberty in which the clock
gates' CLK to GCLK arc has no enable condition, or the registers behind the
clock gates are left untimed (``scripts/icg_liberty.py`` writes them).

The timing model was compared with flat timing on a test top
(``tests/timing_model``) that places a register on every port, clocked from
the same ``core_clk`` and ``cfg_clk`` ports. The flat view writes each input
port's wire from the block's SPEF onto the top's net, because the timer does
not annotate a net driven from outside the block, and the test fails if a
loaded port net is left without wire.

.. list-table:: Timing model less flat timing on the test top, 4.0 views at 1 GHz (ps; positive is optimistic)
   :header-rows: 1

   * - Port group
     - Check
     - Slow corner
     - Fast corner
   * - instructions, inputs
     - setup
     - -0.13
     - -0.07
   * - instructions, inputs
     - hold
     - +0.19
     - +0.05
   * - instructions, outputs
     - setup
     - -3.01
     - -1.26
   * - instructions, outputs
     - hold
     - +1.74
     - +0.72
   * - issue, inputs
     - setup
     - -0.19
     - -0.04
   * - issue, inputs
     - hold
     - +0.08
     - +0.02
   * - issue, outputs
     - setup
     - -1.24
     - -0.53
   * - issue, outputs
     - hold
     - +1.70
     - +1.23
   * - tick, inputs
     - setup
     - -0.13
     - -0.03
   * - tick, inputs
     - hold
     - +0.16
     - +0.01
   * - AXI4-Lite, inputs
     - setup
     - -4.30
     - -1.94
   * - AXI4-Lite, inputs
     - hold
     - -1.44
     - -0.02
   * - AXI4-Lite, outputs
     - setup
     - -1.26
     - -0.64
   * - AXI4-Lite, outputs
     - hold
     - +0.71
     - +0.41
   * - scan, inputs
     - setup
     - +0.17
     - -0.02
   * - scan, inputs
     - hold
     - +0.26
     - +0.05
   * - resets, inputs
     - setup
     - -0.13
     - -0.45
   * - resets, inputs
     - hold
     - +0.24
     - +0.05

The scan outputs are held at 0 by ``scan_en`` in both views. The table comes
from ``make model-vs-flat GRADE=1000`` on the views of the release layout, and
``GRADE=900`` and ``GRADE=800`` gave the same differences. The model is at
most 1.74 ps optimistic (output hold of the instruction port at the slow
corner) and at most 4.30 ps pessimistic (input setup of the AXI4-Lite port at
the slow corner). On the 3.1 views the same test gave -2.71 to +0.35 ps, and
on the 2.0 views -3.50 to +0.36 ps. The test fails a model that is over 5 ps
optimistic on any row, and ``make test-model-vs-flat`` shows it rejecting a
slow model whose ``tick`` setup arc was made 10 ps faster. Keep 2 ps of margin
at the top on the block's ports, which covers the largest optimistic
difference seen on any layout, the 1.74 ps of 4.0. The comparison holds for
the test top's registers and wires only. A top that loads the ports
differently should be timed flat once.

Limits of the evidence
======================

The record run passed within these limits:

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
  51,332 markers in the 14 rules that stock blocks also break were not
  judged.
* One set of extraction rules serves every corner, so the wires are the same
  at SS and FF.
* The equivalence checks compared the netlists with ``scan_en`` at 0, and the
  ``scan_out`` ports were not compared.
* Two control mutants in the retry candidate of a move, the branch that
  starts a move's retry at the furthest committed slot (``rtl/dispatch.v``,
  line 208), survived in all three configurations (18 of 20 control
  mutants caught). A bench of its own now catches the first one's fault, but
  the sign-off runs the locked bench alone and still counts both
  (*Verification*, section Release 4.0).
* The clock drivers of `Clock driver`_ were timed into a lumped load without
  wire, and the block was not timed behind them.
