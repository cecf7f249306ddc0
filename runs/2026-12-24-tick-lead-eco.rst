Tick lead change in metal
=========================

Release 3.3 is the tick lead change (*lss_scheduler specification*, section
Slots, head and horizon) made over the routed 3.2 database in metal and vias
alone. ``rtl/`` and the flow build the 3.2 database, ``make eco-sources``
applies ``eco/tick_lead/rtl.patch`` and ``bench.patch`` to a copy,
``make eco-trial-synth`` synthesizes the patched copy from the spare types,
and ``make eco-map`` maps it onto the spares of the 3.2 layout: base nets of
the same function are reused where their arrival on the base's extraction
allows, each remaining cell takes a free spare of its master, and the change
list names every net to create and every pin to move. ``make eco-layout``
(``flow/9_eco.tcl``) applies the list to the routed database, removes the
wires of the touched nets and routes them again, with every other wire, fill
and tap in place.

Attempts
--------

Each attempt below was routed by the layout stage and timed on its own
extraction with propagated clocks, at SS and 900 MHz. "Others" are the
endpoints outside the change. Before the change the 34 changed endpoints had
+55.2 ps and the rest of the block +48.7 ps; hold was +16.2 ps.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spares
     - ECO worst
     - Others
     - Hold
   * - Two compares, arrivals from the placement estimate, reuse up to 550 ps,
       nearest spares
     - 460
     - -17.7
     - +35.8
     - +17.6
   * - The same on the extraction's arrivals, reuse up to 800 ps
     - 470
     - -32.2
     - +37.9
     - +17.6
   * - Spares chosen along the latest estimated paths first, weighted by
       their delay
     - 470
     - -5.2
     - +34.6
     - +17.5
   * - and late nets of four or more loads split with a spare buffer
     - 476
     - +8.5
     - +36.8
     - +17.5
   * - Floor picked before the compare, reuse up to 800 ps, both of the above
     - 442
     - +33.6
     - +40.1
     - +16.9
   * - The same, reuse up to 825 ps (chosen)
     - 426
     - +56.4
     - +40.6
     - +17.6

About 30 such runs were made (runs of the same list repeat exactly). The
first failed on a slow path: the base's subtraction of the head from the slot
reaches 781 ps with the clock latency, and the change first rebuilt its upper
bits from spares and then added a 5-level compare, a select of fanout 6 and a
final OAI22, to reach ``dispatch.retry_distance[1][4]`` at 1,277 ps against
1,259 ps required. The placement estimate read these paths 60 to 75 ps
optimistic, because the spares of one path stood far apart. Choosing spares
along the latest paths first and splitting the late selects gained 40 ps.
The plan's form, two compares and a final select by the commit result, then
reached +33.2 ps at best, in one of nine neighbouring settings; the routed
slack moved by 20 to 40 ps between neighbours. On the base's extraction the
commit result arrives at 400 ps and the distance from the head at 740 to 850
ps, so the patch now picks the floor first and one compare serves both leads
(commit ``ae5739e``). That halved the compares and the load on the late nets,
and the chosen list leaves the worst ECO endpoint at +56.4 ps, above its
figure before the change. The limit that the mapping allows moves the
result by tens of picoseconds, so any change to the base or the patch needs a
new routed sweep.

The change
----------

``make eco-map`` takes 426 spares: 34 registers change their next state, 15
are new (``lead[4:2]`` and ``ticks_seen[g][4:2]`` on spare flops), and 112 base
nets are reused. The layout stage creates 411 nets, moves 1,379 pins,
reroutes 625 nets and ends with no router violation.

.. list-table:: Spares taken, of each master's free spares in the 3.2 base
   :header-rows: 1

   * - Master
     - Taken
     - Free before
   * - ``SDFHx1_ASAP7_75t_R``
     - 15
     - 98
   * - ``NAND2x1_ASAP7_75t_SL``
     - 74
     - 300
   * - ``NOR2x1_ASAP7_75t_SL``
     - 68
     - 302
   * - ``INVx1_ASAP7_75t_SL``
     - 113
     - 264
   * - ``AOI22x1_ASAP7_75t_SL``
     - 29
     - 136
   * - ``OAI22x1_ASAP7_75t_SL``
     - 78
     - 208
   * - ``XOR2x1_ASAP7_75t_SL``
     - 27
     - 96
   * - ``XNOR2x1_ASAP7_75t_SL``
     - 18
     - 84
   * - ``BUFx2_ASAP7_75t_SL``
     - 4
     - 88

Every spare taken is a pool spare; none comes from the grid. Measured to the
nearer of the two ``dispatch.lead`` registers, the median distance is 15.5 µm
and the largest 28.1 µm (``build/eco/lss_scheduler/spares_used.txt``). The
pool was placed around the centre of all ten lead registers, so distances to
the two lead flops alone run longer than the census's. The trial netlist
(384 cells), which sized the pool, was made from the plan's form with two
compares on the 3.1 layout; the change takes 42 more cells because it reuses
fewer base nets on the 3.2 layout's extracted arrivals and splits late nets
with buffers. No trial of the floor-first form was run on 3.1.

Path census of the changed layout at 1111 ps (``make path-census`` with
``PATH_CENSUS_ECO``), routed, endpoints under 200 ps:

.. code-block:: text

   class                  unit               below 0     0 to 55.6 55.6 to 111.1  111.1 to 200  worst ps
   core_clk               dispatch                 0            27            59            21      41.2
   core_clk               window                   0             1            22            31      48.0
   ECO                    dispatch                 0             0            25             0      56.4
   logic gate enable      dispatch                 0             0             4             0      59.2

The project's own checks of the changed layout: cell census (0 cells off the
list), scan shift through all 16 chains with the 15 used spare flops in them,
the four-state run (no output unknown in 600 cycles after reset) and the spare
census (1,214 spares free, every used flop on a leaf buffer) pass. The
sign-off of both grades is in the run record *Releases 3.2 and 3.3*.
