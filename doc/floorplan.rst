=========================
lss_scheduler floorplan
=========================

``lss_scheduler`` is placed flat, with its nine SRAMs in two rows along the
north and south edges and the logic in a middle band between them. The layout
scripts are in ``flow/``, one for each stage, and the stage settings are in
``flow/settings.tcl``. The floorplan stage reads the synthesized netlist and
writes ``2_floorplan.odb`` and ``.def``, and the placement stage writes
``3_place.odb``, ``.def`` and a picture, ``3_place.png``.

Outline
=======

The outline is a rectangle 1.5 times as wide as it is tall, at a starting
utilization of 56%. The floorplan stage sums the standard-cell area of the
netlist, with every flop counted at the area of its scan twin, adds the macro
area and divides by 0.56. The height is rounded up to whole rows (0.27 µm) and
the width to whole sites (0.054 µm). Die and core are the same rectangle.

.. list-table:: Outline fixed at RTL freeze, from the netlist of ``c43f551`` (N = 4)
   :header-rows: 1

   * - item
     - value
   * - standard cells, flops as scan flops
     - 6,341.9 µm²
   * - macros (six 64x256, two 128x64, one 256x64)
     - 10,761.1 µm²
   * - core and die
     - 214.272 x 142.830 µm (30,604 µm²)
   * - utilization at the floorplan
     - 55.9%

The outline is fixed in ``flow/settings.tcl`` (``frozen_core``), so the
floorplan no longer derives it from the netlist.

Regions
=======

Both macro rows are 46.8 µm tall, the height of a 64x256 store. The columns
are filled from the west, so that only the commit column changes with the
outline.

.. list-table:: Columns, x from the west core edge
   :header-rows: 1

   * - x (µm)
     - north row
     - south row
   * - 0 to 16.7
     - intake SRAM, flush west
     - both patch-table copies, stacked
   * - 16.7 to 30.7
     - intake logic
     - patch-table logic
   * - 30.7 to 64.0
     - engine 0 store
     - engine 2 store
   * - 64.0 to 128.0
     - engine strip (64 µm)
     - engine strip (64 µm)
   * - 128.0 to 161.2
     - engine 1 store
     - engine 3 store
   * - 161.2 to 181.8
     - commit datapath
     - commit datapath
   * - 181.8 to 215.1
     - ring copy A, flush east
     - ring copy B, flush east

The middle band, from y = 46.8 to 96.5 µm, holds the window, scoreboard,
dispatch, engine control, commit control and the issue buffer.

Macros
======

The scripts find each macro by its master and a hierarchy pattern
(``intake``, ``engine``, ``ring``, ``patch``), in name order, so engine 0 to 3
and copies A and B follow the RTL's names. A macro that the plan does not
claim stops the floorplan stage. Every kit SRAM has its pins on the west edge
in R0, so the pin edge sets the orientation, and the south row is the north
row mirrored about the core's centre line.

.. list-table:: Macro placement
   :header-rows: 1

   * - macro
     - master
     - origin (µm)
     - orientation
     - pins face
   * - intake queue
     - ``fakeram_256x64``
     - (0.000, 101.328)
     - MY
     - east
   * - engine 0 store
     - ``fakeram7_64x256``
     - (30.720, 96.528)
     - MY
     - east
   * - engine 1 store
     - ``fakeram7_64x256``
     - (127.970, 96.528)
     - R0
     - west
   * - ring copy A
     - ``fakeram7_64x256``
     - (181.832, 96.528)
     - R0
     - west
   * - patch table copy A
     - ``fakeram7_128x64``
     - (0.000, 0.024)
     - R180
     - east
   * - patch table copy B
     - ``fakeram7_128x64``
     - (0.000, 21.624)
     - R180
     - east
   * - engine 2 store
     - ``fakeram7_64x256``
     - (30.720, 0.024)
     - R180
     - east
   * - engine 3 store
     - ``fakeram7_64x256``
     - (127.970, 0.024)
     - MX
     - west
   * - ring copy B
     - ``fakeram7_64x256``
     - (181.832, 0.024)
     - MX
     - west

