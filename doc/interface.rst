=================================
Snipefish-MCS ports and registers
=================================

Snipefish-MCS is the reorder front end of one DDR5 subchannel. The controller
back end sends it one transaction descriptor per cycle against credits, and
the block hands back at most one granted transaction per cycle, in an order
that favours open rows, keeps bank groups busy and limits read/write
turnarounds. The back end issues the DRAM commands itself and echoes each of
them, refresh included, so that the open-row table and bank timers inside the
block follow the DRAM. A register port on a separate clock holds the timing
parameters, the watermarks and the address hash.

Everything here can be seen at the pins, and a testbench can check it without
looking inside the block. The partitions, the pipeline and the floorplan are
described in the Snipefish-MCS specification.


Cycles and edges
================

Timing in the ``clk`` domain is counted in rising edges of ``clk``. An input
driven in cycle *n* is sampled at edge *n*, at the end of that cycle, and an
output that the block loads at edge *n* is on the pins in cycle *n* + 1. In
the examples a descriptor is driven in cycle 0. The ``reg_clk`` side is
counted the same way in ``reg_clk`` cycles.

A DRAM clock is 0.3125 ns (DDR5-6400), so one ``clk`` cycle holds four DRAM
clocks, numbered 0 to 3 as the *phase*.


Ports
=====

The wide interfaces are on the south edge of the block, next to the back end,
and the register port and scan are on the west edge. Budgets are maximum
external delays, counted from the mean clock arrival at the port registers,
with a minimum of 0. In functional mode ``scan_en`` and ``scan_mode`` are held
at 0.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 14 22 29

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Use
   * - ``clk``
     - in
     - 1
     - 800 MHz
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, active low
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - input 500 ps
     - descriptor present
   * - ``desc_data``
     - in
     - 56
     - ``clk``
     - input 500 ps
     - descriptor
   * - ``credit_return``
     - out
     - 1
     - ``clk``
     - output 500 ps
     - one descriptor credit for each cycle high
   * - ``echo_data``
     - in
     - 32
     - ``clk``
     - input 560 ps
     - command echo, one record per cycle
   * - ``grant_valid``
     - out
     - 1
     - ``clk``
     - output 625 ps
     - grant present
   * - ``grant_data``
     - out
     - 54
     - ``clk``
     - output 625 ps
     - granted transaction
   * - ``reg_clk``
     - in
     - 1
     - 100 MHz
     -
     - register port clock, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     -
     - register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``reg_clk``
     - input 4 ns
     - access request
   * - ``cfg_write``
     - in
     - 1
     - ``reg_clk``
     - input 4 ns
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - ``reg_clk``
     - input 4 ns
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``reg_clk``
     - input 4 ns
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``reg_clk``
     - output 4 ns
     - access done, one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - ``reg_clk``
     - output 4 ns
     - read data, valid with ``cfg_ack``
   * - ``scan_en``
     - in
     - 1
     - static (0)
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static (0)
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 11
     - shift, 100 MHz
     - input 4 ns
     - chain inputs
   * - ``scan_out``
     - out
     - 11
     - shift, 100 MHz
     - output 4 ns
     - chain outputs, no meaning in functional mode

The south edge carries, from west to east, the descriptor port,
``credit_return``, ``clk`` and ``rst_n``, the echo and the grant port.


Descriptor port
===============

A descriptor is taken in each cycle in which ``desc_valid`` is 1. It names
the direction, a tag that the back end uses to match the grant with its
data, a precharge hint and a 38-bit address (``desc_data[37:0]``).

========  ===================  ==========================================
Bits      Field                Meaning
========  ===================  ==========================================
10:0      column               column address
28:11     row                  row address
30:29     bank                 bank in its bank group
33:31     bank group           bank group
34        rank                 rank
37:35     channel select       used only by the hash, not stored
38        precharge hint       1 when the back end closes the row after
                               this access (RDA or WRA)
54:39     tag                  returned unchanged with the grant
55        direction            0 read, 1 write
========  ===================  ==========================================

The rank, bank group and bank that the block uses come from the hash below,
not from bits 34:29 directly. Row, column, hint and tag pass through
unchanged.

Descriptor credits
------------------

The back end starts with no descriptor credits. After ``rst_n`` ends,
``credit_return`` returns the intake FIFO depth of 8 credits, one pulse per
cycle, and from then on one pulse for each descriptor that leaves the intake
FIFO for its queue. A pulse is ``credit_return`` high for one cycle and is
worth one credit. The back end spends one credit on each descriptor. A
descriptor sent without a credit is a protocol error, after which the
behaviour of the block is undefined.

A descriptor driven in cycle 0 leaves the FIFO at edge 1 and its credit is on
the pins in cycle 2. The back end can send against it in cycle 3, so eight
credits keep the port busy every cycle. When more than one credit is due in a
cycle, for example while the credits after reset are still being returned,
the others follow in later cycles and none is lost. Since the last reset, the
pulses seen never exceed 8 plus the descriptors accepted.

The FIFO is served in order, and a descriptor leaves it only when its bank
queue has room. A descriptor whose queue is full therefore holds all later
descriptors behind it, and the back end sees its credits come back more
slowly. ``CONTROL.intake_stop`` also keeps descriptors in the FIFO.


Address hash
============

The hash maps each descriptor to rank, bank group and bank. Its source is the
27 address bits 37:11 (channel select, rank, bank group, bank and row), so
source bit *j* is address bit 11 + *j*. Each of the six output bits is the XOR
of the source bits that its mask selects::

    out[i] = XOR over j of (addr[11 + j] AND HASHi[j]),  i = 0 .. 5

