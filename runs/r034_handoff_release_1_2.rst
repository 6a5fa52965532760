R-034 Hand-off views of release 1.2, both revisions
===================================================

``make handoff REV=a`` and then ``make handoff REV=b`` were run on the build
folder of the release run (R-033, commit df44fbd), in its clean checkout.
They rebuilt no layout. They wrote the tops' timing views from their
layouts after the power grid ECO, wrote the stand-alone SDC of each level,
mode and corner, timed each of them again beside the project's SDC, and
gathered the files in ``build/handoff/rev_a`` and ``build/handoff/rev_b``.
Revision A ran from 05:06:51 to 05:31:32 UTC, while the release run's last
sign-off runs went on, and revision B from 05:53:28 to 06:11:59 UTC, after
it. Both passed (exit 0).

Every stand-alone SDC gave every port the slack that the project's SDC
gives it, at most 0.001 ps apart: 18 of revision A (2,284 port edges of the
sublink, 7,584 of the demux and 8,664 of the top in each), and 12 of
revision B, whose sublink views are revision A's.

Each level's GDS in the hand-off is the release run's, byte for byte. The
tops are those after the power grid ECO (``9de9bd01a3aaee5d`` and
``b49de08cab8ee45d``), and their netlists are release 1.1's, file for file
(``d500f343d16311b1`` in revision A). The partitions' views are release
1.0's, the same files as in R-030. The tops' LEF has the new straps as
supply pins, and their Liberty, SPEF and SDCs follow from the new layout.
None of the hand-off is committed. Each level's folder also holds
``reports/``: the sign-off run's worst setup and hold paths for each mode
and corner (12 files) and the drop per supply net (one file).

The views, with their sizes in bytes and the first 16 hex digits of their
SHA-256.

Revision A
----------

::

    ./rxl_demux/rxl_demux.func.FF.sdc                        3778  279c033a6040d126
    ./rxl_demux/rxl_demux.func.SS.sdc                        3791  5276bdc683f4e4ff
    ./rxl_demux/rxl_demux.func.TT.sdc                        3778  db7d73a187991112
    ./rxl_demux/rxl_demux.gds                            75017046  8fb8fbaab8337ff7
    ./rxl_demux/rxl_demux.lef                              293228  6535cbb0a480605d
    ./rxl_demux/rxl_demux.shift.FF.sdc                       4075  663441acf0d5c366
    ./rxl_demux/rxl_demux.shift.SS.sdc                       4089  0ee19851f20dfe97
    ./rxl_demux/rxl_demux.shift.TT.sdc                       4075  5504e9824fabb8db
    ./rxl_demux/rxl_demux.spef                           60025394  7daefbd24647eca4
    ./rxl_demux/rxl_demux.v                               4695788  e7f597654d18d345
    ./rxl_demux/rxl_demux_fast.lib                        5358275  be5f2a49514241d9
    ./rxl_demux/rxl_demux_slow.lib                        5267255  25ce94de4ded3a00
    ./rxl_demux/rxl_demux_typical.lib                     5199755  fa83b3a92673f74a
    ./rxl_sublink/rxl_sublink.func.FF.sdc                    3231  506691bda085b6a6
    ./rxl_sublink/rxl_sublink.func.SS.sdc                    3245  724cb0dcc74ee730
    ./rxl_sublink/rxl_sublink.func.TT.sdc                    3244  fa51d71d77f7df95
    ./rxl_sublink/rxl_sublink.gds                        26612922  19130c8f4e351618
    ./rxl_sublink/rxl_sublink.lef                           88772  d3e0255ec603ba9b
    ./rxl_sublink/rxl_sublink.shift.FF.sdc                   3758  674252e5f65c07bd
    ./rxl_sublink/rxl_sublink.shift.SS.sdc                   3773  a5e783205171584e
    ./rxl_sublink/rxl_sublink.shift.TT.sdc                   3771  187e4d4d31a8ce21
    ./rxl_sublink/rxl_sublink.spef                       17381849  c63b5f61911d7e13
    ./rxl_sublink/rxl_sublink.v                           1965391  d72240a54be86306
    ./rxl_sublink/rxl_sublink_fast.lib                    1567802  0459f92da5a7a0a4
    ./rxl_sublink/rxl_sublink_slow.lib                    1579611  121fb18325239b27
    ./rxl_sublink/rxl_sublink_typical.lib                 1638509  f8d5986212bb0fe1
    ./rxl_top/rxl_top.func.FF.sdc                            5795  4992387dbe12cfc9
    ./rxl_top/rxl_top.func.SS.sdc                            5804  414fdd8151dbeb0a
    ./rxl_top/rxl_top.func.TT.sdc                            5783  2b635e7f8aa4e958
    ./rxl_top/rxl_top.gds                               138835566  9de9bd01a3aaee5d
    ./rxl_top/rxl_top.lef                                  344371  0d89878d3f86fa93
    ./rxl_top/rxl_top.shift.FF.sdc                           5196  3786326c9e072b78
    ./rxl_top/rxl_top.shift.SS.sdc                           5203  7c5b699e05a91b1d
    ./rxl_top/rxl_top.shift.TT.sdc                           5184  35ae0376cd9c6adc
    ./rxl_top/rxl_top.spef                                9881610  46c90833cbabd5ff
    ./rxl_top/rxl_top.v                                    996770  d500f343d16311b1
    ./rxl_top/rxl_top_fast.lib                            5353718  966c059aab94432d
    ./rxl_top/rxl_top_slow.lib                            5538164  f1112fd5e85f8d84
    ./rxl_top/rxl_top_typical.lib                         5383790  e7b03b9c658df624
    reports: 39 files

