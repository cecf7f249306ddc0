===========================================
Hold buffers of the layout with gated SRAMs
===========================================

``make hold-census`` sorts the hold buffers of the routed block by the class
of the endpoint that each one serves, on the kit's extraction. The 3.1 column
is the census of the 3.1 record run (``RECORD=1 THREADS=10 FLOW_THREADS=8
scripts/signoff.sh`` at commit ``81409d0``, both grades SIGNOFF PASS), and
the 3.0 column that of the 3.0 record run (layout of ``932b243``, run record
*Hold buffers of the compact outline*).

.. list-table:: Hold buffers by endpoint class, worst hold slack of the class at FF in brackets
   :header-rows: 1

   * - Endpoint class
     - 3.0
     - 3.1
   * - SRAM inputs
     - 63 (+33.2 ps)
     - 63 (+32.5 ps)
   * - ``cfg_clk`` to ``core_clk``
     - 332 (+32.2 ps)
     - 252 (+33.4 ps)
   * - ``core_clk`` to ``cfg_clk``
     - 0
     - 1 (+41.9 ps)
   * - Input ports
     - 397 (+26.8 ps)
     - 441 (+27.2 ps)
   * - Other register paths
     - 340 (+28.5 ps)
     - 363 (+31.7 ps)
   * - Scan paths
     - 413 (+18.7 ps)
     - 399 (+18.6 ps)
   * - Total
     - 1,545
     - 1,519

The SRAM inputs take the 63 buffers of 3.0. Each SRAM's branch now leaves
the ``core_clk`` tree at the port net and ends at the SRAM's own clock gate,
so the SRAMs are clocked 55.6 to 101.7 ps ahead of the register mean at SS
and 26.4 to 65.1 ps at FF (3.0: 35.6 to 84.0 and 13.1 to 52.3 ps). With the
branch at the root buffer's output, as in 3.0, the gate's extra delay left
the SRAMs 4 to 52 ps ahead and their inputs took 129 to 347 buffers (run
record *SRAM clock branches from the port net*).

The register mean moved from 235 to 255 ps at SS, because the port net now
carries nine tap buffers, and the ``cfg_clk`` tree followed it within 8.2 ps.
The other classes moved by up to 80 buffers either way, which is within the
spread between two placements of a changed netlist that the trial builds
showed (1,320 to 1,716 in all). No class was traced path by path.

Not checked
-----------

- The buffers on input ports and register paths were not traced to their
  launch and capture leaves.
- The census reads both corners from one extraction, since the kit has one
  set of rules.
