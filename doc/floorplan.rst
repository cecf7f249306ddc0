=========================
lss_scheduler floorplan
=========================

``lss_scheduler`` is placed flat, with its nine SRAMs in two rows along the
north and south edges and the logic in a middle band between them. The layout
scripts are in ``flow/``, one for each stage, and the stage settings are in
``flow/settings.tcl``. The floorplan stage reads the synthesized netlist and
writes ``2_floorplan.odb`` and ``.def``, and the placement stage writes
``3_place.odb``, ``.def`` and a picture, ``3_place.png``.

The macro origins, rows, pins and power straps are fixed by the floorplan
stage and do not move in later stages. The tables of the outline, columns,
macros, blockages, pins and supply straps are generated from the routed DEF by
``make floorplan-tables`` (see `Generating the tables`_). The present ones
were generated from the routed DEF of the release 3.0 layout of commit
``932b243``, which the 3.0 record run (``RECORD=1 THREADS=10 FLOW_THREADS=8
scripts/signoff.sh``) signed off. They were generated again from the routed
DEF of the 3.1 record run (commit ``81409d0``) and from that of the 4.0
release layout (the flow of ``d48b175`` on the RTL of ``5b8a6a4``) with the
same result each time, because 3.1 and 4.0 keep the outline, macros,
blockages, pins and straps of 3.0.

Release 4.0 is a new layout in this floorplan, built to the 1 GHz grade
(``core_clk`` at 1.000 ns) and signed off at 1 GHz, 900 MHz and 800 MHz.
Its placement, spare cells, clock tree and routing are new, and everything
that this document fixes at the floorplan is that of 3.0.

Outline
=======

The outline is a rectangle 1.5 times as wide as it is tall. Release 3.0 puts
the 2.0 netlist into an outline 14% smaller than that of 1.x and 2.0, because
the die is priced by area and the 2.0 layout routed at 58.7% with 44% of its
core free. The specification's die-area limit is 26,300 µm² in every grade.

.. list-table:: Outline of release 3.0
   :header-rows: 1

   * - item
     - value
   * - standard cells of the netlist of ``c43f551``, flops as scan flops
     - 6,341.9 µm²
   * - macros (six 64x256, two 128x64, one 256x64)
     - 10,761.1 µm²
   * - die, 490 rows x 3,675 sites
     - 198.45 x 132.30 µm (26,255 µm²)
   * - core, inset two rows at the north and south edges
     - 198.45 x 131.22 µm (26,041 µm²)
   * - utilization at the floorplan, of the die and of the core
     - 65.1%, 65.7%
   * - 2.0 die, from a starting utilization of 56%
     - 214.272 x 142.830 µm (30,604.5 µm²)

The outline is frozen as a size in ``flow/settings.tcl`` (``frozen_core``)
and is not derived from a utilization. Dividing 17,103 µm² by 0.65 and
rounding up to whole rows (0.27 µm) and sites (0.054 µm) gives 491 rows by
3,683 sites, 26,366 µm², which is over the limit. Note that the requirements
start the outline at 56%, and the 3.0 outline starts at 65.1% of the die
instead, since the die-area limit asks for it.

The core is inset two rows (0.54 µm, ``core_inset``) from the north and south
die edges and reaches the die at the west and east edges. The rows fill the
core. The M1 and M2 rails are centred on the row boundaries, so with die and
core the same rectangle, as in 1.x, half of each edge rail and the via
landings on it lay outside the die. The inset keeps them inside.

.. include:: floorplan_tables.rst
   :start-after: .. outline-start
   :end-before: .. outline-end

Regions
=======

Both macro rows are 46.8 µm tall, the height of a 64x256 store, so the middle
band is 132.30 - 1.08 - 93.6 = 37.6 µm tall (2.0: 48.1 µm). The macro
columns take 16.72 + 3 x 33.25 = 116.47 µm of the width and leave 81.98 µm
for three logic columns (2.0: 97.8 µm). From the west, the intake SRAM
(north) and the two stacked patch-table copies (south) take the first
16.72 µm. The next 12 µm hold the intake logic and the patch-table logic. The
engine 0 and engine 2 stores follow, then the 52 µm engine strip, then the
engine 1 and engine 3 stores. The commit datapath is left 17.98 µm, from
x = 147.22 to 165.20 µm, and ring copies A and B stand flush with the east
edge.

