===========================
Snipefish-MCS specification
===========================

Snipefish-MCS is the bank-aware reorder front end of one DDR5 subchannel of a
server memory controller. It takes transaction descriptors from the controller
back end, sorts them into per-bank read and write queues, and hands back one
granted transaction per cycle in an order that favours open rows, keeps bank
groups busy and limits read/write turnarounds. The back end issues the DRAM
commands and echoes each command it issued, so the open-row table and the
bank timers here follow the DRAM. The processor carries 24 copies, one per
subchannel of 12 channels.

The block runs at 800 MHz, a quarter of the 3.2 GHz DRAM clock of DDR5-6400,
and is built in ASAP7 as a top level with two hardened partitions. The queue
slice is placed four times, and each instance holds four of the subchannel's
16 bank groups. The batch former is placed once, in the middle, and picks one
of the 16 bank-group candidates per cycle. The top holds the intake, the echo
fan-out, the register file and the grant port, all in the channels between
the partitions.

What the back end and the register port see at the pins is specified in
`Snipefish-MCS ports and registers <interface.html>`__, which a testbench
can be written from.


Names
=====

These names are fixed for RTL, constraints, flow and sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Name
   * - Top level (module, sign-off level)
     - ``snipefish``
   * - Queue slice partition, 4 instances
     - ``queue_slice``, instances ``u_slice0`` to ``u_slice3``
   * - Batch former partition, 1 instance
     - ``batch_former``, instance ``u_batch``
   * - Core clock, 800 MHz
     - ``clk``
   * - Register port clock, 100 MHz, asynchronous to ``clk``
     - ``reg_clk``
   * - Resets, active low, asserted asynchronously
     - ``rst_n`` (``clk``), ``reg_rst_n`` (``reg_clk``)
   * - Modes
     - ``func`` (functional), ``shift`` (scan shift)
   * - SRAM
     - ``fakeregfile_32x46`` of the ASAP7 platform, behind ``queue_ram``
   * - Clock gate
     - ``ICGx1_ASAP7_75t_R`` behind ``clock_gate``
   * - Synchronizers
     - ``sync_bit`` and ``reset_sync``
   * - Sizing parameter
     - ``AGE_WIDTH`` of ``batch_former``, 32 to 64, planned 64

In ``shift``, ``scan_en`` and ``scan_mode`` are 1, both clocks run at 10 ns
and the resets are held inactive. No other mode is signed off. Scan capture
runs at the shift clock and is timed in shift mode. The scan simulation
covers shift only.


Data flow and pipeline
======================

A descriptor is hashed at the top, written into its bank queue in a slice,
offered as a bank-group candidate to the batch former, picked and driven out
on the grant port. All partition ports are registered inside their partition,
with at most a buffer between pin and flop, so no combinational path crosses
a partition boundary.

Edges are counted from the capture of the descriptor at edge 0.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Edge
     - Where
     - Work
   * - 0
     - top
     - descriptor input register, intake FIFO write
   * - 1
     - top
     - FIFO head (bypassed when the FIFO is empty), hash, queue select, room
       check, send register to one slice, and the FIFO pop loads
       ``credit_return``
   * - 2
     - slice
     - enqueue input register
   * - 3
     - slice
     - SRAM write, or bypass into the head flops when the queue is empty
       after the same cycle's pop
   * - 4
     - slice
     - candidate select, candidate output register
   * - 5
     - batch former
     - candidate input register
   * - 6
     - batch former
     - pick loop, one-hot 16:1 grant multiplexer, grant and pop output
       registers
   * - 7
     - top
     - grant port register, on the pins in cycle 8
   * - 7
     - slice
     - pop input register
   * - 8
     - slice
     - pop applied, with the head cleared, the pick parity toggled, the
       refill read issued, the credit return and the new candidate
       registered
   * - 9
     - slice
     - refill data into the head flops
   * - 9
     - top
     - queue credit counter decremented

Latency
-------

A descriptor driven in cycle 0 into empty queues is captured at edge 0, and
the grant port register loads at edge 7, so the grant is on the pins in cycle
8, one cycle inside the specification's bound of 9. The queues are empty when
every bank queue is empty with all pops applied and the back end holds no
grant of the descriptor's rank, as stated exactly in Snipefish-MCS ports and
registers, section Latency and throughput. The figure does not depend on the
window direction, the bank timers or the last turnaround, because none of
them holds a grant back. A head that is not ready is still offered in the
lowest class, and a window turns at once when its direction has no eligible
work. The back end spaces the DRAM commands itself.

The echo takes a parallel path. The top registers it at its edge 0 and fans it
out at edge 1, and the partitions register it at edge 2 and update their
state at edge 3. A column echo therefore frees a grant credit for the pick at
edge 4. When the back end holds no grant of the rank in cycle 0, its last
column echo for that rank was sampled at edge 0 at the latest, so all of the
rank's credits are free for the pick at edge 6.


Top level
=========

The intake is an 8-deep FIFO with a bypass, followed by the hash at its head.
The hash forms each of the six rank, bank-group and bank bits as the XOR of
address bits 37:11 under a programmed 27-bit mask, so row and column pass
unchanged. The global bank group is ``g = rank * 8 + bank group`` (0 to 15),
and slice ``s = g / 4`` holds local bank group ``l = g % 4``. Slice ``s``
therefore covers rank ``s / 2`` and bank groups ``4 * (s % 2)`` to
``4 * (s % 2) + 3``. Inside a slice a queue is indexed by ``{l, bank, dir}``
(5 bits), and in the top by ``{g, bank, dir}`` (7 bits).

The top keeps one 3-bit credit counter for each of the 128 bank queues and
sends a descriptor only when its queue has room. To keep the hash, queue
select and room check within one cycle, the counters are updated one edge after
a send, from the send register, and the room check of the selected queue asks
for two free places when the send still in the register is for the same queue.
The hash reads its own copy of the address bits of the port register, so that
its inputs are lightly loaded. A descriptor whose queue is full stays at the
head of the FIFO.
Each slice has a send register, and only the addressed slice sees
``enq_valid``.

The echo fan-out sends each record to both slices of its rank, marked as own
or other and with the local bank-group index, and sends NOP to the slices of
the other rank. The four instances are identical and take no parameter.
Rank-wide commands (PREab, REFab, PREsb, REFsb) and the rank-wide
write-to-read timing therefore reach all the bank groups that they affect. The
top also decodes column commands for the batch former's grant credits.

The register file is in the ``clk`` domain. Configuration reaches the
partitions as registered buses.


Queue slice
===========

Storage
-------

Each of the four bank groups has one ``queue_ram`` of 32 words by 46 bits,
addressed by ``{bank, dir, slot}``, so each bank has a 4-entry read queue and
a 4-entry write queue. The entry is ``{tag, hint, row, column}``. The write
port enqueues and the read port refills a head after a pop. The head of each
queue (4 banks, 2 directions) is a 46-bit flop register with a valid bit, next
to the open-row entry and the timers of its bank.

A queue counts as empty after the same cycle's pop. An enqueue into a queue
whose last entry is leaving is bypassed into the head flops and does not
write the SRAM, so a refill never reads the word being written, which the
slice asserts. Both SRAM clocks are gated through ``clock_gate``, by the write
and by the refill read. A head whose refill is in flight is invalid for that cycle
and is not offered, but its queue counts as eligible work (see Candidates).

Same-burst order
----------------

Within a bank and direction the queue is first in, first out. Next to each
entry the slice keeps, in flops, the number of older entries of the opposite
direction in its bank (3 bits) and an 8-bit signature, which is a fixed fold
of row bits 17:0 and column bits 10:4. A head is blocked when one of the
older opposite entries that its count covers has the same signature. A pop of
a bank's queue decrements the count of each entry in the opposite queue of
that bank.

