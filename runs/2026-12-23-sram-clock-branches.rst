SRAM clock branches and hold buffers
====================================

In 1.x each SRAM's clock buffer shared the input of a register leaf buffer
10 to 76 µm away, so the SRAMs were clocked 6 to 23 ps after the register
mean at the fast corner. Their Liberty asks 50 ps of hold, and 2,199 of the
3,137 hold buffers of 1.x sat on SRAM inputs (run record *Hold buffers by
endpoint class*). The first 900 MHz layout (``aaaeb4f``) had 1,664 of its
2,485 there.

Fix
---

The clock tree stage now gives every SRAM its own branch from the
``core_clk`` root, one level deep: a tap buffer beside the root buffer and a
leaf buffer beside the SRAM's clock pin. The leaf buffers are kept out of
the two outer rows at the north and south core edges, because the 1.1 drop
peak sat at an SRAM clock buffer in edge row 1 (run record *Power grid and
edge rows of 2.0*). The clock report fails on an SRAM clock buffer with fewer
than two rows between it and the core edge (see `Edge rows`_).

.. list-table:: Clock report, routed layout
   :header-rows: 1

   * - Figure
     - First 900 MHz layout
     - SRAM clock branches
     - Record run of 2.0
   * - SRAM clock less register mean, FF
     - +6.1 to +23.3 ps
     - -39.7 to -0.1 ps
     - -47.4 to +11.0 ps
   * - SRAM clock less register mean, SS
     - +9.3 to +32.7 ps
     - -65.1 to -16.5 ps
     - -73.4 to -1.4 ps
   * - ``core_clk`` register skew, SS and FF
     - 34.5 and 27.6 ps
     - 23.3 and 18.2 ps
     - 23.3 and 22.2 ps
   * - Issue registers less register mean, SS
     - 
     - -6.8 to +4.0 ps
     - -4.6 to +1.2 ps

The record run is the final whole sign-off of 2.0, ``RECORD=1 THREADS=14
FLOW_THREADS=8 scripts/signoff.sh`` on the layout of ``7bbe625``, and its
column here is that run's clock report (``make clock-report``). There the
intake SRAM (``intake.queue.macro``) is clocked 11.0 ps after the register
mean at FF and 1.4 ps before it at SS. Its hold buffers are counted
with the other SRAM inputs below.

An early SRAM clock shortens the SRAM read paths, whose clock-to-output is
derated by 1.5. The whole branch layout kept +54.1 ps of setup at the 900 MHz
sign-off (below), so no SRAM read path failed.

Hold buffers
------------

``make hold-census`` on the routed layouts, each buffer counted at the worst
hold endpoint that it reaches:

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - First 900 MHz layout (``aaaeb4f``)
     - SRAM clock branches
     - Record run of 2.0
   * - SRAM inputs
     - 1,664 (worst +17.4 ps)
     - 85 (+19.2 ps)
     - 200 (+29.4 ps)
   * - ``cfg_clk`` to ``core_clk``
     - 238
     - 425
     - 234 (+32.4 ps)
   * - Input ports
     - 309
     - 276
     - 362 (+24.7 ps)
   * - Other register paths
     - 110
     - 40
     - 120 (+29.7 ps)
   * - Scan paths
     - 164
     - 122
     - 343 (+20.4 ps)
   * - Total
     - 2,485
     - 948
     - 1,259

The branch column is the clock change's own build, before the grid change
was merged. The record run's column is ``build/lss_scheduler/hold/census.log``
of the record run, whose worst hold slack is +17.4 ps. On the branch
build the ``cfg_clk`` to ``core_clk`` class grew from 238 to 425 buffers, and
in the record run it holds 234. The record run has more than twice the SRAM
and scan buffers of the branch build, but still 1,259 against 2,485 on the
first layout. The differences between the two builds were not traced.

Issue registers
---------------

At 900 MHz each direction of the issue port keeps 421 ps inside the block,
and the timing sign-off allows a port register's clock 55.6 ps from the mean.
After global placement, the flow moves the registers that drive
``issue_valid``, ``issue_header`` and ``issue_path``, and those that
``issue_ready`` steers, to within 10 µm of the east edge, level with their
pins. Only those that stood farther out are moved, 100 of 359 on the branch
layout and 94 in the record run. The first try packed all 359 into 3 µm of
the edge and broke setup by -75.4 ps on ``commit.path[204]`` to
``commit.collision``, through one detoured net of 18.5 fF that the flow's wire
estimate missed.

On the branch layout the clock report puts its 357 issue registers at
-6.8 to +4.0 ps from the mean at SS (a spread of 10.9 ps). The timing
sign-off at 900 MHz on that layout gave +54.1 ps of setup, +13.5 ps of hold,
+65.0 ps on the worst issue input, +198.6 ps on the worst issue output and a
port skew of 11.7 ps. In the record run the issue registers stand -4.6 to
+1.2 ps from the mean at SS (a spread of 5.8 ps), and the 900 MHz sign-off
gave +47.1 ps of setup, +17.4 ps of hold, +61.3 ps on the worst issue input,
+182.8 ps on the worst issue output and a port skew of 9.5 ps.

Edge rows
---------

The first record run of 2.0, on the layout of ``e40b880``, showed that the
edge-row rule had no effect on the inset core. The clock tree stage and the
clock report counted rows from the die edge, and the inset core already keeps
every cell two rows from the die edge, so neither could fail on a legal
placement. In that run ``sram_clock6719``, the leaf buffer of ``engine[3]``'s
SRAM, stood in the first row of the core at the south edge, and seven other
leaf buffers stood in the second row of the core at the north or south edge.
Both checks passed, and ``make test-clock-report``, which moved a buffer into
row 1 of the die, could not show the case.

Commit ``2acaee7`` counts the rows from the core edge in the clock tree stage
and in the clock report. Each SRAM clock buffer must keep at least two free
rows between it and the north and south core edges. ``make
test-clock-report`` moves a leaf buffer into the second row of the core,
which the report rejects. The change moved the layout from the clock tree on,
so every figure of the record run in this record comes from the layout after
the fix.

.. list-table:: Free rows between an SRAM clock leaf buffer and the nearest core edge
   :header-rows: 1

   * - Leaf buffer
     - First record run (``e40b880``)
     - Record run (``7bbe625``)
   * - ``sram_clock6719`` (``engine[3]``)
     - 0
     - 2
   * - The seven others at the north or south edge
     - 1
     - 3
   * - ``sram_clock6725`` (``patch_table.copy_b``)
     - 80
     - 80

The record run's column is the clock report of the record run. On the clock
tree of that layout, ``make test-clock-report`` moved ``sram_clock6713`` into
the second row of the core and the report failed with ``sram_clock6713 of
engine\[0\].unit.step_store.macro lies within 2 rows of the core edge``.

Not checked
-----------

- The branch figures come from a build before the grid change. Only the
  record run measures both changes together.
- The changes in the ``cfg_clk`` to ``core_clk``, SRAM and scan classes
  between the branch build and the record run were not analysed.
- A tap or leaf buffer at another depth was not tried.
- The drop at the SRAM clock leaf buffers was not compared before and after
  the edge-row fix. The peaks of both rails stay at the patch-table SRAMs.
