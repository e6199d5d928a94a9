pktparse packet parser
======================

pktparse parses Ethernet packets as they stream past. Each packet enters on a 128-bit input stream, its first bytes
are held in a header window while the protocol walk reads them, and it leaves on a 128-bit output stream behind five
result words that carry the parse result: the extracted fields, the error flags, a Toeplitz hash of the flow and the
class that a 16-rule ternary classifier gave it. A register port on the same clock holds the hash key, the rules and
the per-class packet counters. The block has one clock and one reset, and it holds no memories, so it is built from
logic and flip-flops alone.

The RTL is in ``designs/pktparse/rtl``. Its parameters and their values in the full configuration are given under
Sizes below, and the behaviour specified here is that of the full configuration.

Ports
-----

Byte 0 of every data word is the byte that comes first on the wire, and it lies in bits 127:120. Byte ``b`` of a
packet lies in word ``b div 16``, bits ``127-8*(b mod 16)`` down to ``120-8*(b mod 16)``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock of the whole block
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously and released through a two-flop synchroniser
   * - ``in_valid``
     - in
     - 1
     - input word valid
   * - ``in_ready``
     - out
     - 1
     - a word is taken on a rising edge where ``in_valid`` and ``in_ready`` are both high
   * - ``in_data``
     - in
     - 128
     - input word
   * - ``in_start``
     - in
     - 1
     - first word of a packet
   * - ``in_end``
     - in
     - 1
     - last word of a packet
   * - ``in_bytes``
     - in
     - 5
     - number of valid bytes in the last word, 1 to 16, read only with ``in_end``
   * - ``out_valid``
     - out
     - 1
     - output word valid
   * - ``out_ready``
     - in
     - 1
     - a word leaves on a rising edge where ``out_valid`` and ``out_ready`` are both high
   * - ``out_data``
     - out
     - 128
     - output word
   * - ``out_start``
     - out
     - 1
     - first result word of a packet
   * - ``out_end``
     - out
     - 1
     - last word of a packet
   * - ``out_bytes``
     - out
     - 5
     - number of valid bytes in the last word, 1 to 16, zero on every other word
   * - ``cfg_valid``
     - in
     - 1
     - register access strobe
   * - ``cfg_ready``
     - out
     - 1
     - an access is taken on a rising edge where ``cfg_valid`` and ``cfg_ready`` are both high
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - register word address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - read data, registered (see Register port)

Streams
-------

A packet on the input is a run of words from a word with ``in_start`` to the next word with ``in_end``, both
included. A word with both flags is a packet of one word. The packet's length in bytes is 16 for every word but the
last, plus ``in_bytes`` of the last word. An ``in_bytes`` of 0 or above 16 is taken as 16. Bytes of the last word
beyond its count are not parsed, so the walk reads them as absent, but they are forwarded as they were received.

Framing follows the flags alone:

- A word taken outside a packet without ``in_start`` is dropped and counted in the dropped-words register.
- ``in_start`` on a word inside a packet is ignored, and the word belongs to the open packet.
- ``in_end`` on a dropped word closes nothing.

The output carries every packet in the order in which its first word was taken, with no word of another packet
between its words. A packet leaves as its five result words (``out_start`` on the first) followed by all of its
words, unchanged, in order, with ``out_end`` and ``out_bytes`` on the last. ``out_bytes`` repeats the input's count,
taken as 16 where the input gave 0 or more than 16. Nothing is dropped, and no word is added apart from the result.

Both streams use the usual valid and ready handshake. Once ``out_valid`` is high it stays high, with ``out_data``,
``out_start``, ``out_end`` and ``out_bytes`` unchanged, until the word is taken, except at a reset. The parser takes
input words whatever ``in_valid`` did before, so the source may change or withdraw a word that was not taken.
``in_ready`` is high while the window has room, both on an idle parser and from the edge on which the last word of the
packet before enters the output register. It is low while a packet is parsed and its result and window words leave,
and in pass-through it is low only while the skid register holds a word.

