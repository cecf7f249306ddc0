First synthesis and placement at ENGINES = 4
============================================

This run set the engine count. The RTL of commit ``1c4d710`` was synthesized
at the slow corner with the approved cell list, and the netlist was taken
through the floorplan, scan insertion and placement with repair.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (standard cells and 9 macros)
     - 41,781
   * - Registers
     - 8,194
   * - Clock gates
     - 177
   * - Area
     - 16,190 um2, of which the macros' Liberty area is 11,168 um2
   * - SLVT share
     - 0.9%

Placed count, derived step by step
----------------------------------

The floorplan and placement stages then gave these counts.

.. list-table::
   :header-rows: 1

   * - Step
     - Instances
   * - Floorplan with taps (3,551 taps, 9 macros)
     - 45,333
   * - After scan swap, port buffers (528) and placement repair
     - 50,320
   * - Standard cells without taps
     - 46,760
   * - Clock tree, one buffer for about 18 flops (estimate)
     - about +460
   * - SRAM hold buffers, one or two on each of the 1,800 SRAM inputs (estimate)
     - +1,800 to +3,600

The placed count at ENGINES = 4 thus lands between about 49,000 and 51,000
standard cells. One more engine adds about 5,200 synthesized cells and would
land near 56,000, so ENGINES stays at 4, the value nearest 50,000.

Placement
---------

The outline was derived at 56% as 213.84 x 142.56 um. After global placement,
scan stitching (chains 0 to 14 hold 503 or 504 ``core_clk`` flops, chain 15 the
638 ``cfg_clk`` flops) and repair, the worst setup slack at the slow corner
was +76.8 ps with no negative slack, by ideal clocks and placement-estimated
wires. Hold, the clock tree and routing were not run here.

The picture shows the logic gathered in the middle band and the engine strip,
with the south-east quarter (engine 3's strip and the commit datapath beside
ring copy B) nearly empty. The engine tile arrays are not yet held in 12 um
columns against their stores (review finding R9), because placed timing met
without them.
