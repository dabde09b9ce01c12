=======================================
Head Partition: Second Route and ECO
=======================================

1. Run
======

Run head-route-2 rebuilt the partition from synthesis with the fixes for
the seven misses of the first full sign-off (commit cd3a46f,
``make head-signoff THREADS=8``): an own clock buffer beside each SRAM, a
12 ps hold margin on every path, slew repaired 10% inside the limit after
global routing, one row between stacked SRAMs, distinct scan-input buffer
names, scan port budgets in func, and the accumulator ring as a packed
array. Routing, global and detailed, took 116 minutes on 8 threads.

2. Result
=========

The stage figures are given below (setup at SS, hold at FF, func
constraints with ``scan_en`` left free).

===================== ========== ============== ============== ==============
Figure                Placement  Clock tree     Global route   Routed
===================== ========== ============== ============== ==============
Cells                 33,737     41,690         42,016         42,016
Utilization           53.8%      58.2%          58.3%          58.3%
SLVT share            \-         17.0%          16.9%          16.9%
Setup WNS (ps)        +91.2      +22.1          +9.3           +4.9
Hold WNS at FF (ps)   \-         +19.7          +16.3          -5.5
Overflow              \-         \-             0              \-
Router markers        \-         \-             \-             0
===================== ========== ============== ============== ==============

The routed figures are the flow's own, on parasitics extracted from the
routed layout. The spacing markers between stacked SRAMs are gone, and the
SRAM clock pins no longer load a spare flop's leaf. The tree still clocks
the flops behind the clock gates late (about 210 ps of setup skew), so
hold repair again added over 5,000 buffers. The top's tree shows that
moving the free flops behind delays of their own brings this down to a few
dozen (LRE Run Record, top clock trees), but that fix was not applied to
the partition in this run.

3. Sign-off
===========

``signoff run signoff/lre_head.toml`` on head-route-2 ended SIGNOFF FAIL with
25 checks passing and three failing. RTL comparison, clocks, routing, the
constraints and every other check that failed in head-route-1 passed. The
main figures are given below.

===================== ===================================
Figure                head-route-2
===================== ===================================
Power (workload)      24.76 mW, of which SRAMs 6.83 mW
Static IR drop        0.397% (2.78 mV), limit 1.0%
Clock latency         283 ps
Clock skew            62.7 ps
Clock slew at TT      56.3 ps, limit 60 ps
Port skew             15.7 ps
Setup at SS           +4.9 ps
Hold at FF            -5.5 ps
===================== ===================================

Power and drop take the SRAMs at the stated 0.7 mW each and rest on
their typical-only view, so both are estimates. The failures are listed
below.

=========== ================================================ ==================================================
Check       Figure                                           Cause
=========== ================================================ ==================================================
slack       hold -5.5 ps at FF, three scan paths (QN to SI)  detailed routing against the global route estimate
electrical  8 scan enable pins at 328.3 ps against 320 ps    one 27-load scan enable net routed on M2, 60 um
            at FF
record      no row in runs/signoff.csv                       run without --record
=========== ================================================ ==================================================

4. ECO
======

A repair stage on the routed layout (``make head-eco``: ``eco_extract.tcl``
and ``eco.tcl``) was written and tried four times, and none of the tries
finished, so head-route-2 stands as the partition's layout. The stage adds
19 hold buffers, splits the 27-load scan enable net with its farther 13
loads behind a buffer of their own, and routes the 40 nets again.

- In the first two tries, with the extraction and the router in one
  session, the router reported 618,063 markers 30% into its first pass on a layout it had left clean. A
  router run with no change and no extraction reported 124 at the same
  point, so the extraction now runs in a session of its own.
- In the last two tries the router stopped in its third pass, about 25 minutes in, on
  a pin of a net that the ECO had not touched::

      [ERROR DRT-1231] Pin g_lane\[3\].u_output/product_sum\[17\]$_DFF_P_/D does not have access point

  The stage now removes that net's wire and routes again, up to six times.
  That loop has not run yet.

The two misses therefore stay open, as rows in ``signoff/pending``. With
those rows the same layout's full run (``--record``, figures unchanged)
ends SIGNOFF OPEN: 25 checks pass, slack and electrical are open, and the
figures are in ``runs/signoff.csv``.