.. include:: floorplan_tables.rst
   :start-after: .. columns-start
   :end-before: .. columns-end

The band runs from y = 47.352 to 84.960 µm. It holds the window,
scoreboard, dispatch, engine control, commit control and the issue buffer.

The widths follow the cells of a 2.0 placement, rebuilt for the run record
*First placement of the compact outline*. There the intake column held
450 µm² of cells, the engine strip 3,450 µm², the commit column 800 µm² and
the band under the macro columns 2,040 µm², 6,740 µm² in all before the clock
tree and hold repair. The 5 µm pin channels and 1 µm
halos take 22 of the 82 µm of logic columns inside the macro rows, so about
13,000 µm² of the outline can take cells. The 6,976 µm² of routed cells of
2.0 fill that to about 54% (40% in 2.0 on the same basis), against a
placement target density of 0.60. A target of 0.66 was tried and gave 47%
more gcell edges over the global router's adjusted capacity, so 0.60 was kept
(run record *First placement of the compact outline*).

Macros
======

The scripts find each macro by its master and a hierarchy pattern
(``intake``, ``engine``, ``ring``, ``patch``), in name order, so engine 0 to 3
and copies A and B follow the RTL's names. A macro that the plan does not
claim stops the floorplan stage. Every kit SRAM has its pins on the west edge
in R0, so the pin edge sets the orientation, and the south row is the north
row mirrored about the core's centre line.

.. include:: floorplan_tables.rst
   :start-after: .. macros-start
   :end-before: .. macros-end

The two patch-table copies stand 0.144 µm apart, because a pin 48 nm from the
obstruction of the SRAM above it breaks the 72 nm spacing that M4 needs next to
wide metal once the pin is wired. The origins are snapped so that the SRAM pins
lie on M4 tracks, which in the 3.0 layout leaves the north row flush with
the north core edge and the south row 0.012 µm above the south core edge. Each macro stands flush with the core edge or at least 14 µm from it,
because shorter rows get no taps. Rows are cut 1 µm around every macro. In
front of each pin edge a 5 µm soft placement blockage keeps the logic out
during global placement, so that hold buffers can be placed there after the
clock tree. Taps (``TAPCELL_ASAP7_75t_R``) stand every 25 µm in each row and at
both row ends.

.. include:: floorplan_tables.rst
   :start-after: .. blockages-start
   :end-before: .. blockages-end

Pins
====

The west and east pins run from north to south in the order of
*lss_scheduler interface*, section Pin order, spread evenly over the middle
band between the placed macro rows, with 2 µm kept clear at each end. The 322
east pins stand 0.104 µm apart on M4 and M6 in turn, so the pins of each
layer are 0.209 µm apart, 4.4 M4 tracks and 3.3 M6 tracks.

The south pins run from west to east, with the scan pins, ``core_rst_n`` and
``tick`` first, then ``core_clk`` and ``cfg_clk`` at the centre of the engine
strip (x = 87.97 µm), then ``cfg_rst_n`` and the AXI4-Lite pins. The clock
pins are centred on the strip, not on the die (x = 99.2 µm), because the 107
pins east of them need 107 x 0.144 = 15.4 µm for an M5 strap to pass between
every two M5 pins, and with the clocks at the die centre and the strip ending
at 113.97 µm they would get 11.7 µm. The south pins stand on a lattice of
0.192 µm slots that starts on the first M5 track. A slot is four M5 tracks
and three M7 tracks. Each group starts on an even slot and alternates M5 and
M7, so every M5 pin stands on an even slot and every odd slot is free on M5.
The AXI4-Lite group takes one slot a pin (M5 pins 0.384 µm apart) and spans
20.4 µm, the scan group three slots a pin, and the clock pair five slots
apart, with at least 1 µm between groups.

.. include:: floorplan_tables.rst
   :start-after: .. pins-start
   :end-before: .. pins-end

Alternate pins take alternate layers. The west and east pins face the middle
band, and the south pins lie inside the engine strip, so that no pin wire has
to cross an SRAM.

