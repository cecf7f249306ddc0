Closure sign-off at the frozen outline
======================================

``RECORD=1 make signoff`` ran on the layout of commit ``aee0003`` with the
testbench, model and planted RTL fault of ``bf60f9d`` (then uncommitted; the
fault named the whole bench check instead of its ``moves`` item). The limits
now hold the die-area goal of 30,605 um2. The flow reached the GDS in 6
minutes at four threads, the hand-off views took 3.5 minutes, the command 57
minutes and the project's own checks 6 minutes. ``runs/signoff.csv`` was
renewed from this run.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1118 s
   PASS  ir           2 of 2 items passed, 2113 s
         drop/VDD: 1.8159 % (at most 3), 12.7 mV at sram_clock6139 (126.414, 0.27)
         drop/VSS: 1.5813 % (at most 3), 11.1 mV at patch_table.copy_a.macro (8.36, 11.208)
   PASS  drc          3 of 3 items passed, 2888 s
         note: the deck ran on 66 of the die's 330 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3018 s
         note: survivor 92 (control): rtl/dispatch.v:293: dispatch.exclude[2] inverted in '~exclude[i]'
   PASS  goals        3 of 3 items passed
   PASS  faults       1 of 1 items passed
         note: 2 faults are planted only at a release
   SIGNOFF PASS lss_scheduler: 30 passed; not applicable: frozen, antenna, levels, record

   census: SLVT share 0.3% (cap 32%), not approved 0
   check_floorplan: 9409 passed, 0 failed
   clock_report: slow corner, cfg_clk mean minus core_clk mean -14.8 ps (limit 30 ps)
   scan_shift: all 16 chains passed
   xcheck: no output unknown in 600 cycles after reset
   check_handoff_sdc: every figure within 2.0 ps of sign-off
   model_vs_flat: the model is over 5.0 ps optimistic on 2 rows

The last line was a fault of the comparison, not of the model. The flat
reference drove the block's input ports without their wires, because the
block's SPEF does not annotate a net whose driver lies outside the block.
The fix in ``51d16a0`` lumps each input port's wire onto the top's net, and
``make model-vs-flat`` on the same views then passes, with the model at most
+4.8 ps optimistic (output hold).

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole sign-off pass (``17c9388``)
     - This run
   * - Setup slack, SS
     - +123.7 ps
     - +138.5 ps
   * - Hold slack, FF
     - +11.2 ps
     - +8.8 ps
   * - Hold buffers
     - 4,835
     - 3,137
   * - Placed standard cells
     - 51,355
     - 49,997
   * - Standard-cell area
     - 7,191.8 um2
     - 7,092.9 um2
   * - Die area (goal at most 30,605 um2)
     - 30,604.5 um2
     - 30,604.5 um2
   * - Static drop, VDD and VSS
     - 1.13%, 1.58%
     - 1.82%, 1.58%
   * - Power of the workload
     - 49.0 mW
     - 49.0 mW
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - 30 of 30, 19 of 20
   * - Branch coverage
     - 99.5%
     - 100%

The VDD drop rose from 1.13% to 1.82%. Its peak moved to the clock buffer of
``engine[3]``'s SRAM in the south edge row. The cause was not analysed. It
stays within the specification's 3%.

Worst paths
-----------

The sign-off's reports give no wire delay apart from the cells, so the
paths were reported again with their input pins by ``scripts/worst_paths.tcl``
on the routed DEF and the sign-off's extraction, and summarised by
``scripts/path_summary.py``. Its slacks equal the sign-off's. Times are in ps.
Skew is the capture clock's latency less the launch clock's, and check is the
library's setup (negative, it shortens the period) or hold time.

Setup, ``func``, SS:

.. code-block:: text

     slack   data   sram   wire stages   skew  check  start -> end
     138.5 1033.0    0.0   37.3     12  -30.2  -29.8  window.sel_tile[7] -> dispatch.new_illegal
     140.3 1032.8    0.0   16.7     18  -29.6  -36.5  engine[1].unit.current[1] -> engine[1].unit.current[5]
     145.1 1011.2    0.0    8.5     32  -42.5  -18.3  engine[3].unit.state[7] -> dispatch.slot[1][1]
     145.6  996.1    0.0   14.5     34  -42.7  -32.7  engine[3].unit.state[7] -> dispatch.slot[0][5]
     145.6 1019.8    0.0    7.5     32  -26.4  -32.6  dispatch.state[1][0] -> dispatch.state[3][1]

Setup, ``shift``, SS (a port path with its 2.0 ns budget):

.. code-block:: text

    7530.1  373.9    0.0    0.8     10  -28.4  -23.1  s_axi_awaddr[11] -> registers.s_axi_awready

Hold, ``func``, FF:

