===========================
Power census of release 3.0
===========================

Release 3.0 draws 54.95 mW on the workload at 900 MHz and 48.98 mW at
800 MHz. This run splits those figures by part and measures how often each
SRAM is accessed, as the reason for the RTL change of 3.1.

What was run
============

``make power-census`` (``scripts/power_census.py``) on the sign-off folders
of the 3.0 record run (layout of commit ``932b243``, ``RECORD=1 THREADS=10
FLOW_THREADS=8 scripts/signoff.sh``, SIGNOFF PASS for both grades) and its
routed netlist. The script reads the sign-off's ``power/instances.tsv``
(power of every leaf instance on the workload, typical corner, with the
routed parasitics), ``activity/activity.tcl`` (the toggle rate and high
fraction of every pin over the workload, from the sign-off's simulation of
the routed netlist) and ``report.json`` (total and macro power). It stops on
a row or an activity line that it cannot read, on a macro without activity,
and when the parts do not add up to the report's total within 1%
(``make test-power-census`` shows the first two failing on bad inputs).

Each cell goes to one part: SRAM rows of ``instances.tsv``; the SRAM
allowance (the report's macro power less those rows, the specification's
figure that the sign-off adds to each macro for the static drop); buffers,
inverters and clock gates reached from a clock port; flops; and every other
cell, given to the unit of the nearest register or SRAM that its output
reaches.

Power by part
=============

.. list-table:: Power on the workload by part, mW (3.0 record run)
   :header-rows: 1

   * - Part
     - 900 MHz
     - 800 MHz
   * - SRAM clock pins (nine macros, 2.42 / 2.15 mW each)
     - 21.81
     - 19.39
   * - SRAM leakage (0.129 mW each)
     - 1.16
     - 1.16
   * - SRAM allowance of the specification (IR)
     - 25.31
     - 22.50
   * - Clock tree (buffers)
     - 2.32
     - 2.07
   * - Clock gates of the logic (ICG cells)
     - 0.14
     - 0.13
   * - Registers, four engines
     - 1.38
     - 1.23
   * - Registers, ``registers`` (AXI4-Lite)
     - 0.45
     - 0.40
   * - Registers, ``occupancy`` (patch map)
     - 0.43
     - 0.38
   * - Registers, ``window``
     - 0.37
     - 0.33
   * - Registers, ``commit``
     - 0.34
     - 0.30
   * - Registers, ``dispatch``
     - 0.28
     - 0.25
   * - Registers, other units
     - 0.24
     - 0.21
   * - Logic, all units (engines 0.45 / 0.40)
     - 0.71
     - 0.64
   * - Total
     - 54.95
     - 48.98

The nine SRAM clock pins draw 21.8 mW at 900 MHz, 40% of the block and 3.3
times all of its standard cells (6.66 mW, clock tree included). The kit's
Liberty gives each SRAM clock pin 1.345 pJ on every edge with no condition
on ``ce_in``, so this power does not depend on use. The allowance stays in
3.1, as the specification asks.

SRAM duties on the workload
===========================

Duty is the fraction of the workload's 7,688 ns (6,913 ``core_clk`` cycles,
reset and warm-up included, the window that the sign-off computes power
over) in which ``ce_in`` is high. In 3.0 every SRAM clock pin toggles on
99.9% of the ``core_clk`` edges.

.. list-table:: Measured duty of each SRAM against the plan's estimate
   :header-rows: 1

   * - SRAM
     - Measured ``ce`` duty
     - Plan's estimate
     - Saving if clocked only when ``ce`` is high, 900 / 800 MHz (mW)
   * - step store, engine 0
     - 55.9%
     - 70%
     - 1.07 / 0.95
   * - step store, engine 1
     - 53.6%
     - 70%
     - 1.12 / 1.00
   * - step store, engine 2
     - 55.6%
     - 70%
     - 1.07 / 0.96
   * - step store, engine 3
     - 54.9%
     - 70%
     - 1.09 / 0.97
   * - ring copy A
     - 15.2%
     - 25%
     - 2.05 / 1.83
   * - ring copy B
     - 13.8%
     - 20%
     - 2.09 / 1.86
   * - instruction queue
     - 9.3%
     - 13%
     - 2.19 / 1.95
   * - patch table copy A
     - 10.3%
     - 7%
     - 2.17 / 1.93
   * - patch table copy B
     - 6.5%
     - 7%
     - 2.26 / 2.01
   * - All nine
     -
     -
     - 15.1 / 13.5

Every SRAM but patch table copy A is used less than the plan estimated
(copy A also serves the sweep after each core reset, which the plan's 7%
leaves out). With each clock stopped whenever ``ce`` is low, the nine clock
pins would draw about 6.7 mW at 900 MHz instead of 21.8, and the block about
39.8 mW (800 MHz: 35.5 mW), against goals of 46.0 and 41.0 mW. These are
estimates before the clock gates' own power, the tree change and the new
layout.

The 3.0 paths into ``ce_in`` leave 273 to 644 ps of setup slack at the slow
corner (worst: ``ring.copy_b``, from ``issue.spare_valid``; OpenROAD on the
3.0 routed layout and its extraction), far more than a clock gate's setup
and its earlier clock take. So the gate's enable can be ``ce`` itself, which
is true in every cycle of every access by construction; no wider enable is
needed.

Register groups
===============

Flops of one name stem, with their power and the largest fraction of cycles
in which one of their outputs changed. That is a lower bound on the cycles in
which the group loads, and the load condition in the RTL gives the rest. The
900 MHz figures; 800 MHz scales by 0.89.

.. list-table:: Register groups drawing the most, 900 MHz
   :header-rows: 1

   * - Group
     - Flops
     - mW
     - Changes, largest per flop
     - Clock gated in 3.0
   * - ``engine[].unit.front[]``
     - 1,024
     - 0.696
     - 3.0%
     - yes
   * - ``engine[].unit.open[]``
     - 1,024
     - 0.363
     - 2.5%
     - yes
   * - ``commit.row[]``
     - 256
     - 0.276
     - 3.4%
     - no
   * - ``occupancy.map[]``
     - 256
     - 0.274
     - under 0.1%
     - no
   * - ``occupancy.queue[][]``
     - 120
     - 0.130
     - under 0.1%
     - no
   * - ``window...stored.common``
     - 120
     - 0.128
     - 0.2%
     - no
   * - ``window...stored.later_older``
     - 120
     - 0.121
     - 0.6%
     - no
   * - every other group
     - 5,270
     - 1.49
     - 
     - 

Two ungated groups draw over 0.2 mW each although their load conditions
hold in few cycles: ``commit.row`` loads only in the commit unit's LOAD and
CHECK states, two cycles of each commit, and ``occupancy.map`` changes only on
a mark, a release, a rebuild sweep or a clear. Each is worth a gate, and
together they draw about 0.55 mW at 900 MHz. On the 3.1 layout the two gates'
enables are high in 9.7% and 3.9% of the workload (their ICG enable pins in
the sign-off's activity). The next groups draw 0.13
mW or less each, so a gate would save at most about 0.1 mW each (0.2% of the
block); they stay ungated. The engines' ``front`` and ``open`` registers are
gated already.

Decision
========

Release 3.1 gates each SRAM's clock with ``ce`` as the enable, and gates the
``commit.row`` and ``occupancy.map`` registers from their own load
conditions (*lss_scheduler specification*, section Clock gating).
