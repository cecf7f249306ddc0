=============================================
Flow timing against sign-off with gated SRAMs
=============================================

``make timer-correlation`` times the routed layout as the finishing stage
does and compares each of the sign-off's 20 worst setup endpoints (SS) and 20
worst hold endpoints (FF) with it, and flags any that differ by more than
20 ps. It was run on the 3.1 record run (commit ``81409d0``, 900 MHz
sign-off) on the kit's extraction, which the routed repair and the finishing
stage use, and on the placement estimate, which the routing stage and the
placement repair use.

.. list-table:: Flow less sign-off over the 40 endpoints, ps (negative is pessimistic)
   :header-rows: 1

   * - parasitics
     - setup, 20 endpoints
     - hold, 20 endpoints
     - flagged
   * - kit's extraction, 3.1
     - -0.7 to -0.3
     - -0.0 to -0.0
     - 0
   * - placement estimate, 3.1
     - -18.6 to -7.6
     - -0.5 to +2.1
     - 0
   * - kit's extraction, 3.0
     - -3.6 to -0.1
     - -0.0 to +0.0
     - 0
   * - placement estimate, 3.0
     - -13.2 to -3.9
     - -0.3 to +1.3
     - 0

The worst setup endpoint of 3.1 is ``dispatch.start_row[1]`` (+35.6 ps at
sign-off, +35.2 ps on the extraction), on the dispatch load decision from
``dispatch.state``. Its neighbours in the table are the dispatch slot
registers and the record gate enables of the same decision
(``dispatch.record[1].gate.icg/ENA``, +48.6 ps against +48.3 ps). The
estimate is pessimistic on every setup endpoint, by up to 18.6 ps at
``dispatch.ticks_seen[0][0]`` (+43.5 ps at sign-off), under the 20 ps flag.

.. code-block:: text

   setup Endpoint                                              Sign-off      Flow      Diff
   setup dispatch.start_row[1]$_DFFE_PP_/D                         35.6      35.2      -0.4
   setup dispatch.slot[2][1]$_DFFE_PP_/D                           37.4      37.0      -0.4
   setup intake.unclaimed[7]$_SDFF_PP0_/D                          41.6      41.3      -0.3
   setup dispatch.record[1].gate.icg/ENA                           48.6      48.3      -0.3
   hold  dispatch.state[3][1]$_SDFFE_PP0P_/SI                      17.9      17.9      -0.0
   timer_correlation: 0 of 40 endpoints differ by over 20.0 ps, table in build/correlation/correlation_extraction.txt

Not checked
-----------

- The comparison covers the 20 worst endpoints of each kind at the 900 MHz
  grade only. The SRAM gate enables (+222.3 ps at worst on the extraction)
  are not among them.
