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

The layout is built on the frozen outline. The figures of sections 2 to 13
are those of release 1.0. They come from run R13, the whole sign-off run
from a clean checkout of commit 7ec9797, unless a figure names another run.
Sections 14 to 17 give what releases 1.1, 2.0, 3.0 and 3.1 changed. R13's flow built the views with ``make views`` on the final
database, and their figures are read from the logs under
``build/qzpe/views``. The committed abstract and timing models are those
views. The project's own checks ran on R13's final layout in the same
checkout. A few figures were measured in sessions of their own on the final
database of R12 (commit 3375f4c), and are marked. R12 has the same RTL,
floorplan, pins and placement as R13. It differs in the M8 straps, and in
the clock tree and repairs that the flow built after them.

2 Outline and pins
==================

The block is a rectangle of 1.6 to 1 along east-west. Its core lies inside a
margin of 2.16 um on each side. The outline of R13 is given below.

===========  ===================================================
Figure       R13
===========  ===================================================
Die          344.736 um by 215.460 um, 74,277 um2
Core         340.416 um by 211.140 um, 71,875 um2
Utilization  62.3% (44,797 um2 of cells, taps and macros)
===========  ===================================================

The ports are grouped by interface, each group on one edge. East and west
pins lie on M4 and north and south pins on M5, each pin 24 nm wide and
84 nm deep at the edge. No pin lies on M6 or M7. The pins of R13 are listed
below by edge. Each span runs from the centre of the first pin to the centre
of the last, counted from the block's south-west corner.

=====  =====  ====  ====================  =========================================================================
Edge   Layer  Pins  Span (um)             Ports
=====  =====  ====  ====================  =========================================================================
West   M4     292   y 70.188 to 162.156   ``s_axis_tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid``, ``tready``
East   M4     148   y 101.196 to 115.308  ``m_axis_tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid``, ``tready``
North  M5     333   x 100.044 to 202.092  ``m_axi_*``, ``clk_fab``, ``rst_fab_n``
South  M5     39    x 15.084 to 329.580   ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_in``, ``scan_out``
=====  =====  ====  ====================  =========================================================================

The clock, reset and scan pins stand at the positions below.

==================================  =====  ====================
Pins                                Edge   Centre (um)
==================================  =====  ====================
``clk_core``                        south  x 172.380
``rst_core_n``                      south  x 157.644
``scan_en``                         south  x 181.548
``scan_in[0]``, ``scan_in[16:10]``  south  x 15.084 to 15.756
``scan_in[9:1]``, ``scan_in[17]``   south  x 328.716 to 329.580
``scan_out[17:0]``                  south  x 295.020 to 297.228
``clk_fab``                         north  x 122.028
``rst_fab_n``                       north  x 156.876
==================================  =====  ====================

The ``clk_core`` pin stands at the middle of the south edge, under the core
strip, and is the root of its tree. The ``clk_fab`` pin stands over the west
end of the core strip. The ``scan_in`` pins stand in two groups at the two
ends of the south edge, and the ``scan_out`` pins together east of the
middle. The chip should place the drivers of the input stream beside the
west edge, the receivers of the output stream beside the east edge and the
fabric beside the north edge.

3 Supply straps
===============

The block's supply pins are its M9 straps, which run north-south over the
core from y 2.151 to 213.309 um. Each strap is 1.6 um wide, and the straps of
each net stand 12 um apart, so that VDD and VSS alternate every 6 um. The
straps of R13 are listed below by the position of their west edges.

===  ====  ======  ==============================
Net  Pins  Width   West edges
===  ====  ======  ==============================
VDD  28    1.6 um  x = 9.36 + 12k um, k = 0 to 27
VSS  29    1.6 um  x = 3.36 + 12k um, k = 0 to 28
===  ====  ======  ==============================

Below them, M8 straps of the same width run east-west, VDD and VSS in turn,
18 of each net at a pitch of 11.927 um. The first VSS strap lies 1.2 um
above the south edge of the core and the last VDD strap 1.2 um below its
north edge. They lie inside the block and carry no pin.

The block expects to be fed along the whole length of every strap. Sign-off's
drop analysis (section 11) took the 28 VDD and 29 VSS straps as ideal
sources, so the chip must reach every strap, with its own M9 straps over the
block's at the same positions or with bump vias on them, and never feed the
block from a few points alone. The block draws no current through any other pin.

