pktbuf packet buffer
====================

pktbuf is a store-and-forward packet buffer with a scheduler. Packets arrive on ``PORTS`` ingress ports, are checked,
stored in pages of on-chip SRAM and leave on one of ``PORTS`` egress ports, in an order chosen by a deficit round
robin scheduler for each egress port. The ingress and egress ports run on ``clk_port``. The buffer manager, the
schedulers and the configuration registers run on ``clk_core``. The two clocks are unrelated, and every signal that
passes between them goes through an asynchronous FIFO or a synchroniser.

The full configuration has four ports and eight payload banks (``PORTS`` = 4, ``BANKS`` = 8) and uses twelve kit
SRAMs. The reduced configuration ``pktbuf_small`` has one port, one payload bank, 16-bit statistics counters and no word stage
(``PORTS`` = 1, ``BANKS`` = 1, ``COUNT_BITS`` = 16, ``WORD_STAGE`` = 0) and uses two. Both are built from the same RTL in ``designs/pktbuf/rtl``.
The netlist drop ``pktbuf_drop`` is the full configuration with an express class and a thirteenth SRAM, described
under Express class.

Ports
-----

Vectors are indexed by port. Port ``i`` owns bit ``i`` of each one-bit vector and bits ``32*i+31:32*i`` of each data
vector. Once ``out_valid`` of an egress port is high it stays high, with ``out_data`` and ``out_last`` unchanged, until
the word is taken, except at a reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk_port``
     - in
     - 1
     -
     - port clock of every ingress and egress port
   * - ``rst_port_n``
     - in
     - 1
     -
     - port-domain reset, active low, asynchronous assertion
   * - ``clk_core``
     - in
     - 1
     -
     - core clock of the buffer manager, schedulers and registers
   * - ``rst_core_n``
     - in
     - 1
     -
     - core-domain reset, active low, asynchronous assertion
   * - ``in_valid``
     - in
     - PORTS
     - ``clk_port``
     - ingress word valid
   * - ``in_ready``
     - out
     - PORTS
     - ``clk_port``
     - ingress word accepted on a rising edge where valid and ready are both high
   * - ``in_data``
     - in
     - 32*PORTS
     - ``clk_port``
     - ingress word
   * - ``in_last``
     - in
     - PORTS
     - ``clk_port``
     - last word of a packet
   * - ``out_valid``
     - out
     - PORTS
     - ``clk_port``
     - egress word valid
   * - ``out_ready``
     - in
     - PORTS
     - ``clk_port``
     - egress back-pressure, the word moves on a rising edge where valid and ready are both high
   * - ``out_data``
     - out
     - 32*PORTS
     - ``clk_port``
     - egress word
   * - ``out_last``
     - out
     - PORTS
     - ``clk_port``
     - last word of a packet
   * - ``cfg_valid``
     - in
     - 1
     - ``clk_core``
     - configuration access strobe
   * - ``cfg_write``
     - in
     - 1
     - ``clk_core``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - ``clk_core``
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_core``
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_core``
     - read data, registered, valid in the cycle after the read strobe and held until the next read

Packets
-------

A good packet is 2 to 64 words on the port interface. Its first word is the header and its last word is a trailer
that carries a checksum. The buffer forwards every word of a good packet unchanged, header and trailer included. A
longer packet is accepted, its words past the 64th are not stored, and it fails check 2 below.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 1:0
     - egress port
     - port the packet leaves on
   * - 2
     - class
     - scheduling class, 0 or 1
   * - 3
     - reserved
     - ignored and forwarded, except in the drop, where it marks an express packet
   * - 9:4
     - length
     - number of words in the packet minus one, trailer included
   * - 31:10
     - free
     - ignored and forwarded

The trailer is the CRC-32/BZIP2 of all words before it, each word taken as four bytes with the most significant byte
first. This is the CRC with polynomial 0x04C11DB7, preset to all ones, shifted in most significant bit first, with
no reflection, and complemented at the end.

