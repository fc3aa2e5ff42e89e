Integration notes
=================

``ssf`` is a flat hard block that filters one root port's device traffic on its way to the mesh. The
chip places 16 of them, one behind each x8 root port. Each instance takes the root port's AXI4 master
on its west edge, drives the mesh port on its east edge and is set up by software through an
AXI4-Lite port on its north edge. The ports and registers are specified in Ports and registers. These
notes cover what the chip must provide around the block, what it gets from the block, and how
software drives it.

The block is signed off. Release 1.2 is run 50 (release notes), whose whole sign-off ended SIGNOFF
PASS; the limits that the chip must allow for are listed under `Known misses and limits`_. Its views
replace those of release 1.1 (run 46); release 1.0 (run 38) was not signed off.

Outline and pins
----------------

The block is a rectangle 1.5 times taller than wide. The outline was fixed at RTL freeze. The die is
158.274 x 235.170 um and the core 153.954 x 230.850 um, 2.16 um in from each die edge. The
specification's limits hold the die area between 37,221.0 and 37,221.6 um2 (37,221.3 um2 in run 50).

======  =====  =====  ===========  ===============================================================================
Edge    Layer  Pins   Pin step     Pins, in order
======  =====  =====  ===========  ===============================================================================
west    M4     750    about 0.29   ``rp_aw*``, ``rp_w*``, ``rp_ar*``, ``rp_b*``, ``rp_r*`` from north to south
east    M4     738    about 0.29   ``mesh_aw*``, ``mesh_w*``, ``mesh_ar*``, ``mesh_b*``, ``mesh_r*`` from north to south
north   M5     157    about 0.8    ``scan_in``, ``cfg_aw*``, ``cfg_w*``, ``clk``, ``cfg_ar*``, ``cfg_b*``, ``cfg_r*``, ``div_phase``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_out``, from west to east
======  =====  =====  ===========  ===============================================================================

The pin step is in um, on the layer's track grid. The groups of pins (each AXI channel, the clock,
the controls and each scan bus) are separated by a gap of four pin steps. The pins on the
west and east edges are 0.192 x 0.024 um, and those on the north edge 0.024 x 0.192 um. The north
edge carries the 120 ``cfg_*`` pins, the five clock, reset, test and phase pins and the 32 scan pins.
No pin is on the south edge.

Signals use M1 to M7 inside the block, and M8 and M9 carry only its power straps, which the chip
grid joins. The abstract blocks M1 to M7 over the whole outline (see `Hand-off views`_).

Clocks
------

``clk`` is the 1.1 GHz core clock (0.909 ns) from the chip clock tree. It is the only clock the block
needs. The tree inside the block starts at the ``clk`` pin on the north edge, and the chip tree must
treat that pin as a sink with the block's insertion, which is the mean clock arrival at its core
registers. The port budgets below count from the same mean.

======  ============================  =================================
Corner  Insertion to give the chip    Insertion of ``cfg_clk`` (mean)
======  ============================  =================================
SS      268.8 ps                      266.2 ps
TT      210.0 ps                      206.9 ps
FF      180.7 ps                      177.5 ps
======  ============================  =================================

These are the mean clock arrivals at the core registers of run 50 on the extracted layout, from
sign-off's port skew check (all three corners) and the block's own clock check
(``scripts/clock_groups.tcl``, ``make check-clock``, SS and FF), which gives insertion and skew per
sink group. Skew is the spread of the arrivals midway between early and late, and the latest
arrival is the insertion that the targets limit. ``make views`` writes the same table to
``ssf_clock.rpt``.

=============================  ======  =========  =========  ===========  =========  =========  ===========
Sink group                     Sinks   Mean, SS   Skew, SS   Latest, SS   Mean, FF   Skew, FF   Latest, FF
=============================  ======  =========  =========  ===========  =========  =========  ===========
core flops                     17,256  268.1 ps   74.5 ps    345.3 ps     180.5 ps   59.3 ps    238.4 ps
SRAM clock pins                31      217.9 ps   38.5 ps    251.9 ps     143.8 ps   29.0 ps    170.7 ps
divided domain (``cfg_clk``)   204     266.3 ps   16.8 ps    295.7 ps     178.3 ps   15.6 ps    202.0 ps
=============================  ======  =========  =========  ===========  =========  =========  ===========

