Ports and registers
===================

The filter ``ssf`` sits between one x8 root port and the SoC mesh. The root port's bridge drives device
requests into the AXI4 slave port ``rp_*``, the filter gives each request a security space from its
stream ID and the target address, and it passes accepted requests to the mesh on the AXI4 master port
``mesh_*`` under a new tag. Rejected and malformed requests never reach the mesh and get fake
responses. Software loads the tables and reads the counters through the AXI4-Lite port ``cfg_*``.

Conventions
-----------

All ports but ``cfg_*`` belong to ``core_clk`` (port ``clk``, 1.1 GHz, 0.909 ns). The ``cfg_*`` ports
belong to ``cfg_clk`` (550 MHz), which is divided from ``clk`` inside the block and rises on every other
``clk`` rising edge (see `Clocks and reset`_). An edge is a rising edge of ``clk``. A transfer on a
channel is its handshake, the edge at which valid and ready are both high. Latencies count edges between
two handshakes.

A request is accepted at its address handshake on ``rp_ar*`` or ``rp_aw*``. It is complete when its last
response beat has been handshaken on ``rp_r*`` (the beat with ``rp_rlast``) or its response on ``rp_b*``.
A line is an aligned 64-byte block of addresses.

Ports
-----

All outputs come straight from flip-flops.