Operation
---------

The parser works on one packet at a time, in four phases.

#. **Collect.** The first ``WINDOW_WORDS`` words of the packet (8 words, 128 bytes) are taken into the header window,
   or all of its words if it ends sooner. ``in_ready`` is high while the window has room.
#. **Parse.** With ``in_ready`` low, the protocol walk reads the window through the header aligner, the checks and the
   field extractor fill the result, the flow hash is computed and the classifier gives the class.
#. **Result and window.** The five result words leave, then the words held in the window.
#. **Pass-through.** A packet longer than the window then streams from input to output word by word until its last
   word. A word that the output cannot take at once waits in a skid register, and ``in_ready`` is low while it does,
   so a stalled output stalls the input.

The next packet's first word can be taken once the last word of the packet before it has been taken into the output
register. A packet that ends within the window is parsed with its length known. A packet that does not is called
long. It leaves before its end is seen, so its result reports it as long, and checks that need the packet's length
are not made on it.

Header aligner
~~~~~~~~~~~~~~

Every header that the walk reads starts at an even byte offset, because Ethernet and VLAN headers are even in length,
IPv4 headers are a multiple of 4 bytes and IPv6 extension headers a multiple of 8. The aligner is a barrel shifter in
steps of 16 bits that brings the window's bytes from a given offset to the start of a 24-byte aligned header, which is
registered before the walk decodes it. Bytes beyond the window read as zero. The IPv6 destination address is read in a
second step, 24 bytes past the header's start, and the IPv4 checksum is summed 4 bytes a cycle while the aligner
steps through the header.

Protocol walk
~~~~~~~~~~~~~

The walk reads one header per step, from the start of the packet. A header is taken when every byte that its checks
need is present, and then its fields are written into the result. A header that is not taken leaves its fields zero.
A header ends the walk when it is not taken, when a check below says that it stops, or when it names no header that
the walk follows.

Where a header needs its bytes up to byte ``e`` of the packet (exclusive) and the packet has fewer than ``e`` bytes,
the header is not taken and the walk stops with the flag ``truncated``. Where a long packet's header reaches past the
window (``e`` above 128), the walk stops in the same way with ``too_deep`` instead. A packet that ends within the
window never sets ``too_deep``.

1. **Ethernet II** needs 14 bytes: destination address (bytes 0 to 5), source address (6 to 11) and the type at 12.
2. **VLAN tags.** While the type read last is 0x8100 or 0x88A8, the tag after it is read. A tag needs the 4 bytes
   that follow its type, which are the tag control information (TCI) and the next type. The first tag is the outer
   one. A type of 0x8100 or 0x88A8 after two tags sets ``vlan_depth`` and stops the walk, with no layer 3.
3. The type read last is the EtherType. 0x0800 is followed as IPv4 and 0x86DD as IPv6. Any other value, including
   802.3 length values below 0x0600, stops the walk without an error, with layer 3 kind ``none``.
4. **IPv4** at offset ``L3``, checked in this order:

   a. 20 bytes are needed. Otherwise ``truncated`` (or ``too_deep``), stop.
   b. The version must be 4. Otherwise ``ip_version``, stop.
   c. IHL must be 5 or more. Otherwise ``ip_header``, stop.
   d. The whole header, ``4*IHL`` bytes, is needed. Otherwise ``truncated`` (or ``too_deep``), stop.
   e. The total length must be ``4*IHL`` or more. Otherwise ``ip_header``, stop.

   The header is then taken. Options are skipped by IHL and not read. These checks raise flags and do not stop the
   walk:

   - ``ip_checksum`` when the ones' complement sum of the header's ``2*IHL`` 16-bit words, with end-around carry,
     is not 0xFFFF.
   - ``ip_length`` when the packet is not long and ``L3`` plus the total length exceeds the packet's length. A packet
     longer than that (Ethernet padding) is not an error.
   - ``ttl`` when the TTL is 0 or 1.
   - ``fragment`` (a flag, not an error) when MF is set or the fragment offset is not zero. A fragment offset other
     than zero then stops the walk, with layer 4 kind ``none``.

   The protocol is followed to layer 4 at ``L3 + 4*IHL`` when it is 6 (TCP), 17 (UDP) or 1 (ICMP). Any other protocol
   stops the walk with layer 4 kind ``other``.
