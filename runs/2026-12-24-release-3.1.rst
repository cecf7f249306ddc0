===========
Release 3.1
===========

Release 3.1 is the 3.0 block with a clock gate in front of each SRAM and on
two register groups, in the 3.0 footprint. Its layout was closed in three
builds and two sign-off runs of both grades, and then built again and signed
off from a clean checkout.

Closure
-------

The first layout left the RTL's ``ICGx1`` on each SRAM, which clocked the
SRAMs 84 to 116 ps after the registers. With ``ICGx5`` the second layout
passed every check of both grades but ``record``, at 39.12 and 34.91 mW (run
record *First layouts with gated SRAMs*). A reading of the change found that
the first wrapper check could not fail and that the commit row relied on its
gate (findings G1 and G3 of *lss_scheduler design review*), and ``80d81a9``
fixed both. The SRAM inputs had taken 347 hold buffers on the second layout,
so the SRAM branches were moved to the port net, which brought them back to
63 (run record *SRAM clock branches from the port net*). No ECO was needed.

The record run at ``81409d0``, ``RECORD=1 THREADS=10 FLOW_THREADS=8
scripts/signoff.sh``, ended in SIGNOFF PASS for both grades (30 checks each;
frozen, antenna and levels not applicable, record being written) and renewed
``runs/signoff.csv``. Two of its 18 steps failed. The floorplan check and the
scan trace followed ``scan_en`` through buffers only, and route repair had
given it an inverter pair ahead of 8 chains' output gates, so both took those
chains as broken while the gate-level shift ran all 16 through. ``c0a0499``
lets both follow inverter pairs by polarity, and on the same layout the
floorplan check passed 9,444 of 9,444 and the scan shift all 16 chains.

.. list-table:: 3.0 and 3.1 record runs
   :header-rows: 1

   * - figure
     - 3.0 (``932b243``)
     - 3.1 (``81409d0``)
   * - power on the workload, 900 / 800 MHz
     - 54.95 / 48.98 mW
     - 39.15 / 34.93 mW (limits 46.0 / 41.0)
   * - setup, func, SS, 900 / 800 MHz
     - +33.3 / +172.3 ps
     - +35.6 / +174.6 ps
   * - hold, FF
     - +17.9 ps
     - +17.9 ps
   * - issue port in / out, 900 MHz
     - +76.3 / +167.0 ps
     - +68.3 / +179.6 ps
   * - static drop VDD / VSS, 900 MHz
     - 1.20% / 1.91%
     - 0.59% / 0.97%
   * - hold buffers, SRAM inputs / all
     - 63 / 1,545
     - 63 / 1,519
   * - placed standard cells, SLVT share
     - 49,228, 1.4%
     - 49,352, 3.6%
   * - wire length
     - 546,737 µm
     - 554,322 µm
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 99.7%
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

Release
-------

A clean clone of ``3fc5287`` in ``/work``, beside the folder that holds the
locked limits, with ``build/`` linked to an empty folder, ran ``THREADS=8
make signoff``, and the two ``--release`` runs started beside it once the
views were built.

.. code-block:: text

   signoff: build passed in 218 s
   signoff: handoff passed in 87 s
   signoff: abstract passed in 0 s
   signoff: command-800 passed in 1563 s
   signoff: 900 MHz: SIGNOFF PASS lss_scheduler_900: 31 passed; not applicable: frozen, antenna, levels
   signoff: 800 MHz: SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels
   18 passed, 0 failed

   signoff run signoff/lss_scheduler_900.toml --release -j 3
   SIGNOFF PASS lss_scheduler_900: 31 passed; not applicable: frozen, antenna, levels
   signoff run signoff/lss_scheduler.toml --release -j 3
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels

The clone's ``6_final.def`` was byte-equal to the record run's, and so were
its 16 committed views (LEF, three Liberty files, twelve SDCs) to those it
built. The LEF is byte-equal to that of 3.0. Local CI (``.ci/run`` in a
fresh clone of ``3fc5287`` with an empty environment) passed 9 of 9 steps in
425 s.

Not checked
-----------

- The ``core_clk`` pin of the timing models grew from 8.44 to 19.11 fF at
  the slow corner with the nine tap buffers on the port net. The extra delay
  of the chip's clock driver was not timed.
- The clone's GDS was not compared byte for byte, since its header holds the
  date it was written.