======  =================  =========================  ==============
Mask    Output bit         Reset value                Selects
======  =================  =========================  ==============
HASH0   bank[0]            ``0x0004_0000`` (bit 18)   address bit 29
HASH1   bank[1]            ``0x0008_0000`` (bit 19)   address bit 30
HASH2   bank group[0]      ``0x0010_0000`` (bit 20)   address bit 31
HASH3   bank group[1]      ``0x0020_0000`` (bit 21)   address bit 32
HASH4   bank group[2]      ``0x0040_0000`` (bit 22)   address bit 33
HASH5   rank               ``0x0080_0000`` (bit 23)   address bit 34
======  =================  =========================  ==============

After reset the hash is the identity, so the grant carries the descriptor's
own rank, bank group and bank. As an example, to spread neighbouring rows over
two bank groups we can write ``HASH2 = 0x0010_0001``, which makes bank group
bit 0 the XOR of address bit 31 and row bit 0 (address bit 11).

The masks should form an invertible map. If two different addresses hash to
the same rank, bank group, bank, row and column, they are one DRAM location,
and the block treats them as one (see Requests that meet).


Grant port
==========

A grant is ``grant_valid`` high for one cycle with ``grant_data``. There is at
most one grant per cycle, and there is no back-pressure, so the back end must
take each grant. ``grant_data`` has no meaning while ``grant_valid`` is 0.

========  ===================  ==========================================
Bits      Field                Meaning
========  ===================  ==========================================
10:0      column               from the descriptor
28:11     row                  from the descriptor
29        precharge hint       from the descriptor
45:30     tag                  from the descriptor
47:46     bank                 hashed
50:48     bank group           hashed
51        rank                 hashed
52        row hit              hint, see below
53        direction            0 read, 1 write
========  ===================  ==========================================

Bits 45:0 are the stored entry, so ``grant_data[45:0]`` equals
``{desc_data[54:38], desc_data[28:0]}`` of its descriptor. The channel-select
bits and the unhashed rank, bank group and bank bits are not returned.

Row-hit flag
------------

The flag is 1 when the grant's row is the row that the bank is expected to
have open when the back end gets to it, the bank is not in tRFC or tRFCsb,
and the bank's column timers (tRCD after an ACT, and for a read the
write-to-read times) have run out. While the
bank has grants in flight (granted, with their column command not yet echoed)
the expected row is the row of the latest of them. If that grant has its
precharge hint set, the bank has no expected row, because the back end closes
the row after that access. With nothing in flight the expected row is the row
that the echoed commands left open, and a closed bank has none.

For example, bank 1 of bank group 2 is open on row 7 and has nothing in
flight. A grant to row 9 in that bank carries row hit 0. A second grant to
row 9 that follows before the first one's column command is echoed carries
row hit 1, because the back end will have opened row 9 by then. Had the first
grant carried the precharge hint, the second would carry row hit 0. Only the
latest grant in flight counts, so a third grant to row 9 that follows the
second carries row hit 1 in both cases.

The flag is a hint. Refresh and the back end's own precharges can close the
row in between, so the back end must check its open-row state before it
issues the column command. The flag takes into account every earlier grant to
the same bank and every echo sampled at least 9 cycles before the grant is on
the pins, and a column timer, tRFC or tRFCsb counts as run out once it ran
out at least 11 cycles before. A testbench can therefore check the flag
exactly when no echo to the bank falls in the 9 cycles before the grant is on
the pins and none of these expires in the 11 cycles before.

The flag can be 0 for a row that the back end will find open in these cases
only: an echo to the bank in the 9 cycles before the grant is on the pins
(an ACT, for example), an expiry of a column timer, tRFC or tRFCsb in the 11
cycles before,
and a back end that serves the bank's grants in another order than they were
granted. The same delays apply inside the block to the choice between row
hits and other heads, so a row hit can also be passed over in these cases.

Grant credits
-------------

Grants are paced by credits that the block keeps for each rank. The back end
never sees them, but it must size its grant buffer for them. A grant is
outstanding from the cycle in which it is on the pins until its column
command (RD, RDA, WR or WRA) is echoed.

* A head is granted only while its rank has fewer grants outstanding than
  the rank depth (``CREDIT[3:0]``, reset 6).
* A head that is not ready yet is granted only while its rank's not-ready
  count is below the not-ready limit (``CREDIT[11:8]``, reset 1). Such a grant
  adds one to the not-ready counts of its bank and its rank.

A head is not ready while its bank is in tRFC or tRFCsb, whatever grants are
in flight. Otherwise the block judges it against the state that the back end
will bring the bank to for the grants in flight, or the echoed state when
there are none. A head to the row that the bank will have open is not ready
inside tRCD or, for a read, inside the write-to-read times. A head of a bank
that will be closed is not ready inside tRP, or inside the close of an RDA or
WRA. A head to another row of an open bank is not ready inside tRAS, tRTP or
write to precharge.

Each echoed column command returns one credit to its rank. When the bank that
it names has a nonzero not-ready count, the echo also takes one off that count
and off the rank's, whichever of the bank's grants the back end served. The
block cannot tell which grant an echo answers, and this rule keeps the counts
between 0 and the not-ready limit whatever order the back end serves its
grants in.

