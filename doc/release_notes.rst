============================
lss_scheduler release notes
============================

Version 4.0
===========

Version 4.0 adds a 1 GHz grade (``core_clk`` at 1.000 ns, ``cfg_clk`` at
2.000 ns). It is one new layout in the 3.0 footprint, built to that grade and
signed off at 1 GHz, 900 MHz and 800 MHz, with the function of release 3.3 in
its RTL. The tick lead that 3.3 made in metal is now part of ``rtl/``, so the
fabric's tick obligation stays at 8 cycles. Two RTL changes keep the cycle
counts of 3.3 at 1 GHz, and one of them moves the late-issue event a cycle
later.

Version 4.0 is released from commit ``7bb933f``. From a clean clone of it
with an empty build folder, ``make signoff`` passed 23 of 23 steps, with
SIGNOFF PASS for the three configurations (31 checks passed each; the 800
MHz verdict read from its report, because the script emptied that run's
console log, fixed in ``cf76ca2``, whose clean-clone ``make signoff``
printed all three verdicts), and ``signoff run CONFIG --release`` ended
in SIGNOFF PASS for ``lss_scheduler_1000``, ``lss_scheduler_900`` and
``lss_scheduler`` (31 passed each; run record *Release 4.0*).

What changed against 3.3
------------------------

* Grade: ``signoff/lss_scheduler_1000.toml`` and its limits join the 900 and
  800 MHz configurations on the same layout, and the layout is built with
  ``constraints/clocks_1000.sdc``. The 1 GHz limits are 51.0 mW on the
  workload and 62.5 operations per microsecond (*lss_scheduler
  specification*, sections Power and Workload).
* Function of 3.3 in the RTL: ``rtl/dispatch.v`` holds the tick lead and
  ``tb/lss_tb.sv`` the 3.3 bench (``4030cdd``). The patches of
  ``eco/tick_lead`` left the main line, and 3.3 builds from ``444acd6``.
* Issue port (round 1, ``63829cc``): the trial at 1000 ps had its worst
  paths from ``issue_ready`` to ``issue.port_late`` (-11.7 ps) and to
  ``registers.late_issues[21]`` (-7.4 ps), through the late flags and the
  ``LATE_ISSUE`` adder. ``issue_ready`` now drives only the port register's
  clock-gate enable, the two valid bits and a registered copy of the
  transfer and of the port load. The late flags follow that copy, so a late
  issue is counted in ``LATE_ISSUE`` and sets ``STATUS.err_late_issue`` one
  cycle after the tick that makes it late, in every grade (*lss_scheduler
  interface*, section Acceptance rule). Placed alone, the input had
  +81.2 ps.
* Dispatch's slot choice (round 2, ``5b8a6a4``): the trial's worst dispatch
  path, ``dispatch.state[0][1]`` to ``dispatch.start_row[1]`` at +5.9 ps,
  ran through the whole slot choice in one cycle. The candidate slots of the
  window's operation and of each engine's retry are now registered a cycle
  ahead with their in-range flags, and the launch cycle only compares them
  with the searching slots. The worst dispatch endpoint moved to +60.1 ps on
  the trial's base, for 118 registers. No decision takes a cycle more, and
  the workload gives 60.88 engine cycles per operation, as in the 3.3 record
  run.
* RTL checks: ``push_room_check`` in the issue port, ``slot_check`` and
  ``entry_check`` in dispatch (*Verification*, section Release 4.0).
* Spare cells: the dispatch pool stands in a disc of 15 µm around the lead
  registers (910 cells) and a window pool of 219 cells in a disc of 10 µm,
  and the grid keeps 3 µm clear of each disc on a 16 µm lattice (32 groups).
  The 3.2 pool of 872 cells within 10.5 µm had raised the router's gcell
  edges over the adjusted capacity from 349 to 1,262. In the release layout
  they are 173 after repair (*lss_scheduler floorplan*, section Spare cells).
* Views: SDCs of the 1 GHz grade beside those of 900 and 800 MHz, timing
  models written from the 1 GHz constraints, and ``make clock-driver`` to
  size the chip's clock drivers (*lss_scheduler integration notes*, section
  Clock driver).
* Unit benches of dispatch's slot choice after a ring clear and of a move's
  retry behind the furthest committed slot (``make unit-bench``, in CI).

The outline, pins, pin plan and power grid stay those of 3.0, and so does
the abstract, whose LEF is byte-equal to 3.0's (``make compare-abstract``
finds equal footprints, 534 pins with 1,291 shapes). The ports, registers and
modes, the tick obligation of 8 cycles, the cell list and SLVT cap, and the
locked bench of 3.3 with its model are unchanged.

Sign-off of 4.0
---------------

The record runs of the three configurations (``signoff run CONFIG
--record`` for ``signoff/lss_scheduler_1000.toml``,
``signoff/lss_scheduler_900.toml`` and ``signoff/lss_scheduler.toml``) on the
layout of ``d48b175`` with the views of ``8c2b8e9`` ended in SIGNOFF PASS,
with 30 checks passed each and ``frozen``, ``antenna`` and ``levels`` not
applicable. Their figures are committed in ``runs/signoff.csv`` at
``060b56e``. The 3.3 column is the 3.3 record run on its change
configurations.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 4.0
     - 3.3
     - Limit
   * - Setup, 1 GHz, SS
     - +32.4 ps
     - not a 3.3 grade
     - >= 0
   * - Setup, 900 MHz, SS
     - +143.4 ps
     - +41.2 ps
     - >= 0
   * - Setup, 800 MHz, SS
     - +282.4 ps
     - +180.2 ps
     - >= 0
   * - Hold, FF
     - +16.0 ps
     - +17.6 ps
     - >= 0
   * - Power, 1 GHz
     - 43.87 mW
     - 
     - 51.0 mW
   * - Power, 900 MHz
     - 39.59 mW
     - 39.38 mW
     - 46.0 mW
   * - Power, 800 MHz
     - 35.32 mW
     - 35.14 mW
     - 41.0 mW
   * - Operations per microsecond, 1 GHz / 900 MHz
     - 65.70 / 59.14
     - 59.14 at 900 MHz
     - 62.5 / 56.25
   * - Engine cycles per operation
     - 60.88
     - 60.88
     - 64
   * - Worst static drop, 1 GHz / 900 / 800 MHz (VSS)
     - 1.07% / 0.97% / 0.87%
     - 0.97% / 0.87% at 900 / 800 MHz
     - 3%
   * - Coverage, lines / branches
     - 876 of 876 / 369 of 370
     - 100% / 99.7%
     - 90%
   * - Mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 19 of 20
     - 85% / 70%
   * - Placed cells
     - 52,745 (1,897 spares)
     - 51,459 (1,640 spares)
     - about 50,000
   * - Standard-cell area
     - 7,454.1 µm²
     - 7,233.9 µm²
     - 
   * - Wire length
     - 575,259 µm
     - 564,957 µm
     - 
   * - SLVT share
     - 4.5%
     - 5.2%
     - 32%
   * - Die area
     - 26,255 µm²
     - 26,255 µm²
     - 26,300 µm²

