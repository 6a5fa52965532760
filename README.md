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

Figures are from the runs named in the last column, listed in
[runs/index.rst](runs/index.rst). Placed timing is at the slow corner with
5% OCV, 27 ps uncertainty, scan flops and clock gates, before the clock tree.

| target | specification | measured | run |
|---|---|---|---|
| core_clk period, placed, SS | 0.8888 ns, WNS no worse than -44 ps | met at every level | R-004, R-005 |
| sublink placed WNS / TNS (SS) | within 5% | +20 ps / 0 | R-005 |
| demux placed WNS / TNS (SS) | within 5% | +29 ps / 0 | R-004 |
| top placed WNS / TNS (SS) | within 5% | +66 ps / 0 | R-005 |
| cells: sublink, demux, top own | 18,000, 24,000, 12,000 (plan) | 14,215, 28,167, 3,190 | R-004 |
| sublink utilisation | 56% | 49.5% at placement | R-005 |
| demux utilisation, rev A | 45% | 49.1% at placement, 52.4% routed (open) | R-007 |
| SLVT share | at most 32% | 3.1% sublink, 2.0% demux, 0% top (placed) | R-004, R-005 |
| rx_gbps | at least 1,150 | 1,151.8 | bench `workload`, R-004 |
| replay_latency_cycles | at most 14 | 11 | bench `replay_latency`, R-004 |
| testbench, coverage, mutants (top) | pass, 90%, 85% and 70% | pass, pass, 29 of 30 and 19 of 20 | R-004, R-005 |
| sublink routed, sign-off timing | setup and hold met at SS, TT, FF | +6 ps setup (SS), +5 ps hold (FF) | R-006 |
| sublink static IR drop | 1% | 0.98% | R-006 |
| sublink DRC, LVS, router | clean | clean (0 violations) | R-006 |
| demux routed, SS setup / FF hold | met | -19.6 ps / +0.7 ps (sign-off timing, open) | R-007 |
| demux static IR drop | 1% | 1.57% (open) | R-007 |
| top routed, SS setup / FF hold | met | +3 ps / +12 ps (flow's timing, against the partitions' views) | R-007 |
| sign-off | SIGNOFF PASS at every level | sublink FAIL in its first run on mutants, gate simulation and record; mutants (28 of 30) and gate simulation pass in reruns, record not made; demux and top not run | R-006 |

The design is not signed off. What is open stands in `signoff/pending` and
`tb/pending`.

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

The project needs the installed `signoff` command, which is its sign-off,
and the EDA tools named in [tools/README.rst](tools/README.rst), with the
ASAP7 platform under `$FLOW_HOME`. `build/` holds every generated file and
is never committed.

## Documents

The specification, the interface, the review table and the protocol model
check are in `doc/` (reStructuredText). Run records are in `runs/`.
