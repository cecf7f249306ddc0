Engine tile-array fences
========================

On the first routed 900 MHz layout, the trace step of ``engine[0]``
(``engine[0].unit.current[3]`` to ``current[5]``) had +49.9 ps of setup at
SS, within 5% of the 1111 ps period. The plan then called for each engine's
tile array to be fenced in a column against its store's pin edge
(*lss_scheduler design review*, R9). The trial below was not adopted, and the
flow has no fence.

Trial
-----

Each engine got an exclusive region 12 µm wide beside the pin channel of its
store, cut into 16 bands by write pin. The region held the engine's 512
front and open registers and the gates of depth 1 that feed them. The fence
was written before global placement. The trial was built twice, first on the
flow of ``aaaeb4f`` and then on the integrated layout with the grid change,
the SRAM clock branches and the routed repair on the kit's extraction.

.. list-table:: Flow of ``aaaeb4f``, routed layout at 900 MHz
   :header-rows: 1

   * - Figure
     - No fence
     - 12 µm fence
   * - Setup slack, SS
     - +38.6 ps
     - +51.7 ps
   * - ``engine[0]`` trace step
     - +49.9 ps
     - +73.8 ps
   * - Step paths of engines 2 and 3
     - about +200 ps
     - +71 to +73 ps
   * - Wire length
     - 518,746 µm
     - 594,757 µm (+14.7%)
   * - Gcell edges over the adjusted capacity after repair
     - 272
     - 1,114
   * - Hold buffers at the clock tree
     - 1,914
     - 3,205

These count gcell edges over the capacity that the global router's layer
adjustments leave, not over the tracks. The final 2.0 layout has 228 such
edges after repair, all with free tracks (its routing stage log); for the two
layouts of this table that was not recorded. Detailed routing was clean in
both. A variant 18 µm wide that also took the feeding gates of depth 2
reached +56.3 ps of setup.

.. list-table:: Integrated layout, flow timing after the routed repair
   :header-rows: 1

   * - Figure
     - No fence
     - 12 µm fence
   * - Setup slack, SS
     - +39.3 ps
     - +48.8 ps
   * - Hold slack, FF
     - +17.8 ps
     - +17.8 ps

Decision
--------

The plan's condition for the fence is a step or trace path within 5% of the
period (55.6 ps). On the integrated layout without the fence, the timing
sign-off at 900 MHz put the worst engine path at +129.7 ps
(``engine[0].unit.spreading``), and the trace and step paths stood far above
55.6 ps, because the SRAMs are now clocked ahead of the registers (run record
*SRAM clock branches and hold buffers*). The condition is not met. The fence
gains 9.5 ps of setup there at the cost of 15% more wire, four times the
gcell edges over the adjusted capacity and 1,300 more hold buffers on the first layout, so it
was not kept.

Not checked
-----------

- The fenced integrated layout was timed by the flow only, not by the
  sign-off.
- The overflow and hold-buffer figures of the fence were measured only on
  the flow of ``aaaeb4f``.
- Fences narrower than 12 µm, and fences on the tile arrays alone, were not
  tried.
