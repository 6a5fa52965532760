ECOs of earlier releases
========================

These are the scripts, patches and sign-off configurations of the ECOs that
earlier releases made on their layouts, kept as they ran. The current base
is laid out from the RTL and needs none of them, so nothing in the build or
in CI reads this folder. Each set runs from a checkout of its release
commit, where its files stand at the paths that its make include names
(the files that name the flow's tools are in ``tools/eco_release_*``):

===========  ======  ========  ===================================================
folder       run     commit    change
===========  ======  ========  ===================================================
release_1_1  R-029   b953c89   functional ECO on both tops (``SEQ_ERRORS``)
release_1_2  R-033   df44fbd   release 1.1's ECO and the top's power grid ECO
release_2_1  R-039   749dacd   ring addressing in metal on the tops' spare gates
===========  ======  ========  ===================================================