.. code-block:: text

       8.8  108.6    0.0   26.3      3  +43.4  +50.0  engine[2].unit.ring_row[1] -> ring.copy_a.macro
      10.1  109.4    0.0   27.5      3  +42.9  +50.0  engine[2].unit.ring_row[4] -> ring.copy_a.macro
      12.6   79.0    0.0    4.9      2  +19.1  +50.0  intake.data_pin[31] -> intake.queue.macro
      13.8   80.4    0.0    4.2      2  +19.3  +50.0  intake.data_pin[20] -> intake.queue.macro
      14.2   69.6    0.0    2.1      2  +15.4   +4.2  window.entry[6].data[26] -> window.entry[2].data[31]

No SRAM read path is among the worst setup paths. The block is bound by the
dispatch unit and the engines' control in the middle band: the slot search
from an engine's state to ``dispatch.slot`` runs through 32 to 34 cells, and
the window's tile select reaches ``dispatch.new_illegal`` through 12 cells.
Wire is 1 to 4% of these paths. Their capture registers are clocked 26 to 43
ps before the launch, which the tree's skew bound of 30 ps allows. The worst
hold paths end at SRAM inputs, with the SRAMs' 50 ps hold time and the ring
copy A SRAM clocked 43 ps after the engine register that feeds it.

For a 10% faster clock (1.136 ns) these paths would keep about +25 ps. The
first change would be to take the slot search out of one cycle: dispatch
could register each engine's free state and the window's candidate slots a
cycle ahead, which removes about 20 cells from the three slot paths. The
tree's skew at dispatch would come next, since its capture registers clocked
30 to 43 ps early cost that much on every path into them.

Hold buffers
------------

``make hold-census`` on this layout gave the same 3,137 buffers as the
census of ``bafdd63`` in *Hold buffers by endpoint class*: 2,199 on SRAM
inputs, 116 on scan paths, 429 from ``cfg_clk`` to ``core_clk``, 313 behind
input ports and 80 on other register paths, with the worst at +8.8 ps. The
clipped straps of ``aee0003`` changed no signal path.

DRC draws
---------

``signoff run ... --only drc --seed N`` ran on the GDS of this run, each with
its own output folder, beside the default draw of the whole run.
``scripts/drc_windows.py`` lists the windows (column/row of the 22 by 15 grid)
from each run's clips. It places a clip by the extent that most of its layers
share, so a window over an SRAM edge that holds only a sliver of cells can be
read as its neighbour, which happened once in the draw with seed 3.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Draw
     - Verdict
     - Windows
   * - Default
     - PASS, no marker beyond the 13 stock rules
     - 66 of 330: 1/5 2/5 2/7 2/9 3/6 3/7 4/6 5/7 5/8 5/9 6/2 6/3 6/9 6/11 7/2 7/3 7/4
       7/7 7/9 7/10 7/12 8/6 8/9 9/4 9/5 9/6 9/7 9/8 9/9 9/11 9/12 10/3 10/6
       10/12 11/2 11/5 11/6 11/9 11/10 11/11 12/1 12/2 12/5 12/6 12/8 12/9
       12/10 13/6 13/7 13/8 14/5 14/6 15/6 15/7 15/8 15/9 16/4 16/5 16/6 16/7
       17/7 18/2 18/4 18/5 18/6 21/6
   * - Seed 2
     - PASS, no marker beyond the 12 stock rules met
     - 66 of 330: 1/6 1/14 2/4 2/5 2/7 2/14 3/7 6/5 6/7 6/8 6/12 7/2 7/4 7/6 7/7 7/9
       7/10 7/11 8/1 8/3 8/4 8/5 8/7 8/10 8/12 9/9 9/10 10/2 10/4 10/5 10/6
       10/7 10/10 11/0 11/5 11/7 11/8 12/5 12/7 12/8 12/9 12/11 12/12 13/6
       13/9 14/5 14/7 14/8 14/9 15/5 15/6 15/7 15/8 16/6 16/7 16/9 17/4 17/8
       17/9 18/2 18/6 19/5 19/6 20/5 21/6 21/8
   * - Seed 3
     - PASS, no marker beyond the 14 stock rules met
     - 66 of 330 (65 told apart): 1/3 1/13 2/6 2/8 2/9 3/4 3/9 4/6 4/8 4/9 5/8 6/1 6/6 7/4 7/5 7/9 7/11
       7/12 8/3 8/4 8/5 8/6 8/7 8/10 8/11 9/4 9/8 9/9 9/10 10/2 10/3 10/4
       10/7 10/8 10/9 10/10 10/12 11/5 11/7 11/8 11/11 12/6 12/9 12/10 12/12
       13/5 13/9 14/5 14/6 14/7 14/8 15/5 15/6 15/7 15/9 16/6 16/8 17/5 17/7
       17/11 18/5 18/7 19/6 19/8 20/5

The three draws cover 128 distinct windows of the 330, none of them with a
marker to fix. Windows over the SRAMs are drawn rarely, since the SRAMs are
black boxes with no layout.

Not run
-------

No draw covered all 330 windows. The VDD drop's rise was not traced to its
cause.