4 Layers, reserved tracks and the abstract
==========================================

The block uses M1 to M7 for signals and M8 and M9 for power. Every fourth
track of M6 and M7 is the chip's, for its feedthrough routes over the block,
and the block holds no wire, via, pin, strap or fill shape there. The
reserved tracks lie at the positions below, counted from the block's origin,
with the layers' pitch of 0.064 um and width of 32 nm.

=====  ===========  =======================================  ===============  ============
Layer  Direction    Reserved track centres                   Reserved tracks  Block tracks
=====  ===========  =======================================  ===============  ============
M6     east-west    y = 0.016 + 0.256k um, k = 0 to 841      842              2,525
M7     north-south  x = 0.016 + 0.256k um, k = 0 to 1,346    1,347            4,040
=====  ===========  =======================================  ===============  ============

The abstract shows the reserved tracks by what it leaves out. On M6 and M7 it
holds one obstruction of the minimum width (32 nm) on each of the block's own
tracks, across the whole outline, 2,525 on M6 and 4,040 on M7. Each
reserved track is then open with 32 nm of spacing to the obstructions on
either side, which is the spacing of two minimum-width wires. A single
obstruction over the block's three tracks would be a wide shape, which the
spacing table of M6 and M7 keeps 72 nm from any wire, and which would close
the reserved track.

The abstract obstructs M1 to M3 and M8 with one shape each over the whole
outline. M4 and M5 are obstructed over the whole outline, but for a strip
132 nm deep along each edge that carries pins on that layer, where the
obstruction stops one pitch short of each pin so that the chip's wires reach
the pins. This takes 144 shapes on M4 and 87 on M5. M9 carries only the
supply pins. No cut layer is obstructed. Every via but V6 needs metal that
the obstructions bar, and V6 between two reserved tracks is left to the
chip. The block's own V6 cuts stand only where two of its own tracks cross.

The script that writes the abstract takes the reserved tracks from the
blockages of the floorplan and the block's tracks from its track grid, and
stops when a reserved track is also a block track, when a rule widens M6 or
M7 wires, or when a supply shape lies off the block's tracks. Signal wires
keep off the reserved tracks because the router kept its spacing to those
blockages. The last detailed routing pass of R13 ended with no marker, and
the project's reserved track check found none of 311,580 M6 and 97,934 M7
shapes on a reserved track (section 12).
The views run read the abstract back into a fresh database with the kit's
technology only, and it loaded as a block of 344.736 um by 215.460 um with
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
``clk_core``  1.5 GHz    insertion at most 380 ps and skew at most 60 ps inside;
                         1.4 GHz in the chip's slower bin
``clk_fab``   1.0 GHz    asynchronous to ``clk_core``, the clock of the fabric
Scan shift    200 MHz    on both clock ports in ``shift``
============  =========  ======================================================

The clock arrival at the block's register clock pins was measured on the
extracted layout of R13 at each corner, with that corner alone loaded, over
the 25,020 ``clk_core`` and 2,179 ``clk_fab`` registers. The SRAMs' clock pins
are not counted in the range. The views run's mean takes in their 18 clock
pins as well, which moves it by less than 0.01 ps. The table gives the
earliest and latest arrival from the views run, and two means, one from the
views run and one that sign-off measured in R13 for the port budgets. Each
mean is the average over the registers of the arrival midway between early
and late.

=======  ============  =================  ============  ==============
Corner   Clock         Range (views)      Mean (views)  Mean (sign-off)
=======  ============  =================  ============  ==============
Slow     ``clk_core``  250.0 to 331.7 ps  286.6 ps      296.8 ps
Slow     ``clk_fab``   153.0 to 200.4 ps  175.1 ps      191.3 ps
Typical  ``clk_core``  199.3 to 265.3 ps  229.1 ps      235.8 ps
Typical  ``clk_fab``   117.8 to 158.1 ps  136.7 ps      147.2 ps
Fast     ``clk_core``  171.4 to 230.3 ps  198.5 ps      203.2 ps
Fast     ``clk_fab``   98.3 to 135.8 ps   116.3 ps      123.6 ps
=======  ============  =================  ============  ==============

