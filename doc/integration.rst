.. ----------------------------------------------------------------------
.. integration.rst : notes for placing qzpe in the chip
.. ----------------------------------------------------------------------

==============================
Qualicum-ZPE integration notes
==============================

1 Block
=======

Qualicum-ZPE is one of the five compression engines of the chip. It is
delivered as one hardened block ``qzpe``, routed on ASAP7, with the views
listed below. ``make views`` builds every view from the final routed
database ``build/qzpe/6_final.odb``, and ``make update-views`` copies the
abstract and the timing models into ``views/``, where they are committed as
generated files. Sign-off holds each committed view to the copy that
``make views`` has just built. The other views are built and handed over, and
not committed.

=======  ================================  =========  ===========================================
View     File                              Committed  Contents
=======  ================================  =========  ===========================================
GDS      ``build/qzpe/final.gds``          no         the routed block with its 18 SRAMs merged
LEF      ``views/qzpe.lef``                yes        outline, pins, M9 supply pins, obstructions
Liberty  ``views/qzpe_slow.lib``           yes        timing model at SS, 0.63 V, 100 C
Liberty  ``views/qzpe_typical.lib``        yes        timing model at TT
Liberty  ``views/qzpe_fast.lib``           yes        timing model at FF
Netlist  ``build/qzpe/views/qzpe.v``       no         final netlist with the scan chains, no fill
SPEF     ``build/qzpe/views/qzpe_*.spef``  no         one extraction for each corner
SDC      ``build/qzpe/views/qzpe_*.sdc``   no         ``func`` and ``shift`` constraints
=======  ================================  =========  ===========================================

Each timing model is written in a session that has only its own corner's
libraries loaded, from the functional constraints without
``set_driving_cell``, so that no outside driver is counted into the arcs.
The kit has one set of extraction rules, so the three SPEF files are the
same extraction, written once in each corner's session.

The figures below come from two runs on one layout. R08 is the last whole
sign-off run (see the run record of R08). The views run is ``make views``
of commit af692c9 on the final database of R08, and its figures are read
from the logs under ``build/qzpe/views``.

The die outline will change. The frozen outline measures about 344.7 um by
215.5 um, against 345.17 um by 217.35 um for R08, and the layout will be
rebuilt for it. Figures that follow the outline are marked *outline* in the
tables and must be taken again from the new layout, together with the
committed views.

2 Outline and pins
==================

The block is a rectangle of 1.6 to 1 along east-west. Its core lies inside a
margin of 2.16 um on each side. The outline of R08 is given below.

======================  ========================  =======
Figure                  R08                       Refresh
======================  ========================  =======
Die                     345.168 um by 217.350 um  outline
Core                    340.848 um by 213.030 um  outline
Core area, utilization  72,611 um2, 61.4%         outline
======================  ========================  =======

The ports are grouped by interface, each group on one edge. East and west
pins lie on M4 and north and south pins on M5, each pin 24 nm wide and
84 nm deep at the edge. No pin lies on M6 or M7. The pins of R08 are listed
below by edge, with their span along the edge counted from the south-west
corner, which follows the outline.

=====  =====  ====  ================  ===============================================================================
Edge   Layer  Pins  Span (um)         Ports
=====  =====  ====  ================  ===============================================================================
West   M4     292   y 70.1 to 164.1   ``s_axis_tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid``, ``tready``
East   M4     148   y 101.2 to 115.3  ``m_axis_tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid``, ``tready``
North  M5     333   x 117.8 to 201.6  ``m_axi_*``, ``clk_fab`` (x 157.16), ``rst_fab_n``
South  M5     39    x 15.1 to 330.1   ``clk_core`` (x 172.57), ``rst_core_n``, ``scan_en``, ``scan_in``, ``scan_out``
=====  =====  ====  ================  ===============================================================================

The ``clk_core`` pin stands at the middle of the south edge, under the core
strip, and is the root of its tree. The ``scan_in`` pins are spread along the
south edge at the start of their chains, and the ``scan_out`` pins stand
together at x 294.9 to 297.1 um. The chip should place the drivers of the
input stream beside the west edge, the receivers of the output stream
beside the east edge and the fabric beside the north edge.

3 Supply straps
===============

The block's supply pins are its M9 straps, which run north-south over the
core from y 2.151 to 215.199 um. Each strap is 1.6 um wide, and the straps of
each net stand 12 um apart, so that VDD and VSS alternate every 6 um. M8
straps of the same width and pitch run east-west below them and are inside
the block.