An echo pays for a grant 6 cycles later at the pins. A grant of rank *r* can
be on the pins in cycle *G* only when the grants of rank *r* on the pins
before cycle *G*, less the column commands of rank *r* echoed up to cycle
*G* - 6, are fewer than the rank depth. A grant of a head that is not ready
also needs the rank's not-ready count, formed in the same way from the
not-ready grants before *G* and the echoes up to *G* - 6 that lowered it, to
be below the not-ready limit. Whether an echo in cycle *e* lowers the counts
is judged with the not-ready grants of its bank on the pins up to cycle
*e* + 3.

For each rank and in every cycle, the grants to that rank seen at the pins
since reset, less the column commands echoed for it so far, are at most the
rank depth. The back end's grant buffer must hold 12 grants, 6 per rank.

The not-ready limit bounds the counts, not the grants that are still waiting
for a bank that is not ready. When the back end serves a ready grant of a bank
before a not-ready grant of the same bank, the echo lowers the counts early,
and more grants than the limit can then wait for banks that are not ready. We
accept this because the block would need to know which grant each echo
answers. The hard bound on such grants is the rank depth.


Command echo
============

``echo_data`` carries one record per cycle, for the DRAM command that the back
end issued in that cycle, or NOP. All commands must be echoed, including
refresh and precharges that the back end issues on its own.

========  ===================  ==========================================
Bits      Field                Meaning
========  ===================  ==========================================
3:0       code                 command, see below
5:4       phase                DRAM clock (0 to 3) of the command within
                               the cycle
6         rank                 rank
9:7       bank group           bank group (hashed numbering)
11:10     bank                 bank
29:12     row                  row, for ACT only
31:30     reserved             0
========  ===================  ==========================================

Fields that a command does not use are ignored. The bank timers count in DRAM
clocks from the DRAM clock of the command, that is 4 *c* + *phase* for a record
in cycle *c*.

.. list-table::
   :header-rows: 1
   :widths: 10 10 28 52

   * - Code
     - Name
     - Uses
     - Effect in the block
   * - 0
     - NOP
     -
     - none
   * - 1
     - ACT
     - rank, bank group, bank, row
     - opens the row, starts tRCD and tRAS
   * - 2
     - RD
     - rank, bank group, bank
     - column read, starts tRTP, returns a grant credit to the rank
   * - 3
     - RDA
     - rank, bank group, bank
     - as RD, then the bank closes (the later of tRTP and tRAS, then tRP)
   * - 4
     - WR
     - rank, bank group, bank
     - column write, starts write to precharge and write to read, returns a
       grant credit to the rank
   * - 5
     - WRA
     - rank, bank group, bank
     - as WR, then the bank closes (the later of write to precharge and tRAS,
       then tRP)
   * - 6
     - PRE
     - rank, bank group, bank
     - closes the bank, starts tRP
   * - 7
     - PREab
     - rank
     - closes all banks of the rank, starts tRP
   * - 8
     - PREsb
     - rank, bank
     - closes that bank in each bank group of the rank, starts tRP
   * - 9
     - REFab
     - rank
     - all banks of the rank busy for tRFC
   * - 10
     - REFsb
     - rank, bank
     - that bank in each bank group of the rank busy for tRFCsb
   * - 11 to 15
     - reserved
     -
     - ignored, as NOP

A WR delays reads in its own bank group by the same-bank-group write-to-read
time and reads in the other seven bank groups of its rank by the
other-bank-group time. The timing values are in the registers TIMING0 to
TIMING2. Banks are taken as closed after REFab and REFsb, since the DRAM
refreshes only precharged banks.


Latency and throughput
======================

Latency into empty queues
-------------------------

A descriptor driven in cycle 0 into empty queues is granted in cycle 8 when
its rank has a credit for it. The specification's bound is 9 cycles. The
queues are empty for a descriptor when every descriptor accepted before it
has had its grant on the pins by cycle 0, so every bank queue is empty with
all pops applied. The figure also needs ``intake_stop`` at 0.

The rank has a credit for it when the rule under Grant credits allows a grant
of the rank in cycle 8. This always holds when every earlier grant of the
rank has had its column command echoed by cycle 2. For a head that is not
ready, the rank's not-ready count must be below the not-ready limit as well,
which needs a limit of at least 1.
The figure holds in either direction, after a window of either direction and
while the bank is inside tRAS or tRFC, because neither the window nor the
bank timers hold a grant back. The testbench reports the worst case as
``empty_latency_cycles``.

When the rank has no credit for cycle 8, the descriptor is granted in the
first later cycle that the rule allows. For example, bank 1 of every bank
group of rank 0 is in REFsb, and the back end holds one read to a bank of rank
0 that was granted inside its tRP, so it was not ready and counts against the
not-ready limit of 1. A read for bank 1 of another group into empty queues is
not ready either, so it waits until the back end echoes the column command of
the held read, and it is granted 6 cycles after that echo. We keep the
not-ready limit anyway, because it stops a refreshing rank's banks from
holding all the credits of that rank (see Echo delay and column rate).

Throughput
----------

* The descriptor port takes one descriptor per cycle as long as the queues
  have room.
* The grant port gives at most one grant per cycle.
* Two grants from the same bank group are at least 4 cycles apart at the
  pins (6 when the second comes from the same queue and its credit pulse came
  at least 2 cycles before the first grant is on the pins).
* On same-direction row hits spread over four or more bank groups, the block
  sustains at least one grant every two cycles when the back end paces the
  bursts and keeps to the echo delay below. The testbench reports the mean
  interval between column commands in that workload as
  ``column_interval_cycles``, which must be at most 2.0.