Power grid
==========

The grid has rails on M1 and M2 along the rows, straps on M5 to M7 over
the logic and the SRAMs, and M8 and M9 straps that carry power only. The M5
straps are joined to the SRAMs' own M4 rails, and the M7 straps join M6 to
M8. On M8 and M9 a VSS and a VDD strap stand 2.0 µm apart. The VDD and VSS
pins of the block are its 20 M9 straps of each net, which run over the full
height of the block, together with short stubs of the M1, M2, M6 and M8
straps at the east and west edges.

.. include:: floorplan_tables.rst
   :start-after: .. straps-start
   :end-before: .. straps-end

The straps and the M9 supply pins are cut at the die edge, and the rails and
their vias end inside it, at the inset core (see `Outline`_). ``make
check-floorplan`` fails on any M1 or M2 supply shape, supply via, pin shape or
instance beyond the die.

The M5 straps stand on odd slots of the south pin lattice, 0.192 µm from the
M5 pins on either side, which leaves 0.12 µm of M5 between a 0.12 µm strap
and a 0.024 µm pin against the 0.072 µm spacing. Each VDD strap takes the
odd slot two slots (0.384 µm) east of its VSS strap, and the pairs repeat
every 28 slots (5.376 µm). The floorplan stage checks that every M5 pin of the
south edge stands on an even slot, derives the offset of the first VSS strap
(0.972 µm) from the lattice, and after the grid is built stops if any M5
strap comes within 0.072 µm of a south pin. The grid stage cuts a strap where
it meets a pin on the same layer. At the 1.x pitch of 5.4 µm some straps met
AXI4-Lite pins and were cut short, so the edge rails below those pins lost
their via stacks to M5 (four on VDD and two on VSS), and the 1.1 drop peak sat
on such a rail. In 2.0 the straps stood at 5.352 µm between pins 0.336 µm
apart (run record *Power grid and edge rows of 2.0*). The M6, M8 and M9
straps keep their 2.0 pitches and offsets.

The M6 to M7 vias use a cut pitch of 0.078 µm and the M8 to M9 vias 0.114 µm,
because the default via arrays break the V6 and V8 spacing rules. The router
uses M2 to M7 for signals and M4 to M7 for the clock.

Supply enters from bumps on the M9 straps, one bump of each rail every 40 µm in
both directions, with the VSS bumps offset by half a pitch. Each bump lands on
a 16 µm pad, which joins the M9 strap of its own net beneath it over the pad's
length. The floorplan stage therefore writes ten strap-wide feed points (net,
layer, x, y) along that strap for each bump to ``bumps.txt`` in the design
folder, and ``make bump-sources`` turns them into the sign-off configuration's
feed points. At the 3.0 outline VDD has 20 bumps and VSS 15, because the
offset lattice loses one row of VSS bumps at the north edge. The VDD bumps
sit on the M9 straps at x = 7.6, 47.6, 87.6, 127.6 and 167.6 µm and y = 10,
50, 90 and 130 µm, the VSS bumps at x = 24, 64, 104, 144 and 184 µm and
y = 30, 70 and 110 µm. The pads of the northmost VDD bumps reach past the
die, so they get six feed points instead of ten, and the sign-off reads 180
points for VDD and 150 for VSS. In 2.0 VDD had 24 bumps.

The drop is set by the SRAMs and by M9. The nine SRAMs draw 43.0 of the 49.0 mW
that sign-off counts for the workload in the whole sign-off of commit
``17c9388`` (their own power plus the specification's allowance of 3 mW for a
64x256 and 1.5 mW for a smaller one), so about 60 of the 70 mA on each rail
enter the grid at the macro rows, and the worst drop is at the two stacked
patch-table SRAMs in the south-west corner. M9 has 0.4 Ω per square in
sign-off's extraction, or 0.25 Ω/µm for a 1.6 µm strap (run record *Static drop
at the bump pads*, commit ``dddb7bd``). With one strap-wide feed point for each
bump, each bump's 3 to 5 mA crowded into that square, and even the cells
nearest a bump saw about 12 mV of drop (run record *Static drop at the bump
pads*, commit ``dddb7bd``). Feeding the strap along the pad removes most of
that, and the 10 µm pitch on M8 and M9 halves the resistance of the top mesh
between the bumps. The 1.6 µm width is kept, since it is known to pass the
deck's rules for the V7 and V8 arrays. M5 to M7 are unchanged, so the signal
routing keeps its resources.