The core checks each packet when its last word arrives and drops it when a check fails. A dropped packet is counted
once, against the first of these checks that fails.

#. The ingress port is disabled in the enable register.
#. The packet is shorter than two words or longer than 64, or its length field does not match its word count.
#. The egress port field names a port that does not exist (only possible when ``PORTS`` is below 4).
#. The trailer does not match the checksum.

Operation
---------

Each ingress port writes accepted words into its own ingress FIFO. On the core side a packet writer reads the FIFO,
checks the packet and writes its words into a page. In the full configuration (``WORD_STAGE`` = 1) the writer first
takes each word from the FIFO into a register of its own, the word stage, and works on it from there: a word enters the
checksum and is written into its bank at the earliest one cycle after it leaves the FIFO, and the length and
egress-port checks are registered as the last word is taken. The word stage holds one word beside the FIFO's four, and
a core-side link reset empties it with the FIFO. The reduced configuration works on the FIFO's output directly. A page holds 64 words, so a packet always fits in one page. Each
bank holds four pages, and page ``p`` lies in bank ``p mod BANKS`` at rows ``64*(p div BANKS)`` onwards. The free
list grants the lowest free page, one grant per cycle, and takes back any number of pages per cycle. Each packet
writer keeps one page ready before the next header arrives, so an idle buffer reports ``4*BANKS - PORTS`` free pages.

Each payload bank serves one read or write per cycle. All packet writers and readout engines whose page lies in a bank
compete for it in round-robin order.

When a good packet is complete, its writer commits a descriptor to the queue memory of its egress port. A descriptor
is 16 bits, with the length field in bits 5:0, the page number from bit 6 upward and zeros above. The queue memory of an
egress port holds one circular queue for each flow, a flow being one ingress port and one class. Each queue has
``256 / (2*PORTS)`` entries. A commit waits while its queue is full, and the packet writer holds its FIFO until the
commit is done. A dropped packet keeps its page for the next packet.

The scheduler of an egress port visits the flows that hold packets in round-robin order (ingress port 0 class 0,
port 0 class 1, port 1 class 0 and so on), starting from the flow after the one that had the last turn, which after a
reset is taken to be port 0 class 0. At the start of a flow's turn the flow's deficit grows by the quantum of its
class. The flow then sends head packets while their length in words is no larger than its deficit, and each packet
sent lowers the deficit by its length. A flow whose queue empties loses its deficit. The readout engine reads the
chosen packet from its page, one word per granted bank access, into the egress FIFO, and returns the page after
issuing the read of the last word. Read data is registered beside each bank, so a word is written into the egress
FIFO two cycles after its bank access is granted. The engine issues a read only while the FIFO has room for it and
for every word still on its way, and it takes the FIFO's free count from a register, one cycle old. From the edge
after the write that disables an egress port, the port begins no new readout, and a packet whose readout has begun
still leaves. Its other packets wait in the buffer.

Packets of one flow leave in the order they arrived. Packets of different flows may leave in any order that the
scheduler produces. No packet is dropped for lack of room. A full ingress FIFO holds ``in_ready`` low, and a buffer
with no free page or a full flow queue holds the packet writer.

We keep the crossing FIFOs at four words to hold the block near its planned size, and this limits the rate. A FIFO
slot is free again only after its read pointer has come back through the synchroniser, and the readout holds a slot
for each word still on its way from a bank, two cycles since the read data is registered. Traffic that is spread over
every port pair moved 0.389 words per port cycle on each egress port in the bench's workload run, with 8 ns on
``clk_port`` and 7.3 ns on ``clk_core``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Input
     - Domain
     - Period
     - Reaches
   * - ``clk_core``
     - core
     - 7.3 ns (full block and drop), 6.0 ns (reduced block)
     - packet writers, free list, bank arbiters, schedulers, readout, registers, core side of every FIFO
   * - ``clk_port``
     - port
     - 8.0 ns
     - ingress and egress ports, port side of every FIFO
   * - ``rst_core_n``
     - core
     -
     - every core register, through a two-flop synchroniser in the core domain, and the port gates, through a
       second one in the port domain
   * - ``rst_port_n``
     - port
     -
     - every port register, through a two-flop synchroniser in the port domain

