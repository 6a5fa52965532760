# Unity-RXL

Unity-RXL is the receive link layer of one GPU-to-switch scale-up port. It
takes one 1,024-bit flit per cycle from the PHY at 1.125 GHz on four
sublinks of four 64-bit lanes, aligns and deskews the lanes, checks each
flit's CRC and sequence number, asks the transmit layer for a go-back-N
replay when a flit is bad, and hands the packets to the switch on an 896-bit
bus in eight virtual channels. It is built in the ASAP7 PDK as three
hardened levels: `rxl_sublink` (placed four times), `rxl_demux` and
`rxl_top`.

![rxl_top, revision A, routed](runs/img/rxl_top_routed.png)

## Release 1.0

Release 1.0 is the run R-022: `make signoff` once from a clean checkout of
commit `aae13c7`, which rebuilt both revisions to GDS, ran the sign-off
command on every level and then the project's own checks (exit 0). Every
figure in the tables below is from that run, as their last column says. Timing is the
sign-off command's, with extracted parasitics, 5% OCV and 27 ps (setup) and
8 ps (hold) of uncertainty.

| level | revision A | revision B |
|---|---|---|
| `rxl_sublink` | SIGNOFF PASS | the same layout (SIGNOFF PASS) |
| `rxl_demux` | SIGNOFF PASS | SIGNOFF PASS |
| `rxl_top` | SIGNOFF OPEN: static IR drop, a `tool:` row | SIGNOFF OPEN: static IR drop, a `tool:` row |

**The design is not signed off while a `tool:` row stands in
`signoff/pending`.** Two stand there, one for each top: the sign-off
command reads the top's static drop as 3.97% on VDD and 3.57% on VSS in
revision A and 4.25% and 2.63% in revision B, against 2%, because it puts
the demux's whole current (168 mW) on three nodes of each of the demux's M6
supply straps, where the demux draws it all along them. The project's own
check `make top-ir` first rebuilds the command's figure from the command's
own injections (27.9 mV against 27.8 mV), then draws the demux's current
where the demux's own run draws it, and reads 1.03% (A) and 1.04% (B). It
stands in for the command's figure until the command can model a hardened
block's current along its straps. Every other check of every level passes.

| target | specification | revision A | revision B | run, commit |
|---|---|---|---|---|
| setup (SS), hold (FF), func and shift: sublink | met | +4.7 ps, +1.1 ps | same layout | R-022, `aae13c7` |
| the same, demux | met | +5.5 ps, +0.8 ps | +16.5 ps, +3.0 ps | R-022, `aae13c7` |
| the same, top (func) | met | +133.9 ps, +5.7 ps | +100.9 ps, +6.4 ps | R-022, `aae13c7` |
| flat timing across the levels, setup (SS) and hold (FF) | met | +59 ps, +2 ps | +59 ps, +2 ps | R-022, `aae13c7` |
| demux band inputs, earliest arrival (FF) | at least 20 ps | 26.0 ps | 22.2 ps | R-022, `aae13c7` |
| die area: sublink, demux, top | at most 5,820, 20,200 and 57,200 um2 | 5,764.5, 19,994.0 and 56,657.7 um2 | 5,764.5, 18,621.9 and 54,391.4 um2 | R-022, `aae13c7` |
| utilisation at placement: sublink, demux | 56% (A), 45% (A) and 48% (B), within a point | 55.88%, 44.87% | 55.88%, 48.17% | R-022, `aae13c7` |
| routed cells: sublink, demux, top own | about 108,000 in all | 16,250, 38,289, 9,075 (112,364 with four sublinks) | 16,250, 37,373, 7,838 (110,211) | R-022, `aae13c7` |
| SLVT share: sublink, demux, top | at most 32% | 14.4%, 23.1%, 10.6% | 14.4%, 21.4%, 21.5% | R-022, `aae13c7` |
| channels between partitions | at most 12 um | 12.000 um | 12.000 um | R-022, `aae13c7` |
| static IR drop in the partitions (command) | at most 1% | 0.47% sublink, 0.54% demux | 0.53% demux | R-022, `aae13c7` |
| static IR drop at the top | at most 2% | 3.97% by the command (`tool:` row), 1.03% by `make top-ir` | 4.25% by the command (`tool:` row), 1.04% by `make top-ir` | R-022, `aae13c7` |
| DRC, router faults | none | 0 at every level | 0 at every level | R-022, `aae13c7` |
| rx_gbps | at least 1,150 | 1,151.8, also at 60 words of skew | 1,151.8 | R-022, `aae13c7` |
| replay_latency_cycles | at most 14 | 11 | 11 | R-022, `aae13c7` |
| coverage (lines, branches), mutants caught (all, control), top's bench | at least 90%, 90%, 85% and 70% | 100%, 100%, 29 of 30, 19 of 20 | 100%, 100%, 29 of 30, 19 of 20 | R-022, `aae13c7` |
| scan shift through every chain, four-state reset check | pass | pass | pass, through revision A's chains | R-022, `aae13c7` |
| pins against revision A | only the east pins move, by 13.2 um | n/a | pass: 89 west, 914 north, 1,030 south in place, 133 east moved, supply pins in place | R-022, `aae13c7` |
| sublink GDS in both tops | the same | the same bytes in both tops and in its own GDS, four places alike | the same | R-022, `aae13c7` |