.. list-table:: Static drop at sign-off, workload power, ideal supplies at the bumps
   :header-rows: 1

   * - grid and feed points
     - VDD
     - VSS
   * - M8, M9 at 20 µm, one point a bump (*First whole sign-off*, ``fb0b06a``)
     - 4.75% (33.2 mV)
     - 5.66% (39.6 mV)
   * - M8, M9 at 10 µm, ten points along each pad (*Whole sign-off pass*,
       ``17c9388``)
     - 1.13% (7.9 mV)
     - 1.58% (11.1 mV)
   * - The same, chains reordered by clock leaf and straps clipped to the die
       (*Closure sign-off at the frozen outline*, ``aee0003``)
     - 1.82% (12.7 mV)
     - 1.58% (11.1 mV)
   * - First 900 MHz layout, 900 MHz macro power (whole sign-off of
       ``aaaeb4f``)
     - 1.26%
     - 1.77%
   * - M5 straps clear of the pins, inset core (*Power grid and edge rows of
       2.0*, ``bc0127d``)
     - 1.18%
     - 1.89%
   * - Release 2.0, 900 MHz macro power (record run, layout of ``7bbe625``)
     - 1.18% (8.27 mV)
     - 1.89% (13.2 mV)
   * - Release 3.0, compact outline, 900 MHz macro power (record run, layout
       of ``932b243``)
     - 1.20% (8.38 mV)
     - 1.91% (13.4 mV)
   * - Release 3.0, 800 MHz macro power (same run)
     - 1.07% (7.48 mV)
     - 1.70% (11.9 mV)

The specification's limit is 3% of the 0.7 V supply on each rail. The first two rows
come from sign-off's ``ir`` check on the routed design at 49 mW, the first
from the whole sign-off of the frozen outline (``make signoff`` on commit
``fb0b06a``) and the second from the whole sign-off of commit ``17c9388``
(``RECORD=1 make signoff``). A ``signoff run`` with only the grid, power and
ir checks on commit ``dddb7bd`` had given the same figures. On the placed
design, with the same instance power and the 20 µm straps, the pad feed points
alone gave 1.44% on VDD and 2.10% on VSS (*Static drop at the bump pads*,
commit ``dddb7bd``), so the pads account for most of the gain and the denser
top straps for the rest. In the first two rows the worst points on both rails are the
patch-table SRAMs, whose M4 rails reach only three M5 straps each. In the
closure run the VDD peak moved to the clock buffer of ``engine[3]``'s SRAM in
the south edge row, on a rail that had lost its vias under the AXI4-Lite pins.
The fourth to sixth rows and the first 3.0 row are at 900 MHz macro power,
which is 9/8 of the 800 MHz figure, and their peaks are at the patch-table
SRAMs again. In the compact outline the peaks stay there, VDD at
``patch_table.copy_b.macro`` and VSS at ``patch_table.copy_a.macro``, with
four fewer VDD bumps at the east edge, away from the peak. The maps of both
grades are in the run record *Power grid and static drop of the compact
outline*.

Clock tree
==========

The clock tree stage builds the register tree of each clock and then gives
every SRAM a branch of its own from the ``core_clk`` port: a tap buffer beside
the root buffer, on the port net, and the SRAM's clock gate beside its clock
pin. Each clock pin then gets one ``BUFx16f_ASAP7_75t_L`` beside it
(``clock_pin_buffer``), which drives the root, the SRAM taps and the balance
buffers, so that both pins load the chip's driver with about 2.5 fF and
switch together behind any one driver cell. The SRAMs ask 50 ps of hold, and in 1.x, where each SRAM hung on a
register leaf, they were clocked after the register mean and took most of the
hold buffers. On their own branches they are clocked ahead of the mean. The
hold buffers on SRAM inputs fell from 1,664 on the first 900 MHz layout to 200
in the 2.0 record run (run record *SRAM clock branches and hold buffers*) and
to 63 in the 3.0 record run (run record *Hold buffers of the compact
outline*). The 4.2 layout has 39 of its 1,688 hold buffers on SRAM
inputs (``make hold-census``), against 53 of 1,182 in 4.1 and 54 of 1,612 in
4.0.

