.. =============================================================================
.. runs.rst: table of the layout runs
.. =============================================================================

============
Layout runs
============

Each row is one run of the flow, from committed files or, where the commit
says so, with local changes to the flow. Slack is at the slow corner (1.08 V,
125 C) with 5% derate and 0.24 ns of setup uncertainty, by ideal clocks before
the clock tree and propagated clocks after it. Hold is the worse of the slow
and fast corners once the tree is built. Area is the standard-cell area after
the stage, macros excluded. Overflow and DRC count are given once the router
has run.

.. table:: Table 1. Runs

   ==== ======== ============ ======== ======== ======== ======== ===== ========== =================================
   Run  Commit   Stage        WNS (ns) TNS (ns) Hold     Overflow DRC   Area (mm2) Record
   ==== ======== ============ ======== ======== ======== ======== ===== ========== =================================
   1    c477cec  placement    -0.149   -0.149   -0.607   n/a      n/a   1.581      first synthesis, HDR_DEPTH = 2
   2    22650ed  placement    -0.241   -0.308   -0.668   n/a      n/a   1.343      HDR_DEPTH = 1
   3    22650ed+ route        0.460    0.000    0.036    2,997    4,922 1.484      first route, one table column
   3    22650ed+ sign-off     -0.415   -0.749   0.013    n/a      2,731 1.487      first full sign-off (extracted)
   4    a452a5c+ global route n/a      n/a      n/a      33,396   n/a   n/a        tables in two groups, placement's cuts
   5    3b2854f+ route        -0.093   -0.093   0.101    2,504    1,897 1.478      channel blockages, reset tree rebuilt
   6    48adad5+ global route -3.858   -191.694 -3.170   31,052   n/a   n/a        port regions, before repair
   7    48adad5+ route        -0.093   -0.093   0.101    2,504    1,067 1.478      run 5 routed to the end
   7    48adad5+ ECO          0.457    0.000    -0.138   n/a      2,934 1.484      ECO on run 7, not kept
   8    b114e62  global route 0.009    0.000    0.029    744      n/a   1.472      first release run, clean checkout
   8    b114e62  sign-off     0.205    0.000    0.015    n/a      0     1.474      release run 1, extracted
   9    b114e62+ route        -0.079   -0.079   0.100    2        0     1.473      FIFO channels 330 um
   10   8d43e9a+ global route 0.241    0.000    0.100    3        n/a   1.575      clock trunk, spine and ribs
   10   8d43e9a+ ECO          0.216    0.000    0.045    n/a      0     1.575      flow extraction, one ECO round
   11   6d6c47d  ECO          0.058    0.000    0.065    n/a      0     1.598      ECO in rounds, flow extraction
   11   6d6c47d  sign-off     -0.136   -0.136   0.070    n/a      n/a   1.598      timing checks only, extracted
   12   574f068  sign-off     0.247    0.000    0.081    3        0     1.601      release run 2, SIGNOFF FAIL (routing)
   13   8729673  sign-off     0.130    0.000    0.098    75       0     1.603      release run 3, SIGNOFF PASS
   14   29eeee9+ sign-off     -0.289   -0.289   0.085    n/a      n/a   n/a        tree balanced by structure, timing
                                                                                   and power checks only
   15   d699c04+ global route -0.461   -1.541   0.098    361      n/a   n/a        sign-off RC, read register bands
   15   d699c04+ ECO          0.191    0.000    0.079    n/a      0     1.497      flow extraction, chains rebuilt
   16   83cff16  global route -0.400   -1.927   0.097    1,524    n/a   n/a        clocked resets (trial of run 17)
   16   83cff16  ECO          0.084    0.000    0.048    n/a      0     1.491      flow extraction
   17   83cff16  sign-off     0.118    0.000    0.047    n/a      0     1.493      release run 4, crossings and
                                                                                   electrical fail
   18   cc84b93  global route 0.294    0.000    0.100    575      0     n/a        clk pin on Metal5, ECO limit margin
   18   cc84b93  ECO          0.279    0.000    0.065    n/a      0     1.495      flow extraction
   18   cc84b93  sign-off     0.373    0.000    0.071    n/a      n/a   1.495      crossings, electrical and slack only
   19   eec0fd7  sign-off     0.373    0.000    0.071    n/a      0     1.495      release run 5, SIGNOFF PASS
   20   5b759b2  global route 0.264    0.000    0.100    7        0     n/a        release 1.1: gated RTL, turned
                                                                                   tables, reset tree, spares
   20   5b759b2  ECO          0.461    0.000    0.093    n/a      0     1.521      flow extraction
   20   5b759b2  sign-off     0.456    0.000    0.086    n/a      0     1.521      all checks pass but the record;
                                                                                   21.74 mW
   20   2f1b395  sign-off     0.456    0.000    0.073    n/a      n/a   1.521      tap trim in the ECO; timing,
                                                                                   electrical and routing only
   21   2f1b395  sign-off     0.456    0.000    0.073    n/a      0     1.521      release run 6, SIGNOFF PASS;
                                                                                   --release passes at ef5481b
   22   9480f13+ global route n/a      n/a      n/a      6        n/a   n/a        tie cells beside their pins
   23   9480f13+ route        n/a      n/a      n/a      3        0     n/a        and tables off the east edge
   24   9480f13+ route        0.400    0.000    0.100    3        0     n/a        tie cells, macro edges between
                                                                                   Metal5 straps
   25   9480f13+ route        0.401    0.000    0.100    2        0     n/a        and tables off the east edge
   26   9480f13+ route        0.411    0.000    0.100    2        0     n/a        placement aimed at 90% of capacity
   27   9480f13+ route        0.419    0.000    0.100    3        0     n/a        FIFO spacings on the strap grid
   27   9480f13+ sign-off     0.471    0.000    0.050    n/a      n/a   1.507      timing and electrical only
   28   86f4326  route        0.419    0.000    0.100    3        0     n/a        release run 7, clean clone
   28   86f4326  sign-off     0.471    0.000    0.050    n/a      0     1.507      release run 7, SIGNOFF PASS
   29   0ed7d9a+ sign-off     0.471    0.000    0.050    n/a      n/a   1.508      skew trim in the ECO of run 28;
                                                                                         timing and clocks only
   30   0ed7d9a+ global route n/a      n/a      n/a      0 to 12  n/a   n/a        twelve trials on run 28's tree
   31   e7fdc71  route        0.419    0.000    0.100    3        0     n/a        release run 8, clean clone
   31   e7fdc71  sign-off     0.471    0.000    0.050    n/a      0     1.508      release run 8, SIGNOFF PASS
   32   007a3d4+ ECO          0.466    0.000    0.055    n/a      0     n/a        trim with the least lift that
                                                                                   reaches the window; not kept
   33   ba1236b+ global route n/a      n/a      n/a      0        n/a   n/a        relief step from run 31's tree,
                                                                                   four route settings
   34   81e1411+ ECO          0.466    0.000    0.084    n/a      0     n/a        least lift on run 33's routing
   35   4c2d29d  route        0.419    0.000    0.100    0        0     n/a        release run 9, clean clone
   35   4c2d29d  sign-off     0.471    0.000    0.080    n/a      0     1.508      release run 9, SIGNOFF PASS
   36   2094948+ ECO          0.471    0.000    0.093    n/a      n/a   n/a        trees for the AXI4-Lite and BIST
                                                                                   resets; not kept
   37   593d7fb+ route        0.400    0.000    0.100    0        0     n/a        packer frees, clk_axil trunk rule;
                                                                                   final DEF equal to run 38's
   37   593d7fb+ sign-off     0.438    0.000    0.054    n/a      n/a   1.520      timing and electrical only
   38   7f10e05  route        0.400    0.000    0.100    0        0     n/a        release run 10, clean clone
   38   7f10e05  sign-off     0.438    0.000    0.054    n/a      0     1.520      release run 10, SIGNOFF PASS
   ==== ======== ============ ======== ======== ======== ======== ===== ========== =================================

