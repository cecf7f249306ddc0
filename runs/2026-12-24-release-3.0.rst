===========
Release 3.0
===========

Release 3.0 is the 2.0 block in the compact outline of 198.45 x 132.30 µm
(26,255 µm², at most 26,300 µm² in both grades' limits). Its layout was
closed in two sign-off runs of both grades, and then built again and signed
off from a clean checkout.

Closure
-------

The first layout (floorplan of ``76f4113``) passed the sign-off of both
grades at its first routing, with no ECO: +31.7 ps of setup at 900 MHz and
+18.4 ps of hold, no router violation, no electrical miss, and the static
drop within 1.91% (run record *First placement of the compact outline*). The
new floorplan check then found 12 west and east pins within 2 µm of the macro
rows, and ``932b243`` measured the band from the placed macro rows (run
record *West and east pins measured from the placed macro rows*). The record
run on that layout, ``RECORD=1 THREADS=10 FLOW_THREADS=8
scripts/signoff.sh``, passed 14 of 14 steps and ended in SIGNOFF PASS for both
grades (30 checks each; frozen, antenna and levels not applicable, record
being written), and renewed ``runs/signoff.csv``.

.. list-table:: 2.0 and 3.0 record runs
   :header-rows: 1

   * - figure
     - 2.0 (``7bbe625``)
     - 3.0 (``932b243``)
   * - die area
     - 30,604.5 µm²
     - 26,255 µm²
   * - utilization of the core, routed
     - 58.7%
     - 68.6%
   * - setup slack at 900 MHz, SS
     - +47.1 ps
     - +33.3 ps
   * - setup slack at 800 MHz, SS
     - +186.1 ps
     - +172.3 ps
   * - hold slack, FF
     - +17.4 ps
     - +17.9 ps
   * - issue port at 900 MHz, input and output setup
     - +61.3 ps, +182.8 ps
     - +76.3 ps, +167.0 ps
   * - ``core_clk`` port register skew, SS
     - 9.5 ps
     - 16.0 ps
   * - gcell edges over the adjusted capacity after the routing stage's repair
     - 228
     - 179
   * - wire length
     - 540,113 µm
     - 546,737 µm
   * - placed standard cells
     - 48,703
     - 49,228
   * - power on the workload, 900 and 800 MHz
     - 54.97 mW, 48.99 mW
     - 54.95 mW, 48.98 mW
   * - static drop at 900 MHz, VDD and VSS
     - 1.18%, 1.89%
     - 1.20%, 1.91%
   * - static drop at 800 MHz, VDD and VSS
     - 1.05%, 1.68%
     - 1.07%, 1.70%
   * - hold buffers on SRAM inputs, in all
     - 200, 1,259
     - 63, 1,545
   * - SLVT share
     - 4.3%
     - 1.4%

The worst setup path at 900 MHz runs from ``window.valid[12]`` to
``intake.unclaimed[8]``, and the worst engine path is a trace step in
``engine[1]`` at +58.8 ps, 5.3% of the period. The project's own checks of
the record run all passed: census (0 cells off the list, SLVT 1.4%),
floorplan and scan targets (9,444 checks), clock report (``cfg_clk`` against
``core_clk`` -7.5 and +1.6 ps at SS and FF, SRAM clock buffers two rows or
more from the core edges), scan shift through 16 chains, the four-state run,
the hold census, the hand-off SDC of each grade within 2.0 ps of its sign-off,
and the timing model within -2.71 to +0.35 ps of flat timing at both grades.

Release runs
------------

From a clean clone of ``c334062``, whose later commits change only documents,
with an empty build folder, ``THREADS=8 make signoff`` rebuilt every stage in
297 s and the views in 124 s, ran both configurations side by side (1,983 s
and 97 s more for the 900 MHz one) and the project's checks, and passed 14 of
14 steps. ``signoff run CONFIG --release -j 3`` ran beside it for each grade on
the same build. All four verdicts were SIGNOFF PASS with 30 checks passed.
The clone stood outside the folder that holds the locked limits, so ``lock``
was not applicable there. The rebuilt ``6_final.def`` was byte-equal to the
record run's, and so were the 16 committed views, and the hold census gave
the same classes (63 on SRAM inputs of 1,545).

.. code-block:: text

   make signoff:
   SIGNOFF PASS lss_scheduler_900: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS lss_scheduler: 30 passed; not applicable: lock, frozen, antenna, levels
   14 passed, 0 failed

   signoff run signoff/lss_scheduler_900.toml --release:
   SIGNOFF PASS lss_scheduler_900: 30 passed; not applicable: lock, frozen, antenna, levels
   signoff run signoff/lss_scheduler.toml --release:
   SIGNOFF PASS lss_scheduler: 30 passed; not applicable: lock, frozen, antenna, levels

The release commit ``e496406`` (later commits change only documents) was
signed off the same way from a clean clone placed beside the folder of the
locked limits, so that ``lock`` was judged. ``THREADS=8 make signoff`` passed
14 of 14 steps (build 287 s, views 117 s, both configurations 1,695 s), and
both ``--release`` runs ran beside it. All four verdicts were SIGNOFF PASS
with 31 checks passed, and ``6_final.def`` and the 16 committed views were
byte-equal to the record run's.

.. code-block:: text

   make signoff:
   SIGNOFF PASS lss_scheduler_900: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels
   14 passed, 0 failed

   signoff run signoff/lss_scheduler_900.toml --release:
   SIGNOFF PASS lss_scheduler_900: 31 passed; not applicable: frozen, antenna, levels
   signoff run signoff/lss_scheduler.toml --release:
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels

CI (``.ci/run`` in a clean clone of ``ea7ec61`` with an empty environment,
which changes only documents after ``e496406``) passed 9 of 9 steps in 492 s,
the bench checks on faulted RTL among them.

Open
----

- ``signoff/pending`` holds the project's row ``starting_utilization``: the
  outline starts at 65.1% of the die against the requirements' 56%, since the
  die-area limit of 26,300 µm² cannot be met from 56% with the frozen
  netlist. The sign-off command does not judge the row.
- "reset at result" of the locked bench is seen failing only on a counter
  fault (*Verification*, section Checks on faulted RTL).
- The limits of the evidence of 2.0 stand: typical-only SRAM views, no
  antenna rules or LVS deck in the kit, DRC on 56 of 280 windows.
