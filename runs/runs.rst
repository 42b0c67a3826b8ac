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

   ===  ========  =============  ========  ========  =====  ========  ===  ======  ======  ======
   Run  Commit    Stage reached  WNS (ps)  TNS (ps)  Hold   Overflow  DRC  Area    Cells   Record
   ===  ========  =============  ========  ========  =====  ========  ===  ======  ======  ======
   r01  45adaa0*  placement      +18.6     0         --     --        --   59.3%   80,682  r01
   r02  ba0f8ab*  ECO and GDS    +11.6     0         +5.4   56        0    62.1%   95,584  --
   r03  b217bf4   ECO and GDS    +18.7     0         +5.3   91        0    62.5%   95,365  r03
   r04  6171dc3   ECO and GDS    +8.0      0         +5.4   112       0    62.7%   96,844  r04
   r05  e8b3eda   sign-off       +1.4      0         +2.4   129       0    62.8%   97,077  r05
   r06  195c8ba*  clock tree     +2.1      0         +0.7   --        --   62.0%   --      r20
   r07  195c8ba*  clock tree     --        --        --     --        --   --      --      r20
   r08  195c8ba*  clock tree     --        --        --     --        --   --      --      r20
   r09  195c8ba*  clock tree     --        --        --     --        --   --      --      r20
   r10  195c8ba*  clock tree     --        --        --     --        --   --      --      r20
   r11  195c8ba*  clock tree     --        --        --     --        --   --      --      r20
   r12  195c8ba*  clock tree     --        --        --     --        --   --      --      r20
   r13  195c8ba*  clock tree     --        --        --     --        --   --      --      r20
   r14  195c8ba*  ECO and GDS    +7.5      0         +5.7   195       0    61.4%   94,113  r20
   r15  195c8ba*  clock tree     --        --        --     --        --   --      --      r20
   r16  195c8ba*  clock tree     +1.8      0         +5.1   --        --   62.4%   --      r20
   r17  195c8ba*  ECO and GDS    +19.3     0         +6.6   12        0    61.8%   86,447  r20
   r18  195c8ba*  ECO and GDS    +19.3     0         +6.6   12        0    61.8%   86,447  r20
   r19  195c8ba*  clock tree     --        --        --     --        --   --      --      r20
   r20  79e169c   ECO and GDS    +4.6      0         +8.1   43        0    63.4%   84,751  r20
   r21  8bbd13d*  clock tree     --        --        --     --        --   --      --      r37
   r22  8bbd13d*  ECO and GDS    +6.5      0         +8.0   25        0    62.4%   85,764  r37
   r23  8bbd13d*  clock tree     --        --        --     --        --   --      --      r37
   r24  8bbd13d*  placement      +12.4     0         --     --        --   61.3%   80,662  r37
   r25  8bbd13d*  placement      +17.3     0         --     --        --   61.0%   79,196  r37
   r26  8bbd13d*  placement      +12.6     0         --     --        --   61.8%   80,654  r37
   r27  8bbd13d*  ECO and GDS    +7.3      0         +6.9   21        0    63.4%   87,708  r37
   r28  8bbd13d*  clock tree     --        --        --     --        --   --      --      r37
   r29  8bbd13d*  clock tree     --        --        --     --        --   --      --      r37
   r30  8bbd13d*  clock tree     --        --        --     --        --   --      --      r37
   r31  8bbd13d*  ECO and GDS    +13.2     0         +7.4   20        0    63.1%   85,577  r37
   r32  8bbd13d*  ECO and GDS    +8.5      0         +7.7   15        0    63.0%   85,918  r37
   r33  8bbd13d*  clock tree     --        --        --     --        --   --      --      r37
   r34  8bbd13d*  clock tree     --        --        --     --        --   --      --      r37
   r35  27c46b3*  ECO and GDS    +8.1      0         +7.4   20        0    63.1%   85,634  r37
   r36  27c46b3   sign-off       +10.4     0         +7.8   17        0    63.0%   85,347  r37
   r37  5f5e26f   sign-off       +13.2     0         +6.4   47        0    63.3%   85,097  r37
   r38  5f5e26f*  ECO and GDS    +13.2     0         +12.2  47        0    63.4%   85,097  r37
   r39  0d3189a   release        +13.2     0         +6.4   47        0    63.3%   85,097  r39
   r40  ee933a3*  ECO fill       +13.2     0         +6.4   --        0    63.3%   +5      r45
   r41  ee933a3*  ECO route      -131.4    -4,431.5  +4.1   --        0    63.3%   +263    r45
   r42  ee933a3*  ECO route      -53.4     -216.6    +3.5   --        0    63.3%   +217    r45
   r43  9512e4c*  ECO slack      +13.3     0         +6.4   --        0    63.3%   +226    r45
   r44  9512e4c*  ECO sign-off   +13.3     0         +7.6   --        0    63.3%   +270    r45
   r45  945d729   ECO sign-off   +13.3     0         +7.7   --        0    63.3%   +274    r45
   r46  b526a47   release        +13.3     0         +7.7   47        0    63.3%   +274    r46
   r47  2a9b586*  ECO fill       +13.3     0         +7.7   --        0    63.47%  +585    r50
   r48  2a9b586*  ECO fill       +13.3     0         +7.7   --        0    63.49%  +617    r50
   r49  5082b1c   ECO sign-off   +13.3     0         +7.7   --        0    63.49%  +617    r50
   r50  090b6f3   ECO sign-off   +13.3     0         +7.7   --        0    63.49%  +617    r50
   r51  16ba8c4   release        +13.3     0         +7.7   47        0    63.49%  +617    r51
   r52  c83d12f*  ECO sign-off   +13.3     0         +7.7   --        0    63.49%  +0      r53
   r53  69987f2   ECO sign-off   +13.3     0         +7.7   --        0    63.49%  +0      r53
   r54  d40a37c   release        +13.3     0         +7.7   --        0    63.49%  +0      r54
   r55  981763f*  grade route    +1.6      0         +4.1   54        0    63.76%  85,884  r57
   r56  06442cd*  grade route    +6.0      0         +7.2   39        0    63.52%  87,740  r57
   r57  2837516   grade ECO      +2.0      0         +4.6   23        0    63.25%  89,081  r57
   r58  2837516   grade record   +2.0      0         +4.6   23        0    63.25%  89,081  r57
   r59  27c0b08   grade release  +2.0      0         +4.6   23        0    63.25%  89,081  r57
   r60  fcc5a76   grade release  +2.0      0         +4.6   23        0    63.25%  89,081  r57
   r61  1d0befc   grade checks   --        --        --     --        --   --      --      r57
   r62  fcc5a76   release        +13.3     0         +7.7   --        0    63.49%  +0      r57
   r63  fcc5a76   release        +13.3     0         +7.7   47        0    63.49%  +617    r57
   r64  fcc5a76   release        +13.3     0         +7.7   47        0    63.3%   +274    r57
   r65  fcc5a76   release        +13.2     0         +6.4   47        0    63.3%   85,097  r57
   r66  41ad0a6*  global route   -10.5     -63.9     +8.3   49        --   63.45%  85,836  r66
   r67  ef4166b   sign-off       +12.4     0         +2.7   46        0    63.33%  85,673  r67
   r68  241d35e   sign-off       +12.4     0         +2.7   46        0    63.33%  85,673  r68
   ===  ========  =============  ========  ========  =====  ========  ===  ======  ======  ======