A commit marked + had local changes to the flow files. Slack, hold and
overflow of the route rows are those at global route, after repair, and the
DRC count is the router's at the end of detailed routing (run 5 was stopped
during it). The ECO row gives slack from the global routes after its own
detailed routing, since extraction refuses a layout with shorts.

The run records are:

- *Run 1 and 2: first count and queue depth*
- *Run 3 to 7: first route and the table column*
- *Run 3: first full sign-off, by class*, whose DRC count is the sign-off
  deck's
- *Runs 8 to 13: release runs and fixes*
- *Run 14: clock tree balanced by structure*
- *Supply EM at the taps*, for the grid trials on run 13
- *Closure causes: extraction, table read registers, routing check*, for
  runs 15 and 16
- *Run 17: release run 4 and its trial run 16*
- *Runs 18 and 19: release run 5 and its trial*
- *Release 1.1: power recovery*, for runs 20 and 21
- *Release 1.1: overflow at macro corners*, for runs 22 to 28
- *Release 1.1: skew trim and the last tracks of overflow*, for runs 29 to
  32
- *Release 1.1: zero overflow at detailed routing*, for runs 33 to 36
- *Release 1.2: segment frees and the clk_axil trunk*, for runs 37 and 38

From run 8 on, overflow is the count that the route stage's gate reads after
repair (from run 35 on, after the relief step, from the last route's own
congestion markers; before that from the report file, which can overstate
it, as the run record *Release 1.1: zero overflow at detailed routing*
explains), and sign-off rows give the sign-off deck's DRC count where the run
included it.