Echo delay and column rate
--------------------------

The echo delay is the number of cycles from a grant on the pins to the echo
of its column command on the pins. For the column rate, the back end must
echo the column command of a grant in cycle *G* to an open row, whose column
timing allows it, by cycle *G* + 4, or 2 cycles after its previous column
command if that is later.

A credit taken by a grant in cycle *G* is echoed in cycle *G* + *b* and pays
for the grant in cycle *G* + *b* + 6 (see Grant credits), so it comes round
in 6 + *b* cycles for an echo delay of *b*. One grant every two cycles to one
rank therefore needs (6 + *b*) / 2 credits that row hits can use. During a
REFsb the grants to the refreshing banks are not ready, and up to the
not-ready limit *N* of them can hold credits for all of tRFCsb. Grants to the
refreshing banks that the block judged ready before it saw the REFsb hold
their credits through tRFCsb as well. These are the grants in flight when the
REFsb is issued and those on the pins up to 9 cycles after its echo (see
Row-hit flag). Between the PREsb and the REFsb a bank with a grant in flight
is judged open on that grant's row, and a bank without one is judged closed
once tRP has run out, so its heads can be judged ready then. No back end can
avoid such grants, because nothing tells the block that a refresh is coming.
With *h* of them the row hits of that rank keep *D* - *N* - *h* credits of
the rank depth *D*, and the rate holds when 6 + *b* <= 2 (*D* - *N* - *h*).
With *h* >= *D* - *N* the rank gets no ready grant until they return. We take *D* = 6, which is the most the back
end's buffer takes per rank, and *N* = 1, which is the least that keeps the
latency bound for a head that is not ready. With *b* = 4 and *h* = 0 the
rule holds exactly.

With the reset values, an echo delay of at most 4 cycles and *h* = 0, row
hits to a rank in REFsb are therefore still granted at one every two cycles,
spread over four or more bank groups. This is the case when the refreshed
banks have no grant in flight at the PREsb and no head that arrives before
the REFsb echo. In general the interval on such a rank is the larger of 2 and
(6 + *b*) / (*D* - *N* - *h*) cycles, for example 2.5 cycles with a not-ready
limit of 2, *h* = 0 and *b* = 4. A back end that echoes faster can raise the
limit. During REFab the rank has no ready heads, and the other rank keeps its
own credits and rate.

Forced grants and the column rate
---------------------------------

Which bank group is granted first is free (see Requests that meet), but the
block grants heads of equal class to the bank groups in turn, so that the back
end can keep its columns tCCD_S apart. Only a grant made in turn moves the
turn on. A forced grant (see Age bound) leaves it where it was, because a turn
moved by a force out of order can hand the next grant back to the group
granted just before the force.

When the force goes to the group that is next in turn, and the rank's next
credit comes back 4 or more cycles later, that group is first in turn again,
so it takes the next grant when it has another head of the best class. The
back end then holds two grants of one bank group in a row, and if it serves
them in order it waits tCCD_L (4 cycles) between their columns instead of
tCCD_S (2 cycles). This costs at most one column slot of 2 cycles for each
such force, because that grant in turn moves the turn past the group, and the
grants after it go round the groups again. A back end that reorders its
columns can fill the slot from another group.

For example, group 1 is granted in turn, so group 2 is next. A column slot
lost in the back end delays the next credit, an aged row hit of group 2 is
forced, and the following credit comes 4 cycles later. A second row hit of
group 2 is then granted ahead of the row hits waiting in group 3, and its
column follows the forced one by 4 cycles.

Window turns
------------

The block grants in windows of one direction. A head is eligible when it is a
queue head that is not held back by an older same-burst entry or by an aged
head (see Age bound), and it can be granted when it is eligible, its rank has
a credit for it, and its bank group is past the spacing under Throughput.
When no head of the window's direction is eligible and a head of the other
direction can be granted, at most 2 cycles without a grant pass before the
block grants in the other direction. The 2 cycles come from the work reports
of the slices, in which a queue whose next entry is on its way from the queue
memory counts as work even when that entry turns out to be held back by an
older same-burst entry.

An eligible head holds the window even while its rank has no credit for it,
because the slices report eligibility and only the batch former sees the
credits. The other direction then waits until that rank's column echoes
bring credits back and the head is granted, or until a watermark turns the
window once it has run its cost. For example, in a read window whose reads
of rank 1 are out of credits, a write of rank 0 waits for those reads,
although rank 0 has a credit for it.

Age bound
---------

An entry becomes a queue head when its descriptor enters an empty queue, or
when the entry before it in its queue is granted. Once its age reaches
``AGE.limit`` cycles it is forced, which means that it is served ahead of the
heads that are not forced, and in its own direction. A head that is the only
aged head in the block is granted within ``AGE.limit`` + 16 cycles of becoming
a head. The time is measured from the cycle of its descriptor when it entered
an empty queue (or, when it waited in the intake FIFO, from two cycles before
its credit pulse), or else from the cycle in which the grant before it was on
the pins.

A force cannot pass the grant credits, so these cycles are added to the bound:

* every cycle in which the head's rank has no credit for it,
* for a head that is not ready at some time after it is aged, every cycle in
  which its rank is at the not-ready limit, and 8 cycles at the end of each
  such stretch.

