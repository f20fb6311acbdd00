.. ==========================================================================
.. interface.rst
.. Ports, formats and ordering rules of catamaran_enc
.. ==========================================================================

=====================================
Catamaran-ENC interface specification
=====================================

1. Overview
===========

``catamaran_enc`` builds the outer encapsulation header of one 800 Gb/s
pipeline. It accepts one 128-bit descriptor per cycle from the next-hop
resolver and returns exactly one output beat per descriptor, in descriptor
order, to the egress deparser. An encapsulation descriptor names a next hop,
whose table entry names a tunnel template. The beat then carries the outer
header and an NSH base and service-path header (MD type 2, no context),
end-justified on a 128-byte bus. Table writes and read-backs travel in the
same descriptor stream and are answered in order on the output stream.

Everything below is seen at the ports. Internal timing is given in the
Catamaran-ENC specification.

This specification covers releases 1.0 to 1.6, which have the same ports
and formats. Release 1.1 adds one field, the outer IPv6 flow label of
section 6.2, and differs from release 1.0 in nothing else. Release 1.2 is
the speed grade of release 1.1 at 1.25 GHz. It has the function, latency
and throughput of release 1.1, and its port timing is scaled to its period
as given in the following table. Release 1.4 changes the TTL rule of
sections 5.1 and 6.3. Releases 1.3, 1.5 and 1.6 have the ports, function
and timing of releases 1.2, 1.4 and 1.5.

===========  ===========  ==========================  ==========================
Release      ``clk``      ``desc_*`` budget outside   ``hdr_*`` budget outside
===========  ===========  ==========================  ==========================
1.0, 1.1     1.0 GHz      400 ps                      500 ps
1.2 to 1.6   1.25 GHz     320 ps                      400 ps
===========  ===========  ==========================  ==========================

A budget is the part of the cycle that the neighbour and the wire to it may
take, counted from the mean clock arrival at the block's registers, on
inputs and outputs alike. The header budget of releases 1.2 to 1.6 must
also cover the wire across the channel to the deparser, which does not scale
with the clock. In every release ``scan_clk`` runs at 200 MHz with 2.0 ns
budgets.

2. Ports
========

The ports are listed in the following table. All inputs and outputs except
``rst_n``, ``scan_*`` and ``test_mode`` are synchronous to the rising edge of
``clk``.

===============  ====  =====  =====================================================
Port             Dir   Width  Description
===============  ====  =====  =====================================================
``clk``          in    1      Core clock, 1.0 GHz (1.25 GHz in releases 1.2 to 1.6)
``rst_n``        in    1      Asynchronous reset request, active low (section 7)
``desc_valid``   in    1      Descriptor valid
``desc_data``    in    128    Descriptor (section 3)
``desc_ready``   out   1      Descriptor ready
``hdr_valid``    out   1      Output beat valid
``hdr_data``     out   1024   Output beat, byte lane 0 in bits [1023:1016]
``hdr_bytes``    out   8      Byte count of the beat (section 5)
``hdr_kind``     out   2      Beat type (section 5)
``hdr_ready``    in    1      Output beat ready
``scan_clk``     in    1      Scan shift clock, 200 MHz, used only while ``test_mode`` is 1
``test_mode``    in    1      Selects ``scan_clk`` and blocks every table access
``scan_en``      in    1      Scan shift enable
``scan_in``      in    16     Scan chain inputs
``scan_out``     out   16     Scan chain outputs
===============  ====  =====  =====================================================

2.1 Handshakes
--------------

Both streams use valid/ready. A transfer takes place at a rising edge of
``clk`` at which valid and ready are both 1.

* The resolver may change ``desc_data`` and ``desc_valid`` freely while no
  transfer takes place. The block may lower ``desc_ready`` in any cycle.
* Once ``hdr_valid`` is 1, it stays 1 and ``hdr_data``, ``hdr_bytes`` and
  ``hdr_kind`` stay unchanged until the beat is transferred. The only
  exception is a reset, which withdraws the beat (section 7).
* ``desc_ready`` does not depend combinationally on ``desc_valid``, and
  ``hdr_valid`` does not depend combinationally on ``hdr_ready``.