Sign-off's means lie 5 to 16 ps above those of the views run. Most of the
difference is the driver at the clock ports. The functional constraints put
a ``BUFx2_ASAP7_75t_R`` on every input with ``set_driving_cell``, the clock
ports included, and sign-off reads them whole. The views' sessions leave
that command out, so their clock ports take an ideal edge. The rest is the
extraction. The views' sessions time on the layout tool's own extraction.
Sign-off extracts the layout again in a session of its own, from the same
rules file, and times all three corners on that one SPEF. Over the 3,580
nets of the two clock trees of R13, from the ports to the register clock
pins, the layout tool's extraction gives 9.29 pF against 8.26 pF in
sign-off's, 12.6% more at about the same resistance, so its arrivals come
later. Over all nets it gives 261.3 pF against 241.9 pF.

This was measured in sessions like the views' on the final database of R13,
one corner each, with the whole functional constraints, first on the views'
SPEF and then on sign-off's SPEF of R14. The table below gives the means of
the views run, of these two sessions and of sign-off in R14, which equal
those of R13. With the driving cell the clock ports take a slew of 25.8 ps
(``clk_core``) and 32.3 ps (``clk_fab``) at the slow corner, and the means
end 0.9 to 3.9 ps above sign-off's. On sign-off's SPEF every register's
arrival comes within 0.15 ps of sign-off's, and each mean within 0.05 ps.
Sign-off's own copies of the sequential libraries change no arrival.

=======  ============  ============  ===========  =============  ===============
Corner   Clock         Mean (views)  With driver  Sign-off SPEF  Mean (sign-off)
=======  ============  ============  ===========  =============  ===============
Slow     ``clk_core``  286.64 ps     300.71 ps    296.88 ps      296.84 ps
Slow     ``clk_fab``   175.14 ps     193.49 ps    191.26 ps      191.28 ps
Typical  ``clk_core``  229.13 ps     238.44 ps    235.85 ps      235.83 ps
Typical  ``clk_fab``   136.74 ps     148.62 ps    147.24 ps      147.23 ps
Fast     ``clk_core``  198.47 ps     205.14 ps    203.26 ps      203.25 ps
Fast     ``clk_fab``   116.25 ps     124.57 ps    123.64 ps      123.64 ps
=======  ============  ============  ===========  =============  ===============

The timing models keep the ideal edge, and their tables over input slew take
the slew of the chip's own clock driver.

The project's clock tree check (``make check-clock-tree``) gave 331.4 ps of
insertion and 39.8 ps of skew over all 25,038 ``clk_core`` sinks at the slow
corner of R13, within the limits of 380 ps and 60 ps. At the typical and
fast corners it gave 262.9 and 226.7 ps of insertion, and 33.3 and 31.4 ps
of skew.

6 Ports
=======

The budgets below are the delay that the chip may spend outside the block at
each port, counted from the mean clock arrival at the port registers (section
5). Sign-off takes a ``BUFx2_ASAP7_75t_R`` driver on each input and a load
of 5 fF on each output. The timing models have tables over input slew and
output load instead. Every output is driven from a register, through
buffers and inverters only, but for the 12 constant bits of
``m_axi_arsize``, ``arburst``, ``arcache`` and ``arprot``, which a tie cell
drives through a buffer.

===============  =====  =============  ======  ======  ===================================
Interface        Edge   Clock          Input   Output  Port registers
===============  =====  =============  ======  ======  ===================================
Input stream     west   ``clk_core``   285 ps  285 ps  input port
Output stream    east   ``clk_core``   320 ps  320 ps  output port
Reference port   north  ``clk_fab``    500 ps  500 ps  fabric port, fabric side of the FIFOs
Scan, ``func``   south  chain's clock  133 ps  133 ps  first and last flop of each chain
Scan, ``shift``  all    scan clock     1.0 ns  1.0 ns  every port register
===============  =====  =============  ======  ======  ===================================

The resets are asynchronous and bounded rather than timed. Each must reach
its synchronizers within one core cycle (666 ps), and neither has a hold
relation. In the timing models each reset has a setup arc to both clocks,
which the first flops of its synchronizers set, and no hold arc. ``scan_en``
is held by case analysis in both modes and so has no arc in the timing
models.

The port registers of each interface were read from the final database of
R12 (section 1), as the registers in the fan-out of its inputs and the
fan-in of its outputs, without clock gates. The table gives where they stand and the
range that holds the middle 80% of them, by cell centre.

