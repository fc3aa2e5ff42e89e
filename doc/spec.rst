Ingot-SSF specification
=======================

The design
----------

Ingot-SSF is the I/O security-state filter of a server SoC. The chip has 16 of them, one behind each
x8 PCIe/CXL root port. Device requests reach the filter without a security state. The filter looks
up the requesting stream in a stream table, finds the owner of the target address from base and limit
regions and a granule table, and decides whether the stream may reach that owner's space. Accepted
requests go on to the mesh under a new tag, carrying the resolved space. Rejected
requests never reach the mesh. A rejected read gets zero data and a rejected write an OKAY response.
Responses, real or fake, leave in AXI order for their ID.

The block is one flat level, ``ssf``, built in ASAP7 at 1.1 GHz (0.909 ns) with 18 SRAM macros. Its
planned size is 92,000 standard cells, set by the first synthesis at the smallest region count (see `Trial
synthesis`_). The root port's AXI4 slave ``rp_*`` is on the west edge, the mesh AXI4
master ``mesh_*`` on the east, and the clock, reset, test pins and the AXI4-Lite configuration slave
``cfg_*`` on the north. Everything that can be seen at those ports, including the register map and
the request rules, is given in Ports and registers.

A request takes this path. The merge picks one request a cycle from the AR and AW skid registers and
gives it a tag and an issue-queue slot of its direction on the spot. The check pipeline reads the
stream and granule tables, compares the 8 regions and registers the decision three edges later.
Accepted requests wait for the mesh in an issue queue per direction, with 8 slots for reads and 20 for
writes. Write data waits in
the write buffer until its write is decided, then goes to the mesh or is drained. Read data comes
back from the mesh in any order into the reorder buffer, and the release engine hands lines to the
root port in request order per ID. Write responses go through a smaller release engine of the same
kind.

Units
-----

======================  ==============================================================================================
Module                  Job
======================  ==============================================================================================
``ssf``                 top level, wiring only
``ssf_ingress``         AR and AW skid registers, the merge, tag and slot reservation at accept, the well-formed check
``ssf_check``           stream-table and granule-table lookups, decision, the three counters, table port and clear
``ssf_region_match``    region compare and priority pick (parameter ``REGIONS``, 8)
``ssf_tagger``          read and write tag pools, same-ID hazard holds, the two issue queues, ``mesh_ar*`` and ``mesh_aw*``, the fence
``ssf_wbuf``            W skid, 64-beat write buffer, forwarding to ``mesh_w*`` in AW order, draining of rejected writes
``ssf_rob``             mesh R capture, reorder buffer, read order list, release engine, zero data, ``rp_r*``
``ssf_bresp``           mesh B capture, write order list, release of real and fake B responses, ``rp_b*``
``ssf_order_list``      per-ID linked list of tags, one instance for reads in ``ssf_rob`` and one for writes in ``ssf_bresp``
``ssf_cfg``             AXI4-Lite slave on ``cfg_clk``, registers, region staging and commit, table windows, the post-reset clear
``ssf_clk_rst``         reset synchronizer, ``cfg_clk`` divider, ``div_phase``, test-mode reset bypass
``ssf_sram_1rw``        wrapper of the single-port macros (fakeram7_256x32, fakeram_256x64)
``ssf_sram_2p``         wrapper of the two-port macros (fakeregfile_64x64, fakeregfile_128x64)
``ssf_icg``             wrapper of the clock-gate cell (ICGx1_ASAP7_75t_R)
======================  ==============================================================================================

The order lists live in the release units, next to the engines that read their heads each cycle. The
tagger keeps what the mesh side needs, which is the tag pools, the hazard holds and the queues. The
two sides talk through short strobes. The tagger reports each mesh AR and AW transfer so that the
release units can set the outstanding bit of the tag, and the release units report the last mesh beat or
B of a tag (the hold can lift) and the last root-port beat (the tag is free).

Macros and clock gates are instantiated only through wrappers, and the RTL and the flow find all of
them by name. Each macro is the instance ``u_macro`` inside a wrapper instance whose name begins with
``u_stream_ram`` or ``u_granule_ram`` (in ``ssf_check``), ``u_wbuf_ram`` (in ``ssf_wbuf``) or
``u_rob_ram`` (in ``ssf_rob``).

Pipeline and latency budget
---------------------------

Edge 0 is the root-port handshake. When the merge can take the request in that cycle it goes straight
into stage 1, otherwise it waits in its skid register and the ready of that port drops. The merge only
takes a request whose direction has a free tag and a free queue slot, both offered from registers, so
nothing stalls after the merge.

=====  ==========================================================================================
Edge   Request path
=====  ==========================================================================================
0      request in stage 1 with its tag, table addresses and region compares start
1      macros capture the table addresses, region results registered, order list appended
2      table data registered (the macros give 218 ps clock to output before derating)
3      decision registered, the tag's line marked real or fake
4      issue-queue head register loaded
5      mesh output register loaded, ``mesh_arvalid`` or ``mesh_awvalid`` high
6      mesh handshake
=====  ==========================================================================================

The budget against the specification's limits is as follows.

