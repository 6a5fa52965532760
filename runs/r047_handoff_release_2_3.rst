R-047 Hand-off views of release 2.3, both revisions
===================================================

``make handoff REV=a`` and then ``make handoff REV=b`` were run on the build
folder of the release run (R-046, commit 7246d52), in its clean checkout,
from 05:00 to 05:34 UTC. They rebuilt no layout. The first ``make handoff
REV=a`` stopped at its last step, since the release run lays the tops out
to GDS only and their LEF and Liberty were missing::

  build/rxl_top/rev_a/rxl_top.lef is missing, so run make handoff REV=a

``make views LEVEL=rxl_top REV=a`` (one corner a session) and then ``make
handoff-files REV=a`` finished it, and ``make views LEVEL=rxl_top REV=b``
ran before revision B's last step, which then passed. Both ended with
exit 0. ``make handoff`` now builds the top's views itself, as it does the
partitions'.

Every stand-alone SDC gave every port the slack that the project's SDC
gives it, at most 0.001 ps apart: 18 of revision A (2,284 port edges of the
sublink, 7,584 of the demux and 8,664 of the top in each), and 12 of
revision B, whose sublink views are revision A's. Each level's GDS in the
hand-off is the release run's, byte for byte. The spare lists hold 320 rows
(sublink), 874 (demux) and 198 (top) in each revision, and every spare is
free (0 used of 128, 304 and 72 gates and flops). None of the hand-off is
committed.

The views, with their sizes in bytes and the first 16 hex digits of their
SHA-256.

Revision A
----------