A rank without credits keeps its force, so its aged head takes the first
credit that comes back while the head is offered. A credit that comes back
while a moved force is on its way to the pick, or while the head's bank group
waits for a pop, can go to another head of the rank. The forced head's bank
group offers nothing else meanwhile, which costs nothing, because the other
heads of the group belong to the same rank. The aged heads of the other rank
do not wait for it, because each rank has a force of its own (see Order of
forcing).

For example, ``AGE.limit`` is 100, the other registers have their reset
values, and rank 0 has six reads granted whose column commands the back end
holds. Reads of rank 0 to bank groups 6 and 7 arrive in cycle 0 and hold the
read window, and a write of rank 1 arrives in cycle 10. The reads are aged in
cycle 100 and keep the force of rank 0. The write is aged in cycle 110 and
forced while rank 0 has no credit, so it is served as a lone aged head would
be and granted by cycle 126. The first credits that rank 0 gets back go to
the two reads.

An aged head that is not ready, on a rank at the not-ready limit, is not
forced. Its bank group offers its other heads as usual, and the ready heads
of the rank are granted. From then until the aged head is granted, no other
head of that rank that is not ready is granted, so the first not-ready credit
that comes free goes to the aged head. The 8 cycles are the time to send the
force again. With a not-ready limit of 0 there is no credit to wait for, so an
aged head that is not ready keeps its force until it is ready, and the cycles
in which it is not ready are added instead. These cycles also hold back the
aged heads of its own rank that come after it in the order, so they are added
to their bound as well. The other rank's forced head is served meanwhile.

When several heads are aged, the block forces one bank of each rank at a time
and serves one forced head in a cycle, and each forced grant takes at most 12
cycles. A head therefore waits at most 12 cycles more for each forced grant
served before it. Forced grants of the other rank that are served while the
head's own rank has no credit cost it nothing beyond those cycles. Under the
order below, an aged head waits for at most two forced grants of each slot
ahead of it and one of the other bank of its pair, which is 63 forced grants
or 756 cycles, so a head is granted within ``AGE.limit`` + 772 cycles plus the
cycles above. Built at 64, each of the other 63 slots gives at most one, so
the count is the same. A head that is held back by an older same-burst entry
of the other direction (see Requests that meet) waits for that entry and the
entries ahead of it in their queue, which are forced in turn.

Two cases fall outside the count of 63. A deferred head counts as not aged,
so its pair can move to the back while it waits for a not-ready credit, and
it can then wait for up to 63 more forced grants. A slot can also give one more
forced grant in a turn when a head of one bank becomes eligible while the
forced grant of the other bank is on its way. This happens when the head is
aged with ``AGE.limit`` below 12, or when its deferral ends at that time.

Order of forcing
----------------

The block is built with ``AGE_WIDTH`` 32, which means that it forces heads in
the order of 32 slots. Each slot covers a bank pair, banks 0 and 1 or banks 2
and 3 of one bank group, so each rank has 16 slots. A bank's oldest entry is
its oldest entry of either direction. It changes when a descriptor enters a
bank that holds no entry, or when the bank's oldest entry is granted and the
bank still holds entries.

In each rank, among the slots with an aged head, the block forces the one that
is first in the order, so it forces at most one bank of each rank. When both
banks of that slot have aged heads, the lower bank is forced first and the
upper bank next. A change of a bank's oldest entry moves its slot to the back
of the order, unless the other bank of the pair has an aged head that is still
owed its turn. The slot then keeps its place. The heads that are owed are:

* after a change of the lower bank, an aged head in the upper bank,
* after a change of the upper bank, an aged head in the lower bank, unless
  the lower bank has changed while the upper bank was aged since the slot
  last moved.

While the upper bank is owed, it is forced ahead of the lower bank. A change
of both banks in the same cycle moves the slot to the back, and each move
starts a new turn. Every move is timed like the age bound, from the cycle of
the descriptor or of the grant on the pins, and moves less than 4 cycles apart
may be taken in either order.

Of the two forced heads, the one whose slot comes first in the order is served
first. The other is served only in cycles in which the rank of the first has
no grant credit, or in which the first was offered in the cycle before as not
ready with its rank at the not-ready limit. Neither is served while its own
rank has no credit. While the second waits behind the first, the credits of
its rank are kept for it, and no other head of its rank is granted. The bank
group of a forced head that is not served offers only that head. A forced
head that is named and then skipped as not ready (see below) costs the heads
behind it less than a forced grant, and counts as one in the bound.

The choice of each rank's forced bank is made again in every cycle from the
order as it stands, and it is not held while the rank waits for a credit. When
a slot of the rank that is earlier in the order ages meanwhile, or the lower
bank of the waiting pair ages while the upper bank is not owed, the force
moves to that bank, and its head takes the first credit that comes back. A
moved force reaches the pick 3 cycles after it is chosen, and a credit of the
rank that comes back within those 3 cycles can go to any head of the rank that
can be granted.

The block skips a bank whose aged head was found not ready with its rank at a
nonzero not-ready limit, for as long as the rank stays at that limit, and
such a bank counts as having no aged head. Note that, unless the upper bank
is owed, the lower bank goes first even when the upper bank's aged head is
older.

Note also that a pair takes its place from its latest move, and that a change
in one bank moves the pair whenever the other bank has no aged head at that
moment. For example, write A enters bank 1 of group 0 in cycle 0, write B
enters an empty bank of another pair of rank 0 in cycle 10, and write C enters
the empty bank 0 of group 0 in cycle 100. With ``AGE.limit`` 256, A is not
aged in cycle 100, so its pair moves behind the pair of B. From then on B
ranks before A, and when both are aged as a force is chosen, B is forced
first, although A has been a head for longer.

