===============================
lss_scheduler integration notes
===============================

``lss_scheduler`` is delivered as one flat ASAP7 hard block. It takes
instructions on its west edge, issues operations to the tile-controller fabric
on its east edge, and has its clocks, resets, tick, AXI4-Lite and test pins on
the south edge. The outline is derived from the synthesized netlist and is
fixed at RTL freeze (see *lss_scheduler specification*, section Floorplan).
Ports, formats and registers are given in *lss_scheduler interface*.

Clocks
======

Supply ``core_clk`` at 800 MHz and ``cfg_clk`` at 400 MHz, both from the same
source, with every rising edge of ``cfg_clk`` aligned with a rising edge of
``core_clk``. Bring ``cfg_clk`` to its own pin, divided outside the block. The
paths between the two clocks are timed as synchronous paths of 1.25 ns and pass
through no synchroniser. The block balances its two trees to within 30 ps of
each other at every corner. Skew between the two clock pins adds to that
directly, so keep it in the chip's clock budget.

In scan shift both clocks run at 10 ns.

Resets
======

Both resets are active low and synchronous to their own clock, with an input
budget of 550 ps. Either can be asserted alone, and both can be released in the
same cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Reset
     - Minimum low time
     - Effect
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Clears the scheduler, then writes the ring as fully occupied and rebuilds
       the patch occupancy map. ``instr_ready`` stays low and accesses to
       ``core_clk`` registers are held until this ends.
   * - ``cfg_rst_n``
     - 2 ``cfg_clk`` cycles
     - Resets the AXI4-Lite slave, the tile map and ``CONTROL``. Running
       searches keep their own copy of the tile map.

Reset the AXI4-Lite master together with ``cfg_rst_n``. The slave gives no
response to a transfer that was in flight when the reset fell.

Bring-up
========

#. Start both clocks and hold both resets low for at least their minimum
   times.
#. Read ``STATUS``. The read completes once initialisation has ended, and
   ``idle`` is then 1.
#. With ``CONTROL.enable`` at 0, write the 16 ``TILE_MAP`` words and all 128
   ``PATCH`` entries. Write ``valid`` as 0 for qubits without a patch. The patch
   table has no reset, and each entry must be written.
#. If the fabric holds no operation, as after power-up, write
   ``COMMAND.ring_clear`` and wait until ``STATUS.init_busy`` is 0. Otherwise
   the ring rows become free one per tick over the next 64 ticks.
#. Write ``CONTROL.enable`` as 1, then wait until ``STATUS.running`` is 1 and
   ``STATUS.init_busy`` is 0. The tile map is copied and the patch occupancy
   map is rebuilt in about 130 cycles.
#. Stream instructions on ``instr_*``. The intake also accepts instructions
   while the scheduler is disabled, until its 256-entry queue and the 16-entry
   window are full.
#. Drive ``tick`` once per logical cycle of the fabric.

To change the configuration later, clear ``CONTROL.enable`` and wait for
``STATUS.idle``. Keep ``tick`` running meanwhile, because ``idle`` also waits
for the source tiles of recent moves to be released as the head passes their
slots. You can then read the patch table, which holds the tile of each
committed move, and write new tile-map words and patch entries. When you enable
again without writing the patch table, the scheduler keeps its patch occupancy
map as it was.

A ``core_rst_n`` on its own leaves ``CONTROL.enable`` as it is. If it was 1, the
scheduler runs again once initialisation has ended.

Fabric obligations
==================

The fabric must meet these rules:

* Accept each operation on ``issue_*`` before its slot becomes the head. A
  fabric that keeps ``issue_ready`` high meets this. A fabric that stalls must
  accept each operation in less than half a tick period from the cycle in
  which it is offered.
* Execute each operation in the slot of its header, on the tiles set in
  ``issue_path``, in the bit order of *lss_scheduler interface*, section Pin
  order.
* Send one ``tick`` pulse, one ``core_clk`` cycle long, at the start of each
  logical cycle, within the 550 ps input budget and with the minimum spacing
  given in *lss_scheduler interface*, section Tick.
* Count its slots from the ticks it sends, in step with ``STATUS.head``. The
  head returns to 0 at a core reset.
* Let software know when it holds no operation, because a ring clear is only
  safe then.

Late issues are counted in ``LATE_ISSUE`` and flagged in
``STATUS.err_late_issue``. A nonzero count means that the fabric broke the
first rule.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Ports
   * - West
     - 66
     - ``instr_*``, facing the compiler front end
   * - East
     - 322
     - ``issue_*``, facing the tile-controller fabric
   * - South
     - 144
     - ``core_clk`` and ``cfg_clk`` at the centre, ``core_rst_n``,
       ``cfg_rst_n``, ``tick``, ``s_axi_*``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``

Each port has its register next to its pin, apart from the exceptions listed in
*lss_scheduler interface*, section Ports. The external budgets, counted from
the mean clock arrival at the block's registers, are 500 ps for ``instr_*``,
650 ps for ``issue_*``, 550 ps for ``tick`` and the resets, and 1.1 ns for
``s_axi_*``. Inputs are characterised with a ``BUFx4_ASAP7_75t_R`` driver and
outputs with a 5 fF load.

Scan
====

The block has 16 scan chains, stitched by the flow. Chains 0 to 14 are on
``core_clk`` and chain 15 is on ``cfg_clk``. Connect ``scan_in[i]`` and
``scan_out[i]`` to the chip's test controller, and hold ``scan_en`` at 0 in
functional mode and at 1 in shift, at up to 100 MHz. Chain 15 is the longest
and sets the number of shift cycles (see *lss_scheduler specification*,
section Modes and scan).

Power
=====

The block uses M1 to M7 for signals and M8 and M9 for power, so no signal layer
is free above it. Connect the supplies to its M9 straps. For IR analysis each
``fakeram7_64x256`` counts 3 mW and each smaller macro 1.5 mW, 22.5 mW for the
nine macros at N = 4. The block keeps its static drop within 3% of the supply
on each rail, measured from its M9 straps. The drop in the chip grid above
those straps adds to it and must be budgeted at chip level.

The block's drop was analysed with bumps on a 40 um pitch for each rail (VSS
offset by half a pitch) and a 16 um pad over each bump that joins the M9
straps beneath it over its whole width. The sites are listed in
*lss_scheduler floorplan*, section Power grid. A chip grid that feeds the
block through fewer or narrower contacts must repeat the analysis, because M9
is thin and most of the drop arises next to the feed points.

Hand-off views
==============

``make handoff`` builds the views below in ``build/handoff/`` from the routed
database. They were last built on commit ``568a97f`` from the database of the
passing sign-off run. Each timing model is written in a session with its
corner alone and from a constraint file without the port drivers, so that no
view takes another corner's clock-to-output or counts a driver into its arcs.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Layout with the macros merged
   * - LEF
     - Abstract with pins, obstructions and the power straps
   * - Liberty
     - Timing models of the ports for the slow, typical and fast corners
       (``lss_scheduler_slow.lib`` and so on), with the SRAM figures as
       estimates
   * - Netlist
     - Routed gate-level netlist, with a census by cell master
       (``census.txt``: no cell off the approved list, SLVT 0.6%)
   * - SPEF
     - Extracted parasitics, one file for each corner's session (the kit has
       one set of extraction rules)
   * - SDC
     - Constraints for ``func`` and ``shift``
