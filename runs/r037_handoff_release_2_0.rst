R-037 Hand-off views of release 2.0, both revisions
===================================================

``make handoff REV=a`` and then ``make handoff REV=b`` were run on the build
folder of the release run (R-036, commit 9be2e56), in its clean checkout.
The first calls (10:07 to 10:45 UTC) wrote the stand-alone SDC of each
level, mode and corner, timed each of them again beside the project's SDC,
and wrote each level's spare cell list, but stopped before gathering the
files: the top's LEF and Liberty were missing, because the hand-off still
left the top's views to the retired grid ECO's target. With that fixed
(commit ddabfe4, the hand-off's make include alone, applied to the same
checkout), both calls were run again at 10:45 and 10:46 UTC. They rebuilt
no layout, wrote the tops' timing views from their routed layouts, and
gathered the files in ``build/handoff/rev_a`` and ``build/handoff/rev_b``.
Both passed (exit 0).

Every stand-alone SDC gave every port the slack that the project's SDC
gives it, at most 0.001 ps apart: 18 of revision A (2,284 port edges of the
sublink, 7,584 of the demux and 8,664 of the top in each), and 12 of
revision B, whose sublink views are revision A's.

Each level's GDS in the hand-off is the release run's, byte for byte. None
of the hand-off is committed. Each level's folder also holds ``reports/``:
the sign-off run's worst setup and hold paths for each mode and corner (12
files) and the drop per supply net (one file).

The spare cell lists
--------------------