When bank 0 of a pair is kept supplied and bank 1 holds one aged read, the
pair reaches the front, and bank 0 is forced and granted. Its change leaves
the pair in place because the read is owed, so the read is forced next, and
its grant sends the pair to the back.

The age bound holds at every width. Built with ``AGE_WIDTH`` 64, each bank has
its own slot, every change of a bank's oldest entry moves its slot to the
back, and of the aged banks of each rank the one whose oldest entry changed
earliest is forced. Between the ranks, the forced bank whose oldest entry
changed earlier is served first.

Register port
=============

Protocol at the pins
--------------------

An access is a four-phase handshake on ``reg_clk``.

#. The user raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and, for a
   write, ``cfg_wdata``, and holds all four until it sees ``cfg_ack``.
#. The block performs the access in the ``clk`` domain and raises
   ``cfg_ack`` for exactly one ``reg_clk`` cycle. For a read, ``cfg_rdata``
   holds the data in that cycle. ``cfg_rdata`` is 0 in every other cycle and
   for a write.
#. The user drops ``cfg_req`` in the cycle after ``cfg_ack``. ``cfg_req``
   sampled high in that cycle is not a new request.
#. A new request needs ``cfg_req`` low for at least one cycle.

An access takes about seven ``reg_clk`` cycles from ``cfg_req`` to
``cfg_ack``, because the request and the acknowledge each cross a two-flop
synchronizer and the block waits two cycles before it acknowledges. When no
reset intervenes, ``cfg_ack`` comes at most 16 ``reg_clk`` cycles after the
later of ``cfg_req`` rising and the end of the previous ``cfg_ack``.

A typical read looks like this:

=============  =========  =========  ===========
reg_clk cycle  cfg_req    cfg_ack    cfg_rdata
=============  =========  =========  ===========
0              1          0          0
1 to 6         1          0          0
7              1          1          read data
8              0          0          0
9              1 (next)   0          0
=============  =========  =========  ===========

Registers
---------

``cfg_addr`` is a word address and each register is 32 bits. Bits that are
not listed, and unmapped addresses, read as 0 and ignore writes. Every access
is acknowledged, a refused write included. Access types are RW (read and
write), RO (read only) and W1C (write 1 to clear). The last column gives the
word that a read returns after reset.

.. list-table::
   :header-rows: 1
   :widths: 10 14 48 8 20

   * - Address
     - Register
     - Fields (reset value)
     - Access
     - After reset
   * - 0x00
     - CONTROL
     - [0] intake_stop (0)
     - RW
     - ``0x0000_0000``
   * - 0x01
     - STATUS
     - [0] hash_refused (0), [1] queues_empty, [2] intake_stopped,
       [3] credit_refused (0)
     - W1C, RO, RO, W1C
     - ``0x0000_0002``
   * - 0x04
     - TIMING0
     - [7:0] tRCD (52), [15:8] tRP (52), [23:16] tRTP (24), [31:24] tRAS (103)
     - RW
     - ``0x6718_3434``
   * - 0x05
     - TIMING1
     - [7:0] write to precharge (154), [15:8] write to read, same bank group
       (90), [23:16] write to read, other bank group (66)
     - RW
     - ``0x0042_5A9A``
   * - 0x06
     - TIMING2
     - [9:0] tRFC (944), [25:16] tRFCsb (416)
     - RW
     - ``0x01A0_03B0``
   * - 0x08
     - WINDOW
     - [8:0] write high watermark (48), [24:16] write low watermark (16)
     - RW
     - ``0x0010_0030``
   * - 0x09
     - TURNAROUND
     - [7:0] read-to-write cost (8), [15:8] write-to-read cost (24)
     - RW
     - ``0x0000_1808``
   * - 0x0A
     - AGE
     - [9:0] limit (256)
     - RW
     - ``0x0000_0100``
   * - 0x0B
     - CREDIT
     - [3:0] rank depth (6), [11:8] not-ready limit (1)
     - RW, see below
     - ``0x0000_0106``
   * - 0x10 to 0x15
     - HASH0 to HASH5
     - [26:0] mask (see Address hash)
     - RW, see below
     - ``0x0004_0000`` to ``0x0080_0000``

The fields mean the following.

* ``intake_stop`` keeps descriptors in the intake FIFO. They are still
  accepted against the credits that the back end holds, but none enters a
  queue, so no further credit is returned. ``intake_stopped`` reads 1 while
  ``intake_stop`` is 1 and no descriptor is on its way from the intake FIFO to
  a queue, whether or not the FIFO holds any.
* ``queues_empty`` reads 1 when all bank queues are empty and no descriptor is
  on its way from the intake to a queue. Descriptors held in the intake FIFO
  do not count.
* ``hash_refused`` and ``credit_refused`` are set by a refused hash or CREDIT
  write and cleared by writing 1 to them.
* The timing fields are in DRAM clocks. The write-to-precharge and
  write-to-read values count from the WR command and already contain the
  write latency and the burst, as derived in the specification's bank timing
  table.
