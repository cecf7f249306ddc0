Release 1.0
===========

Each release run started from a clean clone with an empty build folder
(linked to a folder of its own under ``/var/cache``), ran ``make signoff`` at
four threads and, once the build and the hand-off views were done, ``signoff
run signoff/lss_scheduler.toml --release`` beside it on the same build.

First attempt, ``0fbb10c``
--------------------------

The build reproduced the closure layout: the routed DEF and netlist were
byte-equal to those of *Closure sign-off at the frozen outline*, and the ten
committed views equalled the ones just built. Both the command of ``make
signoff`` and the release run failed on one item:

.. code-block:: text

   FAIL  faults       2 of 3 items passed, 124 s
         fail commit_no_map_check: no item of bench:test=moves went from pass to fail
         (fail run/test=moves: BENCH FAIL, after: ERROR 4653.7 ns: tag 31 op 2
         qubits 15,0 slot 36 crosses patch tiles 181; ...)
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL lss_scheduler (not signed off): 29 passed; failed: faults;
         not applicable: lock, frozen, antenna, levels

The planted fault did make the ``moves`` run fail, but the entry named the
item ``test=moves``, while the sign-off names it ``run/test=moves``. The
closure run had named the whole bench check and passed. ``861c90a`` corrects
the name; ``signoff run ... --only faults`` on the same build then passed. The
project's own checks of ``make signoff`` all passed (10 of 11 steps, the
failed one being the command). The clone sat outside the checkout's parent
folder, so the lock check had nothing to compare and stood N/A.

Second attempt, ``861c90a``
---------------------------

The clone sat beside the checkout, so the lock was compared too. The build
took 295 s, the hand-off views 166 s and the command 55 minutes; the release
run beside it took 58 minutes. The routed DEF and netlist were again byte-equal
to the closure layout's, and the views equal to the committed ones.

.. code-block:: text

   make signoff:
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels
   11 passed, 0 failed

   signoff run signoff/lss_scheduler.toml --release:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  faults       3 of 3 items passed, 157 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lss_scheduler: 31 passed; not applicable: frozen, antenna, levels

The figures equal those of the closure run (setup +138.5 ps at SS, hold +8.8
ps at FF, 30,604.5 um2, 49.0 mW). Version 1.0 is released from ``861c90a``.
*lss_scheduler release notes* give the views with their sizes and sums.
