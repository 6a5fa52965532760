R-022 Release 1.0: make signoff from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` was run once on a fresh clone of
commit aae13c7, with an empty build folder, on the 15-core machine. It
synthesised every level, rebuilt both revisions to GDS (the sublink, then
the demux and the top of revision A, then the demux and the top of
revision B), ran the sign-off command on every level, partitions first, and
then ``make signoff-checks``. It started at 19:07:24 UTC and ended at
20:34:59 UTC (1 h 28 min), with exit 0. Its figures are in
``runs/signoff.csv``.

The five layouts are the same, byte for byte, as those of run R-021's last
step, built in a separate checkout (first 16 hex digits of the SHA-256 of
each GDS)::

    rxl_sublink/rev_a/6_final.gds  19130c8f4e351618   (the same as in runs R-016 to R-020)
    rxl_demux/rev_a/6_final.gds    8fb8fbaab8337ff7
    rxl_top/rev_a/6_final.gds      5c1b1ec7f52ba6bc
    rxl_demux/rev_b/6_final.gds    0b142be2afdac260
    rxl_top/rev_b/6_final.gds      3acbd8c0b858cc9a

A first release run of commit e22ffa5 was stopped after the sublink's
sign-off, because whole sign-off of the same demux layout, run beside it,
had failed on IR drop (run R-021, step 4).

Verdicts
--------

::

    SIGNOFF PASS rxl_sublink: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxl_demux-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rxl_top-a (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rxl_demux-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rxl_top-b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The tops' only open item is the static IR drop, listed in ``signoff/pending``
with a reason that starts with ``tool:``. The tops' ``levels`` check passes
(each partition's run says PASS on the same GDS and RTL), and so does
revision B's ``frozen`` check at both of its levels.

Figures by level
----------------

Slack in ps from the sign-off command, func mode; shift is the same as
func in the partitions. Utilisation at placement is from ``make targets``,
routed from the sign-off command.

====================  ==============  ==============  ==============  ==============  ==============
figure                sublink         demux A         top A           demux B         top B
====================  ==============  ==============  ==============  ==============  ==============
verdict               PASS            PASS            OPEN (IR tool)  PASS            OPEN (IR tool)
die (um)              70 x 82.35      306 x 65.34     330 x 171.69    285 x 65.34     316.8 x 171.69
die area (um2)        5,764.5         19,994.0        56,657.7        18,621.9        54,391.4
cells routed          16,250          38,289          9,075 own       37,373          7,838 own
utilisation, placed   55.88%          44.87%          n/a             48.17%          n/a
utilisation, routed   58.07%          48.26%          78.85%          51.26%          79.43%
SLVT share            14.4%           23.1%           10.6%           21.4%           21.5%
setup SS (ps)         +4.7            +5.5            +133.9          +16.5           +100.9
setup TT (ps)         +37.3           +37.0           +235.0          +45.2           +222.3
setup FF (ps)         +54.1           +55.3           +284.6          +61.2           +275.0
hold SS (ps)          +17.9           +9.8            +36.0           +8.3            +26.2
hold TT (ps)          +9.0            +5.0            +17.4           +7.8            +16.5
hold FF (ps)          +1.1            +0.8            +5.7            +3.0            +6.4
shift setup SS (ps)   as func         as func         +4,990          as func         +5,182
IR drop, command      0.47% (3.3 mV)  0.54% (3.8 mV)  3.97% VDD       0.53% (3.7 mV)  4.25% VDD
                                                      3.57% VSS                       2.63% VSS
IR drop, make top-ir  n/a             n/a             1.03% VDD       n/a             1.04% VDD
                                                      1.03% VSS                       1.02% VSS
power (mW)            48.9            168.6           367.9 (all)     167.9           367.0 (all)
DRC, router           0, 0            0, 0            0, 0            0, 0            0, 0
====================  ==============  ==============  ==============  ==============  ==============

With four sublinks the block holds 112,364 routed cells in revision A and
110,211 in revision B. Every level's bench reads ``rx_gbps`` 1,151.8 (also
at 60 words of skew) and ``replay_latency_cycles`` 11.

The project's own checks
------------------------

``make signoff-checks`` passed every item (excerpts)::

    SCAN PASS   rxl_sublink (4 chains), rxl_demux (8), rxl_top (26, longest 824 flops), and
                rxl_demux and rxl_top of revision B through revision A's chains
    RESET PASS  four-state reset check, on the RTL and on the netlists
    targets     placement 55.88% (55 to 57), 44.87% (44 to 46), 48.17% (47 to 49);
                SLVT 14.4%, 23.1%, 10.6%, 21.4%, 21.5% (at most 32%);
                channels 12.000 um at most in both tops
    flat A      func setup +59 ps, hold +2 ps; release +172 / +98, check +156 / +64;
                band inputs 26.0 ps after the demux's mean arrival (promise 20 ps)
    flat B      func setup +59 ps, hold +2 ps; release +133 / +114, check +110 / +59;
                band inputs 22.2 ps after the demux's mean arrival (promise 20 ps)
    top-ir A    VDD: the command's injections give 27.9 mV in this model, the command reads 27.8 mV
                VDD: 240.9 mA over 12 straps, worst 7.21 mV (1.03%, at most 2.0%): pass
                VSS: worst 7.20 mV (1.03%): pass
    top-ir B    VDD: the command's injections give 29.9 mV in this model, the command reads 29.8 mV
                VDD: 239.9 mA over 12 straps, worst 7.26 mV (1.04%, at most 2.0%): pass
                VSS: worst 7.17 mV (1.02%): pass
    pin-compare signal pins: 89 west, 914 north, 1030 south, 133 east; 2 supply pins
                PASS  every pin in place; the east pins moved 13.2 um west in the same order
    sublink-gds PASS  rxl_sublink is the same in 2 tops and in its own GDS, placed 4 times alike

Open after this run
-------------------

* ``rxl_top-a:ir:*`` and ``rxl_top-b:ir:*`` (``tool:``): the command reads
  3.97% / 3.57% (A) and 4.25% / 2.63% (B) against 2%, because it puts the
  demux's 168 mW on three nodes of each of its M6 straps. ``make top-ir``
  stands in and reads 1.03% (A) and 1.04% (B). The design is not signed off
  while these rows stand.
* Thin margins, all met: the demux's hold at FF (+0.8 ps in revision A), the
  sublink's hold at FF (+1.1 ps), flat hold (+2 ps), and revision B's band
  inputs (2.2 ps over the promise).
* A weakness found by reasoning and not mended: in shift mode ``scan_en``
  holds every clock gate's SE at 1, and an ASAP7 clock gate so held passes
  no rising edge in OpenSTA, so the mean arrival that the shift-mode port
  budgets count from leaves the registers behind clock gates out. Shift
  setup has some 5 ns to spare.

The hand-off views of both revisions were built from this run's build
folder (run R-023).
