Trial netlist of the tick lead change on the 3.1 layout
=======================================================

Before the spare cells of release 3.2 were fixed, the 3.3 change was built as
a trial netlist on the routed 3.1 layout, counted by cell type and timed with
its cells where the pool would hold them (*lss_scheduler design review*,
findings S1 and S2). ``make eco-trial-synth`` synthesizes the patched RTL
from the spare group's cell types alone. ``make eco-trial`` maps it onto the
3.1 netlist with ``scripts/eco_map.py``, which compares both netlists on 4,096
random vectors, finds the registers whose next state changes and rebuilds
their cones from the patched netlist, reusing each base net that computes the
same function. ``scripts/eco_trial.tcl`` places the cells within 15 µm of the
dispatch lead registers and times the layout at the slow corner with the 900
MHz constraints, wires estimated from placement and ideal clocks.

34 registers change their next state (``lead[1]``, ``ticks_seen[g][1:0]``,
``retry_distance[g][4:0]``, ``base_distance[4:0]``) and 15 are new
(``lead[4:2]``, ``ticks_seen[g][4:2]``). ``lead[0]`` and the distance bits 6
and 5 keep their function, which the mapping found and a check by hand
confirmed.

First trial
-----------

The first mapping took the deepest copy of each reused net and built the cells
from the low-threshold spare types. It needed 357 cells and failed by a wide
margin:

.. code-block:: text

   Startpoint: ring.head[0]$_SDFFE_PP0P_
   Endpoint: dispatch.retry_distance[0][1]$_DFF_P_
      737.0 ^ _54372_/Y (AO221x1_ASAP7_75t_R)      base net, reused
     1135.3 ^ eco_cell_87/Y (OAI22x1_ASAP7_75t_L)  after 12 patch levels
     -119.8   slack (VIOLATED)

The reused base net is the end of the 3.1 subtraction of the head from the
slot, which already arrives at 737 ps. The wider compare and the commit-result
select add twelve levels behind it.

Timing-aware reuse
------------------

Three changes followed. The spare logic cells became SLVT. The mapping reads
the arrival, slack, drive and distance to the pool of every base net
(``scripts/eco_arrivals.tcl``) and reuses a net only if its arrival, plus the
delay that the new loads add, stays within a limit and its slack stays at the
block's worst. Otherwise it rebuilds that net from the patched netlist, one
level further back. Among equal nets it takes the earliest one that fits.

.. list-table:: Sweep of the reuse limit (ps)
   :header-rows: 1

   * - Limit
     - Cells
     - Reused nets
     - ECO worst
     - Block worst
   * - none, deepest copy
     - 331
     - 86
     - -5.5
     - -5.5
   * - none, earliest copy without load check
     - 331
     - 86
     - -164.0
     - -164.0
   * - 800
     - 370
     - 99
     - +0.4
     - +0.4
   * - 760
     - 380
     - 101
     - +28.5
     - +28.5
   * - 740 (chosen)
     - 384
     - 101
     - +36.9
     - +32.7
   * - 700
     - 395
     - 110
     - +37.5
     - +32.7
   * - 600
     - 458
     - 130
     - +31.7
     - +31.7
   * - 500
     - 495
     - 124
     - +12.7
     - +12.7

Before the change the block's worst slack was +32.7 ps and that of the 34
changed endpoints +41.7 ps on the same set-up. The earliest copy of a net
without a load check was far worse, because it loaded root nets such as the
registered tick's inverter with eleven more pins. At 740 ps the worst ECO
endpoint is ``dispatch.retry_distance[1][1]`` at +36.9 ps: the base's
``slot - next_head + 1`` cone reaches 681 ps, and eleven patch levels (the
7-bit compare with the lead and the commit-result select) add 296 ps.

Count
-----

.. list-table:: Trial netlist by spare master (``eco/tick_lead/trial_cells.txt``)
   :header-rows: 1

   * - Master
     - Count
   * - ``SDFHx1_ASAP7_75t_R``
     - 15
   * - ``NAND2x1_ASAP7_75t_SL``
     - 78
   * - ``NOR2x1_ASAP7_75t_SL``
     - 79
   * - ``INVx1_ASAP7_75t_SL``
     - 91
   * - ``AOI22x1_ASAP7_75t_SL``
     - 33
   * - ``OAI22x1_ASAP7_75t_SL``
     - 65
   * - ``XOR2x1_ASAP7_75t_SL``
     - 14
   * - ``XNOR2x1_ASAP7_75t_SL``
     - 9
   * - total
     - 384

The plan estimated about 15 flops and 220 gates. The spare types alone need
369 gates, because a multiplexer or an AND-OR takes two or three of them.
The pool of 3.2 holds about 2.2 times this count of each type.

What this trial does not show
-----------------------------

The trial adds cells to the 3.1 layout, which a metal-only change cannot do,
and places them with its own legalizer, so the wires to the pool are estimated.
Clocks are ideal, and hold was not timed. A second seed gave the same changed
registers and the same patch, but the reuse rests on random simulation; the
sign-off's ``equiv`` and ``rtl`` checks of the changed layout are the proof.
