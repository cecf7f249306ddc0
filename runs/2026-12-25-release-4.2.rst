Layout and sign-off of 4.2
==========================

Version 4.2 mends a stale state in the first ``core_clk`` cycle of the
enable copy. The change is in the RTL, so the flow was run again from
synthesis in the 4.1 footprint, and the three grades were signed off on the
new layout with ``THREADS=12 make signoff`` at commit ``0ea47cc``. Every
stage was rebuilt in this session's build folder from the committed scripts
at eight threads.

Fault and cases
---------------

In the first cycle of the copy, ``core_idle`` was still registered from the
copy being off, ``STATUS.init_busy`` did not yet show the rebuild that the
turn-on starts (``rebuild_busy`` rises one cycle after ``rebuild_start``),
and dispatch's ``go`` ignored that rebuild. STATUS could read idle 1 beside
running 1, or running 1 with ``init_busy`` 0 before the rebuild had begun,
and the window could hand dispatch an operation that then waited through the
rebuild, holding the scheduler busy. Commit ``af49a46`` takes ``switch_on``
into ``core_idle``'s input, ``rebuild_start`` into ``init_busy``, and holds
``go`` while ``rebuild_start`` is high.

Three cases at the end of the ``axi`` run fail on the 4.1 RTL at four and
five engines and pass on the mended RTL (``868491e``, *Verification*,
section Release 4.2):

.. code-block:: text

   idle at turn-on: STATUS reads 00000b03 with the merge taken at address edge + 1, expected idle 0 with running 1
   rebuild at turn-on: STATUS read 5 after the enable reads 00000b03, expected idle 0 and init_busy 1 with running 1
   dispatch at rebuild: STATUS reads 00010b04 during the rebuild, expected idle 1, running 0, init_busy 1 and one window entry
   dispatch at rebuild: PATCH[1] write during the rebuild: response 2, expected OKAY

The first operation after an enable that starts a rebuild now leaves the
window once the rebuild has ended, two to three cycles later than before.
The workload starts with such an enable, and its figure moved from 15.22 to
15.38 cycles per operation (60.88 to 61.52 engine cycles, limit 64). A
four-state run of the workload at 1.25 ns with only the ``go`` change
reverted took 6,993 core cycles against 7,045 with it, so the hold of
dispatch accounts for the difference.

Clock report
------------

The first clock tree of the new netlist stopped its balance loop at -9.2 ps
(SS) and -9.9 ps (FF) on the tree stage's estimate, and ``make clock-report``
failed it at -17.0 ps, over its 15 ps limit. The tree stage's router session
prices clock trunks on the clock layers (M4 to M7), while the report priced
every clock wire as M5. On the 4.1 routed layout the three readings of
``cfg_clk`` minus ``core_clk`` over all registers were:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - SS
     - FF
   * - M5 pricing, the report of 4.1
     - +2.5 ps
     - -2.3 ps
   * - Trunks on their layers, the tree stage's estimate
     - +8.1 ps
     - +2.5 ps
   * - Kit extraction
     - +8.6 ps
     - +3.0 ps

The report now sets the routing layers and runs in the router
(``5af6b6a``, ``5de73c3``), so it agrees with the balance loop on the tree
and lies within 0.5 ps of the extraction on a routed layout. Its three bad
inputs still fail it. The figures of 4.1 in its release notes were read
with M5 pricing.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.1
     - 4.2
   * - Synthesized cells
     - 43,644
     - 43,938
   * - Placed standard cells, SLVT share
     - 52,568, 5.0%
     - 53,719, 4.6%
   * - Standard-cell area
     - 7,421.5 µm²
     - 7,513.7 µm²
   * - Flow's worst setup, placed and after the routed repair
     - +44.1 ps, +33.4 ps
     - +56.7 ps, +41.6 ps
   * - Gcell edges over the adjusted capacity after repair
     - 245
     - 403, all with free tracks
   * - Hold buffers, on SRAM inputs, on ``cfg_clk`` to ``core_clk`` paths
     - 1,182, 53, not recorded
     - 1,688, 39, 638
   * - Router violations
     - 0
     - 0