::

    ./rxl_demux/reports/rxl_demux.func.FF.hold.rpt                 14212  329cda3eb7f25771
    ./rxl_demux/reports/rxl_demux.func.FF.setup.rpt                15250  66dc9cde27cc02e4
    ./rxl_demux/reports/rxl_demux.func.SS.hold.rpt                 14261  324f75bbb14c719a
    ./rxl_demux/reports/rxl_demux.func.SS.setup.rpt                14449  1c468ec28e207d5d
    ./rxl_demux/reports/rxl_demux.func.TT.hold.rpt                 14230  c4a7021687dd5743
    ./rxl_demux/reports/rxl_demux.func.TT.setup.rpt                14585  043f93ce9cfd1cd0
    ./rxl_demux/reports/rxl_demux.ir.rpt                             362  2c0a473ca8a99d56
    ./rxl_demux/reports/rxl_demux.shift.FF.hold.rpt                14212  329cda3eb7f25771
    ./rxl_demux/reports/rxl_demux.shift.FF.setup.rpt               15250  e662358b345c40b6
    ./rxl_demux/reports/rxl_demux.shift.SS.hold.rpt                14261  324f75bbb14c719a
    ./rxl_demux/reports/rxl_demux.shift.SS.setup.rpt               14449  36f3b520e51eb26b
    ./rxl_demux/reports/rxl_demux.shift.TT.hold.rpt                14230  c4a7021687dd5743
    ./rxl_demux/reports/rxl_demux.shift.TT.setup.rpt               14585  5cec2a8f92a658b0
    ./rxl_demux/rxl_demux.func.FF.sdc                               3766  eee50809bc1193ea
    ./rxl_demux/rxl_demux.func.SS.sdc                               3773  8343658e083b6b45
    ./rxl_demux/rxl_demux.func.TT.sdc                               3791  bf832ae5387685fb
    ./rxl_demux/rxl_demux.gds                                   74230988  7004cebe04f0b685
    ./rxl_demux/rxl_demux.lef                                     293228  6535cbb0a480605d
    ./rxl_demux/rxl_demux.shift.FF.sdc                              4063  0846532b4bbd9e78
    ./rxl_demux/rxl_demux.shift.SS.sdc                              4071  cd17a224e857e030
    ./rxl_demux/rxl_demux.shift.TT.sdc                              4088  9ff491ca373c6151
    ./rxl_demux/rxl_demux.spares.csv                              104364  63b7fe902f2f68eb
    ./rxl_demux/rxl_demux.spef                                  58220073  9ee2204da11800c8
    ./rxl_demux/rxl_demux.v                                      4677710  f8c4c3e8eb8a2c0a
    ./rxl_demux/rxl_demux_fast.lib                               5289579  bc5fef592b6df2a1
    ./rxl_demux/rxl_demux_slow.lib                               5203706  873eeda2dfe6f928
    ./rxl_demux/rxl_demux_typical.lib                            5150586  ef387ae713f1c08d
    ./rxl_sublink/reports/rxl_sublink.func.FF.hold.rpt             13843  8c5e0c1c97bfcde0
    ./rxl_sublink/reports/rxl_sublink.func.FF.setup.rpt            14806  d016795bb8555d10
    ./rxl_sublink/reports/rxl_sublink.func.SS.hold.rpt             14380  278b3a5af7defb8d
    ./rxl_sublink/reports/rxl_sublink.func.SS.setup.rpt            14904  d3dce29fb914d307
    ./rxl_sublink/reports/rxl_sublink.func.TT.hold.rpt             14267  6b950a264467850d
    ./rxl_sublink/reports/rxl_sublink.func.TT.setup.rpt            14704  49922c241117a6dd
    ./rxl_sublink/reports/rxl_sublink.ir.rpt                         362  1a8264e52ea0714f
    ./rxl_sublink/reports/rxl_sublink.shift.FF.hold.rpt            13843  8c5e0c1c97bfcde0
    ./rxl_sublink/reports/rxl_sublink.shift.FF.setup.rpt           14806  832eb70d968563ce
    ./rxl_sublink/reports/rxl_sublink.shift.SS.hold.rpt            14380  278b3a5af7defb8d
    ./rxl_sublink/reports/rxl_sublink.shift.SS.setup.rpt           14904  7773e3704a50bcb6
    ./rxl_sublink/reports/rxl_sublink.shift.TT.hold.rpt            14267  6b950a264467850d
    ./rxl_sublink/reports/rxl_sublink.shift.TT.setup.rpt           14704  45a6e9a26f965fb2
    ./rxl_sublink/rxl_sublink.func.FF.sdc                           3234  6408deb718b4c453
    ./rxl_sublink/rxl_sublink.func.SS.sdc                           3232  9bbd7a0cc7081751
    ./rxl_sublink/rxl_sublink.func.TT.sdc                           3228  72355968ce4e5962
    ./rxl_sublink/rxl_sublink.gds                               29175002  070d9c9700577eba
    ./rxl_sublink/rxl_sublink.lef                                  88772  d3e0255ec603ba9b
    ./rxl_sublink/rxl_sublink.shift.FF.sdc                          3761  ec049eaa994367b7
    ./rxl_sublink/rxl_sublink.shift.SS.sdc                          3760  b524b6c9e1d19bbb
    ./rxl_sublink/rxl_sublink.shift.TT.sdc                          3755  0dbb94329618e4b5
    ./rxl_sublink/rxl_sublink.spares.csv                           37049  0c6065a866f573a1
    ./rxl_sublink/rxl_sublink.spef                              17977300  be025ce241e189ae
    ./rxl_sublink/rxl_sublink.v                                  2146716  8bc4c6d593d24191
    ./rxl_sublink/rxl_sublink_fast.lib                           1532115  d89892da59b05b75
    ./rxl_sublink/rxl_sublink_slow.lib                           1509863  4c36a59f6e3a9344
    ./rxl_sublink/rxl_sublink_typical.lib                        1541725  cddd98e70809570f
    ./rxl_top/reports/rxl_top.func.FF.hold.rpt                     32557  a4024d6836fa086a
    ./rxl_top/reports/rxl_top.func.FF.setup.rpt                    44172  b8a3809406ae52de
    ./rxl_top/reports/rxl_top.func.SS.hold.rpt                     30713  4f2971252a2160f3
    ./rxl_top/reports/rxl_top.func.SS.setup.rpt                    50976  f9f3fc5dcbff3666
    ./rxl_top/reports/rxl_top.func.TT.hold.rpt                     30906  e5f1636cbb6b979c
    ./rxl_top/reports/rxl_top.func.TT.setup.rpt                    44154  5b80743a81929b71
    ./rxl_top/reports/rxl_top.ir.rpt                                 362  e7cbe01f91b71d20
    ./rxl_top/reports/rxl_top.shift.FF.hold.rpt                    32473  1370b31bcfd10a4d
    ./rxl_top/reports/rxl_top.shift.FF.setup.rpt                   56313  819dd44d136e0910
    ./rxl_top/reports/rxl_top.shift.SS.hold.rpt                    30629  2ed4acf58c87b663
    ./rxl_top/reports/rxl_top.shift.SS.setup.rpt                   56392  d2cd506cf526ba1a
    ./rxl_top/reports/rxl_top.shift.TT.hold.rpt                    30822  949b241176cd82f1
    ./rxl_top/reports/rxl_top.shift.TT.setup.rpt                   56297  cf5b9bedfa3a63b7
    ./rxl_top/rxl_top.func.FF.sdc                                   5791  d40a8585f09042a1
    ./rxl_top/rxl_top.func.SS.sdc                                   5794  cfaa8109f43029ed
    ./rxl_top/rxl_top.func.TT.sdc                                   5791  ed337558cfbc10e4
    ./rxl_top/rxl_top.gds                                      140466480  c5b2ee7b17ae14f5
    ./rxl_top/rxl_top.lef                                         344371  93c53347013e1fa1
    ./rxl_top/rxl_top.shift.FF.sdc                                  5192  f3e834c0e5be4c8e
    ./rxl_top/rxl_top.shift.SS.sdc                                  5193  13715275f822f3d8
    ./rxl_top/rxl_top.shift.TT.sdc                                  5192  79338f1360da9317
    ./rxl_top/rxl_top.spares.csv                                   23622  a2b412b86120d92e
    ./rxl_top/rxl_top.spef                                       9726277  5c2e11c289d5f5e8
    ./rxl_top/rxl_top.v                                           917858  7eb3ac05a8035565
    ./rxl_top/rxl_top_fast.lib                                   5339106  ae2b197e70f60cc9
    ./rxl_top/rxl_top_slow.lib                                   5494088  a83e6a36d4b07476
    ./rxl_top/rxl_top_typical.lib                                5336780  09c2eb91ed436bd8