The worst setup path in every grade is the ``issue_ready`` input to
``issue.spare_valid``, the second entry's valid bit. At 1 GHz the five
endpoints of ``issue_ready`` have +32.4 ps (``spare_valid``), +35.9 ps
(``issue_valid``), +38.5 ps (``loaded``), +63.4 ps (``taken``) and +67.1 ps
(the port gate's enable) at SS in the record run. The routed path census on
the flow's extraction had put them at +40.3 to +75.0 ps and dispatch at
+50.4 ps. The 3.3 workload figure of 60.88 engine cycles per operation is
that of the 3.3 record run (``runs/signoff.csv``). The README of 3.3 gave
61.1, the figure of 3.2.

On the release layout the project's checks passed, with a cell census of 0
cells off the list, floorplan check 9,696 of 9,696, scan shift of all 16 chains,
four-state run with no unknown output in 600 cycles after reset, clock report
(``cfg_clk`` -4.4 ps from ``core_clk`` at SS, +3.3 ps at FF), hold census
(54 of 1,612 hold buffers on SRAM inputs, 3.2: 55 of 1,346), spare census
(every type of the pool at least twice the trial within 15 µm) and ``make
compare-abstract`` (equal footprints). ``make bench-faults`` caught 7 of 7
and both unit benches passed (*Verification*, section Release 4.0). Against
the record runs, the power census split the power of
each grade by part (7.45 mW in the SRAM clock pins at 1 GHz, 6.70 mW at
900 MHz), the hand-off SDCs of all three grades were within 2.0 ps of the
sign-off, the timing model was within -4.30 and +1.74 ps of flat timing on
the test top, and the timer correlation found 0 of 40 endpoints more than
20 ps from the 1 GHz sign-off (largest +6.5 ps, on the ``issue_ready``
endpoints).

Hand-off views of 4.0
---------------------

``handoff/`` holds the 4.0 LEF (byte-equal to 3.0's), Liberty for three
corners and 18 SDCs, one for each grade, mode and corner. The views of 3.3
moved to ``handoff/3.3``. The GDS, netlist and SPEF are build outputs of
``make handoff`` and are not committed. Their sizes and SHA-256 sums are
those of the build in ``build/handoff/`` from the layout that the record
runs signed off. The
GDS header holds the date it was written, so its sum changes with every
build, and the three SPEFs are equal because the kit has one set of
extraction rules.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - File
     - Bytes
     - SHA-256
   * - ``lss_scheduler.gds``
     - 95,674,786
     - ``931168d2fc37d0ce65bb353a4f1ebcee090df58c36e85068c480b58df375e974``
   * - ``lss_scheduler.v``
     - 6,235,046
     - ``12a44a87fb50df908c54161443e9f67e842cffd28bfa9f8bb4ef07053b0d8fa4``
   * - ``lss_scheduler_{slow,typical,fast}.spef``
     - 114,691,114 each
     - ``72ec60111999d15114f026c9d560e747c47803ea6f350a80954fb0ec7c6be385``

The census of the routed netlist (``build/handoff/census.txt``) lists 52,745
standard cells and 9 macros, 0 cells off the approved list and no physical
cells. 91.3% of the cells are RVT, 4.2% LVT and 4.5% SLVT, against the cap of
32% (3.3: 5.2%).

Open in 4.0
-----------

* Two control mutants survive in all three record runs, both in the branch
  that starts a move's retry at the furthest committed slot
  (``rtl/dispatch.v``, line 208). The move retry bench (``make unit-bench``)
  fails on a copy with that branch disabled, which is the first survivor's
  fault. It was not run on the second, and the sign-off's ``mutants`` check
  runs the locked bench alone, so it still counts both (18 of 20, bar 14).
* With ``slot_check`` removed, the locked bench passes a dispatch that lets
  two searches share a slot, and the slot choice bench caught that fault in
  38 of its 100 bursts, through ``RETRIES`` alone.
* The engines have +46.8 ps on the flow's extraction, within 5% of the
  1,000 ps period, the condition the floorplan notes give for a fence of the
  tile arrays. No fence was tried.
* ``make clock-driver`` timed the candidate drivers into a lumped load
  without wire, and the block was not timed behind them. The hand-off SDCs
  still drive every input, the clocks included, with a
  ``BUFx4_ASAP7_75t_R``, which at SS delays ``core_clk`` 35.0 ps more than
  ``cfg_clk`` (*lss_scheduler integration notes*, section Clock driver).
* The window spare pool was not sized against a trial change.
* The branch of ``commit.row`` that neither loads nor ORs its path is not
  reached with the row gated, so branch coverage stays at 369 of 370.
* The limits of 3.x stand: typical-only SRAM views, no antenna rules, no LVS
  deck, DRC on 56 of 280 windows, one set of extraction rules, equivalence
  with ``scan_en`` at 0 only, and the ``starting_utilization`` row of
  ``signoff/pending``.


Version 3.3
===========

Version 3.3 widens dispatch's tick lead so that every search commits with
ticks 8 cycles apart, the interface's minimum, and fixes review E9. It is made
in metal and vias alone over the 3.2 base layers, from the spare cells that
3.2 placed. The lead and each engine's tick count hold L = 2 + ticks in 5 bits,
saturating at 31, and a tick in a search's launch cycle is now counted
(*lss_scheduler specification*, section Slots, head and horizon). The fabric's
tick obligation drops from above 150 cycles to 8 (*lss_scheduler integration
notes*, section Fabric obligations). Version 3.3 is released from commit
``444acd6``, with the change as ``eco/tick_lead/rtl.patch`` and
``bench.patch`` and the stage ``make eco-layout``. ``rtl/`` and the flow stay
those of 3.2, and ``make signoff`` rebuilds the 3.2 base before it applies the
change.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 3.1
     - 3.2
     - 3.3
   * - Setup, 900 MHz, SS
     - +35.6 ps
     - +49.3 ps
     - +41.2 ps
   * - Setup, 800 MHz, SS
     - +174.6 ps
     - +188.3 ps
     - +180.2 ps
   * - Hold, FF
     - +17.9 ps
     - +16.2 ps
     - +17.6 ps
   * - Worst endpoint of the change, 900 MHz, routed
     - 
     - +55.2 ps (before the change)
     - +56.4 ps
   * - Power, 900 MHz (limit 46.0 mW)
     - 39.15 mW
     - 39.37 mW
     - 39.38 mW
   * - Power, 800 MHz (limit 41.0 mW)
     - 34.93 mW
     - 35.13 mW
     - 35.14 mW
   * - Worst static drop, 900 / 800 MHz
     - 0.97% / 0.87%
     - 0.97% / 0.87%
     - 0.97% / 0.87%
   * - Placed cells, spares among them
     - 49,352
     - 51,459 (1,640 spares)
     - 51,459 (426 spares used)
   * - Wire length
     - 554,322 µm
     - 561,340 µm
     - 564,957 µm
   * - Cells added, removed, resized, moved
     - 
     - 
     - 0, 0, 0, 0 (sign-off ``frozen``)
   * - Nets rerouted
     - 
     - 
     - 728
   * - Tick period for every search to commit
     - 46 cycles stated, above 150 needed
     - above 150 cycles
     - 8 cycles

The change takes 15 spare flops for the new lead and count bits and 411
spare gates and buffers, all from the pool (run record *Tick lead change in
metal*). The timer correlation of the changed layout finds the flow within 0.7
ps of the sign-off on its 20 worst setup and 20 worst hold endpoints, on the
kit's extraction. The 49 endpoints of the change have +37.1 ps of hold at FF.

From a clean clone of ``444acd6`` in an empty build folder, ``THREADS=8 make
signoff`` passed 37 of 37 steps: it rebuilt the 3.2 base and the change
(``6_final.def`` of both byte-equal to the record builds, and all 32 committed
views of ``handoff/`` and ``handoff/3.2`` byte-equal to the built ones), and
all four configurations ended in SIGNOFF PASS (31 checks passed in each main
configuration, 32 in each change configuration, with ``frozen`` among them).
``signoff run CONFIG --release`` for the four configurations ended in SIGNOFF PASS (31 checks passed in each main configuration and 32 in each change configuration).
The summary line of ``make signoff`` printed no verdict for three
configurations, because their logs hold bytes that grep took for a binary
file; the step results and the logs gave SIGNOFF PASS, and the script now
reads them as text.

Hand-off views of 3.3
---------------------

``handoff/`` holds the 3.3 LEF (byte-equal to 3.2's, 3.1's and 3.0's),
Liberty for three corners and the twelve SDCs, built by ``make eco-handoff``;
the 3.2 views are in ``handoff/3.2`` and the 3.1 views in ``handoff/3.1``. The
GDS, netlist and SPEF are build outputs of ``make eco-handoff`` (3.3) and
``make handoff`` (3.2), not committed. Sizes and SHA-256 sums are those of the
record builds; the GDS header holds the date it was written, so its sum changes
with every build. The three SPEFs of each release are equal.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Release
     - File
     - Bytes
     - SHA-256
   * - 3.3
     - ``lss_scheduler.gds``
     - 92,934,194
     - ``b0020999a5df3b82105dd11b578b19a1fdff8a945799b19f1b7473967387c6b0``
   * - 3.3
     - ``lss_scheduler.v`` (census: 0 cells off the list, SLVT 5.2%)
     - 6,063,519
     - ``1ef931a2492808bbea992cb147398fd862ad12c4c67cec5fe2457b69fdf12c87``
   * - 3.3
     - ``lss_scheduler_{slow,typical,fast}.spef``
     - 110,424,223
     - ``d4ea1789792f7f6912b0d9bbffb02b54a9fe46d0b0ef69dc002f758945d47201``
   * - 3.2
     - ``lss_scheduler.gds``
     - 92,401,974
     - ``5b417081fe257c3f1082a6be2b1bd54988372cb1fee1b50989be5774156671ee``
   * - 3.2
     - ``lss_scheduler.v``
     - 6,056,637
     - ``99824a1412a0ddedb09872ad175f2c4e7d629283d0db05306fc10a31a8647355``
   * - 3.2
     - ``lss_scheduler_{slow,typical,fast}.spef``
     - 109,516,513
     - ``22b72381626927c80b94ebb2fb625dcb40de3fc7297170cb75ede827c43e67e5``

Version 3.2
===========

Version 3.2 is the 3.1 block with spare cells in its base layers, with the
function, ports, outline, pins, abstract and power grid of 3.1. 32 groups of
24 cells stand on a 17 µm grid over the middle band and the engine strip
(1.5% of the placed cells) and a pool of 872 cells around the dispatch lead
registers holds at least twice each type of the 3.3 change's trial netlist,
with dispatch's slot and lead registers fenced beside it (*lss_scheduler
floorplan*, section Spare cells). Version 3.2 is released from commit
``5eb83d3``.

Sign-off of 3.2 and 3.3
=======================

From a clean clone of ``5eb83d3`` in an empty build folder, ``THREADS=4 make
signoff`` passed 19 of 19 steps with SIGNOFF PASS for both grades (31 checks
passed each; frozen, antenna and levels had nothing to judge), and ``signoff
run CONFIG --release`` for ``signoff/lss_scheduler_900.toml`` and
``signoff/lss_scheduler.toml`` ended in SIGNOFF PASS (31 passed each). Its
layout and all 16 committed views were byte-equal to those of the record run.

Version 3.1
===========

Version 3.1 is the 3.0 block with each SRAM's clock stopped in the cycles in
which it is not accessed. The kit's SRAM Liberty charges 1.345 pJ on every
edge of a macro's clock pin whatever ``ce_in`` is, and in 3.0 the nine SRAM
clock pins drew 21.8 of the 54.95 mW at 900 MHz while the SRAMs were accessed
in 6.5 to 55.9% of the workload's cycles (run record *Power census of release
3.0*). One new layout in the 3.0 footprint is signed off at 900 MHz
(``signoff/lss_scheduler_900.toml``) and at 800 MHz
(``signoff/lss_scheduler.toml``). Version 3.1 is released from commit
``3fc5287``.

What changed against 3.0
------------------------

* SRAM clock gates: each SRAM wrapper clocks its macro through a clock gate of
  its own whose enable is ``ce`` and whose test enable is ``scan_en``. ``ce``
  stays on the macro pin. Each wrapper checks the gated clock against ``ce``
  at every edge in every RTL run (``gate_check``, ``gate_idle_check``).
* Logic gates: ``commit.row`` is clocked only in the commit unit's LOAD and
  CHECK states, and ``occupancy.map`` only on a sweep cycle, a mark, a passed
  release or a clear. They were the only ungated register groups over 0.2 mW.
* Clock tree: each SRAM branch ends at the SRAM's gate beside its clock pin,
  sized ``ICGx5`` by the placement stage, and leaves the tree at the
  ``core_clk`` port net instead of the root buffer's output, so the SRAMs stay
  ahead of the registers by as much as in 3.0 (run records *First layouts with
  gated SRAMs* and *SRAM clock branches from the port net*).
* The specification gains a power limit in each grade: at most 46.0 mW at
  900 MHz and 41.0 mW at 800 MHz on the workload, allowance included.

What stays: the outline, pins, pin plan and power grid; the abstract, whose
LEF is byte-equal to 3.0's, so 3.1 drops into the 3.0 footprint
(``make compare-abstract``: all 534 pins with 1,291 shapes equal); the
ports, registers, modes, cycle timing and function; the cell list and SLVT
cap; the bench, model and macro models; both grades.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 3.0 at 900 MHz
     - 3.1 at 900 MHz
     - 3.1 at 800 MHz
   * - Power on the workload (limit)
     - 54.95 mW
     - 39.15 mW (46.0)
     - 34.93 mW (41.0; 3.0: 48.98)
   * - SRAM clock pins
     - 21.81 mW
     - 6.70 mW
     - 5.95 mW (3.0: 19.39)
   * - Setup slack, func, SS
     - +33.3 ps
     - +35.6 ps
     - +174.6 ps (3.0: +172.3)
   * - Hold slack, FF
     - +17.9 ps
     - +17.9 ps
     - +17.9 ps
   * - Worst SRAM gate enable, setup at SS (flow, kit's extraction)
     - none
     - +222.3 ps
     - the same layout
   * - Static drop, worse rail
     - 1.91% (VSS)
     - 0.97% (VSS)
     - 0.87% (VSS; 3.0: 1.70%)
   * - Hold buffers, on SRAM inputs and in all
     - 63 of 1,545
     - 63 of 1,519
     - the same layout
   * - Placed standard cells
     - 49,228
     - 49,352
     - the same layout
   * - Wire length
     - 546,737 µm
     - 554,322 µm
     - the same layout
   * - Die area
     - 26,255 µm²
     - 26,255 µm²
     - the same layout

Power by part at 900 MHz, 3.0 against 3.1 (``make power-census``): SRAM clock
pins 21.81 to 6.70 mW, clock tree 2.32 to 2.07 mW, ``occupancy`` registers
0.43 to 0.16 mW, ``commit`` registers 0.34 to 0.10 mW, SRAM gates 0.04 mW
added; SRAM leakage (1.16 mW), the specification's allowance (25.31 mW) and
the rest of the logic unchanged within 0.03 mW. At 800 MHz the same parts
scale by 0.89. The measured SRAM duties are 53.6 to 55.9% for the step
stores, 15.2% and 13.8% for ring copies A and B, 9.3% for the queue and 10.3%
and 6.5% for the patch table copies, below the plan's estimates but for copy
A of the patch table, which also serves the sweep after each core reset.

Sign-off of 3.1
---------------

``RECORD=1 THREADS=10 FLOW_THREADS=8 scripts/signoff.sh`` at commit
``81409d0`` ended in SIGNOFF PASS for both grades (30 checks passed each,
record being written). Two of its own steps failed, the floorplan check and
the scan shift, because both traced ``scan_en`` through buffers only and
route repair had given it an inverter pair. Both checks now follow inverter
pairs by polarity (commit ``c0a0499``), and both passed on that layout.

A clean clone of ``3fc5287`` beside the folder that holds the locked limits,
with an empty build folder, then rebuilt and signed off everything.
``THREADS=8 make signoff`` rebuilt every stage (218 s) and the views (87 s),
ran both configurations (1,563 s) and the project's checks and passed 18 of
18 steps, and ``signoff run CONFIG --release -j 3`` ran beside it for each
grade on the same build.

.. code-block:: text

   make signoff:
   SIGNOFF PASS lss_scheduler_900: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels
   18 passed, 0 failed

   signoff run signoff/lss_scheduler_900.toml --release:
   SIGNOFF PASS lss_scheduler_900: 31 passed; not applicable: frozen, antenna, levels
   signoff run signoff/lss_scheduler.toml --release:
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels

The rebuilt layout was byte-equal to that of the record run (``6_final.def``),
and so were all 16 committed views.

Hand-off views
--------------

``handoff/`` holds the 3.1 LEF, Liberty for three corners and the twelve SDCs;
the 3.0 views moved to ``handoff/3.0``. ``make handoff`` also builds the GDS,
the netlist with its census and the SPEF of each corner in
``build/handoff/``, which are not committed. Their sizes and SHA-256 sums
below are those of the clean build of ``3fc5287``. The GDS header holds the
date it was written, so its sum changes with every build while its content
does not.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - SHA-256
   * - ``lss_scheduler.gds``
     - 90,403,814
     - ``9f5044594c0cfec0d5aa55183298f89bdd2348a3c8d79a4a43644d3c5eeef6b5``
   * - ``lss_scheduler.v``
     - 5,830,916
     - ``cbdd58f7ec3031c54000380f4cb3369f240c73b7ed49fafc507b7711d7576471``
   * - ``lss_scheduler_{slow,typical,fast}.spef``
     - 105,867,502 each
     - ``161f48a6b4585f87c1aa6cd2b0302d5bf0461da4c0d347f76caf823566d26ea4``
       (the three are equal, since the kit has one set of extraction rules)
   * - ``lss_scheduler.lef`` (committed, equal to 3.0's)
     - 115,531
     - ``0a3a63fd3d84b667bd2e6ef496404ce69643d2fa461935b386eb350ea6a9b1e1``
   * - ``lss_scheduler_slow.lib`` (committed)
     - 1,447,454
     - ``5be2585e7a2963f06241e957bf3ac64726ad8035a0e977c158a985dcb5d5274f``
   * - ``lss_scheduler_typical.lib`` (committed)
     - 1,421,465
     - ``c5c7f59348be5b9152b98308212def574549066c21fb5ac36d5d2c095137de08``
   * - ``lss_scheduler_fast.lib`` (committed)
     - 1,404,141
     - ``7b9ecfb17244c41e7db14252f1934400dddc0a1ea25bb37bd9d41d3ec1e80c84``

The census of the routed netlist lists 49,352 cells and 9 macros, 0 off the
approved list, and an SLVT share of 3.6% (3.0: 1.4%).

Open in 3.1
-----------

* The engines' ``dispatch.record`` gate enables have +48.6 ps at SS, within
  5% of the 1,111 ps period. They are 3.0's gates, their enable is the
  dispatch load decision, and the block's worst path (+35.6 ps,
  ``dispatch.state`` to ``dispatch.start_row``) is on the same decision, so
  widening the enable would not move the worst slack. They were not changed.
* Widening ``map_gate``'s or ``row_gate``'s enable changes power alone, and
  no check fails on it (*Verification*, section Release 3.1).
* With the gated row, the branch in which ``commit.row`` neither loads nor
  ORs its path is never reached, so branch coverage is 365 of 366 (99.7%).
* Every open item of 3.0 stands (README, Open items).

Version 3.0
===========

Version 3.0 is the 2.0 block in an outline 14% smaller: 198.45 x 132.30 µm,
26,255 µm², against 214.272 x 142.830 µm and 30,604.5 µm² in 1.x and 2.0.
The die is priced by area, and the 2.0 layout routed at 58.7% with 44% of its
core free of cells and macros. One new layout is signed off at 900 MHz
(``signoff/lss_scheduler_900.toml``) and at 800 MHz
(``signoff/lss_scheduler.toml``), as 2.0 was. Version 3.0 is released from
commit ``e496406``.

The RTL, testbench and reference model are those of 2.0, and the RTL freeze
stands. No RTL change was needed. The nine SRAMs, four engines, modes, port
names, pin sides and bit order, approved cell list, SLVT cap, IR limit and
port budgets of both grades are unchanged. The specification's limits changed
in one figure, the die area, which is at most 26,300 µm² in both grades.

What changed against 2.0
------------------------

* Outline: frozen as a size of 490 rows by 3,675 sites, since 17,103 µm² at
  65% rounded up to whole rows and sites gives 26,366 µm², over the limit.
  It starts at 65.1% of the die, where the requirements start at 56% (listed
  in ``signoff/pending``).
* Columns: the intake, engine strip and commit columns are 12, 52 and 18 µm
  wide (2.0: 14, 64 and 19.8 µm), and the middle band 37.6 µm tall (48.1 µm).
  The macro rows and the macro order are those of 2.0 (run record *First
  placement of the compact outline*).
* Pins: every pin moved. The sides, order and layers are those of the pin
  plan. The clock pins stand at the centre of the engine strip, not of the
  die, so that the 107 pins east of them get 20.4 µm, and the south pins stand
  on a 0.192 µm slot lattice with every M5 pin on an even slot. The west and
  east pins keep 2 µm from the placed macro rows (run record *West and east
  pins measured from the placed macro rows*).
* Power grid: the M5 straps stand on the odd slots of the south lattice at a
  5.376 µm pitch, derived by the floorplan stage from the pins, so no strap
  is cut at a pin. M6 to M9 keep their pitches and offsets. The outline has
  20 VDD and 15 VSS bumps (run record *Power grid and static drop of the
  compact outline*).
* Floorplan check: it holds the pins to the pin plan (side, order, layer
  alternation, tracks, spacing, span, clock pins at the strip centre, M5
  straps clear of the south pins) instead of to the 1.1 abstract, and the
  outline to its frozen size and the die-area limit.
* Abstract: new. The LEF is 198.45 x 132.30 µm, and the supply pins are the
  20 M9 straps of each net and the edge stubs of the new rows.

Version 3.0 does not drop into a 2.0 footprint. A chip built around 2.0 must
place the 3.0 abstract anew and rewire every pin and the supply contacts
(*lss_scheduler integration notes*).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.0 at 900 MHz
     - 3.0 at 900 MHz
     - 3.0 at 800 MHz
   * - Die area
     - 30,604.5 µm²
     - 26,255 µm²
     - the same layout
   * - Utilization of the core, routed
     - 58.7%
     - 68.6%
     - the same layout
   * - Setup slack, func, SS
     - +47.1 ps
     - +33.3 ps
     - +172.3 ps
   * - Hold slack, FF
     - +17.4 ps
     - +17.9 ps
     - +17.9 ps
   * - Issue port, input and output setup, SS
     - +61.3 ps, +182.8 ps
     - +76.3 ps, +167.0 ps
     - +215.3 ps, +306.0 ps
   * - Operations per microsecond
     - 58.9
     - 58.9 (at least 56.25)
     - 52.4
   * - Placed standard cells
     - 48,703
     - 49,228
     - the same layout
   * - Wire length
     - 540,113 µm
     - 546,737 µm
     - the same layout
   * - Power on the workload
     - 55.0 mW
     - 54.95 mW
     - 48.98 mW
   * - Static drop, VDD and VSS
     - 1.18%, 1.89%
     - 1.20%, 1.91%
     - 1.07%, 1.70%
   * - Hold buffers, on SRAM inputs and in all
     - 200 of 1,259
     - 63 of 1,545
     - the same layout
   * - SLVT share
     - 4.3%
     - 1.4%
     - the same layout

The smaller outline did not shorten the wires. The routed length grew by
1.2%, with 525 more cells. The SRAMs keep their size and the long buses still
run between the same macro columns, and the wire-demand map of the first
placement shows the wires between the engine strip and the commit column
crossing the engine 1 store as in 2.0. The growth was not traced net by net. The
worst setup path at 900 MHz moved from dispatch to ``window.valid[12]`` to
``intake.unclaimed[8]`` and lost 13.8 ps.

Sign-off of 3.0
---------------

``RECORD=1 THREADS=10 FLOW_THREADS=8 scripts/signoff.sh`` on the layout of
``932b243`` ended in SIGNOFF PASS for both grades (30 checks passed each;
frozen, antenna and levels not applicable, record being written) and passed
all 14 of its steps.

A clean clone of ``c334062`` (later commits change only documents), with an
empty build folder, then rebuilt and signed off everything. ``THREADS=8 make
signoff`` rebuilt every stage (297 s) and the views (124 s), ran both
configurations and the project's checks and passed 14 of 14 steps, and
``signoff run CONFIG --release -j 3`` ran beside it for each grade on the
same build. The clone stood outside the folder that holds the locked limits,
so ``lock`` had nothing to compare there. In the record run, from the
project's own checkout, it passed.

.. code-block:: text

   make signoff:
   SIGNOFF PASS lss_scheduler_900: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS lss_scheduler: 30 passed; not applicable: lock, frozen, antenna, levels
   14 passed, 0 failed

   signoff run signoff/lss_scheduler_900.toml --release:
   SIGNOFF PASS lss_scheduler_900: 30 passed; not applicable: lock, frozen, antenna, levels
   signoff run signoff/lss_scheduler.toml --release:
   SIGNOFF PASS lss_scheduler: 30 passed; not applicable: lock, frozen, antenna, levels

The rebuilt layout was byte-equal to that of the record run (``6_final.def``),
and so were all 16 committed views.

The release commit ``e496406``, whose later commits change only documents,
was then signed off the same way from a clean clone beside the folder that
holds the locked limits, so that ``lock`` was judged too. ``THREADS=8 make
signoff`` passed 14 of 14 steps (build 287 s, views 117 s, both
configurations 1,695 s), and both ``--release`` runs ran beside it, on a
layout and 16 views byte-equal to the record run's again.

.. code-block:: text

   make signoff:
   SIGNOFF PASS lss_scheduler_900: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels
   14 passed, 0 failed

   signoff run signoff/lss_scheduler_900.toml --release:
   SIGNOFF PASS lss_scheduler_900: 31 passed; not applicable: frozen, antenna, levels
   signoff run signoff/lss_scheduler.toml --release:
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels

The row ``starting_utilization`` of ``signoff/pending`` is the project's own
and is not judged by the sign-off command.

Views of 3.0
------------

The committed views of 3.0 are in ``handoff/``: the LEF, the three Liberty
models and the twelve SDCs. The views of 2.0 moved to ``handoff/2.0``. The
larger views are build outputs of ``make handoff`` and are not committed.
Their sizes and SHA-256 sums below are those of the clean build of
``c334062``. The GDS header holds the date it was written, so its sum changes
with every build while its content does not.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - SHA-256
   * - ``lss_scheduler.gds``
     - 91,550,492
     - ``081a190eb99a3247f2c8dae8729946b13d27c0dcd34f1d4780e6ad7e76bd530c``
   * - ``lss_scheduler.v``
     - 5,815,907
     - ``31177cc8f117ea50547cde57b321ba1b97f93cba905ce2f71074af23973440c2``
   * - ``lss_scheduler_{slow,typical,fast}.spef``
     - 107,282,707 each
     - ``0ae3176adef6554c55eda86c36b4cf0eb100fba41afb3679d36fadb8d39bc099``
       (the three are equal, since the kit has one set of extraction rules)
   * - ``lss_scheduler.lef`` (committed)
     - 115,531
     - ``0a3a63fd3d84b667bd2e6ef496404ce69643d2fa461935b386eb350ea6a9b1e1``
   * - ``lss_scheduler_slow.lib`` (committed)
     - 1,423,722
     - ``737a7e8aad367a7891132cbb42f07bab659e797b1fdab4a76d8a85e4f09bd782``
   * - ``lss_scheduler_typical.lib`` (committed)
     - 1,414,330
     - ``d3005ddb94343624049be460316f1d53aad9236827bdcc3b53edeb372ba11d12``
   * - ``lss_scheduler_fast.lib`` (committed)
     - 1,501,727
     - ``e6f46ce790ee5c838c6ebcb4e78a3c67dd1dfc18bd3fd66444792df346bab2b6``

The census of the routed netlist (``make census``, ``census.txt`` beside the
netlist) lists 49,228 cells and 9 macros, 0 off the approved list, and an
SLVT share of 1.4%.

Version 2.0
===========

Version 2.0 adds a 900 MHz speed grade for a 3.6 GS/s DAC: ``core_clk`` at
1111 ps and ``cfg_clk`` at 2222 ps, from one source as before. It is one new
layout of one RTL in the same footprint, and the same layout is signed off at
900 MHz (``signoff/lss_scheduler_900.toml``) and at 800 MHz
(``signoff/lss_scheduler.toml``), so one block serves both grades. Version 2.0
is released from commit ``a3e40f8``.

The function is that of 1.1. The RTL is the 1.1 RTL with the retry-lead rule
in ``rtl/``, and it was frozen before routing, because its first placement at
1111 ps had no endpoint within 5% of the period (run record *First placement
and route at 900 MHz*). The testbench and the reference model are the locked
ones of 1.1, and they pass unchanged at both grades' periods.

What changed against 1.1
------------------------

* Constraints: the clocks of each grade (``constraints/clocks_900.sdc``,
  ``clocks_800.sdc``) are read ahead of the functional SDC, whose port
  budgets stay the same in nanoseconds.
* Core: inset by two rows inside the same 214.272 x 142.830 µm die, so no M1
  or M2 rail or via lies beyond the die (1.1: up to 23 nm beyond).
* Power grid: the M5 straps run at a 5.352 µm pitch between the south-edge
  pins, so no strap is cut at a pin and every rail beside the AXI4-Lite pins
  keeps its vias (run record *Power grid and edge rows of 2.0*).
* Clock tree: each SRAM has its own branch from the root of ``core_clk`` and
  is clocked ahead of the registers that write it, and no SRAM clock buffer
  stands in the two outer rows (run record *SRAM clock branches and hold
  buffers*).
* Issue port: its registers sit within 10 µm of the east edge, level with
  their pins.
* Flow: the routed repair and the finishing stage time the layout on the
  kit's extraction, which equals the sign-off's (run record *Flow timing
  against the sign-off*).
* Hand-off: an SDC for each grade, mode and corner; one LEF and one Liberty
  model for each corner serve both grades.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.1 (800 MHz)
     - 2.0 at 900 MHz
     - 2.0 at 800 MHz
   * - Setup slack, func, SS
     - +97.4 ps
     - +47.1 ps
     - +186.1 ps
   * - Hold slack, FF
     - +9.1 ps
     - +17.4 ps
     - +17.4 ps
   * - Workload: cycles per operation x engines
     - 61.1
     - 61.1
     - 61.1
   * - Operations per microsecond
     - 52.4
     - 58.9 (at least 56.25)
     - 52.4
   * - Placed standard cells
     - 50,066
     - 48,703
     - the same layout
   * - Power on the workload
     - 49.0 mW
     - 55.0 mW
     - 49.0 mW
   * - Static drop, VDD and VSS
     - 1.82%, 1.58%
     - 1.18%, 1.89%
     - 1.05%, 1.68%
   * - Hold buffers, on SRAM inputs and in all
     - 2,199 of 3,137
     - 200 of 1,259
     - the same layout

Pins and abstract
-----------------

Every signal pin stays at its 1.1 position, layer and size, which
``make check-floorplan`` checks against the committed 1.1 abstract. The core
inset gives up 16 rail-end supply shapes of the 1.1 abstract, the M1 and M2
rail ends of VDD and VSS on the west and east edges in the row beside each
macro row, which the macros' halos now cover (*lss_scheduler integration
notes*). The hand-off views of 2.0 are in ``handoff/``. Those of 1.1 and 1.0
stay in ``handoff/1.1`` and ``handoff/1.0``.

Sign-off of 2.0
---------------

``RECORD=1 make signoff`` on the layout of ``7bbe625`` ended in SIGNOFF PASS
for both grades and passed all 14 of its steps. The release runs started from
a clean clone of ``a3e40f8`` with an empty build folder. ``THREADS=8 make
signoff`` rebuilt every stage, built the hand-off views, ran both
configurations and the project's checks (4,283 s, 14 of 14 steps passed), and
``signoff run CONFIG --release`` ran beside it for each grade (4,060 s).

.. code-block:: text

   make signoff:
   SIGNOFF PASS lss_scheduler_900: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels
   14 passed, 0 failed

   signoff run signoff/lss_scheduler_900.toml --release:
   SIGNOFF PASS lss_scheduler_900: 31 passed; not applicable: frozen, antenna, levels
   signoff run signoff/lss_scheduler.toml --release:
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels

Views of 2.0
------------

The committed views of 2.0 are in ``handoff/``: the LEF, the three Liberty
models and the twelve SDCs (``lss_scheduler_{900,800}_{func,shift}_{slow,typical,fast}.sdc``).
The larger views are build outputs of ``make handoff`` and are not
committed. Their sizes and SHA-256 sums below are those of a clean build of
``c2248b1`` on a new machine (``THREADS=8 make signoff``, flow at 8 threads),
in which all 16 committed views came out byte-equal to the committed copies.
The GDS header holds the date it was written, so its sum changes with every
build while its content does not.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - SHA-256
   * - ``lss_scheduler.gds``
     - 99,734,528
     - ``baddf914e7dfedfe4e3d1d8fb532d3c2115560c8df0d14faab83ac4fbba0bab0``
   * - ``lss_scheduler.v``
     - 5,779,704
     - ``4490fe1196283b3ca2330dca63c3c5ca6eef91e18d94949cb449be365320f102``
   * - ``lss_scheduler_{slow,typical,fast}.spef``
     - 106,702,528 each
     - ``70d0c17d29debad5dfbb0bc465316d25d4de62e056994bb01350be563b6e7ac9``
       (the three are equal, since the kit has one set of extraction rules)
   * - ``lss_scheduler.lef`` (committed)
     - 123,642
     - ``4d7f995a636641a2dcbe06ea979e348f744c4c0d6478108475b5e6eb546b6a64``
   * - ``lss_scheduler_slow.lib`` (committed)
     - 1,399,983
     - ``825dcec7baef1a028fed1c431ee1b145b1365796c30e5c4b8be275174247d736``
   * - ``lss_scheduler_typical.lib`` (committed)
     - 1,376,035
     - ``3186f3d0235d101025fcbbbc340a37313f51c0f779f9d8fff3d8652a171c75f1``
   * - ``lss_scheduler_fast.lib`` (committed)
     - 1,405,807
     - ``ee718cfb8e8b3922da16cfcbe03fdeb09be15bd044f4ce7bcec956ca1d694bbb``

Version 1.1
===========

Version 1.1 changes one rule of dispatch. The retry that dispatch prepares in
the cycle of a commit result now takes its minimum start distance L from the
lead that this result sets, where 1.0 took it from the lead before the
update. A search that commit sends back after it raised the lead is
therefore not sent back a second time for that reason (*lss_scheduler
specification*, section Slots, head and horizon). Nothing else in the
function, the ports, the registers or the timing constraints changed.

The change was made on the routed 1.0 database as a functional ECO
(run record *Release 1.1 change on the routed 1.0 layout*). The outline, the
pins, the clock tree, M8 and M9 and every 1.0 cell stay where they were. 191
gates of the old retry distance logic were removed and 260 cells added, and
682 nets were routed again. Version 1.1 is released from commit
``a6a8b23``.

What changed against 1.0
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0
     - 1.1
     - Source
   * - Retries of the directed case in ``commit_tick``
     - 2 (slot H + 5)
     - 1 (slot H + 4)
     - bench
   * - Workload: cycles per operation, RETRIES
     - 15.28, 95
     - 15.28, 95
     - bench run ``workload``
   * - Setup slack, func, SS
     - +138.5 ps
     - +97.4 ps
     - sign-off ``slack``
   * - Hold slack, FF
     - +8.8 ps
     - +9.1 ps
     - sign-off ``slack``
   * - Placed standard cells
     - 49,997
     - 50,066
     - sign-off ``placement``
   * - Power on the workload
     - 49.0 mW
     - 49.0 mW
     - sign-off ``power``
   * - Static drop, VDD and VSS
     - 1.82%, 1.58%
     - 1.82%, 1.58%
     - sign-off ``ir``

The workload gains nothing, because none of its 95 retries comes from a
raised lead. The worst setup path of 1.1 runs from the registered tick
through the new retry distance logic. For chip integration, the hand-off
views in ``handoff/`` are those of 1.1 and replace the 1.0 views, which stay
in ``handoff/1.0``. The ports, pins and the LEF abstract's outline are
unchanged, and so are the integration notes' rules.

Sign-off of 1.1
---------------

``RECORD=1 make signoff`` at ``0fac6a0`` ended with SIGNOFF PASS (31 checks
passed; antenna and levels had nothing to judge, and record was being
written) and passed all 12 of its steps, among them the frozen-layout
exceptions against the build, the census, the floorplan and scan targets,
the clock report, the scan shift through all 16 chains, the four-state run,
the hold census (3,137 hold buffers, as in 1.0), the hand-off SDC against the
sign-off (every figure within 2 ps) and the timing model against flat timing
(nowhere over 5 ps optimistic).

The release runs started from a clean clone of ``a6a8b23`` with an empty
build folder, at four threads. ``make signoff`` rebuilt the 1.0 database,
whose routed DEF is byte-equal to the released 1.0 one, applied the change,
whose DEF is byte-equal to that of the run above, built the views and ran the
command and the project's checks (76 minutes in all). ``signoff run
signoff/lss_scheduler_eco.toml --release`` ran beside it on the same build.

.. code-block:: text

   make signoff:
   SIGNOFF PASS lss_scheduler_eco: 32 passed; not applicable: antenna, levels
   12 passed, 0 failed

   signoff run signoff/lss_scheduler_eco.toml --release:
   PASS  lock         1 of 1 items passed
   PASS  frozen       10 of 10 items passed
   PASS  rebuilt      10 of 10 items passed
   PASS  mutants      2 of 2 items passed (30 of 30, 19 of 20)
   PASS  goals        4 of 4 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS lss_scheduler_eco: 32 passed; not applicable: antenna, levels

The control mutant ``dispatch`` ``exclude[2]`` survived again. Whether its
equivalence proof finishes in the time it gets decides between 19 and 20 of
20 (*Verification*, section Mutants).

Version 1.0
===========

Version 1.0 of ``lss_scheduler`` is the flat ASAP7 block at 800 MHz with four
wavefront engines and nine SRAMs, at the outline fixed at RTL freeze
(214.272 x 142.830 µm). It is released from commit ``861c90a``.

The release run started from a clean clone of that commit with an empty build
folder, on one machine at four threads:

#. ``make signoff`` (58 minutes in all) rebuilt every stage from the RTL to the GDS (4.9
   minutes), built the hand-off views (2.8 minutes), ran the whole sign-off
   command and then the project's own checks.