=======================  =========  ==============================  ===============  ===============
Ports                    Registers  Place                           x (um)           y (um)
=======================  =========  ==============================  ===============  ===============
Input stream             584        input strip, by the west edge   4.0 to 15.0      8.8 to 157.8
Output stream            149        east end of the core strip      194.5 to 245.0   4.7 to 141.6
Reference port, inputs   2,088      north band and core strip       56.2 to 155.0    73.6 to 211.3
Reference port, outputs  64         north band                      64.0 to 114.6    201.0 to 212.1
=======================  =========  ==============================  ===============  ===============

The output port stands in the core strip (123 of its 149 registers), about
150 um west of its pins, and not in the output strip. The inputs of the
reference port land in the fabric side of the read data FIFO (2,080
registers) and the fabric port (8). They spread over the north band above
the block bank group and the core strip, and down the west half of the core
strip. The register behind ``s_axis_tready`` stands in the core strip at
x 135.0, y 14.2 um, 130 um from its pin. The final stage of R13's flow timed
the block with these budgets at the slow corner in ``func``, with +10.7 ps
of worst setup slack, and sign-off with +17.8 ps.

Sign-off counted 764 port registers on ``clk_core`` and 2,144 on ``clk_fab``
in R13. The largest distance of a port register's clock arrival from the
mean is listed below for each corner, with sign-off's limits in ``func``.
The figures of ``shift`` are the same, against a limit of 250 ps. No port
register was over its limit.

==========  ============  ===========
Corner      ``clk_core``  ``clk_fab``
==========  ============  ===========
Slow        16.2 ps       9.5 ps
Typical     13.7 ps       10.6 ps
Fast        14.4 ps       11.8 ps
Limit       35.7 ps       50.0 ps
==========  ============  ===========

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

* Each reset must be held low for at least 8 cycles of ``clk_core`` and 8
  cycles of ``clk_fab``, which is 8 ns in ``func`` and 40 ns in ``shift``. A
  shorter pulse can be seen by one clock domain and missed by the other. The
  longest chain that a reset clears runs through the clock-crossing FIFOs
  (the specification, section 3.4).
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
* The block drains the rest of a data packet that a reset has cut, so the
  source may either finish that packet or start with a new command. The
  source must not send the rest of a command packet that a reset has cut,
  because the block would run its next beat as a command.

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
shifted in. The chains of R13, as the project's scan shift check
(``make check-scan-shift``) traced and flushed them, are listed below.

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
leaf, so they belong to this layout and may change by a flop if it is
rebuilt.

11 Power and static drop
========================

Sign-off's power of release 1.0 (R13) is 204.0 mW at the typical corner
(0.70 V), from the activity of the sustained workload of the testbench
(``test=workload``, seed 1, 12.7 us with ``clk_core`` at 714 ps and
``clk_fab`` at 1 ns). Its SRAM figure holds the fixed 69.0 mW that releases
1.0 and 1.1 added to the SRAMs' Liberty power (specification, section 4.4).
The figures of that run are listed below.

=========================  ========
Figure                     R13
=========================  ========
Total                      204.0 mW
SRAMs                      140.1 mW
Clock network              22.0 mW
Registers                  26.6 mW
Logic                      15.3 mW
Leakage, within the above  2.6 mW
=========================  ========

The block's own static drop, from its M9 straps to the cells with every
strap an ideal source (section 3), was 2.27% on VDD (15.9 mV, at x 250.8,
y 169.8 um) and 1.73% on VSS (12.1 mV) in R13, at that power. The drops of
the chip's grid above the straps and of the block add, so the chip may
spend at most 0.7% of VDD and 1.2% of VSS between its supply and the
block's straps to keep the specification's 3% at the cells. Before the M8
straps reached both edges of the core (R11), the worst VDD drop was 2.80%,
in the top row. These drops, and the chip's share that follows from them,
are those of release 1.0. Releases 2.0 and 3.0 took the drop with each
SRAM at its Liberty power alone, below the SRAM load of the specification.
Release 3.1 takes it with the fixed SRAM power again, and its figures and
the chip's share are in section 17.1.

12 Manufacturability
====================

The three rules of the product's DFM review are met inside the block. The
project's rule scripts in ``scripts/checks`` measured them on the final
layout of R13, each by its own make target, with the results below.

==================  ======================  =========================  ==============================================
Rule                Script                  Make target                Result
==================  ======================  =========================  ==============================================
Pin-access padding  ``padding.py``          ``check-padding``          68,810 listed instances, none short of one
                                                                       site on either side
