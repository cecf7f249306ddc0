===================================
Hold buffers of the compact outline
===================================

``make hold-census`` sorts the hold buffers of the routed block by the class
of the endpoint that each one serves, on the kit's extraction. The 3.0 column
is the census of the 3.0 record run (layout of commit ``932b243``), and the
2.0 column that of the 2.0 record run (layout of ``7bbe625``, run record *SRAM
clock branches and hold buffers*).

.. list-table:: Hold buffers by endpoint class, worst hold slack of the class at FF in brackets
   :header-rows: 1

   * - Endpoint class
     - 2.0
     - 3.0
   * - SRAM inputs
     - 200 (+29.4 ps)
     - 63 (+33.2 ps)
   * - ``cfg_clk`` to ``core_clk``
     - 234 (+32.4 ps)
     - 332 (+32.2 ps)
   * - Input ports
     - 362 (+24.7 ps)
     - 397 (+26.8 ps)
   * - Other register paths
     - 120 (+29.7 ps)
     - 340 (+28.5 ps)
   * - Scan paths
     - 343 (+20.4 ps)
     - 413 (+18.7 ps)
   * - Total
     - 1,259
     - 1,545

The SRAM inputs, which may take no more than the 200 of 2.0, take 63
buffers. Every SRAM keeps its own clock branch from the ``core_clk`` root,
and with the shorter band the branches are shorter too, so the SRAMs are
clocked further ahead of the registers that write them (sign-off ``clocks``
check and ``make clock-report`` of the record run).

The total rose by 286 buffers, most of them on register paths (+220) and on
the ``cfg_clk`` to ``core_clk`` crossing (+98). The smaller outline puts more
registers of one unit within a short wire of each other, and the hold repair
aims 15 ps above the check at both corners, so a short path between two
leaves of different insertion delay now needs a buffer where a longer wire
gave it enough delay in 2.0. This is an inference from the classes and was
not traced path by path.

Not checked
-----------

- The register-path buffers were not traced to their launch and capture
  leaves.
- The census reads both corners from one extraction, since the kit has one
  set of rules.