Equal bursts always give equal signatures, and unequal bursts can collide,
which only keeps a pair in order that could have been reordered. The bank's
oldest entry is never blocked, so the rule cannot deadlock. A blocked head is
neither offered nor counted as eligible, so it never holds a window open. The
oldest entry of its bank is then the unblocked head of the other direction,
which keeps that direction eligible.

Bank timers and readiness
-------------------------

Each bank has timers loaded from echoed commands and counted in DRAM clocks
from the programmed values (see Bank timing). A command at phase *p* of cycle
*c* sits at DRAM clock 4 *c* + *p*. A timer of *T* DRAM clocks runs out at
DRAM clock 4 *c* + *p* + *T*, and the bank counts as allowed from the cycle
that contains that DRAM clock.

The slice also keeps, for each bank, the row and precharge hint of the last
popped entry and a 4-bit count of grants in flight, incremented by each pop it
applies and decremented by each echoed column command to the bank, never below
0. The count stays within the rank depth of at most 6. While it is nonzero,
the bank's expected row is the last granted row, or closed when that entry
has its hint set, because the back end then closes the row after the access
with RDA or WRA. Otherwise the expected row is the open row from the echoed
ACT, PRE, PREab, PREsb, RDA and WRA commands.

A head of a bank in tRFC or tRFCsb is not ready until that time has run out,
whatever grants are in flight. Each bank has a refresh flag for this, set by
REFab and REFsb and cleared when the activate timer reaches zero. Outside a
refresh, a head is ready when one of these holds:

* Its row is the expected row and the column timers allow a column command
  (tRCD after ACT, and for a read the write-to-read times).
* The bank is closed and its activate timer has run out, so an ACT is
  possible.
* The bank is open on another row and tRAS, tRTP and write to precharge have
  run out, so a PRE is possible.

While grants are in flight and the expected row differs from the open row, the
slice judges the heads as if the bank were already open on the expected row,
or closed when the expected row is closed, because the back end will bring
the bank into that state. This holds after an explicit PRE too, since the back
end will open the bank again for the grant in flight.

The activate timer holds tRP after PRE, PREab and PREsb, tRFC after REFab and
tRFCsb after REFsb. After RDA or WRA the bank precharges at the later of the
precharge timer (tRAS after the ACT, and the write to precharge of earlier
writes) and the column's own tRTP or write to precharge, and the activate
timer then adds tRP. The precharge timer counts in whole cycles, so this can
be up to one cycle late.

Candidates
----------

Each bank group offers one 52-bit candidate per cycle, with a class of none,
not ready, ready row miss or ready row hit. It chooses among its eight heads:

#. The bank that the batch former forces, if the force names this group,
   with that bank's oldest unblocked head.
#. Otherwise, the best class among unblocked heads in the window direction.
#. Otherwise, the best class in the other direction.

Ties go to a rotating bank pointer, which moves to the bank after each pop
and starts at bank 0 after reset. A forced bank with no head to offer falls
back to the normal choice. The pick parity of a group toggles with each pop
that the slice applies there.

The candidate registered at the edge where a pop is applied carries the
toggled parity and offers nothing from the popped bank. The classes of that
bank's heads were computed before the pop changed its expected row, so they
can be wrong for one cycle.

Each head has a 10-bit saturating age counter that starts when the entry
becomes the head. The slice reports, per bank, whether a head has an age of
at least ``age_limit`` (``bank_aged``) and when the bank's oldest head has
changed (``head_changed``). It also reports its write occupancy, which the
window rule compares with the watermarks, and one credit return per applied
pop with the queue index.

For each bank group and direction the slice reports an eligible bit,
registered with the candidate. It is 1 when the group has an unblocked head
of that direction other than the one it offers as its candidate, or a queue
of that direction whose refill is pending.


Batch former
============

Pick loop
---------

The batch former registers the 16 candidates and picks at most one per cycle.
The pick loop closes in one cycle at edge 6.

#. A candidate qualifies when its class is not none, its bank group is not
   waiting for a pop, its rank has a grant credit, and its direction is the
   window direction after this cycle's update, or it is forced. A candidate
   of class not ready also needs its rank below the not-ready limit, and,
   unless it is forced, no deferred aged bank on its rank (see Age matrix).
#. Candidates are ordered as forced, ready row hit, ready row miss, not ready,
   and within a level the first after a rotating bank-group pointer wins. At
   most one candidate is forced in a cycle (see Age matrix). The
   pointer moves to the group after the one picked, except on a forced pick,
   which leaves it in place. After reset the pointer puts group 0 first. A
   force granted out of turn can otherwise hand the next grant to the group
   picked just before the force. When the forced
   head issues no column soon, for example a read of a bank in REFsb, the back
   end then finds two columns of that group in a row and must hold the second
   for tCCD_L, which costs a column slot at an echo delay of 4 cycles (see
   Throughput).
#. The one-hot drives the 16:1 multiplexer in the same cycle, so the grant
   and pop output registers take the entry that was picked, not one that
   arrives in the candidate register at the same edge.

After a pick the bank group waits until a candidate arrives with the other
pick parity, which shows that the slice has applied the pop. In the pick the
wait is qualified by the candidate input register, so a group picked at edge 6
can be picked again at edge 10. No candidate is granted twice.

The pick loop is the longest path in the design. To keep it short, each
group's one-hot term is formed directly as one wide NOR of what blocks the
group: a forced candidate elsewhere, a qualified candidate of its direction
that ranks ahead of it (higher level, or the same level nearer after the
pointer), or work of the other direction when that direction wins the window.
What does not depend on this cycle's candidates is registered a cycle ahead:
a hold flag per parity for each group, the direction that wins when both
directions have work, the credit availability of each rank, whose counts
are updated from the grant register, and the rank whose force request goes
first, and whether each rank's forced candidate was stalled in the cycle
before. Whether a rank's forced candidate may be served is therefore a few
gates on flops, which join the force match at the gate that forms the forced
term.
Run 2 in runs/ gives the placed slack.

Window
------

The direction is set per window, and the window starts in the read direction
after reset. A direction has eligible work when some bank group offers a
candidate of that direction and is not waiting for a pop, or reports its
eligible bit for that direction. The candidate of a waiting group does not
count, so a head that has just been picked cannot hold a window open.

* Writes start a window when the write occupancy (the sum of the slices'
  write counts) reaches the high watermark, or when reads have no eligible
  work while writes have some.
* Reads start a window when the occupancy falls to the low watermark, or when
  writes have no eligible work while reads have some.
* While both directions have eligible work, a watermark ends a window only
  after it has run for the cost of the turnaround that started it
  (read-to-write cost for a write window, write-to-read cost for a read
  window).
* A window turns at once when its direction has no eligible work and the
  other has some. The pick loop decides this from the registered candidates
  and eligible bits, which arrive together, and the pick of the same cycle
  already uses the new direction.
* A forced pick in the other direction turns the window to that direction and
  restarts its length count.

The batch former never inserts a cycle without a grant to pay for a
turnaround. The costs only weigh the window decision, and the back end spaces
the DRAM commands. The default write-to-read cost of 24 cycles is close to the
90 DRAM clocks (22.5 cycles) that a read waits after a write to its bank
group.

Age matrix
----------

The age matrix is ``AGE_WIDTH`` by ``AGE_WIDTH`` and orders the bank slots by
the time that their oldest head became a head. At 64 there is one slot per
bank. At 32 each slot covers a bank pair, and the age counters stay one per
queue head. A ``head_changed`` report makes its slot the youngest. The matrix
is antisymmetric, so only its upper triangle is stored (2,016 flops at 64,
496 at 32).

