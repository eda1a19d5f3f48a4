Run 1: first placement of every level
======================================

Flow of commit fb6b67e (no timing repair at placement) on the RTL of commit 6b5e53d, run as
``make -j2 THREADS=4 place-snipefish``: both partitions, their views, then the top. Timing is
at SS with 5% derates, 38 ps of setup uncertainty, scan flops and ideal clocks.

The slice and the top came within a few tens of picoseconds, but the batch former missed by
211.7 ps, far past the 62 ps that we allow at placement::

    worst paths (slack ps, start, start module, end, end module)
    -211.7  cand_q[829]$_DFF_P_/QN  (batch_former)  ->  u_pick.grant_data[9]$_DFF_P_/D  (pick_loop)
    -182.2  cand_q[829]$_DFF_P_/QN  (batch_former)  ->  u_credits.rank_outstanding[1][3]$_SDFF_PN0_/D  (grant_credits)

The path runs from group 15's direction bit through qualification, the rotating priority and
the level select to the one-hot, and then through the 16:1 grant multiplexer. It is 23 stages,
9 of them buffers that carry the one-hot over the full 153 um height of the batch former. The
top's worst path ran from the descriptor port register through the hash and the 128-way room
check into the queue counters::

    -90.9  u_intake.input_data[12]  ->  u_intake.room[*], owed[*], count[*], credit_return, enq_valid

Diagnosis: both are logic depth and fanout in a single cycle, not placement. The pick decision
was made late (after the window and level select) and then broadcast, and the intake's send
decision fanned out to all 128 counters in the cycle that made it.

Fix: the pick loop was rebuilt as one wide NOR per group of the conditions that block it, with
the window's both-sides decision and the per-parity hold flags registered a cycle ahead and the
credit counts updated from the grant register (commit fe15598). The intake updates its counters
from the registered send one cycle later and corrects the selected queue's room for a send
still in the register. Placement also gained a timing repair step (commit dad4c0a), which
swaps RVT cells for LVT and allows SLVT only where slack is still negative. Run 2 gives the
figures after these changes.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Outline (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - queue_slice
     - 29,624
     - 127.008 x 71.712
     - 0.569
     - -42.0
     - -101.5
   * - batch_former
     - 17,006
     - 32.400 x 153.360
     - 0.565
     - -211.7
     - -9,773
   * - snipefish
     - 9,113
     - 318.384 x 167.184
     - 0.822 (with partitions)
     - -90.9
     - -4,418

Not run: clock tree, routing, hold (clocks are ideal), sign-off checks beyond the early ones.
