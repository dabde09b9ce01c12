=====================================
LRE Run Record: Release Runs
=====================================

1. Scope
========

Release 1.0 is made by ``make signoff`` from an empty build folder on the
release commit, then ``signoff run --release`` on each configuration. This
record gives the runs made so far towards it. None of them is the release:
the rebuild from an empty folder has not finished, so the release runs below
read the build folder of the signed-off runs (head-route-5, head-revb-2,
top-eco-8, top-revb-3), each with an output folder of its own under
``build/signoff/release/``.

2. Release Runs on the Signed-Off Build
=======================================

``signoff run signoff/NAME.toml --release --out build/signoff/release/NAME``
(the revision B configurations with ``-D build=build``), not recorded into
``runs/signoff.csv``. The release's ``record`` check compares each figure
with the recorded one.

================ ===== ============================================================================ ==========
Configuration    Jobs  Last line                                                                    Time
================ ===== ============================================================================ ==========
lre_head         3     ``SIGNOFF PASS lre_head: 29 passed; not applicable: frozen, antenna,         about 34 min
                       rebuilt, levels, faults``
lre_head-revb    3     ``SIGNOFF PASS lre_head-revb: 30 passed; not applicable: antenna, rebuilt,   about 31 min
                       levels, faults``
lre_top          5     ``SIGNOFF PASS lre_top: 30 passed; not applicable: frozen, antenna, rebuilt, about 83 min
                       faults``
lre_top-revb     5     ``SIGNOFF PASS lre_top-revb: 31 passed; not applicable: antenna, rebuilt,    about 83 min
                       faults``
================ ===== ============================================================================ ==========

Every ``record`` check passed: 20 of 20 figures of each partition run and
21 of 21 of each top run equal the recorded ones. DRC ran on the deck's
sample of 46 of the partition's 228 windows and 576 of the top's 2,880
windows, as in the sign-off runs; at 5 jobs the top's DRC took 4,959 and
4,996 s. The top's runs overlapped each other and the rebuild below.

3. Rebuild from an Empty Build Folder
=====================================

``make signoff THREADS=4`` on a fresh clone of commit 82bcb90, with
``build/`` linked to an empty folder, started beside the release runs
above and the top's revision B sign-off. The partition's stages ran to
its clock tree (synthesis 93 s, placement 205 s, clock tree 189 s); in the
third pass of its detailed route, once the release runs of the top had
started beside it (about 8 GB each), the kernel stopped the router (17.8
GB) for want of memory, and the step failed. The make was then stopped and the top's
stages that it had begun, without the partition's views, were deleted. The
rebuild needs the machine to itself: about eight hours on 15 cores.