5. **IPv6** at offset ``L3``:

   a. 40 bytes are needed. Otherwise ``truncated`` (or ``too_deep``), stop.
   b. The version must be 6. Otherwise ``ip_version``, stop.

   The header is then taken. ``ip_length`` is raised when the packet is not long and ``L3 + 40`` plus the payload
   length exceeds the packet's length, and ``ttl`` when the hop limit is 0 or 1.

   The next header is then walked from ``L3 + 40``. Values 0 (hop-by-hop options), 43 (routing), 44 (fragment) and
   60 (destination options) are extension headers. For each one:

   a. If two extension headers have already been walked, ``ext_depth`` is raised and the walk stops, with layer 4 kind
      ``none``.
   b. Its first 2 bytes are needed, then its whole length: 8 bytes for a fragment header, ``8*(n+1)`` for the others,
      where ``n`` is its second byte. Otherwise ``truncated`` (or ``too_deep``), stop.
   c. Its first byte is the next header.
   d. A fragment header sets ``fragment`` when its offset (bytes 2 and 3, bits 15:3) is not zero or its M bit (byte 3,
      bit 0) is set. An offset other than zero stops the walk after this header. Its next header is then the
      protocol, and the layer 4 kind is ``none``.

   The order of extension headers is not checked. The next header reached last is the protocol. 6 and 17 are
   followed as TCP and UDP and 58 as ICMPv6. Any other value, 59 included, stops the walk with layer 4 kind ``other``.
6. **Layer 4** at offset ``L4``:

   - TCP needs 20 bytes. ``l4_header`` is raised when its data offset (byte 12, bits 7:4) is below 5.
   - UDP needs 8 bytes. ``l4_header`` is raised when its length field is below 8.
   - ICMP (IPv4 protocol 1) and ICMPv6 (IPv6 next header 58) need 4 bytes.

   A layer 4 header that is not taken sets ``truncated`` (or ``too_deep``), and the layer 4 kind is ``none``. IPv4
   protocol 58 and IPv6 next header 1 are not ICMP and give kind ``other``.

Errors
~~~~~~

Error flags are bits 95:80 of result word 0. Each is raised only where the walk above says, and several can be raised
for one packet.

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Raised when
   * - 0
     - ``truncated``
     - a header needs bytes past the end of a packet that ends within the window
   * - 1
     - ``too_deep``
     - a header of a long packet needs bytes past the window
   * - 2
     - ``vlan_depth``
     - a third VLAN tag follows two tags
   * - 3
     - ``ext_depth``
     - a third IPv6 extension header follows two
   * - 4
     - ``ip_version``
     - the IP version field does not match the EtherType
   * - 5
     - ``ip_header``
     - IPv4 IHL is below 5, or the total length is below the header length
   * - 6
     - ``ip_checksum``
     - the IPv4 header checksum is wrong
   * - 7
     - ``ip_length``
     - a packet that ends within the window is shorter than its IP header says
   * - 8
     - ``ttl``
     - the IPv4 TTL or the IPv6 hop limit is 0 or 1
   * - 9
     - ``l4_header``
     - the TCP data offset is below 5, or the UDP length below 8
   * - 15:10
     -
     - zero

Parse result
------------

The result is five words. Every field not written by the walk is zero, and every bit not listed is zero.

