R-040 Hand-off views of release 2.1, both revisions
===================================================

``make handoff REV=a`` and then ``make handoff REV=b`` were run on the build
folder of the release run (R-039, commit 749dacd), in its clean checkout,
from 14:33 to 15:15 UTC. Both passed (exit 0). They rebuilt no layout, wrote
the fixed tops' LEF and Liberty from their routed layouts after the ring ECO
(``make ring-eco-views``, one corner a session), wrote and timed again the
stand-alone SDC of each level, mode and corner, wrote each level's spare
cell list, and gathered the files in ``build/handoff/rev_a`` and
``build/handoff/rev_b``.

Every stand-alone SDC gave every port the slack that the project's SDC
gives it, at most 0.001 ps apart: 18 of revision A (2,284 port edges of the
sublink, 7,584 of the demux and 8,664 of the top in each), and 12 of
revision B, whose sublink views are revision A's.

Each level's GDS in the hand-off is the release run's, byte for byte, the
top's being the fixed top's. None of the hand-off is committed. Each level's
folder also holds ``reports/``: the sign-off run's worst setup and hold paths
for each mode and corner (12 files) and the drop per supply net (one file),
the top's from ``rxl_top-ring-a`` and ``rxl_top-ring-b``.

The spare cell lists
--------------------

``LEVEL.spares.csv`` now has a ``use`` column after the cell type: ``used``,
``free`` or ``tie``. The lists hold 320 rows (sublink), 874 (demux) and 198
(top) in each revision. At the top, 47 rows belong to the 23 spares in use,
for example::

    group,instance,cell,use,x_um,y_um,orientation,pin,net,tie_cell,scan_in,chain_position,clock,clock_net
    0,g_spare[0].u_group.g_xor[0].u_xor,XOR2x2_ASAP7_75t_R,used,18.414,94.230,FS,A,_02792_,,,,,
    0,g_spare[0].u_group.g_xor[0].u_xor,XOR2x2_ASAP7_75t_R,used,18.414,94.230,FS,B,ring_eco_borrow3,,,,,

``make spare-list`` counted 0 used and 128 free gates and flops in the
sublink, 0 and 304 in the demux, and 23 and 49 at each top.

The views
---------

The views, with their sizes in bytes and the first 16 hex digits of their
SHA-256.

Revision A
----------