=====================================  ====================  =====  ======
Path                                   Design                Limit  Margin
=====================================  ====================  =====  ======
accept to mesh issue                   6                     6      0
accept to first zero beat (reject)     6                     6      0
in-order mesh beat to root-port beat   3, or 5 in one case   5      0
=====================================  ====================  =====  ======

The first budget had the issue at edge 5, with the mesh output register loaded straight from the
decision. In trial synthesis that path missed timing by 380 ps. The queue head therefore has its own
register at edge 4, and the issue meets the limit with no margin.

The rejected read has no margin either. Its line becomes ready at edge 3, the release engine starts it
at 4, the ``rp_r*`` register is loaded at 5 and the beat is taken at 6. That only works because the tag
and the order-list place are taken at accept, long before the decision.

The ``rp_r*`` register is a separate stage because the outputs have only 469 ps after it (see `Port
budgets`_). In front of it sits a four-input select of reorder-buffer bank 0, bank 1, the mesh bypass
and zero. The reorder-buffer read data is registered beside the macros in the south-west before it
goes to the port register, and no path carries macro output across the block. A mesh beat for the line
that is being released skips the reorder buffer. It is captured at edge 0, goes through the select at
1 and reaches the port register at 2.

The single-port tables serve lookups, configuration accesses and the table clear. A configuration
access or a clear row takes one lookup slot, and the merge leaves stage 1 empty for that cycle. A
window write with partial strobes takes two slots, one to read the word and one to write it back.
``ssf_check`` registers the slot request. When it is high in a cycle, the merge takes nothing at the
edge that ends that cycle, and the macros belong to the configuration access in the next cycle. The
core side acknowledges a table read 4 cycles after it first sees the request, a full write after 3 and
a partial write after 5. During the clear all five macros are written with zero at the clear row in
every cycle.

The block takes one request a cycle, so one 256-bit beat a cycle each way needs requests of two beats
on average when reads and writes run together. A line is two beats, and full-duplex line traffic uses
half a request a cycle in each direction. With one-beat requests in both directions each side gets half
the merge, which is 17.6 GB/s. With one request a cycle, as the statement of work sets it, the full
32 GB/s each way is met with line-sized requests only.

Ordering
--------

Tags and order lists
~~~~~~~~~~~~~~~~~~~~

Each read tag owns one line of the reorder buffer (row = tag) and each write tag one B response slot.
A tag and its place in the order list are taken when the request is accepted, so a rejected or
malformed request holds its place in order before anybody knows it is fake, and a free tag is never
offered twice. The tag is freed after the last root-port beat of the request.

An order list per AXI ID links the tags of that ID in request order. Each tag holds its ID, a next
pointer, a head bit and a tail bit, and each ID holds its tail tag and a filled bit. There is no head
pointer per ID, because the release engine reads the head bits of all tags as one vector. A tag is
appended at edge 1 from the registered stage-1 copy of its request, and it is removed at the edge
after the release engine has picked or started it. The successor of the removed tag becomes head at
that edge. The write side uses the same list over 64 write tags. A fake B is ready once the write
buffer has drained its data, and a real one once the mesh B for its tag has arrived.

One case needs a bypass. A removed tag is always a head, so it is the only element of its list exactly
when it is also the tail that an append of the same ID would link to. If such a removal falls on the
edge of the append, the new tag is linked behind a tag that is leaving and never becomes head, and its
ID stops or loses its order. The list therefore compares the removed tag with the tail of the appended
ID, and on a match it makes the appended tag the head directly. Without this bypass the pipeline model
breaks the order of an ID (see `Protocol models`_).

Release engine
~~~~~~~~~~~~~~

The release engine has a one-entry pick register, which a round-robin pick over the tags that are heads
and ready (fake, or first beat in the buffer) refills. The pick is a find-first tree over the tags above
the last pick, then over all tags. The mask of tags above the last pick is registered and trails the
pick register by one cycle, which keeps the compare out of the pick loop, so a ready head waits at most
2 x 128 picks. A line of an accepted read is ready once its first mesh beat has been taken and it is the
head of its ID, whichever comes later. From then on at most 260 other lines, of any ID and real or fake,
start on ``rp_r*`` before it. A tag that was picked or started in the last cycle stays a head until its
removal and is masked until then. When nothing else is ready, a head whose first beat is in the capture
register, or whose reject or malformed decision has just been registered, starts at once without the
pick. This gives the 3 and 6 cycles of the budget.

A line passes three stages: the fetch (the macro read), the select register beside the macros (bank 0,
bank 1 and the bypass register) and the ``rp_r*`` register behind the four-input select. Every
captured beat is written into the buffer, and its present bit is set at the write edge, also when the
beat goes on through the bypass. The beat number is the arrival order within the tag, and the last
beat comes from the request's ``len``. A started line is never interleaved with another, and the engine
leaves a gap while its next beat is missing.

The successor of a released tag becomes head only at the removal edge, which is why one ID gets at
most one line every two cycles (Ports and registers, section Latency and throughput). A two-beat line
takes the two cycles anyway. The write side takes one mesh B a cycle and follows the same rule per
ID.

The write side's round robin runs over 64 tags, so a ready head waits at most 2 x 64 picks. A B of an
accepted write is ready once its mesh B has been taken and it is the head of its ID, whichever comes
later. From then on at most 132 other B responses, of any ID and real or fake, leave on ``rp_b*``
before it. The 2 x 64 picks take 128 of them, and four more cover the responses already in the pick
and output registers and those picked while its mesh B was still being registered and checked. The
testbench holds every accepted write to this bound.