.. list-table:: Word 0, summary
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 127:96
     - hash
     - Toeplitz hash of the flow (below)
   * - 95:80
     - errors
     - error flags (above)
   * - 79:72
     - class
     - index of the first matching rule, 0 to 15, or 16 for no match
   * - 71:70
     - VLAN tags
     - number of tags taken, 0 to 2
   * - 69:68
     - layer 3 kind
     - 0 none, 1 IPv4, 2 IPv6, given only when the IP header was taken
   * - 67:65
     - layer 4 kind
     - 0 none, 1 TCP, 2 UDP, 3 ICMP or ICMPv6, 4 other
   * - 64
     - fragment
     - fragment flag
   * - 63
     - long
     - the packet did not end within the window
   * - 62:61
     - extension headers
     - number of IPv6 extension headers taken, 0 to 2
   * - 55:48
     - L3 offset
     - byte offset of the IP header, given only when layer 3 kind is not 0
   * - 47:40
     - L4 offset
     - byte offset of the header that follows the IP header and its extension headers, given only when layer 4 kind
       is not 0
   * - 39:32
     - protocol
     - IPv4 protocol, or the last IPv6 next header read, given when layer 3 kind is not 0
   * - 31:24
     - TTL
     - IPv4 TTL or IPv6 hop limit
   * - 23:16
     - TCP flags
     - byte 13 of the TCP header
   * - 15:0
     - EtherType
     - the type read last: after the tags, or the third tag's type with ``vlan_depth``, or the type of a tag that was
       not taken; zero when the Ethernet header was not taken

.. list-table:: Word 1, Ethernet
   :header-rows: 1

   * - Bits
     - Field
   * - 127:80
     - destination address, byte 0 in 127:120
   * - 79:32
     - source address
   * - 31:16
     - outer VLAN TCI
   * - 15:0
     - inner VLAN TCI

Words 2 and 3 hold the source and the destination address. An IPv6 address fills the word, its first byte in
127:120. An IPv4 address lies in bits 127:96, and bits 95:0 are zero.

.. list-table:: Word 4, transport and lengths
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 127:112
     - source port
     - TCP or UDP
   * - 111:96
     - destination port
     - TCP or UDP
   * - 95:88
     - ICMP type
     - ICMP or ICMPv6
   * - 87:80
     - ICMP code
     - ICMP or ICMPv6
   * - 79:64
     - IP length
     - IPv4 total length or IPv6 payload length
   * - 63:48
     - packet length
     - the packet's length in bytes, zero for a long packet
   * - 47:40
     - traffic class
     - IPv4 type of service or IPv6 traffic class
   * - 39:20
     - flow label
     - IPv6 flow label
   * - 12:0
     - fragment offset
     - from the IPv4 header or the IPv6 fragment header, in units of 8 bytes

Flow hash
---------

The hash is the Toeplitz hash of receive-side scaling, 32 bits wide, with a key of 40 bytes held in the key
registers. Key byte ``j`` is bits ``31-8*(j mod 4)`` down to ``24-8*(j mod 4)`` of register ``0x10 + j div 4``. The key
is read as a string of 320 bits ``k0 k1 ... k319``, with ``k0`` the most significant bit of key byte 0, and the input
as a string of bits ``s0 s1 ...`` in the same order. The hash is the XOR, over every ``i`` with ``si`` set, of the 32
bits ``ki`` to ``k(i+31)``, with ``ki`` as the most significant bit.

The input bytes are taken from the header as they stand on the wire:

.. list-table::
   :header-rows: 1

   * - Packet
     - Input
     - Bytes
   * - IPv4, layer 4 kind TCP or UDP
     - source address, destination address, source port, destination port
     - 12
   * - IPv4, any other layer 4 kind
     - source address, destination address
     - 8
   * - IPv6, layer 4 kind TCP or UDP
     - source address, destination address, source port, destination port
     - 36
   * - IPv6, any other layer 4 kind
     - source address, destination address
     - 32
   * - layer 3 kind none
     - nothing, the hash is zero
     - 0

A non-first fragment has layer 4 kind ``none`` and is therefore hashed on its addresses alone, so all fragments of a
datagram after the first share a hash. The hash does not depend on the error flags.