The targets are 80 ps of skew at the core flops, 350 ps of insertion to core sinks and 420 ps through
the divider, and all pass, the insertion to core flops by 4.7 ps at SS. The SRAM clock pins are
meant to run about 50 ps ahead of the flop mean (the clock check accepts 40 to 60 ps), and they run
50.2 ps ahead at SS and 36.7 ps at FF, a miss at FF. The lead is made of tree buffers and shrinks
with them at the fast corner.

The 550 MHz configuration clock ``cfg_clk`` is divided from ``clk`` inside the block by a clock gate
that passes every other pulse, and it is not available at the boundary. The ``div_phase`` output, a
``clk`` flop, is 1 in the ``clk`` cycles that begin with a ``cfg_clk`` rising edge. Both clocks share
one source, so ``cfg_*`` needs no synchronizer.

The configuration master runs on a separate 550 MHz clock, divided from the same source. It must rise on
the same ``clk`` edges as ``cfg_clk``. After a reset these are the edges E2, E4, E6 and so on of Ports
and registers, section Reset edges. A master that starts its divider with the reset of the block can meet
this directly. A master whose divider runs freely aligns to ``div_phase`` instead. Its clock must rise
exactly at the ``clk`` edges after which ``div_phase`` reads 1. A master that finds its clock
rising one cycle off skips one ``clk`` cycle to come into phase.

In shift mode ``cfg_clk`` follows ``clk``, because ``scan_en`` opens all clock gates.

Reset
-----

``rst_n`` comes from the chip reset controller, synchronous to ``clk`` and active low. It must reset
the block, the root port's AXI master, the mesh port in front of the block and the configuration master
together, as one reset domain. None of them may be reset alone, and the block has no reset of one
clock domain alone. A reset of the mesh port without the block, for example, would leave tags
outstanding that can never complete.

The mesh port must finish or discard, within the reset, every request that the block issued before it.
No R beat or B of such a request may reach the block after the reset, and no write issued before the
reset may reach memory after it. The block drops a response whose tag is not outstanding, but after a
reset a new read can already hold the tag of an old one, and the old beats would then be taken as its
data.

``rst_n`` must be sampled low at 8 or more consecutive ``clk`` edges. The block needs three of them
to clear its divider, its ``cfg_clk`` flops and its regions, and 8 give the configuration master at
least four edges of its 550 MHz clock in reset. No port of the block takes a transfer while it is in
reset. After ``rst_n`` rises the block runs as follows.

* The configuration registers answer from the first ``cfg_clk`` cycle after reset (edge E2).
* The block clears both tables, which takes 256 cycles. Table-window accesses wait until the clear has
  ended, and ``STATUS.CLEAR_BUSY`` reads 1 until then.
* The root port can make its first transfer 257 cycles after E2 (at E259).
* Well-formed requests are rejected until software has loaded the stream table and the regions.

With ``test_mode`` at 1 the reset bypasses the two synchronizer stages and takes effect from the first
edge at which ``rst_n`` is sampled low, as the specification states. In functional operation
``test_mode`` must be 0.

Port timing
-----------

Every port is budgeted against the mean clock arrival at the block's registers of its clock (see
`Clocks`_). The chip side may use the outside budget. All outputs of the block come straight from
flops.

=====================================  ============  ==============  =============================
Ports                                  Clock         Outside budget  Inside the block
=====================================  ============  ==============  =============================
``rp_*``                               ``core_clk``  410 ps          469 ps
``mesh_*``                             ``core_clk``  365 ps          514 ps
``cfg_*``                              ``cfg_clk``   910 ps          878 ps of the 1,818 ps period
``rst_n``, ``scan_en``, ``test_mode``  ``core_clk``  410 ps          469 ps
``div_phase``                          ``core_clk``  410 ps          469 ps
``scan_in``, ``scan_out`` 0 to 14      ``core_clk``  410 ps          469 ps
``scan_in[15]``, ``scan_out[15]``      ``cfg_clk``   410 ps          1,378 ps
all ports, shift mode                  10 ns         4.0 ns          about 6 ns
=====================================  ============  ==============  =============================

