Release 1.1 change on the routed 1.0 layout
===========================================

Release 1.1 changes one rule in dispatch: the retry that dispatch prepares in
the cycle of a commit result takes its minimum start distance from the lead
that this result sets (*lss_scheduler specification*, section Slots, head and
horizon). The change was made on the released 1.0 database. ``rtl/`` and the
flow still build the 1.0 database byte for byte, and ``eco/retry_lead`` holds
the RTL and bench patches and the list of changed registers
(``dispatch.retry_distance*``, 28 flops).

``make eco-patch`` synthesizes the patched RTL, takes the fan-in cones of the
listed registers from that netlist (``scripts/eco_cone.py``: 261 cells, reading
52 register outputs and no port), and applies them to the routed 1.0 database
in ``flow/9_patch.tcl``. Registers are found by name, with the cell-type ending
and the bracket escapes left out. The old cones' gates that nothing reads any
more are removed, the new cells are placed at the mean of their connections and
legalized with every start cell locked, and only the changed nets are routed
again. Repair runs with every start cell and every untouched start net held,
then fill is put back and the DEF, netlist and GDS are written. No flop was
added.

Figures
-------

The figures of 1.0 come from the release run of ``861c90a`` (run record
*Release 1.0*). Those of 1.1 come from the sign-off of the changed layout at
``0fac6a0`` (``RECORD=1 make signoff``), which renewed the ``lss_scheduler_eco``
rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Cells added, removed, resized (``frozen``)
     - 
     - 260, 191, 0
   * - Start cells moved (goal: 0)
     - 
     - 0
   * - Nets rerouted
     - 
     - 682
   * - Placed standard cells
     - 49,997
     - 50,066
   * - Utilization of the outline
     - 58.68%
     - 58.69%
   * - Wire length
     - 522.8 mm
     - 524.9 mm
   * - Setup slack, func, SS
     - +138.5 ps
     - +97.4 ps
   * - Hold slack, FF
     - +8.8 ps
     - +9.1 ps
   * - Power on the workload
     - 49.01 mW
     - 49.00 mW
   * - Static drop, VDD and VSS
     - 1.82%, 1.58%
     - 1.82%, 1.58%
   * - Clock skew, insertion delay
     - 32.5 ps, 201.5 ps
     - 32.3 ps, 201.6 ps

The ``frozen`` check compared the changed DEF with the 1.0 DEF and passed 10
of 10 items: ports, pins, pin order, outline, clock tree, and M8, V8 and M9
unchanged, and no start cell moved. The 191 removed gates are the exceptions
that it allows, listed by name in ``signoff/lss_scheduler_eco.frozen.toml``,
which ``scripts/eco_frozen.py`` writes from the stage's change list. DRC on
the sampled windows, LVS against the database and the router found nothing.

Worst paths
-----------

The worst setup path moved into the new cones. It starts at the registered
tick, which the cones use to compute the next head, and runs through 20
cells to ``dispatch.retry_distance[2][1]``:

.. code-block:: text

   Startpoint: tick_pin$_SDFF_PP0_
   Endpoint: dispatch.retry_distance[2][1]$_DFF_P_
      0.3295 ^ tick_pin$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_R)
      0.3938 ^ eco_cell_13/Y (OR2x2_ASAP7_75t_R)
      ...
      1.2811 ^ dispatch.retry_distance[2][1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      0.0974   slack (MET)

The 1.0 worst path (the slot search in dispatch, +138.5 ps) is unchanged.
In 1.0 the same endpoints had +248.4 ps, so the new cones are about 150 ps
slower than the old ones. The flow's own timer put this path at
+426 ps on the same layout, far above the sign-off figure, so the stage's
repair saw no reason to touch it. It meets timing with 97 ps to spare, and
the stage does not repair paths that meet. Hold is unchanged: the hold
repair found no new endpoint under its 15 ps margin. The worst hold path is
the 1.0 one.

Equivalence
-----------

The sign-off's ``equiv`` (against the patched netlist) and ``rtl`` (against
the patched RTL) checks both passed, and so did gate simulation of all
twelve bench runs on the changed netlist. The stage's own proof with the
equivalence checker needed two steps. Proving the changed netlist against
the patched RTL directly ended without an answer three times: with the
patched synthesis stages as hints (775 s), with the 1.0 stages (813 s) and
with the resets named (1,082 s). Each time the checker found no relation
between the registers, because the changed netlist keeps the 1.0 mapping
that neither set of stages leads to from the patched RTL. The stage
therefore proves the patched netlist equal to the patched RTL (17 s) and the
changed netlist equal to the patched netlist gate for gate (39 s). The
second proof, run against the 1.0 netlist, fails on
``dispatch.retry_distance`` (``make test-eco-equiv``).

Start cells held in place
-------------------------

The first run of the stage moved two start cells, ``_43909_`` and
``_43929_``, one site to the west. The stage's own check stopped it
(``legalization moved 2 start cells``). Repair legalizes what it sizes, and
the start cells were locked only around the stage's own legalization. They
are now locked from before repair until its legalization is done, and again
around each detailed route, and the check runs after each of these steps.

