..
   ============================================================================
   runs.rst : luma_mc run table and run records
   ============================================================================

====
Runs
====

1. Run table
============

Each run of the flow that decided something is listed below with the
stage it reached and its figures. Slack is at the slow corner (SS 0.63 V
100 C) in func mode for setup, and the worst of both corners for hold.
Area is the standard-cell area with taps, without macros.

=====  =======  ============  =========  ==========  ==========  ========  =====  ==========
run    commit   stage         WNS (ps)   TNS (ps)    hold (ps)   overflow  DRC    area (um2)
=====  =======  ============  =========  ==========  ==========  ========  =====  ==========
r01    8df98eb  synthesis     --         --          --          --        --     7,931
r02    ce91939  placement     +21.6      0           -11.7       0         --     8,914
r03    ce91939  clock tree    +4.2       0           +9.5        --        --     --
r04    ce91939  global route  +1.8       0           +5.9        0         --     9,718
=====  =======  ============  =========  ==========  ==========  ========  =====  ==========

2. Records
==========
