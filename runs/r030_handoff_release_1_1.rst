R-030 Hand-off views of release 1.1, both revisions
===================================================

``make handoff REV=a`` and then ``make handoff REV=b`` were run on the build
folder of the release run (R-029, commit b953c89), in its clean checkout.
They rebuilt no layout. They wrote the tops' timing views from their
layouts after the functional ECO, wrote the stand-alone SDC of each level,
mode and corner, timed each of them again beside the project's SDC, and
gathered the files in ``build/handoff/rev_a`` and ``build/handoff/rev_b``.
Revision A ran from 01:34:52 to 01:58:50 UTC and revision B from 01:58:50
to 02:15:35 UTC. Both passed (exit 0).

Every stand-alone SDC gave every port the slack that the project's SDC
gives it, at most 0.001 ps apart: 18 of revision A (2,284 port edges of the
sublink, 7,584 of the demux and 8,664 of the top in each), and 12 of
revision B, whose sublink views are revision A's. The shift SDCs carry the
hold of ``scan_en`` at its loads (run R-027) as the lines that find them,
so a timer reading them holds the same pins.

Each level's GDS in the hand-off is the release run's, byte for byte. The
tops are those after the ECO (``02eb71a547ec5212`` and
``13880cad33eefde8``), and their netlists hold ``eco_seq_error_gate``. The
partitions' GDS are release 1.0's. None of the hand-off is committed. Each
level's folder also holds ``reports/``: the sign-off run's worst setup and
hold paths for each mode and corner (12 files) and the drop per supply net
(one file).

The views, with their sizes in bytes and the first 16 hex digits of their
SHA-256.

Revision A
----------

::

    ./rxl_demux/rxl_demux.func.FF.sdc                      3778  279c033a6040d126
    ./rxl_demux/rxl_demux.func.SS.sdc                      3791  5276bdc683f4e4ff
    ./rxl_demux/rxl_demux.func.TT.sdc                      3778  db7d73a187991112
    ./rxl_demux/rxl_demux.gds                          75017046  8fb8fbaab8337ff7
    ./rxl_demux/rxl_demux.lef                            293228  6535cbb0a480605d
    ./rxl_demux/rxl_demux.shift.FF.sdc                     4075  663441acf0d5c366
    ./rxl_demux/rxl_demux.shift.SS.sdc                     4089  0ee19851f20dfe97
    ./rxl_demux/rxl_demux.shift.TT.sdc                     4075  5504e9824fabb8db
    ./rxl_demux/rxl_demux.spef                         60025394  7daefbd24647eca4
    ./rxl_demux/rxl_demux.v                             4695788  e7f597654d18d345
    ./rxl_demux/rxl_demux_fast.lib                      5358275  be5f2a49514241d9
    ./rxl_demux/rxl_demux_slow.lib                      5267255  25ce94de4ded3a00
    ./rxl_demux/rxl_demux_typical.lib                   5199755  fa83b3a92673f74a
    ./rxl_sublink/rxl_sublink.func.FF.sdc                  3231  506691bda085b6a6
    ./rxl_sublink/rxl_sublink.func.SS.sdc                  3245  724cb0dcc74ee730
    ./rxl_sublink/rxl_sublink.func.TT.sdc                  3244  fa51d71d77f7df95
    ./rxl_sublink/rxl_sublink.gds                      26612922  19130c8f4e351618
    ./rxl_sublink/rxl_sublink.lef                         88772  d3e0255ec603ba9b
    ./rxl_sublink/rxl_sublink.shift.FF.sdc                 3758  674252e5f65c07bd
    ./rxl_sublink/rxl_sublink.shift.SS.sdc                 3773  a5e783205171584e
    ./rxl_sublink/rxl_sublink.shift.TT.sdc                 3771  187e4d4d31a8ce21
    ./rxl_sublink/rxl_sublink.spef                     17381849  c63b5f61911d7e13
    ./rxl_sublink/rxl_sublink.v                         1965391  d72240a54be86306
    ./rxl_sublink/rxl_sublink_fast.lib                  1567802  0459f92da5a7a0a4
    ./rxl_sublink/rxl_sublink_slow.lib                  1579611  121fb18325239b27
    ./rxl_sublink/rxl_sublink_typical.lib               1638509  f8d5986212bb0fe1
    ./rxl_top/rxl_top.func.FF.sdc                          5795  ebc22b786e4bbbf0
    ./rxl_top/rxl_top.func.SS.sdc                          5804  731363e5354554f5
    ./rxl_top/rxl_top.func.TT.sdc                          5783  3d1d0eafdb8dba22
    ./rxl_top/rxl_top.gds                             138830372  02eb71a547ec5212
    ./rxl_top/rxl_top.lef                                344074  168333778a4f7711
    ./rxl_top/rxl_top.shift.FF.sdc                         5196  1114bbbdc11dcaea
    ./rxl_top/rxl_top.shift.SS.sdc                         5203  7e381a69402586b4
    ./rxl_top/rxl_top.shift.TT.sdc                         5184  1ff41f7e0f3023bd
    ./rxl_top/rxl_top.spef                              9880685  81a443dbdf03f714
    ./rxl_top/rxl_top.v                                  996770  d500f343d16311b1
    ./rxl_top/rxl_top_fast.lib                          5352943  bc9f7bad7fe761a9
    ./rxl_top/rxl_top_slow.lib                          5537059  dbd72c74c871ff56
    ./rxl_top/rxl_top_typical.lib                       5382540  1cc414dc7f438b90
    reports: 39 files