The inside budget is the period less the outside budget and 30 ps of setup uncertainty. Each input
is timed with a ``BUFx4_ASAP7_75t_R`` driver and each output with a 4 fF load. Minimum delays are 0
on all ports, with 10 ps of hold uncertainty. The ``cfg_*`` budget is counted from the ``cfg_clk``
edge, which is a ``clk`` edge after which ``div_phase`` reads 1. In the ``func`` mode ``scan_en`` and
``test_mode`` are held at 0. Chain 15 holds only ``cfg_clk`` flops, so its scan ports are budgeted
against ``cfg_clk``.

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

Power
-----

The block has one supply pair, VDD and VSS. M1 and M2 rails run under the cell rows, and straps in
VDD and VSS pairs run on M5 to M9.

=====  ==========  ==============  ==========  =========================================
Layer  Width (um)  Pair gap (um)   Pitch (um)  Purpose
=====  ==========  ==============  ==========  =========================================
M1     0.018                       0.54        rails on the cell rows
M2     0.018                       0.54        rails on the cell rows
M5     0.12        0.072           5.4         rails up to M6
M6     0.288       0.096           5.4         across to M7
M7     0.544       0.192           10.8        M6 to M8, first pair at the west core edge
M8     2.0         1.0             6.25        spreads the bump current, pins of the abstract
M9     2.0         1.0             6.25        bump feed, pins of the abstract
=====  ==========  ==============  ==========  =========================================

Each macro and its 1 um halo also get M5 straps of 0.12 um at a 1.08 um pitch, which join the
macro's M4 supply stripes to the core M6 straps.

We assume bumps at a 50 um pitch for each rail, with VSS offset by 25 um from VDD in x and y, and
16 um square pads. The bump columns of both rails together are centred on the die, each column
midway between a VDD and a VSS M9 strap, with a VDD row on the die's horizontal centre line. This
gives 15 VDD and 12 VSS bumps over the block, the first VDD bump at (19.46, 17.585) um from the die's
origin. Every pad covers three M9 straps of its rail, and each of them is fed at five points along
its centre line. The chip's bump map must match these feed points, which ``make`` writes from the
power grid into the sign-off configuration.

The specification's static drop limit is 3% on each rail inside the block, measured from those
feed points. The drop of the chip's own grid to the bumps adds to it and must be budgeted on top.
Run 50 gave 1.70% (11.9 mV) on VDD and 2.39% (16.7 mV) on VSS, with the activity of the sustained
workload.

The power of that workload was 170.8 mW at TT in runs 46 and 50, of which 123.8 mW was in the macros in run 46. The macros have only typical Liberty
views, and sign-off charges each macro its Liberty power plus the estimate below, so the macro power
and the drop figures are estimates.

==================  =====  ============  =========
Macro               Count  Each          Total
==================  =====  ============  =========
fakeregfile_128x64  8      2.0 mW        16.0 mW
fakeregfile_64x64   5      1.5 mW        7.5 mW
fakeram_256x64      4      1.2 mW        4.8 mW
fakeram7_256x32     1      0.8 mW        0.8 mW
all macros          18                   29.1 mW
==================  =====  ============  =========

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
stitched by location, 17,458 flops in all.

=========  ==================  ======================================
Chains     Flops per chain     Clock
=========  ==================  ======================================
0 to 14    1,150 or 1,151      ``core_clk``
15         204                 ``cfg_clk``, every flop of that clock
=========  ==================  ======================================