A slot whose bank reports an aged head is forced. The search runs over the
slots of each rank on its own, one cycle ahead of the pick loop, and the
oldest forced slot of each rank is registered and sent to its slice as a force
request (at 32 the lower bank of the pair with an aged head, unless the upper
bank is owed its turn). A flop beside the requests holds the rank whose forced
slot comes first in the order. Each rank has its own request so that a rank
without credits, whose forced head cannot be granted, does not hold back the
aged heads of the other rank.

The pick loop treats the candidate of a requested group and bank as forced
and serves it first, but only while it qualifies. Its rank must have a free
credit, and a not-ready head also needs its rank below the not-ready limit.
A rank's request can be served while the rank has a free credit and its
forced candidate was not offered in the cycle before as not ready with the
rank at its not-ready limit (registered from ``force_deferred``). Of two such
ranks, the one that comes first is served, so at most one candidate is forced
in a cycle. While a rank's request waits behind the other rank's, its credits
are closed to its other heads, so the first credit that comes back to it goes
to its forced head. A requested candidate that is not served neither turns
the window nor holds other groups back, and its own group offers nothing else
until it is served.

The requests are chosen again in every cycle from the order as it stands, and
nothing holds a rank's choice while the rank waits for a credit. A request
that moves reaches the pick loop through the slice's input and candidate
registers and the batch former's input register. The forced candidate of a
rank that has waited for a credit is therefore already in the candidate
register when the credit comes back, unless its request has just moved.

A head named by a force request that is found not ready while its rank is at
the not-ready limit is deferred, whether or not its request is served. While a
rank has a deferred bank, only forced candidates of that rank may take a
not-ready credit, so the next one that comes free goes to the deferred head. A
deferred head counts as not aged while it waits.

At 32 each slot keeps a turn bit. When both banks of a rank's oldest forced
slot have aged heads, the lower bank is forced first and the upper bank next,
and a ``head_changed`` of one bank leaves the slot in place while the other
bank still has an aged head that is owed its turn. Snipefish-MCS ports and
registers, section Order of forcing, gives the order and its bound.

A slot's check covers the other slots of its rank, and for a slot of rank 1
also the slots of rank 0, which tells which rank comes first. A row is
therefore still up to 63 inputs wide at 64. The search sits next to the pick
loop, so it is kept in a separate cycle.

Grant credits
-------------

Grant credits are kept per rank. A grant needs its rank's outstanding count
below the rank depth (``CREDIT[3:0]``), and a grant of class not ready also
needs the rank's not-ready count below the not-ready limit (``CREDIT[11:8]``).
Each grant adds one to its rank's outstanding count, and a grant of class not
ready also adds one to the not-ready counts of its rank and bank. The batch
former keeps a 3-bit not-ready count for each of the 64 banks.

An echoed column command of rank *r* to bank *X* returns one credit of rank
*r*. When the not-ready count of *X* is nonzero, the echo also decrements it
and the not-ready count of rank *r*. Both act on the availability flags at the
edge after the echo reaches the batch former's input register, which is edge
3 when the echo is sampled at edge 0, so the credit is used by the pick at edge
4. The back end may serve a bank's grants in any order, so an echo cannot be
matched to its grant, and this rule keeps every count between 0 and its limit.
The counts are compared with the programmed values in every cycle, so a CREDIT
write acts at once. A write outside the legal ranges is refused (see
Snipefish-MCS ports and registers, section Registers).

The not-ready limit is a limit on the counts. When the back end serves a ready
grant of a bank before a not-ready grant of the same bank, the count falls
early and more not-ready grants than the limit can be waiting, up to the rank
depth. We accept this, because a per-grant order bit would need the back end
to tell which grant an echo answers.

We keep the credits per rank so that a rank in refresh, whose heads are all
not ready, cannot hold the credits of the other rank. The not-ready limit
keeps heads that are not ready from taking all the credits of their own rank,
for example during a REFsb while other banks of the rank have row hits.


Register port and resets
========================

The register file is in the ``clk`` domain and holds the timing parameters,
the watermarks, the turnaround costs, the age limit, the grant credit settings
and the hash masks. An access crosses between the clocks by a four-phase
handshake whose idle level is 0 on both sides, through ``sync_bit`` stages.

#. The ``reg_clk`` side captures the request (write, address and data) and
   raises ``req``, only while its synchronized acknowledge ``ack_s`` is 0.
#. The ``clk`` side sees ``req_s`` rise, performs the access, holds the read
   data and raises ``ack``.
#. The ``reg_clk`` side sees ``ack_s``, captures the read data, waits two
   ``reg_clk`` cycles and raises ``cfg_ack`` for one cycle. It drops ``req``.
#. The ``clk`` side drops ``ack`` when ``req_s`` falls.

The held request fields and read data cross as data qualified by the
synchronized request and acknowledge, so they are not sampled while they
change. Because the idle level is 0, a side that leaves reset cannot mistake a
stale level for a new request.

The ``reg_clk`` side has its own ``reset_sync`` of ``rst_n``. Its output
asserts at once, so it passes a ``sync_bit`` stage before the port uses it,
and a sticky flag is set from that stage when a reset is seen after ``req``
rises. The port decides at one edge, from the flag and the stage, whether to
raise ``cfg_ack`` and load ``cfg_rdata``, so all 33 flops take the same
decision from settled state. When a reset is seen, the port drops ``req`` and
raises it again after the reset has ended and ``ack_s`` has fallen, so the
access completes against the registers as they are after the reset.

The two-cycle wait makes every reset that falls after the ``clk`` side
performed the access, and before ``ack_s`` rose, reach the decision. Such a
reset takes two ``reg_clk`` edges through the ``sync_bit`` stage, as ``ack``
does, and the wait gives it those edges with one to spare for a fall close to
an edge. A reset that falls later, in the last two cycles before the
decision, may or may not withhold the answer. When the answer is given, the
access counts as done before the reset. A read then returns the word it read,
and a write took effect and is then cleared by the reset.

After such a reset the ``clk`` side may perform the access twice, and the
``reg_clk`` side discards the acknowledge of the first. This is harmless
because every register access is idempotent. Reads have no side effect, and a
repeated write or write-1-to-clear leaves the same value.

``rst_n`` drives a ``reset_sync`` (two flops, asynchronous assertion,
synchronous release) in the top. Its output is the synchronous reset of all
``clk`` registers in the top and the ``rst_n`` input of each partition, which
registers it once before use. We reset synchronously because no ASAP7 scan
flop has an asynchronous reset. ``reg_rst_n`` has a ``reset_sync`` in the
``reg_clk`` domain.
With ``scan_mode`` at 1 each ``reset_sync`` passes the raw reset, so resets
are controllable in test. What a reset of each domain alone does at the pins
is given in Snipefish-MCS ports and registers, section Resets.


Bank timing
===========

The bank timers and the turnaround model use the DDR5-6400B timing set, in
DRAM clocks of 0.3125 ns and rounded up. The testbench's back-end model uses
the whole table, the block only the parameters with a register field.

