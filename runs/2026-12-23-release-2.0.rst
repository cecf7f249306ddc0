Release 2.0
===========

Release 2.0 is one layout of the 1.1 RTL, built to the 900 MHz grade and
signed off at 900 MHz and at 800 MHz.

Rebuild of release 1.1
----------------------

Release 1.1 was rebuilt once from its release commit, as a new user would,
following its README:

.. code-block:: text

   git clone <repository> rebuild11 && cd rebuild11
   git checkout a6a8b23
   ln -s <empty folder> build
   make eco-patch THREADS=4

``make eco-patch`` rebuilt the 1.0 database from the RTL, synthesized the
patched RTL, applied the change to the routed 1.0 database, wrote its GDS and
proved its netlist in two steps. It ended with exit status 0 after 382 s. The
rebuilt 1.0 DEF and the changed layout's DEF and netlist are byte-equal to
those of the 1.1 release build. The changed GDS differs only in the time
stamp of its library header, and KLayout's layout comparison found the two
layouts equal. The sign-off of that rebuild was not run again.

Record run
----------

``RECORD=1 THREADS=14 FLOW_THREADS=8 scripts/signoff.sh`` on the layout of
``7bbe625`` ended in SIGNOFF PASS for both grades (30 checks passed each;
record was being written) and passed all 14 steps. A first record run, on
the layout of ``e40b880``, also passed, but its clock report showed the leaf
buffer of ``engine[3]``'s SRAM in the core's first row, because the edge rows
were counted from the die. ``2acaee7`` counts them from the core, and the
layout was built and recorded again.

Release runs
------------

From a clean clone of ``a3e40f8`` with an empty build folder, ``THREADS=8
make signoff`` took 4,283 s and passed 14 of 14 steps, and ``signoff run
signoff/lss_scheduler_900.toml --release`` and ``signoff run
signoff/lss_scheduler.toml --release`` ran beside it on the same build
(4,060 s). All four verdicts were SIGNOFF PASS, 31 checks each, with frozen,
antenna and levels not applicable. CI (``.ci/run`` in a clean clone with an
empty environment) passed 9 of 9 steps in 1,001 s at ``52a2767``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 800 MHz
   * - Setup slack, SS
     - +47.1 ps
     - +186.1 ps
   * - Hold slack, FF
     - +17.4 ps
     - +17.4 ps
   * - Power on the workload
     - 55.0 mW
     - 49.0 mW
   * - Static drop, VDD and VSS
     - 1.18%, 1.89%
     - 1.05%, 1.68%
   * - Workload, cycles per operation x engines
     - 61.1 (58.9 operations per µs)
     - 61.1
   * - Placed standard cells
     - 48,703
     - the same layout
   * - Hold buffers on SRAM inputs, in all
     - 200 of 1,259 (1.x: 2,199 of 3,137)
     - the same layout