``LEVEL.spares.csv`` has one row for each input pin of each spare cell, and
one for a cell without inputs (the tie cells): group, instance, cell type,
place (x and y of the cell's origin in um, orientation), pin, net, and the
tie cell that drives the net. A spare flop's CLK, SE and SI rows give its
chain instead: the ``scan_in`` port that the chain starts from, the flop's
position along it, and its clock. For example, in revision A's top::

    group,instance,cell,x_um,y_um,orientation,pin,net,tie_cell,scan_in,chain_position,clock,clock_net
    0,g_spare[0].u_group.g_ff[0].u_ff,SDFHx1_ASAP7_75t_R,15.714,94.230,FS,CLK,clknet_leaf_14_core_clk,,scan_in[0],632,core_clk,clknet_leaf_14_core_clk
    0,g_spare[0].u_group.g_ff[0].u_ff,SDFHx1_ASAP7_75t_R,15.714,94.230,FS,D,_02411_,g_spare[0].u_group.u_tie_lo,,,,
    0,g_spare[0].u_group.g_ff[0].u_ff,SDFHx1_ASAP7_75t_R,15.714,94.230,FS,SE,net8904,,scan_in[0],632,core_clk,clknet_leaf_14_core_clk

The lists hold 320 rows (sublink), 874 (demux) and 198 (top) in each
revision. ``make spare-list`` fails on an input left open or tied to
anything but its own group's tie cell, and on a flop that is on no chain
or whose SE does not come from ``scan_en``.

The views
---------

The views, with their sizes in bytes and the first 16 hex digits of their
SHA-256.

Revision A
----------

::

    ./rxl_demux/rxl_demux.func.FF.sdc                      3766  eee50809bc1193ea
    ./rxl_demux/rxl_demux.func.SS.sdc                      3773  8343658e083b6b45
    ./rxl_demux/rxl_demux.func.TT.sdc                      3791  bf832ae5387685fb
    ./rxl_demux/rxl_demux.gds                          74230988  7004cebe04f0b685
    ./rxl_demux/rxl_demux.lef                            293228  6535cbb0a480605d
    ./rxl_demux/rxl_demux.shift.FF.sdc                     4063  0846532b4bbd9e78
    ./rxl_demux/rxl_demux.shift.SS.sdc                     4071  cd17a224e857e030
    ./rxl_demux/rxl_demux.shift.TT.sdc                     4088  9ff491ca373c6151
    ./rxl_demux/rxl_demux.spares.csv                     100066  a97fe95944d4a1df
    ./rxl_demux/rxl_demux.spef                         58220073  9ee2204da11800c8
    ./rxl_demux/rxl_demux.v                             4677710  f8c4c3e8eb8a2c0a
    ./rxl_demux/rxl_demux_fast.lib                      5289579  bc5fef592b6df2a1
    ./rxl_demux/rxl_demux_slow.lib                      5203706  873eeda2dfe6f928
    ./rxl_demux/rxl_demux_typical.lib                   5150586  ef387ae713f1c08d
    ./rxl_sublink/rxl_sublink.func.FF.sdc                  3231  55652cd457761b93
    ./rxl_sublink/rxl_sublink.func.SS.sdc                  3229  204380683f53f20e
    ./rxl_sublink/rxl_sublink.func.TT.sdc                  3234  3b560fc7cd0684bb
    ./rxl_sublink/rxl_sublink.gds                      26382558  099cc8493dc3510d
    ./rxl_sublink/rxl_sublink.lef                         88772  d3e0255ec603ba9b
    ./rxl_sublink/rxl_sublink.shift.FF.sdc                 3758  7302815e5ca74c29
    ./rxl_sublink/rxl_sublink.shift.SS.sdc                 3757  c2f21df0f0d04854
    ./rxl_sublink/rxl_sublink.shift.TT.sdc                 3761  e69de059077eed8f
    ./rxl_sublink/rxl_sublink.spares.csv                  35460  24e16366087b570a
    ./rxl_sublink/rxl_sublink.spef                     17192137  b1c875504f961a32
    ./rxl_sublink/rxl_sublink.v                         1994198  ad955930efad8669
    ./rxl_sublink/rxl_sublink_fast.lib                  1563318  63876af1e66ce6ad
    ./rxl_sublink/rxl_sublink_slow.lib                  1560504  557a4a8e4ee81ac2
    ./rxl_sublink/rxl_sublink_typical.lib               1619711  c00bd5ecbe26b75f
    ./rxl_top/rxl_top.func.FF.sdc                          5794  ef57aa155d9647fb
    ./rxl_top/rxl_top.func.SS.sdc                          5799  75183f5b6d1f7a4e
    ./rxl_top/rxl_top.func.TT.sdc                          5797  449a1f1631cdc312
    ./rxl_top/rxl_top.gds                             137704836  ec05009364461a1c
    ./rxl_top/rxl_top.lef                                344371  93c53347013e1fa1
    ./rxl_top/rxl_top.shift.FF.sdc                         5195  523fad106bf83a50
    ./rxl_top/rxl_top.shift.SS.sdc                         5198  08a393e155e44c5a
    ./rxl_top/rxl_top.shift.TT.sdc                         5196  38754675c86d3d10
    ./rxl_top/rxl_top.spares.csv                          22654  6aa7f6407ff3737c
    ./rxl_top/rxl_top.spef                              9640126  fda8e0d9d9ff8954
    ./rxl_top/rxl_top.v                                  928136  70d333effa276564
    ./rxl_top/rxl_top_fast.lib                          5357212  e3ffc98c32f05b64
    ./rxl_top/rxl_top_slow.lib                          5522782  d43b7c913033eaf2
    ./rxl_top/rxl_top_typical.lib                       5358975  922265d8f0e25c34
    reports: 39 files

Revision B
----------

::

    ./rxl_demux/rxl_demux.func.FF.sdc                      3769  895259c703a36d87
    ./rxl_demux/rxl_demux.func.SS.sdc                      3771  f834ada58b551e62
    ./rxl_demux/rxl_demux.func.TT.sdc                      3777  b96e8d42984c539a
    ./rxl_demux/rxl_demux.gds                          71314778  08819ebdd5951c2b
    ./rxl_demux/rxl_demux.lef                            293228  6a03cb5ed77e17da
    ./rxl_demux/rxl_demux.shift.FF.sdc                     4066  5b19a9453671cca7
    ./rxl_demux/rxl_demux.shift.SS.sdc                     4069  e7c942a9c37886e4
    ./rxl_demux/rxl_demux.shift.TT.sdc                     4074  b89baad3a28ad3fa
    ./rxl_demux/rxl_demux.spares.csv                     100170  5084242357bab3a0
    ./rxl_demux/rxl_demux.spef                         59493457  9f943f68c4da0ee1
    ./rxl_demux/rxl_demux.v                             4788928  6e4730a2409ef60e
    ./rxl_demux/rxl_demux_fast.lib                      5114315  cc924f25444708aa
    ./rxl_demux/rxl_demux_slow.lib                      5203041  c5bb868ee5ef60c1
    ./rxl_demux/rxl_demux_typical.lib                   5336231  8c335aeae68b81c1
    ./rxl_sublink/rxl_sublink.func.FF.sdc                  3231  55652cd457761b93
    ./rxl_sublink/rxl_sublink.func.SS.sdc                  3229  204380683f53f20e
    ./rxl_sublink/rxl_sublink.func.TT.sdc                  3234  3b560fc7cd0684bb
    ./rxl_sublink/rxl_sublink.gds                      26382558  099cc8493dc3510d
    ./rxl_sublink/rxl_sublink.lef                         88772  d3e0255ec603ba9b
    ./rxl_sublink/rxl_sublink.shift.FF.sdc                 3758  7302815e5ca74c29
    ./rxl_sublink/rxl_sublink.shift.SS.sdc                 3757  c2f21df0f0d04854
    ./rxl_sublink/rxl_sublink.shift.TT.sdc                 3761  e69de059077eed8f
    ./rxl_sublink/rxl_sublink.spares.csv                  35460  24e16366087b570a
    ./rxl_sublink/rxl_sublink.spef                     17192137  b1c875504f961a32
    ./rxl_sublink/rxl_sublink.v                         1994198  ad955930efad8669
    ./rxl_sublink/rxl_sublink_fast.lib                  1563318  63876af1e66ce6ad
    ./rxl_sublink/rxl_sublink_slow.lib                  1560504  557a4a8e4ee81ac2
    ./rxl_sublink/rxl_sublink_typical.lib               1619711  c00bd5ecbe26b75f
    ./rxl_top/rxl_top.func.FF.sdc                          5792  fea7b5ab2e531df4
    ./rxl_top/rxl_top.func.SS.sdc                          5793  e7ff475b5126903f
    ./rxl_top/rxl_top.func.TT.sdc                          5789  9fd33b834a2dc673
    ./rxl_top/rxl_top.gds                             132584536  e963901eeae4b3a6
    ./rxl_top/rxl_top.lef                                344625  714f3065dd77716e
    ./rxl_top/rxl_top.shift.FF.sdc                         5193  d5e5070b2f630f7b
    ./rxl_top/rxl_top.shift.SS.sdc                         5192  bb247d189f28215c
    ./rxl_top/rxl_top.shift.TT.sdc                         5190  c062d42439c71ca9
    ./rxl_top/rxl_top.spares.csv                          22642  ae23d431e84caed7
    ./rxl_top/rxl_top.spef                              9524176  afdce5568503a75d
    ./rxl_top/rxl_top.v                                  938920  26e5f49537d8978c
    ./rxl_top/rxl_top_fast.lib                          5350194  0e7e8f1e3adb9cc5
    ./rxl_top/rxl_top_slow.lib                          5527884  96eba76896a79c38
    ./rxl_top/rxl_top_typical.lib                       5354884  0c52a6c938cf4335
    reports: 39 files