===  ====  ======  ==============================  =======
Net  Pins  Width   Left edges (outline)            Refresh
===  ====  ======  ==============================  =======
VDD  28    1.6 um  x = 9.36 + 12k um, k = 0 to 27  outline
VSS  29    1.6 um  x = 3.36 + 12k um, k = 0 to 28  outline
===  ====  ======  ==============================  =======

The block expects to be fed along the whole length of every strap. The drop
analysis of R08 took each rail's straps as ideal sources, so the chip must
reach every strap, with its own M9 straps over the block's at the same
positions or with bump vias on them, and never feed the block from a few
points alone. The block draws no current through any other pin.

4 Layers, reserved tracks and the abstract
==========================================

The block uses M1 to M7 for signals and M8 and M9 for power. Every fourth
track of M6 and M7 is the chip's, for its feedthrough routes over the block,
and the block holds no wire, via, pin, strap or fill shape there. The
reserved tracks lie at the positions below, counted from the block's origin,
with the layers' pitch of 0.064 um and width of 32 nm.

=====  ===========  ======================  =============  =======
Layer  Direction    Reserved track centres  Tracks in R08  Refresh
=====  ===========  ======================  =============  =======
M6     east-west    y = 0.016 + 0.256k um   849            outline
M7     north-south  x = 0.016 + 0.256k um   1,349          outline
=====  ===========  ======================  =============  =======

The abstract shows the reserved tracks by what it leaves out. On M6 and M7 it
holds one obstruction of the minimum width (32 nm) on each of the block's own
tracks, across the whole outline, 2,547 on M6 and 4,044 on M7 in R08. Each
reserved track is then open with 32 nm of spacing to the obstructions on
either side, which is the spacing of two minimum-width wires. A single
obstruction over the block's three tracks would be a wide shape, which the
spacing table of M6 and M7 keeps 72 nm from any wire, and which would close
the reserved track.

The abstract obstructs M1 to M3 and M8 over the whole outline. M4 and M5 are
obstructed over the whole outline, but for a strip 132 nm deep along each
edge that carries pins on that layer, where the obstruction stops one pitch
short of each pin so that the chip's wires reach the pins. M9 carries only
the supply pins. No cut layer is obstructed: every via but V6 needs metal
that the obstructions bar, and V6 between two reserved tracks is left to the
chip. The block's own V6 cuts stand only where two of its own tracks cross.

The script that writes the abstract takes the reserved tracks from the
blockages of the floorplan and the block's tracks from its track grid, and
stops when a reserved track is also a block track, when a rule widens M6 or
M7 wires, or when a supply shape lies off the block's tracks. Signal wires
keep off the reserved tracks because the router kept its spacing to those
blockages (no marker in R08), and the project's reserved track check found
none of 381,277 M6 and 129,809 M7 shapes on a reserved track in R08. The
views run read the abstract back into a fresh database with the kit's
technology only, and it loaded as a block of 345.168 um by 217.350 um with
812 signal and 2 supply pins.

The abstract declares no symmetry. The reserved tracks line up with the
chip's only when the block is placed unmirrored, with its origin on a
multiple of 0.256 um from the chip's M6 and M7 track origin.

5 Clocks
========

The block's clocks are listed below. Setup uncertainty is 20 ps and hold
uncertainty 8 ps in both modes.

============  =========  ======================================================
Clock         Frequency  Note
============  =========  ======================================================
``clk_core``  1.4 GHz    insertion at most 380 ps and skew at most 60 ps inside
``clk_fab``   1.0 GHz    asynchronous to ``clk_core``, the clock of the fabric
Scan shift    200 MHz    on both clock ports in ``shift``
============  =========  ======================================================

The clock arrival at the block's register clock pins was measured on the
extracted layout at each corner, with that corner alone loaded. The table
gives the earliest and latest arrival and the mean, midway between early and
late, from the views run, and the mean that sign-off's R08 measured for the
port budgets. The SRAMs' clock pins are not counted.

