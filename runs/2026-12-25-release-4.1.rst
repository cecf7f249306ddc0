Layout and sign-off of 4.1
==========================

Version 4.1 mends three faults of the 4.0 RTL and the clock relation that
4.0 was signed off with. The RTL changes made a new layout necessary, so the
flow was run again from synthesis in the 4.0 footprint, and the three grades
were signed off on that layout with ``THREADS=12 make signoff`` at commit
``18d86eb``. Every stage was rebuilt in this session's build folder from the
committed scripts at eight threads.

Faults and their cases
----------------------

The three faults were reproduced by cases of the bench, each of which failed
on the 4.0 RTL at four and at five engines and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Case and line on the 4.0 RTL
     - Mend
   * - A tick at the first edge that samples ``core_rst_n`` high was lost
     - ``core_reset``, *tick at release*: ``TICKS 0 and STATUS.head 0 after
       the initialisation, expected 1 and 1``
     - The tick register masks the tick with the reset pin, not with its
       register (``7b61496``)
   * - A move committed but not transferred was lost in a core reset, while
       the patch table kept its destination
     - ``core_reset``, *move at reset*: ``PATCH[5] reads 0000031a after the
       core reset, expected 0000031b``, and a later measure issued on the
       destination; the same with ``issue_ready`` high and the reset at the
       push (``PATCH[21] reads 0000035a``)
     - The table takes a move's tile in the cycle after the move leaves the
       port, and the move's window entry is released then (``c5deef5``)
   * - A ``PATCH`` read during a rebuild dropped entries from the map
     - ``floods``, *reads at rebuild*: ``ILLEGAL 633, expected 640, so 7
       moves onto patches were not rejected``
     - The rebuild sweep reads an entry again when an access took copy A in
       its cycle (``bfecf27``)

The mended RTL gives the same workload figure as 4.0 in the sign-off's
simulation (15.22 cycles per operation, 60.88 engine cycles), since the
workload holds only merges. An operation behind a move on the same qubit, or
the next move, now waits until the move has left the port, one or two cycles
later with ``issue_ready`` high. The N = 4 log comparison with the 4.0 bench
finds 9 of 12 runs equal, and the others differ only by the new cases and by
one issue line in ``core_reset`` and in ``reset_random``, which the bench's
monitor now records for an operation taken at the edge that first samples
``core_rst_n`` low.

Clock pins
----------

The ``core_clk`` port net carried the tree's root and the nine SRAM taps, so
its pin loaded the chip's driver with 20.93 fF at SS against 1.41 fF on
``cfg_clk``. The sign-off's ``BUFx4_ASAP7_75t_R`` on every input then delayed
``core_clk`` by 35.0 ps more than ``cfg_clk`` (16.8 ps at FF), and the clock
tree stage had balanced the two register means with that lag inside. Behind
the ``BUFx16f_ASAP7_75t_L`` that the integration notes advised, ``cfg_clk``
came +27.8 ps from ``core_clk`` at SS on the 4.0 layout, which left 2 ps of
the 30 ps limit instead of the 15 ps pin allowance.

Each clock pin now drives one ``BUFx16f_ASAP7_75t_L`` beside it (``44079b0``),
and the trees are balanced behind these buffers. The first balance rule,
which stopped at the first gap under 15 ps, stopped at -14.2 ps on the stage's
estimate (about -21 ps in the clock report), since each ``cfg_clk`` balance
buffer moves the gap by about 22 ps at SS. The rule now also adds a buffer
while the gap exceeds half the last step (``f3e6db8``):

.. code-block:: text

   cts: balance step 3 on cfg_clk, slow corner: core_clk mean 234.4 ps, cfg_clk mean 220.1 ps, gap -14.2 ps
   cts: balance step 4 on cfg_clk, slow corner: core_clk mean 234.4 ps, cfg_clk mean 242.2 ps, gap +7.9 ps
   cts: balance step 4 on cfg_clk, fast corner: core_clk mean 146.3 ps, cfg_clk mean 148.8 ps, gap +2.5 ps