Classifier
----------

The classifier compares a 106-bit key built from the result with 16 ternary rules, every packet included.

.. list-table:: Classifier key
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - layer 3 kind
     - 2
     - as in word 0
   * - protocol
     - 8
     - as in word 0
   * - source address
     - 32
     - the IPv4 address, or the first 4 bytes of the IPv6 address
   * - destination address
     - 32
     - likewise
   * - source port
     - 16
     - the TCP or UDP source port, or the ICMP type and code (type in bits 15:8)
   * - destination port
     - 16
     - the TCP or UDP destination port

Each rule has a value, a mask and an enable bit. The mask of each address is a prefix length, 0 to 32, which
compares that many leading bits of the address (a length above 32 compares all 32). The ports, the protocol and the
layer 3 kind have a mask bit for every bit, where 1 compares that bit of the key with the value and 0 ignores it. A
rule matches when it is enabled and every compared bit is equal, so an enabled rule with zero masks matches every
packet. The priority encoder gives the lowest index among the matching rules. A packet that matches no rule is class
16. Only the first 4 bytes of an IPv6 address reach the classifier, so its rules can match IPv6 prefixes of 32 bits or
less.

The classifier compares one rule a cycle, through the same multiplexer that serves register reads of the rules, so a
packet's class takes 16 cycles and two register stages. The hash takes about as long beside it.

Counters
--------

Each of the 17 classes has a 32-bit packet counter. It counts one on the edge after the one where a packet's first
result word leaves the output, and holds at 0xFFFFFFFF. The dropped-words counter works the same way and counts each
word dropped by framing on the edge after the one that takes it. A counter write that takes effect on the same edge as
a count sets the written value, and that count is lost.

Register port
-------------

Accesses use a valid and ready handshake on ``clk``. A write takes effect on the edge after the one that takes it. A
read returns the register as it stood after the edge that took it, so it sees every write taken before it. Its data
is in ``cfg_rdata`` from the second edge after the one that took it until the second edge after the next read.
Accesses can be taken on consecutive edges, and writes leave ``cfg_rdata`` unchanged. Addresses are word addresses. An unlisted address reads as zero and ignores writes, and so
do the bits that a register does not list.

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
     - 0x50501008
     - 0x50, 0x50, the number of rules and ``WINDOW_WORDS``, one byte each
   * - 0x01
     - dropped words
     - read, write sets
     - 0
     - words dropped by framing, saturating at 0xFFFFFFFF
   * - 0x10 + w, w = 0 to 9
     - key
     - read, write
     - 0
     - key bytes ``4w`` to ``4w+3``, byte ``4w`` in bits 31:24
   * - 0x20 + c, c = 0 to 16
     - class counter
     - read, write sets
     - 0
     - packets of class c, saturating at 0xFFFFFFFF
   * - 0x80 + 8r
     - rule r source value
     - read, write
     - 0
     - source address
   * - 0x81 + 8r
     - rule r destination value
     - read, write
     - 0
     - destination address
   * - 0x82 + 8r
     - rule r port value
     - read, write
     - 0
     - source port in bits 31:16, destination port in 15:0
   * - 0x83 + 8r
     - rule r control value
     - read, write
     - 0
     - bit 31 enable, bits 9:8 layer 3 kind, bits 7:0 protocol
   * - 0x84 + 8r
     - rule r source prefix
     - read, write
     - 0
     - bits 5:0, prefix length of the source address
   * - 0x85 + 8r
     - rule r destination prefix
     - read, write
     - 0
     - bits 5:0, prefix length of the destination address
   * - 0x86 + 8r
     - rule r port mask
     - read, write
     - 0
     - source port mask in bits 31:16, destination port mask in 15:0
   * - 0x87 + 8r
     - rule r control mask
     - read, write
     - 0
     - bits 9:8 layer 3 kind mask, bits 7:0 protocol mask