Since 3.1 the branch ends at the SRAM's gate instead of a leaf buffer. The
placement stage puts each gate 1 µm off the SRAM's pin edge, level with the
clock pin, and gives it ``ICGx5_ASAP7_75t_L`` (``sram_gate_master``), because
the RTL's ``ICGx1`` took about 190 ps to drive the 25 fF clock pin at SS
(run record *First layouts with gated SRAMs*). The gate still takes about 30
ps more than the leaf buffer did, so the branches leave the tree at the port
net (``sram_clock_tap_depth`` 0) and skip the root buffer, which keeps the
SRAMs as far ahead of the registers as in 3.0 (run record *SRAM clock
branches from the port net*). The tree stage stops if a gate stands more
than 3 µm from its place (``sram_gate_offset_limit``) and then fixes it.
``make clock-report`` lists each SRAM's gate with its rows from both core
edges and the arrivals of the gate and the SRAM at both corners.

The clock report of the 4.2 layout gives the 7,839 ``core_clk`` registers
a mean arrival of 233.9 ps at SS with 17.7 ps of skew, and the nine SRAM
clock pins 147.8 to 171.3 ps, so the SRAMs are clocked 62.6 to 86.1 ps ahead
of the register mean at SS and 34.3 to 53.2 ps ahead at FF. The patch table's
copy A and the ring's copy B in the south row have the smallest lead (63.1
and 62.6 ps at SS) and the engine 1 step store the largest. The report
prices clock trunks on their layers, as the clock tree stage does; the
figures of earlier releases priced every clock wire as M5 and read the
``core_clk`` register mean about 17 ps later.

The two trees are balanced behind the pin buffers. The stage adds
``BUFx12_ASAP7_75t_L`` buffers behind the ``cfg_clk`` pin buffer, each moving
the gap by about 22 ps at SS, until the means agree within 15 ps and within
half the last step. In the 4.2 layout three of them give the 634
``cfg_clk`` registers a mean of 224.6 ps at SS, so ``cfg_clk`` is -9.3 ps
from ``core_clk`` at SS and -9.9 ps at FF, with the sign-off's
``BUFx4_ASAP7_75t_R`` on both pins, and within 0.2 ps of that behind a
``BUFx12_ASAP7_75t_L`` or ``BUFx16f_ASAP7_75t_L`` on both.
``make clock-report`` fails if either pin drives more than its buffer, or if
the gap behind any of the three cells exceeds the specification's 30 ps less
the chip's 15 ps pin allowance (``clock_pin_allowance``).

The SRAM gates and tap buffers stay out of the edge rows, because the 1.1
drop peak sat at an SRAM clock buffer in edge row 1. The placement stage puts
each gate a row clear of the two outer rows (``sram_clock_edge_rows``), the
clock tree stage keeps the tap buffers out of them, and ``make clock-report``
fails if a gate or buffer of an SRAM branch has fewer than two rows to the
north or south core edge. Before commit ``2acaee7`` both counted from the die
edge. The inset core keeps every cell two rows from the die edge, so neither
could fail, and in the first record run of 2.0 ``sram_clock6719`` stood in
the first row of the core (run record *SRAM clock branches and hold buffers*,
section Edge rows).

After global placement, the registers that drive ``issue_valid``,
``issue_header`` and ``issue_path``, and those that ``issue_ready`` steers,
are moved to within 10 µm of the east edge (``issue_register_edge_distance``),
level with their pins. Only those farther out are moved, 38 of 325 in the
4.2 layout (64 of 325 in 4.1). The issue port keeps 310 ps at
1 GHz, and a register at the edge has a short wire to its pin and a clock
near the mean arrival. The clock report of the 4.2 layout puts the
324 issue registers at -9.1 to +4.4 ps from the mean at SS.

Scan
====

