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
listed below. The make target that builds the views is given in the
repository's README.

================  ===================================================
View              Contents
================  ===================================================
GDS               the routed block with its 18 SRAM macros merged
LEF               abstract with pins, obstructions and supply straps
Liberty           timing model for each corner
Netlist           final netlist with the scan chains stitched
SPEF              extracted parasitics
SDC               constraints for ``func`` and ``shift``
================  ===================================================

The SRAM macros have typical views only, so the timing model of the block is
an estimate in the paths that go through them.

2 Outline and pins
==================

The outline is a rectangle of 1.6 to 1 along east-west, 345.17 um by
217.35 um. The core measures 340.85 um by 213.03 um at 62% utilization,
inside a margin of 2.16 um on each side. The pins are grouped by interface as below.

==============================================  =====  =====
Ports                                           Edge   Layer
==============================================  =====  =====
``s_axis_*``                                    west   M4
``m_axis_*``                                    east   M4
``m_axi_*``, ``clk_fab``, ``rst_fab_n``         north  M5
``clk_core``, ``rst_core_n``, ``scan_*``        south  M5
==============================================  =====  =====

The ``clk_core`` pin stands at the middle of the south edge. The block places
the input stream next to the west pins and the output stream next to the
east pins, so the chip should place its input and output buffers on those
sides.

3 Layers and routes over the block
==================================

The block uses M1 to M7 for signals and M8 and M9 for power. Its supply pins
are its M9 straps. Every fourth track of M6 and M7 is kept free of the
block's wires, vias, pins and straps, for the chip's feedthrough routes over
the block.

4 Clocks
========

The block's clocks are listed below.

============  ==========  ========================================================
Clock         Frequency   Note
============  ==========  ========================================================
``clk_core``  1.4 GHz     insertion at most 380 ps and skew at most 60 ps inside
``clk_fab``   1.0 GHz     asynchronous to ``clk_core``, the clock of the AXI fabric
Scan shift    200 MHz     on both clock ports in ``shift``
============  ==========  ========================================================

The insertion delay of ``clk_core`` inside the block is held to the limit of
the neighbouring engines, so the chip can balance the engines against each
other. At the clock tree stage it is estimated at 302 to 333 ps, with a skew
of 31 ps. Setup uncertainty is 20 ps and hold uncertainty 8 ps.

5 Resets
========

``rst_core_n`` and ``rst_fab_n`` are active low and may be asserted and released
at any time, since the block synchronizes them. The rules below apply at
the chip level.

* Each reset must be held low for at least 8 cycles of ``clk_core`` and 8 cycles
  of ``clk_fab``. A shorter pulse can be seen by one clock domain and missed by
  the other.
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

6 Port budgets
==============

The budgets below are the delay that the chip may spend outside the block at
each port, counted from the mean clock arrival at the port registers. The
block's timing model assumes a ``BUFx2_ASAP7_75t_R`` driver on each input and
a load of 5 fF on each output. All outputs are driven from registers.

======================  ==============  ======================
Interface               Budget          Clock
======================  ==============  ======================
Input stream            285 ps          ``clk_core``
Output stream           320 ps          ``clk_core``
Reference port          500 ps          ``clk_fab``
Scan                    1.0 ns          scan clock in ``shift``
======================  ==============  ======================

7 Reference port
================

The reference port is an AXI4 read master with one ID, so the fabric must
return read data in the order of the addresses. Bursts are INCR of 32-byte
beats, at most 16 beats long, and do not cross a 4 KiB boundary. The block
reads only inside the reference that the last ``LOAD`` gave. The response of each beat is taken
on its own. An error response during a load leaves no reference loaded, and
during an encode it shortens a match but keeps the frame valid.

8 Software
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

9 Power
=======

The static drop inside the block is at most 3% on each rail, from its M9
straps to the cells. The drop of the chip grid above the straps adds to it
and must be budgeted by the chip. The drop analysis of the block takes
4.0 mW for each ``fakeram_256x128`` and 2.5 mW for each ``fakeram_256x64``,
together 69 mW, and the cell power from the sustained workload.

10 Test
=======

The block has 18 scan chains, 16 on ``clk_core`` and 2 on ``clk_fab``, between
``scan_in[17:0]`` and ``scan_out[17:0]``. ``scan_en`` is held at 1 while shifting
and at 0 in functional operation, and it is the test enable of all clock
gates. No chain mixes the two clocks. Both clock ports carry the 200 MHz scan
clock in ``shift``.

11 Manufacturability
====================

The three rules of the product's DFM review are met inside the block and
measured on its final layout. Clock trunks lie on M5 and M6 only, the listed
instances have one site of padding on each side, and the reserved M6 and M7
tracks are free. SLVT cells are at most 35% of the cells.