Tag pools and issue queues
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pool finds free tags in two stages. The first registers the lowest free tag of every group of 16,
and the second picks the lowest group that has one. A group that gave a tag at the last edge sits out
one cycle, because its registered result may still show that tag. Two found tags wait in an offer
register and a spare register, so the merge takes its tag from a register, and a tag is always in
exactly one place (free, offered, spare or busy). When all free tags lie in one group, the sit-out can
leave the offer empty for one cycle, and the merge then takes no request of that direction.

Decisions are made in accept order for both directions. Each issue queue is loaded in decision order
and issues in order. It has a store, a head register and the mesh output register. The read store has
7 entries and the write store 19, so the merge counts 8 read slots and 20 write slots. A slot is reserved at accept and freed at the mesh handshake, or at edge 3
when the request is rejected or malformed.

Hazard holds
~~~~~~~~~~~~

AXI4 orders same-ID requests to one address, and same-ID Device requests, but the mesh sees a
different tag for each request and may complete them in any order. The tagger holds a request at the
head of the issue queue of its direction while one of these is outstanding on the mesh.

* For a write, an older write of the same ID to the same line.
* For a read, an older read of the same ID to the same line. Without this hold, two Normal reads can
  both be outstanding while another agent writes the line, and the later read can return older data
  than the earlier one.
* For a Device request, an older Device request of the same ID and direction.

The exact rule and the 8-bit line key are in Ports and registers, section Hazard holds. Each tag keeps
the ID, line key and Device bit of the request last issued under it, and an outstanding bit. The next
entry is compared with every tag of its direction one cycle before it becomes head. A tag issued in the
last cycle reaches the per-tag state one edge later, and until then it is compared directly. The queue
is in order, and a held head stops its direction and leaves the other alone. Keeping the write queue in
order is also what keeps ``mesh_w*`` in step with ``mesh_aw*``, because AXI4 W beats carry no ID.

Outstanding bits and stale responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tag is outstanding from its mesh address transfer to its last R beat or its B. ``mesh_rready`` and
``mesh_bready`` stay high out of reset, because an outstanding tag already owns its row and its
response slot. The read bit is set at the AR handshake edge and cleared one edge after the last beat
has been captured, and a beat of that tag in the very next cycle is caught by a forwarded compare. The
mesh B is registered and checked one cycle later. An R beat or B whose tag is not outstanding is taken,
dropped and counted, so a beat sent in error cannot be read as data.

A beat left over from a reset is caught this way only while its tag has not been issued again. Once a
new read holds the tag, the stale beats look like its own. The mesh port must therefore finish or
discard its requests within the reset (Ports and registers, section Clocks and reset).

Fence
~~~~~

Revoking ownership under traffic needs to know when the requests checked against the old state have
left. A ``FENCE`` write makes the tagger record the busy tags of both pools one edge after the strobe,
so that a tag taken at the strobe edge is included. ``FENCE_DONE`` rises once all of them have been
released, with the timing given in Ports and registers, section Fence. Requests that are still in a skid
register have no tag yet and are checked after the write, and the fence does not need them.

Memories
--------

==============  ==================  =====  ===========  ========  ========================================================
Use             Macro               Count  Size (um)    Power     Organisation
==============  ==================  =====  ===========  ========  ========================================================
stream table    fakeram7_256x32     1      8.36 x 42    0.8 mW    256 words of four 8-bit entries
granule table   fakeram_256x64      4      16.72 x 42   1.2 mW    1,024 words of 32 granules, macro picked by addr[26:25]
write buffer    fakeregfile_64x64   5      8.36 x 28    1.5 mW    64 beats of 320 bits (data, strobes, spare)
reorder buffer  fakeregfile_128x64  8      8.36 x 33.6  2.0 mW    two banks of four, bank = beat, row = read tag
==============  ==================  =====  ===========  ========  ========================================================

The powers are the specification's estimates for each instance. The 18 macros take 6,580 um2 and
29.1 mW.

The read behaviour of the macro models is given in Ports and registers, section Macro models. The
single-port macros have no byte mask, which is why partial-strobe window writes are a
read-modify-write.

The two-port macros have separate read and write ports on one clock. Because a read of the row being
written returns the old word, the RTL never relies on a write showing through in the same cycle. Where a
row may be read in the cycle it is written, the new data must come from a bypass, or the read must wait
a cycle. This matters in two places. A reorder-buffer row is read for release while the beat of that tag
is being written, and a write-buffer row is read for forwarding while a late W beat is being written.

The kit's Verilog models of the fakeregfile macros have single-port pins that don't match their LEF,
so the project models all four macro types itself, with the LEF's pin names.

Clocks and reset
----------------