Revision B
----------

::

    ./rxl_demux/rxl_demux.func.FF.sdc                      3793  5652b8a60c51fcad
    ./rxl_demux/rxl_demux.func.SS.sdc                      3766  1da51c529da62353
    ./rxl_demux/rxl_demux.func.TT.sdc                      3763  338725060097b976
    ./rxl_demux/rxl_demux.gds                          70614100  0b142be2afdac260
    ./rxl_demux/rxl_demux.lef                            293228  6a03cb5ed77e17da
    ./rxl_demux/rxl_demux.shift.FF.sdc                     4090  ddebfa83fd4aca81
    ./rxl_demux/rxl_demux.shift.SS.sdc                     4064  9ded197e2245e547
    ./rxl_demux/rxl_demux.shift.TT.sdc                     4060  c529b12770d39277
    ./rxl_demux/rxl_demux.spef                         57936269  8be1c55582f2927a
    ./rxl_demux/rxl_demux.v                             4623845  fc6920eec9d9ca9c
    ./rxl_demux/rxl_demux_fast.lib                      5221381  09f0daffd2ad872d
    ./rxl_demux/rxl_demux_slow.lib                      5203250  919bef75ded6b627
    ./rxl_demux/rxl_demux_typical.lib                   5173818  8efaa076db7e28dd
    ./rxl_sublink/rxl_sublink.func.FF.sdc                  3231  506691bda085b6a6
    ./rxl_sublink/rxl_sublink.func.SS.sdc                  3245  724cb0dcc74ee730
    ./rxl_sublink/rxl_sublink.func.TT.sdc                  3244  fa51d71d77f7df95
    ./rxl_sublink/rxl_sublink.gds                      26612922  19130c8f4e351618
    ./rxl_sublink/rxl_sublink.lef                         88772  d3e0255ec603ba9b
    ./rxl_sublink/rxl_sublink.shift.FF.sdc                 3758  674252e5f65c07bd
    ./rxl_sublink/rxl_sublink.shift.SS.sdc                 3773  a5e783205171584e
    ./rxl_sublink/rxl_sublink.shift.TT.sdc                 3771  187e4d4d31a8ce21
    ./rxl_sublink/rxl_sublink.spef                     17381849  c63b5f61911d7e13
    ./rxl_sublink/rxl_sublink.v                         1965391  d72240a54be86306
    ./rxl_sublink/rxl_sublink_fast.lib                  1567802  0459f92da5a7a0a4
    ./rxl_sublink/rxl_sublink_slow.lib                  1579611  121fb18325239b27
    ./rxl_sublink/rxl_sublink_typical.lib               1638509  f8d5986212bb0fe1
    ./rxl_top/rxl_top.func.FF.sdc                          5794  1aa5bbae8d7f2f92
    ./rxl_top/rxl_top.func.SS.sdc                          5803  4f7cb3191c8ace07
    ./rxl_top/rxl_top.func.TT.sdc                          5798  680d76308523fee1
    ./rxl_top/rxl_top.gds                             131930232  13880cad33eefde8
    ./rxl_top/rxl_top.lef                                344368  e755ecbbf2305ef1
    ./rxl_top/rxl_top.shift.FF.sdc                         5195  7cc83b3ee9b246fc
    ./rxl_top/rxl_top.shift.SS.sdc                         5202  ddd7966c83d6fec1
    ./rxl_top/rxl_top.shift.TT.sdc                         5199  75f264c2914d5167
    ./rxl_top/rxl_top.spef                              9597705  7c54db97edd6794f
    ./rxl_top/rxl_top.v                                  904137  adc5b2b30c22752a
    ./rxl_top/rxl_top_fast.lib                          5215164  7032c7bc1ab0f7e4
    ./rxl_top/rxl_top_slow.lib                          5320419  9ba4d384fe854389
    ./rxl_top/rxl_top_typical.lib                       5264034  b1c3376f5145e7ea
    reports: 39 files