.. list-table::
   :header-rows: 1
   :widths: 14 38 18 12 18

   * - Parameter
     - Meaning
     - DDR5-6400B
     - DRAM clocks
     - Register
   * - tRCD
     - activate to column command
     - 16.25 ns
     - 52
     - TIMING0
   * - tRP
     - precharge to next command in the bank
     - 16.25 ns
     - 52
     - TIMING0
   * - tRAS
     - activate to precharge
     - 32 ns
     - 103
     - TIMING0
   * - tRTP
     - read to precharge
     - 7.5 ns
     - 24
     - TIMING0
   * - tWR
     - write recovery
     - 30 ns
     - 96
     - through write to precharge
   * - tWTR_L
     - write to read, same bank group
     - 10 ns
     - 32
     - through write to read
   * - tWTR_S
     - write to read, other bank group
     - 2.5 ns
     - 8
     - through write to read
   * - tRFC
     - REFab to next command in the rank, 16 Gb
     - 295 ns
     - 944
     - TIMING2
   * - tRFCsb
     - REFsb to next command in the bank, 16 Gb
     - 130 ns
     - 416
     - TIMING2
   * - CL
     - read latency
     - 16.25 ns
     - 52
     - model only
   * - CWL
     - write latency, CL minus 2
     -
     - 50
     - model only
   * - BL/2
     - burst of 16, in DRAM clocks
     -
     - 8
     - model only
   * - tCCD_S
     - column to column, other bank group
     -
     - 8
     - model only
   * - tCCD_L
     - column to column, same bank group
     - 5 ns
     - 16
     - model only
   * - tRRD_S
     - activate to activate, other bank group
     -
     - 8
     - model only
   * - tRRD_L
     - activate to activate, same bank group
     - 5 ns
     - 16
     - model only
   * - tFAW
     - four activates in a rank, x4 and x8 devices
     - 10 ns
     - 32
     - model only

The timers count from the WR command, so the register values contain the
write latency and the burst:

* write to precharge = CWL + BL/2 + tWR = 50 + 8 + 96 = 154
* write to read, same bank group = CWL + BL/2 + tWTR_L = 50 + 8 + 32 = 90
* write to read, other bank group = CWL + BL/2 + tWTR_S = 50 + 8 + 8 = 66

The model applies tCCD_L to columns of both directions. It leaves out the
longer write-to-write spacing that DDR5 can require within a bank group.


Partition interfaces
====================

All partition ports are plain vectors. Inputs are registered inside, and
outputs come from flops.

Candidate
---------

A candidate is 52 bits. Group ``l`` of a slice is at ``cand[l*52 +: 52]``, and
in the batch former global group ``g`` is at ``cand[g*52 +: 52]``.

========  ===========  ==============================================
Bits      Field        Meaning
========  ===========  ==============================================
45:0      entry        ``{tag, hint, row, column}``
46        pick parity  toggles with each pop applied in the group
48:47     bank         bank in the group
49        direction    0 read, 1 write
51:50     class        0 none, 1 not ready, 2 ready row miss,
                       3 ready row hit
========  ===========  ==============================================

queue_slice
-----------

The slice has no parameters. Its 406 signal pins are all on the edge facing
the batch former.

.. list-table::
   :header-rows: 1
   :widths: 38 8 10 44

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - ``rst_n`` is the top's synchronous reset, registered once inside
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - two chains, stitched by the flow
   * - ``enq_valid``
     - in
     - 1
     - enqueue into this slice
   * - ``enq_dir``, ``enq_group``, ``enq_bank``
     - in
     - 1, 2, 2
     - direction, local bank group and bank, on the enqueue bus that all four
       slices share
   * - ``enq_entry``
     - in
     - 46
     - stored entry, on the shared enqueue bus
   * - ``echo_code``
     - in
     - 4
     - NOP when the record is for the other rank
   * - ``echo_own``
     - in
     - 1
     - 1 when the record's bank group is in this slice
   * - ``echo_phase``, ``echo_group``, ``echo_bank``
     - in
     - 2 each
     - phase, local bank group (bank group modulo 4) and bank, on the echo bus
       that all four slices share, read only with a code other than NOP
   * - ``echo_row``
     - in
     - 18
     - row of an ACT, on the shared echo bus
   * - ``config_write``
     - in
     - 1
     - one write of TIMING0, TIMING1, TIMING2 or AGE
   * - ``config_select``
     - in
     - 2
     - 0 TIMING0, 1 TIMING1, 2 TIMING2, 3 AGE
   * - ``config_data``
     - in
     - 32
     - the written value, in the register's field layout
   * - ``window_dir``
     - in
     - 1
     - current window direction
   * - ``pop_valid``, ``pop_bank``, ``pop_dir``
     - in
     - 4, 8, 4
     - one pop per local group
   * - ``force_valid``, ``force_group``, ``force_bank``
     - in
     - 1, 2, 2
     - force request
   * - ``cand``
     - out
     - 208
     - four candidates
   * - ``bank_aged``, ``head_changed``
     - out
     - 16 each
     - per bank, index ``l*4 + bank``
   * - ``write_count``
     - out
     - 7
     - write entries in the slice, 0 to 64
   * - ``read_eligible``, ``write_eligible``
     - out
     - 4 each
     - eligible bits per local group (see Candidates)
   * - ``credit_valid``, ``credit_queue``
     - out
     - 1, 5
     - one queue entry freed, ``{l, bank, dir}``

batch_former
------------

The batch former has one parameter, ``AGE_WIDTH`` (default 32). It has 1,208
signal pins. The slice buses are on its west and east edges, next to their
slices, and the echo, configuration and grant pins on its south edge.

.. list-table::
   :header-rows: 1
   :widths: 38 8 10 44

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - two chains, stitched by the flow
   * - ``cand``
     - in
     - 832
     - 16 candidates, ``g = 4 * slice + l``
   * - ``bank_aged``, ``head_changed``
     - in
     - 64 each
     - global bank ``g*4 + bank``
   * - ``write_count``
     - in
     - 28
     - slice ``s`` at ``[s*7 +: 7]``
   * - ``read_eligible``, ``write_eligible``
     - in
     - 16 each
     - eligible bits per global group ``g``
   * - ``echo_column``, ``echo_rank``, ``echo_group``, ``echo_bank``
     - in
     - 1, 1, 3, 2
     - echoed RD, RDA, WR or WRA, decoded by the top
   * - ``write_high``, ``write_low``
     - in
     - 9 each
     - WINDOW
   * - ``read_to_write_cost``, ``write_to_read_cost``
     - in
     - 8 each
     - TURNAROUND
   * - ``grant_credits``, ``nready_credits``
     - in
     - 4 each
     - CREDIT, rank depth and not-ready limit
   * - ``window_dir``
     - out
     - 1
     - to all slices
   * - ``pop_valid``, ``pop_bank``, ``pop_dir``
     - out
     - 16, 32, 16
     - per global group
   * - ``force_valid``, ``force_group``, ``force_bank``
     - out
     - 4, 8, 8
     - per slice
   * - ``grant_valid``, ``grant_data``
     - out
     - 1, 54
     - to the grant port register


Sizes
=====

The block is estimated at 113,000 cells. We check that figure by counting
flops, which are the part of each level that we can count before synthesis,
and then derive the area. An ASAP7 scan flop (``SDFHx1``) is
1.35 x 0.27 um, about 0.36 um². For the other cells we assume an average of
0.085 um². These figures are estimates until the first synthesis.

Flops in one slice:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Flops
   * - Queue heads, 32 of 46 bits and a valid bit
     - 1,504
   * - Order state, 128 entries of 11 bits
     - 1,408
   * - Head age counters, 32 of 10 bits
     - 320
   * - Open-row table, 16 banks of 19 bits
     - 304
   * - Expected row, its hint and grants in flight, 16 banks of 23 bits
     - 368
   * - Bank timers (activate, column and precharge per bank, write to read
       per group and rank)
     - 456
   * - Queue pointers and counts, 32 queues of 7 bits
     - 224
   * - Candidate register
     - 208
   * - Input registers (enqueue, echo, pop, force, configuration)
     - 190
   * - Reports, credit return, parity and pointers
     - 72
   * - Total
     - about 5,000