#. ``signoff run signoff/lss_scheduler.toml --release`` ran the release bars
   on the same build, which adds the two faults planted in the routed netlist
   and allows nothing open. It ran beside the command of the first step,
   since both only read the build.

Both ended with SIGNOFF PASS (31 checks passed; frozen, antenna and levels
had nothing to judge), and every project check of ``make signoff`` passed
(11 of 11 steps: the build, the hand-off views, the command, the census, the
floorplan and scan targets, the clock report, the scan shift through all 16
chains, the four-state run, the hold census, the hand-off SDC against the
sign-off and the timing model against flat timing). The release bars ran the
three planted faults, the two of the routed netlist included, and each failed
the check it targets. The lock of the specification's limits was compared
and passed. A first release run on ``0fbb10c`` failed the ``faults`` check
only, because the commit fault named its bench item wrongly (run record
*Release 1.0*).

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels

The routed DEF and netlist of the release run are byte-equal to those of the
closure sign-off (run record *Closure sign-off at the frozen outline*), and
every committed view in ``handoff/`` equals the one the release run built.

Targets of 1.0
--------------

Each figure is from the 1.0 release run, and equals that of the closure
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 42 20 38

   * - Target
     - Limit
     - Release 1.0
   * - Setup slack, every mode, SS 0.63 V 100 °C, 5% OCV
     - at least 0
     - +138.5 ps (``func``), +7.53 ns (``shift``)
   * - Hold slack, every mode, FF and SS
     - at least 0
     - +8.8 ps at FF, +44.7 ps at SS
   * - Cycles per operation times engines (bench run ``workload``)
     - at most 64
     - 15.28 x 4 = 61.1
   * - Mean path of the workload
     - at least 18 tiles
     - 21.3 tiles
   * - Die area
     - at most 30,605 µm²
     - 30,604.5 µm²
   * - Placed standard cells
     - about 50,000
     - 49,997, and 9 SRAMs
   * - Utilization
     - starts at 56%
     - 55.9% at the floorplan, 58.7% routed
   * - Cells off the approved list
     - 0
     - 0
   * - SLVT share
     - at most 32%
     - 0.3%
   * - Static drop per rail
     - at most 3%
     - VDD 1.82%, VSS 1.58%
   * - Mean clock arrival, ``cfg_clk`` less ``core_clk``
     - within 30 ps
     - -8.0 ps at SS, -1.2 ps at FF
   * - Router violations, DRC markers beyond the stock rules
     - 0
     - 0, 0
   * - Line and branch coverage
     - at least 90%
     - 100%, 100%
   * - Mutants caught, all and control logic
     - 26 of 30, 14 of 20
     - 30 of 30, 19 of 20
   * - Workload power (estimate, typical-only SRAM views)
     - recorded
     - 49.0 mW, 43.0 mW of it in the SRAMs

