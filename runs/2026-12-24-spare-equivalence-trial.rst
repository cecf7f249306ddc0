Equivalence trial with a rewired spare flop
===========================================

Before the spares of release 3.2 were fixed, the question of review finding
S4 was tried on a copy: do the sign-off's ``equiv`` and ``rtl`` checks pass a
netlist whose spare registers have no counterpart in the RTL, and one in which
a spare flop carries a register's function under its own name, as the 3.3
change will need? If not, the spares would have to stand in the RTL, and the
3.3 RTL patch would be generated from the change's list of used spares.

The copy was the routed layout of the first spare placement (1,726 spares,
108 of them flops), before the pool was sized from the trial netlist. A short
script in the router read its database, connected the D pin of the spare flop
nearest ``dispatch.lead[0]`` (``spare_pool_sdfh_0``, 2.2 µm away) to that
register's D net, moved one functional load of the register's output
(``_54474_/A``) to the spare's output and wrote the DEF. Two configurations
outside the repository, each a copy of ``signoff/lss_scheduler_900.toml``
with its own ``def``, ran ``signoff run --only equiv,rtl,structure``.

.. list-table::
   :header-rows: 1

   * - Check
     - Spares unused
     - One spare flop rewired
   * - ``structure``
     - PASS, 7 of 7
     - PASS, 7 of 7
   * - ``equiv``
     - PASS, 6 of 6 (46 s)
     - PASS, 6 of 6 (72 s)
   * - ``rtl``
     - PASS, 7 of 7 (126 s), 1 of 26,811 points on random cycles
     - PASS, 7 of 7 (147 s), 28 of 26,858 points on random cycles

Neither check needs the spares in the RTL: unused spares with tied inputs pass,
and a register under a spare's name is matched by its function. The spares
therefore stay out of the RTL, and the 3.3 RTL patch is written by hand
rather than generated from the list of used spares.

The rewired copy left 28 compare points of ``rtl`` resting on the random
cycles instead of a proof (``registers.core_rdata[17]``, which 3.0 and 3.1
share, ``dispatch.error_instr[24]``, ``dispatch.error_instr[25]`` and 25 more),
against one on the unchanged copy. A clone's fan-out thus weakens the proof of
what it feeds. The 3.3 change gives the spare flops registers of their own,
not clones, and its own ``rtl`` figure is in the run record of the change.
