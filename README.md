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

## Targets and results

Revision A is laid out at every level. The sublink and the demux pass the
sign-off command (SIGNOFF PASS), and the top's run is SIGNOFF OPEN on one
item, the static IR drop, where the command's model of a hardened block does
not serve this design (see below). Figures are from the runs named in the
last column, listed in [runs/index.rst](runs/index.rst). Timing is the
sign-off command's, with extracted parasitics, 5% OCV and 27 ps (setup) and
8 ps (hold) of uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| sublink: setup (SS), hold (FF), func and shift | met | +8.2 ps, +1.8 ps | R-008 |
| demux: setup (SS), hold (FF), func and shift | met | +3.1 ps, +3.3 ps | R-009 |
| top: setup (SS), hold (FF), func | met | +74.4 ps, +2.2 ps | R-010 |
| flat timing across the levels, setup (SS) and hold (FF) | met | +45.6 ps, +1.9 ps | R-011 |
| sublink utilisation | 56% | 51.5% routed | R-008 |
| demux utilisation, revision A | 45% | 49.0% placed, 52.2% routed (open) | R-009 |
| cells: sublink, demux, top own | about 108,000 placed in all | 16,052, 37,335, 8,499 (110,042 with four sublinks) | R-008 to R-010 |
| SLVT share | at most 32% | 15.5% sublink, 22.5% demux, 20.2% top | R-008 to R-010 |
| channels between partitions | at most 12 um | 12.0 um | R-011 |
| static IR drop, partitions | 1.0% | 0.87% sublink, 0.70% demux | R-008, R-009 |
| static IR drop, top | 2.0% | 4.33% by the command (open, `tool:`), 1.03% by the own check | R-010 |
| DRC, LVS, router | clean | clean at every level | R-008 to R-010 |
| rx_gbps | at least 1,150 | 1,151.8, also at 60 words of skew | R-012 |
| replay_latency_cycles | at most 14 | 11 | R-012 |
| coverage, mutants (top) | 90%, 85% and 70% | pass, 29 of 30 and 19 of 20 | R-012 |
| scan shift, four-state reset check | pass | pass at every level | R-011 |
| sign-off | SIGNOFF PASS at every level | PASS, PASS, OPEN | R-008 to R-010 |

The design is not signed off. What is open stands in `signoff/pending`:
the demux's utilisation above its targets, and the top's IR drop. The
sign-off command puts a hardened block's whole power on three nodes of each
of its supply straps, which reads 4.33% at the demux's middle nodes. The
project's own check `make top-ir` stands in for it: it first rebuilds the
command's figure from the command's own injections, then draws the demux's
current where the demux's own run draws it, and reads 1.03%.

Revision B (the east strip of 13.2 um given up) is laid out at both of its
levels from revision A's scan-inserted netlists, with revision A's logic
kept (the frozen check passes) and the sublinks' layout unchanged. Its pin
comparison with revision A and the sublink's layout identity pass
(`make pin-compare`, `make sublink-gds`), and its flat timing is met. Its
demux misses setup by 0.016 ps on one band input and runs at 56.1% against
48% (run R-014).

RTL freeze: the RTL was frozen at commit `c6c0cbd`. A later RTL change needs
a reason from a report, a review or a failing test, named in its commit.

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off command's lock, design
and testbench checks on the RTL, synthesis of every level, the demux
partition through placement with its scan chains, the equivalence check of
that netlist against the RTL, early sign-off of every level and the check
of the floorplan and scan targets. Other targets:

| target | what it does |
|---|---|
| `make sim`, `make sim-poppy` | every testbench run, two-state and four-state |
| `make model` | the protocol model check (outside CI, about six minutes) |
| `make synth-LEVEL` | synthesis of one level |
| `make place LEVEL=... REV=a` | floorplan to placement of one level |
| `make check-floorplan LEVEL=... REV=a` | the floorplan and scan targets |
| `make gds LEVEL=... REV=a`, `make views ...` | one level to GDS, and a partition's LEF and Liberty |
| `make signoff` | every level rebuilt to GDS, the sign-off command on each, then `make signoff-checks` |
| `make signoff-checks` | scan shift, reset check, targets, flat timing and the top's drop over the demux |
| `make handoff REV=a` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |

The project needs the installed `signoff` command, which is its sign-off,
and the EDA tools named in [tools/README.rst](tools/README.rst), with the
ASAP7 platform under `$FLOW_HOME`. `build/` holds every generated file and
is never committed.

## Documents

The specification, the interface, the review table and the protocol model
check are in `doc/` (reStructuredText). Run records are in `runs/`.