``clk`` comes from the chip tree as ``core_clk`` (0.909 ns). ``cfg_clk`` is made inside the block by an
ICG whose enable ``div_en`` toggles every core cycle and rises on every other core edge (an SDC
generated clock with edges 1, 2 and 5 of ``core_clk``). Both clocks come from one source, and paths
between them are ordinary single-cycle core paths with no synchronizer and no exception. The one rule is
at the boundary. The ``cfg_*`` ports are captured or launched by ``cfg_clk`` flops only, because a
``core_clk`` flop on an odd edge would leave one core period against a budget of 910 ps. ``div_phase``
is a ``core_clk`` flop outside the ``cfg_*`` group, and a configuration master that runs a separate 550
MHz clock aligns to it.

``rst_n`` is synchronous and active low. ``ssf_clk_rst`` registers it twice, in the only two flops that
are not on a scan chain, and drives the internal reset from the second. Flops have a synchronous reset
or none. Only control state is reset, and data registers take their value from the
valid that goes with them. While the internal reset is asserted ``div_en`` is held at 1, and ``cfg_clk``
runs at the core rate and the ``cfg_clk`` flops see their reset. After reset the divider starts on a
fixed edge, and the post-reset clear writes zero to all table rows. The edges and the minimum reset
length are given in Ports and registers, section Clocks and reset.

Under ``test_mode`` the internal reset is ``rst_n`` itself, without the two synchronizer stages, so the
logic takes reset at every edge at which ``rst_n`` is sampled low, from R0 on (the edges are named in
Ports and registers, section Reset edges). The core-clock outputs are at their reset values in the
cycle that begins at R0, and the ``cfg_*`` outputs, which change only at ``cfg_clk`` edges, from the
cycle that begins at R1. If ``test_mode`` falls while ``rst_n`` is still low, the reset goes on through
the synchronizer and ends as a functional one, with E2 the first functional edge. When ``test_mode`` is
1 at R0 and 0 at R1, the logic runs once more at R1, so outputs may change at R1, and from R2 the
reset is the functional one of the table Reset edges.

The block, the root port's master, the mesh port and the configuration master share one reset. There
is no reset of one clock domain alone. This keeps the AXI channels consistent across a reset, because
both ends of each channel restart together. The mesh port must also finish or discard its own
requests within the reset, for the reason given under `Outstanding bits and stale responses`_.

Test
----

The design has full scan and clock gating. All flops but the two reset synchronizer stages are
replaced by scan flops. There are 16 chains, stitched by location and balanced by length, and the
``cfg_clk`` flops sit on separate chains, and no chain crosses between the two clock trees. Each
ICG has its test enable on ``scan_en``. In shift all flops are clocked at 100 MHz, ``cfg_clk``
included. ``test_mode`` makes the internal reset follow ``rst_n`` directly, and the tester controls reset
without the synchronizer. In the RTL ``scan_in`` is unused and ``scan_out`` is tied to 0, and the flow
inserts and stitches the chains.

The ``shift`` mode is timed at 10 ns with 4.0 ns of input and output delay on all ports.

In shift, ``scan_en`` opens every clock gate, the divider gate too, so all 16 chains shift on every
rising edge of ``clk`` and ``cfg_clk`` equals ``clk``. ``test_mode`` is held at 1. Every scan stage
inverts (SDFHx1 has only QN) and no inverter sits between stages, so ``scan_out[i]`` is ``scan_in[i]``
delayed by the chain length and inverted when the length is odd. The chain lengths are those of the
flow's chain list. A project script flushes a pattern through all 16 chains of the final netlist in
Icarus and compares every output bit.

In the ``func`` mode the scan ports of chains 0 to 14 are budgeted against ``core_clk`` and those of
chain 15, which holds only ``cfg_clk`` flops, against ``cfg_clk``. Against ``core_clk`` the later
arrival of the divided clock left no delay on ``scan_in[15]`` that met hold at FF and setup at SS.

Clock gates are coarse, some tens of them, each on a bank of 64 flops or more, such as the 256-bit
data stages, the skid registers, the region registers and the per-tag state.

Sizes and margins
-----------------

First estimate
~~~~~~~~~~~~~~

The first estimate counted flops by group.

===============================================  ========
Group                                            Flops
===============================================  ========
per-tag and per-ID order state                   5,000
256-bit data stages                              4,000
16 regions (36-bit base and limit, attributes)   1,250
the rest of the control                          750
total                                            11,000
===============================================  ========

With about 39,000 other cells, at roughly 0.36 um2 a scan flop and 0.09 um2 another cell, the
standard cells take 11,000 x 0.36 + 39,000 x 0.09 = 7,470 um2, about 7,500 um2.

The macros take 351 + 4 x 702 + 5 x 234 + 8 x 281 = 6,580 um2. At the 56% starting utilization the core
would be (7,500 + 6,580) / 0.56 = 25,100 um2. A rectangle 1.5 times taller than wide then has a width of
sqrt(25,100 / 1.5) = 130 um and a height of 195 um. This estimate of about 50,000 cells is withdrawn,
and the outline was fixed from the synthesized netlist (see `Trial synthesis`_).

Trial synthesis
~~~~~~~~~~~~~~~