Static drop at the south edge rows
----------------------------------

The VDD peak of 1.0 and 1.1, 12.7 mV (1.82%), is at the supply pin of
``sram_clock6139`` (``BUFx12_ASAP7_75t_L``), the clock leaf buffer of the
SRAM of ``engine[3]``, placed at (125.982, 0.27) um in row 1. Its VDD pin is
on the M1 and M2 rail at y = 0.27 um, which it shares with edge row 0. Along
the engine strip this rail has via stacks to the M5 straps only from
x = 65.292 to 103.092 um. The four VDD straps at x = 108.492, 113.892,
119.292 and 124.692 um begin at y = 0.753 um, above the AXI4-Lite pins: the
power grid stage cuts a strap where an M5 pin lies on it or within its
spacing (``s_axi_awready``, ``s_axi_wdata[17]``, ``s_axi_araddr[7]``,
``s_axi_rdata[25]``). The buffer is therefore fed along 23.3 um of 18 nm M1
and M2, about 650 ohm. 1.16 mV of the drop is above the rail, and 11.55 mV
along it. The next rail up, at y = 0.81 um, has all its vias and stays within
1.1 mV over the same span. The nearest VDD feed point is 2.7 um away, so a
moved bump could win back at most the 1.16 mV above the rail.

The grid did not change between the first pass (1.13%) and the closure
layout. The clipping of the stripes to the die in ``aee0003`` moved only
strap ends outside the die. The difference is the buffer's row. The tree
stage asks for it 1.5 um in front of the SRAM's clock pin, inside row 0, and
the legalizer settles it. In the first pass it landed in row 4, 1.7 um from
a via stack on its rail. In 1.0 it landed in row 1, after the scan reorder
of ``bafdd63`` and its 1,698 fewer hold buffers changed the placement around
it. The power east of the last via on that rail rose from 8.2 to 23.7 uW.

``scripts/ir_whatif.tcl`` solves one supply net of the routed DEF with the
sign-off run's instance power and the bump feed points, after an optional
change to the layout in memory. On the 1.0 layout it reproduces the
sign-off's drop map within 0.001 mV at all 465,080 pins, for VDD and VSS.

.. list-table::
   :header-rows: 1

   * - Case (CHANGE)
     - VDD peak
     - VDD at ``sram_clock6139``
   * - 1.0 layout (``none``)
     - 12.71 mV at ``sram_clock6139``
     - 12.71 mV
   * - Buffer two rows up (``buffer_row2``)
     - 7.85 mV at ``patch_table.copy_b``
     - 2.25 mV
   * - Short M5 VDD strap at x = 126.4 um (``east_stub``)
     - 7.85 mV
     - 1.99 mV
   * - The four cut straps given their rail vias (``pin_gaps``)
     - 7.85 mV
     - 2.18 mV

Each change takes VDD to 1.12%. A new layout should keep the south M5 pins
off the strap tracks (0.648 um between two pins leaves room for a 0.12 um
strap with its spacing), which protects every cell of rows 0 and 1 along the
AXI4-Lite pins, and should place each SRAM clock buffer at least two rows from
the edge. The change keeps the grid and every start cell in place, so it
moves neither the buffer nor a strap, and the drop of 1.1 equals that of 1.0.
VSS shares the weakness (the straps at x = 108.3 and 124.5 um lose their rail
vias to the same pins, 5.51 mV at the buffer), below its own peak of 11.07 mV
at ``patch_table.copy_a``. None of the what-if cases was routed, timed or
checked for DRC; the strap cases were put in without a spacing check.

Workload
--------

The workload run gives the same figures on both RTLs with the 1.1 bench:
15.28 cycles per operation at four engines (61.1 against 64), 3,668 cycles
and 95 RETRIES. The workload's retries all come from collisions with other
searches, none from a raised lead, so the change gains nothing there. It
removes one retry in the directed case of ``commit_tick`` (H + 4 after 1
retry, where 1.0 gives H + 5 after 2).

Release runs
------------

A clean clone of ``a6a8b23`` with an empty build folder ran ``make signoff``
at four threads (76 minutes) and ``signoff run
signoff/lss_scheduler_eco.toml --release`` beside it on the same build. The
rebuilt 1.0 DEF equals the released one and the changed DEF equals that of
the run above. Both ended with ``SIGNOFF PASS lss_scheduler_eco: 32 passed;
not applicable: antenna, levels``, with lock, frozen (10 of 10), rebuilt (10
of 10), goals (4 of 4), faults (3 of 3) and record (19 of 19) passed, and
``make signoff`` passed its 12 steps. Version 1.1 is released from
``a6a8b23``.

Not checked
-----------

- The flow's timer and the sign-off disagree by over 300 ps on the new worst
  path. The cause was not traced.
- The what-if drop cases above are analyses only.
- Five of the bench checks added for the review findings pass on 1.0 as well
  as on 1.1 and have not been seen to fail on a bad input
  (*lss_scheduler design review*, section Release 1.1 change).
