Runs
====

One row for each run that reached a stage worth keeping. Setup figures are
at SS, hold at FF, both with 5% derates and the sign-off uncertainties.
Overflow is global routing's, DRC the detailed router's count.

==================  ==========  ===========  ==========  =========  ========  ========  =====  =================
Run                 Level       Stage        WNS (ps)    TNS (ps)   Hold      Overflow  DRC    Area
==================  ==========  ===========  ==========  =========  ========  ========  =====  =================
tile-place-1        cbfp_tile   placement    0 (+49.8)   0          -0.4 id.  n/a       n/a    2,350 um2 cells
array-place-1       cbfp_array  placement    0 (+50.5)   0          +0.7 id.  n/a       n/a    338.5 x 301.3 um
tile-trial-route    cbfp_tile   route        -161.6 cts  -4,631     n/a       0         0      2,350 um2 cells
tile-route-1        cbfp_tile   sign-off     +46.1       0          +5.7      0         0      2,646 um2 cells
tile-route-2        cbfp_tile   sign-off     +19.2       0          +10.7     0         0      2,735 um2 cells
array-route-1       cbfp_array  GDS          -16.4       -23.4      -0.69     0         0      2,083 um2 cells
array-route-2       cbfp_tile   sign-off     +19.2       0          +10.7     0         0      identical to tile-route-2
array-route-2       cbfp_array  sign-off     -21.2       -43.0      +4.6      0         0      1,797 um2 cells
array-route-3       cbfp_array  GDS          -14.4       -24.3      -20.7 SS  0         0      rows off the halo
tile-outline-trial  cbfp_tile   global rte.  +24.9       0          +15.0     0         n/a    2,603 um2, 56.0%
array-clock-trial   cbfp_array  global rte.  +0.2        0          +10.1     0         n/a    old tile, new tree
tile-route-3        cbfp_tile   sign-off     +17.7       0          -4.3      0         0      2,603 um2, 57.0%
array-route-4       cbfp_array  sign-off     -106.2      -840.9     +0.1      0         0      347.3 x 317.5 um
array-copy-trial    cbfp_array  global rte.  +20.1       0          +15.1     0         n/a    column copies, old tile
tile-route-4        cbfp_tile   sign-off     +18.7       0          +10.5     0         0      2,594 um2, 57.3%, PASS
array-route-5       cbfp_array  sign-off     +5.1        0          +5.4      0         0      FAIL: ECO wiring
array-route-6       cbfp_tile   sign-off     +18.7       0          +10.5     0         0      clean, PASS
array-route-6       cbfp_array  sign-off     +5.0        0          +5.4      0         0      clean, 1 open
array-eco-6         cbfp_array  sign-off     +5.0        0          +5.4      0         0      PASS, recorded
array-route-7       cbfp_tile   sign-off     +18.7       0          +10.5     0         0      clean, PASS
array-route-7       cbfp_array  sign-off     +5.0        0          +5.4      0         0      clean, PASS
counter-clear-1     cbfp_array  sign-off     n/a         n/a        n/a       n/a       0      FAIL: 1 V3 item
counter-clear-2     cbfp_array  sign-off     +5.0        0          +5.3      n/a       0      PASS, recorded
counter-clear-3     cbfp_tile   sign-off     +18.7       0          +10.5     0         0      clean, PASS
counter-clear-3     cbfp_array  sign-off     +5.0        0          +5.4      0         0      clean, PASS
counter-clear-3     ECO top     sign-off     +5.0        0          +5.3      n/a       0      clean, PASS
lever-trial-1       cbfp_tile   clock tree   +30.0 est.  0          +15.2     n/a       n/a    5.512 mW est., 56.96%
lever-trial-2       cbfp_array  global rte.  -127.4      n/a        n/a       0         n/a    stopped: tile pins
lever-trial-3       cbfp_tile   clock tree   n/a         n/a        n/a       n/a       n/a    stopped: ctl_code
tile-route-5        cbfp_tile   clock tree   n/a         n/a        n/a       n/a       n/a    5.644 mW est.
tile-route-5        cbfp_tile   sign-off     -2.8        -13.0      +15.1     0         0      5.707 mW, 58.0%, FAIL
tile-route-6        cbfp_tile   global rte.  +13.6 est.  0          +15.2     0         n/a    57.31%
release-1.2-1       cbfp_tile   sign-off     +18.0       0          +14.4     0         0      FAIL: slew, 15 pins
release-1.2-1       cbfp_tile   sign-off     +18.0       0          +14.4     0         0      slew ECO, PASS, rec.
release-1.2-1       cbfp_array  global rte.  -55.1       n/a        n/a       0         n/a    stopped: issue code
release-1.2-2       cbfp_array  global rte.  +1.7        0          +15.1     0         n/a    issue regs -50 ps
release-1.2-2       cbfp_array  ECO          -0.95       -1.0       +3.5      n/a       0      margins 5 and 5
release-1.2-2       cbfp_array  ECO          -0.79       -0.8       +5.1      n/a       0      margins 17 and 8
release-1.2-2       cbfp_array  ECO          -1.00       -1.0       +5.1      n/a       0      extraction re-read
release-1.2-2       cbfp_tile   sign-off     +18.0       0          +14.4     0         0      --release, PASS
release-1.2-2       cbfp_array  sign-off     -1.0        -1.0       +5.1      0         0      99.05 mW, FAIL, rec.
cts-trial           cbfp_array  clock tree   n/a         n/a        n/a       n/a       n/a    clock slew 24.8 ps est.
tile-branch-trial   cbfp_tile   global rte.  +12.9 est.  0          +15.2     0         n/a    issue paths +33 to +99
release-1.2-3       cbfp_tile   sign-off     +18.0       0          +14.2     0         0      PASS, rec.; --release
release-1.2-3       cbfp_array  route        -23.9       n/a        -11.25    0         0      before ECO, 16 slews
release-1.2-3       cbfp_array  ECO          +8.72       0          +3.66     n/a       0      margin 8, hold at SS
release-1.2-3       cbfp_array  ECO          +9.18       0          +3.65     n/a       0      re-read, hold at SS
release-1.2-3       cbfp_array  ECO          +8.73       0          +12.99    n/a       0      hold margin 13
==================  ==========  ===========  ==========  =========  ========  ========  =====  =================