Clock trunk layers  ``clock_trunk.py``      ``check-clock-trunk``      87 trunk nets of ``clk_core``, 7,204 um on M5
                                                                       and M6, no shape on another layer
Reserved tracks     ``reserved_tracks.py``  ``check-reserved-tracks``  none of 311,580 M6 and 97,934 M7 shapes on a
                                                                       reserved track
==================  ======================  =========================  ==============================================

The padding script checks every scan flop, clock gate and cell with five or
more signal pins, and takes a site as free when no cell with signal pins or
metal of its own covers it. The trunk script traces the tree from the
``clk_core`` port through buffers and inverters to the inputs of the last
buffer level, and allows another layer only for pin access within 1 um of a
cell on the net. Its make target covers ``clk_core`` alone. The same script
run on ``clk_fab`` of R12 found 11 trunk nets with 825 um on M5 and M6 and
no shape on another layer. The reserved track script counts the wires, vias, pins,
straps and fill of the block and the metal of every placed cell on M6 and
M7. SLVT cells are 14.3% of the 130,022 cells (``make check-slvt``), against
a limit of 35%.

13 Estimates
============

The figures below are estimates, for the reasons given.

* The SRAMs have a typical view only, which serves at every corner with twice
  the cell derate of the logic. Slack on paths through them, and the SRAMs'
  power (140.1 mW in R13, of which 69.0 mW was the fixed part), are
  estimates. No arc of the three timing models passes an SRAM, as the
  views run of R13 found for every port at each corner, so the models do
  not rest on that view.
* The power leaves out glitches, because the activity comes from a
  simulation without cell delays.
* The static drop is an estimate to the same extent as the power that it
  carries.
* The clock latencies and the models' arcs are measured on one extraction
  rule set for every corner.

14 Release 1.1
==============

Release 1.1 is ECO 1 on the layout of release 1.0 (run R15). Bits [127:112]
of the ``ENCODE`` reply carry the count of compressed blocks of the frame
(interface, section 6.1), where release 1.0 gives 0. A receiver that ignored
the field sees no other change. The ports, their pins, the outline and the
abstract are those of release 1.0. The views of release 1.1 were built from
the ECO's final database with the scripts of release 1.0, and they are kept
with release 1.1 in commit 31b626e. The changes from release 1.0 are listed
below.

======================  =========================================================================
Item                    Release 1.1 against release 1.0
======================  =========================================================================
Abstract                identical
Timing models           478 of 812 pins at the slow corner and 479 at the fast corner have some
                        table value changed. The largest change of any value is 11.6 ps at slow
                        and 6.7 ps at fast, on ``m_axis_tdata[27]``. The router routed the net
                        from ``head_data[27]`` to the port's buffer again as a neighbour of new
                        wires, and it came out longer. The next are the setup and hold values
                        of ``scan_in[3]`` and ``scan_in[12]``
Clock arrival           32 more ``clk_core`` register clock pins (25,052). The mean at the slow
                        corner is 286.7 ps against 286.6 ps, and the range 250.0 to 331.8 ps
Scan chains             chains 8 and 9 hold 11 more flops (1,574 and 1,575), chain 10 holds 10 more
                        (1,574), and the chains hold 27,231 flops in all. The longest needs 1,576
                        shift cycles to load
======================  =========================================================================

The table of section 10 gives the chains of release 1.0. In release 1.1,
chains 8 and 10 deliver the shifted data true and chain 9 inverted, as the
project's scan shift check traced them on the ECO's final netlist.

15 Release 2.0
==============

Release 2.0 is built again from RTL, in the outline of release 1.0, to draw
less power. Its function is that of release 1.1, with the block count part
of the RTL. The ports, pins, pin order, outline, supply straps and layer
rules are those of release 1.0, and the throughput and latency bounds stay
as they were. The changes that the chip sees are listed below.

======================  =========================================================================
Item                    Release 2.0 against release 1.1
======================  =========================================================================
Function                unchanged
Ports, pins, outline    unchanged, and the pin order too
Power                   at most 95 mW in the workload at the typical corner, with each SRAM at
                        its own Liberty power
SRAM clocks             each macro's clock passes through its own clock gate and leaf buffer
Views                   rebuilt from the layout of release 2.0
======================  =========================================================================

15.1 Power and static drop
--------------------------