Views of 1.0
------------

The committed views of 1.0 are in ``handoff/1.0``. The larger views are build
outputs of ``make handoff`` at the release commit and are not committed.
Their sizes and SHA-256 sums are those of the 1.0 release run. The GDS header
holds the date it was written, so its sum changes with every build while its
content does not.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - SHA-256
   * - ``lss_scheduler.gds``
     - 101,290,172
     - ``621419910b55d5b031a742afcafbc925b2e53f1a25b6ad75d4c04aae583a9b69``
   * - ``lss_scheduler.v``
     - 5,875,874
     - ``f3a3eb134acd75e59ff573696e5925a82ada3057b4dbae9522534df93b905780``
   * - ``lss_scheduler_{slow,typical,fast}.spef``
     - 109,047,250 each
     - ``7cfbd8c38404abf4b9440f9aa443ffb665ed1e0ca29ab72df0df491aaa1488fa``
       (the three are equal, since the kit has one set of extraction rules)
   * - ``lss_scheduler.lef`` (committed)
     - 124,404
     - ``3e47a233e1d294db7bc2ef7f1ebccd94d05d00452cc2f524d93914e770ecdc12``
   * - ``lss_scheduler_slow.lib`` (committed)
     - 1,415,512
     - ``7cc26d20bb342f4973d1a28ecb517c9f82774fdbde2e547dd644a118cb3372e7``
   * - ``lss_scheduler_typical.lib`` (committed)
     - 1,433,734
     - ``e2c7fab8e84694a825e9807ca2ee18f16429d6301662b1cb65be3a33c4fa27a2``
   * - ``lss_scheduler_fast.lib`` (committed)
     - 1,473,960
     - ``b80f650e54023497a0c25d8d0a4d72403b599acf3ab6ce658f92af084844130d``

