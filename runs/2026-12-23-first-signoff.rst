First whole sign-off
====================

``make signoff`` rebuilt every stage from the RTL of ``c43f551`` with the
flow of ``fb0b06a`` (256 s to the GDS at four threads) and ran the whole
sign-off command on the routed block, which took 50 minutes. The verdict was
SIGNOFF FAIL, with 24 checks passed and five failed.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
         fail drivers: 16 nets with drivers that can fight: scan_out[0], scan_out[10], ...
   FAIL  electrical   8 of 13 items passed
         fail slew/func/SS: 10 pins over; worst issue.port_gate.icg/SE 0.5055 ns (at most 0.32)
         fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.7484 % (at most 3), 33.2 mV at patch_table.copy_a.macro (8.36, 10.824)
         fail drop/VSS: 5.6613 % (at most 3), 39.6 mV at patch_table.copy_a.macro (8.36, 11.208)
   FAIL  gatesim      0 of 22 items passed
         fail synth/test=axi: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 2599.6 ns:
              tag 3 op 1 qubits 5,0 slot 3 overlaps a path the fabric already holds at tiles 213
   ERROR record       runs/signoff.csv has no row for lss_scheduler

Every other check passed: slack in both modes at SS, TT and FF, clocks,
electrical limits on all other pins, routing, LVS, DRC (0 markers beyond the
stock classes, on 66 of 330 windows), equivalence with the synthesized
netlist and the RTL, crossings, coverage (100% of lines, 99.5% of branches)
and mutants (28 of 30, 17 of 20).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - +113.5 ps
   * - Hold slack, FF
     - +7.9 ps
   * - Clock skew, latency
     - 34.8 ps, 202 ps
   * - Placed standard cells
     - 51,740
   * - Die
     - 214.272 x 142.83 um (30,604 um2)
   * - Utilization
     - 59.0%
   * - Power (workload at 800 MHz, TT)
     - 48.9 mW, of which 43.0 mW in the macros
   * - Wire length
     - 517,489 um

Causes and fixes
----------------

The scan outputs kept the synthesized tie-off buffers on their nets after
stitching, so the written netlist had two drivers on each ``scan_out``, and
the new drivers reached the ports with no buffer between. Stitching now takes
the tie-off driver off the port's own net and ends each chain in an AND with
``scan_en`` and a buffer of its own. ``scan_en`` is held constant by case
analysis in both modes, so repair left it without a buffer tree. Placement and
the routed repair now free it while ``repair_design`` runs. Address bits 1:0
are ignored by design and are listed under ``[[allow]]``.

The gate-level runs all failed from a random start because the testbench's
model read an associative array before checking its key, which in Verilator
adds the key with a default value that a random start randomises. The model
now checks the key first. The design was not at fault.

The static drop peaks at the patch-table SRAMs in the south-west corner. The
power grid is being reworked for it, and the next record gives the result.