In the batch former the age matrix dominates: 832 candidate flops, 2,016 in
the matrix, 204 for the grant credits and about 450 for the other inputs,
outputs and the pick state, together about 3,500. At ``AGE_WIDTH`` 32 the
matrix drops to 496 flops and its oldest-slot search to a quarter, which is
why the width moves the size most. The top holds about 2,000 flops: 513 in the
descriptor register and intake FIFO, 384 in the queue counters, 34 in the
send queue and the hash's copy of the address, 208 in the send registers, about 420 in the register file and its
fan-out, and the rest in the echo fan-out, the register port and the grant
port.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 16 12 16 16

   * - Level
     - Cells
     - Flops
     - Cell area
     - Utilization
     - Area
     - Outline
   * - ``queue_slice``
     - 21,000
     - 5,000
     - 3,180 um²
     - 54%
     - 5,890 + 612 um² of SRAM cluster
     - 108 x 60 um
   * - ``batch_former``
     - 20,000
     - 3,500
     - 2,690 um²
     - 50%
     - 5,380 um²
     - 43 x 130 um
   * - ``snipefish`` own cells
     - 9,000
     - 2,000
     - 1,340 um²
     - in channels
     -
     -
   * - Block
     - 113,000
     - 25,500
     -
     -
     -
     - 291 x 144 um

The slice's 6,500 um² fits its 6,480 um² outline to within 1%, and the batch
former's 5,380 um² leaves about 4% of its outline for its long pin edges.

Synthesis and placement
-----------------------

The first synthesis and placement (runs 1 and 2 in runs/) replace the estimates.
Cells are counted after the scan swap, without the synthesis buffers, and the
outline of each partition is sized from that logic area at its utilization
target (the slice with a 1.8 to 1 aspect, the batch former at the height of two
slices and a channel).

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 14 14 14 14

   * - Level
     - Cells (floorplan)
     - Flops
     - Logic area
     - Utilization
     - Cells placed
     - Outline
   * - ``queue_slice``
     - 27,665
     - 5,136
     - 4,270 um²
     - 54.0%
     - 29,660
     - 127.0 x 71.7 um
   * - ``batch_former``
     - 14,206
     - 3,500
     - 2,298 um²
     - 49.5%
     - 16,522
     - 32.8 x 153.4 um
   * - ``snipefish`` own cells
     - 7,911
     - 1,745
     - 1,252 um²
     - in channels
     - 8,918
     - 318.8 x 167.2 um

The slice comes out 32% over its estimate of 21,000 cells at the floorplan,
mostly in the order state and head comparisons, and the batch former 29% under
its 20,000 at ``AGE_WIDTH`` 64. Since 64 is the largest width allowed and the
smaller width would take the batch former further from its estimate (about
half the matrix logic), we keep ``AGE_WIDTH`` at 64. The die is 318.8 x 167.2 um,
a ratio of 1.91, with 9.9 um channels and an 11.7 um south channel.

RTL freeze
----------

The RTL is frozen at commit 0ee192d, the last change to rtl/. The first full
pass (run 3 in runs/) took every level to routing and GDS on it without an RTL
change. Global routing reached zero overflow at every level with layer settings
alone, while detailed routing of the batch former still leaves thousands of
violations over the age matrix (see run 3). ``AGE_WIDTH`` 32, which the
specification allows, would take three quarters of the matrix away, and is the
first change to weigh if a wider outline does not settle it. From here on an
RTL change needs a reason from a report, a review finding or a failing test,
written in its commit.

The outline follows from the utilization targets on the synthesized netlists of
that commit. Areas are those of the floorplan stage (after the scan swap,
without synthesis buffers), and every size is rounded up to the 0.432 um grid
of the partitions.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 14 34

   * - Level
     - Logic area
     - Macro area
     - Target
     - Outline
   * - ``queue_slice``
     - 4,270.2 um²
     - 408.6 um²
     - 54%
     - core 8,663 um² at an aspect of 1.8 with a 1.08 um margin,
       127.008 x 71.712 um
   * - ``batch_former``
     - 2,297.5 um²
     - none
     - 50%
     - two slices and a channel high (153.360 um), 32.832 um wide
   * - ``snipefish``
     - 1,252.0 um²
     - the five partitions
     - channels
     - 318.816 x 167.184 um

The die width is three 9.936 um channels, two slices, the batch former and a
2.16 um east margin (3 x 9.936 + 2 x 127.008 + 32.832 + 2.16 = 318.816 um). The
height is the 11.664 um south channel, the batch former and a 2.16 um north
margin (11.664 + 153.360 + 2.16 = 167.184 um). The die area is 53,301 um² and the
ratio 1.91. These figures are the outline goal (``die_area_um2`` of the top
level at 53,301 um²).


Changes after the first full pass
---------------------------------

Run 3 took every level to GDS on the frozen RTL and showed two faults that
settings cannot fix. Both change the architecture, so they were reviewed like
the plan (see the design review, DR-32 onwards).

**Sizing parameter.** The block is sized at about 113,000 cells, and run 3
placed about 144,000 with ``AGE_WIDTH`` at 64 (slice 29,660 x 4, batch former
16,522, top 8,918). The sizing parameter is set to come nearest the block's
size, so ``AGE_WIDTH`` is now 32. Each slot of the age matrix then covers a
bank pair (banks 0 and 1, or 2 and 3, of one bank group), and the age counters
stay one per queue head. The same run showed the matrix at 64 overflowing global
routing by 11,268 at the platform derate and the router not converging over it,
so the smaller matrix is also the routability fix. The testbench runs at the
width that is built, and its age checks follow the bound for 32. Nothing is cut
from the function and nothing is added to reach a size. The batch former's
outline is derived again at 50% from the new synthesis at the same height. The
die stays 318.816 x 167.184 um. The width that the batch former gives up goes
to the three vertical channels, 11.664 um each (27 steps of the 0.432 um
grid of the partitions, inside the 12 um limit), and what is left to the east
margin. The west channel runs along the die edge, so a west margin would widen
it past 12 um.

The synthesis of run 4 gives these sizes, which replace the planned ones. Cells
and areas are those of the floorplan stage (after the scan swap, without
synthesis buffers), and outlines are rounded up to the 0.432 um grid.

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 16 14 24

   * - Level
     - Cells
     - Flops
     - Logic area
     - Estimate
     - Outline
   * - ``queue_slice``
     - 27,712
     - 5,164
     - 4,286.1 um²
     - 21,000
     - 127.440 x 71.712 um at 54.0%
   * - ``batch_former``
     - 8,103
     - 2,074
     - 1,396.2 um²
     - 20,000
     - 20.736 x 153.360 um at 49.7%
   * - ``snipefish`` own cells
     - 7,696
     - 1,598
     - 1,188.2 um²
     - 9,000
     - in the channels
   * - Block
     - 126,647
     -
     -
     - 113,000
     - 318.816 x 167.184 um

The block comes out 12% over its estimate, all of it in the slices, and the
batch former at 32 well under its own. With the batch former at 64 (14,206
cells in run 3) the block would be about 132,800, so 32 is the nearer setting. The east margin is 8.208 um and
the north margin 2.160 um.

**Crossing demand at the top.** The partitions block M1 to M6 and M7 is
vertical, so the top has no horizontal track over a partition. Every west to
east net of the top passes through the south channel under the batch former,
which is 11.664 um tall and also holds the intake, the echo fan-out and the
grant port. Run 3 found 502 such nets, global routing closed only at full
capacity, and the clock leaves in the channel were detoured (220 ps against 87
ps at FF). We now send each kind of data across once:

* One enqueue bus (direction, local bank group, bank, entry, 51 bits) goes to
  all four slices, with one ``enq_valid`` per slice. The intake sends at most
  one descriptor a cycle, so the per-slice buses carried the same data.
