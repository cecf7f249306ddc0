Whole sign-off pass
===================

``RECORD=1 make signoff`` on commit ``17c9388`` rebuilt every stage from the
RTL of ``c43f551`` (331 s to the GDS at four threads, the routed repair
included), ran the whole sign-off command (46 minutes) and then the project's
own checks. It took 53 minutes in all. The fixes since the first whole
sign-off were the scan output and ``scan_en`` buffering, the allowed address
bits, the bench's start-state fix and the feed points along each bump pad
with M8 and M9 at a 10 um pitch.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.1264 % (at most 3), 7.88 mV at patch_table.copy_b.macro (8.36, 32.568)
         drop/VSS: 1.5836 % (at most 3), 11.1 mV at patch_table.copy_a.macro (8.36, 11.208)
   PASS  drc          3 of 3 items passed
         note: the deck ran on 66 of the die's 330 windows; --seed draws others
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS lss_scheduler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   census: SLVT share 0.6% (cap 32%), not approved 0
   check_floorplan: 9409 passed, 0 failed
   clock_report: slow corner, cfg_clk mean minus core_clk mean -15.0 ps (limit 30 ps)
   scan_shift: all 16 chains passed
   xcheck: no output unknown in 600 cycles after reset

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole sign-off
     - This run
   * - Setup slack, SS
     - +113.5 ps
     - +123.7 ps
   * - Hold slack, FF
     - +7.9 ps
     - +11.2 ps
   * - Static drop, VDD and VSS
     - 4.75%, 5.66%
     - 1.13%, 1.58%
   * - Placed standard cells
     - 51,740
     - 51,355
   * - Utilization
     - 59.0%
     - 59.0%
   * - Clock skew, latency
     - 34.8 ps, 202 ps
     - 32.3 ps, 201 ps
   * - Power
     - 48.9 mW
     - 49.0 mW
   * - Failed checks
     - structure, electrical, ir, gatesim, record
     - none

The record check wrote its 17 figures to ``runs/signoff.csv`` in this run
and compared nothing, as it does with ``--record``. The DRC deck is the flow's
own, run on a sample of windows, and the SRAMs are black boxes in DRC and LVS
because the kit ships no layout for them.