A trial synthesis of the RTL gives the figures below, at ``REGIONS`` = 16 unless noted. They are
estimates until the synthesis at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells
     - Flops
   * - ``ssf_tagger``
     - about 24,600
     - 5,636
   * - ``ssf_rob`` with the read order list
     - about 27,500
     - 6,256
   * - of which ``ssf_order_list`` (128 tags)
     - about 12,000
     - 2,432
   * - ``ssf_bresp`` with the write order list
     - about 8,500
     - 1,718
   * - ``ssf_check``
     - about 5,800
     -
   * - ``ssf_wbuf``
     - about 3,700
     -
   * - ``ssf_cfg``
     - about 3,300
     - 1,500
   * - ``ssf_ingress``
     - about 900
     -
   * - rest of the block, not broken down
     - about 13,600
     - 1,582 with ``ssf_check``, ``ssf_wbuf`` and ``ssf_ingress``
   * - whole block
     - 87,890
     - 16,692
   * - whole block, ``REGIONS`` = 8
     - 84,329
     -

Nearly all of the difference from the first estimate is in the ordering core. ``ssf_tagger``,
``ssf_rob`` and ``ssf_bresp`` have 60,600 cells and 13,610 flops, where the plan counted 5,000 flops of
order state and a share of the data stages. The plan counted a next pointer per tag and a head and tail
per ID. The design keeps an ID, a next pointer and head and tail bits per tag in each order list, and an
ID, a line key, a Device bit, an outstanding bit, two registered compare bits and a fence bit per tag in
the tagger. The reorder buffer adds present, fake and response bits per read tag, and the read queue
holds 7 entries and the write queue 19, of about 88 bits each. Every tag is compared with the queue head
of its direction in each cycle, and the release engine searches 128 tags.

The region count moves the size little. Going from 16 regions to 8 saves 3,561 cells, about 4%, and
the rest of the difference is per-tag ordering state, which no region count removes. The first
estimate of 50,000 cells is therefore withdrawn, and the design takes the smallest accepted count, 8
regions. After the deeper write queue and the release fixes, synthesis at 8 regions gives 91,951
cells and 18,500 um2 including the macros.

The planned size is 92,000 cells, from the first synthesis at 8 regions. Sign-off's size bar is 1.5
times that, 138,000 cells of the synthesized netlist with buffers and ties not counted. The netlist
of run 18 has 83,929 such cells (91,933 in all).

The RTL is frozen. The outline was fixed at freeze from the synthesized netlist, with each flop
counted at the size of its scan flop: 13,328 um2 of standard cells and 6,578 um2 of macros give
35,547 um2 of core at 56% utilization. At 1.5 to 1, snapped to whole sites and rows, the core is
153.954 x 230.850 um and the die, with a 2.16 um margin on each side, 158.274 x 235.170 um
(37,221 um2), and the specification's limits hold the die area between 37,221.0 and 37,221.6 um2.
After freeze an RTL change needs a reason from a report, a review finding or a failing test, and the
outline stays as it is.

Port budgets
~~~~~~~~~~~~

Port delays are budgeted against the mean clock arrival at the registers of the port's clock (clock
gates and macros aside), with 30 ps of setup uncertainty.

==========  ============  ========  ===============================
Ports       Clock         Outside   Inside
==========  ============  ========  ===============================
``rp_*``    ``core_clk``  410 ps    909 - 410 - 30 = 469 ps
``mesh_*``  ``core_clk``  365 ps    909 - 365 - 30 = 514 ps
``cfg_*``   ``cfg_clk``   910 ps    1,818 - 910 - 30 = 878 ps
others      ``core_clk``  410 ps    469 ps
all         shift, 10 ns  4.0 ns    about 6 ns
==========  ============  ========  ===============================

Outputs come straight from flops, and an output path is the clock-to-output of the register plus
wire and buffers. Inputs may pass through a little logic before the first register. The merge decision
comes late in its cycle and only steers multiplexers, and the tag and slot that it takes are offered
from registers. Drivers are ``BUFx4_ASAP7_75t_R`` and loads 4 fF.

Tags and the mesh round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let L be the mesh round trip in cycles, from the mesh AR handshake to the first R beat. A read tag is
busy from accept to its last root-port beat, about L + 11 cycles (6 to issue, 3 to return, one for the
second beat, one to free). At full read rate a line starts every two cycles, so 128 read tags cover
(L + 11) / 2 <= 128, that is L up to about 245 cycles. A write tag is busy about L + 9 cycles, and 64
write tags cover L up to about 119 cycles at full write rate.

Streams of one-beat requests use a tag a cycle. They reach full rate only up to L of about 118 cycles
for reads and 55 cycles for writes, and only when their responses come from more than one ID.

Issue queues and buffers
~~~~~~~~~~~~~~~~~~~~~~~~

A queue slot is reserved at accept and freed at the mesh handshake at edge 6, where the registered
slot count is also updated. At one request a cycle in one direction, six slots of that direction are
therefore in flight. Eight slots cover them and leave two for short gaps in ``mesh_arready`` or
``mesh_awready``. The plan's four slots would have held a one-beat stream to 4 requests in 6 cycles,
which is 23.5 GB/s.

A write held behind a same-line write waits for that write's B, about one mesh round trip, while the
merge goes on taking a write every other cycle. Once the write slots run out, the root port's W channel
runs dry. With 8 write slots the sustained workload lost 555 of 3,400 cycles this way and reached
29.97 GB/s, so the write queue was deepened to 20 slots, which gives 33.64 GB/s on the same run.
Reads keep 8 slots, because a held read does not starve the other direction's data.

