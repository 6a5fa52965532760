Runs
====

One row for each run that decided something. Slack is at the slow corner
for setup and hold as the stage reached allows. A record of each run is in
the file named by its number.

======  =====================  =====  ===========  ========  ========  ========  =========  =====  ==============
run     what                   rev    stage        WNS (ps)  TNS (ps)  hold      overflow   DRC    area / util.
======  =====================  =====  ===========  ========  ========  ========  =========  =====  ==============
R-001   first synthesis        a      synthesis    -37       n/a       n/a       n/a        n/a    see record
R-002   sublink placement      a      placement    +24       0         -7        n/a        n/a    49.4%
R-002   demux placement        a      placement    +30       0         -6        0          n/a    50.6%
R-002   top placement          a      placement    +91       0         -4        n/a        n/a    77.9%
R-003   bench ``skew``         a      RTL          n/a       n/a       n/a       n/a        n/a    n/a
R-004   CI on a clean clone    a      placement    +29       0         -8        n/a        n/a    48.7%
R-005   sublink placement      a      placement    +20       0         -7        n/a        n/a    49.5%
R-005   top placement          a      placement    +66       0         -4        n/a        n/a    77.9%
R-006   sublink sign-off       a      GDS          +6        0         +5        0          0      52.3%
R-007   demux route            a      ECO, fill    -22       -5,600    +2        n/a        0      52.4%
R-007   top route              a      ECO, fill    +3        0         +12       n/a        0      78.5%
R-008   sublink sign-off       a      GDS          +8.2      0         +1.8      0          0      51.5%
R-009   demux sign-off         a      GDS          +3.1      0         +3.3      0          0      52.2%
R-010   top sign-off           a      GDS          +74.4     0         +2.2      0          0      78.6%
R-011   flat timing, checks    a      GDS          +45.6     0         +1.9      n/a        n/a    n/a
R-012   bench, review runs     a      RTL          n/a       n/a       n/a       n/a        n/a    n/a
R-013   demux revision B       b      GDS          +0.3      0         +4.8      0          0      56.1%
R-013   top revision B         b      GDS          +106.7    0         +4.4      0          0      79.6%
R-014   demux revision B       b      GDS          -0.016    -0.016    +3.9      0          0      56.1%
R-014   top revision B         b      GDS          +128.4    0         +6.7      0          0      79.5%
R-015   sublink placement      a      placement    +16       0         -7        0          n/a    55.9%
R-015   demux placement        a      placement    +21       0         -3        0          n/a    44.9%
R-015   top placement          a      placement    +89       0         +20       0          n/a    78.4%
R-016   sublink sign-off       a      GDS          +4.7      0         +1.1      0          0      58.1%
R-016   demux sign-off         a      GDS          +3.7      0         +5.2      0          0      48.3%
R-017   demux, band padding    a      GDS          +4.9      0         +3.8      0          0      48.2%
R-017   demux, band padding    b      GDS          +6.9      0         +4.5      0          0      51.3%
R-018   top sign-off, checks   a      GDS          +74.5     0         +7.4      0          0      78.8%
R-019   demux revision B       b      GDS          +6.9      0         +4.5      0          0      51.3%
R-019   top revision B         b      GDS          +32.6     0         +6.6      0          0      79.6%
R-020   hand-off views         a      GDS          n/a       n/a       n/a       n/a        n/a    n/a
R-021   demux, output edges    a      GDS          +1.1      0         +2.6      n/a        n/a    48.3%
R-021   demux, output edges    b      GDS          +6.8      0         +1.4      n/a        n/a    51.7%
R-021   top, hold, promise     a      GDS          +143.2    0         +6.9      n/a        n/a    78.7%
R-021   top, hold, promise     b      GDS          +114.5    0         +7.9      n/a        n/a    79.4%
R-021   demux, strap pairs     a      GDS          +5.5      0         +0.8      n/a        n/a    48.3%
R-021   demux, strap pairs     b      GDS          +16.5     0         +3.0      n/a        n/a    51.3%
R-022   release 1.0 sublink    a      GDS          +4.7      0         +1.1      0          0      58.1%
R-022   release 1.0 demux      a      GDS          +5.5      0         +0.8      0          0      48.3%
R-022   release 1.0 top        a      GDS          +133.9    0         +5.7      0          0      78.9%
R-022   release 1.0 demux      b      GDS          +16.5     0         +3.0      0          0      51.3%
R-022   release 1.0 top        b      GDS          +100.9    0         +6.4      0          0      79.4%
R-023   hand-off views         a, b   GDS          n/a       n/a       n/a       n/a        n/a    n/a
R-024   crossing stability     a      RTL          n/a       n/a       n/a       n/a        n/a    n/a
R-025   ECO 1.1, SEQ_ERRORS    a, b   RTL          n/a       n/a       n/a       n/a        n/a    n/a
R-026   final netlists proved  a, b   GDS          n/a       n/a       n/a       n/a        n/a    n/a
R-027   shift links timed      a, b   GDS          n/a       n/a       +1.84     n/a        n/a    n/a
R-028   ECO top, trial         a      GDS          +133.6    0         +5.7      0          0      78.9%
R-029   release 1.1 sublink    a      GDS          +4.7      0         +1.1      0          0      58.1%
R-029   release 1.1 demux      a      GDS          +5.5      0         +0.8      0          0      48.3%
R-029   release 1.1 top (ECO)  a      GDS          +133.6    0         +5.7      0          0      78.9%
R-029   release 1.1 demux      b      GDS          +16.5     0         +3.0      0          0      51.3%
R-029   release 1.1 top (ECO)  b      GDS          +100.8    0         +6.4      0          0      79.4%
R-030   hand-off views 1.1     a, b   GDS          n/a       n/a       n/a       n/a        n/a    n/a
R-031   counter read, mutant   a      RTL          n/a       n/a       n/a       n/a        n/a    n/a
R-032   grid ECO top, trial    a      GDS          +133.6    0         +5.7      0          0      78.9%
R-032   grid ECO top, trial    b      GDS          +100.8    0         +6.4      0          0      79.4%
R-033   release 1.2 sublink    a      GDS          +4.7      0         +1.1      0          0      58.1%
R-033   release 1.2 demux      a      GDS          +5.5      0         +0.8      0          0      48.3%
R-033   release 1.2 top, grid  a      GDS          +133.6    0         +5.7      0          0      78.9%
R-033   release 1.2 demux      b      GDS          +16.5     0         +3.0      0          0      51.3%
R-033   release 1.2 top, grid  b      GDS          +100.8    0         +6.4      0          0      79.4%
R-034   hand-off views 1.2     a, b   GDS          n/a       n/a       n/a       n/a        n/a    n/a
R-035   spare cells, sublink   a      GDS          +3.6      0         +1.1      0          0      58.7%
R-035   spare cells, demux     a      GDS          +5.3      0         +2.4      0          0      48.2%
R-035   spare cells, demux     b      GDS          +6.5      0         +3.7      0          0      52.1%
R-035   spare cells, top       a      GDS          +113.6    0         +9.0      0          0      78.7%
R-036   release 2.0 sublink    a      GDS          +3.6      0         +1.1      0          0      58.7%
R-036   release 2.0 demux      a      GDS          +5.3      0         +2.4      0          0      48.2%
R-036   release 2.0 top        a      GDS          +113.6    0         +9.0      0          0      78.7%
R-036   release 2.0 demux      b      GDS          +6.5      0         +3.7      0          0      52.1%
R-036   release 2.0 top        b      GDS          +126.1    0         +8.2      0          0      79.5%
R-037   hand-off views 2.0     a, b   GDS          n/a       n/a       n/a       n/a        n/a    n/a
R-038   ring ECO trial, top    a      ECO, GDS     +100.6    0         +8.2      n/a        0      78.7%
R-038   ring ECO trial, top    b      ECO, GDS     +99.0     0         +8.6      n/a        0      79.5%
R-039   release 2.1 sublink    a      GDS          +3.6      0         +1.1      0          0      58.7%
R-039   release 2.1 demux      a      GDS          +5.3      0         +2.4      0          0      48.2%
R-039   release 2.1 top, ECO   a      GDS          +113.6    0         +9.0      0          0      78.7%
R-039   release 2.1 demux      b      GDS          +6.5      0         +3.7      0          0      52.1%
R-039   release 2.1 top, ECO   b      GDS          +126.1    0         +8.2      0          0      79.5%
R-040   hand-off views 2.1     a, b   GDS          n/a       n/a       n/a       n/a        n/a    n/a
R-041   baseline 3.0 sublink   a      GDS          +3.6      0         +1.1      0          0      58.7%
R-041   baseline 3.0 demux     a      GDS          +5.3      0         +2.4      0          0      48.2%
R-041   baseline 3.0 top       a      GDS          +86.0     0         +7.8      0          0      78.7%
R-041   baseline 3.0 demux     b      GDS          +6.5      0         +3.7      0          0      52.1%
R-041   baseline 3.0 top       b      GDS          +103.5    0         +7.3      0          0      79.4%
R-042   mends, trial sublink   a      GDS          +7.3      0         +3.1      0          0      63.1%
R-042   mends, trial top       a      GDS          +70.4     0         +7.0      0          0      78.7%
R-042   mends, trial top       b      GDS          +124.1    0         +6.3      0          0      79.4%
R-043   release 2.2 sublink    a      GDS          +5.0      0         +1.6      0          0      63.1%
R-043   release 2.2 demux      a      GDS          +5.3      0         +2.4      0          0      48.2%
R-043   release 2.2 top        a      GDS          +107.9    0         +6.4      0          0      78.9%
R-043   release 2.2 demux      b      GDS          +6.5      0         +3.7      0          0      52.1%
R-043   release 2.2 top        b      GDS          +119.5    0         +6.7      0          0      79.4%
R-044   lock trial, release    a      placement    +26       0         -6        n/a        n/a    60.99%
R-044   lock trial, deferred   a      placement    +11       0         -8        n/a        n/a    58.26%
R-044   lock trial, restart    a      placement    +22       0         -8        n/a        n/a    56.92%
R-045   sublink, xp sizes      a      placement    +16       0         -6        n/a        n/a    57.19%
R-045   sublink area, mends    a      placement    +15       0         -6        n/a        n/a    56.63%
R-045   sublink area, mends    a      GDS          +6.3      0         +3.0      0          0      59.2%
R-045   top, lost marker       a      GDS          +102.4    0         +6.2      n/a        n/a    78.7%
R-046   release 2.3 sublink    a      GDS          +6.3      0         +3.0      0          0      59.2%
R-046   release 2.3 demux      a      GDS          +5.3      0         +2.4      0          0      48.2%
R-046   release 2.3 top        a      GDS          +102.4    0         +6.2      0          0      78.7%
R-046   release 2.3 demux      b      GDS          +6.5      0         +3.7      0          0      52.1%
R-046   release 2.3 top        b      GDS          +137.0    0         +6.8      0          0      79.4%
R-047   hand-off views 2.3     a, b   GDS          n/a       n/a       n/a       n/a        n/a    n/a
======  =====================  =====  ===========  ========  ========  ========  =========  =====  ==============