=======  ============  =================  ============  ==========  =======
Corner   Clock         Range (views run)  Mean (views)  Mean (R08)  Refresh
=======  ============  =================  ============  ==========  =======
Slow     ``clk_core``  234.5 to 367.5 ps  282.5 ps      291.4 ps    outline
Slow     ``clk_fab``   206.1 to 256.1 ps  226.7 ps      238.7 ps    outline
Typical  ``clk_core``  183.5 to 300.9 ps  224.0 ps      229.6 ps    outline
Typical  ``clk_fab``   164.9 to 204.2 ps  181.4 ps      189.3 ps    outline
Fast     ``clk_core``  156.1 to 265.5 ps  192.6 ps      196.6 ps    outline
Fast     ``clk_fab``   141.5 to 176.0 ps  157.1 ps      162.7 ps    outline
=======  ============  =================  ============  ==========  =======

Sign-off's means lie 4 to 12 ps above those of the views run. Both take the
same layout and corners. The difference was not traced. The Liberty
models come from the sessions of the views run. The project's clock tree check on R08
gave 365.2 ps of insertion at the slow corner, within the 380 ps limit, and a
skew of 95.9 ps over the 60 ps target, which stands as an open item.

6 Ports
=======

The budgets below are the delay that the chip may spend outside the block at
each port, counted from the mean clock arrival at the port registers (section
5). Sign-off takes a ``BUFx2_ASAP7_75t_R`` driver on each input and a load
of 5 fF on each output. The timing models have tables over input slew and
output load instead. Every output is driven from a register.

===============  =====  =============  ======  ======  ===========================================================
Interface        Edge   Clock          Input   Output  Port registers
===============  =====  =============  ======  ======  ===========================================================
Input stream     west   ``clk_core``   285 ps  285 ps  input port in the input strip
Output stream    east   ``clk_core``   320 ps  320 ps  output port in the output strip
Reference port   north  ``clk_fab``    500 ps  500 ps  fabric port and crossing FIFOs, north end of the core strip
Scan, ``func``   south  chain's clock  140 ps  140 ps  first and last flop of each chain
Scan, ``shift``  all    scan clock     1.0 ns  1.0 ns  every port register
===============  =====  =============  ======  ======  ===========================================================

The resets are asynchronous and bounded rather than timed. Each must reach
its synchronizers within one core cycle (714 ps), and neither has a hold
relation. ``scan_en`` is held by case analysis in both modes and so has no
arc in the timing models.

Sign-off counted 763 port registers on ``clk_core`` and 2,144 on ``clk_fab``
in R08. Their skew from the mean arrival was 12.3 ps on ``clk_fab``, within
its 50 ps limit, and 58.1 ps on ``clk_core`` at the slow corner, against a
limit of 35.7 ps. The three registers over it are reference registers of one
extend engine behind a copied clock gate, and the miss stands as an open
item. Its figure follows the layout.

The SDC views hold each mode's constraints as the timer reads them on the
final layout at the slow corner, with each port delay tied to the clock pin
of a named register near the mean arrival, and without ``set_driving_cell``
and ``set_load``, whose place the chip's own drivers and wires take. They are
read with ``qzpe`` as the current instance, for timing across the block's
boundary on its netlist and SPEF.

7 Resets
========

``rst_core_n`` and ``rst_fab_n`` are active low and may be asserted and released
at any time, since the block synchronizes them. The rules below apply at
the chip level.

* Each reset must be held low for at least 8 cycles of ``clk_core`` and 8 cycles
  of ``clk_fab``, which is 8 ns in ``func``. A shorter pulse can be seen by one
  clock domain and missed by the other. The longest chain that a reset clears
  runs through the clock-crossing FIFOs (the specification, section 3.4).
* ``rst_fab_n`` is the reset of the AXI interface and must be asserted
  together with the reset of the fabric, because the block forgets its
  outstanding reads.
* ``rst_core_n`` alone leaves the fabric port running. The port completes an
  address that it presents and takes the data of all earlier reads, with
  ``m_axi_rready`` high from the fourth ``clk_fab`` edge of the reset, so
  the fabric sees no read abandoned.
* Valid outputs can stay high for up to three cycles after a reset is
  asserted, because the reset reaches the output registers through the
  synchronizers. A transfer may complete in those cycles, and the receiver of
  the output stream must discard a packet that a reset cuts before ``tlast``.
* The block drains the rest of an input packet that a reset has cut, so the
  source may either finish the packet or start with a new command.

8 Reference port
================

The reference port is an AXI4 read master with one ID, so the fabric must
return read data in the order of the addresses. Bursts are INCR of 32-byte
beats, at most 16 beats long, and do not cross a 4 KiB boundary. The block
reads only inside the reference that the last ``LOAD`` gave. The response of
each beat is taken on its own. An error response during a load leaves no
reference loaded, and during an encode it shortens a match but keeps the
frame valid.

