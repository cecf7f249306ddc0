Flow timing against the sign-off
================================

The record of the release 1.1 change left one gap open: the flow's timer and
the sign-off disagreed on the new worst path, ``tick_pin`` to
``dispatch.retry_distance[2][1]``. The record put the flow at +426 ps. That
figure could not be found again. No log of the 1.1 build holds it, and on the
changed layout the flow's timer reads +140.5 ps on this endpoint, both in the
change stage's report after repair and when the layout is timed again as the
finish stage times it. The sign-off reads +97.4 ps, so the real gap is 43 ps.

Cause
-----

The router's ``extract_parasitics`` extracts the layout but leaves timing on
the placement estimate until the extraction is written out and read back.
It says so in every stage log that calls it (*Tools*, section Notes, quotes
the lines).
Every report that the route, routed repair, change and finish stages make
"on extracted wires" is therefore on the estimate. The estimate gives the
wires less capacitance than the extraction (``eco_cell_148/Y`` 5.69 fF against
6.49 fF) and the clock branches different delays. Along the same 20 cells,
through ``eco_cell_139``, the two timers compare as follows.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Flow, estimate
     - Flow, sign-off SPEF
     - Sign-off
   * - Launch clock at ``tick_pin``
     - 222.4
     - 212.5
     - 212.5
   * - Data path, clock pin to D
     - 1,020.0
     - 1,069.5
     - 1,068.6
   * - Capture clock at the endpoint
     - 1,441.9
     - 1,432.6
     - 1,432.6
   * - Reconvergence pessimism
     - 22.5
     - 21.4
     - 21.5
   * - Setup time
     - 36.4
     - 35.6
     - 35.6
   * - Slack
     - +145.6
     - +96.4
     - +97.4

The flow's own worst path to this endpoint runs through ``eco_cell_136`` and
``eco_cell_138`` instead and reads +140.5 ps. Both timers read the kit's
SS Liberty for setup and FF for hold, the same constraints with the same
derates (0.95 early, 1.05 late), and the same layout. The sign-off's own copies
of the SEQ files differ only in the clock gates' ``when`` lines, and no clock
gate is on this path. Given the sign-off's parasitics, the flow's timer comes
within 1 ps. The parasitics alone
make the gap.

The router's extraction is no cure by itself. Written out and read back, it
puts the path at +61.4 ps, 36 ps below the sign-off. It extracts 51,826 nets
where OpenROAD's extractor finds 51,947 on the same DEF. The hand-off's
extraction (``scripts/handoff_spef.tcl``, OpenROAD with the kit's rules and
via resistances) writes a SPEF that is equal to the sign-off's except for its
date line.

Fix
---

The finish stage now writes the DEF, extracts it in a separate OpenROAD
session with ``scripts/handoff_spef.tcl``, and reads the result into both
corners before it reports. On the 2.0 layout, too, that SPEF equals the
sign-off's except for its date line. ``make timer-correlation`` times a
routed layout the same way and compares it with a sign-off run on the
sign-off's 20 worst setup endpoints (SS) and 20 worst hold endpoints (FF).
A difference over 20 ps is flagged. ``CORRELATION_PARASITICS=estimate``
times on the estimate instead, as the stages do that still rely on it.

.. list-table::
   :header-rows: 1

   * - Layout, check
     - Estimate, flow minus sign-off
     - Kit extraction, flow minus sign-off
   * - 2.0, setup
     - -10.2 to +27.1 ps, 14 of 20 flagged
     - -0.2 to 0.0 ps
   * - 2.0, hold
     - -0.8 to +47.3 ps, 3 of 20 flagged
     - -3.5 to +0.7 ps
   * - 1.1 change, setup
     - -3.0 to +48.5 ps, 8 of 20 flagged
     - -1.3 to -0.4 ps
   * - 1.1 change, hold
     - +0.5 to +52.5 ps, 2 of 20 flagged
     - 0.0 to +0.5 ps

The 2.0 rows come from the layout of ``aaaeb4f`` and its 900 MHz sign-off, the
1.1 rows from the changed layout of ``a6a8b23`` and its sign-off, each timed
with ``make timer-correlation`` in both modes. The largest hold differences
on the estimate are at SRAM inputs (``ring.copy_a.macro/addr_in[2]``, +7.9 ps
at sign-off against +55.3 ps on the estimate).

Final 2.0 layout
----------------

The table above predates the routed repair on the kit's extraction
(``f86654c``). ``make timer-correlation`` was run again in both modes on the
final 2.0 layout (the layout of ``7bbe625``), built from a clean clone of
``c2248b1`` on a new machine, against that build's own 900 MHz sign-off
(``THREADS=8 make signoff``, SIGNOFF PASS), with ``THREADS=2``.

.. list-table::
   :header-rows: 1

   * - Final 2.0 layout, check
     - Estimate, flow minus sign-off
     - Kit extraction, flow minus sign-off
   * - setup, 20 worst at SS
     - -28.2 to -7.9 ps, 1 of 20 flagged
     - -1.0 to -0.1 ps
   * - hold, 20 worst at FF
     - 0.0 to +0.7 ps
     - 0.0 ps on every endpoint (to 0.1 ps)

The 20 worst setup endpoints run from ``dispatch.record[3].gate.icg/ENA``
(+47.1 ps at sign-off, +46.5 ps in the flow on the extraction) through the
``dispatch.start_*`` registers to ``registers.late_issues[11]`` (+61.3 ps).
The 20 worst hold endpoints are scan inputs, from
``window.entry[2].data[49]/SI`` at +17.4 ps. On the extraction, which the
routed repair and the finish stage time on, every endpoint is within 1.0 ps of
the sign-off.

The one flagged row is ``registers.late_issues[11]``, fed from the
``issue_ready`` port, which the estimate reads 28.2 ps worse than the
sign-off. Along the same path the estimate puts the launch register's clock
7.6 ps later, the data path 22.4 ps longer (9 ps of it on the last net, into
the register beside the east edge: 17.0 ps of wire against 8.3 ps, slew 60.7
against 44.1 ps), the capture clock 5.7 ps later and the setup time 3.0 ps
longer. The estimate is pessimistic here, so the stages that still time on
it (placement repair and the routing stage) repair this path more than the
sign-off needs, not less.

Not checked
-----------

- The placement repair and the routing stage still time and repair on the
  estimate. Since ``f86654c`` the routed repair decides on the kit's
  extraction, so an endpoint that the estimate reads better than the
  extraction is still found there.
- The hold margin's note in the settings (4 to 6 ps) holds for paths between
  registers but not for SRAM inputs or for scan inputs fed from ports
  (+31.7 ps at ``engine[3].unit.front[164]``).
- On the layout of ``aaaeb4f``, two hold endpoints fed from ``scan_in[0]``
  and ``scan_in[11]`` read 3.5 ps worse in the flow than at sign-off on the
  same SPEF. The cause was not traced. On the final layout no hold endpoint
  of the table differs by more than 0.1 ps.
- The flow's two-corner session drops one arc of the FF view of the XOR2 and
  XNOR2 cells (*Tools*, section Notes), which the sign-off keeps because it
  times each corner alone. Whether any path of the tables uses that arc was
  not checked.
- ``make test-timer-correlation`` needs a routed layout and is not part of
  ``ci-test``.