2.2 Throughput and latency
--------------------------

With ``hdr_ready`` held at 1, the block accepts one descriptor in every cycle
and produces one beat in every cycle. When ``hdr_ready`` has been 1 since the
block was last empty, a descriptor transferred at rising edge *n* presents
its beat (``hdr_valid`` = 1) after rising edge *n* + 7, so the latency is 7
cycles. ``hdr_ready`` at 0 stops the output stream, and ``desc_ready`` falls
once the internal buffering is full. Beats left waiting by backpressure
delay later descriptors until gaps in the input drain them. Backpressure
never changes the content or order of the beats.

3. Descriptor formats
=====================

The opcode is in ``desc_data[127:124]``. The opcodes are given in the
following table.

======  ============  ===========================================================
Code    Name          Action
======  ============  ===========================================================
0x1     ``ENCAP``     Look up the next hop and its template, return a header
0x2     ``WRITE_LO``  Stage the lower 64 bits of a table row
0x3     ``WRITE_HI``  Write the upper 64 bits and the staged lower half as one row
0x4     ``READ``      Read one table row
others  undefined     Return a discard beat (error 1)
======  ============  ===========================================================

3.1 ENCAP
---------

The fields of an encapsulation descriptor are given in the following table.

=============  =====  ====================================================
Bits           Width  Field
=============  =====  ====================================================
[127:124]      4      Opcode, 0x1
[123:114]      10     Next-hop ID (bank in [123:122], row in [121:114])
[113:90]       24     Service path identifier (SPI)
[89:82]        8      Service index (SI)
[81:76]        6      Incoming NSH TTL
[75:68]        8      NSH next protocol
[67:52]        16     Inner length in bytes (the packet that follows the NSH)
[51:20]        32     Flow hash
[19:0]         20     Reserved, ignored
=============  =====  ====================================================

3.2 WRITE_LO, WRITE_HI and READ
-------------------------------

The configuration descriptors use the fields in the following table.

=============  =====  ====================================================
Bits           Width  Field
=============  =====  ====================================================
[127:124]      4      Opcode
[123:120]      4      Memory select (WRITE_HI and READ; echoed by WRITE_LO)
[119:112]      8      Row (WRITE_HI and READ; echoed by WRITE_LO)
[111:64]       48     Reserved, ignored
[63:0]         64     Data: lower half of the row (WRITE_LO), upper half (WRITE_HI)
=============  =====  ====================================================

The memory select names one of nine memories of 256 rows of 128 bits, as
given in the following table.

=========  ===================================================
Select     Memory
=========  ===================================================
0 to 3     Next-hop bank 0 to 3 (next-hop IDs 256*bank + row)
4 to 8     Template bank 0 to 4 (template bytes 16*(select-4) to 16*(select-4)+15)
9 to 15    None; WRITE_HI and READ return a discard beat (error 2)
=========  ===================================================

A WRITE_HI writes the row ``{WRITE_HI data, staged data}``, so the upper half
lands in row bits [127:64]. The staged half is the data of the most recent
WRITE_LO, and every WRITE_HI consumes it, whether the WRITE_HI is written or
discarded. A WRITE_HI that finds no staged half, because no WRITE_LO came
since the last WRITE_HI or since the last reset, writes nothing and returns a
discard beat (error 3). A WRITE_LO overwrites any staged half that was not
consumed. Descriptors of other opcodes between a WRITE_LO and its WRITE_HI
leave the staged half alone.

4. Table formats
================

4.1 Next-hop entry
------------------

The next-hop table holds 1,024 entries of 128 bits in four banks. An entry
is laid out as given in the following table.

=============  =====  ====================================================
Bits           Width  Field
=============  =====  ====================================================
[127]          1      Valid
[126:120]      7      Reserved, write 0
[119:112]      8      Template ID (template row)
[111:64]       48     Destination MAC; [111:104] is the first byte on the wire
[63:32]        32     Reserved, write 0
[31:0]         32     Per-hop field: VNI in [23:0], GRE key, or MPLS label in [19:0]
=============  =====  ====================================================