Release 2.0 gates the clock of each SRAM macro, so that a macro draws its
clock pin energy only in the cycles that may access it (specification,
sections 4.4 and 13). The power figure and the drop analysis count each SRAM
with its Liberty power alone. Releases 1.0 and 1.1 added a fixed 69.0 mW,
which counted the SRAMs' access energy twice. The figures of release 2.0 are
listed below.

=========================  ==================================================
Figure                     Release 2.0
=========================  ==================================================
Total                      69.17 mW (limit 95 mW; release 1.1: 135.05 mW, R18)
SRAMs                      7.93 mW (71.09 mW)
Clock network              19.70 mW (22.00 mW)
Registers                  26.31 mW (26.69 mW)
Logic                      15.23 mW (15.27 mW)
Leakage, within the above  2.65 mW (2.65 mW)
Static drop, VDD           1.64%, 11.5 mV at (248.3, 182.8) um (2.25%)
Static drop, VSS           1.68%, 11.7 mV at (231.0, 210.1) um (1.73%)
=========================  ==================================================

These figures come from the whole run R29 (commit 51229d6); release
1.1's, in brackets, from R18.

The drops of the chip's grid above the straps and of the block add, so the
chip's share of the 3% at the cells was restated for release 2.0 as
1.3% of VDD and 1.3% of VSS, from R29's 1.64% and 1.68%, rounded down.
That drop was taken below the required SRAM load, and section 17.1
replaces the share.

15.2 Clock latencies
--------------------

Each SRAM macro's clock now passes through the macro's clock gate and a
leaf buffer of its own. The gate hangs on the ``clk_core`` tree two or
three buffer levels above the register leaves, at the net whose arrival
comes nearest the registers' median, and the buffer stands beside the
macro's clock pin (specification, section 8.1). The figures of release 2.0
at the slow corner are listed below; insertion and skew are the project's
clock tree check over every ``clk_core`` sink, nominal, and the rest are
read on the final layout with its extraction and the derates taken off.

=========================================  =====================================================
Figure                                     Release 2.0
=========================================  =====================================================
``clk_core`` insertion, skew, slow         314.2 ps, 46.5 ps (limit 60 ps)
``clk_core`` insertion, skew, typical      248.2 ps, 42.3 ps
``clk_core`` insertion, skew, fast         213.3 ps, 42.1 ps
``clk_core`` register arrival, slow        267.6 to 314.2 ps
SRAM clock pin arrival, slow               268.1 to 295.7 ps
SRAM clock gate delay, slow                27.2 to 38.1 ps
SRAM leaf buffer delay, slow               34.1 to 36.5 ps; 51.4 ps for the one trimmed to RVT
Port register skew, slow                   24.1 ps (limit 35.7 ps); 24.6 and 25.0 ps at typical and fast
=========================================  =====================================================

These figures are of the layout of R29 (commit 51229d6). The closing
round of the flow gives the leaf buffer of an SRAM whose clock pin comes
early a slower threshold flavor (specification, section 8.1); in R29 that
is block buffer bank 4's. Release 1.1's
``clk_core`` insertion was 331.4 ps with 39.8 ps of skew (R15e). The
timing models carry the new latencies at each port, and the chip times the
block with them.

15.3 Views
----------

The views are rebuilt from the final layout of release 2.0 by ``make views``
and committed by ``make update-views``, as in section 1. The abstract keeps
the outline, the pins, their order and the supply straps of release 1.0. The
timing models change with the new layout, and the scan chains are stitched
again, so their lengths follow the new layout (section 10). The changes are
listed below.

======================  =========================================================================
Item                    Release 2.0 against release 1.1
======================  =========================================================================
Abstract                byte for byte release 1.1's; ``make compare-abstract`` finds the outline,
                        the 814 pins, their shapes and their order equal (R22, R24, R27, R29)
Timing models           rebuilt from the layout of R28, which R29 rebuilt (commit 51229d6); largest
                        changes against release 1.1's at the
                        slow corner, at the index points that both models have: input setup
                        +169.8 ps (``scan_in[9]``), clock to output -117.6 ps
                        (``m_axis_tdata[44]``), output transition -159.7 ps at the largest load
                        (``m_axis_tdata[52]``), from ``scripts/compare_timing_models.py``
Scan chains             16 ``clk_core`` chains of 1,565 or 1,566 flops and 2 ``clk_fab`` chains of
                        1,089 and 1,090, 27,231 flops in all; the longest needs 1,567 shift
                        cycles (R29)
======================  =========================================================================