9 Software
==========

Software drives the block through the command packets of the interface
specification, section 4, and reads a status reply for each command. The
rules below concern the host.

* The reference base must be a multiple of 32, the reference at most 2 MiB
  and the file at most 64 MiB.
* The frame decodes with the reference given to the decoder as raw content
  prefix (RFC 8878, Zstandard Compression and the application/zstd Media
  Type, section 5). With the ``zstd`` command this is ``--patch-from``.
* The window of a frame covers the reference and the file and can reach
  128 MiB, so the decoder must allow a window log of up to 27 (``--long=27``
  with the ``zstd`` command).
* A reply whose errors field is not 0 reports reads of the reference that
  failed. The frame is still valid.

10 Scan
=======

The block has 18 scan chains between ``scan_in[17:0]`` and ``scan_out[17:0]``,
16 on ``clk_core`` and 2 on ``clk_fab``, and no chain mixes the two clocks.
``scan_en`` is held at 1 while shifting and at 0 in functional operation, and
it is the test enable of every clock gate. Both clock ports carry the scan
clock at 200 MHz in ``shift``. Every scan flop drives its inverted output, so
a chain with an odd number of flops delivers the complement of what was
shifted in. The chains of R08, as the project's scan shift check traced and
flushed them, are listed below.

=================================  ============  ==========  ========
Chains                             Clock         Flops       Output
=================================  ============  ==========  ========
0, 4, 8, 12                        ``clk_core``  1,563 each  inverted
1 to 3, 5 to 7, 9 to 11, 13 to 15  ``clk_core``  1,564 each  true
16                                 ``clk_fab``   1,089       inverted
17                                 ``clk_fab``   1,090       true
=================================  ============  ==========  ========

The chains hold 27,199 flops in all. The longest needs 1,564 shift cycles to
load, 7.8 us at 200 MHz. Chain lengths follow the layout's order by clock
leaf and may change by a flop when the layout is rebuilt.

11 Power and static drop
========================

Sign-off's power of R08 is 198.5 mW at the typical corner (0.70 V), from the
activity of the sustained workload of the testbench (``test=workload``, seed
1, 12.9 us with ``clk_core`` at 714 ps and ``clk_fab`` at 1 ns). The figures
of that run are listed below.

=========================  ========
Figure                     R08
=========================  ========
Total                      198.5 mW
SRAMs                      140.2 mW
Clock network              14.8 mW
Registers                  26.8 mW
Logic                      16.6 mW
Leakage, within the above  2.7 mW
=========================  ========

The block's own static drop, from its M9 straps to the cells with every
strap an ideal source (section 3), was 1.78% on VDD (12.5 mV) and 1.81% on
VSS (12.7 mV) in R08, at that power. The drops of the chip's grid above the
straps and of the block add, so the chip may spend at most about 1.2% of each
rail between its supply and the block's straps to keep the specification's
3% at the cells. The SRAMs draw more in this workload by their typical view
than the 69 mW (4.0 mW for each ``fakeram_256x128`` and 2.5 mW for each
``fakeram_256x64``) at which the specification states the drop limit.

12 Manufacturability
====================

The three rules of the product's DFM review are met inside the block and
were measured on the final layout of R08. Clock trunks lie on M5 and M6 only
(63 trunk nets, no shape off them), every listed instance has one site of
padding on each side, and no block shape lies on a reserved M6 or M7 track.
SLVT cells are 16.3% of the cells, against a limit of 35%.

13 Estimates and refresh
========================

The figures below rest on a model that is not signed off at every corner,
and are estimates.

* The SRAMs have a typical view only, which serves at every corner with twice
  the cell derate of the logic. Slack on paths through them, and the SRAMs'
  140.2 mW of power, are estimates. No arc of the three timing models passes
  an SRAM, as the views run found for every port at each corner, so the
  models do not rest on that view.
* The static drop is an estimate to the same extent as the power that it
  carries.
* The clock latencies and the models' arcs are measured on one extraction
  rule set for every corner.

Every figure marked *outline*, and the pin spans, strap positions, track
counts, latencies, port skew, chain lengths, power and drop, come from the
layout of R08 and must be taken again, with ``make views`` and a whole
sign-off run, once the layout is rebuilt for the frozen outline.
