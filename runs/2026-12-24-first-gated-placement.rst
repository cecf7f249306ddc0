===============================
First layouts with gated SRAMs
===============================

The RTL of commit ``d9fa364`` puts a clock gate with ``ce`` as its enable in
front of each SRAM and gates ``commit.row`` and ``occupancy.map``. The flow
places each SRAM's gate beside its clock pin and hangs the gate on its own
branch of the ``core_clk`` tree, where 3.0 had a leaf buffer. Both layouts
below were built with ``make gds`` at 1111 ps and judged against the 3.0
record layout (``932b243``) at placement, at global route and after routing.
The 3.0 figures are from its own logs and a path census run on its saved
layouts.

First layout: the RTL's ICGx1 on each SRAM
==========================================

The flow left the gates as the RTL instantiates them, ``ICGx1_ASAP7_75t_R``.
Timing repair does not resize cells on clock nets, so each SRAM's 25 fF clock
pin was driven by the smallest gate.

.. list-table:: First gated layout against 3.0 (flow timing, SS for setup, FF for hold, ps)
   :header-rows: 1

   * - Stage
     - 3.0
     - First gated layout
   * - Placement, worst setup (estimated wires, ideal clocks)
     - +67.2
     - +16.7
   * - Global route, worst setup before and after repair
     - -79.2, +21.9
     - +6.7, +13.6
   * - Routed, worst setup and hold
     - +33.2, +17.9
     - +23.4, +17.6
   * - Gcell edges over the adjusted capacity after route repair
     - 179
     - 316
   * - SRAM clock pins against the register mean at SS
     - 35.6 to 84.0 ahead
     - 83.7 to 116.4 after

The clock report shows the cause, in its gate and SRAM columns::

    SRAM                               clock gate         gate SS   SRAM SS
    engine\[0\].unit.step_store.macro  ...gate.icg          138.4     327.0
    patch_table.copy_a.macro           ...gate.icg          158.9     354.9

The gate took about 190 ps to drive the clock pin at SS. The SRAMs were
clocked after the registers, so every SRAM read path lost that time. On the
routed layout 28 engine endpoints from ``step_store.macro/rd_out`` to
``current``, ``moves``, ``spreading`` and ``hit`` were within 5% of the
period (worst +24.2 ps, 3.0: none below +58.8 ps). The worst path of the
block stayed the 3.0 one, ``window.valid`` to ``intake.unclaimed[8]``, and at
placement it read +16.6 ps against +76.0 ps in 3.0, a placement that the
changed netlist moved. The SRAM gate enables were not among the 651
endpoints under 200 ps at placement. On the routed layout the worst was
+239.9 ps (ring), so no enable needed widening.

Fix. The placement stage now gives each SRAM gate the drive of a tree buffer
(``sram_gate_master``, ``ICGx5_ASAP7_75t_L``) as it puts the gate beside its
pin (commit ``5376517``).

Second layout: ICGx5 on each SRAM
=================================

.. list-table:: Second gated layout against 3.0 (flow timing, ps)
   :header-rows: 1

   * - Stage
     - 3.0
     - Second gated layout
   * - Placement, worst setup
     - +67.2
     - +23.7
   * - Global route, worst setup before and after repair
     - -79.2, +21.9
     - -11.4, +30.2
   * - Routed, worst setup and hold
     - +33.2, +17.9
     - +56.2, +18.0
   * - Gcell edges over the adjusted capacity after route repair
     - 179
     - 169
   * - SRAM clock pins against the register mean at SS
     - 35.6 to 84.0 ahead
     - 3.9 to 51.6 ahead
   * - Gate delay, clock pin of the gate to that of the SRAM, SS
     - (leaf buffer)
     - 55.7 to 67.4

Path census by class on the routed layout with the kit's extraction
(``make path-census`` with the final DEF and SPEF, endpoints under 400 ps):

.. list-table:: Worst setup slack of each class, ps
   :header-rows: 1

   * - Class
     - 3.0
     - Second gated layout
   * - ``core_clk``, intake
     - +33.3
     - +116.1
   * - ``core_clk``, dispatch
     - +36.6
     - +88.5
   * - ``core_clk``, engine
     - +58.8
     - +141.5
   * - ``issue_ready`` input
     - +77.5
     - +57.5
   * - Logic gate enables (dispatch)
     - +62.3
     - +85.7
   * - SRAM gate enables (ring, engine, patch table)
     - (none)
     - +304.1, +313.5, +391.5

The sign-off of this layout (both configurations, ``scripts/signoff.sh``
without ``RECORD``) passed every check but ``record``, which still held the
3.0 figures:

.. list-table:: Sign-off of the second gated layout against 3.0
   :header-rows: 1

   * - Figure
     - 3.0, 900 MHz
     - Gated, 900 MHz
     - 3.0, 800 MHz
     - Gated, 800 MHz
   * - Power on the workload (mW)
     - 54.95
     - 39.12
     - 48.98
     - 34.91
   * - SRAM clock pins (mW)
     - 21.81
     - 6.70
     - 19.39
     - 5.95
   * - Worst setup (ps)
     - +33.3
     - +61.2
     - +172.3
     - +200.2
   * - Worst hold, FF (ps)
     - +17.9
     - +18.0
     - +17.9
     - +18.0
   * - Static drop, worse rail
     - 1.91%
     - 0.97%
     - 1.70%
     - 0.87%

The SRAM clock pins now toggle on as many edges as ``ce`` is high (55.9% for
the busiest step store, 6.5% for patch table copy B), and the nine gates draw
0.04 mW. Both grades are far under their power limits (46.0 and 41.0 mW).

The SRAMs are still clocked later than in 3.0, by the 30 ps or so that the
gate takes beyond the leaf buffer it replaced, and the hold census of this
layout gave 347 hold buffers on SRAM inputs against 63 in 3.0 (total 1,320
against 1,545). Run record *SRAM clock branches from the port net* follows
that up.