::

    ./rxl_demux/reports/rxl_demux.func.FF.hold.rpt              14212  329cda3eb7f25771
    ./rxl_demux/reports/rxl_demux.func.FF.setup.rpt             15250  66dc9cde27cc02e4
    ./rxl_demux/reports/rxl_demux.func.SS.hold.rpt              14261  324f75bbb14c719a
    ./rxl_demux/reports/rxl_demux.func.SS.setup.rpt             14449  1c468ec28e207d5d
    ./rxl_demux/reports/rxl_demux.func.TT.hold.rpt              14230  c4a7021687dd5743
    ./rxl_demux/reports/rxl_demux.func.TT.setup.rpt             14585  043f93ce9cfd1cd0
    ./rxl_demux/reports/rxl_demux.ir.rpt                          362  6f43d90ea80d3041
    ./rxl_demux/reports/rxl_demux.shift.FF.hold.rpt             14212  329cda3eb7f25771
    ./rxl_demux/reports/rxl_demux.shift.FF.setup.rpt            15250  e662358b345c40b6
    ./rxl_demux/reports/rxl_demux.shift.SS.hold.rpt             14261  324f75bbb14c719a
    ./rxl_demux/reports/rxl_demux.shift.SS.setup.rpt            14449  36f3b520e51eb26b
    ./rxl_demux/reports/rxl_demux.shift.TT.hold.rpt             14230  c4a7021687dd5743
    ./rxl_demux/reports/rxl_demux.shift.TT.setup.rpt            14585  5cec2a8f92a658b0
    ./rxl_demux/rxl_demux.func.FF.sdc                            3766  eee50809bc1193ea
    ./rxl_demux/rxl_demux.func.SS.sdc                            3773  8343658e083b6b45
    ./rxl_demux/rxl_demux.func.TT.sdc                            3791  bf832ae5387685fb
    ./rxl_demux/rxl_demux.gds                                74230988  7004cebe04f0b685
    ./rxl_demux/rxl_demux.lef                                  293228  6535cbb0a480605d
    ./rxl_demux/rxl_demux.shift.FF.sdc                           4063  0846532b4bbd9e78
    ./rxl_demux/rxl_demux.shift.SS.sdc                           4071  cd17a224e857e030
    ./rxl_demux/rxl_demux.shift.TT.sdc                           4088  9ff491ca373c6151
    ./rxl_demux/rxl_demux.spares.csv                           104364  63b7fe902f2f68eb
    ./rxl_demux/rxl_demux.spef                               58220073  9ee2204da11800c8
    ./rxl_demux/rxl_demux.v                                   4677710  f8c4c3e8eb8a2c0a
    ./rxl_demux/rxl_demux_fast.lib                            5289579  bc5fef592b6df2a1
    ./rxl_demux/rxl_demux_slow.lib                            5203706  873eeda2dfe6f928
    ./rxl_demux/rxl_demux_typical.lib                         5150586  ef387ae713f1c08d
    ./rxl_sublink/reports/rxl_sublink.func.FF.hold.rpt          13258  9a803848445c8076
    ./rxl_sublink/reports/rxl_sublink.func.FF.setup.rpt         14999  64fdfc81a64e9e75
    ./rxl_sublink/reports/rxl_sublink.func.SS.hold.rpt          13698  e063a970a3973561
    ./rxl_sublink/reports/rxl_sublink.func.SS.setup.rpt         14775  89982ef8c36f689d
    ./rxl_sublink/reports/rxl_sublink.func.TT.hold.rpt          13811  76e96040cb62bced
    ./rxl_sublink/reports/rxl_sublink.func.TT.setup.rpt         14780  b22cac516878ac68
    ./rxl_sublink/reports/rxl_sublink.ir.rpt                      362  737cc0d620a3afe6
    ./rxl_sublink/reports/rxl_sublink.shift.FF.hold.rpt         13258  9a803848445c8076
    ./rxl_sublink/reports/rxl_sublink.shift.FF.setup.rpt        14999  f6a5f36422efd0ce
    ./rxl_sublink/reports/rxl_sublink.shift.SS.hold.rpt         13698  e063a970a3973561
    ./rxl_sublink/reports/rxl_sublink.shift.SS.setup.rpt        14775  7a02caa5fdb4a178
    ./rxl_sublink/reports/rxl_sublink.shift.TT.hold.rpt         13811  76e96040cb62bced
    ./rxl_sublink/reports/rxl_sublink.shift.TT.setup.rpt        14780  6661fe198d3b4e40
    ./rxl_sublink/rxl_sublink.func.FF.sdc                        3231  55652cd457761b93
    ./rxl_sublink/rxl_sublink.func.SS.sdc                        3229  204380683f53f20e
    ./rxl_sublink/rxl_sublink.func.TT.sdc                        3234  3b560fc7cd0684bb
    ./rxl_sublink/rxl_sublink.gds                            26382558  099cc8493dc3510d
    ./rxl_sublink/rxl_sublink.lef                               88772  d3e0255ec603ba9b
    ./rxl_sublink/rxl_sublink.shift.FF.sdc                       3758  7302815e5ca74c29
    ./rxl_sublink/rxl_sublink.shift.SS.sdc                       3757  c2f21df0f0d04854
    ./rxl_sublink/rxl_sublink.shift.TT.sdc                       3761  e69de059077eed8f
    ./rxl_sublink/rxl_sublink.spares.csv                        37032  af9aa879dddc5d3e
    ./rxl_sublink/rxl_sublink.spef                           17192137  b1c875504f961a32
    ./rxl_sublink/rxl_sublink.v                               1994198  ad955930efad8669
    ./rxl_sublink/rxl_sublink_fast.lib                        1563318  63876af1e66ce6ad
    ./rxl_sublink/rxl_sublink_slow.lib                        1560504  557a4a8e4ee81ac2
    ./rxl_sublink/rxl_sublink_typical.lib                     1619711  c00bd5ecbe26b75f
    ./rxl_top/reports/rxl_top.func.FF.hold.rpt                  33532  969d5be88e870192
    ./rxl_top/reports/rxl_top.func.FF.setup.rpt                 42591  2826410b7ff5c851
    ./rxl_top/reports/rxl_top.func.SS.hold.rpt                  30466  31cc72babdec8c24
    ./rxl_top/reports/rxl_top.func.SS.setup.rpt                 46383  129b6b3426179451
    ./rxl_top/reports/rxl_top.func.TT.hold.rpt                  31245  ce8e15c20fb4df3d
    ./rxl_top/reports/rxl_top.func.TT.setup.rpt                 42587  f9f27b72a0cb8984
    ./rxl_top/reports/rxl_top.ir.rpt                              362  5f9f08e8cf534de6
    ./rxl_top/reports/rxl_top.shift.FF.hold.rpt                 33448  f568c0cc0083088c
    ./rxl_top/reports/rxl_top.shift.FF.setup.rpt                57128  c9c60c7bb8094311
    ./rxl_top/reports/rxl_top.shift.SS.hold.rpt                 30382  1082db117a698b3a
    ./rxl_top/reports/rxl_top.shift.SS.setup.rpt                56356  8fa0e0134aa76630
    ./rxl_top/reports/rxl_top.shift.TT.hold.rpt                 31161  1f47164b7821dad7
    ./rxl_top/reports/rxl_top.shift.TT.setup.rpt                57123  059b79286762cecc
    ./rxl_top/rxl_top.func.FF.sdc                                5794  e1a23e976f3153c4
    ./rxl_top/rxl_top.func.SS.sdc                                5798  f79d5eba75dd8a72
    ./rxl_top/rxl_top.func.TT.sdc                                5801  bfbb0638c14d4e2d
    ./rxl_top/rxl_top.gds                                   137760288  c225a3d05041bc0e
    ./rxl_top/rxl_top.lef                                      344371  93c53347013e1fa1
    ./rxl_top/rxl_top.shift.FF.sdc                               5195  6b3ec5b22fe504a7
    ./rxl_top/rxl_top.shift.SS.sdc                               5197  58522cd79ed328c6
    ./rxl_top/rxl_top.shift.TT.sdc                               5200  1355221b4a7424d3
    ./rxl_top/rxl_top.spares.csv                                22758  79ab0b7bf3995e7c
    ./rxl_top/rxl_top.spef                                    9820307  6b0d6fb2b72525e4
    ./rxl_top/rxl_top.v                                        929060  2c3d306993823afe
    ./rxl_top/rxl_top_fast.lib                                5357832  c1f9f8b580d9484a
    ./rxl_top/rxl_top_slow.lib                                5523150  d4c9b9b783a52bda
    ./rxl_top/rxl_top_typical.lib                             5359278  3f772afb59f7a3a6