"id." marks hold with ideal clocks, and "est." a figure on placement
parasitics before routing.

Records: ``trial-synthesis.rst``,
``placement.rst``, ``placed-loop-paths.rst``, ``trial-tile-route.rst``,
``tile-route-1.rst``, ``tile-route-2.rst``, ``array-route-1.rst``,
``array-route-2.rst`` (both levels from a clean checkout by ``make
signoff``, with the trials at the clock tree and global route before it),
``array-route-3.rst``, ``tile-scan-order-trial.rst``,
``tile-outline-trial.rst``, ``array-clock-trial.rst``,
``tile-route-3.rst``, ``array-route-4.rst``, ``array-copy-trial.rst``,
``tile-route-4.rst``, ``array-route-5.rst``, ``handoff-1.rst``,
``handoff-2.rst``, ``array-eco-trial.rst``, ``array-eco-5.rst``,
``array-route-6.rst`` (both levels from a clean checkout), ``array-eco-6.rst``,
``handoff-3.rst``, ``handoff-4.rst``, ``array-route-7.rst`` (both levels
signed off from a clean checkout), ``handoff-5.rst``,
``release-1.0.rst``, ``counter-clear-1.rst``, ``counter-clear-2.rst`` (the
counter clear ECO on release 1.0's top), ``handoff-6.rst``,
``counter-clear-3.rst`` (release 1.0 and the ECO signed off from a clean
checkout), ``release-1.1.rst``, ``power-breakdown.rst`` (release 1.1 by
unit), ``tile-lever-trials.rst`` (the lever trials ``lever-trial-1`` to
``-3`` at the tile's tree, the trial top, and ``tile-route-5`` at its tree), ``tile-route-5.rst`` and ``tile-route-6.rst`` and ``spare-cells.rst``, ``release-1.2.rst`` (``release-1.2-1`` to ``-3``, ``cts-trial`` and ``tile-branch-trial``). ``mutants.rst`` lists the mutants that survive the
bench.
