==============
LRE Run Record
==============

1. Runs
=======

Every run that decided something is listed below, with the commit of the
sources it was made from. Timing is setup slack at the slow corner (SS,
0.63 V, 100 C) with 5% derates and ideal clocks unless a clock tree is
named. Hold is at the fast corner. A dash means the stage did not produce
that figure. Paths through the SRAMs rest on their typical-only Liberty
view and are estimates.

========================== ======= ============= ========= ======== ======== ========== ===== ============ =========================
Run                        Commit  Stage reached WNS (ps)  TNS (ps) Hold     Overflow   DRC   Area (um2)   Record
========================== ======= ============= ========= ======== ======== ========== ===== ============ =========================
head-place-1               dfc0729 placement     +89.1     0        \-       0 (est.)   \-    11,381       head_trial_placement.rst
bench-stalls-1             c8cbc7d RTL bench     \-        \-       \-       \-         \-    \-           bench_store_request.rst
head-route-1               9c2da77 routed, GDS   +18.6     0        -0.7     0          6     12,269       head_clock_tree_route.rst
top-place-1                fb98714 placement     +12.3     0        \-       0 (est.)   \-    2,235 (top)  top_floorplan_placement.rst
top-place-2                9e44a9a placement     +67.2     0        \-       0 (est.)   \-    2,401 (top)  top_floorplan_placement.rst
head-route-2               cd3a46f routed, GDS   +4.9      0        -5.5     0          0     12,354.5     head_signoff.rst
top-cts-4                  6b9ff93 clock tree    -2.5      -6.8     +20.1    \-         \-    \-           top_clock_tree_route.rst
top-route-1                6b9ff93 routed        -13.8 GR  -45.3    +15.6 GR 0          0     \-           top_clock_tree_route.rst
top-cts-5                  d36fe66 clock tree    -12.8     -77.0    +19.0    \-         \-    \-           top_clock_tree_route.rst
top-route-2                565e603 sign-off      -164.3    \-       -85.2    0          clean 3,140 (top)  top_clock_tree_route.rst
top-route-3                60a37f9 routed, GDS   -94.3     -1,218.6 -127.1   0          0     \-           top_clock_tree_route.rst
head-place-density-0.60    3a2033a placement     +66.2 GR  0        \-       0 (est.)   \-    \-           head_closure.rst
head-place-density-0.45    3a2033a placement     +75.1 GR  0        \-       0 (est.)   \-    \-           head_closure.rst
head-route-3               3a2033a routed, GDS   -19.0     -35.9    +15.4    0          0     11,512.7     head_closure.rst
head-route-3 repaired      8f820d0 sign-off PASS +6.8      0        +15.8    0          clean 11,512.7     head_closure.rst
top-place-3 (boxes)        3a2033a placement     \-        \-       \-       16,298     \-    \-           top_spine_stages.rst
top-place-3                3a2033a placement     +38.2     0        \-       0 (est.)   \-    \-           top_spine_stages.rst
top-route-4                3a2033a routed, GDS   -158.9    -7,832.4 -14.8    0          0     \-           top_spine_stages.rst
head-route-4               2a7da39 routed        +11.4 ext 0        +12.3    0          0     11,394.9     head_rebuild.rst
head-route-4 repaired      3af3fef sign-off PASS +8.0      0        +14.0    0          clean 11,394.9     head_rebuild.rst
top-place-4                ad9c60d placement     +38.4     0        \-       0 (est.)   \-    3,479 (top)  head_rebuild.rst
head-revb-1                008e8ac sign-off PASS +8.0      0        +14.0    0          clean 11,394.9     revision_b.rst
top-place-5                008e8ac placement     +32.2     0        \-       \-         \-    3,498 (top)  top_signoff.rst
top-cts-6                  008e8ac clock tree    +24.2     0        +16.9    \-         \-    4,336 (top)  top_signoff.rst
top-route-6                008e8ac routed        +13.4 ext 0        +0.5     0          0     4,402 (top)  top_signoff.rst
top-eco-6                  24797a1 repair        \-        \-       \-       0          381   \-           top_signoff.rst
top-eco-6 sign-off         24797a1 sign-off FAIL +2.0      0        -85.3    0          pass  4,416 (top)  top_signoff.rst
top-revb-1                 d14e740 revision B    \-        \-       \-       0          0     \-           revision_b.rst
head-route-5               9d4a78b routed        +11.4 ext 0        +12.3    0          0     11,394.9     rebuild_empty.rst
head-route-5 repaired      6926222 sign-off PASS +12.0     0        +12.5    0          clean 11,394.9     rebuild_empty.rst
head-revb-2                6926222 sign-off PASS +12.0     0        +12.5    0          clean 11,394.9     rebuild_empty.rst
top-cts-7                  6926222 clock tree    +19.2     0        +15.2    \-         \-    \-           rebuild_empty.rst
top-route-7                6926222 routed        +0.4 ext  0        -3.5     0          0     \-           rebuild_empty.rst
top-route-8                8ef30af routed        +6.5 ext  0        +2.2     0          0     \-           top_route_slew.rst
top-route-8 sign-off       4306ccf sign-off OPEN -15.4     \-       +12.0    0          pass  4,433 (top)  top_route_slew.rst
top-route-8 third round    e01beeb repair        +22.4 ext 0        +1.9     0          0     \-           top_route_slew.rst
top-route-8 third sign-off 12c9644 sign-off FAIL -2.9      \-       +12.0    0          pass  4,435 (top)  top_route_slew.rst
top-eco-8 clock gates      225a209 repair        +21.4 ext 0        +9.6     \-         \-    \-           top_route_slew.rst
top-eco-8 sign-off         225a209 sign-off PASS +23.5     0        +9.6     0          pass  4,435 (top)  top_route_slew.rst
top-revb-2                 225a209 revision B    \-        \-       \-       0          0     \-           revision_b.rst
top-revb-2 sign-off        225a209 sign-off stop \-        \-       \-       \-         \-    \-           revision_b.rst
top-revb-3                 06d5dc7 revision B    \-        \-       \-       0          0     \-           revision_b.rst
top-revb-3 sign-off        06d5dc7 sign-off PASS +23.5     0        +9.6     0          pass  \-           revision_b.rst
release-head               373f36d sign-off PASS +12.0     0        +12.5    0          clean 11,394.9     release.rst
release-head-revb          373f36d sign-off PASS +12.0     0        +12.5    0          clean 11,394.9     release.rst
release-top-route          373f36d routed        -4.1 GR   -7.6     +15.3 GR 0          0     \-           release.rst
release-top                373f36d sign-off FAIL +21.2     0        +9.1     0          pass  4,429 (top)  release.rst
release-top-revb           373f36d sign-off FAIL +21.2     0        +9.1     0          pass  \-           release.rst
route-rule-trial           373f36d repair route  \-        \-       \-       \-         0     \-           release.rst
revb-repeat-trial          137a4d6 revision B    \-        \-       \-       0          0     \-           release.rst
mended-top-route           51ce9f4 routed        +1.2 GR   0        -11.1 GR 0          0     \-           release.rst
mended-top-gates           51ce9f4 repair        -27.2 ext \-       +8.5     \-         0     \-           release.rst
mended-top sign-off        51ce9f4 sign-off FAIL -34.3     -82.6    \-       0          \-    \-           release.rst
vt-stage-trial             51ce9f4 repair        +31.7 ext \-       +8.5     \-         0     \-           release.rst
release-top-vt             b94f7ca repair        +31.7 ext \-       +8.5     \-         0     \-           release.rst
release-top-vt sign-off    b94f7ca sign-off PASS +24.5     0        +9.1     0          pass  4,433 (top)  release.rst
release-revb-vt            b94f7ca revision B    \-        \-       \-       0          0     \-           release.rst
release-revb-vt sign-off   b94f7ca sign-off PASS +22.4     0        +9.1     0          pass  \-           release.rst
top-scan-order-0           6b45143 clock tree    -6.6      -14.2    +16.3    \-         \-    4,383 (top)  top_scan_order.rst
top-scan-order-3           04d6b60 clock tree    -17.0     -17.0    +19.2    \-         \-    4,006 (top)  top_scan_order.rst
head-route-6 tree          ee82675 clock tree    +61.6     0        +6.0     \-         \-    11,394.9     hold_recovery.rst
head-route-6               ee82675 routed        +53.2 ext 0        +3.6     0          0     11,394.9     hold_recovery.rst
head-route-6 sign-off      0524baa sign-off PASS +53.2     0        +3.5     0          clean 11,394.9     hold_recovery.rst
top-cts-9                  0524baa clock tree    +10.4     0        +19.4    \-         \-    4,010 (top)  hold_recovery.rst
top-route-9                0524baa global route  -1.1 GR   -1.1     +18.3 GR 0          \-    \-           hold_recovery.rst
head-revb-3                0524baa revision B    \-        \-       \-       0          0     \-           hold_recovery.rst
head-revb-3 sign-off       0524baa sign-off PASS +53.2     0        +3.5     0          clean \-           hold_recovery.rst
bench-command-reset-1      fb2e495 RTL bench     \-        \-       \-       \-         \-    \-           command_reset_grant.rst
bench-command-reset-2      9ad457f RTL bench     \-        \-       \-       \-         \-    \-           command_reset_grant.rst
eco-bench-grant-1          fb2e495 RTL bench     \-        \-       \-       \-         \-    \-           command_reset_grant.rst
eco-bench-grant-2          e83d510 RTL bench     \-        \-       \-       \-         \-    \-           command_reset_grant.rst
head-route-7               60f1f6d routed        +53.2 ext 0        +3.6     0          0     11,394.9     command_reset_grant.rst
head-route-7 sign-off      ab00984 sign-off PASS +53.2     0        +3.5     0          clean 11,394.9     command_reset_grant.rst
head-revb-4                ab00984 revision B    \-        \-       \-       0          0     \-           command_reset_grant.rst
head-revb-4 sign-off       8258a10 sign-off OPEN +53.2     0        +3.5     0          clean \-           command_reset_grant.rst
top-cts-10                 ab00984 clock tree    -10.9     -10.9    +20.0    \-         \-    \-           command_reset_grant.rst
top-route-10               ab00984 global route  -12.8 GR  -12.8    \-       0          \-    \-           command_reset_grant.rst
bench-cut-command-1        297c382 RTL bench     \-        \-       \-       \-         \-    \-           release_1_1.rst
bench-cut-command-2        f8316c3 RTL bench     \-        \-       \-       \-         \-    \-           release_1_1.rst
head-route-7 sign-off 2    f8316c3 sign-off PASS +53.2     0        +3.5     0          clean 11,394.9     release_1_1.rst
head-revb-4 sign-off 3     f8316c3 sign-off OPEN +53.2     0        +3.5     0          clean \-           release_1_1.rst
top-cts-11                 714beb7 clock tree    +0.1      0        +18.4    \-         \-    3,483 (top)  release_1_1.rst
top-route-11               714beb7 routed, GDS   +38.7 ext 0        +7.6     0          0     \-           release_1_1.rst
top-route-11 sign-off 1    9e5f7d9 sign-off stop -2,592.3  \-       \-       0          \-    \-           release_1_1.rst
top-enable-11 first tree   0c31b2b repair        +37.9 ext 0        +8.2     0          0     \-           release_1_1.rst
top-route-11 sign-off 2    5d37573 sign-off stop \-        \-       \-       0          \-    \-           release_1_1.rst
top-enable-11              191ea69 repair        +38.3 ext 0        +7.7     0          0     \-           release_1_1.rst
top-route-11 sign-off 3    191ea69 sign-off FAIL +19.6     0        +12.0    0          pass  4,084 (top)  release_1_1.rst
top-revb-5                 191ea69 revision B    \-        \-       \-       0          0     \-           release_1_1.rst
top-revb-5 partial         191ea69 sign-off part \-        \-       \-       0          \-    \-           release_1_1.rst
top-cts-12                 f39b182 clock tree    -12.4     -12.4    +16.4    \-         \-    3,483 (top)  release_1_1.rst
top-route-12               f39b182 routed, GDS   +33.5 ext 0        +2.6     0          0     \-           release_1_1.rst
top-route-12 sign-off      6068988 sign-off PASS +13.3     0        +10.0    0          clean 4,074 (top)  release_1_1.rst
top-revb-6                 6068988 revision B    \-        \-       \-       0          0     \-           release_1_1.rst
top-revb-6 sign-off        6068988 sign-off OPEN \-        \-       \-       0          clean \-           release_1_1.rst
head-route-8               8ebf868 routed, GDS   +53.2 ext 0        +3.5     0          0     \-           release_1_1.rst
top-cts-13                 8ebf868 clock tree    -12.4     -12.4    +16.4    \-         \-    \-           release_1_1.rst
head-revb-5                c54528a revision B    \-        \-       \-       0          0     \-           release_1_1.rst
head-revb-5 sign-off       ca8fdf7 sign-off PASS +53.2     0        +3.5     0          clean \-           release_1_1.rst
top-route-13               8ebf868 routed, GDS   +33.5 ext 0        +2.6     0          0     \-           release_1_1.rst
top-revb-7                 c7caf0f revision B    \-        \-       \-       0          0     \-           release_1_1.rst
top-revb-7 sign-off        c7caf0f sign-off PASS +13.3     0        +10.0    0          clean 4,074 (top)  release_1_1.rst
head-route-8 sign-off      3633f86 sign-off PASS +53.2     0        +3.5     0          clean \-           release_1_1.rst
top-route-13 sign-off 1    3633f86 sign-off FAIL +13.3     0        +10.0    0          clean 4,074 (top)  release_1_1.rst
top-route-13 sign-off 2    946f448 sign-off PASS +13.3     0        +10.0    0          clean 4,074 (top)  release_1_1.rst
========================== ======= ============= ========= ======== ======== ========== ===== ============ =========================

The area column of a partition run is the placed cell area plus the macro
area (5,763.0 plus 5,617.9 um2). That of a top run is the top's own placed
cell area. The overflow of a placement run comes from a trial global route, not from a
routed design. The top-scan-order runs read trial partition views written
from the partition's clock tree database.
