Trial at 1 GHz and the RTL rounds
=================================

Release 4.0 adds a 1 GHz grade on a new layout. Before any RTL change, the
function of release 3.3, folded into ``rtl/`` at ``4030cdd``, was synthesized
and placed at 1000 ps with scan flops, clock gates, 5% OCV and 40 ps of setup
uncertainty (``make place`` with ``constraints/clocks_1000.sdc``), and the
placed design was sorted by path class and unit (``make path-census``, wires
estimated from placement, ideal clocks, bands at 5% and 10% of the period).
The same RTL was placed at 1111 ps for comparison, and the 3.3 release layout
was censused routed at 1111 ps.

Trial
-----

.. list-table:: Worst setup slack by class and unit (ps)
   :header-rows: 1

   * - Class and unit
     - 1000 ps placed, endpoints under 50 ps
     - 1000 ps placed, worst
     - 1111 ps placed, worst
     - 3.3 routed at 1111 ps, worst
   * - ``issue_ready`` input, issue port
     - 3 (1 below 0)
     - -11.7
     - +82.9
     - +89.1
   * - ``issue_ready`` input, counters
     - 33 (3 below 0)
     - -7.4
     - +74.9
     - +77.1
   * - dispatch
     - 74
     - +5.9
     - +58.4
     - +41.2
   * - intake
     - 1
     - +20.7
     - +77.3
     - +60.3
   * - window
     - 1
     - +48.7
     - +76.6
     - +48.0
   * - commit
     - 0
     - +54.2
     - +108.9
     - +90.3
   * - engines
     - 0
     - +66.5
     - +72.8
     - +72.2
   * - ``cfg_clk`` to ``core_clk``
     - 0
     - +186.5
     - above +200
     - +248.3

The trial's worst slack was -11.43 ps (TNS -24.77 ps) for 17,906 µm² of
placed design at 69% of the core. Placement at 1111 ps gave +46.75 ps.

The worst paths ran from ``issue_ready`` to ``issue.port_late`` (-11.7 ps)
and to ``registers.late_issues[21]`` (-7.4 ps), through the issue buffer's
late flags and the ``LATE_ISSUE`` adder, and from ``dispatch.state[0][1]`` to
``dispatch.start_row[1]`` (+5.9 ps) through the whole slot choice. The plan
also named the window pick, the record gate enables and the ``cfg_clk``
paths. At placement these kept +48.7 ps, +90.0 ps and +186.5 ps, and they
were not changed.

Round 1, the issue port
-----------------------

``issue_ready`` now drives only the port register's clock-gate enable, the
two valid bits and a registered copy of the transfer and of the port load.
The late flags and the late-issue event follow that copy one cycle later
(``63829cc``, *lss_scheduler specification*, section Issue). Placed alone on
the trial's flow, the change gave a worst slack of +57.8 ps, with
``issue_ready`` at +81.2 ps and dispatch at +63.7 ps. The worst dispatch
paths had not changed, and they improved because placement no longer
chased the port paths.

The spare pool was spread in the same round (run record *Spare pool and
congestion at 1 GHz*). With both changes the placed worst was +48.6 ps, the
``issue_ready`` input +79.4 ps and dispatch +56.7 ps, with 68 dispatch
endpoints between 50 and 100 ps.

Round 2, dispatch's slot choice
-------------------------------

The routed layout usually loses 15 to 35 ps in dispatch against placement,
so the slot choice was shortened as well (``5b8a6a4``). Each cycle registers
the candidate slots of the window's operation and of every engine's retry
with their in-range flags. The launch cycle only compares them with the
searching slots and picks. Measured on the trial's base, the worst dispatch
endpoint moved from +5.9 ps to +60.1 ps (``ring.head[0]`` to
``dispatch.slot_retry[2][21]``, in the preparation), with none under 50 ps.
The old slot-choice endpoints kept +83.6 ps at worst. The change adds 118
registers and 0.65% of synthesized area. With rounds 1 and 2 and the spare
pool together, the placed worst was +17.1 ps on one engine endpoint
(``engine[0].unit.moves[3]`` to ``engine[0].unit.empty``) and dispatch kept
+55.5 ps.

No decision takes a cycle more. The 12 bench runs of the simulator were equal
cycle for cycle before and after round 2, and the workload gives 15.22 cycles
per operation with four engines, 60.88 engine cycles per operation against
the limit of 64 (sign-off ``goals`` of the first full pass).

.. list-table:: Rounds at 1000 ps, placed (ps)
   :header-rows: 1

   * - Round
     - Commit
     - Worst
     - ``issue_ready``
     - Dispatch
     - Engine cycles per operation
   * - Trial
     - ``4030cdd``
     - -11.7
     - -11.7
     - +5.9
     - 60.88
   * - Issue port
     - ``63829cc``
     - +57.8
     - +81.2
     - +63.7
     - 60.88
   * - Issue port and spread pool
     - ``e338b86``
     - +48.6
     - +79.4
     - +56.7
     - 60.88
   * - Slot choice
     - ``5b8a6a4``
     - +17.1
     - +98.0
     - +55.5
     - 60.88

Placement moves the worst endpoint by 10 to 40 ps between runs whose changes
lie elsewhere, so the rounds are judged by the classes that they changed.
The 1111 ps columns and the engine cycles of the trial were not measured
again for each round.
