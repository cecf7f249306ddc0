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

Repeat on a new machine
-----------------------

On 2026-12-24 the release runs were repeated on a new machine of the same
kind (15 cores, 48 GB) from a clean clone of ``c2248b1``, whose commits after
``a3e40f8`` change only documents, with an empty build folder.
``THREADS=8 make signoff`` passed 14 of 14 steps in about 40 minutes (the
build 222 s, the views 86 s, the two configurations side by side 1,746 s), and
``signoff run CONFIG --release -j 3`` for both configurations ran beside it on
the same build and ended after about 39 minutes.

.. code-block:: text

   make signoff:
   SIGNOFF PASS lss_scheduler_900: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels
   14 passed, 0 failed

   signoff run signoff/lss_scheduler_900.toml --release:
   SIGNOFF PASS lss_scheduler_900: 31 passed; not applicable: frozen, antenna, levels
   signoff run signoff/lss_scheduler.toml --release:
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels

The figures equal those of the record run: setup +47.1 ps at 900 MHz and
+186.1 ps at 800 MHz, hold +17.4 ps, 48,703 placed cells, 55.0 and 49.0 mW,
58.9 operations per µs. All 16 committed views in ``handoff/`` came out
byte-equal to the build's, so the layout repeats on the new machine. The
sizes and sums of the larger views of this build are in *lss_scheduler
release notes*, Version 2.0, section Views of 2.0. The flow's timer was
compared with this build's 900 MHz sign-off on the final layout (run record
*Flow timing against the sign-off*, section Final 2.0 layout).