4.2 Template row
----------------

A template row has 80 bytes. Byte *i* lies in template bank *i* / 16 (integer
division), in bits [127 - 8*(*i* mod 16) -: 8] of that bank's row, so byte 0
is bank 0 bits [127:120]. Bytes 0 to 73 hold the outer header, left-aligned
from byte 0. The last six bytes hold the control fields in the following
table.

======  ========================  ==================================================
Byte    Field                     Meaning
======  ========================  ==================================================
74      Header length             Outer header length *H* in bytes, 18 to 74
75      Encapsulation type        Bits [2:0] (table below); bits [7:3] reserved, ignored
76      L3 offset                 Byte offset *L* of the IPv4 or IPv6 header
77      Per-hop offset            Byte offset *P* of the per-hop field
78, 79  Checksum base             Ones' complement sum of the IPv4 header words with
                                  total length and checksum taken as 0; byte 78 high
======  ========================  ==================================================

The encapsulation types are given in the following table. The template holds
every static byte, including EtherTypes, the VXLAN-GPE next protocol (NSH),
the GRE protocol type (0x894F) and the UDP checksum (0).

====  ==========================  ===================================================
Type  Outer header                Per-hop field written at *P*
====  ==========================  ===================================================
0     Ethernet, IPv4, UDP,        VNI: bytes *P* to *P*\+2 = per-hop [23:0]
      VXLAN-GPE
1     Ethernet, IPv6, UDP,        VNI: bytes *P* to *P*\+2 = per-hop [23:0]
      VXLAN-GPE
2     Ethernet, IPv4, GRE         Key: bytes *P* to *P*\+3 = per-hop [31:0]
3     Ethernet, IPv6, GRE         Key: bytes *P* to *P*\+3 = per-hop [31:0]
4     Ethernet, MPLS              Label: bytes *P*, *P*\+1 = per-hop [19:4], byte *P*\+2
                                  bits [7:4] = per-hop [3:0], bits [3:0] kept as they are
                                  after the MAC overlay (section 6.1)
5-7   Reserved                    None, and no length fields
====  ==========================  ===================================================

An Ethernet header may carry one VLAN tag, which moves *L* from 14 to 18. The
template owner sets *L* and *P* accordingly. For types 0 and 1 the IPv4
header has no options and the IPv6 header no extension header.

5. Output beats
===============

Every descriptor produces exactly one beat, in order. ``hdr_kind`` gives the
beat type, as given in the following table. Lanes not named for a beat type
are 0.

====  ==============  ===========  ==========================================================
Kind  Beat            hdr_bytes    Lanes
====  ==============  ===========  ==========================================================
0     Header          *H* + 8      120-*H* to 119: outer header bytes 0 to *H*-1;
                                   120 to 127: NSH
1     Discard         0            126: 0 in [7:4], opcode in [3:0]; 127: error code
2     Write ack       0            126: opcode in [7:4], memory select in [3:0]; 127: row
3     Read data       16           112 to 127: the row, bits [127:120] in lane 112
====  ==============  ===========  ==========================================================

Byte lane *k* is ``hdr_data[1023-8k -: 8]``, and lane 0 goes first on the
wire. A header is end-justified, so ``hdr_bytes`` is 26 to 82 and the first
header byte is in lane 128 - ``hdr_bytes``. A write ack is returned for every
WRITE_LO and for every WRITE_HI that is written. Read data of a row that was
never written since power-up is undefined.

5.1 Discard error codes
-----------------------

A descriptor that fails a check returns a discard beat and has no other
effect, except that a WRITE_HI consumes the staged half (section 3.2).
Where several checks fail, the lowest code is reported. The codes are given
in the following table.

====  ============================  ==============================================
Code  Name                          Condition
====  ============================  ==============================================
1     Undefined opcode              Opcode 0 or 5 to 15
2     Bad memory select             WRITE_HI or READ with memory select 9 to 15
3     No staged half                WRITE_HI with no staged lower half (section 3.2)
4     TTL expired                   ENCAP with incoming TTL 1 (release 1.4), or 0 or 1
                                    (releases 1.0 to 1.3)