Each reset is asserted asynchronously and released on the second rising edge of its own clock after the input rises.
The FIFO storage has no reset. The FIFO pointers are cleared by the link handshake below, not by either reset.

Link handshake
~~~~~~~~~~~~~~

Each domain has a flush flag, set by its own reset, and an acknowledge flag, and sees the other domain's two flags
through a two-flop synchroniser.

#. A domain leaves its reset with its flush flag set.
#. The other domain sees the flush, stops, clears its side of every FIFO and sets its acknowledge.
#. The reset domain sees the acknowledge and clears its flush. Its own side of every FIFO has been clear since reset.
#. The other domain sees the flush gone and clears its acknowledge.
#. Each domain runs again once it has no flag of its own set and sees neither flag of the other.

A domain that is not running holds its side of every FIFO clear and its datapath idle. A reset of the other domain
during the handshake starts the sequence again. While both domains are running, neither flag is set.

The two domains start running a few cycles apart, and which one starts first depends on the clock ratio and on
which domain was reset. Words that an ingress port accepts before the core side runs wait in the ingress FIFO.
The core side always runs at the latest three core cycles after the ports open, because it only has to see the
port domain's last flag fall through its synchroniser. Its packet writers then take their first pages, one a
cycle. A status read taken ``PORTS`` + 4 core cycles or more after the ports open therefore shows bit 16 set and
``4*BANKS - PORTS`` free pages on an idle buffer. A read taken earlier may show bit 16 clear, or up to ``PORTS``
more free pages.

The ports are closed from the moment either reset input falls. ``in_ready`` and ``out_valid`` are held low at once by
the port domain's own reset and by the core reset's synchroniser in the port domain, and stay low until the port
domain has completed the handshake. While the ``clk_core`` period is at most twice that of ``clk_port``, the
ports open within 40 port cycles after the later reset input rises. The testbench sees them open after 5 to 12.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

Either reset loses every packet that is inside the block when the reset input falls. A packet is inside from the
acceptance of its first word on an ingress port until its last word has been taken on its egress port. Packets whose
last word was taken before the reset are delivered, and packets whose first word is accepted after the handshake are
handled normally. We chose to flush the whole buffer on a port reset too, because which buffered packets had already
been checked by the core cannot be told from the ports. Three kinds of packet are lost.

- A packet that an egress port was sending is cut. Its receiver has seen some of its words and no last word.
- A packet that an ingress port was receiving is lost with all its words.
- Every packet in the FIFOs and in the buffer is lost. The core returns every page, empties every queue and leaves
  every scheduler and readout engine idle.

A port reset alone also clears the port registers. The next word accepted on each ingress port is taken as a header,
so the source must start a new packet. The core keeps its configuration and its statistics counters. A packet lost
to the reset may or may not be counted as received, depending on whether the core had checked it.

A core reset alone also returns every register and counter to its reset value. The port registers keep their state.
An ingress port that was inside a packet when the link went down accepts the rest of that packet after the handshake
and discards it uncounted, so the source can finish the packet it had started. The next word after its last word is
a header. A configuration strobe taken on the second rising edge of ``clk_core`` after ``rst_core_n`` rises, or
earlier, is ignored, and ``cfg_rdata`` reads zero. The strobe taken on the third edge is the first one served.

Memories
--------