Clock, reset and test (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  ==================================================================
Port              Dir    Width  Function
================  =====  =====  ==================================================================
``clk``           in     1      core clock from the chip clock tree
``rst_n``         in     1      reset, active low, synchronous to ``clk``
``div_phase``     out    1      high in the ``clk`` cycles that begin with a ``cfg_clk`` rising edge
``scan_en``       in     1      scan shift enable, 0 in functional operation
``test_mode``     in     1      1 makes the internal reset follow ``rst_n`` without the synchronizer, 0 in functional operation
``scan_in``       in     16     scan chain inputs, unused in functional operation
``scan_out``      out    16     scan chain outputs, no meaning in functional operation
================  =====  =====  ==================================================================

Root-port AXI4 slave (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The root port is the master. All fields are AXI4 with the usual meaning, and the stream ID of the
requesting device travels in ``rp_awuser`` and ``rp_aruser``.

==================  =====  =====  =============================================================
Port                Dir    Width  Function
==================  =====  =====  =============================================================
``rp_awvalid``      in     1      write address valid
``rp_awready``      out    1      write address ready
``rp_awid``         in     6      AXI ID
``rp_awaddr``       in     48     byte address
``rp_awlen``        in     8      beats minus one
``rp_awsize``       in     3      bytes a beat, as a power of two
``rp_awburst``      in     2      burst type (FIXED 0, INCR 1, WRAP 2)
``rp_awlock``       in     1      exclusive access
``rp_awcache``      in     4      memory type, bit 1 clear for a Device request
``rp_awprot``       in     3      protection, bits 0 and 2 are passed to the mesh
``rp_awqos``        in     4      quality of service, passed to the mesh
``rp_awuser``       in     10     stream ID
``rp_wvalid``       in     1      write data valid
``rp_wready``       out    1      write data ready
``rp_wdata``        in     256    write data
``rp_wstrb``        in     32     byte strobes
``rp_wlast``        in     1      last beat of a write
``rp_bvalid``       out    1      write response valid
``rp_bready``       in     1      write response ready
``rp_bid``          out    6      AXI ID of the write
``rp_bresp``        out    2      write response
``rp_arvalid``      in     1      read address valid
``rp_arready``      out    1      read address ready
``rp_arid``         in     6      AXI ID
``rp_araddr``       in     48     byte address
``rp_arlen``        in     8      beats minus one
``rp_arsize``       in     3      bytes a beat, as a power of two
``rp_arburst``      in     2      burst type
``rp_arlock``       in     1      exclusive access
``rp_arcache``      in     4      memory type, bit 1 clear for a Device request
``rp_arprot``       in     3      protection, bits 0 and 2 are passed to the mesh
``rp_arqos``        in     4      quality of service, passed to the mesh
``rp_aruser``       in     10     stream ID
``rp_rvalid``       out    1      read data valid
``rp_rready``       in     1      read data ready
``rp_rid``          out    6      AXI ID of the read
``rp_rdata``        out    256    read data
``rp_rresp``        out    2      read response
``rp_rlast``        out    1      last beat of a read
==================  =====  =====  =============================================================

The block counts the W beats of a write from its ``rp_awlen``. The root port must set ``rp_wlast`` on
the last of them, and the block does not check it.

Mesh AXI4 master (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filter is the master. A mesh request carries the root-port request's fields, except for the ID, the
user field and ``prot[1]``.

====================  =====  =====  ===========================================================
Port                  Dir    Width  Function
====================  =====  =====  ===========================================================
``mesh_awvalid``      out    1      write address valid
``mesh_awready``      in     1      write address ready
``mesh_awid``         out    7      write tag, 0 to 63
``mesh_awaddr``       out    48     ``rp_awaddr`` of the request
``mesh_awlen``        out    8      ``rp_awlen`` of the request
``mesh_awsize``       out    3      ``rp_awsize`` of the request
``mesh_awburst``      out    2      ``rp_awburst`` of the request
``mesh_awlock``       out    1      ``rp_awlock`` of the request
``mesh_awcache``      out    4      ``rp_awcache`` of the request
``mesh_awprot``       out    3      bits 0 and 2 from the request, bit 1 the NS bit of the resolved space
``mesh_awqos``        out    4      ``rp_awqos`` of the request
``mesh_awuser``       out    2      resolved space
``mesh_wvalid``       out    1      write data valid
``mesh_wready``       in     1      write data ready
``mesh_wdata``        out    256    ``rp_wdata`` of the beat
``mesh_wstrb``        out    32     ``rp_wstrb`` of the beat
``mesh_wlast``        out    1      last beat of a write
``mesh_bvalid``       in     1      write response valid
``mesh_bready``       out    1      write response ready, high whenever the block is out of reset
``mesh_bid``          in     7      write tag
``mesh_bresp``        in     2      write response
``mesh_arvalid``      out    1      read address valid
``mesh_arready``      in     1      read address ready
``mesh_arid``         out    7      read tag, 0 to 127
``mesh_araddr``       out    48     ``rp_araddr`` of the request
``mesh_arlen``        out    8      ``rp_arlen`` of the request
``mesh_arsize``       out    3      ``rp_arsize`` of the request
``mesh_arburst``      out    2      ``rp_arburst`` of the request
``mesh_arlock``       out    1      ``rp_arlock`` of the request
``mesh_arcache``      out    4      ``rp_arcache`` of the request
``mesh_arprot``       out    3      bits 0 and 2 from the request, bit 1 the NS bit of the resolved space
``mesh_arqos``        out    4      ``rp_arqos`` of the request
``mesh_aruser``       out    2      resolved space
``mesh_rvalid``       in     1      read data valid
``mesh_rready``       out    1      read data ready, high whenever the block is out of reset
``mesh_rid``          in     7      read tag
``mesh_rdata``        in     256    read data
``mesh_rresp``        in     2      read response
``mesh_rlast``        in     1      last beat of a read
====================  =====  =====  ===========================================================

Spaces are coded as the pair {NSE, NS}.

=====  ==============  ====================
Code   Space           ``mesh_axprot[1]``
=====  ==============  ====================
00     secure          0
01     non-secure      1
10     root            0
11     realm           1
=====  ==============  ====================

The mesh may take AR and AW transfers in any order, complete tags in any order and interleave the R
beats of different tags. It must return the beats of one tag in order, exactly ``len+1`` of them with
``mesh_rlast`` on the last, and one B for each write tag. The beats of one read must carry the line as
it stood at one point in time, and a B may only be sent once its write is visible to every later
request. The hazard holds in `Ordering`_ lift on the last R beat or on the B, and they keep AXI order
only because the mesh keeps these two rules.

W beats go out in the order in which the writes were accepted, which is also the order of their mesh AW
transfers. The beats of a write can be offered before its AW transfer, as AXI4 allows, for example while
the AW waits behind a hazard hold.

Configuration AXI4-Lite slave (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  =====  ==========================================================
Port                 Dir    Width  Function
===================  =====  =====  ==========================================================
``cfg_awvalid``      in     1      write address valid
``cfg_awready``      out    1      write address ready
``cfg_awaddr``       in     16     byte address of a 32-bit register
``cfg_awprot``       in     3      ignored
``cfg_wvalid``       in     1      write data valid
``cfg_wready``       out    1      write data ready
``cfg_wdata``        in     32     write data
``cfg_wstrb``        in     4      byte strobes
``cfg_bvalid``       out    1      write response valid
``cfg_bready``       in     1      write response ready
``cfg_bresp``        out    2      write response, see `Registers`_
``cfg_arvalid``      in     1      read address valid
``cfg_arready``      out    1      read address ready
``cfg_araddr``       in     16     byte address of a 32-bit register
``cfg_arprot``       in     3      ignored
``cfg_rvalid``       out    1      read data valid
``cfg_rready``       in     1      read data ready
``cfg_rdata``        out    32     read data
``cfg_rresp``        out    2      read response, see `Registers`_
===================  =====  =====  ==========================================================

The ``cfg_*`` ports are sampled and driven on ``cfg_clk`` edges only. The configuration master runs on a
separate 550 MHz clock, which must rise on the same ``clk`` edges as ``cfg_clk`` (see `Clocks and
reset`_).

The port serves one access at a time. A write is taken only when its address and its data are both
offered. ``cfg_awready`` and ``cfg_wready`` then rise together at the first ``cfg_clk`` edge at which
the port is free and sees both valids, unless a waiting read goes first, and stay high for one
``cfg_clk`` cycle, so the transfer is at the next ``cfg_clk`` edge. ``cfg_arready`` behaves the same way
for a read. An address without its data does not block a waiting read. When a read and a write both
wait, the write goes first after reset. After that, a write is followed by the waiting read and a read
by the waiting write.

Requests
--------

Well-formed requests
~~~~~~~~~~~~~~~~~~~~

The root port's bridge splits transactions into lines, and a request covers at most one line. A request
is well formed in exactly these two forms.

* INCR with ``len`` 0 or 1 and ``size`` at most 5, where the burst stays in the line of its start
  address. With ``a = addr & ~(2**size - 1)``, that is ``(a + (len+1) * 2**size - 1) >> 6 == addr >> 6``.
* WRAP with ``len`` 1 and ``size`` at most 5, where ``addr`` is a multiple of ``2**size``.

Any other request is malformed. This includes FIXED bursts, the reserved burst type 3, WRAP with
``len`` other than 1, INCR with ``len`` above 1, ``size`` 6 or 7, and an INCR burst that crosses into
the next line. For example, INCR with ``addr`` 0x1030, ``size`` 5 and ``len`` 1 ends at 0x104F and is
malformed, while the same burst at 0x1020 is well formed.

Checking rules
~~~~~~~~~~~~~~

A well-formed request is checked at its start address. A well-formed request stays in its line, and
lines do not straddle a region bound or a granule. One check therefore covers all of its bytes.

The stream table has 1,024 entries of 8 bits. The entry of stream ID ``s`` is byte ``s % 4`` of table
word ``s / 4``.

=====  ==========  =============================================================================
Bits   Field       Meaning
=====  ==========  =============================================================================
0      valid       the stream may make requests
2:1    world       the world of the device as a space code, kept for software, not used in the check
6:3    allowed     bit ``3+c`` set allows space code ``c``
7      spare       stored and read back, not used
=====  ==========  =============================================================================

There are ``REGIONS`` regions (8 in this design). Region ``n`` has a base and an inclusive limit on
address bits 47:12, an enable, a granular flag and a fixed owner space. Region ``n`` matches when it is
enabled and ``base <= addr[47:12] <= limit``. The lowest-numbered matching region decides.

* A fixed region (granular flag 0) gives its owner space.
* A granular region takes the owner from the granule table. The request must lie in the 128 MB
  carve-out, ``addr[47:27] == CARVE_BASE[20:0]``, or it is rejected. The owner is then the 2-bit field
  ``f = addr[16:12]`` (bits ``2f+1:2f``) of granule word ``addr[26:17]``.

A well-formed request is accepted when all of these hold, and rejected otherwise.

* Its stream entry is valid.
* A region matches.
* The region is fixed, or the address lies in the carve-out.
* The owner space is allowed in the stream entry.

The resolved space of an accepted request is the owner space.

Responses
~~~~~~~~~

=============  =========================  ==================================================  ==============================================  ===================
Outcome        Mesh request               Read response                                       Write response                                  Counter
=============  =========================  ==================================================  ==============================================  ===================
accepted       yes, with tag and space    ``len+1`` beats of mesh data, each with its RRESP   the mesh's BRESP, after the mesh B              none
rejected       none                       ``len+1`` beats of zero data, RRESP OKAY            BRESP OKAY, after its W beats are drained       ``REJECT_COUNT``
malformed      none                       ``len+1`` beats of zero data, RRESP SLVERR          BRESP SLVERR, after its W beats are drained     ``MALFORMED_COUNT``
=============  =========================  ==================================================  ==============================================  ===================

``rp_rlast`` is set on beat ``len`` of each read, up to 256 beats for a malformed read. A malformed
request is not checked against the tables and counts only as malformed. A rejected exclusive read gets
OKAY, which the root port sees as a failed exclusive access. Drained W beats do not appear on
``mesh_w*``.

Ordering
--------

Responses leave in request order for their AXI ID and direction. This holds for real, rejected and
malformed responses alike. The beats of one read leave in order on ``rp_r*``, and read data of different
IDs is never interleaved. While ``rp_rready`` is high, each beat of a read after the first leaves at the
latest one cycle after the previous beat or 3 cycles after its own mesh transfer, whichever is later.
The exception is a beat whose mesh transfer comes exactly 3 cycles before the previous beat leaves,
because it arrives while that beat is read from the reorder buffer. It leaves 2 cycles after that beat,
after a gap of one cycle. Responses of different IDs may leave in any order, and so may the reads and
writes of one ID.

Hazard holds
~~~~~~~~~~~~

A request is outstanding on the mesh from its mesh AR or AW transfer until its last R beat (the one
with ``mesh_rlast``) or its B has been taken. Each direction has one issue queue, which issues in
order. The request at its head is held in three cases while the older request is outstanding.

* A write waits while an older write of the same ID to the same line is outstanding.
* A read waits while an older read of the same ID to the same line is outstanding.
* A Device request (``cache[1] == 0``) waits while an older Device request of the same ID and
  direction is outstanding, whatever the addresses of the two.

Two requests are on the same line for this rule when their line keys are equal. The key is
``addr[13:6] ^ addr[21:14]``, eight bits. Lines with equal keys are held as if they were one line,
which only delays the later request. For example, 0x40 and 0x4000 both have key 0x01. A Normal
request is never held by the Device rule, and a read is never held by a write or a write by a read.
A held head stops the mesh requests of its direction behind it, and the other direction carries on.

Responses without an outstanding tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An R beat or B whose tag is not outstanding is taken, because ``mesh_rready`` and ``mesh_bready`` stay
high, and then dropped and counted in ``UNEXPECTED_COUNT``. This covers a free tag, a tag that has
been given to a request that is not yet issued on the mesh, and a tag whose request has already had its
last R beat or its B, including a beat that arrives in the cycle right after that last beat. A B with
``mesh_bid[6]`` set is always dropped, because write tags are 0 to 63. A dropped beat never reaches the
root port and changes no state of its tag. For example, if read tag 9 has been given to a read that
still waits in the issue queue, an R beat with ``mesh_rid`` 9 is dropped, and the read later gets the
beats that follow its own AR transfer. The mesh must not send an R beat or B for a tag at the edge of
that tag's own AR or AW transfer.

Where requests meet
~~~~~~~~~~~~~~~~~~~

==========================================================  ===================================================================================================
Case                                                        Outcome
==========================================================  ===================================================================================================
same ID, same direction                                     responses in request order
same ID, writes to one line                                 mesh AW transfers one at a time in request order, and the line ends with the data of the later write
same ID, reads of one line                                  the later read is issued after the earlier one's last beat has arrived and never returns older data
same ID, Device requests of one direction                   issued to the mesh one at a time in request order, whatever their addresses
same ID, a Normal and a Device request                      only the line rule applies
same ID, Normal requests to other lines                     mesh transfers and completions in any order unless their line keys are equal, responses in request order
same ID, a read and a write                                 order free, on the mesh and at the root port
different IDs, any addresses                                order free, on the mesh and at the root port
a read and a write to one line                              order free, the read returns the data before or after the write, as the mesh orders them
AR and AW handshaken in one cycle                           checked one after the other, order free
no free read tag or read queue slot                         the read waits in its skid with ``rp_arready`` low, and writes go on
no free write tag or write queue slot                       the write waits in its skid with ``rp_awready`` low, and reads go on
32 writes whose last W beat has not left the write buffer   the next write waits in its skid with ``rp_awready`` low, and reads go on
64 W beats held in the write buffer                         ``rp_wready`` low until a beat leaves
same tag                                                    a tag is reused only after its request has completed, and at most one request holds a tag
a mesh R or B for a tag not outstanding                     taken, dropped and counted in ``UNEXPECTED_COUNT``, never passed on
==========================================================  ===================================================================================================

Configuration against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request is checked against the tables, the regions and ``CARVE_BASE`` as they stand just before
its edge 1, one edge after it enters the check pipeline. It enters at its address handshake, or later
if it waits in its skid register. A change made at an edge is therefore seen by every request that
enters at or after that edge and by none that entered before.

A configuration write is answered on ``cfg_b*`` only after the core side has applied it. A request
accepted at or after the edge at which ``cfg_bvalid`` rises is checked against the new state. A request
accepted before that edge may be checked against the old or the new state, because it may still be in
its skid register or the check pipeline when the write is applied. In either case a request sees each
region, stream-table word and granule word as a whole, before or after the write.

* ``REGION_COMMIT`` copies the staged base, limit and attributes into one region on one core edge. No
  request sees a mix of old and new fields.
* A granule word changes on the write to its high half. The low half comes from the staging register,
  so the low half must be written first, even when only high-half granules change.
* A stream-table or granule write with partial strobes is a read-modify-write in the table. Requests
  see the old word until its write and the new word after it.
* A table access takes one lookup slot, two for a read-modify-write. In each slot the merge takes no
  request for one cycle, and no outcome changes.

Fence
~~~~~

A write to ``FENCE`` (any data) starts a fence. ``FENCE_DONE`` falls at the core edge that applies
the write, and ``cfg_bvalid`` of that write never rises before it. At the next edge the block records
the busy tags of both directions, which belong to the requests that entered the check pipeline at or
before the applying edge and have not completed. ``FENCE_DONE`` rises at the second edge after the
handshake that completes the last of them, or at the second edge after the applying edge when none was
busy. A request that enters the check pipeline later, including one that waited in its skid register
while the write was applied, is checked against any state written before the ``FENCE`` write, and the
fence does not wait for it. A second ``FENCE`` write before the bit is set records the busy tags again,
and these include every tag that the first was still waiting for.

The rule for software and for the testbench is the following. Let a configuration write C be followed
by a ``FENCE`` write whose address handshake comes after C's response, and let a read of ``STATUS``
follow the ``FENCE`` write's response. Once that read returns ``FENCE_DONE`` set, no request that was
checked against the state before C is still in the block or on the mesh. After that read, all mesh
requests and responses must agree with the state after C.

Counters
~~~~~~~~

The three counters count on ``core_clk`` and miss no event at one event a cycle.

=====================  ====================================================================
Counter                Counts
=====================  ====================================================================
``REJECT_COUNT``       rejected requests, once each
``MALFORMED_COUNT``    malformed requests, once each
``UNEXPECTED_COUNT``   mesh R beats and mesh B responses whose tag is not outstanding
=====================  ====================================================================

Each counter is 32 bits wide and stops at 0xFFFFFFFF. A write to it (any data) clears it. An event in
the core cycle that applies the clear is counted after the clear, so the counter then reads 1 (or 2),
and no event is lost. A dropped R beat counts once per beat, and a stale two-beat line counts 2. An R
beat and a B dropped in the same cycle add 2 to ``UNEXPECTED_COUNT``, the B one core cycle after the R
beat, so a clear can fall between them.

Registers
---------

The registers are 32 bits wide at byte addresses on ``cfg_awaddr`` and ``cfg_araddr``. Address bits 1:0
are ignored, and so are ``cfg_awprot`` and ``cfg_arprot``. Bits not listed read 0. With ``REGIONS`` at
8, region indices 8 to 31 are not mapped, and neither are offsets 0x14 to 0x1C inside each region's
slot of 0x20 bytes. An access is answered SLVERR, and changes nothing, in these cases.

* The address is not mapped. A read of it returns 0.
* A write goes to a read-only register (``STATUS`` or a ``REGIONn`` register).
* A write to ``REGION_COMMIT`` names a region index of ``REGIONS`` or more.

Other accesses are answered OKAY, and the write-only registers read 0. A register write honours
``cfg_wstrb`` byte by byte, except that writes to ``FENCE``, ``REGION_COMMIT`` and the counters act
whatever the strobes. ``REGION_COMMIT`` reads only bits 4:0 of its data.

===============  ====================  ========  ======  ================================================================================
Offset           Name                  Access    Reset   Function
===============  ====================  ========  ======  ================================================================================
0x0000           ``STATUS``            RO        0x3     bit 0 ``CLEAR_BUSY`` (table clear running), bit 1 ``FENCE_DONE``
0x0004           ``FENCE``             WO        0       any write starts a fence, reads 0
0x0008           ``CARVE_BASE``        RW        0       bits 20:0 carve-out base, address bits 47:27
0x0010           ``REJECT_COUNT``      RO, WC    0       rejected requests, a write clears it
0x0014           ``MALFORMED_COUNT``   RO, WC    0       malformed requests, a write clears it
0x0018           ``UNEXPECTED_COUNT``  RO, WC    0       dropped mesh R beats and B responses, a write clears it
0x0020           ``STAGE_BASE_LO``     RW        0       staged base, address bits 43:12
0x0024           ``STAGE_BASE_HI``     RW        0       bits 3:0 staged base, address bits 47:44
0x0028           ``STAGE_LIMIT_LO``    RW        0       staged limit, address bits 43:12
0x002C           ``STAGE_LIMIT_HI``    RW        0       bits 3:0 staged limit, address bits 47:44
0x0030           ``STAGE_ATTR``        RW        0       bit 0 enable, bit 1 granular, bits 5:4 owner space
0x0034           ``REGION_COMMIT``     WO        0       bits 4:0 region index, copies the staging set into that region, SLVERR for an index of ``REGIONS`` or more
0x0100 + 0x20n   ``REGIONn_BASE_LO``   RO        0       base of region n, address bits 43:12
0x0104 + 0x20n   ``REGIONn_BASE_HI``   RO        0       bits 3:0 base of region n, address bits 47:44
0x0108 + 0x20n   ``REGIONn_LIMIT_LO``  RO        0       limit of region n, address bits 43:12
0x010C + 0x20n   ``REGIONn_LIMIT_HI``  RO        0       bits 3:0 limit of region n, address bits 47:44
0x0110 + 0x20n   ``REGIONn_ATTR``      RO        0       bit 0 enable, bit 1 granular, bits 5:4 owner space of region n
0x1000 + 4w      stream window         RW        0       stream-table word w (0 to 255), entry ``4w+k`` in byte k
0x4000 + 8w      granule window, low   RW        0       granule word w (0 to 1,023), granules 0 to 15 of the word, granule k in bits ``2k+1:2k``
0x4004 + 8w      granule window, high  RW        0       granule word w, granules 16 to 31, granule k in bits ``2(k-16)+1:2(k-16)``
===============  ====================  ========  ======  ================================================================================

WC means that a write of any value clears the register. The reset values of the two
windows are those left by the table clear, which writes zero to all words after reset. Until software
loads the stream table, well-formed requests are therefore rejected.

Table windows
~~~~~~~~~~~~~

Reads of either window return the table. Because the macros have no byte mask, a stream-window write with
partial strobes reads the word, merges the strobed bytes and writes it back. Bytes whose strobe is low
keep their value.

A granule word is 64 bits and is written in two halves. A write to the low half goes only to the
staging register, with its strobes. A write to the high half commits the high half and the staged low
half to the table in one table write. High bytes whose strobe is low keep the table's value. A read of
the low half returns the table, not the staging register, which cannot be read. The staging register
is 0 after reset and keeps its value after a commit.

For example, the granule of address ``CARVE_BASE + 0x123_4000`` is field 20 of word 0x91 and sits in
bits 9:8 of the high half at 0x448C. To set it, software reads 0x4488 and 0x448C, writes the low half
back to 0x4488 and then writes the new high half to 0x448C.

The stream entry of stream ID 0x2A7 is byte 3 of the word at 0x12A4. Writing 0x1300_0000 there with
``cfg_wstrb`` 0b1000 makes the stream valid in the non-secure world with only the non-secure space
allowed, and leaves streams 0x2A4 to 0x2A6 as they were.

Window accesses are held during the table clear (``STATUS.CLEAR_BUSY`` set) and complete after it. The
registers answer at once. A write that the core side must apply (a window, ``CARVE_BASE``,
``REGION_COMMIT``, ``FENCE`` or a counter) is answered only after the core side has applied it.

Region update
~~~~~~~~~~~~~

The five staging registers are shared by all regions. Software writes them in any order and then
writes the region index to ``REGION_COMMIT``, which copies all five into that region on one core edge.
For example, a fixed non-secure region over 0x0_8000_0000 to 0x0_FFFF_FFFF takes ``STAGE_BASE_LO``
0x0008_0000, ``STAGE_BASE_HI`` 0, ``STAGE_LIMIT_LO`` 0x000F_FFFF, ``STAGE_LIMIT_HI`` 0 and
``STAGE_ATTR`` 0x11. The staging registers keep their values after a commit.

Clocks and reset
----------------

``cfg_clk`` is ``clk`` gated on every other cycle. Paths between the two clocks are ordinary single-cycle
paths.

The block, the root port's AXI master, the mesh port in front of the block and the configuration master
form one reset domain driven from ``rst_n``. None of them is reset alone, and neither clock domain of the
block is reset separately.

The mesh port must finish or discard every request that the block issued before the reset ended. No
R beat or B of such a request may arrive from E2 on, and no write issued before the reset may reach
memory after it. The block cannot check this itself. A new read can be given the tag of a read that
the mesh still holds from before the reset, and the old beats would then be taken as its data.

Reset edges
~~~~~~~~~~~

R0 is the first edge at which ``rst_n`` is sampled low. E0 is the first edge after that at which
``rst_n`` is sampled high. The block registers ``rst_n`` twice, and its logic takes reset at the edges R2
up to E1 and runs from E2. E2 is the first functional edge.

=====================  =====================================================================================
Edge                   What happens
=====================  =====================================================================================
R0                     ``rst_n`` sampled low. Outputs may still change at R0 and R1
R2                     logic first takes reset, outputs at their reset values, ``cfg_clk`` rises at each edge from R3
E0                     ``rst_n`` sampled high, ``cfg_clk`` rises
E1                     last edge at which the logic takes reset, ``cfg_clk`` rises
E2                     first functional edge, first ``cfg_clk`` rising edge after reset, first row of the table clear written
E3                     no ``cfg_clk`` edge
E4, E6, ...            ``cfg_clk`` rises
=====================  =====================================================================================

``div_phase`` is 0 from R2 through the cycle that begins at E1. From E2 on it is 1 exactly in the cycles
that begin at E2, E4, E6 and so on, which are the cycles that begin with a ``cfg_clk`` rising edge.

``rst_n`` must be sampled low at 8 or more consecutive edges. The logic takes reset at as many edges
as ``rst_n`` was sampled low, starting two edges later. The block itself needs three of them. The
first forces the divider on, the second gives the ``cfg_clk`` flops their reset, and at the third the
region registers load the reset values of the staging registers. With fewer than three, ``cfg_clk``
may not rise at E0, and in one phase of the divider the regions keep their old contents. We ask for
8 so that the configuration master sees reset on at least four edges of its 550 MHz clock, and the
root-port master and the mesh port on eight of theirs.

Ports during and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - From R2 (``cfg_*`` from R3) through E1
     - From E2
   * - ``rp_awready``, ``rp_arready``, ``rp_wready``
     - low
     - low during the table clear, high at the earliest in the cycle that begins at E258
   * - ``rp_rvalid``, ``rp_bvalid``
     - low
     - low until a response is due
   * - ``mesh_awvalid``, ``mesh_arvalid``, ``mesh_wvalid``
     - low
     - low until a request or beat is issued
   * - ``mesh_rready``, ``mesh_bready``
     - low
     - high
   * - ``cfg_awready``, ``cfg_wready``, ``cfg_arready``
     - low
     - may rise from E2, and an access can begin in the first ``cfg_clk`` cycle
   * - ``cfg_bvalid``, ``cfg_rvalid``
     - low
     - low until an access is answered
   * - ``div_phase``
     - 0
     - 1 in the cycles that begin at E2, E4, ...

The ``cfg_*`` outputs change only at ``cfg_clk`` edges, and under reset ``cfg_clk`` first rises at R3,
so they take their reset values one edge later than the core-clock outputs.

No port takes a transfer while the logic behind it is in reset. The masters in the same reset domain
take none from R0 on. After reset no tag is outstanding, so an R beat or B that the mesh offers from E2
on is dropped and counted as unexpected until a new request is issued under its tag.

The table clear writes zero to all 256 rows of the five table macros, one row at each of the 256
edges E2 to E257. ``STATUS.CLEAR_BUSY`` reads 1 until the clear has ended, and table-window accesses
wait for it. ``rp_awready``, ``rp_arready`` and ``rp_wready`` can first be high in the cycle that begins
at E258. The first root-port transfer can happen at E259.

Latency and throughput
----------------------

The figures below are for uncontended traffic (empty pipeline and queues, all ready signals high). Edge 0
is the first handshake.

Accept to mesh issue, 6 cycles:

=====  ==================================================================================
Edge   Event
=====  ==================================================================================
0      ``rp_ar*`` or ``rp_aw*`` transfer, request enters the check pipeline with its tag
1      table addresses captured by the macros, region compare registered
2      table data registered
3      decision registered
4      head register of the issue queue loaded
5      mesh output register loaded, ``mesh_arvalid`` or ``mesh_awvalid`` rises
6      ``mesh_ar*`` or ``mesh_aw*`` transfer
7      for a write whose first W beat came with its AW at edge 0, ``mesh_wvalid`` rises
=====  ==================================================================================

Accept to first zero beat of a rejected read, 6 cycles:

=====  ==================================================================================
Edge   Event
=====  ==================================================================================
0      ``rp_ar*`` transfer
3      reject registered, the line marked fake
4      release engine starts the line
5      ``rp_r*`` register loaded with zero data, ``rp_rvalid`` rises
6      first ``rp_r*`` transfer
=====  ==================================================================================

Mesh beat to root-port beat for a read whose line is next in order, 3 cycles:

=====  ==================================================================================
Edge   Event
=====  ==================================================================================
0      ``mesh_r*`` transfer
1      beat in the select register beside the reorder buffer
2      ``rp_r*`` register loaded
3      ``rp_r*`` transfer
=====  ==================================================================================

The specification's limits are 6, 6 and 5 cycles.

The block takes one request a cycle and moves one 256-bit beat a cycle in each direction, which is
35.2 GB/s each way against the root port's 32 GB/s. Full rate in both directions at once needs
two-beat requests, because reads and writes share the one-request-a-cycle merge. Full duplex with
one-beat requests is bounded by the merge at 17.6 GB/s each way. A one-beat stream in one direction
alone can be accepted at one request a cycle while the mesh round trip stays short enough for the tags
(Ingot-SSF specification, section Tags and the mesh round trip).

Each AXI ID gets at most one read line, or one write response, every two cycles, because the next
request of the ID can only be released after the previous one has left its order list. Two-beat lines
lose nothing to this. One-beat reads from a single ID run at half rate (17.6 GB/s), and a long stream of
one-beat writes from a single ID settles at the same rate, because each write needs its own B.

At most 32 writes can be between their entry into the check pipeline and the departure of their last
W beat from the write buffer, where a drained beat also departs. The write buffer holds 64 W beats,
which may arrive ahead of their AW. The table in `Where requests meet`_ shows what waits at each limit.

Macro models
------------

The RTL and netlist simulations use the project's own models of the four macro types, with the pin
names of the macros' LEF. The RTL relies on nothing beyond the behaviour below.

==================================  ===============================================  ====================================================
Macros                              Read                                             Read and write in one cycle
==================================  ===============================================  ====================================================
fakeram7_256x32, fakeram_256x64     data on the cycle after an enable, held until    a write cycle also reads, and returns the word as it
                                    the next enable                                  was before the write
fakeregfile_64x64,                  data on the cycle after a read enable, held      a read of the row being written returns the old word
fakeregfile_128x64                  while the read enable is low
==================================  ===============================================  ====================================================