Cells are the standard cells at global route (taps included, no fill),
and at placement for r01 and r24 to r26. Runs r06 to r19 and r21 to r35
tried the SRAM clock feed, the north row's orientation, the SLVT step and
the outline; a run marked "clock tree" stopped there, most on the SRAM
clock offset check, and its figures are in its record where they decided
something. A commit marked * had the control RTL not yet
committed: r01 and r02 ran on the RTL that a0474e9 then committed, which
differs from it in names only.

Runs r40 to r46 are the release 1.1 ECO on the routed database of r37
(the 1.0 layout, rebuilt from 0d3189a and later commits with the same
DEF). For them Cells gives the cells that the ECO added, and Area the
routed utilization by the project's floorplan check. r46 rebuilt 1.0 and
the ECO from a clean checkout and ran both sign-off configurations.

Runs r47 to r50 are the release 1.2 spare ECO on the routed database of
r45 (the 1.1 layout). Cells gives the spare and tie cells added, and Area
the routed utilization by the floorplan check. r51 rebuilt 1.0, 1.1 and
1.2 from a clean checkout and ran all three sign-off configurations.

Runs r52 and r53 are the release 1.3 metal-only fix on the routed
database of r50 (the 1.2 layout), with no cell added, so Cells gives +0.
r52 ran the plan's trials on uncommitted scripts, whose final form
c95cbf3 committed; r53 ran the whole sign-off of that layout at the release
bars.

Run r54 rebuilt 1.0 to 1.3 from a clean checkout of d40a37c and ran all
four sign-off configurations at the release bars. Runs r55 to r59 are the
1.5 GHz grade, a new layout with ``clk`` at 666.6 ps: r55 the trials in
1.3's outline (its Area without the spares), r56 the outline search and
the SRAM tap drivers (its last outline of 614 rows shown), r57 the final
layout with the project's checks and sign-off's timing groups, r58 the
recording run from a clean checkout and r59 the release run. Their Cells
are the standard cells at global route, as for 1.0. r60 repeated the
release run from a clean checkout of fcc5a76 and passed. r61 ran the checks
added for review items G4, G8 and G13 on the existing layouts, with no
flow run. r62 ran the 1.3 configuration again at the release bars in the
checkout of r60, whose 1.3 layout has the same DEF checksum as the
project's checkout, and r63, r64 and r65 ran 1.2, 1.1 and 1.0 there in
turn; all four passed.

Run r66 read the hold cells of 1.0 and of the grade at their causes and
ran the first trials of revision B, the grade in the outline of 1.3, to
global routing on uncommitted settings; its row gives the best trial (leaf
slew 40 ps, feed distance 100 um), whose Area is without the spares.

Run r67 laid out revision B in the outline of 1.3, in trials and seven
whole flows, and ran its own checks and a whole sign-off run with the
figures recorded on the last, at commit ef4166b. Its WNS and hold are
sign-off's, its Area the floorplan check's and its Cells those at global
route.

Run r68 found the cause of revision B's failing Liberty arc, added the
stage that buffers output ports which share their net with cells inside,
and ran revision B's flow, its own checks and its whole sign-off run at
commit 241d35e, and then ``make g15b-signoff`` at the release bars from a
clean checkout of 6be1f52, which passed. Its stages up to detailed
routing are r67's, so its Cells at global route are r67's.