Every macro has ``A_DLY`` tied high, as its datasheet requires, its bit mask tied to all ones and its BIST port
inactive (``A_BIST_EN`` low, the other BIST inputs low).

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Purpose
   * - ``gen_bank[b].u_payload``, b = 0 to BANKS - 1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - payload bank b, four pages of 64 words
   * - ``gen_egress[e].u_queue``, e = 0 to PORTS - 1
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - descriptor queues of egress port e, one for each flow

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - Gray write pointer of each ingress FIFO, 3 bits
     - ``clk_port``
     - ``clk_core``
     - two-flop synchroniser
   * - Gray read pointer of each ingress FIFO, 3 bits
     - ``clk_core``
     - ``clk_port``
     - two-flop synchroniser
   * - Gray write pointer of each egress FIFO, 3 bits
     - ``clk_core``
     - ``clk_port``
     - two-flop synchroniser
   * - Gray read pointer of each egress FIFO, 3 bits
     - ``clk_port``
     - ``clk_core``
     - two-flop synchroniser
   * - FIFO storage, 4 words of 33 bits per FIFO
     - writer's clock
     - reader's clock
     - read through a multiplexer by the reader only after the slot's write pointer has passed the synchroniser, so
       the path needs a bound of one reader period and no synchroniser
   * - flush and acknowledge of each domain
     - either
     - the other
     - two-flop synchroniser
   * - ``rst_core_n``
     - input
     - ``clk_port``
     - reset synchroniser that closes the ports
   * - ``rst_core_n``, ``rst_port_n``
     - input
     - own clock
     - reset synchroniser

Configuration registers
-----------------------

Addresses are word addresses on ``cfg_addr``. A read of an unlisted address returns zero and a write to it has no
effect. Ports and classes that the configuration lacks read as zero. Bits that a register does not list read as zero
and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - identity
     - read
     - 0x5042PPBB
     - 0x50, 0x42, then ``PORTS`` and ``BANKS`` in one byte each
   * - 0x01
     - enables
     - read, write
     - all ones
     - bits PORTS-1:0 ingress enables, bits 8+PORTS-1:8 egress enables
   * - 0x02
     - status
     - read
     -
     - bit 16 core side running, bits 15:0 free pages
   * - 0x10 + 4*e + c
     - quantum
     - read, write
     - 64
     - bits 7:0, quantum in words of class c (0 or 1) on egress port e. With a quantum of 0 the class sends
       no packet beyond the deficit that its flows hold, and its packets wait in the buffer and keep their pages
   * - 0x20 + e
     - queued
     - read
     - 0
     - packets waiting in the queues of egress port e, each counted until its readout begins
   * - 0x40 + 8*i + k
     - ingress counter
     - read, write clears
     - 0
     - counter k of ingress port i. k = 0 good packets received, 1 their words, 2 length drops, 3 checksum drops,
       4 egress port drops, 5 drops while disabled
   * - 0x60 + 2*e + k
     - egress counter
     - read, write clears
     - 0
     - counter k of egress port e. k = 0 sent packets, 1 sent words, both counted as the words are read from the
       payload banks

Counters are ``COUNT_BITS`` wide (32 in the full configuration, 16 in the reduced one), wrap, and read as zero-extended
32-bit values. A write to a counter address clears that counter one cycle later, whatever the
data. A read taken on the edge right after the write still returns the value before the clear, and an event in
that cycle is not counted. A write to a read-write register takes effect on its edge, so a read on the next edge
returns it.

Express class
-------------

The netlist drop ``pktbuf_drop`` adds a third class, the express class, which every egress port serves ahead of the
two classes of deficit round robin. Express descriptors wait in queues of their own, held in a thirteenth SRAM that
all schedulers share. Everything else works as in the release, and with every express enable clear, their reset
value, the drop behaves as the release but for one cycle: a readout engine gives its page back to the free list, and
counts its sent packet, in the core cycle after the read of the packet's last word is granted, where the release
does both in the cycle of that grant. The return is taken from registers, so that no path runs from the readout's
room flag through the bank arbiters into the free list within a cycle. A status read may therefore show up to
``PORTS`` fewer free pages, and a sent-packet counter one packet less, than the release would in that cycle.
The core reset leaves its synchroniser through ``2*PORTS + 2`` copies of the second flop, one for each ingress port,
each egress port, the banks with the page allocator, and the rest of the core. A first flop that resolves late can
free the copies one cycle apart. Every part stays idle until the link handshake has completed, so the ports do not
see it.

