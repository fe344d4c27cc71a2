.. ----------------------------------------------------------------------
.. r06_hold_census.rst : hold cells, port buffers and trunk layers
.. ----------------------------------------------------------------------

=========================================================
R06 Hold cells, port buffers and clock trunk layers
=========================================================

1 Run
=====

Commit c964717 was taken from the synthesized netlist of R05 (the RTL is
unchanged) to GDS with the flow of that commit (``make gds``, eight threads,
12 minutes from placement). The project's own checks ran on the result, and a
whole sign-off run (``-j 6``, 95 minutes beside other runs) was made on it
from a work tree outside the project's folder, so that its lock check had
nothing to compare (N/A). Commit 6a3c8c8, with the SRAM tap returned and the
core raised, was taken to GDS in the same way (R06b) and timed by sign-off
with ``--only slack,electrical``.

2 Findings before the run
=========================

A census of hold slack on the clock-tree stage of R05, before its hold
session, gave the counts below, by scene, of endpoints under 0 and under
20 ps (placement parasitics, the four scenes of the routed repair).

===========  ========  =========  ==============================================
Scene        Under 0   Under 20   Largest group under 20 ps
===========  ========  =========  ==============================================
func, slow   0         593        input ports to data pins, 454
func, fast   689       16,547     chain links (scan input pins), 13,359
shift, slow  99        878        input ports to data pins, 495
shift, fast  1,204     17,070     chain links, 13,359; data pins, 340 under -20
===========  ========  =========  ==============================================

The hold session repaired every scene with 20 ps in hand, so it padded
nearly every chain link: 17,279 hold cells before routing and 24,586 at the
end of R05. The 340 data pins that missed by 20 to 80 ps in shift mode only
were clock crossings: with both clocks at 5 ns, the shift constraints had
given the crossings zero-cycle hold checks.

The sign-off report of R05 named the scan enable pins over the slew limit
(``scan_en_buffer_1402/A``, 466 ps at the slow corner, behind a repair
buffer) and ``m_axi_rvalid`` as the port without a buffer; the port drove a
cell of rebuilt logic. The enable is under case analysis in both modes, so
no repair saw its slew. Global route had found 2,005 clock nets, and the
clock layer range covers only nets that reach no register.

3 Fixes
=======

* Hold margins of 3 ps in all three repairs (20 and 10 ps before).
* The shift mode takes the functional mode's crossing bound.
* Global route times both modes at both corners, with the constraints read
  before it. The first try read them after it, and global route then found
  no clock net; the second repaired setup before hold, and the setup repair
  (+11.5 ps) was taken back whole since it cost hold where hold already
  failed. Hold is now repaired first and again after setup, here
  and in the routed round.
* Placement buffers every port with ``BUFx4_ASAP7_75t_R`` (the placer's own
  choice was a hold delay cell), repairs the enable tree for slew with its
  case-analysis port included, and keeps the 2,451 port and enable cells
  from later repairs.
* The clock trunk nets (65) get M5 and M6 as their routing layers.
* Each SRAM clock buffer was tapped one level above the nearest register
  leaf, and the core was raised to 71,300 um2.

4 Figures
=========

=================================  ==============  ==============
Figure                             R05             R06
=================================  ==============  ==============
Hold cells after the tree          17,279          7,244
Hold cells at the end              24,586          19,811
Setup WNS at global route (ps)     n/a             +11.0
Setup WNS after detailed route     -160.5          -165.4
Setup WNS after the round (flow)   -3.8            +1.9
Hold WNS after the round, fast     +12.7           +7.5
Router markers after the round     0               0
Clock trunk shapes off M5 and M6   552             0
clk_core skew, own measure, slow   68.0 ps         108.5 ps
Utilization                        65.8%           63.1%
=================================  ==============  ==============

5 Diagnosis
===========

The skew rose because the macros became the earliest sinks: 238 ps against
347 ps for the latest register at the slow corner. In R05 the 68 ps lay
between registers, with the macros inside that spread; the macros' late
figure at the clock-tree stage had been read with derates. The SRAM tap was
returned to the register leaf level (6a3c8c8). The routed cell and macro
area was 45,018 um2, 63.1% of the core, so the core was raised to 72,600 um2
for 62% (595d3fb). Global route still adds about 10,000 hold cells; the
worst endpoints that its repair names are chain links.

6 Sign-off on R06 and R06b
==========================

The whole run on c964717 passed 22 checks. Its failures:

* ``ir``: 3.28% (23 mV) on VDD at (213.2, 211.4) um, against 3%. The drop
  lies in the logic band above the macros, 15 to 23 mV over x = 120 to
  240 um, and under 10 mV elsewhere; the straps there are as elsewhere,
  with M8 every 12 um and M9 over the whole height.
* ``drc``: 560 markers of M4.S.2 (154 of 770 windows checked) and one of
  V0.M1.AUX.3 at (204.02, 201.82) um. The M4.S.2 markers lie inside the SRAM
  macros as the command draws them from their LEF abstracts: the M4
  obstruction ends 48 nm inside the macro edge and the pin stubs stand at
  the edge, 24 nm apart. The streamed GDS has no SRAM layout.
* ``electrical``: two clock gate enable pins over the slew limit, 342 ps at
  the slow corner, on the scan enable tree.
* ``slack``, ``goals``, ``record``: only open rows under which nothing
  failed any more. Setup was met (+8.4 ps), hold too (+7.4 ps), the bench
  figures were measured in the run (2,048 and 1,110 cycles), and the run
  wrote its figures (196.27 mW, 15 figures in all).

On R06b sign-off gave +8.6 ps of setup and +7.3 ps of hold, no port without
a buffer, and ten clock gate enable pins over the slew limit (375 ps). The
project's checks gave 62.1% utilization (45,125 of 72,611 um2), no trunk
shape off M5 and M6, 20,134 hold cells and 93.2 ps of skew: the registers
spread from 266 to 360 ps, and the 257 flops of one extend engine beat
register, behind one clock gate over 77 by 146 um, were the latest.
