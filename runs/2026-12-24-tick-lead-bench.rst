Tick lead change on the 3.1 RTL and on the patched RTL
======================================================

The release 3.3 change (*lss_scheduler specification*, section Slots, head
and horizon) comes with two bench runs in ``eco/tick_lead/bench.patch``.
``tick_lead`` sends ticks 8 cycles apart, the interface's minimum, while the
63-step search runs in engine 0 beside a stream of 20-tile merges in engines 1
to 3, in eight rounds, one for each tick phase, and allows the long search two
retries. ``tick_launch`` runs one operation alone with its first launch on a
tick and the tick period dividing its retry period (the time from launch to
result plus one), at 137, 9 and 45 cycles, and allows two retries as well.

Both runs were made with ``make eco-sources`` and the simulator's bench script
(``make eco-sim``) in build folders of their own: on a copy with the bench
patch alone, which is the RTL of 3.1 and 3.2, on a copy with the first RTL
patch (``92a5f86``), and on the present patches.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - 3.1 and 3.2 RTL
     - First 3.3 patch
     - 3.3 patch
   * - ``tick_lead``
     - fails in all eight rounds
     - passes
     - passes, long search after 1 or 2 retries
   * - ``tick_launch``
     - fails in all three cases
     - fails in all three cases
     - passes, each operation after 1 retry
   * - ``commit_tick`` (locked run, expectation brought to the 3.3 rule)
     - fails (lead held at 3 ticks, launch tick not counted)
     - fails (launch tick not counted)
     - passes
   * - Other 11 runs
     - pass
     - pass
     - pass

On the 3.1 RTL the lead stops at 3 ticks, so no 20-tile merge commits either
at this tick spacing and the long search is retried until the round's bound:

.. code-block:: text

   ERROR 5651.7 ns: tick lead: round 0: long search not issued within 2472 cycles, so retried more than 2 times
   ERROR 5651.7 ns: tick lead: round 0: 7 of 7 merges not committed with ticks 8 cycles apart
   ERROR 5651.7 ns: tick lead: round 0: 0 merges committed beside the long search, expected at least 6

With the patch, the long search commits after 282 to 283 cycles (about one
retry) in rounds 0 to 5 and after 423 cycles (two retries) in rounds 6 and 7,
against a bound of 462 cycles, with 10 to 21 merges committed beside it.

The first 3.3 patch left out a tick in a search's launch cycle, as every
release before it did. A review of the change found it (*lss_scheduler design
review*, section Review of the tick lead change). ``tick_launch`` then failed
on both older RTLs:

.. code-block:: text

   ERROR 27439.1 ns: tick launch: 63 steps, ticks 137 cycles apart: not issued within 487 cycles, RETRIES rose by 3, so retried more than 2 times
   ERROR 28429.9 ns: tick launch: 62 steps, ticks 9 cycles apart: not issued within 480 cycles, RETRIES rose by 3, so retried more than 2 times
   ERROR 29415.7 ns: tick launch: 62 steps, ticks 45 cycles apart: not issued within 480 cycles, RETRIES rose by 3, so retried more than 2 times

With the retry limit raised to 20 on a scratch copy, RETRIES rose by 21 in
every case, so the operation is sent back for ever. With the ticks one cycle
later, the first patch passed. The present patch issues each of the three
operations after one retry, 278 to 282 cycles after its transfer.

What was not run
----------------

The bench measures a search of k steps at 2k + 10 cycles from launch to
result, so every retry period is odd. No period of 8 or 46 cycles divides one,
and ``tick_launch`` takes 9 and 45 cycles, the nearest divisors, and says so in
its log. Both runs passed in the sign-off's simulator as part of the bench
check of the 3.3 configurations. The passing operations of ``tick_launch`` are
transferred in H + 1, one cycle after a tick, which the bench's transfer check
allows for a tick up to two cycles before the transfer.