A good packet is express when bit 3 of its header is set and the express enable of its ingress port is set when its
last word is checked. Otherwise bit 3 is ignored. The drop takes the port's ingress enable at the same point, so that
a packet waiting to be committed keeps its class and its verdict until its commit is granted. The class bit of an express packet is forwarded and has no
effect. Express packets are counted by the ingress and egress counters like any other, and by the express counter as
well.

Express queues
~~~~~~~~~~~~~~

The express memory holds one circular queue of 16 entries for each egress port ``e``, at rows ``16*e`` onwards, with
descriptors in the release's format. Express packets of one egress port leave in the order in which they were
committed, whatever their ingress ports. An express commit waits while its queue is full, and its packet writer holds
its FIFO until the commit is done, as for the other classes. The depth is half the 32 pages, so that an egress port
that is disabled or stalled holds at most half of the pages with express packets, and 64 of the memory's 256 rows are
used.

The memory has one port. The express commits of all ingress ports and the descriptor reads of all schedulers take it
in round-robin order, one access a cycle. Their requests are registered beside the memory first, so that no path runs
from a packet writer or a scheduler to the memory and back within a cycle, and an express commit or read is granted
a cycle later than a request to the other queues would be. A descriptor leaves its queue when its scheduler reads it.

Every input of the memory (enable, write, read, address and write data) is driven straight from a register. The
arbitration and the write data multiplexer, followed by the long run to the memory's pins and the delay cells that its
hold time needs at fast, do not fit in one cycle at 7.3 ns. The memory is therefore accessed in the cycle after the
grant. Accesses keep the order of their grants, so a read never passes an earlier write to the same entry. The read
data is registered beside the memory too, so it reaches the scheduler three cycles after the read is granted, and an
express packet's readout begins one cycle later than with the grant driving the memory directly.

Strict priority
~~~~~~~~~~~~~~~

Whenever its express queue holds a descriptor, an egress port's scheduler takes an express packet before any other,
and sends it without a deficit. A head packet of the other classes whose descriptor was read but whose readout has
not begun is put back and read again later. The flow in turn keeps its turn and its deficit through the express
packets and then continues its turn.

The schedulers sit apart from the express memory, so each sees its express queue's state through a register, one
cycle late. After an express descriptor is committed, its egress port therefore finishes the packet that it is reading
out, and may begin the readout of one more packet of the other classes in that cycle, before the express packet.

Express traffic has no rate limit. While an egress port's express queue holds descriptors, its other flows are not
served at all and their packets wait in the buffer. Once the free pages or a flow queue run out, the packet writers
with packets for that port hold their FIFOs and ``in_ready`` falls on their ingress ports, also for any express packet
behind them. The other classes of an egress port thus share what its express traffic leaves, in the proportion of
their quanta, and lose no packet, order or deficit. A disabled egress port begins no express readout either, and an
express packet whose descriptor its scheduler has read waits until the port is enabled.

Express registers
~~~~~~~~~~~~~~~~~

The drop adds these to the configuration registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x04
     - express enables
     - read, write
     - 0
     - bits PORTS-1:0, the ingress ports whose marked packets are express
   * - 0x28 + e
     - express queued
     - read
     - 0
     - express packets waiting in the express queue of egress port e, each counted until its scheduler reads
       its descriptor
   * - 0x70
     - express counter
     - read, write clears
     - 0
     - express packets committed, of every port, counted like the ingress counters

Resets with express packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Either reset empties the express queues with the others. The link handshake clears their pointers, every page comes
back, and the express packets inside the block are lost like any other. A port reset keeps the express enables and
the express counter. A core reset returns them to zero, so marked packets sent after a core reset are served in
their own classes until the enables are written again.

