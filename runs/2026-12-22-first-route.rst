First clock tree, route and GDS
===============================

This run took the placement of the current RTL through the clock tree, routing, the routed repair and
finishing to a merged GDS, with ``make gds`` at 4 threads. The stages were then rerun as a whole after
each change below, so the figures are those of the last complete run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS (SS)
     - TNS
     - Hold WNS (FF)
     - Notes
   * - place
     - 34 s
     - +67 ps
     - 0
     - not run
     - ideal clocks
   * - cts
     - 87 s (clock report 55 s of it)
     - +35 ps
     - 0
     - +14.9 ps
     - 354 clock buffers, 3,847 hold buffers
   * - route, global
     - 12 s
     - +31 ps
     - 0
     - +0.7 ps
     - no overflow, 398 edges over the adjusted capacity
   * - route, detailed
     - 34 s in all
     - +101 ps
     - 0
     - +15.0 ps
     - 857 hold buffers at global route, 0 router violations
   * - eco
     - 32 s
     - +112 ps
     - 0
     - +15.0 ps
     - 18 slew, capacitance and fanout misses repaired, rerouted clean
   * - finish
     - 25 s
     - +105 ps
     - 0
     - +15.0 ps
     - extracted wires
   * - gds
     - 59 s
     -
     -
     -
     - standard cells from the kit's GDS, SRAMs empty

After finishing, the block holds 51,740 standard cells (7,282 buffers and 11,510 inverters), 3,556
taps, 408,054 fillers and 9 SRAMs. The cell area is 18,069 um2, 59% of the core. The census finds no
cell off the approved list, and 0.4% SLVT. Setup and hold slacks at global route and after it are on
estimated and extracted wires respectively.

Clock tree
----------

The SRAMs were first hung straight on the nearest register leaf net after the tree. Two faults
followed. The nearest leaf of the patch-table SRAMs lay behind a clock gate, and the long wire to an
SRAM delayed every register on its leaf, up to 366 ps against a mean of 210 ps. A second try hung the
SRAMs one level higher, which spread the core_clk registers over 130 ps and took 8,253 hold buffers.
The clock report failed on that tree, as it should. Each SRAM now gets its own copy of the nearest
ungated leaf buffer, placed at its clock pin.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - Register skew (SS)
     - SRAMs against the register mean
     - Hold buffers at the tree
   * - on the nearest register leaf
     - not measured
     - up to +156 ps
     - 9,117
   * - on the parent of the nearest leaf
     - 130 ps
     - +8 to +70 ps
     - 8,414
   * - own leaf buffer at the pin
     - 42 ps
     - -1 to +47 ps
     - 3,847

The cfg_clk tree came out 36 ps ahead of core_clk at SS. Two buffers at its root bring the means to
within 17 ps at SS and 4 ps at FF in the report. A tighter -max_skew of 20 ps left the register spread
at 42 ps and added 27 ps of insertion delay, so 30 ps was kept.

The double-width rule on the trunk could not be drawn. ASAP7 allows only the minimum width or about
five times it on M2 to M7, so the router wrote 3,869 um of trunk as taper without the rule. The trunk
now has double spacing at the minimum width, and only 24 um near pins is tapered.

Routing
-------

Global-route adjustments of 0.5 on M2, 0.3 on M3 and 0.2 on M4 to M7 were compared on the first tree
with a flat 0.25 and with a heavier 0.65, 0.45, 0.3 and 0.25. None overflowed. Edges over the adjusted
capacity were 231, 999 and 4,539, and the chosen set went on to detailed routing.

The first detailed route left one M4 spacing marker that six rounds could not clear. The top read pin
of patch-table copy A lay 48 nm from the obstruction of copy B, which was stacked on it with no gap,
and M4 wants 72 nm next to wide metal. The floorplan now leaves 0.144 um between stacked SRAMs, and
the route is clean.

The first fill failed (DPL-0050), because rows with LVT cells need LVT fillers. The fillers of all
three flavours are now listed.

What was not run
----------------

Sign-off was not run on this layout, nor DRC or LVS on the GDS. The kit's fakeram GDS is not in the
platform, so the SRAM cells in the GDS are empty. The SRAM timing rests on their typical view and is
an estimate. The routed netlist was not checked for equivalence.