The LEF is byte-equal to 4.1's. The tree stage added three balance buffers
behind the ``cfg_clk`` pin buffer (4.1: four), each moving the gap by about
22 ps, and a fourth would have left about +13 ps, so ``cfg_clk`` now runs
ahead of ``core_clk``:

.. list-table:: Clock relation, routed layout
   :header-rows: 1

   * - Figure
     - 4.1
     - 4.2
   * - ``cfg_clk`` minus ``core_clk``, all registers, SS and FF (``make
       clock-report`` as it is now)
     - +8.1 ps, +2.5 ps
     - -9.3 ps, -9.9 ps
   * - Port registers, sign-off ``clocks``, SS, TT and FF
     - +8.5, +4.9, +3.0 ps
     - -7.0, -8.0, -8.9 ps
   * - Port register means at SS, ``core_clk`` and ``cfg_clk``
     - 231.1 ps, 239.6 ps
     - 231.3 ps, 224.3 ps

With ``cfg_clk`` early, paths from ``cfg_clk`` registers into ``core_clk``
registers need more hold delay, and they took 638 of the hold buffers. The
pin capacitances of the timing models are unchanged (2.41 and 2.53 fF at SS).

Sign-off
--------

``THREADS=12 make signoff`` passed 24 of 24 steps:

.. code-block:: text

   SIGNOFF PASS lss_scheduler_1000: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lss_scheduler_900: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels

.. list-table:: Figures of the sign-off runs
   :header-rows: 1

   * - Figure
     - 1 GHz
     - 900 MHz
     - 800 MHz
   * - Setup slack, SS (``issue_ready`` to ``issue.port_gate.icg/ENA``)
     - +36.0 ps
     - +147.0 ps
     - +286.0 ps
   * - Hold slack, FF (``spare_pool_sdfh_189`` to the scan input of
       ``spare_pool_sdfh_198``)
     - +16.7 ps
     - +16.7 ps
     - +16.7 ps
   * - Power on the workload
     - 44.16 mW
     - 39.85 mW
     - 35.56 mW
   * - Static IR drop, worst rail
     - 1.07%
     - 0.97%
     - 0.87%
   * - Engine cycles per operation, operations per microsecond
     - 61.52, 65.0
     - 61.52, 58.5
     - 61.52, not a limit
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The surviving control mutant is 103, the same change as 4.1's survivor 104
(``rtl/dispatch.v:208``, a constant bit inverted under ``from_furthest``),
renumbered because the RTL changed. Coverage is 100% of lines and 99.7% of
branches. The project checks all passed: gate check, the bench's
engine-count checks (9 of 12 runs equal to the 4.0 bench at N = 4), census,
floorplan (9,729 rules), clocks, scan shift through all 16 chains, the
four-state run, hold census, spare census (1,921 spares, 37 SDFH within
15 µm of the lead registers against 30 needed), and for each grade the power
census, the hand-off SDC and the timing model against flat timing.

At five engines the bench passes on the RTL (sign-off ``bench``, 16 of 16
items) and on the derivative's synthesized netlist of the 4.2 RTL (50,317
cells; sign-off ``gatesim``, 12 of 13 items, the routed-netlist item cannot
run without a routed layout).

A clean clone of ``88ca7c3`` with ``build/`` linked to an empty folder then
ran ``RECORD=1 THREADS=12 make signoff``. Its routed DEF and netlist were
byte-equal to those above, 24 of 24 steps passed with SIGNOFF PASS for the
three configurations (30 passed each; ``record`` is not applicable while
recording), and its ``runs/signoff.csv`` is committed. The first run above
had read the 4.1 record, whose figures lay within the tolerances of the
``record`` check. ``make ci`` in another clone of ``88ca7c3``, with an empty
environment, passed 12 of 12 steps in about 11 minutes.

Not run or not checked
----------------------

* A change in metal and vias was not tried. The mend is a few gates, and a
  new run from synthesis signed off at once, at the cost of new clock
  latencies for the chip (``cfg_clk`` 15.3 ps earlier at SS).
* The derivative was not laid out again.
* The cases' weaknesses are listed in *Verification*, section Release 4.2.
* The chip's clock drivers were timed into the pins as lumped loads without
  wire, and no run timed the block with the two pins skewed by the allowance.
