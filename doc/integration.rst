Integration notes
=================

``ssf`` is a flat hard block that filters one root port's device traffic on its way to the mesh. The
chip places 16 of them, one behind each x8 root port. Each instance takes the root port's AXI4 master
on its west edge, drives the mesh port on its east edge and is set up by software through an
AXI4-Lite port on its north edge. The ports and registers are specified in Ports and registers. These
notes cover what the chip must provide around the block and how software drives it.

Clocks
------

``clk`` is the 1.1 GHz core clock (0.909 ns) from the chip clock tree. It is the only clock the block
needs. The 550 MHz configuration clock ``cfg_clk`` is divided from it inside the block and is not
available at the boundary.

The configuration master runs on a separate 550 MHz clock, divided from the same source. It must rise on
the same ``clk`` edges as ``cfg_clk``. After a reset these are the edges E2, E4, E6 and so on of Ports
and registers, section Reset edges. A master that starts its divider with the reset of the block can meet
this directly. A master whose divider runs freely aligns to ``div_phase`` instead. Its clock must rise
exactly at the ``clk`` edges after which ``div_phase`` reads 1. A master that finds its clock
rising one cycle off skips one ``clk`` cycle to come into phase. Both clocks share one source, and
``cfg_*`` needs no synchronizer.

In shift mode ``cfg_clk`` follows ``clk``, because ``scan_en`` opens all clock gates.

Reset
-----

``rst_n`` comes from the chip reset controller, synchronous to ``clk`` and active low. It must reset
the block, the root port's AXI master, the mesh port in front of the block and the configuration master
together, as one reset domain. None of them may be reset alone. A reset of the mesh port without the
block, for example, would leave tags outstanding that can never complete.

The mesh port must finish or discard, within the reset, every request that the block issued before it.
No R beat or B of such a request may reach the block after the reset, and no write issued before the
reset may reach memory after it. The block drops a response whose tag is not outstanding, but after a
reset a new read can already hold the tag of an old one, and the old beats would then be taken as its
data.

``rst_n`` must be low for at least 8 consecutive ``clk`` cycles. No port of the block takes a transfer
while it is in reset. After ``rst_n`` rises the block runs as follows.

* The configuration registers answer from the first ``cfg_clk`` cycle after reset (edge E2).
* The block clears both tables, which takes 256 cycles. Table-window accesses wait until the clear has
  ended, and ``STATUS.CLEAR_BUSY`` reads 1 until then.
* The root port can make its first transfer 257 cycles after E2 (at E259).
* Well-formed requests are rejected until software has loaded the stream table and the regions.

Port timing
-----------

The ports of the block are budgeted against the mean clock arrival at its port registers. The chip side
may use the outside budget. All outputs of the block come straight from flops.

===================  ============  ==============  ==================================
Ports                Clock         Outside budget  Inside the block
===================  ============  ==============  ==================================
``rp_*``             ``core_clk``  410 ps          469 ps
``mesh_*``           ``core_clk``  365 ps          514 ps
``cfg_*``            ``cfg_clk``   910 ps          878 ps of the 1,818 ps period
``rst_n``, others    ``core_clk``  410 ps          469 ps
all ports, shift     10 ns         4.0 ns          about 6 ns
===================  ============  ==============  ==================================

Each input is timed with a ``BUFx4_ASAP7_75t_R`` driver and each output with a 4 fF load. Minimum
delays are 0 on all ports. The ``cfg_*`` budget is counted from the ``cfg_clk`` edge, which is a
``clk`` edge after which ``div_phase`` reads 1.

Mesh port
---------

The mesh sees up to 128 read tags (``mesh_arid`` 0 to 127) and 64 write tags (``mesh_awid`` 0 to 63)
outstanding. It may complete them in any order and interleave the R beats of different tags. It must
return exactly ``len+1`` R beats for each read, in order, with ``mesh_rlast`` on the last, and one B for
each write. ``mesh_rready`` and ``mesh_bready`` are high whenever the block is out of reset. The
block holds same-ID requests to one line, and same-ID Device requests, until the older one has
completed. The mesh needs no ID ordering, but it must return the beats of one read as the line stood
at one point in time, and send a B only once its write is visible to every later request.

The space of each request is in ``mesh_axuser[1:0]`` as {NSE, NS}, and ``mesh_axprot[1]`` carries NS.

Software procedures
-------------------

A write on the configuration port is answered only after the block has applied it. Requests
accepted after the response see the new state. Requests accepted before may still be checked against
the old state, and the fence below waits for them.

Start-up
~~~~~~~~

After reset, software loads the carve-out base, the granule table, the stream table and then the
regions. Regions are enabled last, to avoid accepting requests against a half-loaded table.

Stream entries
~~~~~~~~~~~~~~

A stream entry is one byte in the stream window, at 0x1000 plus the stream ID. A byte write with the
matching strobe changes only that entry, because the block merges partial writes into the word.

Region update
~~~~~~~~~~~~~

The five staging registers are shared by all regions, and a region is changed in one sequence.

#. Write ``STAGE_BASE_LO``, ``STAGE_BASE_HI``, ``STAGE_LIMIT_LO``, ``STAGE_LIMIT_HI`` and
   ``STAGE_ATTR``.
