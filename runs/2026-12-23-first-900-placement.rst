First placement and route at 900 MHz
====================================

The 1.1 RTL was built at 1111 ps (``core_clk``) and 2222 ps (``cfg_clk``) on
the 1.x floorplan, with scan flops, clock gates, the 5% derates and 40 ps of
setup uncertainty in, at commit ``aaaeb4f`` with ``make gds THREADS=8``.
Synthesis took 12 s and gave 42,067 cells with 8,190 registers, against
42,000 at 800 MHz in 1.0. Placement took 27 s and the whole flow to the GDS
about five minutes.

Placement by path class
-----------------------

``make path-census`` lists every setup endpoint under 200 ps at placement,
with wires estimated from placement and ideal clocks, by class and unit. The
bands are 5% and 10% of the 1111 ps period.

.. code-block:: text

   class                  unit      below 0  0 to 55.6  55.6 to 111.1  111.1 to 200  worst ps
   core_clk               intake          0          0              2             3      73.9
   input issue_ready      registers       0          0             19            14      77.0
   core_clk               window          0          0             20           161      84.3
   core_clk               commit          0          0              8             0      85.8
   core_clk               dispatch        0          0             29           135      88.8
   output issue_valid     issue           0          0              1             0      89.6
   core_clk               engine          0          0              3            49      94.0
   core_clk               registers       0          0              1             8     102.5
   output issue_header    issue           0          0              0            46     122.3
   input issue_ready      issue           0          0              0             3     126.3
   output instr_ready     intake          0          0              0             1     187.1

No endpoint fails and none lies within 5% of the period. The worst is
``window.valid[13]`` to ``intake.unclaimed[8]`` at +73.9 ps. No ``cfg_clk``
path, AXI4-Lite port path or path between the two clocks comes within 200 ps.

The plan expected ``cfg_clk`` to lose 278 ps and ``core_clk`` 139 ps against
the 1.0 layout, and the slot search in ``dispatch`` (+138.5 ps at 1.25 ns in
1.0) to end about 0.5 ps short (*lss_scheduler design review*, G2). That
estimate took the 1.0 netlist as fixed. Synthesis maps to the period that it
is given and the placement repair works to it, so the dispatch class came
out at +88.8 ps. The longest ``cfg_clk`` paths, from ``registers.core_ack``
through the read-data multiplexer to ``s_axi_rdata``, have +361 ps at
placement, so the 278 ps that ``cfg_clk`` loses left them far from failing.

Routed sign-off
---------------

``signoff run ... --only timing`` on the routed layout of the same run:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup slack (SS)
     - Hold slack (FF)
     - Worst setup path
   * - ``signoff/lss_scheduler_900.toml``
     - +38.6 ps
     - +7.9 ps
     - ``occupancy.queue_head[0]`` to ``occupancy.map[174]``
   * - ``signoff/lss_scheduler.toml``
     - +177.6 ps
     - +7.9 ps
     - the same

``make path-census`` on the routed DEF with the project's own extraction
matches the sign-off on every class:

.. code-block:: text

   class                  unit      below 0  0 to 55.6  55.6 to 111.1  111.1 to 200  worst ps
   core_clk               occupancy       0         14             68           177      38.6
   core_clk               engine          0          2             48            21      49.9
   core_clk               registers       0          3             13            28      51.3
   core_clk               commit          0          0              8             0      59.9
   core_clk               dispatch        0          0            107            98      61.6
   core_clk               window          0          0            147            74      68.3
   input issue_ready      issue           0          0              2             4      78.6
   input issue_ready      registers       0          0             18            15      87.6
   output issue_header    issue           0          0             10            37      91.3

The near-failing routed endpoints are the ring map update from the queue
head, the engine trace step (``engine[0].unit.current``, +49.9 ps) and the
32-bit event counters (``registers.ticks[31]`` and its neighbours, +51.3 ps).

Decision
--------

Placed timing at SS has 6.7% of the period in hand, so no path is split and
the RTL of release 2.0 is the 1.1 RTL, frozen from ``c3a1edd``. The wavefront
step, the commit bound and the workload are those of 1.1. The engine trace
step lies within 5% of the period after routing, which calls for the tile
arrays' fences of the plan (*lss_scheduler design review*, R9).

A first census run on the routed DEF read the issue outputs at -136 ps,
because the SDC was read with ideal clocks, so the port budgets counted from
the clock edge and not from the registers' mean arrival. The census now reads
the SDC with the tree built when it is given an extraction.
