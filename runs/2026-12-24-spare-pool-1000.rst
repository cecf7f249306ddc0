Spare pool and congestion at 1 GHz
==================================

Release 4.0 keeps the spare cells of 3.2 in its base: a grid of groups over
the middle band and the engine strip, and a control pool for metal fixes in
dispatch (*lss_scheduler floorplan*, section Spare cells). The 3.2 pool held
872 spares within 10.5 µm of the dispatch lead registers. It raised the
global router's gcell edges over the adjusted capacity, after the routing
stage's repair, from 349 in 3.1 to 1,262, all with free tracks.

The pool is now split between two discs (``spare_pools`` in
``flow/settings.tcl``). The dispatch disc keeps its centre on the lead
registers with a radius of 15 µm, and a window disc of 10 µm stands around the
window's pick registers. The grid keeps 3 µm clear of each disc instead of 6.

.. list-table:: Routed at 1000 ps, gcell edges over the adjusted capacity
   :header-rows: 1

   * - Layout
     - Commit
     - Pool
     - Grid
     - First global route
     - After repair
   * - 3.1
     - ``3fc5287``
     - none
     - none
     - 
     - 349
   * - 3.2 (at 1111 ps)
     - ``5eb83d3``
     - 872 in 10.5 µm
     - 32 groups
     - 
     - 1,262
   * - First full pass
     - ``e338b86``
     - 872 in 15 µm, 219 in 10 µm
     - 31 groups, 17 µm pitch
     - 
     - 316
   * - Slot choice round
     - ``b418bc8``
     - 910 in 15 µm, 219 in 10 µm
     - 30 groups, 17 µm pitch
     - 208
     - 95
   * - Release layout
     - ``d48b175``
     - 910 in 15 µm, 219 in 10 µm
     - 32 groups, 16 µm pitch
     - 282
     - 173

All edges over the adjusted capacity have free tracks, and detailed routing
ended with no violation in every run.

The wider dispatch disc put some spares more than 15 µm from the nearest lead
register. ``make spare-census`` on the first full pass found 61 AOI22 and 26
SDFH spares within 15 µm, below twice the 3.3 trial netlist (66 and 30), and
failed. The pool now holds 40 SDFH, 84 AOI22, 156 OAI22, 36 XOR2 and 24
XNOR2 cells, and every type has at least twice the trial within 15 µm (SDFH
39 against 30, AOI22 83 against 66, XNOR2 23 against 18). The two discs
also took two grid groups, and a 16 µm pitch restores the 32 groups (768
cells) of 3.2.

The release layout holds 1,897 spares, 3.6% of its 52,745 placed cells: 768
on the grid (1.46%), 910 in the dispatch pool and 219 in the window pool,
with 103 tie cells that hold their inputs. Moving from the first full pass to the release layout changed
the routed setup slack on the flow's extraction from +39.9 ps to +38.8 ps.
The window pool's spares were not sized against a trial change, because no
metal fix of the window has been planned.
