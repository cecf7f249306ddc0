Closure at 1 GHz
================

The first full pass (run record *First full pass at 1 GHz*) failed only
``rebuilt`` and ``record``, in all three configurations. Neither failure was
a fault of the layout. The committed views were still those of 3.3, and
``runs/signoff.csv`` had no row for 1 GHz. Three changes were still made
before the release layout, each for a reason of its own, and then the views
were committed and the record runs made.

Failures by class
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Check
     - Cause in the first pass
     - Closed by
   * - ``rebuilt``
     - ``handoff/`` held the 3.3 views, and no 1 GHz SDC
     - ``make handoff`` on the release layout, copied into ``handoff/``
       with the 3.3 views moved to ``handoff/3.3`` (``8c2b8e9``)
   * - ``record``
     - No row for ``lss_scheduler_1000``, and the 3.2 figures in the rows of
       the other two
     - The record runs below, whose figures were committed in ``060b56e``

Changes after the first pass
----------------------------

**Round 2 of dispatch, for routed margin** (``5b8a6a4``). The RTL and flow of
the first pass placed dispatch at +56.7 ps, and the routed layout usually
loses 15 to 35 ps in dispatch against placement. The slot choice was
therefore taken out of the launch cycle. Each cycle now registers the
candidate slots of the window's operation and of every engine's retry with
their in-range flags, and the launch cycle only compares them with the
searching slots. On the
trial's base the worst dispatch endpoint moved from +5.9 ps to +60.1 ps
(run record *Trial at 1 GHz and the RTL rounds*). On the release layout,
routed, dispatch keeps +50.4 ps on the flow's extraction. The round added
118 registers and the ``slot_check`` and ``entry_check`` assertions, and no
cycle.

**Pool counts, for the spare census** (``d48b175``). With the wider dispatch
disc, ``make spare-census`` on the first pass found 61 AOI22 and 26 SDFH
within 15 µm of the lead registers against the 66 and 30 it asks, and
failed. The dispatch pool now holds 40 SDFH (34 before), 84 AOI22 (72), 156
OAI22 (144), 36 XOR2 (32) and 24 XNOR2 (20). On the release layout every
type passes:

.. code-block:: text

   master                required  needed  free pool within 15 um  verdict
   AOI22x1_ASAP7_75t_SL        33      66                      83       ok
   SDFHx1_ASAP7_75t_R          15      30                      39       ok
   XNOR2x1_ASAP7_75t_SL         9      18                      23       ok
   spare_census: 4 checks run, 0 skipped, 0 failed

**Grid pitch** (``d48b175``). The two discs and their 3 µm clearance took
grid groups: 31 in the first pass and 30 after round 2, on the 17 µm lattice
of 3.2. A 16 µm lattice restores the 32 groups (768 cells) of 3.2:

.. code-block:: text

   place: 910 dispatch pool spares within 15.0 um of (75.3, 27.9), the centre of 25 registers
   place: 219 window pool spares within 10.0 um of (50.4, 84.7), the centre of 104 registers
   place: 32 spare groups of 24 cells on a 16.0 16.0 um grid

The same commit brought the dispatch fence to the registers that round 2
renamed, ``dispatch.lead*``, ``dispatch.ticks_seen*``, ``dispatch.slot*``
and ``dispatch.state*``, 235 registers in the release layout.

Release layout
--------------

The record runs (``signoff run CONFIG --record`` for the three
configurations, on the layout of ``d48b175`` with the views of ``8c2b8e9``)
ended in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS lss_scheduler_1000: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  rebuilt      10 of 10 items passed, 3 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared

The 900 and 800 MHz configurations ended the same way.

.. list-table:: Release layout against the first pass and against 3.3
   :header-rows: 1

   * - Figure
     - First pass (``e338b86``)
     - Release layout (``d48b175``)
     - 3.3 record run
   * - Setup, 1 GHz, SS
     - +40.4 ps
     - +32.4 ps
     - not a 3.3 grade
   * - Setup, 900 / 800 MHz, SS
     - +151.4 / +290.4 ps
     - +143.4 / +282.4 ps
     - +41.2 / +180.2 ps
   * - Hold, FF
     - +16.3 ps
     - +16.0 ps
     - +17.6 ps
   * - Setup, routed, flow extraction at 1000 ps
     - +39.9 ps
     - +38.8 ps
     - 
   * - Power, 1 GHz / 900 / 800 MHz
     - 43.82 / 39.55 / 35.29 mW
     - 43.87 / 39.59 / 35.32 mW
     - 39.38 / 35.14 mW at 900 / 800 MHz
   * - Engine cycles per operation
     - 60.88
     - 60.88
     - 60.88
   * - Standard-cell area
     - 7,273.7 µm²
     - 7,454.1 µm²
     - 7,233.9 µm²
   * - Wire length
     - 558,820 µm
     - 575,259 µm
     - 564,957 µm
   * - Gcell edges over the adjusted capacity after repair
     - 316
     - 173
     - 1,262 in the 3.2 base
   * - Spares
     - 31 groups, pools of 872 and 219
     - 1,897 (768, 910, 219)
     - 1,640, 426 used
   * - Placed cells
     - 
     - 52,745
     - 51,459
   * - Hold buffers, on SRAM inputs and in all
     - 
     - 54 of 1,612
     - 55 of 1,346

The release layout has 8.0 ps less setup at SS than the first pass in every
grade. Its worst path runs from the ``issue_ready`` pin to
``issue.spare_valid`` at +32.4 ps, while the routed path census on
the flow's extraction had put that endpoint at +40.3 ps, the other four
``issue_ready`` endpoints at +43.7 to +75.0 ps and dispatch at +50.4 ps. The
engines kept +46.8 ps there, within 5% of the period (*lss_scheduler
floorplan*, section Placement). Against 3.3 the block gains 102.2 ps at
900 MHz and 800 MHz, because 4.0 is built to 1,000 ps, and draws 0.21 mW
more at 900 MHz.

Checks against the record runs
------------------------------

On the release layout the power census split each grade by part (SRAM clock
pins 7.45 mW at 1 GHz), the hand-off SDCs of all three grades came within
2.0 ps of the sign-off, the timing model within -4.30 and +1.74 ps of flat
timing, and ``make timer-correlation`` against the 1 GHz record run found 0
of 40 endpoints more than 20 ps apart, the largest +6.5 ps on the
``issue_ready`` endpoints, where the flow is optimistic. The power census
first stopped on ``_61558_``, an ``AND2x2_ASAP7_75t_R`` whose internal power
from the Liberty tables is -6.1e-14 W. The census now accepts a negative
internal power where the total stays positive (``6ed8b6a``).

What stays open
---------------

Two control mutants of the move's retry floor in ``rtl/dispatch.v``
survived in all three record runs (18 of 20, above the bar of 70%). A bench
of its own (``tb/unit/move_retry_tb.sv``, ``e17794d``) now fails on the
first one's fault, but the sign-off's ``mutants`` check runs the locked
bench alone. The 1.1 ps between the first pass and the release layout on the
flow's extraction lies well inside the 10 to 40 ps by which placement moves
the worst endpoint between runs whose changes lie elsewhere (run record
*Trial at 1 GHz and the RTL rounds*), so it is not a result.
