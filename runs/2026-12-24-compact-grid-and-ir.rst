=================================================
Power grid and static drop of the compact outline
=================================================

The grid of 3.0 keeps the layers, widths and pitches of 2.0 apart from M5.
The M5 straps moved onto the odd slots of the south pin lattice, at a
5.376 µm pitch from x = 0.972 µm with each VDD strap 0.384 µm east of its
VSS strap, so that every strap passes between two M5 pins of the south edge
(*lss_scheduler floorplan*, section Power grid). The floorplan stage stops if
a strap comes within 0.072 µm of a south M5 pin, and the floorplan check holds
every strap to that spacing and to the south edge rails. In the record run
(layout of ``932b243``) 76 M5 strap shapes cleared all 73 south M5 pins by
at least 0.12 µm, and the sign-off ``grid`` check found no supply pin or shape
cut off.

The smaller outline has 20 VDD and 15 VSS bumps on the 40 µm lattice
(2.0: 24 and 15). The northmost VDD bumps at y = 130 µm have pads that reach
past the die, so they feed their strap at six points instead of ten, and the
analysis reads 180 VDD and 150 VSS feed points
(``signoff/lss_scheduler.bumps.toml``, ``make bump-sources``).

.. list-table:: Static drop, sign-off ``ir`` check, workload power, ideal supplies at the bumps
   :header-rows: 1

   * - run
     - power
     - VDD
     - VSS
   * - 2.0 record run, 900 MHz macro power
     - 54.97 mW
     - 1.18% (8.27 mV)
     - 1.89% (13.2 mV)
   * - 3.0 record run, 900 MHz macro power
     - 54.95 mW
     - 1.20% (8.38 mV)
     - 1.91% (13.4 mV)
   * - 2.0 record run, 800 MHz macro power
     - 48.99 mW
     - 1.05% (7.38 mV)
     - 1.68% (11.8 mV)
   * - 3.0 record run, 800 MHz macro power
     - 48.98 mW
     - 1.07% (7.48 mV)
     - 1.70% (11.9 mV)

The specification allows 3% on each rail. The peaks are at the two stacked
patch-table SRAMs in the south-west corner, as in 2.0: VDD at
``patch_table.copy_b.macro`` (8.36, 33.10) and VSS at
``patch_table.copy_a.macro`` (8.36, 11.74). The SRAMs draw most of the
current, their macro rows sit at the same distance from the north and south
edges as before, and the M8 and M9 mesh and the bumps around that corner are
unchanged, so the drop barely moves. The four fewer VDD bumps are at the east
edge (x = 207.6 µm in 2.0), away from the peak.

.. list-table:: Drop maps of the 3.0 record run (``make ir-map``), 900 MHz above and 800 MHz below
   :widths: 50 50

   * - .. image:: ../doc/images/ir_vdd_900.png
     - .. image:: ../doc/images/ir_vss_900.png
   * - .. image:: ../doc/images/ir_vdd_800.png
     - .. image:: ../doc/images/ir_vss_800.png

Not checked
-----------

- The drop is static, with ideal supplies at the bumps. The chip grid above
  M9 and any dynamic drop were not analysed.
- SRAM power rests on their typical-only Liberty and the specification's
  allowance, so the drop is an estimate.