After the floorplan, every ``DFFHQN`` and ``DFFLQN`` flop is swapped for its
scan twin of the same drive (``SDFH``, ``SDFL``). Both have only a QN output
of the same polarity, so the data path is unchanged. ``SE`` goes to
``scan_en`` and ``SI`` to a tie-low cell. A flop without a twin stops the
stage.

After global placement the flops are sorted by clock. The ``core_clk`` flops
are cut into 15 vertical stripes of equal count for chains 0 to 14, and the
``cfg_clk`` flops form chain 15. Each chain runs north on the west half of its
stripe and back south on the east half, so both ends lie near the south edge.
Note that the chains invert at every flop, because each ``SI`` is fed from the
previous ``QN``. Once the clock tree is built, each chain keeps its flops but
takes those on one clock leaf in a row, with the leaves in the order of their
mean position in the placed chain, which keeps shift paths off the skew
between leaves (run record *Hold buffers by endpoint class*). Each chain ends in an AND with ``scan_en``, so ``scan_out``
stays low in functional mode as the RTL ties it, and a buffer that repair
keeps drives each ``scan_out`` port. In the routed netlist of the 3.0 record
run chains 0 to 14 hold 503 or 504 ``core_clk`` flops each and chain 15 holds
the 634 ``cfg_clk`` flops (``make scan-shift`` in that run), as in 1.x and
2.0. Since 3.2 the spare flops sit in the chains too, and in the 4.0 release
layout chains 0 to 14 hold 520 or 521 flops each (7,806 in all) and chain 15
the same 634.

Placement
=========

Global placement is timing-driven and routability-driven at a target density
of 0.6. The ports then get buffers, and the design is repaired for slew,
capacitance and setup before detailed placement. Timing uses the slow corner
for setup, ideal clocks and wires estimated from placement.

.. list-table:: Placement in the record runs (sign-off ``placement`` check)
   :header-rows: 1

   * - figure
     - 2.0 (layout of ``7bbe625``)
     - 3.0 (layout of ``932b243``)
     - 4.0 (layout of ``d48b175``)
   * - placed standard cells (without taps, fillers and macros)
     - 48,703
     - 49,228
     - 52,745, 1,897 spares among them
   * - standard-cell area
     - 6,975.5 µm²
     - 7,006.1 µm²
     - 7,454.1 µm²
   * - utilization of the core, macros included
     - 58.7%
     - 68.6%
     - 70.3%
   * - farthest cell from a tap
     - 12.42 µm
     - 12.42 µm
     - 12.42 µm

The first placement, of the netlist of ``1c4d710`` at the pre-freeze outline
of 213.84 x 142.56 µm, is in the run record *First synthesis and placement at
ENGINES = 4*. The SRAM paths rest on a typical-only SRAM model with the SDC's
derate, so the timing figures of every placement are estimates. Two placements
of that netlist that differed only in pin order, made when the placement stage
was added at commit ``cae8034``, gave +50 and +104 ps of setup slack, so treat
a few tens of picoseconds as noise. Each engine's registers sit in the engine
strip and the middle band beside their store, but they are not held in a
12 µm column against the pin edge (*lss_scheduler design review*, R9). A
fence of that kind was tried at 900 MHz and not kept. On the integrated
layout it raised the flow's setup slack from +39.3 to +48.8 ps, but without
it the worst engine path at sign-off already had +129.7 ps, far above 5% of
the period, and on the first 900 MHz layout it cost 14.7% more wire, four
times the gcell edges over the global router's adjusted capacity and 1,291 more hold buffers (run record
*Engine tile-array fences*). In the compact outline the worst engine path at
sign-off is the trace step from ``engine[1].unit.current[0]`` to
``engine[1].unit.moves[3]`` at +58.8 ps, 5.3% of the period, so the condition
for a fence is still not met, though by less. The first placement of the
compact outline is in the run record *First placement of the compact
outline*.

At 1 GHz the condition is met. The routed path census of the 4.0 release
layout (flow extraction, propagated clocks) gives the engines +46.8 ps, 4.7%
of the 1,000 ps period, and the trial placement of the slot choice round had
its worst endpoint in engine 0 (run record *Trial at 1 GHz and the RTL
rounds*). No fence was tried for 4.0, and the engine paths pass the sign-off
as they stand.