* One echo bus (phase, local bank group, bank, row, 24 bits) goes to all four
  slices. Only ``echo_code`` (NOP for the other rank) and ``echo_own`` stay per
  slice.
* The slices no longer take the timing parameters and the age limit as 96
  static wires. The register file forwards each performed write of TIMING0,
  TIMING1, TIMING2 and AGE on a configuration write bus (``config_write``,
  ``config_select`` of 2 bits, ``config_data`` of 32 bits), and every slice
  keeps its own copy of those fields with the same reset values. The copies
  are written two cycles after the register file's, long before ``cfg_ack``
  can reach the pins, so a read always returns what the slices use.

The slice's ports change accordingly (see Partition ports). One slice abstract
still serves all four places. The crossings by interface are counted by the
flow on the placed top (report ``crossings`` of the placement stage) and given
under Channels, against the channel's horizontal tracks.

**Routing margins.** Global routing keeps a derate on every layer at every
level. A level that overflows with it is a floorplan, pin or RTL problem and is
fixed there, not by routing at full capacity.

**Budgets.** The first budget set holds partition inputs at a minimum delay of
0 from the mean register clock arrival, which cost each slice about 1,900 hold
buffers in run 3. The single rebudget after the first flat run with extracted
parasitics sets the minimum and maximum delays from the worst of the four
slice placements. Both sets are kept under constraints/ with their per-instance
port slack.


Floorplan
=========

The outline is about twice as wide as tall, because the chip allots the block
a strip along the back end. The batch former stands in the middle, full
height, with two slices on each side, so each slice abuts the batch former
across one channel and the 16 candidate buses are short. ``u_slice0`` (west)
and ``u_slice1`` (east) are next to the south channel, and ``u_slice2`` and
``u_slice3`` above them pay the longer descriptor, echo and credit wires.

::

    north
    +----+--------------+----+---------+----+--------------+
    |    |   u_slice2   |    |         |    |   u_slice3   |
    |    |      R0      |    |         |    |      MY      |
    |    +--------------+    |         |    +--------------+
    | W  |   channel    | ch | u_batch | ch |   channel    |
    | ch +--------------+    |         |    +--------------+
    |    |   u_slice0   |    |         |    |   u_slice1   |
    |    |      R0      |    |         |    |      MY      |
    +----+--------------+----+---------+----+--------------+
    | south channel: intake and register file (west),      |
    | echo fan-out, grant port register (east of centre)   |
    +------------------------------------------------------+
      desc_*  credit_return  clk rst_n  echo_data  grant_*

Outline
-------

With a 1 um margin between core and die on all four sides, 10 um channels, a
12 um south channel and slices of width *w* and height *h*, the die is
2 *w* + 75 um wide and 2 *h* + 24 um tall. A slice area of 6,480 um² and a
width of twice the height give *h* = 60.4 um, so we take 108 x 60 um:

* width = 1 + 10 + 108 + 10 + 43 + 10 + 108 + 1 = 291 um
* height = 1 + 12 + 60 + 10 + 60 + 1 = 144 um, of which the batch former
  takes 60 + 10 + 60 = 130 um

The ratio is 2.02. The first placement replaced these estimates, and the
outline fixed at RTL freeze is derived under RTL freeze above.

Channels
--------

The channels carry the top's wiring and its few cells. The top's 1,340 um² of
cells take about 13% of the 10,400 um² outside the partitions, so the widths
are set by wiring, repeaters and hold buffers rather than by cells.

The south channel is the busiest, because it is the only west to east path
of the top: the partitions block M1 to M6 and M7 is vertical. Each kind of
data crosses the batch former once, and every unit of the top is kept on its
own side by a placement fence (flow/place.tcl): the register file and register
port at the foot of the west channel, the intake in the south channel west of
the batch former, its enqueue send registers at the foot of the channel beside
the west slices, the echo fan-out under the batch former and the grant port
register east of it. The nets that must cross, counted by interface on a
trial placement of the top:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Interface
     - Nets
   * - Enqueue bus and the east slices' valids
     - 53
   * - Echo bus and the west slices' code and own bits
     - 47
   * - Configuration write bus
     - 35
   * - Credit returns of the east slices
     - 12
   * - Scan chains
     - 17
   * - Clock, reset and window direction
     - 3
   * - Total
     - 166

The channel is 11.664 um tall and holds 301 M2, 243 M4 and 182 M6 horizontal
tracks, less 36 M2 tracks under the rails and 26 M6 tracks under the grid's
vias. At the platform's 25% derate M4 and M6 alone give about 300 tracks, so
the crossing nets use about half of them and leave M2 to the channel's own
cells. The flow's crossings report on the placed top fails above 200 nets,
and the figure of each run is in its record. Run 3, before these changes,
counted 490 by the same report (502 by an earlier count), most of them
internal nets of the intake and the register file spread along the channel.

Repair buffers can undo the single crossing. The batch former is only
20.7 um wide, so a west slice's pin stands closer to the east slice's pin
across from it than to the slice above, and the placer's repair clusters
the two into one buffer tree. Once the top's constraints held 320 ps at the
slices' pins (run 8), that gave two crossings for every bit of the
configuration, echo and enqueue buses, 262 in all. Before global placement
the flow therefore gives each net with loads on both sides a buffer for the
far side, held beside the batch former's edge while the placer runs, and two
buffers where the driver stands under the batch former (the echo fan-out).
Run 8's placed top then counted 149 crossings.

Each vertical channel carries the upper slice's enqueue, echo, configuration
and credit wires north (about 110 now), against 324 + 243 tracks on M3 and M5
in 11.664 um, and the top can also use M7 over the slices.

Partitions and macros
---------------------

All slice pins are on the edge that faces the batch former, its east edge in
R0, with the descriptor, echo, credit and configuration pins at its south end.
The east slices are mirrored about the vertical axis (MY), so one slice
abstract serves all four. The 406 slice pins fit that 71.7 um edge on every
second M4 track (747 places). The batch former's 554 pins per long edge use
36% of the places on every second M4 track of its 153.4 um.

The four SRAMs of a slice (6.08 x 16.8 um each, pins on one long side on M4,
obstructions up to M4) form a cluster of two columns of two at the slice's
outer edge, about 17 x 36 um. They are all mirrored so that their pins face
the logic. A gap of about 4 um in front of each column holds its hold
buffers, and the outer column's nets cross the inner one on M5 and M6, which
the macro does not block. Four SRAMs in one column would need 67 um and do not
fit in the slice.

Top logic sits only in the channels. The intake and register file are at the
south-west, the echo fan-out and the clock entry under the batch former, and
the grant port register at the south edge east of centre.

Pins
----

The top's wide interfaces sit on the south edge in the back end's west-to-east
order. The register port and scan are on the west edge.

=====================  ====================================================
Edge                   Pins, in order
=====================  ====================================================
South, west to east    ``desc_valid``, ``desc_data``, ``credit_return``,
                       ``clk``, ``rst_n``, ``echo_data``, ``grant_valid``,
                       ``grant_data``
West, south to north   ``cfg_req``, ``cfg_write``, ``cfg_addr``,
                       ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``,
                       ``reg_clk``, ``reg_rst_n``, ``scan_en``,
                       ``scan_mode``, ``scan_in``, ``scan_out``
=====================  ====================================================

The south edge holds 147 pins on 291 um and the west edge 101 on 144 um.


Clocks and timing budgets
=========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 1.25 ns
     - 800 MHz, enters under the batch former
   * - ``reg_clk``
     - 10 ns
     - 100 MHz, asynchronous to ``clk``, west edge
   * - shift
     - 10 ns
     - both clock pins in ``shift`` mode

