.. ===========================================================================
.. runs.rst: table of layout runs
.. ===========================================================================

==========
Run table
==========

Each row is one run of the flow at full size. Setup WNS and TNS are at SS
and hold WNS at FF, from the flow's own timing after the last stage
reached (ideal clocks before the tree). Overflow is the global router's
count of edges over adjusted capacity. Area is utilization of the core
less the keep-out, which counts standard cells without fill and decap,
taps and the macros. Figures that rest on the SRAM's typical-only Liberty
are estimates. Runs marked with a record have a page in this folder.

.. table:: Table 1. Runs

   ===  ========  =============  ========  ========  ====  ========  ===  =====  ======  ======
   Run  Commit    Stage reached  WNS (ps)  TNS (ps)  Hold  Overflow  DRC  Area   Cells   Record
   ===  ========  =============  ========  ========  ====  ========  ===  =====  ======  ======
   r01  45adaa0*  placement      +18.6     0         --    --        --   59.3%  80,682  r01
   r02  ba0f8ab*  ECO and GDS    +11.6     0         +5.4  56        0    62.1%  95,584  --
   r03  b217bf4   ECO and GDS    +18.7     0         +5.3  91        0    62.5%  95,365  r03
   r04  6171dc3   ECO and GDS    +8.0      0         +5.4  112       0    62.7%  96,844  r04
   r05  e8b3eda   sign-off       +1.4      0         +2.4  129       0    62.8%  97,077  r05
   ===  ========  =============  ========  ========  ====  ========  ===  =====  ======  ======

Cells are the standard cells at global route (taps included, no fill),
and at placement for r01. A commit marked * had the control RTL not yet
committed: r01 and r02 ran on the RTL that a0474e9 then committed, which
differs from it in names only.