.. list-table:: Clock pins and register means, routed layout
   :header-rows: 1

   * - Figure
     - 4.0
     - 4.1
   * - ``core_clk`` and ``cfg_clk`` pin capacitance, SS timing model
     - 20.93 fF, 1.41 fF
     - 2.41 fF, 2.53 fF
   * - ``cfg_clk`` minus ``core_clk`` register mean, SS, ``BUFx4`` on both pins
     - -4.4 ps
     - +2.5 ps
   * - The same behind ``BUFx16f`` on both pins
     - +27.8 ps
     - +2.2 ps
   * - The same at FF, ``BUFx4`` and ``BUFx16f``
     - +3.3 ps, not measured
     - -2.3 ps, -2.4 ps
   * - Port registers, sign-off ``clocks``, SS, TT and FF
     - -2.7, +3.1, +5.1 ps
     - +8.5, +4.9, +3.0 ps

The 15 ps pin allowance of the integration notes stands, and ``make
clock-report`` now fails if the gap behind any of the three driver cells
exceeds the 15 ps that it leaves.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0 release
     - 4.1
   * - Synthesized cells
     - 43,933
     - 43,644
   * - Placed standard cells, SLVT share
     - 52,745, 4.5%
     - 52,568, 5.0%
   * - Flow's worst setup, placed and after the routed repair
     - +34.6 ps
     - +44.1 ps, +33.4 ps
   * - Gcell edges over the adjusted capacity after repair
     - 173
     - 245, all with free tracks
   * - Hold buffers, on SRAM inputs
     - 1,612, 54
     - 1,182, 53
   * - Router violations
     - 0
     - 0

The LEF stays byte-equal to 3.0's, so the outline, pins and power grid are
those of 4.0.

Sign-off
--------

``THREADS=12 make signoff`` passed 24 of 24 steps. The three runs ended as
follows:

.. code-block:: text

   SIGNOFF PASS lss_scheduler_1000: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lss_scheduler_900: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels

.. list-table:: Figures of the sign-off runs
   :header-rows: 1

   * - Figure
     - 1 GHz
     - 900 MHz
     - 800 MHz
   * - Setup slack, SS (``issue_ready`` to ``issue.port_gate.icg/ENA``)
     - +35.8 ps
     - +146.8 ps
     - +285.8 ps
   * - Hold slack, FF (``dispatch.slot[0][0]`` to the scan input of
       ``dispatch.state[2][0]``)
     - +15.1 ps
     - +15.1 ps
     - +15.1 ps
   * - Power on the workload
     - 43.92 mW
     - 39.64 mW
     - 35.37 mW
   * - Static IR drop, worst rail (VSS)
     - 1.07%
     - 0.97%
     - 0.87%
   * - Operations per microsecond
     - 65.7
     - 59.1
     - not a limit
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The surviving control mutant is 104, as in the 1 GHz draw of release 5.0's
first part. Coverage is 100% of lines and 99.7% of branches (373 of 374). The
project checks all passed: gate check, the bench's engine-count checks,
census, floorplan, clocks, scan shift through all 16 chains, the four-state
run, hold census, spare census (1,897 spares, 33 SDFH within 15 µm of the
lead registers against 30 needed), and for each grade the power census, the
hand-off SDC and the timing model against flat timing.

At five engines the bench passes on the RTL (sign-off ``bench``, 16 of 16
items) and on the derivative's synthesized netlist (sign-off ``gatesim``, 12
of 13 items; the routed-netlist item cannot run, since the derivative has no
routed layout).

Not run or not checked
----------------------

* The run above did not renew ``runs/signoff.csv``; its 4.0 figures lay
  within the tolerances of the ``record`` check, which passed. A clean clone
  of ``a3db1e0`` then ran ``RECORD=1 THREADS=12 make signoff``: the routed
  DEF and netlist were byte-equal to those above, 24 of 24 steps passed with
  SIGNOFF PASS for the three configurations (30 passed each; ``record`` is
  not applicable while recording), and its ``runs/signoff.csv`` is
  committed.
* The derivative's trial was not laid out again with the mended RTL; its
  figures are of the 4.0 RTL.
* The chip's clock drivers were timed into the pins as lumped loads without
  wire, and no run timed the block with the two pins skewed by the allowance.