A W beat stays in the write buffer from its root-port handshake until it is forwarded after the
decision, about 7 cycles at full rate. The 64 beats cover that many times over, and also let the root
port send up to 64 beats ahead of their addresses or behind a held write. The merge counts each write
from its merge until its last beat leaves the buffer and stops taking writes at 32. This keeps the
buffer's queue of decisions from overflowing when addresses run far ahead of their data. The reorder
buffer has one row of two beats for each read tag, 256 beats in all.

Floorplan
---------

The pins follow the data. ``rp_*`` is on the west edge and ``mesh_*`` on the east, both on M4, and
``clk``, ``rst_n``, ``div_phase``, the test pins and ``cfg_*`` are on the north, on M5. From north to
south each side runs AW, W, AR, B, R.

=======  =====  ===================================================
Edge     Pins   Content
=======  =====  ===================================================
west     750    ``rp_*``
east     738    ``mesh_*``
north    157    ``cfg_*``, clock, reset, ``div_phase``, scan and test
=======  =====  ===================================================

On the 231 um core height the west edge gives each pin about 0.3 um, six M4 tracks.

The two-port macros write on one side of the block and are read on the other. Each is placed next to
the edge its read data leaves from, with its pins (all on the left edge of the macro, on M4) facing the
logic that writes it. The pin channels leave room for about five hold buffers on each macro input.

* Reorder buffer. Two columns of four 128x64 macros in the south-west, about 10 um from the west edge
  and with about 10 um of pin channel in front of each column. They are flipped (MY) to turn their pins
  east toward the mesh data. The ``rp_r*`` pins at the south end of the west edge sit next to
  them.
* Write buffer. One column of five 64x64 macros along the east edge, pins facing west, with the mesh
  port registers between the column and the edge.
* Tables. The four granule macros and the stream macro in one row along the north edge, unrotated, in
  pairs that face a shared pin channel of about 10 um (one of each pair flipped MY). The row is
  2 x (2 x 16.72 + 10) + 8.36 + 10 = 105 um wide. Rotated macros would make it 210 um wide on a 154 um
  core and turn their M4 supply pins parallel to the M5 straps.
* Logic. The merge, check pipeline and tagger in the middle under the tables, the release engines and
  the R output near the reorder buffer, the W forwarding near the write buffer.

The reorder-buffer columns are 4 x 33.6 = 134 um tall and the table row 42 um, which leaves about
54 um between them on the 231 um west side.

The floorplan script finds the macros by their wrapper instance names and places them on the routing
grid. The floorplan check in CI holds the placed design to the utilization, keep-outs, pin sides,
macro orientation, scan chains and routing layers.

Clock tree
----------

The macro clock pins hang on the register tree rather than on a separate tree, and arrive about
50 ps before the flop mean. The macros need 50 ps of hold on their inputs and give 218 ps from clock to
output, so the early clock removes most input hold buffers and gives the read paths more setup margin.
The write paths into the macros lose the same 50 ps, and each of them starts at a register and carries
no logic.

==================================  ===========
Target                              Limit
==================================  ===========
skew at ``core_clk`` flops          80 ps
insertion to core sinks             350 ps
insertion through the divider       420 ps
==================================  ===========

After the tree, a flop more than 40 um from its leaf buffer moves to the nearest leaf of its own
branch. Clock nets use M5 to M7. The trunks have a non-default rule of double spacing and the next legal
width above the minimum (0.12 um on M5, 0.16 um on M6 and M7), because these layers allow no
double-width wire. Insertion and
skew are reported per sink group (flops, SRAM pins, divided domain) by a project script.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 rails under the
cell rows and these straps, each a VDD and VSS pair:

=====  ==========  ==============  ========  ===================================
Layer  Width (um)  Pair gap (um)   Pitch     Purpose
=====  ==========  ==============  ========  ===================================
M5     0.12        0.072           5.4 um    rails up to M6
M6     0.288       0.096           5.4 um    across to M7
M7     0.544       0.192           10.8 um   M6 to M8, first pair at the west edge
M8     2.0         1.0             6.25 um   spreads the bump current
M9     2.0         1.0             6.25 um   bump feed, under every pad
=====  ==========  ==============  ========  ===================================

Each macro and its 1 um halo also get M5 straps of 0.12 um at a 1.08 um pitch, which join the macro's
M4 supply stripes to the core M6 straps. A rob or write-buffer macro draws about 8 mW at sign-off's
workload through a column only 8.4 um wide, and the core M5 straps alone crossed it once or twice.
M8 and M9 carry no signals, so their straps are as wide as M8 allows.

Static drop is analysed with feed points at assumed bump sites: one bump every 50 um per rail, VSS
bumps offset 25 um from VDD in x and y, and 16 um square pads. Every bump column lies midway between a
VDD and a VSS M9 strap, the columns of both rails together are centred on the die, and a VDD bump row
lies on the die's horizontal centre line. Every bump whose pad lies wholly inside the die feeds each
M9 strap of its own rail under the pad at five points along the strap's centre line. This gives 15
VDD and 12 VSS bumps on the frozen outline, the first VDD bump at (19.46, 17.585) um. A project
script derives the points from the power grid of the database. The chip must place the block so
that its bump columns fall midway between a VDD and a VSS M9 strap. Sign-off charges each macro its
Liberty power plus the estimate in `Memories`_. Static drop must stay within 3% on each rail.