``clk`` enters under the batch former, and each slice has its clock pin at
mid-height on its edge facing the batch former, so the top's tree is a short
symmetric trunk, balanced to the partitions' clock-pin latencies. Inside each
partition a single clock buffer sits beside the clock pin and drives the
register tree and the clock gates' tree. Without it the two trees part on the
top's wire into the pin, and the derates on that wire are pessimism that no
common path takes back (run 6's flat timing at FF found 173 ps and 210 ps on
the wire to the two roots in one slice, and 16 ps less hold than the slice
alone). The registers on the top's own port paths are kept within 2% of the
period of their mean arrival after the tree. A leaf whose registers arrive
earlier than that gets a buffer, because the tree builder balances the
branches behind clock gates only coarsely. Uncertainty
is 38 ps for setup and 8 ps for hold on all clocks. Derates are 5% early and
late on cells and nets, and 10% on the SRAM's delays. The SRAM's setup and
hold checks are those of its typical model, since its Liberty is typical only.
Setup is closed at SS (0.63 V, 100 C), and hold at SS and FF.

The only crossings are in the register port and the reset synchronizers. The
request and acknowledge bits enter ``sync_bit`` stages, and the held request
fields and read data are sampled only after their qualifier has passed two
flops. Each crossing path is bounded by a maximum delay of one ``clk`` period
(1.25 ns) without clock latency, with hold not checked, because the data is
stable for at least two cycles of the receiving clock before it is sampled.
``rst_n`` and ``reg_rst_n`` reach only the asynchronous inputs of their reset
synchronizers.

South-edge budgets
------------------

The port budgets are given with the ports in Snipefish-MCS ports and
registers, section Ports. They count from the mean clock arrival at the port
registers, so each leaves the period less the budget and the setup
uncertainty for the path between pin and register. In the constraints each
port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

=======================  ============  ==============================
Port                     Budget (ps)   Left inside (ps)
=======================  ============  ==============================
``desc_*`` in            500           1250 - 500 - 38 = 712
``echo_data`` in         560           1250 - 560 - 38 = 652
``credit_return`` out    500           1250 - 500 - 38 = 712
``grant_*`` out          625           1250 - 625 - 38 = 587
``cfg_*`` in and out     4,000         10000 - 4000 - 38 = 5,962
=======================  ============  ==============================

South-edge inputs are registered at once and outputs come from flops, and
these registers are placed at their pins, so the margins cover a short wire
and a buffer.

Partition port budgets
----------------------

In the first budget set, each partition port has an input delay of 900 ps and
an output delay of 900 ps in the partition constraints. Each partition then
keeps 350 ps of the period inside for its port register and pin buffer, and a
path between two partitions splits as follows.

=============================================  ==========
Part of the path                               ps
=============================================  ==========
Source partition, register to output pin       350
Top channel wiring and repeaters               512
Destination partition, input pin to register   350
Setup uncertainty, once                        38
Total                                          1250
=============================================  ==========

So the top has 1250 - 350 - 350 - 38 = 512 ps for the channel wiring. Each
partition also meets 38 ps of uncertainty inside its 350 ps, so a
flat path has 2 x 38 = 76 ps more than the table shows. The longest top
wires run between the intake at the south-west and ``u_slice3``, about
220 um for its enqueue bus and for its credit return. The enqueue bus leaves
a send register and has the 512 ps. The credit return feeds the queue
counters, so it has 1250 - 350 - 38 = 862 ps for wire and top logic
together. The first placement gives their delay.

One slice constraint set serves all four instances, so the budget must hold
for the farthest slice as for the nearest. After the first flat run with
extracted parasitics across both levels, we set the budgets once more from
the per-instance port slack. That second set, with the slack of each
instance, is added here from the run.

Run 6 was that first flat run. We measure, at each partition port, the delay
that the top actually delivers, counted as the partition's constraints count
it from the instance's mean register clock arrival, and take the latest at SS
and the earliest at FF over the four slices. The rebudget set adds 25 ps to
the latest and takes 10 ps off the earliest, since a partition's own
extraction reads hold 4 to 6 ps better than flat timing and a rebuilt
partition moves its input cells. The partition's hold repair keeps another
10 ps. We first took 20 ps off the earliest, but then the slice's enqueue
inputs (878 ps latest, -12 ps earliest) left no room between setup and hold
for the delay cells, which are about three times slower at SS than at FF,
and hold after the clock tree came out at -15.6 ps. The main changes against
the first set are below (ps, from ``constraints/budgets/``).

========================================================  =========  ========
Port group                                                First set  Rebudget
========================================================  =========  ========
Slice ``config_*``, min                                   0          73
Slice ``config_*``, max                                   900        692
Slice ``window_dir``, ``pop_*``, ``force_*``, min         0          -16
Slice ``enq_*``, max                                      900        878
Slice ``cand`` and flags, outputs, max                    900        401
Batch former configuration, min                           0          93
Batch former ``cand`` and flags, min                      0          14
Batch former ``cand`` and flags, max                      900        397
Batch former ``window_dir``, ``pop_*``, ``force_*`` out   0          -42
========================================================  =========  ========

A negative minimum means the top delivers the data ahead of the partition's
mean clock arrival, so the rebudget asks more hold padding there than the
first set did. Run 7 is the first layout built on the rebudget set.


Throughput
==========

The intake's credit loop is 3 cycles (descriptor captured at edge 0, credit
loaded at edge 1 and sampled at edge 2, next descriptor in cycle 3), so its 8
credits sustain one descriptor per cycle and leave 5 for the back end's
pipeline and short waits for a full queue.

The pick loop gives one pick per cycle. A bank group picked at edge 6 shows
its pop through the new pick parity at edge 9 and can be picked again at edge
10, 4 cycles later. When its next head is a refill from the SRAM, the head
flops load at edge 9, the candidate at 10, and the pick can come at edge 12,
6 cycles later.

One column every two cycles is 8 DRAM clocks, which is tCCD_S. Within one
bank group the DRAM allows a column only every tCCD_L = 16 DRAM clocks (4
cycles), and a stream of row hits from one queue needs a refill for each, so
one bank group alone gives one grant every 6 cycles. With *k* bank groups in
rotation the interval is the larger of 2 and 6 / *k* cycles, so three bank
groups are enough for one column every two cycles. The specification asks for
it over four or more, which leaves the refill loop 25% of margin (6 / 4 = 1.5
cycles).

The credits of a rank must cover the grant credit loop. A grant picked at
edge 6 is on the pins in cycle 8. If the back end echoes its column command
*b* cycles later, the echo is sampled at edge 8 + *b*, and the credit can be
used by the pick at edge 12 + *b*, 6 + *b* cycles after the first. One grant
every two cycles to one rank needs 6 + *b* to be at most twice the credits
that its row hits can use. In a REFsb the grants to the refreshing banks are
not ready, and up to the not-ready limit *N* of them hold credits for all of
tRFCsb, so the row hits keep *D* - *N* of the rank depth *D*. Grants to the
refreshing banks judged ready before the block saw the REFsb hold credits
too, *h* of them, so the row hits keep *D* - *N* - *h* (Snipefish-MCS ports
and registers, section Echo delay and column rate). We set *D* = 6, which is
the most the back end's grant buffer takes per rank, and *N* = 1, which is the
least that keeps the latency bound for a head that is not ready, and bound the
back end's echo delay at *b* = 4. Then 6 + 4 = 2 (6 - 1), and with *h* = 0 the
rate of one column every two cycles holds on a rank in REFsb as well. With
*N* = 2 and the same back end the rate on that rank would fall to one column
every 2.5 cycles.


Power, layers and Vt
====================