Revision B
----------

::

    ./rxl_demux/rxl_demux.func.FF.sdc                        3793  5652b8a60c51fcad
    ./rxl_demux/rxl_demux.func.SS.sdc                        3766  1da51c529da62353
    ./rxl_demux/rxl_demux.func.TT.sdc                        3763  338725060097b976
    ./rxl_demux/rxl_demux.gds                            70614100  0b142be2afdac260
    ./rxl_demux/rxl_demux.lef                              293228  6a03cb5ed77e17da
    ./rxl_demux/rxl_demux.shift.FF.sdc                       4090  ddebfa83fd4aca81
    ./rxl_demux/rxl_demux.shift.SS.sdc                       4064  9ded197e2245e547
    ./rxl_demux/rxl_demux.shift.TT.sdc                       4060  c529b12770d39277
    ./rxl_demux/rxl_demux.spef                           57936269  8be1c55582f2927a
    ./rxl_demux/rxl_demux.v                               4623845  fc6920eec9d9ca9c
    ./rxl_demux/rxl_demux_fast.lib                        5221381  09f0daffd2ad872d
    ./rxl_demux/rxl_demux_slow.lib                        5203250  919bef75ded6b627
    ./rxl_demux/rxl_demux_typical.lib                     5173818  8efaa076db7e28dd
    ./rxl_sublink/rxl_sublink.func.FF.sdc                    3231  506691bda085b6a6
    ./rxl_sublink/rxl_sublink.func.SS.sdc                    3245  724cb0dcc74ee730
    ./rxl_sublink/rxl_sublink.func.TT.sdc                    3244  fa51d71d77f7df95
    ./rxl_sublink/rxl_sublink.gds                        26612922  19130c8f4e351618
    ./rxl_sublink/rxl_sublink.lef                           88772  d3e0255ec603ba9b
    ./rxl_sublink/rxl_sublink.shift.FF.sdc                   3758  674252e5f65c07bd
    ./rxl_sublink/rxl_sublink.shift.SS.sdc                   3773  a5e783205171584e
    ./rxl_sublink/rxl_sublink.shift.TT.sdc                   3771  187e4d4d31a8ce21
    ./rxl_sublink/rxl_sublink.spef                       17381849  c63b5f61911d7e13
    ./rxl_sublink/rxl_sublink.v                           1965391  d72240a54be86306
    ./rxl_sublink/rxl_sublink_fast.lib                    1567802  0459f92da5a7a0a4
    ./rxl_sublink/rxl_sublink_slow.lib                    1579611  121fb18325239b27
    ./rxl_sublink/rxl_sublink_typical.lib                 1638509  f8d5986212bb0fe1
    ./rxl_top/rxl_top.func.FF.sdc                            5794  1aa5bbae8d7f2f92
    ./rxl_top/rxl_top.func.SS.sdc                            5803  4f7cb3191c8ace07
    ./rxl_top/rxl_top.func.TT.sdc                            5798  680d76308523fee1
    ./rxl_top/rxl_top.gds                               131935216  b49de08cab8ee45d
    ./rxl_top/rxl_top.lef                                  344625  8fcd509ee5aab7f8
    ./rxl_top/rxl_top.shift.FF.sdc                           5195  7cc83b3ee9b246fc
    ./rxl_top/rxl_top.shift.SS.sdc                           5202  ddd7966c83d6fec1
    ./rxl_top/rxl_top.shift.TT.sdc                           5199  75f264c2914d5167
    ./rxl_top/rxl_top.spef                                9597733  1d72d19619c6a472
    ./rxl_top/rxl_top.v                                    904137  adc5b2b30c22752a
    ./rxl_top/rxl_top_fast.lib                            5217588  abbcb6836bf89941
    ./rxl_top/rxl_top_slow.lib                            5322743  52616acc64688462
    ./rxl_top/rxl_top_typical.lib                         5266469  7d6edbb703d0f228
    reports: 39 files
