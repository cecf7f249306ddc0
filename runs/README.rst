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
     - sign-off, FAIL
     - +113.5
     - 0
     - +7.9
     - 0
     - 0
     - 7,204 standard cells, 30,604 core
   * - Static drop at the bump pads
     - ``dddb7bd``
     - routed, ir only
     - +122.2
     - 0
     - +15.0
     - 0
     - partly run
     - as above
   * - Whole sign-off pass
     - ``17c9388``
     - sign-off, PASS
     - +123.7
     - 0
     - +11.2
     - 0
     - 0
     - 7,192 standard cells, 30,604 core
   * - Hold buffers by endpoint class
     - ``bafdd63``
     - GDS, hold census
     - +135.8 (flow)
     - 0
     - +8.8
     - 0
     - 0 router violations
     - 3,137 hold buffers, from 4,835
   * - Closure sign-off at the frozen outline
     - ``aee0003`` with the bench of ``bf60f9d``
     - sign-off, PASS
     - +138.5
     - 0
     - +8.8
     - 0
     - 0
     - 7,093 standard cells, 30,604 core
   * - Release 1.0, first attempt
     - ``0fbb10c``
     - release, FAIL (faults)
     - +138.5
     - 0
     - +8.8
     - 0
     - 0
     - 7,093 standard cells, 30,604 core
   * - Release 1.0
     - ``861c90a``
     - release, PASS
     - +138.5
     - 0
     - +8.8
     - 0
     - 0
     - 7,093 standard cells, 30,604 core
   * - Release 1.1 change on the routed 1.0 layout
     - ``0fac6a0``
     - sign-off of the change, PASS
     - +97.4
     - 0
     - +9.1
     - 0
     - 0
     - 7,098 standard cells, 30,604 core; 260 added, 191 removed, 0 moved
   * - Release 1.1
     - ``a6a8b23``
     - release, PASS
     - +97.4
     - 0
     - +9.1
     - 0
     - 0
     - 7,098 standard cells, 30,604 core
   * - First placement and route at 900 MHz
     - ``aaaeb4f``
     - sign-off, timing only, PASS
     - +38.6
     - 0
     - +7.9
     - 0
     - not run
     - 7,025 standard cells, 30,604 core
   * - Release 2.0, 900 MHz (800 MHz on the same layout: +186.1)
     - ``a3e40f8``
     - release, PASS
     - +47.1
     - 0
     - +17.4
     - 0
     - 0
     - 6,976 standard cells, 30,373 core
   * - First placement of the compact outline (placement and global route at
       1111 ps, then routed with the flow)
     - ``76f4113``
     - routed, flow figures
     - +31.4
     - 0
     - +18.4
     - 0 (199 gcell edges over the adjusted capacity, free tracks)
     - 0 router violations
     - 26,255 die
   * - First placement of the compact outline, sign-off of both grades
     - ``76f4113``
     - sign-off, PASS
     - +31.7
     - 0
     - +18.4
     - 0
     - 0
     - 7,014 standard cells, 26,041 core
   * - West and east pins measured from the placed macro rows, record run
       (800 MHz on the same layout: +172.3)
     - ``932b243``
     - sign-off, PASS
     - +33.3
     - 0
     - +17.9
     - 0 (179 gcell edges over the adjusted capacity, free tracks)
     - 0
     - 7,006 standard cells, 26,041 core
   * - Release 3.0, 900 MHz (800 MHz on the same layout: +172.3)
     - ``e496406`` (and ``c334062``)
     - release, PASS
     - +33.3
     - 0
     - +17.9
     - 0
     - 0
     - 7,006 standard cells, 26,041 core, 26,255 die
   * - Power census of release 3.0 (no layout change)
     - ``932b243``
     - sign-off power, 54.95 / 48.98 mW
     - +33.3
     - 0
     - +17.9
     - 0
     - 0
     - 7,006 standard cells
   * - First layouts with gated SRAMs, ICGx1 on each SRAM (flow figures)
     - ``d9fa364``
     - routed, flow figures
     - +23.4
     - 0
     - +17.6
     - 0 (316 gcell edges over the adjusted capacity, free tracks)
     - 0 router violations
     - 26,255 die
   * - First layouts with gated SRAMs, ICGx5 on each SRAM, sign-off of both
       grades (39.12 / 34.91 mW; fails only ``record``)
     - ``5376517``
     - sign-off, record FAIL
     - +61.2
     - 0
     - +18.0
     - 0 (169 gcell edges)
     - 0
     - 26,255 die
   * - SRAM clock branches from the port net, trial builds at depth 1 and at
       the port net (flow figures)
     - ``80d81a9`` and ``dd73c18``
     - routed, flow figures
     - +58.6 and +35.2
     - 0
     - +17.4 and +17.9
     - 0 (459 and 349 gcell edges, free tracks)
     - 0 router violations
     - 26,255 die
   * - Record run of 3.1, 900 MHz (800 MHz on the same layout: +174.6;
       39.15 / 34.93 mW; scan and floorplan steps failed on their chain trace,
       fixed in ``c0a0499``)
     - ``81409d0``
     - sign-off, PASS
     - +35.6
     - 0
     - +17.9
     - 0 (349 gcell edges over the adjusted capacity, free tracks)
     - 0
     - 7,051 standard cells, 26,041 core
   * - Release 3.1, 900 MHz (800 MHz on the same layout: +174.6)
     - ``3fc5287``
     - release, PASS
     - +35.6
     - 0
     - +17.9
     - 0
     - 0
     - 7,051 standard cells, 26,041 core, 26,255 die
   * - Trial netlist of the tick lead change on the 3.1 layout: first
       mapping, then timing-aware reuse up to 740 ps (placement estimate,
       ideal clocks; ECO endpoints -119.8 and +36.9)
     - ``6390a7d``
     - placement, trial
     - -119.8 and +32.7
     - 
     - not run
     - not run
     - not run
     - 357 and 384 cells added to 3.1
   * - Spare cells in the 3.2 base: first placement with spares (1,726
       spares), sign-off of both grades (fails only ``rebuilt``)
     - flow before ``6390a7d``
     - sign-off, rebuilt FAIL
     - +48.9
     - 0
     - +16.8
     - 0
     - 0
     - 52,017 placed cells
   * - Equivalence trial with a rewired spare flop (``equiv``, ``rtl``,
       ``structure`` only)
     - layout of the row above
     - sign-off, partial, PASS
     - 
     - 
     - 
     - 
     - 
     - 
   * - Record run of 3.2, 900 MHz (800 MHz: +188.3; 39.37 / 35.13 mW)
     - ``5eb83d3``
     - sign-off, PASS
     - +49.3
     - 0
     - +16.2
     - 0 (1,262 gcell edges over the adjusted capacity, free tracks)
     - 0
     - 51,459 placed cells, 26,041 core
   * - Release 3.2, clean clone, ``make signoff`` 19 of 19 and both
       ``--release`` runs
     - ``5eb83d3``
     - release, PASS
     - +49.3
     - 0
     - +16.2
     - 0
     - 0
     - 51,459 placed cells
   * - Tick lead change in metal: about 30 routed change lists, from -17.7 to
       +56.4 ps on the change's endpoints (layout stage's extraction)
     - ``ae5739e`` and ``444acd6``
     - routed change, flow figures
     - -17.7 to +40.6
     - 
     - +16.7 to +17.7
     - 
     - 0 router violations
     - 0 cells added
   * - Record run of 3.3, 900 MHz (800 MHz: +180.2; 39.38 / 35.14 mW;
       ``frozen``: 0 cells added, removed, resized, moved, 728 nets rerouted)
     - ``444acd6``
     - sign-off, PASS
     - +41.2
     - 0
     - +17.6
     - 0
     - 0
     - 51,459 placed cells, 426 spares used
   * - Release 3.3, clean clone, ``make signoff`` 37 of 37 and the four
       ``--release`` runs
     - ``444acd6``
     - release, PASS
     - +41.2
     - 0
     - +17.6
     - 0
     - 0
     - 51,459 placed cells, 426 spares used
   * - Trial at 1 GHz and the RTL rounds: the 3.3 function placed at 1000
       ps (1111 ps: +46.75), ``issue_ready`` -11.7 and dispatch +5.9
     - ``4030cdd``
     - placement, trial
     - -11.43
     - -24.77
     - not run
     - not run
     - not run
     - 17,906 placed design, 69% of the core
   * - Trial at 1 GHz and the RTL rounds: the issue port, with the spread
       pool, and dispatch's slot choice (placed at 1000 ps; ``issue_ready``
       +81.2, +79.4, +98.0; dispatch +63.7, +56.7, +55.5)
     - ``63829cc``, ``e338b86`` and ``5b8a6a4``
     - placement, RTL rounds
     - +57.8, +48.6 and +17.1
     - 0
     - not run
     - not run
     - not run
     - 118 registers added by the slot choice (0.65% of synthesized area)
   * - First full pass at 1 GHz, sign-off of the three grades (900 MHz:
       +151.4, 800 MHz: +290.4; 43.82 / 39.55 / 35.29 mW; fails only
       ``rebuilt`` and ``record``)
     - ``e338b86``
     - sign-off, rebuilt and record FAIL
     - +40.4
     - 0
     - +16.3
     - 0 (316 gcell edges over the adjusted capacity, free tracks)
     - 0
     - 7,273.7 standard cells, 26,041 core
   * - Spare pool and congestion at 1 GHz: slot choice round, then the
       pool counts and the 16 µm grid (flow figures)
     - ``b418bc8`` and ``d48b175``
     - routed, flow figures
     - +38.8 (release layout)
     - 0
     - +16.0
     - 0 (95 and 173 gcell edges over the adjusted capacity after repair,
       free tracks)
     - 0 router violations
     - 52,745 placed cells, 1,897 spares
   * - Closure at 1 GHz: record runs of 4.0, 1 GHz (900 MHz: +143.4,
       800 MHz: +282.4; 43.87 / 39.59 / 35.32 mW; figures committed in
       ``060b56e``)
     - layout of ``d48b175``, views of ``8c2b8e9``
     - sign-off, PASS
     - +32.4
     - 0
     - +16.0
     - 0 (173 gcell edges over the adjusted capacity, free tracks)
     - 0
     - 52,745 placed cells, 7,454.1 standard cells, 26,041 core
   * - Release 4.0, clean clone, ``make signoff`` 23 of 23 and the three
       ``--release`` runs (record *Release 4.0*)
     - ``7bb933f``
     - release, PASS
     - +32.4
     - 0
     - +16.0
     - 0 (173 gcell edges over the adjusted capacity, free tracks)
     - 0
     - 52,745 placed cells, 1,897 spares
   * - Trial of the five-engine derivative at 1000 ps, placed, with its
       clock tree and global routes (record *Trial of the five-engine
       derivative at 1 GHz*)
     - ``cf86e0b``
     - global route, flow figures
     - +19.0 placed, -35.3 on the global routes before repair
     - -109.3 on the global routes
     - +15.0 (clock tree)
     - 0 (363 gcell edges over the adjusted capacity, free tracks)
     - not run
     - 58,292 placed cells, 7,391.4 standard cells (scan), 35,279 die
   * - 4.1, mended RTL and clock pin buffers, ``THREADS=12 make signoff``
       24 of 24 (record *Layout and sign-off of 4.1*)
     - ``18d86eb``
     - sign-off, PASS for all three grades
     - +35.8
     - 0
     - +15.1
     - 0 (245 gcell edges over the adjusted capacity, free tracks)
     - 0
     - 52,568 placed cells, 7,421.5 standard cells, 26,041 core
   * - 4.1, clean clone, ``RECORD=1 THREADS=12 make signoff`` 24 of 24, the
       record runs (record *Layout and sign-off of 4.1*)
     - ``a3db1e0``
     - sign-off, PASS for all three grades, recorded
     - +35.8
     - 0
     - +15.1
     - 0 (245 gcell edges over the adjusted capacity, free tracks)
     - 0
     - routed DEF and netlist byte-equal to the row above
   * - 4.2, first cycle of the enable copy mended, new run from synthesis,
       ``THREADS=12 make signoff`` 24 of 24 (record *Layout and sign-off of
       4.2*)
     - ``0ea47cc``
     - sign-off, PASS for all three grades
     - +36.0
     - 0
     - +16.7
     - 0 (403 gcell edges over the adjusted capacity, free tracks)
     - 0
     - 53,719 placed cells, 7,513.7 standard cells, 26,041 core
   * - 4.2, clean clone, ``RECORD=1 THREADS=12 make signoff`` 24 of 24, the
       record runs (record *Layout and sign-off of 4.2*)
     - ``88ca7c3``
     - sign-off, PASS for all three grades, recorded
     - +36.0
     - 0
     - +16.7
     - 0 (403 gcell edges over the adjusted capacity, free tracks)
     - 0
     - routed DEF and netlist byte-equal to the row above