The port budgets of the specification are held at every port by sign-off's
slack check on the final layout (R29), so the changes of the models
stay within what the chip was given. The models of release 2.0 replace those
of release 1.1; a chip that timed the block with release 1.1's models must
time it again.

16 Release 3.0
==============

Release 3.0 is the block's 1.5 GHz speed grade, built again from RTL in
the slot of release 2.0. Its function is release 2.0's. The changes that
the chip sees are listed below.

======================  =========================================================================
Item                    Release 3.0 against release 2.0
======================  =========================================================================
Function                unchanged
Ports, pins, outline    unchanged, and the pin order and supply straps too
``clk_core``            666 ps (1.5 GHz); the same layout runs at 714 ps (1.4 GHz) in the
                        chip's slower bin
Crossings, raw resets   bounded at 666 ps in both modes (714 ps before)
Scan ports in ``func``  133 ps each way, a fifth of the period (140 ps before)
Port register skew      at most 33.3 ps, the larger of 5% of the period and 30 ps (35.7 ps
                        before)
Power and drop          see section 16.1
Views                   timing models rebuilt from the layout of release 3.0, abstract unchanged
======================  =========================================================================

Every other budget at the ports keeps its value (section 6). The block
meets 666 ps, and nothing else in its targets moves with the period, so
the chip's slower bin needs no other view. The testbench runs at both
periods (verification plan, section 9.1).

16.1 Power and static drop
--------------------------

Release 3.0 clocks ``clk_core`` 7% faster, and gates 836 more registers
of the extend engines and the match selector (specification, section
14.3). The power figure and the drop analysis count each SRAM with its
Liberty power alone, as in release 2.0. The figures of release 3.0 are
listed below, with release 2.0's in brackets.

=========================  ==================================================
Figure                     Release 3.0
=========================  ==================================================
Total                      71.28 mW (69.17 mW; limit 95 mW)
SRAMs                      8.37 mW (7.93 mW)
Clock network              20.47 mW (19.70 mW)
Registers                  26.58 mW (26.31 mW)
Logic                      15.85 mW (15.23 mW)
Leakage, within the above  2.67 mW (2.65 mW)
Static drop, VDD           1.91%, 13.4 mV at (250.8, 85.6) um (1.64%)
Static drop, VSS           2.13%, 14.9 mV at (194.8, 117.2) um (1.68%)
=========================  ==================================================

These figures come from the whole run R39 (commit 9c7a02d); release 2.0's
from R29. Without the 12 new register gates the same flow drew 72.37 mW
with 2.14% on VDD and 1.60% on VSS (trial R33).

The drops of the chip's grid above the straps and of the block add, so the
chip's share of the 3% at the cells was restated for release 3.0 as 1.0%
of VDD and 0.8% of VSS, from R39's 1.91% and 2.13%, rounded down. That
drop was taken with each SRAM at its Liberty power alone, below the
required SRAM load, and section 17.1 replaces the share.

16.2 Clock latencies
--------------------

The figures of release 3.0 at the slow corner are listed below. Insertion
and skew are the project's clock tree check over every ``clk_core`` sink,
nominal, and the rest are read on the final layout with its extraction and
the derates taken off.

=========================================  =====================================================
Figure                                     Release 3.0
=========================================  =====================================================
``clk_core`` insertion, skew, slow         323.2 ps, 52.2 ps (limit 60 ps)
``clk_core`` insertion, skew, typical      256.2 ps, 49.0 ps
``clk_core`` insertion, skew, fast         220.8 ps, 49.4 ps
``clk_core`` register arrival, slow        270.9 to 323.2 ps
SRAM clock pin arrival, slow               271.9 to 307.3 ps
SRAM clock pin slew, slow                  27.1 to 32.6 ps
SRAM clock gate delay, slow                31.9 to 36.8 ps
SRAM leaf buffer delay, slow               38.3 to 40.7 ps in LVT; 49.8 ps for the one trimmed to RVT
Port register skew, slow                   29.1 ps (limit 33.3 ps); 26.0 and 23.8 ps at typical and fast
=========================================  =====================================================

These figures are of the layout of trial R38 (commit 3796280), which the
whole run R39 rebuilt byte for byte. Insertion is 9.0 ps above release
2.0's 314.2 ps and skew 5.7 ps above its 46.5 ps. The closing round now
trims register branches as well as SRAM branches (specification, section
8.1), and in R38 it gave three register branch cells and one SRAM leaf
buffer another flavor. The timing models carry the new latencies at each
port.

