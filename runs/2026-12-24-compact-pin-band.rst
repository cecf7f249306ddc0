======================================================
West and east pins measured from the placed macro rows
======================================================

The floorplan check of 3.0 holds every pin to the pin plan. On the first
routed 3.0 layout (floorplan of commit ``76f4113``) it failed 2 of 9,444
checks::

    check_floorplan: FAIL 2 west pins stand outside the middle band (47.352 to 84.960 um) less 2.0 um at each end
    check_floorplan: FAIL 10 east pins stand outside the middle band (47.352 to 84.960 um) less 2.0 um at each end

The floorplan stage spread the west and east pins from 46.8 µm above the
south die edge to 46.8 µm below the north one, the macro row height from the
die edges. That leaves out the 0.54 µm core inset and the M4 snap of the
macro origins, so the placed rows stand at 47.352 and 84.960 µm, and the end
pins (``issue_path[255]`` to ``[251]``, ``issue_header[2]`` to ``[0]``,
``issue_ready``, ``issue_valid``, ``instr_data[63]`` and ``instr_valid``)
were about 1.5 µm from the macros. The same rule held in 2.0, where nothing
checked it. Commit ``932b243`` takes the band from the placed macro rows. The
east pins now stand 0.104 µm apart from y = 49.35 to 82.96 µm, the pitch of
the plan, and the check passes all 9,444 checks.

.. list-table:: Sign-off of both grades before and after, against the 2.0 record run (900 MHz figures unless noted)
   :header-rows: 1

   * - figure
     - 2.0 (``7bbe625``)
     - first 3.0 layout (``76f4113``)
     - pins from the macro rows (``932b243``, record run)
   * - setup slack, SS
     - +47.1 ps
     - +31.7 ps
     - +33.3 ps
   * - hold slack, FF
     - +17.4 ps
     - +18.4 ps
     - +17.9 ps
   * - ``core_clk`` port register skew, SS
     - 9.5 ps
     - 7.5 ps
     - 16.0 ps (limit 55.6 ps)
   * - static drop, VDD and VSS
     - 1.18%, 1.89%
     - 1.20%, 1.91%
     - 1.20%, 1.91%
   * - 800 MHz setup slack, SS
     - +186.1 ps
     - +170.7 ps
     - +172.3 ps
   * - wire length
     - 540,113 µm
     - 546,529 µm
     - 546,737 µm
   * - placed standard cells
     - 48,703
     - 49,106
     - 49,228

Both runs ended in SIGNOFF PASS for both grades. The change moves pins by
at most 0.55 µm, and the differences above are within what a placement of
the same netlist varies by. On the record run's global routes 158 gcell edges
exceed the adjusted capacity before the routing stage's repair and 179 after
it, all with free tracks. The first layout's route log was not kept.

Not checked
-----------

- The first layout's routing-stage congestion and path census were not kept
  when its build folder was rebuilt, so only its sign-off figures are
  compared.