Static IR drop is limited to 2% per rail, 14 mV of the 0.7 V typical supply at
which the analysis runs. Because the drops of the two levels add, the limit is
shared as 0.6% (4.2 mV) inside each partition and 1.4% (9.8 mV) at the top.
The top's grid carries the current of the whole block across the die to the
partitions' supply pins, while a partition's grid spans only its outline,
so the top gets the larger share.

Each SRAM is taken at 1.5 mW, 6 mW per slice and 24 mW for the block. An
ungated ``fakeregfile_32x46`` draws 1.345 pJ per clock edge on each of its
two clocks, 4.3 mW at 800 MHz, so both clocks are gated. The write clock then
runs only for an enqueue and the read clock only for a refill. Once the
queues of a bank group are full, enqueues into it are limited by its pops, at
most one every 4 cycles, and so are the refills. An enabled cycle costs two
edges, 2.69 pJ, on each clock, which gives 2 x 2.69 pJ x 200 MHz = 1.08 mW per
SRAM. Short bursts, such as the 32 writes that fill an
empty bank group, run above this for a few dozen cycles. The first power run
with the workload's activity gives the power of each level, and the IR figures
follow from it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Signal routing
     - Supply
   * - ``queue_slice``, ``batch_former``
     - M1 to M6
     - grid up to M6, VDD and VSS pins on M6
   * - ``snipefish``
     - M1 to M7
     - grid on M8 and M9, whose straps are its supply pins

Inside the slices, M5 straps over the SRAMs reach their M4 supply pins.
At the top, the via stacks from M5 to M8 and from the partitions' M6 pins to
M9 leave pads on M6 and M7 as large as the array of cuts. The rules allow
640 nm across each layer's direction, so the M5 stack keeps to 6 rows (a
444 nm pad) and the partition stack to 4 columns (a 630 nm pad).

SLVT cells stay at or below 25% of the cells of each level, because the
leakage budget covers 24 copies of the block. Synthesis maps to RVT and LVT
cells, only timing repair may use SLVT, and the flow counts them per level.


Scan
====

All flops but those in ``sync_bit`` and ``reset_sync`` are on scan chains,
and clock gates take ``scan_en`` on their test enable. Each partition
declares two chains as ports in its RTL, and the flow stitches them by
location. The top joins them with the top's flops into 11 chains on the west
edge.

Once the clock tree is built, each chain is regrouped so that the flops of
one clock leaf follow each other, in their order by location. A shift hop
between flops on different leaves sees the skew between the leaves with no
logic to absorb it, so it needs hold buffers. On run 4's slice placement the
regrouping cut the leaf changes along the chains from 3,742 to 726 and the
hold buffers of the clock tree stage from 1,926 to 570.

==========  ==============================================================
Top chain   Contents
==========  ==============================================================
0 to 7      chain *c* of slice *k* as top chain 2 *k* + *c*, with a share of
            the top's ``clk`` flops at its head
8, 9        the batch former's two chains, with a share of the top's
            ``clk`` flops at the head
10          the top's ``reg_clk`` flops alone
==========  ==============================================================

A slice chain holds about 2,500 flops and takes about 200 of the top's, so
the longest chain shifts in about 27 us at 100 MHz. The ASAP7 scan flop has
only an inverted output, so the chains invert at some stages, and the scan
simulation takes this into account. No chain ends on the first stage of a
synchronizer.


Verification
============

The self-checking testbench ``snipefish_tb`` drives descriptors, a back-end
model that issues DRAM commands with the timing above and echoes them, and the
register port. It is written from Snipefish-MCS ports and registers and
checks its rules. Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and
prints a ``CASE name PASS`` or ``FAIL`` line for each directed case.

Besides the directed cases, the scoreboard checks every grant: exactly once,
its fields, same-burst and same-queue order, the bank-group spacing, the
row-hit flag where the bank state settles it, the grant-credit rule (grants
before the cycle less the column echoes up to 6 cycles before, below the rank
depth), the latency into empty queues, and the age bound with the order of
forcing. The order of forcing depends on ``AGE_WIDTH``, which the bench may
neither set nor read inside the design. It reads the default from
``rtl/batch_former.sv``, fails when the top sets the parameter or the value is
not 32 or 64, and applies the pair rules at 32 and one slot per bank at 64.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Covers
   * - ``workload``
     - sustained same-direction row hits over four or more bank groups with a
       mixed tail, both figures, the activity for power; row hits to a rank
       whose banks take turns in REFsb with the back end at an echo delay of 4
   * - ``latency``
     - latency into empty queues after each direction, during tRAS, tRFC and
       tRFCsb, row hits of both directions in every bank of two groups; a
       not-ready read that waits for a held not-ready grant; the credit
       returned 6 cycles after an echo; a group picked again every 4 cycles
   * - ``order``
     - same-burst reads and writes in both orders, same row in another burst,
       columns inside one burst, same-burst chains through every queue slot,
       a blocked head that must not hold its window, the window turn past a
       held-back refill
   * - ``pick_race``
     - forces and PREab during row-hit streams, a bypass into a second bank of
       a group one cycle before its pick, pop and enqueue on a one-entry queue,
       reads of every ordered pair of groups that become pickable in the same
       cycle
   * - ``refresh``
     - PREab, REFab, PREsb and REFsb in both slices of a rank, the per-rank
       credits during REFab with row hits to the other rank, the row-hit flag
       with grants in flight, with the precharge hint and after the latest
       grant in flight
   * - ``starve``
     - the age bound and the order of forcing at the width built, aged heads
       in every bank, one aged head in every bank released one credit at a
       time in five orders, aged not-ready heads deferred at the not-ready
       limit in every bank, a write behind its group's read candidates, the
       low watermark from both sides and the minimum window length
   * - ``banks``
     - the row-hit flag in every bank after PREab and with grants in flight,
       readiness with a not-ready limit of 0 (tRP, tRAS, tRTP, tRFC, tRFCsb,
       write to read, write to precharge), the return of not-ready counts, an
       echo of a ready grant that lowers a bank's not-ready count
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, an echo, a descriptor and a register
       access in the first cycle after it, the acknowledge crossing at
       ``rst_n``, not-ready counts cleared by the reset, the back end's duties
       after the reset
   * - ``reset_reg``
     - ``reg_rst_n`` alone in mid-traffic, a write raised in each of the first
       six ``reg_clk`` cycles after it and one held through it, a request made
       and dropped inside it
   * - ``registers``
     - each register and its reset value, a refused hash write, hash
       remapping, CREDIT changes and a refused CREDIT write
   * - ``random`` (two seeds)
     - random mixes with all checks on

The workload run prints ``FIGURE column_interval_cycles`` (at most 2.0),
``FIGURE column_interval_refsb_cycles`` (at most 2.0, every column of a rank
in REFsb with an echo delay of 4, the refreshed banks carrying no row hits) and ``FIGURE empty_latency_cycles`` (at most
9, the design gives 8). Project scripts add a scan shift simulation through
each chain, a four-state simulation in which no control output is unknown
after reset, and flat timing across both levels.


Protocol models
===============

The queue and pick protocol (enqueue, bypass, pop, refill, pick parity, force
and the grant credits) is model-checked in Murphi before its RTL is written.
What each model contains, what it leaves out, the decisions it forced and its
results are described in `Protocol models <protocol_models.html>`__.


References
==========

The documents below describe older DRAM generations. We use them only for
the names of the bank timing set, and take the values from the DDR5-6400B
speed bin.

* *genesys_ddr2*, DDR2_Mem top level (OpenCores), module parameter list:
  TRCD (active to read or write), TRP (precharge to command), TRAS (active to
  precharge), TRTP (read to precharge), TWR (write to precharge), TWTR (write
  to read) and TRFC (refresh to refresh or active).
* *DDR PHY phy_init*, section Mode register programming: CAS latency and CAS
  write latency (CWL).
