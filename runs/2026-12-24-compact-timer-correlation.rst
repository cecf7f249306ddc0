==================================================
Flow timing against sign-off on the compact layout
==================================================

``make timer-correlation`` times the routed layout as the finishing stage
does and compares each of the sign-off's 20 worst setup endpoints (SS) and 20
worst hold endpoints (FF) with it, and flags any that differ by more than
20 ps. It was run on the 3.0 record run (layout of ``932b243``, 900 MHz
sign-off) on the kit's extraction, which the routed repair and the finishing
stage use, and on the placement estimate, which the routing stage and the
placement repair still use.

.. list-table:: Flow less sign-off over the 40 endpoints, ps (negative is pessimistic)
   :header-rows: 1

   * - parasitics
     - setup, 20 endpoints
     - hold, 20 endpoints
     - flagged
   * - kit's extraction, 3.0
     - -3.6 to -0.1
     - -0.0 to +0.0
     - 0
   * - placement estimate, 3.0
     - -13.2 to -3.9
     - -0.3 to +1.3
     - 0
   * - kit's extraction, final 2.0 layout
     - -1.0 to -0.1
     - 0.0
     - 0
   * - placement estimate, final 2.0 layout
     - -28.2 to -7.9
     - 0.0 to +0.7
     - 1

The worst setup endpoint is the same in both, ``intake.unclaimed[8]``
(+33.3 ps at sign-off, +33.2 ps on the extraction, +25.6 ps on the estimate).
The largest difference on the extraction is ``dispatch.state[0][1]`` (+44.1
against +40.5 ps). The estimate is pessimistic on every setup endpoint by 4 to
13 ps, so the routing stage repairs a little more than sign-off needs, and
it reads hold within 1.3 ps. In 2.0 the estimate read one endpoint,
``registers.late_issues[11]``, 28.2 ps pessimistic (run record *Flow timing
against the sign-off*, section Final 2.0 layout). No endpoint of 3.0 needs an explanation at the 20 ps
flag.

.. code-block:: text

   setup Endpoint                                              Sign-off      Flow      Diff
   setup intake.unclaimed[8]$_SDFF_PP0_/D                          33.3      33.2      -0.1
   setup intake.unclaimed[7]$_SDFF_PP0_/D                          33.9      33.8      -0.1
   setup dispatch.state[2][0]$_SDFFE_PP0P_/D                       36.6      36.2      -0.4
   setup dispatch.state[0][1]$_SDFFE_PP0P_/D                       44.1      40.5      -3.6
   hold  window.valid[2]$_SDFF_PP0_/SI                             17.9      17.9      -0.0
   hold  issue.spare_path[35]$_DFF_P_/SI                           18.1      18.1      +0.0
   timer_correlation: 0 of 40 endpoints differ by over 20.0 ps, table in build/correlation/correlation_extraction.txt

Not checked
-----------

- Endpoints beyond the 20 worst of each check were not compared.
- The 800 MHz sign-off was not compared, since it times the same layout and
  extraction with a longer period.
