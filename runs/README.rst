Runs
====

Each row is a run that decided something. Slacks are at the slow corner for
setup and at the fast corner for hold, in picoseconds. The record of each run
is in this folder under the title given.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - First synthesis and placement at ENGINES = 4
     - ``1c4d710``
     - placement
     - +76.8
     - 0
     - not run
     - not run
     - not run
     - 6,399 standard cells, 17,567 with macros
   * - First clock tree, route and GDS
     - ``c43f551`` and the flow of ``fb0b06a``
     - GDS
     - +104.9
     - 0
     - +15.0
     - 0
     - 0 router violations
     - 18,069 with macros
   * - First whole sign-off
     - ``fb0b06a``
     - sign-off
     - see record
     - see record
     - see record
     - 0
     - see record
     - see record
