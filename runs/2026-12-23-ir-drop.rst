Static drop at the bump pads
============================

The first whole sign-off failed the static drop on both rails, with the peak
at the two stacked patch-table SRAMs in the south-west corner.

.. code-block:: text

   FAIL  ir  drop/VDD: 4.7484 % (at most 3), 33.2 mV at patch_table.copy_a.macro (8.36, 10.824)
             drop/VSS: 5.6613 % (at most 3), 39.6 mV at patch_table.copy_a.macro (8.36, 11.208)

The nine SRAMs draw 43.0 of the block's 49.0 mW. Each bump was given to the
analysis as one point on an M9 strap, so its 3 to 5 mA entered the thin M9
(0.4 ohm a square) through a single strap-wide square, and about 12 mV were
lost next to every bump before the current reached the grid. A bump's pad
joins the straps beneath it over its whole width. The power grid stage now
writes ten feed points along the strap under each 16 um pad at the same
40 um sites, and the M8 and M9 straps go from a 20 um to a 10 um pitch at
the same width. The grid iterations were judged at placement with the
grid analysis on the placed layout, which came within about 2% of the
sign-off figure, and then confirmed on a routed build of the same flow.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - First whole sign-off: M8 and M9 at 20 um, one point a bump
     - 4.75% (33.2 mV)
     - 5.66% (39.6 mV)
   * - Old grid, ten points along each pad (placed estimate)
     - 1.44%
     - 2.10%
   * - M8 and M9 at 10 um, ten points along each pad (routed, sign-off ir)
     - 1.13% (7.9 mV)
     - 1.58% (11.1 mV)

VSS stays the higher rail because the half-pitch offset leaves it 15 bumps
against 24 for VDD. Routing, global route, wire lengths and the routed slack
(+122.2 ps setup, +15.0 ps hold in the repair stage) were unchanged by the
grid. DRC on the changed grid was only run on 18 of 66 windows in this
experiment, which showed no new marker class. The whole sign-off that
follows is the check of record.
