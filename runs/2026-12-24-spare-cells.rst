Spare cells in the 3.2 base
===========================

Release 3.2 adds spare cells to the 3.1 block for the metal-only change of
3.3 (*lss_scheduler floorplan*, section Spare cells). The placement stage
fences dispatch's slot and lead registers (102 registers) in an inclusive
region where they stood in 3.1, x = 72 to 98 µm and y = 3 to 30 µm, and after
global placement adds spare groups on a grid over the middle band and the
engine strip and a pool around the centre of the ten dispatch lead registers
(``dispatch.lead*``, ``dispatch.ticks_seen*``). Each group's inputs are tied to
a tie-low cell of its own and its outputs are open. The spare flops hang on
the clock port net until the tree stage clocks them from its leaf buffers, and
they are stitched into the scan chains with D tied. Spares are fixed once
legalized.

First placement with spares
---------------------------

The first build used spares of the low-threshold flavour, a grid pitch of
15.5 µm (39 groups, 936 cells) and a pool of 790 cells sized from the first
trial count (*Trial netlist of the tick lead change on the 3.1 layout*),
1,726 spares in all. It passed every sign-off check of both grades but
``rebuilt``, whose views were those of 3.1: setup +48.9 ps and hold +16.8 ps at
900 MHz, 39.42 mW and 35.17 mW. The grid held 1.8% of the placed cells against
the plan's 1.5%, so the pitch went to 17 µm. The spare logic became SLVT for
the change's timing, and the pool was sized again from the final trial count.

Final 3.2 layout
----------------

32 groups of 24 cells on the grid (768 cells, 1.49% of the 51,459 placed
cells) and 872 pool cells within 10.5 µm of the lead registers' centre,
(79.4, 25.9) µm, with 87 tie-low cells that hold the spares' inputs. The spare
census of the routed layout (``make spare-census``) finds 915 spares within
15 µm of a lead register, of which the pool holds at least twice the trial
count of every type:

.. list-table::
   :header-rows: 1

   * - Master
     - Trial
     - Needed
     - Free pool spares within 15 µm
   * - ``SDFHx1_ASAP7_75t_R``
     - 15
     - 30
     - 34
   * - ``NAND2x1_ASAP7_75t_SL``
     - 78
     - 156
     - 171
   * - ``NOR2x1_ASAP7_75t_SL``
     - 79
     - 158
     - 173
   * - ``INVx1_ASAP7_75t_SL``
     - 91
     - 182
     - 200
   * - ``AOI22x1_ASAP7_75t_SL``
     - 33
     - 66
     - 72
   * - ``OAI22x1_ASAP7_75t_SL``
     - 65
     - 130
     - 144
   * - ``XOR2x1_ASAP7_75t_SL``
     - 14
     - 28
     - 31
   * - ``XNOR2x1_ASAP7_75t_SL``
     - 9
     - 18
     - 19

Legalization pushed 5 of the 872 pool cells past 15 µm, the farthest
(``spare_pool_nor2_74``) to 19.6 µm. By distance, 325 pool cells stand within
5 µm of a lead register, 470 within 5 to 10 µm and 72 within 10 to 15 µm.

All 98 spare flops are clocked by ``BUFx12`` leaf buffers of the core_clk
tree. The clock report gives their arrival against the dispatch registers:

.. code-block:: text

   spares    corner     flops    min ps   mean ps    max ps  dispatch
   spares    slow         98     253.7     260.0     267.1     263.4
   spares    fast         98     151.5     157.8     164.0     161.4

Timing against 3.1
------------------

Path census, endpoints with under 200 ps of setup at SS and 900 MHz, worst slack
in ps (``make path-census``, 3.1 from the release layout of ``3fc5287``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1 placed
     - 3.2 placed
     - 3.1 routed
     - 3.2 routed
   * - Endpoints under 200 ps
     - 341
     - 561
     - 767
     - 502
   * - Under 55.6 ps (5% of the period)
     - 7
     - 2
     - 36
     - 9
   * - Worst, class
     - +43.7, ``issue_ready`` input
     - +52.9, intake
     - +35.6, dispatch
     - +49.3, dispatch
   * - Dispatch worst
     - +69.7
     - +65.6
     - +35.6
     - +49.3

Placed figures use estimated wires and ideal clocks, routed ones the kit's
extraction with the built tree. The dispatch fence and the pool do not slow
dispatch. More endpoints of the placed 3.2 layout fall between 55.6 and 200 ps,
mostly in the window and dispatch, while fewer remain within 5% once routed.

Hold buffers by endpoint class (``make hold-census``, worst hold slack at FF):

.. list-table::
   :header-rows: 1

   * - Class
     - 3.1
     - 3.2
   * - SRAM inputs
     - 63 (+32.5 ps)
     - 55 (+31.9 ps)
   * - Total
     - 1,519
     - 1,346

The two layouts sort their other buffers differently among the register
classes, so only the SRAM inputs and the total are compared.

Sign-off of both grades on the record run (``signoff run --record``, both
configurations), against 3.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1
     - 3.2
   * - Setup, 900 MHz, SS
     - +35.6 ps
     - +49.3 ps
   * - Setup, 800 MHz, SS
     - +174.6 ps
     - +188.3 ps
   * - Hold, FF
     - +17.9 ps
     - +16.2 ps
   * - Power, 900 MHz (limit 46.0)
     - 39.15 mW
     - 39.37 mW
   * - Power, 800 MHz (limit 41.0)
     - 34.93 mW
     - 35.13 mW
   * - Clock tree at 900 MHz
     - 2.07 mW
     - 2.18 mW
   * - Spare registers at 900 MHz
     - 
     - 0.11 mW
   * - Wire length
     - 554,322 µm
     - 561,340 µm
   * - Placed cells
     - 49,352
     - 51,459
   * - Gcell edges over the global router's adjusted capacity, after repair
     - 349
     - 1,262

The 98 spare flops and their clock buffers cost about 0.2 mW. The spares
raise the global router's demand: 1,262 gcell edges exceed the capacity that
its layer adjustments leave, against 349 in 3.1, all with free tracks, and
detailed routing ended with no violation. Both verdicts
were SIGNOFF PASS with 30 checks passed. ``make compare-abstract`` finds the
3.2 LEF equal to 3.0's, and it is byte-equal to 3.1's.

Not run on 3.2: the timer correlation, which 3.1 and the changed layout of 3.3
have.
