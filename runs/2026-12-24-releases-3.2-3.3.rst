Releases 3.2 and 3.3
====================

Release 3.2 is released from commit ``5eb83d3`` and release 3.3 from commit
``444acd6``. Each was verified from a clean clone in ``/work`` beside the
locked limits, with ``build/`` linked to an empty folder.

Release 3.2
-----------

``THREADS=4 make signoff`` at ``5eb83d3`` passed 19 of 19 steps: build 256 s,
views 112 s, both configurations side by side in 3,217 s while the two
``--release`` runs shared the machine.

.. code-block:: text

   signoff: 900 MHz: SIGNOFF PASS lss_scheduler_900: 31 passed; not applicable: frozen, antenna, levels
   signoff: 800 MHz: SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lss_scheduler_900: 31 passed; not applicable: frozen, antenna, levels     (--release)
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels         (--release)

The rebuilt ``6_final.def`` and all 16 committed views were byte-equal to those
of the record run. The record run (``signoff run --record`` for both
configurations on the same layout) gave setup +49.3 ps at 900 MHz and +188.3
ps at 800 MHz, hold +16.2 ps at FF, 39.37 and 35.13 mW; its project checks
passed: floorplan check 9,542 of 9,542, scan shift of 16 chains, four-state
run, cell census (SLVT 5.2%), SRAM gate checks, spare census, clock report,
hold census. Run record *Spare cells in the 3.2 base* compares it with 3.1.

Release 3.3
-----------

The record runs of ``signoff/lss_scheduler_900_eco.toml`` and
``signoff/lss_scheduler_eco.toml`` (``--record``, on the change made in the
main build at ``444acd6``):

.. code-block:: text

   SIGNOFF PASS lss_scheduler_900_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS lss_scheduler_eco: 31 passed; not applicable: antenna, levels, record
   PASS  frozen       9 of 9 items passed
   goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 728

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.2
     - 3.3
   * - Setup, 900 MHz / 800 MHz, SS
     - +49.3 / +188.3 ps
     - +41.2 / +180.2 ps
   * - Hold, FF
     - +16.2 ps
     - +17.6 ps
   * - Worst endpoint of the change, 900 MHz
     - +55.2 ps (34 endpoints before)
     - +56.4 ps (49 endpoints)
   * - Hold of the change's endpoints, FF / SS
     - 
     - +37.1 / +94.7 ps
   * - Power, 900 / 800 MHz
     - 39.37 / 35.13 mW
     - 39.38 / 35.14 mW
   * - Wire length
     - 561,340 µm
     - 564,957 µm
   * - Coverage, lines / branches
     - 100% / 99.7%
     - 100% / 99.7%
   * - Mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 19 of 20

The survivor is the ``dispatch`` ``exclude[2]`` control mutant, whose outcome
depends on its proof time (*Verification*, section Mutants). The block's worst
setup endpoint in 3.3 is ``dispatch.slot[2][5]`` at +41.2 ps, outside the
change; the change's new wires add a little capacitance to nets beside them,
which took the other endpoints from +48.7 to +40.6 ps in the change stage's
own timing. The hold of the 49 endpoints was taken
by a short script on the change stage's extraction with propagated clocks. The
timer correlation of the changed layout (``make timer-correlation``) finds the
flow within 0.7 ps of the sign-off on its 20 worst setup and 20 worst hold
endpoints. On the changed layout the project's checks passed: cell census,
floorplan check 9,542 of 9,542, scan shift of 16 chains with the 15 used spare
flops in them, four-state run, clock report (tree and arrivals as in 3.2),
hold census (55 of 1,346 hold buffers on SRAM inputs, as in 3.2), spare
census (426 used, 1,214 free), and ``make compare-abstract`` (LEF byte-equal
to 3.2's and 3.0's).

The first record run of the change failed ``design``: the bench patch had
added two runs, and the sign-off allows twelve. The two cases now run inside
``commit_tick`` (commit ``8bf9193``), and the record runs above passed.

Clean clone of 3.3
------------------

``THREADS=8 make signoff`` at ``444acd6`` passed 37 of 37 steps (base 265 s,
views 97 s, change and its GDS 112 s, its views 129 s, the four
configurations side by side in 3,858 s while two ``--release`` runs shared the
machine, then the project's checks on both layouts). Both ``6_final.def`` files
and all 32 committed views were byte-equal to those of the record builds. All
four configurations ended in SIGNOFF PASS, and ``signoff run CONFIG --release``
for the four ended in SIGNOFF PASS (31 checks passed in each main configuration and 32 in each change configuration).
