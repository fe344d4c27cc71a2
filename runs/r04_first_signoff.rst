.. ----------------------------------------------------------------------
.. r04_first_signoff.rst : first whole sign-off run of the routed block
.. ----------------------------------------------------------------------

============================================
R04 First whole sign-off run of the block
============================================

1 Run
=====

Commit eeed861 was taken from synthesis to GDS with the flow of that commit
(``make gds``, eight threads, 16 minutes), and the whole sign-off command was
run on the result (``-j 4``, 71 minutes). The layout has 112,828 synthesized
and 126,248 placed cells, 18 macros, and 0 router markers.

The run read the RTL and the testbench from a work tree that was being
edited during it, so bench, coverage, rtl, power and drop were run again on a
checkout of eeed861 against the same layout (R04b). The GDS merge of that
commit kept the cells' LEF abstracts, which failed the layout check of both
decks. The merge was corrected in 9c537a8, and LVS then passed on the same
layout. Crossings were judged again after the FIFO entries were named as the
RTL names them (7aa9392). The table gives the verdict of each check with
those reruns.

=============  ========  =============================================================
Check          Verdict   Figure or first failing item
=============  ========  =============================================================
lock, design   pass
size           pass      112,828 cells, at most 240,000
placement      pass      126,248 cells, utilization 63.9%
macros, grid   pass      18 macros, every supply pin connected
structure      pass      12 constant outputs, each listed with its reason
crossings      pass      after the naming correction
equiv, rtl     pass      22 of 82,416 points rest on 20,000 random cycles (R04b)
gatesim        pass      24 runs on the synthesized and the final netlist
bench          pass      16 items (R04b); unmatched block 2,048 cycles
coverage       pass      99.2% of lines, 98.4% of branches (R04b)
mutants        pass      86.7% of all, 80.0% in control
routing        pass      0 router markers, no open or short
lvs            pass      after the merge correction
drc            fail      222 markers of M4.S.2 near (82.4, 86.5) um
corners        pass
parasitics     pass
sdc            pass
constrained    pass
exceptions     pass
clocks         pass      latency 287 ps, skew 59.9 ps, clock slew 31.7 ps
slack          fail      setup -54.4 ps (func, SS), hold -26.8 ps (FF)
electrical     fail      12 pins over the slew limit, 120 ports without a buffer
power          pass      196.2 mW, of which 140.2 mW the SRAMs (R04b)
ir             pass      2.29% (16.1 mV) static drop (R04b)
goals          error     the whole run measured no bench figure (see R04b)
record         error     runs/signoff.csv holds no row yet
=============  ========  =============================================================

2 Diagnosis
===========

Setup missed on 23 endpoints of the extend engines' forward loop. Hold was
repaired at the slow corner only, so 674 endpoints of the input port into
the block buffer's SRAM data pins missed at the fast corner. The flow
buffered no input or output port. The M4 spacing markers lie where the
north bank tier, which stands six M4 pitches above the south one, meets
routes beside the block bank group.

3 Fix
=====

The flow got a repair round on the routed database that times func and
shift at the slow and fast corners, each in a scene of its own, and repairs
setup, hold and slew (R05). The port buffers and the M4 spacing beside the
bank tiers are still open.
