===============================================
LRE Run Record: Partition Rebuild, head-route-4
===============================================

1. Scope
========

The partition was rebuilt from an empty build folder at commit 2a7da39,
with the partition's assertions qualified by a reset seen eight cycles
after the start (LRE State Engine Specification, section 9.1) and the
repair stage rerouting the nets of cells beside each changed cell. Every
stage ran on 10 threads on a 15-core machine, with other jobs on the
remaining cores. The top was placed in the same session (top-place-4), but
its clock tree and routing did not start, because the partition's views
come from the repaired partition and its repair stage had not finished.

2. Stages
=========

The stage figures below are the flow's own (``build/lre_head/figures``),
at SS for setup and FF for hold.

=================== ========= =========== ========= ========= =========
Stage               Cells     Util.       Setup     Hold      Time
=================== ========= =========== ========= ========= =========
synthesis           32,415    \-          \-        \-        146 s
placement           34,459    53.8%       +98.0 ps  \-        336 s
clock tree          46,113    60.0%       +1.1 ps   +24.9 ps  259 s
global route        46,282    60.1%       +22.7 ps  +23.7 ps  \-
detailed route      46,282    60.1%       \-        \-        10,407 s
=================== ========= =========== ========= ========= =========

Placement reached 152 spare clusters (2.57% of cell area) and 19.7% SLVT,
15.3% after the tree. Global route used 25.67% of the tracks with no
overflow, and detailed routing ended with 0 markers. The clock tree stage
reported the groups below, within 2 ps of each other in mean arrival at
both corners. Its hold repair inserted 8,601 cells, nearly all on scan
paths, as in head-route-3.

=============== ========= ======= ========= ========= =========
Corner, group   Groups    Flops   Mean      Early     Late
=============== ========= ======= ========= ========= =========
SS, gated       60        7,040   330.8 ps  307.2 ps  345.5 ps
SS, free        153       1,581   329.0 ps  316.9 ps  342.4 ps
FF, gated       60        7,040   190.4 ps  174.8 ps  197.9 ps
FF, free        153       1,581   191.3 ps  182.0 ps  201.6 ps
=============== ========= ======= ========= ========= =========

Detailed routing took 2 hours 53 minutes, against 64 minutes for
head-route-3 with the same scripts. Its first pass left 13,922 markers, and
each of the first four passes took 20 to 29 minutes at a ratio of CPU to
elapsed time of about 9.5, so the difference is the machine and not the
design. Run times in this record are therefore not comparable with those
of earlier records.

3. Repair on the Routed Layout
==============================

The extracted routed layout read, before repair:

::

  worst slack max 11.4
  worst slack min 12.3
  u_row_fifo/_09841_/A3                 320.00  347.22  -27.22 (VIOLATED)

Nineteen input pins in the row FIFO were over the 320 ps slew limit, at
most by 27.2 ps. The repair changed 3 cells, and with the cells beside them
rerouted 17 nets. Its detailed route stopped in its third pass with
DRT-1231 on the scan input of a flop in the v buffer, whose net was not
among the 17 and whose cell was not beside a changed cell:

::

  [ERROR DRT-1231] Pin u_v_buffer/g_buffer\[1\].g_beat\[2\].group\[41\]$_DFF_P_/SI does not have access point
  eco: no access point on u_v_buffer/g_buffer\[1\].g_beat\[2\].group\[41\]$_DFF_P_/SI, net net6015 routed again

The route was started again with that net unrouted, and its first pass then
reported 14,313 markers, many more than the 628 of the first attempt, so
the second attempt was in effect a new detailed route of the whole block.
It finished clean, and the repair stage took 9,480 s in all.

4. Sign-off
===========

``make head-signoff`` then ran the full ``signoff run --record`` on the
final layout, with the testbench of commit 3af3fef:

::

  SIGNOFF PASS lre_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ==========================
Figure                           head-route-4, signed off
================================ ==========================
Setup slack, SS                  +8.0 ps
Hold slack, FF                   +14.0 ps
Cells at synthesis               32,417
Cell area                        7,120.3 µm²
Wire length                      325,638 µm
Power, workload                  25.17 mW (estimate)
Gate-level simulation            24 of 24
================================ ==========================

5. Open
=======

- The repair stage's restart after DRT-1231 costs as much as a first
  route. The pin named was neither on a changed net nor beside a changed
  cell, so rerouting the neighbours' nets did not prevent it. A restart
  that keeps the first attempt's wires (write the database before the
  second detailed route and reroute only the unfinished nets) is the next
  change to try.
- Everything at the top that needs the partition's views (clock tree,
  routing, repair, sign-off, flat timing, gate-level simulation with the
  qualified assertions) was not run.