Revision B
----------

::

    ./rxl_demux/reports/rxl_demux.func.FF.hold.rpt              14872  2f9ced3199580f5d
    ./rxl_demux/reports/rxl_demux.func.FF.setup.rpt             15690  c8605c57dc52946e
    ./rxl_demux/reports/rxl_demux.func.SS.hold.rpt              15280  491dfb45f6a614c4
    ./rxl_demux/reports/rxl_demux.func.SS.setup.rpt             15670  b268e7bb7c339c45
    ./rxl_demux/reports/rxl_demux.func.TT.hold.rpt              15316  5b01e7d266374d8a
    ./rxl_demux/reports/rxl_demux.func.TT.setup.rpt             15905  5e64df6569802665
    ./rxl_demux/reports/rxl_demux.ir.rpt                          362  594a0c1bdbe1c4aa
    ./rxl_demux/reports/rxl_demux.shift.FF.hold.rpt             14872  2f9ced3199580f5d
    ./rxl_demux/reports/rxl_demux.shift.FF.setup.rpt            15690  c0bac8688674a87c
    ./rxl_demux/reports/rxl_demux.shift.SS.hold.rpt             15280  491dfb45f6a614c4
    ./rxl_demux/reports/rxl_demux.shift.SS.setup.rpt            15670  4b48757012cb4048
    ./rxl_demux/reports/rxl_demux.shift.TT.hold.rpt             15316  5b01e7d266374d8a
    ./rxl_demux/reports/rxl_demux.shift.TT.setup.rpt            15905  5a10a74c944421c3
    ./rxl_demux/rxl_demux.func.FF.sdc                            3769  895259c703a36d87
    ./rxl_demux/rxl_demux.func.SS.sdc                            3771  f834ada58b551e62
    ./rxl_demux/rxl_demux.func.TT.sdc                            3777  b96e8d42984c539a
    ./rxl_demux/rxl_demux.gds                                71314778  08819ebdd5951c2b
    ./rxl_demux/rxl_demux.lef                                  293228  6a03cb5ed77e17da
    ./rxl_demux/rxl_demux.shift.FF.sdc                           4066  5b19a9453671cca7
    ./rxl_demux/rxl_demux.shift.SS.sdc                           4069  e7c942a9c37886e4
    ./rxl_demux/rxl_demux.shift.TT.sdc                           4074  b89baad3a28ad3fa
    ./rxl_demux/rxl_demux.spares.csv                           104468  f55033d93e783ef3
    ./rxl_demux/rxl_demux.spef                               59493457  9f943f68c4da0ee1
    ./rxl_demux/rxl_demux.v                                   4788928  6e4730a2409ef60e
    ./rxl_demux/rxl_demux_fast.lib                            5114315  cc924f25444708aa
    ./rxl_demux/rxl_demux_slow.lib                            5203041  c5bb868ee5ef60c1
    ./rxl_demux/rxl_demux_typical.lib                         5336231  8c335aeae68b81c1
    ./rxl_sublink/reports/rxl_sublink.func.FF.hold.rpt          13258  9a803848445c8076
    ./rxl_sublink/reports/rxl_sublink.func.FF.setup.rpt         14999  64fdfc81a64e9e75
    ./rxl_sublink/reports/rxl_sublink.func.SS.hold.rpt          13698  e063a970a3973561
    ./rxl_sublink/reports/rxl_sublink.func.SS.setup.rpt         14775  89982ef8c36f689d
    ./rxl_sublink/reports/rxl_sublink.func.TT.hold.rpt          13811  76e96040cb62bced
    ./rxl_sublink/reports/rxl_sublink.func.TT.setup.rpt         14780  b22cac516878ac68
    ./rxl_sublink/reports/rxl_sublink.ir.rpt                      362  737cc0d620a3afe6
    ./rxl_sublink/reports/rxl_sublink.shift.FF.hold.rpt         13258  9a803848445c8076
    ./rxl_sublink/reports/rxl_sublink.shift.FF.setup.rpt        14999  f6a5f36422efd0ce
    ./rxl_sublink/reports/rxl_sublink.shift.SS.hold.rpt         13698  e063a970a3973561
    ./rxl_sublink/reports/rxl_sublink.shift.SS.setup.rpt        14775  7a02caa5fdb4a178
    ./rxl_sublink/reports/rxl_sublink.shift.TT.hold.rpt         13811  76e96040cb62bced
    ./rxl_sublink/reports/rxl_sublink.shift.TT.setup.rpt        14780  6661fe198d3b4e40
    ./rxl_sublink/rxl_sublink.func.FF.sdc                        3231  55652cd457761b93
    ./rxl_sublink/rxl_sublink.func.SS.sdc                        3229  204380683f53f20e
    ./rxl_sublink/rxl_sublink.func.TT.sdc                        3234  3b560fc7cd0684bb
    ./rxl_sublink/rxl_sublink.gds                            26382558  099cc8493dc3510d
    ./rxl_sublink/rxl_sublink.lef                               88772  d3e0255ec603ba9b
    ./rxl_sublink/rxl_sublink.shift.FF.sdc                       3758  7302815e5ca74c29
    ./rxl_sublink/rxl_sublink.shift.SS.sdc                       3757  c2f21df0f0d04854
    ./rxl_sublink/rxl_sublink.shift.TT.sdc                       3761  e69de059077eed8f
    ./rxl_sublink/rxl_sublink.spares.csv                        37032  af9aa879dddc5d3e
    ./rxl_sublink/rxl_sublink.spef                           17192137  b1c875504f961a32
    ./rxl_sublink/rxl_sublink.v                               1994198  ad955930efad8669
    ./rxl_sublink/rxl_sublink_fast.lib                        1563318  63876af1e66ce6ad
    ./rxl_sublink/rxl_sublink_slow.lib                        1560504  557a4a8e4ee81ac2
    ./rxl_sublink/rxl_sublink_typical.lib                     1619711  c00bd5ecbe26b75f
    ./rxl_top/reports/rxl_top.func.FF.hold.rpt                  33218  27214f2ed0d461c2
    ./rxl_top/reports/rxl_top.func.FF.setup.rpt                 41883  3cd5080d45946d64
    ./rxl_top/reports/rxl_top.func.SS.hold.rpt                  30345  e28879809842c011
    ./rxl_top/reports/rxl_top.func.SS.setup.rpt                 47659  767463f34350a997
    ./rxl_top/reports/rxl_top.func.TT.hold.rpt                  30456  1c31aebadc0938e3
    ./rxl_top/reports/rxl_top.func.TT.setup.rpt                 41778  60081bd24ccf861a
    ./rxl_top/reports/rxl_top.ir.rpt                              362  2b5f29aec80d3e86
    ./rxl_top/reports/rxl_top.shift.FF.hold.rpt                 33134  8ab5ac74f96040e7
    ./rxl_top/reports/rxl_top.shift.FF.setup.rpt                55088  e4755406d9f8d8d6
    ./rxl_top/reports/rxl_top.shift.SS.hold.rpt                 30261  6045d88420dbf507
    ./rxl_top/reports/rxl_top.shift.SS.setup.rpt                55113  d22a26281c91d211
    ./rxl_top/reports/rxl_top.shift.TT.hold.rpt                 30372  d3198848a15c3a3d
    ./rxl_top/reports/rxl_top.shift.TT.setup.rpt                55067  9b77f659ae95a6a4
    ./rxl_top/rxl_top.func.FF.sdc                                5785  3b470b8679d97aa1
    ./rxl_top/rxl_top.func.SS.sdc                                5794  b4532b3f1ffd95e3
    ./rxl_top/rxl_top.func.TT.sdc                                5786  7f9ed059495550ea
    ./rxl_top/rxl_top.gds                                   132647270  935bd9521f1aa4de
    ./rxl_top/rxl_top.lef                                      344625  714f3065dd77716e
    ./rxl_top/rxl_top.shift.FF.sdc                               5186  c97740399d197069
    ./rxl_top/rxl_top.shift.SS.sdc                               5193  af0a915f5b350a9c
    ./rxl_top/rxl_top.shift.TT.sdc                               5187  e1cc712962260d8f
    ./rxl_top/rxl_top.spares.csv                                22746  a16efb5715a2e4ac
    ./rxl_top/rxl_top.spef                                    9674791  da49ec51910651c8
    ./rxl_top/rxl_top.v                                        939844  333404db9ee8e45d
    ./rxl_top/rxl_top_fast.lib                                5349145  2cde0bcf68d90ac5
    ./rxl_top/rxl_top_slow.lib                                5528715  1cd675e672b19839
    ./rxl_top/rxl_top_typical.lib                             5354869  75e04f5cd0fe182d