The two patch-table copies stand 0.144 µm apart, because a pin 48 nm from the
obstruction of the SRAM above it breaks the 72 nm spacing that M4 needs next to
wide metal once the pin is wired. The origins are snapped so that the SRAM
pins lie on M4 tracks, which leaves a macro up to 0.05 µm off the core edge.
Each macro stands flush with the core edge or at least 14 µm from it, because
shorter rows get no taps. Rows are cut 1 µm around every macro. In front of
each pin edge a 5 µm soft placement blockage keeps the logic out during
global placement, so that hold buffers can be placed there after the clock
tree. Taps (``TAPCELL_ASAP7_75t_R``) stand every 25 µm in each row and at both
row ends.

Pins
====

.. list-table:: Pin placement
   :header-rows: 1

   * - edge
     - order
     - span (µm)
     - layers
   * - west
     - north to south: ``instr_valid``, ``instr_ready``, ``instr_data[0]`` to
       ``[63]``
     - y 48.8 to 94.6, pitch 0.69
     - M4, M6
   * - east
     - north to south: ``issue_valid``, ``issue_ready``, ``issue_header[0]``
       to ``[63]``, ``issue_path[0]`` to ``[255]``
     - y 48.8 to 94.6, pitch 0.14
     - M4, M6
   * - south, west of centre
     - west to east: ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]``
       to ``[15]``, ``core_rst_n``, ``tick``
     - x 66.0 to 106.5, pitch 1.16
     - M5, M7
   * - south, centre
     - ``core_clk``, ``cfg_clk``
     - x 106.5 to 108.5
     - M5, M7
   * - south, east of centre
     - west to east: ``cfg_rst_n``, then the AXI4-Lite channels AW, W, B, AR,
       R, each in the order of the port table
     - x 108.5 to 126.0, pitch 0.16
     - M5, M7

Alternate pins take alternate layers. The west and east pins face the middle
band, and the south pins lie inside the engine strip, so that no pin wire has
to cross an SRAM.

Power grid
==========

.. list-table:: Grid
   :header-rows: 1

   * - layer
     - use
     - width, pitch (µm)
   * - M1, M2
     - rails along the rows
     - 0.018, 0.54
   * - M5
     - straps over logic and SRAMs, joined to the SRAMs' M4 rails
     - 0.12, 5.4
   * - M6
     - straps
     - 0.288, 5.4
   * - M7
     - straps that join M6 to M8
     - 0.544, 10.8
   * - M8, M9
     - power only, 2.0 µm between a VSS and a VDD strap
     - 1.6, 10

The M6 to M7 vias use a cut pitch of 0.078 µm and the M8 to M9 vias 0.114 µm,
because the default via arrays break the V6 and V8 spacing rules. Signals use
M2 to M7, and the clock M4 to M7.

Supply enters from bumps on the M9 straps, one bump of each rail every 40 µm in
both directions, with the VSS bumps offset by half a pitch. Each bump lands on
a 16 µm pad, which joins the M9 strap of its own net beneath it over the pad's
length. The floorplan stage therefore writes ten strap-wide feed points (net,
layer, x, y) along that strap for each bump to ``bumps.txt`` in the design
folder, and ``make bump-sources`` turns them into the sign-off configuration's
feed points. At the present outline VDD has 24 bumps and VSS 15, because the
offset lattice loses one column and one row of VSS bumps at the east and north
edges.