5     Next hop invalid              ENCAP whose next-hop entry has valid = 0
6     Bad header length             ENCAP whose template header length *H* is below 18
                                    or above 74
7     Length overflow               ENCAP whose IP length (section 6.2) is above 65,535,
                                    for types 0 to 3
====  ============================  ==============================================

6. Header construction
======================

6.1 Outer header
----------------

The outer header starts as template bytes 0 to *H*-1. The following fields
are then written over it, each later one over the earlier ones where they
meet:

1. Bytes 0 to 5: the destination MAC of the next-hop entry.
2. The per-hop field at *P*, as the encapsulation type says (section 4.2).
3. The length, checksum, UDP source-port and flow-label fields of section
   6.2. They never meet one another, since their offsets from *L* differ.

Offsets here are header byte positions, counted from byte 0 (a field at
offset 2 from *L* lies at byte *L*\+2). A field byte at a position of 74 or
more is not written, and one at a position from *H* to 73 is not sent. The
flow label writes only bits [3:0] of byte *L*\+1, so bits [7:4] of that
byte keep the value that steps 1 and 2 left in them.

6.2 Length, checksum and source port
------------------------------------

All arithmetic is unsigned. The IP length is

    *IP length* = inner length + 8 + ((*H* - *L* - *D*) mod 256)

with *D* = 40 for types 1 and 3 and 0 otherwise, computed to 17 bits. The
fields written for each type are given in the following table. Offsets count
from *L*, and a 16-bit field is written high byte first.

