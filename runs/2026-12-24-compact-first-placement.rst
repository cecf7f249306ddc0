======================================
First placement of the compact outline
======================================

Release 3.0 puts the 2.0 netlist into a 198.45 x 132.30 µm outline (26,255
µm², 14% smaller), with the two macro rows kept and the logic columns
narrowed from 14, 64 and 19.8 µm to 12, 52 and 18 µm (*lss_scheduler
floorplan*, section Regions). The first layout was judged at placement and
global route at 1111 ps, with scan flops, clock gates, OCV and uncertainty in,
against the 2.0 layout rebuilt to the same stages on the same machine from
commit ``84aecea``. Both are the flow's figures at the slow corner. The 3.0
layout is the floorplan of commit ``76f4113``, whose stage scripts built it.
The placement and global-route trials here ran at four threads each, two side
by side, and the routed layout at the end at the pinned eight threads, so the
two are separate placements of the same floorplan.

.. list-table:: 2.0 and the first 3.0 layout, flow figures at 1111 ps
   :header-rows: 1

   * - figure
     - 2.0
     - 3.0
   * - die
     - 214.272 x 142.830 µm, 30,604.5 µm²
     - 198.45 x 132.30 µm, 26,255 µm²
   * - utilization of the inset core at the floorplan
     - 55.9%
     - 65.7%
   * - middle band
     - 48.1 µm
     - 37.6 µm
   * - setup slack after placement repair
     - +46.5 ps
     - +43.3 ps
   * - setup and hold after the clock tree
     - +35.9 ps, +15.1 ps
     - +44.4 ps, +15.0 ps
   * - setup and hold on the global routes, before the routing stage's repair
     - -24.4 ps, +6.3 ps
     - -31.4 ps, -17.6 ps
   * - gcell edges over the adjusted capacity, all with free tracks
     - 274
     - 199
   * - cell density outside the macros, 2.16 µm bins after the clock tree
     - mean 34.8%, 44 bins over 80%
     - mean 45.2%, 64 bins over 80%
   * - guide wire demand over the adjusted tracks, 0.57 µm gcells
     - mean 32.0%, 2,464 gcells over 100%
     - mean 39.6%, 2,631 gcells over 100%

The density and wire-demand figures come from ``make layout-maps`` on each
layout's clock-tree DEF and its global-route guides. The wire demand counts
the guide boxes longer than one gcell on each layer against that layer's
tracks less the routing stage's adjustment, in the worse of the two
directions. It leaves out pin access and the supply straps, so it reads
higher than the router's own count of 199 edges, and is a map of where the
wires go rather than a capacity check.

.. figure:: images/first-placement-3.0.png
   :width: 560

   Placed cells of the first 3.0 layout (``3_place.png``).

.. list-table:: Maps after the clock tree, 2.0 left and 3.0 right
   :widths: 50 50

   * - .. image:: images/first-placement-2.0-density.png
     - .. image:: images/first-placement-3.0-density.png
   * - .. image:: images/first-placement-2.0-route.png
     - .. image:: images/first-placement-3.0-route.png

The cells fill the narrower band and strip to about 55 to 65% and leave the
5 µm pin channels in front of the SRAMs empty, as planned. The densest bins
are the issue registers at the east edge, which the placement stage brings
within 10 µm of their pins. The wire demand is highest where the engine strip
crosses the band, and the horizontal M6 wires between the strip and the commit
column cross the engine 1 store, as they cross it in 2.0.

Path census
===========

Setup endpoints under 200 ps at placement (``make path-census``: wires
estimated from placement, ideal clocks), by class and unit, in ps.

.. list-table::
   :header-rows: 1

   * - class and unit
     - 2.0 endpoints
     - 2.0 worst
     - 3.0 endpoints
     - 3.0 worst
   * - ``core_clk``, engine
     - 60
     - +128.4
     - 61
     - +43.3
   * - ``core_clk``, dispatch
     - 175
     - +61.6
     - 151
     - +84.1
   * - ``core_clk``, window
     - 180
     - +72.8
     - 106
     - +108.3
   * - ``core_clk``, intake
     - 5
     - +116.7
     - 5
     - +89.9
   * - ``core_clk``, commit
     - 2
     - +59.0
     - 1
     - +103.5
   * - ``core_clk``, registers
     - 28
     - +58.1
     - 9
     - +139.5
   * - ``core_clk``, occupancy
     - 63
     - +179.5
     - 0
     - 
   * - input ``issue_ready``, registers and issue
     - 39
     - +46.2
     - 38
     - +74.0
   * - output ``issue_header`` and ``issue_valid``
     - 2
     - +73.1
     - 6
     - +120.1
   * - all
     - 554
     - +46.2
     - 377
     - +43.3

The shorter band brings the window, dispatch and issue paths closer together,
and 177 fewer endpoints fall under 200 ps. One engine endpoint,
``engine[3].unit.state[4]`` to ``engine[3].unit.current[6]``, stands alone at
+43.3 ps, 60 ps below the next engine endpoint (+103.3 ps). It is the only
endpoint within 5% of the period (55.6 ps), and the routed layout below has it
at more than that. Placements of one netlist have differed by tens of
picoseconds before (*lss_scheduler floorplan*, section Placement), so the
census by class, not the single endpoint, is the measure of the floorplan.

A denser placement
==================

Because the cells take about 54% of the area that placement can use, against a
target density of 0.60, a target of 0.66 was tried to give the placer room to
cluster the engine arrays. It reached +44.9 ps at placement and -16.8 ps of
setup on the global routes, but 292 gcell edges over the adjusted capacity
against 199, and 148 density bins over 80% against 64. The congestion, not the
estimate on the global routes, decides at this stage, and the routed layout at
0.60 met timing, so 0.60 was kept.

Routed
======

Route congestion and timing were near enough to go on, so the layout was
routed with the stage scripts unchanged.

.. list-table:: First routed 3.0 layout, flow figures at 1111 ps
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - routing stage, router's extraction
     - +17.7 ps
     - +15.0 ps
   * - routed repair, kit's extraction
     - +31.4 ps
     - +18.4 ps

Detailed routing and the routed repair's reroute ended with 0 violations. The
finished block holds 49,106 standard cells (without taps and fillers) and the
9 macros. The sign-off of both grades on this layout is in the run record
*Release 3.0*.

Not checked
===========

- The density trial at 0.66 was judged at global route only.
- The path census is at placement, on estimated wires and ideal clocks. The
  routed paths are in the sign-off reports.