The drop is set by the SRAMs and by M9. The nine SRAMs draw 43 of the 49 mW
that sign-off counts for the workload (their own power plus the
specification's allowance of 3 mW for a 64x256 and 1.5 mW for a smaller one),
so about 60 of the 70 mA on each rail enter the grid at the macro rows, and the
worst drop is at the two stacked patch-table SRAMs in the south-west corner.
M9 has 0.4 Ω per square in sign-off's extraction, or 0.25 Ω/µm for a 1.6 µm
strap. With one strap-wide feed point for each bump, each bump's 3 to 5 mA
crowded into that square, and even the cells nearest a bump saw 12 mV of
drop. Feeding the strap along the pad removes most of
that, and the 10 µm pitch on M8 and M9 halves the resistance of the top mesh
between the bumps. The 1.6 µm width is kept, since it is known to pass the
deck's rules for the V7 and V8 arrays. M5 to M7 are unchanged, so the signal
routing keeps its resources.

.. list-table:: Static drop at sign-off, workload power, ideal supplies at the bumps
   :header-rows: 1

   * - grid and feed points
     - VDD
     - VSS
   * - M8, M9 at 20 µm, one point a bump
     - 4.75% (33.2 mV)
     - 5.66% (39.6 mV)
   * - M8, M9 at 10 µm, ten points along each pad
     - 1.13% (7.9 mV)
     - 1.58% (11.1 mV)

The specification's limit is 3% of the 0.7 V supply on each rail. Both rows
come from sign-off's ``ir`` check on the routed design at 49 mW, the first
from the whole sign-off of the frozen outline and the second from
``signoff run`` with only the grid, power and ir checks. On the placed design,
with the same instance power and the 20 µm straps, the pad feed points alone
gave 1.44% on VDD and 2.10% on VSS, so the pads account for most of the gain
and the denser top straps for the rest. The worst points on both rails are the
patch-table SRAMs, whose M4 rails reach only three M5 straps each, and VSS
stays the higher rail because it has fewer bumps.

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
previous ``QN``. Each chain ends in an AND with ``scan_en``, so ``scan_out``
stays low in functional mode as the RTL ties it, and a buffer that repair
keeps drives each ``scan_out`` port.

Placement
=========

Global placement is timing-driven and routability-driven at a target density
of 0.6. The ports then get buffers, and the design is repaired for slew,
capacitance and setup before detailed placement. Timing uses the slow corner
for setup, ideal clocks and wires estimated from placement.

.. list-table:: Placed results on an early netlist, before RTL freeze
   :header-rows: 1

   * - figure
     - value
   * - placed cells (without taps and macros)
     - 47,884
   * - standard-cell area after repair
     - 6,898 µm²
   * - utilization with taps and macros
     - 57.6%
   * - densest 10 µm bin
     - 63%
   * - cells in the pin-edge channels
     - 0 to 3.2% of their area
   * - worst setup slack at SS, ``core_clk``
     - +104 ps (``window.valid[1]`` to ``dispatch.error_instr[16]``)
   * - worst setup slack at SS, ``cfg_clk``
     - +391 ps
   * - total negative slack
     - 0
   * - scan chains
     - 15 of 521 or 522 ``core_clk`` flops, one of 638 ``cfg_clk`` flops
   * - run time, 4 threads
     - 3 s floorplan, about 20 s placement

The SRAM paths rest on a typical-only SRAM model with the SDC's derate, so
those figures are estimates. Two placements of the same netlist with different
pin orders gave +50 and +104 ps, so treat a few tens of picoseconds as noise.
Each engine's registers sit in the engine strip and the middle band beside
their store, but they spread over about 25 µm rather than a 12 µm column
against the pin edge. The routed results of the frozen outline are in the run records, *Whole
sign-off pass*.

Checking the floorplan
======================

``scripts/check_floorplan.tcl`` holds the placed design and the settings to the
floorplan and scan targets. It reads ``2_floorplan.def`` and ``3_place.def``
from ``DESIGN_DIR`` in OpenROAD and checks the outline, the utilization at the
floorplan (56% within a point), the side, orientation, halo and pin-edge
channel of every macro, the edge and order of every pin, the 16 chains and
their clocks, and the routing layers in the settings. It prints each failure,
ends with a count of checks passed and failed, and exits with 1 if any
failed::

    DESIGN_DIR=build/lss_scheduler openroad -no_init -exit scripts/check_floorplan.tcl

To see it fail, give it a settings override that moves the instruction pins to
the east edge. It then fails with, among others,
``settings put instr_valid on the east edge, not west``::

    FLOW_SETTINGS_OVERRIDE=tests/cases/floorplan/instr_pins_east.tcl \
      DESIGN_DIR=build/lss_scheduler openroad -no_init -exit scripts/check_floorplan.tcl
