First full pass at 1 GHz
========================

The first whole layout of release 4.0 was built with the flow of ``e338b86``
(spare pool spread over two discs) from the RTL of ``63829cc`` (round 1, the
issue port), and the three sign-off configurations ran side by side on it:
``signoff/lss_scheduler_1000.toml``, ``signoff/lss_scheduler_900.toml`` and
``signoff/lss_scheduler.toml``. The runs were not recorded. Their logs are in
``build/signoff/pass1``.

Result
------

All three ended in SIGNOFF FAIL with 29 checks passed. Only ``rebuilt`` and
``record`` failed, and ``frozen``, ``antenna`` and ``levels`` had nothing to
judge.

.. code-block:: text

   SIGNOFF FAIL lss_scheduler_1000 (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels
   SIGNOFF FAIL lss_scheduler_900 (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels
   SIGNOFF FAIL lss_scheduler (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels

``rebuilt`` compares the committed views in ``handoff/`` with those that
``make handoff`` builds. At this point ``handoff/`` still held the views of
3.3, so the three timing models differed from the new build and the 900 and
800 MHz SDCs differed too. The 1 GHz configuration found no committed
SDC at all:

.. code-block:: text

   FAIL  rebuilt      1 of 5 items passed, 2 s
           fail handoff/lss_scheduler_typical.lib: 25 entries differ from build/handoff/lss_scheduler_typical.lib: ...
           error run: rebuilt.committed: there is no file handoff/lss_scheduler_1000_*.sdc

``record`` compares the run's figures with ``runs/signoff.csv``. The file had
no row for ``lss_scheduler_1000``, and the rows of the two other
configurations still held the figures of the 3.2 record run (+49.3 and
+188.3 ps), which the new layout moved well outside their tolerance:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lss_scheduler_1000: run once with --record, and commit it
   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 0.15139, recorded as 0.049312 (within 0.0222)
   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.29039, recorded as 0.18831 (within 0.025)

Neither failure says anything about the layout. Both are closed by building
and committing the 4.0 views and by a run with ``--record`` (run record
*Closure at 1 GHz*).

Figures
-------

.. list-table:: Sign-off figures of the first full pass
   :header-rows: 1

   * - Figure
     - 1 GHz
     - 900 MHz
     - 800 MHz
   * - Setup slack, SS
     - +40.4 ps
     - +151.4 ps
     - +290.4 ps
   * - Hold slack, FF
     - +16.3 ps
     - +16.3 ps
     - +16.3 ps
   * - Power on the workload
     - 43.82 mW
     - 39.55 mW
     - 35.29 mW
   * - Operations per microsecond
     - 65.70
     - 59.14
     - 
   * - Engine cycles per operation
     - 60.88
     - 60.88
     - 60.88

The workload gave 15.22 cycles per operation with four engines and 21.35 path
tiles, the figures of the 3.3 record run. Standard-cell area was 7,273.7 µm²
and wire length 558,820 µm, with 37,546 timed endpoints. The router's gcell
edges over the adjusted capacity after the routing stage's repair fell to
316, from 1,262 in 3.2, all with free tracks (run record *Spare pool and
congestion at 1 GHz*).

The ``mutants`` check passed in every configuration. The 1 GHz draw left
one survivor:

.. code-block:: text

   note: survivor 92 (control): rtl/dispatch.v:303: dispatch.exclude[2] inverted in '~exclude[i]', in the logic of dispatch.taken

It is the control mutant that survived in earlier releases
(*Verification*, section Mutants). Round 2 of dispatch removed the
``exclude`` mask, so the mutant does not exist in the release RTL.

What this pass did not settle
-----------------------------

``make spare-census`` on this layout found 61 AOI22 and 26 SDFH spares within
15 µm of the dispatch lead registers, fewer than twice the 3.3 trial netlist
(66 and 30), and failed. The grid had lost one group to the two discs (31
groups of 24). Of the project's own checks, only the spare census is recorded
for this layout.