Memory and floorplan
~~~~~~~~~~~~~~~~~~~~

The express memory ``u_express_queue`` is a ``RM_IHPSG13_1P_256x16_c2_bm_bist``, tied like the others. The twelve
memories of the release keep the sites that the release's placement gave them. The express memory sits half way up
the logic band at (1880.58, 283.50) um, above the channel between banks 2 and 3, unmirrored (R0) with its pins facing
the bottom row. Its 40 um halo leaves 62 um of rows in front of each memory row, so every bank's read registers still
sit in front of its pins. A site in the middle of the band's length split the logic in two and pushed the packet
writers and the schedulers apart (the tries are in the drop's run record). The drop is built with the release's flow
settings, and its configuration replaces only the macro placement, with the express memory's site as a variable
(``PKTBUF_EXPRESS_SITE``).

Design files
~~~~~~~~~~~~

The drop's files are in ``designs/pktbuf_drop``. Its design description names the release's unchanged RTL files by
path, and the drop keeps its own versions of four modules, with two modules added.

.. list-table::
   :header-rows: 1

   * - Module
     - Change in the drop
   * - ``pktbuf``
     - the express controller and memory, the express registers, the express commits and grants, and a copy of the
       core reset for each part of the core
   * - ``pktbuf_ingress``
     - keeps header bit 3, takes the ingress and express enables with the last word, and marks a commit as express
   * - ``pktbuf_scheduler``
     - leaves express commits alone, serves express packets first, keeps the current flow's deficit in a
       register of its own, and returns a page a cycle after its last read's grant
   * - ``pktbuf_regs``
     - the express registers
   * - ``pktbuf_express``
     - new: the express queues' pointers, the registered requests, the memory's arbitration, its input and read
       registers, and the express counter
   * - ``pktbuf_reset_tree``
     - new: the core reset's synchroniser with one copy of its second flop for each part of the core

Testbench
---------

We verify the full configuration with ``designs/pktbuf/tb/pktbuf_tb.sv``, which drives both clocks and checks the
block against a packet model in the bench. The model judges every packet whose last word is accepted, expects each
good one on its egress port behind the earlier packets of its flow, compares every word, and forgets every packet
inside the block at a reset. Every run ends by draining the buffer and checking that no packet is missing, that every
page has come back, and that the statistics counters match the model. Throughout every run it checks that no port is
open while either reset is asserted. Whenever the ports open after a port reset in a reset run, and once at the
start of the ``cfg`` run, it reads the status register ``PORTS`` + 4 core cycles later and expects the core side
running with every writer holding a page. A port reset leaves the counters uncertain, so at that point the bench also
clears them and its model. The runs are selected with ``+test=``. The bench takes the core period from
``+period_ns=``, which ``+core_period_ns=`` overrides, and the port period from ``+port_period_ns=``, so that any run
can be repeated at other clock ratios.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - random traffic on every port, 8% malformed, with random stalls and back-pressure. Two more runs use a port
       clock of 4.4 ns and 13.1 ns with heavier back-pressure or stalls
   * - ``port_reset``
     - three port resets in mid-traffic, the last soon followed by a core reset, usually during the handshake.
       Three seeds, two of them with a port clock of 4.4 ns and 13.1 ns
   * - ``core_reset``
     - three core resets in mid-traffic, the last soon followed by a port reset, usually during the handshake. Two
       seeds, one of them with a port clock of 4.4 ns
   * - ``first_cycle``
     - power-on, port reset, core reset and both resets, each released with a packet offered on every ingress port,
       every egress port ready, and configuration accesses on the edges around the end of the core reset
   * - ``cfg``
     - every register, each drop reason, the enables, and clearing of the counters with a read on the next edge
   * - ``drr``
     - four backlogged flows into one egress port with quanta of 8 and 24 words send 2, 6, 2 and 6 packets in the
       first two rounds
   * - ``wrap``
     - 1100 long packets from every port, so that every word counter passes 65535
   * - ``egress_disable``
     - a 64-word packet stalls in egress port 2's FIFO with the sink held, a 5-word packet is committed behind it, and
       the port is disabled. Once the sink is ready the first packet leaves whole, the second leaves no word and
       stays counted in queued for 4000 port cycles, and it leaves once the port is enabled again

Benches of the drop and the reduced configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench above stays as the release's. The drop is verified with ``designs/pktbuf_drop/tb/pktbuf_drop_tb.sv``, and
the reduced configuration with ``designs/pktbuf_tb/pktbuf_small_tb.sv``. Both include the body
``designs/pktbuf_tb/pktbuf_bench.svh``, which is the release's bench taken over ``PORTS``, ``BANKS`` and
``COUNT_BITS``, with the express class as a third class of the model. A packet that the model judges good is express
when it is marked and its source's express enable is set, and the bench changes the enables only while no packet is
on its way. ``+test=`` takes several runs separated by commas, run one after the other on the same block.
``+express=N`` marks N% of the good packets of random traffic, sets every express enable, and holds the sources
after a core reset until the enables have been written again.

The drop's runs are the release's runs with the same seeds and clocks, those with seeds 2 and 3 carrying 20% express
packets, and three of its own. ``first_cycle`` and ``cfg`` share a run, as do ``drr`` and ``wrap``. ``cfg`` also
checks the express registers and the unmapped addresses beside them, and ``drr`` repeats its two rounds with quanta of
12 words, where each flow must send exactly one packet and then two, with the 4 words left from its first turn.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``express_load``
     - on each egress port in turn, while it is disabled, every port queues three packets of the other classes and
       then two express packets for it. Once the port is enabled, the eight express packets leave first. Then three
       ports keep egress port 0 busy with packets of 56 to 64 words while port 0 sends 40 short
       express packets, 100 to 400 port cycles apart. Of the other packets that start after an express packet's last
       word was accepted, at most one may start ahead of it, and at least 80 must leave meanwhile
   * - ``express_full``
     - port 1 sends 17 express packets to disabled egress port 2, then two packets to egress port 3, while port 0
       sends three to egress port 3. The express queue holds 16, 12 pages are free, port 1 is held mid-packet and
       port 0's packets leave. Once egress port 2 is enabled, all leave in order. Twice, so that the pointers wrap
   * - ``express_reset``
     - with every egress port disabled, each port queues two express packets and one other. A port reset and then a
       core reset, each at such a point, leave every queue empty and every page free, keep or clear the registers as
       above, and let no old packet out once the ports are enabled. New traffic with 30% express packets then drains
       normally
   * - ``express_disable``
     - ``egress_disable`` with an express packet behind the stalled one. It waits, counted in neither queued
       register, until the port is enabled again

A twelfth run repeats the three with seed 2 and a port clock of 13.1 ns, and the release's ``egress_disable`` and
``express_disable`` run alone. With the drop's RTL the fourteen runs take 3 s of simulation and reach every line and branch of the RTL in signoff's coverage check. CI runs them with
``make pktbuf-drop-bench``, which builds the bench of the drop's design description with Verilator and the kit's
memory models (``scripts/design_bench.py``) and fails unless every run ends with ``BENCH PASS``.

The reduced configuration's bench runs with ``make pktbuf-small-bench`` (``designs/pktbuf_tb/run_small_bench.sh``), which
builds it with signoff's Verilator flags and the kit's memory models, runs ``workload`` (at 8.0 and 4.4 ns on the
port clock), ``port_reset``, ``core_reset``, ``first_cycle`` with ``cfg``, ``wrap`` and ``egress_disable`` (on egress
port 0, with the packet behind in class 1) at the reduced core period of 6.0 ns, and fails unless every run ends with
``BENCH PASS``. ``wrap`` makes every 16-bit counter wrap. ``drr`` is left out, because the reduced block's four pages
cannot hold the backlog that it needs.