* The watermarks count write entries in the whole block (0 to 256). The
  turnaround costs are in ``clk`` cycles and set how long a window must run
  before a watermark may turn it. The age limit is in ``clk`` cycles.

  For a grant on the pins in cycle *T*, the block judges the watermarks from
  the writes that left the intake FIFO up to edge *T* - 7, less the write
  grants on the pins up to cycle *T* - 5. The count is kept in the slices and
  passes the batch former's input register and its window register before
  the pick, and the grant takes two more registers to the pins. Once the
  window has run its cost, the first grant of the other direction is
  therefore on the pins 5 cycles after the write grant that brings the count
  down to the low watermark. A write driven in cycle 0 that brings the count
  up to the high watermark, and passes the FIFO at once, is followed by the
  first write grant in cycle 8. For example, with a low watermark of 4, a
  write grant in cycle 100 that leaves 4 writes is followed by a read in
  cycle 105. Up to four more writes can be granted in cycles 101 to 104, so a
  write window can end below its low watermark.

  A window runs its cost from its first cycle, which comes at least 2 cycles
  before its first grant is on the pins. For a window whose first grant is on
  the pins in cycle *W* and whose cost is *c* cycles, the first grant of the
  other direction is due by cycle *W* + *c*, or by the cycle given above if
  that is later.

  These cycles hold when a head of the other direction can be granted, as
  defined under Window turns. While none can, for example because its rank has
  no grant credit for it, the grant waits, and no head of the old direction is
  granted meanwhile. A head is also offered late when its bank group still
  holds heads of the old direction, because a bank group offers the window's
  direction first and sees the new window 2 cycles after the turn. Such a head
  reaches the pick 4 cycles late. When every head of the new direction waits
  in this way, the first of them is on the pins 4 cycles later than above (9
  cycles after the write grant at the low watermark), and no grant is made in
  the 4 cycles before it. Forced grants (see Age bound) go ahead of the turn.
* The rank depth is the number of grants that each rank may have
  outstanding, 1 to 6. The not-ready limit is the number of them that may be
  for heads that are not ready, 0 to the rank depth. A limit of 0 grants only
  ready heads, where readiness is judged from the same echoes and timers, with
  the same delays, as the row-hit flag.

A write to CREDIT with a rank depth of 0 or above 6, or with a not-ready limit
above its rank depth, is refused. CREDIT keeps its value and
``credit_refused`` is set.

A write to HASH0 to HASH5 is performed only while ``intake_stop`` is 1 and
``queues_empty`` is 1. Otherwise it is refused, the mask keeps its value and
``hash_refused`` is set. The rule exists because a new hash would put one
address into two banks, past the same-burst ordering. The safe sequence is to
set ``intake_stop``, read STATUS until ``queues_empty`` is 1, write the
masks, and clear ``intake_stop``. The descriptors held in the FIFO meanwhile
are hashed with the new masks.

When a write takes effect
-------------------------

A write is performed in the ``clk`` domain well before ``cfg_ack``, and it is
in effect throughout the block by the time ``cfg_ack`` is on the pins.
Grants and echoes between ``cfg_req`` and ``cfg_ack`` may see the old or the
new value, and the order is free.

* TIMING0 to TIMING2 act on timers that echoes start after the write. A timer
  already running finishes with the value it started with.
* WINDOW, TURNAROUND and AGE act at once, on the current window and on heads
  that are already waiting. A head already older than a new, lower limit is
  aged at once.
* CREDIT acts at once. A rank whose outstanding grants are at or above the
  new depth gets no grant, and a rank whose not-ready count is at or above
  the new limit gets no grant of a head that is not ready. A lower value
  therefore takes effect as grants are returned.
* CONTROL acts at once on the next descriptor at the head of the FIFO. A
  descriptor already on its way to a queue still arrives.


Resets
======

The two resets are independent. Each is asserted asynchronously and released
through a two-flop synchronizer in its clock domain. While the logic
behind a port is in reset, that port accepts no transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - What is reset
     - All ``clk`` state. The registers (hash included) return to their reset
       values, the queues and the intake FIFO are emptied, all banks are
       closed with their timers expired, no grant is outstanding and the
       window is in the read direction. Descriptors and grants in the block
       are lost.
     - Only the ``reg_clk`` side of the register port. The handshake goes
       idle, and ``cfg_ack`` and ``cfg_rdata`` are 0. Registers and traffic
       are untouched.
   * - During reset
     - From the first ``clk`` edge after ``rst_n`` falls, ``credit_return``
       and ``grant_valid`` are 0, and ``desc_valid`` and ``echo_data`` are
       ignored. A grant that the back end samples while ``rst_n`` is low is
       void. A ``cfg_ack`` can still rise at the first or second ``reg_clk``
       edge after ``rst_n`` falls, for an access that the ``clk`` side had
       performed before the reset. None rises from the third edge (the
       fourth, if the fall is too close to an edge for the synchronizer).
     - From the first ``reg_clk`` edge after ``reg_rst_n`` falls,
       ``cfg_ack`` and ``cfg_rdata`` are 0. ``cfg_req`` is ignored.
       Descriptors, echoes and grants go on. ``reg_clk`` must run while
       ``reg_rst_n`` is low, for at least three cycles before ``rst_n`` is
       first released.
   * - End of reset at the pins
     - The first ``credit_return`` pulse. The block loads it at the third
       ``clk`` edge after ``rst_n`` rises (one edge later if the rise is too
       close to an edge for the synchronizer), so it is on the pins in the
       cycle after that edge.
     - The ``reg_clk`` side acts from the third ``reg_clk`` edge after
       ``reg_rst_n`` rises, with the same allowance.
   * - First cycle after
     - The cycle of the first credit pulse. The echo in that cycle is acted
       on. A descriptor can follow in the next cycle, once the back end holds
       the credit. A register access in that cycle is served against the reset
       values.
     - A ``cfg_req`` in that cycle, or one held through the reset, is served
       and acknowledged once. It may wait a few cycles inside for an access
       that the reset cut off.
   * - Accesses caught by the reset
     - A request whose ``cfg_ack`` has not risen by the time the reset
       reaches the port's decision (the third ``reg_clk`` edge after
       ``rst_n`` falls, or the fourth, see During reset), or that waits while
       ``rst_n`` is low, completes after the reset ends, against the
       registers as they are then. An access acknowledged before that counts
       as done before the reset: a read returns the word it read, and a
       write took effect and is then cleared by the reset. A pending write is applied after the
       reset, even if it had already taken effect before it. The block may
       perform such an access twice. This is harmless, because every register
       access is idempotent (reads have no side effect, and a repeated write
       or W1C gives the same result).
     - A request being handled is dropped without ``cfg_ack``. A write may or
       may not have taken effect, so the user must issue it again.