The block has two modes. In the ``func`` mode ``scan_en`` and ``test_mode`` are 0. In the ``shift``
mode ``test_mode`` is 1, ``scan_en`` is 1 while the chains shift, and every flop is clocked by ``clk``
at up to 100 MHz, ``cfg_clk`` flops included. The ``shift`` mode is timed at 10 ns with ``scan_en``
free, so it covers the capture cycles between shifts too. Every scan stage inverts and no inverter
sits between stages, so ``scan_out[i]`` is ``scan_in[i]`` delayed by the chain length and inverted
when the length is odd. The order of each chain is in the chain list (see `Hand-off views`_).

Hand-off views
--------------

``make views`` builds the views from the final database of the flow into ``build/flow/views``, and
fails when one of them is missing or empty. They are not kept in the repository.

==============================================  ==============================================================
File under ``build/flow/views``                 Content
==============================================  ==============================================================
``ssf.gds``                                     routed, filled layout. The SRAM macros have no layout in the kit and are empty cells, so the chip must merge their layouts
``ssf.lef``                                     abstract of 158.274 x 235.170 um: signal pins on their sides and layers (table above), VDD and VSS as their M8 and M9 straps, and an obstruction over the outline on M1 to M7 with a spacing gap around each pin
``ssf_slow.lib``, ``ssf_fast.lib``              timing models at SS and FF in the ``func`` mode, each written in a session with only its own corner loaded
``ssf.v``                                       scan-inserted netlist, without fill and tap cells
``ssf_scan_chains.txt``                         chain list traced from the final database: chain, ``scan_in`` and ``scan_out`` ports, length, clock and inversion, then every flop in shift order
``ssf_slow.spef``, ``ssf_fast.spef``            extracted parasitics. ASAP7 has one extraction rule set, so both files hold the same extraction
``ssf_func.sdc``, ``ssf_shift.sdc``             constraints of each mode, written from the final database after the clock tree, and read back alone with the netlist and Liberty files
``ssf_clock.rpt``                               insertion and skew per sink group (core flops, SRAM clock pins, ``cfg_clk`` flops) at SS and FF
==============================================  ==============================================================

The written constraints hold numbers and standard SDC only. Each port delay keeps the
``-reference_pin`` of one register clock pin near the mean arrival of its clock, so that the port
budgets carry the block's insertion at whichever corner the chip analyses. The chip must therefore
read them with the block netlist. The Liberty models are written from the ``func`` constraints without
the input driver, because the model would otherwise count the driver of the clock port into every
arc. Their arcs include the clock insertion inside the block, counted from the ``clk`` pin. They leave
out the ``shift`` mode. The macros have typical-only timing views, so the arcs that pass through the
SRAMs are estimates at both corners. The abstract carries no antenna data.

The clock report uses the measurement of the block's own clock check (``make check-clock``) and
keeps its verdict line, so it shows a miss of the skew or insertion targets as FAIL.

Known misses and limits
-----------------------

Release 1.2 (run 50) has no open sign-off item and an empty pending list. What the chip must still
allow for:

==========================  ==============================================  ==============================================================
Item                        Figure (run 50)                                 What it means for the chip
==========================  ==============================================  ==============================================================
setup margin, ``func``, SS  +10.1 ps at 1.1 GHz with 5% OCV                 little room for a slower clock edge or more uncertainty at the top
hold margin                 +5.0 ps (input port, ``func`` and ``shift``     flat timing at the top may read a few ps worse than the views
                            at FF)
core insertion              345.3 ps at SS (target 350)                     the chip tree must use the insertion in `Clocks`_
SRAM clock lead             50.2 ps at SS, 36.7 ps at FF (about 50 ps)      the SRAM clocks arrive less early at FF than planned (a miss)
SRAM views                  typical only                                    SRAM timing arcs, macro power and drop figures are estimates
parasitics                  one extraction for SS and FF                    corner spread of the wires is not in the SPEF
==========================  ==============================================  ==============================================================

A single AXI ID gets at most one read line or one B every two cycles, so one-beat reads from one ID
run at half rate. The mesh round trips that the tags cover at full rate are given in the
specification, section Tags and the mesh round trip.
