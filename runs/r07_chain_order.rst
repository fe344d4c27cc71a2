.. ----------------------------------------------------------------------
.. r07_chain_order.rst : scan chains by clock leaf and copied clock gates
.. ----------------------------------------------------------------------

=================================================
R07 Scan chains by clock leaf, copied clock gates
=================================================

1 Run
=====

Commit a2dd130 was taken from the placement of R06b to GDS (``make gds``,
eight threads, 31 minutes from the clock tree). The project's own checks ran
on the result, and sign-off timed it with ``--only slack,electrical``.

2 Change
========

After the clock tree, each chain is walked again leaf by leaf; it keeps its
flops, its ports and its last flop. The tree builder may copy clock gates.

=================================  ==============  ==============
Figure                             R06b            R07
=================================  ==============  ==============
Chain links between clock leaves   17,659          2,807
Hold cells, hold session           6,880           1,361
Hold cells, global route           9,923           3,929
Hold cells at the end              20,134          5,915
Setup WNS, global route repaired   +8.3 ps         +9.9 ps
Setup WNS, detailed route          -89.4 ps        -78.5 ps
Setup WNS after the round (flow)   +0.4 ps         -9.8 ps
Utilization                        62.1%           61.1%
clk_core skew, own measure, slow   93.2 ps         89.7 ps
=================================  ==============  ==============

3 Findings
==========

* The routed round reached -0.15 ps on its global-route estimate, and the
  nets that it routed again came out at -9.8 ps.
* The project's scan shift check failed chain 10: all 64 bits read wrong.
  The chain shifted clean after the clock tree and failed from global route
  on. There, the repair had sized an inverter on one chain link to
  ``CKINVDCx16_ASAP7_75t_L``, which the check's tracer took for a buffer, so
  it predicted the wrong parity. With clock inverters counted (8726e0a) the
  chain passes on the same netlist. The chain order itself was checked on
  its own before: the order of this commit, applied to the clock-tree stage
  of R06b, passed the shift check on all 18 chains.
* Skew moved little with copied gates: the latest register is now in the
  block buffer's port data (358 ps), the earliest at 268.5 ps.
* Sign-off's windows of the DRC deck were not run here.

4 Next
======

The routed round aims 10 ps past setup, and the scan enable tree is timed
and may change in its slew repair (c785862, R08).
