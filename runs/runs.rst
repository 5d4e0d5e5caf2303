.. =============================================================================
.. runs.rst: table of the layout runs
.. =============================================================================

============
Layout runs
============

Each row is one run of the flow from committed files. Slack is at the slow
corner (1.08 V, 125 C) with 5% derate and 0.24 ns of setup uncertainty, by
ideal clocks before the clock tree. Area is the standard-cell area after the
stage, macros excluded. Overflow and DRC count are given once the router has
run.

.. table:: Table 1. Runs

   ==== ======== ============ ======== ======== ======== ======== ===== ========== =================================
   Run  Commit   Stage        WNS (ns) TNS (ns) Hold     Overflow DRC   Area (mm2) Record
   ==== ======== ============ ======== ======== ======== ======== ===== ========== =================================
   1    c477cec  placement    -0.149   -0.149   -0.607   n/a      n/a   1.581      first synthesis, HDR_DEPTH = 2
   2    22650ed  placement    -0.241   -0.308   -0.668   n/a      n/a   1.343      HDR_DEPTH = 1
   ==== ======== ============ ======== ======== ======== ======== ===== ========== =================================

Records: ``01_sizing.rst`` for runs 1 and 2.
