Hold buffers by endpoint class
==============================

The routed block of ``17c9388`` carried 4,835 hold buffers (3,485 BUFx2 and
1,350 BUFx4), close to a tenth of its 51,355 placed cells. ``make
hold-census`` sorts each of them by the worst hold endpoint that its output
reaches, from the routed DEF and the sign-off extraction, with ``func``
constraints at the fast corner.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - ``17c9388``
     - Worst hold (ps)
     - ``bafdd63``
     - Worst hold (ps)
   * - SRAM inputs
     - 2,207
     - +12.8
     - 2,199
     - +12.6
   * - Scan paths (flop to ``SI``)
     - 1,836
     - +16.7
     - 116
     - +21.9
   * - ``cfg_clk`` to ``core_clk``
     - 392
     - +27.0
     - 429
     - +25.5
   * - Input ports
     - 301
     - +10.7
     - 313
     - +15.2
   * - Other register paths
     - 99
     - +29.1
     - 80
     - +28.9
   * - Total
     - 4,835
     - +10.7
     - 3,137
     - +8.8

The repair's margin is 15 ps in both runs. The flow's own timing ended at
+15.0 ps in both, and the sign-off extraction read +11.2 ps on ``17c9388``
and +8.8 ps here, so the flow's estimate is 4 to 6 ps optimistic against the
sign-off extraction. A block's hold reads up to 6 ps worse in flat timing at
the top than alone, so the margin stays.

Scan paths
----------

The chains were stitched after the first global placement, each as a
vertical stripe in location order. Neighbours in a chain then often sat on
different clock leaves, and a flop-to-``SI`` path has no logic to absorb the
skew between two leaves, so 1,836 buffers went on shift paths. After the tree
is built, the clock stage now keeps each chain's flops but puts those of one
leaf next to each other, with the leaves in the order of their mean position
in the old chain. The 16 chains cross 17 to 82 leaves, and 4,875 links
changed. The scan-shift simulation of the routed netlist passes on all 16
chains. The class fell to 116 buffers.

SRAM inputs
-----------

Release 2.0 clocks the SRAMs ahead of the registers from branches of their
own at the root, which removes most of this class. The figures below are
those of 1.x (run record *SRAM clock branches and hold buffers*).

The SRAMs' Liberty asks 50 ps of hold at every corner, against about 40 ps of
register clock-to-output at the fast corner, so nearly every SRAM input needs
delay whatever the tree does. The SRAM clocks arrived 6 to 23 ps after the
register mean at the fast corner, because each SRAM's buffer shares the input
of a leaf buffer 10 to 76 um away. Two trials clocked the SRAMs earlier by
feeding their buffers from higher in the tree:

* Walking up to the root net to reach 45 ps ahead slowed the whole
  ``core_clk`` tree from 124 to 179 ps at the fast corner, because the long
  wire then hangs on the root net.
* One level above the leaves, the SRAMs came within -6 to +10 ps of the mean,
  but the long wires on those nets spread the register arrivals to 80.7 ps at
  the slow corner, over the clock report's 50 ps limit.

The tree is three levels deep, so there is no level in between, and both
trials were dropped. The SRAM class stays, with the SRAMs' hold time as its
reason. The kit's delay cells (HB1xp67 to HB4xp67) would take fewer cells for
the same delay, but they are off the approved list (drive below x1).

Other classes
-------------

Paths from ``cfg_clk`` to ``core_clk`` registers see the difference between
the two trees at their ends, up to the 30 ps register skew of each tree on
top of the 15 ps allowed between their means. Input ports are held 0 ps
after the mean clock arrival by the specification's budgets, and registers
clocked after the mean need delay behind them. Both are kept.

Not run
-------

The census of ``bafdd63`` used the project's own extraction, which follows
the sign-off extraction's rules and via resistances. The whole sign-off of
the layout of ``aee0003`` (*Closure sign-off at the frozen outline*), whose
signal wiring is that of ``bafdd63``, gave the same +8.8 ps of hold at the fast
corner and the same count. A hold margin below 15 ps was not tried.
