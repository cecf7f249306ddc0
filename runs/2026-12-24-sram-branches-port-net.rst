=====================================
SRAM clock branches from the port net
=====================================

Each SRAM's clock branch left the ``core_clk`` tree at depth 1, the output
of the root buffer, through a tap buffer, and ended at a leaf buffer beside
the SRAM. In 3.1 the SRAM's gate takes the place of the leaf buffer, and
``ICGx5`` takes 56 to 67 ps at SS to drive the clock pin, about 30 ps more
than the leaf buffer did. The SRAMs were then clocked 3.9 to 51.6 ps ahead of
the register mean instead of 35.6 to 84.0 ps, and their inputs took 347 hold
buffers on the second gated layout (run record *First layouts with gated
SRAMs*) against 63 in 3.0.

Two builds of the RTL of commit ``80d81a9`` (the wrapper checks on the gated
clock, and the commit row loading in CHECK alone again) were compared, one
with the branches at depth 1 and one with them at the port net (depth 0,
``sram_clock_tap_depth``), where each tap buffer stands beside the root
buffer and the SRAMs skip the root buffer's 50 ps. Both ran ``make gds`` on
6 threads side by side, and ``make hold-census`` on the routed layouts. The
depth-1 census below comes from a rebuild of the same inputs on 4 threads.

.. list-table:: Depth 1 against the port net (flow timing on the kit's extraction, ps)
   :header-rows: 1

   * - Figure
     - 3.0
     - Depth 1
     - Port net
   * - Routed worst setup, SS
     - +33.2
     - +58.6
     - +35.2
   * - Routed worst hold, FF
     - +17.9
     - +17.4
     - +17.9
   * - SRAMs ahead of the register mean, SS
     - 35.6 to 84.0
     - about 4 to 52
     - 55.6 to 101.7
   * - Hold buffers on SRAM inputs
     - 63
     - 129 (347 on the second gated layout)
     - 63
   * - Hold buffers in all
     - 1,545
     - 1,716
     - 1,519
   * - Gcell edges over the adjusted capacity
     - 179
     - 459
     - 349

At the port net the SRAMs lead the registers as in 3.0 and their inputs take
the same 63 hold buffers. The worst setup path of that build is a dispatch
register path (``dispatch.state[1][0]`` to ``dispatch.slot[2][1]``), not an
SRAM path, and the difference to depth 1 is the placement of the changed
netlist. The register mean moved from 229 to 255 ps at SS, because the port
net now carries nine tap buffers beside the root buffer, and both trees still
agree within 8.2 ps. The flow now taps at the port net (commit
``dd73c18``).

The figures of the two builds are single runs on 6 and 4 threads, so the
congestion and setup differences between them include the run-to-run spread
of a changed netlist. The record run of 3.1 on 8 threads decides.