Verification
------------

Testbench
~~~~~~~~~

The testbench works from Ports and registers alone, independently of the RTL, and uses the
behavioural reference model ``ssf_ref_model`` as its scoreboard. The model predicts each decision
from the tables and regions that the bench has loaded. The bench checks all mesh requests, the
root-port responses with their data, and the final memory. The runs are planned as follows, under 40
seconds together.

================  ==============================================================================================
Run               Purpose
================  ==============================================================================================
``workload``      sustained reads and writes at full rate, mesh latency with jitter, about 5% rejects, throughput figures and power activity
``latency``       uncontended issue, reject and return latencies
``tags``          all 128 read tags or all 64 write tags taken, the write-pool sweep as in ``hazards``, B release within its bound (`Release engine`_), then mixed traffic, no tag reused
``stalls``        long ``mesh_arready`` and ``mesh_awready`` gaps while the other direction runs, back-pressure on all channels
``hazards``       same-ID writes to one line, same-ID Device reads and writes to two lines, two same-ID reads of a line with a foreign write between, lines with equal keys, holds, unheld issue latency and the fence at every read-pool occupancy
``reset``         reset in mid-traffic and in each cycle of a configuration access, minimum length, access right after reset, mesh model that discards its requests in the reset, reset taken from R0 with ``test_mode`` high
``unexpected``    R and B for tags that are free, taken but not issued, or complete, and a B with ``mesh_bid[6]`` set
``config``        partial-strobe window and staging writes, the first ``cfg_clk`` edge after reset, fixed owners in every region, granule words in every macro, region commit and fence under traffic
``rejects``       back-to-back rejects in both ``cfg_clk`` phases, reject counter, one-beat rejects of one ID with a new request of that ID appended at a removal edge
``malformed``     each malformed form, no mesh request, malformed counter
``oneway``        one-beat read-only and write-only streams at one request a cycle, from one ID and from several
``random``        constrained random traffic with configuration changes
================  ==============================================================================================

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the ordering protocol at the smallest sizes at which requests collide. They run
under ``make model`` with rumur, outside CI, each within five minutes. Every run that must fail is the
same source with one switch changed, and the recipe checks that it fails with the expected message.

``ssf_messages`` models the messages between the root port, the filter (tag pools, order lists, check
pipeline, issue queues with their holds, real and fake responses) and a mesh that performs requests in
any order and interleaves read beats of different tags. A foreign writer can write a line at any time,
and one reset clears the filter, the root port and the mesh port together. A message that a state does
not expect is an error. It checks order per ID and direction, tag ownership, the data of each released
beat, that same-ID reads of a line never go from new data to old, that same-ID writes to a line reach
memory in order, and that every accepted request is answered.

``ssf_pipeline`` models the read path cycle by cycle, with the tag pool, the order lists, the reorder
buffer, the fetch, select and output stages and the release engine, and only the stalls and bypasses
described here. It checks order per ID, that a tag is never promised twice and a row never holds two
lines, the data of each beat, and that every request is answered, liveness included.

Results
^^^^^^^

All runs have two IDs. The message model has two lines, and its check pipeline is one request deep in
the mixed run and two deep in the others.

=========================  ===========================================  ========  =========  ======  ======================================================
Run                        Size                                         Expected  States     Time    Result
=========================  ===========================================  ========  =========  ======  ======================================================
``mixed``                  2 read and 2 write tags, no Device           pass      2,093,672  83 s    no error
``reads``                  3 read tags, no writes                       pass      393,216    26 s    no error
``writes``                 3 write tags, no reads, Device requests      pass      92,596     8 s     no error
``device_reads``           2 read tags, no writes, Device requests      pass      38,556     2 s     no error
``no_read_hold``           as ``reads``                                 fail      51,519             same-ID reads of one line returned new data then old
``no_write_hold``          as ``writes``                                fail      10,057             same-ID writes to one line reached memory out of order
``no_device_read_hold``    as ``device_reads``                          fail      3,451              same-ID Device reads performed out of order
``no_device_write_hold``   as ``writes``                                fail      15,941             same-ID Device writes performed out of order
``no_drop``                as ``mixed``                                 fail      55                 read beat not from the mesh
``stale_mesh``             as ``mixed``                                 fail      795                tag promised while outstanding on the mesh
pipeline                   3 tags, lines of 1 or 2 beats                pass      616,933    48 s    no error
pipeline without bypass    as pipeline                                  fail                 3 s     order per ID broken
=========================  ===========================================  ========  =========  ======  ======================================================

The ten message runs take 3 min 19 s together on four threads. The failing message runs use one
thread, so that the search reports a shortest trace.

The counterexamples, in short, are these. Each is planned as a directed case in the testbench, and the
hazards among them are listed in Design review.

#. ``no_read_hold``. ID 1 reads line 1 twice (tags 1 and 2), and both are issued. The mesh returns tag 2
   with version 0, a foreign write changes the line, and tag 1 returns version 1. The root port gets
   the new data of tag 1 and then the old data of tag 2.
#. ``no_write_hold``. Two same-ID writes to one line are issued together, and the mesh performs the
   younger first.