Spare cells
===========

The base layers hold spare cells, so that a later change can be made in
metal and vias alone, as release 3.3 was. The placement stage adds them after
global placement and fixes them once legalized (``flow/spares.tcl``, settings
in the Spare cells part of ``flow/settings.tcl``). Release 4.0 keeps the grid
of 3.2 and splits its pool into two discs, because the 3.2 pool of 872 cells
within 10.5 µm of the dispatch lead registers crowded the global routes over
dispatch (run record *Spare pool and congestion at 1 GHz*).

A group holds the cells of ``flow/spare_group.txt``: 2 scan flops
(``SDFHx1_ASAP7_75t_R``), 4 NAND2, 4 NOR2, 2 inverters, 2 AOI22, 2 OAI22, 2
XOR2, 2 XNOR2, 2 buffers (``BUFx2``), a tie-high and a tie-low cell, the logic
in SLVT because a change's paths run beside the block's worst ones. A second
tie-low cell holds every input of the group, and every output is open. The
pools hold the same types without the tie cells, and one tie-low cell holds
the inputs of at most 16 pool spares. The spare flops are clocked from leaf
buffers of the ``core_clk`` tree without a gate, like the registers around
them, and sit in the scan chains with D tied, so a change never builds a
clock or a chain.

.. list-table:: Spares of the 4.0 release layout (``make spare-census``)
   :header-rows: 1

   * - Part
     - Where
     - Cells
   * - Grid
     - 32 groups on a 16 µm lattice over the middle band and the engine
       strip, 3 µm inside them and 3 µm clear of each disc
     - 768, 1.46% of the 52,745 placed cells
   * - Dispatch pool
     - disc of 15 µm radius around the centre of the 25 lead registers
       (``dispatch.lead*``, ``dispatch.ticks_seen*``), mixed by type along
       the rows
     - 910: 40 SDFH, 172 NAND2, 174 NOR2, 200 INV, 84 AOI22, 156 OAI22, 36
       XOR2, 24 XNOR2 and 24 buffers for hold repair
   * - Window pool
     - disc of 10 µm radius around the window's pick registers
       (``window.sel_*``, ``window.valid*``, ``window.dispatched*``,
       ``window.waiting*``)
     - 219, about a quarter of the dispatch pool
   * - Tie-low cells holding spare inputs
     - one per grid group and one per 16 pool cells
     - 103

The 1,897 spares are 3.60% of the placed cells. The dispatch pool holds, by
type, twice the trial netlist of the 3.3 tick lead change
(``flow/spare_required.txt``) and a tenth to a third more, so that twice the
trial stays within 15 µm of a lead register once placement has spread the
disc. The census measures from each spare to the nearest of the 25 lead
registers and asks for twice the trial within 15 µm:

.. list-table:: Pool within 15 µm of a lead register, release layout
   :header-rows: 1

   * - Type
     - Trial netlist
     - Needed
     - Free in the pool within 15 µm
   * - SDFH
     - 15
     - 30
     - 39
   * - AOI22
     - 33
     - 66
     - 83
   * - INV
     - 91
     - 182
     - 200
   * - NAND2
     - 78
     - 156
     - 172
   * - NOR2
     - 79
     - 158
     - 172
   * - OAI22
     - 65
     - 130
     - 156
   * - XNOR2
     - 9
     - 18
     - 23
   * - XOR2
     - 14
     - 28
     - 35

The window pool was not sized against a trial change, because no metal fix
of the window has been planned.

Dispatch's slot, candidate and lead registers (``dispatch.lead*``,
``dispatch.ticks_seen*``, ``dispatch.slot*`` and ``dispatch.state*``, 235
registers in the release layout) are fenced in an inclusive region from
x = 72 to 98 µm and y = 3 to 30 µm, where they stood in 3.1, so that
placement cannot carry them away from the pool. Other cells, spares among
them, may stand inside the fence. The census also checks that every spare
flop is clocked by a buffer of the tree, that every free spare's inputs are
tied and that the spares are at least 1.5% of the placed cells. In the
4.2 layout the 114 spare flops hang on ``BUFx12_ASAP7_75t_L`` leaf buffers
and are clocked at 225.4 to 234.9 ps at SS, beside the dispatch register
mean of 231.7 ps (``make clock-report``).

