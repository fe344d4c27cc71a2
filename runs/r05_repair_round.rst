.. ----------------------------------------------------------------------
.. r05_repair_round.rst : repair round on the routed database
.. ----------------------------------------------------------------------

==========================  ================  ===============
Scene                       Before the round  After the round
==========================  ================  ===============
func, slow, setup WNS (ps)  -160.5            -3.8
func, slow, setup TNS (ns)  -11.2             -0.011
func, fast, hold WNS (ps)   -7.7              12.7
shift, slow, hold WNS (ps)  -46.5             36.3
shift, fast, hold WNS (ps)  -57.9             12.7
==========================  ================  ===============

The sign-off checks gave a setup miss of 0.09 ps on 1 of 57,097 endpoints,
no hold miss at any corner, 12 pins over the slew limit (worst 466 ps on the
scan enable tree) and one port without a buffer (``m_axi_rvalid``). The
project's checks gave 0 of 66,376 listed cells short of padding, an aspect
ratio of 1.588 and a utilization of 65.8%.

2 Diagnosis
===========

The hold session before routing adds about 16,500 buffers and the round about
7,800 more, which raises the utilization above its target and costs the
routed setup 100 ps before the round. Decap cells in the fill took the
padding sites, so fill now uses filler cells alone.

3 Open
======

The last setup picoseconds, the scan enable tree's slew, one port buffer,
the clock nets that still reach M7 and the core size for 62% remain. The
round's detailed route left shorts twice on an intermediate RTL, so it is
not yet robust.