16.3 Views
----------

The views are rebuilt from the final layout of release 3.0 by ``make
views`` and committed by ``make update-views``. The changes are listed
below.

======================  =========================================================================
Item                    Release 3.0 against release 2.0
======================  =========================================================================
Abstract                byte for byte release 2.0's, and so release 1.1's; ``make
                        compare-abstract`` finds the outline, the 814 pins, their shapes and
                        their order equal (R38, R39)
Timing models           rebuilt from the layout of R38 (commit 587f237); largest changes
                        against release 2.0's at the slow corner, at the index points that both
                        models have: input setup +248.8 ps (``scan_in[17]``), clock to output
                        -124.1 ps (``scan_out[8]``), output transition +315.6 ps at the largest
                        load (``m_axis_tdata[11]``), from ``scripts/compare_timing_models.py``
Scan chains             restitched on the new layout, 27,231 flops in 18 chains (section 10)
======================  =========================================================================

The output transition at the largest load of the table grows where a
smaller cell now drives the output, which the budget's load of 5 fF
allows. At the smallest load of the table it changes by 13.7 ps or less. The models of release 3.0
replace those of release 2.0, and a chip that timed the block with release
2.0's models must time it again, at 666 ps or at 714 ps.

17 Release 3.1
==============

Release 3.1 mends two functional defects of release 3.0 and is built again
from RTL in the same slot (specification, section 15). The changes that the
chip sees are listed below.

======================  =========================================================================
Item                    Release 3.1 against release 3.0
======================  =========================================================================
Function                an ``ENCODE`` with extra command beats, or of 0 bytes, starts from its
                        own position, and a candidate counts one error at most in the reply
Ports, pins, outline    unchanged, and the pin order and supply straps too
Timing targets          unchanged: ``clk_core`` at 666 ps, its 714 ps bin, every port budget
Power and drop          see section 17.1
Views                   timing models rebuilt from the layout of release 3.1, abstract unchanged
======================  =========================================================================

A frame or reply of release 3.0 can differ from release 3.1's only where a
command packet had extra beats before an ``ENCODE``'s data, an ``ENCODE``
had 0 bytes, or a kept match had errored beats at both ends.

17.1 Power and static drop
--------------------------

The static drop is taken with the fixed SRAM power of the specification,
4.0 mW for each ``fakeram_256x128`` and 2.5 mW for each
``fakeram_256x64``, added to the workload's power, as in release 1.0.
Sign-off's power figure holds that fixed 69.0 mW too. The figures of
release 3.1 are listed below, with release 3.0's in brackets, whose drop
was taken with each SRAM at its Liberty power alone.

=========================  ==================================================
Figure                     Release 3.1
=========================  ==================================================
Power, SRAMs at Liberty    71.19 mW (71.28 mW; limit 95 mW)
Power, sign-off's figure   140.19 mW (limit 164 mW)
Static drop, VDD           2.29%, 16.0 mV at (53.2, 121.8) um (1.91%)
Static drop, VSS           2.58%, 18.1 mV at (202.6, 80.5) um (2.13%)
=========================  ==================================================

These figures come from the whole run R50 (commit 4d35bb6). The drops of
the chip's grid above the straps and of the block add, so the chip's share
of the 3% at the cells is restated for release 3.1 as 0.7% of VDD and
0.4% of VSS, from R50's 2.29% and 2.58%, rounded down. These shares replace those of sections 11,
15.1 and 16.1, and a chip grid that met an earlier share must be checked
again with them.

17.2 Clock latencies and views
------------------------------

The figures below are the project's clock tree check over every
``clk_core`` sink, nominal, on the final layout of R50.

=========================================  =====================================================
Figure                                     Release 3.1
=========================================  =====================================================
``clk_core`` insertion, skew, slow         331.9 ps, 59.2 ps (limit 60 ps)
``clk_core`` insertion, skew, typical      266.5 ps, 58.5 ps
``clk_core`` insertion, skew, fast         232.2 ps, 59.8 ps
Port register skew, slow                   29.2 ps (limit 33.3 ps); 28.8 and 29.4 ps at typical and fast
=========================================  =====================================================

The timing models are rebuilt from the layout of trial R49 (committed in
4d35bb6), which R50 rebuilt, and replace release 3.0's. The abstract is
byte for byte release 3.0's, and so release 1.1's.