Release 3.2 placed 768 grid cells on a 17 µm lattice and one pool of 872
cells within 10.5 µm, with 87 tie cells (run records *Trial netlist of the
tick lead change on the 3.1 layout* and *Spare cells in the 3.2 base*).

Checking the floorplan
======================

``scripts/check_floorplan.tcl`` holds the placed design and the settings to the
floorplan and scan targets. It reads ``2_floorplan.def`` and ``3_place.def``
from ``DESIGN_DIR`` in OpenROAD, or the layout that ``CHECK_FLOORPLAN_DEF``
names in place of the second, and checks:

* the outline: the die equals ``frozen_core``, is 1.5:1, and stays within the
  die-area limit of the three grades' limits files, which it reads (it prints the
  utilization at the floorplan without a bound);
* the side, orientation, halo and pin-edge channel of every macro;
* the pins against the plan: each on its edge, in plan order along the edge,
  alternating the edge's two layers within each group that the floorplan
  stage places, centred on a track of its layer, clear of its neighbours on
  the same layer, and inside its span (the middle band between the placed
  macro rows, or the engine strip, less 2 µm at each end), with ``core_clk``
  and ``cfg_clk`` within one clock-pair stride of the strip centre;
* every M5 strap at least 0.072 µm from every M5 pin of the south edge and
  reaching the south edge rails, so that no strap was cut at a pin;
* any M1 or M2 supply shape, supply via, pin shape or instance beyond the die;
* the 16 chains and their clocks, and the routing layers in the settings.

It prints each failure, ends with a count of checks passed and failed, and
exits with 1 if any failed::

    DESIGN_DIR=build/lss_scheduler openroad -no_init -exit scripts/check_floorplan.tcl

The pin rules replace the comparison with the 1.1 abstract of 2.0, since every
pin moves in 3.0. On the first 3.0 layout the check found 12 west and east
pins within 2 µm of the macro rows, because the floorplan stage measured the
band from 46.8 µm off each die edge and so left out the core inset. The
stage now measures it from the placed macro rows. On the 4.0 release layout
the check passed 9,696 of 9,696, with 8,440 scan flops in 16 chains (520 or
521 in each ``core_clk`` chain, 634 in chain 15) and a placed utilization of
70.29%.

``make test-check-floorplan`` shows the check failing once on each rule. It
runs two settings overrides (the instruction pins moved to the east edge,
which fails with ``settings put instr_valid on the east edge, not west``, and
another frozen outline) and seven broken copies of the placed DEF made by
``tests/cases/floorplan/break_layout.py``: an M2 rail on the south die edge,
two issue pins swapped, a south pin moved to the other layer, an M5 pin moved
two tracks towards a strap, a pin moved off its track, ``core_clk`` moved
5 µm west, and an M5 strap cut short at the south edge. Each must fail with
its own message. One M5 track is not enough for the strap case, because it
leaves exactly the 0.072 µm spacing, which is legal.

Generating the tables
=====================

``scripts/floorplan_tables.py`` reads a DEF and the kit's LEF views of the
three SRAM masters and writes ``doc/floorplan_tables.rst``, which this
document includes in parts. It needs no layout tool. A component whose master
is a block in the LEF views counts as a macro, its pin edge is the side that
holds most of its signal pins, and its row is the half of the core that holds
its centre. The core is the extent of the rows. The straps are the stripes and
followpins of the DEF's special nets. The script stops with an error if the
DEF lacks its DIEAREA, rows, COMPONENTS, PINS or SPECIALNETS section, if a
section holds fewer statements than it declares, or if a macro or pin is not
placed. Regenerate the tables after every floorplan change with::

    make floorplan-tables

which reads ``build/lss_scheduler/6_final.def``, or name another DEF with
``DEF=path/to/layout.def``. ``make test`` shows the script failing on
``tests/cases/floorplan_tables/no_components.def``, a small layout without its
COMPONENTS section, with ``no COMPONENTS section``, and accepting the same
layout with that section in place.