#. Write the region index to ``REGION_COMMIT``.

The commit copies all five fields into the region on one core edge. A request sees the whole old
region or the whole new one, never a new base with an old limit. The lowest-numbered matching region
decides. A range can therefore be handed to another owner by committing a lower-numbered region over it
before the old region is removed. That way no request finds the range unowned in between.

Granule word update
~~~~~~~~~~~~~~~~~~~

A granule word holds 32 granules of 4 KB and is written in two 32-bit halves.

#. Write the low half (word base + 0). It goes to a staging register only.
#. Write the high half (word base + 4). This writes the high half and the staged low half to the table
   in one step.

The low half must be written before each high-half write, even when only high-half granules change.
The staging register is shared and keeps the last low half written, which may belong to another word.
To change one granule, read both halves, change the field and write both back, low first.

Revoking ownership
~~~~~~~~~~~~~~~~~~

Before memory is handed from one owner to another, every request that was checked against the old
ownership must have left the block and the mesh.

#. Change the ownership (granule word, region or stream entry) as above and wait for the write
   response.
#. Write any value to ``FENCE``.
#. Read ``STATUS`` until ``FENCE_DONE`` (bit 1) reads 1.

From then on all requests in the block and on the mesh were checked against the new ownership, and
the memory can be handed over. The time the fence takes depends on the mesh round trip of the
requests in flight.

Counters
~~~~~~~~

``REJECT_COUNT``, ``MALFORMED_COUNT`` and ``UNEXPECTED_COUNT`` are 32 bits wide and stop at their
maximum. Software reads one and writes any value to it to clear it. Events that arrive between the
read and the clear are cleared with the rest and not reported.

Test
----

=============  =====  ============================================================================
Port           Width  Use
=============  =====  ============================================================================
``scan_en``    1      1 shifts the chains and opens all clock gates
``test_mode``  1      1 makes the internal reset follow ``rst_n`` directly, 0 in functional mode
``scan_in``    16     chain inputs
``scan_out``   16     chain outputs
=============  =====  ============================================================================

The design has full scan. All flops but the two reset synchronizer stages are on one of 16 chains,
stitched by location, about 700 flops a chain. The ``cfg_clk`` flops are on separate chains. The
chains shift at up to 100 MHz. In functional mode ``scan_en`` and ``test_mode`` must be 0.

Power
-----

The block has one supply pair, VDD and VSS, on M8 and M9 straps. We assume bumps at a 50 um pitch for
each rail, with VDD and VSS offset by 25 um, and the block takes its supply at the M9 straps under
them. The bump columns of both rails together are centred on the die, each column midway between a
VDD and a VSS M9 strap, with a VDD row on the die's horizontal centre line. This gives 15 VDD and 12
VSS bumps with 16 um pads over the block, the first VDD bump at (19.46, 17.585) um from the die's
origin. The M8 and M9 straps are 2 um wide at a 6.25 um pitch, so every pad covers three straps of
each rail. The chip's bump map must match it. The specification's static drop limit is 3% on each
rail, measured from those feed points, so the chip-level drop to the bumps must be budgeted on top of
it.

The macros are charged at these estimates.

==================  =====  ============  =========
Macro               Count  Each          Total
==================  =====  ============  =========
fakeregfile_128x64  8      2.0 mW        16.0 mW
fakeregfile_64x64   5      1.5 mW        7.5 mW
fakeram_256x64      4      1.2 mW        4.8 mW
fakeram7_256x32     1      0.8 mW        0.8 mW
all macros          18                   29.1 mW
==================  =====  ============  =========

The standard-cell power comes from the activity of the sustained workload run and has not been
measured yet.

Outline and pins
----------------

The block is a rectangle 1.5 times taller than wide. The outline was fixed at RTL freeze: the die is
158.274 x 235.170 um and the core 153.954 x 230.850 um, 2.16 um in from each die edge.

======  =======  ========================================================================
Edge    Layer    Pins, in order
======  =======  ========================================================================
west    M4       ``rp_aw*``, ``rp_w*``, ``rp_ar*``, ``rp_b*``, ``rp_r*`` from north to south
east    M4       ``mesh_aw*``, ``mesh_w*``, ``mesh_ar*``, ``mesh_b*``, ``mesh_r*`` from north to south
north   M5       scan inputs, ``cfg_aw*``, ``cfg_w*``, ``clk``, ``cfg_ar*``, ``cfg_b*``, ``cfg_r*``, ``rst_n`` with the test controls and ``div_phase``, scan outputs, from west to east
======  =======  ========================================================================

Signals use M1 to M7 inside the block, and M8 and M9 carry its power straps.

Hand-off views
--------------

==============================  ============================================================
View                            Content
==============================  ============================================================
GDS                             the routed layout
LEF                             the abstract with pins, blockages and supply pins
Liberty, SS and FF              timing models at the slow and fast corners
netlist                         the scan-inserted netlist
SPEF                            the extracted parasitics
SDC                             the constraints of the ``func`` and ``shift`` modes
clock report                    insertion and skew per sink group (flops, SRAM pins, divided domain)
==============================  ============================================================
