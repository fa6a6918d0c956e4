Comparison with release 2.1 in release 2.1's cycles
===================================================

Run 65, at ``22c309d``: ``make compare-2.1``, ``make compare-2.1-latency``
and ``make compare-2.1-fault``, with 14 runs side by side at one thread
each.

What changed
------------

Until ``22c309d`` the comparison held range words to release 2.1's cycles
only up to the first stall of ``range_ready`` in a run, and never held
pings to release 2.1's cycles: a design that took pings or sent range words
in other cycles, with order and data kept, passed. Release 3.0's latency
table moves no stream, so the motion stage must keep release 2.1's cycles at
its ports. The comparison now times both streams throughout a run while the
table moves no range word, stalls included, and keeps the earlier form
(range up to its first stall, pings by order and data) for a moved range.
Each log says how each stream was compared (``COMPARE TIMING``), and the
summaries carry it.

Results
-------

``compare-2.1``: 24 runs with no mismatch. In the 14 top runs all 2,575
range transfers and all 344 ping transfers were made in release 2.1's
cycles:

.. code-block:: text

   transfers compared: ping cycles throughout; range cycles throughout
   top-motion        104265  20050  0  128 (128 timed, 0 moved)    16 (16 timed, 0 moved)    pass
   top-stall         106160  20415  0  96 (96 timed, 0 moved)      16 (16 timed, 0 moved)    pass
   top-reset_clk     198827  38234  0  192 (192 timed, 0 moved)    32 (32 timed, 0 moved)    pass
   top-sweep         687796  132263 0  1307 (1307 timed, 0 moved)  168 (168 timed, 0 moved)  pass
   compare: PASS, 24 runs with no mismatch

``compare-2.1-latency`` (the copy that moves the lane's result and the range
output by one cycle each): 24 runs pass as a comparison. There the range is
timed up to its first stall, and after it 13 of top-motion's 128 range words
and 60 of top-stall's 96 came in other cycles than release 2.1's, which is
why a moved range is not timed past its first stall.

Planted faults
--------------

``compare-2.1-fault-cycles`` plants two faults that keep the order and data
of every transfer in the runs it makes:

- ``late_ready.patch`` raises ``ping_ready`` only after a cycle of
  ``ping_valid``, so every ping is taken a cycle late. ``top-workload`` and
  ``top-targets`` each fail first at ``ping transfer 0 ... in release 2.1
  only, while the stream is timed``, with one mismatch in all.
- ``stall_slip.patch`` withholds the sender's credit for a cycle after each
  stalled cycle of the range output. ``top-motion`` (first at range
  transfer 18), ``top-reset_clk`` and ``top-reset_both`` (range transfer 4)
  each fail first at a range word that release 2.1 sent in a cycle where
  the copy sent none, with one mismatch in all. ``top-stall`` passes on this
  copy: its random ``ready`` never met the sender at its credit limit after
  a stall, so the case is not among the required runs.

The locked bench passed in each of these five runs, and the comparison as
it stood at ``8b7aff5`` passed the same five runs on the same two copies
(run in worktrees of ``8b7aff5`` with each patch applied to ``rtl/``, not
kept): its summaries gave 4 and 8 pings "moved" but no mismatch, and
timed no range word of top-motion, top-reset_clk or top-reset_both past
their first stall.

The earlier fault targets still pass with the new timing:
``compare-2.1-fault-latency`` (caught by lane-sweep-0, lane-sweep-3,
top-sweep and top-edges for the result, top-sweep and top-edges for the
range) and ``compare-2.1-fault-stamp`` (caught by top-edges at a range
word).

Not done
--------

The comparison still runs in the four-state simulator only, and only the
own frame-edge case gives each lane pings at the frame edges (two at each).
No stream of release 3.0 is moved, so the timing of a moved range past its
first stall stays unchecked in any design that would move it.
