R-023 Hand-off views of both revisions, from the release build
===============================================================

``make handoff REV=a`` and then ``make handoff REV=b`` were run on the build
folder of the release run (R-022, commit aae13c7), in its clean checkout.
They rebuilt no layout: they wrote each partition's and the top's timing
views where they were missing, wrote the stand-alone SDC of each level,
mode and corner, timed each of them again beside the project's SDC, and
gathered the files in ``build/handoff/rev_a`` and ``build/handoff/rev_b``.
Revision A ran from 20:11:32 to 20:34:16 UTC, beside the release run's last
sign-off runs, and revision B from 20:37:36 to 20:55:08 UTC. Both passed
(exit 0).

Every stand-alone SDC gave every port the slack that the project's SDC
gives it, at most 0.001 ps apart: 18 of revision A (2,284 port edges of the
sublink, 7,584 of the demux and 8,664 of the top in each), and 12 of
revision B, whose sublink views are revision A's::

    slack of 2284 port edges as with the project SDC, at most 0.0006 ps apart   (sublink, worst of 6)
    slack of 7584 port edges as with the project SDC, at most 0.0010 ps apart   (demux A and B, worst of 12)
    slack of 8664 port edges as with the project SDC, at most 0.0010 ps apart   (top A and B, worst of 12)

Each level's GDS in the hand-off is the release run's, byte for byte (the
same checksums as in R-022). None of the hand-off is committed. Each
level's folder also holds ``reports/``: the sign-off run's worst setup and
hold paths for each mode and corner (12 files) and the drop per supply net
(one file), 39 files a revision.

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
    ./rxl_demux/rxl_demux.shift.FF.sdc                       2672  46bcae1e0b44cebc
    ./rxl_demux/rxl_demux.shift.SS.sdc                       2659  dae27470a52457ce
    ./rxl_demux/rxl_demux.shift.TT.sdc                       2676  0e4ac75097702062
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
    ./rxl_sublink/rxl_sublink.shift.FF.sdc                   2359  cb7ea51bbbb7c3df
    ./rxl_sublink/rxl_sublink.shift.SS.sdc                   2368  c5ff5ba2981e9157
    ./rxl_sublink/rxl_sublink.shift.TT.sdc                   2361  a6e75c1f09edb28e
    ./rxl_sublink/rxl_sublink.spef                       17381849  c63b5f61911d7e13
    ./rxl_sublink/rxl_sublink.v                           1965391  d72240a54be86306
    ./rxl_sublink/rxl_sublink_fast.lib                    1567802  0459f92da5a7a0a4
    ./rxl_sublink/rxl_sublink_slow.lib                    1579611  121fb18325239b27
    ./rxl_sublink/rxl_sublink_typical.lib                 1638509  f8d5986212bb0fe1
    ./rxl_top/rxl_top.func.FF.sdc                            5795  6dc3edf526db94f1
    ./rxl_top/rxl_top.func.SS.sdc                            5804  d0cd4949f605b369
    ./rxl_top/rxl_top.func.TT.sdc                            5783  d5b6eac299610bd5
    ./rxl_top/rxl_top.gds                               138826670  5c1b1ec7f52ba6bc
    ./rxl_top/rxl_top.lef                                  344074  168333778a4f7711
    ./rxl_top/rxl_top.shift.FF.sdc                           3782  9a7d7b0ce33aa0cf
    ./rxl_top/rxl_top.shift.SS.sdc                           3787  a773a4970bb9eeee
    ./rxl_top/rxl_top.shift.TT.sdc                           3784  7df302672ce1e551
    ./rxl_top/rxl_top.spef                                9871207  0877f755132242b3
    ./rxl_top/rxl_top.v                                    996631  579904830f9f9ebb
    ./rxl_top/rxl_top_fast.lib                            5353155  ef25715c48c2f20e
    ./rxl_top/rxl_top_slow.lib                            5537143  5891e965aa6df558
    ./rxl_top/rxl_top_typical.lib                         5382623  086c3bfc926f9f1f

Revision B
----------

::

    ./rxl_demux/rxl_demux.func.FF.sdc                        3793  5652b8a60c51fcad
    ./rxl_demux/rxl_demux.func.SS.sdc                        3766  1da51c529da62353
    ./rxl_demux/rxl_demux.func.TT.sdc                        3763  338725060097b976
    ./rxl_demux/rxl_demux.gds                            70614100  0b142be2afdac260
    ./rxl_demux/rxl_demux.lef                              293228  6a03cb5ed77e17da
    ./rxl_demux/rxl_demux.shift.FF.sdc                       2667  45a101d3d7926f36
    ./rxl_demux/rxl_demux.shift.SS.sdc                       2663  767ec01b14ccf55d
    ./rxl_demux/rxl_demux.shift.TT.sdc                       2667  09e02613038b0640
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
    ./rxl_sublink/rxl_sublink.shift.FF.sdc                   2359  cb7ea51bbbb7c3df
    ./rxl_sublink/rxl_sublink.shift.SS.sdc                   2368  c5ff5ba2981e9157
    ./rxl_sublink/rxl_sublink.shift.TT.sdc                   2361  a6e75c1f09edb28e
    ./rxl_sublink/rxl_sublink.spef                       17381849  c63b5f61911d7e13
    ./rxl_sublink/rxl_sublink.v                           1965391  d72240a54be86306
    ./rxl_sublink/rxl_sublink_fast.lib                    1567802  0459f92da5a7a0a4
    ./rxl_sublink/rxl_sublink_slow.lib                    1579611  121fb18325239b27
    ./rxl_sublink/rxl_sublink_typical.lib                 1638509  f8d5986212bb0fe1
    ./rxl_top/rxl_top.func.FF.sdc                            5794  0a1bb4de7fa987d8
    ./rxl_top/rxl_top.func.SS.sdc                            5803  f2e49aeba2fa89ac
    ./rxl_top/rxl_top.func.TT.sdc                            5790  8f9312c6caba1c08
    ./rxl_top/rxl_top.gds                               131926922  3acbd8c0b858cc9a
    ./rxl_top/rxl_top.lef                                  344368  e755ecbbf2305ef1
    ./rxl_top/rxl_top.shift.FF.sdc                           3790  5a1b2d22e948899e
    ./rxl_top/rxl_top.shift.SS.sdc                           3806  5b1681b35f392d13
    ./rxl_top/rxl_top.shift.TT.sdc                           3791  f1e6c0be6fbc2a27
    ./rxl_top/rxl_top.spef                                9590810  e8995cdd9a391d19
    ./rxl_top/rxl_top.v                                    903998  5afaf35e5816647e
    ./rxl_top/rxl_top_fast.lib                            5215105  1f4293725fe93abd
    ./rxl_top/rxl_top_slow.lib                            5320664  7042c8562b5fca8b
    ./rxl_top/rxl_top_typical.lib                         5264342  06911f81cb720a6f