``cfg_ready`` is low while a packet is being parsed, from the edge that takes the last word of its window until its
first result word is in the output register, so that no write lands while the hash and the classifier read the key
and the rules. A packet is therefore hashed and classified with every write taken up to and including the edge that
took the last word of its window, and with no later one. A rule or key write between packets takes effect for the
next packet whose window is completed after it.

Clock and reset
---------------

.. list-table::
   :header-rows: 1

   * - Input
     - Period
     - Reaches
   * - ``clk``
     - given in the flow configuration
     - every register
   * - ``rst_n``
     -
     - every register, through a two-flop synchroniser

The reset is asserted asynchronously and released on the second rising edge of ``clk`` after ``rst_n`` rises. Every
register is cleared by it, the key, the rules and the counters included, so after a reset every rule is disabled,
the key is zero and every packet gets hash 0 and class 16 until they are written.

From the moment ``rst_n`` falls, ``in_ready``, ``out_valid`` and ``cfg_ready`` are low and ``cfg_rdata`` is zero.
``in_ready`` and ``cfg_ready`` rise after the third rising edge after ``rst_n`` rises, so the first word and the first
register access can be taken on the fourth edge. ``out_valid`` stays low until a packet's result is ready.

A reset in the middle of a packet loses every packet inside the parser, from the edge that took its first word until
its last word leaves. A packet that was leaving is cut, and its receiver has seen some of its words and no
``out_end``. A packet that was being collected or parsed is lost with all its words, and is not counted. After the
reset the parser waits for a word with ``in_start``, so the rest of a packet that the source had started is dropped
word by word and counted in the dropped-words register.

Sizes
-----

The block is planned at about 24,000 cells of logic and flip-flops, placed at about 65% utilisation, with its clock
near its limit. The parameters of the full configuration are chosen for function, and the cell count follows from
them.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Reason
   * - ``WINDOW_WORDS``
     - 8 (128 bytes)
     - two VLAN tags, IPv4 with 40 bytes of options and a TCP header end at byte 102, and IPv6 with two extension
       headers of up to 40 bytes together and a TCP header at byte 122
   * - ``ALIGN_BYTES``
     - 24
     - Ethernet with two tags, an IPv4 header without options and a TCP header in one step each, and an IPv6 header
       in two
   * - ``CHECKSUM_WORDS``
     - 2
     - one 17-bit adder a cycle, so that the sum sets no limit on the clock; an IPv4 header without options takes 5
       cycles, and one with 40 bytes of options 15
   * - ``RULES``
     - 16
     - the block's definition
   * - ``HASH_STEP``
     - 16 bits a cycle
     - a 36-byte IPv6 input in 18 cycles, about as long as the classifier's 16
   * - ``COUNT_BITS``
     - 32
     - at ten million packets a second a counter saturates after 7 minutes, and one of 24 bits after 2 seconds

The block holds 5,707 flip-flops, and storage sets its size: 1,024 bits of window, 2,576 of rules, 624 of result
fields, 576 of counters and 320 of key. Each stored bit costs about two further cells for its write enable and its
share of the read multiplexers. A classifier that compared all 16 rules at once, with a mask bit for every bit of its
106-bit key, took 14,900 cells alone in a trial synthesis, more than half of the planned size. We therefore compare one
rule a cycle through the multiplexer that register reads use anyway, and give each address a prefix length instead of
32 mask bits, which is how address rules are written in practice. The flow's synthesis gives 24,352 cells without the
buffers that ABC adds and that the floorplan removes again (35,084 with them). The derivation of the die from the cell
area is in the density arithmetic of the blocks.

.. figure:: img/pktparse_placement.png
   :width: 400

   Placement of the frozen start at 6.2 ns (``make pktparse-image``), cells without wires or fillers.

Testbench
---------

We verify the block with ``designs/pktparse/tb/pktparse_tb.sv`` (top ``pktparse_tb``), a self-checking testbench that
compares every output word with a reference model on short frames, stalls, errors and resets.