Requests that meet
==================

Two accesses are to the *same burst* when they have the same hashed rank, bank
group and bank, the same row and the same column bits 10:4. With BL16, column
bits 3:0 only pick the position inside the burst. Arrival order is the order
in which descriptors are sampled at the pins.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Read and write to the same burst
     - Granted in arrival order, in both cases (a read after a write, or a
       write after a read). For example, a write to column 0x120 and a later
       read of column 0x12F of the same row and bank are granted write first.
       A read of column 0x130 is another burst and may pass the write.
   * - Two accesses of one direction to one bank
     - Granted in arrival order, whatever their rows and columns, because each
       bank has one queue per direction.
   * - A read and a write to one bank, different bursts
     - The order is free. The block may keep some such pairs in order, because
       it compares bursts by an 8-bit signature, so a testbench must not
       expect them to be reordered.
   * - Accesses to different banks
     - The order is free.
   * - Accesses to one bank group
     - At most one grant from the bank group in any 4 cycles at the pins (6
       when the second comes from the same queue and its credit pulse came at
       least 2 cycles before the first grant is on the pins). Which
       bank goes first is free.
   * - Two grants to one row of a bank, the first with its precharge hint set
     - While the first is in flight, the second carries row hit 0, because
       the back end closes the row after the first access.
   * - Descriptor credits
     - One credit per descriptor, returned as described under Descriptor
       credits. A descriptor and a credit pulse in the same cycle are
       independent.
   * - A full bank queue
     - The descriptor for it stays at the head of the intake FIFO until the
       queue has room again a few cycles after one of its grants. Later
       descriptors wait behind it and their credits come back late.
   * - Grant credits
     - A grant and a returning column echo of one rank in the same cycle both
       count. A rank that is out of credits or at its not-ready limit does
       not hold back the other rank's heads of the window's direction, but
       its eligible heads still hold the window (see Window turns). A rank at
       its not-ready limit is
       still granted ready heads. While an aged head that is not ready waits
       for its rank's not-ready limit, no other not-ready head of that rank is
       granted (see Age bound). An echo lowers the not-ready counts when its
       bank has a nonzero count, whichever of the bank's grants the back end
       served.
   * - Register write against traffic
     - In effect by ``cfg_ack``. Traffic between ``cfg_req`` and ``cfg_ack``
       may see the old or the new value (see When a write takes effect).
   * - Hash write
     - Performed only while ``intake_stop`` is 1 and ``queues_empty`` is 1,
       otherwise refused with ``STATUS.hash_refused`` set.
   * - An echoed command and the bank groups of its rank
     - Rank-wide commands (PREab, REFab) and per-bank commands (PREsb, REFsb)
       act on all eight bank groups of their rank, and a WR delays reads in
       all bank groups of its rank. An echo has no effect on the other rank.
   * - A descriptor that reaches its queue while the only entry of the queue
       is being granted
     - The new entry becomes the head directly and is granted once, after
       the old one.
   * - A forced head that is picked normally just before the force
     - It is granted once. The force then applies to the next head of that
       bank if it is aged, and otherwise lapses.


Back-end duties
===============

The block relies on the back end for the following.

* Send a descriptor only against a credit, and treat the first credit pulse
  after ``rst_n`` as the end of reset.
* Take each grant and keep a grant buffer of 12 grants, 6 per rank.
* Issue exactly one column command for each grant and none for anything
  else. A read is served by RD or RDA and a write by WR or WRA, and a grant
  whose precharge hint is set must get RDA or WRA. Column commands for grants
  to the same burst must be issued in grant order.
* Echo each DRAM command it issues, at most one per cycle, in the cycle in
  which it issues it and with its phase.
* For the column rate, echo the column command of a grant to an open row
  within the echo delay under Echo delay and column rate.
* Keep DRAM timing itself. The block's readiness and the row-hit flag are
  hints, so the back end checks its own open row before a column command.
* On a ``rst_n`` reset, discard its descriptor credits and its outstanding
  grants, and echo no column command for a grant made before the reset.
* After a ``rst_n`` reset, issue PREab to both ranks and echo them before it
  sends the first new descriptor. The PREab must come after the back end has
  seen the first credit pulse, because the block ignores echoes before that
  pulse. The block starts with all banks closed, and the PREab brings the
  DRAM to the same state.
* On the register port, hold the request until ``cfg_ack``, drop it in the
  next cycle, and leave it low for at least one cycle between accesses. After
  a ``reg_rst_n`` reset, issue again any write that was not acknowledged.