The six SDCs (``lss_scheduler_{func,shift}_{slow,typical,fast}.sdc``) are
committed in ``handoff/1.0`` as well. *lss_scheduler integration notes*,
section Hand-off views, gives the check that each view passed.

Open items
==========

These are the items of version 2.0. Nothing is pending, and both grades are
signed off. These limits of the evidence remain, each written up in the
document named:

* The SRAM views are typical-only and have no layout. SRAM timing is derated
  by 1.5 and is an estimate, the SRAMs are black boxes in DRC and LVS, and the
  SRAM power, and with it the drop, is an estimate (*lss_scheduler integration
  notes*, section Limits of the evidence).
* ASAP7 has no antenna rules and no LVS deck. DRC runs the flow's deck on 66
  of the die's 330 windows a draw.
* The ``dispatch`` ``exclude[2]`` control mutant survives, which gives 19 of
  20. Its outcome depends on whether its equivalence proof finishes in the
  time it gets (*Verification*, section Mutants).
* The core inset gives up 16 rail-end supply shapes of the 1.1 abstract
  beside the macro rows. No signal pin moved (*lss_scheduler integration
  notes*).
* The routing stage and the placement repair time on the placement estimate;
  the routed repair and the finishing stage time on the kit's extraction.
* With ticks under 46 cycles apart the longest searches can see more than 3
  ticks (*lss_scheduler design review*, E9, not changed).
* Five bench checks added for the review of the 1.1 change pass on 1.0 as
  well and have not been seen to fail on a bad input.
* ``registers.core_rdata[17]`` rests on 20,000 random cycles in the
  sign-off's RTL comparison, not on a proof.

Items of 1.0 and 1.1 that 2.0 closed: the edge rows' M1 and M2 rails no longer
reach beyond the die; the VDD drop of 1.1 (1.82%) was traced to an SRAM clock
leaf buffer in edge row 1 on a rail without vias, and 2.0 keeps those buffers
two rows from the edge (VDD 1.18% at 900 MHz); the flow's timer now reads the
kit's extraction, and its slack agrees with the sign-off's on the 20 worst
endpoints (run record *Flow timing against the sign-off*); the timing model is
at most 0.36 ps optimistic against flat timing (1.0: 4.8 ps).
