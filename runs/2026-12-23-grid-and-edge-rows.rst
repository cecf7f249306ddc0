Power grid and edge rows of 2.0
===============================

The 1.x grid had two faults at the die edge. The M5 straps ran at a pitch
that put some of them on the M5 pins of the south edge, and the power grid
stage cut a strap wherever it met a pin. The edge rails under the AXI4-Lite
pins therefore lost their via stacks to M5 (four on VDD and two on VSS), and
the 1.1 sign-off found its VDD peak, 1.82%, at the SRAM clock leaf buffer of
``engine[3]`` (``sram_clock6139``) in edge row 1, on a rail whose last
23.9 µm had no via. Die and core were also one rectangle, so the M1 and M2
rails of the north and south edge rows were centred on the die edge. Half of
each rail (9 nm) and the via landings on it (up to 23 nm on M5) lay beyond the
die, 120 shapes in all.

Fix
---

The core now starts two rows (0.54 µm) inside the unchanged die of
214.272 x 142.830 µm at the north and south edges. No M1 or M2 rail or via
lies beyond the die. The macros are placed against the inset core and stepped
in by whole M4 tracks, which moves the macro rows 0.528 µm towards the middle
of the die.

The M5 straps go to a 5.352 µm pitch at a 0.996 µm offset, and each VDD strap
stands one pin pitch east of its VSS strap. No strap then meets a south-edge
pin, and the edge rails under the AXI4-Lite pins keep all 13 via stacks. The
M6, M8 and M9 straps and the bump feed points did not move.

No signal pin moved. All 532 signal pins match the 1.1 abstract in layer and
rectangle. The abstract loses 16 rail-end supply shapes, the M1 and M2 ends
of the VDD and VSS rails on the west and east die edges in the row next to
each macro row, which the macro halos now cover. ``make check-floorplan``
compares every pin with the 1.1 abstract, allows exactly those 16 shapes, and
fails on any M1 or M2 supply shape, supply via, pin shape or instance beyond
the die. ``make test-check-floorplan`` shows both checks failing, once on a
placed DEF with ``s_axi_awready`` moved by one M5 track and once on one with an
M2 rail on the south die edge.

Static drop
-----------

Each row is sign-off's ``ir`` check at 900 MHz macro power (3.375 mW for
each 64x256 SRAM, 1.6875 mW for each smaller one).

.. list-table::
   :header-rows: 1

   * - Layout, run
     - VDD
     - VSS
   * - 1.1 release (800 MHz power)
     - 1.82%, ``sram_clock6139``, edge row 1
     - 1.58%
   * - First 900 MHz layout (``aaaeb4f``), whole sign-off
     - 1.2564%, ``patch_table.copy_b.macro`` (8.36, 32.568)
     - 1.7721%, ``patch_table.copy_a.macro`` (8.36, 11.208)
   * - Grid change alone (``bc0127d``), ``signoff run ... --only layout``
     - 1.1821%, same macro
     - 1.8887%, same macro
   * - Record run of 2.0 (layout of ``7bbe625``)
     - 1.1819%, ``patch_table.copy_b.macro`` (8.36, 33.096)
     - 1.8884%, ``patch_table.copy_a.macro`` (8.36, 11.736)

The record run is the final whole sign-off of 2.0, ``RECORD=1 THREADS=14
FLOW_THREADS=8 scripts/signoff.sh`` on the layout of ``7bbe625``. At 800 MHz
macro power it gave 1.0546% on VDD and 1.6849% on VSS at the same two SRAMs.
The peak of both rails is at the patch-table SRAMs in the south-west corner,
whose M4 rails reach only three M5 straps each. The VSS peak rose by 0.12 points with the grid
change. The cause was not analysed, and the rail stays well inside the
specification's 3%.

.. figure:: ../doc/images/ir_vdd_900.png
   :width: 640

   Static drop on VDD, worst node in each 1 µm cell, with the peak ringed.

.. figure:: ../doc/images/ir_vss_900.png
   :width: 640

   Static drop on VSS, drawn the same way.

``make ir-map IR_DIR=build/signoff/lss_scheduler_900/ir`` drew both maps
with ``scripts/ir_map.py`` from the ``ir`` folder of the record run's 900 MHz
sign-off. The SRAMs show as dark areas with one coloured point,
because the analysis gives each SRAM a single node. ``make test-ir-map`` shows
the script rejecting a voltage file with a short line.

Not checked
-----------

- The 16 rail ends that the abstract gives up were not checked against a chip
  grid. A chip that relied on them for its edge rows must reach the block at
  its M9 straps instead.
- The spacing between the block's inset edge rows and the chip's own cells
  was not checked. Only the block's DRC ran.
- The grid-alone row came from a layout without the SRAM clock branches. The
  two changes were not measured apart on the integrated layout.
