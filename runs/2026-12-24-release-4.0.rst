Release 4.0
===========

Release 4.0 is released from commit ``7bb933f``. A clean clone of it in a
folder of its own, with ``build/`` linked to an empty folder, was built and
signed off twice over: ``THREADS=16 make signoff``, then ``signoff run
CONFIG --release`` for the three configurations.

``make signoff`` passed 23 of 23 steps. It rebuilt every stage to the GDS at
eight threads, and the routed DEF was byte-equal to that of the record runs.
The 22 committed views (LEF, three Liberty models and 18 SDC files) equalled
the built ones, and ``make compare-abstract`` found the footprint equal to
3.0's. The three sign-off runs gave SIGNOFF PASS with 31 checks passed each
(not applicable: frozen, antenna, levels), and every project check passed:
gate check, census, floorplan, clocks, scan shift, four-state run, hold
census, spare census, and for each grade the power census, the hand-off SDC
and the timing model against flat timing.

The summary of that run printed no verdict for ``lss_scheduler``. The
script waited for each sign-off run in a step that logged to the run's own
console log, and the step's redirection truncated it. The 800 MHz log was
empty when the summary read it, and its ``report.json`` gave SIGNOFF PASS
with 31 checks passed and the figures of the record run. ``cf76ca2`` gives
the waits logs of their own. ``THREADS=16 make signoff`` in a clean clone of
``cf76ca2`` then passed 23 of 23 steps, rebuilt the same DEF byte for byte
and printed SIGNOFF PASS for all three configurations (31 passed each).

The ``--release`` runs, which also plant the release-only faults, ended as
follows:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS lss_scheduler_1000: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lss_scheduler_900: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels

.. list-table:: Figures of the release runs, equal to the record runs
   :header-rows: 1

   * - Figure
     - 1 GHz
     - 900 MHz
     - 800 MHz
   * - Setup slack, SS
     - +32.4 ps
     - +143.4 ps
     - +282.4 ps
   * - Hold slack, FF
     - +16.0 ps
     - +16.0 ps
     - +16.0 ps
   * - Power on the workload
     - 43.87 mW
     - 39.59 mW
     - 35.32 mW
   * - Operations per microsecond
     - 65.70
     - 59.14
     -

The first attempt at this verification ran the three ``--release`` runs
beside the three runs of ``make signoff``. The machine ran out of memory, the
kernel killed the 800 MHz run of ``make signoff`` and a router process of
the 900 MHz ``--release`` run, and both attempts were stopped and run again
in turn. A bash session restart also ended the very first attempt after its
build. The layout of the repeated runs was the same byte for byte.

``make ci`` in a fresh clone of ``cf76ca2`` with an empty environment passed
10 of 10 steps in 750 s.