====  ===================  ======  =============================================
Type  Field                Offset  Value
====  ===================  ======  =============================================
0, 2  IPv4 total length    2       *IP length*
0, 2  IPv4 checksum        10      ~fold(checksum base + *IP length*)
0     UDP source port      20      {2'b11, flow hash [29:16] ^ flow hash [13:0]}
0     UDP length           24      (*IP length* - 20) mod 65,536
1, 3  IPv6 payload length  4       *IP length*
1     UDP source port      40      {2'b11, flow hash [29:16] ^ flow hash [13:0]}
1     UDP length           44      *IP length*
1, 3  IPv6 flow label      1 to 3  *label* (release 1.1 and later): byte
                                   *L*\+1 bits [3:0] = *label* [19:16], byte
                                   *L*\+2 = *label* [15:8], byte *L*\+3 =
                                   *label* [7:0]
====  ===================  ======  =============================================

fold(*x*) adds the bits above bit 15 back into the lower 16 bits until none
remain (ones' complement addition), and ~ inverts all 16 bits.

The flow label is taken from the flow hash, so that equal-cost multipath in
the network spreads the flows of one tunnel ("Using the IPv6 Flow Label for
Equal Cost Multipath Routing and Link Aggregation in Tunnels", RFC 6438):

    *label* = flow hash [31:12] ^ {8'h00, flow hash [11:0]}, or 20'h00001
    where that is 0

The value 0 marks an unlabeled packet ("IPv6 Flow Label Specification",
RFC 6437), so it is never sent. Release 1.0 writes no flow label, and the
three bytes are sent as steps 1 and 2 of section 6.1 leave them. Every
release sends byte *L* and bits [7:4] of byte *L*\+1 (version and traffic
class) as steps 1 and 2 leave them.

6.3 NSH
-------

Lanes 120 to 127 of a header beat carry the NSH as given in the following
table.

=====  =====================================================================
Lane   Content
=====  =====================================================================
120    Version 0 [7:6], O bit 0 [5], unused 0 [4], TTL [5:2] in [3:0]
121    TTL [1:0] in [7:6], length 2 (in 4-byte words) in [5:0]
122    Unused 0 [7:4], MD type 2 [3:0]
123    Next protocol
124    SPI [23:16]
125    SPI [15:8]
126    SPI [7:0]
127    SI
=====  =====================================================================

The TTL sent is the incoming TTL minus 1, modulo 64. Release 1.4 sends an
incoming TTL of 0 as 63, as "Network Service Header (NSH)", RFC 8300,
section 2.2, requires of a service function forwarder, and releases 1.0 to
1.3 discard it (section 5.1). The SI is sent as received.

7. Reset
========

``rst_n`` is synchronized to ``clk`` inside the block. The internal reset
asserts at the second or third rising edge of ``clk`` after ``rst_n`` falls
and ends at the second or third rising edge after ``rst_n`` rises. ``rst_n``
must stay low for at least 3 cycles of ``clk`` (3.0 ns, or 2.4 ns in
releases 1.2 to 1.6). Assertion and release take
the same number of edges, because one synchronizer serves both. A shorter pulse that the
synchronizer samples low at one edge still gives one cycle of internal reset,
which has the full effect described below.

While the internal reset is asserted:

* ``desc_ready`` and ``hdr_valid`` are 0, so no transfer takes place on
  either port.
* Every descriptor in flight and every beat held in the block is discarded
  without a beat, including a descriptor transferred in the cycle before the
  internal reset asserted.
* The staged half of section 3.2 is cleared.
* No table access starts. Table contents are kept.

A table write that was in flight when the internal reset asserted either
completed or did not, and the 128-bit row holds either its whole old or its
whole new content. Software must read back or rewrite every row whose write
was not acknowledged before a reset.

In the first cycle after the internal reset ends, ``desc_ready`` is 1 and a
transfer in that cycle is accepted.

8. Tables after power-up and template updates
=============================================

Table contents are undefined after power-up. Every next-hop entry that
traffic can name must be written before it is used, with the valid bit 0
where the entry is not in service. An ENCAP that names an entry with the
valid bit 0 returns error 5 and reads no template row.

A template row spans five banks, so it cannot be changed in one write. A
tunnel is updated as follows:

1. Write the new template into a row that no next-hop entry names (five
   WRITE_LO and WRITE_HI pairs).
2. Rewrite the next-hop entry to name the new row (one pair).
3. Once the write ack of step 2 has been returned, the old row is free if no
   other next-hop entry names it.

Every header then carries either the old or the new template in full.

9. Ordering
===========

Each memory is read or written at its own place in the pipeline, in
descriptor order, so the block behaves as if every descriptor were executed
alone, in order. The cases where requests meet on one address or resource
are given in the following table.

=====================================  ===============================================
Case                                   Outcome
=====================================  ===============================================
Write of a next-hop entry, then ENCAP  The ENCAP uses the new entry
naming it
ENCAP, then write of its next-hop      The ENCAP uses the old entry
entry
Write of a template bank row, then     The ENCAP uses the new bytes of that bank and
ENCAP naming the row                   the current bytes of the other banks
ENCAP, then write of its template row  The ENCAP uses the old bytes
WRITE_LO, other descriptors, WRITE_HI  The pair writes as if adjacent; the other
                                       descriptors are executed normally
WRITE_LO, WRITE_LO, WRITE_HI           The second WRITE_LO's data is written
WRITE_LO, WRITE_HI, WRITE_HI           The second WRITE_HI returns error 3
WRITE_HI after a reset, no WRITE_LO    Error 3
since
Write, then READ of the same row       The READ returns the new row
READ, then write of the same row       The READ returns the old row
Two writes of the same row             The later one holds
``hdr_ready`` at 0 at any point        Beats wait; content and order are unchanged
Reset at any point                     Section 7
=====================================  ===============================================

10. Scan and test mode
======================

While ``test_mode`` is 1, every register is clocked by ``scan_clk``, and no
table is read or written, so table contents survive a scan test. Every other
register is undefined after a scan test. To return to functional use without
a random table write, the following order must be kept:

1. With ``test_mode`` at 1, ``scan_en`` at 0 and ``rst_n`` at 0, apply at
   least four cycles of ``scan_clk``. The internal reset then asserts and
   every control register clears.
2. With both clocks stopped low, set ``test_mode`` to 0.
3. Start ``clk`` with ``rst_n`` still 0 for at least 3 cycles, then release
   ``rst_n``.

``clk`` and ``scan_clk`` never run together. Entering a scan test discards
every descriptor and beat in flight, as a reset does (section 7).