Thin margins, all met: the demux's hold at FF (+0.8 ps, revision A), the
sublink's hold at FF (+1.1 ps) and flat hold (+2 ps). A weakness found by
reasoning and not mended: in shift mode OpenSTA passes no rising edge
through a clock gate whose SE is held at 1, so the mean clock arrival that
the shift-mode port budgets count from leaves out the registers behind
clock gates; shift setup has some 5 ns to spare.

The hand-off views of both revisions (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, a stand-alone SDC of each mode and corner, and the sign-off
command's timing and IR reports) come from `make handoff REV=a` and
`make handoff REV=b` on the release run's build folder (run R-023), and are
not committed. [doc/integration.rst](doc/integration.rst) describes them
for chip integration.

How each revision closed is in [runs/index.rst](runs/index.rst): revision B
on the new outlines in R-019, its flat-timing miss traced to the demux's
output edges in R-021, and both revisions' final whole runs in R-022.

RTL freeze: the RTL was frozen at commit `c6c0cbd`. A later RTL change needs
a reason from a report, a review or a failing test, named in its commit.

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off command's lock, design
and testbench checks on the RTL, synthesis of every level, the demux
partition through placement with its scan chains, the equivalence check of
that netlist against the RTL, early sign-off of every level and the check
of the floorplan and scan targets, with the faults that the targets check
must catch. Other targets:

| target | what it does |
|---|---|
| `make sim`, `make sim-poppy` | every testbench run, two-state and four-state |
| `make model` | the protocol model check (outside CI, about six minutes) |
| `make synth-LEVEL` | synthesis of one level |
| `make place LEVEL=... REV=a` | floorplan to placement of one level |
| `make check-floorplan LEVEL=... REV=a` | the floorplan and scan targets |
| `make gds LEVEL=... REV=a`, `make views ...` | one level to GDS, and a partition's LEF and Liberty |
| `make signoff` | both revisions rebuilt to GDS, the sign-off command on every level, then `make signoff-checks` (`SIGNOFF_FLAGS=--record` records the figures) |
| `make signoff-checks` | scan shift, reset check, targets, flat timing, the top's drop over the demux, the pin comparison between the revisions, the sublink's GDS in both tops, and the equivalence proofs below |
| `make equiv-final LEVEL=... REV=a` | proof of a level's routed netlist against its RTL, with every compare point decided |
| `make equiv-eco REV=a` | the top's release 1.1 ECO netlist proved against its patched RTL, and against release 1.0's netlist, from which it may differ only at the registers in `EQUIV_ECO_POINTS` |
| `make equiv-faults` | copies of release 1.0's netlists with one gate changed, which the proofs must catch |
| `make target-faults LEVEL=...` | copies of a placement with faults that the targets check must catch |
| `make congestion-image LEVEL=...` | the global route's congestion of a placement as a picture |
| `make handoff REV=a`, `REV=b` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, a stand-alone SDC of each mode and corner) and the sign-off's timing and IR reports |

The project needs the installed `signoff` command, which is its sign-off,
and the EDA tools named in [tools/README.rst](tools/README.rst), with the
ASAP7 platform under `$FLOW_HOME`. `build/` holds every generated file and
is never committed.

## Documents

The specification, the interface, the review table and the protocol model
check are in `doc/` (reStructuredText). Run records are in `runs/`.