Revision B
----------

::

    ./rxl_demux/reports/rxl_demux.func.FF.hold.rpt                 14872  2f9ced3199580f5d
    ./rxl_demux/reports/rxl_demux.func.FF.setup.rpt                15690  c8605c57dc52946e
    ./rxl_demux/reports/rxl_demux.func.SS.hold.rpt                 15280  491dfb45f6a614c4
    ./rxl_demux/reports/rxl_demux.func.SS.setup.rpt                15670  b268e7bb7c339c45
    ./rxl_demux/reports/rxl_demux.func.TT.hold.rpt                 15316  5b01e7d266374d8a
    ./rxl_demux/reports/rxl_demux.func.TT.setup.rpt                15905  5e64df6569802665
    ./rxl_demux/reports/rxl_demux.ir.rpt                             362  b0aef9c2850ae53d
    ./rxl_demux/reports/rxl_demux.shift.FF.hold.rpt                14872  2f9ced3199580f5d
    ./rxl_demux/reports/rxl_demux.shift.FF.setup.rpt               15690  c0bac8688674a87c
    ./rxl_demux/reports/rxl_demux.shift.SS.hold.rpt                15280  491dfb45f6a614c4
    ./rxl_demux/reports/rxl_demux.shift.SS.setup.rpt               15670  4b48757012cb4048
    ./rxl_demux/reports/rxl_demux.shift.TT.hold.rpt                15316  5b01e7d266374d8a
    ./rxl_demux/reports/rxl_demux.shift.TT.setup.rpt               15905  5a10a74c944421c3
    ./rxl_demux/rxl_demux.func.FF.sdc                               3769  895259c703a36d87
    ./rxl_demux/rxl_demux.func.SS.sdc                               3771  f834ada58b551e62
    ./rxl_demux/rxl_demux.func.TT.sdc                               3777  b96e8d42984c539a
    ./rxl_demux/rxl_demux.gds                                   71314778  08819ebdd5951c2b
    ./rxl_demux/rxl_demux.lef                                     293228  6a03cb5ed77e17da
    ./rxl_demux/rxl_demux.shift.FF.sdc                              4066  5b19a9453671cca7
    ./rxl_demux/rxl_demux.shift.SS.sdc                              4069  e7c942a9c37886e4
    ./rxl_demux/rxl_demux.shift.TT.sdc                              4074  b89baad3a28ad3fa
    ./rxl_demux/rxl_demux.spares.csv                              104468  f55033d93e783ef3
    ./rxl_demux/rxl_demux.spef                                  59493457  9f943f68c4da0ee1
    ./rxl_demux/rxl_demux.v                                      4788928  6e4730a2409ef60e
    ./rxl_demux/rxl_demux_fast.lib                               5114315  cc924f25444708aa
    ./rxl_demux/rxl_demux_slow.lib                               5203041  66b9d640f75ec052
    ./rxl_demux/rxl_demux_typical.lib                            5336231  bec243821aafd8e1
    ./rxl_sublink/reports/rxl_sublink.func.FF.hold.rpt             13843  8c5e0c1c97bfcde0
    ./rxl_sublink/reports/rxl_sublink.func.FF.setup.rpt            14806  d016795bb8555d10
    ./rxl_sublink/reports/rxl_sublink.func.SS.hold.rpt             14380  278b3a5af7defb8d
    ./rxl_sublink/reports/rxl_sublink.func.SS.setup.rpt            14904  d3dce29fb914d307
    ./rxl_sublink/reports/rxl_sublink.func.TT.hold.rpt             14267  6b950a264467850d
    ./rxl_sublink/reports/rxl_sublink.func.TT.setup.rpt            14704  49922c241117a6dd
    ./rxl_sublink/reports/rxl_sublink.ir.rpt                         362  1a8264e52ea0714f
    ./rxl_sublink/reports/rxl_sublink.shift.FF.hold.rpt            13843  8c5e0c1c97bfcde0
    ./rxl_sublink/reports/rxl_sublink.shift.FF.setup.rpt           14806  832eb70d968563ce
    ./rxl_sublink/reports/rxl_sublink.shift.SS.hold.rpt            14380  278b3a5af7defb8d
    ./rxl_sublink/reports/rxl_sublink.shift.SS.setup.rpt           14904  7773e3704a50bcb6
    ./rxl_sublink/reports/rxl_sublink.shift.TT.hold.rpt            14267  6b950a264467850d
    ./rxl_sublink/reports/rxl_sublink.shift.TT.setup.rpt           14704  45a6e9a26f965fb2
    ./rxl_sublink/rxl_sublink.func.FF.sdc                           3234  6408deb718b4c453
    ./rxl_sublink/rxl_sublink.func.SS.sdc                           3232  9bbd7a0cc7081751
    ./rxl_sublink/rxl_sublink.func.TT.sdc                           3228  72355968ce4e5962
    ./rxl_sublink/rxl_sublink.gds                               29175002  070d9c9700577eba
    ./rxl_sublink/rxl_sublink.lef                                  88772  d3e0255ec603ba9b
    ./rxl_sublink/rxl_sublink.shift.FF.sdc                          3761  ec049eaa994367b7
    ./rxl_sublink/rxl_sublink.shift.SS.sdc                          3760  b524b6c9e1d19bbb
    ./rxl_sublink/rxl_sublink.shift.TT.sdc                          3755  0dbb94329618e4b5
    ./rxl_sublink/rxl_sublink.spares.csv                           37049  0c6065a866f573a1
    ./rxl_sublink/rxl_sublink.spef                              17977300  be025ce241e189ae
    ./rxl_sublink/rxl_sublink.v                                  2146716  8bc4c6d593d24191
    ./rxl_sublink/rxl_sublink_fast.lib                           1532115  d89892da59b05b75
    ./rxl_sublink/rxl_sublink_slow.lib                           1509863  4c36a59f6e3a9344
    ./rxl_sublink/rxl_sublink_typical.lib                        1541725  cddd98e70809570f
    ./rxl_top/reports/rxl_top.func.FF.hold.rpt                     32508  c635b25418f28b05
    ./rxl_top/reports/rxl_top.func.FF.setup.rpt                    42656  28a33a8ddb658e58
    ./rxl_top/reports/rxl_top.func.SS.hold.rpt                     31559  1bfa41ea4539c4ee
    ./rxl_top/reports/rxl_top.func.SS.setup.rpt                    44520  5db50f0a2195a525
    ./rxl_top/reports/rxl_top.func.TT.hold.rpt                     31483  b972a95cb5025a3b
    ./rxl_top/reports/rxl_top.func.TT.setup.rpt                    42530  7ef3e30f0e7a304c
    ./rxl_top/reports/rxl_top.ir.rpt                                 362  01c3b962997e5473
    ./rxl_top/reports/rxl_top.shift.FF.hold.rpt                    32494  d14d0ba2a91e2230
    ./rxl_top/reports/rxl_top.shift.FF.setup.rpt                   55760  fbf0857802d8b810
    ./rxl_top/reports/rxl_top.shift.SS.hold.rpt                    31464  ae1fb39abaaed9c3
    ./rxl_top/reports/rxl_top.shift.SS.setup.rpt                   55689  b0c6fa58d7eb66dd
    ./rxl_top/reports/rxl_top.shift.TT.hold.rpt                    31469  20627ea0e57e5cf7
    ./rxl_top/reports/rxl_top.shift.TT.setup.rpt                   55692  1e818c8b308fd250
    ./rxl_top/rxl_top.func.FF.sdc                                   5788  1bc43bb66dd687f0
    ./rxl_top/rxl_top.func.SS.sdc                                   5800  deb6f09fb6eaf8d5
    ./rxl_top/rxl_top.func.TT.sdc                                   5793  eed1b5bb5a6d77ea
    ./rxl_top/rxl_top.gds                                      135322902  a3a4219e1d558549
    ./rxl_top/rxl_top.lef                                         344625  714f3065dd77716e
    ./rxl_top/rxl_top.shift.FF.sdc                                  5189  03de220e5a39f071
    ./rxl_top/rxl_top.shift.SS.sdc                                  5199  426a48b4ea13399d
    ./rxl_top/rxl_top.shift.TT.sdc                                  5194  e6cf1c35f5eb44d1
    ./rxl_top/rxl_top.spares.csv                                   23618  2345dc01f6d4b503
    ./rxl_top/rxl_top.spef                                       9527090  3934af3ee767c068
    ./rxl_top/rxl_top.v                                           893148  9226e7cd75e6f8b4
    ./rxl_top/rxl_top_fast.lib                                   5370662  15ee35f22bc0fd96
    ./rxl_top/rxl_top_slow.lib                                   5555291  71cb2b7c8d5ea5ef
    ./rxl_top/rxl_top_typical.lib                                5379293  a4872b8fca88f575
