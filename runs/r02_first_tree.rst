.. ----------------------------------------------------------------------
.. r02_first_tree.rst : first placement and clock tree of the full RTL
.. ----------------------------------------------------------------------

==================================================
R02 First placement and clock tree of the full RTL
==================================================

1 Run
=====

Commit 1875aac was synthesized and taken through the floorplan, placement and
clock tree stages of the flow (``make cts``, eight threads). All twelve bench
runs passed on this RTL. Timing is at the slow corner in the ``func`` mode,
with propagated clocks, 5% derates, the SRAM derate, uncertainty and
placement parasitics.

==========================  ============  ==============
Figure                      Placement     Clock tree
==========================  ============  ==============
Synthesized cells           108,304       108,304
Instances                   121,811       126,432
Setup WNS (ps)              -751.7        -86.0
Setup TNS (ns)              -2,684.9      -22.9
Hold WNS (ps)               -3.5          5.1
SLVT share                  10.8%         15.5%
Utilization                 63%           64%
Stage time                  25 s          85 s
==========================  ============  ==============

The placement figure comes before any timing repair, which runs after the
tree, so only the last column judges the RTL.

2 Diagnosis
===========

The failing endpoints are spread over every large unit rather than one
path. The worst were inside the frame writer (-86 ps), from the input
valid into the input port (-83 ps), between scan lanes on the gear lookup and
the hash adder (-78 ps), inside the extend engines (-75 ps), the FSE
builder and the sequence encoder (-65 ps) and the block buffer (-59 ps).
A first placement of an earlier tree also showed the synchronized resets
driving thousands of flops in one net (-607 ps before repair).

3 Fix
=====

Each unit's long paths are being cut in the RTL, and the resets get a
registered distribution. The SLVT share leaves room to the 35% limit, which
the repair after the tree may use.