#. ``no_device_read_hold`` and ``no_device_write_hold``. Two same-ID Device requests to two different
   lines are issued together, and the mesh performs the younger first.
#. ``no_drop``. A read is accepted as tag 1, and a stray R for tag 1 arrives before the read is issued.
   The beat is released as the read's data.
#. ``stale_mesh``. A read is issued as tag 1 and the block is reset, but the mesh keeps the read. A new
   read takes tag 1 while the mesh still holds the old one, and the outstanding bit cannot tell the old
   beats from the new.
#. Pipeline without bypass, one ID and one-beat lines. Tag 1 is accepted at e0 and tag 2 at e1, when
   tag 1 is appended and becomes head. Tag 1 is rejected at e3 and tag 2 at e4, when tag 1 starts. At
   e5 tag 1 is removed and tag 2 becomes head, and at e6 tag 2 is picked while tag 0 is accepted. At e7
   tag 2, the only element, is removed at the edge that appends tag 0. The list empties and tag 0 is
   never head. At e8 tag 1 is reused, appended to the list that looks empty, and answered ahead of tag 0.

Decisions
^^^^^^^^^

Writing the models needed these decisions. The rules that can be seen at the ports are given in Ports
and registers.

* A tag is outstanding from its mesh address handshake to its last R beat or its B, and the holds lift
  then.
* The mesh returns all beats of one read as the data of one point in time, and sends a B only after the
  write is visible to every later request. The model makes a mesh read sample its line at the first
  beat, and a mesh write reach memory and answer in one step.
* Decisions are made in accept order for both directions, each issue queue is loaded in decision order
  and issues in order, and a held head blocks only its own direction.
* Reads are held too. The Device hold spans addresses, Normal requests are not held behind Device
  ones, and the order of reads against writes of one ID is free.
* An R or B for a tag that is free, taken but not issued, or complete is dropped and counted.
* The mesh port finishes or discards every request issued before the end of a reset. The drop rule
  alone protects only a tag that is not outstanding, as ``stale_mesh`` shows.
* The release engine may pick any ready head, and a started line's beats go out with no other ID's
  beats between them.
* Rejected reads are outside the new-then-old check, because their data is zero.
* A line's version stops at 1. One write between two reads is enough to tell new data from old, and a
  saturated version can only hide a reordering, never invent one.
* In the pipeline model the decision is a free choice each cycle, the mesh sends at most one beat a
  cycle for any outstanding tag, and the root port may stall the R channel in any cycle.

What the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

The message model leaves out the W channel (write data travels with the AW), response codes, malformed
requests (they behave as rejects), the counters (a one-bit flag), issue-queue slots, the line key (it
compares lines exactly), the linked lists (plain queues per ID), the fence, configuration, the table
clear and all cycle timing. Device requests appear only in the one-direction runs, and a trace has at
most one reset. Larger sizes ran past five minutes and were cut down. Three tags a direction with
Device requests passed 56 million states after 15 minutes, two tags a direction with a pipeline two
deep reached 8.8 million states without finishing liveness, and three read tags with Device reads
reached 2.9 million states in over 280 s.

The pipeline model covers only the read path. It leaves out writes, the table contents (the decision
is a free choice), malformed requests, configuration and the fence, and the data and address widths.
It issues each request to the mesh the cycle after it is queued, so it does not cover mesh
back-pressure, which is left to the planned ``stalls`` run.

Sign-off
~~~~~~~~

Sign-off is the ``signoff`` command, configured for ``ssf``. It checks the testbench on the RTL and the
netlists, coverage, mutants, equivalence, timing in both modes at SS and FF with 5% OCV, the layout,
the power grid and static drop, DRC and LVS. The project's own scripts cover a scan flush through
all chains, a four-state reset simulation in which no control output is unknown after reset, skew
and insertion per sink group, the hold-buffer area (under 10% of the standard-cell area), the SLVT
share (at most 28% of cells) and the floorplan rules.

Open points
-----------

These are known and not yet closed.

* A single AXI ID gets at most one read line or one B every two cycles, so one-beat reads from one
  ID run at half rate (design review R2-5).
* A high-half granule write commits whatever low half is staged (design review S-4).
* ``ssf_rob`` and ``ssf_bresp`` carry the same round-robin search tree as separate code.
* The block is signed off from run 50 (run record of the fourteenth full pass), a whole ``make
  signoff`` that ended SIGNOFF PASS, with setup +10.1 ps at SS and hold +5.0 ps, and every own check
  passing but the SRAM clock lead at FF (36.7 ps against about 50 ps; flop skew 74.5 ps and
  insertion 345.3 ps at SS). Release 1.0 (run 38) was not signed off: it ended with setup (-41.6 ps
  at SS on 7 endpoints), cell slew (8 pins on one net) and clock-pin slew (131.2 ps at TT on 19
  pins) over their limits, and the flop skew (88.2 ps at SS) over the clock tree target.
* The margins of run 50 are small: 10.1 ps of setup at SS, 5.0 ps of hold, 4.7 ps under the core
  insertion target and 5.5 ps under the flop skew target at SS.
* The scan flush simulation covers shift only. Capture cycles are left to timing in the ``shift``
  mode, and the simulation uses zero-delay RVT models for every threshold voltage.
